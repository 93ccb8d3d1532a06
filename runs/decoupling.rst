Decoupling
==========

Release 1.6 puts the kit's decoupling cells, ``sg13g2_decap_8`` and
``sg13g2_decap_4``, into the rows of both levels, estimates the droop
of every rail pair after the clock edge, and hands over the capacitance
that the board's load switch charges on VDD_SW. This record gives what
the DRC made of the decap, where decap stands and where not, how the
placement changed, the hold cells on the top's worst path of release
1.5 and what became of them, and the droop estimate. The plan is in the
specification, sections "Decoupling" and "Supply droop".

The figures come from three sources, each named where it is used: the
first release run of release 1.6 (run record "Release runs"),
which rebuilt both levels from a clean checkout and ran sign-off,
``make em``, ``make droop`` and ``make hold-cells`` on them; a working
build of the same flow, whose final and filled DEFs and GDS files are
byte for byte the release's, in which sign-off's DRC ran alone with the
main, extra and density rules (two extra parts of the top did not
finish; see below); and the builds and whole sign-off runs
before it, of two earlier flows of this release (the first decap flow,
whose ECO put back every old fill cell, and the second, whose ECO put
back only the decap; neither is kept in the history), which the
sections below describe as steps. Release 1.5's layouts were rebuilt at v1.5 for comparison.
The place of the top's worst droop tile was read from sign-off's power
and drop checks on a rebuild of v1.6 (below).

.. image:: ../doc/images/decap_engine.png
   :width: 600
   :alt: Activ, GatPoly and Metal1 of 30 x 15 um of the engine's rows, the decap cells the wide blocks of GatPoly between the logic

The picture is drawn by ``make decap-picture``, part of ``make
pictures``, from the engine's filled GDS of the current release, whose
checksum stands under it.

The claim about Metal1
----------------------

Both route stages had left the decap cells out with the comment that
they "break the kit's Metal1 rule M1.b". No run record showed that
failure. The route stages place the row fill before detailed routing,
and the top's timing ECO took it out and put it back after its own
detailed routing, which is where decap next to wires can break spacing.

In this release the fill holds decap at both levels and goes in before
every detailed routing, the ECO's included: the ECO notes every fill
and decap cell, takes them out for its repairs, puts each decap cell
back where its sites are still free, fills every other gap anew, opens
the runs of plain fill that old Metal1 kept from decap (below), and only
then routes in detail. Sign-off's DRC with the kit's main and extra rules and
the density rules then read no marker at either level on the layouts of
the first decap flow, in their whole runs: the main deck's front-end, back-end and
well parts, M1.b among its rules, the six parts of the extra rules and
the density deck, 0 markers in each. On the release's layouts, in runs
of the DRC alone (``--only drc``), the engine again read 0 markers in
every part. At the top the main deck, the density deck and four of the
six extra parts read 0 markers; the other two extra parts (``extra0``
and ``extra3``, about 18 GB each) were killed by the machine's
out-of-memory killer while three sign-off runs shared it, so that run
ended in an error and does not count as a pass. A rerun with two jobs at
a time was started on the same layout and stopped unfinished. The release run itself
checks the main and density rules only, as sign-off does at a release
of this size, and read 0 markers at both levels. The claim did not hold
on these layouts, and the comment is gone from both route stages. Sign-off's own
notes warn that decap can break M1.b, and that decap added after
routing can break spacing to wires; with the decap in place before
every detailed routing, neither happened here.

Where decap stands
------------------

Every gap of four sites or more in the rows of both levels holds decap,
and plain fill stands only in what is left of a gap: ``make droop``
counts every run of free row sites outside the hard placement blockages,
plain fill counted as free, and fails on any of four sites or more
without decap. In the release run it found none at either level.

