# Huchen-GE

Huchen-GE is a gather engine for an HBM4 base die. It takes eight 32-bit indices a cycle, turns each into
the address of a 64-bit element in one of eight HBM4 channels, sorts the reads of each channel by bank and
row so that a row is opened once per batch, and returns the elements in index order, eight a cycle. It is
built in ASAP7 for 900 MHz at SS (0.63 V, 100 C) as a top level, `huchen_ge`, with eight hardened channel
partitions, `huchen_channel`, placed as `u_channel0` to `u_channel7`.

![Placed channel partition](runs/huchen_channel_place.png)

The design is not signed off. Both levels have been taken through placement at full size. Clock trees,
routing, GDS and the sign-off runs of the layout are not done yet, and the open items are listed below and
in `signoff/pending`.

## Targets and measured results

Figures at placement are at SS with estimated wire parasitics and ideal clocks, before any clock tree.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate, uniform random indices | at least 4.5 elements a cycle (aim 5.0) | 4.56 (bench `test=workload`); 4.64 in the reference model | bench4, dcf5b0c; M1, 7c8ddcf |
| Partition setup at SS, placement | within 5% of the period (-50 ps `clk_ch`, -55 ps `clk_core`) | +9.6 ps `clk_ch`, +98.9 ps `clk_core`, TNS 0 | P2d, b88da5c |
| Top setup at SS, placement | within 5% of the period (-55 ps `clk_core`) | -292 ps, TNS -86.9 ns (missed) | P3, dcf5b0c |
| Hold at SS and FF | 0 | not repaired: -8.7 ps (partition) and -12.2 ps (top) at SS before any tree | P2d, P3 |
| Single-cycle loops at placement | met | drain +231 ps, scatter +846 ps, reorder head +535 ps | P3 |
| Channel outputs | 350 ps after the `clk_ch` pin, latency included | +117.5 ps with an ideal clock, about -53 ps with the planned 170 ps of latency | P3 |
| Partition utilization | 54% | 53.5% | P3 |
| Channels between partitions | at most 12 um | 9.936 um | P3 |
| Die | 3.5:1 | 715.824 x 204.660 um (3.50:1) | P3 |
| SLVT share | at most 28% of cells | 26.8% partition, 25.6% top (before the tree) | P3 |
| Cells | 26,000 a partition, 18,000 top (estimates) | 39,600 a partition at ROW_SLOTS 1, about 87,450 top | P3 |
| Scan chains | at most 3,500 flops | 4,029 and 4,193 in the partition (missed) | P3 |
| Insertion delay, skew, hold buffers, IR drop, DRC, LVS | as specified | not measured: no clock tree, routing or GDS yet | \- |
| Routing layers | M1-M6 partition, M1-M7 top | set in the flow; nothing routed yet | \- |

## Open items

- `test=flag_rule`: a bucket whose first two entries are different granules reaches the channel 6 `clk_ch`
  cycles after its bank's flag rises, against the 5 of the specification. The planned fix is an armed bucket.
- Top setup at placement misses by 292 ps. The return queues' grant loop crosses half the strip in one
  cycle, and the ingress writes the reorder valid bits from the far lanes (runs/p3_placement.rst).
- The top's own logic is about 4.9 times its estimate and the partition 1.5 times. Both were kept, because
  the queues and the eight-part bucket store are what reach the rate; the specification gives the reason.
- Two scan chains per partition cannot hold about 8,250 flops within 3,500 each. More chains need more scan
  ports, which changes the interface that the plan fixes.
- No clock tree, routing, GDS, sign-off layout run, flat timing, scan simulation or four-state check yet.
  Coverage and mutants wait for RTL freeze and a bench with no failing run.

## Test command

```
make ci
```

`make ci` runs what continuous integration runs (`flow/ci.sh`, which prints `N passed, N failed`): the lock,
design and bench checks of `signoff` on both levels, the flow of `huchen_channel` through global placement
with its landing checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected
supplies, and `flow/check_floorplan.py` with its self-test), and `signoff run --early` on the placed
partition and on the top's synthesized netlist. It takes about 10 minutes from a clean checkout.

The levels are built stage by stage, each stage saving its database under `build/LEVEL/`:

| Level | Targets, in order |
|---|---|
| `huchen_channel` | `synth-channel`, `floorplan-channel`, `pdn-channel`, `scan-channel`, `gplace-channel`, `place-channel`, `abstract-channel`, `loops-channel`, `image-channel` |
| `huchen_ge` | `synth-top`, `floorplan-top`, `pdn-top`, `scan-top`, `gplace-top`, `place-top`, `loops-top`, `image-top` |

`make restamp` dates every unchanged source by its last commit, so that a fresh checkout beside an old
`build/` rebuilds only the stages whose inputs changed. `make -C model model` runs the reference model and
the two Murphi models, outside CI.

## Tools

| Tool | Used for |
|---|---|
| `signoff` (installed at /opt/signoff) | the project's sign-off: function, logic, timing, layout, decks and project checks |
| OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`) | synthesis and the stock flow steps |
| OpenROAD and OpenSTA | the project's own floorplan, power-grid, scan, placement and view stages |
| Yosys with `read_slang` | synthesis |
| Verilator 5 | the testbench |
| Rumur (Debian package `rumur`) | the Murphi protocol models, outside CI |
| Python 3.11 | the reference model and the floorplan check |

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers, protocols and resets.
- `doc/design_review.rst`: the review table and the tests that cover each fault.
- `doc/verification.rst`: the testbench runs and what they cover.
- `runs/runs.rst`: the table of runs, with a record of each run that decided something.
