Floorplan and placement
=======================

.. image:: layout.png
   :alt: Placed block, with the macros in green and the standard cells in grey

Packets cross the block from west to east, and the floorplan follows them. The
ingress (classifier input, tagger, ingress state and the two outputs to the
action engine and the software path) sits in a strip along the west edge. The
egress (the two return streams, the key pipeline with its next-expected state and
hold-queue table, the merge and the ``tm`` output) sits in a strip along the east
edge. The hold buffer fills the middle, with banks 0 to 3 in the north half and
banks 4 to 7 in the south half, and a spine of logic between the halves carries the
write buses, free lists, release engine and bank multiplexer. Banks 3 and 7 are
nearest the merge.

The layout flow is one Tcl script for each stage in ``flow/``, all reading
``flow/common.tcl`` for their settings:

=================  ==================================  ======================
stage              script                              make target
=================  ==================================  ======================
``2_floorplan``    ``floorplan.tcl``                   ``floorplan``
``3_scan``         ``scan_swap.tcl``                   ``scan``
``4_pdn``          ``pdn.tcl``                         ``pdn``
``5_place``        ``place.tcl``, ``scan_stitch.tcl``  ``place``
``6_cts``          ``cts.tcl``                         ``cts``
``7_groute``       ``groute.tcl``                      ``groute``
``8_route``        ``route.tcl``                       ``route``
``9_fill``         ``fill.tcl``                        ``fill``
``10_eco``         ``eco.tcl``                         ``eco``
hand-off views     ``final.tcl``, ``gds_merge.py``     ``final``
=================  ==================================  ======================

Each stage writes ``build/rsq/STAGE.odb`` and ``.def`` and is redone only when
the content of one of its inputs changes. The tools behind each step are listed
in ``tools/README.rst``.

Outline
-------

The core was sized from the synthesized netlist until RTL freeze: the floorplan
script added up the cell and macro areas, divided by the starting utilization of
62%, and made a rectangle of 1.6:1, wide east-west. At freeze (RTL of c5412fa)
that gave 6,322 sites by 790 rows, a core of 341.388 x 213.300 um in a die of
345.708 x 217.620 um, and the script now keeps those figures; it still reports
the size that the netlist's area would give. Rows are 0.27 um and sites 0.054 um, so the
width and height are rounded to whole sites and rows, and a margin of 2.16 um on
each side keeps the core on the placement grid.

For example, the first synthesis of the complete RTL gave 95,464 cells with
16,162 um2 of area. With the 30,899 um2 of macros that is a core of
348.5 x 217.9 um at 61.97%, close to the 345 x 215 um of the specification's
estimate.

Macros
------

Every macro has all its pins on one vertical edge on M4 and blocks M1 to M4 only,
so M5 to M7 run over it. None is rotated. A macro whose pins must face east is
mirrored about its vertical axis (MY), the others stay R0. Pairs of macros face
each other across a pin channel, and the backs of neighbouring pairs abut. The
macros are found by master and by hierarchy: ``fakeram_256x128`` is the ingress
state, a macro under ``hold_buffer`` belongs to the bank whose number follows
``bank`` in its path, and the other ``fakeram_256x64`` are the next-expected
state. The script stops if a group does not have its expected number of macros.

Each pin is a 24 nm square on M4 whose centre lies 12 nm above a multiple of
48 nm, the M4 track pitch, and the M4 tracks start at 12 nm. The router reaches
such a pin only when it lies on a track, so every tier is placed at a y that is a
multiple of 48 nm: the outer south tier at 2.16 um as it falls, the outer north
tier moved down by the few nanometres that the rounding takes. With the north
tiers 36 nm off that grid, the detailed router found no access point for any of
their 3,069 pins. Each inner tier stands 96 nm (two M4 pitches) off its outer
tier. Abutted, the lowest pin of an inner macro lay 48 nm from the wide M4
obstruction of the macro below it, which needs 72 nm from a wire, and detailed
routing left 22 to 32 spacing faults and shorts along the two lines where the
tiers met.

From west to east the core is made of these columns:

=====================  ========  ==============================================
column                 width     contents
=====================  ========  ==============================================
west strip             19.4 um   tagger, ``cls``, ``ae_tx`` and ``sw_tx`` slices
ingress state          16.72 um  one ``fakeram_256x128`` in each half, R0, pins
                                 facing the west strip
bank 0 and 4           53.44 um  a facing pair in each tier, channel between
bank 1 and 5           53.44 um  the same
links                  36.72 um  the ``fakeram7_256x32`` of banks 0 to 3 (north)
                                 and 4 to 7 (south), a facing pair in each tier
