Integration notes
=================

Pontefract-RSQ is delivered as one hardened block, ``rsq_top``, for a flat ASAP7
chip at 1.05 GHz. The chip uses two instances, one per 200GbE port. The two are
independent, and each has its own AXI4-Lite slave, counters, reset pins and test
pins. Port behaviour and registers are in the
`interface contract <interface.rst>`_, and the design and its margins are in the
`specification <specification.rst>`_. These notes cover what the chip team needs
to place, connect, time and test the block.

The block is 345.708 um wide and 217.62 um tall, and everything in it, the 46
SRAM macros included, lies inside that outline. It uses M1 to M7 for signals and
M8 and M9 for its supply straps only.

Hand-off files
--------------

``make handoff`` builds every view from the final database into
``build/rsq/handoff/``, with a ``MANIFEST`` that gives each file's SHA-256 and the
commit it was built from.

=============================  ==================================================
file                           content
=============================  ==================================================
``rsq_top.gds``                the routed block merged with the kit's cell layouts
                               (the SRAMs are described below)
``rsq_top.lef``                abstract: signal pins, ``VDD`` and ``VSS`` pins on
                               M8 and M9, obstructions over M1 to M7
``rsq_top_slow.lib``,          timing model at the slow, typical and fast corners
``rsq_top_typical.lib``,
``rsq_top_fast.lib``
``rsq_top.v``                  final netlist, scan inserted, SRAMs as instances,
                               no supply pins, taps or fill
``rsq_top.spef``               parasitics of the routed block, from the kit's
                               one set of extraction rules, which serves every
                               corner
``rsq_top_MODE_CORNER.sdc``    constraints for ``func``, ``mbist`` and ``shift`` at
                               each corner, standing alone
``clock_arrival.csv``          the mean clock arrivals that the SDC files use
``scan_chains.csv``,           scan chain map, one row a chain, and every flop
``scan_flops.csv``             with its chain, position, domain and placement
``bist_map.csv``               memory test controllers and their macros
``spare_cells.csv``            spare cells: name, cluster, type, place, state
                               and the nets on their pins, and the metal
                               revision's tie pairs with the cell that drives
                               each bit
``sram_gds.txt``               what the GDS holds at each SRAM
=============================  ==================================================

Metal-only changes
------------------

The base layers carry 86 clusters of spare cells (inverters, NAND2, NOR2,
AOI21, OAI21, XOR2, a buffer, a scan flop and a flop with asynchronous set and
reset, each cluster with a tie-low and a tie-high cell), placed in the spine,
the east strip and the west port-register band. Their inputs are tied and
their outputs open, and ``spare_cells.csv`` gives each cell's place and tie
net. The metal revision in ``ID[3:0]`` comes from four pairs of tie cells
(``u_axi_regs.u_metal_revision``), one pair a bit, side by side. A metal-only
fix rewires a bit to the other cell of its pair and steps the revision, so
software can tell the revisions apart. ``make trial`` shows the project's
metal-only ECO stage on a trial change.

The sign-off results are in the README (targets against measured figures, with
the run and commit of each) and in ``runs/signoff.csv``, which the release run
writes.

Pins
----

Pins are grouped by interface along the edges, in the order below (west and east
edges from north to south). The pin placer orders the pins inside each group by
wire length, so the LEF is the reference for each pin's position.

======  ==================================================  ==============  =====
edge    interfaces                                          layers          pins
======  ==================================================  ==============  =====
west    ``ae_tx`` (action engine), ``cls`` (classifier),    M4 617, M6 434  1,051
        ``sw_tx`` (software path)
east    ``ae_rx`` (action engine return), ``tm`` (traffic   M4 590, M6 397  987
        manager), ``sw_rx`` (software return)
north   ``core_clk``, ``core_rst_n``, ``mbist_mode``,       M5 95, M7 50    145
        ``scan_mode`` and ``scan_en`` over the west strip,
        ``scan_in[15:0]`` and ``scan_out[15:0]`` above the
        ends of their chains, then ``axi_*``, ``ctl_clk``
        and ``ctl_rst_n`` over the east strip
south   none
======  ==================================================  ==============  =====

Every signal pin has a ``BUFx6f_ASAP7_75t_SL`` of its own 2 um inside the edge,
and the clock pins go straight to the root of their trees.

Clocks
------

