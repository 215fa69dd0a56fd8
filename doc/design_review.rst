Design review
=============

Before design work started, the plan was given with the requirements to reviewers
who had no part in it. Each took one kind of fault across the whole design
(ordinary operation, then limits, errors and mode changes, then the budgets),
worked concrete cases through the plan and reported only faults it could show. The
plan was fixed for each of them, and the specification carries the fixes. Rows R1
to R12 are that first review.

Later changes to the architecture went through the same kind of review. A second
review of the plan and the interface contract found the cases D1 to D6. D7 and D8
settle points that the plan had left open, and they are reviewed here the same way.
D9 and D10 are changes made after placement, and D11 is a weakness found later
and fixed without a change at the ports. D12 to D15 restructure the egress RTL for placed timing without changing
what the ports show, so the testbench runs and the placed slack cover them. Rows
P1 to P3 are cases that the protocol models found, F1 to F9 faults found at
the ports of release 1.1, M1 to M5 at the ports of the mended RTL and J1 to J3
at the ports of the signed-off RTL.

The last column names the testbench run (``+test=NAME``) that must show the fault
is gone and, where there is one, the directed case of the reference model (in
``tests/cases``, all of which the run ``+test=cases`` plays) or the protocol model.
The reference model's self-test repeats the ordering cases R1, R2, R5, R7 and R8,
the window edges, the epochs and the give-up causes. Results are kept with the
runs, not in this table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The kit's SRAM models OR each write into the stored word and start unknown.
       Key 0x123 with sequence 0, 1, 2 stores 3 at the second update, so packet 2
       is judged late. The clear walk leaves X, and March C- fails its first w0
       after w1.
     - high
     - Every simulation uses the project's behavioural macro models, in which a
       write replaces the word and the read port is undefined in a write cycle.
     - every run; ``+test=order`` (key 0x123, 0, 1, 2); ``+test=mbist``, and
       ``make bench-stuck-bit``, in which the same run must fail on a 256x64
       model with a stuck bit; case ``r1_one_key_sequence``
   * - R2
     - Key 0x155 holds P1 and P2. P0 arrives in order and releases P1, but nothing
       moves expected past P1, so P2 waits behind itself until the timeout. A walk
       can also miss an append that lands while it runs.
     - high
     - Each released packet moves expected one past itself. A continuation ahead
       of expected stops the walk and becomes the head. Link writes wait per bank
       and forward to reads.
     - ``+test=order`` (P1, P2 held, then P0; P3 offered with P0); cases
       ``r2_release_chain``, ``r2_append_during_release``
   * - R3
     - With LIFO free lists, a writer that moves to another bank, or a run freed
       between two of its allocations, leaves a stale link inside a packet's chain.
       A later release sends the wrong beats and reuses a live cell.
     - high
     - Each bank's free list is a FIFO. Cells are taken at the head and freed runs
       spliced at the tail. A writer that changes bank writes one splice link.
     - ``+test=order`` (a release read meeting a writer mid-packet);
       ``+test=soak`` (every released beat checked, free cells back to 2,048 after
       the drain)
   * - R4
     - A link read and a link write per held cell on one single-port 256x32 let a
       held packet in at half a beat per cycle (134 Gb/s). A released chain of
       65-byte packets left at 262 Mpps against 294 Mpps offered.
     - high
     - One header cell per packet, written once at the last beat. A packet's data
       cells are a run from one free list, whose links already chain it. The header
       comes from another bank, the engine reads the next header while data
       streams, and free cells are read ahead.
     - ``+test=workload`` (one key held at line rate with 64- and 65-byte packets,
       held-in and released-out rates)
   * - R5
     - A queue at its cell limit gets one more packet. The head was released and
       the new packet followed it ahead of the rest, so ``tm`` carried P1, P21,
       P2 to P20.
     - high
     - A give-up sends the whole queue under one merge ticket, ahead of the new
       packet's ticket, and expected moves past both.
     - ``+test=giveup`` (queue filled to ``QUEUE_LIMIT``, then one more); case
       ``r5_queue_limit``
   * - R6
     - A core reset alone while key K has packets 33 to 39 in the return paths.
       Afterwards 36 to 39 are held as early against expected 0, go out in the
       middle of the new flow, and stale packets fill the table.
     - high
     - A two-bit reset epoch in tag bits [23:22], stepped by a core reset alone.
       A packet of another epoch goes out as late and is never held.
     - ``+test=resets`` (core reset alone in mid-traffic, packets of one key in
       both return paths); case ``epoch_core_reset``; model ``rsq_protocol``
   * - R7
     - Expected 3, packet 3 lost in software, 5 back from the fast path, then 4
       from software. 4 was appended behind 5, so the timeout sent 5 and then 4 as
       late.
     - high
     - Software packets go ahead of the fast-path run in the queue. Superseded by
       D1, which keeps one chain per stream.
     - ``+test=timeout`` (5 fast, then 4 software, 3 lost; ``tm`` carries 4, 5
       after the timeout); case ``r7_two_return_paths``
   * - R8
     - A timeout is posted in the cycle the missing packet arrives. The arrival
       releases the head, then the stale timeout releases it again, so it appears
       twice and its cells are freed twice.
     - high
     - A releasing flag per entry, which the scanner skips. A timeout carries the
       stamp it saw, and E1 drops a stale one.
     - ``+test=timeout`` (short timeout, missing packet offered across the expiry
       cycle); ``+test=soak`` (random losses, short timeouts, no duplicate); cases
       ``r8_timeout_race``, ``r8_timeout_race_restart``
   * - R9
     - ``tm_ready`` falls while a released chain streams through a two-entry skid.
       The read already issued leaves the macro with nowhere to go and is lost.
       Credits on two entries would cap releases at two thirds of line rate.
     - high
     - The ``tm`` output stage is a FIFO that holds every beat already read, and
       the engine reads only against free entries.
     - ``+test=pressure`` (long held chains released into a stalling ``tm``,
       every beat checked)
   * - R10
     - After MBIST the link memories hold the last background, so every next-cell
       pointer is wrong when traffic starts without a core reset.
     - high
     - The clear walk and free-list rebuild also run when ``mbist_mode`` falls.
     - ``+test=mbist`` (traffic after the test, no core reset); case
       ``mbist_restart``
   * - R11
     - Lookup, decision and entry write of the hold-queue table in one cycle take
       about 1,130 ps at 128 entries on LVT (-180 ps), and -218 ps at 160.
     - high
     - Lookup in E0, decision in E1 and entry write in E2. The entries that E1
       and E2 are writing are bypassed into the registered lookup, and E2 feeds
       the next E1, so events of one key in consecutive cycles see each other.
       The lookup later moved to a stage of its own (D9).
     - placed timing at the slow corner with scan and clock gates; synthesis
       timing at ``HOLD_QUEUES`` = 160
   * - R12
     - The in-order packet that triggers a release leaves first, so a 1,518-byte
       trigger puts the first held beat on ``tm`` 50 cycles after the decision.
     - medium
     - No design change. The bound can only hold with nothing ahead in the merge,
       so the held-packet latency is measured from the decision for a release
       with nothing ahead of it, from the farthest bank.
     - ``+test=latency`` (61 releases by one-beat triggers that have left, with
       more than seven banks of cells held, so that released packets start in
       every bank)