.. list-table::
   :header-rows: 1

   * - Level
     - ``sg13g2_decap_8``
     - ``sg13g2_decap_4``
     - ``sg13g2_fill_2``
     - ``sg13g2_fill_1``
     - Decap capacitance, typical
   * - engine
     - 18,212
     - 2,855
     - 3,193
     - 3,566
     - 697.2 pF
   * - top's own rows
     - 84,548
     - 7,406
     - 8,496
     - 8,305
     - 3,132.1 pF

Release 1.5 had 26,478 plain fill cells in the engine. Per tile of
75 x 75.6 um the decap holds 0.04 to 15.61 pF in the engine (median
5.00 pF, 140 tiles) and 0 to 16.07 pF in the top (median 7.29 pF, 378
tiles). The least-filled tiles were not looked at one by one; a tile
holds little decap where SRAMs, halos, engines, blockages or dense logic
leave few free sites. The full table of
every region is ``build/droop/frg_engine.txt`` and ``frg_top.txt``,
which ``make droop`` writes.

Getting there took two changes to the top's ECO, each found by this
count on a whole run of the top:

- The first ECO put back every old fill and decap cell whose sites were
  still free and filled the rest. Where the ECO had moved or removed a
  cell beside old plain fill, the new fill of that gap joined the old
  into runs of four to six sites with no decap: 19 runs in 17 tiles on
  the top of the first decap flow. The ECO now puts back only the decap and
  fills every other gap anew.
- That left 6 runs of four or five sites, on the same layout rebuilt
  from the ECO of the second decap flow. The fill placement puts no decap cell over a
  Metal1 wire, and the router had laid Metal1 over the plain fill that
  stood there before the ECO widened the gap. The ECO now finds every
  run of four or more sites that holds plain fill alone, takes out the
  wires of the nets of cells within 20 um whose Metal1 or Via1 lies in
  it, so that they are routed again with the ECO's own nets, and fills
  it again. On the routed top of the second decap flow this took out 9 nets' wires
  and left no run; in the ECO itself, in the release flow, it opened 6 runs and
  took out 6 nets' wires, and the router then reported no violation.

Rows hold no cell at all, decap included, in these areas:

- Under the SRAMs and their halos, where the floorplans cut the rows.
- At the top, under the engines, which carry their own decap.
- At the top, under its three placement blockages: the north channel
  (60 x 725.76 um) and the two strips between the banks and the engines
  (1,431.41 x 41.05 um each), 161,064 um2 in all. A trial run filled
  them too, taking the blockages out for the fill and putting them back
  (9,002 cells, 8,610 ``sg13g2_decap_8`` and 189 ``sg13g2_decap_4``,
  308.8 pF on VDD). It routed with no violation, but the final stage's
  placement check then failed (``DPL-0033``, 9,018 cells off their
  rows): the legalizer takes every cell under a hard placement
  blockage as off its row, and the blockages must stay, because the
  ECO's legalisation keeps logic out of those areas by them. The areas
  therefore stay free, and the 308.8 pF is not in the block. The
  droop estimate counts no decap there.

The logic's placement
---------------------

The engine's placement is release 1.5's: all 13,950 instances other than
fill and decap have the same cell and place in ``6_final`` and
``7_fill`` as in a rebuild of release 1.5 at v1.5 (build of 2026-12-22).
Only the row fill changed, from 26,478 plain fill cells to 27,826 cells,
21,067 of them decap. The decap's Metal1 changed the engine's detailed
routes, and with them its timing and its timing views: at sign-off its
setup slack went from +0.639 to +0.626 ns and its hold slack from
+0.059 to +0.057 ns.

The top's synthesis reads the engine's slow view, so the top's netlist
changed with it, and the top was laid out anew: of the 24,250 instances
that both placements of ``4_place`` share by name, 185 stand where they
stood. The top's changes to the flow for the hold cells (below) come on
top of that. So the top's placement follows the decap only through the
engine's views; the decap itself moved no cell at either level, since
the fill takes only sites that the logic left free.

The top's worst path and its hold cells
---------------------------------------

