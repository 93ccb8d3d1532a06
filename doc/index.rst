Chugach-FRG documents
=====================

Chugach-FRG checks every IPv4 fragment of a four-port 40GbE line card
before the parser forwards it. These documents describe the block.

.. list-table::
   :header-rows: 1

   * - Document
     - Contents
   * - "Chugach-FRG interface"
     - ports, clocks, registers and verdict rules of both levels, enough
       to write a model or a testbench
   * - "Chugach-FRG specification"
     - how the block is built, its floorplan, clocking, power grid and
       the derivation of its sizes and margins, with the figures
       measured on the frozen design beside them
   * - "Chugach-FRG design review"
     - the faults found in the plan, their fixes and the runs that cover
       them
   * - "Chugach-FRG integration notes"
     - views, pins, supplies, modes, scan, memory BIST and the power-up
       order for the chip team
   * - "Chugach-FRG release 1.0"
     - the release commit, what its run checked and the open points
