IR drop of both rails
=====================

The static drop of every supply net was read from the whole sign-off
runs of both levels on the layouts of release 1.1 (run record "Top
supply taps on the outline"): the top rebuilt at cb19b90, whose taps all
lie on the outline, and the engine, whose layout the rebuild left
unchanged (DEF checksum 58f4d9f4, as in release 1.0). Both runs ended in
SIGNOFF PASS. Their results lie in ``build/signoff/frg_top`` and
``build/signoff/frg_engine``, on the layouts whose DEF checksums begin
with d863084b (top) and 58f4d9f4 (engine). The drop check of sign-off
feeds each net at its supply pins only: at the top, the centres of the
five TopMetal2 taps of each rail, and at the engine, its TopMetal1
straps. It loads the grid with the power of the testbench's flood at
the typical corner, 203.1 mW at the top with each engine counted at the
37.86 mW of its own run. The power rests on the typical-only power view
of the SRAMs, so every figure here is an estimate.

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
     - 4.472 mV, 0.373%
     - 0.334 mV, 0.028% (engine VDD)
     - 4.806 mV, 0.401% (``u_engine1``)
     - 0.501%
     - 2%
   * - VSS
     - 5.961 mV, 0.497%
     - 0.377 mV, 0.031%
     - 5.961 mV, 0.497% (the top's own cells)
     - 0.621%
     - 2%

Every rail keeps more than two thirds of its limit. Each level is also
inside its own share at the flood power: the top reaches 0.497% of its
1.2%, and the engine 0.031% of its 0.4%.

The figures at 1.25 times the flood power were obtained by scaling,
because the drop of a resistive grid is proportional to its current.
On the second whole runs the solver was also run once more on two nets
with every instance's power raised by 1.25 times, and the worst drop
rose by the same factor within the voltage files' resolution of 1 uV:
VDD_SW at the top from 4.351 mV to 5.439 mV, and VDD in the engine from
0.334 mV to 0.418 mV. Both nets read the same drop at the flood power
in the third runs.

Before and after the taps moved to the outline
----------------------------------------------

Release 1.0 had its VSS taps on the inner edge straps, behind the outer
VDD and VDD_SW straps, and its drop check took a source on each of them
(third whole runs, recorded at 78d1b5e). A chip grid on TopMetal2 could
reach those taps only at the west and east ends of the inner straps, and
sign-off's drop check with the VSS sources moved to those four ends
(``--only ir`` on the release 1.0 layout) gave VSS 0.937% at the flood
power, 0.968% with the engine's own drop. In release 1.1 every tap lies
on the outline, so the drop with a source on each tap is the drop of a
feed that the chip can make.

.. list-table:: Worst drop of each rail, both levels added
   :header-rows: 1

   * - Rail
     - 1.0, source on each tap, flood
     - 1.0, source on each tap, 1.25 times
     - 1.0, VSS fed at the strap ends, flood and 1.25 times
     - 1.1, flood
     - 1.1, 1.25 times
   * - VDD
     - 0.384%
     - 0.481%
     -
     - 0.384%
     - 0.481%
   * - VDD_SW
     - 0.390%
     - 0.488%
     -
     - 0.401%
     - 0.501%
   * - VSS
     - 0.455%
     - 0.569%
     - 0.968%, 1.21%
     - 0.497%
     - 0.621%

VDD is unchanged, because its taps did not move and the breaks in its
outer strap carry at most 2.2 mA. VDD_SW rose by 0.12 mV at
``u_engine1``, from the 6.4 mA that pass under the break beside
``VDD_SW_tap_south2`` on TopMetal1. VSS rose by 0.50 mV at the top's own
cells beside ``u_engine3``. Its taps moved by up to 25 um, and the source
squares now reach only 5 um into the inner straps, where in release 1.0
they covered the inner straps' full depth. The worst points stand where
they stood in release 1.0: on VSS at the top's own cells beside
``u_engine3``, whose pin sees 5.44 mV (5.81 mV with the engine's own
0.377 mV), and on VDD_SW at ``u_engine1``, in the north row, whose
current runs the length of the straps from the south taps.

Drop maps
---------

You can redraw the maps and the table with ``make ir-maps``, which
reads the runs named by ``IR_RUNS`` (by default the two folders above,
top level first) and writes ``doc/images/ir_*.png``. ``make signoff``
runs it within ``make pictures`` on its own sign-off runs, so the maps
below show the current release's drop, not the release 1.1 layouts of
the tables above. Each map names, under it, the DEF that its run read
and the first eight hex digits of its SHA-256. ``make ir-maps`` fails
when a run's drop check did not pass, a voltage file is missing, or a rail
goes over the limit. Each map colours the cells and macros of one net
by their drop, from 0 to the net's worst, marks the worst point with a
ring and draws the net's supply pins in black. Macros off the net are
left grey. ``make ir-maps``, run on the whole runs of release 1.1,
printed, among its lines::

    ir: PASS VDD 0.481% at 1.25 times the flood power (limit 2.0%), worst at frg_top's own rebuffer19024
    ir: PASS VDD_SW 0.501% at 1.25 times the flood power (limit 2.0%), worst at u_engine1 (pin VDD plus frg_engine's own drop)
    ir: PASS VSS 0.621% at 1.25 times the flood power (limit 2.0%), worst at frg_top's own rebuffer19646
    ir: VSS      u_engine3 VSS + frg_engine   5.814   0.485        -    0.606        -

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
static only. Current density is not judged by sign-off, and no run
covers the inrush when VDD_SW is switched on. The current of the taps
and of the breaks in the outer straps was read from the check's current
files (specification, section "Supply taps").

Sign-off turns each source into a 20 um square on the tap, moved inside
the die, so at a VSS tap the square reaches 5 um into the inner strap.
The 15 um leg of VSS between the edge and the inner strap is therefore
not in the figures above. By hand, the leg of ``VSS_tap_north0`` at its
71.7 mA adds 0.0145 x 15 / 20 x 71.7 mA = 0.78 mV, so the worst VSS drop
could reach 6.74 mV, 0.562% at the flood power and 0.702% at 1.25 times
it, if that tap fed the worst point alone. Both stay inside the top's
1.2% and the specification's 2%.
