Pontefract-RSQ specification
============================

Pontefract-RSQ puts packets of one 200GbE port back into per-key order at the
egress of the SmartNIC. The classifier hands us every packet with its 5-tuple. We
hash the 5-tuple to a 12-bit key, stamp a 10-bit sequence number that counts per
key, and send the packet to the action engine when the flow table hit, or to the
software path when it missed. Once software installs the rule, later packets of
the same key take the fast path and can overtake the ones still in software. Both
paths return on the east side, where we compare each packet with the number its
key expects next. An in-order packet goes straight on to the traffic manager, an
early one waits in a hold queue until the gap is filled, and a late one is sent on
with a flag and counted.

The block is one flat level named ``rsq`` (top module ``rsq_top``) on ASAP7 at
1.05 GHz, with about 82,000 cells and 46 SRAM macros, full scan and memory BIST.
The chip has two instances, one for each 200GbE port.

What the block shows at its ports and registers is defined in the
`interface contract <interface.rst>`_. This document gives the design behind it,
with the sizes and margins worked out. The egress pipeline is described cycle by
cycle in the `egress microarchitecture <egress_microarchitecture.rst>`_, and the
notes for the chip team are in the `integration notes <integration.rst>`_.


Clocks, resets and modes
------------------------

============  ==================  ===========================================
clock         period              drives
============  ==================  ===========================================
``core_clk``  952 ps (1.05 GHz)   every datapath, the state memories, the MBIST
                                  controllers and the counters
``ctl_clk``   1904 ps (525 MHz)   the AXI4-Lite slave and the configuration
                                  registers
============  ==================  ===========================================

Both clocks come in on north pins. ``ctl_clk`` is divided outside the block from
the same source, and each of its rising edges falls on a rising edge of
``core_clk``. We therefore time paths between the domains as ordinary single-cycle
paths of the faster clock and use no synchronizer between them. There are no
asynchronous clocks.

Each domain has its own reset pin (``core_rst_n``, ``ctl_rst_n``), asserted
asynchronously and released through a two-stage synchronizer (``rsq_reset_sync``).
Every other flop uses the synchronized reset synchronously, because ASAP7's scan
flops have no asynchronous reset. In scan mode the synchronizer passes the pin
straight through, by a bypass built from kit cells so that synthesis keeps it
apart from the logic behind it. The reset synchronizers are the only flops left out of the scan
chains.

The port readies do not hang on that reset tree. A stream input's ready is the AND
of three flops: a copy of its slice's free-entry bit, ``init_done`` and the last
stage of the core reset synchronizer, taken before the scan bypass. Since that is
the flop that also releases the reset tree, a port leaves reset on the same edge as
the logic behind it and takes nothing that is not recorded. The pin clears that
flop directly, so the ready falls with the pin. The only path from a reset pin to a
ready runs through that clear, which timing treats as an asynchronous arc and does
not time. The bypass would add a timed path from the pin, so the readies do not
use it, and in scan mode they fall with the pin but come back two clocks after it
is released, later than the rest of the logic.

Several registers must not see the asynchronous assertion of a reset at different
edges, so they take it from a two-flop synchronizer (``rsq_sync``) instead. The
AXI slave takes the control reset through ``u_axi_regs.u_reset_sync``. Its
registers, the configuration registers among them, then change together on one
edge, and its readies and valids are also ANDed with the reset synchronizer's
last stage so that they fall with the pin. The epoch logic takes each reset through
a synchronizer of its own in the core domain (``u_core_ctrl.u_core_reset_sync``,
``u_core_ctrl.u_ctl_reset_sync``). Each reset synchronizer holds its reset low for
at least two edges after the pin rises, so an overlap of the two pins always gives
at least one core edge at which both synchronizers' inputs are clean and low.
``mbist_mode`` is synchronized once into ``core_clk`` (``u_mbist_sync``), and every
register that acts on it takes that copy, as does the collars' select. The collars
take the macros on the edge at which the functional logic stops using them, so no
functional read in flight returns the word of an idle collar.

A core reset alone drops every packet inside the block. Packets that were already
in the action engine or the software path still come back afterwards, and their
sequence numbers belong to the state we just lost. We tell them apart with a two-bit
reset epoch carried in every block tag. A core reset alone steps the epoch, and the
egress sends any packet of another epoch straight on as late, without holding it.
A control reset alone keeps the epoch, since the core state that the epoch guards
has not changed. Any overlap of the two resets returns the epoch to zero. After a core reset the block walks all 256 words of every state memory to
zero and rebuilds the hold-buffer free lists, and no stream input is ready until
``STATUS.init_done`` rises. The counters live in the core domain and only a core
reset clears them. The configuration registers live in the control domain and only
a control reset returns them to their defaults, while traffic goes on.

=========  ==============================  ================================================
mode       clocks                          purpose
=========  ==============================  ================================================
func       952 and 1904 ps                 traffic
mbist      952 and 1904 ps                 at-speed memory test, started and read over AXI
shift      5 ns on both clock pins         scan shift. ``scan_en`` is left free in timing,
           (200 MHz)                       so capture at 200 MHz is timed as well.
=========  ==============================  ================================================

While ``mbist_mode`` is high, no stream input is ready and the collars own the
macros. When it falls, the clear walk and the free-list rebuild run again as after a
core reset, because the test leaves its last background in every macro, the link
memories included. The clear walk loses the sequence state just as a core reset
does, so it steps the epoch too. Without that, a flow whose packets were away in the
action engine during the test would come back with old sequence numbers in the
current epoch, and old and new packets of one sequence number would mix. The
counters are kept.


Units and pipeline
------------------

==========================  ====================================  ======  ===============================================
unit                        module                                clock   content
==========================  ====================================  ======  ===============================================
stream slices               ``rsq_stream_slice``                  core    two-entry skid register on each stream port,
                                                                          with the input rules on ``cls``, ``ae_rx`` and
                                                                          ``sw_rx``
