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

Why the worst piece moved
-------------------------

With decap in the rows, the worst supply piece of release 1.6 rose from
12.53% to 16.86% of the kit's limit in the engine and from 26.14% to
36.17% at the top, both now on VSS Metal1 pieces of 0.25 to 0.26 um
inside the rows. Every one of the five worst pieces at each level is a
cell's pin finger, or a decap's, that the drop check's solver uses as a
path beside the rail. The rise comes from the way the solver models a
cell's supply pin, and the decap put many more such pins along the
rails. In the engine no wire of the grid carries more current than in
release 1.5. At the top the wires above Metal1 follow the top's 0.8%
higher power, and one via stack carries more because the new placement
put more load on its rail. The layout needs no change for the decap.

How the solver models a cell's pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's drop check solves each net with OpenROAD's power grid
analysis. It draws a cell's whole current at one node of the instance,
and ties that node to a node at the centre of every rectangle of the
cell's supply pin in the kit's LEF, each through a fixed 1 mOhm. It then
merges every shape of the net on a layer (rails and pin rectangles),
cuts the result into rectangles, puts nodes at their centres and
overlaps, and chains the nodes of each rectangle to their nearest
neighbours. The chained pieces are what ``ir/NET.current.csv`` lists and
``make em`` judges. The ties to the instance node are not in that file.

The ties join every rectangle of one pin at 2 mOhm, where the rail
between them has 1.03 Ohm under an ``sg13g2_decap_8`` (3.36 um of
0.44 um Metal1 at 0.135 Ohm per square) and 0.59 Ohm under an
``sg13g2_decap_4``. A row of large cells and decap therefore sits at one
potential in the solve, and the current of that stretch leaves by the
pin rectangle nearest its via stack, through that rectangle's own piece.
In silicon a pin's fingers end at the cell's contacts, and the current
between them flows in the rail.

