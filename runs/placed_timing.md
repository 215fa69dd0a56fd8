# Placed timing of the egress RTL

Work on the RTL paths that placement with setup repair (57f5118, run P2) left
failing, against the target of a placed WNS no worse than -48 ps. Every run is
`make place` (synthesis, floorplan, scan, power grid, placement with setup
repair) at the slow corner with 30 ps of setup uncertainty and ideal clocks,
on 4 threads, followed by a timing session on `5_place.odb` with parasitics
estimated from the placement. Endpoints are grouped by register. Paths that
start at an SRAM rest on the macros' typical-only views (240 ps read with the
10% derate) and are estimates. Every run kept all 12 bench runs passing with
268.9 Gb/s, 1.000 decisions per cycle, latencies 6 and 5.

The placement is chaotic: a change of the netlist that no path depends on, or
of the scan pin places, moves single groups by 50 to 90 ps. The flow itself
also changed while these runs were made, so each run names the flow it used:
the work tree as it stood (57f5118 with a scan pin placement change that was
not yet committed), or a clean checkout of 501b1de or 5ef7465. Runs R7 and R10
are the same RTL on the two clean checkouts and agree to the picosecond, so
the flow commits between them do not touch placement.

| run | RTL | flow | WNS func / mbist (ps) | TNS func / mbist (ns) | failing func | worst group (ps) | cells |
|---|---|---|---|---|---|---|---|
| P2 | 57f5118 | work tree | -170.4 / -170.4 | -68.5 / -56.9 | 1,379 | key pipeline `e2` -170 | 82,295 |
| R1 | 3e0d3da | work tree | -60.6 / -63.9 | -10.2 / -9.7 | 494 | `e2` -61 | |
| R2 | trial | work tree | -62.8 / -62.8 | -7.9 / -5.8 | 367 | writer `spare_bank` -63 | 84,174 |
| R3 | trial | work tree | -99.5 / -107.1 | -6.7 / -6.9 | 179 | `spare_bank` -100, scanner -99, `e2` -93 | 83,421 |
| R4 | trial | 501b1de | -10.0 / -10.0 | -0.01 / -0.01 | 1 | merge `body_fill` -10 | 83,907 |
| R5 | R4's | work tree | -94.7 / -101.6 | -1.9 / -2.0 | 114 | `spare_bank` -95 | |
| R6 | trial | work tree | -51.9 / -52.1 | -1.9 / -1.6 | 112 | `spare_bank` -52 | 84,019 |
| R7 | trial | 501b1de | -15.5 / -15.6 | -0.02 / -0.02 | 3 | `spare_valid` -16 | 84,525 |
| R9 | 3e0d3da | 5ef7465 | -68.1 / -72.5 | -11.2 / -10.9 | 469 | `e2` -68 | 84,025 |
| R10 | R7's | 5ef7465 | -15.5 / -15.6 | -0.02 / -0.02 | 3 | `spare_valid` -16 | 84,525 |
| R11 | trial | 5ef7465 | -104.3 / -104.3 | -1.8 / -2.0 | 106 | `free_half` -104, `spare_bank` -68 | 84,684 |
| R12 | 50315c0 | 5ef7465 | +17.7 / +17.7 | 0 / 0 | 0 | bank `ahead_fill` +17.7 | 85,698 |
| R13 | trial | 5ef7465 | -16.1 / -16.1 | -0.08 / -0.08 | 14 | `e2` -16 | 87,067 |
| R14 | 985d598 | 5ef7465 | -15.9 / -15.9 | -0.06 / -0.06 | 10 | merge `body_fill` -16, `e2` -10 | 86,741 |
| R15 | trial | 5ef7465 | -51.2 / -51.2 | -1.7 / -1.7 | 54 | `e2` -51 | 86,770 |
| R16 | c5412fa | 5ef7465 | -1.1 / -1.1 | -0.001 / -0.001 | 1 | `e2` -1 | 87,233 |
| R17 | c5412fa | work tree | -20.5 / -20.5 | -0.12 / -0.12 | 12 | `e2` -21 | 87,233 |
| R18 | trial | 5ef7465 | -21.2 / -21.2 | -0.08 / -0.08 | 8 | `e2` -21 | 87,575 |

## R1: the link and the walk's read out of wide logic (3e0d3da)

At 57f5118 the worst path ran from a link macro (bank 5) through the bank
multiplexer (460 ps) into the continuation's E1 decision, through the busy
compare against 13 header cells, the chain-head compares and the whole
decision, to E2's next-expected word (1,061 ps against 891 ps). The second
cluster started at a data macro's header read: the first cell's bank reached
the walk's read at about 600 ps, and that read fanned out through the bank
decode into the writer's answer (820 ps), its pending header word, the stream
FIFO fill and the banks' free-list counters.