bank 2 and 6           53.44 um  a facing pair in each tier
bank 3 and 7           53.44 um  the same
next-expected          16.72 um  two ``fakeram_256x64`` in each half, MY, pins
                                 facing the east strip
east strip             45.2 um   key pipeline, hold-queue table, merge, ``tm``
                                 stage, ``ae_rx`` and ``sw_rx`` input stages
=====================  ========  ==============================================

A half holds two tiers of 42 um, so the macros take 2 x 84 um of the height and
the spine gets the rest, 49.9 um in the example. In each bank column the outer
tier holds data macros 0 and 1 and the inner tier data macros 2 and 3. The link
macros sit in a column of their own because a bank's fifth macro has no partner to
face. The column lies in the middle of the hold buffer, next to the free-list and
release logic in the spine.

The five pin channels of a tier are 20 um wide. With a 2 um halo on each macro
the rows in a channel are 16 um long, above the 14 um below which a row beside a
macro gets no tap cell, and they hold the collars and the hold buffers of the
macro inputs. The 64.6 um of width left beside the macros and channels goes 30% to
the west strip and 70% to the east strip, and neither gets less than 18 um. The
east strip gets the larger share because the key pipeline is over half of the
logic (9,800 um2 with scan flops, of which the hold-queue table alone is
7,100 um2). That is more than the east strip holds, so the table also fills the
east end of the spine and the channels of banks 2, 3, 6 and 7.

Every register that reaches a stream port through buffers or inverters alone is
held in a band 3 um wide along its edge (about 1,000 registers on each side), as
the plan has every stream registered at the edge. The ``tm`` outputs leave only
302 ps of the cycle after their 620 ps budget, and without the band the placer
left the output registers beside the merge, more than 100 um from their pins.
On the west edge the band is cut midway between the three streams' pin ranges,
so that the registers of ``sw_tx``, ``cls`` and ``ae_tx`` each face their own
pins. In one band for the whole edge the output slices' registers gathered
midway up the strip, near the tagger, and their wires back to the pins took the
strip's horizontal tracks.

Each memory test controller is held in a small fence beside the pins of its group
(four times the controller's area): a bank's at the tier boundary of its channel,
the ingress controller in the west strip and the next-expected controller in the
east strip, both level with the spine. The placer treats any region as a fence for
all other cells, which is why all these fences are kept small.

Pins
----

=====  ===============================================  ======  =====================
edge   ports                                            layers  place
=====  ===============================================  ======  =====================
west   ``ae_tx_*``, ``cls_*``, ``sw_tx_*``              M4, M6  a third of the edge
                                                                each, north to south
east   ``ae_rx_*``, ``tm_*``, ``sw_rx_*``               M4, M6  a third of the edge
                                                                each, north to south
north  ``core_clk``, ``core_rst_n``, ``mbist_mode``,    M5, M7  over the west strip
       ``scan_mode``, ``scan_en``
north  ``scan_in[15:0]``, ``scan_out[15:0]``            M5      above the ends of
                                                                their chain
north  ``axi_*``, ``ctl_clk``, ``ctl_rst_n``            M5, M7  over the east strip
=====  ===============================================  ======  =====================

The pin placer orders the pins within each region by wire length. After the
chains are stitched, each scan pin is moved to the north edge above the first or
last flop of its chain.

Power grid
----------

The supply nets are ``VDD`` and ``VSS``. The rails follow the rows on M1 and M2,
and straps rise through the layers to M8 and M9, whose straps are the block's
supply pins. Each strap layer carries one ``VDD`` and one ``VSS`` strap per pitch.

=====  ==========  ========  ========  ===========================================
layer  direction   width     pitch     use
=====  ==========  ========  ========  ===========================================
M1     horizontal  0.018 um  0.54 um   rails along the rows
M2     horizontal  0.018 um  0.54 um   rails along the rows
M5     vertical    0.12 um   2.7 um    taps the rails
M6     horizontal  0.288 um  5.4 um
M7     vertical    0.544 um  21.6 um
M8     horizontal  1.6 um    21.6 um   block supply pins
M9     vertical    1.6 um    21.6 um   block supply pins
=====  ==========  ========  ========  ===========================================

Over each macro a grid of its own puts M5 straps every 2.7 um across the macro's
M4 supply bars and joins them to the M6 straps. The core grid keeps its straps
out of the 2 um halo beside each macro, but runs its M5 straps down to the
macro's top and bottom edges. Cut back by the halo there as well, they started
above the first VDD rail over the south tier, which the cells of the halo's last
row share: over a macro pair that rail was fed only from its ends, 45 um apart,
and sign-off read 2.66% of drop at a clock buffer on it, against about 0.6% on
the rails beside it (run S4). The M5 to M6 vias at the straps' new ends, on the
macro edge, are ripped up by the grid builder (78 in the failed-via report),
which leaves each strap joined to the M6 straps above. Sign-off then read 1.97%
on ``VDD`` and 2.04% on ``VSS``, both at bank 0's link SRAM (run Q3). The V6 and V8 via arrays get cut
pitches of 0.078 um and 0.114 um, because the default arrays place cuts closer
than the deck allows.

The M5 pitch was set by the drop. The placement stage estimates it at the slow
corner (0.63 V) with the specification's macro power (2.0, 3.0 and 1.2 mW for the
256x64, 256x128 and 256x32 macros, 87.6 mW in all) and a flat toggle rate of 20% on
every net, fed from the M9 straps. With M5 straps every 5.4 um the worst cell of
a trial netlist read 3.0%, in a cluster of clock gates in the spine. With straps
every 2.7 um it read 1.7%, because the current along a rail between two straps
grows with the square of their distance. The closer straps cost about 12% of the
M5 tracks. The estimate does not propagate activity, because propagation through
the CRC's XOR trees gives several toggles a cycle. Sign-off measures the drop with
the testbench's workload.

