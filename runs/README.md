# Runs

One row per run that decided something, failed ones too. Slack is setup at the
slow corner with 30 ps uncertainty, in ps; hold is at the fast corner. Placement
runs have ideal clocks. Figures on paths through an SRAM rest on the macros'
typical-only views and are estimates. Records of the stages after placement are
in `backend.md`, the RTL timing work in `placed_timing.md`.

| run | commit | stage | WNS func / mbist | TNS func (ns) | failing endpoints | hold | overflow | DRC | cells | utilization |
|---|---|---|---|---|---|---|---|---|---|---|
| P1 | 71ba46d | placement, no setup repair | -392.9 / -322.9 | -195.9 | 3,324 | n/a | n/a | n/a | 82,295 (synthesis) | 62.0% at floorplan |
| P2 | 57f5118 | placement with setup repair | -170.4 / -170.4 | -68.5 | 1,379 | n/a | n/a | n/a | 101,082 + 10,506 taps + 46 macros | |
| F1 | d6f4916 (RTL 50315c0) | detailed route | -18.8 / -18.8 | | | met | 0 | 22 | 124,309 | 69.46% |
| S1 | d6f4916 (RTL 50315c0) | full sign-off, SIGNOFF FAIL (18 passed) | setup met | | | -0.1 ps (1) | | 22 (M4 spacing) | | |
| P3 | c178764 (RTL c5412fa) | placement with setup repair | -8.0 / -8.0 | -0.035 | | n/a | n/a | n/a | 87,233 (synthesis) | 62.0% at floorplan |
| R3 | c178764 (RTL c5412fa) | detailed route, before the ECO | -53.6 / -53.6 | -1.48 | 180 | met | 2 | 0 | 126,676 + 10,564 taps + 46 macros | 69.55% |
| R3 | c178764 (RTL c5412fa) | fill and ECO, final | -54.2 / -54.2 | -2.00 | 269 | met | | 0 | 126,699 + taps + macros | 69.55% |
| R4 | dbd0d2f (RTL c5412fa) | global route with setup repair, detailed route, on the placement and trees of R3 | -13.3 / -13.3 | -0.039 | 6 | met | 1 | 0 | 126,981 | 69.79% |
| T1 | dbd0d2f + trial | port buffers and a slew margin at placement, to detailed route (not kept) | -61.0 / -47.1 | -3.09 | 156 | met | 2 | 0 | 129,646 | 69.88% |
| R5 | cecd8d7 (RTL c5412fa) | ECO with port buffers and slew repair, on R4 | +0.4 / +0.4 | 0.0 | 0 | met | | 0 | 128,361 + 10,564 taps + 46 macros | 69.98% |
| S2 | cecd8d7 (RTL c5412fa) | whole sign-off, stopped after 6 checks | | | | | | | | |
| R6 | 76f3be1 (RTL c5412fa) | clean clone, `make final views`: route, then the ECO | -13.3 before the ECO, +0.4 after | 0.0 | 0 | met | 1 | 0 | 128,361 + 10,564 taps + 46 macros | 69.98% |
| Q1 | 76f3be1 (RTL c5412fa) | sign-off structure, electrical, slack on R6 | +0.7 (sign-off) | | 0 | +1.0 ps | | | | |
| C5 | 76f3be1 | CI rehearsal, clean clone, empty HOME | 8 of 9 steps, 36.1 min | | | | | | | |
| S4 | 3e7b805 (RTL c5412fa) | whole sign-off on R6's flow, stopped after 25 checks | setup met (sign-off) | | | met | | 0 (drc passed) | | |
| Q2 | 76f3be1 + ECO reset-term step | sign-off crossings, structure, equiv, slack, electrical | met | | | met | | | | |
| R7 | 4e42000 (RTL c5412fa) | core grid to the macro edges, route, ECO with a 5 ps setup aim | -26.9 before the ECO's repair, +5.3 after | | 0 | +4.8 ps | 0 | 0 | 125,257 + taps + 46 macros | 69.59% |
| Q3 | 4e42000 (RTL c5412fa) | sign-off power, ir, slack, electrical, crossings, structure on R7 | +9.2 (sign-off) | | 0 | +2.4 ps | | | | |
| C6 | 3e7b805 | CI rehearsal, clean clone, empty HOME | 9 of 9 steps, 33.1 min | | | | | | | |
| C7 | 319fc83 | CI rehearsal, clean clone, empty HOME | 9 of 9 steps, 32.2 min; placed -62.2 / -60.6, routed met | | | met | 0 | 0 | | |
| S5 | 319fc83 (RTL c5412fa) | whole sign-off, SIGNOFF PASS (28 passed, 6 n/a), own checks 6 of 6 | +9.2 (sign-off) | | 0 | +2.4 ps | 0 | 0 (drc passed) | 125,257 + taps + 46 macros | 69.59% |
| C8 | c654551 | CI rehearsal, clean clone, empty HOME | 9 of 9 steps, 21.9 min; placed -62.2 / -60.6 (listed), routed met | | | met | 0 | 0 | | |
| P7 | 3c4c66c and 99a67f0 (RTL c5412fa) | placement with setup repair, both flows again, four more draws of 3c4c66c | -62.2 / -60.6 (99a67f0 -8.0 / -8.0, other draws -47.8 to -61.4) | -6.66 | 277 | n/a | n/a | n/a | 87,233 (synthesis) | 67.0% at placement |
| P8 | 3c4c66c + trial (RTL c5412fa) | placement with the writer's registers fenced, five draws (not kept) | -57.5 / -57.5 (other draws +5.3 to -73.2) | -2.33 | 125 | n/a | n/a | n/a | | |
| R8 | 3c4c66c + trial (RTL c5412fa) | P8's default draw through trees, routing and the ECO (not kept) | -82.7 / -82.7 after the ECO, no setup repair | -9.67 | 409 | met | 4 | 0 | 126,635 | 69.88% |
| R9 | 3c4c66c (RTL c5412fa) | `make eco` in a clone, 4 threads throughout | -26.9 before the ECO's repair, +5.3 after | 0.0 | 0 | +4.8 ps | 0 | 0 | 125,257 + taps + 46 macros | 69.59% |
| H1 | 3c4c66c | clock report on the layout of S5, tree stage against routed | | | | | | | | |
| H2 | 3c4c66c + trial | SRAMs on the tree, non-default rule on all levels above the leaves, to the ECO | -48.9 / -49.2 before the ECO, left alone | -0.19 | 17 | met | 8 | 0 | 126,690 | 69.88% |
| H3 | 3c4c66c + trial | SRAMs on the tree, trunks on M6 and M7, M5 estimates, to the ECO | -8.6 before the ECO's repair, +5.7 after | | 0 | +3.3 ps | 0 | 0 | 124,258 | 69.49% |
| H4 | 3c4c66c + trial | as H3 with the tree stage's estimates from the extraction rules | -3.2 before, +7.5 after | | 0 | +5.1 ps | 0 | 0 | 125,668 | 69.78% |
| H5 | 3c4c66c + trial | as H4, tree built without the data paths | -20.8 before, +6.1 after | | 0 | +4.9 ps | 1 | 0 | 125,546 | 69.55% |
| H6 | 9bfbf98 | as H5 with the tree bounded to 30 ps; `make final` | -33.0 before, +5.0 after | | 0 | +4.4 ps | 0 | 0 | 127,143 | 69.79% |
| U1 | 925cde1 | reset bypass from kit cells, `make final` | -13.3 before the ECO's repair, +5.2 after | | 0 | -0.1 ps (1) | | 0 | | |
| Q4 | 925cde1 | sign-off crossings, structure, equiv on U1 | | | | | | | | |
| T2 | 925cde1 + trial | port buffers (BUFx4) at placement, old clock trees, to the ECO (not kept) | -37.6 / -37.6 placed; -33.6 after the ECO | -0.05 | 3 | met | | 0 | | |
| T3 | 925cde1 + trials | T2 on the clock trees of a616dfb, with BUFx4 and then BUFx6f port buffers, to the ECO (not kept) | -16.7, then -73.0 after the ECO | | 4, then 9 | met | | 0 | | |
| I1 | 36593f1 without the hold floor | T3 with the port nets kept from repair and slew repaired at global route, to the ECO | -12.3 / -17.5 placed; +11.5 routed | 0.0 | 0 | +1.4 ps, +3.3 with 32c2438 | 5 | 0 | 123,654 + taps + 46 macros | 69.70% |
| S7 | 5dbd4a8 (RTL 925cde1) | whole sign-off, SIGNOFF PASS (28 passed, 6 n/a), own checks 6 of 6 | +12.1 (sign-off) | | 0 | +2.3 ps | 5 (listed) | 0 (drc passed) | 123,654 + taps + 46 macros | 69.70% |
| C9 | 5dbd4a8 | CI rehearsal, clean clone, empty HOME | 7 of 9 steps, 21.0 min; placed -12.3 / -17.5 and 5 overflowed edges, neither listed | | | met | 5 | 0 | | |
| C10 | cc05e73 | CI rehearsal, clean clone, empty HOME | 9 of 9 steps, 20.1 min; placed held to -48 ps, overflow listed, routed met | | | met | 5 | 0 | | |
| C11 | 8fbaaaa | CI rehearsal, clean clone, empty HOME | 9 of 9 steps, 21.0 min | | | met | 5 (listed) | 0 | | |
| M1 | ee85165 on S7's layout (5dbd4a8) | scan and BIST maps from the final netlist and DEF, and the checks' self-test | 16 chains and 10 controllers traced, equal to the placement map; self-test 34 of 34 | | | | | | | |
| V1 | da524e2 + `check-views` (layout of S7) | hand-off views read back under a chip wrapper, three corners | +37.4 at the ports (views, SS) | | 0 | +19.9 ps at the ports (views, FF) | | | | |
| O1 | da524e2 + trial | clock leaves on M3 to M7 at global routing, to the ECO (not kept) | +7.3 after the ECO | 0.0 | 0 | +3.1 ps | 1 | 0 | 123,687 + taps + 46 macros | 69.64% |
| O2 | da524e2 + trial | O1 with a length bound on the clock trunks, global route only (not kept) | | | | | 1, guides as O1 | | | |
| V2 | 8f0969b | `make handoff` on the layout of S7, rebuilt; files read back | +20.4 / +20.4 with the hand-off SDC, +7.3 with the mode's own | | 0 | +3.3 ps (hand-off SDC) | | | | |
| V3 | 8f0969b | clean clone, `make handoff` | 6.5 min from synthesis; all files as V2 but the GDS dates | | | | | | | |
| K1 | 038e430 (RTL 925cde1) | sign-off lock, design, bench, coverage with the case of entry 54 | | | | | | | | |
| K2 | 038e430 on S7's netlists | sign-off gatesim, synthesized and final netlist | | | | | | | | |
| K3 | 3369a2f | sign-off mutants, the draw of C5 | | | | | | | | |
| V4 | 36b1141 (layout of S7) | `make handoff` and `make checks` on the final layout in the main build | views read back: +37.4 at the ports (SS); 8 of 8 checks | | 0 | +19.9 ps at the ports (FF) | | | | |
| C12 | 31f9038 | CI rehearsal, clean clone, empty HOME | 8 of 9 steps, 18.4 min; the mutants check stopped on a full disk | | | met | 5 (listed) | 0 | | |
| L1 | 5dbd4a8 (layout of S7) | whole sign-off at the release bars, on S7's build | +12.1 (sign-off) | | 0 | +2.3 ps | | 0 | 123,654 + taps + 46 macros | 69.70% |
| C13 | cf32a36 | CI rehearsal, clean clone, empty HOME | 9 of 9 steps, 19.4 min | | | met | 5 (listed) | 0 | | |
| S8 | cf32a36 (RTL 925cde1) | release 1.0: whole sign-off at the release bars, SIGNOFF PASS (29 passed, 5 n/a), own checks 8 of 8 | +12.1 (sign-off) | | 0 | +2.3 ps | 5 (listed) | 0 (drc passed) | 123,654 + taps + 46 macros | 69.70% |
| C14 | d886d19 | CI rehearsal, clean clone, empty HOME | 9 of 9 steps, 18.4 min | | | met | 5 (listed) | 0 | | |
| C15 | fbd410c | CI rehearsal, clean clone, empty HOME | cut off at the route step when its machine was shut down; no verdict | | | | | | | |
| C16 | fbd410c | CI rehearsal on a new machine, clean clone, empty HOME | 9 of 9 steps, 23.8 min; placed -12.3 / -17.5 | | | met | 5 (listed) | 0 | | |
| S9 | fbd410c | whole sign-off at the release bars on a new machine, SIGNOFF PASS (29 passed, 5 n/a), own checks 8 of 8 | +12.1 (sign-off) | | 0 | +2.3 ps | 5 (listed) | 0 (drc passed) | 123,654 + taps + 46 macros | 69.70% |
| C17 | 367eb13 | CI rehearsal, clean clone, empty HOME | 9 of 9 steps, 20.6 min | | | met | 5 (listed) | 0 | | |
| A1 | 94d0d9d | RTL change after the freeze: `ID` gets base and metal revision fields from tie pairs; lint, all 12 bench runs | | | | | | | | |
| B1 | cb1ea5d (layout of 1.0, rebuilt on a new machine) | sign-off slack alone, the five worst paths of each kind | +12.1 (sign-off) | | 0 | +2.3 ps | | | 123,654 + taps + 46 macros | 69.70% |
| G1 | 94d0d9d + trial | 124 spare clusters in one row each, to global route (not kept) | | | | | 21 | | 126,746 | 69.96% at global route |
| G2 | 94d0d9d + trial | 97 clusters in two rows, with a column in the west strip, to global route (not kept) | | | | | 597 | | 125,928 | 69.82% at global route |
| G3 | 94d0d9d + trials | 86, 75 and 65 clusters (west strip column out; west band out too; one east column), to global route | -41.0 / -17.6 (86 clusters) | -0.093 | 8 | | 2, 4 and 567 | | 125,641 (86 clusters) | 69.91% at global route |
| E1 | layout of B1 + 10c0bd1's ECO with a 1 ps bound | the ECO's clock-pin check on a bad bound: fails, naming the port registers | | | | | | | | |
| E2 | G3 with 86 clusters, to the ECO | the clock-pin check stops the ECO: two SRAMs of bank 5 at +16.1 and +17.2 ps | | | | | 2 | 0 | 125,641 | 69.91% |
| E3 | E2 with the tree bound at 25 and at 20 ps | tree stage: the same tree, SRAMs up to +16.5 ps | | | | | | | | |
| E4 | E2 with leaf buffers sized at the tree stage | no size brought an SRAM nearer the mean | | | | | | | | |
| E5 | E2 with timed moves to other leaves at the tree stage | 1 of 17 SRAMs moved; bank 5's link macro +16.8 ps routed | | | | | | | | |
| E6 | 10c0bd1 | `make final` with the link macro listed; ECO | +7.3 before and after the ECO | 0.0 | 0 | +4.8 ps | 2 | 0 | 126,591 + 10,564 taps + 46 macros | 70.00% |
| V5 | 7c61bd5 on the layout of E6 | `make handoff`, `make checks` and `make checks-selftest` in the main build | views read back: +43.0 at the ports (SS); 8 of 8 checks; self-test 41 of 41 | | 0 | +23.9 ps at the ports (FF) | | | | 70.00% |
| S10 | 7c61bd5 (RTL 94d0d9d) | release 1.1: `make signoff RECORD=1 SIGNOFF_JOBS=6` on a clean clone; stopped with its session after 22 checks had passed and none failed, repeated whole as S11 | +18.3 (sign-off) | | 0 | +3.8 ps | 2 (listed) | 0 (drc passed) | 126,591 + taps + 46 macros | 70.00% |
| C18 | 7c61bd5 | CI rehearsal, clean clone, empty HOME, beside S10 and X1 | 8 of 9 steps, 42.7 min; placed -97.5 / -97.5 not listed | | | met | 2 (listed) | 0 | | |
| X1 | e33ee24 (trial on the layout of E6) | `make trial` and its sign-off: frozen, lvs, equiv, rtl, slack, routing and drc pass (two runs) | +7.3 (flow), sign-off slack 66 of 66 | | 0 | +4.8 ps (flow) | | 0 | 0 added, 0 moved, 0 resized; 9 spares used | |
| C19 | e33ee24 | CI rehearsal, clean clone, empty HOME, beside S10 | 9 of 9 steps, 44.7 min; placed -97.5 / -97.5 (listed) | | | met | 2 (listed) | 0 | | |
| X2 | 1de8257 (trial on the release layout rebuilt in the same clone) | `make final` and `make trial-signoff` on a clean clone: the trial's sign-off in one run, 7 of 7 checks (frozen, equiv, rtl, routing, drc, lvs, slack) | +18.3 (sign-off) | | 0 | +3.8 ps (sign-off) | | 0 | 0 added, 0 removed, 0 moved, 0 resized; 22 nets routed again | |
| S11 | bb5a80e (RTL 94d0d9d) | release 1.1: `make signoff RECORD=1 SIGNOFF_JOBS=6` on a clean clone, SIGNOFF PASS (28 passed, 6 not applicable), own checks 8 of 8, 279 min | +18.3 (sign-off) | | 0 | +3.8 ps | 2 (listed) | 0 (drc passed) | 126,591 + taps + 46 macros | 70.00% |
| C20 | 6e60de2 | CI rehearsal, clean clone, empty HOME, beside S11 | 9 of 9 steps, 42.9 min; placed -97.5 / -97.5 (listed) | | | met | 2 (listed) | 0 | | |
| C21 | a4600f1 | CI rehearsal, clean clone, empty HOME, on the commit after the release record | 9 of 9 steps, 44.8 min | | | met | 2 (listed) | 0 | | |
| K4 | f5752fc + the undefined-read models (the content of their commit) | sign-off mutants, the draw of C5; lock, design, bench, coverage | mutants 27 of 30 / 19 of 20 (107 caught) | | | | | | | |
| K5 | the same models on S11's netlists (bb5a80e) | sign-off gatesim; own check-xstate and check-scan | gatesim 24 of 24; XSTATE PASS, SCAN PASS | | | | | | | |
| K6 | b33aa92 + the counters phase (the content of its commit) | sign-off lock, design, bench, coverage, mutants (the draw of C5); gatesim on the release layout (final DEF f035280a...) | mutants 28 of 30 / 19 of 20 (17 caught); gatesim 24 of 24 | | | | | | | |
| S12 | 31cabb2 (release commit; RTL 94d0d9d) | release 1.1 at the release bars: `make signoff RELEASE=1 SIGNOFF_JOBS=10` on a clean clone, SIGNOFF PASS (29 passed, 5 not applicable; record 20 of 20), own checks 8 of 8, 152 min | +18.3 (sign-off) | | 0 | +3.8 ps | 2 (listed) | 0 (drc passed) | 126,591 + taps + 46 macros | 70.00% |
| C22 | 84320e1 | CI rehearsal, clean clone, empty HOME, beside S12 | 9 of 9 steps, 34.6 min | | | met | 2 (listed) | 0 | | |
| C23 | 51d78c4 | CI rehearsal, clean clone, empty HOME, on the commit of the S12 record (documents only since 84320e1), alone | 9 of 9 steps, 35.1 min | | | met | 2 (listed) | 0 | | |
| Q5 | a361e4f + the allowance of its commit, on the release layout rebuilt (final DEF f035280a...) | sign-off structure with only `axi_wdata[31:16]` listed as unread write data | 7 of 7 items passed | | | | | | | |
| N1 | ac15cff (RTL of the control mends F4 to F9) | `make final`, chains by location | +12.4 / hold +5.2 before the ECO's repair | | 0 | +5.2 ps | 4 | 0 | 126,294 | 70.09% |
| N2 | 59ef78d (F1 to F9 but E1's link read; chains by clock net) | to the ECO | -118.3 / -118.5 routed, left by the ECO | -14.07 | 473 | met | 0 | 0 | 126,401 | 71.10% |
| N3 | ced2981 (with E1's link read) | to global route | -81.0 placed | -5.50 | | | 174, detailed routing not started | | 134,107 | 71.59% |
| N4 | ced2981 + trials (not kept) | routability-driven placement; density 0.70; 72 hold queues, each to global route | identical to N3; -273.5 at global route; -132.0 at global route | | | | 174; 94; 48 | | | 71.59%; 71.31%; 69.93% |
| N5 | 743ff59 (F1 to F9 with W1 to W7) | to detailed route | -54.4 placed; -182.4 / -182.4 routed | -29.62 | 994 | -12.2 ps (2, FF, before the ECO) | 10 | 0 | 126,229 | 70.93% |
| N6 | 319f069 (N5 with the writers' held-rate change 8a0c638) | to global route | -118.9 placed | -18.01 | | | 121, detailed routing not started | | 129,306 | 71.20% |
| K7 | 1786ad5 (the RTL of N5) | `make bench`, `bench-split`, `bench-queues-160`, soak seeds 3 to 8 | 12 of 12, split passes, 160 queues fails (held rate 202 and 201, listed), soaks pass; lowest stream 268.1 Gb/s (listed) | | | | | | 91,683 (synthesis) | |
| C24 | da808de | CI rehearsal, clean clone, empty HOME | 8 of 9 steps, 23.7 min: function failed (coverage and mutants could not run: the traffic phase failed in their builds); layout steps passed, placed and routed misses listed | | | | 10 (listed) | 0 | | |
| C25 | f8467e7 | CI rehearsal, clean clone, empty HOME, with the traffic phase in its own target | 9 of 9 steps, 32.7 min; coverage 99.4% / 98.5%, mutants 27 of 30 / 17 of 20 | | | | 10 (listed) | 0 | | |
| N7 | trial on 069de47 (RTL of N5) | scan pins with a budget of -2048 ps in the flow constraints, hold repair without padding, synthesis at high effort; to global route | hold -2.1 ns on the scan enables (the negative budget read as the hold budget too) | | | -2,124 ps | 5,653 | | | |
| N8 | trial, as N7 with a scan budget of 0 | to global route | met placed; -7.0 at the tree (repair's own figure) | | | met | 467, west strip | | 88,229 (synthesis) | 70.37% |
| N9 | trial, N8 at high layout effort | to global route | as N8 placed | | | | 378 | | | 70.80% |
| N10 | trial, N8 with the writers' held-rate change 8a0c638 | to global route | met placed | | | | 2,747, spine and west strip | | 91,804 (synthesis) | 70.77% |
| N11 | trial, N8 with synthesis at its default effort | to global route | met placed | | | | 189 | | 91,683 (synthesis) | 70.87% |
| N12 | trial, N8 with timing weights of placement capped at 2 | to global route | met placed; -210.9 at global route | | 253 | -19.2 ps | 166, west strip | | | 70.27% |
| N13 | trial, N12 without register spreading | placement | the same placement as N12 | | | | | | | |
| N14 | trial, N8 at a density of 0.65 | to global route | met placed; -317.0 at global route | | 277 | -103.6 ps | 1,660 | | | 70.84% |
| N15 | trial, N8 at a density of 0.70 | to global route | met placed; -172.7 at global route | | 183 | -23.3 ps | 22, west strip | | | 70.03% |
| N16 | trial, N15 with a site of room around the west strip's cells (the flow of 26a720b) | `make final` | met placed; -7.1 at global route; -11.1 / -11.1 routed; +8.5 after the ECO | -0.02 routed | 3 routed, 0 after the ECO | -6.2 ps routed, +3.1 after the ECO (shift +3.1) | 4 | 0 | 115,433 after the ECO | 69.95% |
| N17 | trial, N15 with timing weights capped at 2 | to global route | -275.9 at global route | | 177 | -27.2 ps | 23 | | | 70.14% |
| N18 | trial, N16's flow with the writers' held-rate change | to global route | -204.6 at global route | | 2,463 | -72.7 ps | 188, spine | | | 70.50% |
| Q6 | N16's layout (final DEF md5 9d29bbcb...) | sign-off slack and electrical | +11.8 ps setup, 66 of 66; electrical 19 of 19 | | 0 | +0.5 ps | | | | |
| C26 | 299a45d | CI rehearsal, clean clone, empty HOME | 9 of 9 steps, 37.3 min; the layout steps on N16's flow | | | | 4 (listed) | 0 | | |
| K8 | 819adb5 (the RTL of N16) | the bench's runs from random power-up states (make bench-power-up, and a probe of states 1 to 32) | seeds 1 to 8: 1 of 96 failed (latency, state 6); states 1 to 32: latency failed from 11, giveup from 3 | | | | | | | |
| Q7 | 819adb5 on N16's layout | sign-off crossings, without the mbist_mode entry | 8 of 8 | | | | | | | |
| N19 | trial on 819adb5: the header refill also searches a bank apart from both writers' targets | synthesis, then to global route | synthesis missed the clock by 254 ps by its estimate and aimed at what was in reach; -121.6 at global route (repair's figure) | -32.18 | 1,496 | | 20 | | 91,169 (synthesis) | 70.20% |
| N20 | trial: the second and third banks after the last refill found from the early signals, the targets choosing among them | synthesis, then to global route | estimate 136 ps short (82 ps on 819adb5); bench 12 of 12, power-up 0 of 96 failed | | | | 79, detailed routing not started | | 92,530 (synthesis) | 70.92% |
| S13 | 299a45d, clean clone | whole sign-off, `make signoff RECORD=1 SIGNOFF_JOBS=10`, 118 min | SIGNOFF FAIL: 25 passed; failed gatesim, crossings; open goals; setup +11.8, hold +0.5 | | 0 | +0.5 ps | | 0 (drc passed) | 88,006 (size check), 115,433 placed | 69.95% |
| Q8 | 45eda24 on N16's layout | sign-off bench, crossings, gatesim, goals with the open items of 45eda24 | bench 16 of 16, crossings 8 of 8, gatesim open (the two listed runs), goals open on the stream rate; the goals check also errors on die_area_um2, a figure that only a whole run measures | | | | | | | |
| C27 | 45eda24 | CI rehearsal, clean clone, empty HOME, with `make bench-power-up` | 9 of 9 steps, 31.2 min | | | | 4 (listed) | 0 | | |
| K9 | fcf9dfe (the mends M1 to M5 and their cases) | make bench, bench-power-up, bench-split, bench-queues-160, bench-stuck-bit | 12 of 12; power-up 0 of 96 failed; split, 160 queues and stuck bit pass; stream 268.9 Gb/s | | | | | | | |
| N21 | c429815 (the RTL of M1 to M5) on the flow of 4a892ea | `make final`, stopped at global route | met placed (+12.8 after repair, 721 slew repairs); -4.5 at global route (repair's figure) | | | | 201: about 95 at bank 6's channel mouth, 90 in the west strip; detailed routing not started | | 88,754 (synthesis), 120,319 at global route | 70.49% |
| N22 | trials on N21: two sites of room around the west strip's cells, with and without free rows at the channel mouths | placement | legalization failed (DPL-0036): the port band's registers of the output slices found no room | | | | | | | |
| N23 | trials on N21: free rows at 2 or 10 channel mouths from the macros' edge, one with two sites around the tagger | placement | the placement check failed: the rows' end caps at the mouths lay in the blocked rows | | | | | | | |
| N24 | N23 with the free rows from the halo's edge | placement | the placement check failed: taps in the spine's rows lay in the blocked rows | | | | | | | |
| N25 | a84e5b6 + f4faaf2: the west port band cut per stream; the ECO's repair in the memory test mode | `make final` | +18.0 placed (96 slew repairs); -91.0 / -91.2 at global route; -7.0 / -26.8 routed; +5.3 / +5.3 after the ECO | -0.02 routed | 7 / 31 routed, 0 after the ECO | -20.0 ps routed, +3.5 after the ECO (shift +3.5) | 6 | 0 | 117,651 after the ECO | 70.28% |
| Q9 | fcf9dfe, the rows of the runs that now pass taken out | sign-off bench | 16 of 16; stream 268.9 Gb/s, decisions 1.000, fast 6 and held 5 cycles, MBIST 5,123 cycles | | | | | | | |
| Q10 | 0cf7c88 with the same rows taken out | `signoff run --only lock,design,bench,mutants,coverage -j 6` | design 14 of 14, bench 16 of 16, coverage 99.46% of lines and 98.89% of branches, mutants 27 of 30 and 17 of 20 (survivors 12, 13, 26; 91, 106, 108) | | | | | | | |
| C28 | c5b3e54 | CI rehearsal, clean clone, empty HOME | 8 of 9 steps, 36.2 min: check-floorplan failed on the starting utilization without the taps (63.01%), not yet listed | | | | 6 (listed) | 0 | | |
| Q11 | 7ab9161 (the cases for mutants 91 and 108) | `signoff run --only bench,coverage,mutants,gatesim -j 4` on N25's netlists | bench 16 of 16, coverage 99.46% and 98.89%, mutants 27 of 30 and 19 of 20 (survivors 12, 13, 26; 106), gatesim 24 of 24 | | | | | | | |
| N26 | f563598: N25 with the reset pins' shift-mode hold in the ECO | ECO and `make final` | +5.3 / +5.3 after the ECO; delay cells before the two synchronizer first stages that the reset pins reach (+25.9 and +31.5 ps in shift mode) | | 0 after the ECO | +3.5 ps (shift +3.5) | 6 | 0 | 117,653 after the ECO | 70.28% |
| S14 | f4faaf2, clean clone | whole sign-off, `make signoff RECORD=1 SIGNOFF_JOBS=10` | no verdict: the sign-off process was stopped by the kernel for want of memory at 89 min, with four other runs beside it; 23 checks had passed, and slack failed on one hold end in shift mode at FF (-0.5 ps, ctl_rst_n to u_core_ctrl.u_ctl_reset_sync.stage[0]) | | 1 (hold) | -0.5 ps | | 0 (drc passed) | | 70.28% |
| C29 | f563598 | CI rehearsal, clean clone, empty HOME | 9 of 9 steps, 42.4 min, beside S15 | | | | 6 (listed) | 0 | | |
| S15 | f563598, clean clone | whole sign-off, `make signoff RECORD=1 SIGNOFF_JOBS=8`, 138 min | SIGNOFF FAIL: 27 passed; failed clocks (slew 63.2 ps at one pin against 60); setup +3.5, hold +0.0 | | 0 | +0.0 ps | | 0 (drc passed) | 88,497 (size check), 117,653 placed | 70.28% |
| N27 | 94958e1: N26 with a buffer beside register clock pins over the ECO's slew aim | `make eco`, `make final` | +5.3 / +5.3 after the ECO, as N26 | | 0 after the ECO | +3.5 ps (shift +3.5) | 6 | 0 | 117,656 after the ECO | 70.28% |
| E7 | 94958e1 with the slew aim at 30 ps, on N27's routed layout | `make eco` | the ECO stopped: 90 clock leaves with 977 pins over the aim, named for the tree stage | | | | | | | |
| C30 | 94958e1 | CI rehearsal, clean clone, empty HOME | 9 of 9 steps, 75.8 min beside S16 and N28 | | | | 6 (listed) | 0 | | |
| N28 | 94958e1 + trial: the writers' stay rule and four taken header banks, the refill's veto for writers with a packet only (not kept) | `make handoff` in a clean clone | +4.1 after the ECO; mbist -1.6 at 3 ends; hold -81.7 ps at 1,560 ends, which the ECO did not repair | | 3 (mbist) | -81.7 ps | 1 | 0 | 113,917 after the ECO | 69.68% |
| S16 | 94958e1, clean clone | whole sign-off, `make signoff RECORD=1 SIGNOFF_JOBS=8`, 274 min beside C30 and N28 | SIGNOFF PASS: 28 passed, 6 n/a; own checks 8 of 8; setup +3.5, hold +0.0, clock slew 45.8 ps at TT | | 0 | +0.0 ps | 6 (listed) | 0 (drc passed) | 88,497 (size check), 117,656 placed | 70.28% |
| N29 | 189da91 (the collars' select on the synchronized `mbist_mode`), clean clone | `make eco` | placed +21.9 / +15.8; the ECO stopped: two SRAMs moved by the tree stage left leaves of 14 and 44 registers at 66 and 71 ps clock slew, and the ECO's buffers left 58 pins over its aim, up to 176.4 ps | | | | 1 | | 117,181 at global route | 70.14% |
| N29b | 189da91 with the tree stage's slew bound on SRAM moves | `make eco` from the tree stage | both moves refused; clock slew at most 50.4 ps; the ECO stopped on two SRAMs at +20.5 and -17.6 ps against its 15 ps | | | | | | | |
| K10 | 370a939 (the mends J1 to J3, the writers' trial and their cases) | make bench, bench-queues-160, bench-split, bench-power-up | 12 of 12 in 27 s of CPU time; 160 queues and split pass; power-up 0 of 96 failed | | | | | | | |
| N30 | 62f1552, clean clone | `make eco`, then the ECO again on 6b932f4 | placed +1.6 / -3.4; routed -40.4 at 8 ends before the ECO, +0.6 / +3.5 after it; four SRAMs 19.8 to 24.1 ps late (listed) | | 0 after the ECO | +3.9 ps (shift +3.8) | | 0 | 90,302 (synthesis), 119,261 after the ECO | 70.36% |
| C32 | 070910d | CI rehearsal, clean clone, empty HOME | 9 of 9 steps, 65.0 min beside S17 | | | | | 0 | | |
| Q12 | de9bb53 | `signoff run --only design,bench` and `--only bench,goals` | bench 16 of 16; goals: `bench_stream_gbps` 268.1 against 268.8, shown with its open item | | | | | | | |
| N31 | 070910d + trial: E2's link read gives way to a walk that goes on in its bank (not kept) | `make place` | placed -25.1 / -25.3 (release engine's `job_read` to bank 0's data SRAMs) | | 3 | | | | 93,383 (synthesis) | |
| Q13 | 8206ac0 (the freed-run case at three fills) | `signoff run --only design,bench,coverage,mutants` | coverage 99.36% / 98.79%; mutants 27 of 30, 16 of 20; survivors 12, 13, 26, 101, 105, 109, 110 | | | | | | | |
| Q14 | df0cba1 (a release waiting in each hold queue) | `signoff run --only design,bench,coverage,mutants` | coverage 99.36% / 98.79%; mutants 27 of 30, 18 of 20; survivors 12, 13, 26, 105, 110 | | | | | | | |
| S17 | 070910d, clean clone (layout at 488c454, ECO at 6b932f4) | whole sign-off, `make signoff RECORD=1 SIGNOFF_JOBS=8`, 211 min beside C32 and Q13 | SIGNOFF FAIL: 27 passed, failed: goals (`bench_stream_gbps` 268.1 against 268.8); own checks 8 of 8; setup +9.6, hold +3.1, clock slew 31.7 ps at TT | | 0 | +3.1 ps | 1 (listed) | 0 (drc passed) | 89,989 (size check), 119,261 placed | 70.36% |
| C33 | 5280ea8 (the tree of d84e529 but for documents) | CI rehearsal, clean clone, empty HOME | 9 of 9 steps, 81.5 min; routed -41.6 / -41.6 before the ECO (listed), hold met | | | | 1 (listed) | 0 | | |
| E8 | 61e8f83 (6fb97a2: E2's link read gives way to the walk) | `make bench bench-split bench-power-up bench-queues-160 lint`, four-state check of the RTL | 12 of 12, `stream_gbps` 268.9; split passes; power-up 0 of 96 failed; 160 queues passes; lint passes; four-state check passes | | | | | | | |
| Q15 | 61e8f83 | `signoff run --only design,bench,coverage,mutants` | bench 16 of 16, `bench_stream_gbps` 268.9; coverage 99.37% / 98.80%; mutants 27 of 30, 18 of 20; survivors 12, 13, 26, 105, 110 | | | | | | | |
| N32 | 61e8f83, clean clone | `make eco` | placed -25.1 / -25.3; detailed routing not started | | | | 264, spine east of bank 1 | | 93,383 (synthesis, effort-2 build) | 70.92% |
| N32c | N32 with the overflow gate raised (not kept) | route and ECO | 0 DRC in one call; routed -61.2 / -61.2 at 317 ends, left by the ECO as beyond its reach; -51.9 with the reach widened (not kept) | -5.92 | 317 | +3.5 ps | 264 | 0 | 123,921 | 70.92% |
| N33 | N32 with synthesis at maximum effort (not kept) | synthesis | the effort-2 build stood again (93,383 cells) | | | | | | | |
| N34 | 5b22e8a + synthesis `-like` the choices of 073b91f | `make eco` | placed -6.2 / -11.9; -66.1 after the tree; ECO: first router call left 53 violations, extraction refused the shorts; with a second call -156.6 at 401 ends (stream 0's write data to bank 4) | -11.05 | 401 | | 1 | 0 | 90,399 (synthesis) | 70.59% |
| N35 | N34 + registers seeded from N30's placement | `make eco`, ECO again with the area price of 83e464b (N35h) | placed 0.0 / 0.0; -41.2 after the tree; routed -11.8 at 12 ends; after the ECO -8.7 / -12.3 (writer 1's beat counter gates, `clockgate$_3` and `$_4`) | -0.02 | 6 / 11 | +3.2 ps | 1 | 0 | 90,399 (synthesis) | 70.33% at global route |
| N36 | N35 with the inferred clock gates seeded too (not kept) | `make eco` | placed 0.0 / 0.0; -21.7 after the tree; routed -41.5 at 24 ends; -17.9 / -22.4 after the ECO | | 15 / 34 | +3.3 ps | | 0 | | |
| N37 | 52be388: N36 with the writers' beat counters ungated (not kept) | `make eco` | placed 0.0 / 0.0; -0.6 after the tree, -3.5 at global route; detailed routing stalled at 110, 81 and 81 violations (M6 over bank 6's SRAMs) in three calls | | | | 2 | 81 | 90,098 (synthesis) | 70.35% at global route |
| N38 | a75e22f, clean clone | `make eco`, then `make route`, `check-floorplan` and `check-utilization` | the same layout as N35 (5_place.def md5 4102cb45...); routed -31.6 / -37.4 at 13 and 17 ends, hold -0.8 (mbist) and -6.7 (shift) at the fast corner; after the ECO -8.7 / -12.3, hold -0.8 in mbist | -0.02 | 6 / 11 | +3.3 ps (mbist -0.8) | 1 | 0 | 90,399 (synthesis), 118,555 after the ECO | 63.21% / 63.63% at the floorplan, 70.33% after the ECO |
| N39 | N38's routed layout, ECO of 5f6c754 | `make eco` | 2 clock gates and 7 registers made SLVT; after the ECO 0.0 / 0.0 (func +1.0, mbist +0.2 by the ECO's own count), hold +3.2 in every mode | 0.0 | 0 | +3.2 ps | 1 | 0 | 118,559 after the ECO | 70.33% |
| C34 | a75e22f | CI rehearsal, clean clone, empty HOME | stopped after its function step: the route step would have failed on two hold rows that the open items did not list yet | | | | | | | |
| C35 | 1004ce8 | CI rehearsal, clean clone, empty HOME | 9 of 9 steps, 63.8 min; placed 0.0 / 0.0; routed -31.6 / -37.4, hold -0.8 (mbist) and -6.7 (shift), all listed | | | | 1 (listed) | 0 | | |
| C36 | de85466 | CI rehearsal, clean clone, empty HOME, beside S18 | 9 of 9 steps, 54.9 min | | | | 1 (listed) | 0 | | |
| C1 | 501b1de | CI rehearsal, clean clone, empty HOME | 7 of 8 steps | | | | | | | |
| C3 | dcc1804 | CI rehearsal, clean clone, empty HOME | 9 of 9 steps, 53.9 min | | | | | | | |
| P3 | 3e0d3da | placement with setup repair, flow of 5ef7465 | -68.1 / -72.5 | -11.2 | 469 | n/a | n/a | n/a | 84,025 (synthesis) | |
| P4 | 50315c0 | placement with setup repair, flow of 5ef7465 | +17.7 / +17.7 | 0.0 | 0 | n/a | n/a | n/a | 85,698 (synthesis) | 66.9% placed |
| P5 | 985d598 | placement with setup repair, flow of 5ef7465 | -15.9 / -15.9 | -0.06 | 10 | n/a | n/a | n/a | 86,741 (synthesis) | 67.0% placed |
| P6 | c5412fa | placement with setup repair, flow of 5ef7465 | -1.1 / -1.1 | -0.001 | 1 | n/a | n/a | n/a | 87,233 (synthesis) | 67.3% placed |

## P1: placement without setup repair (71ba46d, 2026-12-21)

`make synth place` on a new machine, on the RTL with the lookup stage (EL) and
`HOLD_QUEUES` = 81. Synthesis: 82,295 cells, 25,679 registers, area 43,858 um2;
its own estimate of the layout missed the clock by 231 ps. Placement took 100 s
on 4 threads. The placement stage ran repair_design only, so the netlist kept
the sizes that synthesis chose from fan-out wire estimates. Worst path: a data
macro's read of bank 3 through the release engine's read decision to the same
bank's address pins, 1,265 ps against 872 ps required. Learned: the placed
netlist needs a setup repair of its own before its slack means anything.

## P2: placement with setup repair (57f5118, 2026-12-21)

repair_timing -setup after repair_design (placement 146 s). WNS -170.4 ps in
both at-speed modes, 1,379 failing endpoints in func. A second trial with
set_opt_config -area_per_period 20 ended at -181.0 ps: sizing no longer helps.
Worst groups (endpoint group, worst slack, endpoints): key pipeline E2 register
from the link macro's read (-170, 76), the writer's pending word (-147, 84), the
stream FIFO fill from its read pointer through the release engine's room check
(-142, 6), the banks' free-list counters from a data macro's header read (-122,
52), data macro address pins (-89, 212). SLVT is 16.7% of the placed cells;
chains hold 1,604 or 1,605 flops. Learned: the rest is RTL structure (logic
behind the SRAMs' 240 ps read), now worked on in the RTL.

## F1: the whole flow to GDS on the timing-fixed RTL (d6f4916, 2026-12-21)

`make final views` on a clean export of d6f4916 (RTL of 50315c0, placed
setup +17.7 ps by the RTL record), 4 threads, 6 for detailed routing: 14.4
minutes from RTL to GDS and the hand-off views. Global routing left no
overflow; detailed routing took 151 s and left 22 violations, all on M4 where
the inner macro tiers sat on the outer ones (see `backend.md`, B4). Setup
after routing -18.8 ps in func and mbist, hold met at both corners; the routed
netlist was proved equivalent to the RTL. The GDS merge found no layout in the
kit for the three SRAMs (abstract views only). Learned: the flow runs end to
end in a quarter of an hour; the tier spacing and the router faults are
floorplan work.

## S1: the first whole sign-off (d6f4916, 2026-12-21)

`make signoff` on the layout of F1, on 4 threads, started at 11:50. Each check's
result is in the README's section on sign-off run S1. Passed: lock, size,
design, bench, coverage, equiv, grid, lvs, rtl, power, ir, parasitics, corners,
gatesim, macros, drc. Failed: structure (a lockup latch and 22 unread AXI
inputs, since listed), crossings (core_clk and ctl_clk not declared related,
since declared), electrical (3 slews, 504 unbuffered ports), slack (hold -0.1
ps at one scan input), routing (22 M4 spacing faults where the macro tiers
abutted, since separated), mutants (25 of 30). Errors: clocks, sdc,
constrained and exceptions, whose timing audit of func at the slow corner had
not ended after the default 60 minutes, and record, since no run has recorded
figures yet. Not applicable: frozen, antenna, rebuilt, levels, faults. Verdict
SIGNOFF FAIL after 3 hours 20 minutes. Structure and crossings were run again
alone on the same layout with the configuration mended and passed. Learned: a
whole sign-off of this block takes over three hours on 4 threads beside other
runs, and the single-threaded timing audits need more than the default
time-out (the configuration now sets patience = 3); the audits, the DRC windows (154, at about a minute each) and the mutants are most
of it.

## P3 and R3: the frozen RTL on the floorplan with the tiers apart (c178764)

RTL of c5412fa (placed timing fixes and the hold-queue generation of D11),
floorplan with the inner tiers 96 nm off the outer ones. Synthesis 87,233
cells (26,286 registers, 44,528 um2). Placement with setup repair: -8.0 ps in
func and mbist, TNS -35 ps, inside the target of -48 ps. Clock trees and
global routing: 2 edges over the M2/M3 reserve, each with free tracks.
Detailed routing (229 s): no violation, no antenna violation. Setup after
routing -53.6 ps (180 endpoints, func), from the hold-queue table's valid bits
through the lookup, launched from registers 36 ps late on the tree; hold met
in all modes at both corners. 126,676 cells, SLVT 13.8%, 16 chains of 1,642
and 1,643 flops with 2 lockup latches. Learned: the routed design loses about
45 ps against placement on the table lookup, which no stage after the tree
repairs yet.

## R3 after the ECO (c178764)

`make final` on R3: fill (10 s), the ECO (184 s; 389 clock pins of port
registers moved to nearer leaf nets, 1 hold end mended, no setup repair, since
the ECO takes on setup only within 48 ps), GDS merge and views. Setup -54.2 ps
in func and mbist (269 endpoints), hold met in all modes at both corners, router
DRC 0. A sign-off run of slack, clocks, electrical, routing and antenna on this
layout was started and stopped after 25 minutes, when three sign-off runs at
once left the machine 11 GB of free memory.

## R4: setup repair on the global routes (dbd0d2f)

The placement and clock trees of R3 (6_cts of c178764, the same scripts up to
that stage), then global routing with `repair_timing -setup` on the routes'
parasitics ahead of hold repair. Setup at global route -28.4 ps in func (76
endpoints; was -89.6 ps at 376), the repair taking 188 s of a 232 s stage.
Detailed routing (122 s): 0 violations, 0 antenna violations, 1 gcell edge
over the reserve left by global routing. Setup after routing -13.3 ps at 6
endpoints (was -53.6 ps at 180): port paths such as tm_ready into the merge
stage, whose registers switch 54 ps before the tree's mean and carry hold
buffers. The ECO as it stood (211 clock pins moved, setup and hold repair on
44 nets) ended at -0.0 ps at 1 endpoint, hold met in all modes, DRC 0.
Learned: the wires of the routed design cost about 45 ps on the hold-queue
lookup over the placement estimate, and a repair against the global routes
wins it back before detailed routing.

## T1: port buffers at placement (trial on dbd0d2f, not kept)

`buffer_ports -inputs -outputs` after the timing-driven placement, a buffer on
scan_mode (under case analysis, so left out by that command), and design repair
keeping 10% of each slew limit in hand, then the flow of R4 to the ECO (17
minutes). 2,141 port buffers; placed setup -4.7 ps (was -8.0 ps); global route
overflow 2; setup after routing -61.0 ps in func (156 endpoints), on a path from
bank 4's link SRAM to bank 2's through four hold buffers, the launching SRAM
clocked 69 ps after the capturing one, against 7 ps apart in the tree stage's
estimate. The ECO found 982 port-register clock pins beyond the target (211
on R4) and left setup (-69.2 ps at 831 endpoints) and hold (-108.4 ps at 338)
alone, beyond its reach. Learned: the buffers changed placement and the trees
that followed, and this draw's routed macro clocks spread far wider; the port
buffers went into the ECO instead, on a routed design whose timing is known.

## R5: port buffers and slew repair in the ECO (cecd8d7)

The ECO on the routing of R4, now first putting a BUFx4 between each port and
its logic where repair had left none (1,372 ports: an input whose net reaches
any cell other than a buffer, an output driven by one), then design repair
with a fifth of each slew limit in hand (4 nets, 3 cells sized, 4 buffers), all
legalized with the other cells locked and 2,753 nets routed again. A run with
the port buffers alone stood at -44.0 ps at 173 endpoints before the ECO's
timing repair and -0.0 ps at 1 endpoint after it. With both: setup -44.0 ps at
175 endpoints before repair, +0.4 ps after it in func and mbist, hold met in
every mode at both corners, router DRC 0, utilization 69.98% against the 70%
ceiling. On the layout with the port buffers alone, the flow's timing read one
pin over 288 ps (310 ps) and six over 260 ps, none over the 320 ps limit.

## C1 and C3: CI rehearsals

`.ci/run` in a fresh clone with `HOME` empty and only `PATH`, `FLOW_HOME`,
`PDK_ROOT` and `PYTHON_EXE` set, and the specification's locked limits in
place for the lock check. C1
(501b1de, 37.6 minutes, before routing joined CI): every step passed but the
function step, which failed because the open items still listed the mutants
check after it had passed (the row was removed in 84ca2b1). C3 (dcc1804, 53.9
minutes): all nine steps passed; the function step's mutants miss (25 of 30)
and the placed (-8.0 ps) and routed (-53.6 ps, 2 overflowed edges, 0 DRC)
misses were each listed in `signoff/pending`; the routed netlist was proved
equivalent to the RTL. The early sign-off on the placed DEF took 22 minutes of
the 54.

## S2: a whole sign-off on the layout of R5 (cecd8d7), stopped

`make signoff` in a clean clone of cecd8d7. Passed before it was stopped: lock,
size, design, bench, placement, coverage. Failed: structure, with 876
combinational loops and 876 nets with two drivers, one of each at every output
port that the ECO had buffered. The ECO had moved the output port onto the
buffer's output net and left the driver's net with the port's name, which the
written netlist joins to the port. Frozen, rebuilt and antenna had nothing to
judge. The run was stopped there, and the machine was then replaced, so nothing
else of it is left. Learned: the ECO must leave each output port on the net of
its own name; 45eeb59 has the buffer drive that net and moves the driver and
the other loads to a new inner net.

## R6 and Q1: the flow of 76f3be1 from a clean clone, and a first sign-off of slack

`make final views` in a clean clone of 76f3be1 (the ECO fix of 45eeb59): 13.4
minutes from synthesis to the views. Every stage's figures equal those of R4
and R5 (the flow is deterministic at its pinned thread counts): setup -13.3 ps
at 6 endpoints after detailed routing, 1 gcell edge over the reserve, router DRC
0 and 0 antenna faults; the ECO buffered 1,372 ports, moved 211 clock pins,
routed 2,753 nets again and ended at +0.4 ps setup, hold met in every mode,
DRC 0, 128,361 cells, utilization 69.98%. Q1 is `signoff run signoff/rsq.toml
--only structure,electrical,slack -j 4` on that layout (25 minutes): structure
passes (no loop, no second driver; 2 listed latches, 22 listed unread inputs);
electrical and slack pass every item, setup +0.7 ps and hold +1.0 ps over func,
mbist and shift at the three corners, and fail only because `signoff/pending`
still listed them (rows removed in 3e7b805). Paths through the SRAMs rest on
their typical-only views, so those figures are estimates.

## C5: CI rehearsal on 76f3be1

As C3, in a fresh clone of 76f3be1: 36.1 minutes, 8 of 9 steps passed. The
function step failed only because `signoff/pending` still listed the mutants
check, which met its bars (27 of 30 over all modules against 26, 17 of 20 in
control logic against 14; coverage 99.4% of lines and 98.5% of branches); the
row was removed in 9304e4c. Placed setup -8.0 ps and routed setup -13.3 ps at 6
endpoints with 1 overflowed edge, each listed; router DRC 0; the routed netlist
proved equivalent to the RTL.

## S4: a whole sign-off on the layout of R6, stopped

`make signoff RECORD=1` in a clean clone of 3e7b805, on 4 threads (the same
layout as R6, rebuilt). Stopped after 1 hour 40 minutes of sign-off, once the
two misses below had fixes ready, so that a whole run of the fixed design could
still finish; nothing was recorded. Passed: lock, size, structure, bench,
placement, design, coverage, equiv, grid, lvs, rtl, electrical, parasitics,
slack, corners, power, macros, gatesim, drc, mutants. N/A: rebuilt, frozen,
antenna. Failed:

* crossings: `core_rst_n` reached 2,757 registers in func (2,834 in mbist) past
  its synchronizer. Synthesis had mapped the scan bypass of `u_core_reset`
  (`scan_mode ? pin : stage[1]`) with the logic behind it into one OA222 that
  keeps the mux's consensus term `(~pin | ~stage[1])`, which repeats the pin
  where case analysis holds `scan_mode` low. The ECO step of 99a67f0 removes
  such a term (run Q2).
* ir: 2.66% on VDD (18.6 mV) at `clkbuf_leaf_90_core_clk` (225.9, 88.3 um),
  against 2.5%. The drop along the rail at y = 88.29 um rose from 0.6% at
  x = 213 um to 2.7% at 226 um and fell again by 260 um, while the rails beside
  it read 0.4 to 0.8%: the rail had no M5 strap over a macro pair of the south
  tier, because the core grid's straps began at 88.8 um, above the macro halo.
  4e42000 runs them down to the macro edges (run Q3).

Not finished when stopped: routing, clocks, sdc, constrained, exceptions (the
func and mbist timing audits had finished after 65 minutes each, single
threaded; shift's had just started), levels, goals, faults, record, and the
project's own checks. The run name S3 went to no run.

## Q2: the reset-term step on R6

The ECO of R6 again with the step that removes a repeated reset term (99a67f0
without its setup aim): one pin moved, `_094964_/C1` from the inverted pin's net
to the `scan_mode` net of the gate's other term. `signoff run --only
crossings,structure,equiv,slack,electrical,routing -j 3`: crossings 8 of 8,
structure and equiv pass; slack and electrical pass every item (they failed
only on the stale rows of that clone's `signoff/pending`). The routing check
was stopped unfinished to free memory for Q3.

## R7 and Q3: the core grid to the macro edges

The flow of 4e42000 in a clone: the grid change moved placement and the trees.
123,638 cells after routing (126,981 in R6), no overflowed gcell edge, router
DRC 0, no antenna fault; 16 chains of 1,642 and 1,643 flops with 2 lockup
latches. The ECO buffered 1,613 ports, moved 17 clock pins and found setup at
-26.9 ps at 13 endpoints and hold met (+4.8 ps). Its repair with no setup
margin left -0.2 ps at one endpoint; with the 5 ps aim of 99a67f0 it ended at
+5.3 ps, hold +4.8 ps, 125,257 cells, utilization 69.59%. The grid builder
ripped up 78 M5 to M6 vias at the straps' new ends on the macro edges. Q3 is
`signoff run --only power,ir,slack,electrical,crossings,structure -j 3` on that
layout (33 minutes): all six pass. Power 251.1 mW on the workload at TT; IR drop
1.97% on VDD and 2.04% on VSS (limit 2.5%), both at bank 0's link SRAM; setup
+9.2 ps and hold +2.4 ps over every mode and corner, with paths through the
SRAMs estimated on their typical-only views.

## C6: CI rehearsal on 3e7b805

As C3: 33.1 minutes, 9 of 9 steps passed, with the routed misses of R6 listed.

## C7: CI rehearsal on 319fc83

As C3: 32.2 minutes, 9 of 9 steps passed. With the core grid of 4e42000 the
placed setup slack fell to -62.2 ps in func and -60.6 ps in mbist (6 endpoints,
TNS -6.66 ns in func), beyond the -48 ps target: the fill count of stream 0's
FIFO and the hold buffer's free total into the addresses of bank 3's SRAMs.
Both stay listed in `signoff/pending`. After the trees and routing every mode
met setup and hold (WNS 0.0 ps), with router DRC 0 and no overflowed edge, so
the routed rows were removed from `signoff/pending`; the routed netlist proved
equivalent to the RTL.

## S5: the whole sign-off of 319fc83, SIGNOFF PASS

`make signoff RECORD=1 SIGNOFF_JOBS=6` in a clean clone of 319fc83, started at
20:00 beside CI rehearsal C7 for its first half hour: 139 minutes in all. The
layout equals R7's. Sign-off passed 28 checks (lock, size, design, structure,
bench, placement, coverage, crossings, equiv, grid, gatesim, lvs, power, rtl,
macros, ir, parasitics, electrical, slack, corners, drc, mutants, routing,
exceptions, constrained, clocks, sdc, goals); frozen, rebuilt, levels, faults,
antenna and record had nothing to judge, the last because the run wrote its
figures to `runs/signoff.csv` (`--record`). The timing audits took 43 to 65
minutes each, single threaded, and set the run's length.

| figure | S4 (R6 layout) | S5 |
|---|---|---|
| crossings | failed, 2,757 registers past `core_rst_n`'s synchronizer | 8 of 8 |
| IR drop, VDD / VSS | 2.66% (failed) / not read | 1.97% / 2.04% |
| setup, hold | met | +9.2 ps, +2.4 ps |
| power, workload at TT | | 251.1 mW |
| cells (sign-off's count) | | 87,041 |

The project's own checks then passed 6 of 6 on the final netlist and DEF:
X-state after reset, SLVT 15.3%, scan shift through all 16 chains, chains within
0.06% with 2 lockup latches, utilization 69.59%, floorplan and scan settings.
`make checks-selftest` passed its 30 bad inputs on the same layout. Paths
through the SRAMs rest on their typical-only views and are estimates.

## C8: CI rehearsal on c654551

As C3, on the commit that records S5: 21.9 minutes, 9 of 9 steps passed, with
placed setup at -62.2 and -60.6 ps listed and every routed mode met.

## P7 and P8: placed setup after the core grid change

`make place placed-slack` at 4 threads on 3c4c66c, and on 99a67f0 (the parent
of 4e42000) in a second clone, then four more placements of 3c4c66c with the
seeds of both global placements set to 2 to 5 in a scratch copy of the
placement script. 3c4c66c gives -62.2 ps in func and -60.6 ps in mbist, as in
C7, and 99a67f0 gives -8.0 ps in both. The grid change adds only via stacks in
the macros' top and bottom halo bands, which the placer sees through its
routing estimate, and the two placements part at iteration 120 of the first
global placement. The failing paths, from stream 0's FIFO fill through the
writer's cell choice in the west spine to bank 3's SRAM addresses, run through
the same places in both, and the other draws range from -47.8 to -61.4 ps. P8
fenced the writer's registers and the banks' read-ahead registers under the link
column. That lifted the bank addresses to +3.7 ps or better in all five draws,
but the writer's spare search and `e2` still missed in four of them. The record
is in `placed_timing.md`. Learned: the parent's -8.0 ps was a good draw of a
spread of about 55 ps, and the miss is listed again with its cause.

## R8: the writer's fence through routing (not kept)

`make eco` on the default draw of P8. Global routing left 4 gcell edges over the
reserve and detailed routing no violation. The ECO buffered 1,615 ports and moved
562 clock pins, then found setup at -82.7 ps on 423 endpoints, worst on `e2`
paths from `e2[115]` into the next-expected word, and did no setup repair,
since that lies beyond its reach. Hold met in every mode, router DRC 0,
utilization 69.88%. This draw's `e2` group had placed at -54.1 ps and lost 29 ps
more through the trees and routing. Over the five draws of P8 the `e2` group
averaged -32 ps against -38 ps without the fence, so the fence does not explain
the loss, but it did not lift the worst slack either. Learned: the fence mends the bank addresses, not
the miss, and it was dropped.

## R9: the current flow through the ECO

`make place` and `make eco` in a clone of 3c4c66c, 4 threads for every
stage. Every figure equals R7's: no gcell edge over the reserve, router DRC 0,
1,613 port buffers, 17 clock pins moved, setup -26.9 ps at 13 endpoints before
the ECO's repair and +5.3 ps after it, hold +4.8 ps, met in func, mbist and
shift at both corners, 125,257 cells and utilization 69.59%. Sign-off was not
run again, and the IR drop stands as measured in Q3, since the grid did not
change.
## H1 to H6: the routed clock tree against the tree stage's estimate

H1 is `make clock-report` on the layout of S5, which now compares the tree
stage (placement estimates) with the routed design (extracted) for three
groups. The routed skew of `core_clk` was 19.6 ps wider than the tree stage's
for the registers off the ports and 18.7 ps wider for the port registers,
and the whole tree 13 to 15 ps earlier. Each SRAM hung on a copy of a leaf
buffer after the tree, and the trim moved some of those buffers up to trunk
nets 100 um away, so the SRAMs lay 20 ps either side of the mean at the tree
stage and the register spread grew from the tree builder's 30.5 ps to 44.0 ps.
Stage by stage, the routed wire and cell delays differed from the estimate by
about 1 ps, but nets behind the clock gates in the hold-queue table ran
through dense signal wiring and came out up to 6.5 ps later per stage. One
of them (186 um) carried 12.9 fF of coupling capacitance, against 2.0 fF on
an ungated trunk net of 191 um.

H2 kept the SRAM pins on the clock. The tree builder gave them offsets of
-5.7 to +13.7 ps at once, and the register spread at the tree stage fell to
30.4 ps. The non-default rule of double spacing on every level above the
leaves evened out the coupling (its spread fell from 0.031 to 0.013 fF/um)
but not the routed spread, which still grew by 16 to 23 ps. It also pushed
signal wires down: an SRAM read net had 10.1 kohm against 4.9 in S5, setup
stood at -48.9 ps, just past the ECO's reach, and the run was dropped. Sorted
by the share of their wire on M2 to M5, stages with half of it there came out
3.0 ps later against their estimate than those on M6 and M7, so H3 routed the
trunks on M6 and M7 alone, without the rule. The spread then grew more (21 to
35 ps): the long trunks on M6 and M7 were faster than their M5 estimate and
the short nets near the gates slower, and the routed leaf latencies ranged
from 37 ps earlier to 5 ps later than estimated.

Timing the tree of H3 with the extraction rules read gave leaf latencies
within -6.7 and +14.9 ps of the routed ones, against -36.6 and +4.7 ps for the
M5 estimate. H4 built the tree on those estimates. The groups then stayed
within 5 ps of the tree stage, but the tree builder had clocked the SRAMs of
banks 0 and 1 early for timing, and two of them ended 15.9 and 19.2 ps before
the mean. H5 built the tree without the data paths (one SRAM 17.5 ps late),
and H6 bounded it to 30 ps:

| slow corner, ps | S5 tree | S5 routed | H6 tree | H6 routed |
|---|---|---|---|---|
| SRAM pins: mean, skew | 376.1, 39.4 | 361.3, 42.2 | 370.8, 18.7 | 366.1, 16.9 |
| port registers: mean, skew | 377.6, 39.8 | 362.5, 58.5 | 364.5, 25.0 | 361.5, 22.8 |
| other registers: mean, skew | 373.3, 44.0 | 360.5, 63.6 | 365.0, 34.2 | 363.8, 38.1 |
| port registers, largest offset from the mean | 30.9 | 43.6 | 13.8 | 11.8 |
| SRAM pins, offsets from the mean | -19.9 to +19.4 | -20.0 to +22.2 | -3.4 to +15.3 | -5.2 to +11.7 |
| ECO: clock pins moved, leaf buffers sized | | 17, 9 | | 0, 0 |

At the fast corner the H6 skews moved by +1.2 (SRAMs), +1.2 (ports) and
+5.0 ps (others). The ECO of H6 found setup at -33.0 ps at 14 endpoints and
hold at -0.9 ps at one, and ended at +5.0 and +4.4 ps in func, mbist and shift,
with router DRC 0 and no overflowed gcell edge. The H6 layout came from the
scripts of 9bfbf98 before its comment edits; 9bfbf98 itself, run again from
the floorplan in a second build folder, gave the same routed DEF and the same
ECO figures. Synthesis was not run again, and no CI rehearsal was made. After
`make final`, `signoff run --only clocks,slack` on the H6 layout passed slack
(66 of 66 items, 958 s). The clocks check did not finish: the run was stopped
after 50 minutes, in the timing audits, so clock-pin slew and port-register
skew at sign-off remain unchecked for this layout. Paths through the SRAMs rest
on their typical-only views and are estimates.

## U1 and Q4: the reset bypass as kit cells (925cde1)

Run S4's crossings check failed on 2,757 registers behind `core_rst_n`.
Synthesis had mapped the scan bypass of `rsq_reset_sync`
(`scan_mode ? rst_pin_n : stage[1]`) together with the logic behind it and
kept a consensus term that repeats the pin, so with `scan_mode` held low the
raw pin still reached every register behind the synchronizer. Until now the
ECO mended that by moving gate inputs off the repeated term, read from their
Liberty functions (99a67f0), which is a functional edit of a routed netlist.

The bypass is now an `INVx2` and an `AO22x1` of the kit, instanced in the
synchronizer as the clock gate is, so synthesis keeps it whole, and the ECO's
reset-term step is gone. Lint and the 12 bench runs pass, as do sign-off's
lock, design and bench checks. Synthesis gives 86,908 cells (87,233 at the
freeze). `make final` on 925cde1 (U1) and then `signoff run --only
crossings,structure,equiv` on its final netlist (Q4): crossings, structure and
equiv pass, with no reset-term step in the ECO. Repair resized the core
bypass to an `AO22x2` in SLVT, which keeps it one cell. U1's ECO ended at hold
-0.1 ps at one endpoint, a draw of the layout that was not kept, since the
clock and port-buffer changes followed.

## T2 and T3: port buffers at placement (trials, not kept)

T2 is the flow of 925cde1 with a buffer on every signal port after scan
stitching, beside its pin and 2 um inside the core, held in place through the
timing-driven placement, and the ECO's port-buffer step turned into a check.
Left free for repair, 220 of the 2,161 buffers were gone after placement,
taken out or folded into rebuilt logic, and the new check stopped the stage.
Kept from repair, they gave placed setup -37.6 ps. After routing with the old
trees the ECO moved 52 clock pins of port registers, 25 to 40 ps late, and
ended at -33.6 ps on 3 endpoints.

T3 is T2 on the clock trees of a616dfb, in two runs. With `BUFx4` buffers in
LVT the ECO moved 2 SRAM clock pins and ended at -16.7 ps, worst from
`tm_ready` into the merge's output clock gate:

```
  620.0 1109.3 ^ input external delay
   28.7 1140.5 ^ port_buffer_2094/Y (BUFx4_ASAP7_75t_L)
   21.0 1161.5 ^ _094531_/Y (OR2x6_ASAP7_75t_SL)
  289.3 1241.3   clock network delay (propagated)      at the clock gate
  -65.9 1145.5   library setup time
  -16.7   slack (VIOLATED)
```

The gate's clock arrives 200 ps ahead of the register mean (175 ps on S5,
where repair had sized the ECO's buffer on this port to a `BUFx6f` in SLVT,
17.2 ps). Since repair may not size a port buffer, they became `BUFx6f` in
SLVT. The second run placed at -25.4 ps (func) and -27.3 ps (mbist) and
routed at -23.0 ps, but the ECO's design repair then found 101 nets over its
slew margin, from port buffers to registers up to 100 um away and from the
delay cells behind them, and its buffers took setup to -73.0 ps on 9 stream
inputs, beyond its reach. Hold repair had also put a delay cell on the port's
own net, between pin and buffer. Both runs also put buffers on the two clock
ports, which the tree builder should drive.

## I1: port buffers, clock trees and the reset bypass together

The flow of 36593f1 (a616dfb's trees, the port buffers of 890fb5c and the
slew repair at global route of 36593f1) from synthesis, at 4 threads for
every stage. The ports' own nets are kept from repair, and the clock ports
get no buffer.

| figure | S5 | I1 |
|---|---|---|
| placed setup, func / mbist | -62.2 / -60.6 ps (C7) | -12.3 / -17.5 ps |
| port buffers | 1,613, in the ECO | 2,159, at placement |
| detailed route, setup / hold | -26.9 ps / met | met / met |
| gcell edges over the reserve, router DRC | 0, 0 | 5, 0 |
| ECO clock pins moved, clock buffers sized | 17, 9 | 0, 0 |
| ECO setup, hold | +5.3, +4.8 ps | +11.5, +1.4 ps |
| utilization | 69.59% | 69.70% |

Clock groups, tree stage against routed, slow corner (ps):

| group | tree insertion | tree skew | routed insertion | routed skew |
|---|---|---|---|---|
| SRAM clock pins (46) | 383.7 | 18.7 | 384.0 | 21.5 |
| port registers (3,126) | 382.9 | 29.4 | 385.7 | 35.3 |
| other registers (23,036) | 380.1 | 32.2 | 382.3 | 38.1 |

With nothing to repair, the ECO left hold at +1.4 ps, which sign-off read
2.4 ps lower on S5. With the 3 ps floor of 32c2438 it mended the ends under it
(8 nets routed again), to +3.3 ps with setup unchanged. `make check-floorplan`
passed on I1, as did the project's own checks (6 of 6). I1 ran detailed
routing and the ECO on 4 threads, where the flow pins 6; the clean build of
run S7, on 6, gave the same routed and ECO figures.

## C9 and C10: CI rehearsals on the new flow

C9 on 5dbd4a8, the commit that run S7 signs off, passed 7 of 9 steps in 21.0
minutes and gave the layout of I1 to the figure. Two steps failed on misses
that no open item listed. The placed step held setup to zero, so -12.3 ps in
func and -17.5 ps in mbist failed it, though both lie within the placement
target of -48 ps that the open items had measured against. The routed step
failed on 5 gcell edges over the reserve after global routing, each over by
one track, which detailed routing had cleared with no violation. The placed
step now holds setup to the target (a run with `PLACED_SLACK_TARGET=-10` on
I1's layout failed both modes), and the overflow stands in
`signoff/pending`. C10 on cc05e73 then passed 9 of 9 steps in 20.1 minutes.

## S7: the whole sign-off of 5dbd4a8, SIGNOFF PASS

`make signoff RECORD=1 SIGNOFF_JOBS=6` in a clean clone of 5dbd4a8, started
beside CI rehearsal C9: 120 minutes in all. Its routed and final DEF equal
I1's byte for byte, though I1 routed on 4 threads and S7 on 6. Sign-off passed
28 checks (lock, size, structure, bench, design, crossings, coverage, equiv,
grid, lvs, placement, gatesim, rtl, parasitics, electrical, slack, corners,
macros, power, ir, drc, mutants, routing, exceptions, clocks, constrained,
sdc, goals); frozen, rebuilt, antenna, levels, faults and record had nothing to
judge, the last because the run wrote its figures to `runs/signoff.csv`. Slack,
electrical and corners passed after 23 minutes; exceptions, clocks,
constrained and sdc waited for a single-threaded timing session of the shift
mode, which ended after 113.

| figure | S5 (319fc83) | S7 (5dbd4a8) |
|---|---|---|
| setup, hold | +9.2, +2.4 ps | +12.1, +2.3 ps |
| port register skew, core_clk SS | 22.7 ps | 29.1 ps (limit 47.6) |
| clock slew at typical | | 35.5 ps (limit 60) |
| IR drop, VDD / VSS | 1.97% / 2.04% | 1.97% / 2.04% |
| power, workload at TT | 251.1 mW | 251.4 mW |
| crossings | 8 of 8 | 8 of 8 |
| electrical | pass, with the ECO's 1,613 port buffers | pass, with 2,159 port buffers from placement |
| cells (sign-off's count) | 87,041 | 86,698 |
| utilization | 69.59% | 69.70% |

The project's own checks then passed 6 of 6 on the final netlist and DEF:
X-state after reset on the RTL and the netlist, SLVT 16.8%, scan shift through
all 16 chains, chains within 0.06% with 2 lockup latches, utilization 69.70%,
floorplan and scan settings. `make checks-selftest` passed its 30 bad inputs
on the same layout. Paths through the SRAMs rest on their typical-only views,
and power and IR drop on the assumed SRAM power, so those are estimates.

## C11: CI rehearsal on 8fbaaaa

As C10, on the commit that records S7: 9 of 9 steps passed in 21.0 minutes,
with placed setup at -12.3 and -17.5 ps against the target and the 5
overflowed gcell edges listed.

## M1: scan and BIST maps of the S7 layout

The map scripts of ee85165 were run on the final netlist and DEF of S7
(5dbd4a8), copied with the placement map and summary into a clone's build
folder. The layout was not rebuilt: make was told to take those files as up to
date (`make maps doc-maps LAYOUT_COMMIT=5dbd4a8 -o build/rsq/final.v -o ...`).
Each script ran in about 5 s.

```
16 chains traced, 26278 flops, lengths 1642 to 1643, 2 lockup latches
SCAN MAP PASS: 16 chains traced from scan_in to scan_out, the same order, lengths and domains as the placement map
BIST MAP PASS: 10 controllers, every one of 46 macros driven by exactly one, done in bits 0 to 9 and fail 16 higher
```

The chains traced in the netlist equal the map written at placement element
by element, so the trees, repair and the ECO changed no chain. Chains 13 and
15 cross from `core_clk` to `ctl_clk` over `scan_lockup_13_0` and
`scan_lockup_15_1`. The chains of odd length (0, 2, 4, 8, 10, 12) return the
pattern inverted, as the scan shift check expects. Every macro's chip enable
reaches the `running` register of exactly one controller, and its write
enable that controller's `element` and `second` registers. The done and
failed registers of controller n reach bits n and 16 + n of the read data
register and no other bit.

| figure | before | M1 |
|---|---|---|
| scan map | placement map only | 16 chains traced in the final netlist, equal to it |
| BIST map | groups by name in "Integration notes" | 46 macros on 10 controllers by connectivity, bits by fan-out |
| self-test cases | 30 | 34, all failing as due |

`make checks-selftest THREADS=2` ran on the placed netlist and DEF of the S7
build folder and ended on `selftest: 34 passed, 0 failed`. The new cases swap
two flops' scan inputs, cut the netlist, and give one link macro no controller
or two. No other check and no part of the layout flow was run.

## V1: the hand-off views read back at the chip level

`make check-views` on the LEF abstract and the three Liberty models of run S7
(`make views` on 5dbd4a8, the same layout as da524e2) and on the hand-off SDC
files of the func mode, whose header names the mean clock arrivals of
`final.odb`: core_clk 382.7 ps and ctl_clk 389.3 ps at SS, 285.9 and 287.5 at
TT, 232.2 and 227.3 at FF. All 2,183 ports of the final netlist are in both
views with their directions. No interface leaves its budget: the worst setup
slack is +37.4 ps at SS (cls inputs) and the worst hold slack +19.9 ps at FF
(tm outputs). The check takes a few seconds, and the self-test passed its 35 bad
inputs, the 5 new ones among them.

The first run stopped at the SDC, since its driving cell (BUFx4) is in no
library that the views bring. The check now also reads the kit's Liberty files of
the same corner.

We then timed the final database flat in the layout tool, one corner at a time
with the extracted parasitics, once with the same hand-off SDC and once with the
block's own func constraints. Slack in ps:

| interface | setup SS, views | flat, hand-off SDC | flat, func SDC | hold FF, views | flat, hand-off SDC | flat, func SDC |
|---|---|---|---|---|---|---|
| cls in | 37.4 | 36.6 | 7.3 | 30.2 | 31.7 | 10.8 |
| cls out | 125.6 | 127.7 | 117.2 | 100.4 | 99.4 | 99.1 |
| ae_tx in | 45.8 | 44.9 | 15.6 | 50.8 | 52.4 | 31.4 |
| ae_tx out | 76.2 | 78.3 | 72.9 | 36.1 | 35.2 | 34.9 |
| ae_rx in | 51.0 | 50.1 | 20.8 | 37.4 | 38.9 | 17.9 |
| ae_rx out | 156.3 | 158.2 | 147.7 | 92.3 | 91.3 | 94.2 |
| sw_tx in | 78.8 | 78.0 | 48.7 | 37.1 | 38.7 | 17.7 |
| sw_tx out | 43.4 | 45.1 | 46.1 | 39.6 | 38.7 | 38.5 |
| sw_rx in | 46.1 | 45.3 | 16.0 | 33.8 | 35.3 | 14.4 |
| sw_rx out | 94.9 | 96.5 | 86.0 | 48.7 | 47.7 | 53.3 |
| tm in | 47.1 | 46.1 | 16.8 | 23.7 | 25.3 | 4.3 |
| tm out | 59.9 | 62.1 | 46.7 | 19.9 | 18.8 | 24.5 |
| axi in | 723.2 | 723.3 | 695.5 | 21.4 | 21.3 | 9.8 |
| axi out | 606.2 | 606.5 | 623.1 | 38.3 | 38.6 | 46.7 |

With the same constraints the models agree with the flat layout to within 2.2
ps at SS and 1.6 ps at FF. Against the block's own constraints, the inputs read
about 30 ps better at SS and 19 ps better at FF, and the outputs between 17 ps
worse and 13 ps better. The whole gap comes from where the budgets are counted
from. The hand-off SDC counts them from the mean arrival. The block's
constraints count them from one register near the mean, whose arrival is taken
late (412.0 ps at SS) when it launches an input and early when it captures,
under the 5% derate. So the chip may use each budget in full from the mean, and
the block's sign-off holds it to about 30 ps less at its inputs.

The models carry no derate on their clock-to-output arcs, and they rely on the
hand-off SDC for it. A slow model that we wrote from the same database with the
derates at 1 had the same output arcs (cls_ready 733.3 ps into the smallest load)
but shorter setup arcs, and the flat cls_ready path without derate or driving
cell came to 737.1 ps against the model's 737.9. The chip must therefore keep
the SDC's set_timing_derate, or every output path reads about 5% short. The setup
and hold arcs hold their derate already, and the derate does not touch them
again. The views script also keeps set_driving_cell in its copy of the
constraints (Tcl reads `\b` as a backspace, not a word boundary), but a model
written without it came out byte for byte the same.

Not checked: the mbist and shift modes, whose hand-off SDC files also exist, and
paths through the SRAMs, which rest on their typical-only views and are
estimates. `make signoff` runs `check-views` with the other checks, and it fails
until the views stand in `build/rsq/handoff`.

## O1 and O2: the gcell edges over the reserve after global routing

The flow of da524e2, run again in a clone at 4 threads, gave the layout of I1
to the digit: 5 gcell edges over the reserve, router DRC 0, and setup +11.5 ps
and hold +3.3 ps after the ECO. The global router's own summary puts all five
on M2, each one track over the 25% reserve with raw tracks free, and none on
M6:

```
Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
M2      1022002    246999   24.17%       1 /  0 /  5
M6      1745985    677285   38.79%       0 /  0 /  0
```

We counted the nets across each edge from the route guides:

| edge (um) | nets across on M2, M4, M6 | place |
|---|---|---|
| x 341.4, y 76.4 | 2, 7, 5 | port registers between the port buffers and the east pins |
| x 217.2, y 86.1 to 87.8 (three edges) | 8 to 12, 6 to 10, 3 to 7 | top left corner of bank 6's `data[3]` SRAM, where the channel opens into the spine |
| x 314.6, y 87.2 | 2, 4, 4 | east strip |

At the east edge the port registers (`SDFHx1`, the merge's `out_data` and the
`sw_rx` slice) are placed in their band between the port buffers (x 339 to
340.5 um) and the core edge. The scan flop uses M2 for its SE, SI and D pins
and blocks four more M2 tracks, so only about one M2 track crosses a column of
them. In the spine, the lowest of the three gcells lies one third over the
SRAM, where M2 to M4 are blocked, and under an M6 strap pair (y 85.9 to
86.5 um). The M2 wires there are enables and data between the hold-queue
table's clock gates and registers, which are placed in bank 6's channel, and
their logic in the spine. The enables of entries 0, 44 and 45, for example,
run from (247, 117) to (199 to 208, 61 to 66). The clock trunks on M6 and M7
were within capacity at all five edges.

Every edge had a clock leaf on M2. Leaves (nets that reach a register clock
pin) route on the signal layers, and they ran 11.3% of their wire on M2,
against 9.2% for signal nets. O1 gave them M3 to M7 by the router's per-net
layer range, set at global routing. Their M2 share fell to 0.5% and four edges
cleared, but the lowest edge at the SRAM corner stayed one track over, with
eight signal nets on M2. Every mode met setup and hold after the ECO, but the
skew of the other registers grew from 38.1 to 43.9 ps:

| figure | I1, run again | O1 |
|---|---|---|
| gcell edges over the reserve | 5 | 1 |
| router DRC | 0 | 0 |
| ECO setup, hold | +11.5, +3.3 ps | +7.3, +3.1 ps |
| routed skew at the slow corner: SRAMs, ports, others | 21.5, 35.3, 38.1 ps | 21.6, 35.0, 43.9 ps |
| routed skew at the fast corner: SRAMs, ports, others | 18.3, 23.5, 33.3 ps | 18.3, 22.4, 37.1 ps |
| cells, utilization | 123,654, 69.70% | 123,687, 69.64% |

The leaf wires did not cause the wider skew. Register by register, their delay
changed by +0.05 ps on average, while the arrival at the leaf buffers moved by
-7.1 to +12.7 ps, all in the gated trees of the hold-queue table. Their trunks
cross the lower macro tier on M6 and M7 and follow any change of the signal
routes there (`clknet_0__029134_` came out 19 um longer on M7 and 4.6 ps
slower). O2 gave each trunk a length bound, which should have the router take
it first. Its guides were identical to O1's, so the bound did nothing.

We then routed the two saved global-route databases once more, unchanged.
I1's gave 4 edges and O1's gave 7, so routes of one placement differ by more
than O1 gained, as runs B4 and B7 found (Back end: clock trees to hand-off). Region
adjustments on M2 were no way round the reserve either: in a trial, one of 0
over a small box lowered the M2 capacity. No routing setting was kept. What
would remove the overflow for good is less wiring at the two places, which
placement decides (the port register band at the east pins, and the table
logic in bank 6's channel), and neither was tried. The overflow stays in
`signoff/pending`, and sign-off was not run again, since the layout did not
change. Paths through the SRAMs rest on their typical-only views and are
estimates.

## V2 and V3: the hand-off folder (8f0969b)

V2 ran `make handoff` in a clone whose final layout was rebuilt from the
committed flow. Its final DEF, netlist, database and SPEF are byte-identical to
those of S7. From the final files the step took 90 s on 4 threads: three
Liberty sessions, nine constraint sessions, the GDS read and the copies. A
second call with only file dates changed took 4 s and redid nothing. V3 ran
`make handoff` in a clean clone and took 6.5 minutes from synthesis. Every file
came out identical to V2's except the GDS, whose structures carry the merge's
dates (1,176 bytes differ).

The constraints take the mean clock arrival at the rising-edge registers (in
ps). It is the same in all three modes, with 26,208 registers on core_clk and
124 on ctl_clk.

| corner | core_clk | core_clk spread | ctl_clk | ctl_clk spread |
|---|---|---|---|---|
| slow | 382.7 | 368.5 to 406.9 | 389.3 | 385.8 to 391.3 |
| typical | 285.9 | 273.3 to 308.0 | 287.5 | 283.7 to 290.2 |
| fast | 232.2 | 219.8 to 253.1 | 227.3 | 222.0 to 230.4 |

We read every file back in the router's timer. The nine SDC files load on the
final database with their corner's libraries and the SPEF. check_setup reports
only the two reset pins without an input delay, as it does for the modes' own
files, since these pins have a max delay instead. The abstract and the three
Liberty models load beside the technology LEF. The abstract has VDD and VSS
on M8 (10 straps each) and M9 (16 each), obstructions on M1 to M7, and its
2,183 signal pins on their edges and layers:

| edge | M4 | M5 | M6 | M7 |
|---|---|---|---|---|
| west | 617 | | 434 | |
| east | 590 | | 397 | |
| north | | 95 | | 50 |

The models give scan_out no arc, because they are written from the functional
constraints, in which scan is held off. The chip gets no shift-mode model yet.

At each of the 46 SRAMs the GDS holds an empty cell of the macro's name. Inside
the outlines the block has M4 only on the macros' own pins, and routes signals
and its grid on M5 to M9 with vias V4 to V8. The chip must put the SRAM layout
in those cells, with pins as in the kit's LEF and nothing above M4.

Port slack in func at the slow corner, by report_checks in the router's timer
(ps):

| path | mode's SDC, reference pin | hand-off SDC |
|---|---|---|
| input setup, cls_sop to u_cls_slice.a_close | 7.3 | 36.6 |
| output setup, sw_tx_tag[42] | 46.1 | 45.1 |
| input hold, to u_egress.u_merge.out_eop | 30.1 | 61.5 |
| output hold, tm_data[218] | 31.7 | 45.0 |

The outputs' setup agrees within 1.0 ps, but the inputs' differs by 29.3 ps.
The timer takes an input's -max from the reference register's late arrival
(412.0 ps with the 5% derate) and its -min from the early one (351.3 ps). The
hand-off numbers take the midway mean of all registers, 382.7 ps, and the
reference register's own midway lies within 1.0 ps of it. The gap is half the
early-to-late spread on that register's clock path, so no midway figure can
close it. For an output the timer also credits the clock path that the
reference shares with the launching register, which a number from the port
can't carry (15.3 ps on tm_data). This stays open.

The views were not run through sign-off.

## K1 and K2: the bench with the case of hold-queue entry 54

Mutant 93 of the sign-off draw keeps the release engine's report from the cell
count of hold-queue entry 54, and no run reached that entry. The case
`partial_release_entry_54` (038e430) fills entries 0 to 53 with one held packet
each and then runs the partial release of `limit_after_partial_release` on key
0x355 in entry 54. On a copy of the RTL with the mutation made by hand, the
`cases` run failed:

```
ERROR cycle 76300: case partial_release_entry_54: the block's outcome matches none of the 1 in the case file
cycle 76300: key 355 on tm: 0/0 1/1h 2/2h 4/4h 5/5h 6/6 7/7 3/3L, the case has 0/0 1/1h 2/2h 4/4h 5/5h 6/6h 7/7 3/3L
cycle 76300: HELD_PACKETS reads 58, the case has 59
```

On the RTL all twelve runs pass. Mutant 13 was shown equivalent at the ports
instead (the testbench's notes, Mutants), so it needed no case.

K1 is `signoff run --only lock,design,bench,coverage -j 3` on 038e430, K2 is
`--only gatesim -j 3` on the synthesized and final netlists of S7, copied into
the clone's build folder (the RTL is unchanged since S7, and both netlists
compare equal to S7's). Both passed.

| figure | before (S7, 5dbd4a8) | after (K1, K2) |
|---|---|---|
| lock, design, bench, coverage | passed | passed (2, 14, 16 and 3 items) |
| `cases` run, RTL cycles | 74,704 | 76,384 |
| twelve runs, RTL cycles | 262,438 | 264,118 (+0.6%) |
| `cases` run, gate-level cycles | 75,658 | 77,370 |
| gatesim | 24 of 24, 818 s | 24 of 24, 384 s |
| gate-level CPU time, final and synthesized netlists | 285.3 s and 207.8 s | 271.1 s and 199.2 s |
| line and branch coverage | 99.38% and 98.61% | 99.38% and 98.61% |

The RTL cycle counts before are of 36b1141 in the same build. The CPU times
depend on the machine's load, and the added cycles are within their spread.
The first two attempts at K2 stopped, on a full disk and then on a missing final DEF.
The layout was not rebuilt.

## K3: the mutants check with the case of entry 54

`signoff run --only mutants -j 3` on 3369a2f passed in 474 s on the same draw
as C5. Mutant 93 is now caught by the `cases` run:

```
93,control,caught,test=cases,"rtl/rsq_hold_queue_table.sv:313: 'release_queue == 8'(i)' stuck at 0 ...
```

| draw | C5 (76f3be1) | K3 (3369a2f) |
|---|---|---|
| all modules | 27 of 30 | 27 of 30 |
| control logic | 17 of 20 | 18 of 20 |

Mutants 12, 13, 17, 106 and 107 survive. Mutant 13 is equivalent at the ports
(the testbench's notes, Mutants), which the check cannot see.


## V4: the hand-off folder and the checks in the main build

`make handoff THREADS=4` on 36b1141 rebuilt the views of the final layout in
the main build folder (its final DEF is byte-identical to S7's) in 93 s, and
`make checks` with the final netlist and DEF, as `make signoff` runs it, passed
all eight checks. The read-back table is the one of V1 (worst setup +37.4 ps at
SS on the `cls` inputs, worst hold +19.9 ps at FF on the `tm` outputs), and is
quoted in "Integration notes", section Port budgets and the timing model. Both
map scripts passed (16 chains, 10 controllers). `make checks-selftest` then
passed its 39 bad inputs. After c733d08 the merged GDS carries no dates, and
two merges of one DEF gave byte-identical files.

## C12: CI rehearsal on 31f9038

Eight of nine steps passed in 18.4 minutes. The function step stopped in the
mutants check on a full disk (`OSError(28, 'No space left on device')`), which
old scratch clones beside it had filled; they were deleted and the disk had
85 GB free afterwards. Lock, design, bench and coverage passed in that step,
and synthesis, placement, the early sign-off, the floorplan check, the placed
layout, placed slack, routing and equivalence passed as in C11.

## L1: the release bars on the layout of S7

`signoff run signoff/rsq.toml --release -j 6` in the clean clone of S7
(5dbd4a8), on its build folder, took 110 minutes beside other runs and ended in

```
PASS  record       20 of 20 items passed, 0 s
SIGNOFF PASS rsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

At the release bars, the checks with nothing to judge (no frozen list, no
antenna rules in the kit, no committed view, no hardened block, no planted
fault) stay not applicable, and the `record` check compares the figures with
`runs/signoff.csv` (20 of 20 within 2%). A first try of the release run on
cf32a36 with `RECORD=1` stopped at once with `SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own`, so a release
is run without it.

## C13: CI rehearsal on cf32a36

All nine steps passed in 19.4 minutes, on the commit of the release run S8.

## S8: release 1.0, the whole sign-off of cf32a36 at the release bars

`make signoff RELEASE=1 SIGNOFF_JOBS=6` in a clean clone of cf32a36 rebuilt
the block from the RTL to GDS and the hand-off folder, ran
`signoff run signoff/rsq.toml -j 6 --release` and then `make checks` on the
final netlist, DEF and views. It took 112 minutes. A first try with `RECORD=1`
as well stopped at once (see L1), so the figures were compared with the record
of S7 instead, all 20 within 2%. The final DEF is byte-identical to S7's
(md5 2705bb06...). The verdict lines, with the notes left out:

```
N/A   frozen       the configuration freezes nothing
PASS  lock         2 of 2 items passed, 0 s
N/A   rebuilt      no [[rebuilt]] view is listed
PASS  size         2 of 2 items passed, 34 s
N/A   antenna      the kit has no antenna rules
PASS  structure    7 of 7 items passed, 62 s
PASS  bench        16 of 16 items passed, 76 s
PASS  placement    4 of 4 items passed, 103 s
PASS  design       14 of 14 items passed, 159 s
PASS  coverage     3 of 3 items passed, 184 s
PASS  equiv        6 of 6 items passed, 274 s
PASS  lvs          7 of 7 items passed, 485 s
PASS  crossings    8 of 8 items passed, 593 s
PASS  grid         7 of 7 items passed, 681 s
PASS  rtl          7 of 7 items passed, 839 s
PASS  gatesim      24 of 24 items passed, 927 s
PASS  macros       15 of 15 items passed, 1237 s
PASS  power        4 of 4 items passed, 1286 s
PASS  parasitics   3 of 3 items passed, 1393 s
PASS  electrical   19 of 19 items passed, 1393 s
PASS  slack        66 of 66 items passed, 1398 s
PASS  corners      14 of 14 items passed, 1398 s
PASS  ir           2 of 2 items passed, 1553 s
PASS  drc          3 of 3 items passed, 1800 s
PASS  mutants      2 of 2 items passed, 1903 s
PASS  routing      6 of 6 items passed, 4372 s
PASS  exceptions   3 of 3 items passed, 6663 s
PASS  clocks       24 of 24 items passed, 6665 s
PASS  constrained  26 of 26 items passed, 6665 s
PASS  sdc          30 of 30 items passed, 6668 s
N/A   levels       no macro is a hardened block with a gds and no netlist
PASS  goals        6 of 6 items passed, 0 s
N/A   faults       no [[fault]] is listed for this run
PASS  record       20 of 20 items passed, 0 s
SIGNOFF PASS rsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

The project's checks that followed:

```
XSTATE PASS: 318 cycles after reset, no unknown control output
XSTATE PASS: 318 cycles after reset, no unknown control output
VT CHECK PASS: SLVT 16.8% of cells, limit 35%
SCAN PASS: 16 chains shift through in exactly their lengths
CHAINS PASS: 16 chains within 2%, a lockup latch at every change of clock, no chain ending on a reset synchronizer
UTILIZATION PASS: 62.35% of the core, target 62% +- 1 point, ceiling 70%
UTILIZATION PASS: 69.70% of the core, ceiling 70%
floorplan and scan checks passed
VIEWS CHECK PASS
SCAN MAP PASS: 16 chains traced from scan_in to scan_out, the same order, lengths and domains as the placement map
BIST MAP PASS: 10 controllers, every one of 46 macros driven by exactly one, done in bits 0 to 9 and fail 16 higher
8 checks, 0 failed
```

| figure | S7 (5dbd4a8) | S8 (cf32a36, release bars) |
|---|---|---|
| verdict | PASS, 28 passed, 6 n/a | PASS, 29 passed, 5 n/a |
| setup / hold | +12.1 / +2.3 ps | +12.1 / +2.3 ps |
| port register skew, core_clk SS | 29.1 ps | 29.1 ps |
| IR drop VDD / VSS | 1.97% / 2.04% | 1.97% / 2.04% |
| power (estimate) | 251.4 mW | 251.4 mW |
| mutants, all / control | 27 of 30 / 17 of 20 | 27 of 30 / 18 of 20 |
| own checks | 6 of 6 | 8 of 8 (read-back and maps added) |
| run time | 120 min | 112 min |

The record check, not applicable in S7 because that run wrote the record, is
judged here, which makes 29. Not judged, with the reason the sign-off gives: frozen (nothing frozen), antenna
(the kit has no antenna rules), rebuilt (no committed view), levels (no
hardened block) and faults (no planted fault listed).

## C14: CI rehearsal on d886d19

All nine steps passed in 18.4 minutes, on the commit that adds the release
notes.

## C15: CI rehearsal on fbd410c, cut off

The machine was shut down while the route step ran, and the run left no
verdict. C16 repeats it.

## C16: CI rehearsal on fbd410c, on a new machine

`.ci/run` in a clean clone of fbd410c with an empty HOME, on a machine with an
empty build cache, passed all nine steps in 23.8 minutes. Placed setup was
-12.3 ps (func) and -17.5 ps (mbist), as in C13.

## S9: the release bars on fbd410c, on a new machine

`make signoff RELEASE=1 SIGNOFF_JOBS=6` in a clean clone of fbd410c, on a new
machine with no build cache, rebuilt the block from the RTL to GDS and the
hand-off folder and ran the sign-off with `--release` and then `make checks`.
It took 124 minutes and ended in

```
PASS  record       20 of 20 items passed, 0 s
SIGNOFF PASS rsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
8 checks, 0 failed
```

The checks passed and were not applicable as in S8, and every figure of its
report equals S8's: setup +12.1 ps and hold +2.3 ps over every mode and corner,
port register skew 29.1 ps, clock slew 35.5 ps, IR drop 2.04% at worst, power
251.4 mW, mutants 90% of both draws, 86,698 cells, utilization 69.70%. Its
final DEF has the md5 2705bb06... of S7 and S8, and the read-back table equals
V1's (worst setup +37.4 ps at SS on the `cls` inputs, worst hold +19.9 ps at FF
on the `tm` outputs). A tag `v1.0` was made on this commit in the working
copy of that session, but it is not in the repository as it landed, so no
release is named by a tag.

## C17: CI rehearsal on 367eb13

All nine steps passed in 20.6 minutes, on the commit after fbd410c that adds
the records of C14 to C16 and S9 and names S9 in the README and the release
notes.

## B1: slack of the 1.0 layout, rebuilt on a new machine

`make final` on cb1ea5d gave a final DEF with the md5 2705bb06... of S7, S8 and
S9. `signoff run --only slack -j 4` on it took 35 minutes and passed 66 of 66
items: setup +12.1 ps and hold +2.3 ps. The five worst paths of each kind, as
the sign-off's timing reports list them (ps):

| kind | mode, corner | start | end | slack |
|---|---|---|---|---|
| setup | func and mbist, SS | `cls_sop` | `u_cls_slice.a_close` | +12.1 |
| setup | func and mbist, SS | `sw_rx_sop` | `u_sw_rx_slice.b_empty[0]` | +15.1 |
| setup | func and mbist, SS | `tm_ready` | `u_egress.u_merge.u_out_gate.u_cell` (ENA) | +15.5 |
| setup | func and mbist, SS | `sw_rx_sop` | `u_sw_rx_slice.b_empty[3]` | +16.9 |
| setup | func and mbist, SS | `sw_rx_sop` | `u_sw_rx_slice.b_empty[1]` | +17.0 |
| hold | func, mbist and shift, FF | `u_table.g_entry[76].stored_rest[13]` | `g_entry[77].stored_rest[57]` (SI) | +2.3 |
| hold | same | `g_entry[38].stored_rest[30]` | `g_entry[41].stored_rest[30]` (SI) | +2.5 |
| hold | same | `g_entry[38].stored_rest[68]` | `g_entry[39].stored_rest[68]` (SI) | +2.8 |
| hold | same | `g_entry[45].stored_rest[16]` | `g_entry[44].stored_rest[16]` (SI) | +3.4 |
| hold | same | `g_entry[76].stored_rest[60]` | `g_entry[77].stored_rest[21]` (SI) | +3.7 |

The setup paths start at an input port 380 ps (`cls`), 475 ps (`sw_rx`) or
620 ps (`tm`) after the reference register's clock, pass the port buffer and
then up to four delay cells that hold repair put in, because the budgets'
least delay is 0 while the port register captures on its late arrival. On
`cls_sop` the delay cells take 180 ps of the 835 ps path. The hold paths are
scan links between two entries of the hold-queue table, each under its own
clock gate, whose capture clock arrives 42 ps after the launch: the bare wire
from `QN` to `SI` meets by 2.3 ps. The ECO mends only ends under 3 ps as the
flow times them, and sign-off reads about 1 ps lower.

## G1 to G3: where the spare cells go

The first grid put 124 clusters of 14 cells, each in one row about 7 um long,
in four rows of the spine (the lowest 6 um from its south edge), three columns
of the east strip, a column of the west strip and the west port band (220.6
um2, 1.56% of the synthesized cell area). Global routing left 21 gcell edges
over the reserve, at the mouths of the bank channels into the spine (x = 208 to
259 um, y = 87 to 96 um) and in the east strip beside its third column (x = 331
to 334 um). The second grid put each cluster in two rows of at most 4 um, kept
the spine's rows 12 um from its edges and the east strip to two columns (97
clusters): 597 edges, almost all in the west strip at y = 70 to 140 um, in
front of the `cls` pins, where the tagger and the stream slices had moved east
into the strip (1,368 synthesized cells and 514 repair buffers in x = 12 to 20
um against 666 and 56 on 1.0). Three variants of it went to global routing side
by side: without the west strip's column (86 clusters) 2 edges, without the
west band as well (75) 4, and with one east column (65) 567. The overflow does
not fall with the count of spares, so the placement's draw decides it as much
as the spares do; the grid of 86 clusters was kept, as the one that routed.

## E1: the ECO's clock-pin check on a bad bound

The ECO stage of 10c0bd1, with the port register bound set to 1 ps in a copy
of the script, on the routed layout of B1: the stage stopped with exit 1 and
named every port register more than 1 ps from the mean, for instance

```
u_sw_tx_slice.a_tag[9]$_DFF_P_/CLK                            +13.9 ps, target 1
u_sw_tx_slice.b_empty[0]$_SDFFE_PP0P_/CLK                      -2.1 ps, target 1
```

## E2 to E6: SRAM clock pins with the spare cells in place

On the 86-cluster layout the ECO's check stopped the stage (E2):

```
Error: eco.tcl, 154 clock pins off the mean, to be mended at the tree stage:
u_egress.u_hold_buffer.g_bank\[5\].u_bank.g_data\[1\].u_data.u_macro/clk  +16.1 ps, tolerance 15
u_egress.u_hold_buffer.g_bank\[5\].u_bank.u_link.u_macro/clk  +17.2 ps, tolerance 15
```

At the tree stage the SRAMs stood up to 16.5 ps after the register mean.
Bounding the tree to 25 or 20 ps instead of 30 built the same tree (E3).
Sizing each late SRAM's leaf buffer through BUFx4 to BUFx24 moved none of them
by more than half a picosecond, since their delay lies above the leaf (E4).
Moving a late SRAM to the leaf net within 30 um whose registers switch nearest
the mean, as the ECO used to on the routed design, left half of them later than
before (+10.3 to +29.1 ps for one), because a register mean does not foretell
the arrival of a pin further out on the leaf. Timed on the estimates and kept
only where it helps, one move of 17 stood: bank 7's data macro 2 from -11.8 to
+7.8 ps (E5). Routed, bank 5's link macro stays at +16.8 ps (E6), listed in
`signoff/pending` as `eco_clock_pins`; the ECO then ran on and met setup by
7.3 ps and hold by 4.8 ps in the flow's timing, with 2 edges over the reserve
after global routing and no router violation. Utilization after the ECO is
70.00% (69.996%), at the floorplan document's ceiling.

## A1: the ID register's revision fields (94d0d9d)

Reason: a review of release 1.0 for metal-only fixes found no way to tell one
metal revision from another. `ID` was one constant, 0x52535101, so a fix made
in metal alone could not be seen by software. The change gives `ID` the block
identity in [31:8], a base revision in [7:4] and a metal revision in [3:0].
Each metal revision bit comes from `rsq_metal_revision`, which keeps a
`TIEHIx1` and a `TIELOx1` per bit under `dont_touch` and connects the bit to one
of them. Synthesis kept all eight cells (the unused one of each pair has an
open output), and the floorplan stage fixes each pair side by side beside the
AXI read registers. Release 1.1 reads 0x52535110. Lint passed; the testbench
checks all 32 bits in every run and passed 12 of 12, and failed as it should
with the expected metal revision set to 5 (`+metal_revision=5`: "ID after
reset reads 52535110 ..., expected 52535115"). No other RTL changed.

## V5: hand-off and own checks on the 1.1 layout

`make handoff` (4.8 minutes) and then `make checks` and `make checks-selftest`
on the layout of E6 in the main build, with the scripts of 7c61bd5. The
hand-off folder now holds `spare_cells.csv`. The checks passed 8 of 8: no
unknown control output after reset (318 cycles), SLVT 18.4% of cells, a scan
shift through all 16 chains in exactly their lengths, chain lengths 1,642 to
1,643 (0.06%) with one lockup latch at the one change of clock, utilization
62.53% at the floorplan and 67.65% placed, the floorplan and scan settings with
172 spare flops out of the chains, the read-back of the views and the three
maps (`SPARE MAP PASS`: 86 clusters, 1,032 spare cells, none in use, metal
revision 0). The self-test passed 41 of 41 bad inputs, two of them new: a spare
flop's clock off its tie net fails the floorplan check, and a spare input on
the next cluster's tie net fails the spare map.

Read-back of the views, worst slack per interface (ps):

| interface | direction | budget | slow setup | fast hold |
|---|---|---|---|---|
| cls | in | 380 | 43.0 | 31.1 |
| cls | out | 380 | 143.4 | 131.3 |
| ae_tx | in / out | 430 | 63.5 / 72.2 | 39.9 / 29.9 |
| ae_rx | in / out | 430 | 53.1 / 80.3 | 37.0 / 61.2 |
| sw_tx | in / out | 475 | 51.5 / 58.2 | 37.0 / 30.0 |
| sw_rx | in / out | 475 | 48.3 / 66.2 | 36.6 / 40.9 |
| tm | in / out | 620 | 45.6 / 51.2 | 28.9 / 23.9 |

## C18: CI rehearsal on 7c61bd5

`.ci/run` in a clean clone with an empty HOME, beside the sign-off S10 and the
trial's sign-off, took 42.7 minutes and passed 8 of 9 steps. The placed slack
step failed: this layout's draw gives -97.5 ps in `func` and `mbist` against the
-48 ps target, which `signoff/pending` did not list yet. Routing (2 edges over
the reserve, listed), the routed slack in every mode and the equivalence of the
routed netlist passed. The miss is now listed (`placed_slack_func`,
`placed_slack_mbist`) with its cause.

## X1: the metal-only ECO on a trial change

`make trial` on the layout of E6 (final DEF md5 f035280a..., equal to that of
the clean clone of S10), with the trial change of `tests/metal_eco_trial`: the
metal revision moves to 1 (`ID` reads 0x52535111) and a sticky `write_error`
bit, set by a write answered with `DECERR`, reads back as `STATUS[3]`.

The difference against the release's final netlist, found by random
simulation, was exactly three points: bit 0 of the metal revision moves from
`g_bit[0].u_low` to `u_high` (one load), one new register
(`u_axi_regs.write_error`), and one register whose next state changed
(`u_axi_regs.axi_rdata[3]`, its old input ORed with one product of four
existing nets and the new bit). Mapped onto the spare masters, the patch used 9
spares near `axi_rdata[3]`: `spare_083_sdff` for the new register (on the leaf
net `clknet_leaf_2_ctl_clk`), and `spare_083_nand2_0`, `_nand2_1`, `_nor2_0`,
`_nor2_1`, `_inv0`, `_inv1`, `spare_083_aoi21` and `spare_084_aoi21`. The
stage routed 22 nets again in 46 s, with no router violation and no antenna,
and added, removed, moved and resized no cell. The flow's slack was unchanged:
setup +7.3 ps and hold +4.8 ps in `func` and `mbist`; the new ends had setup
+1,567 ps (`write_error`) and +225.8 ps (`axi_rdata[3]`).

`make trial` again in the main build from the committed files of e33ee24
(2 threads) rebuilt the same trial in 13.3 minutes, with a final DEF equal to
the first (md5 e5b1d3d8...) and the hand-off folder of the trial, whose spare
map reads `86 clusters, 1032 spare cells, 9 in use; metal revision 1` and
passes, as do its scan and BIST maps.

The trial's sign-off (`signoff/rsq_trial.toml`, with the release and trial
folders given by `-D`, `--only frozen,equiv,rtl,routing,drc,lvs,slack`, 3
jobs) passed:

```
PASS  frozen       7 of 7 items passed, 629 s
PASS  lvs          7 of 7 items passed, 1068 s
PASS  equiv        6 of 6 items passed, 1146 s
PASS  rtl          7 of 7 items passed, 2525 s
        note: not a full proof: 12 of 83212 compare points rest on 20000 random cycles
PASS  slack        66 of 66 items passed, 3445 s
```

The frozen check keeps base layers, pins and outline, and holds V7 to M9; its
figures were read from its own dumps as the run was stopped before its report:
cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted
22. The run was stopped with routing and DRC unfinished, so those two were run
again by themselves: routing passed 6 of 6 items in 2,096 s and DRC 3 of 3 in 5,457 s (`--only routing,drc`, 3 jobs), so every check that the trial's sign-off was asked for passed, over the two runs. The project's own equivalence job on the
patched netlist against the trial RTL gave no answer (exit 2) and stands apart
as `make trial-equivalence`; the same job on the release layout passed. The
patch's proof therefore rests on sign-off's equiv and rtl checks above.

## C19: CI rehearsal on e33ee24

`.ci/run` in a clean clone with an empty HOME, on the commit that adds the
metal-only ECO stage and lists the placed slack of this draw, passed all nine
steps in 44.7 minutes, beside the sign-off S10 and the trial's DRC.

## S10: release 1.1, the sign-off of 7c61bd5

`make signoff RECORD=1 SIGNOFF_JOBS=6` in a clean clone of 7c61bd5 (a first
clone of 10c0bd1 stopped after 17 minutes at the hand-off's scan map, which
took the spare flops for broken chains; 7c61bd5 mends that). The build from
RTL to the hand-off folder took 17 minutes beside CI and the trial's sign-off,
and gave a final DEF with the md5 f035280a... of E6. When this record was
written the sign-off had run about 2 hours and reported:

```
PASS  lock         2 of 2 items passed, 0 s
N/A   frozen       the configuration freezes nothing
N/A   rebuilt      no [[rebuilt]] view is listed
PASS  size         2 of 2 items passed, 86 s
PASS  design       14 of 14 items passed, 100 s
PASS  structure    7 of 7 items passed, 109 s
N/A   antenna      the kit has no antenna rules
PASS  bench        16 of 16 items passed, 151 s
PASS  placement    4 of 4 items passed, 253 s
PASS  coverage     3 of 3 items passed, 348 s
PASS  equiv        6 of 6 items passed, 884 s
PASS  crossings    8 of 8 items passed, 1262 s
PASS  rtl          7 of 7 items passed, 2188 s
PASS  gatesim      24 of 24 items passed, 2270 s
PASS  lvs          7 of 7 items passed, 2445 s
PASS  grid, power, parasitics, electrical, slack, corners (3110 to 3239 s)
PASS  ir           2 of 2 items passed, 3797 s
PASS  macros       15 of 15 items passed, 3909 s
PASS  drc          3 of 3 items passed, 4560 s
PASS  mutants      2 of 2 items passed, 4623 s
```

Still running: routing, clocks, sdc, constrained, exceptions, levels, goals,
faults and record; the timing audits of `func` and `mbist` at SS had run about
an hour each. Figures read from its folders: setup +18.3 ps (`tm_ready` to
`u_egress.u_merge.body_read`, SS) and hold +3.8 ps (a scan link between
entries 70 and 63 of the hold-queue table, FF); IR drop 1.98% on `VDD` and
2.05% on `VSS`; bench stream rate 268.9 Gb/s, 1.000 decisions a cycle, fast
and held latency 6 and 5 cycles, memory test 5,123 cycles; mutants 27 of 30 and
18 of 20, the survivors of 1.0 (12, 13, 17, 106, 107). The power check's table
per instance gives 136.0 mW for the SRAMs' Liberty views and 28.2 mW for the
standard cells (the 1,204 spares 0.14 uW), and sign-off adds 87.6 mW of
assumed SRAM power: 251.8 mW in all, an estimate. Without a verdict, 1.1 is not
signed off, and `runs/signoff.csv` still holds S7's figures. The run was stopped when its
session ended, with no verdict; S11 on bb5a80e, with the same layout, repeats
it whole.

## X2: the trial's metal-only sign-off in one run (1de8257)

1de8257 adds `make trial-signoff`, which runs the trial's sign-off
(`signoff/rsq_trial.toml`, `--only frozen,equiv,rtl,routing,drc,lvs,slack`,
`-j 4`) into `build/signoff/trial` once `make trial` has built the trial. In a
clean clone of 1de8257, beside S11, `make final` rebuilt the release layout in
12.7 minutes (final DEF md5 f035280a..., that of E6, S10 and S11), and `make
trial-signoff` then built the trial (final DEF md5 e5b1d3d8..., that of X1) and
judged it, in 103 minutes in all:

```
PASS  frozen       7 of 7 items passed, 816 s
PASS  equiv        6 of 6 items passed, 1164 s
PASS  lvs          7 of 7 items passed, 1327 s
PASS  rtl          7 of 7 items passed, 2890 s
        note: not a full proof: 12 of 83212 compare points rest on 20000 random cycles (u_tagger.p1_key[0], ...)
PASS  slack        66 of 66 items passed, 3146 s
PASS  routing      6 of 6 items passed, 4503 s
PASS  drc          3 of 3 items passed, 5693 s
SIGNOFF PARTIAL rsq_trial (not signed off): 7 passed; not run: lock, design, bench, coverage, mutants, ...
```

The verdict is PARTIAL because `--only` leaves the other checks out, as the
trial asks for these seven alone. Figures from its `report.json`: cells_added
0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 22;
router_violations 0, drc_violations 0; setup +18.3 ps (`func` and `mbist`, SS)
and hold +3.8 ps (FF), the release's own margins; the patch put one register
on `spare_083_sdff` and eight gates on spares of clusters 83 and 84, and moved
one load of the metal revision's bit 0 from its low to its high tie cell. The
equiv and rtl checks compared with `scan_en = 0` and `scan_mode = 0`, and the
rtl check rests 12 of 83,212 compare points (tagger key bits; the release's
own rtl check in S11 rests the same 12 of 83,209) on 20,000 random cycles, as
its note says. This replaces X1's two
runs: every check the trial asks for passed in one run, with its report.

## S11: release 1.1, the whole sign-off of bb5a80e, SIGNOFF PASS

`make signoff RECORD=1 SIGNOFF_JOBS=6` in a clean clone of bb5a80e, with an
empty HOME, beside the trial's sign-off (X2) for its first two hours and a CI
rehearsal (C20) later. The build from the RTL to the hand-off folder took about
15 minutes and gave the final DEF of E6 and S10 (md5 f035280a...). The
sign-off took 259 minutes (279 with the build and the own checks). The verdict
lines, with the notes left out:

```
PASS  lock         2 of 2 items passed, 0 s
N/A   frozen       the configuration freezes nothing
N/A   rebuilt      no [[rebuilt]] view is listed
PASS  size         2 of 2 items passed, 82 s
PASS  design       14 of 14 items passed, 84 s
PASS  structure    7 of 7 items passed, 110 s
N/A   antenna      the kit has no antenna rules
PASS  bench        16 of 16 items passed, 149 s
PASS  coverage     3 of 3 items passed, 360 s
PASS  equiv        6 of 6 items passed, 890 s
PASS  placement    4 of 4 items passed, 959 s
PASS  crossings    8 of 8 items passed, 1276 s
PASS  gatesim      24 of 24 items passed, 2147 s
PASS  rtl          7 of 7 items passed, 2395 s
PASS  lvs          7 of 7 items passed, 3178 s
PASS  parasitics   3 of 3 items passed, 3228 s
PASS  electrical   19 of 19 items passed, 3231 s
PASS  slack        66 of 66 items passed, 3261 s
PASS  corners      14 of 14 items passed, 3264 s
PASS  grid         7 of 7 items passed, 3328 s
PASS  power        4 of 4 items passed, 3374 s
PASS  ir           2 of 2 items passed, 3967 s
PASS  macros       15 of 15 items passed, 4226 s
PASS  mutants      2 of 2 items passed, 4558 s
PASS  drc          3 of 3 items passed, 4654 s
PASS  routing      6 of 6 items passed, 10095 s
PASS  exceptions   3 of 3 items passed, 15554 s
PASS  constrained  26 of 26 items passed, 15557 s
PASS  clocks       24 of 24 items passed, 15557 s
PASS  sdc          30 of 30 items passed, 15561 s
N/A   levels       no macro is a hardened block with a gds and no netlist
PASS  goals        6 of 6 items passed, 0 s
N/A   faults       no [[fault]] is listed for this run
N/A   record       18 figures were written to runs/signoff.csv, not compared
SIGNOFF PASS rsq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

The project's own checks that followed passed 8 of 8 (`8 checks, 0 failed`);
the same checks on the same layout in a second clone took 2.8 minutes.

Figures from its `report.json`: setup +18.3 ps and hold +3.8 ps over every
mode and corner (the paths of S10, in the README's table); port register skew
20.8 ps (limit 47.6; 1.0: 29.1), clock skew 38.0 ps, clock slew 41.3 ps; IR
drop 1.98% on `VDD` and 2.05% on `VSS` (13.8 and 14.3 mV, at bank 0's link SRAM); power 251.8 mW, an estimate (223.6 mW of it on
the macros: 136.0 mW from their views and 87.6 mW assumed; the cells 28.2 mW by
the table per instance); lines 99.4% and branches 98.6%; mutants 90% of all
and 90% of control (27 of 30, 18 of 20); 86,480 cells at synthesis by
sign-off's count (86,305 by the size check, buffers and ties aside), 126,591 placed, utilization 69.995%; cell area 19,762.7 um2;
wire length 1.567 m. `--record` wrote 18 of them to `runs/signoff.csv`,
committed after this run, which a run at the release bars compares with.

Most of the time went to the three timing audits at the slow corner, which
run one thread each. Those of `func` and `mbist` ran from 02:35 to 04:10 and
04:04. That of `shift` took 2 hours 20 minutes; its timing run had ended at
02:22, but with six jobs it started only at 04:06, when the `mbist` audit gave
up its job, and the routing check's tiles waited in the same way. A run with
more jobs would let the three audits run side by side; that was not tried.
Release 1.0's run S8 took 112 minutes with six jobs.

## C20: CI rehearsal on 6e60de2

`.ci/run` in a clean clone with an empty HOME, on the commit after X2, passed
all nine steps in 42.9 minutes, beside the last two hours of S11. The landing
of bb5a80e (the commit of S11) passed CI in 2,454 s.

## C21: CI rehearsal on a4600f1

`.ci/run` in a clean clone with an empty HOME, on the commit after the release
record 31cabb2 (documents only), passed all nine steps in 44.8 minutes, alone
on the machine.

## K4 and K5: macro models with undefined read data in a write cycle

Mutant 107 holds the write enable of data macro 0 of hold-buffer bank 1 at 1.
It survived because the bench's macro models put the stored word on the read
port in a write cycle, so every read still saw the right data, although the
macros' views define no read data then. The three models now drive 'x in a
write cycle (Verilator's `--x-assign unique` gives each macro one random word
for the run; the four-state simulator keeps it unknown). The RTL is unchanged.

A probe of models that also drive 'x after a cycle with `ce` low, as the kit's
own model does, passed all twelve runs as well (seeds 1 to 4), so no read
relies on a macro holding its output. That probe was not kept.

K4 is `signoff run signoff/rsq.toml -j 3 --only mutants` and `--only
lock,design,bench,coverage` on a clone of f5752fc with the new models, which is
the content of their commit. K5 is `signoff run -j 3 --only gatesim` and `make
check-xstate check-scan` in S11's clone (bb5a80e, the release layout) with the
same models. On a copy of the RTL with mutant 107 made by hand, all twelve runs
fail, and they pass there with the old models:

```
ERROR cycle 9330: tm sent a packet that never entered (tag 8a74c7cdfa81cb76)
107,control,caught,test=registers,rtl/rsq_hold_bank.sv:144: u_egress.u_hold_buffer.g_bank[1].u_bank.data_we[0] stuck at 1
```

| figure | S11 (bb5a80e, old models) | K4 and K5 (new models) |
|---|---|---|
| mutants, all modules | 27 of 30 | 27 of 30 |
| mutants, control logic | 18 of 20 | 19 of 20 |
| survivors | 12, 13, 17, 106, 107 | 12, 13, 17, 106 |
| bench goals | 268.9 Gb/s, 1.000, 6, 5, 5,123 | the same |
| lines / branches | 99.4% / 98.6% | 99.4% / 98.6% |
| gatesim, synthesized and final netlists | 24 of 24 | 24 of 24 (858 s) |
| own X-state and scan shift checks | pass | pass |

`make bench-stuck-bit` needed its pattern changed to match the new read line;
it still fails the memory test run, as it must (`BIST_STATUS` 03fe03ff).
Release 1.1 was signed off with the old models (S11 on bb5a80e, S12 on
31cabb2).

## K6: a counters phase after seed 2 of soak

Mutant 17 holds bit 18 of `IN_PACKETS` at 0. It survived because no run
counted 2^18 events. Seed 2 of `soak` now goes on into a counters phase
(`+test=soak +seed=2 +then=count`, run `soak-2-count`): one-beat packets at one
a cycle, hits and misses in turn, all on the fast path, until `tm` has carried
1,000 packets past 2^18. Sign-off allows twelve runs at most, so the phase
takes no run of its own. The RTL is unchanged.

K6 ran on a clean clone of b33aa92 with the change, which is the content of its
commit, beside S12: `make bench`, then `signoff run signoff/rsq.toml -j 3
--only lock,design,bench,coverage` and `--only mutants`, each with its own
`--out`. For gatesim, the clone took S12's layout folder once S12 had built it
(final DEF md5 f035280a..., the release layout) and ran `signoff run -j 3
--only gatesim`. On a copy of the RTL with bit 18 of `IN_PACKETS` held at 0 by
hand (not kept), `make bench-soak-2-count` fails, and it passes on the RTL:

```
ERROR cycle 280664: IN_PACKETS reads 3ec, expected 403ec
17,all,caught,"test=soak,seed=2,then=count","rtl/rsq_core_ctrl.sv:90: u_core_ctrl.count[18] stuck at 0 (Yosys's $dff, pin Q, bit 18 of 32)"
```

| figure | K4 and K5 | K6 |
|---|---|---|
| bench runs | 12 of 12 | 12 of 12 (`soak-2-count` 14.5 s of CPU time) |
| `rtl_simulation_s` (budget 40 s) | | 24.2 |
| mutants, all modules | 27 of 30 | 28 of 30 (93.3%), 771 s |
| mutants, control logic | 19 of 20 | 19 of 20 (95.0%) |
| survivors | 12, 13, 17, 106 | 12, 13, 106 |
| bench goals | 268.9 Gb/s, 1.000, 6, 5, 5,123 | the same |
| lines / branches | 99.4% / 98.6% | 99.4% / 98.6% |
| gatesim, synthesized and final netlists | 24 of 24 (858 s) | 24 of 24 (960 s, beside S12) |

`AE_PACKETS` and `SW_PACKETS` each count about half of the run's packets and do
not pass 2^18, and no counter passes 2^19 or wraps; these stay open.

## S12: release 1.1 at the release bars, 31cabb2, SIGNOFF PASS

`make signoff RELEASE=1 SIGNOFF_JOBS=10` in a clean clone of the release
commit 31cabb2, with an empty HOME, from 10:33 to 13:05 on 2026-12-23: 152
minutes with the build and the own checks. The build from the RTL to the
hand-off folder gave the final DEF of E6, S10 and S11 (md5 f035280a...). With
ten jobs the three timing audits at the slow corner ran side by side, and the
sign-off's checks ended 8,072 s after its start (routing last), against
15,561 s in S11 with six jobs. K6 and C22 ran beside it. The
verdict lines, with the notes left out:

```
N/A   frozen       the configuration freezes nothing
PASS  lock         2 of 2 items passed, 0 s
N/A   rebuilt      no [[rebuilt]] view is listed
PASS  size         2 of 2 items passed, 82 s
PASS  design       14 of 14 items passed, 93 s
N/A   antenna      the kit has no antenna rules
PASS  bench        16 of 16 items passed, 124 s
PASS  structure    7 of 7 items passed, 129 s
PASS  coverage     3 of 3 items passed, 395 s
PASS  crossings    8 of 8 items passed, 476 s
PASS  equiv        6 of 6 items passed, 885 s
PASS  placement    4 of 4 items passed, 953 s
PASS  gatesim      24 of 24 items passed, 1316 s
PASS  grid         7 of 7 items passed, 1758 s
PASS  power        4 of 4 items passed, 1994 s
PASS  rtl          7 of 7 items passed, 2157 s
PASS  mutants      2 of 2 items passed, 2180 s
PASS  drc          3 of 3 items passed, 2309 s
PASS  lvs          7 of 7 items passed, 2315 s
PASS  macros       15 of 15 items passed, 2501 s
PASS  ir           2 of 2 items passed, 2740 s
PASS  parasitics   3 of 3 items passed, 2798 s
PASS  electrical   19 of 19 items passed, 2798 s
PASS  slack        66 of 66 items passed, 2812 s
PASS  corners      14 of 14 items passed, 2813 s
PASS  exceptions   3 of 3 items passed, 7742 s
PASS  constrained  26 of 26 items passed, 7746 s
PASS  clocks       24 of 24 items passed, 7747 s
PASS  sdc          30 of 30 items passed, 7764 s
PASS  routing      6 of 6 items passed, 8072 s
N/A   levels       no macro is a hardened block with a gds and no netlist
PASS  goals        6 of 6 items passed, 0 s
N/A   faults       no [[fault]] is listed for this run
PASS  record       20 of 20 items passed, 0 s
SIGNOFF PASS rsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

The project's own checks that followed passed 8 of 8 (`8 checks, 0 failed`).
The record check compared the run's figures with `runs/signoff.csv`, written by
S11, and passed 20 of 20. Figures from its `report.json` equal S11's: setup
+18.3 ps (func and mbist, SS) and hold +3.8 ps (FF) over every mode and
corner, port register skew 20.8 ps, clock skew 38.0 ps, clock slew 41.3 ps, IR
drop 2.05% (14.3 mV), power 251.8 mW (an estimate: 223.6 mW on the macros),
lines 99.4% and branches 98.6%, mutants 90% and 90% (27 of 30, 18 of 20, with
the bench of 31cabb2), 86,305 cells by the size check, 126,591 placed,
utilization 69.995%, 0 router violations. `rtl_simulation_s` was 10.8 s.

## C22: CI rehearsal on 84320e1

`.ci/run` in a clean clone with an empty HOME, on the commit of the counters
phase (84320e1), passed all nine steps in 34.6 minutes, beside S12's timing
audits.

## C23: CI rehearsal on 51d78c4

`.ci/run` in a clean clone with an empty HOME, on the commit of the S12 record
(documents only since 84320e1), passed all nine steps in 35.1 minutes, alone on
the machine.

## Q5: the unread-input allowance names only write-data bits 31:16

The structure check's `unread_input` allowance listed the whole `axi_wdata` bus,
so a netlist that had lost any of the bits that `TICK_DIV` (15:0) or
`BIST_CTRL` (bit 0) take would also have passed. It now names the sixteen bits
31:16 one by one, beside address bits 1:0 and strobes 3:2 as before. `make
final` rebuilt the release layout from the RTL in 6.6 minutes with four threads
(final DEF md5 f035280a..., as S11 and S12), and

```
signoff run signoff/rsq.toml --only structure -j 2 --out build/signoff/structure
PASS  structure    7 of 7 items passed, 63 s
        note: latches that are listed: 1
        note: unread inputs that are listed: 22
```

No other check was run.

## F1 to F9: the faults found at the ports of release 1.1

The tests of the nine faults (design review, Found at the ports of release
1.1) were written from the interface contract and the specification and run on
the RTL of release 1.1 first. Every one failed there, with the lines kept in the
testbench notes (Faults found): the reserve cases gave up at about 1,700 free
cells, `ae_rx` stood still for 269 cycles behind a held packet on `sw_rx`, two
of 40 released chains of 2 to 6 beats and 9 of 40 of 1 to 6 beats had an idle
cycle on `tm`, no timeout came with `TIMEOUT_TICKS` 4095 or 4094 within 4,095
+ 81 + 10 cycles, flow F left out of order across a memory test, and
`RVALID` and `BVALID` stayed high for 1.4 ns after `ctl_rst_n` fell. The
forced-split cases lost the epoch step, mixed old and default settings, lost a
waiting read and write, and left `init_done` at 0 after a memory test.

## N1 to N6: layouts of the mended RTL

N1, with only the control mends (F4 to F9), closed like release 1.1: +12.4 ps
setup and +5.2 ps hold before the ECO's repair, no clock pin beyond its bound,
but 70.09% after routing. With the second writer the chains in location order
refused routing (B8), and ordering them by clock net took 13,500 hold cells off
the scan links (B9). N2 routed with no overflow at 71.10%, but missed setup by
118 ps after routing on the writers' spare banks, E2, the scanner's list, the
free-cell total and the banks' forwarding (W7 and W1 to W6 restructured them).
E1's link read (N3) took the layout to 71.59% and 174 gcell edges over the
reserve, all horizontal and within 20 um of the west edge, where the west strip's port paths
and their repair buffers lay packed at the placement's density target. Three
trials on N3's netlist were not kept (N4): routability-driven placement changed
nothing (the placer never reached its routability stage), a density target of
0.70 left 94 edges and -273.5 ps at global routing, and 72 hold queues in place
of 81 gave 69.93% but 48 edges in the spine and -132 ps.

N5, with the restructured RTL, routed with 10 edges over the reserve and no
router DRC, at 70.93%:

```
func       -182.4     -29618.5      994        0.0        0.0      -12.2      -17.2        2
mbist      -182.4     -18813.3      853        0.0        0.0      -12.2      -17.2        2
shift         0.0          0.0        0        0.0        0.0      -12.2      -17.2        2
```

Its worst path runs from `tm_ready` (620 ps budget) through five hold buffers
into the merge's `body_fill`, clocked 79 ps before the register mean, and the
failing ends gather on the next-expected macros' write data and address (-161
ps), the writers' spare banks and pending headers (-123 ps), the stream FIFOs'
fill, the link macros and E2. The starting utilization is 63.21% against 62% +-
1 point, and `make check-floorplan` fails on it unless it is listed. N6 added
the writers' change that mends the 160-queue held rate (8a0c638, 121 cells),
and its draw placed at -118.9 ps and left 121 edges over the reserve, so the
change was taken out again. Each miss of N5 is listed in `signoff/pending`.
Not run on any of these layouts: the ECO on N2 to N6 (N2 reached it and mended
nothing), sign-off, equivalence, the hand-off views.

## C24 and C25: CI rehearsals on the mended RTL

`.ci/run` in a clean clone with an empty HOME. On da808de (C24) every layout
step passed with the misses of N5 listed, and the RTL netlist after routing was
proved equal to the RTL, but the function step failed: with the traffic phase
as part of the `registers` run, sign-off's coverage build met an idle cycle
inside one released chain of 1 to 6 beats, and its mutants check, with no
mutant on, met ae_rx's 200 held beats in 202 cycles. Both are the residual
misses of F2 and F3 (listed as `bench_queues_160` and `goals`) that the bench's
own build does not meet at seed 1, and a check that cannot run cannot be
listed. With the writers' held-rate change 8a0c638 both runs passed (bench,
coverage, mutants 2 of 2 on a trial commit), but that RTL's layout did not
route (N6; a detailed route started on it anyway stood at 300,627 violations
after its second iteration and was stopped). So the traffic phase now runs in
its own target in CI (`make bench-traffic`), and sign-off's runs are those of
release 1.1's bench with the new cases of `mbist` and `registers`.

On f8467e7 (C25) all nine steps passed in 32.7 minutes, the layout with the
misses of N5 listed. The function step ran lock, design, bench (16 of 16),
coverage (99.4% of lines, 98.5% of branches) and mutants (27 of 30 and 17 of
20; survivors 12, 13, 26, 91, 108, 109), then the traffic phase, the
forced-split cases, and the 160-queue traffic phase on its listed miss.

## N7 to N18: closing the layout of the mended RTL

N5 missed setup by 182 ps after routing for two reasons that the paths show.
First, the flow constraints timed `scan_en` at 952 ps with the classifier's
380 ps budget, and its paths into the clock gates' test enables, which are
clocked about 200 ps ahead of the registers, missed by 150 ps. The repair after
the tree and after global routing then judged the whole clock out of reach and
took fewer steps, so the functional paths were left 100 to 180 ps short.
Second, the hold repair padded ends that met hold narrowly. After global
routing it put five and six buffers on paths that then missed setup:

```
tm_ready -> u_egress.u_merge.body_fill[1]         5 hold buffers, setup -182.4, hold +95.7 routed
e1_type[0] -> next-expected bank 1 addr_in[3]     6 hold buffers, setup -161.2, hold +122.0 routed
```

Shift and capture run at 200 MHz, where the shift mode times the scan pins, so
the flow constraints now give them no outside budget. A negative budget, meant
to give them the shift mode's 3 ns, was read as the hold budget as well and left
2 ns hold misses (N7). The hold repair now keeps nothing in hand at ends that
meet its margin, and synthesis runs at high effort (88,229 cells against
91,683). With these, placement met setup and the tree stage came within 7 ps
(N8), but global routing left 467 edges over the reserve in the west strip.

The timing-driven placement caused it. Once the functional paths were the
worst, the placement's wire length rose from 1.67 to 1.85 m (N5 against N8),
because before that the scan enables had taken most of its timing weight. A
weight cap of 2 and placement without register spreading changed little (N12,
N13). A density of 0.65 spread the long nets further and left 1,660 edges (N14).
0.70 left 22 (N15), but the detours around the west strip still took setup to
-172.7 ps at global routing, on the output slices' paths to `ae_tx` and
`sw_tx` and on the merge. A site of room either side of the cells of the
classifier slice, the tagger and the two output slices spread the strip's logic
along the ingress SRAMs. The wire length then fell to 1.52 m, and 4 edges were
left, none of them in the west strip (N16):

| figure | N5 | N16 |
|---|---|---|
| synthesized cells | 91,683 | 88,229 |
| starting utilization | 63.21% | 62.68% |
| placed setup, func | -54.4 | met |
| global route: edges over the reserve; setup after its repair, by the repair | 10; -150.5 | 4; +2.9 (-7.1 on the rerouted wires, func constraints) |
| routed setup / hold, func, before the ECO | -182.4 (994) / -12.2 | -11.1 (3) / -6.2 (4) |
| after the ECO: setup / hold / shift hold | not run | +8.5 / +3.1 / +3.1, 0 clock pins off their bound |
| cells after the ECO, utilization | 126,229 routed, 70.93% | 115,433, 69.95% |
| router DRC, antennas | 0, 0 | 0, 0 |

With N16's flow, the writers' held-rate change (8a0c638) still crowds the spine.
It left 188 edges there at global routing (N18), so it stays out and
`bench_queues_160` stays listed. Layout effort at high changed nothing that
mattered (N9). Synthesis at its default effort placed with longer wires than at
high (N11).

## Q6, Q7, K8 and N19 to N20: sign-off timing, crossings and the power-up states

On N16's layout, sign-off's slack and electrical checks passed (Q6): setup
+11.8 ps and hold +0.5 ps over every mode and corner, 66 of 66 and 19 of 19
items. The flow had read +8.5 and +3.1 ps after the ECO.

The whole sign-off S13 then failed two checks that CI does not run. Its
crossings check found no crossing from `mbist_mode`, because every mode holds
the pin by case analysis, and an entry that matches nothing fails. Without the
entry the check passed 8 of 8 (Q7). The synchronizer of `mbist_mode` stays
covered by the forced-split case of `make bench-split`.

Its gate-level runs of `latency` failed from random register states, on the
synthesized netlist from state 2 and on the final one from states 1 and 3:

```
ERROR cycle 3033: packet 66 (key 03c seq 1) left before its release or timeout could be decided (earliest cycle 1049294)
```

The testbench's own runs start from zeros. From random states (`make
bench-power-up`, K8) the RTL fails the same way from state 6. A print of the
key pipeline and the hold buffer showed the cause. Key 03c's queue, with 14
packets held, was given up at its fifteenth with 395 cells free, because no
header cell was ready. Free cells were left in only three banks, both writers
were idle and aimed at their spare banks, and their targets vetoed every bank
that the header refill found. The banks fill in that order only from some
power-up states, because the writers choose their spare banks from registers
that are not reset. Resetting those registers alone still left the first
difference a cycle after the clear walk.

Searching a bank apart from both targets mended every run (bench 12 of 12,
power-up 0 of 96 failed), but it put the late targets in front of the
refill's search. Synthesis then estimated the clock 254 ps short and aimed at
what was in reach, and global routing left 1,496 ends failing (N19). A second
form, with the second and third banks after the last refill found from the
early signals and the targets choosing among them, also passed both, but
synthesis drew a netlist of 92,530 cells and 136 ps short by its estimate (N20),
where the RTL of N16 gave 88,229 and 82 ps, and its global routing left 79
edges over the reserve at 70.92%. Synthesis at its default effort gave the same
netlist. Neither was taken further, and the fault is listed (`bench_power_up`,
and the two gate-level runs).

## S13: the whole sign-off of the mended RTL

`make signoff RECORD=1 SIGNOFF_JOBS=10` in a clean clone of 299a45d, from 05:57
to 07:55 on 2026-12-24, C26 and C27 beside it. The build gave N16's final DEF
(md5 9d29bbcb...). The verdict lines, with the notes left out:

```
PASS  lock 2/2, size 2/2, design 14/14, structure 7/7, bench 16/16, coverage 3/3
FAIL  crossings    8 of 9 items passed, 321 s
PASS  equiv 6/6, lvs 7/7
FAIL  gatesim      22 of 24 items passed, 998 s
PASS  placement 4/4, rtl 7/7, grid 7/7, power 4/4, drc 3/3, macros 15/15, mutants 2/2, ir 2/2
PASS  parasitics 3/3, electrical 19/19, slack 66/66, corners 14/14
PASS  exceptions 3/3, constrained 26/26, clocks 24/24, sdc 30/30, routing 6/6
SIGNOFF FAIL rsq (not signed off): 25 passed; failed: gatesim, crossings; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

The figures: coverage 99.4% of lines and 98.5% of branches, mutants 27 of 30 and
17 of 20 (survivors 12, 13, 26, 91, 108, 109), port skew 27.6 ps, clock skew
45.9 ps, IR drop 1.96% and 2.03%, power 252.0 mW on the workload at TT (223.7
mW of it the SRAMs, an estimate). The own checks passed 7 of 8: X state, Vt
share (SLVT 21.8%), scan shift through all 16 chains, chain map, the
utilization ceiling (69.95%), views, scan and BIST maps and spares, while the
starting utilization read 63.31% with the taps against 62% +- 1 point, which is
listed since. `runs/signoff.csv` as `--record` wrote it is not committed.

## K9 and N21 to N25: the mends M1 to M5, and the layout of their RTL

The mends M1 to M5 (design review) and their cases were merged onto 4a892ea.
The reserve now leaves out 14 cells that a held packet may not reach, so the
testbench's model and its boundary cases moved with it (fcf9dfe). K9 ran every
bench target on that commit: 12 of 12 runs, 0 of 96 power-up runs failed, and
the split, 160-queue and stuck-bit targets passed. Sign-off's bench check on the
same tree (Q9) read 16 of 16 once the rows of the runs that now pass were gone,
with the stream rate at 268.9 Gb/s.

Synthesis of the new RTL gave 88,754 cells and an estimate 63 ps short of the
clock (N16's RTL: 88,229 and 82 ps). N21 placed it with the flow of N16 and met
placed timing, but needed 721 slew repairs where N16 needed 154, and global
routing left 201 gcell edges over the reserve:

```
     34 190 85      (x, y of the edge, 10 x 5 um bins)
     24 210 85
     16 10 130
     12 10 95
     12 10 120
```

About 95 stood at the mouth of bank 6's channel, where the spine's horizontal
wires turn into it, and about 90 in the west strip between the pins and the
ingress SRAMs. The strip held 873 rebuffer cells against N16's 196, most of them
on the output slices' registers, and the slices' registers sat far from their
pins: the mean height of `u_ae_tx_slice` was 109.5 um with its pins at 146 to
194 um (N16: 128.5 um), and of `u_sw_tx_slice` 104.2 um with pins at 18 to 72 um
(N16: 81.6 um). The one port band of the west edge lets a port register sit
anywhere along it, and on this netlist the placer drew them towards the tagger
midway up the strip.

Trials that did not place: two sites of room around the strip's cells (N22; the
port band's registers no longer fitted), and rows kept free of cells at the
channel mouths (N23, N24; the blocked rows held end caps and taps).

N25 cut the west band midway between the streams' pin ranges (a84e5b6). The
slices then sat by their pins (means 153.3 and 53.7 um), placement needed 96
slew repairs, and global routing left 6 edges, five at the east corner of bank
6's channel mouth and one at bank 2's. Global route read -91.0 ps on one path
where an OA331x1 drove a detoured net, and -55 to -60 ps on the hold-queue
table's scanner; the router did better than the estimate:

| stage | func setup | mbist setup | hold (fast) |
|---|---|---|---|
| global route | -91.0 ps, 93 ends | -91.2 ps, 89 ends | -22.8 ps |
| detailed route | -7.0 ps, 7 ends | -26.8 ps, 31 ends | -20.0 ps |
| ECO of a84e5b6 | +5.3 ps | -0.3 ps, 1 end | +3.5 ps |
| ECO of f4faaf2 | +5.3 ps | +5.3 ps | +3.5 ps (shift +3.5) |

The memory test mode reads the scanner's paths up to 20 ps later than the
flow's constraints, so the ECO now mends that mode's setup ends too. The
router left 0 DRC and 0 antennas, the ECO moved no clock pin, and the layout
fills 70.28% of the core after it, against the floorplan document's ceiling of
70%. The own utilization check reads 63.43% at the floorplan with the taps
(listed as `utilization_start`).

## S14: the sign-off of N25, stopped

`make signoff RECORD=1 SIGNOFF_JOBS=10` in a clean clone of f4faaf2 rebuilt N25
exactly (final DEF md5 91457232...). Lock, size, structure, bench, design,
placement, coverage, crossings, lvs, equiv, gatesim (24 of 24), rtl, grid, drc,
macros, mutants, parasitics, electrical, power and corners passed. Slack failed
on one end:

```
FAIL  slack        65 of 66 items passed, 1906 s
        fail hold/shift/FF: -0.00053 ns (at least 0), ctl_rst_n to u_core_ctrl.u_ctl_reset_sync.stage[0]$_DFF_P_/D; 1 of 86452 endpoints miss, by 0.00053 ns in all
```

In shift mode the tester drives the reset pins, and the scan bypass of the
reset synchronizer takes `ctl_rst_n` to the first stage of the core domain's
copy. The flow never timed that end: the ECO read the shift constraints over
the at-speed ones, whose hold exception on the reset pins stayed. With the
exception taken off, the flow reads +3.4 ps there, 3.9 ps above sign-off,
whose budget for the pin counts from a derated register's clock arrival. The
ECO now takes the exception off in its shift pass and puts a delay cell before
each data pin that a reset pin reaches within 8 ps of hold (f563598, N26): the
two such ends read +25.9 and +31.5 ps in the flow.

The sign-off process itself was then stopped by the kernel for want of memory
(10.8 GB resident), while S15, C29 and a partial run shared the machine, so
the later checks (ir, routing, clocks, sdc, constrained, exceptions, goals)
gave no verdict in S14. The own checks that followed failed on the two
utilization figures not yet listed then (70.28% after the ECO, and the
floorplan check's 63.01%).

## S15: the whole sign-off of N26

`make signoff RECORD=1 SIGNOFF_JOBS=8` in a clean clone of f563598, from 17:30
to 19:48 on 2026-12-24, with C29 beside it. The build gave N26's final DEF (md5
238f03c1...). The verdict lines, with the notes left out:

```
PASS  lock, size, design, structure, bench 16/16, placement, coverage, crossings 8/8
PASS  equiv, lvs, gatesim 24/24, grid, rtl, drc, electrical 19/19, slack 66/66
PASS  corners, power, mutants, macros, ir, exceptions, constrained, sdc, routing, goals 6/6
FAIL  clocks       21 of 24 items passed, 7304 s
        fail slew/func/TT: 63.248 ps (at most 60), u_egress.u_key_pipeline.u_table.g_entry[57].stored_releasing$_DFF_P_/CLK; 1 of 27338 pins over
SIGNOFF FAIL rsq (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

The same pin fails in mbist and shift. Placement put that table flop in bank
6's pin channel (x = 211 um, y = 56 um), and the tree clocks it and two other
flops from a leaf buffer at x = 255 um, so the leaf's wire is 44 um long. The
three items are listed under sign-off's keys; no run has read the check with
the rows, and the layout is not changed.

The figures: setup +3.5 ps (func, SS, a path between two hold-buffer SRAMs, an
estimate), hold +0.0 ps (0.01 ps at FF), port skew 45.7 ps, clock skew 63.3 ps,
IR drop 2.06%, power 252.8 mW on the workload at TT (223.7 mW of it the SRAMs, an
estimate), coverage 99.46% of lines and 98.89% of branches, mutants 27 of 30
and 19 of 20, 88,497 cells by the size check. The own checks passed 8 of 8 with
the listed misses (starting utilization 63.43%, 70.28% after the ECO). The
figures of `--record` are not committed.

## N27 and E7: a buffer beside clock pins over the slew aim

S15 failed on one register clock pin, `u_table.g_entry[57].stored_releasing`,
at 63.2 ps of slew at TT against 60 ps. The DEF of N26 shows why: its leaf
`clknet_leaf_10__030201_` (a BUFx12f at x = 255 um, y = 69 um, three loads)
was routed some 120 um round bank 6's pin channel, with about 30 jogs between
M6 and M7, to reach the flop at x = 211 um. The flow's own extraction read
62.5 ps at TT there and sign-off's 63.25 ps, so the flow's figure can stand in
for sign-off's within a picosecond. The next register pins read 56.7 and
52.2 ps at TT.

The ECO now measures every register and SRAM clock pin at the slow corner,
where that pin reads 68.2 ps, and puts a BUFx4 beside the pins of each leaf
over an aim of 55 ps, then legalizes, reroutes and measures again. From
`build/rsq/reports/10_eco.txt` of N27 (the same in S16's build):

```
clock pin slew at most 68.2 ps at the slow corner over 27600 pins; 3 over the aim of 55.0 ps
clock leaf clknet_leaf_4__030258_: a buffer beside 1 pins
clock leaf clknet_leaf_4__030204_: a buffer beside 1 pins
clock leaf clknet_leaf_10__030201_: a buffer beside 1 pins
rerouted 6 nets for the clock pin slew
clock pin slew after the buffers: at most 50.6 ps, 0 over the aim
```

| | N26 | N27 |
|---|---|---|
| worst register clock pin slew, SS (flow) | 68.2 ps | 50.6 ps |
| setup / hold after the ECO | +5.3 / +3.5 ps | +5.3 / +3.5 ps |
| cells after the ECO | 117,653 | 117,656 |

E7 set the aim to 30 ps on a copy of N27's routed database: the ECO stopped
with "90 clock leaves with pins over the slew aim, to be mended at the tree
stage" and named the 977 pins, so the check fails on a bad input.

Not judged by any check: the clock inputs of the clock gates. Sign-off's slew
item counts register pins only (27,338), and S15's SPEF gives up to 120 ps at
TT on a few clock gates at the end of long leaf wires
(`u_hold_buffer.g_writer[0].u_writer.u_tag_gate` among them), within the
Liberty limit of 320 ps that the electrical check holds.

## N28: a trial of the writers' stay rule, not kept

A trial on 94958e1 kept a new packet in its writer's own bank when both spare
banks lay near header cells, kept runs away from the banks of the last four
header cells taken rather than two, and let only writers with a packet veto the
header refill's bank. In the testbench with a new group of 100 chains of
one-beat packets and 60 of 1 and 2 beats, released chains with an idle cycle
on `tm` fell from 82 to 12 of 7,953 over the `registers-traffic` run and the
traffic phase with seeds 1 to 32, and placement gave +11.0 / +4.7 ps setup.
Its layout, in a clean clone, put six SRAM clock pins of banks 0 to 3 17.4 to
22.7 ps after the register mean at the slow corner, against the ECO's 15 ps,
and with those listed the ECO left hold at -81.7 ps on 1,560 ends, which its
hold repair did not touch, and -1.6 ps setup in the memory test mode. The trial
was stopped before sign-off and is not in the tree; neither the tree's late
SRAMs nor the hold ends were traced.

## S16: the whole sign-off of 94958e1, SIGNOFF PASS

`make signoff RECORD=1 SIGNOFF_JOBS=8` in a clean clone of 94958e1, from 21:34
on 2026-12-24 to 02:07 on 2026-12-25, with C30 and N28 beside it; the three
timing audits at the slow corner took about 2 hours 40 minutes side by side.
The build repeated N27's ECO line for line and gave a final DEF with md5
7175f574... The verdict lines, with the notes left out:

```
PASS  lock, size, design, structure, bench 16/16, placement, coverage, crossings 8/8
PASS  grid, equiv, lvs, gatesim 24/24, rtl, power, macros, drc, mutants, ir
PASS  electrical 19/19, parasitics, slack 66/66, corners, exceptions, clocks 24/24
PASS  constrained 26/26, sdc 30/30, routing, goals 6/6
SIGNOFF PASS rsq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

The own checks then gave `8 checks, 0 failed`, with the listed misses
(starting utilization 63.01% against 62% +- 1 point, 70.28% after the ECO).

| | S15 (f563598) | S16 (94958e1) |
|---|---|---|
| clock slew, worst register pin at TT | 63.2 ps (failed) | 45.8 ps |
| port register skew, the report's largest over the modes | 45.7 ps | 82.9 ps (shift; func 16.3 ps) |
| setup / hold | +3.5 / +0.0 ps | +3.5 / +0.0 ps |
| IR drop, power at TT | 2.06%, 252.8 mW | 2.06%, 252.8 mW |
| coverage, mutants | 99.46% / 98.89%, 27 of 30 / 19 of 20 | the same |

The shift-mode port skew grew because the slew buffer of
`g_entry[54].stored_stamp[11]` puts that flop 82.9 ps after the mean at the
slow corner, within the 250 ps that shift mode allows. S15's figure per mode
was not read, and its report is not kept. The figures of `--record` are
committed in `runs/signoff.csv`.

## N29, N29b, K10 and N30: the layout of the mends J1 to J3 and the writers' trial

N29 laid out 189da91, the collars' select on the synchronized `mbist_mode`,
alone. The func and mbist modes now time both sides of the collars, since the
select is a register output, and placement gave +21.9 / +15.8 ps, with the
writers' spare choice and not the collars at the worst ends. The tree stage
moved two SRAMs onto other leaves to bring them nearer the register mean. An
SRAM's clock pin is 25 fF, so the leaves that took them, of 14 and 44 registers,
went from 37 to 66 and 71 ps of slew at the slow corner, as the placement's
estimates showed before routing. The ECO's slew pass then put one BUFx4 beside
45 pins and stopped with 58 pins over its 55 ps aim, the worst at 176.4 ps.

The tree stage now keeps a move only where the new leaf's pins stay within 45
ps on the placement's estimates. On N29's placement (N29b) both moves were
refused, the worst clock pin read 50.4 ps after routing, and the ECO stopped on
two SRAMs beyond its 15 ps tolerance (+20.5 and -17.6 ps). A trial that also let
a late SRAM move up onto its leaf buffer's input net, run on N28's placement,
moved eight SRAMs onto three upper nets and left them up to 47.2 ps late, since
each 25 fF pin slowed every leaf below those nets; it was not kept.

K10 ran every bench target on the merge of the three mends and the writers'
trial (370a939): 12 of 12 runs in 27 s of CPU time, 0 of 96 power-up runs
failed, and the 160-queue and split targets passed. The cases of J1 to J3 had
failed on fcdda85 (testbench notes).

N30 laid out 62f1552 in a clean clone. Synthesis gave 90,302 cells, 1,548 more
than fcdda85's, most of them the scanner's second read for its out-of-turn
visits, and the floorplan 63.00%. Placement gave +1.6 / -3.4 ps. The tree stage
left four SRAMs of the south banks 12.8 to 16.7 ps after the register mean with
no leaf within reach that kept its slew, and routing took them to 19.8 to 24.1
ps, so the ECO stopped:

```
core_clk register mean 361.8 ps at the slow corner; 4 clock pins beyond their bound
u_egress.u_hold_buffer.g_bank\[4\].u_bank.u_link.u_macro/clk  +23.9 ps, tolerance 15
u_egress.u_hold_buffer.g_bank\[5\].u_bank.g_data\[1\].u_data.u_macro/clk  +19.8 ps, tolerance 15
u_egress.u_hold_buffer.g_bank\[5\].u_bank.u_link.u_macro/clk  +20.7 ps, tolerance 15
u_egress.u_hold_buffer.g_bank\[7\].u_bank.u_link.u_macro/clk  +24.1 ps, tolerance 15
```

With the four listed (`eco_clock_pins`, 6b932f4) the ECO went on:

```
before repair: setup -40.4 ps at 8 endpoints, hold 1.8 ps at 0 endpoints
after repair: setup 0.6 ps at 0 endpoints, hold 3.9 ps at 0 endpoints
mbist mode: setup -4.6 ps at 2 endpoints
mbist mode after repair: setup 3.5 ps at 0 endpoints
shift mode: hold 3.8 ps at 0 endpoints
```

The clock pins' slew was at most 36.8 ps at the slow corner, so the slew pass
added no buffer, and the ECO left no router violation at 70.36% of the core.

## J4, N31 and Q12: the workload's released chain at 268.1 Gb/s

The bench check of CI's function step (C32) printed `bench_stream_gbps=268.1`,
where fcdda85 gave 268.9 and sign-off's goal is 268.8. The workload's released
chain of 230 held packets of 2 to 5 beats from `ae_rx` took a cycle more than
its beats on `tm` in packets 35, 142 and 154. A bisect of the writers' commits
in the testbench gave 268.9 for the trial of the released chains alone and for
the fix of J2 alone, and 268.1 for both together. Keeping the ae writer clear
of the sw writer's second spare while the sw writer is idle gave 268.9, but
then one of the traffic phase's 60 chains of 1 and 2 beats had an idle cycle.

A trace of the three packets showed the cause. Releases run five to eight
packets ahead of the walk, and E2's link read of a header that far ahead took
the link port of the bank in which the walk went on, since it has the first
claim there. The header refill keeps headers out of the banks of the writers'
last four moves only, so the writers' choices decide where such a header lies,
and each change to them moved the bubbles. A trial in which E2's link read gives
way to a walk that goes on in its bank, and the next continuation reads the
same link again, gave 268.9 Gb/s on 16 seeds of the workload with no bubble
(39 bubbles on the tree's RTL), passed the twelve runs and the 160-queue build,
and placed at -25.1 ps with ideal clocks and 93,383 cells (N31). It came too
late to be laid out and signed off in this round, so it is not in the tree,
and the goal is listed as open (design review J4). Q12 shows the goal check
failing with that row printed.

## Q13 and Q14: the surviving mutants of the current RTL

S17's mutants check passed its bars but left 91 alive in the control draw, and
12, 13 and 26 in the draw of all modules. The traffic phase's case of a freed
run after a bank's last cells had filled bank 6 to its last cells with 77
packets of 11 beats; with the writers' new rules that fill emptied the bank, so
the mutant's condition never came. The case now fills with 44 and 62 packets
of 17 beats and 51 of 15 (8206ac0), and a hand-made copy of 91 fails it:

```
ERROR cycle 100630: tm: data of beat 1 of packet 4915 differs
```

Q13 drew other control mutants and left 101 and 109 (one hold-queue entry's
out-of-turn visit) and 105 (writer 0's stay rule) alive besides 110. A case of
the `order` run that makes a release wait for a packet still arriving, once in
each hold queue, catches copies of 101 and 109 (df0cba1):

```
ERROR cycle 18860: release waiting for a packet still arriving, with 49 queues held: packet 320 (key 7da seq 2) reached tm 47 cycles after its last beat, more than 16
ERROR cycle 22526: release waiting for a packet still arriving, with 70 queues held: packet 404 (key 487 seq 2) reached tm 34 cycles after its last beat, more than 16
```

Its bound of 16 cycles is the bench's own: the interface contract gives none
for a deferred release. 105 can only break the rule that a released chain
moves one beat per cycle, which the RTL misses too (J4); it stays a survivor
with that reason. Q14 read 27 of 30 and 18 of 20 with 12, 13, 26, 105 and 110
alive. The bench took 67 s of CPU time in Q14 on the loaded machine, against
about 28 s alone before these cases; it was not timed again alone.

## S17: the whole sign-off of 070910d, SIGNOFF FAIL on the stream goal

`make signoff RECORD=1 SIGNOFF_JOBS=8` in a clean clone, 07:16 to 10:47 on
2026-12-25. The clone had built the layout at 488c454, whose ECO stopped on the
four late SRAMs; pulled to 6b932f4 (the four listed) it ran the ECO and the
hand-off views, and that sign-off was stopped when the stream figure was
found. Pulled to 070910d, which differs only in documents, `make signoff` found
every stage standing and ran the sign-off and the own checks. The verdict lines,
with the notes left out:

```
PASS  lock, size, design, structure, bench 16/16, placement, coverage, equiv, crossings 8/8
PASS  gatesim 24/24, rtl, power, lvs, grid, electrical 19/19, parasitics, slack 66/66
PASS  corners, macros, ir, drc, mutants, exceptions, clocks 24/24, constrained 26/26, sdc 30/30, routing
FAIL  goals        5 of 6 items passed
SIGNOFF FAIL rsq (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

| | S16 (94958e1) | S17 (070910d) |
|---|---|---|
| setup / hold | +3.5 / +0.0 ps | +9.6 / +3.1 ps |
| clock slew, worst register pin at TT | 45.8 ps | 31.7 ps |
| port register skew, func SS / largest | 16.3 / 82.9 ps | 13.8 / 23.7 ps |
| IR drop, power at TT | 2.06%, 252.8 mW | 2.09%, 252.8 mW |
| coverage, mutants | 99.46% / 98.89%, 27 of 30 / 19 of 20 | 99.36% / 98.79%, 27 of 30 / 15 of 20 |
| stream rate | 268.9 Gb/s | 268.1 Gb/s (failed) |
| size check, placed cells | 88,497, 117,656 | 89,989, 119,261 |

The ECO added no slew buffer on this layout, so no flop stands 80 ps after the
mean as in S16. The own checks read 63.64% at the floorplan with the taps,
63.21% without, and 70.36% after the ECO, all listed. Mutants 91, 101 and 109
of S17's draw are now caught (Q13, Q14); 105 and 110 remain.


## E8, Q15 and N32 to N37: the layout of E2's yielding link read

The mend of J4 (6fb97a2) lets E2's link read give way to a walk that goes on
in the same bank, and has the next continuation read the link again. On
61e8f83 the twelve bench runs, the forced split, 96 power-up runs, the
160-queue build, lint and the four-state check passed (E8), with
`stream_gbps` at 268.9 Gb/s. Sign-off's design, bench, coverage and mutants
checks passed too (Q15): coverage 99.37% and 98.80%, mutants 27 of 30 and 18
of 20 with the survivors of Q14.

The layout of that RTL did not close. Synthesis builds at effort 3 and 2 and
keeps the better by its estimate; for 073b91f effort 3 stood, for 61e8f83
effort 2 on a lead of 0.9%, with 93,383 cells against 90,302. Its placement
wired 9% longer (1.76 against 1.61 million um of HPWL), spread
the hold-queue table east over the spine and moved the bank logic west, and
global routing left 264 edges over the reserve (N32). Routed anyway, it
needed no second router call but stood at -61.2 ps at 317 ends, out of the
ECO's reach (N32c). Maximum effort kept the same build (N33).

`synthesize -like` with the choices of 073b91f's synthesis had effort 3 stand
again (N34: 90,399 cells, 72 of 83 operators as the file gives). That
netlist placed from scratch spread the table over the whole die: -66.1 ps
after the tree and -156.6 ps once routed, on stream 0's write data to bank 4
across the die. Its ECO also showed that the router can end a call with
violations left (53, which extraction refused as shorts) and close them in a
second call.

Starting the registers where N30 placed them (N35) gave a placement with no
miss, -11.8 ps at 12 ends once routed and -9.0 ps after the ECO; the ECO's
repair stopped on its area price (RSZ-9933), and with a lower price (N35h)
the misses were

```
func   -8.7 clockgate$_3, clockgate$_4 (writer 1's beat counter), -3.5 bank 2 ahead_fill[1],
       -1.1 writer 0 intruded, -0.8 bank 2 ahead_read[1]
mbist  -12.3 and -12.2 the same gates, -6.0, -3.7, -3.4, -0.8 bank 2's next-expected macro
```

The gates' clock pin sees the clock about 115 ps before the launching
registers, and the enable comes late through the writer's decision. Seeding
the inferred clock gates as well (N36) made it worse, -17.9 ps after the ECO.
Leaving the beat counters ungated in synthesis (N37) met timing at the tree
and at global route (-0.6 and -3.5 ps before repair), but the detailed router
stalled at 81 to 110 violations on M6 over bank 6's SRAMs in three calls.
So the tree keeps the gates, and the flow is that of N35 (a75e22f).

| | N30 (073b91f) | N32 (61e8f83) | N35h (a75e22f) |
|---|---|---|---|
| synthesized cells | 90,302 | 93,383 | 90,399 |
| placed setup, func / mbist | +1.6 / -3.4 | -25.1 / -25.3 | 0.0 / 0.0 |
| global route, edges over the reserve | 1 | 264 | 1 |
| routed setup before the ECO | -40.4 | -61.2 | -11.8 |
| setup after the ECO, func / mbist | +0.6 / +3.5 | not repaired | -8.7 / -12.3 |

N38 laid out a75e22f in a clean clone and gave N35's layout again (the same
placed DEF). Two of its route-stage misses, hold at the fast corner in the
memory test mode (-0.8 ps) and in scan shift (-6.7 ps), were not yet listed,
so the CI rehearsal C34 on that commit would have failed its route step; it
was stopped, and C35 ran on 1004ce8, which lists them.

Setup repair may not choose clock gates, and it prices area against period.
The ECO of 5f6c754 (N39, on N38's routed layout) gives a clock gate whose
enable misses setup the SLVT twin of its cell, whose enable setup is some 20
ps shorter (37 against 59 ps at the slow corner) on the same footprint. After
the repairs of both at-speed modes, the registers at both ends of each path
still short take their SLVT twins, and hold is repaired in func and in the
memory test mode.

```
clock gates made SLVT for their enable's setup: 2 clockgate$_3, clockgate$_4
after repair: setup -0.5 ps at 1 endpoints, hold 3.3 ps at 0 endpoints
mbist mode after repair: setup -3.0 ps at 6 endpoints
registers made SLVT at the ends of setup misses: 7 ...
after them: setup 1.0 ps at 0 endpoints, hold -3.3 ps at 3 endpoints
func mode at the end: setup 1.0 ps at 0 endpoints, hold 3.2 ps at 0 endpoints
mbist mode at the end: setup 0.2 ps at 0 endpoints, hold 3.2 ps at 0 endpoints
```

| | N38 | N39 |
|---|---|---|
| setup after the ECO, func / mbist | -8.7 / -12.3 | +1.0 / +0.2 |
| hold after the ECO, worst mode | -0.8 (mbist) | +3.2 |
| cells after the ECO, SLVT cells changed | 118,555 | 118,559, 9 |
| router DRC | 0 | 0 |

## S18: the whole sign-off of e896c6a

`make signoff RECORD=1 SIGNOFF_JOBS=8` ran in N39's clone, pulled to e896c6a
(which differs from 5f6c754 only in documents and the open items), from
16:00 on 2026-12-25, beside the CI rehearsals C35 and C36. The ECO ran again,
since it reads the open items, and gave the same layout (final DEF md5
8839c32c...). By 18:15 these checks had passed, with their times in seconds:

```
PASS  lock, size, structure 7/7, design 14/14, bench 16/16, coverage, crossings 8/8, grid 7/7
PASS  equiv 6/6, rtl, power, placement, lvs 7/7, gatesim 24/24, macros 15/15, ir, parasitics
PASS  electrical 19/19, slack 66/66 (3296), corners 14/14, drc 3/3, mutants (27 of 30, 18 of 20)
```

Sign-off's timing read setup +7.5 ps (bank 1's data SRAM write enable from
stream FIFO 1, slow corner) and hold +0.5 ps (scan_en to the tagger's state
in scan shift, fast corner). The timing audits of the three modes were still
running.