E1 now decides such a continuation from three tests on the link and puts the
result in at the end, the writer loads its fields while idle, the banks build
the walk's read from early per-bank conflicts, and the free-cell gauge sums two
halves. WNS went to -60.6 ps, with the link path still worst: synthesis had
folded the late release decision back into the 64-bit next-expected word.

## R2 to R6: the writer's spare banks, and the flow's spread

Making E2's next-expected word the release's whatever the link tests give took
the `e2` group to -33 ps (R2). What was left were choices made from the stream
FIFO heads: the writer's two spare banks, the header-cell refill, and the
banks' counters. R3 to R6 moved the worst group between the spare banks, the
table scanner and `e2` by up to 60 ps without a change to those paths. R4 and
R5 are the same RTL, -10.0 ps on a clean 501b1de and -94.7 ps in the work tree,
which differed from it by flow edits not yet committed, among them where the
scan pins go.

```
u_egress.g_stream[0].u_fifo.packet_read[2] -> u_writer.spare_bank[3]   (R5)
  packet_read 62 ... header bank 240 ... XNOR 276 ... AO331 623 ... 992.4   -94.7 slack
```

The spare choice was two round-robin searches in series behind the head
packet's header bank, built as priority chains whose start came through an
adder. Fixed-priority searches selected by the registered start bank, the
second search made for every possible first bank at once, and one copy for
each stream head brought R6 and R7 to -52 and -16 ps.

## R11 and R12: what the flow had been covering (50315c0)

R11 changed only a lint fix (the scanner's commit hint as an OR over the
entries) and fell to -104.3 ps. Synthesis had built the half sums of the
free-cell gauge from RVT full adders in ripple, and placement spread them:

```
u_hold_buffer.g_bank[2].u_bank.chain_count[0] -> u_hold_buffer.free_half[9]
  77.6 ... FAx1 204 ... FAx1 462 ... FAx1 900 ... 974.9   -104.3 slack
```

The gauge is now a running total changed by the cells taken and the runs
freed, which follows the banks' sum exactly with the same two-cycle lag (a
probe compared the two on every cycle of all 12 bench runs). The bank selects
of the read results are one-hot registers, and the head packet's header bank
is a register in each stream FIFO, loaded with what the head place holds next
(the same probe compared it with the multiplexer on every cycle). R12, on
50315c0, has no failing endpoint: +17.7 ps in both at-speed modes, worst from
the hold buffer's register of recent banks to a bank's read-ahead count.

## R13 to R15: the queue generation (985d598)

The generation that keeps late cell reports out of a cleared entry (design
review D11) read the entry's generation with E2's index, which already fans
out to the table's decoders and E1's bypass compares. R13 put the `e2` group at
-16.1 ps behind that index; reading through a copy of the index register gave
R14, -15.9 ps, whose worst paths are the `tm` stage fill from `tm_ready` (620
ps input delay) and `e2` at -10 ps. The generation costs 1,043 cells.

R15 prepared the `tm` stage fill for both answers of `tm_ready`, which removed
that path, but the placement moved and `e2` fell to -51.2 ps, from E2's index
through the timeout's index compare into the next-expected word:

```
u_key_pipeline.e2[283] (index) -> u_key_pipeline.e2[66] (next-expected word)
  77.7 ... fan-out 23 and 14 at 215.6 ... XOR 338.6 ... AND3 577.9 ... 940.5   -51.2 slack
```

That change was not committed on its own. With a second copy of E2's index
for E1's bypass and free-entry compare, R16 (c5412fa) misses by 1.1 ps at one
endpoint in each at-speed mode. The same RTL in the work tree, whose flow still
held uncommitted edits of the scan stitching and the common settings, gave
-20.5 ps at 12 endpoints of `e2` (R17), inside the target as well. Copies of
E2's write flags for E1's bypasses (R18) moved the worst `e2` path to start at
the lookup's key-match flag and gave -21.2 ps, so they were dropped: below
about 20 ps the placement's spread decides, not the RTL.

## P7 and P8: the core grid of 4e42000

Once the core grid's M5 straps ran down to the macros' top and bottom edges
(4e42000), placed setup fell from -8.0 ps to -62.2 ps in func and -60.6 ps in
mbist (run C7). In run P7 we placed the current flow (3c4c66c) and its parent
(99a67f0) again, each in a clone of its own, and drew four more placements of
the current flow with other seeds for its two global placements
(`global_placement -random_seed 2` to `5` in a scratch copy of the script).
Every figure here comes from `.ci/placed_slack.tcl` on the placed database.

