# Back end: clock trees to hand-off

Runs of the stages after placement, in `build/be` (a copy of `build/rsq` taken
when its placement had finished). Slack is in ps, setup at the slow corner and
hold at the fast one, each mode timed in a session of its own
(`STAGE_slack.txt`). Cells count everything but taps, fill and macros;
utilization counts taps and macros as used. Figures on paths through an SRAM
rest on the macros' typical-only views and are estimates.

| run | scripts | placement | stage | WNS func / mbist | TNS func (ns) | failing setup | hold (failing) | overflow | DRC | cells | utilization | runtime |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| B1 | eed0c83 | P1 (71ba46d) | clock trees | -232.5 / -232.5 | -115.3 | 1,790 | 0 | | | | | 261 s |
| B1 | eed0c83 | P1 | global route | -245.4 / -245.4 | -180.1 | 3,032 | -13.7 (176) | 26 | | 121,092 | 70.12% | 28 s |
| B2 | eed0c83 + trial | P2 (57f5118) | clock trees | -232.6 / -232.6 | -108.9 | 1,800 | 0 | | | 113,707 | 68.94% | 174 s |
| B2 | eed0c83 + trial | P2 | global route | -355.9 / -355.9 | -268.1 | 4,205 | 0 | 22 | | | | 57 s |
| B3 | eed0c83 + trial | P2 | global route | -294.8 / -294.8 | -287.3 | 4,322 | 0 | 5 | | 125,080 | 69.89% | 78 s |
| B4 | ccfba0d | P2 | clock trees | -232.6 / -232.6 | -107.0 | 1,792 | 0 | | | 112,962 | 68.88% | 180 s |
| B4 | ccfba0d | P2 | global route | -266.9 / -267.6 | -216.7 | 3,718 | -1.9 (2) | 16 | | 119,704 | 69.46% | 63 s |
| B4 | ccfba0d | P2 | detailed route, started by hand | | | | | | 32 | 119,704 | 69.46% | 286 s |
| B6 | f3221f6 | P2, tiers 0.096 um apart | detailed route, started by hand | -240.0 / -240.0 | -163.4 | 2,959 | -1.0 (1) | | 0 | 120,575 | 69.58% | 255 s |
| B6 | f3221f6 | P2, tiers 0.096 um apart | ECO | -239.9 / -239.9 | -163.5 | 2,961 | 0 | | 0 | 120,576 | 69.58% | 74 s |
| B6 | f13adda | P2, tiers 0.096 um apart | ECO with clock sizing | -243.0 / -243.0 | -163.8 | 2,968 | 0 | | 0 | 120,576 | 69.58% | 207 s |
| B7 | f3221f6 | P2 | clock trees | -232.6 / -232.6 | -107.0 | 1,792 | 0 | | | 112,962 | 68.88% | 180 s |
| B7 | f3221f6 | P2 | global route | -264.8 / -265.5 | -209.4 | 3,665 | -10.1 (1, shift) | 18 | | 119,701 | 69.46% | 58 s |
| B8 | d794e44 | its own, chains by location | clock trees | | | | | | | 126,076 | 70.31% | 152 s |
| B8 | d794e44 | its own, chains by location | global route | | | | | 290 | | 135,373 | 71.40% | 174 s |
| B9 | 0f3ffc6 | its own, chains by clock net | clock trees | | | | | | | 117,646 | 69.53% | 124 s |
| B9 | 0f3ffc6 | its own, chains by clock net | global route | | | | | 0 | | 123,534 | 70.24% | 134 s |
| B9 | 0f3ffc6 | its own, chains by clock net | detailed route | -4.6 / -4.6 | -0.017 | 10 | 0 | 0 | 0 | 123,534 | 70.24% | 339 s |
| B9 | 0f3ffc6 | its own, chains by clock net | ECO | -143.4 / -111.0 | -0.908 | 27 | 0 | | 0 | 123,590 | 70.24% | 68 s |

