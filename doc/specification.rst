Huchen-GE specification
=======================

Huchen-GE is a gather engine on the HBM4 base die. It takes a stream of 32-bit indices, reads the 64-bit
element that each index selects from the eight HBM4 channels that it serves, and returns the elements in
the order of their indices. Inside each channel it sorts the reads of a batch by bank and row, so that a
row is opened once per batch. The base die carries four instances, each serving eight of the stack's 32
channels. The design is built in ASAP7 for 900 MHz at SS, 0.63 V and 100 C.

What you can see at the ports and registers is specified in the Huchen-GE interface document, which is
the contract for the RTL and the testbench. This document describes how the design meets it: the units,
the memories, the floorplan, the clocking, the budgets and the power grid.

Function
--------

The top accepts one beat of eight indices a cycle. For each index it forms the byte address
``BASE + 8 x index``, hashes the granule address into a channel and a bank, tags the request with a 9-bit
sequence number and steers it to the partition of its channel. Each partition collects up to 16 requests
into a batch, counting-sorts them into buckets of one bank and one row, and drains each bucket with its row
opened once. Consecutive entries of a bucket that fall in one 32-byte granule become one read. Returned
granules are split into elements, which go back to the top. The reorder buffer at the top writes each
element at its sequence number and sends eight elements a cycle in order.

The peak rate is eight elements per ``clk_core`` cycle. The sustained rate on uniform random indices must
be at least 4.5 elements a cycle, and the design aims at 5.0 (see Throughput).

Levels, clocks and modes
------------------------

The design has two levels. ``huchen_channel`` is the channel partition, hardened once and placed eight
times as ``u_channel0`` to ``u_channel7``. ``huchen_ge`` is the top. It holds the ingress, the address
lanes, both crossbars, the reorder buffer and the configuration registers. The partition has the parameter
``ROW_SLOTS`` (1, legal 1 to 4), which the top never overrides. The estimates are 26,000 cells for each
partition and 18,000 for the top's own logic, with 24 macros in the partitions and 8 at the top.

==============  =========  ========  ===========  ====================  ======================================
Clock (SDC)     Level      Period    Uncertainty  Insertion limit       Relation
==============  =========  ========  ===========  ====================  ======================================
``clk_core``    both       1.111 ns  33 ps        595 ps, both levels   main clock, north edge
``clk_cfg``     top        2.222 ns  33 ps        as ``clk_core``       same PLL, 1:2, rising edges aligned
``clk_ch0..7``  top        1.000 ns  30 ps        350 ps                one per partition, asynchronous
``clk_ch``      partition  1.000 ns  30 ps        350 ps                the partition's own channel clock
``scan_clk``    both       10.0 ns   33 ps        \-                    shift only
==============  =========  ========  ===========  ====================  ======================================

Hold uncertainty is 8 ps on every clock. Data paths between ``clk_cfg`` and ``clk_core`` are timed
directly, without synchronizers, and the cfg reset enters ``clk_core`` through a two-flop synchronizer.
Every path between ``clk_core`` and a channel clock passes a synchronizer or is a bounded quasi-static
path with a written reason.

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0 by case analysis. In ``shift`` both
are 1. A ``clock_mux`` at every clock root then selects ``scan_clk``, so every register shifts through its
own functional tree. The roots are ``clk_core`` and ``clk_cfg`` at the top, and ``clk_core`` (beside the
mid-north pin) and ``clk_ch`` (beside the mid-south pin) in each partition. ``clk_chN`` goes from the top
port straight to partition N's ``clk_ch`` pin.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and released through a
``reset_sync`` wrapper in each domain that it reaches. The flops inside ``reset_sync`` are the only flops
with an asynchronous reset, because the ASAP7 scan flops have no reset pin. Every other flop has a
synchronous reset from its domain's synchronizer, or none in the data path. Valid and ready outputs at
the ports are also ANDed with the raw reset input, so no transfer happens on the edge at which a reset
asserts. In ``shift``, ``test_mode`` holds every synchronized reset inactive.

