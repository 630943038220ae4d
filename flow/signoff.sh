#!/bin/bash
# Sign-off of both levels
cd "$(dirname "$0")/.."
out=build/signoff
mkdir -p "$out"
source flow/steps.sh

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
