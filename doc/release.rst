Chugach-FRG releases
====================

Release 1.9
-----------

Release 1.9 of Chugach-FRG is commit 686e226, tagged ``v1.9``. It mends
one RTL fault at its cause, the budget bank arbiter's turn, and lays out
the top anew with it. The engine's RTL and routed layout are those of
release 1.8; its fill follows the top's wires. The top keeps its
outline, floorplan, pins and supply taps, all those of release 1.8.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.8
     - Release 1.9
   * - the bank arbiter's turn
     - passes to the next of the four engines at every request
       operation
     - passes to the next engine with a request in the bank, so that
       each of n engines with requests gets at least one operation in n
   * - a port on six or eight keys of one bank beside joining ports,
       three ports on the bank
     - 34.27 to 38.58 Mpps in 12 of the bench's 13 such cases (39.99
       in one placement); two such ports beside one joining port took
       up to 42.87 Mpps and the other down to 34.29
     - 39.99 to 40.02 Mpps, whichever engine is idle, and 60.00 Mpps
       beside one joining port; the joining ports keep 60.00 Mpps
   * - top cells after synthesis, cell area
     - 23,380, 654,572 um2
     - 23,455, 648,995 um2
   * - top setup and hold at sign-off
     - +0.546 / +0.085 ns
     - +0.702 / +0.101 ns
   * - top power at the flood, typical
     - 209.99 mW
     - 209.46 mW
   * - top's global route after the tree
     - 2,240 tracks on 1,649 edges, all with free tracks, 139%
     - 372 tracks on 366 edges, all with free tracks, 104%
   * - clock wire written without its rule (taper)
     - 16.1 um of three nets
     - 1,440.7 um of four nets, nearly all of it one net
   * - hold cells of the top
     - 600
     - 766
   * - droop, worst rail pair (estimate)
     - 16.585 mV (top, VDD), 18.446 mV (VDD_SW), 0.572 mV (engine)
     - 17.184 mV (top, VDD), 18.394 mV (VDD_SW), 0.572 mV (engine)

What was run
~~~~~~~~~~~~

From a clean checkout of 686e226 with an empty ``build/``, ``make
signoff THREADS=4`` took 89 minutes and ended with exit code 0. Both
levels gave SIGNOFF PASS with the release bars (engine 30 checks
passed, top 31), each record check with all 19 figures within their
bounds; the own checks, the isolation runs, the hand-off views and
their checks, ``make em``, ``make droop``, ``make hold-cells`` and the
pictures passed, each failing case failing (run record "Release runs",
"Release 1.9"). The top's figures had been recorded from sign-off's
checks on a working build whose layouts the release run rebuilt byte
for byte. ``make sim`` passed all 12 runs on the same RTL and bench,
and CI (``.ci/run`` on a clean clone with an empty HOME) passed on
686e226 in 19 minutes. Sign-off's DRC alone with the kit's extra
rules, which a release run of this size leaves out, then passed on the
release's layouts at both levels with no marker in any rule part.

Release 1.8
-----------

Release 1.8 of Chugach-FRG is commit d50e7f6, tagged ``v1.8``. It mends
three RTL faults at their causes and lays out both levels anew with
them. The engine keeps its outline, which is fixed at RTL freeze, and
the top keeps its outline, floorplan, pins and supply taps, all those of
release 1.7.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.7
     - Release 1.8
   * - ``aresetn`` falling while the master drops a write and moves its
       address and data
     - the slave's registers ran on until its synchronized reset and
       wrote the moved address and data (SETTLE = 39 and the like)
     - the slave copies address and data when it first sees an access,
       and its request register alone takes it, only at a handshake
       that the pins show; no register but the one that the write
       addresses changes
   * - four ports on four budget keys of one bank while the scrubber
       runs
     - 58.95 to 59.49 Mpps
     - 60.00 Mpps in every bank: an engine holds up to 12 requests
       without an answer, and the top 12 answer slots per engine
   * - a port on six or eight keys of one bank beside three ports on
       one to four keys of it
     - 17.14 to 30.00 Mpps
     - 30.00 Mpps, its share of one operation in four, from the bank
       arbiter's turn; the three others keep 60.00 Mpps
   * - engine
     - 2,906 flops, 10,461 cells, routed utilization 51.8%
     - 3,005 flops, 10,798 cells, 53.9% in the same outline, over the
       52% target; a diode beside each of 128 SRAM inputs on nets over
       200 um
   * - metal fill
     - lengths 5, 2 and 1 um
     - lengths 5, 4, 3, 2, 1.5 and 1 um; the engine's Metal2 35.26%
   * - top cells after synthesis, cell area
     - 20,837, 601,818 um2
     - 23,380, 654,572 um2
   * - setup and hold at sign-off
     - engine +0.626 / +0.057 ns, top +0.652 / +0.087 ns
     - engine +0.575 / +0.056 ns, top +0.546 / +0.085 ns
   * - top power at the flood, typical
     - 205.21 mW
     - 209.99 mW
   * - equivalence of the placed engine (CI)
     - from any power-up state
     - from a reset of four ``clk`` ticks

