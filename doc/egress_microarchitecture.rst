Egress microarchitecture
========================

The egress takes packets from ``ae_rx`` and ``sw_rx``, decides one first beat per
cycle against its key's next-expected number, and sends every packet to ``tm``
exactly once. An in-order or late packet goes straight through. An early packet is
written into the hold buffer and leaves later, when a release, a timeout or a
give-up reaches it. The observable behaviour is in the interface contract, and the
sizes are in the specification.

==============================  =====================================================
module                          job
==============================  =====================================================
``rsq_egress``                  netlist of the units below
``rsq_egress_stream_fifo``      five-beat FIFO per return stream, with the decided
                                destination of each packet in it
``rsq_egress_key_pipeline``     E0, EL, E1 and E2, with ``rsq_next_expected`` and
                                ``rsq_hold_queue_table`` inside
``rsq_hold_buffer``             eight ``rsq_hold_bank`` units, two
                                ``rsq_hold_writer``, the header cells and the read
                                ports
``rsq_release_engine``          job FIFO, header stage, walk and freed runs
``rsq_egress_merge``            ticket FIFO and the ``tm`` output stage
==============================  =====================================================

Stream 0 is ``ae_rx`` and stream 1 is ``sw_rx`` everywhere, and the chain of a hold
queue has the index of its stream.

The two return ports enter through ``rsq_stream_slice`` with its input rules,
like ``cls``. A port's ready is the AND of three flops: a copy of the slice's
"second entry free" bit, ``init_done``, and the last stage of the core reset
synchronizer, taken before its scan bypass. That flop also releases the reset tree,
so a port leaves reset on the same edge as its logic, but the term drives a few
gates instead of waiting for the whole tree. Taking it after the bypass would give
timing a path from the reset pin to the ready outputs. In scan mode the term still
falls with the pin.


Decision pipeline
-----------------

=====  ============================================================================
stage  work
=====  ============================================================================
E0     Picks a table event or a first beat and reads its next-expected word. The
       pick is registered.
EL     Compares the picked key with every table entry. The match selects the
       entry's fields, which are registered for E1 with the event's word and
       its own lane of it.
E1     Decides, from flops, and builds everything E2 does. A continuation also
       reads the link of the head it releases.
E2     Writes the table entry and the next-expected buffer, pushes tickets, a job
       and the stream's destination, takes a header cell, queues an append, and
       reads the link of a released header that E1 did not read.
=====  ============================================================================

E0 takes a table event before a first beat, and first beats of the two streams in
turn when both wait. Table events are timeouts and queues that wait to resume a
release. An event is only taken when every FIFO it and the events ahead of it
could fill has room, so E1 and E2 never stall. These checks are computed a cycle
early from flops.

A continuation is the event that follows a release of the same queue and learns
the released chain's new head from the released header's link. A continuation in
E1 keeps the next E1 cycle for the continuation after it, and reads the link of
the head it releases in its own cycle, so a queue can release a packet in every
cycle. The kept cycle is void unless E2 shows that the release went ahead with
that read, and both facts come from flops, so E0 sees the kept cycle at the
start of its own. E1 reads the link only on a port that no other reader takes
in that cycle (see Hold buffer), and not while E2 appends to the same queue,
because that append enters the write queue too late to be forwarded.

After a release by any other event, or when E1 could not read the link, E2 reads
it and the continuation comes two cycles after the release. It enters EL
directly and takes the place of the picked event, which waits in its register.
E0 picks nothing while that register is full and a continuation of either kind
is due. A continuation needs neither the compare nor a read: its entry and its
word are the ones E2 writes in that cycle. E2's read gives way to a walk that
goes on in the same bank (see Hold buffer). The continuation then changes
nothing, and E2 reads the link again, so that continuation comes two cycles
later.

