# Huchen-GE

Huchen-GE is a gather engine for an HBM4 base die. It takes eight 32-bit indices a cycle, turns each into
the address of a 64-bit element in one of eight HBM4 channels, sorts the reads of each channel by bank and
row so that a row is opened once per batch, and returns the elements in index order, eight a cycle. It is
built in ASAP7 for 900 MHz at SS (0.63 V, 100 C) as a top level, `huchen_ge`, with eight hardened channel
partitions, `huchen_channel`, placed as `u_channel0` to `u_channel7`.

![Routed channel partition, run C14a](runs/huchen_channel_route.png)

![Routed top, run T14b](runs/huchen_ge_route.png)

The design is not signed off. Both levels are routed to GDS from the committed flow and run through the
whole `signoff` command in both modes, and the work now closes what stays open, class by class.

The RTL changed after the earlier layouts, to mend five defects (runs/c11_resets_lane_order.rst). An
`APPLY` written during a core reset was answered but never copied. The configuration reset reached the
settings' clock-gate enables and registers in `clk_core` without a synchronizer. A channel reset did not
always abort its partition. The second of two fresh banks' open-only requests left a cycle late. And a
part whose one-bank fresh pair was spent let a younger part's bucket of the same bank go first, which
was the cause of the bench's intermittent lane-order misses. Each mend has a bench phase or own check
that failed before it and passes after it. The testbench's channel model now lowers a bank's flag as the
interface gives, a cycle later than before, and the sustained rate is a listed miss (runs R1 to R7,
runs/rate_flag_timing.rst).

The partition was laid out again with the mends. C11 (commit 0c14210, without the lane-order mend)
missed the channel request outputs by 35.1 ps after routing. C13 (commit b7947b3) read setup -3.77 ps at
SS on two endpoints of the bucket choice's pair search and -2.47 ps on `ch_req_data[16]` in sign-off run
S28, which the threshold ECO left. Run C13e is C13 with the post-route sizing ECO
(`flow/scripts/eco_size.tcl`, part of `route-channel` at commit 37f5ae6) in three passes, each followed
by the threshold chain: larger drive strengths on the missing paths, eight buffers taken out in front of
channel data outputs, and the changed nets routed again with no violation. The flow reads setup +2.3 ps
at SS and hold +8.3 ps at FF on its routed wires (runs/c13e_t13_size_eco_scan_order.rst). Its passes
were run with three successive versions of the stage, so a build from the committed flow repeats none of
them exactly. Sign-off run S29 on C13e, at commit 4d5398e, read
`SIGNOFF OPEN` with 24 groups passing, slack among them (setup +2.33 ps at SS, hold +8.27 ps at FF),
open on the listed 5-cycle bank-flag runs alone; the layout checks on C13e (run LC15) missed the
`clk_ch` skew (92.6 ps against 80) and the port registers' place in the tree (179.9 to 186.5 ps).