The first review also checked these figures and found them closing on its own hand
estimates: 30,899 um2 of macros and a 345 x 215 um core at 62%, about 20 um for
each pin channel with ten macros a tier, 1,051 west and 987 east pins on M4 and M6,
the farthest-bank read at about 700 ps, about 35 ps to spare from ``tm_ready`` to
the output stage on LVT, about 170 ps on the link-to-address path of a release, and
about 5,120 cycles of MBIST. The specification derives each of them again.

Changes after the plan
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Flows A and C share a 12-bit key. 0 is a miss of C, 1 to 10 hits of A, 11 a
       miss of C and 12 a hit of C. The fast path returns 1 to 10 and 12, held as
       the fast run. Software returns 0, which starts the release, and then 11
       while the release is still walking. 11 lies above the fast-run head, so it
       cannot be inserted in one chain, and the give-up sends 12 ahead of 11
       although nothing was lost.
     - high
     - Two chains per queue, one per return stream, each append-only. A release
       takes whichever head equals expected and looks at both heads again after
       each packet. A timeout jumps to the nearer head. A give-up merges both
       chains in sequence order.
     - ``+test=order`` (``tm`` carries 0 to 12, nothing late, no give-up); case
       ``shared_key``; model ``rsq_protocol``
   * - D2
     - After a core reset the epoch is 1. A control reset alone clears it to 0
       while packets of epoch 1 are in the return paths. They all go out late
       although the core lost nothing, and after the next core reset the old
       epoch-1 packets match again and are held against fresh state.
     - high
     - The epoch is cleared only while both resets are asserted together. A
       control reset alone keeps it, and a core reset alone steps it.
     - ``+test=resets`` (control reset alone after a core reset, packets in
       flight stay in order and not late); cases ``epoch_control_reset``,
       ``epoch_both_resets``
   * - D3
     - Expected 0, packet 0 lost, single-beat packets 1 to 511 held. Packet 512
       arrives with ``d`` = 512 and goes out as late, ahead of 511 older packets.
     - medium
     - Packets are held only up to 383 ahead. ``d`` from 384 to 511 gives the
       queue up, so a long hold is released before newer packets could count as
       late.
     - ``+test=order`` (``d`` = 383, 384, 511 and 512); ``+test=giveup`` (hold
       up to 383, then 384); cases ``window_edges``, ``hold_383_then_384``
   * - D4
     - Key A from ``ae_rx`` is allocated by E2 in the cycle in which key B from
       ``sw_rx`` is in E1. E1 still sees the entry as free, both keys take it,
       and A's chain is lost. The same-key bypass does not catch it because the
       keys differ.
     - high
     - E1 leaves the entry that E2 is allocating out of its free-entry choice and
       its table-full test, whatever its key.
     - ``+test=order`` and ``+test=giveup`` (two new keys on the two streams in
       consecutive cycles, the second with one entry left); case
       ``two_keys_allocate``
   * - D5
     - A 288-beat packet from ``ae_rx`` is being held when the packet before it
       arrives in order. The release reads its header cell before the last beat
       has written it, sends stale beats and frees cells that the writer still
       fills.
     - high
     - No packet is released, by a release, a timeout or a give-up, before its
       last beat and header are written. The release engine waits for the writer.
     - ``+test=order``, ``+test=giveup`` and ``+test=timeout`` (a release, a
       give-up and a timeout each reaching a packet still arriving, data checked);
       case ``release_waits_for_writer``
   * - D6
     - The action engine resets in the middle of a packet and starts again with a
       first beat on ``ae_rx``. The held packet that was being written never ends,
       so the writer never finishes, and by D5 the release of that key waits
       forever. After a core reset of the block, continuation beats arrive with no
       first beat.
     - medium
     - After a core reset each input drops beats until the next first beat. A
       first beat on an input with an unfinished packet makes the input slice
       insert one closing beat (``eop`` = 1, ``empty`` = 31, data zero), counted
       in ``CUT_COUNT``. Outputs cut by a core reset start again with a first beat.
     - ``+test=resets`` (closing beats at each input; core reset with a long
       packet half through ``ae_rx`` and out on ``tm``)
   * - D7
     - The table is full, key K has no queue, expected is 3 and packet 5 arrives.
       The plan's give-up has no chain to send and no rule for expected. If 5 is
       sent and expected stays 3, then after 3 and 4 packet 6 is held waiting for
       5, which has already gone, until the timeout.
     - medium
     - The give-up causes are listed in the specification. With no queue and the
       table full, only the arriving packet is sent, expected becomes its number
       plus one, and ``OVERFLOW_COUNT`` counts it.
     - ``+test=giveup`` (each cause, the table filled one key at a time until the
       first give-up); cases ``table_full``, ``buffer_reserve``,
       ``chain_order_give_up``; model ``rsq_protocol``
   * - D8
     - With ``mbist_mode`` high, a beat accepted on ``cls`` reads the ingress state
       while the collar drives the macro, and leaves stamped with a test
       background for its sequence number.
     - medium
     - No stream input is ready while ``mbist_mode`` is high. When it falls, the
       clear walk and the free-list rebuild run as after a core reset, and the
       counters and the epoch are kept.
     - ``+test=mbist`` (every input offered a beat during the test, traffic after
       it)
   * - D9
     - At 128 entries the key compare over the whole table and the decision in
       one cycle missed the clock by about 370 ps after placement. The compare
       started from E0's choice of event, and E1 started from the next-expected
       macro.
     - high
     - A lookup stage EL between E0 and E1. The compare starts from the picked
       key's register, and E1 decides from flops. Bypasses from E2 into EL and
       into the start of E1 keep back-to-back events of one key right. Both
       latencies grow by one cycle to their bounds (6 and 5), and the stream
       FIFOs grow to five beats to keep one beat per cycle.
     - placed timing at the slow corner; every bench run, with
       ``+test=latency`` measuring 6 and 5 and ``+test=workload`` the rates;
       case ``same_key_back_to_back``
   * - D10
     - The port readies were gated by the synchronized reset, so the reset tree,
       and in scan mode the reset pin through the synchronizer's bypass, reached
       the ready outputs. Placed timing showed -113 ps on ``sw_rx_ready``.
     - high
     - Each ready comes from flops, gated by the last stage of its clock's reset
       synchronizer, taken before the scan bypass, which releases the logic
       behind the port on the same edge. In scan mode a ready returns two clocks
       after the reset pin is released.
     - placed timing of the ready outputs; ``+test=resets`` (a beat or an
       access offered in the first cycle after each reset)
   * - D11
     - A packet that finishes after its queue gave up, or one released after a
       give-up, reports its cells into the cleared entry. If another key has
       taken the entry, its cell count is off by those cells, and it can give up
       early at ``QUEUE_LIMIT``.
     - medium
     - A 5-bit generation per entry, stepped when E2 gives the queue up or
       frees it. Held packets and release jobs carry the generation of their
       entry, and the table drops a report whose generation is no longer the
       entry's. The ticket FIFO bounds the steps a report can see to fewer
       than 20, so five bits do not wrap.
     - ``+test=cases`` with a ``QUEUE_LIMIT`` of 20 cells. In case
       ``d11_give_up_while_writing`` key A gives up while its 288-beat packet
       is still being written, key B takes the freed entry, and A's packet
       ends. B must still hold at 18 cells and give up at exactly 20. In case
       ``d11_close_while_releasing`` A's queue closes while its 288-beat
       packet streams on ``tm``, and B takes the entry before that packet
       gives its cells back. B must give up at exactly 20 cells.
   * - D12
     - After placement with setup repair (57f5118) a continuation missed the
       clock by 170 ps. The link came out of a bank's link macro and the bank
       multiplexer at about 460 ps, then went through the chain-head compare,
       the busy compare against 13 header cells and the whole E1 decision into
       E2's register (76 endpoints).
     - high
     - E1 decides a continuation whose chain goes on from three tests on the
       link (new head expected, still being written, last of its chain) and the
       entry's flops. That result replaces the general decision at the end of
       E1. E2's next-expected word and value are the release's whatever the
       tests give, since they count only with the write.
     - placed timing; every bench run, with ``+test=workload`` at 268.9 Gb/s
       for chains of short packets; cases ``give_up_during_release``,
       ``release_waits_for_writer``
   * - D13
     - The release engine's read is known late, from a header's first cell or
       a link just read. It fanned out through the bank decode into the
       writer's answer and every register behind it, the stream FIFO counts,
       the banks' free-list counters and link-queue forwarding, and the data
       macros' address pins: -89 to -163 ps at about 900 endpoints.
     - high
     - The engine hands the banks its walk and header requests. Each bank forms
       its walk read from early per-bank link-port conflicts and the walk
       cell's bank, takes the header request as it is (the walk has priority in
       the bank anyway), and looks up the walk's cell in its link queue apart
       from the other cells. The writer's answer is formed the same way. The
       writer loads its packet fields while idle and its splice registers while
       no splice waits, and each bank prepares its list count for both refill
       outcomes.
     - placed timing; every bench run, with ``+test=latency`` measuring 6 and 5
       and ``+test=pressure`` and ``+test=soak`` checking every released beat
   * - D14
     - The writer's two next banks started from the stream FIFO read pointers,
       went through the head packet's header bank and the target, and took two
       round-robin searches in series (-119 ps at 57f5118). The header-cell
       refill waited on the target the same way (-108 ps).
     - high
     - One-hot FIFO read pointers and a register that holds the head packet's
       header bank. The next banks are worked out for the head of each stream
       and the served stream picks one; each search is a fixed priority encoder
       selected by the registered starting bank, and the second bank is
       searched after every possible first one at once. The refill choice is
       made without each of the writer's three possible targets, and the target
       picks one.
     - placed timing; ``+test=workload`` (held chains at 268.9 Gb/s, which
       rests on the header-cell rule); ``+test=order``
   * - D15
     - Registers that drive the whole die: ``FREE_CELLS`` added eight bank
       counts across the die in one cycle (-96 ps at 57f5118), and the timeout
       scanner decoded its position into an 81-way multiplexer before the age
       test (-32 ps). The bank selects of the walk, header and link read results
       drove 256-, 89- and 21-bit multiplexers through decoders. Each of these
       got worse as the other paths were shortened (Placed timing of the egress
       RTL).
     - medium
     - A running total of free cells, changed by the cells taken and the runs
       freed, replaces the sum with the same two-cycle lag. The scanner's
       position and the three read-result selects are one-hot registers.
     - placed timing; ``+test=soak`` (free cells back to 2,048 after the
       drain); ``+test=timeout``; ``+test=registers``

