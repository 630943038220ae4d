#!/bin/bash
# Sign-off of both levels
cd "$(dirname "$0")/.."
passed=0
failed=0
out=build/signoff
mkdir -p "$out"

# run one step, count it and go on
step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed"
    else
        failed=$((failed + 1))
        echo "--- $name FAILED (log $out/$name.log)"
    fi
    tail -n 30 "$out/$name.log"
}

# build both levels to GDS
step build make --no-print-directory final-channel views-channel final-top

# the sign-off command on each level, partition first
step channel_signoff signoff run signoff/huchen_channel.toml --record --out "$out/huchen_channel"
step top_signoff signoff run signoff/huchen_ge.toml --record --out "$out/huchen_ge"

# the project's own checks
step fourstate bash checks/fourstate/run.sh
step channel_layout bash checks/layout/run_all.sh huchen_channel build
step top_layout bash checks/layout/run_all.sh huchen_ge build
step channel_schedule make --no-print-directory schedule-channel

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