Release 1.5's worst setup path at the slow corner (+0.155 ns at
sign-off, ``u_timebase.window_now[12]`` to
``u_budget.g_queue[2].u_queue.rsp_over``) began with three hold cells,
``hold20727`` and ``hold21731`` (``sg13g2_buf_1``) and ``hold21596``
(``sg13g2_dlygate4sd2_1``), between the flop's ``Q_N`` and
``rebuffer2990``. ``make hold-trace`` (``scripts/hold_trace.tcl``) on release 1.5's routed
top (``7_final``, rebuilt at v1.5) traced them:

.. list-table::
   :header-rows: 1

   * - Item
     - Fast corner
     - Slow corner
   * - delay of the three cells
     - 0.201 ns (0.043, 0.035, 0.123)
     - 0.535 ns (0.122, 0.092, 0.321)
   * - worst hold endpoint behind them
     - ``u_budget.g_bank[1].u_bank.u_sram.u_macro/B_DIN[28]``, through
       ``rebuffer2990`` and ``_18580_`` (``sg13g2_nor2_1``), slack
       +0.189 ns with the cells, about -0.012 ns without them against
       the flow's 0.1 ns margin; the SRAM's hold time is 0.350 ns
     -
   * - worst setup endpoint behind them
     -
     - ``u_budget.g_queue[2].u_queue.rsp_over``, +0.154 ns, through
       ``rebuffer2990`` (``sg13g2_buf_1`` into 119 fF, 0.541 ns) and
       ``_17728_`` (``sg13g2_xnor2_1`` into 69 fF, 0.740 ns)

The bank SRAM's data input called for the cells: hold repair put them on
the flop's output net, which the setup-critical branch shares, instead
of on the branch into the SRAM. The flow now does two things:

- ``pad_bank_hold`` (top settings) puts delay cells right at each bank
  input pin whose hold misses the margin, one at a time, as long as the
  pin's setup slack covers three times the delay, before the general
  hold repair runs, at the tree stage, at global route and in the ECO.
  In the release run it placed 35 delay cells at the tree stage, 12 at
  global route and 2 in the ECO, 49 in all.
- ``size_long_net_drivers`` gives each smallest-size driver of a net
  over 60 fF on a path with less than 1 ns of setup slack the next size
  (the size after that over 100 fF), or a buffer where the cell has no
  larger size, at global route and in the ECO. In the release run it
  sized 122 drivers and buffered 8 at global route, and sized 144 and
  buffered 5 in the ECO. A register keeps its size and gets no
  buffer: a first build that put a ``sg13g2_buf_4`` after each of 32
  registers as well read -0.201 ns at global route, against +0.464 ns
  without them, and -0.056 ns after the ECO (builds of the first decap
  flow but for the register rule).

``make hold-cells`` (``scripts/hold_cells_setup.tcl``) fails if any hold
cell of the routed top lies on a path with less than 0.5 ns of setup
slack at the slow corner. On release 1.5's top it fails on five cells,
the three above among them (+0.154 ns) and two ``sg13g2_dlygate4sd3_1``
at +0.365 and +0.493 ns. On release 1.6's top it passes: 569 hold cells,
49 of them at the bank inputs (420 in release 1.5), the nearest at
+0.799 ns (+0.819 ns on the top of the first decap flow). The top holds more hold
cells than before, 124 of them ``sg13g2_dlygate4sd3_1`` against 49; the
flow now keeps them off the setup-critical paths, not fewer.

With decap in the rows, the ECO's setup margin was raised from 0.05 to
0.2 ns: two builds of the first decap flow of the same routed top, the same but for
that margin, reached +0.110 ns (0.05) and +0.224 ns (0.2) at the slow
corner in the flow's own timing. With 0.2 the ECO routed 416 nets
again, with 0.05 412.