=============  =========  ================================================
pin            period     requirement at the block's pins
=============  =========  ================================================
``core_clk``   952 ps     from the chip's 1.05 GHz source
``ctl_clk``    1904 ps    divided from the same source, each rising edge
                          aligned with a rising edge of ``core_clk``
=============  =========  ================================================

The only synchronizer between the two domains takes the control reset's
asynchronous assertion into the core's epoch logic. Paths between them are
timed inside the block in one 952 ps cycle, with the two pins taken as aligned.
Any offset that the chip's clock network adds between the two pins of one
instance comes out of the slack of those paths, so the chip must keep it below the
worst cross-domain slack of the signed-off block. ``ctl_clk`` must reach the
block as a clock pin, since it is not generated inside. Uncertainty is 30 ps for
setup and 8 ps for hold in every mode. In shift mode both clock pins run at
200 MHz (5 ns) with aligned edges.

The mean clock arrival at the block's registers, from each clock pin, is given
for each mode and corner in ``clock_arrival.csv`` and in the header of each SDC
file. The chip's tree must deliver the clocks of the flops that face the block
with that insertion delay in mind, because the port budgets count from it.

Resets
------

Both reset pins are active low, may be asserted asynchronously, and are released
through two-stage synchronizers inside the block. The chip does not need to
synchronize them, but must hold each low for the time that the interface contract
gives under Resets, which also gives the edges on which each part leaves reset.

Every ready output of the block is the AND of a few flops. One of them is the last
stage of the reset synchronizer, which its pin clears directly, so a ready falls
with its reset pin through that flop's asynchronous clear. That is the only path
from a reset pin to a ready, and it has no timing requirement at the chip. No port
accepts a transfer while the logic behind it is in reset, and ``axi_rvalid`` and
``axi_bvalid`` are low while ``ctl_rst_n`` is low.

=============================  ==============================================================
reset                          effect while it is asserted alone
=============================  ==============================================================
``core_rst_n``                 drops every packet inside the block, clears the counters, the
                               hold queues and the hold buffer, and steps the reset epoch. No
                               stream input is ready. The AXI port and the configuration
                               registers keep working. An output cut in mid-packet starts
                               again with a first beat.
``ctl_rst_n``                  returns the configuration registers to their reset values
                               while traffic goes on. The AXI port takes nothing until it is
                               released, and a transfer in progress is lost. Counters and
                               epoch are kept.
any overlap of the two         as both of the above, and the reset epoch returns to 0
=============================  ==============================================================

After a core reset, and when ``mbist_mode`` falls, the block clears its state
memories for about 260 cycles. The stream inputs are not ready until
``STATUS.init_done`` rises. The neighbours on ``ae_tx``, ``sw_tx`` and ``tm``
must discard a packet that is cut by a reset, as the stream rules of the
interface contract say. Packets stamped before a core reset that come back on
``ae_rx`` or ``sw_rx`` afterwards are sent on with the late flag.

In scan mode the synchronizers pass the reset pins straight through, and the
tester drives them as timed inputs of the scan clocks. The readies still come
back two clocks after a pin rises.

Modes
-----

=====  =============  ===========  ==============  ================  ==================
mode   ``scan_mode``  ``scan_en``  ``mbist_mode``  clocks            hand-off SDC
=====  =============  ===========  ==============  ================  ==================
func   0              0            0               952 and 1904 ps   ``rsq_top_func_*``
mbist  0              0            1               952 and 1904 ps   ``rsq_top_mbist_*``
shift  1              free         0               5 ns on both      ``rsq_top_shift_*``
=====  =============  ===========  ==============  ================  ==================

``scan_mode`` and ``mbist_mode`` are static and must be held for the whole of a
mode. ``mbist_mode`` may rise and fall at any point of the cycle, because the block
synchronizes it. In shift mode ``scan_en`` stays free in the constraints so that capture at
200 MHz is timed too.

Port budgets and the timing model
---------------------------------

Each budget is the part of the cycle that the chip may use outside the block, for
inputs and for outputs alike. It counts from the mean clock arrival at the
block's registers of that clock, and the port registers sit within 30 ps of that
mean.

