Huchen-GE integration
=====================

This document is for the chip team that places Huchen-GE on the HBM4 base die. It gives what you need
to place the block, connect its pins, deliver its clocks and resets, shift its scan chains and feed its
power grid, and which views to read at which corner. The ports and protocols are specified in the
Huchen-GE interface document, and the design behind them in the Huchen-GE specification.

Each figure names the run that produced it, as listed in the table of runs. The block's current layout is run T7g for
the top, ``huchen_ge``, and run C6 for the channel partition, ``huchen_channel``, which the top places
eight times. Figures without a sign-off run were read from those databases by ``make views`` and
``make skew-schedule``. The design is not signed off: sign-off run S22 on T7g ends ``SIGNOFF OPEN``, and
the misses that touch integration are listed under each heading.

Block and placement
-------------------

The block is one hard macro, ``huchen_ge``, of 864.432 x 247.320 um (run T7g), a 3.5:1 rectangle. Place
it unrotated (orientation N), with its north edge towards the host interface block and its south edge
towards the eight channel controllers, since every pin of a channel lies under the partition that
serves it. The base die carries four instances, each serving eight of the stack's 32 channels.

Inside the block the eight partitions sit in one row along the south edge, flush with it, in channel
order from west to east, all in orientation N (run T7g):

=================  ================  ==================  =============================================
Instance           Origin (um)       Size (um)           Channel pins
=================  ================  ==================  =============================================
``u_channel0``     (0, 0)            99.360 x 136.620    ``ch0_*``, ``clk_ch0``, ``rst_ch0_n``
``u_channelN``     (109.296 N, 0)    99.360 x 136.620    ``chN_*``, ``clk_chN``, ``rst_chN_n``
``u_channel7``     (765.072, 0)      99.360 x 136.620    ``ch7_*``, ``clk_ch7``, ``rst_ch7_n``
=================  ================  ==================  =============================================

The partitions stand 9.936 um apart. The 110.7 um strip above them holds the top's own logic and the
eight reorder banks.

Pins
----

Every signal pin is on M5, at the block's edge (run T7g's abstract). The host ports gather in the centre
third of the north edge, and each channel's ports lie under its partition on the south edge:

===========================================  =====  =====  =====  ================================
Pins                                         Edge   Layer  Pins   Position along the edge (um)
===========================================  =====  =====  =====  ================================
``idx_*``, ``elem_*``                        north  M5     780    384.3 to 469.6
``cfg_*`` (AXI4-Lite)                        north  M5     106    432.0 to 575.6
``clk_core``, ``clk_cfg``                    north  M5     2      432.2 and 431.9
``rst_core_n``, ``rst_cfg_n``                north  M5     2      575.2 and 469.1
``scan_clk``, ``scan_en``, ``test_mode``     north  M5     3      574.6 to 575.1
``scan_in``, ``scan_out`` 0 to 3 and 4 + 2N  north  M5     24     288.3 to 576.2
``chN_*`` (eight channels)                   south  M5     2,712  31.6 to 64.2, plus 109.296 N
``clk_chN``, ``rst_chN_n``                   south  M5     16     49.7 and 57.4, plus 109.296 N
``scan_in``, ``scan_out`` 5 + 2N             south  M5     16     12.4 to 817.4, under partition N
``VDD``, ``VSS``                             top    M7     2      481 straps from north to south
===========================================  =====  =====  =====  ================================

The north edge holds 342 inputs and 575 outputs, the south edge 2,344 inputs and 400 outputs. The
supply pins are the top's M7 straps, which run north to south over the whole height: each supply has a
group of three 0.544 um straps in every 10.8 um, 240 shapes of ``VDD`` and 241 of ``VSS``. Nothing of
the block uses a layer above M7.

