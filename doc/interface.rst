Interface of Pontefract-RSQ
===========================

This is what the block shows at its ports and registers. It is written so that a
testbench can be built from it alone. Sizes and the reasons behind them are in the
specification.

The block is one instance of ``rsq_top``. Two clocks drive it: ``core_clk`` at
1.05 GHz (952 ps) and ``ctl_clk`` at 525 MHz (1904 ps). Both come from one source,
and every rising edge of ``ctl_clk`` falls on a rising edge of ``core_clk``. Every
stream port belongs to ``core_clk``. The AXI4-Lite port belongs to ``ctl_clk``.

Ports
-----

Streams
~~~~~~~

Each of the six streams has the same signals. ``P`` stands for the prefix.

=================  =========  ====================================================
signal             width      meaning
=================  =========  ====================================================
``P_valid``        1          the sender offers a beat
``P_ready``        1          the receiver takes it; a beat moves when both are high
``P_data``         256        payload, byte 0 in bits [7:0]
``P_sop``          1          first beat of a packet
``P_eop``          1          last beat of a packet (a one-beat packet has both)
``P_empty``        5          unused bytes in the last beat, 0 on other beats
``P_tag``          128 or 64  packet tag, valid on the first beat only
=================  =========  ====================================================

=========  ====  =========  ==========  ====================================
prefix     edge  direction  tag width   neighbour
=========  ====  =========  ==========  ====================================
``cls``    west  in         128         classifier
``ae_tx``  west  out        64          action engine (flow-table hits)
``sw_tx``  west  out        64          software path (flow-table misses)
``ae_rx``  east  in         64          action engine return
``sw_rx``  east  in         64          software path return
``tm``     east  out        64          traffic manager
=========  ====  =========  ==========  ====================================

Control, clocks and test
~~~~~~~~~~~~~~~~~~~~~~~~

=========================  ======  ==========================================
port                       dir     meaning
=========================  ======  ==========================================
``core_clk``               in      datapath clock, 952 ps
``ctl_clk``                in      control clock, 1904 ps, edge-aligned
``core_rst_n``             in      core reset, active low, asynchronous assert
``ctl_rst_n``              in      control reset, active low, asynchronous assert
``axi_awvalid/awready``    in/out  write address handshake
``axi_awaddr[11:0]``       in      write byte address
``axi_wvalid/wready``      in/out  write data handshake
``axi_wdata[31:0]``        in      write data
``axi_wstrb[3:0]``         in      byte strobes
``axi_bvalid/bready``      out/in  write response handshake
``axi_bresp[1:0]``         out     write response
``axi_arvalid/arready``    in/out  read address handshake
``axi_araddr[11:0]``       in      read byte address
``axi_rvalid/rready``      out/in  read data handshake
``axi_rdata[31:0]``        out     read data
``axi_rresp[1:0]``         out     read response
``mbist_mode``             in      memory test mode, asynchronous
``scan_mode``              in      scan test mode, 0 in functional use
``scan_en``                in      scan shift enable, 0 in functional use
``scan_in[15:0]``          in      scan chain inputs
``scan_out[15:0]``         out     scan chain outputs
=========================  ======  ==========================================

``scan_in`` and ``scan_out`` are joined to the chains by the layout flow. In the
RTL ``scan_out`` is held at zero and ``scan_in`` is not read.

Stream rules
------------

* A beat moves in a cycle where ``P_valid`` and ``P_ready`` are both high.
* The block never makes an output's ``P_valid`` depend on its ``P_ready`` in the same
  cycle, and holds an offered beat unchanged until it moves. It asks the same of its
  neighbours, but does not depend on it.
* A packet is 1 to 288 beats (1 to 9,216 bytes). ``P_sop`` marks its first beat and
  ``P_eop`` its last. ``P_empty`` is 0 to 31 on the last beat and 0 elsewhere.
* ``P_tag`` is read on the first beat only. On other beats the block's outputs carry
  no defined tag.
* A sender that is reset in the middle of a packet starts again with a first beat.
  A receiver discards the unfinished packet: it must treat a first beat that arrives
  while a packet is unfinished as the end of that packet. The block's neighbours do
  this on ``ae_tx``, ``sw_tx`` and ``tm`` after a core reset of the block.
* At its own inputs the block follows the same rule without discarding, because the
  earlier beats have already gone on. After a core reset it drops beats until the
  next first beat. A first beat that arrives while a packet on that input is
  unfinished makes the block insert one closing beat (``P_eop`` = 1, ``P_empty`` =
  31, data zero) ahead of it, and ``CUT_COUNT`` counts the event. The inserted beat
  travels on like any other.