Until the clock tree is built, a clock gate drives all the clock pins of its
registers by itself. Four gates side by side in one row of the west strip drew
that row's rails down by 3.0%, so placement keeps four free sites on either side
of every clock gate. The worst drop is then 1.5% on ``VDD`` and 1.7% on ``VSS``.

Scan
----

After the floorplan, every plain flop (``DFFHQNx1`` to ``x3``) becomes the scan
flop of the same drive and Vt (``SDFHx1`` to ``x3``). The swap keeps each flop's
name, nets and fence, and connects ``SE`` to ``scan_en``. The two flops of each
reset synchronizer have an asynchronous reset, have no scan twin, and stay out of
the chains.

Synthesis infers clock gates of its own (478 of the 640 in the current netlist)
and ties their ``SE`` low. In shift mode the registers behind such a gate would
then see no clock edge whenever the gate's enable is low, so the same stage moves
every ``SE`` that is tied low onto ``scan_en``. It stops if a gate's ``SE`` is on
any other net. The repair in placement then builds one buffer tree for
``scan_en`` across all scan flops and clock gates.

After a first global placement the flops are split into 16 regions of equal count
by cutting the die in two, across its longer side, four times over. Each region
becomes one chain, so the lengths differ by one flop at most.

Within a region the chain follows the clock gates. The flops are grouped by the
net at their clock pin, which is a clock gate's output or, for the ungated flops,
the clock itself, and each group's flops follow one another in the chain. The
tree builder clocks the branches of two gates up to about 40 ps apart, and a scan
link from one branch to the other then needs hold cells in every mode, because
the ``SI`` pins are timed in ``func`` and ``mbist`` as well. Ordered by location
alone, 18,087 of the 26,652 links changed clock net. Ordered by clock net, 1,413
do, about one for each group, and the scan links carry a fourteenth of the hold
cells that they did (see Clock trees for the counts).

The chain walks the groups by their centres, down the west half of the region and
back up the east half in bands, and each group's flops in bands of their own. Both
ends of the chain therefore lie in the top half of the region, near the scan pins.
The ungated flops form one group in location order, since the tree builder
clusters the root's leaves by location as well. Where a region holds flops of both
clocks, the chain takes the larger clock domain first, then a lockup latch
(``DLLx1``, open while the launching clock is low) on the launching flop's clock,
then the other domain. The kit's scan flop has only an inverted output, so the
data inverts at every flop.

The last flop of a chain is often a datapath register without a reset, so its
``QN`` is unknown after reset. Each chain therefore reaches its ``scan_out`` pin
through an ``AND2x2`` whose other input is ``scan_mode``. The pin reads 0 outside
scan test and follows the chain in it. The map is written to
``build/rsq/reports/scan_chains.map``.

Spare cells
-----------

A fault found after tape-out should be mended in metal alone, so the base
layers carry spare cells that a metal-only change can wire into the logic.
They are placed by ``flow/spares.tcl`` at the end of the floorplan stage,
after the taps and before the scan swap and the timing-driven placement, with
status ``FIXED``, so that every later stage places the logic around them.

A cluster holds the gates that small fixes are made of, and two flops:

