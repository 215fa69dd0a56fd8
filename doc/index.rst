Pontefract-RSQ
==============

Pontefract-RSQ restores per-key packet order at the egress of one 200GbE port of
the SmartNIC. It is a flat ASAP7 block at 1.05 GHz with 46 SRAM macros, memory
BIST and full scan.

* `Specification <specification.rst>`_: what the block does, its units, memories,
  floorplan, clocking and test, the derived sizes and margins, and the targets.
* `Interface <interface.rst>`_: ports, tags, stream rules, registers, resets and
  modes as seen from outside. The testbench is written from it.
* `Egress microarchitecture <egress_microarchitecture.rst>`_: the key pipeline,
  hold-queue table, hold buffer and release engine cycle by cycle.
* `Floorplan and placement <floorplan.rst>`_: the columns, macros, pins, power
  grid and scan chains as the layout flow builds them, with a picture.
* `Design review <design_review.rst>`_: the faults found in the plan and its later
  changes, their fixes, and the runs that cover them.
* `Integration notes <integration.rst>`_: clocks, resets, modes, budgets, pins,
  power and the delivered views for the chip team.
* `Scan chains <scan_chains.rst>`_ and `BIST controllers <bist_map.rst>`_: the
  chains and the controllers with their macros, generated from the final netlist
  and DEF.
* `Release 1.0 <release.rst>`_: what the release holds, its sign-off run and
  figures, and what rests on estimates.