* No stream input is ready while the core is in reset, while its state memories are
  being cleared (``STATUS.init_done`` = 0), or while ``mbist_mode`` is high.

Tags
----

Classifier tag (``cls_tag``, 128 bits):

=============  ==============================================================
bits           field
=============  ==============================================================
[31:0]         source IPv4 address
[63:32]        destination IPv4 address
[79:64]        source port
[95:80]        destination port
[103:96]       IP protocol
[104]          flow-table hit: 1 sends the packet to the action engine, 0 to
               the software path
[127:105]      metadata, carried on
=============  ==============================================================

The 5-tuple is bits [103:0].

Block tag (``ae_tx_tag``, ``sw_tx_tag``, ``ae_rx_tag``, ``sw_rx_tag``, ``tm_tag``,
64 bits):

=============  ==============================================================
bits           field
=============  ==============================================================
[11:0]         key
[21:12]        sequence number
[23:22]        reset epoch
[24]           late: set by the egress on ``tm`` only, 0 on ``ae_tx``/``sw_tx``
[25]           held: set by the egress on ``tm`` for a packet that waited in
               the hold buffer, 0 on ``ae_tx``/``sw_tx``
[31:26]        zero on ``ae_tx``/``sw_tx``, carried through by the egress
[39:32]        IP protocol (``cls_tag[103:96]``)
[63:40]        ``cls_tag[127:104]``: the hit flag and the metadata
=============  ==============================================================

The return streams must give back bits [23:0] unchanged. The egress reads bits
[23:0], replaces bits [25:24] on ``tm`` and carries bits [63:26] and [23:0] through
as received. The payload, ``P_sop``, ``P_eop`` and ``P_empty`` are carried through
unchanged from ``cls`` to ``ae_tx``/``sw_tx`` and from ``ae_rx``/``sw_rx`` to ``tm``.

Ingress tagging
---------------

For every packet on ``cls`` the block computes the key and stamps a sequence number.

* The key is bits [11:0] of CRC-16/CCITT-FALSE over the 5-tuple: polynomial 0x1021,
  initial value 0xFFFF, no reflection, no final XOR, taking the 104 bits from
  bit 103 down to bit 0. For example, the all-zero 5-tuple gives CRC 0x280C and
  key 0x80C. Source 10.0.0.1, destination 10.0.0.2, ports 1234 and 80, protocol 6
  give CRC 0xC33D and key 0x33D.
* Each key has a 10-bit next-sequence count, zero after a core reset. The packet gets
  the count, and the count steps by one, wrapping from 1023 to 0.
* The epoch field is the block's current reset epoch.
* The packet leaves on ``ae_tx`` when ``cls_tag[104]`` is 1 and on ``sw_tx`` when it
  is 0, whole and in arrival order. Packets on the two outputs keep the order in
  which they arrived. Each of ``ae_tx`` and ``sw_tx`` takes two beats before its
  sink is ready. Both outputs are fed by one pipeline, so a packet with beats beyond
  those two waits for its stalled output and holds up the packets behind it on
  ``cls``.
* The ingress takes a first beat at least every other cycle, and every cycle while
  consecutive packets' keys fall in different halves of the key space (key bit 11).
  Continuation beats move every cycle.

Egress sequencing
-----------------

Each first beat from ``ae_rx`` or ``sw_rx`` is checked against its key's
next-expected number. Next-expected is a 10-bit count per key, zero after a core
reset. Let ``d = (seq - expected) mod 1024``.

==========================  ============================================================
case                        outcome
==========================  ============================================================
epoch differs from current  sent on with late = 1; ``LATE_COUNT`` + 1; expected unchanged
``d`` = 0 (in order)        sent on; expected + 1; held packets that are now in order
                            are released behind it
512 <= ``d`` <= 1023        late: sent on with late = 1; ``LATE_COUNT`` + 1; expected
                            unchanged
1 <= ``d`` <= 383           early: held, if it can be (below)
384 <= ``d`` <= 511         early but too far ahead: a give-up (below)
==========================  ============================================================

Hold queues
~~~~~~~~~~~

A key with held packets owns one of ``HOLD_QUEUES`` hold queues. A queue keeps two
chains, one for each return stream, each in arrival order. Because each return path
keeps the order of a key's packets, each chain is in sequence order. A held packet
is placed at the end of its stream's chain.

