Reference model and protocol models
===================================

The reference model (``model/huchen_model.py``) runs the whole engine, element by element, on
``clk_core`` at 0.9 GHz and eight ``clk_ch`` domains at 1.0 GHz with random phases. Every element that
leaves is compared with the word at ``BASE + 8 x index`` of a memory function that the channel model
reads through the inverse of the hash, so the forward hash, the merge, the pending entries and the
reorder are checked together. The channel model accepts one request a cycle, returns read data 24
``clk_ch`` cycles after acceptance, keeps a bank's flag low for 16 cycles from the cycle after a
``close_row`` request, and reports an ``open_row`` request to a bank whose flag is low, a read of a
row that is not open and a request word with bad parity.

Two Murphi models check the protocols: ``model/crossing.m`` (the partition's crossing between
``clk_core`` and ``clk_ch`` with both resets) and ``model/abort.m`` (the abort of one channel between
the top and its partition). ``make -C model model`` runs both, the self-test and the throughput
figure in about 20 s.

Pipeline depths assumed
-----------------------

The model counts the stages below. They follow the plan's data path and the register stages stated in
the interface document; where neither gives a number, the smallest number that a 1.1 ns cycle allows
was taken.

======================================================  ==================
Stage                                                   Cycles
======================================================  ==================
beat accepted to lane queue (register, add, hash)       3 ``clk_core``
arbiter to partition request queue (strip, input reg)   4 ``clk_core``
request and return credits back across the strip        3 ``clk_core``
prefix sum before the scatter, scatter tail             2 + 2 ``clk_core``
scatter                                                 1 entry a cycle
hand-off and release toggles                            2 to 3 cycles of the receiver
choice, bucket read, compare and request register       1 + 1 + 1 ``clk_ch``
read data to element buffer (port and pop registers)    2 ``clk_ch``
element FIFO (depth 8, Gray pointers)                   2 to 3 ``clk_core``
partition output to top return queue                    3 ``clk_core``
reorder write, head check, read, output register        1 + 1 + 1 + 1
======================================================  ==================

With these depths a ``close_row`` request accepted in cycle *a* lets the next ``open_row`` request to
that bank be accepted in cycle *a* + 21 at the earliest: flag low from *a* + 1 to *a* + 16, registered
flag high in *a* + 18, choice, read and request register. This meets the 5-cycle flag-to-request rule.

Throughput
----------

``python3 model/huchen_model.py --cycles 30000 --seed 1 [options]`` on uniform random indices with
the host always ready. The figure counts the elements delivered after a 3000-cycle warm-up. Seed 2
gives the same figures within 0.02.

==========================================  ===========  ===========  ===========
Configuration                               ROW_SLOTS 1  ROW_SLOTS 2  ROW_SLOTS 4
==========================================  ===========  ===========  ===========
plan: two halves, one half at a time        3.08         3.16         2.93
two halves, drain from both                 3.10         3.40         3.27
four parts of 32 entries, one at a time     3.31         3.09         2.95
four parts, drain from all                  4.06         4.28         4.23
four parts, all, armed bucket               \-           4.33         \-
four parts, all, 1024-entry window          4.32         5.40         5.47
==========================================  ===========  ===========  ===========

The locked floor is 4.5 and the aim 5.0. Neither drain of the planned two halves comes near the
floor. Draining from both halves (``--drain both``) gains 0.24 at ROW_SLOTS 2, and ROW_SLOTS 2 is the
best setting with the 512-entry window.

The round trip of the slowest element of each beat shows where the time goes (cycles after the beat
is accepted, ROW_SLOTS 2, drain from all parts):

===================================  ===========  ============
Event                                two halves   four parts
===================================  ===========  ============
written into staging                 31.8         12.7
batch closed                         40.6         20.8
scatter starts                       67.0         24.1
hand-off seen on ``clk_ch``          85.4         40.0
bucket chosen                        101.7        62.1
request accepted by the channel      105.3        64.8
read data in the element buffer      128.7        88.2
written into the reorder bank        135.5        95.1
beat delivered                       154.7        117.8
===================================  ===========  ============

Two causes dominate. First, with two halves a closed batch waits about 25 cycles for a free half,
because a half is released only after the read of its last bucket, and that bucket often waits for a
bank. The request queue then fills and the fill stalls. Splitting the same 128-entry bucket store
into four parts of 32 entries, each with its own descriptor, toggle and release, removes that wait
(close rule 32 requests, staging unchanged). Second, bank waits. A bank stays busy for about 21 cycles a bucket, so
about a third of the banks are busy at any time at this load, so most beats have an element that waits up to 21 cycles for its bank, and
the in-order reorder then holds the following beats. The 512-entry window allows at most 102 cycles
of round trip at 5.0, and the model measures 118 with four parts.