.. list-table::
   :header-rows: 1

   * - Top, slow corner setup
     - Release 1.5
     - Release 1.6
   * - flow, ``7_final``
     - +0.154 ns
     - +0.213 ns
   * - flow with fill, ``func`` / ``isolated``
     - +0.127 / +0.085 ns
     - +0.191 / +0.172 ns
   * - sign-off
     - +0.155 ns
     - +0.214 ns (release run)

The worst setup path of release 1.6's top in the flow's timing at the
slow corner (+0.213 ns) runs from ``u_budget.window_before[5]`` to
``u_budget.g_queue[3].u_queue.rsp_over`` with no hold cell on it. It
still starts at a smallest-size scan flop into its long net (``Q`` in
1.010 ns) and holds an ``sg13g2_xnor2_1`` of 0.675 ns (``remap17938``),
which timing repair made after the sizing step had run; a buffer after
the flop was tried and is the register rule above.

Capacitance of the decap cells
------------------------------

``scripts/decap_cap.py`` takes each decap cell's transistors from the
kit's simulation netlist by query, simulates the cell with the kit's
device models in ngspice (a 100 MHz small-signal analysis between the
rails, and a 10 mV step as a cross-check, which agreed within 0.15%),
and holds the result against the capacitance of its gate oxide (SG13G2
Process Specification, section 2.16 "Layer Thickness Values", 2.65 nm
over p-well and 2.45 nm over n-well), to which it comes at 0.86 to 0.95;
it fails beyond a factor of 1.5. Its bad cases, a cut transistor line
and a tripled oxide, fail for their own reasons (``make decap-bad``, part
of ``make droop``).

.. list-table::
   :header-rows: 1

   * - Cell
     - Typical, 1.2 V, 25 C
     - Slow, 1.08 V, 125 C
     - Fast, 1.32 V, -40 C
     - Per site, typical
     - Leakage, Liberty, typical
   * - ``sg13g2_decap_8`` (7 sites)
     - 35.47 fF
     - 33.77 fF
     - 36.87 fF
     - 5.07 fF
     - 0.791 nW
   * - ``sg13g2_decap_4`` (4 sites)
     - 17.92 fF
     - 17.07 fF
     - 18.62 fF
     - 4.48 fF
     - 0.396 nW

The kit gives no supply capacitance for its SRAMs or its cells.

Droop after the clock edge
--------------------------

``make droop`` in the release run (the method and budget are in the
specification, section "Supply droop"). The burst windows, from the
earliest clock edge at a register to the latest data that a register
launches, at the typical corner on sign-off's typical parasitics:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock at the registers
     - Latest data
     - Burst
   * - engine
     - 0.228 to 0.827 ns
     - 5.084 ns, ``u_merge.merge_entry[20]``
     - 4.856 ns
   * - top
     - 0.600 to 1.674 ns
     - 6.219 ns, a bank SRAM's ``B_DIN[4]``
     - 5.619 ns

