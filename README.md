# Huchen-GE

Huchen-GE is a gather engine for an HBM4 base die. It takes eight 32-bit indices a cycle, turns each into
the address of a 64-bit element in one of eight HBM4 channels, sorts the reads of each channel by bank and
row so that a row is opened once per batch, and returns the elements in index order, eight a cycle. It is
built in ASAP7 for 900 MHz at SS (0.63 V, 100 C) as a top level, `huchen_ge`, with eight hardened channel
partitions, `huchen_channel`, placed as `u_channel0` to `u_channel7`.

![Routed channel partition](runs/huchen_channel_route.png)

![Routed top](runs/huchen_ge_route.png)

The design is not signed off. The channel partition has been routed to GDS, mended by a post-route
threshold-voltage ECO and run through the whole `signoff` command (run S7): every group passes except
slack, which misses by 3.5 ps on 9 channel outputs, 1.1 ps on one input path and 0.25 ps of shift-mode
hold. The top, with the eight partitions, is routed to GDS (run T3: 0 violations, 2,744 nets that join a
top port lying over a partition pin get a stub) and has had its first `signoff` run (S8), which misses
setup by 95.6 ps, hold on the partitions' scan inputs by 107.5 ps, IR drop (9.3% against 2%) and slew,
among others (signoff/pending, runs/t3_top_route.rst).

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate, uniform random indices | at least 4.5 elements a cycle (aim 5.0) | 4.496 (bench `test=workload`, seed 1, missed by 0.004); 4.661 with the armed bucket before the top's added return cycle; 4.64 in the reference model | S2, 32fd11a; flagfix bench, a84c952; M1, 7c8ddcf |
| Partition setup at SS | within 5% at placement, met at sign-off | +31.6 ps at placement; at sign-off -1.1 ps on one input path and -3.5 ps on 9 channel outputs, after a threshold-voltage ECO (S4: -18.7 ps on 44 register-file reads) | C3, C3e, S7, flow 180e839 |
| Partition hold | met at SS, TT and FF in both modes | met in func mode; in shift mode met at SS and TT, -0.25 ps at FF (scan_in[1] into its first flop); S2 read -81.0 ps (SS) before the shift constraints excepted hold between clock trees into shifting scan flops | S7, constraints b63b3bc |
| Partition electrical | Liberty and SDC limits, a buffer at every port | passes (scan-enable tree, port buffers) | S2, S4 |
| Top setup at SS, placement | within 5% of the period (-55 ps) | -14.9 ps, TNS -0.02 ns (met) | T3, 32fd11a, flow 0f73669 |
| Top global routing | no overflow | 0 (T1 51,732 on a 44.8 um strip; T2 8 with the banks against the pin edge) | T3 |
| Top setup and hold at global routing | met | setup -152.8 ps (ingress to lanes); hold -63.4 ps (scan inputs of the partitions) | T3 |
| Top setup and hold at sign-off | met | setup -95.6 ps at SS (80 endpoints, ingress to lanes); func hold -107.5 ps (partitions' scan inputs); shift hold -32.8 ps at SS | S8, T3 |
| Top IR drop | at most 2% | 9.25% (VDD) at the reorder banks in the strip | S8 |
| `clk_ch` insertion, partition | at most 350 ps | 186.6 to 276.5 ps | C3 (own clock-tree check) |
| `clk_core` insertion through the hierarchy | at most 595 ps | 424.2 to 655.6 ps through the hierarchy, skew 231.4 ps (own clock-tree check; partition 178.5 to 263.2 ps) | T3, C3 |
| Skew outside the schedule | 80 ps `clk_ch`, 100 ps `clk_core` | 141.0 ps (missed) and 84.7 ps in the partition | C3 |
| Channel outputs | 350 ps after the `clk_ch` pin | 9 of 128 outputs miss by up to 3.5 ps | S2 |
| Hold-buffer area | under 8% of standard-cell area | 9.27% in the partition (missed) | C3 |
| SLVT share | at most 28% of cells | 23.18% partition (routed) | C3 |
| Partition utilization | 54% | 53.0% at placement, 60.1% routed (missed) | C3 |
| Channels between partitions | at most 12 um | 10.368 um | T3 |
| Die | 3.5:1 | 864.432 x 247.320 um (3.50:1) | T3 |
| Scan chains | at most 3,500 flops | partition 4,029 and 4,345; top 6,050, 6,050 and 6,048 (missed); all 20 chains of the routed top shift with 0 mismatches | C3, T3 |
| DRC, LVS, IR drop | as specified | partition passes (S7); top IR drop missed, see above | S7, S8 |
| Coverage | 90% of lines and branches | 100% and 100% on both levels | S2, CI |
| Mutants | 26 of 30, 14 of 20 in control | partition 27 and 19; top 28 and 19 (both pass) | mutants runs on dc659a5 |
| Cells | 26,000 a partition, 18,000 top (estimates) | about 49,700 a routed partition (42,577 synthesized at ROW_SLOTS 1); about 87,000 top | C3, P3 |

## Open items

- Rate: the workload run gives 4.496 elements a cycle against the 4.5 floor. The armed bucket raised it to
  4.661, and the cycle that the top's registered return arbiters add to every element took it back down.
- Partition slack (run S7, every other group passes): 9 channel outputs miss setup by up to 3.5 ps,
  one input path by 1.1 ps, and `scan_in[1]` misses hold into its first flop by 0.25 ps at FF. A
  post-route ECO by threshold-voltage swaps, which keep the wires (`eco-vt-channel`, part of the route
  stage), took setup from -18.7 to -1.1 ps; what is left needs another or a larger cell, and so a
  routing change. A post-route ECO with hold buffers (`make eco-hold-channel`) rerouted the whole block
  and was stopped at 1.5 million violations, so it is not in the build (runs/c3e_partition_eco.rst,
  runs/c3_partition_route.rst). The shift-mode misses of run S2 (-81 ps at SS) were all crossings between
  the two clock trees into flops that do not load their data input while shifting; the shift
  constraints now except exactly those (runs/s3_shift_constraints.rst).
- Partition: hold buffers take 9.27% of the cell area, utilization ends at 60.1%, and the `clk_ch` skew
  outside the schedule is 141 ps.
- Top (run S8 on run T3): setup misses by 95.6 ps from the ingress's beat registers to the lanes (a
  weak driver into a long wire, on a late gated branch); the partitions' scan inputs miss func-mode hold
  by 107.5 ps, since the nets from the top's ports straight to partition pins carry no buffer; shift
  hold misses by 32.8 ps; IR drop is 9.25% at the reorder banks; slew misses on the configuration
  registers and the scan-enable tree; `rst_core_n` reaches 40 clock-gate enables in the stations through
  logic (an RTL change); `clk_core` spreads 424 to 656 ps through the hierarchy. The partition's views
  that the top's tree and repair used came from C3's clock-tree stage. Groups of S8 that had not ended
  when this pass stopped are listed in signoff/pending.