The pins on the south edge are drawn 0.24 um long and centred on the edge, so each reaches 0.12 um
outside the block's outline, in the LEF and in the GDS, and the M7 straps reach 0.009 um past the south
edge (run T7g). Keep that strip clear below the block, or have the pins trimmed to the outline before
you merge it. The north pins lie inside the outline.

The top's ports on the south edge lie over the partition pins that they feed, with no buffer of the top
between (2,742 ports in run S22). Each partition buffers its inputs inside. The eight ``clk_chN`` nets
are such stubs, and sign-off reads them as having no parasitics (S22), so the latency from ``clk_chN``
to the partition's pin reads as 0 in the views.

Clocks
------

===============  ======  ===========  ===========  ==============================================
Clock            Pin     Period       Uncertainty  Relation
===============  ======  ===========  ===========  ==============================================
``clk_core``     north   1.111 ns     33 ps        main clock
``clk_cfg``      north   2.222 ns     33 ps        from ``clk_core``'s PLL, 1:2, rising edges
                                                   aligned with every second ``clk_core`` edge
``clk_ch0..7``   south   1.000 ns     30 ps        one for each channel, asynchronous to all others
``scan_clk``     north   10.0 ns      33 ps        scan shift only
===============  ======  ===========  ===========  ==============================================

Hold uncertainty is 8 ps on every clock. Paths between ``clk_cfg`` and ``clk_core`` are timed as
synchronous, with the two pins' rising edges aligned: any skew that your clock network adds between the
two pins comes straight off the slack of those paths. Every path between ``clk_core`` and a channel clock passes a synchronizer, and the
constraints bound those crossings to 1 ns with clock latency ignored. ``scan_clk`` reaches no register in
functional mode, since ``test_mode`` at 0 holds every clock mux on its functional clock.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the latency from each clock pin to the rising edge at the level's registers, the
midpoint of early and late arrival, as the views' sessions read it on runs T7g and C6: with an ideal
edge at the pin, which is how the views were written. The top's registers are its own; the partitions'
are counted in the partition's rows, behind the arrival at their pins.

==================================  =======================  =======================  =======================
Clock pin, sinks                    SS (ps)                  TT (ps)                  FF (ps)
==================================  =======================  =======================  =======================
``clk_core``, top registers         515.4 to 668.4, mean     400.0 to 516.2, mean     332.9 to 432.7, mean
                                    562.0                    435.7                    368.2
``clk_core``, reorder banks         509.8 to 576.0           358.8 to 427.0           275.4 to 344.4
``clk_core``, partition pins        248.2 to 368.5           204.3 to 311.7           181.1 to 281.9
``clk_cfg``, top registers          554.9 to 647.3, mean     406.2 to 484.0, mean     311.1 to 392.0, mean
                                    581.1                    424.5                    335.7
``clk_chN``, partition pin          0                        0                        0
partition ``clk_core``, registers   210.8 to 259.2, mean     159.5 to 205.3, mean     130.8 to 177.8, mean
                                    232.7                    179.5                    151.1
partition ``clk_ch``, registers     176.5 to 265.3, mean     139.2 to 212.0, mean     119.5 to 186.8, mean
                                    241.3                    189.1                    161.5
partition register files            174.4 to 215.9           133.7 to 170.4           111.7 to 144.7
==================================  =======================  =======================  =======================

A register of a partition is clocked at the arrival at its partition's pin plus its own latency in the
partition, so at SS the partitions' ``clk_core`` registers are clocked between about 459 and 628 ps
after the top's pin, those of the partitions nearest the centre first.

Through the hierarchy, ``clk_core`` reaches its registers 432.2 to 671.4 ps after the top's pin at SS,
mean 560.6 ps, and ``clk_chN`` reaches the partition's registers 178.9 to 267.7 ps after its pin (run
LC9, flat timing with the clock ports driven by the constraints' BUFx4). ``clk_core`` exceeds its 595 ps
limit, and its skew outside the schedule is 239.2 ps against 100 ps; that of ``clk_chN`` is 88.8 ps
against 80 ps. The offsets
between groups of sinks, and the slack that each costs or gains, are listed in the skew schedule
document.