Data from input ports arrives later (6.880 ns in the engine), but its
time is the constraints' budget, not the level's own switching, and
would spread the charge over a longer burst, so it is left out. The
worst regions of each rail pair (excerpt of the check's tables):

::

    region               decaps   C pF  Pdyn mW  R ohm  pair R  RC ns  rail mV  pair mV  Q/C mV  tb/2 mV
    frg_engine, budget 9 mV
    x900 y151.2 (VDD)       230   7.62    0.434  0.515   1.117  0.009    0.320    0.694   395.9    1.387
    x900 y151.2 (VSS)       230   7.62    0.434  0.603   1.117  0.009    0.374    0.694   395.9    1.387
    x825 y151.2 (VDD)       178   5.84    0.427  0.502   1.050  0.006    0.306    0.641   507.2    1.282
    frg_top, budget 27 mV
    x1875 y680.4 (VDD)      119   4.05    0.322  22.06   45.90  0.186    8.789   18.291   553.3   36.581
    x1875 y680.4 (VSS)      119   4.05    0.322  23.84   45.90  0.186    9.501   18.291   553.3   36.581
    u_engine3 (VDD_SW)    21067 697.24   47.416  0.095   0.268  0.187    6.443   18.170   472.3   36.341
    u_engine3 (VSS)       21067 697.24   47.416  0.173   0.268  0.187   11.727   18.170   472.3   36.341
    x1875 y831.6 (VDD)      141   4.41    0.394  16.94   36.89  0.162    8.242   17.951   620.7   35.901

Every region is within its budget: 0.694 mV of 9 mV in the engine,
18.291 mV of 27 mV in the top, and 18.86 mV at the worst engine with
its own droop added. The top's worst tile, x1875 y680.4, lies at the
south channel's mouth, between ``u_engine2`` and ``u_engine3`` and
below the lower banks. Its 60 cells, buffers and inverters, three of
them clock buffers, stand in the channel's top 27 um, just under the
lower strip that is kept free of cells, and one of them holds the top's
worst static drop on VDD. VDD arrives there last from the north edge's
taps. Its TopMetal2 straps end at the band's lower edge (y 725.76) and
the band's own TopMetal1 straps at y 736.47, so below them VDD reaches
the channel only through the channel's own TopMetal1 strap, 4 um wide,
and the Metal1 rails (the yellow strip of the VDD drop map in the run
record "IR drop of both rails"). The table's other tile, x1875 y831.6,
lies two tiles north, in the gap between the lower banks. The engines'
regions are the largest loads.

The tens of ohms of these tiles are not the resistance of a wire. The
method divides a region's mean static drop by its own current in the
drop run, and at the channel's mouth a drop that the whole rail sets
meets a small current. Sign-off's power and drop checks alone (``--only
power,ir``) on a rebuild of v1.6, whose filled DEF is the release's
(c3e4ef77), read VDD as the release run did (5.312 mV, 0.443%) and give
the tile:

.. list-table::
   :header-rows: 1

   * - VDD at the flood power
     - Mean drop
     - Own current
     - Drop over current
   * - tile x1875 y680.4, the channel's mouth
     - 4.741 mV
     - 0.215 mA
     - 22.05 ohm
   * - tile x1875 y756, the band's lower edge above it
     - 4.372 mV
     - 4.826 mA
     - 0.91 ohm
   * - tiles x1875 y0 to y604.8, the south channel below it
     - 4.435 to 4.586 mV
     - at most 0.080 mA
     - 57 ohm and more

So about 4.4 mV of the tile's drop is what the current of the top's own
cells leaves on the way from the north taps. The south channel below,
which draws next to nothing, reads it along its whole length, and the
tile's own cells add about 0.3 mV on average and 0.9 mV at its worst
cell. VSS reads 23.84 ohm in the release run, the same 0.215 mA against
a mean drop of about 5.1 mV. The run without the engines' power gives
only 1.835 mV there, so the engines' return current sets most of it.
The estimate at this tile therefore scales the rail's static drop there
by the burst, which takes the bursts of the rest of the rail as peaking
with the tile's own. In every region the time constant lies far below the
burst, so the decap takes little of the charge, and the estimate is the
burst's mean current through the grid's resistance. No region was over
its budget, so no placement change was made for the droop.

