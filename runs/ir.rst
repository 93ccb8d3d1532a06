IR drop of both rails
=====================

The static drop of every supply net was read from the second whole
sign-off runs of both levels: the engine's (``runs/engine_signoff``,
RTL 08c7b46, recorded at ca736be) and the top's (``runs/top_signoff``,
RTL freeze cb123ec with testbench f12849b, recorded at 1bf7b77). Their
results lie in ``build/signoff/frg_engine`` and
``build/signoff/frg_top``, on the layouts whose DEF checksums begin
with 58f4d9f4 (engine) and 3bc0b91e (top). The drop check of sign-off
feeds each net at its supply pins only: the five TopMetal2 taps of each
rail at the top, and the TopMetal1 straps at the engine. It loads the
grid with the power of the testbench's flood at the typical corner,
204.5 mW at the top with each engine counted at the 37.9 mW of its own
run. The power rests on the typical-only power view of the SRAMs, so
every figure here is an estimate.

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
     - 6.04 mV, 0.503%
     -
     - 0.503%
     - 0.629%
     - 2%
   * - VDD_SW
     - 4.35 mV, 0.363%
     - 0.334 mV, 0.028% (engine VDD)
     - 4.69 mV, 0.390% (``u_engine1``)
     - 0.488%
     - 2%
   * - VSS
     - 5.42 mV, 0.452%
     - 0.377 mV, 0.031%
     - 5.42 mV, 0.452% (the top's own cells)
     - 0.565%
     - 2%

Every rail keeps more than two thirds of its limit. Each level is also
inside its own share at the flood power: the top reaches 0.503% of its
1.2%, and the engine 0.031% of its 0.4%.

The figures at 1.25 times the flood power were obtained by scaling,
because the drop of a resistive grid is proportional to its current.
The solver was also run once more on two nets with every instance's
power raised by 1.25 times, and the worst drop rose by the same factor
within the voltage files' resolution of 1 uV: VDD_SW at the top from
4.351 mV to 5.439 mV, and VDD in the engine from 0.334 mV to 0.418 mV.

On VSS the top's own cells beside ``u_engine3`` set the rail. That
engine's pin sees 4.95 mV, and with the engine's own 0.377 mV the sum
is 5.33 mV, just under the 5.42 mV of those cells. On VDD_SW the
engines in the north row see about 1.5 mV more than those in the south
row, because their current runs the length of the straps from the south
taps.

Drop maps
---------

You can redraw the maps and the table with ``make ir-maps``, which
reads the runs named by ``IR_RUNS`` (by default the two folders above,
top level first) and writes ``doc/images/ir_*.png``. It fails when a
run's drop check did not pass, a voltage file is missing, or a rail
goes over the limit. Each map colours the cells and macros of one net
by their drop, from 0 to the net's worst, marks the worst point with a
ring and draws the net's supply pins in black. Macros off the net are
left grey. The run printed, among its lines::

    ir: PASS VDD 0.629% at 1.25 times the flood power (limit 2.0%), worst at frg_top's own remap17045
    ir: PASS VDD_SW 0.488% at 1.25 times the flood power (limit 2.0%), worst at u_engine1 (pin VDD plus frg_engine's own drop)
    ir: PASS VSS 0.565% at 1.25 times the flood power (limit 2.0%), worst at frg_top's own engine_diode_1401
    ir: VSS      u_engine3 VSS + frg_engine   5.330   0.444        -    0.555        -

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