Latency that the ports see
~~~~~~~~~~~~~~~~~~~~~~~~~~

The host ports are timed from the clock as it reaches the mean register of their clock, so the common
insertion delay cancels if you balance your own registers on the same clock to the same point. The
channel ports are timed from the ``clk_chN`` edge at the pin, because the channel controller sees that
edge. The budgets are those of the constraints (``constraints/huchen_ge.func.sdc``):

==========================  ============  ====================  ==============================================
Ports                       Clock         Counted from          Budget
==========================  ============  ====================  ==============================================
``idx_*``, ``elem_*``       ``clk_core``  mean register, 562.0  500 ps of each cycle are yours on inputs and
                                          ps after the pin at   on outputs, with 0 ps of hold either way
                                          SS
``cfg_*``                   ``clk_cfg``   mean register, 581.1  890 ps of each cycle are yours each way; the
                                          ps at SS              raw ``rst_cfg_n`` has one ``clk_cfg`` period
                                                                to reach the outputs
``chN_*``                   ``clk_chN``   the edge at the pin   inputs valid 650 ps after the edge and held
                                                                100 ps; outputs valid 350 ps after it and
                                                                held 40 ps
``scan_in``, ``scan_out``   own chain's   mean register, or     500 ps of each cycle each way in func mode
(func mode)                 clock         the ``clk_chN`` pin
                                          for chains 5 + 2N
==========================  ============  ====================  ==============================================

The constraints drive every input with a BUFx4 and load every output with 8 fF. The mean-register
figures above are the views' own (ideal edge at the pin); the constraints read 564.9 ps for
``clk_core`` at SS with the BUFx4 on the pin (run T7g, skew schedule session). The written SDC views
name a reference register for each budget, picked as the one nearest the mean at that corner.

The 16 channel request outputs ``chN_req_data[37]`` and ``[8]`` miss the 350 ps by up to 0.95 ps at SS
(run S22), on a path through the partition with no top cell.

Resets
------

Each reset is active low, asserts asynchronously and is released through a two-flop synchronizer in
every domain that it reaches, so you may release it asynchronously too. The valid and ready outputs are
gated by the raw reset, so no transfer happens from the edge at which a reset asserts. The constraints
bound each reset input to 1 ns with clock latency ignored and do not time its removal.

=====================  ============================  ===================================================
Reset                  Minimum length                Effect
=====================  ============================  ===================================================
``rst_core_n``         16 ``clk_core`` cycles        empties the engine; each channel side finishes its
                                                     open bucket and discards the reads still owed
``rst_cfg_n``          4 ``clk_cfg`` cycles          registers to their defaults; no beat is accepted
                                                     until ``CTRL.ENABLE`` is written 1
``rst_chN_n``          16 ``clk_chN`` cycles         resets channel N's controller with the partition's
                                                     channel side; partition N aborts its channel
all together           the longest of the above      as a core reset, with the channel sides empty
=====================  ============================  ===================================================

The clocks must run while a reset is asserted, since each synchronizer needs its clock to release. The
resets have no required order. The crossings between ``clk_core`` and each channel clock restart by a
handshake whichever side leaves reset first, and the credit counts start from zero on both sides. At
power-up, assert all of them together for the longest minimum, release them in any order, and then
write ``CTRL.ENABLE`` over the register interface. The four-state reset check releases them in two
orders (each at its own minimum, and the core reset first), and the bench releases them in random
orders.

Scan
----

The block has 20 scan chains, each of one clock tree, with their ports numbered as in the interface
document (run LC9 on T7g, the chains of the routed netlists):

