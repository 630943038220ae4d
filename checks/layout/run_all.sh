#!/bin/bash
# Layout checks of one level

set -u

usage() {
    echo "usage: $0 LEVEL BUILD_DIR [--placed] [--selftest]" >&2
    echo "  LEVEL      huchen_channel or huchen_ge" >&2
    echo "  BUILD_DIR  holds LEVEL/ and, for the top, huchen_channel/ as the flow writes them" >&2
    echo "  --placed   check 6_detail_place.odb with netlists written from it, without parasitics" >&2
    echo "  --selftest run every check on a broken copy of its input first" >&2
    exit 2
}

[ $# -ge 2 ] || usage
level=$1
build=$(realpath -m "$2")
shift 2
placed=0
selftest=0
for option in "$@"; do
    case $option in
        --placed) placed=1 ;;
        --selftest) selftest=1 ;;
        *) usage ;;
    esac
done
case $level in
    huchen_channel | huchen_ge) ;;
    *) usage ;;
esac

here=$(cd "$(dirname "$0")" && pwd)
repository=$(cd "$here/../.." && pwd)
work=$(realpath -m "${LAYOUT_CHECK_WORK:-$repository/build/layout_checks}/$level")
mkdir -p "$work"
cd "$repository"
status=0
results=()

# record one check's last PASS or FAIL line
record() {
    local name=$1 log=$2 code=$3
    local line
    line=$(grep -E '^(PASS|FAIL)' "$log" | tail -n 1)
    if [ "$code" -ne 0 ] || [ -z "$line" ] || [[ $line != PASS* ]]; then
        status=1
        [ -n "$line" ] || line="FAIL no result (exit $code)"
        [[ $line == FAIL* ]] || line="FAIL $line (exit $code)"
    fi
    results+=("$(printf '%-28s %s' "$name" "$line")")
    echo "$name: $line"
}

# Check the tools
for tool in sta openroad verilator python3; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL layout checks: $tool is not installed"
        exit 1
    fi
done

# Inputs of the level and of its partition
levels=$level
[ "$level" = huchen_ge ] && levels="huchen_channel huchen_ge"
declare -A netlist spef
if [ $placed -eq 1 ]; then
    database=$build/$level/6_detail_place.odb
    for name in $levels; do
        source_db=$build/$name/6_detail_place.odb
        if [ ! -f "$source_db" ]; then
            echo "FAIL layout checks: $source_db is missing"
            exit 1
        fi
        netlist[$name]=$work/$name.placed.v
        echo "Writing ${netlist[$name]} from $source_db"
        openroad -no_splash -exit <(echo "read_db $source_db; write_verilog ${netlist[$name]}") \
            > "$work/$name.write_verilog.log" 2>&1
        if [ ! -s "${netlist[$name]}" ]; then
            echo "FAIL layout checks: no netlist written from $source_db"
            exit 1
        fi
    done
    parasitics=none
else
    database=$build/$level/6_final.odb
    for name in $levels; do
        netlist[$name]=$build/$name/6_final.v
        spef[$name]=$build/$name/6_final.spef
        for file in "${netlist[$name]}" "${spef[$name]}"; do
            if [ ! -f "$file" ]; then
                echo "FAIL layout checks: $file is missing"
                exit 1
            fi
        done
    done
    parasitics=spef
fi
placed_database=$build/$level/6_detail_place.odb
for file in "$database" "$placed_database"; do
    if [ ! -f "$file" ]; then
        echo "FAIL layout checks: $file is missing"
        exit 1
    fi
done

# The partition's last sign-off report, as flow/signoff.sh writes it
report=$build/signoff/huchen_channel/report.json

# The names that the partition's sign-off configuration clocks apart ([[timing.offset]]), which are
# the clk_ch schedule of the clock-tree check
offsets=$work/timing_offsets.txt
python3 - signoff/huchen_channel.toml "$offsets" << 'EOF'
import sys
import tomllib

with open(sys.argv[1], "rb") as handle:
    config = tomllib.load(handle)
names = []
for entry in config.get("timing", {}).get("offset", []):
    names += [entry["name"]] if isinstance(entry["name"], str) else entry["name"]
with open(sys.argv[2], "w") as handle:
    handle.write("".join(f"{name}\n" for name in names))
print(f"Offset names of {sys.argv[1]}: {', '.join(names) or 'none'}")
EOF
if [ $? -ne 0 ]; then
    echo "FAIL layout checks: the offset names of signoff/huchen_channel.toml cannot be read"
    exit 1
fi
export CLOCK_OFFSETS=$offsets

# Settings common to every sta session
export FLAT_LEVEL=$level
export FLAT_PARTITION_NETLIST=${netlist[huchen_channel]:-${netlist[$level]}}
export FLAT_TOP_NETLIST=${netlist[huchen_ge]:-}
export FLAT_PARASITICS=$parasitics
export FLAT_PARTITION_SPEF=${spef[huchen_channel]:-}
export FLAT_TOP_SPEF=${spef[huchen_ge]:-}
export FLAT_WORK=$work
if [ "$level" = huchen_channel ]; then
    export FLAT_PARTITION_NETLIST=${netlist[huchen_channel]}
fi