Arming the oldest waiting bucket, so that it skips the choice stage when its flag rises
(``--armed``), gains only 0.05. The model reaches 5.0 only when the window grows as well: four
bucket-store parts with a 1024-entry window (reorder banks of 128 x 64, 10-bit sequence numbers and
tags) give 5.40. That changes the memory list of the requirements and the request and element words,
so it is a decision for the specification. With the planned drain and pipeline, four parts give
4.33 at best. The next section shows changes inside the memory list that reach the floor.

Reaching the floor inside the requirements
------------------------------------------

The memory list, batches of up to 64 requests, the channel protocol and the 512-entry window are
kept. Each
change below is a model option. Figures are the mean of seeds 1, 2 and 3 (30,000 cycles, 3,000 of
warm-up), ROW_SLOTS 2 unless stated. Seeds mostly differ by less than 0.05, so a gain under 0.03 is
noise.

Single changes on four parts show that no choice or close rule helps:

=================================================================  ===============================  ======
Change on four parts                                               Options                          Figure
=================================================================  ===============================  ======
none (reference)                                                   ``--bucket-parts 4``             4.27
oldest request first (first arrival within a batch)                ``--choice oldest``              4.29
bucket nearest the reorder head first, head seen with no delay     ``--choice head``                4.28
batches up to 64 over two parts                                    ``--span``                       4.27
age limit 12 or 16                                                 ``--age-limit``                  4.26, 4.25
age limit 12 under 64 free window entries (else 16), no delay      ``--window-close 64``            4.28
close at 8 requests                                                ``--close-size 8``               4.24
armed bucket with its first request prepared                       ``--preread``                    4.35
staging ring and overlapped scatter                                ``--staging-ring --overlap``     4.29
all seven shorter stages below                                     ``--trim all``                   4.49
=================================================================  ===============================  ======

The slowest element of a beat waits about 22 cycles between hand-off and choice, and that wait is a
busy bank. A third of the banks are busy at this load, each for about 21 cycles a bucket, and no
choice order shortens that. The oldest bucket that waits on a bank already gets it first, because
parts are taken oldest first. A head hint only reorders buckets whose banks are ready, and the drain
is idle half of the time, so it has nothing to reorder. Smaller batches add hand-offs and gain
nothing.

The shorter stages (``--trim``) each remove one register stage:

===========  ==================================================================  ======  ==============================
Trim         Stage removed                                                       Figure  Fits 1.1 ns
===========  ==================================================================  ======  ==============================
``free``     the window is freed when the head row is read, not when the beat    4.29    yes, no logic added
             leaves (the data is already out of the banks)
``tail``     the hand-off toggle flips with the last bucket-store write          4.33    yes, the drain reads the part
                                                                                         after the synchronizer
``pending``  pending-FIFO pop register (head entry read ahead from the macro)    4.26    yes
``strip``    one request-strip stage                                             4.28    to be checked at placement
``return``   one return-strip stage                                              4.28    to be checked at placement
``lane``     address add, hash and lane-queue write in one stage                 4.27    no, about 16 levels
``prefix``   prefix sum over the 64 counts in one cycle                          4.33    no, six adder levels
===========  ==================================================================  ======  ==============================

The gain comes from combining three changes: eight bucket-store parts of 16 entries, the staging
buffer used as one 128-entry ring, and an overlapped scatter. With overlap the prefix sum of the next
batch runs during the last two staging reads of the current one, so staging reads run back to back.
The idle close rule then closes a batch as soon as the scatter can take it, and batches shrink from
6.8 to 3.0 requests. Small batches need more parts in flight, because a part is held until the
close_row request of its last bucket, and they need the ring, because with two halves the fill
stalls while one batch is in its prefix and another is being read. Each change alone gives nothing
(eight parts 4.30, ring and overlap on four parts 4.29, overlap on eight parts without the ring
3.19). The ring holds at most one closed batch, as two halves do. While that batch waits, the open
batch is not closed and keeps filling.