The new grid gives the placer nothing new to avoid. Both databases have the same
4,624 rows and no placement blockage or obstruction, and the halos beside the
macros still keep the straps out of the pin channels, so the access to bank 3's
pins is as before. The change adds the M2 to M5 via stacks of the rails in the
halo bands over and under each macro (984 more vias on `VDD` and 678 on `VSS`,
89 and 72 of them over bank 3). The placer sees them only through its routing
estimate. The first global placement runs alike up to iteration 120, where that
estimate reads 1.192 against 1.195 for the worst 1% of the gcells, and the two
placements part from there.

The failing paths did not move. The 17 endpoints beyond the target in func (of
277 that fail) start at stream 0's FIFO fill count, at x = 216 um. The path runs
west to the writer's choice of a cell, which the placer puts in the west spine
(x = 74 to 98 um) among the read-ahead registers of all eight banks, and then
east again to bank 3's address pins at x = 250.6 and 270.6 um. These cells stand
within about 12 um of the same places in both placements, and bank 3's address drivers
sit in its channel at (253, 170) um in both. The repair differs:

| path from `beat_fill[0]` to bank 3's `g_data[3]` `addr_in[1]` | 99a67f0 | 3c4c66c |
|---|---|---|
| slack (ps) | +112.2 | -62.2 |
| wire along the path (um) | 386 | 522 |
| arrival at the choice logic (ps) | 262 | 395 |
| arrival at the SRAM pin (ps) | 760 | 934 |

In the current flow the setup repair rebuilt the first gates behind the fill
count as a NAND2x1 and an OAI21x1 40 um apart, with a detour west and back,
which costs 133 of the 174 ps. The placement had started the repair from much
further off:

| step | 99a67f0 | 3c4c66c |
|---|---|---|
| before setup repair | -245.1 ps, 2,465 endpoints | -341.2 ps, 11,367 endpoints |
| setup repair | -10.3 ps | -33.8 ps |
| annealing by the detailed placer | -8.0 ps | -62.2 ps |

The other draws of the current flow show how wide the spread is. In each seeded
draw mbist equals func.

| draw | WNS func / mbist (ps) | TNS func (ns) | worst group | worst bank address (ps) |
|---|---|---|---|---|
| 99a67f0 | -8.0 / -8.0 | -0.04 | link SRAM to `e2` | +27.8, bank 7 |
| 3c4c66c | -62.2 / -60.6 | -6.66 | FIFO fill to bank 3's addresses | -62.2, bank 3 |
| seed 2 | -47.8 | -1.09 | writer `spare_valid` | -2.2, bank 3 |
| seed 3 | -61.4 | -0.79 | writer `spare_valid` | +18.9, bank 7 |
| seed 4 | -56.1 | -16.36 | free total | -41.4, bank 3 |
| seed 5 | -57.5 | -0.89 | `e2` | +15.4, bank 7 |

The parent's -8.0 ps was a good draw, and the grid change moved the draw rather
than the paths. Four of the five draws of the current flow miss the target, each
at one of three groups: the bank addresses behind the writer's choice, the
writer's search for spare banks (24 to 29 gates within 150 um, so its slack
rests on the repair's sizes and Vt), and `e2`. Bank 3 and bank 7, the farthest
from the west spine, are always the worst of the banks.

In run P8 the writer's registers and the read-ahead registers of the eight banks
(601 registers, 175.2 um2) were fenced in the spine under the link column, which
stands midway between the banks, in a box of four times their area (143.7 to
180.5 um by 99.3 to 118.4 um). The bank addresses then met in all five draws,
but the writer's search and `e2` did not:

| draw | WNS without the fence (ps) | WNS with it (ps) | TNS with it (ns) | worst bank address with it (ps) |
|---|---|---|---|---|
| default | -62.2 | -57.5 | -2.33 | +16.9 |
| seed 2 | -47.8 | +5.3 | 0 | +32.2 |
| seed 3 | -61.4 | -34.3 | -0.42 | +45.5 |
| seed 4 | -56.1 | -62.7 | -1.82 | +18.6 |
| seed 5 | -57.5 | -73.2 | -2.18 | +3.7 |

The default draw of P8 then went through the trees, routing and the ECO (run R8
in the run table). The ECO found setup at -82.7 ps on 423 endpoints, worst on
the `e2` paths from `e2[115]` into the next-expected word, and left it alone,
beyond its reach of 48 ps and 200 endpoints. In that draw the `e2` group had
placed at -54.1 ps, with its logic along the fence's corner, but over the five
draws it averaged -32 ps with the fence and -38 ps without. The fence mends the
bank addresses and leaves the worst slack to the draw, so it was not kept.

