#!/bin/bash
# Landing checks
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
source flow/steps.sh

# rebuild a stage only when its inputs' content changed
bash flow/restamp.sh

step channel_function signoff run signoff/huchen_channel.toml --only lock,design,bench,coverage --out "$out/channel_function"
step top_function signoff run signoff/huchen_ge.toml --only lock,design,bench,coverage --out "$out/top_function"
step channel_flow make --no-print-directory ci-flow
step eco_selftest openroad -no_splash -no_init -exit checks/eco/slew_report_selftest.tcl
step channel_early signoff run signoff/huchen_channel.toml --early build/huchen_channel/5_global_place.odb --out "$out/channel_early"
step top_synth make --no-print-directory abstract-channel synth-top
step cfg_reset_check make --no-print-directory cfg-reset-check
step top_early signoff run signoff/huchen_ge.toml --early build/huchen_ge/1_2_yosys.v --out "$out/top_early"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