The raw reset reaches only the synchronizers and the port gating. A unit behind a gated handshake counts
a transfer from its own registered ready or valid, not from the gated port (the ingress's accept, the
reorder's beat leaving), so it may count a transfer that the port did not make in the cycles between the
reset's assertion and the synchronized reset, which then clears that state. The stations' element
registers take ``out_elem_valid`` from a partition, whose raw reset gates it inside the partition, so
they load on every cycle and no clock gate's enable sees it.

The effect and the minimum length of each reset are given in the Huchen-GE interface document, section
Resets. A core reset empties the engine but lets every channel side finish the buckets that it has begun
and collect the reads that its controller still owes. A channel reset aborts its partition, and the top
completes that channel's requests as error elements until the partition reports ready again. A cfg reset
returns the registers to their defaults and stops new beats until ``CTRL.ENABLE`` is set. The units' part
is described under Crossing resets and Abort below.

Data path
---------

Requests flow from the north edge through the top strip, down into a partition, and out at the south edge
to the channel controller. Elements come back the same way. Partition units are ``chan_*`` modules in
``rtl/channel/`` and top units are ``ge_*`` modules in ``rtl/top/``. SRAMs, clock gates, clock muxes and
synchronizers are used only through the wrappers in ``rtl/common/``. A ``clock_gate`` is used only where
a wide register bank has one enable (element buffer slots, descriptor registers), and never on the branch
of the channel port registers.

Ingress and address lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress accepts a beat when the core copy of ``CTRL.ENABLE`` is 1, at least eight entries of the
512-entry sequence window are free and the lanes can take the beat. It gives index i the sequence number
s + i. Each of the eight lanes adds ``8 x index`` to the 40-bit ``BASE``, applies the bank and channel
hash, and builds the 43-bit request word and its destination. The settings in force in the cycle in which
the beat is processed apply to all its eight indices. A channel table of 512 entries keeps the 3-bit
channel of every outstanding sequence number for the abort.

Request crossbar and stations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a queue of eight slots. For each partition one arbiter takes the oldest entry bound for it,
choosing round-robin over the lanes, so a later entry passes a blocked head. A lane queue can give two
entries a cycle to two different partitions. Head-of-line blocking would cap an 8x8 switch near 62% of its
peak, and with one entry a cycle a partition that granted an already-taken lane lost its turn in 24% of
its cycles. Behind the arbiter, a station above each partition holds the pipeline registers toward it, the
request credit counter (16 credits, starting at 0) and the end-marker insertion.

Fill
~~~~

The partition registers its north inputs on entry and keeps the requests in a 16-entry queue of flops
that ends in a head register. The fill holds the request that it is filing in a register of its own,
with its row lookup done a cycle earlier on the queue's head and corrected for that cycle's write and
close, so the pop decision starts from flops.
The fill keeps a row table of ``ROW_SLOTS`` entries {valid, row[21:0]} for each bank and a 5-bit counter
for each bucket {bank, slot}. It writes each request with its row slot ({slot[1:0], request[42:0]}) into
the staging buffer, which is filled and read as one ring of 128 entries and stalls the fill only when all
128 are in use. The slot must be stored with the entry because the row table already serves the next batch
when the scatter reads it. A batch is closed by any of these:

- its 16th request, which fits one bucket-store part
- a request whose row finds its bank's slots full, which then opens the next batch (with ``ROW_SLOTS``
  1, as in the top's partitions, any second row of a bank)
- its oldest request reaching ``ctrl_age_limit`` cycles (12 to 16)
- a scatter that can start a batch now, with a free bucket-store part, while the batch is not empty

At most one closed batch waits for the scatter. While it waits, the open batch is not closed by the age,
idle or row rule.

Scatter
~~~~~~~

The scatter forms the start of each bucket by a prefix sum over the counters as soon as a batch closes,
so the prefix of the next batch overlaps the last reads of the current one. It then reads the batch from
the staging ring one entry a cycle, right behind the previous batch's last read, and writes each entry
into a free part of the bucket store at its bucket's fill pointer. The fill-pointer update is a
single-cycle loop, with a bypass for two consecutive entries of one bucket. The last entry of each bucket
carries a mark in bit 45.

Hand-off
~~~~~~~~

The bucket store is divided into eight parts of 16 entries (address bits 6:4). Each part has a descriptor
of one waiting bit and a 4-bit start for every bucket, held in clock-gated ``clk_core`` registers. The
descriptor is written only while the part belongs to the core side, and is passed to ``clk_ch`` by the
part's own toggle through a ``sync_cell``, which flips with the part's last bucket-store write. The channel
side reads the descriptor only after the toggle has arrived. It returns the part's release toggle after
the part's last read, independently of the other parts.

The reference model found that two halves of 64 entries, the plan's arrangement, hold the rate near 3.4
elements a cycle, because a closed batch waits for a free half while the last bucket of the older half
waits for its bank. Eight parts, the staging ring, the overlapped prefix and the release of a beat's window
entries when its reorder row is read bring the model to 4.64 (see Throughput).

Drain
~~~~~

The drain chooses the next bucket among the waiting buckets of every part that it holds, oldest part
first and then the lowest bucket, except that the buckets of fresh banks (see Bank-ready flags below) go
first. A bucket can be chosen when its bank's flag, as registered at the port, is 1 and its bank's busy
bit is 0. The busy bit of a bank is set when one of its buckets is chosen. It is cleared only after that
bucket's ``close_row`` request has been accepted and the registered flag has then been seen low. A bucket
waiting on its bank never holds up the others.

The drain reads the chosen bucket's entries in order until the marked last entry. It merges consecutive
entries of one granule into one read of at most five elements, with the element mask as the OR of their
elements and the tag as the first sequence number. It issues the 48-bit request with ``open_row`` on the
bucket's first read, ``close_row`` on its last, and even parity. The bucket read, the granule compare and
the choice of the next address form a single-cycle loop at 1.0 GHz. A read is issued only when the drain
holds element credits for all its elements (32 credits, one for each entry of the element buffer) and a
free entry of the pending-read FIFO. The pending entry is {count[2:0], five {seq[8:0], element[1:0]}}.

A bucket's first read leaves straight from its first entry, so the drain must find the whole first read
there. The fill keeps the column of each bucket's first entry for as long as the following entries of the
bucket fall in its granule, and records each first read of more than one entry (bucket, number of entries
up to five, elements after the first) in a table of two records for the open batch. A request that would
need a third record closes the batch and opens the next one, as a request whose row finds its bank's
slots full does. This close rule adds to those listed under Fill. The fill marks each bucket's first
entry in bit 45 of the staging word. The scatter takes the table with the batch, like the bucket counts,
and writes the first read into the first entry of each bucket, one entry alone where the table has no
record.

===========  ====================================================================================
Bits         Field of the bucket-store word
===========  ====================================================================================
63:54        0
53           the first read holds the whole bucket and closes the row (first entry only)
52:49        element mask of the first read (first entry only)
48:46        entries in the first read, 1 to 5 (first entry only, 0 elsewhere)
45           last entry of the bucket
44:43        row slot
42:0         request word as it came from the top
===========  ====================================================================================

The drain issues the first request from that entry alone and then reads the rest of the first read's
entries only to complete its pending entry, which it writes up to four cycles after the request. No other
request is issued meanwhile, so the pending entries stay in request order. The controller must therefore
return no read data earlier than 5 cycles after it accepts the request (Huchen-GE interface, Read data).
Every later run of the bucket is issued when the entry after it has been read, or straight from the read
data when it ends with the bucket's last entry.

The bucket choice takes two cycles. The first finds each part's two lowest eligible banks and registers
them, and the second picks the oldest part and drives the bucket read directly. The second candidate
covers the bank taken in the cycle before. A part whose fresh banks are searched alone may find only one,
and once that bank is taken the part shows no candidate for a cycle, although it may hold buckets of
other banks. Such a part keeps its place in the age order, and when it is the oldest the choice takes
nothing in that cycle, so that no younger part's bucket of the same bank leaves ahead of the part's own. The taken bank is decoded into a register, and the busy and
waiting bits follow from that register a cycle later, while the register masks the bank from the next
search. The accepted ``close_row`` request is registered at the port before it reaches the busy bits.

Bank-ready flags
^^^^^^^^^^^^^^^^

A flag that rises while its bank has a bucket waiting reaches that bucket's first request at the port
within 5 ``clk_ch`` cycles, counting only cycles in which the controller holds ``ch_req_ready`` high. The
cycles are the input register, the first choice cycle, the second choice cycle with the bucket read, the
request register, and the cycle in which the request is at the port. This holds whatever the drain is
doing, with the exceptions listed below.

A bank becomes fresh in the cycle in which its registered flag rises while a bucket of it waits, and
stays fresh until one of its buckets is taken. The first choice cycle searches a part's fresh banks alone
when the part has any, and the second cycle takes a fresh candidate ahead of every other, oldest part
first. A fresh candidate preempts the bucket that the drain is reading. That bucket goes on a held stack
of three entries at its oldest entry not yet issued, and a run that it had begun is dropped and read
again. Its bank stays busy, and if its first read has left, its row stays open and it resumes without
``open_row``. Three cases differ. A first read of one entry that can leave in that cycle leaves, and its
bucket is held behind it. A first read of several entries is not preempted while its entries are
gathered, and the bucket is held after its last one. A fresh first read that waits for the port is not
preempted.

At the end of a bucket the drain takes a fresh bucket first, then the newest held bucket, then any other
chosen bucket. A fresh first read goes to the port ahead of the last run of the bucket before it, and so
does any first read while a fresh candidate waits in the registered pairs, so that the read register is
free for it. A held bucket keeps its part from being released. When the core side stops, the drain takes
no new bucket but finishes every held bucket, so that every row that it opened is closed.

Flags normally rise one a cycle, because the controller accepts at most one ``close_row`` a cycle, and
each fresh bank then meets the bound. Several fresh banks are served one a cycle, oldest part first and
then the lowest bank, whether their flags rose in one cycle or rose while an earlier one waited for the
port. A flag whose first request reaches the port after those of k other fresh banks takes at most 5 + k
counted cycles. A first read of L entries that is not fresh holds the drain for L - 1 more cycles while it
gathers its entries, and a fresh bank that waits for it takes up to L - 1 cycles more. The bound does not
hold while three buckets are held or while the core side is stopped, when the drain takes no new bucket.
The request then waits for a held bucket to finish or for the core side.

Open-only requests
^^^^^^^^^^^^^^^^^^

A fresh bucket's first request is an open-only request (``open_row``, an empty mask, no read data;
Huchen-GE interface, Request word) when the drain holds fewer than five element credits or the
pending-read FIFO is full, or when the bucket's first read merges several entries. It needs no credit and
no pending entry, so it leaves in the cycle in which the first read would have left, whatever the credits.
The first entry then stays in the read register as an ordinary entry and is read on in runs without
``open_row``, as a preempted bucket's entries are. A fresh first read is therefore never gathered. A fresh
offer in the same cycle holds the bucket at that entry instead, with its row open, also when the entry is
the bucket's last, so that the next fresh bucket's first request can follow in the next cycle. A fresh offer
in the next cycle holds it as well while a run ahead of it cannot issue, since nothing consumes the entry
then. The shortage is read from the credit counter and the FIFO's full flag, which are registers, so the
choice adds no logic behind the read data apart from the first read's length, which the lead path reads
already.

Two cases that held fresh banks back without an exception of their own now give way as well. A first read
that is not fresh and cannot leave for credits, a pending entry or the port is preempted even when it is
its bucket's last entry, and so is a bucket's last entry that has waited a cycle in the read register (a
register, ``last_wait``, marks it). Before, a bucket whose last entry was in the read register could not
be preempted, so a one-read bucket waiting for credits held every fresh bank behind it. Such an entry may
now be read again, so its part is kept while the entry is in the read register.

The runs of the testbench gave the reasons for each late flag through a copy of the bench, kept outside
the repository, that prints the drain's state at each watched flag (the bench group's runs at the seeds
of the run list). On the drain of commit 984ee66, 154 flags were late in seven runs: in 51 the drain was
gathering a first read of several entries, in 49 a first read lacked element credits (12 in ``merge``, 37
in ``reset_core``), and in 54 the first requests of other fresh banks went to the port first; none came
while pending-read entries were short, while the core side was stopped or while three buckets were held.
On commit f406090 (run FL1) and on commit 718a8b0 (run FL2), 40 flags are late in six runs: in 32 the first requests of other fresh banks
went first, in 3 a first read that is not fresh was being gathered, in 3 three buckets were held with no
element credits, and in 2 credits were short for a bucket that could not be held. ``backpressure_long``
now passes. The port carries one request a cycle, so when flags of several banks with buckets waiting rise
within a few cycles, some first request follows k others and takes 5 + k cycles. No order of service
avoids it, and the requirement names no such case; the bench exempts only flags that rise in one cycle.
The open-only requests cost port cycles and no read: the workload run at seed 1 sends none and keeps 4.592
elements a cycle, as on commit 984ee66 (run FL0), and ``merge`` and ``reset_core`` send 305 and 312.