## B1: the scripts as they stood, on the first placement

`make cts groute` on placement P1, which had no setup repair of its own. The
tree builder made `core_clk` 9 to 12 levels deep (374.4 to 406.3 ps, 31.9 ps of
skew by its own estimate). The clock report:

```
clock     corner   regs     min    mean     max spread | ports  port_off beyond | macros macro_lo macro_hi
core_clk  slow   25555   362.9   377.7   416.4   53.6 |  3126      31.0      3 |     46    -17.6    +23.2
core_clk  fast   25555   224.2   239.5   268.9   44.8 |  3126      21.6      0 |     46     -8.6    +22.4
ctl_clk   slow     124   379.8   381.6   384.7    5.0 |    83       3.1      0 |      0        -        -
```

Hold repair put in 21,357 buffers (20,675 in the at-speed pass, 600 in the
shift pass, 82 during setup repair), about a quarter of the synthesized cell
count, and global routing left 26 gcell edges over capacity (28 in the router's
own table). Hold at the fast corner was -13.7 ps at 176 endpoints after global
routing, which repaired nothing.

To find where the hold buffers went, the tree was built again on P2 and the
hold paths under 0 ps at the fast corner were counted before any repair:
4,448 endpoints, of which 2,038 register D pins at -30 to -55 ps, 2,349 scan
inputs (SI) at -5 to -15 ps and 61 SRAM inputs. The D pins are the stream
input registers:

```
Startpoint: sw_rx_data[20] (input port clocked by core_clk)
Endpoint: u_sw_rx_slice.a_data[20]$_DFF_P_
 218.1 ^ ...stored_rest[10]$_DFF_P_/CLK   (reference pin, early)
 236.6 v u_sw_rx_slice.a_data[20]$_DFF_P_/D
 265.0 ^ u_sw_rx_slice.a_data[20]$_DFF_P_/CLK   (late)
   8.0   clock uncertainty
   4.8   library hold time
 -41.2   slack (VIOLATED)
```

The input delay of 0 counts from the reference register's early arrival and
the port register captures on its late one, with no common path between the
two, so the two 5% derates on a 240 ps tree and the uncertainty come to about
35 ps before any skew. Learned: the inputs need 40 to 55 ps of delay each,
which plain buffers give at 17 ps a cell.

## B2: delay cells for hold, a skew bound, hold repair after global routing

On placement P2 (with its own setup repair), with the kit's HB delay cells
freed for hold repair, the tree held to 40 ps of skew, and hold repaired again
after global routing (at-speed pass, then a shift pass). Hold cells at the
tree stage fell to 14,302 (8,999 HB1, 2,026 HB2, 2,140 HB3, 926 HB4, 220
plain buffers), 113,707 cells in all.

Global routing cost 123 ps of setup, to -355.9 ps. The worst path ended in four
HB1 cells, all put in by the shift passes, one at the tree stage and three
after global routing (4,468 cells in that pass, for one endpoint that really
missed):

```
 1597.0 ^ _139187_/Y (OAI21x1_ASAP7_75t_L)
 1629.1 ^ hold53364/Y (HB1xp67_ASAP7_75t_R)
 1659.0 ^ hold60476/Y (HB1xp67_ASAP7_75t_R)
 1688.7 ^ hold60842/Y (HB1xp67_ASAP7_75t_R)
 1721.5 ^ hold64904/Y (HB1xp67_ASAP7_75t_R)
 1721.6 ^ u_egress.u_hold_buffer.g_bank[5].u_bank.forward_data_q[13]$_DFF_P_/D
 -355.9   slack (VIOLATED)
```