===============  =====  =============================================
cell             count  use
===============  =====  =============================================
``INVx2``        2      inversion, and a buffer with the other one
``NAND2x1``      2      any two-input function, with the inverters
``NOR2x1``       2
``AOI21x1``      1      an enable or a set term on a register's input
``OAI21x1``      1
``XOR2x1``       1      a compare or parity bit
``BUFx2``        1      a repeater on a longer new wire
``SDFHx1``       1      a scan flop, as the design's own; a synchronous
                        reset or enable takes a spare gate
``DFFASRHQNx1``  1      a flop with asynchronous set and reset, for a
                        bit that a reset pin must clear
``TIELOx1``      1      ties every spare input but set and reset
``TIEHIx1``      1      ties ``SETN`` and ``RESETN``
===============  =====  =============================================

The kit has no scan flop with an asynchronous reset, and the design's own
registers reset synchronously, so ``SDFHx1`` with a spare gate in front of it
serves most new bits. Every cell is of the regular Vt, like most of the logic.
A cluster is 14 cells and 1.78 um2, in two rows of at most 4 um. The names are
``spare_NNN_KIND`` (``spare_017_nand2_0``), the tie nets ``spare_NNN_low`` and
``spare_NNN_high``. Every input is tied and every output left open, so a spare
draws only leakage. The spare flops have their clock tied low: they are out of
the clock trees and out of the scan chains, since a flop with no clock cannot
shift. A fix that uses one connects its ``CLK`` to the leaf net of its
neighbours, which is a metal change.

There are 86 clusters, 1,204 cells and 153.0 um2, which is 1.1% of the
synthesized cell area and 0.8% of the standard-cell area after routing, where
hold cells, the clock trees and repair have been added. They go where the
logic is:

* the spine, three rows at y = 99, 109 and 119 um, every 15 um from x = 44 to
  299 um (54 clusters): the release engine, the hold writer and the ends of the
  hold-queue table;
* the east strip, two columns at x = 307.5 and 316.5 um, every 19.5 um from
  y = 8 um (21 clusters): the key pipeline and the hold-queue table;
* the west port-register band, one cluster every 19.5 um (11 clusters), each in
  several rows of the 3 um band: the stream slices' port registers.

None go into the east port band or the mouth of bank 6's channel, where global
routing already stood at its reserve on release 1.0, nor within 12 um of the
spine's edges, where the bank channels open into it. A first grid of 124
clusters with a single row each, including a row 6 um from the spine's south
edge and a third column in the east strip, left 21 gcell edges over the reserve
at the spine's mouths and in the east strip (five on release 1.0). A second grid
with a column in the west strip as well left 597 edges, almost all in the west
strip, where the tagger's logic moved east into the strip. Without that column
global routing leaves 2 edges, fewer than release 1.0's 5. The total stays at the
low end of the usual 1 to 2% also because of the utilization ceiling: 1.0 stood at
69.70% after the ECO, and every 0.1% of the synthesized area in spares adds
about 0.02 points.

Synthesis keeps the metal revision's tie pairs (``u_axi_regs.u_metal_revision``)
as instantiated cells. The same script places each pair side by side, low cell
then high cell, in rows from (307, 207) um in the east strip, beside the AXI read
registers, and fixes them. The tie cells of the spares and of the revision are
marked ``dont_touch``, so that repair neither buffers nor shares them.

Placement
---------

Placement is timing-driven global placement at a target density of 70%, then
repair of slew, capacitance and fanout (which also buffers ``scan_en`` and the
resets), detailed placement and a timing-driven pass of the detailed placer. The
clocks are still ideal. The cells of the classifier's input slice, the tagger
and the two output slices are placed with a site of room on either side. The
west strip holds them between the pins and the ingress SRAMs, and without that
room the strip ran out of horizontal tracks. At 75% global routing left 166 to
467 gcell edges over the reserve there, at 70% alone 22, and with the room 4,
none of them in the strip. At 65% the long nets spread further and 1,660 were
left (runs N8 to N16). The setup slack of the func and mbist modes, with
5% derates and 30 ps of uncertainty, goes to ``build/rsq/reports/place_timing.txt``.

Every signal port gets a buffer of its own beside its pin, 2 um inside the
core, once the scan chains are stitched and the scan pins have moved to their
chains' ends (2,159 buffers). An input's buffer takes the port's net and drives
all its loads. An output keeps the net that bears its name, which the buffer
drives, and the old driver moves to a new inner net. The buffers are legalized
where they stand, held there through the timing-driven placement, and kept
from repair together with the ports' own nets. Left free, repair took 220 of
them out or into rebuilt logic, and hold repair put delay cells between pin
and buffer (run T3). Since repair cannot size them, they are ``BUFx6f`` in
SLVT, the size and Vt that repair had chosen for the tightest port on run S5.
A ``BUFx4`` in LVT left ``tm_ready`` 17 ps short into the merge's output clock
gate, whose clock arrives 200 ps ahead of the register mean (run T3). The
clock ports are left to the tree builder. Placement, routing and the ECO fail
on any signal port that meets logic with no buffer.