A fresh first read gives way to a fresh offer whenever the port has a slot, because it then leaves
either whole or as an open-only request; before the change the drain asked whether it could leave whole,
which put the first read's length on the path from the read data to the next read address. The choice
now reads registers there (the spare slot, ``data_fresh``, ``last_wait``, the credit counter and the
FIFO's full flag), and only the last mark of the read data reaches the next address, as before.

The change adds one flop (``last_wait``) and a few gates, and the synthesized drain is smaller. ``make
synth-channel place-channel loops-channel`` (4 threads, the same flow for both commits) with
``flow/unit_breakdown.py`` on the synthesized netlist gives (slack as ``loops-channel`` reports it on the
placed partition):

=========================================================  ===============  ===============
Partition, synthesized and placed                          Commit 984ee66   Commit 718a8b0
=========================================================  ===============  ===============
``u_drain`` cells (flops)                                  1,704 (217)      1,685 (218)
partition cells                                            43,543           43,462
drain loop, bucket read to next read address, slack        +140.3 ps        +181.6 ps
drain loop, bucket read to drain registers, slack          +122.3 ps        +173.0 ps
channel outputs from ``clk_ch`` registers, slack           +83.9 ps         +92.8 ps
=========================================================  ===============  ===============

Commit f406090, which asked the first read's length in that choice, gave 1,654 cells and +108.6 ps and
+91.1 ps on the two loop paths, which commit 718a8b0 mends. The layout through routing has not been built
with the change.

Until this change the drain met the rule only for one armed bucket, whose first run it read ahead of its
flag. A bucket of another bank whose flag rose while one was armed took at least 6 cycles, and a bucket
that the drain was reading held a newly ready bank's first request back until its end, so that a 12-read
bucket of bank 3 held bank 7's first request for about 11 cycles. The review of the revisions after the
first full pass extended the rule to every flag that rises while its bank has requests waiting. This is
the second RTL change after the freeze (commits 0fb2afe and b8e7d35), and it replaces the armed bucket.

The figures below come from a monitor of every rising flag at the channel ports, kept outside the
testbench, in 72 runs of the testbench's twelve tests at seeds 1 to 6. It counts the cycles from the
rising flag to the bucket's first request at the port, less the cycles in which ``ch_req_ready`` is low,
for every flag whose bank has a bucket pending in the drain when the flag rises.

===========================================================  ===================  ===================
Rising flags with a bucket waiting, 72 runs                   Before (988b797)     After (b8e7d35)
===========================================================  ===================  ===================
checked                                                      181,736              182,125
within 5 counted cycles                                      152,305              173,663
over 5, within 5 + k, with k fresh requests served first     16,727               6,042
over 5 + k, within the cycles of a first read gathering      \-                   296
over 5, short of credits or pending entries, or stopped      2,129                2,124
over the bound otherwise                                     10,575               0
workload run, seed 1: over 5 counted cycles                  817 of 6,378         0 of 6,480
most counted cycles, credits and core side not short         50                   16
===========================================================  ===================  ===================

In the same runs the held stack filled in three runs, with no flag over its bound meanwhile, and 763 of
223,616 batch closes came from the table of first reads. None came in the workload runs, about 0.2% in
the runs of mixed indices and about 8% in the merge runs. A second check outside the testbench compared
each request's mask and tag with the pending entry written for it, 448,984 requests with no difference.
At commit b8e7d35 the testbench passes 17 of 17 items at the partition and 25 of 25 at the top, with
every line and branch covered (639 and 336 at the partition, 1,091 and 548 at the top), and the
four-state check passes (``signoff run --only bench,coverage`` on both levels,
``checks/fourstate/run.sh``).

The change adds 821 cells (1.9%) to the synthesized partition, 43,546 against 42,725 (``make
synth-channel``). The fill and the scatter gain about 1,700 for the first reads, and the drain about 700
for the held stack and the gathering, while the bucket choice loses about 1,500 with the armed bucket.
The floorplan sizes the partition at 100.224 x 138.780 um (13,909 um2), against 99.360 x 136.620 um
before. At placement (``make place-channel loops-channel``, 2 threads, the same flow for both) the
partition's worst setup slack at SS is +7.5 ps against +31.6 ps before, on a path from the registered
flags through the fresh search of the first choice cycle. The drain loop keeps +149.4 ps (+235.2 ps
before) from the bucket read to the next read enable and +127.7 ps (+170.3 ps) to the drain registers,
and the layout through routing has not been built with the change.

Return
~~~~~~

The read data and its valid are registered at the port. Each read pops its pending entry, which is
prefetched from the pending-read FIFO, and writes all its elements ({seq[8:0], data[63:0]}) into a
32-element buffer in one cycle. The buffer feeds an asynchronous element FIFO of eight entries with Gray
pointers, one element a cycle, and each element that leaves it returns one drain credit. On ``clk_core``
the partition sends elements to the top against 8 return credits. Because read data has no ready, the
credits must cover back-to-back merged reads, and the buffer takes up to five writes a cycle.

Return crossbar and reorder
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top has a return queue of eight slots for each partition. Reorder bank b holds the sequence numbers
whose bits 2:0 are b, and one arbiter for each bank chooses over the partitions' queue entries for it, so a
later entry passes a blocked head. A return queue can give two entries a cycle to two different banks.
The arbiters register their grants, and each queue registers its requests and the grants it receives,
so that each crosses the strip in a cycle of its own. An arriving element asks for its bank from a
one-hot copy of its bank in the station's register, in the cycle before it is written into a slot, so
that its grant reaches the queue a cycle after the write rather than two.
The abort marker is the exception and leaves only an otherwise empty queue. Each bank is a ``sram_64x64`` addressed by seq[8:3], with a valid and an error flop for each entry.
The head check across the eight banks is a single-cycle loop. Whether the next head row is full is
registered, and it counts the bank writes of the current cycle, so a row completed by a write is read
in the next cycle. The head row is read into an output register with a skid for ``elem_ready``, and an
error element leaves with zero data. The beat's eight sequence numbers are freed when its row is read,
since the output and skid registers hold its data from then on.

Configuration
~~~~~~~~~~~~~

The AXI4-Lite slave and the registers run on ``clk_cfg``. For ``APPLY`` the cfg side toggles a flag, and
the core side copies every shadow into the active settings on the first ``clk_core`` edge that sees the
toggle changed while no beat sits between its base add and its hash, then toggles an acknowledgement
back. The ingress takes no new beat from the cycle after the toggle, so the copy comes at most 4
``clk_core`` cycles after it. The write response waits for the acknowledgement, and
``STATUS.APPLY_PENDING`` is 1 from the toggle until the acknowledgement. An ``APPLY`` written during a
core reset is copied once the core side has left it, and a cfg reset drops a pending ``APPLY`` without a
copy.

Crossing resets
~~~~~~~~~~~~~~~

Each partition has a small state machine on each side of its crossings (hand-off, release, element FIFO,
credits and abort). A side learns the other side's reset only through a ``sync_cell``, so both edges of
it are synchronous in the running domain. Each side goes from running to stopped, on its own reset or on
seeing the other side stopping. A channel reset also steps the channel side back from cleared or ready to
stopped, so that the core side sees every channel reset. A side clears its pointers, toggles and
descriptors once it has seen the other side stopped, and runs again once its own reset is over and it has
seen the other side cleared. No running domain samples an asynchronous reset of the other domain as data.

After a core reset alone the channel controller keeps running. The channel side then stops taking
hand-offs and new buckets once the core side's stop arrives through its ``sync_cell``. It finishes the
bucket that it is reading, its held buckets and any bucket taken before then, each through its
``close_row`` request. It keeps popping pending entries for returned reads but discards their data, and
reports stopped only when no read is outstanding. The busy bits keep working throughout, so bank flags
are still obeyed.

Abort
~~~~~

A channel reset clears the whole channel side (drain, busy bits, pending FIFO pointers and element
buffer), since the controller is reset with it and owes nothing. The core side starts the abort when it
sees the channel side arrive at stopped while it is not stopped itself, so a channel reset alone aborts,
whatever the partition holds, except in the cases that the Huchen-GE interface document states at the
ports (section Abort of channel N). One that comes while the core side is still aborting joins that
abort, with no second marker. The core side ends its abort once the end marker is in and the crossings
run again, some register stages before ``status_ready`` shows it, so one that comes after the end marker
has been sent may join it or start a new abort. One that comes after a core reset, before the core side
has seen the channel side clear for it, is part of that core reset (see Model checking). The core side lowers
``status_ready``, stops sending elements, discards its batches and descriptors, and sinks arriving
requests with their credits. Once it holds all 8 return credits it sends the abort marker. It then
discards every request up to and including the end marker, and raises ``status_ready`` when the end
marker is in and the crossings run again after the last channel reset. ``status_ready`` leaves through as
many register stages as ``out_elem_valid``. The top's side is given in the Huchen-GE interface document,
section Abort of channel N.

Memories
--------

Every memory is an ASAP7 ``fakeregfile`` macro with one read and one write port on separate clocks,
behind the project's wrappers. The wrappers tie the write mask high, and their read data is registered,
valid the cycle after ``rd_en`` and held until the next read. The shipped behavioural models have the
wrong ports, so the project keeps its own in ``rtl/macros/``.

========================  =====================  ===========  ==========  ===========  ==========  ========
Memory                    Macro                  Per          Write       Read         Size (um)   Power
========================  =====================  ===========  ==========  ===========  ==========  ========
staging buffer            fakeregfile_128x64     partition    clk_core    clk_core     8.36x33.6   4 mW
bucket store              fakeregfile_128x64     partition    clk_core    clk_ch       8.36x33.6   4 mW
pending-read FIFO         fakeregfile_64x64      partition    clk_ch      clk_ch       8.36x28.0   2.5 mW
reorder bank 0 to 7       fakeregfile_64x64      top (eight)  clk_core    clk_core     8.36x28.0   2.5 mW
========================  =====================  ===========  ==========  ===========  ==========  ========

The staging buffer and the bucket store each hold two batches of 64 entries. The pending-read FIFO holds
64 reads and each reorder bank 64 elements, 512 in all.

The macros' Liberty is typical only, with 218 ps from read clock to output and 50 ps of setup and hold.
The kit's own flops slow by about 1.46 from TT to SS, so the usual 10% derate would leave the macros
faster at SS than the logic around them. The flow and the SDC therefore scale the macro arcs by 1.5 (late)
at SS, 1.1 at TT and 0.75 (early) at FF. **All memory timing in this document and in the run records is an
estimate**, because it rests on this scaled typical view.

Size by unit
------------

The tables below break each level's synthesized netlist down by unit. A unit is an instance of a
``chan_*`` or ``ge_*`` module under the level's top. The two crossbars of the top are split into their
queues, their arbiters and their own logic (``own``), and a row of repeated units such as
``g_lane[*].u_addr_lane`` sums all its copies. Clock gates, synchronizer cells and memory wrappers count
with the unit that holds them, and the glue row holds the cells of the level's top module itself.

Cells are standard cells. Clock gates are ``ICGx1`` cells, and the buffer and inverter column counts
every cell whose function is its one input or that input inverted. Logic is every other cell, the tie
cells included. Area is standard-cell area from the slow-corner Liberty files that synthesis reads.
Memories are the ``fakeregfile`` macros, which are not counted as cells, and the top's table leaves out
the eight partitions.

To rebuild the tables, run ``make unit-breakdown`` with ``UNIT_CHANNEL_NETLIST`` and ``UNIT_TOP_NETLIST``
set to the two netlists and the two ``UNIT_*_SOURCE`` settings naming what they were synthesized from. The
target first runs the script's self-test, which must see it fail on an unparsed line, an unknown cell and
four other bad netlists. The script stops with an error on any line or cell that it cannot read. It also
lists the cells that reach no output, memory or partition pin, the flops that share all their inputs and
the flops with a constant input (``--unread``), each unit's flops by register (``--registers``) and each
unit's logic by the registers that it feeds (``--cones``). The figures in the text below come from these
listings of the same two netlists.

Partition
~~~~~~~~~

.. begin generated table: huchen_channel

Generated by ``flow/unit_breakdown.py`` (``make unit-breakdown``) from the synthesized netlist of the
partition of run C6 (partition RTL as at commit 988b797, last changed in 32fd11a).

======================  ======  ===============  ======  =====  ===========  ========  ======  ==========  ===========
Unit                    Copies  Stage            Cells   Flops  Clock gates  Buf, inv  Logic   Area (um2)  Memories
======================  ======  ===============  ======  =====  ===========  ========  ======  ==========  ===========
``u_request_queue``     1       Fill             2,473   822    17           596       1,038   383         \-
``u_fill``              1       Fill             3,311   1,031  33           470       1,777   511         \-
``u_staging``           1       Fill, Scatter    1       0      0            0         1       0           1 (275 um2)
``u_scatter``           1       Scatter          5,233   780    4            1,024     3,425   712         \-
``u_handoff``           1       Hand-off         2,661   1,304  8            1,297     52      446         \-
``u_bucket_store``      1       Hand-off, Drain  1       0      0            0         1       0           1 (275 um2)
``u_bucket_choice``     1       Drain            10,266  811    0            2,153     7,302   1,149       \-
``u_drain``             1       Drain            1,027   121    1            184       721     130         \-
``u_channel_ports``     1       Drain, Return    953     393    1            370       189     152         \-
``u_pending_fifo``      1       Drain, Return    257     81     0            82        94      38          1 (229 um2)
``u_return``            1       Return           1,993   0      0            389       1,604   215         \-
``u_element_buffer``    1       Return           12,419  2,348  32           4,250     5,789   1,495       \-
``u_element_fifo``      1       Return           1,757   614    8            411       724     282         \-
``u_element_output``    1       Return           286     81     1            94        110     39          \-
``u_abort``             1       Abort            16      3      0            5         8       2           \-
``u_crossing_core``     1       Crossing resets  21      6      0            4         11      3           \-
``u_crossing_channel``  1       Crossing resets  23      6      0            4         13      3           \-
``u_channel_clock``     1       Clock roots      2       0      0            1         1       0           \-
``u_core_clock``        1       Clock roots      2       0      0            1         1       0           \-
``u_channel_reset``     1       Resets           4       2      0            0         2       1           \-
``u_core_reset``        1       Resets           4       2      0            0         2       1           \-
glue                    1       \-               12      1      0            6         5       1           \-
total                                            42,722  8,406  105          11,341    22,870  5,564       3 (780 um2)
======================  ======  ===============  ======  =====  ===========  ========  ======  ==========  ===========

.. end generated table: huchen_channel

The partition holds 42,722 cells and 3 macros, 1.6 times the estimate of 26,000 cells, and 8,406 flops
against about 7,000. The element buffer and the bucket choice hold more than half of the cells. The
Stage column ties each unit to its stages under Data path, and the three memories of the Memories table
sit behind ``u_staging`` (staging buffer), ``u_bucket_store`` (bucket store) and ``u_pending_fifo``
(pending-read FIFO), each wrapper with one tie cell for the write mask. The large units hold these registers.

=====================  ================================================  ===========================================
Unit                   Registers                                         Logic
=====================  ================================================  ===========================================
``u_element_buffer``   32 slots x 73 bits {seq, data} = 2,336 flops,     a 32-to-1 select of 73 bits toward the
                       each slot behind its own clock gate               element FIFO (7,260 cells), and the
                                                                         steering of up to five elements of a read
                                                                         to eight slot lanes (2,587 cells)
``u_bucket_choice``    pending bits 8 parts x 32 buckets = 256, first,   for each part the searches for the two
                       second and armed candidates 3 x 8 x (5-bit bank   lowest eligible banks and the bucket to
                       + 4-bit start + valid) = 240, six 32-bit          arm, each with its start, and the update of
                       per-bank vectors (busy, closed, closing, recent,  the pending bits (1,452 cells)
                       armed, waiting) = 192, part order 8 x 8 = 64
``u_scatter``          counts, starts, fill pointers and ends,           two 16-bucket prefix sums, the fill-pointer
                       4 x 32 buckets x 5 bits = 640, bucket-store       read (a 32-to-1 select of 5 bits) and its
                       write data 46                                     update
``u_fill``             row table 32 banks x 22 bits = 704, bucket        the row lookup, a 32-to-1 select of 22 bits
                       counters 32 x 5 = 160, held request and staging   and its compare (1,048 cells), and the
                       entry 2 x 43                                      counter updates
``u_handoff``          descriptors 8 parts x 32 buckets x (4-bit start   almost none, but 1,297 buffers and inverters
                       + waiting bit) = 1,280                            take the descriptors to the bucket choice
``u_request_queue``    16 slots x 44 bits = 704, input and head          the head's 16-to-1 select of 44 bits
                       registers 2 x 43                                  (1,350 cells)
``u_return``           none                                              each of five elements' 64-bit word chosen
                                                                         from the 256-bit read data by its element
                                                                         index
``u_element_fifo``     8 entries x 73 bits = 584                         the 8-to-1 read select of 73 bits (1,041
                                                                         cells, counted at the output register)
=====================  ================================================  ===========================================

The partition's glue is the gates that combine the crossing units' zero and quiet flags, and the ties
of ``scan_out``, which the scan stitching replaces.

Of the partition's cells, 11,341 (27%) are buffers and inverters, and 5,913 of them are inverters driven
straight by a flop. The kit's ``DFFHQNx1`` has only an inverted output. Where the value leaves the flop's
module, which 4,628 of them do, synthesis cannot fold the inversion into the logic that reads it, because
every module is kept as a unit of its own.

Top
~~~

.. begin generated table: huchen_ge

Generated by ``flow/unit_breakdown.py`` (``make unit-breakdown``) from the synthesized netlist of run T8
(commit 988b797).

======================================  ======  ========================  ======  ======  ===========  ========  ======  ==========  =============
Unit                                    Copies  Stage                     Cells   Flops   Clock gates  Buf, inv  Logic   Area (um2)  Memories
======================================  ======  ========================  ======  ======  ===========  ========  ======  ==========  =============
``u_ingress``                           1       Ingress                   694     284     1            292       117     109         \-
``g_lane[*].u_addr_lane``               8       Address generation        6,344   592     8            1,000     4,744   830         \-
``u_channel_table``                     1       Ingress, Abort            4,584   1,536   64           874       2,110   727         \-
``u_request_xbar/g_lane[*].u_queue``    8       Request crossbar          23,104  4,552   80           6,552     11,920  3,089       \-
``u_request_xbar/g_port[*].u_arbiter``  8       Request crossbar          728     64      0            192       472     80          \-
``u_request_xbar/own``                  1       Request crossbar          4,534   121     0            668       3,745   542         \-
``g_station[*].u_station``              8       Request crossbar, Return  4,320   1,544   16           1,600     1,160   645         \-
``u_return_xbar/g_queue[*].u_queue``    8       Return crossbar           21,264  6,200   80           3,416     11,568  3,338       \-
``u_return_xbar/g_bank[*].u_arbiter``   8       Return crossbar           1,456   192     0            288       976     168         \-
``u_return_xbar/own``                   1       Return crossbar           7,690   569     8            1,465     5,648   975         \-
``u_reorder``                           1       Reorder                   11,009  2,234   2            1,762     7,011   1,486       8 (1,835 um2)
``u_abort``                             1       Abort                     569     140     0            105       324     81          \-
``u_cfg_regs``                          1       Configuration             1,226   305     13           313       595     174         \-
``u_settings``                          1       Configuration             619     183     1            210       225     84          \-
``u_cfg_clock_mux``                     1       Clock roots               2       0       0            1         1       0           \-
``u_core_clock_mux``                    1       Clock roots               2       0       0            1         1       0           \-
``u_cfg_reset_sync``                    1       Resets                    4       2       0            0         2       1           \-
``u_core_reset_sync``                   1       Resets                    4       2       0            0         2       1           \-
glue                                    1       \-                        24      1       0            13        10      2           \-
total                                                                     88,177  18,521  273          18,752    50,631  12,333      8 (1,835 um2)
======================================  ======  ========================  ======  ======  ===========  ========  ======  ==========  =============

.. end generated table: huchen_ge

The top's own logic holds 88,177 cells, 4.9 times the estimate of 18,000, and the eight reorder banks.
The two crossbars hold 58,776 cells, two thirds of it, 28,366 in the request crossbar and 30,410 in the
return crossbar. The top's large units hold these registers.

========================================  ================================================  ==========================================
Unit                                      Registers                                         Logic
========================================  ================================================  ==========================================
``u_request_xbar/g_lane[*].u_queue``      8 lanes x 569: 8 slots x (40-bit request          two 8-to-1 selects of 40 bits for the two
                                          {seq[8:3], element, row, bank, column} + 8-bit    entries that leave a cycle (3,480 cells
                                          one-hot partition) = 384, age order 8 x 8 = 64,   feed only their registers), the age order
                                          two leaving entries 2 x (40 + 8) = 96, valid,     with its second pick, and the partitions
                                          grant and abort copies 25                         asked for
``u_request_xbar/own``                    asked lanes 8 x 8 = 64, refused rows 8 x 6 = 48   for each partition a 43-bit select over 16
                                                                                            sources (8 lanes x 2 entries), 3,664 cells
``g_station[*].u_station``                8 x 193: centre and station request registers     credit counting and the end marker
                                          2 x 43, element register 73, one-hot bank 8,
                                          credits, age limit and flags 26
``u_return_xbar/g_queue[*].u_queue``      8 queues x 775: 8 slots x 73 bits {seq[8:3],      two 8-to-1 selects of 70 bits for the two
                                          seq[2:0], data} = 584, two leaving entries        entries that leave a cycle (7,000 cells
                                          2 x (70 + 8) = 156, valid, requests, grants and   feed only their registers), the second
                                          credits 35                                        pick and the banks asked for
``u_return_xbar/own``                     bank writes 8 x (64 + 6) = 560 and 8 enables      for each reorder bank a 70-bit select over
                                                                                            16 sources (8 queues x 2 entries), 5,883
                                                                                            cells
``u_reorder``                             valid and error bits 2 x 512 = 1,024, output and  the set and clear of each entry's valid
                                          skid registers 2 x 512 = 1,024, head one-hot 64,  and error bits (about 4,400 cells), the
                                          refused-row copies 48                             head check and the output select, with
                                                                                            the eight reorder banks as its memories
``g_lane[*].u_addr_lane``                 8 lanes x 74: base 37, address 34, channel 3      a 37-bit add and eight 22-bit hash folds
                                                                                            a lane
``u_channel_table``                       64 rows x 24 bits (eight 3-bit channels) = 1,536  the abort scan's 64-to-1 select of 24 bits
                                          behind 64 clock gates                             (2,887 cells)
========================================  ================================================  ==========================================

The top's glue is the ``steering_ready`` gates of the eight partitions, the retimed core reset of the
ingress and the settings, the ``beat_in_flight`` gate and the ties of ``scan_out[3:0]``.

The cells beyond the estimate lie mostly in the crossbars' queues. The plan calls them two-entry
queues, since each gives up to two entries a cycle, but each is a queue of eight slots. The 16 queues keep
128 entries in flops (64 x 48 + 64 x 73 = 7,744 flops), each with two 8-to-1 selects, and take 44,368
cells. Because each queue gives two entries, every partition and every reorder bank then selects from 16
sources rather than 8, in the crossbars' own logic of 12,224 cells. Request crossbar and stations and
Return crossbar and reorder above give the reasons for both. With the channel table of 4,584 cells these
units hold 61,176 cells, against 70,177 cells beyond the estimate. The other 27,001 cells are the reorder
buffer (11,009), the address lanes (6,344), the stations (4,320), the crossbars' 16 arbiters (2,184) and
the smaller units (3,144), and they alone exceed the estimate by 9,001 cells. Buffers and inverters are 18,752 cells (21%), 10,489 of them inverters driven
straight by a flop, as in the partition.

Logic without a function
~~~~~~~~~~~~~~~~~~~~~~~~

In either netlist every cell reaches an output, a memory or a partition pin. The only flops that share
all their inputs are the top's 29 retimed core resets, one in each unit on purpose, and four copies of
the request queue's read pointer that synthesis makes for the queue's read. The only flops with a
constant input, besides the reset synchronizers' first stages, are the scatter's ``starts[4:0]``.

Reading the RTL finds state that cannot change the result but that synthesis keeps, because each module
is kept whole or because the value passes through a memory. Removing it needs an RTL change.

=======================================  ================  =============================================================
State                                    Flops             Why it has no function
=======================================  ================  =============================================================
age order of each lane queue             8 x 36 = 288      slot s is never older than itself, and with one write a cycle
                                                           the lower half of the 8 x 8 matrix is the upper half inverted
part order of the bucket choice          36                the same, with the lower part first on a tie
start of bucket 0                        5 + 8 x 4 = 37    with ``ROW_SLOTS`` 1 the prefix sum's base is 0, so bucket 0
                                                           starts at 0 in every part, and the four ``chan_prefix8`` copies
                                                           still add the base into each start
row slot of an entry                     6                 with ``ROW_SLOTS`` 1 bits 44:43 of every staging and
                                                           bucket-store entry are 0, but the scatter compares and stores
                                                           the bits that it reads from the staging buffer, and the bucket
                                                           choice keeps the slot code of its own ``u_pick_slot``
staging ring full                        2                 batches hold at most 16 requests and at most three batches are
                                                           in the ring, so it never holds more than 48 of its 128 entries
                                                           and the fill never stalls on it
pending-read FIFO full                   1                 the 32 element credits allow at most 32 reads in flight, so the
                                                           FIFO never holds more than 32 of its 64 entries
request queue's read pointer copy        4                 a second copy of ``read_pointer`` for the queue's read
=======================================  ================  =============================================================

Floorplan
---------

The die is a 3.5:1 rectangle. The eight partitions sit in one row along the south edge in channel order,
west to east, two placement rows (0.54 um) above the edge so that their channel pins face the controller
and each south port reaches its partition pin by a short M5 wire of its own. A port that lay on its pin
at the edge met it with no wire, and the ``clk_chN`` nets then read as without parasitics (runs S8 to
S22). Plain channels
of 10 um separate them (the limit is 12 um). A strip of the full width above them holds the top logic.

The partition size follows from 54% utilization, counting cells, taps and macros over the core of the
placed partition, as the CI floorplan check reads it. The check and the project's layout check accept
54 +-3%: since RTL freeze the outline is a locked goal (``die_area_um2``, at most 14,000 um2 for the
partition and 220,000 um2 for the die), so the placed figure moves with the cell area alone, and three
points either way (about 5.6% of the placed area) is the change from synthesis and placement repair that
the outline takes before the partition must be sized again. What the tree, hold repair and routing add
later is bounded by the hold-buffer limit and reported beside it, not counted against the 54% (run C6:
53.0% placed, 60.2% routed).

==================================  ===========================================================  ============
Quantity                            Derivation                                                   Value
==================================  ===========================================================  ============
flops per partition                 row slots 1,472, bucket counts and pointers about 1,800,     about 7,000
                                    element buffer about 2,300, queues, ports and control
flop area                           7,000 scan flops (SDFHx1, 0.36 um2)                          2,550 um2
other cells                         about 19,000 at about 0.08 um2                               1,550 um2
macro area                          2 x 8.36 x 33.6 + 8.36 x 28.0                                800 um2
partition core                      (4,100 + 800) / 0.54                                         9,070 um2
strip height                        at least 36 um for the 28 um reorder macros with 4 um        110 um
                                    halos, then set by the crossing wires (below)
partition size                      8 w + 7 x 10 + 6 = 3.5 (h + 110), with w x h = 9,070         85 x 107 um
die                                 8 x 85 + 70 + 6, and 107 + 110                               758 x 217 um
==================================  ===========================================================  ============

The partitions take M1 to M6 and the top's M7 runs north to south only, so every wire along the strip
runs on M2, M4 or M6 inside the strip. The plan counted about 300 element wires and 180 request wires
across each side of the centre and gave the strip 44 um. The top's own logic came out at about 3.4 times
its estimate, and a 44.8 um strip overflowed in global routing (run T1). On that placement about 2,650
nets crossed the centre line (half-perimeter estimate), against about 2,150 tracks on M2, M4 and M6 after
the platform's 25% routing adjustment. The strip is therefore 110 um high (``STRIP_HEIGHT``), which gives
about 5,300 such tracks, and the partitions become lower and wider so that the die stays at 3.5:1. The 339
channel pins of a partition along its south edge use about a sixth of the M5 tracks there.

.. code-block:: text

    north: idx_, elem_, cfg_, clk_core, clk_cfg and test pins in the centre third
   +----------------------------------------------------------------------------+
   | st0 | st1 | st2 | st3 | lanes, reorder banks, cfg | st4 | st5 | st6 | st7 |  top strip, 110 um
   +----+--+----+--+----+--+----+--+----+--+----+--+----+--+----+---------------+
   | P0 |  | P1 |  | P2 |  | P3 |  | P4 |  | P5 |  | P6 |  | P7 |  85 x 107 um, 10 um channels
   +----+--+----+--+----+--+----+--+----+--+----+--+----+--+----+
    south: ch0_ to ch7_ and clk_ch0 to clk_ch7, each under its partition

Each station (st0 to st7) sits over its partition's north pins with its credit counters and pipeline
registers. The lanes, the reorder banks with their valid and error bits, and the output register form one
cluster at the centre under the north pins, so the head loop stays local. A channel of 10.8 um is left
between the banks and the north edge (``BANK_PIN_CHANNEL``), because the wires of the pins above the
banks must turn along the edge there: with the banks against the edge, global routing overflowed on M6
over them (run T2).

Inside a partition, requests flow north to south and elements south to north. The staging buffer, the
bucket store and the pending-read FIFO stand in one column along the west edge, in that order from north
to south, mirrored so that their pins face east into the logic. The column is 95 um tall without halos.
Fill and scatter sit in the north half, drain and return in the south half, and the channel port
registers along the south edge. ``clk_core`` enters at mid-north and ``clk_ch`` at mid-south.

These sizes are the plan's. The floorplan scripts take the partition size from the synthesized area, so
the first synthesis fixed them. The measured figures are below, each with its run (runs/runs.rst). The
partition is larger than planned mainly through its element buffer, the descriptors of the eight
bucket-store parts and the pipelining of the fill and the bucket choice. The top is larger through the
two-entry lane and return queues, the registered grants and the channel table, all of which the rate or
the clock needs.

====================  ==============  ====================  ====================
Figure                Planned         Measured              Run
====================  ==============  ====================  ====================
partition cells       26,000          39,600                P3
partition flops       about 7,000     about 8,250           P3
top cells             18,000          about 87,450          P3
partition size        85 x 107 um     99.36 x 136.62 um     C3, C7
die size              758 x 217 um    864.4 x 247.3 um      T2
====================  ==============  ====================  ====================

Clocking and timing budgets
---------------------------

Budgets are at SS with 5% OCV. The north port budgets count from the mean clock arrival at the registers,
so the port registers are placed at that mean and the common insertion delay cancels.

======================  ============================================================================
Clock path              Budget
======================  ============================================================================
``clk_core`` trunk      top pin to each partition's mid-north pin at most 250 ps (about 320 um to P0
                        and P7)