==============================  =====================  ========  ================
ports                           clock                  budget    load assumed
==============================  =====================  ========  ================
``cls_*``                       ``core_clk``           380 ps    5 fF
``ae_tx_*``, ``ae_rx_*``        ``core_clk``           430 ps    5 fF
``sw_tx_*``, ``sw_rx_*``        ``core_clk``           475 ps    5 fF
``tm_*``                        ``core_clk``           620 ps    10 fF
``axi_*``                       ``ctl_clk``            950 ps    5 fF
``scan_in*``, ``scan_out*``,    ``core_clk``           380 ps    5 fF
``scan_en``                                            (2 ns in
                                                       shift)
==============================  =====================  ========  ================

Inputs are timed as driven by a ``BUFx4_ASAP7_75t_L``. The traffic manager's
``tm_ready`` may come combinationally from its admission check within its 620 ps.
Inside the block it reaches only the ``tm`` output stage. The reset pins get a
952 ps bound in the at-speed modes and are not checked for hold, because they
reach only the synchronizers. ``scan_mode`` and ``mbist_mode`` are held by case
analysis.

The sign-off timing keeps each budget against the clock arrival of the register
nearest the mean. The hand-off SDC files write the same budgets as plain numbers
relative to the clock pin, for tools that read a block on its own:

=========  =================================  =================================
direction  ``-max``                           ``-min``
=========  =================================  =================================
input      budget + mean arrival              mean arrival
output     budget - mean arrival              minus the mean arrival
=========  =================================  =================================

The mean arrivals on the final database, with its extracted parasitics, are the
same in all three modes:

=========  =============  ================  =============  ================
corner     ``core_clk``   spread            ``ctl_clk``    spread
=========  =============  ================  =============  ================
slow       376.6 ps       361.4 to 396.1    381.0 ps       378.8 to 385.4
typical    281.0 ps       266.1 to 298.5    281.0 ps       279.9 to 282.3
fast       228.1 ps       212.6 to 246.1    221.8 ps       219.7 to 222.9
=========  =============  ================  =============  ================

Each figure is the mean, over the rising-edge registers of that clock (26,208 on
``core_clk`` and 124 on ``ctl_clk``, macros and clock gates left out), of the
clock arrival midway between its early and late value. For example, the slow
``func`` file gives the ``cls`` inputs ``-max`` 756.6 ps (380 + 376.6) and
``-min`` 376.6 ps, and ``cls_ready`` ``-max`` 3.4 ps (380 - 376.6) and ``-min``
-376.6 ps (release 1.1, run V5).

The sign-off's own constraints take the arrival at one reference register,
derated like every other clock path, and are stricter by about 29 ps on the
inputs at the slow corner (on release 1.0, 412.0 ps late arrival against the 382.7 ps mean, run V1). At
the outputs the two agree within about 1 ps for setup. The block meets both
(run S8 and the read-back below).

The timing models were written by the router's timing engine from the routed
database and its parasitics, one corner in a session of its own, with the
functional constraints less their driving cells. A session with several corners
loaded gives the fast model the slow corner's clock-to-output, which would hide
hold misses at the chip level. The chip's own drivers are then counted once. The
arcs are relative to the clock pin and contain the block's clock insertion delay.

The project's read-back (``make check-views``) loads the LEF and one corner's
model beside the kit's LEFs under a wrapper ``rsq_chip`` that holds one
``rsq_top``, checks all 2,183 signal ports by name and direction, and times the
wrapper with that corner's hand-off ``func`` SDC, one corner a session. Slack in
ps and the model's arc on the worst path (setup arc for inputs,
clock-to-output for outputs), from the project's checks on the layout of
release 1.1 (run V5):

=========  =========  ======  ==========  ======  =============  ============  =========  =====
interface  direction  budget  slow setup  arc     typical setup  typical hold  fast hold  arc
=========  =========  ======  ==========  ======  =============  ============  =========  =====
cls        in         380     43.0        132.0   206.9          51.7          31.1       182.8
cls        out        380     143.4       775.2   254.3          167.1         131.3      367.4
ae_tx      in         430     63.5        61.8    194.0          64.2          39.9       174.0
ae_tx      out        430     72.2        796.4   194.6          46.2          29.9       266.0
ae_rx      in         430     53.1        72.1    196.0          57.7          37.0       176.5
ae_rx      out        430     80.3        788.3   194.8          83.4          61.2       297.3
sw_tx      in         475     51.5        28.3    165.5          61.1          37.0       176.9
sw_tx      out        475     58.2        765.4   166.1          48.1          30.0       266.1
sw_rx      in         475     48.3        32.1    176.4          59.8          36.6       176.9
sw_rx      out        475     66.2        757.4   172.1          52.5          40.9       277.0
tm         in         620     45.6        -109.8  126.7          44.7          28.9       184.7
tm         out        620     51.2        627.4   118.2          34.0          23.9       260.0
axi        in         950     721.3       -180.2  785.1          30.3          21.4       193.6
axi        out        950     700.0       605.0   773.4          56.4          39.3       269.1
=========  =========  ======  ==========  ======  =============  ============  =========  =====