ingress tagger              ``rsq_ingress_tagger``                core    CRC-16, sequence stamping, steering to
                                                                          ``ae_tx`` or ``sw_tx``
ingress state               ``rsq_ingress_state``                 core    2 x 256x128 with a word write buffer and
                                                                          forwarding
egress key pipeline         ``rsq_egress_key_pipeline``           core    event choice, next-expected access, decision
next-expected state         ``rsq_next_expected``                 core    4 x 256x64 with a word write buffer and
                                                                          forwarding
hold-queue table            ``rsq_hold_queue_table``              core    ``HOLD_QUEUES`` entries in flops,
                                                                          lookup-and-allocate, timeout scanner
hold buffer                 ``rsq_hold_buffer``,                  core    8 banks of 4 x 256x64 data and 1 x 256x32
                            ``rsq_hold_bank``                             links, free lists
release engine              ``rsq_release_engine``                core    walks held chains and feeds released beats
                                                                          to the merge
egress merge                ``rsq_egress_merge``                  core    bypass, software-return and released packets
                                                                          into ``tm``, in decision order
core control                ``rsq_core_ctrl``                     core    epoch, clear walk start, counters, BIST start
                                                                          and cycle count
control registers           ``rsq_axi_regs``                      ctl     AXI4-Lite slave, configuration and status
MBIST                       ``rsq_mbist_ctrl``,                   core    ten March C- controllers and one collar per
                            ``rsq_mbist_collar``                          macro
wrappers                    ``rsq_sram_*``, ``rsq_clock_gate``,           the only modules that name kit cells or macros,
                            ``rsq_reset_sync``, ``rsq_sync``              and the synchronizers
==========================  ====================================  ======  ===============================================

``HOLD_QUEUES`` is the one sizing parameter. It sets how many keys can resequence at
the same time, not the rate. It was planned at 128 and is accepted from 48 to
160. It is set to 81, the count that brings the synthesized block nearest 82,000
cells (see Size below).

Ingress
~~~~~~~

The key is bits [11:0] of the CRC-16 of the 5-tuple (``cls_tag[103:0]``). The
per-key next-sequence counts sit in two 256x128 macros. Key bit 11 picks the macro,
bits [10:3] the word and bits [2:0] one of eight 16-bit lanes, of which the count
uses the low ten bits. The macros have no write mask, so every update is a
read-modify-write of the whole word, and two keys in one word share its entry in
the write buffer. The tagger takes one packet every cycle while consecutive keys
fall in different macros, and never fewer than one every two cycles. A 200GbE
packet is at least 64 bytes, which is two beats, so this is line rate.

Egress decision
~~~~~~~~~~~~~~~

Each return stream feeds a FIFO of five beats. The decision runs in four stages:

* E0 picks one event per cycle and issues its next-expected read (bank = key[1:0],
  word = key[9:2], lane = key[11:10]). Table events (timeouts and queues waiting to
  resume a release) go first, then first beats from ``ae_rx`` and ``sw_rx`` in turn
  when both wait. The pick is registered.
* EL compares the picked key with every entry of the hold-queue table. The match
  selects the entry's fields, which are registered for E1 together with the
  next-expected word and the event's own lane of it.
* E1 decides from those flops. It computes ``d = (seq - expected) mod 1024`` and
  builds everything that E2 writes. For a new queue it takes the lowest free entry,
  or the highest when E2 is allocating the lowest in the same cycle, whatever key
  that entry is for.
* E2 writes the table entry and the next-expected write buffer, pushes the merge
  tickets and any release job, takes a header cell and reads the link of a released
  header that E1 did not read.

A continuation, the next step of a release, follows it in the next cycle when E1
could read the released head's link itself. Otherwise it comes two cycles after
the release, carrying the link that E2 has just read, and enters EL directly,
ahead of the event that E0 picked, which waits in its register. The link arrives late
from a macro, so E1 decides such a continuation from three tests on the link and
puts that result in place of the general decision at its end (egress
microarchitecture, Decision pipeline).

The table still holds the old entry while E1 and E2 work on it, so back-to-back
events of one key see each other through bypasses. EL takes the entry from E2 when
E2 writes the same key. An entry that E1 writes reaches the next event at the
start of its own E1, which takes it from E2 instead of the lookup register. The
next-expected word is forwarded from the write buffer and from E2 in each stage.
For example, packets 7 and 8 of key 0x123 accepted in consecutive cycles are
decided in cycles 3 and 4, and packet 8 takes expected 8 from E2 at the start of
its E1.

EL was added after placement showed the compare and the decision in one stage
about 370 ps over the clock at 128 entries. It keeps the choice of event out of the table compare
and the next-expected macro out of E1. It costs one cycle on both latencies and
one beat in each stream FIFO (see Latency below).

The write buffer holds recent words, drains into any bank that E0 is not reading,
and forwards to reads. E0 takes an event only when every FIFO that it could fill
has room, so E1 and E2 never stall. A full write buffer holds E0, which needs many
different keys of one bank in a row. Even then the pipeline makes one decision
every two cycles.

The outcome for each value of ``d`` is in the interface contract, and the reasons
for the bounds are under Sequence window below.

Hold queues
~~~~~~~~~~~

A key with held packets owns one entry of the hold-queue table. The entry keeps two
chains, one for each return stream. Each return path keeps the order of a key's
packets, so each chain is in sequence order when we only ever append to its tail.
We do not assume anything about how the two streams interleave. Two flows can share
a 12-bit key, and then one flow's software packets can lie above the other flow's
fast-path packets.