# Self-tests: each check must fail on a broken copy of its input
if [ $selftest -eq 1 ]; then
    echo "Self-tests in $work"

    # the scan self-test breaks the partition netlist, which every chain type crosses
    python3 "$here/scan_shift.py" --level huchen_channel --netlist "${netlist[huchen_channel]}" \
        --work "$work/scan_selftest" --selftest > "$work/scan_selftest.log" 2>&1
    record "scan shift self-test" "$work/scan_selftest.log" $?

    FLAT_SELFTEST=clocks FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=constraints/$level.func.sdc \
        FLAT_PARTITION_SDC=constraints/huchen_channel.func.sdc \
        sta -no_splash -exit "$here/flat_timing.tcl" > "$work/flat_selftest.log" 2>&1
    record "flat timing self-test" "$work/flat_selftest.log" $?

    # the partitions' exceptions, without parasitics to keep the session short
    if [ "$level" = huchen_ge ]; then
        FLAT_SELFTEST=exceptions FLAT_PARASITICS=none FLAT_PROPAGATE=1 FLAT_MODE=func FLAT_CORNER=slow \
            FLAT_SDC=constraints/$level.func.sdc FLAT_PARTITION_SDC=constraints/huchen_channel.func.sdc \
            sta -no_splash -exit "$here/flat_timing.tcl" > "$work/flat_exceptions_selftest.log" 2>&1
        record "flat exceptions self-test" "$work/flat_exceptions_selftest.log" $?

        python3 "$here/channel_resets.py" --netlist "${netlist[huchen_ge]}" \
            --partition-netlist "${netlist[huchen_channel]}" --report "$report" --build "$build" \
            --work "$work/resets_selftest" --selftest > "$work/resets_selftest.log" 2>&1
        record "channel resets self-test" "$work/resets_selftest.log" $?
    fi

    CLOCK_SELFTEST=1 FLAT_PROPAGATE=1 FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=constraints/$level.func.sdc \
        FLAT_PARTITION_SDC=constraints/huchen_channel.func.sdc \
        sta -no_splash -exit "$here/clock_tree.tcl" > "$work/clock_selftest.log" 2>&1
    record "clock tree self-test" "$work/clock_selftest.log" $?

    python3 "$here/shares.py" --level "$level" --database "$database" --placed-database "$placed_database" \
        --work "$work/shares_selftest" --selftest > "$work/shares_selftest.log" 2>&1
    record "shares self-test" "$work/shares_selftest.log" $?
fi

# Scan shift through every chain
echo "Scan shift of ${netlist[$level]}"
partition_option=()
[ "$level" = huchen_ge ] && partition_option=(--partition-netlist "${netlist[huchen_channel]}")
python3 "$here/scan_shift.py" --level "$level" --netlist "${netlist[$level]}" "${partition_option[@]}" \
    --work "$work/scan" > "$work/scan.log" 2>&1
record "scan shift" "$work/scan.log" $?

# Flat timing, one sta session a mode and corner. A top session takes about 7 GB, so the top runs
# two at a time.
echo "Flat timing of $level: func and shift at slow and fast"
sessions=4
[ "$level" = huchen_ge ] && sessions=2
runs=()
for mode in func shift; do
    for corner in slow fast; do
        runs+=("$mode $corner")
    done
done
for ((first = 0; first < ${#runs[@]}; first += sessions)); do
    pids=()
    for run in "${runs[@]:first:sessions}"; do
        read -r mode corner <<< "$run"
        FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=constraints/$level.$mode.sdc \
            FLAT_PARTITION_SDC=constraints/huchen_channel.$mode.sdc \
            sta -no_splash -exit "$here/flat_timing.tcl" > "$work/flat_${mode}_$corner.log" 2>&1 &
        pids+=($!)
    done
    index=0
    for run in "${runs[@]:first:sessions}"; do
        read -r mode corner <<< "$run"
        wait "${pids[$index]}"
        record "flat timing $mode $corner" "$work/flat_${mode}_$corner.log" $?
        index=$((index + 1))
    done
done

# Clock tree at the slow corner
echo "Clock tree of $level"
FLAT_PROPAGATE=1 FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=constraints/$level.func.sdc \
    FLAT_PARTITION_SDC=constraints/huchen_channel.func.sdc \
    sta -no_splash -exit "$here/clock_tree.tcl" > "$work/clock_tree.log" 2>&1
record "clock tree" "$work/clock_tree.log" $?

# Channel resets at the top, and the partition's own crossings
if [ "$level" = huchen_ge ]; then
    python3 "$here/channel_resets.py" --netlist "${netlist[huchen_ge]}" \
        --partition-netlist "${netlist[huchen_channel]}" --report "$report" --build "$build" \
        > "$work/resets.log" 2>&1
    record "channel resets" "$work/resets.log" $?
fi

# Area and cell shares, utilization of the placed database
python3 "$here/shares.py" --level "$level" --database "$database" --placed-database "$placed_database" \
    > "$work/shares.log" 2>&1
record "shares" "$work/shares.log" $?

echo
echo "Layout checks of $level (logs in $work)"
printf '%s\n' "${results[@]}"
grep -h "^RESULT" "$work"/flat_{func,shift}_{slow,fast}.log "$work/clock_tree.log" 2>/dev/null
if [ $status -ne 0 ]; then
    echo "FAIL layout checks $level"
    exit 1
fi
echo "PASS layout checks $level"
