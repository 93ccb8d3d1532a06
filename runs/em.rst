Electromigration
================

Every supply wire and via array of both levels was held to the kit's
current limits at 1.25 times the flood power, the load of the drop
target, with ``make em``. The busiest clock and signal nets were
bounded against the same limits. This record gives the method, the
kit's figures, the load, the runs read, the results and what is not
judged. The figures below come from the release run of release 1.4
(run record "Release runs"), which ran ``make em`` on its own whole
sign-off runs at commit 735b5a8; the same rule on the whole runs of
release 1.3 (commit dbacdcd, the same layouts) gave the same tables to
the last digit.

The kit's limits
----------------

The SG13G2 Process Specification, section "Maximum Current Densities",
gives the limits for 0.01% failures in 11 years at 105 C. The
technology LEF carries the same figures as ``DCCURRENTDENSITY
AVERAGE``, and ``scripts/em.py`` reads them from it by layer; it fails
if a figure differs from the process specification's.

.. list-table::
   :header-rows: 1

   * - Layer
     - Limit
     - Narrow wires (process specification only)
   * - Metal1
     - 1 mA per um of width
     - 0.36 mA for widths of 0.16 to 0.36 um
   * - Metal2 to Metal5
     - 2 mA per um
     - 0.6 mA for widths of 0.2 to 0.3 um
   * - TopMetal1
     - 15 mA per um
     -
   * - TopMetal2
     - 16 mA per um
     -
   * - Via1 to Via4
     - 0.4 mA per via
     -
   * - TopVia1
     - 1.4 mA per via
     -
   * - TopVia2
     - 10 mA per via
     -
   * - Cont
     - 0.3 mA per contact
     - not in the LEF; no supply wire of either level uses Cont

LEF's syntax reads a cut layer's ``DCCURRENTDENSITY`` as current per
square micron of cut. The kit's figures for cuts are per via, as the
process specification states them, and each cut layer has one cut size,
so the check takes them per via. A narrow wire's limit is a fixed
current; it equals the LEF's figure times the widest width of the narrow
range (1 x 0.36 = 0.36 mA, 2 x 0.3 = 0.6 mA), so a wire's limit is the
LEF's figure times the larger of its width and that width.

The limits hold at 105 C. The timing corners reach 125 C, and the kit
gives no derating to it, so none is applied; the margins below are to
the 105 C limits. A chip that runs above 105 C must judge the margin
itself.

The load
--------