=============  =========================  ==========  ==========  ============  =====================
Chain          Flops of                   Flops       scan_out    Port edge     Shift check (LC9)
=============  =========================  ==========  ==========  ============  =====================
0, 1           top, ``clk_core``          6,071 each  inverted    north         0 mismatches
2              top, ``clk_core``          6,070       as shifted  north         0 mismatches
3              top, ``clk_cfg``           305         inverted    north         0 mismatches
4 + 2N         partition N, ``clk_core``  4,029       inverted    north         0 mismatches
5 + 2N         partition N, ``clk_chN``   4,345       inverted    south         0 mismatches
=============  =========================  ==========  ==========  ============  =====================

The chains are longer than the 3,500 flops of the specification, an open item of sign-off, so a full
load takes 6,071 shift cycles.

To shift, hold ``test_mode`` and ``scan_en`` at 1 and the eight ``clk_chN`` pins at 0, which the shift
constraints assume, and clock ``scan_clk`` at up to 100 MHz. Every clock mux then selects ``scan_clk``,
so each register shifts through its own functional tree, and ``test_mode`` holds every synchronized
reset inactive. Drive ``scan_in`` so that it changes between 0 and 2.0 ns after a ``scan_clk`` edge as
that edge reaches the mean register, and capture ``scan_out`` with at most 2.0 ns of your own delay
before the next edge (``constraints/huchen_ge.shift.sdc``). The shift simulation holds ``clk_core``,
``clk_cfg`` and every functional input at 0. Shift-mode hold misses by 2.7 ps at FF on ``scan_in[16]``
into ``u_channel6`` (run S22), so give that input some hold margin on the tester.

What was not done: no capture procedure, test constraints for capture or ATPG patterns exist, and the
shift simulation (``checks/layout/scan_shift.py``) checks shift alone, with every reset held inactive and
every functional input at 0.

Power grid above the block
--------------------------

The block ends its grid in the M7 straps. Each partition ends its own grid in M6 straps, which the top's
M7 straps join over the partition. You feed the block from above:

- M8 straps running east to west over the whole die, one ``VDD`` and one ``VSS`` strap every 20 um;
- a via stack to M7 wherever an M8 strap crosses one of the block's M7 straps of the same net, which
  the north to south M7 straps give every 10.8 um along each M8 strap.

The static drop budget per rail is 3%, of which the block's top level may take 2% and a partition 1%,
with the register files at 4 mW (128x64) and 2.5 mW (64x64). Sign-off read 4.51% on ``VSS`` and 4.43%
on ``VDD`` at the top (run S22, worst at the centre of ``u_channel2``) and 0.65% in the partition (run
S13), so the top misses its share by more than twice. Those runs fed the M7 straps from bumps 40 um
apart in both directions (``power.sources`` in ``signoff/huchen_ge.toml``), each on a group of three
straps. The drop with the M8 grid described here was not analysed, because no M8 layer was drawn, so
the top's share under your grid is not known.

Views
-----

``make views`` writes the views from the final databases into ``build/views/LEVEL/`` (not committed).
Each view was written from run T7g's database for the top and run C6's for the partition, and read back
once (``readback.log`` beside the views).

=============================================  ===========================================================
View                                           How it is written
=============================================  ===========================================================
``LEVEL.gds``                                  the finishing stage's merged GDS; the top's holds the
                                               partition's layout
``LEVEL.lef``                                  an abstract with the signal pins on M5, the supply pins on
                                               the grid's top layer alone (M7 at the top, M6 in the
                                               partition) and obstructions over the whole block on every
                                               layer that the block uses
``LEVEL_slow.lib``, ``_typical``, ``_fast``    a timing model at SS, TT or FF, each written in an OpenROAD
                                               session with that corner alone, from the functional
                                               constraints without their driving cells, on the extracted
                                               wires
``LEVEL_slow.spef``, ``_typical``, ``_fast``   the routed wires extracted in each corner's session
``LEVEL.v``                                    the netlist without physical cells
``LEVEL_CORNER.func.sdc``, ``.shift.sdc``      the constraints of each mode as read at that corner, with
                                               the tree propagated: each budget names its reference
                                               register, and the register files' derates are the corner's