The top with the mended RTL and C13e's partition was routed to GDS as run T14 (detailed routing from
its global routing: 13 passes, 3 h 09 min at 8 threads, 34.1 GB, no violation left) and read by the
sign-off groups of run S30, which passed parasitics (each `clk_chN` net now has its own wire, with the
partitions two rows above the south edge) and IR drop (VDD 1.32%, VSS 1.37% against 2%). Run T14b is T14
with one threshold ECO pass; its whole sign-off run S31 was cut off by the machine's shutdown before its
verdict, after 13 groups had passed and slack had read the 8 `chN_req_valid` outputs at -2.429 ps at SS
(the partition's view from its clock pin, behind 2.3 ps of new top clock wire) and func and shift hold
at -5.131 ps at FF on 5 return-crossbar endpoints, with slew over the limit on 3 pins at SS
(runs/t14_top_route.rst). The last top sign-off with a verdict is S22 on T7g (the rate RTL of commit
e799d49 with C6's partition): `SIGNOFF OPEN` with 21 groups passing. The databases of C13e, T14 and T14b
went with the machine. Run C14 builds the partition again from the committed flow (runs/c14_rebuild.rst):
43,236 cells as before, detailed routing with no violation left, and after the threshold chain setup
+2.7 ps at SS and hold +8.1 ps at FF in the flow's view, about C13e's figures without its hand-run
sizing passes. The route stage's sizing ECO was stopped in its incremental routing (697 violations in
its third pass), and run C14a finishes the partition from the threshold chain's database without it.
Sign-off run S33 on C14a, at commit 7bdfc4f, reads `SIGNOFF OPEN` with the same 24 groups passing as
S29, slack among them (setup +2.74 ps at SS, hold +8.11 ps at FF), and is open on bench, coverage,
mutants and gate-level runs alone, all behind the listed 5-cycle bank-flag runs. The project's layout
checks on C14a (run LC16) pass scan shift, flat timing, the shares and now the `clk_ch` skew (72.9 ps
against 80), and miss the port registers' place in the tree (176.0 to 183.0 ps against the plan's 170).
The top is placed again (run T15, placement setup +13.5 ps) and taken through its tree stage and
global routing with C14a's views (runs/t16_top_memory_clock.rst). In run T16 the tree builder had put
four reorder banks, eight 25 fF clock pins, on one BUFx8 leaf, whose wire read 101 ps at FF in global
routing, and global routing's repair left hold at -53.6 ps on the banks' write data after 643 hold
buffers. Commit 8bdd943 splits such memory leaves after the tree, a buffer beside each bank's clock
pins; run T18's global routing then needed 178 hold buffers for +10.0 ps of hold (24 min against 74),
with setup -2.677 ps on the eight `chN_req_valid` outputs alone, a path through the partition's view
whose arc reads 4.4 ps more than the partition's own timing of it. Run T19 took T18's global routing
through detailed routing at 14 threads in 5 h 05 min, with 0 violations after the eighth pass, fill and
net names, and one pass of the route stage's threshold ECO: setup -2.02 ps on the eight `chN_req_valid`
outputs alone, func hold -22.08 ps at FF on five of the address lanes' `base` registers, which the
chain does not repair, in the ECO's own timer. Its further ECO passes, the grid ECO, finishing and the
top's whole sign-off run have not run yet, so the top has no whole sign-off run with the current RTL. The tree stage and global routing of the earlier top runs T9 to
T14 are in runs/c9_drain_top_tree.rst and runs/c13e_t13_size_eco_scan_order.rst.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate, uniform random indices | at least 4.5 elements a cycle (aim 5.0) | missed: 4.475 at seed 1 in the workload run's 60,000 cycles, which the sign-off goal reads (FL6); a mean of 4.465 over seeds 1 to 40, none at 4.5 (R8); 4.51 in the reference model with the flag as the interface gives (R3). With the channel model freeing each closed bank a cycle early, as before commit d84c1ea, the RTL of commit 57f1407 gave 4.614 over 15,000 cycles (R1) | FL6, R8, 50f248b; R1 to R3, 57f1407 |
| Partition setup at SS | within 5% at placement, met at sign-off | met, +2.74 ps at SS (S33 on C14a, the committed flow without its sizing ECO); +2.33 ps at SS (S29 on C13e, the sizing ECO on C13); C13 missed by 3.77 ps on the bucket choice's pair search and by 2.47 ps on `ch_req_data[16]` (S28); C11 -35.1 ps in the flow's view; before the mends +1.9 ps (S27 on C10b) | S33, C14a, 7bdfc4f; S29, C13e, 4d5398e; S28, C13, b7947b3; S27, C10b |
| Partition hold | met at SS, TT and FF in both modes | met in both modes at every corner, +8.11 ps at FF (S33 on C14a); +8.27 ps at FF (S29 on C13e); +8.2 ps (S28 on C13); +9.0 ps (S27 on C10b) | S33, C14a, 7bdfc4f; S29, C13e, 4d5398e; S28, C13, b7947b3 |
| Partition electrical | Liberty and SDC limits, a buffer at every port | met (S33 on C14a, S29 on C13e, S28 on C13); S10 read slew 0.346 ns against 0.32 on the `test_mode` tree, which the repair now reaches | S33, C14a, 7bdfc4f; S29, C13e, 4d5398e; S28, C13, b7947b3 |
| Top setup at SS, placement | within 5% of the period (-55 ps) | -14.9 ps, TNS -0.02 ns (met) | T3, 32fd11a, flow 0f73669 |
| Top global routing | no overflow | 0 in T5 with 20% of each layer held back; 30 with the platform's 25% (the grid's via stacks beside the reorder banks); 410 and 421 in T4a and T4b (scan-input nets, taken back) | T5, d8fec3d |
| Top setup and hold at global routing | met | C14a's views and a leaf buffer for each reorder bank: setup -2.677 ps (the 8 `chN_req_valid` outputs, through the partition's view), hold +10.0 ps with 178 hold buffers, no overflow (T18; T16 with four banks on a leaf: hold -53.6 ps after 643); new top RTL with the scan chains' leaf tour and C13e's views: setup -3.1 ps (`ch1_req_valid`), hold +10.0 ps, no overflow (T14); with C13's views setup -5.0 ps (the channel request outputs through the partition's view from before C13e), hold +10.0 ps, no overflow (T12 and T13); T11 -107.3 ps before the tour; T7b (rate RTL): setup -58.1 ps, hold +0.9 ps | T18, 8bdd943; T16, 7bdfc4f; T14, a433801; T13, b0e56e5; T12, 1633730; T11; T7b, 72df8d6 |
| Top setup and hold at sign-off | met | mended RTL with C13e (S31 on T14b, cut off after its slack group): func setup met at SS but for the 8 `chN_req_valid` outputs at -2.429 ps (through the partition's view); func and shift hold -5.131 ps at FF on 5 return-crossbar endpoints. Rate RTL (S22 on T7g): func setup and hold met at every corner; channel request outputs -0.95 ps at SS; shift hold -2.7 ps at FF (`scan_in[16]` into a partition pin). Before the ECO passes (S19 on T7b): setup -15.8 ps at SS, shift hold -28.3 ps at SS | S31, T14b, 966c09e; S22, T7g, 8a7fdc6; S19, T7b, 984aeca |
| Top IR drop | at most 2% | met, VDD 1.32% (9.22 mV) and VSS 1.37% (9.57 mV) with the chip's M8 feed grid and the M5 straps every 2.7 um of commit 6afe151 (S30 on T14); VDD 1.30% and VSS 2.24% without them (Q2 on T7g) | S30, T14, 966c09e; Q2, T7g, 6522721 |
| `clk_ch` insertion, partition | at most 350 ps | 136.3 to 244.5 ps (C14a); 140.1 to 267.1 ps (C13e); 139.8 to 265.3 ps (C13); 149.2 to 252.5 ps (C10b) | LC16 on C14a, 7bdfc4f; LC15 on C13e, 37f5ae6; LC14 on C13; LC13 on C10b |
| `clk_core` insertion through the hierarchy | at most 595 ps | 432.2 to 671.4 ps through the hierarchy, skew 239.2 ps outside the schedule against 100 ps (own clock-tree check; T5b: 437.5 to 658.4 ps, 220.9 ps) | LC7 on T7b; LC9 on T7g (the same) |
| Skew outside the schedule | 80 ps `clk_ch`, 100 ps `clk_core` | partition 72.9 ps and 56.8 ps (C14a, both met); 92.6 ps (missed) and 57.1 ps (C13e); C13 91.0 and 57.0 ps; C10b 80.7 and 67.8 ps; top `clk_core` 239.2 ps (missed) | LC16 on C14a, 7bdfc4f; LC15 on C13e, 37f5ae6; LC14 on C13; LC13 on C10b; LC10 on T7g |
| Channel outputs | 350 ps after the `clk_ch` pin | met, all 126 (S33 on C14a; S29 on C13e, `ch_req_valid` +2.3 ps and `ch_req_data[16]` +8.4 ps in the flow's view); C13 missed `ch_req_data[16]` by 2.47 ps (S28); C11 by 35.1 ps in the flow's view | S33, C14a, 7bdfc4f; S29, C13e, 4d5398e; S28, C13, b7947b3 |
| Hold-buffer area | under 8% of standard-cell area | partition 2.73% (C14a; 2.22% on C13e and C13; C10b 2.30%, C6 9.54%); top 3.65% | LC16 on C14a, 7bdfc4f; LC15 on C13e; LC10 on T7g with C6, db905c2 |
| SLVT share | at most 28% of cells | partition 27.50% (C14a; 27.49% on C13e; 27.50% on C13 after the threshold ECO's recover pass; C10b 29.32%); top 25.13% | LC16 on C14a, 7bdfc4f; LC15 on C13e; LC14 on C13; LC10 on T7g with C6 |
| Partition utilization | 54 +-3%, on the placed partition | 54.1% placed (58.1% routed, reported) | LC16 on C14a, 7bdfc4f; LC15 on C13e |
| Channels between partitions | at most 12 um | 10.368 um | T3 |
| Outline | `die_area_um2` goals: partition at most 14,000 um2, die at most 220,000 um2 | partition 13,575 um2 (99.36 x 136.62 um, passes in S23); die 213,791 um2 (864.432 x 247.320 um, T7g) | S23, C7; T7g |
| Die | 3.5:1 | 864.432 x 247.320 um (3.50:1) | T3 |
| Scan chains | at most 6,500 flops | partition 4,029 and 4,345; top 6,071, 6,071, 6,070 and 305; all 20 chains of the routed top shift with 0 mismatches, and both partition chains of C7 | LC10 on T7g, LC11 on C7 |
| DRC, LVS, IR drop | as specified | partition passes (S33 on C14a; IR drop 0.65% against 1% in S13); top LVS passes (S30 on T14, S31 on T14b) and DRC passes on the deck's sampled windows (S19 on T7b and S21 on T7f; the drc group did not finish on T14 or T14b), IR drop met (above) | S33, S13, S19, S21, S30, S31 |
| Coverage | 90% of lines and branches | 100% and 100% on both levels; the top's 1,047 lines and 507 branches at 988b797 (1,046 and 505 at e799d49) | S2, CI, bench5; signoff --only on 988b797 |
| Mutants | 26 of 30, 14 of 20 in control | partition 27 and 19 (dc659a5); top 27 and 19 at a769386 (28 and 19 before the age order change); the new survivor, lane 4's age bit stuck at 0, stalls that lane, and a later bench phase catches it in a copy whose bank-flag check does not fail the run (28 of 30); the mutants group cannot run on main while the bank-flag runs fail | mutants runs on dc659a5; a769386 |
| Cells | 26,000 a partition, 100,000 top (the top's corrected planned size) | partition 43,236 synthesized with the mends of commit b7947b3 (C13; 43,465 in C10, 42,722 in C7); top 86,577 synthesized (T9, as at a769386; 88,193 at 988b797, T8) | C13, b7947b3; C10, a6c6291; C7; T9 |

## Open items

Every item is in signoff/pending with its figure and cause; the main ones:

- Rate: missed, 4.475 elements a cycle in the workload run at seed 1 (run FL6) and a mean of 4.465 over
  seeds 1 to 40, none at 4.5 (run R8), against the 4.5 floor and the 5.0 aim. A bank serves one single-read bucket every 22 `clk_ch` cycles, and the
  64-beat window then holds each beat for about 112 cycles. A cycle off the bank's turn-around would
  need a shorter bucket choice (specification, Throughput).
- The 5-cycle bank-flag rule: the drain now takes a bank whose flag rises while a bucket of it waits
  ahead of every other bucket and preempts the bucket being read (commit b8e7d35, merged in 12e9995;
  specification, Drain). It costs 1.9% more partition cells, needs read data at least 5 cycles after
  the request (interface, Read data), keeps the workload at 4.592 elements a cycle at seed 1 (4.552 to
  4.704 at seeds 1 to 5) and leaves 7.5 ps of setup at placement. Commit f406090 opens a fresh bucket's
  row with an open-only request (interface, Request word) when credits or the pending entry are short or
  its first read has several entries, so a shortage no longer holds the flag back (specification, Drain,
  Open-only requests); the workload stays at 4.592 at seed 1. Commit 220740d lets a fresh bucket be
  taken in the cycle in which another bucket's one-entry open-only request leaves, so two flags that rise
  together meet 5 + 1 (the last phase of `flag_rule`). The bound still does not hold behind the first
  requests of other fresh banks whose flags rose within a few cycles (5 + k), behind another bucket's
  first read of several entries being gathered, while three buckets are held, or while the core side
  is stopped. The testbench check of every rising flag is in every bench run: with the channel model's
  flag as the interface gives, 7 of 12 runs fail it with 41 late flags (run FL5, the top's bench group
  on commit b7947b3, each run's causes in signoff/pending), and coverage cannot run until they pass. At
  the gate level the same tests fail, and the mutants group cannot judge a mutant (run S27).
- Partition (run S33 and the project's checks LC16 on C14a): the port registers at 176.0 to 183.0 ps
  after the `clk_ch` pin against the plan's 170 ps, which sign-off's 50 ps window around the `clk_ch`
  mean holds from below. C14a is the committed route stage without its sizing ECO, whose incremental
  detailed routing left 697 violations in its third pass and was stopped (C14); why it now leaves
  hundreds of violations where C13e's passes left none has not been found.
- Top: the items above; the `clk_core` trunk, 251.1 to 371.3 ps to the partition pins against 250 ps
  (run LC10), and 327 to 330 ps at placement in the new balanced trunk (run T9d), whose 490 um to P0
  and P7 the plan's 250 ps, set for 290 um, does not cover; T14 was routed with it, and the project's
  clock-tree and flat-timing checks have not read T14 or T14b; flat shift-mode hold -139.95 ps at SS, from the two levels' different scan-clock references
  and the partitions' element outputs (run LC10); the 2,742 south ports meet the partitions' port buffers
  with no top buffer.
- A channel reset after a core reset, before the partition is served again: the last phase of
  `abort_wait` (alone, `+test=reset_after_core`) asserts 16 such resets within the time that `STATUS`
  reads prove the partition not served (about 4.5 to 5.6 ns after the release, the start of the last
  read that shows it not served). At seeds 1 to 3 all 16 aborted; the outcome in which the partition
  takes the reset into the core reset, which the interface allows (Huchen-GE interface, section Abort
  of channel N), was not met at the top's ports, so only the aborting branch is exercised there. On the
  RTL from before commit 75e4cfc all 16 were taken into the core reset, and the phase passes that too.
- The crossings group of `signoff` cannot see the configuration reset used as data in `clk_core`: it
  ends paths at the `clk_cfg` reset_sync's flops and counts `clk_cfg` and `clk_core` as one domain, so
  it passed both before and after the synchronizer of commit 549f364 with the narrowed reset entry.
  The project's check `checks/logic/cfg_reset_core.tcl` (`make cfg-reset-check`, in CI) stands in: it
  traces the timed paths through the reset_sync's output and fails on every `clk_core` endpoint other
  than the synchronizer's first stage. On the netlist before the synchronizer it failed on 11 endpoints
  (the nine settings clock gates' enables, `apply_ack` and `enable`), and it passes after it.
- The channel resets reach only the partitions' reset pins, which the `signoff` command reads as 'no
  flip-flop', and the core reset likewise ('tool:' rows); the project's check
  `checks/layout/channel_resets.py` stands in (passes on T14 and T14b).
- Surviving mutants and the bench's known gaps are listed in the verification plan.
- RTL freeze is declared at commit e799d49 (specification, RTL freeze); commits 988b797 and a769386 are
  the changes after it, each with its reason.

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
(`make cfg-reset-check`). It took 17.3 minutes from a clean clone at commit 0ef5fcd (6 passed, 0 failed), beside two top global-routing runs (the later commits change a guarded clock-tree option and documents), 17.6 minutes from a clean clone at commit 76a8359 (6 passed, 0 failed), beside the first minutes of sign-off run S17, and 16.4 minutes from a clean clone at commit 6237591 (6 passed, 0 failed), beside a short sign-off probe of the goals group, and 18.5 minutes at commit 35456e2 beside the top's finishing stage and sign-off run; 17.1 minutes at commit f31c806 on an idle machine; 21 minutes at commit 6e6ba8d (6 passed, 0 failed), beside the project's layout checks of the top; 22.8 minutes at commit f9ec02d (7 passed, 0 failed), beside sign-off run S22; 15.3 minutes at commit ba32ffc (7 passed, 0 failed), beside the layout checks of run LC9. At commit f3f5ade, with the bank-flag rule listed open in the bench and coverage groups, it took 24 minutes (7 passed, 0 failed) beside bench diagnosis runs; at f8e791f 7 passed, 0 failed. At commit 250d47a it took 36 minutes (7 passed, 0 failed) beside a partition's detailed routing, and at commit 4758190 23 minutes (7 passed, 0 failed) beside a top clock-tree run. With the configuration-reset check added, it took 40 minutes at commit c8c8c26 (8 passed, 0 failed) beside a partition's detailed routing and sign-off run S28. At commit 37f5ae6 it took 35 minutes (8 passed, 0 failed) beside the partition's sizing-ECO routing and finishing. At commit 37e08c0 it took 40 minutes (8 passed, 0 failed) beside the top's global routing of run T14. At commit 280ea48 it took 66 minutes (8 passed, 0 failed) beside the partition's detailed routing of run C14. At commit 9bb1eb7, with the new phase of `abort_wait`, it took 77 minutes (8 passed, 0 failed) beside the partition's ECO and finishing stages and bench builds. At commit 3a600ef it took 65 minutes (8 passed, 0 failed) beside the top's tree stage, global routing and detailed routing of run T18.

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