What was run
~~~~~~~~~~~~

From a clean checkout of d50e7f6 with an empty ``build/``, ``make
signoff THREADS=4`` took 77 minutes and ended with exit code 0. Both
levels gave SIGNOFF PASS with the release bars (engine 30 checks
passed, top 31), each record check with all 19 figures within their
bounds; the own checks, the isolation runs, the hand-off views and
their checks, ``make em``, ``make droop``, ``make hold-cells`` and the
pictures passed, each failing case failing (run record "Release runs",
"Release 1.8"). The figures had been recorded from sign-off's checks on
a working build whose layouts the release run rebuilt byte for byte.
``make sim`` passed all 12 runs on the same RTL and bench. CI
(``.ci/run`` on a clean clone with an empty HOME) failed on d50e7f6 in
the engine's equivalence proof, which then started from no reset; it
passed in 18 minutes on d034752, which starts the proof from a reset
and changes nothing that ``make signoff`` runs. Sign-off's DRC alone with the kit's extra rules, which a release run of
this size leaves out, then passed on the release's layouts at both
levels.

Release 1.7
-----------

Release 1.7 of Chugach-FRG is commit 48fa246, tagged ``v1.7``. It mends
four RTL faults at their causes and lays the top out anew with them, on
a floorplan whose bank columns stand apart, so that every overflowed
gcell edge of the top's global route has free tracks beside it. The engine's RTL and routed
layout are those of release 1.6; its fill follows the top's wires. The
outline, every pin and every supply tap are release 1.6's.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.6
     - Release 1.7
   * - three or four ports that each rotate through four budget keys of
       one bank
     - 40 and 30 Mpps
     - 60.00 Mpps: five entries a request queue, credits returned while
       the engine's credits fit in the free entries, and each bank
       preferring engines with joined requests; five keys or more stay
       at 40 and 30 Mpps, as the specification states
   * - ``rst_n`` falling during an AXI4-Lite access
     - the ready signals and the slave's state could sample it apart,
       leaving an access without a response or a state without an exit
     - the live flag reaches ``aclk`` through a synchronizer that no
       reset clears; the readies stay high for up to two ``aclk`` edges
       and an access taken then gets SLVERR; every access is two
       ``aclk`` cycles longer
   * - ``aresetn`` falling during a write
     - could write a mixed address or word
     - the slave's registers take a reset asserted at an ``aclk`` edge,
       so the write is whole or absent
   * - MBIST_STATUS
     - done could be captured before the fail bits of its test
     - done set two ``clk`` cycles after the rest of a result and
       cleared two cycles before it; the integration notes' poll waits
       for the test to be taken
   * - top's global route after the tree
     - 5,970 tracks over the adjusted capacity on 3,703 gcell edges,
       190% at the tightest area, 98 clock nets without their rule
     - 570 tracks on 550 edges, all with free tracks beside them, 114%,
       2 clock nets without their rule
   * - reset nets, scan flops, decap under the placement blockages
     - the repair's buffers, up to 36 deep on the core clock's reset;
       size-1 scan flops; no decap under the blockages
     - buffer trees of eight loads a buffer; size-2 scan flops on long
       nets near the setup limit; decap there too
   * - engine abstract
     - gate area given at the layer where the engine's wiring reaches the
       gate
     - gate area without a layer, so the top's router repairs antennas
       as sign-off counts them
   * - top setup and hold at sign-off
     - +0.214 ns, +0.080 ns
     - +0.652 ns, +0.087 ns
   * - top cells after synthesis, cell area
     - 19,565, 593,463 um2
     - 20,837, 601,818 um2
   * - top power at the flood, typical
     - 204.61 mW
     - 205.21 mW
   * - droop, worst rail pair (estimate)
     - 18.291 mV (top, VDD), 18.170 mV (VDD_SW), 0.694 mV (engine)
     - 16.497 mV (top, VDD), 18.044 mV (VDD_SW), 0.721 mV (engine)