Placed setup varies by about 55 ps from one draw of the placement to the next
(run P7), and the worst group changes with the draw. On run I1 it stands at
-12.3 ps in func and -17.5 ps in mbist, against the target of -48 ps.

Clock trees
-----------

``core_clk`` enters on the north edge over the west strip and reaches 25,555
scan flops, 616 clock gates and the 46 SRAMs. ``ctl_clk`` enters over the east
strip and reaches the 124 registers of the AXI slave and its reset
synchronizer. The trees are built from ``BUFx12f`` cells with a ``BUFx16f`` at
the root, all LVT. The tree builder balances the clock pins without looking at
the data paths and is held to 30 ps of skew, because the port registers must
stay within 30 ps of the mean and the SRAMs within the ECO's 15 ps. Left to
spend skew on timing, it clocked the SRAMs of banks 0 and 1 up to 14.7 ps
before the mean, and once routed up to 19.2 ps (run H4). ``core_clk`` comes
out 8 to 11 levels deep with about 365 ps of insertion delay at the slow corner
and 224 ps at the fast one (run H6).

The SRAM clock pins stay on ``core_clk`` while the tree is built, and the
tree builder balances them with the registers about them: each SRAM gets a
leaf of its own, between 3.4 ps before and 15.3 ps after the register mean at
the slow corner, and between 5.2 ps before and 11.7 ps after it once routed
(run H6). An earlier flow took the SRAMs off the clock and hung
each on a copy of the nearest leaf buffer after the tree. They then lay 20 ps
either side of the mean, and the extra loads widened the register spread from
30.5 to 44.0 ps (run S5). ``build/rsq/reports/cts_macros.txt`` lists each SRAM's
offset and its leaf net.

With the spare cells in place the SRAMs of banks 1, 2 and 5 came out up to
16.5 ps after the mean at the tree stage, and bank 5's link macro 17.2 ps after
it once routed (run E2). The tree stage therefore aims each SRAM at 10 ps, 5 ps
inside the ECO's tolerance. An SRAM beyond the aim is moved, one candidate at a
time, to the leaf nets within 30 um under the same gate whose registers switch
nearest the mean, and a move is kept only where the SRAM's own arrival, timed on
the placement's estimates, comes nearer the mean. A register mean does not
foretell the arrival of an SRAM pin further out on the leaf: taken on that
alone, half the moves left the SRAM later than before (run E5). An SRAM's clock
pin (25 fF) loads a leaf like 50 registers, so a move is also kept only where
the leaf's pins stay within 45 ps at the slow corner on the placement's
estimates, 10 ps inside the ECO's slew aim. Two moves without that bound left
leaves of 14 and 44 registers at 66 and 71 ps (run N29). Of 17 SRAMs
beyond the aim one moved (bank 7, from 11.8 ps before the mean to 7.8 ps
after it). A tighter bound on the tree (25 and 20 ps) built the same tree, and
a larger or smaller leaf buffer moved no SRAM nearer the mean, because their
delay lies above the leaf (runs E3 and E4). On the layout of the current RTL
four SRAMs of the south banks stay 12.8 to 16.7 ps late at the tree stage, with
no leaf within reach that serves, and 19.8 to 24.1 ps late once routed, listed
in the open items (``eco_clock_pins``, run N30).

The tree stage's estimates of the wires are read from the kit's extraction
rules, layers and vias included (``tools/hooks/estimates.tcl``). With one
resistance and capacitance per length, taken from M5, the long trunks on M6 and
M7 came out faster once routed than the short nets near the clock gates, and
the routed register latencies ranged from 37 ps earlier to 5 ps later than
estimated, leaf by leaf (run H3). With the rules that range was 4 ps earlier to
11 ps later (run H4). The clock report described below compares the two
stages.

The routed design less the tree stage, at the slow corner (ps):

===============  =======  =======  =======  =======
group            S5 skew  S5 mean  H6 skew  H6 mean
===============  =======  =======  =======  =======
SRAM clock pins  +2.8     -14.8    -1.8     -4.7
port registers   +18.7    -15.1    -2.2     -3.0
other registers  +19.6    -12.8    +3.9     -1.2
===============  =======  =======  =======  =======

