Top IR drop at the floorplan
============================

The top's grid was sized from a static drop run at the floorplan, before
placement, with ``make top-ir-floorplan``. The run takes the five
TopMetal2 taps of each rail as its only sources and loads the grid with
the estimated flood power: 55 mW in each engine (four SRAMs with one read
and one write every two cycles at the typical corner, about 36 mW, and
the engine's logic) and 5 mW in each budget bank. The engines draw on
VDD_SW and VSS over the TopMetal2 straps that run north to south over
them. The figures are estimates, because the power is.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of the supply
     - Top's limit
   * - VDD_SW
     - 7.97 mV
     - 0.664%
     - 1.2%
   * - VSS
     - 7.86 mV
     - 0.655%
     - 1.2%
   * - VDD
     - 2.51 mV
     - 0.209%
     - 1.2%

These come from the run on the grid of the top built at the RTL freeze
(cb123ec)::

    Static drop at the floorplan: engines 55.0 mW, banks 5.0 mW, typical corner, sources at the taps
    VDD_SW   5 taps  worst drop   7.97 mV  0.664 %
    VSS      5 taps  worst drop   7.86 mV  0.655 %
    VDD      5 taps  worst drop   2.51 mV  0.209 %

An earlier floorplan of the same grid read 0.745% on VDD_SW. VDD here
carries only the banks, since the top's own cells are not placed yet.
The sign-off drop check of the routed top, with the testbench's flood
power and each engine at the power of its own run, is in the top's
sign-off record.
