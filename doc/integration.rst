Integration notes
=================

Pontefract-RSQ is delivered as one hardened block, ``rsq_top``, for a flat ASAP7
chip at 1.05 GHz. The chip uses two instances, one per 200GbE port. The two are
independent, and each has its own AXI4-Lite slave, counters, reset pins and test
pins. Port behaviour and registers are in the
`interface contract <interface.rst>`_, and the design and its margins are in the
`specification <specification.rst>`_.

Clocks
------

=============  =========  ================================================
pin            period     requirement at the block's pins
=============  =========  ================================================
``core_clk``   952 ps     from the chip's 1.05 GHz source
``ctl_clk``    1904 ps    divided from the same source, each rising edge
                          aligned with a rising edge of ``core_clk``
=============  =========  ================================================

The block has no synchronizer between the two domains. Paths between them are
timed inside the block in one 952 ps cycle, with the two pins taken as aligned.
Any offset that the chip's clock network adds between the two pins of one instance
comes out of the slack of those paths. The chip must hold that offset below the
worst cross-domain slack of the signed-off block, which the sign-off timing report
gives. ``ctl_clk`` must reach the block as a clock pin. It is not generated inside.

In shift mode both clock pins run at 200 MHz (5 ns).

Resets
------

Both reset pins are active low, may be asserted asynchronously, and are released
through two-stage synchronizers inside the block. The logic behind a pin leaves
reset on the second rising edge of its clock after the pin rises. The chip does not
need to synchronize them.

Every ready output of the block is the AND of a few flops, and no timing path runs
from a reset pin to a ready. In scan mode the rest of the logic follows the reset pins
directly, but the readies still come back two clocks after a pin rises.

=============================  ==============================================================
reset                          effect when asserted alone
=============================  ==============================================================
``core_rst_n``                 drops every packet inside the block, clears the counters, the
                               hold queues and the hold buffer, and steps the reset epoch. The
                               AXI port and the configuration registers keep working. An output
                               cut in mid-packet starts again with a first beat.
``ctl_rst_n``                  returns the configuration registers to their reset values while
                               traffic goes on. The AXI port takes nothing until it is released,
                               and a transfer in progress is lost. Counters and epoch are kept.
both together                  as both of the above, and the reset epoch returns to 0
=============================  ==============================================================

After a core reset, and when ``mbist_mode`` falls, the block clears its state
memories for about 260 cycles. The
stream inputs are not ready until ``STATUS.init_done`` rises. The neighbours on
``ae_tx``, ``sw_tx`` and ``tm`` must discard a packet that is cut by a reset, as the
stream rules of the interface contract say. Packets stamped before a core reset that come
back on ``ae_rx`` or ``sw_rx`` afterwards are sent on with the late flag.

Modes
-----

=====  =============  ===========  ==============  ================  ============================
mode   ``scan_mode``  ``scan_en``  ``mbist_mode``  clocks            constraints
=====  =============  ===========  ==============  ================  ============================
func   0              0            0               952 and 1904 ps   ``constraints/rsq_func.sdc``
mbist  0              0            1               952 and 1904 ps   ``constraints/rsq_mbist.sdc``
shift  1              free         0               5 ns on both      ``constraints/rsq_shift.sdc``
=====  =============  ===========  ==============  ================  ============================

``scan_mode`` and ``mbist_mode`` are static and must be held for the whole of a mode.
``mbist_mode`` should be raised with no traffic in the block, since packets inside are
lost, and the test is then started and read over AXI. When it falls, the block
clears its state memories again and traffic can follow without a reset. In shift
mode ``scan_en`` stays free in the constraints so that capture at 200 MHz is timed
too.

Pins
----

Pins are grouped by interface along the edges, in the order below (west and east
edges from north to south). West and east pins are on M4 and M6, north pins on M5
and M7.

=====  ==============================================================================
edge   interfaces
=====  ==============================================================================
west   ``ae_tx`` (action engine), ``cls`` (classifier), ``sw_tx`` (software path)
east   ``ae_rx`` (action engine return), ``tm`` (traffic manager), ``sw_rx``
       (software return)
north  west part: ``core_clk``, ``core_rst_n``, ``mbist_mode``, ``scan_mode``,
       ``scan_en``
north  above the ends of their chains: ``scan_in[15:0]``, ``scan_out[15:0]``
north  east part: ``axi_*``, ``ctl_clk``, ``ctl_rst_n``
=====  ==============================================================================

Port budgets
------------

Each budget is the part of the cycle that the chip may use outside the block, for
inputs and for outputs alike. It counts from the mean clock arrival at the block's
port registers, which sit within 30 ps of that mean.