For example, let flows A and C share a key. Packet 0 is a miss of C, 1 to 10 are
hits of A, 11 is a miss of C and 12 is a hit of C. The fast path returns 1 to 10 and
12 first, and they go on the ae chain. Software then returns 0, which is in order
and releases 1 to 10, and 11 right behind it. 11 is decided in the next cycle,
before the walk's first continuation, so it is early and goes on the sw chain.
Expected reaches 11 after 10, and the walk releases 11 from the sw chain and then
12 from the ae chain. An 11 that comes a cycle or more later waits in its stream
FIFO while the walk takes the decision cycles, then leaves in order behind 10 and
releases 12.
``tm`` carries 0 to 12 in order either way, with nothing late and no give-up.

A release takes whichever chain head equals expected, moves expected one past it,
and then looks at both heads again. It stops when neither head is expected, and
the queue restarts its timer. A timeout makes expected jump to the nearer head, the
one with the smaller distance ahead of expected, and starts a release from there.

An early packet that cannot be held causes a give-up. The causes are:

* the key has no queue and the table is full
* the queue already holds ``QUEUE_LIMIT`` cells
* the buffer reserve is reached (see Hold buffer below)
* the sequence number is not beyond the tail of its stream's chain
* ``d`` is in 384 to 511

A give-up sends the held packets of both chains merged in sequence order under one
merge ticket, then the packet that could not be held, and moves expected one past
the furthest of them. With no queue (the first cause) only the arriving packet is
sent, and expected becomes its sequence number plus one.

Each entry holds valid, the key, for each chain its head and tail header cells with
their sequence numbers, a timer stamp, a cell count, and a few flags for a release
in progress or waiting. The releasing flag makes the timeout scanner skip the
entry. A timeout event
carries the stamp it saw, and E1 drops it when a release or an arrival has moved
the queue on since. This way a packet is never released twice.

The cell count of an entry follows the packets of its key by the writer's and
the engine's reports, which can come long after the decision. A packet may still
be being written when its queue gives up, and a released packet may still be
streaming when the queue closes. Its report must then not reach the entry,
because the count was cleared, or another key has taken the entry since. Each
entry therefore has a 5-bit generation, which steps when E2 gives the queue up
or frees it. E2 stamps each held packet and each release job with the
generation of its entry, the writer and the engine return it with their
reports, and the table drops a report whose generation is no longer the
entry's. An allocation keeps the generation the entry has.

Five bits are enough. Every step costs a ticket, apart from one close that a
release already under way can bring. A released packet reports within a cycle
of its own ticket leaving the merge. A packet being written cannot lose its
queue except by a give-up, and it then holds back that give-up's group ticket
until it is written. Either way the ticket FIFO's 16 places bound the tickets
pushed meanwhile, so the generation moves fewer than 20 steps before a report
arrives and never comes back to the reported value.

Hold buffer
~~~~~~~~~~~

A held packet takes one header cell and one data cell per beat. The header cell
holds the tag, sequence number, beat count, empty count and first data cell, and it
is written once, at the last beat, from registers. Its link word names the next
packet's header in the same chain together with that packet's sequence number, so
a release learns the next head from one read.

Each return stream has its own writer, which takes the held packets from its
stream FIFO in arrival order and writes one beat per cycle. The two writers work
side by side in different banks, so a long held packet on ``sw_rx`` does not stop
``ae_rx``, and an in-order packet behind a held one on its own stream waits only
for that packet's write. Each writer has its own header write and can hold two
finished headers, so the two streams do not wait for each other's headers.

The data cells of one packet are a run taken in order from one bank's free list, so
the free list's links already form the run's chain. Each free list is a FIFO
threaded through its bank's links. Cells are taken at the head, and released runs
are spliced at the tail with one link write, so freeing never disturbs a run that a
writer is still taking. A header comes from a different bank than its data run. A
few free cells of each bank are read ahead into flops. A release read has priority
over a writer in the same bank, and the ``ae_rx`` writer over the ``sw_rx`` writer.
A writer that is refused, or runs out of cells, continues in another bank with one
splice write. It also splices when someone else has taken a cell of its bank since
its last beat, because its last cell's link then names a cell it does not own.
Link writes that must wait queue per bank and forward to reads, so a walk sees an
append that was made while it runs.

E2 reads a released header's link, and that read goes first on the bank's link
port, while the walk of a long chain runs up to five packets behind the
releases. A header in the bank of a run of the packets just before it would
therefore meet the walk and cost ``tm`` a beat. Header cells are taken from banks
outside those of the writers' last four data runs, and the writers keep new runs
out of the banks of the header cells that wait or were just taken (egress
microarchitecture, Header cells). A walk read of a packet's last beat needs no
link and does not wait for the link port.

A packet is released only once its last beat and its header are written. The
release engine never reads a header that a writer still owns. A release or a
give-up that reaches such a packet waits for the writer to finish it.

Release and merge
~~~~~~~~~~~~~~~~~

The release engine reads a header and its link in one cycle and the first data cell
in the next. In the third cycle the beat passes the bank mux and the merge into the
``tm`` output stage. While data streams out, the engine already reads the next
packet's header. Each further packet of a normal release is decided by a
continuation event in the cycle after the release before it, so a queue is
released at one packet per cycle. The engine reads the header of that packet in
the continuation's cycle, and drops it unless the decision names it (egress
microarchitecture, Release engine). A released chain therefore leaves at one beat
per cycle whatever the length of its packets, apart from the bank clashes of
headers that the egress microarchitecture lists (Open points). A give-up goes as
one ticket.

The merge sends whole packets in the order in which E1 decided them, from a FIFO of
decision tickets. A key's released packets therefore never overtake the in-order
packet that released them. The ``tm`` output stage is a small FIFO that holds every
beat already read, and the engine reads only against free entries in it. So
``tm_ready`` stops nothing in flight, and it reaches no logic beyond that stage.

=============  ==============================================================  ======
latency        path, in cycles                                                 bound
=============  ==============================================================  ======
fast path      accepted on ``ae_rx`` or ``sw_rx`` 0, E0 1, EL 2, E1 3, E2 4,   6
               merge 5, on ``tm`` 6