At 200 MHz every path has setup to spare, so the shift pass padded every end
that the at-speed pass had left short to protect setup. The routed clock also
differed from the estimate: the clock report after global routing gave a
`core_clk` mean 43 ps higher (432.4 against 389.4 ps), a spread of 93.3 ps
against 77.8, 13 port registers beyond 30 ps, and `ctl_clk` 42 ps early. On a
probe, one stage of the tree took 90.8 ps at the fast corner on its global
route, where the others took 10 to 38 ps: a net of 13 loads spread over
70 x 127 um across a macro tier. The router's own repair of a standing tree
changed no cell of it, with or without the hold on the tree's cells, and a
limit of 50 um between clock buffers cut the routed spread to 57 ps but added
100 ps of latency, so neither was kept.

Overflow, 22 edges: the router reported that every one had free tracks, so
only the reserve was exceeded. The edges lay at the east end of
the spine (x 221 to 246 um, y 86 to 110 um) and at the pin edges of the bank 2
and 6 macros (x 196 and 216.6 um). Trials on that database, global routing
alone:

| change | overflowed edges |
|---|---|
| as run | 22 |
| twice the congestion iterations | 31 |
| no reserve on M4 to M7 | 12 |
| M2 and M3 reserve 0.20 | 31 |
| both | 4 |
| clock nets without their spacing rule (41 nets) | 32 |

Learned: the same run gives 22 to 31 edges from one route to the next. Only the
reserve on M4 to M7 moved the count clearly.

## B3: no upper-layer reserve, ctl_clk aligned again after global routing

The M4 to M7 reserve went to 0, and `ctl_clk` is lined up again on the routed
wires before the hold repair (2 buffers). The shift pass was given a margin of
0, but it still put in 724 cells at the tree stage and 5,090 after global
routing, because the router pads ends that meet hold narrowly unless the margin
is below zero. Setup after global routing was -294.8 ps. Five edges stayed over
the reserve, all on M2.

## B4: one hold pass with the reset pins timed as inputs

Scripts: B3 with the shift pass replaced. The only hold checks that the shift
constraints add are the removal checks of the reset synchronizers, so the
at-speed pass now times the reset pins as inputs from the mean arrival, as the
shift constraints do, and no second pass runs. The tree stage put in 13,557
hold cells and met hold in all three modes. Global routing raised the
`core_clk` mean from 389.6 to 425.4 ps; one more delay buffer brought `ctl_clk`
from 389.7 to 413.6 ps. Hold repair after global routing added 6,741 cells for
2,135 endpoints. Setup after global routing: -266.9 ps, against -294.8 with
the shift pass and -355.9 in B2.

Overflow: 13 edges on the first route and 16 on the second, all with free
tracks, now on M2 (12) and M3 (4) only. They lie where the channels of banks 2
and 6 open into the spine (x 196 to 216 um) and in the spine beside bank 3,
where a window of 12 x 12 um around (244, 100) holds 699 cells, 183 of them
hold cells. A region adjustment of 0 on M2 and M3 inside the macro halos,
meant to drop the reserve where no cell needs pin access, gave 330 edges, and
a route without timing gave 9.
What is left is the density of pins at those two places, which the placement
sets; the flow's own settings do not remove it.

## B4, detailed routing: 32 violations where the macro tiers meet

Detailed routing on the B4 global route, started by hand because global
routing had left 16 edges over the reserve (all with free tracks). It took
286 s on 6 threads and came down from 18,208 violations on the first pass to
32, where it stopped improving after 11 rounds. Every one of the 32 lies on M4
at y = 44.16 or 171.84 um, the two lines where an inner tier of macros sits on
an outer one:

```
violation type: Metal Spacing
	srcs: net:_026832_ inst:u_egress.u_hold_buffer.g_bank\[4\].u_bank.g_data\[0\].u_data.u_macro
	bbox = (53.5570, 44.1600) - (53.5820, 44.2080) on Layer M4
violation type: Lef58SpacingEndOfLine
	srcs: net:_026832_ net:VSS
	bbox = (53.5340, 44.1680) - (53.5570, 44.2560) on Layer M4
```

