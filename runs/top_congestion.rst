Top congestion
==============

Until release 1.7 the top's global route overflowed after the clock
tree, and detailed routing had to clear it. In release 1.6 the routing
stage's global route left 5,970 tracks over the adjusted capacity on
3,703 gcell edges, the tightest area stood at 190% of what detailed
routing can fill, and the router took the non-default rule off 98 clock
nets. Release 1.7 moves the banks' columns apart, which brings the
overflow down to a few hundred tracks that all have free tracks beside
them, with no warning from the router.

The figures of release 1.6 come from a rebuild of v1.6 whose routed
DEF equals the release's (``7_final`` eb716b81). Its routing stage was
run again up to the global route with ``make top-groute`` (the flow of
3978c1e, which only adds the reports), and ``make
top-congestion-groups`` counted the report. Its figures equal those of
the routing stage's log of the release build.

What overflowed in release 1.6
------------------------------

The congestion report names the nets on every overflowed gcell edge.
``scripts/congestion_nets.tcl`` follows each net of the clock stage
through buffers, inverters, delay cells and diodes to the ends of its
tree and puts the tree into one group, in this order: clock, reset
(ends on ``RESET_B``), scan enable, north pins (AXI, test, clock,
reset and power pins), west buses (descriptor and verdict pins),
crossbar (engine pins or clamps on one end and ``u_budget`` on another),
other engine pins, bank pins, scan chain, and logic for the rest.
``scripts/congestion_groups.py`` shares each edge's overflow evenly
among the nets on it, and finds each net's layer from its route guide
across that edge.

.. list-table:: Overflow after the tree by group, release 1.6
   :header-rows: 1

   * - Group
     - Tracks
     - Share
   * - logic of the band
     - 2,193
     - 36.7%
   * - west buses
     - 942
     - 15.8%
   * - engine pins (``u_regfile`` to the engines, clamps)
     - 897
     - 15.0%
   * - bank pins
     - 709
     - 11.9%
   * - north pins
     - 585
     - 9.8%
   * - crossbar between the engines' budget links and the bank queues
     - 298
     - 5.0%
   * - clock trees
     - 186
     - 3.1%
   * - reset trees
     - 89
     - 1.5%
   * - scan enable and chains
     - 71
     - 1.2%

.. list-table:: Overflow after the tree by region, release 1.6
   :header-rows: 1

   * - Region
     - Tracks
     - Groups with most
   * - gap between the bank rows
     - 3,990
     - logic 1,764, bank pins 668, engine pins 585, west buses 422
   * - over the banks, away from the channel's mouth
     - 763
     - west buses 259, logic 226, north pins 149
   * - channel's mouth (within 30 um of the channel, above the band's middle)
     - 602
     - north pins 371, west buses 99, engine pins 81
   * - over the banks at the channel's mouth
     - 95
     - west buses 38, north pins 23
   * - strips between the banks and the engines
     - 232
     - west buses 100, engine pins 77
   * - band outside the banks
     - 201
     - logic 109
   * - south channel
     - 81
     - engine pins 37, logic 29

Horizontal edges carried 3,363 tracks of it and vertical ones 2,607. By
layer, Metal5 held 1,713, Metal3 1,650, Metal4 1,023, TopMetal1 806
and Metal2 778. Two thirds of the overflow lay in the 121 um gap between
the bank rows, and a tenth at the channel's mouth, where the north pins'
nets came down the channel into a 60 um slot between banks 0 and 1.

.. image:: ../doc/images/congestion_groups_top_before.png
   :width: 700
   :alt: release 1.6's overflowed gcells, coloured by group, in the gap between the bank rows and at the north channel's mouth

The cause is where the cells stood. All four banks put their 1,504
signal pins along that gap, over their whole 686 um width. The gap was
closed in the middle by the 60 um between the bank columns, under the
channel. The placer put the bank queues (``u_budget.g_queue``) and half
of each bank's own logic in the band's east wing, and the drop counters
and handle stores in the west wing, so the nets of banks 0 and 2 ran
the length of the gap to the east, and the north pins' nets had to pass
the gap's middle to reach the AXI slave and the register file, which
sat in the gap. The band's wings held little besides: of 593,463 um2
of cells, 287,572 um2 stood west of the banks and 204,025 um2 east of
them, most of it far from the banks' pins.

Trials
------

Each trial ran the top from the floorplan to the routing stage's global
route and repair (``make top-groute``, THREADS=4), on the netlist and
engine of release 1.6 with the flow of 57cdfc5 and the change named.
Cell area is the design area less the engines and banks. Trials 2 to 6
were judged against trial 1 and not kept.