held packet    decision 0, E1 1, header read 2, first data read 3, merge 4,    5
               on ``tm`` 5
=============  ==============================================================  ======

The interface contract puts the decision of an in-order trigger at its accept cycle
plus 2, which is the trigger's EL cycle. The release itself is decided one cycle
later in E1, and the engine reads the header in the next cycle, beside E2. Both
paths are exactly at their bounds, so no stage can be added in front of E2 or
between the header read and the first data read.

A first beat enters its stream FIFO when E0 picks it, and the merge can take it
four cycles later, once E2 has pushed its destination. With one beat in and one
out every cycle the FIFO then holds four beats at the start of a cycle, so a fifth
place keeps it taking a beat every cycle.

The held-packet bound applies to a release with nothing ahead of it in the merge,
from any bank. A timeout release qualifies, and so does a release whose trigger has
already left. A 1,518-byte trigger alone is 48 beats on ``tm``, and the bound could
not hold behind it.


Memories
--------

=======================  ========================================  =====================  ==========
group                    macros                                    organisation           controller
=======================  ========================================  =====================  ==========
ingress state            2 x ``fakeram_256x128``                   4096 keys x 16 bits,   0
                                                                   8 keys a word
next-expected state      4 x ``fakeram_256x64``                    4096 keys x 16 bits,   1
                                                                   4 keys a word
hold-buffer bank 0 to 7  4 x ``fakeram_256x64`` and                256 cells of 32 bytes  2 to 9
                         1 x ``fakeram7_256x32`` each              and 256 links
=======================  ========================================  =====================  ==========

That is 46 macros. Each sits behind an ``rsq_sram_*`` wrapper with an MBIST collar.
The collar is a multiplexer on the inputs and a comparator on the read data. It
adds no register to any functional path. Read data is valid only in the cycle after
a read with ``ce`` high, so the logic registers it or uses it in that cycle.

The kit's simulation models OR each write into the stored word and start unknown.
With them, one key's sequence 0, 1, 2 stores 3 at the second update, and March C-
fails its first ``w0`` after ``w1``. Every simulation of this project therefore uses
the behavioural models in ``tb/macros``, in which a write replaces the word and
the read port gives an undefined word in a write cycle, since the views define
no read data then.

The macros' timing views are typical-only abstracts (218 ps clock to read data,
50 ps setup). We time them with a 10% derate, so the read is 240 ps. Every figure
below that rests on them is an estimate.


Interfaces
----------

There are six 256-bit valid/ready packet streams, a 32-bit AXI4-Lite slave on
``ctl_clk``, the clock and reset pins, and the test pins. The signals, tag layouts,
stream rules and registers are in the interface contract. Every stream port is
registered at the edge, and no port accepts a transfer while the logic behind it is
in reset.

A stream has 256 data bits, ``sop``, ``eop``, 5 ``empty`` bits, valid and ready, and
its tag: 393 pins for ``cls`` with its 128-bit tag and 329 for each stream with a
64-bit tag.

=====  =============================================  ========================  =====
edge   ports, north to south or west to east          count                     pins
=====  =============================================  ========================  =====
west   ``ae_tx``, ``cls``, ``sw_tx``                  329 + 393 + 329           1,051
east   ``ae_rx``, ``tm``, ``sw_rx``                   3 x 329                   987
north  AXI4-Lite, clocks and resets, ``scan_mode``,   106 + 4 + 3 + 32          145
       ``scan_en``, ``mbist_mode``, ``scan_in``,
       ``scan_out``
=====  =============================================  ========================  =====

The AXI count is 14 pins for write address, 38 for write data, 4 for the write
response, 14 for read address and 36 for read data.


Sizes and margins
-----------------

All figures here are derived by hand. Those marked as estimates are replaced by
synthesis, layout or sign-off figures as they come.

Throughput
~~~~~~~~~~

A stream moves 256 bits per cycle, so 256 x 1.05 GHz = 268.8 Gb/s, which is 34%
above the 200 Gb/s of the port. The worst packet size for the bus is 65 bytes,
which takes three beats. At 200 Gb/s with 20 bytes of preamble and gap per packet
that is 200 / ((65 + 20) x 8) = 294 Mpps, or 882 M beats/s, still below the 1,050 M
beats/s a stream can carry.

Decision rate
~~~~~~~~~~~~~

The smallest 200GbE packet is 64 bytes, plus 20 bytes of preamble and gap, so the
port carries at most 200 Gb/s / (84 x 8 bits) = 298 Mpps. One decision per cycle is
1.05 G decisions/s, 3.5 times that. We size for one per cycle because both return
streams can run at full rate with two-beat packets, which offers 2 x 525 M = 1.05 G
first beats/s. The worst case of the next-expected write buffer, one decision every
two cycles, still gives 525 M/s.

Hold buffer
~~~~~~~~~~~

The buffer has 2,048 cells of 32 bytes (64 KiB), 256 cells in each of the eight
banks. The largest packet is 9,216 bytes, 288 beats, and with its header it takes
289 cells. We do not know a packet's length at its first beat, when we decide to
hold it, so a new packet needs 289 free cells of its own. On top of that we reserve
what the packets already being written may still take. Those of one return stream
are written in arrival order, and every one but the newest has all its unwritten
beats in the five-place stream FIFO, ahead of the newest one's first beat. The
older ones therefore have at most four beats left, and only the newest can be long. Its header
cell is already taken, so it needs at most 288 more. A stream with one held packet
being written thus reserves 289 cells, and one with more reserves 288 + 4 = 292.

Not every free cell can take a beat. A writer moves only to a bank with two cells
read ahead, so each bank can keep one cell that no writer reaches, and the two
header registers hold cells that no beat takes. The count that the test reads is
also two cycles behind the writers, so a stream that has just finished a packet
can have two beats that it does not show yet. The test therefore leaves
8 + 2 + 2 x 2 = 14 cells out of the count. While the other return stream is writing
a packet, a new one is held only with at least 14 + 2 x 289 = 592 free cells.