===============================================================  ======  ============
Configuration                                                    Figure  Lowest seed
===============================================================  ======  ============
two halves (plan), drain both                                    3.41    3.40
two halves, ring, overlap, ``free,tail``, prepared               3.58    3.58
four parts, ``free,tail``, prepared                              4.49    4.46
four parts, ``free,tail,pending``, prepared                      4.50    4.50
four parts, ring, overlap, ``free,tail``, prepared               4.52    4.51
four parts, ``free,tail,pending,strip,return``, prepared         4.53    4.52
four parts, ring, overlap, the same five trims, prepared         4.59    4.57
four parts, all trims, prepared                                  4.63    4.61
eight parts, ring, overlap                                       4.57    4.54
eight parts, ring, overlap, ROW_SLOTS 1                          4.59    4.57
eight parts, ring, overlap, ``free``                             4.64    4.62
eight parts, ring, overlap, ``free``, ROW_SLOTS 1                4.65    4.62
eight parts, ring, overlap, ``free,tail``, ROW_SLOTS 4           4.63    4.57
eight parts, ring, overlap, ``free``, prepared, ROW_SLOTS 1      4.80    4.79
eight parts, ring, overlap, ``free,tail``, prepared              4.80    4.79
eight parts, ring, overlap, all trims, prepared                  4.90    4.89
two halves, 1024-entry window (requirement change)               3.68    3.67
four parts, 1024-entry window (requirement change)               5.40    5.39
===============================================================  ======  ============

Options for the eight-part rows are ``--bucket-parts 8 --staging-ring --overlap``, with ``--trim``,
``--preread`` and ``--row-slots`` as listed. A batch closes at 16 requests, the part size. With
``--span`` a batch of up to 64 takes up to four parts, and the figures are the same, because batches
are about three requests. A 100,000-cycle run with seed 4 gives 4.64 (``free``), 4.65 (``free``,
ROW_SLOTS 1) and 4.78 (``free,tail``, prepared).

The smallest change that reaches the floor with a margin is eight parts, the ring, overlap and
``free``, at 4.64. It leaves about three cycles of round trip for stages that the RTL adds beyond the
model. Four parts reach 4.53 only with every trim that can fit 1.1 ns and the prepared armed bucket
(4.59 with the ring and overlap), which leaves one or two cycles and depends on the strip stages at
placement. The aim of 5.0 is not reached inside the requirements. The best figure is 4.90, and it
needs the ``lane`` and ``prefix`` trims, which are not expected to fit. Reorder banks of 128 x 64 (a 1024-entry window, 10-bit sequence numbers
and tags) with four parts give 5.40. Two halves stay below 3.7 even with that window.

Where the slowest element of a beat spends its time (seed 1, cycles after the beat is accepted):

=============================  ===========  ========================  ============================
Event                          four parts   eight parts, ring,        eight parts, ring, overlap,
                                            overlap, ``free``         ``free,tail``, prepared
=============================  ===========  ========================  ============================
written into staging           12.9         11.4                      11.6
batch closed                   21.0         15.1                      15.4
scatter starts                 24.5         16.1                      16.4
hand-off seen on ``clk_ch``    40.9         27.5                      27.1
bucket chosen                  63.2         51.0                      49.7
request accepted               65.9         53.7                      51.7
read data in element buffer    89.3         77.1                      75.1
written into the reorder bank  95.8         83.6                      81.8
head row read                  116.2        109.1                     104.9
=============================  ===========  ========================  ============================

``--breakdown`` prints this line for any configuration.

For the recommended configuration the RTL changes as follows:

#. The bucket store is split into eight parts of 16 entries (part number in address bits 6:4). Each
   part has its own descriptor, hand-off toggle and release toggle, so eight of each cross through
   ``sync_cell`` instances. A batch closes at 16 requests. The drain takes the oldest handed-off part
   first and, within it, the lowest bucket id whose bank is ready and not busy. A descriptor can hold
   a waiting bit and a 4-bit start for each bucket, with a last-entry mark in bit 45 of the stored
   entry in place of the count. That is 2,560 flops at ROW_SLOTS 2 and 1,280 at ROW_SLOTS 1, against
   1,792 for two descriptors of 64 buckets with a 7-bit start and count, as planned.
#. The staging buffer, still the one 128 x 64 memory, is used as a ring. The fill stalls only when all 128 entries are in
   use. Each closed batch keeps its start and length. At most one closed batch waits with its counts,
   and while it waits the open batch is not closed by age, idle or a third row (that request waits).
#. The scatter starts the prefix sum of the waiting batch when the batch being read has at most two
   reads left, and loads the new fill pointers behind the last pointer update. The close rule's
   "scatter idle" becomes "the scatter can start a batch now and a part is free".
#. The top frees a beat's eight sequence numbers when it reads the head row from the reorder banks.
   The interface document's Index stream and Sequence numbers sections must state this, because it
   changes when ``idx_ready`` rises.

