Partition sizing ECO and the top's scan order: runs C13e, T12 and T13
=====================================================================

Run C13 (commit b7947b3) left the partition 3.77 ps short at SS on two endpoints of the bucket choice's
pair search and 2.47 ps on ``ch_req_data[16]`` after the threshold ECO (sign-off run S28). Run T11 took the
top with the new top RTL into global routing, where it read -484.9 ps before repair and -107.3 ps after
150 iterations, and was stopped unread. This record reads both and gives what was changed.

Why the threshold ECO left the partition's endpoints
----------------------------------------------------

``flow/scripts/eco_vt.tcl`` walks each missing endpoint's worst path, which it took as the first path that
``find_timing_paths -to ENDPOINT`` returns. Without ``-sort_by_slack`` that is the worst path of the first
path group, and ``u_bucket_choice/second_start[31]`` also ends a ``set_max_delay`` path from ``clk_core``
(697 ps of slack), so the walk read 697 ps and left the endpoint. Every such call now sorts by slack. C13
was built before the sort.

On the missing path itself, the ``pending[224]`` register (SDFHx1, LVT) drives an INVx1 whose 8.6 fF
output slews at 100 ps, and the OA211 behind it takes 98 ps. On ``ch_req_data[16]``, a BUFx6f that the
placement's repair put beside the inverter in front of the output buffer drives the 7.3 fF wire to it;
in a what-if session on C13's extracted wires no larger or smaller master of any cell on that path raised
its slack (the port register, SDFHx4, is the largest; the hold buffer, the inverter, the BUFx6f and the
output buffer each read 0.4 to 10 ps worse at other sizes). The port registers' clock is held where it
is by sign-off's window around the ``clk_ch`` mean.

The sizing ECO stage
--------------------