The two clocks are synchronous and their paths are single-cycle paths of
``core_clk``, so their registers must switch together. The ``ctl_clk`` tree has
only three levels (about 100 ps), so ``BUFx4`` cells are put in behind the
``ctl_clk`` pin, one at a time, until its register mean is within half a buffer
of ``core_clk``'s. That takes 12 buffers. Once the tree is complete, its buffers
and nets are marked to be left alone. Timing repair would otherwise size and
move them as well, which in a trial doubled the spread of the register
latencies and left some SRAMs 78 ps late.

After the tree the constraints are read again with ``clock_tree_built`` set,
because the port budgets count from the mean clock arrival once a tree exists.
Setup is then repaired, and hold with a margin of 5 ps at both corners. The
hold repair keeps nothing in hand at ends that already meet the margin. Padded,
such ends took five and six buffers on paths that then missed setup by 160 to
180 ps after routing, while routing left them 95 to 120 ps of hold (run N5).
The ends that routing pushes under the margin go to the ECO.

The flow's constraints time the scan pins with no outside budget, against the
classifier's 380 ps in the at-speed modes. Shift and capture run at 200 MHz,
where the shift mode times these pins. With 380 ps, ``scan_en``'s paths into the
clock gates' test enables, which are clocked about 200 ps ahead of the
registers, missed by 150 ps, and the repair stopped early on a clock that it
took for out of reach (run N5).

Hold costs most of the cells that the layout adds. The input budgets have a
least delay of 0, counted from the early arrival at the register nearest the
mean, while the port register captures on its late arrival, so each stream
input misses hold by the two 5% derates on a 240 ps tree plus the uncertainty:
30 to 55 ps at the fast corner on about 2,000 inputs. A scan path from one
clock gate's flops to the next gate's misses by 5 to 15 ps. The repair may
therefore use the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which the
placement's list of cells bars with the other weak cells. One ``HB4xp67`` gives
about 40 ps at the fast corner against 17 ps for a ``BUFx2``.

=========================  ==============  ===============  ====================
scan chain order           after the tree  after global     of these, on scan
                                           routing          links
=========================  ==============  ===============  ====================
by location                13,375          19,031           14,573
by clock net               4,904           8,280            1,045
=========================  ==============  ===============  ====================

Both rows come from the same netlist. Most of the hold cells left are on the
stream inputs and their port registers. On the placement before the first setup
repair, with plain buffers and the chains by location, the tree stage put in
21,357.

Outside scan mode the reset pins reach only their synchronizers, and the
flow's constraints give those paths no hold check. The shift constraints time
them as inputs, and the removal check at a synchronizer then misses by up to
87 ps, so the hold repair times the reset pins that way as well. A separate
hold repair under the shift constraints was tried first. At 200 MHz every path
has setup to spare there, so it padded the ends that the at-speed repair had
left short to protect setup, and the worst setup slack fell by 62 ps.

``make clock-report`` times the tree stage (``6_cts``, on the placement
estimates) and the routed design (``8_route``, extracted) and writes
``build/rsq/reports/clock_STAGE.txt`` for each. For each clock and corner it
gives the register count, the least, mean and largest latency, the spread, the
port registers with their largest distance from the mean and the number beyond
30 ps, and the SRAM clock pins' offsets from the mean.
``build/rsq/reports/clock_groups.txt`` then sets the two stages side by side
for three groups (the SRAM clock pins, the port registers and the other
registers): each group's mean latency, its spread and its offset from the mean
of all registers of its clock. This is the table to read when the routed tree
departs from the tree stage's.

Routing
-------

Signals and clocks route on M2 to M7. M8 and M9 carry the power straps and the
supply pins only. The clock nets above the leaves route on M6 and M7 alone. On
M4 to M7, a stage of the tree whose net ran half on M4 and M5 came out 3 ps
later against its estimate than one on M6 and M7 (run H2). The leaf nets reach
the register pins and take the signal layers.

Before the tree stage's estimates came from the extraction rules, the routed
clock spread wider than the tree builder's estimate. On the
placement of the first setup repair the register latencies of ``core_clk``
spread over 78 ps after the tree stage, 93 ps on the global routes and 98 ps
once extracted, so the global routing stage repairs setup and then hold
against the routes before everything is routed afresh for the overflow count.
Without the setup repair there, setup went from -2.7 ps after the tree stage
to -89.6 ps on the global routes and -53.6 ps once routed (run R3); with it,
-28.4 ps on the global routes and -13.3 ps once routed (run R4). The estimate from
the global routes also put the whole ``core_clk`` tree 32 ps later than
extraction did, while the tree stage's estimate came within 0.3 ps of it. A
``ctl_clk`` aligned again on the global routes ended 20.6 ps late, so
``ctl_clk`` keeps the alignment of the tree stage.