An early packet is held only if all of these hold:

* its key has a queue, or a queue is free;
* its sequence number lies beyond the last one in its stream's chain
  (measured from expected);
* its queue holds fewer than ``QUEUE_LIMIT`` cells;
* the free cells of the hold buffer, less 14, are at least its own reserve of 289
  (one packet of 9,216 bytes with its header cell) plus the reserve of each return
  stream that is writing.

A held packet takes one cell for each beat and one header cell. Otherwise the event
is a give-up.

A held packet is being written from the decision to hold it until its last beat is
in the buffer. A return stream with one held packet being written reserves 289
cells, and one with more reserves 292. A stream with none reserves nothing. The 14
cells are those that a writer may not reach: one cell in each of the eight banks,
the two header cells taken ahead, and the last two beats of each stream, which the
count shows two cycles late. For example, while ``sw_rx`` writes one held packet
and ``ae_rx`` none, an early packet on either stream is held with 592 free cells
and given up with 591.

Release
~~~~~~~

A queue releases its packets one at a time, in sequence order. A packet whose
sequence number equals expected is released, and expected steps past it. The queue
then looks at both chain heads again. Release stops when neither head is expected.
The decision that finds this restarts the queue's timer, and it can come before the
released packets have left ``tm``. An in-order packet that releases nothing leaves
the timer as it is. A queue with no packets left becomes free. Each released
packet leaves on ``tm`` with held = 1 and late = 0.

A packet is released only once its last beat has been written. A release that
reaches a packet still arriving waits for it.

Give-up
~~~~~~~

A give-up sends the key's held packets, from both chains, in sequence order, and
then the packet that could not be held, with late = 0. Expected moves to one past
the furthest of them. ``OVERFLOW_COUNT`` counts the event once. Held packets leave
with held = 1. If the arriving packet is not the furthest, it leaves after packets
with higher numbers. This can only happen in a give-up.

Timeout
~~~~~~~

A timebase steps every ``TICK_DIV`` + 1 cycles. A queue whose timer has run
``TIMEOUT_TICKS`` steps since it was started or last restarted times out: expected
jumps to the nearest chain head and the queue releases as above. ``TIMEOUT_COUNT``
counts the event. A queue is checked once every ``HOLD_QUEUES`` cycles, so its
timeout is decided at most ``HOLD_QUEUES`` cycles after the step that completes
``TIMEOUT_TICKS``, for every value of ``TICK_DIV`` and ``TIMEOUT_TICKS``. The packets
that were skipped arrive later as late packets. A new ``TICK_DIV`` or
``TIMEOUT_TICKS`` applies within one core cycle of the write, also to queues
that are already waiting.

Order at ``tm``
~~~~~~~~~~~~~~~

Packets leave on ``tm`` whole, one beat per cycle at most, in the order in which
their first beats were decided. A released packet counts as decided when the release
reaches it. The in-order packet or timeout that starts a release also releases its
first packet in the same decision, unless the release has to wait for room in the
pipeline's buffers or for that packet to be written. The release is then decided
later, and packets decided in between can leave before it, late packets of the same
key among them. Decisions take first beats from ``ae_rx`` and ``sw_rx`` in turn when
both are waiting. The order between the two streams is otherwise free.
Where a packet and the release of a queue come from one decision, the packet leaves
first.

For each key, packets with late = 0 leave in increasing sequence order, except after
a give-up as stated above. Every packet that enters on ``ae_rx`` or ``sw_rx`` leaves
on ``tm`` exactly once, unless a core reset drops it.

Events on one key
~~~~~~~~~~~~~~~~~

Two events on one key are decided one after the other, each seeing the result of
the one before, even in consecutive cycles. A timeout and an arrival that meet on one
queue are decided in that order or the other, and the timeout is dropped if the
queue has moved on since it was seen, so a packet is never released twice.

Rates
-----

Every stream moves one beat per cycle (268.8 Gb/s) when its sink is ready. The
egress decides one first beat per cycle across ``ae_rx`` and ``sw_rx`` together,
except that many different keys of one next-expected bank (key bits [1:0]) in a row
give one decision every two cycles, and that each release takes decision cycles in
which no first beat is taken: one for each packet it releases after the first, and
two that end it (the continuation that finds no further packet and the cycle kept
for one). With one-beat packets on both, ``tm`` therefore carries one packet per
cycle less two cycles for each release of one packet, or one every two cycles for
such keys. The ingress takes a first beat at least every other cycle, as stated
above, which is line rate for packets of two beats (64 bytes) or more. A chain of
held packets is released at one beat per cycle.