The prepared armed bucket (``--preread``, 4.80) is the next step. The drain keeps the oldest bucket
that waits on its bank, with its single-granule request already formed, and loads that request into
the request register in the cycle in which the registered flag shows the bank ready and not busy.
This takes two cycles off the bank's turn-around and stays within the 5-cycle flag-to-request rule.
Buckets of more than one granule take the normal path. The model does not check the RTL's timing of
any of these stages, and ``crossing.m`` still models two parts. The protocol of each part is
unchanged.

Self-test
---------

``python3 model/huchen_model.py --selftest`` runs six directed cases at ROW_SLOTS 1, 2 and 4 and once
more on eight parts with the staging ring, and seven random runs of 4000 cycles at full rate (one
half at a time and from both halves, age limits 12 and 16, two, four and eight parts, all trims,
oldest-first and head-first choice, the ring with overlap, and the prepared armed bucket). The
directed cases are: eight lanes on one element (must merge to at most five elements a read), granule
runs G, H, G in one beat, five rows in one bank of one channel, a base that wraps at 2^40, random
hash masks and base, and 80 beats that all go to one channel with two rows a bank (full window). It
printed ``SELFTEST PASS``.

With ``--inject-error`` one bit of the element with sequence number 100 is flipped in the return
crossbar. The self-test then fails, as it must::

  selftest: random, parts 8, ring, overlap, span, prepared: element 100: index 0x9ff3078f got 0xba7ff89ea9eaeafc expected 0xba7ff89ea9eaeafd
  SELFTEST FAIL (15)

``make model`` runs both and fails if the second one passes.

Crossing protocol
-----------------

``crossing.m`` holds one partition with two bucket-store parts, a bucket of two reads, an element FIFO
of depth 2 (pointers modulo 4), two element credits, two pending entries, a controller that owes up
to two reads with one open row, and both resets asserted and released at any time. It starts from
both resets asserted with every pair of phase values. Each element carries a stale mark that a core
reset sets. The model reports a stale element accepted as good, an element of a live request dropped
without an abort, a FIFO slot read empty or overwritten, read data with no pending entry or with the
wrong one, a part written while it is drained or drained without a hand-off, an ``open_row`` request
while a row is open, and a clear while the controller still owes reads. Liveness asks that both
sides can always run again and that every element can drain. Result: no error, 285,034 states in 2 s.

The rules that the model settled:

#. Each side keeps a 2-bit phase, Gray coded: RUN 00, STOPPED 01, CLEARED 11, READY 10. Every step
   changes one bit. The other side sees it through one ``sync_cell`` a bit. The hand-off and release
   toggles and the Gray FIFO pointers pass through ``sync_cell`` instances of the same depth.
#. RUN to STOPPED: on the side's own reset (in the first cycle of the synchronized reset), or when
   the other side is seen STOPPED. The ``clk_ch`` side, when it is not in reset itself, first takes no
   hand-off and starts no bucket, issues the rest of its open bucket through the ``close_row``
   request, discards returned read data (returning the element credit), and moves to STOPPED only
   when no read is owed and the pending FIFO is empty.
#. STOPPED to CLEARED: own reset over, and the other side seen STOPPED or CLEARED. In this step the
   side clears its crossing registers. The core side clears its hand-off toggles and FIFO read
   pointer. The ``clk_ch`` side clears its release toggles, FIFO write pointer, element buffer and
   drain state.
#. CLEARED to READY: own reset over, the other side seen CLEARED or READY, and the synchronized
   copies of the other side's toggles and pointer read zero.
#. READY to RUN: the other side seen READY, RUN or STOPPED. STOPPED is included because the other
   side can run and be reset again before this side sees it run. This side then stops at once.
#. A reset moves RUN to STOPPED and holds STOPPED, CLEARED and READY. A phase never moves back, and
   no synchronous reset of the phase register to a constant is used. With both resets asserted every
   power-up value recovers. Crossing registers are never cleared by the side's own reset, only in
   step 3, and must be held at zero while the phase is CLEARED or READY, so that a power-up phase of
   CLEARED or READY also means cleared registers.
#. Transfers run only in RUN. The core side writes a part only while its toggle equals the
   synchronized release toggle. The ``clk_ch`` side takes a hand-off only while it sees the core side
   in RUN.

Abort protocol
--------------