==============================  =====================  ========  ================
ports                           clock                  budget    load assumed
==============================  =====================  ========  ================
``cls_*``                       ``core_clk``           380 ps    5 fF
``ae_tx_*``, ``ae_rx_*``        ``core_clk``           430 ps    5 fF
``sw_tx_*``, ``sw_rx_*``        ``core_clk``           475 ps    5 fF
``tm_*``                        ``core_clk``           620 ps    10 fF
``axi_*``                       ``ctl_clk``            950 ps    5 fF
==============================  =====================  ========  ================

Inputs are timed as driven by a ``BUFx4_ASAP7_75t_L``. The traffic manager's
``tm_ready`` may come combinationally from its admission check within its 620 ps.
Inside the block it reaches only the ``tm`` output stage. The reset and mode pins
are not timed against a clock.

Power
-----

The block's supply pins are its power straps on M8 and M9, ``VDD`` and ``VSS``.
Both layers carry one ``VDD`` and one ``VSS`` strap, 1.6 um wide, every 21.6 um,
M8 running east-west and M9 north-south. The chip connects to them from above. Signals inside the block use M1 to M7 only, so M8
and M9 over the block carry nothing but these straps.

The static IR-drop limit of 2.5% per rail is the block's own share, counted from
its M8 and M9 straps down to the cells. The drop of the chip's grid from its bumps
to those straps adds to it. The chip's budget per rail must therefore hold both its
own drop and the block's 2.5%. The block's figure assumes 87.6 mW for its 46 macros
(no SRAM power model exists), and its logic power comes from the sign-off power run
on the workload's activity.

Delivered views
---------------

=============  ================================================================
view           content
=============  ================================================================
GDS            the routed block merged with the macros' layouts
LEF            abstract with the signal pins, the M8 and M9 supply pins, and
               obstructions over M1 to M7
Liberty        timing model at the slow, typical and fast corners, each written
               in a session with only that corner loaded
netlist        the final scan-inserted netlist, macros as instances
SPEF           parasitics of the routed block for each corner
SDC            one file for each mode (func, mbist, shift)
scan map       chains, their ports, lengths, domains and lockup latches
BIST map       controllers, their status bits and their macros
=============  ================================================================

The timing views are written at the port budgets above and from constraints without
the driving-cell lines, so that the chip's own drivers are counted once. The flow
reaches placement so far. The routed views (GDS, LEF, Liberty, SPEF and the final
netlist) are not built yet, and the SDC files are the ones in ``constraints/``.

Scan chains
~~~~~~~~~~~

The layout flow stitches 16 chains by location after a first global placement. It
writes the full map to ``build/rsq/reports/scan_chains.map``, one line for each
flop or lockup latch with its chain, position, instance and clock domain, and a
line per chain to ``scan_chains.txt`` beside it. The chains invert, because the
kit's scan flop has only an inverted output. The hand-off map has this form, one
row per chain:

=======  ===============  ================  ======  ==========  ===============
chain    input            output            length  domains     lockup latches
=======  ===============  ================  ======  ==========  ===============
0 to 15  ``scan_in[n]``   ``scan_out[n]``   flops   core, ctl   count and place
=======  ===============  ================  ======  ==========  ===============

The lengths lie within 2% of each other. The reset synchronizers are in no chain.
Every ``scan_out`` is gated with ``scan_mode`` and is 0 outside scan test.

BIST controllers
~~~~~~~~~~~~~~~~

Every controller runs March C- with a solid and a checkerboard background on all of
its macros at once. Bit ``n`` of ``BIST_STATUS`` is done for controller ``n``, and
bit 16 + ``n`` is its fail bit.

==========  ====  =====  =======================  ==========================================
controller  done  fail   group                    macros
==========  ====  =====  =======================  ==========================================
0           0     16     ingress state            2 x ``fakeram_256x128``
1           1     17     next-expected state      4 x ``fakeram_256x64``
2 to 9      2-9   18-25  hold-buffer bank 0 to 7  4 x ``fakeram_256x64`` and
                                                  1 x ``fakeram7_256x32`` each
==========  ====  =====  =======================  ==========================================

For the hand-off, the table is completed with the instance path of each controller
and each macro from the final netlist.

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
``make floorplan``        floorplan with macros, pins and scan flops
``make place``            placed design
``make equivalence``      equivalence of the last netlist with the RTL
``make early``            the sign-off command's early checks on the placed layout
``make check-floorplan``  placed design held to the floorplan and scan targets
``make signoff``          the layout rebuilt and checked by the sign-off command
``make ci``               what CI runs on every landing
========================  ==============================================================

The checks that the sign-off command leaves out (no unknown control output after
reset, the SLVT share and a scan shift through every chain) are described in
``scripts/README.rst``.
