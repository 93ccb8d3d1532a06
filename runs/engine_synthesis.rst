Engine synthesis
================

``frg_engine`` is synthesized flat with the slow corner's cells, the
context SRAM's slow view and the technology LEF for wire estimates. The
registers keep their RTL names and polarity, and the only clock gates
are the RTL's own ``frg_clock_gate`` instances. Every register maps to
``sg13g2_dfrbp_1``, which the floorplan stage swaps for its scan twin.
You run it with ``make engine-synth``.

Counts
------

The cell area leaves out the four SRAMs (600,410 um2).

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Registers
     - Clock gates
     - Cell area
     - Estimated setup slack
   * - first complete engine (03ad4d6)
     - 9,049
     - 2,279
     - 23
     - 186,854 um2
     - 0.03 ns
   * - descriptor queue depth 12 (08c7b46)
     - 10,465
     - 2,906
     - 27
     - 228,484 um2
     - 0.03 ns
   * - plan
     - about 14,000
     - about 2,500
     -
     - about 290,000 um2 with scan flops
     -

The first count came in a third under the plan, and the queue depth was
then set to 12, within its accepted range of 6 to 12. The synthesis log
gives the counts as follows::

    10465 cells, 2906 of them registers, area 828832.5; the clock of
    8.33 ns is met with 0.03 ns to spare, by an estimate of the layout

The estimate's latest path runs from ``u_control.forward`` to
``u_merge.merge_entry``, the merge cycle with forwarding. Placement
timing is in the engine layout record.

Notes
-----

Registers that reset to 1 are built as reset-to-0 flops that hold the
complement, because the library's scan flop has a reset and no set. The
equivalence check of the placed netlist therefore runs with its control
rule off, and glitches on clocks and resets go unchecked there.

The reset bypass of ``frg_reset_sync`` (``test_mode ? rst_n : second``)
is built of gates, and synthesis warns that it may glitch when
``test_mode`` and an arm change together. ``test_mode`` is static in
every mode, so this is accepted.
