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
figure in about 15 s.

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
so it is a decision for the specification. With the memories as listed, the best measured figure
is 4.33, below the floor.

Self-test
---------

``python3 model/huchen_model.py --selftest`` runs six directed cases at ROW_SLOTS 1, 2 and 4, and four
random runs of 4000 cycles at full rate (one half at a time and from both halves, age limits 12 and
16, two and four parts). The directed cases are: eight lanes on one element (must merge to at most
five elements a read), granule runs G, H, G in one beat, five rows in one bank of one channel, a base
that wraps at 2^40, random hash masks and base, and 80 beats that all go to one channel with two rows
a bank (full window). It printed ``SELFTEST PASS``.

With ``--inject-error`` one bit of the element with sequence number 100 is flipped in the return
crossbar. The self-test then fails, as it must::

  selftest: random, drain both, age limit 16, parts 2: element 100: index 0x9ff3078f got 0xba7ff89ea9eaeafc expected 0xba7ff89ea9eaeafd
  SELFTEST FAIL (10)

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
abort   Send the abort marker without holding all return credits. The marker       Marker only with all credits
        enters the return queue behind an element.                                 (rule 1)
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