Global routing keeps a share of each layer's tracks in reserve for the
detailed router: a quarter on M2 and M3, where the cell pins are reached, and
none on M4 to M7. With the platform's quarter on every layer it left about
7,000 tracks of overflow, every one of them with free tracks, mostly over the
macro tiers, where M6 is the only east-west layer. A twentieth on the upper
layers still left 22 gcell edges over by one track each, at the east end of
the spine and at the pin edges of the bank 2 and 6 macros. On the same
database no reserve on M4 to M7 left 12, and a smaller share on M2 and M3
gained nothing. What is left lies on M2 and M3 where the channels of banks 2
and 6 open into the spine, and in the spine beside bank 3, where hold cells
make up a quarter of the cells. The stage writes the overflow (gcell edges over
capacity) and the slack in each mode to the reports, and detailed routing
refuses to start with more than 20 such edges.

Against the global routes the stage first repairs slew with a fifth of each
limit in hand, the ECO's margin. Left to the ECO, 101 nets from the port
buffers and the hold cells behind them broke that margin, and the buffers it
added cost the stream inputs 50 ps of setup (run T3).

Each tier of macros sits on the one below it in both halves (at y = 44.16 and
171.84 um on the current outline). The lowest pin of every macro,
``rd_out[0]``, lies 48 nm above its bottom edge, and the neighbour's M4
obstruction below it is wide metal, which must keep 72 nm from a wire. The
router left 32 violations on those two lines, six of them shorts, and with the
shorts the extraction refuses the layout. With the inner tiers moved 0.096 um
away from the outer ones, two M4 pitches, the same netlist routed with no
violation.

The detailed router runs on 6 threads and writes its violations to
``8_route_drc.rpt``, and every fifth iteration to ``8_route_drc-N.rpt``, so that
a run whose count stops falling can be seen and stopped. The technology LEF
holds no antenna rules, so the antenna check finds nothing to count. The routed
design is extracted with the platform's rules, which are the only ones the kit
has, so one SPEF serves both corners. It is read into each corner by name,
because read once it left the fast corner's hold a few picoseconds off the
sign-off figure.

Fill, ECO and hand-off
----------------------

Every free site of the routed rows gets a ``FILLER`` or ``FILLERxp5`` cell, in
each of the three Vt flavours, because a gap between cells of one implant is
filled with that implant. Decap cells are left out because, placed after
routing, they can break spacing to the wires.

``flow/eco.tcl`` (stage ``10_eco``) reads the filled database and its SPEF
and takes out the fill. It first checks that every signal port still meets
its port buffer before any logic, and fails otherwise. Design repair then
keeps a fifth of each slew limit in hand on the routed wires, since sign-off
read slews up to 340 ps where the flow read none over the 320 ps limit (run
S1). The global routing stage keeps the same margin, so here it mends only
the few nets that detailed routing made longer (6 nets on run I1).

Next comes the clock slew at the register and SRAM clock pins, which sign-off
holds to 60 ps at the typical corner. The router can take a leaf wire a long
way round a macro's pin channel, so a pin that reads over 55 ps at the slow
corner gets a BUFx4 beside it, and the long wire then ends at the buffer's
input. The slow corner reads about 6 ps above the typical corner on such a
pin. On run N27 three leaves had one pin each over the aim, the worst at 68.2
ps, and the worst pin read 50.6 ps after the buffers. More than ten leaves over
the aim, or a pin still over it after the buffers, fail the stage, since that
points at the tree (run E7).

It then checks the clock pins: every port register must switch within 25 ps of
the ``core_clk`` mean at the slow corner, and every SRAM within 15 ps. A pin
beyond its bound is a fault of the tree, so the stage writes each such pin with
its offset to ``10_eco.txt`` and fails, and the fix goes back to the tree stage.
It used to move such pins to a nearby leaf net or size their leaf buffer (17
pins moved and 9 buffers sized on the layout of run S5, none on H6 and I1), but
a repair there would hide a tree that no longer fits its estimate. The check was
seen to fail once, with the bound set to 1 ps on the routed design of release
1.0, naming the port registers of the stream slices.

It then repairs what is left: setup when the worst slack is within 5% of the
period (48 ps), hold at any size, and either only when no more than 200
endpoints fail. A larger miss belongs to the RTL and the earlier stages, and
the stage then passes the design through unchanged. Hold is judged with the
reset pins timed as inputs, as in the repairs before. Only the ends under 3 ps
are mended, to 5 ps, since sign-off read hold 2.4 ps below the flow on the
layout of run S5. With the 5 ps margin of the earlier stages every end within
5 ps got a delay cell too, 5,168 cells for a single end that missed by 3.4 ps.
When it repairs, it takes out the fill, repairs under an incremental global
route, and legalizes with every cell that kept its place and size locked, so
that only new and resized cells move. It then removes the wires of every net
on a new, resized or moved cell, routes those nets again and fills again.