Sign-off's drop check solves each supply net at the power of its
workload, the testbench's flood at the typical corner, and writes each
segment's current to ``ir/NET.current.csv`` in amperes. The check
reads that power from the run's report (``power_mw``) and from the drop
logs ("Total power"; the ground net's run carries every instance, so it
must equal the report's), and fails if either is missing or the drop
check did not pass. A static solve is linear in its load, so every
current is scaled by 1.25 to the drop target's load.

Sign-off's engine configuration simulates the engine at
``dut.u_engine0``, and the top counts each of its four engines at that
engine's power. The flood drives all four ports alike, but with other
destinations, so the engines' power differs by data. ``make em`` runs
sign-off's power check on copies of the engine configuration that name
``u_engine1`` to ``u_engine3`` (in ``build/em``, never committed), and
scales every current of both levels by the largest engine's power over
``u_engine0``'s:

.. list-table::
   :header-rows: 1

   * - Engine
     - Power at the flood
   * - ``u_engine0`` (sign-off's engine run)
     - 37.862 mW
   * - ``u_engine1``
     - 37.895 mW
   * - ``u_engine2``
     - 37.894 mW
   * - ``u_engine3``
     - 37.927 mW

So every current is scaled by 1.25 x 37.927 / 37.862 = 1.25214. At the
top this also scales VDD, which feeds no engine, and the top's own cells
on VSS; that only overstates them.

As a check of the reading, the current that leaves each net's sources
(the taps at the top, the TopMetal1 straps that are the engine's pins)
must equal the net's load over the supply within 2%. It does within
0.3%: at the drop target's load, VDD 53.875 mA against 53.842 mA,
VDD_SW 158.021 against 157.561 mA, VSS 211.910 against 211.820 mA at the
top, and 39.507 against 39.547 mA on each engine net.

Matching the solver's segments to the layout
--------------------------------------------

The supply wiring is read by query of the filled databases
(``scripts/em_wiring.tcl``): every wire, every via array with its cut
count, grid and metal plates, the supply pins, and the supply pin
shapes of blocks and cells. The solver merges all of these into one set
of shapes a layer, slices them into rectangles, puts nodes at their
centres, overlaps and cuts, and merges nodes that lie closer than its
node pitch; so a node may stand up to about 5 um from the cut or wire
that it stands for.

- A segment between nodes of one layer is a wire. Its ends are looked
  up among the rectangles of its net and layer; the metal at each end is
  at least as wide as the widest rectangle that holds that end, across
  the segment, and the narrower end gives the segment's width. A segment
  whose end lies in no rectangle fails the run.
- A segment between nodes of two layers is a via. It belongs to the
  array of its net and layer pair whose cuts lie nearest to both nodes,
  within 6 um; none within 6 um fails the run. The solver puts a small
  array between two nodes, and a larger one cut by cut, merging the
  nodes of neighbouring cuts, so an array can take many segments (176
  on each of the 1,053-cut TopVia2 arrays over the engines). Each cut of
  the array is given to the segment whose midpoint lies nearest, and the
  cuts given to one segment share its current equally, since they stand
  in parallel between the same plates within the solver's node pitch; a
  segment given no cut puts its current on its nearest cut. An array is
  judged by the larger of its current over its cuts' limit and its
  busiest cut over one cut's limit. No segment of either level lay
  equally near two arrays.

Every one of the 253,222 engine segments and 543,456 top segments was
matched.

Results
-------

Nothing is over its limit, and nothing above 80% of it. The worst piece
of each level::

    em: PASS frg_engine: worst 12.53% of the kit's limit at 1.25 times the flood power (VSS Metal1 0.0451 mA of 0.360 mA, width 0.26 um, at (851.32, 185.22)-(851.41, 184.72)), margin 87.5% to the 105 C limits
    em: PASS frg_top: worst 26.14% of the kit's limit at 1.25 times the flood power (VSS TopMetal1 23.5277 mA of 90.000 mA, width 6.00 um, at (942.24, 2047.50)-(942.24, 2053.38)), margin 73.9% to the 105 C limits

The engine's worst is a cell's 0.26 um Metal1 supply pin; the top's is
an engine's TopMetal1 strap under ``VSS_tap_north0``, which carries the
current of the straps above it from the tap towards the north engines.

.. list-table:: Worst share of the limit per level, net and layer (pieces over 100% and 80%: none)
   :header-rows: 1

   * - Level, net
     - Metal1
     - Metal2, 3
     - Metal4
     - Metal5
     - TopMetal1
     - TopMetal2
     - Via1 to Via4
     - TopVia1
     - TopVia2
   * - engine VDD
     - 11.53%
     - 0.30%, 0.03%
     - 1.31%
     - 3.27%
     - (source)
     -
     - 3.66%
     - 2.16%
     -
   * - engine VSS
     - 12.53%
     - 0.70%, 0.08%
     - 1.70%
     - 2.04%
     - (source)
     -
     - 2.86%
     - 4.08%
     -
   * - top VDD
     - 21.93%
     -
     - 2.11%
     - 2.46%
     - 1.95%
     - 5.15%
     - 2.81%
     - 2.89%
     - 2.39%
   * - top VDD_SW
     -
     -
     -
     -
     - 5.61%
     - 12.34%
     -
     -
     - 8.12%
   * - top VSS
     - 18.19%
     -
     - 2.06%
     - 2.36%
     - 26.14%
     - 23.30%
     - 1.94%
     - 2.80%
     - 17.55%

Sign-off feeds the engine over all of its TopMetal1 straps, its pins,
so no current runs along them in its solve. Each strap is therefore held
to the whole current that leaves it, which bounds the current in any of
its cross-sections: at most 2.159 mA (VDD strap at x = 1,176.42 um),
2.40% of the 90 mA of a 6 um strap. In the top's solve the engines'
TopMetal1 straps are wiring, and carry up to 23.5 mA (the top's worst
piece above).

Supply taps
~~~~~~~~~~~

The current of a tap is what leaves sign-off's source square on it.
Sign-off's square covers the VSS leg from the edge to the inner strap,
so the leg carries the tap's whole current, and is held to it. A VDD or
VDD_SW tap stands on the outer strap and is held to its whole current
as if it ran one way.

.. list-table:: Taps at 1.25 times the flood power
   :header-rows: 1

   * - Tap
     - Current
     - Its TopMetal2
     - TopVia2 under the tap and its source square
   * - ``VDD_tap_north0`` to ``north4``
     - 5.70, 9.61, 13.41, 15.45, 9.70 mA
     - outer strap, 10 um, 160 mA: at most 9.66%
     - 32 to 112 cuts; busiest cut at most 1.04%
   * - ``VDD_SW_tap_south0`` to ``south4``
     - 31.99, 32.86, 22.16, 34.84, 36.16 mA
     - outer strap, 10 um, 160 mA: at most 22.60%
     - 12 to 100 cuts; at most 4.06%
   * - ``VSS_tap_south0`` to ``south2``
     - 11.55, 15.41, 15.92 mA
     - leg 20 um wide, 25 um long, 320 mA: at most 4.97%
     - 100 to 140 cuts; at most 0.67%
   * - ``VSS_tap_north0``, ``north1``
     - 88.67, 80.36 mA
     - leg 20 um wide, 25 um long, 320 mA: 27.71%, 25.11%
     - 100 cuts each; 1.72%, 11.44% (the inner strap's array under
       ``north1`` takes 47.1 mA, its busiest cut 1.14 mA)

Stacks, SRAMs and engine feeds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Via stacks from the Metal1 rails to the straps: the engine's 14-cut
  Via1 to Via4 and 6-cut TopVia1 arrays carry at most 0.0718 mA (VSS),
  1.28% of an array's limit, with the busiest cut at 3.66% (Via1, VDD).
  The top's 10-cut and 4-cut arrays carry at most 0.1122 mA, 2.81%.
- SRAM supply connections (Via4 arrays from the Metal5 straps onto each
  SRAM's Metal4 pins): the engine's four 512x64 SRAMs take 7.53 to
  7.59 mA each at the drop target's load, their worst array 0.85%; the
  top's four 512x32 SRAMs 5.94 to 7.34 mA, their worst array 0.49%.
- Engine feeds (the TopVia2 arrays from the top's straps onto each
  engine's TopMetal1 pins, 23 on VDD_SW and 24 on VSS an engine, 1,053
  cuts each): the busiest array carries 37.9 mA (VSS of ``u_engine0``
  under ``VSS_tap_north0``), 0.36% of its limit, its busiest cut 1.75 mA
  at ``u_engine1``, 17.55% of one cut's 10 mA.

The full tables are in ``build/em/frg_engine.txt`` and
``build/em/frg_top.txt`` after ``make em``.

Signal and clock nets (bound)
-----------------------------

The kit gives no limit for alternating or RMS current. Every clock net
(567 in the engine, 1,178 at the top, by the database's signal type) and
the hundred other nets with the highest transition density in sign-off's
power run were bounded by the average current that charging them draws
(``scripts/em_signal.tcl``, ``scripts/em_signal.py``): C x V x
transitions per second, with C the net's larger capacitance in
sign-off's typical parasitics with its pins, V = 1.32 V (the highest
supply of the timing corners), and the density scaled by 1.25. Each
transition moves the net's charge through the wire next to its driver,
so this is the average of the current's magnitude there, held to the DC
limit of the net's narrowest wire. It is a bound, not the kit's rule:
the charge flows both ways, so the DC average is zero.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock nets, worst
     - Other nets, worst
   * - engine
     - 15.25%, ``clknet_leaf_4_clk`` (240 MHz of transitions, 0.231 pF,
       0.092 mA on a 0.20 um Metal5 wire)
     - 9.71%, ``net1870`` (0.177 pF, 0.035 mA on a 0.16 um Metal1 pin)
   * - top
     - 15.66%, ``clknet_2_0_0_clock_root_out`` (0.142 pF, 0.056 mA on
       Metal1)
     - 16.75%, ``net3431`` (0.305 pF, 0.060 mA on Metal1)

Bad cases
---------

``make em`` runs both after the two levels pass, and fails unless each
fails for its own reason:

- ``tests/cases/em_tap_single_via.awk``: a copy of the top's supply
  wiring whose TopVia2 array under ``VSS_tap_north1`` (100 cuts) is cut
  to a single via in the same place::

      em: FAIL VSS TopVia2: 1 via arrays over the kit's limit, worst 471.0% (47.1015 mA of 10.000 mA, 1 cuts, 47.1015 mA in its busiest cut, at (2781.69, 2074.12))

- ``tests/cases/em_damaged_current.sed``: a copy of the engine's drop run
  whose VSS current file has line 1,000 damaged::

      em: FAIL build/em/bad/run/ir/VSS.current.csv line 1000 cannot be read: Metal1,61.3350,381.7800,Metal1,61.5700,381.7800,1.2e-0x5

Not judged
----------

- Alternating, RMS and peak current: the kit gives no limits; the
  signal bound above stands in for the busiest nets only.
- Dynamic drop and the current of switching events, including the
  inrush when VDD_SW is switched on.
- Temperature above 105 C, where the kit gives no limit.
- Uneven sharing among the cuts that the solver merges into one
  segment, within its node pitch of a few microns.
- The static load is the flood on typical-only SRAM power views, an
  estimate, as for the drop.