Counting 289 for every held packet that is still being written would be simpler,
but at line rate several packets of each stream are between their decision and the
end of their write, so the buffer would give up with most of its cells free.

For scale, 64-byte packets take three cells each, so the buffer holds 682 of them.
At the full port rate it fills in 65,536 x 8 / 200 Gb/s = 2.6 us. The default
``QUEUE_LIMIT`` of 1,024 cells lets one queue take half of it.

Sequence window
~~~~~~~~~~~~~~~

Sequence numbers are 10 bits, 1,024 values. The late half, ``d`` = 512 to 1023,
covers packets 1 to 512 behind expected. A packet further behind wraps round and
looks early. We hold packets only up to 383 ahead. A packet at 384 to 511 gives
the queue up while its furthest packet is still at least 128 numbers short of the
late half.

Take expected 0 with packet 0 lost in software, and single-beat packets 1, 2, 3 and
so on from the fast path. If we held up to 511, packet 512 would arrive with
``d`` = 512 and go out as late ahead of 511 held packets that are older than it.
With the bound at 384, packet 384 gives up the queue. The 383 held packets go out in
order, then 384, and expected becomes 385, so 512 later arrives with ``d`` = 127.

Timeout
~~~~~~~

The timebase steps every ``TICK_DIV`` + 1 cycles, and a queue times out after
``TIMEOUT_TICKS`` steps. The defaults give 256 x 40 = 10,240 cycles, 9.75 us. The
scanner's round checks one entry per cycle, so a timeout can come up to
``HOLD_QUEUES`` cycles late, 81 cycles or 0.8% of the default. Queues whose
releases are deferred are visited beside the round, which stops only on a due
entry while an earlier offer still waits for the decision pipeline. The longest
setting is 65,536 x 4,095 cycles, about 0.26 s.

The timebase and the stamps have 13 bits, one more than ``TIMEOUT_TICKS``. An entry
is due from the age ``TIMEOUT_TICKS`` until its age wraps at 8,192 steps, which is
at least 4,097 steps and so always longer than one round of the scanner. With 12
bits the due window would be only 4,096 - ``TIMEOUT_TICKS`` steps. At
``TIMEOUT_TICKS`` 4,095 and ``TICK_DIV`` 0 that is one cycle, and a scanner that
comes round every 160 cycles can miss it on every lap.

Hold-queue table
~~~~~~~~~~~~~~~~

An entry holds 132 bits, 116 in the entry itself and the cell count and the
generation beside it.

=================================================  ====
field                                              bits
=================================================  ====
valid                                              1
key                                                12
per chain: head and tail header cell (11 each),    2 x 43
head and tail sequence (10 each), not empty (1)
timer stamp                                        13
cell count                                         11
generation                                         5
releasing, resume, pending, release chain          4
total                                              132
=================================================  ====

That is 10,692 flops at 81 entries, 6,336 at 48 and 21,120 at 160. The table is
the largest block of logic and the one that ``HOLD_QUEUES`` moves. Every event
compares its key against every entry, which is 81 comparisons of 12 bits in EL.
The first review estimated about 1,130 ps for lookup, decision and entry write in
one cycle, so they were split over the stages, and the lookup later got a stage of
its own (EL, under Egress decision).

Size
~~~~

Synthesis at the slow corner with the flow's constraints gave these cell counts.
The second round is the current RTL with EL. The first round is the RTL before it.

=============  =============  ============
hold queues    first round    second round
=============  =============  ============
48             73,673
64             77,144         76,827
80             82,155         81,855
81                            82,027
82                            82,423
88             84,000         84,487
96             86,181         86,269
128            95,470         95,512
160            about 105,500
=============  =============  ============

Each queue costs about 280 cells, most of them the 126 flops of its entry and their
clock gate, compare and multiplexer. 81 queues give 82,027 cells, the count
nearest 82,000, so ``HOLD_QUEUES`` is 81. Synthesis with these constraints relaxes
every path to its worst, and at a free period the same RTL takes about 4% more
cells, so the choice is made again once synthesis meets the clock.

The restructuring for placed timing (design review, D12 to D15) added 3,403
cells: the RTL of 50315c0 takes 85,698 at 81 queues, against 82,295 for 57f5118
with the same script. The sweep was not repeated. At about 280 cells a queue,
some 68 queues would bring the block back near 82,000, so ``HOLD_QUEUES`` is
to be chosen again with the next sweep. The queue generation that keeps late
cell reports out of a cleared entry (Hold queues, above) adds about 1,000 cells
more, and the RTL of c5412fa takes 87,233 at 81 queues.

Flops and scan chains
~~~~~~~~~~~~~~~~~~~~~

The flop count at 81 queues is estimated below, unit by unit.

====================================  ======  ===========================================
unit                                  flops   basis
====================================  ======  ===========================================
stream slices                         3,400   two entries of 391 bits on ``cls``, of 327
                                              bits on four other ports
ingress tagger and state              1,100   two beat stages and the word write buffer
egress beat FIFOs                     3,300   five entries of 327 bits on each return
                                              stream
key pipeline and next-expected        1,500   stage registers with EL's lookup register,
                                              a 12-word write buffer and 16 merge
                                              tickets
hold-queue table                      10,600  81 entries of 131 bits
hold buffer                           2,600   free lists, read-ahead cells, link queues,
                                              two writers
release engine and merge              800     header registers and the ticket FIFO
``tm`` output stage                   1,000   three places of 327 bits
control, counters and MBIST           1,100   eleven 32-bit counters, ten controllers
total                                 25,400
====================================  ======  ===========================================