=============================================  ===========================================================

The corners are the kit's: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and 0 C. The kit
has one extraction model, so the three SPEF files hold the same parasitics. Read at SS, the written
functional constraints reproduce the project's timing exactly: setup -0.95 ps and hold +10.67 ps at the
top, and +0.87 and +3.26 ps in the partition, the same as the project's constraints on the same
databases (runs T7g and C6). The written shift constraints read hold -0.48 ps at FF at the top, where
sign-off read -2.7 ps on ``scan_in[16]`` (run S22); the endpoint of the views' reading was not printed.

The read-back passes for the partition. For the top it fails on three things, which stand as open
items: 3,225 shapes of 2,746 pins that reach outside the outline (above), the eight ``clk_chN`` nets,
whose SPEF has no parasitics at the port that drives them, and the GDS, which reaches 0.12 um below
the outline.

The Liberty models time the functional mode only. Use the netlist, SPEF and shift constraints to time
scan shift. The raw resets reach some outputs through combinational arcs: at the top ``rst_core_n``
reaches ``idx_ready`` and ``elem_valid``, ``rst_cfg_n`` every ``cfg_*`` output and ``rst_chN_n``
``chN_req_valid``; in the partition ``rst_core_n`` reaches ``in_req_credit``, ``out_elem_valid`` and
``status_ready``, and ``rst_ch_n`` reaches ``ch_req_valid``.

In the top's Liberty the ``clk_chN`` pins carry no insertion delay, since the top has no register on
them, and the partition's latency sits inside the ``chN_*`` arcs. The timing models carry the insertion delay of each clock pin as clock-tree arcs. The partition's
bracket its measured latencies at every corner. The top's do so at SS only: at TT and FF its
``clk_core`` arcs give 200.8 to 315.9 ps and 271.1 to 285.5 ps, short of the registers' 400.0 to 516.2
and 332.9 to 432.7 ps. The cause was not traced, so take the top's insertion delays from the table
above and not from those arcs.

The partition views that the top's flow and sign-off read (``build/huchen_channel/final/``) match the
partition's own views: the same pins, directions, layers and shapes, and the same Liberty pins and arcs
with no table value differing by more than 0.01 ps (``make views``, on run C6).

Register files
--------------

Every memory is the kit's ``fakeregfile_128x64`` or ``fakeregfile_64x64``: three in each partition and
eight reorder banks at the top. Their Liberty is typical only (0.70 V, 25 C), with 218 ps from read
clock to output and 50 ps of setup and hold. The constraints scale their arcs by 1.5 late at SS, by 1.1
at TT and by 0.75 early at FF, so **all memory timing is an estimate**. These figures rest on it:

- every path into or out of a register file in the slack of runs S13 and S22 and in the views' Liberty,
  among them the partition's drain loop, whose budget takes the scaled 343 ps from read clock to
  output out of its 1 ns cycle;
- the register files' clock pins, which run about 60 ps ahead of the gated registers so that the
  scaled 75 ps input hold at SS is met by the clock rather than by buffers. Against each clock's mean
  they lead by 51.2 ps (``clk_core``) and 28.7 ps (``clk_ch``) in the partition and by 25.6 ps at the
  top at SS (runs C6 and T7g), and the skew schedule document gives the slack of each memory group with
  and without that lead;
- the static drop, which takes the register files' power as fixed figures.

The kit ships these cells without layout, so the register files are empty cells in both GDS views
(read back in KLayout). You need real memories, with their own views and layout, in their place before
tape-out, and the timing and drop above must be read again with them.

What was not measured
---------------------

- The static drop with the chip's M8 grid.
- Scan capture, and any test procedure beyond shift.
- Timing of the block in your clock network: the figures above assume an ideal edge at each clock pin,
  except where a BUFx4 driver is named.
- The register files' real timing, power and layout.