Found at the ports of release 1.1
---------------------------------

Driving the ports of release 1.1 against the requirements, the interface
contract and the specification found the cases F1 to F9. Each has a check in the
testbench that failed on the RTL of release 1.1 and passes on the mended RTL. F6
to F8 depend on where in a cycle an asynchronous edge lands, which an RTL
simulation does not show by itself. Each is covered by a directed case with the
split forced (``make bench-split``): the case holds one register at its old value
through the next clock edge, so that it takes the edge one cycle after the rest,
and checks the outcome. On release 1.1 the cases forced the registers that sampled
the input apart. On the mended RTL each input has one first sampling register,
and the case forces it late and also runs it unforced. No structural check stands
in for any of them.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Two unused keys send sequence 1 to 150 of 64-byte packets back to back,
       one on each return stream. The reserve counted every held packet from its
       decision until the writer had taken its last beat, and the single writer
       let up to seven wait, which asked for 2,023 free cells. One key gave up
       at its packet 56 with about 1,700 cells free.
     - high
     - A new packet needs its own 289 cells plus a reserve for each return
       stream that is writing held packets, 289 for one and 292 for more, as the
       interface contract (Hold queues) and the specification (Hold buffer)
       state.
     - the ``registers-traffic`` run (reserve cases A, B and C, no give-up);
       ``make bench-queues-160``
   * - F2
     - A 288-beat held packet on ``sw_rx`` stopped ``ae_rx`` for its whole write,
       because one writer served both streams in turn, and the in-order packets
       behind a held one on ``ae_rx`` reached ``tm`` 275 cycles after they were
       taken.
     - medium
     - A writer for each return stream, in different banks. The interface
       contract defines the fast path's contention (Latency) and the rate of
       one-beat held packets (Rates).
     - the ``registers-traffic`` run (in-order packets within 6 cycles
       beside held ones, held packets on both streams at one beat per cycle)
   * - F3
     - A released chain of short packets left ``tm`` idle for a cycle now and
       then: a one-beat packet was followed by an empty cycle while the next
       release waited for its continuation, and E2's link read of a released
       header took the bank's link port ahead of the walk. Once those were
       mended, chains of one-beat packets still lost a beat in about 4 of 100,
       where a writer had put the run of a packet in the bank of the next
       packet's header cell.
     - medium
     - See the egress microarchitecture (Writers, Header cells, Release
       engine). About one chain in 900 still loses a beat (Open points).
     - the ``registers-traffic`` run (the report's chain and 240 random
       chains, 100 of them of one-beat packets and 60 of 1 and 2 beats, no
       idle cycle inside a release)
   * - F4
     - ``TICK_DIV`` 0 and ``TIMEOUT_TICKS`` 4095: the 12-bit age wrapped, so an
       entry was due only for one step in each 4,096, and the scanner, coming by
       every ``HOLD_QUEUES`` cycles, could miss it for ever (no timeout in
       400,000 cycles at 160 queues).
     - high
     - The timebase and the stamps are 13 bits, so an entry stays due for at
       least 4,097 steps.
     - the ``registers-traffic`` run (4095 and 4094, 4000 as a control);
       ``make bench-queues-160``
   * - F5
     - The clear walk after a memory test reset the sequence state but kept the
       epoch, so packets stamped before the test and returned after it were
       judged against the new numbers, and a flow left out of order.
     - high
     - The end of a memory test steps the epoch, as a core reset does.
     - ``+test=mbist`` (flow F across the memory test: old packets late, new
       ones in order)
   * - F6
     - A core reset alone reached two registers of the epoch step as data
       through different logic, so the step could be lost or made twice. A
       control reset alone reset the settings synchronously from a reset whose
       assertion is asynchronous, so their bits could change an edge apart.
     - high
     - Each reset reaches the epoch through one synchronizer, and the control
       registers take the control reset through one synchronizer and change on
       one edge.
     - ``make bench-split`` (core reset alone: epoch steps once; control reset
       alone: no mix of old and default settings)
   * - F7
     - ``ctl_rst_n`` fed two synchronizers, one for the AXI readies and one for
       the request registers. If the readies' released an edge first, a waiting
       read and write were taken and lost, and the master hung.
     - high
     - One synchronizer per reset pin. The readies take its last stage and the
       request registers' reset, so both leave reset on the same edge.
     - ``make bench-split`` (control reset released late: the read and the write
       are answered, ``TICK_DIV`` reads 7)
   * - F8
     - ``mbist_mode`` was sampled unsynchronized by three registers. If they took
       its fall on different edges, the start of the clear walk was lost, and
       the block stayed closed until a core reset.
     - high
     - One synchronizer; every register that acts on the memory test takes its
       output.
     - ``make bench-split`` (memory test end: ``init_done`` rises and
       ``cls_ready`` returns)
   * - F9
     - ``axi_rvalid`` and ``axi_bvalid`` stayed high after ``ctl_rst_n`` fell,
       until the next ``ctl_clk`` edge.
     - low
     - Both are gated by the reset synchronizer's last stage, which the pin
       clears at once.
     - ``+test=registers`` (both low 5 ps after the fall)

