# Huchen-GE

Huchen-GE is a gather engine for an HBM4 base die. It takes eight 32-bit indices a cycle, turns each into
the address of a 64-bit element in one of eight HBM4 channels, sorts the reads of each channel by bank and
row so that a row is opened once per batch, and returns the elements in index order, eight a cycle. It is
built in ASAP7 for 900 MHz at SS (0.63 V, 100 C) as a top level, `huchen_ge`, with eight hardened channel
partitions, `huchen_channel`, placed as `u_channel0` to `u_channel7`.

![Routed channel partition](runs/huchen_channel_route.png)

The design is not signed off. The channel partition has been routed to GDS and run through the whole
`signoff` command (run S1): most groups pass, and the misses are listed below and in `signoff/pending`.
The top has been placed and given its clock tree, but its global routing still overflowed along the
partitions' north edges when this pass ended (run T1), so it has no GDS or sign-off run yet.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate, uniform random indices | at least 4.5 elements a cycle (aim 5.0) | 4.496 (bench `test=workload`, seed 1, missed by 0.004); 4.661 with the armed bucket before the top's added return cycle; 4.64 in the reference model | S1, f5df067; flagfix bench, a84c952; M1, 7c8ddcf |
| Partition setup at SS | within 5% at placement, met at sign-off | +54.2 ps at placement; -9.4 ps at sign-off on 11 channel outputs, -3.0 ps on 2 internal paths | C2, S1, f5df067 |
| Partition hold | met at SS and FF | met in func mode; -47.4 ps in shift mode (FF) into the element FIFO's synchronizers | S1 |
| Top setup at SS, placement | within 5% of the period (-55 ps) | -107.9 ps on two lane-grant endpoints, TNS -0.19 ns (missed) | T1, 89de9a2 |
| Top setup and hold after the clock tree | met | setup -32.4 ps; hold not repaired (-432 ps) | T1 |
| `clk_ch` insertion, partition | at most 350 ps | 167.8 to 261.0 ps | C2 (own clock-tree check) |
| `clk_core` insertion through the hierarchy | at most 595 ps | partition 185 to 273 ps; top sinks about 480 to 570 ps, tails to 800 ps | C2, T1 |
| Skew outside the schedule | 80 ps `clk_ch`, 100 ps `clk_core` | 78.8 ps and 88.1 ps in the partition | C2 |
| Channel outputs | 350 ps after the `clk_ch` pin | port registers at 168 ps; 11 of 128 outputs miss by up to 9.4 ps | S1 |
| Hold-buffer area | under 8% of standard-cell area | 9.65% in the partition (missed) | C2 |
| SLVT share | at most 28% of cells | 23.55% partition (routed), 25.6% top (placed) | C2, P3 |
| Partition utilization | 54% | 53.5% at placement, 59.6% after the tree and hold repair | C2 |
| Channels between partitions | at most 12 um | 9.936 um | P3 |
| Die | 3.5:1 | 715.824 x 204.660 um (3.50:1) | P3 |
| Scan chains | at most 3,500 flops | partition 4,029 and 4,345; top 5,873, 5,873 and 5,871 (missed); every chain shifts cleanly | C2, checks on the placed top |
| DRC, LVS, IR drop, antennas | as specified | partition passes (S1); top not routed | S1 |
| Coverage | 90% of lines and branches | 100% and 100% on both levels | S1, CI |
| Mutants | 26 of 30, 14 of 20 in control | partition 26 and 17 (passes); top 24 and 18 (missed) | S1, mutants run |
| Cells | 26,000 a partition, 18,000 top (estimates) | about 49,000 a routed partition (42,577 synthesized at ROW_SLOTS 1); about 87,000 top | C2, S1, P3 |

## Open items

- Rate: the workload run gives 4.496 elements a cycle against the 4.5 floor. The armed bucket raised it to
  4.661, and the cycle that the top's registered return arbiters add to every element took it back down.
- Top routing: global routing still overflowed (51,732 after fifteen extra iterations, falling slowly), mostly along the
  partitions' north edges, where each partition's north pins meet the strip and only M7 crosses a
  partition. Pin spreading along the partition edges, a taller strip or a lower density are the next
  steps (runs/t1_top_route.rst).
- Top clock tree: cloned clock gates and two gates whose flops span about 350 um put some top sinks 250
  ps after the rest, so hold was not repaired at the top in this pass.
- Top setup at placement misses the 5% target by 53 ps on two lane-grant endpoints after three attempts.
- Partition: 11 channel outputs miss by up to 9.4 ps, `scan_en` has no buffer tree (the flow's repair
  skips a net under case analysis), 7 ports have no port buffer, shift-mode hold misses on the element
  FIFO's synchronizers, and hold buffers take 9.65% of the cell area (runs/c2_partition_route.rst).
- The plan's clock aim of every `clk_ch` sink within 50 ps of the port registers is not met: the gated
  branches sit 45 to 70 ps later by a written schedule (`checks/layout/skew_schedule.txt`).
- The plan's 20 scan chains cannot hold the flops within 3,500 each at either level. More chains need
  more scan ports, which changes the interface that the plan fixes.
- The top's own logic is about 4.9 times its estimate and the partition 1.5 times. Both were kept, because
  the queues and the eight-part bucket store are what reach the rate; the specification gives the reason.
- Only the armed bucket is sure to meet the 5-cycle bank-flag rule; with several banks waiting, another
  bucket whose flag rises can take 6 cycles unless it holds one entry (specification, Drain).
- The mutant check keeps `chan_drain` unmutated, because Yosys with `read_slang` drops its part-select
  writes with a variable base; the top misses the first mutant bar (24 of 30).
- RTL freeze is not declared: the top is not routed yet.

## Test command

```
make ci
```

`make ci` runs what continuous integration runs (`flow/ci.sh`, which prints `N passed, N failed`): the lock,
design, bench and coverage checks of `signoff` on both levels, the flow of `huchen_channel` through global placement
with its landing checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected
supplies, and `flow/check_floorplan.py` with its self-test), and `signoff run --early` on the placed
partition and on the top's synthesized netlist. It takes about 10 minutes from a clean checkout.

The levels are built stage by stage, each stage saving its database under `build/LEVEL/`:

| Level | Targets, in order |
|---|---|
| `huchen_channel` | `synth-channel`, `floorplan-channel`, `pdn-channel`, `scan-channel`, `gplace-channel`, `place-channel`, `abstract-channel`, `loops-channel`, `image-channel`, `cts-channel`, `route-channel`, `final-channel`, `views-channel`, `schedule-channel` |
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