The link comes out of a link macro and the bank multiplexer late in E1's cycle,
so a continuation whose chain goes on is decided apart from the other events.
Three tests on the link (is the new head expected, is it still being written,
is it the chain's last packet) and the entry's own flops give whether the queue
releases again and from which chain. That result replaces the general decision
at the end of E1, and the link passes only a few gates. E2 holds the
next-expected word as E1 found it and the new value apart, and sets the event's
lane itself, so a decided value loads one register per bit. The value is the
release's whatever the tests give, because E2 writes it, and its bypasses read
it, only together with the write. The head
whose link E1 reads is the other chain's head when that is expected, which flops
give, and the link's cell otherwise, so the late link passes one multiplexer on
its way to the link macros' address, as the walk's next cell does.

EL keeps the choice of event out of the table compare and the next-expected
macro out of E1. It costs one cycle on both latencies and one beat in each
stream FIFO (see Latency).

Back-to-back events of one key see each other through bypasses. The table still
holds the old entry while E1 and E2 are deciding on it. EL takes E2's entry when
E2 writes the same key. An entry that E1 writes reaches the next event at the
start of its own E1: EL registers whether the keys match, and E1 then takes the
entry from E2 instead of the lookup register, so no decision feeds EL. The
next-expected word is forwarded from the write buffer and from E2's write in E0,
from E2's writes while the picked event waits, and from E2's write again in E1.
In E1 only the same key changes the event's own lane, so expected comes from a
flop or from E2's new value, and the whole forwarded word matters only for the
word that the event writes back. E2's entry reaches EL and E1 from a copy of its
register, because the register itself drives the write data of every table
entry, and E1 selects the chain fields with a copy of the match flop.

For example, single-beat packets 7 and 8 of key 0x123 arrive back to back:

=====  ================  ================  ================  ================
cycle  E0                EL                E1                E2
=====  ================  ================  ================  ================
1      7 (reads word)
2      8 (reads word)    7
3                        8: same key as    7: expected 7,
                         E1                in order, new 8
4                                          8: takes 8 from   7 writes 8
                                           E2
5                                                            8 writes 9
=====  ================  ================  ================  ================

The next-expected state sits in four 256x64 macros (bank ``key[1:0]``, word
``key[9:2]``, lane ``key[11:10]``). E2 writes whole words into a 12-entry buffer. A
write to a word that is already waiting replaces it, and every bank that E0 is
not reading takes one waiting word per cycle. E0 keeps two words of the buffer
free for the continuations, which it cannot refuse. With keys spread by CRC-16 the
buffer rarely holds more than three words.

E1 needs expected only for the window and for equalities. Held packets and the
arriving one all lie less than 512 ahead of expected, so "beyond the chain tail",
"nearer head" and "furthest packet" come from the difference of the two sequence
numbers alone, and expected enters only the window test and a few equalities.


Hold-queue table
----------------

Entries are flops, one clock gate each, written whole by E2. The key is compared
in EL and the fields are selected by the match there.

==================  ====  ==========================================================
field               bits  meaning
==================  ====  ==========================================================
valid               1     entry in use
key                 12
releasing           1     a continuation is on its way, the scanner skips the entry
resume              1     a release waits for room or for a packet being written
pending             1     the released chain's new head is the link just read
release chain       1     chain of the last release
stamp               13    timebase value when the timer started
per chain           43    filled, head and tail header cells (11 each), head and
                          tail sequence numbers (10 each)
cell count          11    kept beside the entry, see below
generation          5     kept beside the entry, see below
==================  ====  ==========================================================

That is 132 bits an entry. The cell count grows by the packet's cells when its
header is written and shrinks when the engine gives a released packet's cells
back, through one adder for each. A give-up clears it. The hold buffer passes
one writer's report per cycle, so one adder serves both writers. When both
headers go in together, the ``sw_rx`` report waits a cycle in a register, and
while that register is full the ``sw_rx`` header is not offered in a cycle with an
``ae_rx`` header. A report is registered once more before it reaches the adder,
because it waits on the release walk's claim of the bank, which comes late from a
link macro. The count therefore sees a packet from the second cycle after its
header is written, or the third for a ``sw_rx`` report that waited, which is the
only place where it differs from the cells a queue holds.

The generation steps when E2 gives the queue up or frees it. E2 reads it, from a
copy of its index register, for the entry it writes and stamps it on the held
packet's destination and on the release job. The writers and the engine return
it with their reports, and the adders take a report only while its generation
is still the entry's. A packet that finishes after its queue gave up or closed
therefore leaves the next owner's count alone.

The table offers the lowest and the highest free entry, each found by a tree of
pairs. E1 takes the lowest unless E2 is allocating it in the same cycle, whatever
key that is for.

A timebase steps every ``TICK_DIV`` + 1 core cycles. The scanner's round visits one
entry per cycle, from a one-hot position so that the entry comes out of an AND-OR
tree, and offers a timeout when ``now - stamp`` has reached ``TIMEOUT_TICKS``, or a
resume for an entry that waits. ``now`` and the stamps have 13 bits, so the age is
right for 8,191 steps and the round always comes by while an entry is due
(see the specification, Timeout). The stamp comes out of the tree late in the
cycle, so the age is never formed. The stamp is compared with ``now`` and with
``now - TIMEOUT_TICKS`` instead, by comparators built as trees. That difference is
registered for the timebase as it stands and one step on, and the low bit of
``now`` picks one, so a write of ``TIMEOUT_TICKS`` takes effect a cycle late in the
table. The round stays on a due entry while the offer register holds an offer that
E0 has not taken, so a burst of timeouts is worked off in order rather than a round
apart.

When E2 defers a release, or a writer finishes a packet of a waiting queue, the
queue is visited out of turn. The visit has its own one-hot position and a second,
narrower AND-OR tree that reads only the valid, releasing and resume bits and the
key, which is all a resume offer needs, since E1 checks no stamp for a resume.
The round therefore moves on in the same cycle, and every entry is still checked
once every ``HOLD_QUEUES`` cycles whatever other queues do. When the round and the
visit both have an offer, the round's goes first and the visit stays on its queue.
Several chains released together defer many releases for lack of job room, so
several queues are often named within a few cycles. A queue named while another
is waiting for its visit sets a flag of its own, one per entry, so no queue is lost
and none waits for the round, whatever ``HOLD_QUEUES`` is. The lowest flagged queue,
found by a tree of pairs, is registered as the chosen queue, which is visited next,
so the search feeds no late logic. A queue is named again soon only while its
release finds no room, that is while other chains release, so the fixed order
does not leave ``tm`` idle. Whether the visit waits is known late, from the round's
age test and E0's take, so it only decides whether the chosen queue is kept, and
whether a queue named with none waiting is visited at once or goes to the chosen
place. A writer's report can come in the cycle in which E2 writes the deferral that
waits for it. The report then sets the queue's flag, which keeps E2 off the visit's
own jump. E1 drops a timeout whose stamp, releasing or resume bit no longer match.


Decisions
---------

With ``d = (seq - expected) mod 1024``:

========================  ==========================================================
event                     action
========================  ==========================================================
older epoch, or d >= 512   late ticket
d = 0                     ticket, expected + 1, and a release if a chain head is now
                          expected and the queue is not releasing
1 <= d <= 383             held behind its stream's tail, or a new entry, if every
                          hold condition is met, else a give-up
384 <= d <= 511           give-up
timeout                   expected jumps to the nearer head, and a release
resume                    a release of the head that equals expected
continuation              the released chain's head from the link, then a release
                          if a head equals expected, else the timer restarts, or
                          the entry is freed when both chains are empty
========================  ==========================================================

A release takes one chain head. It pushes a release ticket and a job, moves
expected past the packet, marks the entry releasing and, unless the head was the
chain's only packet, reads the head's link in E2. It is deferred, with the resume
bit set, while the engine's job FIFO or the ticket FIFO is short of room, and
while the head is still being written. In the second case expected stays on the
head, so a packet that arrives meanwhile with the next number is held behind it.

A give-up pushes a group ticket for the held packets and then the arriving
packet's own ticket, and a drain job with both chains. Expected moves one past
the furthest of them. An entry that is releasing stays valid with empty chains
until its continuation frees it.


Hold buffer
-----------

Each bank has four 256x64 data macros and one 256x32 link macro. A cell is
``{bank, index}``, 11 bits.

===================  ==============================================================
word                 layout
===================  ==============================================================
header cell          macro 0 the 64-bit tag, macro 1 ``{first cell, beats, empty}``
                     in bits [24:0]; the rest of macro 1 is not defined, and
                     macros 2 and 3 are not written
link word            ``{next sequence [20:11], next cell [10:0]}``
===================  ==============================================================

A header's link names the next packet of its chain, with that packet's sequence
number, so a release learns the next head from one read. A data cell's link names
the next cell of the run.

Free lists
~~~~~~~~~~

Each bank's free list is a FIFO threaded through its links. Up to four cells at
its head are read ahead into flops, one per cycle, by reading the link of the
previous one. Whether the read-ahead gets the link port is known only once the
walk has decided, so the bank prepares the list count for both outcomes and the
read picks one. The fill of the read-ahead cells is prepared in the same way for
a writer's take, which comes late from the writer's bank choice, and the count
for a freed run that is the first or the second of the engine's FIFO. A freed run is spliced at the tail with one link write. When a
writer has taken a bank's last cell, the tail is gone. A run freed into that bank
then starts the list afresh without a link write, and the bank tells the writers,
and one that carries on there splices from its last cell. Header cells never take
a bank's last read-ahead cell, and a writer moves only to a bank with two cells
read ahead, so a held packet may not reach one cell of each bank nor the two
waiting header cells. The count also lags each writer by two beats. E1 therefore
tests the reserve on ``FREE_CELLS`` less 14 cells (8 + 2 + 4), a second registered
count of the hold buffer that never goes below zero.

E1 takes the reserve from a registered compare of that count with the
reserves of the two streams. A stream's count of held packets being written rises
with E2's hold and falls with its writer's last beat. The compare is made a cycle
ahead, so it also counts the held packet in E2, which the counts do not show yet.
It is made twice, without the arrival in E1 and with it on its stream, and in the
next cycle a copy of E2's hold bit picks one. E2 takes whatever E1 decided in the
cycle before, so the test counts an arrival only once it is held.

Link writes wait in a four-entry queue per bank, which forwards to every read of
the bank's link macro. A write to a waiting cell replaces its data. Once three
writes wait, the queue drains ahead of the engine's reads. The walk's cell is
looked up in the queue apart from E1's cell and from the cell of the other
reads, and the late reads only pick the result. A cell waits in the queue at
most once, so at most one entry matches.

``FREE_CELLS`` comes from a running total that the cells taken by the writers and
the header registers lower and the freed runs raise, so it follows the sum of the
banks' counts without an adder across the die. The takes and the freed run of a
cycle are known late, so they are registered before the total adds them, through a
prefix adder. The waiting header cells are added on the way into the
``FREE_CELLS`` register, which therefore lags the banks' counts by two cycles. A
header cell refilled in the cycle before is still in the total, whose take is a
cycle behind, so it is added only from the next cycle, and the count never
exceeds 2,048.

============================  ==========================================================
port                          order of priority
============================  ==========================================================
data macros                   engine walk read, engine header read, ae writer's header
                              write, sw writer's header write, ae writer's data write,
                              sw writer's data write
link queue entry              append, ae writer's splice, sw writer's splice, freed run
link macro                    E2's link read, a full queue, engine walk or give-up
                              header read, E1's link read, read-ahead, queued
                              write
============================  ==========================================================

The walk needs no link at a packet's last beat, so that read takes the data
macros alone and goes ahead while E2's link read or a full queue holds the link
port. A walk that goes on in the bank takes the port ahead of E2's link read,
which is refused and made again by the next continuation, because a release
runs several packets ahead of the walk and a later read costs it nothing. The
read keeps its place only when E1 holds an event of the same queue, since a
give-up there takes the link for its drain in the next cycle. A walk that goes
on waits, then, only for a full queue or such a read. E1's link read
goes only while E2, the walk and a give-up read no link anywhere and the bank's
queue holds fewer than three writes, so it never meets them and needs no place
in the early part of their priorities.

Writers
~~~~~~~

Each return stream has a writer, which takes the held packets at the head of its
stream FIFO and writes one beat per cycle into the read-ahead cell of its bank.
The cells of a run come in free-list order, so their links are already in place.
A release read in the bank refuses the write, and so does a header write or, for
the ``sw_rx`` writer, a data write of the ``ae_rx`` writer. The writer then moves to
a spare bank and queues one splice link for the run. After the last beat, the
header is written from registers once the splice has entered its queue, which is
when the packet counts as written.

Each writer has its own header write and two header registers, which it fills and
empties in turn. A last beat waits only while both hold a header. With two-beat
packets on both streams the two writers finish a packet every other cycle each,
so a single shared header write would be busy in every cycle and any refused
header would cost a beat for good. Two headers in one bank in one cycle go in
``ae_rx`` first. A writer's headers count as packets being written for the
release, so the release checks 14 header cells: five packets in each stream FIFO
and two headers waiting in each writer. A chain holds packets of its own stream
only, so E1 looks a chain head up among the seven cells of that stream and E2's
held packet.

Two banks for the next move are chosen a cycle ahead. Among the banks that can
take a cell, the first bank comes from the first of these sets that is not empty:

#. banks clear of refusals, of header cells and of the rest,
#. banks clear of refusals and of header cells,
#. banks clear of refusals,
#. any bank.

A write is refused in the other writer's bank, in the bank of the header of either
writer's packet in progress or at its FIFO head, and in the banks of both writers'
waiting headers. It is refused as well where a writer goes next. The other writer
is expected in its own bank, or in its first spare bank when its run moves. A writer
whose run moves keeps clear of both its own spare banks,
or else of its own bank. The spare banks are reset by the core reset, and the
header bank of the FIFO head counts only while a packet waits there or is in
progress, so the choice after a reset never depends on the power-up state.
The header cells are the two waiting cells and the last four that E2 took
(see Header cells), and the rest is the engine's last bank and the writer's own
bank. The second bank is searched after each possible first one at the same time,
from sets 2, 3 and 4 in that order.

The two searches run side by side from registers, and neither waits for the other
writer's choice or for the weighing below, which decides the target. A writer that
moves to its second spare bank is therefore seen there by the other writer a cycle
late. At the write, the writer weighs its two banks. A bank is refused there when
it holds the new packet's header, the ``ae_rx`` writer's target or a header write
of that cycle, so the ``sw_rx`` writer leaves a bank that both writers chose to
the ``ae_rx`` writer. A bank is refused as well when it lies among the other
writer's banks as they stand in that cycle (its run, its waiting headers and its
packet's header), which catches the other run's move to its second spare. A bank
is near a header when it holds a waiting or just taken header cell, which a refill
in the cycle of the choice can bring. The second bank is taken when only the first
is refused, or when neither is refused and only the first is near a header, or
only the first holds a waiting header cell. A waiting cell is the worse of the
two, because it usually becomes the header of the next packet that E2 takes,
often the next packet of the same chain. These compares use registered banks
and the FIFO head only. The bank's
read-ahead never gives a cell twice, and a refusal still sorts out what gets
through. What a writer must notice is a cell taken from its bank by the other
writer or a header refill between two of its beats, since its last cell's link
then names that cell. The writer keeps a flag for this and splices when it carries
on in that bank, just as after a restarted list.

A new packet may also stay in the writer's own bank. It does so when neither
spare can take its first beat clear of header cells, that is when each spare
is short of cells, refused or near a header, and the writer's bank is free,
unrefused, outside the other writer's banks and near no header. The refill
takes a header cell from a writer's bank only when no other bank can give one,
so such a run keeps apart from the headers of the packets that follow it. A
packet of two beats or more stays only once in a row. A walk through several
such runs in one bank holds that bank's link port for their whole length, and
their freed runs then fill the bank's link queue until the queue is forced
ahead of the walk. The stay select is formed from the same terms as the choice
between the spares and enters the same target multiplexer.

For example, two-beat held packets start on both streams in one cycle. Both
writers write from their first cycle, so the ``ae_rx`` and ``sw_rx`` writers each
finish a packet every other cycle, and both headers often go in together. With one
shared header write, and the bank choices made without the other writer's next
bank, ``ae_rx`` took 200 beats in 203 cycles and ``sw_rx`` in 208. The writers now
lose no cycle. The first beats of the two streams still meet in E0, which decides
one of them a cycle later, so one stream takes 200 beats in 201 cycles, because
its port slice holds the waiting beat for that cycle. One-beat held packets on one
stream alone go at one per cycle, since the two header registers of its writer
take a header in every cycle.

Whether a write goes in is known late, because a release read can take the
bank in the same cycle. The packet's fields therefore load in every idle cycle,
and the splice registers while no splice waits, so the bank's answer reaches
only the writer's counters and flags. The two next banks depend on the stream
FIFO head through the packet's header bank, but not on the target. Each stream
FIFO keeps the header bank of its head packet in a register for this. The search
for the first bank finds the lowest bank above the registered starting bank and
the lowest bank of all at once, and the second bank is searched after every
possible first one at the same time.

Each bank takes its write data from one writer or the other, by that writer's
target, and its header word in the same way. The 256-bit multiplexer in front of
every bank is most of the area the second writer costs. A writer always writes
the read-ahead cell of its target, so the bank takes the data address from its
own list, and the late target reaches only the macros' enables and the data.

Header cells
~~~~~~~~~~~~

Two header cells are taken out of the free lists ahead of time, never from a
bank that a writer aims at in that cycle. E1 records one and E2 consumes it, while
the other is offered to the next event. They still count in ``FREE_CELLS``.
A writer's target comes late, but it is always the writer's bank or one of its
two next banks, and those six are left out of the choice anyway unless no other
bank can give a cell. Only then is a bank chosen without them, outside the
writers' banks if possible, and the targets can only veto that choice for the
cycle. Only a writer with a packet in progress or at its FIFO head vetoes,
because an idle writer writes nothing. With cells left in a few banks, idle
writers aiming at the bank that the refill finds would otherwise keep the
header cells empty, and queues would be given up with free cells left.

Where the header cell lies matters for a release. The engine reads the header
on the data port, where the walk goes first. In a short chain, or one of
one-beat packets, the releases keep no packet in hand, so a header read that meets the walk of the
packet just before it waits for the walk to leave the bank, and ``tm`` loses a
beat. Releases of a long chain run up to seven packets ahead of the walk (five
jobs and two read headers), which hides such a wait.

Four rules keep headers and the runs of their chain apart:

* A header cell is taken from a bank outside the banks of the writers' last four
  data runs and outside their next banks when one can take it, and of the two
  cells waiting, E1 is offered the one outside the last four runs.
* The writers keep new runs away from the banks of the waiting header cells and
  of the last four header cells that E2 took. A held packet waits in its stream
  FIFO behind the packets before it, so a packet decided before a header is
  often written after it, and this rule keeps its run out of that header's bank.
* A header cell can be refilled in the same cycle as a writer picks its next
  bank, from a register that did not yet see it. The writer then takes its
  second spare bank when the first holds a waiting or just taken header cell
  and the second does not, or when only the first holds a waiting cell (see
  Writers).
* A writer that starts a packet and finds both spare banks refused or near a
  header cell stays in its own bank, which the refill leaves alone while
  another bank can give a cell (see Writers).

For example, a chain of 2 to 5 beat packets of one key was held at line rate.
With the first rule alone, headers and runs went round the eight banks at the
same pace with a fixed lag of four or five packets, and the release lost a beat
in about every hundred cycles (265.8 Gb/s). With it, and before the writers'
later rules, the same chain and fifteen other random seeds of it left at 268.9
Gb/s; with the current rules it loses three beats (Open points). Chains of 2 to 8 packets of 2 to 6
beats, each packet on a random return stream, still had a gap in 75 chains of
600, because a packet decided before a header could be written after it. With
the first three rules, the early header read and the last beat's read without
the link port, one chain in 600 kept a gap of one cycle. Chains of one-beat
packets still lost a beat in 2 to 5 chains of 100. In each, a header cell X.n
had been refilled from bank X and the run of the packet before it was put at
X.n+1, either because the refill came in the cycle in which the writer chose
its spares, or because the writer's first spare was refused and its second was
near that header, or because the header had been taken more than two takes
before the run was written. Over the ``registers-traffic`` run and the traffic
phase with seeds 1 to 32 (7,953 released chains), 82 chains had such a gap
before the fourth rule and the window of four takes, 12 with them, and 6 once
a spare without a waiting header cell was preferred.


Release engine
--------------

Jobs arrive from E2 in decision order. A release job may go straight to the
header stage when the FIFO is empty. A drain always passes through the FIFO,
because its first head may be written into it late (see Hazards).

The header stage reads a header from the two low data macros, and for a drain
also its link. Up to two read headers wait for the walk. The walk then reads one
data cell and its link per cycle, and takes the next cell from the link that
comes out of the macro. It reads only when the merge will take the beat in the
next cycle and the ``tm`` stage has room for it. At the first beat it frees the
header cell, and at each change of bank and at the last beat it frees a run.
Freed runs wait in a FIFO of eight. Its two oldest runs enter their banks' link
queues in one cycle when their banks differ, because a one-beat packet frees two
runs in its cycle and a chain of them would otherwise fill the FIFO and stop the
walk. A free also waits while E2 reads its bank's link.

A released packet's job reaches the engine from E2, a cycle after its decision,
so the header stage reads the head that a continuation in E1 decides on in the
same cycle, while no other job waits. The cell is the one that E1 sends to its
own link read. It comes late from a macro, as the walk's next cell does, and goes
to the data macros' address by the same kind of path. In the next cycle the
continuation's job confirms the read when it names the same cell, and it then
takes the place of a header read, so the next early read can go in that cycle.
Any other job, or none, drops the result. The merge grants the walk against the
release ticket that E2 writes in that cycle (see Merge and tm stage), so the
walk can start the packet right after a one-beat packet.

Whether the walk reads in a cycle is known late, from the link that has just
come out of a macro, so it is kept out of register enables where it can be.
The beat's fields, the released packet's queue and cell count, and the walk's
address register load every cycle and count only with their valid bits, and a
cycle's freed runs fill the next two places of their FIFO, the earlier one
first, so only the data and the pointers wait on the read.

The engine hands the hold buffer requests rather than reads: the walk's request
with its cell and whether it needs the link, and the header stage's request with
its cell, which is the early read's cell, the give-up's chain while a give-up is
active, or the job at the head. A give-up's link read and its lookup in the link
queue take the chain's cell straight from the engine's registers, so the early
read's late cell reaches only the data macros.
Each bank forms its own walk read from the request, its own link-port conflict
and the walk cell's bank. A header read that the walk holds back in its bank
leaves that bank to the walk, which the bank's priorities give anyway, so the
banks take the header request as it is. The writers' answers are formed the same
way, and the walk's late cell enters only the last gates. The read results come
back through multiplexers selected by one-hot registers of the bank, one each
for the walk, the header stage and the link read of E1 or E2.

A drain walks both chains and always takes the packet nearer expected. Its last
packet closes the group ticket.

For example, an in-order packet releases a chain of one-beat packets P1 to P4,
and ``tm`` stays busy:

=====  ==========================  =======================  ==========
cycle  E1                          E2 and header stage      walk
=====  ==========================  =======================  ==========
0      release P1
1                                  link P1, header P1
2      continuation: release P2,   early header P2          P1
       link P2
3      continuation: release P3,   job P2 confirms, early   P2
       link P3                     header P3
4      continuation: release P4    job P3 confirms, early   P3
                                   header P4
5      continuation: closes queue  job P4 confirms          P4
=====  ==========================  =======================  ==========

P4 is the chain's last packet, so no link is read for it. The walk's beats inside
a packet of two or more beats take the link port, and a continuation in such a
cycle falls back to E2's link read and comes two cycles after its release, which
the longer packet covers. Once the releases run ahead of the walk they keep up
to five packets in hand.


Merge and tm stage
------------------

E2 writes up to two tickets per cycle into a 16-entry FIFO. A stream ticket sends
the packet at the head of that stream's FIFO, once its destination says merge. A
release ticket sends one released packet, and a group ticket all packets of a
give-up. The engine reads a beat one cycle before the merge takes it, so its
grant looks at the ticket that will be current in the next cycle. When the FIFO
holds no further ticket, that is E2's first ticket of the cycle, which the grant
takes from E2's registers.

The ``tm`` stage is an output register with a two-entry FIFO behind it. Every
push is granted against the registered fill, so ``tm_ready`` only loads the
output register, through its clock gate, moves the FIFO pointers and picks the
fill prepared for each of its answers. Three
places are the least that keep one beat per cycle: with ``tm_ready`` high the
output register holds one beat, the engine's read of the last cycle brings the
next, and the grant must leave room for both. A fourth place only shortens the
pause after ``tm_ready`` falls, which the traffic manager's own admission
decides anyway.

The payload of the output register has no reset, and it loads whatever the
stream heads show while no beat is pushed. Its ``sop`` and ``eop`` flags are
therefore separate flops with a reset, which load zero with the register when
it takes no beat. ``tm_sop`` and ``tm_eop`` are then known from reset on, as the
four-state check asks of every control output.


Latency
-------

=====================  ===================================================  ======
path                   cycles                                               bound
=====================  ===================================================  ======
fast path              accepted 0, E0 1, EL 2, E1 3, E2 4, merge 5,         6
                       on ``tm`` 6
held packet            decision 0, header read 1, first data read 2,        5
                       merge 3, on ``tm`` 4, counted from the accept cycle
                       plus 2, which is one before E1
=====================  ===================================================  ======

The decision is E1. The interface contract counts it, for an in-order trigger, as
the accept cycle plus 2, which EL has moved one cycle before E1, so the held
figure is 5 at the bound. It holds when nothing is ahead in the merge, from any
bank. Both latencies are now at their bounds, so a further stage in front of E2,
or between a header read and the first data read, does not fit.

A first beat enters its stream FIFO when E0 picks it, and the merge can take it
four cycles later, when E2 has pushed its destination. With one beat pushed and
one popped each cycle the FIFO then holds four beats at the start of a cycle, so
it needs a fifth place to take a beat in every cycle. The FIFOs read through
one-hot pointers, because their heads feed the writers' and the merge's choices
at the start of a long cycle.

A held packet ahead of an in-order one in the same FIFO has its destination a
cycle or more earlier, and its writer pops it at one beat per cycle. A one-beat
held packet decided just before is popped in the in-order packet's E2 cycle, so the
fast path keeps its 6 cycles, and each further beat ahead adds one. Held packets
in the other stream's FIFO have their own writer and cost nothing.


Hazards
-------

==================================================  ===========================================================
hazard                                              handling
==================================================  ===========================================================
back-to-back events of one key                      E2's entry bypassed into the lookup register, E1's taken
                                                    from E2 at the start of the next E1, next-expected
                                                    forwarded in E0, while an event waits, and in E1
two keys allocating in consecutive cycles           E1 skips the entry E2 allocates, using the second free entry
timeout meets an arrival or a release               the scanner skips releasing entries, E1 drops a stale stamp
next chain head unknown after a release             E1 reads the released head's link for a continuation in the
                                                    next cycle, else E2 reads it and the continuation comes
                                                    through EL, ahead of the picked event
E1's link read on a port that another reader takes  read only while E2, the walk and a give-up read no link and
                                                    the bank's queue holds fewer than three writes, else E2
                                                    reads the link
E2's link read in the bank of a walk that goes on   refused unless E1 holds an event of the same queue, and
                                                    read again by the next continuation
E1's link read of a cell that E2 appends to         not made while E2 appends to the same queue, E2 reads the
                                                    link in the next cycle
cycle kept for a continuation that does not come    void, E2's flop shows whether the release used E1's read
give-up in the cycle after a release                the drain's pending chain is written with the continuation's
                                                    link as E2 pushes the job
release reaches a packet still being written        the release is deferred with expected on the packet, and the
                                                    writer's report has the queue visited out of turn
drain reaches a packet still being written          the engine's header stage waits for it
cell report after its queue gave up or closed       dropped, its generation is no longer the entry's
empty free list gets a freed run                    the list restarts and a writer that carries on there
                                                    splices over the gap
append made while a walk runs                       link queue forwards to reads
run split over banks                                one splice link, queued before the header is written
header cell taken from a writer's bank              header cells leave the banks the writers aim at alone
both writers aim at one bank                        the ``sw_rx`` writer takes its other spare bank when the
                                                    first holds the ``ae_rx`` writer's target, either writer
                                                    when the first lies in the other writer's banks, else it
                                                    is refused and moves on
two headers ready in one cycle                      each writer has its own header write and two header
                                                    registers, the ``sw_rx`` report waits a cycle
cell taken from a writer's bank between its beats   the writer splices when it carries on in that bank
header read or link read in the walk's bank         headers kept out of the banks of the runs around them,
                                                    a new packet without a spare clear of headers stays in
                                                    its writer's bank, a last beat reads without the link
                                                    port
early header read that the decision does not take   dropped unless E2's next job names its cell, taken only
                                                    while no other job waits or the job confirms the last one
one-beat packets freeing two runs per cycle         two freed runs of different banks enter their link queues
                                                    in one cycle
early read walked before its ticket is in the FIFO  the grant looks at E2's ticket when the FIFO is empty
                                                    behind the current one
freeing while a run is taken                        runs spliced at the tail, cells taken at the head
buffer exhausted while packets are written          289 cells reserved for each stream writing held packets, 292
                                                    for one writing more than one
link queue overflow                                 drain ahead of reads at three entries, no splice or free
                                                    while E2 reads that bank's link
tm back-pressure                                    reads granted against the stage's registered fill
==================================================  ===========================================================


Open points
-----------

These were measured with the project testbench and with trial synthesis of the
whole block.

* Released chains. The placement rules can still, rarely, leave a released
  header in the bank of the data cell of the packet before it. The early
  header read then meets the walk in that bank and waits a cycle. The
  ``registers-traffic`` run and ``make bench-queues-160`` have no idle chain,
  but the traffic phase with seeds 1 to 32 (81 queues, 7,712 released chains)
  has 12 chains with an idle cycle on ``tm``, and with seeds 1 to 12 at 160
  queues (2,892 chains) 2. Each of the 12 at 81 queues is such a header
  read, in a chain that kept no packet in hand, and in all 12 the header cell
  lies just below the first data cell of the packet before it. The
  workload's released chains of 2 to 5 beats, with seeds 1 to 16, lose no
  beat. This still falls short of the interface contract's rate for a
  released chain.
* Timing. With the flow's constraints, synthesis finds the clock out of reach
  and relaxes every path to its worst, so its figures for single paths swing by
  some 70 ps between small changes of the RTL, and the placement moves single
  groups by as much again. Release 1.1 closed after routing with 18 ps to
  spare. The writers, the early header read and E1's link read add paths out
  of the link macros into the banks' port control and the writers' take, and
  the second writer and the scanner's flags add searches. After the restructuring
  described above, the current RTL meets setup after placement and misses it
  by 8.7 ps after routing and the ECO (12.3 ps in the memory test mode). The
  worst ends are the two clock gates that synthesis infers for writer 1's beat
  counter: their enable comes late through the writer's decision, and their
  clock pin sees the clock about 115 ps before the registers that launch it.
  Without those gates the layout did not route. The runs are recorded in
  Placed timing of the egress RTL and in the run records (N32 to N38).
* Size. Synthesis with the flow's script gives these counts:

  ===========  =======
  queues       cells
  ===========  =======
  64           76,827
  80           81,855
  81           82,027
  82           82,423
  88           84,487
  96           86,269
  128          95,512
  ===========  =======

  These counts are for the RTL before the placed timing changes. The RTL of
  50315c0 takes 85,698 cells at 81 queues, against 82,295 for 57f5118 with the
  same script, and the sweep has not been repeated on it. Release 1.1 took
  86,480. At 81 queues the flow's synthesis gives 90,302 cells for the current
  RTL (run N30). Of the growth, the scanner's second read for its out-of-turn
  visits costs about 1,400, the second writer about 2,700, most of it the data multiplexers in front of
  the banks, and the writers' own header writes, their second header registers
  and their bank choice about 850. The early header read, the freed-run FIFO of
  eight and the header placement rules cost about 1,200, E1's link read with
  the second output of the freed-run FIFO about 800, and the copies and
  prepared paths that keep the new paths short about 300.

  81 hold queues came nearest the planned 82,000 cells. At a free period the
  same RTL takes about 4% more cells (99,308 at 128), so the choice should be
  made again once synthesis no longer relaxes the clock. The reference model's
  ``table_full`` case is written for 128 queues.
