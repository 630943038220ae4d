T6: the top's clock tree for the TT slew limit, and what limits the top's IR drop
================================================================================

Run S17 left the routed top (run T5b) with clock slew at TT over the 60 ps limit on 518 clock pins and a
static drop of 4.50% against the top's 2%. This record covers what-if analyses of the drop on T5b's
final database, which decide what the next grid must change, and run T6, a clock tree built again from
T5b's placement and taken to global routing.

IR drop: where the drop lies
----------------------------

OpenROAD's own solver (``analyze_power_grid``) was run on T5b's final database, VSS, with the sign-off
configuration's 462 feed points (0.544 um squares on the M7 straps) and the instance powers of run S17's
power group (workload activity, TT, 389.5 mW in all; each partition 37.1 mW). Its baseline reading,
31.4 mV (4.49%) at the centre of ``u_channel2``, matches S17's 31.5 mV. The solver models a hardened
partition as a sink at the middle of each of its M6 supply pins. Each row below scales the sheet or cut
resistance of some layers, which shows how much of the drop each layer carries. These are analyses, not
designs: no grid was built with them, and the probe script is not part of the flow.

==========================================  ==============  ==================  ======================
Layers scaled                                Worst (mV)      Worst partition     Worst in the strip
==========================================  ==============  ==================  ======================
none (as built)                              31.4            31.4 (u_channel2)   29.7 (reorder bank 1)
V6 to 1%                                     30.9            30.9                29.3
M7 to 50% (twice the M7 copper)              28.0            28.0                26.3
M7 to 33%                                    26.4            26.4                24.9
M7 to 1%                                     21.3            16.0                21.3
M6 to 1%                                     20.0            3.5                 20.0
M6 and M7 to 1%                              18.0            2.1                 18.0
M5, M6 and M7 to 1%                          17.9            2.0                 17.9
M1, M2 and V1 to 1%                          30.8            30.8                23.0 (bank 4 macro)
V1 to V5 and M5 to M7 to 1%                  2.8             0.7                 2.8
==========================================  ==============  ==================  ======================

The limit is 14.0 mV (2% of 0.7 V). Two things hold the drop up, and neither is the M7 straps alone:

- Inside the partitions' outlines the current runs along the partitions' own M6 supply pins between
  the top's M7 strap groups, since M7 runs north-south only and the bumps stand 40 um apart. With M6
  at 1% the partitions read 3.5 mV. Twice the M7 copper gives 28.0 mV. The partition's M6 pins
  (its grid) are what must carry more current, which needs the partition built again.
- In the strip the worst cells are the hold buffers beside the reorder banks (y = 206.3 um). With M5
  to M7 at 1% they still read 17.9 mV, and with the via stacks down to the rails at 1% as well,
  2.8 mV. The drop there is in the single-cut via stacks from the M5 straps down to the 18 nm rails,
  and in the rails between stacks (with the rails at 1% the strip's worst moves to a bank's macro pin
  at 23.0 mV). Why these rows are fed worse than the rest of the strip was not traced.

So the next top grid needs M5 straps (or more via stacks) over the rows beside the reorder banks, and
the partition needs wider or more M6 supply pins. The IR item stays open (signoff/pending).

Clock tree (run T6)
-------------------

The clock pins over 60 ps at TT in S17 sat on three kinds of net:

- the clock-gate bands: one BUFx16f for each of the 24 bands drove up to 30 gates over the strip's
  height;
- leaves that the tree builder left on one buffer with registers spread over up to 120 um, often with
  the buffer and its dummy load far from the registers (a lane's ``base`` register row sat 110 um from
  its leaf buffer);
- clock gates that the tree builder moved towards their registers after the bands were built, up to
  85 um out of their band.

Run T6 took T5b's placement (``3_place.odb``) through the clock tree again in several variants, and some
of them through global routing. Each was read with a probe session (not part of the flow) at TT with the
flow's Liberty, the partition's typical view and the functional SDC: placement parasitics on the tree
stage's database, global-routing parasitics on the routed one. The probe's count runs over 18,730 clock
pins, close to the 18,457 that sign-off judges; S17 read 518 over on the routed T5b. Setup and hold are
the flow's own figures at the end of global routing's repair (slow corner, hold at either corner).

