Releases
========

Each release of Pontefract-RSQ is the block ``rsq_top`` at one commit, with the
hand-off views that ``make handoff`` builds from it. A release is named by its
commit and by the sign-off runs that judged it. The repository holds no tags.

.. list-table::
   :header-rows: 1
   :widths: 10 14 56 20

   * - release
     - commit
     - sign-off runs
     - ``ID`` reads
   * - 1.0
     - cf32a36
     - S8, ``make signoff RELEASE=1``: SIGNOFF PASS
     - 0x52535101
   * - 1.0
     - fbd410c
     - S9, the same on a new machine: SIGNOFF PASS; the commits after cf32a36
       change only documents and run records
     - 0x52535101
   * - 1.1
     - 31cabb2 (release commit: the record of S11); bb5a80e (S11's commit); the layout is that of 7c61bd5, and the commits after it add records, documents and the trial's targets
     - S11, ``make signoff RECORD=1`` on bb5a80e: SIGNOFF PASS (28 passed); S12, ``make signoff RELEASE=1`` on 31cabb2: SIGNOFF PASS (29 passed); S10 on 7c61bd5 was stopped after 22 checks had passed
     - 0x52535110

To build a release, check out its commit and run ``make handoff``, or ``make
signoff RELEASE=1`` to judge it again. A commit builds with the tools and kit
named in ``tools/README.rst`` and in the README, and two builds of one commit
give the same files. Release 1.0 is built from cf32a36 or fbd410c in that way:
its final DEF has the md5 2705bb06... on both, on two machines (runs S8, S9) and
again on a third (run B1).

Release 1.1
-----------

Release 1.1 makes the block ready for metal-only changes. Its RTL differs from
1.0 in one place, the ``ID`` register, and its layout carries spare cells in the
base layers.

* ``ID`` reads the block identity, a base revision and a metal revision
  (``0x52535110``: base 1, metal 0). Each bit of the metal revision comes from a
  pair of kit tie cells that stand side by side, so a metal-only change can set
  any value from 0 to 15 (interface contract, section Registers; specification,
  section Revisions and metal changes).
* 86 clusters of spare cells, 1,204 cells and 153.0 um2, with every input tied
  and every output open, fixed before placement in the spine, the east strip
  and the west port-register band (floorplan document, section Spare cells).
  The hand-off folder has a map of them (``spare_cells.csv``).
* A metal-only ECO stage, ``make trial``, shown on a trial change that is never
  released (``tests/metal_eco_trial``, runs X1 and X2): 9 spares used, no cell
  added, removed, moved or resized, 22 nets routed again, and its sign-off with
  ``[frozen]`` (``make trial-signoff``) passed frozen, equiv, rtl, routing,
  drc, lvs and slack in one run from a clean clone of 1de8257 (X2).
* The routed ECO no longer moves clock pins: a pin off its bound fails it.
* The labelled floorplan picture (``doc/floorplan.png``).

Its layout was built from clean clones of 7c61bd5 (S10) and bb5a80e (S11),
with a final DEF equal to that of the main build (E6, md5 f035280a...). The
whole sign-off of bb5a80e, ``make signoff RECORD=1 SIGNOFF_JOBS=6`` (run S11),
ended in ``SIGNOFF PASS rsq: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, and the project's own checks passed 8 of 8.
Its record is committed as 31cabb2, the release commit. ``make signoff
RELEASE=1 SIGNOFF_JOBS=10`` on a clean clone of 31cabb2 (run S12) compared
with that record and ended in ``SIGNOFF PASS rsq: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``, with the own checks 8 of 8, the
same final DEF and the same figures. Its figures, and 1.0's:

=====================================  ==========================  =============  =============
figure                                 specification               1.1, S11, S12  1.0, run S8
=====================================  ==========================  =============  =============
setup slack, every mode and corner     not negative                +18.3 ps       +12.1 ps
hold slack, every mode and corner      not negative                +3.8 ps        +2.3 ps
port register skew, ``core_clk`` SS    at most 47.6 ps             20.8 ps        29.1 ps
static IR drop, ``VDD`` / ``VSS``      at most 2.5%                1.98% / 2.05%  1.97% / 2.04%
power on the workload, TT              (none)                      251.8 mW       251.4 mW
stream rate, lowest of six             at least 268.8 Gb/s         268.9 Gb/s     268.9 Gb/s
fast-path / held-packet latency        at most 6 / 5 cycles        6 / 5          6 / 5
memory test                            under 20,000 cycles         5,123          5,123
utilization after the ECO              at most 70%                 70.00%         69.70%
cells by sign-off's count              about 82,000                86,305         86,698
=====================================  ==========================  =============  =============

Setup and hold margins are larger than 1.0's. The own checks passed 8 of 8 in
S11 and S12 (and on the same layout in V5), and CI passed on bb5a80e (the
landing's CI) and 9 of 9 on 6e60de2 (C20). Utilization
stands at the floorplan document's ceiling with the spares counted.

Release 1.0
-----------

Release 1.0 is the frozen RTL with one change since the freeze (the reset
synchronizer's scan bypass from kit cells, 925cde1), the layout flow from
synthesis through the ECO to GDS, and ``make handoff``. ``make signoff RELEASE=1
SIGNOFF_JOBS=6`` on a clean clone of cf32a36 (run S8) judged it at the release
bars and ended in ``SIGNOFF PASS rsq: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``, with the project's own checks 8 of 8 and CI
9 of 9 (C13). The same run on fbd410c on a new machine (S9) gave the same
verdict, figures and final DEF; CI passed there too (C16).

=====================================  ==========================  =============
figure                                 specification               run S8
=====================================  ==========================  =============
setup slack, every mode and corner     not negative                +12.1 ps
hold slack, every mode and corner      not negative                +2.3 ps
port register skew, ``core_clk`` SS    at most 47.6 ps             29.1 ps
static IR drop, ``VDD`` / ``VSS``      at most 2.5%                1.97% / 2.04%
power on the workload, TT              (none)                      251.4 mW
stream rate, lowest of six             at least 268.8 Gb/s         268.9 Gb/s
fast-path / held-packet latency        at most 6 / 5 cycles        6 / 5
memory test                            under 20,000 cycles         5,123
scan chains                            16, within 2%               1,642 to 1,643
SLVT share                             at most 35%                 16.8%
cells by sign-off's count              about 82,000                86,698
die area (frozen outline)              at most 75,233.0 um2        75,233.0 um2
=====================================  ==========================  =============

The 251.4 mW of 1.0 is an estimate made of three parts. Sign-off adds the
specification's assumed SRAM power (``power.macro_mw``, 87.6 mW for the 46
macros) on top of the power that the SRAMs' own Liberty views give, and those
views carry placeholder tables, which gave 136.0 mW on the workload in run S10
of release 1.1. Taking both off leaves 27.8 mW for the standard cells of 1.0,
against 28.2 mW in the table per instance of S10; the table of S8 was not read.

Size bar
--------

The locked limits give ``cells = 164000`` with ``size_ratio = 1.0``, so the
size check's bar is 164,000 cells, twice the specification's plan of about
82,000. The size check counts cells with buffers and ties aside: release 1.0
had 86,698 (S8), and 1.1 has 86,305 (S11, 86,480 synthesized); both pass the
size check.

Known estimates and open items
------------------------------

* Every path into or out of an SRAM, and the models' arcs on those paths, rest
  on the kit's typical-only SRAM views, with 10% derates either way in place of
  slow and fast corners.
* The GDS has empty cells at the 46 SRAMs, since the kit has abstract views
  only. The chip must put the SRAM layouts there, and DRC and LVS took them as
  black boxes.
* Power and the IR drop take the SRAMs at the specification's assumed figures
  on top of their views' placeholder tables, as above.
* The timing models have no arc on ``scan_out``, so there is no shift-mode
  model of the block.
* Placed setup of 1.1's draw is -97.5 ps against the -48 ps target (listed;
  routed setup met), global routing leaves 2 edges over the reserve (listed),
  and bank 5's link SRAM is clocked 16.8 ps late against the ECO's 15 ps
  tolerance (listed).
* The hand-off SDC counts the budgets from the mean clock arrival, and the
  sign-off's own constraints from a derated reference register, which is about
  29 ps stricter on the inputs at the slow corner. The block meets both.
* Five mutants of the sign-off's draw survive in 1.1's sign-off (12, 13 and 17
  of 30, 106 and 107 of 20), each with a written reason in the testbench notes,
  section Mutants. The bench after the release leaves the macros' read data
  undefined in a write cycle, which catches mutant 107 (run K4), and takes two
  counters past 2^18, which catches mutant 17 (run K6).
  Mutant 13 is shown equivalent at the ports.
