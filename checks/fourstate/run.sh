#!/bin/bash
# Four-state reset check
cd "$(dirname "$0")/../.." || exit 1
here=checks/fourstate
out=build/fourstate
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
selftest=0

for arg in "$@"; do
    case $arg in
        --selftest) selftest=1 ;;
        *) echo "usage: $0 [--selftest]"; exit 2 ;;
    esac
done

# Find the tools and the kit's cell models
for tool in iverilog vvp python3; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done
cells="$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/asap7sc7p5t_AO_RVT_TT_201020.v
       $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
for file in $cells; do
    if [ ! -f "$file" ]; then
        echo "FAIL: cell model $file not found (set FLOW_HOME)"
        exit 1
    fi
done
mkdir -p "$out"

# List a level's RTL from its design file, with the register-file models
sources() {
    local globs
    globs=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "designs/$1.json") || return 1
    echo $globs rtl/macros/*.v
}

# Build and simulate one level: level, run name, then any file that replaces its namesake
check() {
    local level=$1
    local name=$2
    shift 2
    local files
    local replace
    local status
    files=$(sources "$level") || { echo "FAIL: cannot read designs/$level.json"; return 1; }
    for replace in "$@"; do
        files=$(echo "$files" | tr ' ' '\n' | grep -v "/$(basename "$replace")\$" | tr '\n' ' ')
        files="$files $replace"
    done

    echo "=== $name: building $level with Icarus"
    # The kit's flop models carry edge-sensitive ifnone paths, which Icarus reports and skips.
    iverilog -g2012 -o "$out/$name.vvp" -s "${level}_fourstate" "$here/${level}_fourstate.v" $files $cells \
        > "$out/$name.compile.log" 2>&1
    status=$?
    if [ $status -ne 0 ]; then
        grep -v "sorry: ifnone with an edge-sensitive path" "$out/$name.compile.log" | head -n 30
        echo "FAIL: $name does not compile (log $out/$name.compile.log)"
        return 1
    fi

    # Simulate each release order from an unknown state
    status=0
    for order in minimum core_first; do
        echo "=== $name: simulating, release order $order"
        vvp -n "$out/$name.vvp" +$order > "$out/$name.$order.log" 2>&1
        grep -v '\$finish called' "$out/$name.$order.log"
        if ! grep -q "^FOURSTATE PASS $level\$" "$out/$name.$order.log"; then
            echo "FAIL: $name has unknown control outputs or did not finish (log $out/$name.$order.log)"
            status=1
        fi
    done
    return $status
}

failed=0

# Self-test: a channel request valid without its synchronous reset must be caught at both levels
if [ $selftest -eq 1 ]; then
    mkdir -p "$out/selftest"
    bad=$out/selftest/chan_channel_ports.v
    grep -v "^ *port_valid <= 1'b0;\$" rtl/channel/chan_channel_ports.v > "$bad"
    removed=$(( $(wc -l < rtl/channel/chan_channel_ports.v) - $(wc -l < "$bad") ))
    if [ $removed -ne 1 ]; then
        echo "FAIL self-test: expected to remove one reset line of port_valid, removed $removed"
        exit 1
    fi
    echo "Self-test: chan_channel_ports.v without the reset of port_valid must fail"
    for level in huchen_channel huchen_ge; do
        echo "=== ${level}_selftest: building and simulating $level with the bad copy"
        if check $level ${level}_selftest "$bad" > "$out/${level}_selftest.out"; then
            cat "$out/${level}_selftest.out"
            echo "FAIL self-test: $level passed with port_valid left unknown after reset"
            failed=1
        elif grep -q "^FAIL ch.*_req_valid is X or Z" "$out/${level}_selftest.out"; then
            grep -m 3 "^FAIL ch" "$out/${level}_selftest.out" | sed 's/^/  expected failure: /'
            echo "--- self-test caught at $level"
        else
            cat "$out/${level}_selftest.out"
            echo "FAIL self-test: $level failed for another reason"
            failed=1
        fi
    done
fi

# Check both levels
for level in huchen_channel huchen_ge; do
    if check $level $level; then
        echo "--- $level passed"
    else
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "FOURSTATE FAIL"
    exit 1
fi
echo "FOURSTATE PASS"