Four other changes were tried on the placement and dropped:

| change | default draw (ps) | other draws (ps) |
|---|---|---|
| annealing before the setup repair, not after | -14.4 | -61.3 and -49.9 (seeds 2 and 3), -28.2 on 99a67f0 |
| a second setup repair after the annealing | -20.6 | |
| the writer's registers fenced alone | -13.9 | -86.0 and -35.9 |
| the read-ahead registers fenced alone | -42.2 | -35.3 and -126.6 |

The annealing after the repair moved the worst slack by -28.4 ps in the default
draw and by -6.7 to +9.1 ps in the five others, so its place in the script is
not the cause either. The miss stays in `signoff/pending`. The grid keeps its
reach, because the drop it mended (2.66% to 1.97%, runs S4 and Q3) is held to
the specification's limit at sign-off, and the old grid's only gain here was a
draw. Trees, routing and the ECO still close on the current placement (run R9).

## Left out for latency

Two registers would have cut the worst paths outright, and neither fits the
requirements. A register on the link before the continuation's E1 makes the
release of one chain take three cycles a packet, so a chain of two-beat
packets leaves at 2/3 of 268.8, 179 Gb/s. A register on a header's first cell
before the walk's first read adds a cycle to the held-packet latency, which is
at its bound of 5.

## Not checked

Only placement was run; clock trees, routing and the sign-off timing were not.
The cell count grew by 3,403 cells (4.1%) over 57f5118 for timing and 1,043
more for the generation, and the `HOLD_QUEUES` sweep that chose 81 queues for
82,000 cells was not repeated. Equivalence of
the netlists with the RTL was not run for these commits.

## W1 to W6: E1's link read (ced2981 to 8e024c6)

E1's link read put new paths from a link macro, through the bank multiplexer,
into E2, the banks' link-port control and their link-queue lookup, and the
writers' late target reached the data macros' address. These runs use the flow
of ced2981 on the work tree, with `make place THREADS=4` and, for W5 and W6,
`make route THREADS=4 ROUTE_THREADS=4`. Groups are taken from a timing session
on the stage's database with the flow's func constraints. A rerun of W1's RTL
gave W1's placement to the tenth of a picosecond.

| run | RTL | stage | WNS / TNS func (ps / ns) | failing func | cells (synthesis) |
|---|---|---|---|---|---|
| W1 | ced2981 | placement | -81.0 / -5.50 | 342 | 91,864 |
| W2 | trial | placement | -118.8 / -21.04 | 623 | 92,550 |
| W3 | d618b18 | placement | -129.3 / -6.92 | 273 | 92,359 |
| W4 | 1c913c5 | placement | -76.1 / -4.08 | 185 | 92,057 |
| W4 | 1c913c5 | global route | 102 edges over the reserve, detailed routing not started | | |
| W5 | 8e024c6 | placement | -97.9 / -1.82 | 101 | 92,552 |
| W5 | 8e024c6 | detailed route | -126.9 / -26.72 | 886 | 129,457 after global routing, 71.19% |
| W6 | ced2981 | global route | 174 edges over the reserve at 71.59%, detailed routing not started | | 91,864 |

W2 lost most of its placement's repair: the repair took its target for out of
reach after five steps and stopped, so every group, this work's and the others,
fell by 30 to 60 ps. The groups of this work, worst slack in ps and failing
endpoints. The RTL before these changes did not reach detailed routing, so its
global route (W6, with the parasitics that global routing estimates) stands
beside that of W5:

| group | W1 placed | W5 placed | W6 global route | W5 global route | W5 routed |
|---|---|---|---|---|---|
| key pipeline `e2` and its copy `e2_entry` | -55.8 (47) | -28.7 (5) | -120.2 (57) | -111.2 (137) | -93.7 (147) |
| key pipeline `proceed` | -31.4 | -3.9 | -73.7 | -66.0 | -50.1 |
| bank `forward_data_q` | -31.0 (161) | met | -104.3 (168) | -84.4 (168) | -73.9 (166) |
| data macros' pins | -21.4 (67) | met | -91.8 (181) | -84.8 (159) | -68.5 (101) |
| link macros' pins | +21.8 | -22.8 (4) | -41.0 (26) | -85.9 (62) | -24.9 (15) |
| bank `chain_count` | -44.3 (6) | -21.8 (16) | -37.0 (10) | -114.2 (50) | -109.2 (46) |
| bank `lost_tail` | -29.6 (7) | -19.2 (5) | -75.0 (8) | -114.3 (8) | -102.5 (8) |
| bank `ahead_fill`, `ahead_read` | -29.5 (7) | met | -85.2 (37) | -96.3 (40) | -98.1 (40) |