``clk_core`` partition  pin to registers at most 250 ps
``clk_core`` total      at most 500 ps against the 595 ps limit, aim 450 ps. The top's ``clk_core``
                        and ``clk_cfg`` registers are balanced to the same total
``clk_ch`` ports        port registers at most 170 ps after the pin, on a low-Vt tree from the clock
                        mux beside the mid-south pin, with no clock gate on their branch
``clk_ch`` others       every other ``clk_ch`` sink within 50 ps of the port registers
memory clock pins       scheduled about 60 ps early
======================  ============================================================================

Skew outside the written schedule must stay within 100 ps on ``clk_core`` and 80 ps on ``clk_ch``.
Scheduled offsets stay within plus or minus 150 ps, and none is placed at a port register. The skew
schedule lists each offset over 20 ps with its path's slack with and without it.

Clock trees as built
~~~~~~~~~~~~~~~~~~~~

The tree builder alone hangs every clock gate at the leaves of the register tree and builds three more
levels behind it, so gated flops, about three quarters of each level's flops, ended 100 to 200 ps after
the free ones (run C1). The top of each tree is therefore built by ``flow/scripts/cts_pre.tcl`` before
the tree builder runs:

- The clock mux is placed beside its pin and uses the SLVT cell.
- A BUFx24 root beside the mux drives the branches: the clock gates, the register files, the partitions
  (top only), the port registers (registers within three gates of a ``ch_`` port) and the other
  registers.