What was run
~~~~~~~~~~~~

From a clean checkout of 48fa246 with an empty ``build/``, ``make
signoff THREADS=4`` took 79 minutes and ended with exit code 0. Both
levels gave SIGNOFF PASS with the release bars (engine 30 checks
passed, top 31), each record check with all 19 figures within their
bounds; the own checks, the isolation runs, the hand-off views and
their checks, ``make em``, ``make droop``, ``make hold-cells`` and the
pictures passed, each failing case failing (run record "Release
runs", "Release 1.7"). The top's figures had been recorded from
sign-off's checks on a working build whose layouts the release run
rebuilt byte for byte. Sign-off's DRC alone with the kit's extra rules,
which a release run of this size leaves out, then passed on the
release's layouts at both levels. ``make sim`` passed all 12 runs on the same RTL
and bench, and CI (``.ci/run`` on a clean clone with an empty HOME)
passed on 48fa246 in 21 minutes.

Release 1.6
-----------

Release 1.6 of Chugach-FRG is commit 9d11f1d, tagged ``v1.6``. It puts
the kit's decoupling cells into the rows of both levels, estimates the
droop of every rail pair after the clock edge, and hands over the
capacitance of VDD_SW for the board's load switch. The RTL is that of
release 1.5. The layouts are new: the engine's logic stands where it
stood and only its row fill changed, while the top, whose synthesis
reads the engine's timing view, was laid out anew, with the flow's new
handling of hold cells at the bank inputs and of small drivers on long
nets.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
     - Release 1.6
   * - row fill
     - plain fill cells only, decap left out with an unshown claim that
       it breaks M1.b
     - decap in every gap of four sites or more at both levels, placed
       before every detailed routing, the top's ECO included; DRC with
       the main, extra and density rules clean
   * - row fill per level
     - engine: 26,478 plain fill cells
     - engine: 18,212 ``sg13g2_decap_8``, 2,855 ``sg13g2_decap_4``,
       697.2 pF; top's rows: 84,548 and 7,406, 3,132.1 pF; plain fill
       only in gaps under four sites; no decap under the top's three
       placement blockages, whose rows the legalizer takes as blocked
   * - droop after the clock edge
     - not estimated
     - ``make droop``: per tile, SRAM and engine, at 1.25 times the
       flood's dynamic power, against 9 mV in the engine and 27 mV in
       the top; worst 0.694 mV (engine), 18.291 mV (top, VDD) and
       18.170 mV (top, VDD_SW), estimates
   * - VDD_SW capacitance for the board
     - not given
     - 4.19 nF (decap, wiring and the cells' input pins; the SRAM
       arrays and the cells' inner nodes not counted), 0.050 mA of
       inrush over a 100 us ramp (integration notes, "Decoupling")
   * - hold cells on the top's worst path
     - three hold cells (0.535 ns at the slow corner) ahead of the worst
       path, called for by a bank SRAM's data input
     - delay cells at the bank inputs themselves; ``make hold-cells``
       finds no hold cell on a path with under 0.5 ns of setup slack
       (nearest +0.799 ns)
   * - top setup and hold at sign-off
     - +0.155 ns, +0.090 ns
     - +0.214 ns, +0.080 ns
   * - engine setup and hold at sign-off
     - +0.639 ns, +0.059 ns
     - +0.626 ns, +0.057 ns

What was run
~~~~~~~~~~~~

From a clean checkout of an earlier commit of this release, whose flow
files, scripts and constraints the release holds unchanged and which
is not kept in the history, with an empty ``build/``, ``make signoff
THREADS=4`` rebuilt both levels and gave SIGNOFF PASS at the engine
and, at the top, a failure of the record check alone: the top's
excepted endpoints had been recorded from an earlier layout (15,648
against 15,644). The release records them from the release layout. In
the same build, the rules that follow sign-off in ``make signoff``
passed with every failing case failing, and the top's release sign-off
with the figures as the release records them gave SIGNOFF PASS with all
19 recorded figures within their bounds (run record "Release runs").
A clean ``make signoff THREADS=4`` of 9d11f1d itself, with an empty
``build/``, then rebuilt the same layouts byte for byte in 170 minutes
and gave SIGNOFF PASS at both levels, the record check with all 19
figures within their bounds, and every rule after sign-off passed with
its failing cases failing. The
review findings on the capture run's reference and on the route
stages' comments are met: the README and the notes say what the
reference is independent of, and every flow comment that gives a reason
for leaving out a kit cell, rule or layer now cites the record or the
specification section behind it.

Release 1.5
-----------

Release 1.5 of Chugach-FRG is commit 083764c, tagged ``v1.5``. It adds
scan capture: a ``capture`` mode timed at both levels, a capture run on
the final netlists, and a scan description of every chain in the
hand-off. The RTL and the layouts are those of release 1.4, rebuilt
byte for byte, since no capture path needed a change.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 1.5
   * - timing modes
     - ``func``, ``isolated`` (top), ``shift``
     - also ``capture`` at both levels, signed off at the slow and fast
       corners; capture reads as shift (engine +1.182 ns setup, top
       +8.332 ns; hold +0.059 ns and +0.090 ns)
   * - capture cycle
     - never simulated
     - ``make check-capture``: 128 patterns through every chain of the
       final netlists against the synthesized netlists clocked once,
       every compared flop equal, masks named
   * - hand-off
     - 45 files
     - 59: the capture mode's constraints and timing models at three
       corners, and a checked scan description of each level
   * - flat timing across the engine boundary
     - functional mode
     - functional and capture modes

What was run
~~~~~~~~~~~~

From a clean checkout of 083764c with an empty ``build/``,
``make signoff THREADS=4`` took 69 minutes. Both levels gave SIGNOFF
PASS in every mode with the release bars and the density rules, with
every recorded figure equal to its value in ``runs/signoff.csv``; the
own checks with the capture run, the isolation runs, the hand-off and
scan description checks, ``make em`` and their failing cases passed.
Whole sign-off runs of both levels with the capture mode passed before
it (run records "Release runs" and "Scan capture timing").

Release 1.4
-----------

Release 1.4 of Chugach-FRG is commit 735b5a8, tagged ``v1.4``. It holds
both supply grids to the kit's current limits. The RTL, the layouts and
the hand-off are those of release 1.3, rebuilt byte for byte, since no
piece of either grid needed a change.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
   * - electromigration of the supply grids
     - not judged
     - ``make em``: every supply wire and via array of both levels held
       to the kit's current limits at 1.25 times the flood power, on
       sign-off's own segment currents, scaled to the busiest engine; the
       worst piece reaches 26.14% of its limit (top) and 12.53% (engine)
   * - supply taps
     - drop only
     - current at the drop target's load and its margin for each tap,
       for sizing the chip's TopMetal2 (integration notes, section
       "Current at each tap")
   * - signal and clock wires
     - not judged
     - a bound from the charge that each clock net and the hundred
       busiest nets move, at most 16.75% of the DC limit
   * - locked limits
     - ``shift`` at 40 ns
     - ``shift`` and ``capture`` at 40 ns; the project has no
       ``capture`` mode yet

What was run
~~~~~~~~~~~~

From a clean checkout of 735b5a8 with an empty ``build/``,
``make signoff THREADS=4`` took 57 minutes. Both levels gave SIGNOFF
PASS with the release bars and the density rules, with every recorded
figure equal to its value in ``runs/signoff.csv``; the own checks, the
isolation runs, the hand-off checks and their failing cases passed, and
``make em`` passed on the run's own currents and failed both of its bad
cases (run records "Release runs" and "Electromigration").

Release 1.3
-----------

Release 1.3 of Chugach-FRG is commit dbacdcd, tagged ``v1.3``. It
fills both levels and times them with their fill. The RTL, the cells and
every wire of both routed layouts are those of release 1.2, rebuilt byte
for byte, and the fill stage adds fill alone.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - fill
     - filler cells in the rows, no metal or Activ fill
     - a fill stage at each level (``7_fill``, ``8_fill``) with the
       kit's shapes on Activ and Metal1 to TopMetal2, in the database
       and the GDS
   * - density rules
     - not run
     - on in both sign-off configurations, met at both levels
   * - timing with fill
     - not run
     - every mode at the slow and fast corners on parasitics that take
       the fill as grounded metal, a bound; sign-off's figures leave the
       fill out, since its extraction reads no fill
   * - hand-off
     - unfilled GDS, parasitics of the routed layouts
     - filled GDS, grounded-fill parasitics, constraints and models
       built from the filled layouts
   * - model check
     - each port group's worst path
     - every port's worst setup and hold path

The engine's fill reads the top's TopMetal1 over the engines, so the
engine is filled once the top is routed. The chip must keep its own fill
out of the block and check the density of windows that straddle its
outline (integration notes, section "Fill and density").

What was run
~~~~~~~~~~~~

From a clean checkout of dbacdcd with an empty ``build/``,
``make signoff THREADS=4`` took 55 minutes. Both levels gave SIGNOFF
PASS with the release bars and the density rules, with every recorded
figure equal to its value in ``runs/signoff.csv``, and the own checks,
the isolation runs and their failing cases passed. The routed DEFs equal
those of release 1.2 (engine 58f4d9f4, top d863084b), and each filled
DEF (engine 030cf50a, top 456d1dcb) equals its routed one outside the
fill. The whole sign-off runs of both filled levels passed the kit's
main, extra and density rules. With the fill taken as grounded metal,
the engine keeps +0.422 ns of setup and +0.065 ns of hold slack and the
top +0.127 ns and +0.089 ns, +0.085 ns in the isolated mode as the
router reads it (run records "Release runs" and "Fill and density").

Release 1.2
-----------

Release 1.2 of Chugach-FRG is commit ef3cc92, tagged ``v1.2``. It
changes the hand-off views alone. The RTL and both layouts are those of
release 1.1, rebuilt byte for byte. The constraints changed only in
their header comments.

What changed
~~~~~~~~~~~~

In release 1.1 the hand-off carried the project's own constraints,
which source the sign-off command's helper to find each budget's
reference register, and Liberty views of the functional mode alone.
Release 1.2 replaces both:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.1
     - Release 1.2
   * - constraints
     - ``frg_top_func.sdc`` and so on, one file a mode, sourcing the
       helper
     - ``frg_top_<mode>_<corner>.sdc``, one plain file a mode and corner
       (15 in all), with the reference registers as literal pins and a
       reason above every exception
   * - timing models
     - ``frg_top_slow.lib`` and so on, functional mode
     - ``frg_top_<mode>_<corner>.lib`` for ``func``, ``isolated`` and
       ``shift`` (engine ``func`` and ``shift``) at every corner, 15 in
       all, each from a session of its own without driving cells
   * - checks in ``make views``
     - the manifest
     - the manifest, the hand-off constraints timed against the
       project's (1 ps), the models timed against flat timing (the
       specification's tolerance), and their failing cases

The functional models equal release 1.1's views apart from their library
names. The integration notes now say how each budget counts, which
insertion delay each clock has inside the block at each corner, and
which model serves which mode.

What was run
~~~~~~~~~~~~

From a clean checkout of ef3cc92 with an empty ``build/``,
``make signoff THREADS=4`` took 41 minutes. Both levels
gave SIGNOFF PASS with the release bars, with every recorded figure
equal to its value in ``runs/signoff.csv``, and the own checks, the
isolation runs and their failing cases passed. Both final DEFs equal
those of release 1.1 (engine 58f4d9f4, top d863084b). The hand-off
holds 45 files. All 240 comparisons of the hand-off constraints with the
project's were equal, and all 195 model slacks agreed with flat timing,
the largest difference 0.035 ns (run records "Release runs",
"Hand-off constraints" and "Timing models").

Release 1.1
-----------

Release 1.1 of Chugach-FRG is commit 33faba7, tagged ``v1.1``. It
changes the top's power grid alone, so that every supply tap lies on the
outline where the chip's TopMetal2 can reach it. The RTL, the
constraints, the engine's flow and the top's other stages are those of
release 1.0.

What changed
~~~~~~~~~~~~

In release 1.0 the five VSS taps lay on the inner edge straps, behind
the outer VDD strap on the north edge and the outer VDD_SW strap on the
south edge. The grid stage now breaks the outer strap for 30 um at each
VSS tap and runs VSS through the break to the edge, and the outer rail
passes the break on TopMetal1. Every tap is 20 um wide and 10 um deep
and touches the edge, with nothing of another net between it and the
edge on TopMetal2.

.. list-table::
   :header-rows: 1

   * - Tap
     - Release 1.0, x and y of the centre (um)
     - Release 1.1
   * - ``VSS_tap_south0``
     - 618.80, 20.00
     - 626.74, 5.00
   * - ``VSS_tap_south1``
     - 1,856.40, 20.00
     - 1,881.40, 5.00
   * - ``VSS_tap_south2``
     - 3,094.00, 20.00
     - 3,088.94, 5.00
   * - ``VSS_tap_north0``
     - 928.20, 2,074.12
     - 945.49, 2,089.12
   * - ``VSS_tap_north1``
     - 2,784.60, 2,074.12
     - 2,784.60, 2,089.12

The VDD and VDD_SW taps did not move. The engine's layout, the top's
cells and its signal routing are the same as in release 1.0, and so are
the timing, power, coverage and mutant figures.

What was run
~~~~~~~~~~~~

From a clean checkout of 33faba7 with an empty ``build/``,
``make signoff THREADS=4`` took 35 minutes. Both levels gave SIGNOFF
PASS with the release bars, every recorded figure equal to its value in
``runs/signoff.csv``, and the own checks, the isolation runs and their
failing cases passed. Both final DEFs equal those of the whole sign-off
runs before the release, which passed the main and the extra DRC rules
(run records "Release run" and "Top supply taps on the outline").

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - static drop of the top alone at the flood
     - VDD_SW 0.363%, VDD 0.384%, VSS 0.455%
     - VDD_SW 0.373%, VDD 0.384%, VSS 0.497%
   * - worst rail with both levels added, flood and 1.25 times
     - VSS 0.455% and 0.569%, with sources that the chip could not
       reach, or 0.968% and 1.21% fed where it could
     - VSS 0.497% and 0.621%
   * - setup and hold slack of the top
     - 0.155 ns, 0.090 ns
     - 0.155 ns, 0.090 ns

Open points
~~~~~~~~~~~

- The top's global route overflows by 3,290 tracks after the clock tree.
  Detailed routing clears it with no marker.
- Sign-off's drop check feeds a VSS tap as a 20 um square that reaches
  into the inner strap, so the 15 um leg of VSS from the edge is not in
  its figure. By hand it adds at most 0.78 mV.
- Density rules and fill are left to the chip.
- Power and drop rest on typical SRAM views and the testbench's flood.
- The memory fault run counts in whole sign-off runs but not at a
  release, and the top's mutant draw passes exactly at its bar.

Release 1.0
-----------

Release 1.0 of Chugach-FRG is commit 78d1b5e, tagged ``v1.0``. It holds
the frozen RTL (cb123ec), the testbench with its memory fault run, the
constraints by mode, the UPF, the flow of both levels and the sign-off
configuration. Everything in it is built from the checkout by
``make signoff``, and ``make views`` gathers the hand-off views.

What was run
~~~~~~~~~~~~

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
~~~~~~~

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
~~~~~~~~

``make views`` writes ``build/handoff/frg_engine`` and
``build/handoff/frg_top`` with GDS, LEF, Liberty at the slow, typical and
fast corners, the netlist and the netlist with supply pins, SPEF at the
sign-off RC corners, the SDC of each mode and the UPF, and
``build/handoff/MANIFEST`` with the stage and checksum of each file. The
integration notes say how to place, connect, time, test and power the
block.

Open points
~~~~~~~~~~~

- The top's global route overflows by 3,290 tracks after the clock tree,
  where the north channel's nets enter the band between two banks.
  Detailed routing clears it with no marker.
- The VSS taps lie behind the outer edge straps on TopMetal2, so a chip
  grid reaches them only along the inner straps from the die's west and
  east edges. The drop figures take a source on every tap. Release 1.1
  puts every tap on the outline.
- Density rules and fill are left to the chip.
- Power and drop rest on typical SRAM views and the testbench's flood.
- The memory fault run counts in whole sign-off runs but not at a
  release, and the top's mutant draw passes exactly at its bar.