The held packets of ``ae_rx`` and ``sw_rx`` are written into the hold buffer side by
side, so a held packet never slows the other stream, and held packets of any length
keep line rate on their stream while the buffer has cells and no release reads the
bank that a writer needs. A held packet needs a decision like any other, so
one-beat held packets on both streams together move at the decision rate above.

Latency
-------

Without contention:

* Fast path: the first beat of an in-order packet appears on ``tm`` at most 6 cycles
  after it was accepted on ``ae_rx`` or ``sw_rx``. Accepted in cycle 0 means it moved
  in cycle 0, and appearing in cycle n means ``tm_valid`` and ``tm_sop`` are high in
  cycle n. Without contention means that ``tm_ready`` is high and that no packet
  decided before it is still waiting to leave on ``tm``. Held packets do not count,
  on either return stream, but one that is ahead of it on its own stream adds the
  cycles of its write beyond the first (one for each further beat).
* Held packet: the first beat of a released packet appears on ``tm`` at most 5
  cycles after the decision that releases it, when nothing is ahead of it in the
  merge and ``tm_ready`` is high. The decision cycle is the cycle in which the
  triggering first beat was accepted plus 2 for an in-order trigger, and the cycle in
  which the timeout was decided for a timeout.

The reset epoch has two bits, so a packet that has been away through four core
resets matches the current epoch again and is judged by its sequence number.

Registers
---------

Byte addresses, 32-bit registers. Address bits [1:0] are ignored. Bits outside a
register's fields read 0 and ignore writes. Reads of unmapped addresses return 0 with
``DECERR`` (3); writes to them are ignored with ``DECERR``. Writes to read-only
registers are ignored with ``OKAY``. ``axi_wstrb`` is applied by byte.

=======  ==================  ====  ==========  ==========================================
offset   name                type  reset       contents
=======  ==================  ====  ==========  ==========================================
0x000    ``ID``              RO    0x52535110  [31:8] block identity (0x525351),
                                               [7:4] base revision, [3:0] metal
                                               revision
0x004    ``STATUS``          RO    0           [0] init_done, [1] mbist_mode,
                                               [2] BIST running
0x010    ``TICK_DIV``        RW    255         [15:0] cycles per timebase step, less one
0x014    ``TIMEOUT_TICKS``   RW    40          [11:0] steps to a timeout, 1 to 4095
0x018    ``QUEUE_LIMIT``     RW    1024        [10:0] cells one queue may hold, 2 to 2047
0x040    ``IN_PACKETS``      RO    0           packets taken on ``cls``
0x044    ``AE_PACKETS``      RO    0           packets sent on ``ae_tx``
0x048    ``SW_PACKETS``      RO    0           packets sent on ``sw_tx``
0x04C    ``TM_PACKETS``      RO    0           packets sent on ``tm``
0x050    ``LATE_COUNT``      RO    0           packets sent on ``tm`` with late = 1
0x054    ``TIMEOUT_COUNT``   RO    0           timeouts
0x058    ``OVERFLOW_COUNT``  RO    0           give-ups
0x05C    ``HELD_PACKETS``    RO    0           packets placed in the hold buffer
0x060    ``CUT_COUNT``       RO    0           closing beats inserted at the inputs
0x064    ``ACTIVE_QUEUES``   RO    0           queues in use now
0x068    ``FREE_CELLS``      RO    2048        free hold-buffer cells now
0x080    ``BIST_CTRL``       RW    0           [0] start: write 1 to start a test;
                                               reads back the last bit written
0x084    ``BIST_STATUS``     RO    0           [9:0] done per controller,
                                               [25:16] fail per controller, [31] busy
0x088    ``BIST_CYCLES``     RO    0           core cycles the last test took
=======  ==================  ====  ==========  ==========================================

Counters are 32 bits, count in the core domain, wrap, and are cleared only by a core
reset. A counter shows an event within two core cycles of the port transfer or
decision that caused it. For a packet, that transfer is its first beat, which is
where every packet counter counts. The configuration registers are in the control
domain and return to their reset values on a control reset. A value written outside
its stated range is taken as written; the block's behaviour is then not specified.