| kind | count |
|---|---|
| metal spacing | 24 |
| short | 6 |
| end-of-line spacing | 2 |

The lowest pin of each macro (`rd_out[0]`, M4, 48 nm above its bottom edge)
is 48 nm from the top of the macro below, whose M4 obstruction is wide metal
and needs 72 nm from a wire. No violation lies in the overflowed gcells. With
the six shorts the extraction refused the layout, so this run has no routed
timing. Fill then failed on a list of fillers in one Vt only (a gap between
LVT cells needs LVT fill); with the fillers of all three Vts it placed 595,845
fill cells in 10 s.

## B5: the same flow on a floorplan with 0.096 um between the tiers

A scratch build in `build/be_fp`: the floorplan with each inner tier moved
0.096 um (two M4 pitches) away from its outer tier, and placement, clock
trees, global and detailed routing as in B4. This floorplan is not in the
repository.

| stage | WNS func / mbist | TNS func (ns) | failing setup | hold (failing) | overflow | DRC | cells | utilization |
|---|---|---|---|---|---|---|---|---|
| global route | | | | | 13 | | 120,577 | 69.58% |
| detailed route | -243.3 / -243.3 | -174.0 | 3,142 | -3.4 (1) | | 0 | 120,577 | 69.58% |

Detailed routing took 297 s and ended with no violation and no antenna
violation, although global routing had left 13 edges over the reserve. The
extracted clock report:

```
clock     corner   regs     min    mean     max spread | ports  port_off beyond | macros macro_lo macro_hi
core_clk  slow   25555   356.6   380.8   454.5   97.9 |  3126      41.4      4 |     46    -41.5    +41.5
core_clk  fast   25555   219.5   238.5   301.7   82.2 |  3126      31.8      4 |     46    -24.1    +47.5
ctl_clk   slow     124   399.0   401.4   407.0    8.1 |    83       5.6      0 |      0        -        -
ctl_clk   fast     124   232.4   234.0   235.0    2.6 |    83       1.6      0 |      0        -        -
```

The estimate from the global routes had put the `core_clk` mean at 412.7 ps;
extracted it is 380.8, close to the tree stage's 380.5. The delay buffer that
global routing added to `ctl_clk` therefore leaves it 20.6 ps late at the slow
corner (4.5 ps early at the fast one). The spread, though, is as wide as the
global-route estimate had it (97.9 ps against 93.3 in B2), so the hold misses
that global routing showed are real. Learned: the global-route estimate puts
the whole `core_clk` tree about 30 ps late, so the `ctl_clk` alignment belongs
to the tree stage, whose estimate came within 0.3 ps of the extracted mean.

The ECO on this routed design went through four trials:

| ECO | clock pins moved | hold cells | nets rerouted | setup after | hold after |
|---|---|---|---|---|---|
| margin 5 ps, as in the earlier stages | | 5,168 | 10,258 | -243.7 | 6.1 |
| only the ends that miss, aimed at 2 ps | | 2 | 4 | -243.3 | 1.7 |
| port registers and SRAMs moved one after another | 18 | | | -459.1 | -191.6 (1,959 ends) |
| every move chosen on the routed arrivals first | 1 | 2 | 4 + 2 | -243.3 | 1.7 |

The third trial read each SRAM's arrival after earlier moves had put pins on
nets whose parasitics lacked them; the readings were 90 to 200 ps off, the
moves sent SRAMs the wrong way, and the design was thrown away. With every
choice made first, only `u_sw_rx_slice.a_close` moved (41.4 to about 10 ps
after the mean). The three `body_fill` registers of the merge have no earlier
leaf under their clock gate, and no SRAM found a leaf or the net one level up
that brought it 5 ps nearer the mean.

## B6: the committed flow on the separated tiers, to the hand-off views