The ECO used to give each bare port its buffer on the routed design (1,613
ports on run S5), and to rewire the gates behind a reset pin where synthesis
had merged the scan bypass of ``u_core_reset`` with the logic behind it and
kept a consensus term that repeats the pin (run S4: 2,757 registers past the
synchronizer in sign-off's crossings check). Both are now built before the
layout: the port buffers at placement, and the bypass from kit cells in the
RTL, which synthesis keeps whole.

``make final`` writes the hand-off views of the last stage to ``build/rsq``:
``final.odb`` and ``final.def``, ``final.v`` (no supply pins, taps or fill),
``final.spef`` and ``final.gds``. The GDS is the DEF streamed through the
platform's layer map with every LEF named by its full path, because the
platform's technology file names them relative to the DEF's folder, and a DEF
read from elsewhere loses its vias with no more than a warning. The kit's cell
GDS files are then merged in. The kit has no layout for the SRAMs, so their
cells stay empty and are taken as black boxes with their LEF pins.

Stage reports
-------------

Each stage from the clock tree on writes its figures to
``build/rsq/reports`` in a fixed form.

===========================  ==================================================
file                         contents
===========================  ==================================================
``STAGE_summary.txt``        one ``name value`` line each: stage, runtime_s,
                             cells, cell_area_um2, utilization_pct, and the
                             stage's own (overflow, drc, antennas, fillers)
``STAGE_slack.txt``          one line for each mode: setup WNS, TNS and failing
                             endpoints at the slow corner, hold WNS and TNS at
                             the slow and fast corners, failing hold endpoints
``STAGE_MODE.txt``           the worst paths of the mode and its slew,
                             capacitance and fanout violations
``clock_STAGE.txt``          the clock report above
``clock_groups.txt``         the tree stage against the routed design, for the
                             SRAM pins, the port registers and the others
``stage_times.txt``          the wall time of every stage run, as make saw it
===========================  ==================================================

Each mode is timed in a session of its own, because the modes differ in more
than case analysis, and constraints read over one another keep what the later
file does not set again.

Floorplan check
---------------

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on the floorplan and
placed DEF files and on the settings in ``flow/common.tcl``. It holds them to the
specification's targets.

================  =============================================================
item              rule
================  =============================================================
utilization       62% +- 1 point at the floorplan, at most 70% once placed
outline           1.6:1 +- 0.05
macros            36, 2 and 8 of the three masters, placed in the core, no overlap,
                  orientation R0, MY or MX only, every pin on an M4 track
keep-outs         a 2 um halo on every macro, and no row or cell inside one
pin channels      at least 17.5 um of free core in front of every macro's pin edge
pins              every port placed on its edge and layers, streams in the order
                  above
layers            signals up to M7, supply pins on M8 and M9 only, settings that
                  agree with the limits file
scan              16 chains traced from ``scan_in[n]`` to ``scan_out[n]``, every
                  scan flop in one chain, a lockup latch at each change of clock,
                  no chain ending on anything but a scan flop, every chain
                  reaching its pin through an AND gate on ``scan_mode``, only
                  reset synchronizer flops left out, lengths within 2%
spare flops       every flop named ``spare_*`` out of the chains, its clock on
                  its cluster's low tie net
================  =============================================================

The check was seen to fail on four bad inputs made from the placed DEF of a trial
netlist. With one next-expected macro turned to W (R90) it reported::

    FAIL  macro orientation: 1 rotated ['u_egress.u_key_pipeline.u_next_expected.g_bank\\[0\\].u_bank.u_macro W']
    FAIL  pin channels: 1 macros with less than 17.5 um before their pins [...]

and with the ``SI`` pin of one flop taken off its net::

    FAIL  scan chains: 16 traced from scan_in to scan_out; ['chain 8 after u_egress.u_merge.out_beat\\[0\\]$_DFF_P_ feeds 0 chain elements']
    FAIL  scan flops in chains: 29262 of 30848, left out [...]
    FAIL  scan chain lengths: 342 to 1928 flops, spread 82.26%, limit 2%

With ``scan_out[3]`` moved from its gate's output onto the gate's input it
reported::

    FAIL  scan outputs held low: 1 chains reach scan_out without an AND gate on scan_mode [3]

and on a placed DEF from before the north tiers were put on the track grid::

    FAIL  macro pins on tracks: 23 macros with pins off the M4 tracks [...]

All four runs ended with exit status 1.