The base revision counts the sets of base layers (transistor to contact) that the
block has been built with, and the metal revision counts metal-only changes on
one base. Release 1.1 reads 0x52535110: base revision 1, metal revision 0. Each
bit of the metal revision is driven from one of two tie cells, one high and one
low, that stand side by side in the layout, so a metal-only change can give it
any value from 0 to 15. Release 1.0 read 0x52535101, before the fields were
defined.

BIST controllers, by bit: 0 ingress state, 1 next-expected state, 2 to 9 hold-buffer
banks 0 to 7.

AXI behaviour
~~~~~~~~~~~~~

The write address and data may come in either order, and the block waits for both.
It takes one write at a time. A second read address is taken while the first read's
data waits for ``axi_rready``, and the two reads are answered in order, as AXI4-Lite
allows. When a write and a read are both waiting in one cycle, the write is done
first, so a read of the same register returns the written value. Responses are
always ``OKAY`` (0) or ``DECERR`` (3).

Resets
------

``core_rst_n`` and ``ctl_rst_n`` are asserted asynchronously and released through
two-stage synchronizers. The core logic and the stream readies leave reset on the
second rising edge of ``core_clk`` after ``core_rst_n`` rises. The AXI port and the
configuration registers take the control reset through two more flops, so they
enter reset together on the third or fourth rising edge of ``ctl_clk`` after
``ctl_rst_n`` falls, and leave it together on the fourth rising edge after it rises.
A reset pin must stay low for at least two cycles of its clock.

A core reset alone:

* drops every packet in the block; an output in the middle of a packet stops there,
  and its next beat will be a first beat;
* clears the counters, the hold queues and the hold buffer;
* steps the reset epoch by one (mod 4);
* leaves the configuration registers and the AXI port working.

After the core leaves reset, the block clears every word of its state memories and
rebuilds the hold-buffer free lists. That takes about 260 cycles, and
``STATUS.init_done`` then rises. Only then do the stream inputs become ready.
A core reset sets ``FREE_CELLS`` to 2048 and ``ACTIVE_QUEUES`` to 0 within two core
cycles of the first ``core_clk`` edge after ``core_rst_n`` falls, and both keep
these values until ``init_done`` rises.

A control reset alone returns the configuration registers to their reset values,
all on the same edge, while traffic goes on with those values. From the fall of
``ctl_rst_n`` until the AXI port leaves reset, the AXI readies, ``axi_rvalid`` and
``axi_bvalid`` are low, and a transfer in progress is lost. The reset epoch and the
counters are kept.

Any overlap of the two resets, however short, leaves the reset epoch at 0.

Modes
-----

=========  ============================================================================
mode       pins
=========  ============================================================================
func       ``scan_mode`` = 0, ``scan_en`` = 0, ``mbist_mode`` = 0
mbist      ``scan_mode`` = 0, ``scan_en`` = 0, ``mbist_mode`` = 1
shift      ``scan_mode`` = 1, both clocks at 200 MHz
=========  ============================================================================

Memory test
~~~~~~~~~~~

With ``mbist_mode`` high, no stream input is ready and the outputs are idle. The
block synchronizes the pin, so it may change at any time. No stream input takes a
beat after the fourth rising edge of ``core_clk`` after ``mbist_mode`` rises, and
``tm`` sends none after the fifth. A packet that ``tm`` has begun by then is cut,
and it ends as after a core reset: the next beat on ``tm`` is a first beat. ``ae_tx`` and
``sw_tx`` send on only the beats of packets that the block took earlier. Raising
``mbist_mode`` should be done with no traffic in the block, since packets inside
are lost.
Writing 1 to ``BIST_CTRL.start`` starts all ten controllers together. Each runs
March C- over all its macros, first with a solid background and then with a
checkerboard, reading every word back and comparing it. ``BIST_STATUS`` shows busy
while they run, then done and a fail bit for each controller. A start clears every
done and fail bit, and so does a core reset. When ``mbist_mode`` falls, both keep
their values, so a test stopped that way reads done 0. ``BIST_CYCLES`` gives
the test's length, about 5,200 cycles. A start while ``mbist_mode`` is low is
ignored.

``STATUS.init_done`` is low while ``mbist_mode`` is high. When ``mbist_mode`` falls,
the block clears its state memories and rebuilds the free lists as after a core
reset, so traffic can follow without one, and ``init_done`` rises when that is
done. The reset epoch steps by one (mod 4), so packets stamped before the test come
back late, and the counters are kept. A write of 1 to ``BIST_CTRL.start`` while a
test runs starts it again from the beginning.
