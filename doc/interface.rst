Huchen-GE interface
===================

This document gives what is seen at the ports and registers of the two levels, ``huchen_ge`` (the top) and
``huchen_channel`` (the channel partition, placed eight times as ``u_channel0`` to ``u_channel7``).
It is written so that you can verify the design from it. Bit ranges are inclusive, bit 0 is the least
significant, and every handshake transfers on a rising clock edge at which valid and ready are both 1.

Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ======  ==========================================================
Port                   Dir    Width   Description
=====================  =====  ======  ==========================================================
``clk_core``           in     1       main clock, 900 MHz (1.111 ns)
``clk_cfg``            in     1       configuration clock, 450 MHz, same PLL, rising edges aligned
                                      with every second ``clk_core`` edge
``clk_chN``            in     1       channel clocks (N = 0 to 7), 1.0 GHz, asynchronous to all others
``rst_core_n``         in     1       core reset, active low, asynchronous assertion
``rst_cfg_n``          in     1       configuration reset, active low, asynchronous assertion
``rst_chN_n``          in     1       channel resets (N = 0 to 7), active low, asynchronous assertion; also the
                                      reset of channel N's controller
``scan_clk``           in     1       shift clock, 100 MHz
``test_mode``          in     1       1 in scan shift; 0 in functional mode
``scan_en``            in     1       1 in scan shift; 0 in functional mode
``scan_in``            in     20      chain inputs: 0 to 2 top ``clk_core`` flops, 3 top ``clk_cfg``
                                      flops, 4+2N partition N ``clk_core`` flops, 5+2N partition N
                                      ``clk_ch`` flops
``scan_out``           out    20      chain outputs, numbered as ``scan_in``
=====================  =====  ======  ==========================================================