- The clock gates are fed in bands from south to north (eight in the partition, 24 at the top), each
  from one buffer at the centroid of its gates.
- The tree builder then builds exactly the branch nets and the gated nets.

After the tree, ``flow/scripts/cts_post.tcl`` adds BUFx2 delay buffers in front of each clock gate whose
branch leads the later of the gated mean and the free registers' mean by over 20 ps, in front of the free
registers to the gated mean, and in front of the register files to 60 ps ahead of it. It then orders each
scan chain by clock-tree leaf (``flow/scripts/scan_restitch.tcl``): a leaf's flops stay together, leaves
in the order of their mean position along the chain as stitched at placement, so that a shift hop
crosses between leaves about once a leaf (see Scan). At the top, the level's own sinks are delayed to the
partitions' pin arrival plus the partition's mean register latency, which the partition's views record,
and ``clk_cfg`` follows ``clk_core``'s total.

The top's clock pins must see an edge of at most 60 ps at TT. The top has 24 bands, and a band buffer
drove up to 30 gates over the strip's height, while the tree builder left some leaves with their
registers spread over 120 um and moves clock gates towards their registers. So at the top, before the
delay buffers go in, ``cts_post.tcl`` also:

- gives each group of at most 8 gates within 40 um (half-perimeter) a BUFx12f of its own behind its
  band buffer, by where the gates stand after the tree;