Scripts f3221f6 (ECO with the shift round; d6f4916 for the stages before it),
placement as in B5, in `build/be_fp`. Detailed routing was again started by
hand, past the overflow check.

| stage | WNS func / mbist | TNS func (ns) | failing setup | hold (failing) | overflow | DRC | cells | utilization | runtime |
|---|---|---|---|---|---|---|---|---|---|
| clock trees | -260.3 / -260.3 | -125.5 | 2,026 | -2.2 (1, shift) | | | | | 178 s |
| global route | -295.9 / -295.9 | -236.5 | 3,920 | -28.0 (3, shift), -13.6 (2, func) | 13 | | 120,575 | 69.58% | 55 s |
| detailed route | -240.0 / -240.0 | -163.4 | 2,959 | -1.0 (1) | | 0 | 120,575 | 69.58% | 255 s |
| ECO | -239.9 / -239.9 | -163.5 | 2,961 | 0 | | 0 | 120,576 | 69.58% | 74 s |

The shift-mode miss after the tree stage and global routing is the output of
chain 15 (`u_axi_regs.aw_held` to `scan_out[15]`), which the at-speed
constraints hold constant; the ECO now checks shift mode too. The func miss
after global routing (the bank 1 link SRAM to `u_egress.u_key_pipeline.e2[65]`)
shares its endpoint with a path that misses setup by 260 ps, so hold repair
leaves it; once extracted it met hold. Clock report after the ECO:

```
clock     corner   regs     min    mean     max spread | ports  port_off beyond | macros macro_lo macro_hi
core_clk  slow   25555   353.5   376.4   446.6   93.1 |  3126      36.2      3 |     46    -39.4    +37.5
core_clk  fast   25555   216.6   234.7   295.5   78.8 |  3126      28.3      0 |     46    -21.7    +44.8
ctl_clk   slow     124   374.7   377.2   382.9    8.2 |    83       5.7      0 |      0        -        -
ctl_clk   fast     124   218.2   219.9   221.0    2.7 |    83       1.7      0 |      0        -        -
```

`ctl_clk` now lies 0.8 ps after `core_clk` at the slow corner and 14.8 ps
before it at the fast one: its chain of delay buffers scales with the corner
more than the wire-heavy `core_clk` tree does. Open: the three `body_fill`
registers at 36 ps after the mean at the slow corner, and SRAMs up to 39.4 ps
early and 44.8 ps late (the late ones hang on leaf nets, so their own buffer
comes on top of a leaf's latency).

With the clock buffers sized where no move served (scripts f13adda), the ECO
on the same routed design sized four SRAM buffers (`clkbuf_macro_45`, the
ingress state's, from `BUFx12f` to `BUFx4`, 39.4 to 7.3 ps early), and
the clock report after it reads:

```
clock     corner   regs     min    mean     max spread | ports  port_off beyond | macros macro_lo macro_hi
core_clk  slow   25555   353.7   376.6   447.7   94.0 |  3126      37.6      3 |     46    -16.8    +40.3
core_clk  fast   25555   216.7   234.8   295.9   79.2 |  3126      29.1      0 |     46     -9.7    +46.9
```

Setup after it: -243.0 ps, 3.1 ps below the ECO without sizing; hold met in
all three modes; no router violation. The SRAMs still late are those of banks
1 to 3 whose buffers hang on `clknet_leaf_20_core_clk`, one leaf net that runs
some 80 um along the top of the north tier; their buffer inputs switch late,
so no size of the buffer helps, and the net one level up is 50 to 70 ps too
early.

The final netlist of B6 (`build/be_fp/final.v`) was checked against the RTL
it was synthesized from (71ba46d) with the project's equivalence job: EQUIVALENT,
46 SRAMs compared at their pins, in about a minute. The setup repair's rebuilt
logic, the hold cells and the moved clock pin are all covered by it.

## B7: the committed flow on the committed floorplan

`make final` in `build/be` with scripts f3221f6. The tree stage gave -232.6 ps
with hold met in all modes (112,962 cells, 68.88%). Global routing left 18
edges over the reserve, all with free tracks, and the routing stage refused to
start, as it should. On the same database a global route alone gave 7 edges
with the M2 and M3 reserve at 0.25, 4 at 0.20 and 5 at 0.15, so the count
moves by ten from one route to the next and no reserve setting takes it to
zero. What remains open on this floorplan is the overflow at the channel
mouths of banks 2 and 6 and in the spine beside bank 3, and the 32 router
violations where the tiers meet (B4).

## Not run

No `signoff` check was run on these layouts: a whole sign-off run held the
machine's memory for the rest of the session. Timing figures here are the
flow's own (`STAGE_slack.txt`, each mode in a session of its own with the
extracted SPEF read into each corner), and the DRC counts are the router's.
KLayout's DRC deck was not run on `build/be_fp/final.gds`, and neither was
LVS.

## B8 and B9: scan chains ordered by clock net

`make final THREADS=4 ROUTE_THREADS=4` from the RTL of d794e44, in
`build/rsq`, first with the chains in location order (B8) and then with each
chain's flops grouped by the net at their clock pin (B9, the flow of 0f3ffc6
but for the first comment line of `scan_stitch.tcl`). Every hold cell was
traced back through the delay cells and buffers to the register or port that
drives it, and forward to its loads.