Found by the power-up runs
--------------------------

Sign-off's gate-level runs start from random register states, where the
testbench's own runs start from zeros. ``make bench-power-up`` repeats every run
of the testbench from random states (seeds 1 to 8), and found the case G1. Its
dependence on the power-up state is mended, and the veto behind it is mended for
idle writers.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - From some power-up states the hold-buffer banks fill in another order.
       With cells left in three banks, the writers, idle, aimed at their spare
       banks, and their targets vetoed every bank that the header refill found.
       The header cells stayed empty, and a queue of 14 held packets was given
       up at its fifteenth with 395 cells free (``latency`` from state 6). From
       other states a packet was given up with 289 free cells (``giveup``).
     - high
     - The spare banks are reset, and an idle writer's bank choice ignores the
       stream FIFO's unreset header fields, so every power-up state now fills
       the banks in the order that zeros give, and the runs pass. A writer
       with no packet in progress and none at its FIFO head writes nothing, so
       its target no longer vetoes the refill. Writers that are writing can
       still veto every bank with cells left. Searching a bank apart from both
       targets mended that too but put the late targets in front of the
       refill's search and missed the clock in synthesis (runs N19, N20).
     - ``make bench-power-up`` (96 of 96 pass); sign-off's gate-level runs
       and coverage build (``giveup``, which met the idle veto after the
       writers' stay rule)

Found by the protocol models
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Two packets wait and a timeout starts their release. A packet that cannot
       be held arrives before the walk's continuation comes back. If the give-up
       freed the entry, the continuation would reach a free entry, or one that
       another key has taken since.
     - high
     - The entry stays valid and releasing with empty chains until the walk's
       continuation frees it. A packet of the key that arrives meanwhile is held
       in it.
     - case ``give_up_during_release``; model ``rsq_protocol``
   * - P2
     - Two queues release at once and each walk posts a continuation. There is
       one continuation slot in front of E0, so the second continuation has
       nowhere to go until E0 takes the first.
     - high
     - E0 takes a continuation before any other event, and a second walk waits
       until the first continuation has been taken.
     - case ``two_keys_release_together``; model ``rsq_pipeline``
   * - P3
     - Key K holds 2 from ``sw_rx``, other keys fill the buffer to its reserve,
       and 1 arrives. It cannot be held, so ``tm`` carries 2 and then 1, both not
       late, with no reordering in the return paths.
     - low
     - No design change. The interface contract allows a give-up packet to leave
       after higher numbers, and the testbench must allow it too.
     - case ``reserve_give_up_behind``; model ``rsq_pipeline``

Found at the ports of the mended RTL
------------------------------------

Driving the ports of the mended RTL (c74ff36) against the requirements, the
interface contract and the specification found the cases M1 to M5. Each has a
case in the ``registers-traffic`` or ``resets`` run that failed on c74ff36 and
passes now (testbench notes, Runs and Faults found).

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The buffer filled to 289 free cells, then a 288-beat packet held and an
       in-order packet behind it on ``ae_rx``. The writers never use a bank's
       last read-ahead cell nor the two waiting header cells, so the held packet
       waited for cells that no writer could reach, and the in-order packet
       behind it stopped the merge until a core reset.
     - high
     - The reserve is tested on the free cells less 14: one in each bank, the
       two header cells and two beats of each writer that the count shows late
       (interface contract, Hold queues).
     - ``registers-traffic`` (last cells, filled towards 289, 290, 302 and 303
       free cells)
   * - M2
     - With 500 free cells and nothing being written, an early packet decided
       just after in-order arrivals on the other stream was given up, because
       the reserve counted each arrival in E1 as being written whether or not
       it was held.
     - medium
     - The reserve test is made with and without E1's arrival, and E2's hold bit
       picks one a cycle later.
     - ``registers-traffic`` (reserve beside in-order arrivals)
   * - M3
     - Releases of 9 to 12 keys at once left ``tm`` idle for 18 to 58 cycles
       (99 to 137 at 160 queues) while released packets waited. A queue named
       while the list of four deferred releases was full waited for the timeout
       scanner's round.
     - medium
     - A flag per queue in place of the list, and the lowest flagged queue goes
       to the scanner next, so no deferred release waits for the round.
     - ``registers-traffic`` (releases of many keys); ``make bench-queues-160``
   * - M4
     - From some power-up states, held two-beat packets on both streams took 202
       and 201 cycles for 200 beats each. The spare banks came from registers
       that no reset set, and the ae writer kept clear only of the sw writer's
       first spare, so both could aim at one bank a cycle after the sw writer
       moved to its second.
     - medium
     - The spare banks are reset, and at the move each writer counts a spare
       that lies in the other writer's banks as refused, so it takes its other
       spare or stays in its bank. Keeping the ae writer's search clear of the
       sw writer's second spare instead cost each stream a cycle in about 61
       with held packets of 3 to 12 beats on both streams.
     - ``registers-traffic`` (held rate after power-up) in ``make
       bench-power-up``
   * - M5
     - ``FREE_CELLS`` read 2049 a few hundred cycles after a short core reset: a
       refilled header cell was counted in the header registers a cycle before
       its take reached the running total.
     - low
     - A refilled header cell is counted from the cycle after its refill.
     - ``resets`` (reads after core resets of 2 to 6 cycles)

Found at the ports of the signed-off RTL
----------------------------------------

Driving the ports of the RTL signed off in S16 (fcdda85) against the
requirements, the interface contract, the specification and the integration
notes found the cases J1 to J3. Each has a case in the ``mbist`` or
``registers-traffic`` run that failed on fcdda85 and passes now (testbench
notes, Runs), and ``make bench-queues-160`` repeats J2 and J3 at 160 queues.
J4 came with the mends of J2 and of the released chains; its case is the
workload's stream figure, which failed on 070910d and passes now.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - ``mbist_mode`` rose while ``tm`` sent a released 9-beat packet. The
       collars took the macros from the pin on the first edge after the rise,
       while the walk and every other functional access ran on the synchronized
       copy for some edges more, so their reads returned each macro's last word
       and the packet ended whole with repeated beats.
     - high
     - The collars' select takes the synchronized copy, so the macros change
       hands on the edge at which the functional logic stops using them.
     - ``mbist`` (rises during released packets of 1 to 10 beats)
   * - J2
     - Held packets of 3 to 12 beats on both streams at once lost about one
       cycle in 61 on each stream, because the ae writer's search kept clear of
       the sw writer's second spare (the fix of M4).
     - medium
     - That term is gone. A spare in the other writer's banks is counted as
       refused at the move, which still keeps the two writers out of one bank.
     - ``registers-traffic`` (held packets of 2 to 12 beats after core resets
       of 3 and 4 cycles)
   * - J3
     - A queue held by ``sw_rx`` timed out 1,200 cycles after it was held with
       ``TIMEOUT_TICKS`` 300, while another key's releases were deferred every
       few cycles. Each deferral sent the scanner to that queue, and it went on
       round from there, so it reached the first queue only once the other key
       stopped.
     - high
     - The scanner's round moves one entry every cycle apart from its
       out-of-turn visits, which have a position and a read of their own.
     - ``registers-traffic`` (timeout beside deferred releases)
   * - J4
     - The workload's released chain of 230 packets of 2 to 5 beats left at
       268.1 Gb/s: in three packets E2's link read of a header five to eight
       packets ahead took the link port of the bank in which the walk went on,
       and the walk lost a beat. The writers' rules of J2 and the released
       chains put those headers there, and the refill keeps headers only out of
       the banks of the writers' last four moves.
     - medium
     - E2's link read gives way to a walk that needs the same bank's link
       port, unless a give-up of the same queue follows in E1, and the next
       continuation reads the link again. 268.9 Gb/s, and no beat lost
       inside a packet in 16 seeds of the workload.
     - ``workload`` (``stream_gbps``, judged by sign-off's goal)