``flow/scripts/eco_size.tcl`` (``make eco-size-channel``, part of ``route-channel`` after the threshold
chain) reads the threshold chain's extracted wires at SS, walks each endpoint under 8 ps from its end back
to its start and steps one cell at a time to the better of the next two larger masters of the same
function and threshold, keeping a step only where it raises the endpoint's slack and leaves the worst
slack at its floor. Endpoints still under the margin then lose a buffer that sits beside its driver
(input wire under 2 fF), timed with both wires' capacitance on the joined net; a removal must promise
12 ps, or the buffer is put back with its name, net and place. The stage places the resized cells with
every other cell locked, routes the changed nets and every net of the cells beside them again
(incrementally in global routing, then ``detailed_route``), and stops without writing unless routing ends
with no violation and every change is a resize, a removal or a restored buffer. The threshold chain then
runs again (log names with ``s``). Two tool limits shaped it: taking a buffer out in incremental global
routing stops on GRT-0703 (no segment at the removed buffer's pin), with the database's guides and after
a global route of its own alike, so the walk runs before the global route; and ``insert_buffer`` appends
a number to the names it is given, so a restored buffer and its net are renamed.

Run C13e is that stage on C13's routed database, in two passes:

- Pass 1, with the first version of the stage (no gain rule): 18 endpoints under 8 ps; 12 cells resized
  (the ``pending[224]`` register to SDFHx2 and an AO21 to x2 take the pair search from -3.77 to +10.25 ps;
  three port registers to SDFHx4 or x2; four inverters; a buffer) and 9 BUFx6f taken out in front of
  channel data outputs. 617 nets routed again (those of the changed cells and of 291 cells beside them):
  detailed routing went from 2,592 violations to 0 in 7 iterations, 67 minutes in all beside the top's
  tree and global-routing runs (about 16 GB). On the routed wires, setup read -0.67 ps at SS on
  ``ch_req_data[20]``, whose buffer had been taken out for an estimated 2.9 ps: the driver sees the wire's
  resistance, which the estimate leaves out. The threshold chain swapped one cell and left -0.67 ps. The
  gain rule and the restore were added after this pass.
- Pass 2, with the gain rule and the restore: 4 endpoints under 8 ps; ``port_data[20]`` to SDFHx4
  (-0.67 to +16.0 ps) and ``port_data[0]`` to SDFHx2; the buffers in front of ``ch_req_data[23]`` and
  ``[0]`` promised 4.5 and 9.0 ps and were put back. 77 nets routed again (0 violations after about 55
  minutes). The two restored buffers' output nets came back longer than before: ``ch_req_data[23]`` read
  -4.31 ps and ``[0]`` -1.13 ps after routing, from 5.60 and 5.72 ps. A restore costs its nets' routing,
  and the stage still restores rather than keep a removal that promises little.
- Pass 3, with a path walked up to three times so that a cell may step more than once: both port
  registers to SDFHx4 (estimated +8.4 and +14.1 ps), 64 nets routed again, 0 violations. On the routed wires the
  threshold chain made no swap and read setup +2.3 ps at SS (``ch_req_valid``; ``ch_req_data[16]``
  +8.41 ps, the pair search above +10 ps) and hold +8.3 ps at FF in both modes and +11.8 ps at SS.

Measured after pass 2 on the extracted wires at SS, the eight kept removals gained 8.0 to 11.2 ps each
(``ch_req_data[16]`` -2.47 to +8.41 ps), against 14.2 to 17.3 ps estimated: the estimate is about 5 ps
optimistic, which the 12 ps rule allows for.

The stage as committed would, on C13 from scratch, take out only the eight buffers with gains of 14.2 to
17.3 ps; C13e took the ninth out and then sized its register. A build from the committed flow repeats
neither pass exactly.

The top's scan order (runs T11 and T12)
----------------------------------------

A probe on T11's tree database (global routing with 20% of each layer held back, then the functional
constraints on the routed estimate, without the platform's wire RC settings and without repair) read its
worst paths at -511.8 to -444.4 ps, each a shift hop from a register's QN to the next flop's SI across
400 to 600 um of unbuffered wire (131.9 fF, 3.2 ns of slew). A register's QN drives both its functional
load and the next flop's SI, and ``flow/scripts/scan_restitch.tcl`` had ordered each chain's clock-tree
leaves by their flops' mean position along the placed chain. Leaves whose flops were stitched at distant
points of a chain came next to one another: 295 hops were longer than 100 um (the longest 598 um, from a
station at one end of the die to a return queue at the other), and the hops' total length rose from
106,316 um after placement to 189,525 um after the tree. The flow's own worst path before repair in T11,
into ``u_abort/read_channel[9]``, was not read.

The leaves now follow a nearest-neighbour tour from each chain's scan input, and each leaf's flops a
nearest-neighbour path from where the tour enters it. On T11's tree database the tour gives 78,265 um of
hops, 10 of them over 100 um (the tour's last jumps, up to 694 um). Run T12 is the top (commit 1e4c2d8's
top RTL, unchanged since) placed again and taken through the tree stage and global routing with the tour,
against C13's routed views:

- tree stage: hops 114,740 um before the restitch and 77,838 um after it; setup -910.9 ps before repair
  (unbuffered hops on the placement estimate) and -16.7 ps after it (T11: -59.8 ps), hold +9.5 ps with
  3,302 hold buffers; shift-mode hold repair with 410 buffers at SS and 3,070 at FF, leaving -65.2 ps at
  FF on ``u_channel2/scan_in[0]`` and -63.8 ps on ``u_channel4/scan_in[0]``;
- global routing: no overflow, 15.00% usage, 1,519,563 um; setup -382.8 ps before repair on 339
  endpoints (T11: -484.9 ps on 666) and -5.0 ps after it on 96, the worst at ``ch1_req_data[16]``
  through the partition's view from before C13e; hold +10.0 ps after 492 hold buffers; 899 s.

Scan inputs wired straight to a partition (run T13)
---------------------------------------------------

The two shift-mode misses are the top's ``scan_in[8]`` and ``scan_in[12]``, on the north edge, wired to
the partitions' ``scan_in[0]`` pins with no cell between: the placement stage marks a net that joins only
ports to partition pins ``dont_touch``, so that no buffer sits in the partitions' strip, and the resizer
then puts no hold buffer on it. The shift-hold stage (``flow/scripts/shift_hold.tcl``) now gives each such
scan input whose partition pins miss the hold margin a BUFx2 beside its port, made in the database
(``insert_buffer`` refuses both a port's driver and a block's load pin, RSZ-3003 and RSZ-3017), and the
repair then delays its output net. The eight scan inputs on the south edge, under the strip, meet the
margin and stay as they are.

Run T13 is T12's placement through the tree stage again with that change: the tree and functional repair
are T12's to the figure (-16.7 ps, +9.5 ps, 3,302 hold buffers); the shift-hold stage at SS buffers
``scan_in[8]`` and ``scan_in[12]`` (-42.6 and -41.1 ps there before it) and adds 412 hold buffers, leaving
+10.0 ps; at FF it adds 3,072 and leaves +4.9 ps in shift mode. Global routing ends as T12's: no
overflow, 15.00% usage, setup -382.8 ps before repair (``u_abort/read_channel[3]``, not read) and -5.0 ps
after it on 96 endpoints, the worst at ``ch1_req_data[16]`` through the partition's view from before
C13e, whose sizing ECO raises that output by about 11 ps; hold +10.0 ps after 489 hold buffers.

T13's detailed routing was started from that global routing (the flow's routing steps after global
routing, 8 threads). Beside C13e's third routing pass it reached 60% of its first pass with 36,914
violations in 30 minutes at 28 GB, with 2 GB of the machine's memory left; it was paused for 26 minutes
and then stopped, so that the partition could finish and be signed off. The top is not routed in
detail with the new RTL.

