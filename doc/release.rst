Release 1.0
===========

Release 1.0 of Pontefract-RSQ is the block ``rsq_top`` at commit cf32a36, tagged
``v1.0``, with its hand-off views. It holds the frozen RTL with one change since
the freeze (the reset synchronizer's scan bypass from kit cells, 925cde1), the
layout flow from synthesis through the ECO to GDS, and ``make handoff``, which
builds the views that the chip team takes. The commits after cf32a36 up to the
tag change only documents, run records and one row of the open items
(``lock_cells``).

Sign-off
--------

``make signoff RELEASE=1 SIGNOFF_JOBS=6`` on a clean clone of cf32a36 (run S8)
rebuilt the block from the RTL and judged it at the release bars, where nothing
may be open:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   8 checks, 0 failed

The sign-off compares a release's figures with ``runs/signoff.csv`` and refuses
to write them in the same run, so that file keeps the figures of S7, which the
``record`` check of S8 found within 2%. The layout of S8 is byte-identical to
that of S7 (5dbd4a8). The project's own checks on the final netlist, DEF and
hand-off views passed 8 of 8, and CI passed 9 of 9 steps on cf32a36 in
19.4 minutes (run C13).

The tag ``v1.0`` stands on commit fbd410c. ``make signoff RELEASE=1
SIGNOFF_JOBS=6`` on a clean clone of that commit, on a new machine with no build
cache (run S9), ended in the same verdict in 124 minutes, with every figure of
the report equal to S8's, the same final DEF and the project's own checks 8 of
8. CI passed 9 of 9 steps on fbd410c in 23.8 minutes (run C16).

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

Timing through the SRAMs, power and the IR drop are estimates, for the reasons
below. The README's targets table gives every target with its run.

Hand-off
--------

``make handoff`` writes ``build/rsq/handoff/``, listed with what each file
holds in the `integration notes <integration.rst>`_. It contains no committed
netlist, GDS, SPEF or model: each is rebuilt from the repository and the
installed tools, and the ``MANIFEST`` gives the SHA-256 of each file and the
commit. Two builds of one commit give identical files.

Known estimates and open items
------------------------------

* Every path into or out of an SRAM, and the models' arcs on those paths, rest
  on the kit's typical-only SRAM views, with 10% derates either way in place of
  slow and fast corners.
* The GDS has empty cells at the 46 SRAMs, since the kit has abstract views
  only. The chip must put the SRAM layouts there, and DRC and LVS took them as
  black boxes.
* Power (251.4 mW) and the IR drop take the SRAMs at the specification's
  assumed figures (87.6 mW in all).
* The timing models have no arc on ``scan_out``, so there is no shift-mode
  model of the block.
* Global routing leaves 5 gcell edges one M2 track over its reserve, listed in
  ``signoff/pending``. The detailed router clears them with no violation, and
  no routing setting removed them without costing clock skew (runs O1, O2).
* Placed setup depends on the draw of the placement (about 55 ps between seeds,
  run P7). Hold has 2.3 ps of sign-off margin and setup 12.1 ps.
* The locked limits give ``cells = 164000``, which sign-off reads as the
  planned size (a size bar of 246,000 cells), while the specification plans
  about 82,000. The block's 86,698 cells meet both. It is listed in
  ``signoff/pending`` as ``lock_cells``, added after run S8 together with these
  notes. Sign-off does not judge the project's own rows.
* Five mutants of the sign-off's draw survive (12, 13 and 17 of 30, 106 and 107
  of 20), each with a written reason in the testbench notes, section Mutants.
  Mutant 13 is shown equivalent at the ports.
* The hand-off SDC counts the budgets from the mean clock arrival, and the
  sign-off's own constraints from a derated reference register, which is about
  29 ps stricter on the inputs at the slow corner. The block meets both.
