# Huchen-GE

Huchen-GE is a gather engine for an HBM4 base die. It takes eight 32-bit indices a cycle, turns each into
the address of a 64-bit element in one of eight HBM4 channels, sorts the reads of each channel by bank and
row so that a row is opened once per batch, and returns the elements in index order, eight a cycle. It is
built in ASAP7 for 900 MHz at SS (0.63 V, 100 C) as a top level, `huchen_ge`, with eight hardened channel
partitions, `huchen_channel`, placed as `u_channel0` to `u_channel7`.

![Routed channel partition, run C16](runs/huchen_channel_route.png)

![Routed top, run T14b (the last top routed to GDS)](runs/huchen_ge_route.png)

## Status

The design is not signed off.

- Partition: run C16 is the flow of commit b868fcc, built from synthesis to GDS and views in one build
  at 10 threads. Its whole sign-off run S34 reads `SIGNOFF OPEN` with 24 groups passing, open
  on the listed bank-flag runs alone (bench, coverage, mutants, gatesim); setup +0.185 ps at SS, hold
  +8.147 ps at FF (runs/c16_t20_rebuild.rst).
- Top: the last top laid out to GDS is run T14b (commit a433801), which carries the current RTL of both
  levels: the top's RTL has not changed since commit 1e4c2d8, and its partition, run C13e, was built from
  the partition RTL of commit b7947b3, the current one. Its database is gone with an earlier machine, and
  its whole sign-off run S31 was cut off before its verdict, so no top sign-off run with a verdict exists
  for the current RTL; the last one, S22 on T7g, read `SIGNOFF OPEN` on the rate RTL of commit e799d49.
  Run T20 lays the top out again with C16's views: placed (setup +13.5 ps) and globally routed with no
  overflow; run T20b repeats its tree stage with a func-mode hold session at FF (commit b25e8b2) and
  its global routing: setup -2.341 ps at SS on the eight `chN_req_data[16]` outputs (paths of the
  partition's view alone), hold +10.0 ps. Its detailed routing, the route stage's ECOs, finishing and
  the whole sign-off run are still to run; on this machine detailed routing of the top has taken 3 to
  5 hours (T14, T19).
- Run C17 builds the partition again from the tree stage with the committed flow (commit c4f0c7a),
  whose shift-mode hold session no longer puts hold buffers on the channel request outputs' paths:
  routed, setup +1.73 ps at SS on `ch_req_data[16]` (C16 +0.19 ps) and hold +8.6 ps at FF in the flow's
  timer; its layout checks LC18 miss the `clk_ch` skew (82.4 ps against 80) and the port registers'
  place (169.8 to 175.5 ps against 170). C17 is the partition in the build; its whole sign-off run has
  not run, and the top (T20b) was built with C16's views (runs/c16_t20_rebuild.rst).

The ECO stages out of the build stay in the tree and run by hand on a routed database: `eco-size-channel`
last ran in run C16s (commit 4026a76, stopped in its incremental routing), `eco-hold-channel` in run C3 (commit 32fd11a), `eco-clock-top` in
run T5b (commit 76a8359) and `eco-hold-top` in run T7c (commit 69d6716); no current layout has them.

## Targets and measured results

Each figure names the run that made it; runs/runs.rst lists every run, and signoff/pending every open
item with its cause. The top rows come from earlier top layouts where the current one (T20) has not
reached the stage.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate, uniform random indices | at least 4.5 elements a cycle (aim 5.0) | missed: 4.475 at seed 1 in the workload run's 60,000 cycles, which the sign-off goal reads (S34); a mean of 4.465 over seeds 1 to 40, none at 4.5 (R8); 4.51 in the reference model with the flag as the interface gives (R3) | S34, 4026a76; R8, R3 |
| Partition setup at SS | within 5% at placement, met at sign-off | met, +0.185 ps at SS (`ch_req_data[16]`) | S34 on C16, 4026a76 |
| Partition hold | met at SS, TT and FF in both modes | met, +8.147 ps at FF | S34 on C16, 4026a76 |
| Partition electrical | Liberty and SDC limits, a buffer at every port | met | S34 on C16, 4026a76 |
| Top setup at SS, placement | within 5% of the period (-55 ps) | met, +13.5 ps | T20 (as T15), b868fcc |
| Top global routing | no overflow | met, 0 | T20, 4026a76 |
| Top setup and hold at global routing | met | setup -2.341 ps on the eight `chN_req_data[16]` outputs and on `[40]` and `[12]`, paths of the partition's view alone (C16 reads +0.19, +4.04 and +4.16 ps on them), hold +10.0 ps with 222 hold buffers, in the flow's timer | T20, 4026a76 |
| Top setup and hold at sign-off | met | no sign-off run with a verdict on the current RTL. S31 on T14b (cut off after its slack group): func setup met at SS but for the 8 `chN_req_valid` outputs at -2.429 ps (through the partition's view); func and shift hold -5.131 ps at FF on 5 return-crossbar endpoints | S31, T14b, 966c09e |
| Top IR drop | at most 2% | met, VDD 1.32% (9.22 mV) and VSS 1.37% (9.57 mV) | S30 on T14, 966c09e |
| `clk_ch` insertion, partition | at most 350 ps | met, 135.7 to 241.9 ps | LC17 on C16, 4026a76 |
| `clk_core` insertion through the hierarchy | at most 595 ps | missed, 432.2 to 671.4 ps (own clock-tree check) | LC7 on T7b; LC10 on T7g |
| Skew outside the schedule | 80 ps `clk_ch`, 100 ps `clk_core` | partition: C16 met, 76.6 ps and 56.8 ps; C17 missed `clk_ch`, 82.4 ps, and met `clk_core`, 57.2 ps; top `clk_core` missed, 239.2 ps | LC17 on C16, 4026a76; LC18 on C17, e0c679b; LC10 on T7g |
| Port registers in the partition's tree | plan: at most 170 ps after the `clk_ch` pin | missed, 170.0 to 175.5 ps on C16, 169.8 to 175.5 ps on C17 (C14a: 176.0 to 183.0 ps) | LC17 on C16, 4026a76; LC18 on C17 |
| Channel outputs | 350 ps after the `clk_ch` pin | met in the partition, all 126 (S34); at the top see global routing above | S34 on C16, 4026a76 |
| Hold-buffer area | under 8% of standard-cell area | partition 2.74%; top 3.65% | LC17 on C16, 4026a76; LC10 on T7g |
| SLVT share | at most 28% of cells | partition 27.50%; top 25.13% | LC17 on C16, 4026a76; LC10 on T7g |
| Partition utilization | 54 +-3%, on the placed partition | 54.1% placed (58.1% routed, reported) | LC17 on C16, 4026a76 |
| Channels between partitions | at most 12 um | 10.368 um | T3 |
| Outline | `die_area_um2` goals: partition at most 14,000 um2, die at most 220,000 um2 | partition 13,575 um2 (99.36 x 136.62 um, S34); die 213,791 um2 (864.432 x 247.320 um) | S34; T7g |
| Die | 3.5:1 | 864.432 x 247.320 um (3.50:1) | T3 |
| Scan chains | at most 6,500 flops | partition 4,316 and 4,362, both shifting with 0 mismatches (LC17); top 6,071, 6,071, 6,070 and 305 (T7g); all 20 chains of the routed top T7g shift with 0 mismatches (LC10) | LC17 on C16; LC10 on T7g |
| DRC, LVS, IR drop | as specified | partition passes (S34; IR drop 0.65% against 1% in S13); top LVS passes (S30 on T14, S31 on T14b), DRC passed on the deck's sampled windows (S19 on T7b, S21 on T7f; the drc group did not finish on T14 or T14b), IR drop met (above) | S34, S13, S19, S21, S30, S31 |
| Coverage | 90% of lines and branches | 100% and 100% on both levels at commit 988b797; open since the bank-flag runs fail (S34) | S2, CI, bench5 |
| Mutants | 26 of 30, 14 of 20 in control | partition 27 and 19 (dc659a5); top 27 and 19 at a769386; the mutants group cannot run while the bank-flag runs fail (S34) | mutants runs on dc659a5; a769386 |
| Cells | 26,000 a partition, 100,000 top (the top's corrected planned size) | partition 43,233 synthesized (S34); top 87,011 in the synthesis report of T20 (86,577 in T9) | S34 on C16; T20, b868fcc |

## Open items

Every item is in signoff/pending with its figure and cause; the main ones:

- Rate: missed, 4.475 elements a cycle in the workload run at seed 1 (run FL6) and a mean of 4.465 over
  seeds 1 to 40, none at 4.5 (run R8), against the 4.5 floor and the 5.0 aim. Under uniform random
  indices a bank serves one single-read bucket every 22 `clk_ch` cycles, and the 64-beat window then
  holds each beat for about 112 cycles; 4.5 needs about 0.3 cycles less on every beat, on paths that
  timing already binds (runs/rate_flag_timing.rst).
- The 5-cycle bank-flag rule (interface, Bank-ready flags): the bound does not hold behind the first
  requests of other fresh banks whose flags rose within a few cycles (5 + k), behind another bucket's
  first read of several entries being gathered, while three buckets are held, or while the core side is
  stopped. The testbench checks every rising flag in every bench run: 7 of 12 runs fail it with 41 late
  flags (run FL5), so the bench, coverage, gate-level and mutant groups of `signoff` stay open on both
  levels.
- Partition (S34 and the project's checks LC17 on C16): the port registers at 170.0 to 175.5 ps after
  the `clk_ch` pin against the plan's 170 ps. The channel data outputs leave the top too little: the tree
  stage's shift-mode hold session puts 53 hold buffers on the paths to `ch_req_*`, whose hold reference,
  the mean `scan_clk` arrival, the tree stage puts far later than routing does (at FF 238.9 ps against
  165.8 ps routed), so `ch_req_data[16]` reads +0.19 ps in the partition, where its routed shift-mode
  hold has +40.2 ps, and -2.34 ps at the top through the partition's view (T20). The partition's sizing
  ECO, out of the build, did not converge in its incremental routing on C16 either (run C16s). C17,
  without those hold buffers, gains 1.5 ps there (+1.73 ps), short of the top's need; it also misses
  the `clk_ch` skew, 82.4 ps against 80 (LC18).
- Top: the layout with the current RTL is not finished (above). Open from the earlier top layouts: the
  `clk_core` trunk, 327 to 330 ps to the partition pins at placement (run T9d) against the plan's 250 ps,
  which was set for 290 um of trunk where the balanced trunk runs 490 um to P0 and P7, and 239.2 ps of
  `clk_core` skew outside the schedule against 100 ps (run LC10 on T7g); flat shift-mode hold -139.95 ps
  at SS from the two levels' different scan-clock references (LC10); clock slew at TT over 60 ps on 19
  pins (S19, S21); and the 2,740 ports on the south edge, which meet the partitions' port buffers with
  no top buffer. T19 read func hold -22.08 ps at FF on five of the address lanes' `base` registers after
  one threshold ECO pass, which no session of the chain then mended; the chain now has a func-mode hold
  session at FF, which no routed top has run yet.
- A channel reset after a core reset, before the partition is served again: the last phase of
  `abort_wait` (`+test=reset_after_core`) asserts 16 such resets; at seeds 1 to 3 all 16 aborted, so the
  outcome in which the partition takes the reset into the core reset, which the interface allows
  (Huchen-GE interface, Abort of channel N), is not exercised at the top's ports.
- 'tool:' rows: the crossings group of `signoff` cannot see the configuration reset used as data in
  `clk_core` (it counts `clk_cfg` and `clk_core` as one domain), and reads the channel and core resets as
  reaching 'no flip-flop' at the partitions' reset pins. The project's checks stand in:
  `checks/logic/cfg_reset_core.tcl` (`make cfg-reset-check`, in CI; it failed on 11 endpoints of the
  netlist before the synchronizer of commit 549f364 and passes after it) and
  `checks/layout/channel_resets.py` (passed on T14 and T14b).
- Surviving mutants and the bench's known gaps are listed in the verification plan.
- RTL freeze is declared at commit e799d49 (specification, RTL freeze), which gives the reasons of
  commits 988b797 and a769386; the five mends after them, each with the bench phase or own check that
  failed before it, are in runs/c11_resets_lane_order.rst.

## Test command

```
make ci
```

`make ci` runs what continuous integration runs (`flow/ci.sh`, which prints `N passed, N failed`): the lock,
design, bench and coverage checks of `signoff` on both levels, the flow of `huchen_channel` through global placement
with its landing checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected
supplies, and `flow/check_floorplan.py` with its self-test), the self-test of the threshold ECO's slew
report reader (`checks/eco/slew_report_selftest.tcl`), `signoff run --early` on the placed
partition and on the top's synthesized netlist, and the configuration-reset check on that netlist
(`make cfg-reset-check`). From a clean clone at commit c4f0c7a it took 42 minutes (8 passed, 0 failed)
beside the partition's detailed routing of run C17; at 4026a76 and f56bddc 8 passed, 0 failed too; earlier clean-clone runs
took 15 to 77 minutes, depending on the runs beside them.

The levels are built stage by stage, each stage saving its database under `build/LEVEL/`:

| Level | Targets, in order |
|---|---|
| `huchen_channel` | `synth-channel`, `floorplan-channel`, `pdn-channel`, `scan-channel`, `gplace-channel`, `place-channel`, `abstract-channel`, `loops-channel`, `image-channel`, `cts-channel`, `cts-views-channel`, `route-channel`, `final-channel`, `views-channel`, `schedule-channel`, `eco-vt-channel` (part of `route-channel`), `eco-size-channel` and `eco-hold-channel` (out of the build) |
| `huchen_ge` | `synth-top`, `floorplan-top`, `pdn-top`, `scan-top`, `gplace-top`, `place-top`, `loops-top`, `image-top`, `cts-top`, `grt-top`, `route-top` (from `grt-top`'s database; ends with `eco-vt-top` and `eco-grid-top`), `final-top`, `image-route-top`, `eco-clock-top` (out of the build) |

The three ECO stages out of the build stay in the tree and run by hand: `eco-hold-channel` last ran in
run C3 (commit 32fd11a), `eco-clock-top` in run T5b (commit 76a8359) and `eco-hold-top` in run T7c
(commit 69d6716); none of them is in the current layouts.

`make signoff` builds both levels to GDS and runs `signoff` on each, the four-state reset check
(`checks/fourstate/run.sh`), the layout checks (`checks/layout/run_all.sh`: scan shift through every
chain, flat timing across the hierarchy in both modes at SS and FF, insertion delay and skew against the
schedule, utilization, hold-buffer and SLVT shares) and the skew schedule's slack report. Each own check
has a `--selftest` or a bad input that it was seen to fail on.

`make restamp` dates every unchanged source by its last commit, so that a fresh checkout beside an old
`build/` rebuilds only the stages whose inputs changed. `make -C model model` runs the reference model and
the two Murphi models, outside CI.

## Views

`make views` writes the views of both levels from their final databases into `build/views/huchen_channel/`
and `build/views/huchen_ge/`: the GDS, an abstract LEF with the supply pins on the grid's top layer (M6 in
the partition, M7 at the top), Liberty and SPEF at SS, TT and FF, the netlist, and the SDC of each mode at
each corner. Each Liberty is written in an OpenROAD session with one corner loaded, from the functional
constraints without their driving cells, as the partition's views for the top are
(`flow/scripts/views_write.tcl`). The target then reads every view back once, in OpenROAD, OpenSTA and
KLayout (`readback.log` beside the views), and compares the partition views that the top's flow and
sign-off read (`build/huchen_channel/final/`) with the partition's own
(`build/views/partition_compare.log`). It reads the finished databases and builds neither, so run `make
final-channel views-channel final-top` first. On runs C6 and T7g at `NUM_CORES=2` the views took about 28
minutes and their read-backs about 11 more, a top session at most about 5 minutes and 3.4 GB; the
partition's views pass and match those the top reads, and the top's read-back fails on its south pins,
which reach 0.12 um outside its outline, and on the `clk_chN` nets, which its SPEF leaves without
parasitics (Huchen-GE integration, Views). Nothing under `build/views/` is committed.

`make skew-schedule` times each clock offset of both levels at SS and FF and writes the skew schedule
document, `doc/skew_schedule.rst` (about 17 minutes on C6 and T7g). It fails while an offset breaks the
schedule's rules, as on those runs, where the partition's `clk_ch` port registers run 55.4 ps ahead of the
clock's mean and the top's `clk_core` register branch, which holds 21 port registers, 31.3 ps behind it.
`make schedule-selftest` shows the check failing on a partition whose registers behind the data inputs run
200 ps late. What the chip team needs to place and connect the block is in the Huchen-GE integration
document, `doc/integration.rst`.

## Tools

| Tool | Used for |
|---|---|
| `signoff` (installed at /opt/signoff) | the project's sign-off: function, logic, timing, layout, decks and project checks |
| OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`) | synthesis and the stock flow steps |
| OpenROAD and OpenSTA | the project's own floorplan, power-grid, scan, placement, clock-tree and view stages, and flat timing |
| Yosys | synthesis |
| Verilator 5 | the testbench and the scan shift simulation |
| Icarus Verilog | the four-state reset check |
| Rumur (Debian package `rumur`) | the Murphi protocol models, outside CI |
| Python 3.11 | the reference model and the floorplan check |
| ImageMagick (`convert`) | scaling the top's routed picture (`make image-route-top`), outside CI |

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers, protocols and resets.
- `doc/design_review.rst`: the review table and the tests that cover each fault.
- `doc/verification.rst`: the testbench runs and what they cover.
- `runs/runs.rst`: the table of runs, with a record of each run that decided something.