The changes, in the order of the commits:

* E2 keeps the next-expected word as E1 found it and sets the lane itself, so
  the decided value loads ten registers instead of fifty. The `e2` endpoints
  in the word (40 of the 47 in W1) went.
* A bank takes the data address from its own read-ahead cell, where a writer
  always writes. The 67 data-macro endpoints behind the writers' target went.
* E1's cell has its own port and its own lookup in each bank's link queue, and
  the forwarded word is an AND-OR of the one matching entry.
* Copies of E2's entry and of the match flop for the bypasses, the busy test of
  a chain head among its own stream's seven cells, and the list count prepared
  for a freed run in either place of the engine's FIFO.
* A second copy of the link multiplexer for E1's cell, the bank's own
  full-queue test on E1's request, the refill read as the last select.
* A give-up's link read from the engine's chain register, E1's tail tests on
  both bypass sources, and a writer's take as the last select of the fill.

After routing, the tree is about 400 ps deep (core_clk at the slow corner:
registers 384 to 429 ps, mean 402, the 46 SRAM clock pins -4 to +16 ps from
that mean). With the 5% derate a macro launches late and the capture register
is taken early, so a path out of a macro gives up 50 to 60 ps, net of the
reconvergence credit, against its placed figure with ideal clocks:

```
u_hold_buffer.g_bank[0].u_bank.u_link.u_macro -> u_key_pipeline.e2[257]
  clock 438.8, read 678.6, bank multiplexer 866.6, busy compare 1092.6, 1348.7
  capture clock 368.7 + 19.3 reconvergence, -93.7 slack
```

The groups of this work start at a macro, except `lost_tail` and the read-ahead
fill, which wait on the writers' take, so after routing they miss by 50 to 110
ps while they were within 29 ps at placement. At global routing W5 is ahead of
W6 on E2, the link-queue lookup and the data macros, and behind it on the
list counts, the read-ahead fill and the link macros, whose paths now pass
E1's read and the writers' take. The repair in global routing took W4 to
70.9% and left 102 gcell edges over the reserve near the spine (x 216.6,
y 86.6), W5 to 71.2% with 14, and W6 to 71.6% with 174.

Not run: the ECO stage, the sign-off timing, equivalence of the netlists, and
the `HOLD_QUEUES` sweep. The routed setup misses the target, and the list
counts, the read-ahead fill and E2's decision are the groups of this work
that remain furthest from it.

## W7: the writers' spare banks, the free-cell total and the scanner's list (f1937bb to 8859e33)

With the second writer and the list of waiting queues, the writers' spare
banks, the free-cell total and the scanner's list missed by 60 to 120 ps
after clock trees and routing (R11). Their searches now start from registers:
each writer avoids the bank it is expected to write next, taken from its own
registers, the free-cell total adds registered takes and freed runs through a
carry-save step and a prefix adder, and the scanner's due test compares the
stamp with `now` and with `now - TIMEOUT_TICKS` prepared a step ahead. Worst
slack of each group in func, in ps, with ideal clocks after placement and
with propagated clocks and the global router's parasitics after global
routing, one run each on the RTL before (f1937bb) and after (8859e33):

| endpoints | placed, before | placed, after | global route, before | global route, after |
|---|---|---|---|---|
| writers' `spare_bank` | -65.0 | -11.6 | -118.1 | +7.3 |
| writers' `spare_valid` | -76.0 | -32.8 | -116.8 | +9.2 |
| `free_total` | -63.0 | +28.6 | -72.9 | above +40 |
| table `waiting_index` | -68.8 | +37.4 | -73.7 | +11.9 |
| table `waiting_valid` | -29.9 | above +40 | -25.8 | above +40 |
| table `scan_select` | -7.7 | +36.6 | -30.2 | +17.1 |

The func WNS after placement went from -76.0 to -43.0 ps (TNS -20.9 to -6.8
ns), and synthesis from 91,057 to 90,654 cells. Global routing of the new
placement left 206 gcell edges over the reserve at 70.8%, mostly on M2 near
the west edge, where the RTL before the change had left none at 71.1%, so
detailed routing was not run; the west edge's port paths missed by up to
212 ps there. Placement alone moved these groups by up to about 100 ps
between trial runs. Not run: detailed routing, the ECO, sign-off timing and
equivalence.