======  ===================================================  =============  ==============  ===============  ======
Run     Tree                                                 Over 60 ps,    Over 60 ps,     Setup WNS / TNS  Hold
                                                             tree stage     global route    at global route  (ps)
======  ===================================================  =============  ==============  ===============  ======
T5      bands only, leaf clusters of 30 within 50 um         446 (461 ps)   831 (342 ps)    -4.3 / -0.028    -6.3
T6A     gates in groups of 8 within 40 um before the tree,   77 (124 ps)    228 (320 ps)    -17.0 / -0.045   -7.6
        leaf clusters of 16 within 30 um
T6B     groups of 4 within 30 um, clusters of 12 within 25   57 (124 ps)    not routed      \-               \-
T6D     gates grouped after the tree, leaves split into      33 (124 ps)    72 (491 ps)     -78.4 / -0.158   -18.6
        groups of 12 within 30 um by clones
T6F     as T6D, and far leaf buffers moved to their sinks    11 (100 ps)    31 (120 ps)     -48.7 / -0.100   +3.6
        (commit 73d33d7)
T6G     gates grouped after the tree, leaves not split       45 (124 ps)    196 (608 ps)    -1.6 / -0.025    +10.0
T6H     as T6G, and far leaf buffers moved to their sinks    23 (124 ps)    77 (130 ps)     -49.5 / -0.100   -6.6
        (``CLOCK_LEAF_SPLIT=0``, commit b3fd77a)
======  ===================================================  =============  ==============  ===============  ======

A variant that cloned the band buffers from the bands' common net (T6C) loaded that net with every
group: the gated branches' mean arrival went from 424 to 499 ps, the hold repair after the tree read
-176 ns of total hold slack, and it was stopped.

T6F, the committed flow, takes the clock pins over 60 ps at global routing from 831 to 31 and meets hold
there, but setup at global routing is 44 ps worse than T5's. The worst endpoints are the scan outputs'
budget in func mode (``scan_out[18]``), which counts from the mean ``clk_core`` arrival, and the request
crossbar's slot clock-gate enables. T6G, with the gates grouped but no leaf split, met hold and read
-1.6 ps of setup, better than T5, so the setup loss comes with the leaf clones; but its far leaf buffers
(a lane's ``base`` row, 608 ps) stay. T6H moved 79 far leaf buffers to their registers and split no
leaf, and its setup at global routing came out as T6F's (-49.5 ps, 0.100 ns), so the setup loss comes
with moving leaf buffers away from where the tree builder balanced them, not with the clones.
``CLOCK_LEAF_SPAN`` and ``CLOCK_LEAF_SPLIT`` switch the leaf steps. The committed settings keep T6F's
form, which is the only one that brings the clock slew near its limit; the setup it costs is left to the
repair after routing and the threshold ECO, and is an open question for the next top run.

Top with the new RTL (run T7)
-----------------------------

Run T7 built the top from synthesis with the RTL of commit e799d49 (return crossbar and head check) and
the clock tree of commit 73d33d7, to global routing, with the partition of run C6.

- Synthesis: 88,177 cells (90,484 for T5's RTL).
- Placement: setup -13.2 ps, TNS -0.015 ns (T3: -14.9 ps).
- Clock tree: 83 gate group buffers, 847 leaf clones, 42 leaf buffers moved; 18 clock pins over 60 ps at
  TT with placement parasitics (worst 97 ps).
- Global routing: no overflow. Setup after the repair -34.8 ps (``scan_out[18]``), 0.067 ns on 66
  endpoints.
- Hold: the repair after global routing found 5,739 endpoints with hold misses (T6F on T5's placement:
  479), mostly the crossbars' slot registers behind their slot clock gates and the reorder's skid
  registers. After 4,830 iterations and about 5,000 hold buffers it still read -36.3 ps (2.06 ns in all),
  and it was stopped there, so T7 has no global-routing database.

The cause was traced afterwards: the stage's legalization moved a clock-trunk buffer by 0.43 um and the
incremental router drew the trunk's net again 104 ps slower. Commit 72df8d6 holds the trees' cells in
place through the stage, and run T7b routed T7's clock-tree database again (runs/t7_top_new_rtl.rst).