Two figures printed beside it are not judged. The plainest bound, Q / C,
which draws a cycle's whole charge at once from the decap alone, reads
hundreds of millivolts in every tile (395.9 mV at the engine's worst),
a very pessimistic bound. The burst half as wide reads 1.387 mV in the
engine and 36.581 mV in the top, the top over its budget: the estimate
is only as good as the burst width it assumes. Leakage, which draws no
burst, is left out of the charge.

VDD_SW, which the board's load switch charges: 697.2 pF of decap and
222.1 pF of wiring in each engine's typical parasitics, 3.677 nF for
the four; with the input pins of the engines' cells (128.0 pF each) and
SRAMs (0.25 pF each) in the typical Liberty, 4.190 nF, which a 100 us
ramp charges with 0.050 mA. The SRAM arrays and the cells' inner nodes
are not counted, because the kit gives no figure for them.

Both bad cases failed for their own reasons: the engine with the decap
of tile x900 y226.8 taken out (60 runs of four or more free sites
without decap) and the power file with line 1000 damaged.

What the estimate does not judge
--------------------------------

The package's and the board's decoupling, the inductance of the grid and
of the package, the burst's true time shape, switching in neighbouring
regions beyond what the method counts, and dynamic drop from vectors.
The cells' and nets' own capacitance between the rails is not credited.

Sign-off
--------

Both levels give SIGNOFF PASS in the release run (the top after its
figures were recorded again, run record "Release runs"), and their
whole runs of the first decap flow passed with the main, extra and density rules. The figures
that moved against release 1.5, from the release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
     - Why
   * - engine setup / hold
     - +0.639 / +0.059 ns
     - +0.626 / +0.057 ns
     - the decap's Metal1 changed the detailed routes
   * - engine power
     - 37.862 mW
     - 37.889 mW
     - leakage of the decap (15.5 uW) and the new routes
   * - engine drop, VDD / VSS
     - 0.028% / 0.031%
     - 0.025% / 0.029%
     - the same load on the rebuilt rows; the cause was not traced
   * - top setup / hold
     - +0.155 / +0.090 ns
     - +0.214 / +0.080 ns
     - a new layout: the top's synthesis reads the engine's new view,
       the hold cells moved to the bank inputs and the ECO's margin rose
   * - top power
     - 203.08 mW
     - 204.62 mW
     - the new layout, 11,950 um2 more cells, and the decap's leakage
   * - top drop, VDD / VSS
     - 0.384% / 0.497%
     - 0.443% / 0.506%
     - the new placement: the worst VDD point is now a buffer at the
       south channel's mouth at (1919.5, 722.5), just below the lower
       strip
   * - top cells, area, wire
     - 19,606; 581,513 um2; 5.07 m
     - 19,565; 593,463 um2; 5.23 m
     - the new synthesis and layout
   * - electromigration, worst piece
     - 12.53% (engine), 26.14% (top)
     - 16.86% (engine), 36.17% (top)
     - both now on VSS Metal1 pieces of 0.25 to 0.26 um inside the
       rows; the cause was not traced
   * - density, Activ
     - 35.21% / 35.27%
     - 38.08% / 38.98%
     - the decap's Activ
   * - flat timing with fill, func
     - +0.127 / +0.068 ns
     - +0.191 / +0.066 ns
     - the new top

Release 1.5's figures are those of its release run (run record "Release
runs"). The static drop stays far below its limits; the electromigration
margin is 63.8% at the top.

Release 1.7: decap under the blockages and larger scan flops
------------------------------------------------------------

Two changes to the top's flow follow from this record. Both were run
on release 1.6's clock-tree database (``5_cts.odb`` of a rebuild of
9d11f1d, whose route stage read +0.464 ns at global route and whose
``7_final`` read +0.213 ns, as the release did), by ``make`` of the
route, ECO, final and timing stages at df7ef3d with the build's
``TOP_OUT`` set to a folder of its own. The figures are the flow's own
timing of ``7_final`` (``flow/top/timing.tcl``, one session a corner).
Sign-off, ``make droop`` and the kit's DRC decks were not run on the
result.

The rows under the top's placement blockages now hold decap. The
blockages serve only the legalisation of logic, so the route stage
takes them out after its last legalisation and before the row fill
(``take_out_blockages``), and notes each one in a property of the block.
The ECO puts them back before its repairs, so that its own legalisation
keeps logic out of those areas as before, and takes them out again
before it puts the fill back. Blockages are found in the database, so
the same holds for any that the floorplan keeps. The saved databases and
DEFs of the route stage, the ECO and the final stage hold no placement
blockage, and the final stage's placement check passed: the
``DPL-0033`` of the trial above came from blockages put back after the
fill, not from the decap.