Synthesis of the RTL before EL counted 25,553 flops at 80 queues, and one more
entry, EL and the fifth FIFO place add about 1,000, so the current RTL should have
about 26,500 flops (estimate). At about 0.36 um2 for a scan flop (``SDFHx1``) they
take about 9,500 um2. With about 55,500 other cells at an assumed 0.08 um2 each,
the logic comes to about 14,000 um2, which is the figure used for the core size
below. The same synthesis at 80 queues gave 12,918 um2 of cells before the scan
flops were put in.

Scan uses 16 chains, so each is about 26,500 / 16 = 1,660 flops long (estimate).
The chains must lie within 2% of each other, which is 33 flops at this length, and
balanced stitching keeps them within one flop. One load then takes about 1,660
cycles, 8.3 us at 200 MHz. The layout flow measures the real lengths. Its last
run, on a netlist of 128 queues synthesized before EL was added, stitched 31,593
flops into chains of 1,974 and 1,975 with two lockup latches. The chains of the
current RTL have not been measured yet.

MBIST
~~~~~

March C- makes ten operations per word: w0, then r0 w1 and r1 w0 going up, then r0
w1 and r1 w0 going down, then r0. The macros are single-port, so one operation
takes one cycle. With N = 256 words and two backgrounds (solid, then checkerboard),
a controller needs 10 x 256 x 2 = 5,120 cycles. All ten controllers run at once,
and all their macros have 256 words, so the whole test takes 5,120 cycles plus a few
for start and for the last read. That is about 5,200 against the bound of 20,000.


Floorplan and clocking
----------------------

Core size
~~~~~~~~~

The macro outlines from their LEF views:

=====================  =============  ==========  =====  ===========
macro                  size (um)      area (um2)  count  total (um2)
=====================  =============  ==========  =====  ===========
``fakeram_256x64``     16.72 x 42.00  702.24      36     25,280.6
``fakeram_256x128``    16.72 x 84.00  1,404.48    2      2,809.0
``fakeram7_256x32``    8.36 x 42.00   351.12      8      2,809.0
total                                             46     30,898.6
=====================  =============  ==========  =====  ===========

With about 14,000 um2 of cells (estimate) at 62% utilization, the core needs
(30,899 + 14,000) / 0.62 = 72,418 um2. At 1.6:1, wide east-west, that is
sqrt(72,418 x 1.6) = 340 um by 213 um (72,420 um2), and the macros cover 43% of it.
An earlier estimate of 345 x 215 um assumed 128 queues.

The RTL is frozen at commit c5412fa. Its synthesized netlist has 87,233 cells
with 14,256.8 um2 of area, which with the macros at 62% and 1.6:1 gives the
frozen outline: a core of 341.388 x 213.300 um (6,322 sites by 790 rows) in a
die of 345.708 x 217.620 um. The floorplan no longer follows the netlist's area.
From the freeze on, an RTL change needs a reason from a report, a review or a
failing test, written in its commit and in the run records. One change has
been made since (925cde1): the scan bypass of the reset synchronizer is built
from kit cells, an ``INVx2`` and an ``AO22x1``, because sign-off's crossings
check found the raw reset pin past the synchronizer in run S4, where synthesis
had merged the bypass with the logic behind it. The outline stays frozen.

Arrangement
~~~~~~~~~~~

The floorplan follows the data. Packets enter and leave the ingress at the west
edge and the egress at the east edge, and the hold buffer lies between them.

::

              north: core clock, resets, test pins (west), AXI (east)
   +--------+-------+-------------------------------------+-------+----------+
   | west   | ingr. | banks 0, 1 | links | banks 2, 3     | next  | east     |
   | strip  | state | (two tiers | 0 - 3 | (two tiers     | exp.  | strip    |
   |        | 0     |  of macros)|       |  of macros)    | 0, 1  |          |
   | tagger +-------+-------------------------------------+-------+ key pipe,|
   | slices | spine: write buses, free lists, release engine,     | HQ table,|
   |        |        bank mux, BIST                               | merge,   |
   |        +-------+-------------------------------------+-------+ tm stage |
   |        | ingr. | banks 4, 5 | links | banks 6, 7     | next  |          |
   |        | state |            | 4 - 7 |                | exp.  |          |
   |        | 1     |            |       |                | 2, 3  |          |
   +--------+-------+-------------------------------------+-------+----------+
    west: ae_tx, cls, sw_tx                         east: ae_rx, tm, sw_rx

Banks 3 and 7 sit nearest the merge. Each half of the hold buffer holds four banks,
16 data macros and 4 link macros, in two tiers of ten. The link macros of a half
share a column in the middle, next to the free-list logic in the spine. A tier is
8 x 16.72 + 2 x 8.36 = 150.5 um wide and 42 um tall, so two tiers take 84 um and the
spine gets 213 - 2 x 84 = 45 um less the halos.

The macros have all their pins on one vertical edge (M4) and block M1 to M4 only,
so M5 to M7 run over them. They are not rotated. Pairs face each other across a
shared pin channel, one of the pair mirrored about its vertical axis, which gives
five channels a tier. We give the hold buffer 250 um of the width and leave 90 um
for the ingress and next-expected macros and the two logic strips. The channels
then get (250 - 150.5) / 5 = 20 um each. That is above the 14 um below which rows
beside a macro get no tap cells, and it leaves room for the hold buffers that the
macro inputs need at the fast corner. Each BIST controller sits beside the pins of
its own group.

The east column is the densest part of the block, because the hold-queue table
sits there with the key pipeline, so it takes the larger share of the remaining
width. The ingress and next-expected macros face their pins to the west and east
logic strips, which also keep room for the M4 pins to enter. The columns as built,
with their widths from the trial synthesis, are in the floorplan description
(`floorplan.rst <floorplan.rst>`_).

Pins
~~~~