``abort.m`` holds the top with a window of two sequence numbers, one partition with two request
credits and two return credits, both strips as ordered links, and channel resets at any time. Each
sequence number carries a generation bit, so an element that arrives after its number was completed
as an error and reused is caught. The model reports a stale element accepted as good, a marker behind
an element in the return queue, a second abort marker while the top is aborted, an end marker in any
partition state but waiting for it, a request between the end marker and ``status_ready``, and
``status_ready`` before the end marker was sent. Liveness asks that the window can always drain and
that the partition can always serve again. Result: no error, 17,564 states in under 1 s.

The rules that the model settled, in addition to the interface document's section Abort of channel N:

#. The partition lowers ``status_ready`` in the cycle in which it stops sending elements, and sends the
   abort marker only when it holds all return credits. The marker uses a credit.
#. The partition discards every request up to and including the end marker. It raises
   ``status_ready`` once the end marker is in and its crossing runs. ``status_ready`` travels in step
   with the elements.
#. The top leaves the aborted state in the first cycle in which it sees ``status_ready`` at 1 after
   the end marker was sent. It must not wait for a later cycle, because a new channel reset can lower
   ``status_ready`` in the next cycle.

Counterexamples
---------------

Each one is written as the testbench case that covers it.

======  ==========================================================================  =====================================
Model   Testbench case                                                              Fix
======  ==========================================================================  =====================================
cross   Assert ``rst_ch_n`` while the ``clk_ch`` side is READY and the core side    Reset never moves a phase back
        waits in READY. With a phase reset to STOPPED the phase changes two bits,   (rule 6)
        the core samples RUN, hands off a part, and after its own reset the drain
        reads that part while the core rewrites it.
cross   Assert ``rst_ch_n`` in READY, release it, and assert it again before the    Rule 6
        core sees the phase change. The core sees STOPPED before and after, runs,
        and an element of a live request is lost at the next clear.
cross   Release both resets, let the ``clk_ch`` side reach RUN, and assert          READY to RUN also on STOPPED
        ``rst_ch_n`` before the core sees READY or RUN. The core waits in READY     (rule 5)
        forever (no crossing restarts).
cross   Assert ``rst_core_n`` alone while a bucket has reads owed. A ``clk_ch``     Stop only with no read owed
        side that reports stopped before the owed reads return clears the pending   (rule 2)
        FIFO, and the returned read has no pending entry.
cross   Force the phase to STOPPED whenever both resets appear asserted (to give    Rejected, rule 6 instead
        the phase a power-up value). A stale copy of the other side's reset flag
        forces a READY side back, and an element of a live request is lost.
abort   Release ``rst_ch_n`` so that the partition raises ``status_ready``, and     Rule 3
        assert it again in the next cycle. A top that samples the level later
        misses the 1 and meets the next abort marker while still aborted.
abort   Send the abort marker without holding all return credits. The marker        Marker only with all credits
        enters the return queue behind an element.                                  (rule 1)
abort   Without the end marker, ``status_ready`` reaches the top before the marker  End marker, as in the interface
        leaves the return queue. The top stays aborted, and the next abort marker   document
        is unexpected.
======  ==========================================================================  =====================================

The fourth, seventh and eighth cases were found by removing the rule from the model, to check that
the model can see them. The fifth came from a power-up rule that was tried and dropped. The others
were found in the model as first written.

The reference model showed one more hazard. A controller that never lowers a flag after a
``close_row`` request leaves the busy bit set, and the bank is never chosen again. The interface
document already requires the flag to go low on the first edge after acceptance, and the testbench's
channel model must keep it low for at least one cycle.

Decisions taken
---------------

* "Scatter idle" in the fill's close rules means no batch is being scattered or waits for the
  scatter, and a bucket-store part is free.
* The drain chooses the oldest part first, and within a part the lowest bucket id whose bank is ready
  and not busy.
* Several partitions' arbiters can take entries from one lane queue in the same cycle.
* A merged read needs one element credit for each entry it carries, up to five.

What the models leave out
-------------------------

The reference model does not model configuration writes, ``APPLY``, resets or aborts (the Murphi
models cover resets and aborts), and it measures only uniform random indices. Its SRAM contents are
always defined. ``crossing.m`` starts its crossing registers at zero, so the rule that holds them at
zero in CLEARED and READY is not checked, and it does not model the four-state simulation, in which a
phase register without a reset value stays unknown. The RTL must give the phase an initial value that
obeys rule 6. It takes every synchronizer of one direction in one sample, which is right when they
have the same depth and clock and each source changes one bit a step. It also models one bank.
``abort.m`` leaves out core resets, the lane queues of other channels and the reorder's blocking, and
it lets the return queue send elements in any order.