.. list-table::
   :header-rows: 1

   * - Trial
     - After the tree, tracks on edges
     - After repair
     - Tightest area
     - Setup / hold at global route (ns)
     - Clock nets without their rule
     - Cell area (um2)
   * - 0, release 1.6's floorplan
     - 5,970 on 3,703
     - 1,616 above the least (``GRT-1288``)
     - 190%
     - +0.464 / -0.157
     - 98
     - 591,915
   * - 1, bank columns 240 um apart, strips blocked per column
     - 331 on 329
     - 308 on 308
     - 104%
     - +0.431 / +0.100
     - 2
     - 579,274
   * - 2, trial 1 with strips of 50.4 um, gap 100.8 um, density 0.4
     - 4,147 on 2,189
     - 4,455 on 2,236
     - 134%
     - +0.513 / +0.100
     - 2
     - 586,234
   * - 3, trial 1 with strips of 50.4 um and gap 100.8 um
     - 715 on 711
     - 747 on 743
     - 123%
     - +0.432 / +0.100
     - 2
     - 580,851
   * - 4, trial 1 with 150 rounds of the global router
     - 334 on 328
     - 329 on 328
     - 105%
     - +0.480 / +0.100
     - 2
     - 580,115
   * - 5, trial 1 with a 30% density limit between the bank columns
     - 17,538 (route failed, ``GRT-0116``)
     - not reached
     - 617%
     - not reached
     - 128
     - not reached
   * - 6, trial 1 with the engines' clock buffers under their pins
     - 404 on 400
     - 442 on 424
     - 103%
     - +0.425 / +0.101
     - 2
     - 586,887

Trial 1 opens the band's centre. With 240 um between the columns, the
north channel runs into an open area from one row of engines to the
other, the AXI slave and register file stand there, and the gap between
the bank rows has an exit at its middle. The banks still stand about
100 um clear of the engines' pin fields. The strips beside the banks
are blocked per bank column, so the centre keeps its rows.

Trial 1 left 97 of its 331 tracks in the strips beside banks 1 and 3,
where the buses to engines 1 and 3 pass (116 west-bus nets and 51 clamp
nets on the overflowed edges). Trial 2 gave the strips 10 um more at the
gap's cost and lowered the placement density to spread the band's
clusters. The lower density spread the handle stores into the west strip
beside the engines, where 2,647 tracks overflowed on Metal2 and Metal4.
Trial 3 kept the density and moved the strips alone: the strips then
carried more nets and overflowed by 246 tracks, and the gap by 326.
Trial 4 showed that more rounds of the router do not remove trial 1's
overflow. Trial 5 thinned the cells in the centre, and the placer moved
them into the south channel and the gap (17,538 tracks). Trial 6 put
the north engines' clock buffers next to their pins (the builder left
them 34 um away): the rule still came off both nets, which was the case
already after two rounds of the router, so the cause lies at the
engine's pin rather than in congestion. Trial 1 is the floorplan of
release 1.7.

Release 1.7
-----------

Release 1.7 keeps trial 1's floorplan and adds the reset trees, the
larger scan flops on long nets and the decap under the blockages (run
records "Top reset" and "Decoupling"). The reset trees change the
placement, so the figures below are the release's own, from a build of
the release's flow whose routed and filled DEFs the release run of
cf9b717 repeats byte for byte (``7_final`` 656919e5).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - routing stage, after the tree
     - 5,970 tracks on 3,703 edges (``GRT-9016``)
     - 478 tracks on 472 edges, all with free tracks (``GRT-9010``)
   * - routing stage, after repair
     - 1,616 tracks above the least (``GRT-1288``)
     - 609 tracks on 588 edges, all with free tracks (``GRT-9010``)
   * - tightest area
     - 190%, over bank 0 at the channel's mouth
     - 108%, at (2203.2, 1108.8) um over bank 1's lower edge
   * - die above 100%
     - 2.7%
     - 0.1%
   * - clock nets without their rule (``GRT-0273``)
     - 98
     - 2
   * - ECO's global route
     - not recorded
     - 24 tracks on 24 edges, all with free tracks
   * - setup / hold at global route (ns)
     - +0.464 / -0.157
     - +0.614 / +0.100

Of the 478 tracks, 264 lie in the gap between the bank rows, 157 in the
band beside the banks' ends, 28 over the banks, 25 in the strips beside
them and 4 in the north channel and at its mouth. The band's own logic
holds 190 of them, the engines' pin nets 106, the west buses 58 and the
bank pins 52. Detailed routing of the release ends with no violation,
and so does the ECO's.

.. image:: ../doc/images/congestion_groups_top_after.png
   :width: 700
   :alt: release 1.7's overflowed gcells, coloured by group, thinly spread along the gap between the bank rows and at the banks' ends

Both maps are drawn by ``make top-congestion-groups`` (the map after by
``make pictures``), from the routing stage's report after the tree, whose
checksum stands under each.

The release's layout, with the four RTL mends
---------------------------------------------

The figures above are of release 1.7's first flow (cf9b717). The
released layout (``7_final`` 8e56c818, the release run of 48fa246) adds
the fifth entries of the budget queues, the slave's reset states and
the diodes of the antenna repair on the same floorplan. Its routing
stage reads, after the tree, 570 tracks on 550 gcell edges over the
adjusted capacity, all with free tracks, and its tightest area 114% at
(1728.0, 950.4) um, near bank 2; after repair 633 tracks on 620 edges,
all with free tracks. The router again takes the clock rule off two
nets, ``clknet_leaf_1_clock_root_out`` and
``clknet_leaf_3_clock_root_out``. Of the 570 tracks after the tree,
397 lie between the bank rows, 79 beside the banks on the engine side,
51 over the banks and 40 in the band's wings; the band's logic holds
261, the west buses 88, the engines' pins 88 and the bank pins 59
(``make top-congestion-groups`` in that build). The rise over the first
flow's 478 tracks was not traced beyond those shares. Detailed routing
and the ECO end with no violation, and sign-off's routing check passes.