No arc leaves its budget. The models carry no OCV derate of their own on the
clock-to-output arcs, so the chip's constraints must keep the 5% derate that the
hand-off SDC sets. The models have no arc on ``scan_out``, because they are
written from the functional constraints, in which scan is held off, so the
chip has no shift-mode timing model of the block.

Power
-----

The block's supply pins are its straps on M8 and M9, ``VDD`` and ``VSS``. Each of
the two layers carries one ``VDD`` and one ``VSS`` strap, 1.6 um wide, every
21.6 um, M8 running east-west and M9 north-south. The chip connects to them from
above. Signals inside the block use M1 to M7 only, so M8 and M9 over the block
carry nothing but these straps.

The static IR-drop limit of 2.5% per rail is the block's own share, counted from
its M8 and M9 straps down to the cells. The release sign-off read 1.97% on
``VDD`` and 2.04% on ``VSS`` on release 1.0 (run S8), both at bank 0's link SRAM,
and 1.98% and 2.05% on release 1.1 (runs S10 and S11). The drop of
the chip's grid from its bumps to those straps adds to it, so the chip's budget
per rail must hold both its own drop and the block's 2.5%. The block's figure
assumes 87.6 mW for its 46 macros (2.0, 3.0 and 1.2 mW for each 256x64, 256x128
and 256x32 macro at 1.05 GHz), because no SRAM power model exists. The logic's
power comes from the sign-off power run on the testbench's workload, and the
block draws 251.8 mW in all at the typical corner on release 1.1 (runs S10 and S11, an
estimate): 136.0 mW that the SRAMs' own Liberty views give from their
placeholder tables, the 87.6 mW assumed for them on top, and 28.2 mW of
standard cells. Release 1.0 drew 251.4 mW by the same count (run S8).

Scan test
---------

=================  ==============================================================
item               value
=================  ==============================================================
pins               ``scan_mode`` (static 1), ``scan_en`` (1 shift, 0 capture),
                   ``scan_in[15:0]``, ``scan_out[15:0]``, both clocks, both resets
chains             16, 1,642 or 1,643 flops each, 26,278 flops in all
order              one chain for each of 16 regions of the core, the flops of each
                   clock gate together within it
shift rate         200 MHz on ``core_clk`` and ``ctl_clk`` together, edges aligned
lockup latches     2, where a chain passes from ``core_clk`` to ``ctl_clk``
inversion          each scan flop passes its bit on inverted (the kit's scan flop
                   has only ``QN``), the lockup latches do not
outside scan test  every ``scan_out`` reads 0 (AND with ``scan_mode``)
left out           the four flops of the two reset synchronizers
=================  ==============================================================

A pattern is loaded with ``scan_mode`` and ``scan_en`` high, ``mbist_mode`` low,
the resets held high and both clocks pulsed together, 1,643 shifts for the
longest chain. Capture is one pulse with ``scan_en`` low. The bit that leaves a
chain after ``n`` flops is inverted when ``n`` is odd, so the tester's chain
description must follow the map. Within a chain the flops under one clock gate
follow one another, which keeps hold cells off the scan links, and the order
matches neither the RTL nor a plain sweep across the region. Patterns must
therefore be built from the map. The per-chain table, with each chain's pins,
domains and lockup latches, is in `scan chain map <scan_chains.rst>`_, and every
flop's chain and position is in ``scan_flops.csv``. The project's own shift
simulation of the final netlist passes a pattern through all 16 chains.

Memory test
-----------

Ten controllers run March C- over their macros at 1.05 GHz, each on all of its
macros at once, first with a solid background and then with a checkerboard. The
test is started and read over AXI4-Lite:

#. Stop traffic into the block and raise ``mbist_mode``. Within the cycles that
   the interface contract gives under Memory test, no stream input is ready and
   the outputs are idle. ``STATUS`` reads 0x2.
