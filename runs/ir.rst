IR drop of both rails
=====================

The static drop of every supply net was read from the third whole
sign-off runs of both levels (the records "Top sign-off" and "Engine
sign-off", sections on the third run, both recorded at 78d1b5e). The top's
run took the top rebuilt with the flow at 2eb0799 from the RTL at freeze
(cb123ec), and the engine's took the engine routed from RTL 08c7b46,
whose layout the rebuild left unchanged. Their results lie in
``build/signoff/frg_top`` and ``build/signoff/frg_engine``, on the
layouts whose DEF checksums begin with a1519a9e (top) and 58f4d9f4
(engine). The top's run ended in FAIL on gate simulation alone, and its
drop check passed. The drop check of sign-off feeds each net at its
supply pins only: the five TopMetal2 taps of each rail at the top, and
the TopMetal1 straps at the engine. It loads the grid with the power of
the testbench's flood at the typical corner, 203.1 mW at the top with
each engine counted at the 37.86 mW of its own run. The power rests on
the typical-only power view of the SRAMs, so every figure here is an
estimate.

The limit of the Chugach-FRG specification (section "Power grid",
"IR drop budget") is 2% per rail at 1.25 times the flood power, or
1.6% at the flood power itself, shared as 0.4% inside the engine and
1.2% in the top.

Results
-------

An engine's drop adds to the top's drop at the engine's pins. The
figure of a rail is the larger of the top's own worst drop and the
worst of the four sums of the top's drop at an engine pin and the
engine's own worst drop on that pin's net.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top alone
     - Engine alone
     - Both levels, flood power
     - Both levels, 1.25 times
     - Limit
   * - VDD
     - 4.614 mV, 0.384%
     -
     - 0.384%
     - 0.481%
     - 2%
   * - VDD_SW
     - 4.351 mV, 0.363%
     - 0.334 mV, 0.028% (engine VDD)
     - 4.685 mV, 0.390% (``u_engine1``)
     - 0.488%
     - 2%
   * - VSS
     - 5.458 mV, 0.455%
     - 0.377 mV, 0.031%
     - 5.458 mV, 0.455% (the top's own cells)
     - 0.569%
     - 2%

Every rail keeps more than two thirds of its limit. Each level is also
inside its own share at the flood power: the top reaches 0.455% of its
1.2%, and the engine 0.031% of its 0.4%.

The figures at 1.25 times the flood power were obtained by scaling,
because the drop of a resistive grid is proportional to its current.
On the second whole runs the solver was also run once more on two nets
with every instance's power raised by 1.25 times, and the worst drop
rose by the same factor within the voltage files' resolution of 1 uV:
VDD_SW at the top from 4.351 mV to 5.439 mV, and VDD in the engine from
0.334 mV to 0.418 mV. Both nets read the same drop at the flood power
in the third runs.

.. list-table:: Worst drop of each rail, both levels, at 1.25 times the flood power
   :header-rows: 1

   * - Rail
     - Second whole runs, top at cb123ec
     - Third whole runs, top rebuilt at flow 2eb0799
   * - VDD
     - 0.629%
     - 0.481%
   * - VDD_SW
     - 0.488%
     - 0.488%
   * - VSS
     - 0.565%
     - 0.569%

VDD fell by a quarter. Its worst point lay at the mouth of the north
channel, which the placer had filled with cells, and the rebuilt top
keeps that channel free of cells. The worst point is now at the top of
the south channel, between the band and the south engines. On VSS the
top's own cells beside ``u_engine3`` set the rail. That engine's pin
sees 4.91 mV, and with the engine's own 0.377 mV the sum is 5.29 mV,
just under the 5.46 mV of those cells. On VDD_SW the engines in the
north row see about 1.5 mV more than those in the south row, because
their current runs the length of the straps from the south taps.

Drop maps
---------

You can redraw the maps and the table with ``make ir-maps``, which
reads the runs named by ``IR_RUNS`` (by default the two folders above,
top level first) and writes ``doc/images/ir_*.png``. It fails when a
run's drop check did not pass, a voltage file is missing, or a rail
goes over the limit. Each map colours the cells and macros of one net
by their drop, from 0 to the net's worst, marks the worst point with a
ring and draws the net's supply pins in black. Macros off the net are
left grey. ``make ir-maps``, run at 78d1b5e on the third whole runs,
printed, among its lines::

    ir: PASS VDD 0.481% at 1.25 times the flood power (limit 2.0%), worst at frg_top's own rebuffer19643
    ir: PASS VDD_SW 0.488% at 1.25 times the flood power (limit 2.0%), worst at u_engine1 (pin VDD plus frg_engine's own drop)
    ir: PASS VSS 0.569% at 1.25 times the flood power (limit 2.0%), worst at frg_top's own rebuffer19646
    ir: VSS      u_engine3 VSS + frg_engine   5.290   0.441        -    0.551        -

.. image:: ../doc/images/ir_top_VDD_SW.png

.. image:: ../doc/images/ir_top_VSS.png

.. image:: ../doc/images/ir_top_VDD.png

.. image:: ../doc/images/ir_engine_VDD.png

.. image:: ../doc/images/ir_engine_VSS.png

Not checked
-----------

The top's voltage files give one figure for each engine pin, so the
spread of the drop along an engine's straps is not seen at the top.
Adding the engine's own worst drop stands in for it. The drop is
static only. Current density is not judged, and no run covers the
inrush when VDD_SW is switched on.

VSS fed at the strap ends
-------------------------

The five VSS taps lie on the inner edge straps, behind the outer VDD and
VDD_SW straps on TopMetal2, so a chip grid on TopMetal2 reaches VSS only
at the west and east ends of the inner straps. ``make ir-vss-edges``
runs sign-off's drop check of the top with the VSS sources moved to
those four ends, on the same layout and flood power. It gave::

    drop/VDD_SW 0.36258 % (at most 1.2), 4.35 mV at u_engine1 (2810.94, 1712.34)
    drop/VDD 0.3845 % (at most 1.2), 4.61 mV at rebuffer19643 (1924.78, 714.843)
    drop/VSS 0.93725 % (at most 1.2), 11.2 mV at engine_diode_1050 (980.4, 748.44)

With the engine's own 0.031%, VSS then drops 0.968% at the flood power
and 1.21% at 1.25 times it, against the specification's 2%.