Pins on the west and east edges use the horizontal layers M4 (0.048 um pitch) and
M6 (0.064 um), half on each. The west edge carries 1,051 pins, so each layer takes
526 along 213 um, one every 0.40 um. That is about one M4 track in eight and one M6
track in six, and leaves room to route between them. The east edge, with 987 pins,
gets one every 0.43 um. Each stream keeps its pins together in its third of the
edge, ``ae`` to the north, ``cls`` or ``tm`` in the middle and ``sw`` to the south,
so a 256-bit bus enters over about 65 um.

The 145 north pins use the vertical layers M5 and M7 and need only a few microns of
edge per interface. The core clock, core reset and mode pins sit over the west
strip, and each scan pin above the end of its chain. The AXI port with ``ctl_clk``
and ``ctl_rst_n`` sits over the east strip.

Port budgets
~~~~~~~~~~~~

Each budget is the time the outside takes of the cycle, on the input and on the
output, counted from the mean clock arrival at the port registers. What is left
inside must also cover the setup uncertainty (30 ps) and the early derate on the
capturing clock (5% of an estimated 300 ps insertion delay, 15 ps). The inside path
itself runs with a 5% late derate, so its allowance is the rest divided by 1.05.

==============  ======  ======  ===========  ===============  =================
interface       period  budget  left (ps)    less 45 ps (ps)  allowance at +5%
==============  ======  ======  ===========  ===============  =================
``cls``         952     380     572          527              502
``ae_*``        952     430     522          477              454
``sw_*``        952     475     477          432              411
``tm_*``        952     620     332          287              273
``axi_*``       1904    950     954          909              866
==============  ======  ======  ===========  ===============  =================

The allowance holds the register's setup or clock-to-output, the port buffer and
the wire. Port registers must sit within 30 ps of the mean clock arrival, and a
register at that limit takes up to 30 ps more from one direction.

The ``tm`` port is the tight one. The traffic manager sits across the die and its
``tm_ready`` comes combinationally from its admission check, so the outside keeps
620 ps and only 35% of the cycle is ours. For ``tm_ready``, 273 ps less about 25 ps
of flop setup leaves about 250 ps for the input buffer, the wire from the pin and
the output-stage logic it drives (estimate). The first review put the spare on LVT
at about 35 ps. This is why ``tm_ready`` reaches only the output stage, and why that
stage and the ``tm`` pins sit together at the east edge.

Farthest-bank read
~~~~~~~~~~~~~~~~~~

The farthest data bank is about 280 um from the east edge. Its read data must reach
the ``tm`` output stage in the same cycle.

====================================================================  =========
step                                                                  ps
====================================================================  =========
macro clock to read data (typical view with the 10% derate)           240
repeated wire, about 300 um on M5 to M7 at 0.8 ps/um                  240
bank mux over eight banks, three levels                               75
merge select                                                          50
5% late derate on wire and logic                                      18
output-stage setup                                                    25
setup uncertainty                                                     30
total                                                                 678
====================================================================  =========

That leaves about 260 ps of the 937 ps that remain after the clock derate
(estimate). The other tight memory path is the release engine's link-to-address
path, from a header read to the address of the first data cell in another bank,
which the first review put at about 170 ps in hand.

Clock tree
~~~~~~~~~~

``core_clk`` and ``ctl_clk`` enter from the north edge and each gets its own tree.
The trees are balanced against each other, because paths between the domains are
timed in one 952 ps cycle. The macros' clock arrival is kept close to that of the
flops around them, since the tight read paths above start at a macro and the
address and write paths end at one.

Clock gates are ``rsq_clock_gate`` (the kit's ICG with its test enable on
``scan_en``) for the wide register groups, such as the 256-bit beat registers, and
gates inferred by synthesis for the rest. Synthesis ties the test enable of its own
gates low, and the scan flow moves every one of them onto ``scan_en``.

Power
~~~~~

Signals route on M1 to M7. M8 and M9 carry the power straps, which are also the
block's supply pins. Static IR drop must stay within 2.5% per rail. No SRAM power
model exists, so we assume 2.0 mW per 256x64, 3.0 mW per 256x128 and 1.2 mW per
256x32 at 1.05 GHz, which is 36 x 2.0 + 2 x 3.0 + 8 x 1.2 = 87.6 mW for the macros.
The logic's share comes from the sign-off power run on the workload's activity.


Test
----

MBIST
~~~~~

Ten controllers cover the 46 macros: one for the ingress state, one for the
next-expected state and one for each hold-buffer bank. They are started together
by ``BIST_CTRL.start`` with ``mbist_mode`` high, and ``BIST_STATUS`` gives done and
a fail bit for each controller. Each controller runs March C- with a solid and a
checkerboard background on all its macros at once, and its collars compare every
read. The test runs at speed, 1.05 GHz.

Scan
~~~~

Full scan replaces every flop but those of the two reset synchronizers. The 16
chains run from ``scan_in[15:0]`` to ``scan_out[15:0]``. The layout flow swaps the
flops after the floorplan and stitches the chains by location after a first global
placement. A chain that changes clock domain gets a lockup latch at that point, and
no chain ends on a synchronizer's first stage. In the RTL ``scan_out`` is tied low
and ``scan_in`` is not read. The scan flow gates every ``scan_out`` with
``scan_mode``, so the outputs are 0 outside scan test and no unknown flop value
reaches them after reset. A scan shift simulation pushes a pattern
through every chain.

Mutants
~~~~~~~

The mutants check simulates a flattened copy of the RTL. A next-expected lane
written through a part-select with a variable base became a negative-offset select
there, which that simulator read as zero, so keys in lanes 1 to 3 never advanced
and every run failed. Lanes are therefore written and read through constant
part-selects, one per lane.

Protocol models
---------------

Keeping per-key order is the main job of this block, so its ordering rules are
model-checked in Murphi. ``make model`` runs both models outside CI. They use a
sequence space of 8 with the window scaled down (``d`` = 0 in order, 1 and 2 held,
3 a give-up, 4 to 7 late).