- splits each leaf that drives only registers into groups of at most 12 within 30 um, each further
  group on a clone of the leaf buffer fed from the same net, so that every register keeps its depth;
- moves a leaf buffer that stands over 15 um from the group that it keeps to that group, with the
  tree builder's dummy loads.

On T5b's placement this took the clock pins over 60 ps at TT from 446 to 11 (placement parasitics,
run T6).

Global routing (``flow/scripts/grt_pre.tcl``) sets every cell of the clock trees to FIRM before it
routes, so that the legalizations after its repairs move other cells and never a clock cell. In run T7
a 0.43 um move of a gate-trunk buffer made the incremental router draw the trunk's net again 104 ps
slower, and the gated registers behind it captured about 100 ps late: 5,739 hold endpoints against 284
with the cells held (run T7b).

In the partition the ``clk_ch`` port registers carry no scheduled offset. They hang on a branch of
their own behind the root: three BUFx4f delay cells, one BUFx24, four BUFx16f each at the centre of a
quarter of the port registers cut by x, and one level of BUFx12f leaf buffers, each driving a compact
group of up to 24 port registers along the south edge (run C10b: 173.3 to 183.9 ps after the pin at SS,
routed). The clock gates take the
SLVT ICGx4 master, their bands hang on the root itself, and after the tree each compact group of up to
six gates gets a BUFx12f of its own behind its band buffer, which gives the gate a sharp edge (15.7 ps
through the gate at SS against 56.6 ps on the band's long wire). The memory clock pins hang on a branch
buffer placed among them, which the balancing delays to 60 ps ahead of the gated branches. The
balancing inserts one delay cell at a time and takes out a cell that would leave its branch further
from the target than before, since a BUFx2 in front of a large branch buffer can take 80 ps. The
plain registers' branch takes no delay cell: at the registers' centre, at the end of the root's long
wire, a BUFx4f took 78 ps once routed (run C9). Leaves are split into compact groups of at most 20
sinks within 30 um for the clock slew at TT.

On C6's placement, read on global-routing parasitics at SS, this puts the port registers at about 173 ps
with two delay cells and every other ``clk_ch`` register between 187 and 236 ps (run X4,
runs/c7_partition_rebuild.rst). The mean over all ``clk_ch`` registers is then about 214 ps, and the
sign-off command holds registers on port paths within 50 ps of it, so the flow takes a third delay cell
and the port registers come above the plan's 170 ps. Both would hold only with the gated and free
branches about 35 ps shorter.

At the top the ``clk_core`` trunk to the eight partition pins is built by ``cts_pre.tcl`` rather than
the tree builder, whose trunk reached the partition pins between 251 and 371 ps on T7g. The root buffer
beside the mux drops to a spine just above the partitions' north edge, and the spine halves the pins by
x at each level with a BUFx12f at the centre of each half and a repeater on any leg over 110 um, so
that every pin sees the same number of stages and equal legs. The clock gates hang on a trunk of the
same kind along the strip, in compact groups of at most 8 gates within 40 um, each with a BUFx12f at
its centre; the plain registers keep one branch buffer at their centre and the tree builder's tree.
The trees' nets are clock nets, which the global router keeps on the clock layers (M4 to M7); routed on
M6 and M7 alone, the roots of the trees behind the clock gates overflowed global routing (run T9d). In
the tree stage's estimate of runs T9 to T9d, which gave the trunk's nets the signal wires' resistance,
the trunk took about 0.6 ps/um whether its stages were 55 or 110 um apart, and the partition pins came
at 327 to 330 ps (runs/c9_drain_top_tree.rst): over the plan's 250 ps, which was set for about 290 um
where the full-size die has 490 um to P0 and P7, and within the 595 ps limit with the partition's mean
(327 + 210 = 537 ps). The top has not yet been routed with this tree.

Channel ports
~~~~~~~~~~~~~

The channel outputs are due 350 ps after the ``clk_ch`` edge at the partition's pin, clock latency
included. With 170 ps of latency to the port registers, 60 to 78 ps from clock to output and 45 ps of
port buffer and wire, the path takes (275 to 293) x 1.05 + 30 = 319 to 338 ps. That leaves 12 ps in the
worst case, which is why the port registers get their own short tree. The 40 ps hold is met by the
latency alone.

The channel inputs are valid 650 ps after the pin edge and held 100 ps. With the capture registers at 170 ps, setup
has about 440 ps for the input buffer and wire. Hold needs about 100 ps of added delay on each of the 290
inputs (two HB4xp67 an input, under 2% of the partition's cell area).

Scan ports
~~~~~~~~~~

The scan ports carry no functional data in func mode. There ``scan_en`` is held at 0, and every scan
flop then takes its functional input, so nothing on a scan input reaches a register's output and a scan
output only repeats a functional register. Both levels therefore constrain the scan ports in func mode
as test-only paths, with one false-path exception from the scan inputs and one to the scan outputs, and
time them in the shift mode alone. The ports keep an input and output delay against the mean arrival of
their own chain's clock (650 ps in the partition, 500 ps at the top), which the sign-off command reads
as their budget.

The exceptions rest on the scan enable reaching every scan flop's SE pin, and at the top the partitions'
``scan_en`` pins, through buffers and pairs of inverters and nothing else, and on each scan input reaching
exactly one SI pin or partition scan input with no other load. The scan shift check reads both from the
final netlists (``checks/layout/scan_shift.py``): on C7 8,374 of 8,374 SE pins and 2 scan inputs, on
T7g 18,517 SE pins, 8 partition pins and 20 scan inputs, all passing.

The partition's timing views are written without the two exceptions, so that the top's shift mode keeps
the arcs of the partition's scan ports.

The functional constraints hold ``test_mode`` and ``scan_en`` at 0. The repair after global routing
releases both while it repairs slew, load and fanout, so that their buffer trees meet the limits, and
holds them again before timing repair.

Loops
~~~~~

====================================  ==================================================================
Loop                                  Budget
====================================  ==================================================================
drain (``clk_ch``)                    1000 - 30 uncertainty - 343 macro clock to output (218 x 1.5 x
                                      1.05) - 75 setup = about 550 ps for compare, choice and wires,
                                      aim 420 ps at placement
fill pointer and reorder head         1111 - 33 = 1078 ps for a 64:1 select, an increment or AND and a
                                      write-back, about 12 levels, both on ``clk_core``
====================================  ==================================================================

Memory clock pins
~~~~~~~~~~~~~~~~~

The macro inputs need 50 ps of hold in the typical view, 75 ps once scaled at SS. Meeting that with
buffers would take about five on each of the roughly 240 timed inputs of a partition's macros (430 pins
with the write masks, which are tied). Instead the macro clock pins are scheduled about 60 ps early. This
moves 60 ps of setup from the paths into a macro to the paths out of it, which start 60 ps earlier. The
drain loop starts and ends at one macro, so the early clock does not change it.

Hold buffers stay under 8% of the standard-cell area and SLVT cells under 28% of the cells, at each level.

Throughput
----------

The reorder window is held by the oldest request of each batch, because the head releases in order and
every beat spans all partitions. At 5.0 elements a cycle each partition gets 0.625 requests a cycle, so a
batch of B requests takes 1.6 B cycles to fill, B to scatter and 0.9 B to drain. The window of 512 allows
512 / 5.0 = 102 cycles for the oldest request's round trip.

=============================================================  ======================
Step of the oldest request                                     ``clk_core`` cycles
=============================================================  ======================
ingress, lanes, crossbar and station to the partition          12
fill, scatter and drain (3.5 B, B = 10)                        35
hand-off                                                       3
channel ports                                                  3
channel (24 ``clk_ch`` cycles)                                 22
return and reorder                                             16
subtotal                                                       91
bank wait, second bucket of a bank                             10
total                                                          101
=============================================================  ======================

The bank wait is counted because 10 random requests over 32 banks put two requests in one bank in 79% of
batches, nearly always in different rows. The second bucket then waits about 20 ``clk_ch`` cycles for the
flag, so a half takes about 19 ``clk_core`` cycles to drain instead of 9, at least 17 on average. A batch
arrives every 16 cycles, so a drain that took one half at a time would fall behind. The drain therefore
chooses ready buckets from both halves and releases each half after its own last read, so the wait in one
half overlaps the reads of the other.

With the bank wait, a batch of 10 leaves 1 cycle of margin and a batch of 12 (108 cycles) does not fit.
The batch size, and with it the default of ``AGE_LIMIT``, is chosen with the reference model, which
returns read data 24 ``clk_ch`` cycles after acceptance and keeps a bank's flag low for 16 cycles. The
model's drain sees the flag low at the edge after the ``close_row`` acceptance, a cycle before the
interface allows (Huchen-GE interface, Bank-ready flags), so its figures of run M1 give each closed bank
a cycle early. The workload run (``test=workload``) measures the RTL with the testbench's channel model,
whose flag the partition's input register first samples low at the second edge after the acceptance and
high again at the 18th, as the interface gives. It prints ``FIGURE elements_per_cycle``. The measured
figures are entered below, each with the run that produced it.

====================================  ======================  ===========================  ======================
Figure                                Target                  Measured                     Run
====================================  ======================  ===========================  ======================
reference model, elements per cycle   at least 4.5, aim 5.0   4.51 (seeds 1 to 3: 4.520,   R3, commit 57f1407
(``--fresh``), flag as the interface                          4.487, 4.534); 4.61 with
gives                                                         the model's own flag
batch size chosen                     about 10                at most 16                   M1
workload run, elements per cycle      at least 4.5, aim 5.0   4.475 (missed; seed 1,       FL6, commit 50f248b
                                                              60,000 cycles)
workload run, seeds 1 to 40,          at least 4.5            mean 4.465 (missed),         R8, commit 50f248b
60,000 cycles each                                            standard deviation 0.018;
                                                              4.416 to 4.498, none at 4.5
====================================  ======================  ===========================  ======================

The workload run counts 60,000 ``clk_core`` cycles after 1,000 of warm-up, since the figure of one seed
scatters by about 0.05 over 5,000 cycles and by 0.018 over 60,000 (R8), half its distance from 4.5;
compare RTL changes over many seeds. With the flag a
cycle early, as the channel model had it before, the RTL before the lane-order mend of commit b7947b3
gives a mean of 4.614 over seeds 1 to 40 (run R1) against 4.489 (R2), and the mend costs 0.017 over the
same seeds (R7). The
reference model loses about as much: with the options of run M1 (``--bucket-parts 8 --staging-ring
--overlap --trim free --fresh``) its figure falls from 4.61 to 4.51 over seeds 1 to 3 when its flag
stays low a cycle longer (R3).

The rate is held by the window and by each bank's turn-around. In the workload run at seed 1 (R4) the
host waits on ``idx_ready`` in 6,506 of 15,000 cycles, and 63.2 beats are in flight on average against
the window's 64, so a beat takes 8 x 63.24 / 4.530 = 111.7 cycles. Every bucket is a single read that opens and
closes its row, so a bank serves one read every 22 ``clk_ch`` cycles at best: the ``close_row`` request
is accepted at edge e, the flag is sampled high at e + 18, and the next ``open_row`` request is accepted
at e + 22 through the 5-cycle path of the section Drain. The channel port is far from full. Each
partition sends a request in 50 to 53% of its ``clk_ch`` cycles, ready is never low and the element
credits never fall under five. The port is idle with no bucket in the drain in 1 to 3% of the cycles,
and with every waiting bucket's bank closed or busy in 11 to 12%.

A cycle off the bank's turn-around would give back about 0.1, as in the reference model. The armed
bucket of an earlier drain, whose first request reached the port 4 cycles after its flag, gave the model
4.778 against 4.686 with ``--fresh`` (``ROW_SLOTS`` 1, ``tail`` trim, the model's own flag). But the
turn-around is the interface's flag time and the drain's 5-cycle path. That path needs the input
register, because the flag arrives 650 ps into the 1.0 ns cycle, and two choice cycles, because the
search from the registered flags already set the partition's worst setup path at placement. A cycle off
the request path before the bank is absorbed by the bank wait, and the return path already passes an
empty element buffer. No small change to the partition therefore brings the mean to 4.5, and the target
is missed.

The section Drain gives the bound for every rising flag with a bucket waiting, with the measured delays.
In the workload run at seed 1 (R2) each of the 10,092 such flags reaches its first request within 5
cycles, and in the reference model with ``--fresh`` in 4, because the model's choice takes one cycle where
the RTL's takes two.

Measured round trip
~~~~~~~~~~~~~~~~~~~

The window limits the rate. In the workload run of commit e799d49 (seed 1), ``idx_ready`` is low in
1,246 of the 3,000 measured cycles: in 954 of them the window is full, and in the other 292 a lane
queue lacks room. The window holds 62.2 beats on average and a beat holds its row for 106.2 cycles, so
8 x 62.2 / 106.2 = 4.68 elements a cycle. The beat's slowest element spends those cycles as follows,
averaged over 1,751 beats.

=============================================================  ============  ============
Step of the slowest element of a beat                          5dab8e2       e799d49
=============================================================  ============  ============
acceptance to the partition's request inputs                   10.0          9.8
request queue and fill                                         3.4           3.3
batch close, prefix sum and scatter                            8.4           8.2
hand-off                                                       3.7           3.8
bank wait, bucket choice and request issue                     23.7          23.9
channel ports and channel                                      23.4          23.4
element buffer, element FIFO and output register               4.4           4.0
return crossbar to the reorder bank                            6.7           5.8
last write to the head read, older beats included              26.8          24.0
total                                                          110.5         106.2
=============================================================  ============  ============

Two steps exceed the budget above. The bank wait takes 22 of its 24 cycles waiting for a bank that an
earlier bucket holds (10 in the budget), and the drain then issues the request about 2 cycles after the
registered flag shows the bank ready and free. The budget also leaves out the in-order read: a beat that
is complete still waits for the older beats, 24 cycles on average. Both follow mostly from the bank's
16-cycle flag after each ``close_row``. A cycle taken off the request path before the bank is therefore
absorbed by the bank wait, while a cycle taken off the return path after the channel shortens the round
trip. In trials outside the design, one station register fewer on the request path moved the mean over
120 seeds by 0.007, within its standard error, and lane queues of 12 slots removed the lane stalls but
lengthened the crossbar step as much.

Power
-----

The partitions use M1 to M6, their grid included, with the grid's pins on M6. The top uses M1 to M7 and
ends its grid in M7 straps over the whole die, joined to the partitions' M6 pins. M7 may be at most
640 nm wide, so each supply's M7 strap in a 10.8 um pitch is a group of three 0.544 um straps inside
1.952 um.

The chip feeds the block from its own grid above it: M8 straps running east to west, one VDD and one
VSS strap every 20 um over the whole die, which the chip's upper layers and bumps feed in turn. The
block needs this grid from the chip, and the integration notes state it as a requirement.
``power.sources`` therefore places a feed point wherever an M8 strap crosses an M7 strap of its own net,
and nowhere else: VDD straps from y = 5 um, VSS straps 10 um above each, 13 VDD and 12 VSS straps over
the 247.3 um die and 240 M7 straps of each net, 3,120 VDD and 2,880 VSS points.
``flow/power_sources.py`` writes them into the top's sign-off configuration from the routed database.
The first full pass fed the M7 straps only at a 40 um bump pitch, as if the bumps landed on M7, and read
4.43% on VDD and 4.51% on VSS (run S21). With the M8 feed the same layout (run T7g) reads 1.30% on VDD
and 2.24% on VSS, worst beside the reorder banks (run Q2).

The 3% static drop per rail is divided between the levels, because their drops add. A partition may
drop 1.0% and the top 2.0%. The drop is computed with the macros at 4 mW (128x64) and 2.5 mW (64x64),
which is 10.5 mW for each partition's macros and 20 mW for the top's.

Scan
----

There are 20 chains, numbered as in the Huchen-GE interface document. A chain never mixes clock trees and
holds at most 6,500 flops (3,500 in the first plan, from the first size estimate; a 6,500-flop chain
shifts in 65 us at 100 MHz). Each partition has one chain of ``clk_core`` flops and one of ``clk_ch``
flops, and the top has three chains of ``clk_core`` flops and one of ``clk_cfg`` flops. The RTL has the
scan ports with ``scan_out`` tied to 0, and the chains are stitched after placement. A simulation shifts
a pattern through every chain in ``shift`` mode.

Chains are stitched by location, in bands of rows that snake from the edge of the scan pins. At the top,
the flops of one clock net are kept together (``SCAN_GROUP_BY_CLOCK_NET``), so that few hops join two
gated branches, whose skew would need a hold buffer on the hop. In run T3 this cut the hold endpoints
that the tree stage found from 16,020 to 4,904. Once the tree is built, each chain is ordered again by
clock-tree leaf (Clock trees as built), so that a hop rarely crosses between leaves and needs no hold
buffer: on C6's placement the hops between leaves fell from 6,226 to 732 (run X4), and on T8's top from
7,503 to 2,455.

In ``shift`` mode every clock mux selects ``scan_clk``, so the functional crossings between trees that
are asynchronous in ``func`` (``clk_core`` and ``clk_ch`` in the partition, ``clk_core`` and ``clk_cfg``
at the top) are timed as if synchronous, against two insertion delays that are balanced each to its own
pin and not to each other. While shifting, a scan flop loads its scan input and not its data input, and
no chain crosses trees. The shift constraints therefore declare hold false from the registers of one tree
into the data inputs of another tree's scan flops, and only where the scan enable reads a constant 1
under the mode's case analysis (``constraints/shift_crossings.tcl``, which stops the constraints' read if
a tree has no such flop, as it does with ``scan_en`` held at 0). Scan inputs, enables, macro pins and
setup stay timed. In run S2, before this, all 351 shift-mode hold misses of the partition at SS were such
crossings, from the hand-off's part registers into the bucket choice; the same layout reads +11.3 ps of
shift-mode hold at SS in OpenROAD with the new constraints, and sign-off then met it at SS and TT (runs S3
and S4). Synchronizers' first stages (``sync_cell``, no scan) are excepted the same way, since they sample
the other tree asynchronously in function by design. The project's own sessions read the sequential
Liberty without the clock gates' enable conditions (``flow/scripts/icg_liberty.tcl``), as sign-off does:
OpenSTA passes no edge through a gate held enabled, which in shift mode left every gated register
untimed.

Because each partition domain is one chain, each domain must stay at or below 6,500 flops. The
partition's chains hold 4,029 (``clk_core``) and 4,345 (``clk_ch``) flops, and the top's three
``clk_core`` chains about 6,070 each (runs C7 and T7g).

Model checking
--------------

Two Murphi models check the protocols whose order rules the design depends on. ``make model`` runs
them with rumur, outside CI. A model that runs past five minutes is cut down, and what it leaves out is
listed here.

``crossing.m`` models one partition's crossing reset handshake, cycle by cycle on each side, with the
hand-off and release toggles, the element FIFO pointers, the credits, the core side's abort flag and
``status_ready``. Either reset may assert at any point. A reset ends only once it has taken effect, as
its minimum length ensures: a core reset once its side has left RUN, and a channel reset once its side is
STOPPED and each side has seen the other's present phase. The end marker may arrive at any time. The
model checks that no element is lost, doubled or read stale, that no pointer is cleared while the other
side can still move it, that the channel side discards every owed read after a core reset, and that both
sides always return to running and the partition serves again. It also checks that every channel reset
alone has started an abort by the time it ends, and that ``status_ready`` is 0 at its end and does not
rise, once the core side has seen the reset, until the channel side is READY again. A channel reset is
exempt when it joins an abort under way, or when it comes after a core reset before the core side has
seen the channel side clear for it. The model leaves out the data values, the bucket contents and the
pipeline timing inside each side.

``abort.m`` models the abort of one channel with the top's return queue, lane queue and station. A
channel reset may come at any time, in the crossing restart too, and one during an abort joins it. It
checks that the abort marker never passes an element of its channel, that every sequence number is
completed exactly once, as data or as an error, that no request completed as an error is later served,
and that the partition reports ready again. It leaves out the other channels, the reorder banks' contents
and the credit counts above the smallest size at which requests collide.

Both models run with ``make -C model model`` (``THREADS=2``).

============  ============  ==========  ==========  ==================================================
Model         States        Time        Result      Counterexamples
============  ============  ==========  ==========  ==================================================
crossing.m    317,553       2 s         no error    five, all fixed in the protocol before the RTL;
                                                    two with the abort checks, both now exemptions
abort.m       17,564        under 1 s   no error    three, all fixed in the protocol before the RTL
============  ============  ==========  ==========  ==================================================

The abort checks of ``crossing.m`` found two channel resets that start no abort, both after a core reset
before the core side has seen the channel side clear for it. In the first the channel side is still
STOPPED when the reset asserts, so nothing changes that the core side can see. In the second the channel
side has just cleared and steps back to STOPPED before the core side samples CLEARED. Both are left as
part of the core reset, which the check exempts. ``status_ready`` stays 0 through them, because the
crossings have not run since the core reset, so requests for that channel wait at the top until the
channel reset ends, as they would behind a core reset of that length. No run was made from them.

The crossing handshake that the models settled is a Gray-coded phase on each side, RUN, STOPPED, CLEARED
and READY, seen by the other side through one ``sync_cell`` a bit. A side leaves RUN on its own reset or
when it sees the other side STOPPED. The channel side first finishes its open bucket, discards owed read
data and waits until no read is owed. A side clears its crossing registers only once it sees the other
side STOPPED or CLEARED, becomes READY only once it sees the other side's copies of its registers at
zero, and runs again once it sees the other side READY, RUN or STOPPED. A core reset moves RUN to STOPPED
and holds every other phase. A channel reset steps READY back through CLEARED to STOPPED and holds
STOPPED, so the core side sees every channel reset as an arrival at STOPPED, and it starts an abort when
that arrival finds it outside STOPPED. A reset while a side is CLEARED or READY keeps its crossing
registers at zero, which random power-up states need. In the abort protocol, the partition lowers
``status_ready`` in the cycle in which it stops sending elements, and the top leaves the aborted state in
the first cycle in which it sees ``status_ready`` at 1 after it has sent the end marker. Each
counterexample of the first rounds is a case of ``test=reset_core``, ``test=reset_channel`` or
``test=abort_wait`` (Huchen-GE verification plan).

``crossing.m`` still models two bucket-store parts. The handshake of each of the eight parts is the same,
so the model was not enlarged.

RTL freeze
----------

The RTL is frozen at commit e799d49, the last commit that changes it. Run S19, the first full sign-off of
the top with this RTL (routed as run T7b), was read as calling for no RTL change: its misses are timing,
slew and IR drop in the layout, the crossings group's reading of the raw core reset, and the cell count,
which is kept because every part serves the rate (see Throughput). That reading of the crossings group
was wrong. Besides the partitions' reset pins, which the command cannot look behind, runs S19 and S21
read the raw core reset at the stations' 64 elem_bank registers that commit 5a6e4e0 added: each samples
the partition's out_elem_valid, which the partition gates with the raw reset, combined with the
element's bank. So S21 gives the first RTL change after the freeze its reason. Commit 988b797 makes it in
the station: the bank register loads from the element's bank and abort flag alone, and the registered
elem_valid qualifies it after the register, so that the station's elem_bank output is the same cycle
by cycle (by case analysis of the two forms; the workload run gives the same 4.669 elements a cycle in
the same 3,996 cycles). With it the bench passes 25 of 25, coverage is 1,047 of 1,047 lines and 507 of
507 branches, and mutants are caught 28 of 30 and 19 of 20, as before. The top has not been built
through layout with it yet; runs T7b to T7g and their sign-off runs are of commit e799d49. 

The review of the revisions after the first full pass gives two more changes their reason. Commit a769386
stores only the upper triangle of each lane queue's age matrix (28 flops in place of 64), whose lower half
was the upper half inverted and whose diagonal was always 0 (Size by unit). A formal equivalence check
against the previous module, fed as the lane queue feeds it, proved the oldest and second picks equal on
every cycle (not part of the repository). With it the bench passes 25 of 25 with the same 4.669 elements
a cycle, coverage stays at 1,047 of 1,047 lines and 507 of 507 branches, the four-state check passes,
mutants are caught 27 of 30 and 19 of 20, and the top synthesizes to 86,577 cells (88,193 before). The
mutant that now survives (``older_upper[6]`` stuck at 0) stalls a lane queue; the bench's later phase
of all eight lanes to one channel catches it, as the Huchen-GE verification plan lists. The drain change for the bank-flag rule (Drain) is the other.

The scan chains are now allowed up to 6,500 flops (Scan), and the lock's cell figure for the top follows
the corrected planned size. Coverage is part of CI and reaches 100%
of lines and branches on both levels. From the freeze on, the units, the channel side's reset sequence
and the batch size are fixed, and later changes to the architecture go through the same review as the
plan (see the Huchen-GE design review document).
