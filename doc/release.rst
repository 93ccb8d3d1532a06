Chugach-FRG release 1.0
=======================

Release 1.0 of Chugach-FRG is commit 78d1b5e, tagged ``v1.0``. It holds
the frozen RTL (cb123ec), the testbench with its memory fault run, the
constraints by mode, the UPF, the flow of both levels and the sign-off
configuration. Everything in it is built from the checkout by
``make signoff``, and ``make views`` gathers the hand-off views.

What was run
------------

From a clean checkout of 78d1b5e with an empty ``build/``,
``make signoff THREADS=4`` took 38 minutes. It built both
levels from RTL to GDS, wrote the views and their manifest, and ran::

    signoff run signoff/frg_engine.toml --release -j 4
    signoff run signoff/frg_top.toml --release -j 4
    make own-checks iso-netlist iso-bad views-bad

Both levels gave SIGNOFF PASS, with every recorded figure equal to its
value in ``runs/signoff.csv``, and the own checks, the isolation runs
and their failing cases passed. The record of the run is in
``runs/release.rst``.

The release bars leave the kit's extra DRC rules out of a level of over
10,000 cells, so the top's release run checked the main deck. The same
top layout passed the main and the extra rules in its whole run before
the release (``runs/top_signoff``), and the engine passed both in its
release run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - frg_engine
     - frg_top
   * - setup and hold slack
     - 0.639 ns, 0.059 ns
     - 0.155 ns, 0.090 ns
   * - power over the flood, typical corner
     - 37.9 mW
     - 203.1 mW
   * - static drop at the flood
     - VDD 0.028%, VSS 0.031%
     - VDD_SW 0.363%, VDD 0.384%, VSS 0.455%
   * - rate per port, latency
     - 60.01 Mpps, 8 cycles
     - 60.01 Mpps, 8 cycles
   * - cells at synthesis
     - 10,461
     - 19,606, and 61,450 with the four engines

With both levels added, the worst rail drops 0.455% at the flood power
and 0.569% at 1.25 times it, against the specification's 2%
(``runs/ir.rst``).

Hand-off
--------

``make views`` writes ``build/handoff/frg_engine`` and
``build/handoff/frg_top`` with GDS, LEF, Liberty at the slow, typical and
fast corners, the netlist and the netlist with supply pins, SPEF at the
sign-off RC corners, the SDC of each mode and the UPF, and
``build/handoff/MANIFEST`` with the stage and checksum of each file. The
integration notes say how to place, connect, time, test and power the
block.

Open points
-----------

- The top's global route overflows by 3,290 tracks after the clock tree,
  where the north channel's nets enter the band between two banks.
  Detailed routing clears it with no marker.
- The VSS taps lie behind the outer edge straps on TopMetal2, so a chip
  grid reaches them only along the inner straps from the die's west and
  east edges. The drop figures take a source on every tap.
- Density rules and fill are left to the chip.
- Power and drop rest on typical SRAM views and the testbench's flood.
- The memory fault run counts in whole sign-off runs but not at a
  release, and the top's mutant draw passes exactly at its bar.