The decap made this common. The VSS pin of ``sg13g2_decap_8`` has six
rectangles (the rail and fingers of 0.25 to 0.64 um), that of
``sg13g2_decap_4`` four (fingers of 0.28 to 0.73 um), while the plain
fill of release 1.5 has the rail alone. The check puts no current on
a decap cell, since it has no signal pin (none of the 27,826 fill and
decap cells of the engine is in the solve's list of loads), so any
current in a decap's finger is current that passes through it. The
engine's VSS Metal1 pieces went from 84,061 to 222,075, and 164,261 of
them have an end in a decap cell.

The grid itself is the same. The supply wiring that ``make em`` reads
(``scripts/em_wiring.tcl``: every wire, via array, pin and block pin) is
identical in release 1.5 and 1.6 at both levels, line for line. Only the
cells' pin shapes differ: 79,833 VSS pin rectangles in the engine of
release 1.5 and 180,806 in release 1.6, and 209,542 and 665,848 at the
top.

Engine
~~~~~~

The five worst pieces of release 1.6, all VSS Metal1, at 1.25 times the
flood power and the largest engine's power (37.954 over 37.889 mW):

.. list-table::
   :header-rows: 1

   * - Piece
     - Width, ratio, current
     - What it is, and the cells on each side
     - Release 1.5 at the same place
   * - (913.99, 487.12) to (914.14, 487.98)
     - 0.26 um, 16.86%, 0.0607 mA
     - Crosses the rail at y = 487.62 from the last finger of
       ``sram_clock_buffer_2_1`` (``sg13g2_buf_16``, the row below) to
       a finger of ``FILLER_128_1897`` (``sg13g2_decap_4``, the row
       above), whose overlap in x the solver cut into one rectangle.
       The ``sg13g2_nand2_1`` cells ``_09326_`` and ``_09252_`` stand
       to the right.
     - ``sg13g2_fill_2`` and ``sg13g2_fill_1`` above, no finger. The
       same current ran along the rail piece (913.88 to 914.14):
       0.0541 mA
   * - (914.14, 487.98) to (914.27, 487.62)
     - 0.28 um, 15.32%, 0.0551 mA
     - The decap's finger back down to the rail
     - no such piece; rail to the right 0.0427 mA
   * - (851.32, 185.22) to (851.41, 184.72)
     - 0.26 um, 12.23%, 0.0440 mA
     - Finger of ``_09849_`` (``sg13g2_nand4_1``); ``_09900_``
       (``sg13g2_a22oi_1``) to the left, ``FILLER_47_1775``
       (``sg13g2_decap_8``) to the right
     - the same piece, 0.0451 mA, 12.53% (release 1.5's worst);
       ``sg13g2_fill_8`` to the right
   * - (886.82, 487.62) to (886.88, 487.12)
     - 0.26 um, 10.55%, 0.0380 mA
     - First finger of ``sram_clock_buffer_0_1`` (``sg13g2_buf_16``);
       ``u_hash.budget_key[1]`` (``sg13g2_sdfrbp_1``) to the left,
       ``_09468_`` (``sg13g2_xnor2_1``) to the right
     - the same piece, 0.0432 mA, 12.00%
   * - (988.16, 238.14) to (988.22, 238.67)
     - 0.26 um, 9.92%, 0.0357 mA
     - Finger of ``_14893_`` (``sg13g2_nand2_1``); ``sg13g2_fill_1``
       to the left, ``FILLER_62_2058`` (``sg13g2_decap_4``) to the right
     - the same piece, 0.0331 mA, 9.18%; ``sg13g2_fill_4`` to the right

The pieces in logic cells' fingers carry what passes through those cells
in the solve, not their own current (``_09849_`` draws 0.56 uA at this
load, against 44 uA in its finger), and they read about as they did in
release 1.5. The new worst pair is the only new kind. Its current comes
from the cells on the VSS rail at y = 487.62 between x = 886.6 and
914.4, chiefly the two SRAM clock buffers ``sram_clock_buffer_0_1`` and
``_2_1`` (31.5 and 36.1 uA at this load), and it goes to the Via1 stacks
at x = 914 to 919 and on to those at x = 989 to 994. The buffers' pins
and the decap above tie that whole stretch together: every instance
node on it reads 0.344 mV, against 0.285 mV at the ``sg13g2_nand2_1`` to
the right. The stretch's current therefore leaves by the buffer's last
finger and, because that finger and the decap's overlap in x, through
the decap's finger and back into the rail. In release 1.5 the same
current ran along the rail itself (0.0541 mA), which ``make em`` judged
at 3.79%. The decap's ties also shorten the modelled rail between via
stacks, so more of this rail's current passes the stack at x = 917 and
goes on to x = 992 (0.0548 and 0.0375 mA into the two stacks, against
0.0718 and 0.0207 mA in release 1.5). The rail's total into its stacks
is about the same (0.2834 against 0.2816 mA).

Every real wire of the engine's VSS grid carries as much current as in
release 1.5 or less (the pieces inside pins are given for comparison):

.. list-table::
   :header-rows: 1

   * - Engine, VSS, worst piece
     - Release 1.5
     - Release 1.6
   * - Metal1 rail pieces along the rows
     - 0.0789 mA
     - 0.0726 mA
   * - Metal1 pieces inside cell pins
     - 0.0451 mA (12.53%)
     - 0.0607 mA (16.86%)
   * - Metal2, Metal3, Metal4, Metal5
     - 0.70%, 0.08%, 1.70%, 2.04%
     - 0.54%, 0.06%, 1.70%, 2.04%
   * - Via1 to Via4 arrays, most current
     - 0.0718 mA
     - 0.0588 mA
   * - Via1, Via2, Via3, Via4, TopVia1, judged
     - 2.86%, 1.94%, 1.92%, 2.54%, 4.08%
     - 3.05%, 1.58%, 1.57%, 2.08%, 4.08%

The busiest cut of the worst Via1 array reads 0.0122 mA against
0.0114 mA in release 1.5, although the arrays carry less. The check
shares an array's current among its cuts by where the solver's nodes
lie, and the tied rails move them.

VDD follows the same pattern on Metal1 (11.53% in release 1.5, 10.79%
in release 1.6) and Via1 (3.66% and 3.23%). Its Metal2 and Metal3
pieces in the via stacks read 0.71% and 0.08% against 0.30% and 0.03%
(0.0043 against 0.0018 mA on Metal2), which was not traced.

Top
~~~

The top's five worst pieces of release 1.6, all VSS Metal1 in the
band between the upper and lower budget banks, at the same load:

.. list-table::
   :header-rows: 1

   * - Piece
     - Width, ratio, current
     - What it is, and the cells on each side
     - Release 1.5 at the same place
   * - (1844.69, 1051.34) to (1844.91, 1050.84)
     - 0.25 um, 36.17%, 0.1302 mA
     - Last finger of ``u_budget.g_bank[0].u_bank.u_sram.read_data[30]``
       (``sg13g2_sdfrbp_1``, whose VSS pin runs 18.24 um along the
       rail at y = 1050.84); ``sg13g2_fill_2`` to the left,
       ``ECO_FILL_47008`` (``sg13g2_decap_8``) to the right
     - ``sg13g2_fill_8`` cells, no finger; the rail carried 0.0655 mA
   * - (1850.10, 1020.93) to (1850.19, 1020.22)
     - 0.26 um, 22.76%, 0.0819 mA
     - Crosses the rail at y = 1020.60 from a finger of ``_29980_``
       (``sg13g2_nor3_1``, the row above) to a 0.635 um finger of
       ``ECO_FILL_40495`` (``sg13g2_decap_8``, the row below), with
       decap on both sides
     - ``sg13g2_fill_8`` below and the flop
       ``u_budget.g_bank[2].u_bank.u_sram.read_data[30]`` above; the
       rail carried 0.0380 mA just to the right
   * - (1849.93, 1020.60) to (1850.10, 1020.93)
     - 0.26 um, 22.76%, 0.0819 mA
     - The same path: the ``sg13g2_nor3_1`` finger from the rail
     - (as above)
   * - (1873.39, 1050.45) to (1873.76, 1050.84)
     - 0.61 um, 20.90%, 0.1275 mA
     - A finger of ``ECO_FILL_46308`` (``sg13g2_decap_8``) on the rail
       at y = 1050.84; ``ECO_FILL_46307`` (``sg13g2_decap_8``) to the
       left, ``sg13g2_fill_1`` to the right
     - ``sg13g2_fill_8`` cells; the rail carried 0.0655 mA
   * - (1867.86, 1004.99) to (1867.92, 1005.87)
     - 0.26 um, 18.59%, 0.0669 mA
     - Crosses the rail at y = 1005.48 from a finger of ``_22531_``
       (``sg13g2_nor2_1``, below) to a finger of ``ECO_FILL_38385``
       (``sg13g2_decap_8``, above); ``rebuffer5387`` (``sg13g2_buf_4``)
       to the left, ``ECO_FILL_37662`` (``sg13g2_decap_8``) to the right
     - ``sg13g2_fill_8`` on both sides of the rail, which carried 0.0312 mA

The worst piece carries the current of the rail at y = 1050.84 from
the right, where the row is mostly decap, to the left. The flop itself
draws 5.4 uA at this load. Its pin's ties hold its 18.24 um of rail at
one potential (4.536 mV at its instance node, against 4.595 mV at the
decap to its right and 4.526 mV at the fill to its left), so the rail
pieces inside it carry nothing, and the whole 0.1302 mA enters by its
last finger and leaves at its left end. The fourth piece is the same
row current passing through a decap's finger, which draws nothing in
the solve. The second, third and fifth are the engine's new kind: a
finger below the rail and a decap finger above it (or the reverse)
overlap in x, and the solver's rectangle across the rail routes the
current through both.

The top was placed anew in release 1.6, so the same place holds other
cells. Release 1.5's worst VSS Metal1 piece (18.19%, 0.0655 mA) lay on
the same rail at x = 1866.3, a finger of a scan flop, the same kind as
release 1.6's worst. At the four places above the rails carried about
half the current that the pieces carry now. The rail at y = 1050.84
carries the same load in both releases (its cells draw 0.8263 and
0.8233 mA), so the rise at these places is a different spread of the
same current along the row. The ties shorten the modelled rail wherever
decap fills the row, which pulls current along such rows. This trace
did not separate that from the new placement of the row's cells, since
no solve without the ties was run.

The top's real wires above Metal1 follow its power, which rose by 0.8%
(203.08 to 204.62 mW) with the new layout: the TopMetal1 strap under
``VSS_tap_north0``, release 1.5's worst piece, went from 23.53 to
23.78 mA (26.14% to 26.42%), TopMetal2 from 23.30% to 23.38% and the
engines' TopVia2 feeds from 17.55% to 17.61%. The one real wire that
rose more is the VSS via stack at (1917.24, 718.20): 0.0775 to
0.1415 mA (1.94% to 3.54% of its limit). The new placement put 76%
more load on its rail (0.0839 to 0.1479 mA drawn by the cells on it),
among them the larger drivers of the top's new hold and sizing steps,
so this rise is real and does not come from the decap. The top's VDD
Metal1 pieces rose as well (21.93% to 33.81%), which was not traced
piece by piece.

Conclusion
~~~~~~~~~~

In the engine the grid's wires carry no more current than in release
1.5: the supply wiring is the same at both levels, the busiest rail
pieces carry less, and every VSS layer above Metal1 and every via
array carries as before or less. What rose is the current that the solve
passes through cells' pin fingers, because each pin's rectangles are
tied to one instance node at 1 mOhm, and the decap put pins with four
and six rectangles into every gap of the rows. A decap cell draws no
current in the solve, so the current in its fingers is rail current
that the solve routes through them. The same holds for the top's worst
pieces. There the straps, taps and feeds moved with the top's power,
and the via stack at (1917.24, 718.20) rose with the load that the new
placement put on its rail.

This is a modelling cause, so nothing in the layout is changed for it,
and ``make em`` stays as it is. Its worst piece is now a current that
silicon carries in the rail beside the piece, judged at a finger's
width. Note that ``make em`` holds a rail piece to the tallest pin
rectangle at its ends, which can be wider than the 0.44 um rail. At the
rail's own width the busiest rail pieces read 17.94% in the engine of
release 1.5 and 16.49% in release 1.6 (the same piece at (857.08,
487.62), 0.0789 and 0.0726 mA), and 18.44% and 29.60% at the top
(0.0811 and 0.1302 mA, the latter beside the top's worst piece). They
are well within the limit, and are named here so that the worst piece is
not taken for the worst rail.

Runs
~~~~

Release 1.6 is a build of c275c04 (``make top THREADS=4``, whose flow
files are those of 9d11f1d), copied into this worktree's build folder.
On it ran ``signoff run signoff/frg_engine.toml --only power,ir -j 4 --out
build/signoff/frg_engine`` (37.889 mW), ``make em-engines THREADS=2``
(37.921, 37.921 and 37.954 mW for ``u_engine1`` to ``u_engine3``), and
the wiring query and ``scripts/em.py`` with the arguments of ``make
em-wiring`` and ``make em-grid``, which gave 16.86% and 36.17% as in the
release run. Sign-off does not take a partial engine run as the
engine's own run, so the top ran from a copy of ``signoff/frg_top.toml``
whose ``[power]`` table adds ``macro_mw.frg_engine`` with the engine
run's power, which is what the release's whole runs count (``--only
power,ir -j 4``, 204.62 mW). Release 1.5 was rebuilt at 083764c
(``v1.5``) with ``make engine`` and ``make top THREADS=4`` and run the
same way: 37.862 mW for the engine, 37.895, 37.894 and 37.927 mW for
the other engines, 203.08 mW for the top, and 12.53% and 26.14%, as in
release 1.5's run. The pieces were traced with a script kept outside
the repository, which reads the current files, the filled DEFs, the
kit's cell LEF and the wiring, and judges each piece with the functions
of ``scripts/em.py``.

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