Index stream (``clk_core``, north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ====  =====  ==============================================================
Port           Dir   Width  Description
=============  ====  =====  ==============================================================
``idx_valid``  in    1      a beat of eight indices is offered
``idx_ready``  out   1      the engine accepts the beat
``idx_data``   in    256    index i (0 to 7) in bits 32i+31:32i, unsigned
=============  ====  =====  ==============================================================

``idx_ready`` is 0 while ``rst_core_n`` is asserted (from the asserting edge, combinationally gated),
while the core logic is still in reset after it, while ``CTRL.ENABLE`` is 0, and while fewer than eight
entries of the 512-entry sequence window are free. ``idx_ready`` is 0 from at most 2 ``clk_core`` cycles
after the ``clk_cfg`` edge that takes a write of ``ENABLE`` 0, and from at most 4 after ``rst_cfg_n``
asserts. Entries are freed when a beat is read out of the reorder buffer, up to three beats before it
leaves (see Sequence numbers). ``idx_valid`` must stay 1 with stable data until the beat is accepted.

Element stream (``clk_core``, north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ====  =====  ==============================================================
Port            Dir   Width  Description
==============  ====  =====  ==============================================================
``elem_valid``  out   1      a beat of eight elements is offered
``elem_ready``  in    1      the host takes the beat
``elem_data``   out   512    element i in bits 64i+63:64i
``elem_error``  out   8      bit i set: element i could not be read; its data is zero
==============  ====  =====  ==============================================================

Output beat k carries the elements of input beat k, in the same positions: element i of output beat k
is the 64-bit word at byte address ``BASE + 8 x index`` (modulo 2\ :sup:`40`), where index is index i
of input beat k and ``BASE`` is the value in force for that beat. Beats leave in the order in which
they were accepted. Once ``elem_valid`` is 1 it stays 1 with stable data until ``elem_ready`` is 1,
except that ``rst_core_n`` clears it at once.

Configuration (``clk_cfg``, north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An AXI4-Lite slave with a 12-bit address and 32-bit data, without ``prot`` signals:
``cfg_awvalid``, ``cfg_awready``, ``cfg_awaddr[11:0]``, ``cfg_wvalid``, ``cfg_wready``,
``cfg_wdata[31:0]``, ``cfg_wstrb[3:0]``, ``cfg_bvalid``, ``cfg_bready``, ``cfg_bresp[1:0]``,
``cfg_arvalid``, ``cfg_arready``, ``cfg_araddr[11:0]``, ``cfg_rvalid``, ``cfg_rready``,
``cfg_rdata[31:0]``, ``cfg_rresp[1:0]``.

One write and one read can be outstanding at a time. The write address and data may arrive in either
order or together, and the response follows both. Address bits 1:0 are ignored. A response is OKAY (0b00)
or SLVERR (0b10). SLVERR is returned, and nothing is written, for an address that is not in the register
map, for a write to a read-only register and for an ``AGE_LIMIT`` value outside 12 to 16. The range check
applies to bits 4:0 after the byte strobes. A write is taken on the ``clk_cfg`` edge after the later of
its address and data handshakes. A read of an unmapped address returns SLVERR with zero data. Byte
strobes apply to every writable register. All ``cfg_`` outputs are 0 while ``rst_cfg_n`` is asserted.

Channel N (``clk_chN``, south edge, under partition N)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ports ``chN_req_valid`` (out), ``chN_req_ready`` (in), ``chN_req_data[47:0]`` (out),
``chN_bank_ready[31:0]`` (in), ``chN_rd_valid`` (in) and ``chN_rd_data[255:0]`` (in). They connect
straight to partition N's ``ch_`` ports and follow the channel protocol below.

Channel protocol
----------------

Request word
~~~~~~~~~~~~

=========  ==========  ===================================================================
Bits       Field       Description
=========  ==========  ===================================================================
47         parity      even parity: the XOR of bits 47:0 is 0
46         close_row   last request of a bucket; the controller closes the row after it
45         open_row    first request of a bucket; the controller opens the row first
44:41      mask        bit e set: element e (0 to 3) of the granule is wanted
40:32      tag         sequence number of the first element of the read
31:0       address     channel-local granule address {row[21:0], bank[4:0], column[4:0]}
=========  ==========  ===================================================================

A bucket with one read carries both ``open_row`` and ``close_row``. Once ``ch_req_valid`` is 1 it stays
1 with stable data until ``ch_req_ready`` is 1, except in reset.

A bucket's first request may instead be an open-only request: ``open_row`` set, ``close_row`` clear and
an empty mask. It opens the row and reads nothing, so the controller returns no read data for it. Its
address is the granule of the bucket's first element and its tag that element's sequence number. The
bucket's reads follow it without ``open_row``, because the row is open, and its last request carries
``close_row`` as before; a bucket with one read then sends that read with ``close_row`` alone. Every
other request has a mask with at least one bit set.

Bank-ready flags
~~~~~~~~~~~~~~~~

``ch_bank_ready[b]`` is 1 when bank b can take a request with ``open_row``. The controller lowers it on
the first rising edge after the edge at which it accepts a request with ``close_row`` for bank b, and
keeps it low for as long as the bank needs to close the row (the testbench's channel model: 16 cycles). A
flag falls only after a ``close_row`` for its bank, or in the controller's reset. Requests of one bucket
after its ``open_row`` request do not look at the flag, because the row is open. The partition sends a
request with ``open_row`` for bank b only when the flag, sampled by its input register, is 1, and only
when no earlier ``close_row`` request for bank b is still outstanding in the sense of the busy bit: a
bank's busy bit is set when one of its buckets is chosen, and cleared once that bucket's ``close_row``
request has been accepted and the registered flag has then been seen low.

A flag that rises while a bucket of that bank waits in the partition (from the hand-off of its batch to
the channel side, at the latest once a request of a later batch has left on the channel port) reaches
that bucket's first request (``ch_req_valid`` with ``open_row``) within 5 ``clk_ch`` cycles, counting
only cycles in which ``ch_req_ready`` is 1. The cycles are the input register, two cycles of bucket
choice, the second of which reads the bucket, the request register, and the cycle in which the request is
at the port. A bucket that the partition is reading gives way to it. When several such flags rise in one
cycle, or rise while earlier first requests still wait for the port, their first requests leave one a
cycle, and a flag whose first request follows those of k others takes at most 5 + k cycles. A first
request of a bucket whose first read merges L entries delays the first requests behind it by up to L - 1
more cycles; this happens only for a bucket whose flag did not rise while it waited. The first request of
a bucket whose flag rose while it waited is an open-only request when the partition lacks the element
credits or the pending-read entry for its first read, or when that read merges several entries, so that
neither holds it back. The bound does not hold while the partition holds three preempted buckets, or
while its core side is stopped after ``rst_core_n``, when it takes no new bucket (Huchen-GE
specification, Drain). Held buckets, element credits and the number of entries L of a first read are
internal state that the ports do not show, so these exceptions are judged inside the partition only.

Read data
~~~~~~~~~

``ch_rd_valid`` with ``ch_rd_data`` returns the 256-bit granule of each accepted request that has a
mask (none for an open-only request), in request order, with no back-pressure. Element e is in bits 64e+63:64e. The latency must be at least 5 cycles,
that is, ``ch_rd_valid`` for a request is 1 at the fifth rising edge after the edge that accepts it at
the earliest, because the partition completes the pending entry of a merged first request up to four
cycles after the request. It has no upper bound (the testbench's channel model uses 24 cycles after
acceptance). ``rst_chN_n`` resets the controller too, so no read data returns after it for a request
accepted before it. After a core reset alone the controller keeps running, and the partition receives,
and discards, every read that it still owes (see Resets).

Inputs are valid 650 ps after the ``clk_ch`` edge at the partition's pin and held for 100 ps. Outputs
must be valid 350 ps after that edge and held for 40 ps.

Registers
---------

=======  ==============  ======  ==========  =============================================================
Offset   Name            Access  Reset       Description
=======  ==============  ======  ==========  =============================================================
0x000    ``CTRL``        RW      0x0         bit 0 ``ENABLE``: the engine accepts index beats; bit 1
                                             ``APPLY``: write 1 to copy every shadow register into the
                                             active settings at the next beat boundary (reads 0)
0x004    ``STATUS``      RO      \-          bits 7:0 partition N served (ready and not aborted); bit 8
                                             ``BUSY`` (some accepted beat has not left yet); bit 9
                                             ``APPLY_PENDING``: an ``APPLY`` has been written and not
                                             yet copied (at most 4 ``clk_core`` cycles outside a core
                                             reset, before the response)
0x008    ``AGE_LIMIT``   RW      14          bits 4:0, the batch age limit in ``clk_core`` cycles,
                                             12 to 16
0x010    ``BASE_LO``     RW      0x0         shadow of ``BASE[31:0]``; bits 2:0 read 0 and are ignored
0x014    ``BASE_HI``     RW      0x0         bits 7:0, shadow of ``BASE[39:32]``
0x020    ``HASH_BANK0``  RW      0x108421    bits 21:0, row mask of bank bit 0
0x024    ``HASH_BANK1``  RW      0x210842    bits 21:0, row mask of bank bit 1
0x028    ``HASH_BANK2``  RW      0x021084    bits 21:0, row mask of bank bit 2
0x02C    ``HASH_BANK3``  RW      0x042108    bits 21:0, row mask of bank bit 3
0x030    ``HASH_BANK4``  RW      0x084210    bits 21:0, row mask of bank bit 4
0x034    ``HASH_CH0``    RW      0x249249    bits 21:0, row mask of channel bit 0
0x038    ``HASH_CH1``    RW      0x092492    bits 21:0, row mask of channel bit 1
0x03C    ``HASH_CH2``    RW      0x124924    bits 21:0, row mask of channel bit 2
=======  ==============  ======  ==========  =============================================================

Unlisted bits read 0. ``BASE`` and the hash masks are shadow registers: a write changes only the shadow,
and a read returns the shadow. Writing ``CTRL`` with bit 1 set copies all of them, together, into the
active settings, which are held in the ``clk_core`` domain. The write response of that write is sent only
after the copy has taken effect. If the write comes while ``rst_core_n`` is asserted, the copy and the
response wait until the core side has left reset. ``rst_cfg_n`` reaches the core side through a two-flop
synchronizer, and an ``APPLY`` that is not copied by then is dropped without a copy or a response. Every
beat accepted after the response uses the new settings, every beat accepted before the write was received
uses the old ones, and each beat uses one set for all its eight indices. ``AGE_LIMIT`` takes effect at
once. The active settings are reset by ``rst_core_n`` to the reset values above. ``rst_cfg_n`` resets the
shadows, ``CTRL`` and ``AGE_LIMIT``, and ``rst_core_n`` leaves ``AGE_LIMIT`` as written.

Address generation
------------------

For index i of a beat: ``addr = (BASE + 8 x index) mod 2^40``, element ``e = addr[4:3]`` and granule
``g = addr[39:5]`` (35 bits). The granule splits into column ``g[4:0]``, raw bank ``g[9:5]``, raw channel
``g[12:10]`` and row ``g[34:13]`` (22 bits). Then

- bank bit k = raw bank bit k XOR parity(row AND ``HASH_BANKk``), for k = 0 to 4;
- channel bit k = raw channel bit k XOR parity(row AND ``HASH_CHk``), for k = 0 to 2.

The mapping is one to one for any mask values. The request goes to partition ``channel`` with the
channel-local granule address {row, bank, column}.

Sequence numbers
----------------

Each accepted beat takes eight consecutive sequence numbers of the 512-entry window, index i getting
``s + i`` where ``s`` is a multiple of 8; numbering restarts at 0 after a core reset. Element i of every
beat therefore lands in reorder bank i. The eight sequence numbers of a beat are freed together, in
the cycle in which its row is read from the reorder banks. The beat then waits in the output and skid
registers, so at most three beats that still have to leave on the element stream hold no window entry,
and a new beat can reuse their reorder rows at once.

Partition ports
---------------

=======================  ====  =====  =========  ==================================================
Port                     Dir   Width  Clock      Description
=======================  ====  =====  =========  ==================================================
``clk_core``             in    1      \-         core clock, mid-north pin
``clk_ch``               in    1      \-         channel clock, mid-south pin
``rst_core_n``           in    1      \-         core reset, active low, asynchronous assertion
``rst_ch_n``             in    1      \-         channel reset, active low, asynchronous assertion
``scan_clk``             in    1      \-         shift clock
``test_mode``            in    1      \-         as at the top
``scan_en``              in    1      \-         as at the top
``scan_in``              in    2      scan_clk   0: ``clk_core`` chain, 1: ``clk_ch`` chain
``scan_out``             out   2      scan_clk   as ``scan_in``
``in_req_valid``         in    1      clk_core   a request word or an end marker arrives
``in_req_end``           in    1      clk_core   with ``in_req_valid``: this is the end marker
``in_req_data``          in    43     clk_core   request word, see below
``in_req_credit``        out   1      clk_core   one request-queue entry has been freed
``out_elem_valid``       out   1      clk_core   an element or the abort marker is sent
``out_elem_abort``       out   1      clk_core   with ``out_elem_valid``: this is the abort marker
``out_elem_data``        out   73     clk_core   {seq[8:0], data[63:0]}
``out_elem_credit``      in    1      clk_core   one entry of the top's return queue has been freed
``ctrl_age_limit``       in    5      clk_core   batch age limit, 12 to 16, quasi-static
``status_ready``         out   1      clk_core   the partition serves requests
``ch_req_valid``         out   1      clk_ch     channel request
``ch_req_ready``         in    1      clk_ch     channel request accepted
``ch_req_data``          out   48     clk_ch     request word, see Channel protocol
``ch_bank_ready``        in    32     clk_ch     bank-ready flags
``ch_rd_valid``          in    1      clk_ch     read data valid
``ch_rd_data``           in    256    clk_ch     read data
=======================  ====  =====  =========  ==================================================

The request word ``in_req_data`` is {seq[8:0], element[1:0], row[21:0], bank[4:0], column[4:0]}:
bits 42:34 seq, 33:32 element, 31:10 row, 9:5 bank, 4:0 column. Bits 31:0 are the granule address of
the channel request word.

Credits
~~~~~~~

Both north streams are credit-controlled, and nothing is sent without a credit. The partition's request
queue holds 16 entries and the top's return queue for each partition holds 8. A receiver returns one
credit (a one-cycle pulse) for each entry it frees. After its core reset ends, each receiver waits 8
``clk_core`` cycles and then returns one credit a cycle for each entry, so both sides start from zero
and the count is the same whichever side leaves reset first. End and abort markers use a credit like any
other transfer.

Ordering and conflicts
----------------------

=========================================  =========================================================
Case                                       Outcome
=========================================  =========================================================
Two indices of the window to one element   each gets the element; within a bucket, consecutive
                                           entries of one granule merge into one read
Merging                                    consecutive entries of one bucket in one granule make one
                                           read of at most five elements; a bucket holding G, H, G
                                           makes three reads
Order of reads on a channel                free within a batch, except that a bucket's reads keep their
                                           order (the first read of a bank whose flag has risen can come
                                           between them); buckets of one bank keep one open row at a time
Order of elements                          always the order of the indices
Full window                                ``idx_ready`` is 0 until a beat is read from the reorder
                                           buffer; a batch that is still open is closed by its age
                                           limit, so the window always drains
``BASE`` or hash written in mid-stream     no effect until ``APPLY``; see Registers
Element and abort marker                   the abort marker never passes an element of its channel
Requests after an abort                    every request steered to an aborted channel is completed
                                           as an error element, in order, until the partition reports
                                           ready after the end marker
=========================================  =========================================================

Resets
------

Each reset asserts asynchronously and is released through a two-flop ``reset_sync`` in each domain that
it reaches. No port accepts or offers a transfer while the logic behind it is in reset, including the
edge at which the reset asserts, because valid and ready outputs are gated by the asynchronous reset.

=====================  ============================  =======================================================
Reset                  Minimum length                Effect
=====================  ============================  =======================================================
``rst_core_n`` alone   16 ``clk_core`` cycles        clears every ``clk_core`` register of the top and of the
                                                     partitions; sequence numbers restart at 0, no beat
                                                     accepted before it is delivered. Each partition's
                                                     channel side stops taking hand-offs. It finishes the
                                                     bucket that it is reading, the buckets that it holds
                                                     (up to three) and any bucket taken before the stop
                                                     reaches it (within 6 ``clk_ch`` cycles of the
                                                     assertion), each through its ``close_row`` request. It
                                                     receives and discards every read still owed, and only
                                                     then lets the crossings restart. The active settings
                                                     return to their reset values.
``rst_cfg_n`` alone    4 ``clk_cfg`` cycles          returns the shadow registers, ``CTRL`` and ``AGE_LIMIT``
                                                     to their reset values and ends any AXI4-Lite transfer;
                                                     beats already accepted complete with the active
                                                     settings, and no new beat is accepted until
                                                     ``CTRL.ENABLE`` is written 1
``rst_chN_n`` alone    16 ``clk_chN`` cycles         resets channel N's controller and partition N's channel
                                                     side; partition N aborts (below)
all together           the longest of the above      as a core reset; the channel sides start empty.
                                                     Released in any order, they abort no partition.
=====================  ============================  =======================================================

Abort of channel N
~~~~~~~~~~~~~~~~~~

A channel reset stops the crossings of partition N. Its core side lowers ``status_ready``, stops sending
elements, discards its batches, and sinks, with a credit, every request that arrives. When it holds all 8
return credits, so that its return queue at the top is empty, it sends the abort marker. On the marker
the top drops channel N's requests from its lane queues and station, completes every outstanding sequence
number that it steered to channel N as an error element (zero data, ``elem_error`` set), and completes new
requests for channel N the same way. It then sends one end marker to partition N behind the last request
that it had sent there. The partition discards every request up to the end marker. Once the end marker is
in and its channel side is running again, it raises ``status_ready``. The top sends it requests again
once it sees ``status_ready`` at 1 and has finished marking the outstanding sequence numbers of channel N,
which takes up to 64 ``clk_core`` cycles after the marker. ``STATUS`` bit N shows this combined state. ``status_ready`` passes the strip through no
fewer pipeline stages than the elements, so the top never sees a stale 1 behind the marker.

A channel reset that asserts before partition N has taken the end marker joins the abort under way, with
no second marker. One that asserts after the end marker has been sent, before ``status_ready`` has risen,
may join it or start a new abort with its own marker. A channel reset that asserts after a core reset,
before ``status_ready`` has risen again, may be taken as part of the core reset, with no abort, and
channel N's requests then wait at the top until it ends.

Crossing resets
~~~~~~~~~~~~~~~

Every crossing between ``clk_core`` and ``clk_ch`` (hand-off, release, element FIFO and its pointers,
abort) is stopped and restarted by a handshake. A domain that keeps running sees the other domain's reset
through a two-flop synchronizer of both edges, never through an asynchronous clear. On either reset each
side first stops its transfers; each clears its crossing pointers only after it has seen that the other
side has stopped; and each restarts only after it has seen that the other side has cleared. The handshake
is model-checked (see the specification, section Model checking).