================  ===============================================  =======  =====  ========
model             scope                                            states   time   result
================  ===============================================  =======  =====  ========
``rsq_protocol``  two keys sharing a one-entry table, up to four   133,099  21 s   no error
                  and two packets, return paths that may lose
                  one, timeouts at any time, one core reset with
                  epochs
``rsq_pipeline``  E0, E1 and E2 cycle by cycle with the write      563,011  48 s   no error
                  buffer, table, writers, FIFO free lists,
                  release engine and merge, three packets of two
                  keys
================  ===============================================  =======  =====  ========

Both check that the non-late packets of a key leave in increasing order, that no
packet leaves twice, that a packet is late only when it is behind expected, that
nothing is lost except what the model declares lost, and that the design cannot
deadlock. The pipeline model also checks that every cell is free or owned by one
packet. Each model was seen to fail on changed copies, and the changes are listed
in the models' README.

The models leave out the full sizes of ``HOLD_QUEUES`` and ``QUEUE_LIMIT``, timer
values, the control reset and the memory test. The pipeline model also leaves out
resets and epochs, ``tm`` back-pressure, bank changes with their splice writes, the
read-ahead cells, the header links and the full write-buffer stall. It has the
three stages E0, E1 and E2 and leaves out EL. EL only puts a register between the
choice of event and the decision, and the bypasses into E1, which the model does
check, are what keeps back-to-back events of one key right.

The models found the following, and these are the rules we settled on:

* A give-up can meet a release walk of the same queue that is still under way.
  The entry then stays valid and releasing with empty chains, and the walk's
  continuation frees it. A packet of the key that arrives meanwhile is held in it.
* A release does not change the timer stamp, so a stamp compare alone let a
  timeout posted before the release start a second walk. E1 drops any timeout
  whose queue is releasing.
* Two queues can release at once, and each walk posts a continuation. E0 takes a
  continuation before any other event, so the second walk waits until the first
  continuation has been taken.
* Other events of a key fall between the packets of one release. A packet that a
  timeout skipped can therefore leave late between two released packets, which
  changes no order of non-late packets.
* A give-up packet can leave after a higher number with no reordering in the
  return paths. For example, key K holds 2 from ``sw_rx``, other keys fill the
  buffer to its reserve, and 1 arrives. ``tm`` carries 2 and then 1, both not late,
  as the interface contract allows after a give-up.
* Every bypass and wait of the pipeline is needed. Without the same-key bypass,
  the exclusion of the entry that E2 allocates, the write-buffer forwarding, the
  releasing check on timeouts or the wait for an unwritten header, a model fails.
* After 512 or more lost packets of one key with nothing held, the next packets
  look late until the numbers come round. This follows from judging lateness within
  half the sequence space, and the models are too small to show it.

Each counterexample is a directed case in ``tests/cases`` (``give_up_during_release``,
``two_keys_release_together``, ``reserve_give_up_behind`` and the two
``r8_timeout_race`` cases).

Revisions and metal changes
---------------------------

A late fault found at chip level should be fixable in metal alone, so the base
layers carry spare cells and the ``ID`` register tells one metal revision from
another.

``ID`` reads the block identity 0x525351 in bits [31:8], the base revision in
[7:4] and the metal revision in [3:0]. The base revision is a constant of the
RTL (``rsq_pkg::BASE_REVISION``) and steps whenever the base layers change. The
metal revision (``rsq_pkg::METAL_REVISION``) comes from ``rsq_metal_revision``,
which instantiates a ``TIEHIx1`` and a ``TIELOx1`` for each bit and connects the
bit to one of them. Both cells of a pair are kept by synthesis and stand side by
side in the layout, so a metal-only change moves a bit by rewiring it to the
other cell. Release 1.1 is base revision 1, metal revision 0 (0x52535110).

The spare cells are clusters of gates and flops with every input tied and every
output open. Their mix, count and places are set in the floorplan document,
section Spare cells. They are not in the scan chains. A metal-only change maps
new logic onto them and onto the tie pairs, and changes no cell, place or base
layer.


Targets
-------

==========================================  ==============================  ==========================================
target                                      bound                           measured by
==========================================  ==============================  ==========================================
setup and hold in func, mbist and shift     no negative slack               sign-off timing, SS with 5% OCV, hold
                                                                            also at FF
port budgets                                as in Port budgets              sign-off constraint check
port registers                              within 30 ps of the mean        sign-off clock check
                                            clock arrival
SLVT share                                  at most 35% of cells            ``scripts/check_vt.py`` on the final
                                                                            netlist
static IR drop                              at most 2.5% per rail           sign-off IR analysis
stream throughput                           at least 268.8 Gb/s, each       testbench ``+test=workload``,
                                            stream                          ``FIGURE stream_gbps``
sequencing decisions                        one per cycle                   testbench ``+test=workload``,
                                                                            ``FIGURE decisions_per_cycle``
fast-path latency                           at most 6 cycles                testbench ``+test=latency``,
                                                                            ``FIGURE fast_latency_cycles``
held-packet latency                         at most 5 cycles                testbench ``+test=latency``,
                                                                            ``FIGURE held_latency_cycles``
MBIST                                       every macro, under 20,000       testbench ``+test=mbist``,
                                            cycles                          ``FIGURE mbist_cycles``
collars                                     no cycle added to a             the latency figures, and equivalence
                                            functional memory path          of the netlist with the RTL
scan                                        16 chains within 2%             ``scripts/check_floorplan.py`` and the
                                                                            scan shift simulation
                                                                            (``scripts/scan_shift_sim.sh``)
size                                        about 82,000 cells              synthesis, at the chosen ``HOLD_QUEUES``
==========================================  ==============================  ==========================================

The block is done when it signs off at 1.05 GHz with BIST and scan in place and
both latency bounds met. Measured figures are kept with the runs in ``runs/`` and
in the table of the top-level README, not here.