#. Write 1 to ``BIST_CTRL`` (0x080). All ten controllers start together, and
   ``STATUS.bist_running`` (bit 2) rises.
#. Poll ``BIST_STATUS`` (0x084) until bit 31 (busy) is 0. The test takes 5,123
   core cycles, about 4.9 us, so a poll every few microseconds is enough.
#. Read the result. Bits 9:0 of ``BIST_STATUS`` are each controller's done bit
   and must all be 1 (0x3FF). Bit 16 + ``n`` is controller ``n``'s fail bit, and
   a controller that fails has at least one failing macro in its group.
   ``BIST_CYCLES`` (0x088) gives the cycles that the test took.
#. Lower ``mbist_mode``. The block clears its state memories and rebuilds the
   free lists, which takes about 260 cycles, and traffic can follow once
   ``STATUS.init_done`` is 1. No reset is needed. The counters are kept, and the
   reset epoch steps as after a core reset, so packets that the action engine or
   the software path held through the test come back late.

A write of 1 to ``BIST_CTRL`` while the test runs starts it again from the
beginning. A start with ``mbist_mode`` low is ignored.

==========  ====  =====  =======================  ==========================================
controller  done  fail   group                    macros
==========  ====  =====  =======================  ==========================================
0           0     16     ingress state            2 x ``fakeram_256x128``
1           1     17     next-expected state      4 x ``fakeram_256x64``
2 to 9      2-9   18-25  hold-buffer bank 0 to 7  4 x ``fakeram_256x64`` and
                                                  1 x ``fakeram7_256x32`` each
==========  ====  =====  =======================  ==========================================

Each controller's instance path, and the instance path and placement of each of
its macros, are in the `BIST controller map <bist_map.rst>`_.

SRAMs in the GDS
----------------

The kit has abstract views only for its SRAMs, so at each of the 46 SRAM
instances (36 ``fakeram_256x64``, 2 ``fakeram_256x128`` and 8
``fakeram7_256x32``) the GDS holds an empty cell of the macro's name, with no
shape in it. Inside each outline the block's own M4 lies only on the macro's
pins from the kit's LEF (signal wires and via pads on the M4 supply bars), and
nothing of the block lies on M1 to M3 or V0 to V3. Over every SRAM the block
routes signals and its power grid on M5 to M9, with vias V4 to V8.

Before tape-out the chip team must put each SRAM's real layout under those cell
names, with exactly the origin, size and pins of the kit's LEF, using M1 to M4
only. ``sram_gds.txt`` lists, for each instance, its placement and the block's
shapes inside its outline by layer. The sign-off DRC and LVS took the SRAMs as
black boxes with their LEF pins.

What rests on estimates
-----------------------

=====================  ==========================================================
item                   why it is an estimate
=====================  ==========================================================
SRAM timing            the kit ships one typical Liberty view for each SRAM. It
                       serves every corner, with 10% derates on the macros' own
                       delays either way, so every path into or out of an SRAM
                       and the block's models on those paths are estimates.
SRAM layout            the kit has abstract views only, so the GDS has no layout
                       inside the SRAMs (see above) and the decks did not check it.
SRAM power             no SRAM power model exists. The assumed 87.6 mW enters the
                       power figure and the IR-drop analysis.
=====================  ==========================================================

Building
--------

Everything is built from a clean checkout with ``make``, into ``build/``. The tools
that run each step and their versions are listed in ``tools/README.rst``.

========================  ==============================================================
target                    result
========================  ==============================================================
``make lint``             RTL lint
``make bench``            the testbench runs on the RTL
``make model``            the Murphi protocol models
``make cases``            the reference model's self-test and directed cases
``make synth``            synthesized netlist
``make place``            placed design
``make route``            clock trees, global and detailed routing
``make final``            the ECO and the final database, netlist, SPEF and GDS
``make handoff``          every hand-off view, in ``build/rsq/handoff/``
``make equivalence``      equivalence of the last netlist with the RTL
``make checks``           the project's own checks on the final layout and views
``make signoff``          the layout rebuilt and judged by the sign-off command
``make ci``               what CI runs on every landing
========================  ==============================================================

The checks that the sign-off command leaves out (no unknown control output after
reset, the SLVT share, a scan shift through every chain, the chain map and the
read-back of the views) are described in ``scripts/README.rst``.