Release 1.8
-----------

Release 1.8 keeps release 1.7's floorplan. Its budget queues hold 12
answer slots per engine instead of 8, and the top grew from 20,837 to
23,380 cells after synthesis. In the release run's routing stage the
global route after the tree has 2,240 tracks on 1,649 gcell edges over
the adjusted capacity, all with free tracks (``GRT-9010``), the
tightest area reads 139% at (1656.0, 950.4) um, just west of the
band's centre, and 0.7% of the die lies above 100%; after repair 2,214
tracks on 1,659 edges, and in the ECO 36 on 35. No ``GRT-9016`` or
``GRT-1288`` warns of congestion, and detailed routing and the ECO end
with no violation (``tools/logs/top_release_1.8.txt``). The map of
``make congestion-maps`` (``doc/images/congestion_top_after.png``)
draws the report after repair: 2,214 tracks, 321 of them within macro
outlines, the most in a 57.6 um square 28 um from ``u_engine2``. ``make pictures`` in the release run also shared the overflow after
the tree by group (``build/top/reports/congestion_groups.txt``, not
drawn into ``doc/images``): logic 1,416 tracks (63%), west buses 222,
engine pins 209, clock 124, bank pins 89, reset 85, crossbar 43. By
region: 933 over the engines, 637 between the bank rows, 345 in the
band's wings, 210 over the banks. By module, the handle stores' logic
carries 753 tracks and their clock, buses and reset another 232; the
budget queues and banks, whose RTL grew, carry about 170. Why the
handle stores' wiring, which did not change, rose was not traced; the
larger queues move the cells around them.

Release 1.9
-----------

Release 1.9 keeps release 1.8's floorplan, and only the budget bank
arbiter's turn changed in the RTL; the top has 23,455 cells after
synthesis. In the release run's routing stage the global route after
the tree has 372 tracks on 366 gcell edges over the adjusted capacity,
all with free tracks (``GRT-9010``), the tightest area reads 104% at
(2059.2, 1065.6) um, beside bank 1, and 0.0% of the die lies above 100%
as the router rounds it; after repair 427 tracks on 420 edges, and in
the ECO 17 on 16. No ``GRT-9016`` or ``GRT-1288`` warns of congestion,
and detailed routing and the ECO end with no violation
(``tools/logs/top_release_1.9.txt``). The map of ``make
congestion-maps`` draws the report after repair: 427 tracks on 364
edges, 45 of them within macro outlines, the most (37 tracks) in a
57.6 um square 33 um from bank 2. ``make pictures`` shared the overflow
after the tree by group (``build/top/reports/congestion_groups.txt``):
logic 191 tracks (51%), west buses 59, engine pins 51, bank pins 18,
crossbar 16, scan chain 10, clock 9. By region: 239 between the bank
rows, 59 in the band's wings, 54 beside the banks on the engines' side,
15 over the banks, 4 over the engines. The handle stores' logic, which
carried 753 tracks in release 1.8, carries 11. The arbiter's change is
a few gates in each bank, so why the handle stores' wiring fell back
was not traced; the placement of the new netlist differs throughout.

What is left and was not checked
--------------------------------

- The global route after the tree still has gcell edges over the
  adjusted capacity (``GRT-9010``, all with free tracks), and the ECO's
  route has a few. The router does not warn of congestion (no
  ``GRT-9016`` or ``GRT-1288``), and the tightest area read 104% to
  114% in release 1.7, 139% in release 1.8 and 104% in release 1.9,
  against the engine's 103%. What limits it is the traffic past the right-hand banks to
  engines 1 and 3 and the band's centre, where both directions cross.
- The router takes the clock rule off two nets from leaf buffers to
  engine clock pins (``GRT-0273``; those of ``u_engine0`` and
  ``u_engine1`` in release 1.7, ``clknet_leaf_2`` and ``clknet_leaf_3``
  in release 1.8, ``clknet_leaf_0`` and ``clknet_leaf_3`` in release
  1.9). Each net runs from a leaf buffer to one engine's ``clk`` pin
  and the diode beside it; the same nets of the south
  engines keep the rule. The cause at the engines' north-row pins was
  not found.
- In release 1.9 detailed routing wrote the whole wire of
  ``clknet_leaf_4_clock_root_out`` (1,428 um, from a leaf buffer to four
  clock buffers and three register-file clock gates) as taper, at the
  default width and spacing, which the global route did not report
  (``DRT-9919``: 1,440.7 um of four nets; the lengths per net were read
  from the release's ``7_final.def``). The cause was not traced.
- The groups follow a tree to its ends and name the first group that
  fits. A net that joins, say, a bank and an engine counts once.
- The share of an edge's overflow is split evenly among its nets, which
  says which groups crowd an edge, not which net pushed it over.