- The plan's 20 scan chains cannot hold the flops within 3,500 each at either level. More chains need
  more scan ports, which changes the interface that the plan fixes.
- The top's own logic is about 4.9 times its estimate and the partition 1.5 times. Both were kept, because
  the queues and the eight-part bucket store are what reach the rate; the specification gives the reason.
- Only the armed bucket is sure to meet the 5-cycle bank-flag rule; with several banks waiting, another
  bucket whose flag rises can take 6 cycles unless it holds one entry (specification, Drain).
- Surviving mutants, a visible one among them, and a race that a finer reset sweep showed in the bench
  are listed in the verification plan.
- RTL freeze is not declared: the top's run S8 calls for an RTL change (the stations' clock-gate
  enables take the raw core reset), and the rate and the scan-chain count may call for others.

## Test command

```
make ci
```

`make ci` runs what continuous integration runs (`flow/ci.sh`, which prints `N passed, N failed`): the lock,
design, bench and coverage checks of `signoff` on both levels, the flow of `huchen_channel` through global placement
with its landing checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected
supplies, and `flow/check_floorplan.py` with its self-test), and `signoff run --early` on the placed
partition and on the top's synthesized netlist. It took 17.8 minutes from a clean clone at commit 9e30ea2 (6 passed, 0 failed).

The levels are built stage by stage, each stage saving its database under `build/LEVEL/`:

| Level | Targets, in order |
|---|---|
| `huchen_channel` | `synth-channel`, `floorplan-channel`, `pdn-channel`, `scan-channel`, `gplace-channel`, `place-channel`, `abstract-channel`, `loops-channel`, `image-channel`, `cts-channel`, `cts-views-channel`, `route-channel`, `final-channel`, `views-channel`, `schedule-channel`, `eco-vt-channel` (part of `route-channel`), `eco-hold-channel` (out of the build) |
| `huchen_ge` | `synth-top`, `floorplan-top`, `pdn-top`, `scan-top`, `gplace-top`, `place-top`, `loops-top`, `image-top`, `cts-top`, `route-top`, `final-top` |

`make signoff` builds both levels to GDS and runs `signoff` on each, the four-state reset check
(`checks/fourstate/run.sh`), the layout checks (`checks/layout/run_all.sh`: scan shift through every
chain, flat timing across the hierarchy in both modes at SS and FF, insertion delay and skew against the
schedule, utilization, hold-buffer and SLVT shares) and the skew schedule's slack report. Each own check
has a `--selftest` or a bad input that it was seen to fail on.

`make restamp` dates every unchanged source by its last commit, so that a fresh checkout beside an old
`build/` rebuilds only the stages whose inputs changed. `make -C model model` runs the reference model and
the two Murphi models, outside CI.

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

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers, protocols and resets.
- `doc/design_review.rst`: the review table and the tests that cover each fault.
- `doc/verification.rst`: the testbench runs and what they cover.
- `runs/runs.rst`: the table of runs, with a record of each run that decided something.