In location order, 18,087 of the 26,652 scan links joined flops on two
different clock nets. After the tree 10,434 of the 13,375 hold cells sat on
scan links, nearly all (9,648) between two clock gates, and after global
routing 14,573 of 19,031. The hold-queue table's entries alone took 9,157. At
71.40% global routing left 290 gcell edges over the reserve, and the routing
stage refused to start:

```
Error: route.tcl, 25 global routing left 290 overflowed gcell edges, more than 20, so detailed routing is not started
```

Ordered by clock net, 1,413 links change net and the same netlist routed:

| figure | B8, by location | B9, by clock net |
|---|---|---|
| hold cells after the tree | 13,375 | 4,904 |
| hold cells after global routing (on scan links) | 19,031 (14,573) | 8,280 (1,045) |
| hold cells in `final.def` | | 8,279 |
| utilization at the tree, global route, route, ECO | 70.31%, 71.40% | 69.53%, 70.24%, 70.24%, 70.24% |
| gcell edges over the reserve | 290 | 0 |
| router DRC | | 0 |
| routed setup `func` / `mbist` | | -4.6 / -4.6 ps, 10 endpoints |
| ECO before its repair (`10_eco.txt`) | | setup -143.4 ps at 27 endpoints, hold +3.9 ps |
| shift-mode hold | | +3.9 ps, 0 endpoints |
| chain lengths | 1,666 to 1,667 | 1,666 to 1,667 |
| `make check-floorplan` | passed, 68.42% placed | passed, 68.43% placed |
| `core_clk` tree | 3,016 buffers, 108.3 mm | 2,799 buffers, 98.3 mm |

Of the 8,279 hold cells left, about 5,400 sit on the stream inputs and
their port registers, 1,045 on scan links (673 between entries of the
hold-queue table) and much of the rest on functional paths into the table
entries and the `tm_*` outputs. The scan shift simulation and the chain check
of the final netlist passed all 16 chains.

Two misses are left. Utilization after the ECO is 70.24%, and
`check_utilization.py` fails it against the 70% ceiling. The ECO's slew repair
found 62 slews over its margin after routing and put in 56 buffers. One of
them, a `BUFx2` driving 56 fF into write data of hold-buffer bank 0, left a
464 ps slew there and took setup from -4.6 ps routed to -143.4 ps, beyond the
ECO's reach, so the ECO repaired nothing. No baseline route exists to say
whether that slew repair behaves the same with the chains in location order.

No `signoff` check was run on B8 or B9.