Sign-off of C13e (runs S29 and LC15)
------------------------------------

C13e was finished (extraction, fill, GDS) and its views written, one corner a session, with the flow of
commit 37f5ae6 (``make final-channel views-channel``, the tree stage taken as built). Run S29 is
``signoff run signoff/huchen_channel.toml --record`` at commit 4d5398e, 8 cores, 43 minutes beside the
top's tree stage: ``SIGNOFF OPEN``, 24 groups passing, among them slack (setup +2.33 ps at SS, hold
+8.27 ps at FF), electrical, clocks, DRC, LVS, IR drop, crossings, RTL and equivalence; open on bench,
coverage, mutants and gate-level runs, each behind the listed 5-cycle bank-flag runs. A first start of
the same run failed the slack group only on the two pending rows that C13e had made stale, and was
stopped; the rows were removed.

Run LC15 is the project's layout checks on C13e (``checks/layout/run_all.sh huchen_channel build``):
scan shift through both chains, flat timing in func and shift mode at SS and FF, and the shares
(SLVT 27.49%, hold buffers 2.22%, placed utilization 54.1%) pass; the clock-tree check fails on the
``clk_ch`` skew outside the schedule, 92.6 ps against 80 (140.1 to 267.1 ps, mean 216.0), and on the 48
port registers at 179.9 to 186.5 ps after the ``clk_ch`` pin against the plan's 170 ps.

The top against C13e's views (run T14)
--------------------------------------

Run T14 takes T13's placement through the tree stage and global routing again with C13e's routed views
(flow of commit a433801). The tree stage's repair ends at -2.7 ps (T13: -16.7 ps) and hold +9.5 ps, and
the shift-hold stage as T13's (+10.0 ps at SS, +4.9 ps at FF). Global routing ends with no overflow
(15.02% usage); its setup repair ends at -3.1 ps on 8 endpoints, the worst at ``ch1_req_valid``
(``ch_req_valid`` has +2.3 ps inside the partition). Its hold repair stayed at -42.8 ps on
``g_lane[1].u_addr_lane/base[7]``'s scan input for about 1,000 iterations and then ended at +10.0 ps with
2,129 hold buffers, against T13's 489; the paths that took them have not been read. T14's global-routing
database is where the top's detailed routing starts next.