The flow sized the smallest driver of a long net on a path near the
limit, but left registers alone on the claim that scan uses only the
smallest size. The kit has ``sg13g2_sdfrbp_2`` and ``sg13g2_sdfrbpq_2``,
the top's scan stitch already takes ``sg13g2_sdfrbp_2``, and release
1.6's placement stage left 1,855 of them, all sized up by its timing
repair from the ``sg13g2_sdfrbp_1`` of the scan swap.
``size_long_net_drivers`` now gives a register the next size on the
same terms as a gate (a net over 60 fF on a path with under 1 ns of
setup slack), but never a buffer. In this run it sized 32 registers at
global route and 41 in the ECO. The fill comes after global route, so
the figures at global route show the sizing alone.

.. list-table::
   :header-rows: 1

   * - Top
     - Release 1.6
     - Both changes
   * - global route, worst setup / hold
     - +0.464 / -0.157 ns
     - +0.114 / +0.071 ns
   * - ECO, worst setup on the routed parasitics before its repairs
     - +0.048 ns
     - +0.195 ns
   * - ``7_final``, worst setup, slow corner
     - +0.213 ns (``window_before[5]`` to ``g_queue[3]``'s ``rsp_over``)
     - +0.298 ns (``u_clk_reset.second`` to the clock gate of
       ``u_hash_key1``)
   * - ``7_final``, ``rsp_over`` of queues 0 to 3, slow corner
     - +0.273, +0.333, +0.357, +0.213 ns
     - +0.394, +0.527, +0.417, +0.428 ns
   * - ``7_final``, worst hold, fast corner
     - +0.080 ns
     - +0.094 ns
   * - ``make hold-cells``
     - pass, 569 hold cells
     - pass, 525 hold cells, the nearest at +0.586 ns
   * - cells and area (no fill, decap or macros)
     - 31,594, 593,463 um2
     - 30,876, 586,149 um2
   * - ``sg13g2_decap_8`` / ``sg13g2_decap_4``
     - 84,548 / 7,406
     - 93,760 / 7,621
   * - ``sg13g2_fill_2`` / ``sg13g2_fill_1``
     - 8,496 / 8,305
     - 8,423 / 8,474
   * - decap capacitance, typical, by the cell values above
     - 3,131.6 pF
     - 3,462.2 pF
   * - router violations (route, ECO, final check)
     - 0, 0, 0
     - 0, 0, 0

In ``7_final`` the old worst path now starts at the same
``sg13g2_sdfrbp_1`` (``Q`` in 0.469 ns instead of 1.010 ns), because
timing repair put a ``sg13g2_buf_4`` on its net once the sizing had
changed the paths round it. Global route read the sizing as a loss of
0.35 ns, on an ``aclk`` to ``clk`` path whose repair came out differently;
the routed parasitics, the ECO and the final timing read a gain, so the
sizing stays. The setup figure at global route is the least reliable
of the three, because it rests on the router's estimate and on repair
that runs after it.

With the reset trees of run record "Top reset trees" the ECO left one
run of six sites of plain fill in the upper strip, at the end of a row
beside bank 1's halo. The ECO opens such runs by taking out the wires
with Metal1 over them, but it searched only the nets of cells within
20 um of a run. It now searches every net (about 0.7 s for the top's
750,000 wire shapes). On the same route stage it then cleared 4 nets'
wires instead of 3 and left no run, and the router reported no
violation, so the fourth net had no cell within 20 um of that run. The
net itself was not traced.

The 9,427 decap cells more hold 330.6 pF by the typical values of the
table in "Capacitance of the decap cells", all on VDD, near the 308.8 pF
of the trial. The droop estimate was not run again, so its figures
above still count no decap under the blockages.
