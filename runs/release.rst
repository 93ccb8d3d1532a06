Release runs
============

Release 1.7
-----------

Release 1.7 is commit 48fa246, tagged ``v1.7``. It carries the flow of
the first release run, the model check's correction, the abstract's
gate areas without a layer, the four RTL mends (budget joins, the
AXI4-Lite slave's two reset faults and the MBIST status crossing) and
the top's figures recorded from the working build of the mended RTL
(below). 48fa246 was cloned into a fresh folder beside the project's
lock, with an empty ``build/``, and ``make signoff THREADS=4`` ran from
01:10 to 02:29 UTC on 2026-12-24 (79 minutes) and ended with exit code
0. It rebuilt both levels, wrote and checked the hand-off views
(59 files; every hand-off constraint file times its level as the
project's constraints do; 21 models, 12,576 ports compared, 0 failed;
each damaged input failed), then::

    SIGNOFF PASS frg_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frg_top: 31 passed; not applicable: frozen, rebuilt, faults

Both runs held the release bars, and each record check passed with all
19 figures within their bounds. The top's DRC ran the main and density
rules on the filled top, with the engine taken as signed off by its own
run and the bank SRAMs as the kit's black boxes; a release run leaves
out the kit's extra rules (their run is below). The own checks, the
isolation runs with their bad case, the hand-off manifest's bad cases,
the fill check, ``make em``, ``make droop``, ``make hold-cells`` and
the pictures followed and passed, each failing case failing.

The layouts, equal byte for byte to the working build of 2d11a6b:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first eight digits
   * - engine ``6_final.def``
     - 93b450ff (release 1.6's)
   * - engine ``7_fill.def``, ``7_fill.gds``
     - d35b6646, 55c41bce
   * - top ``7_final.def``
     - 8e56c818
   * - top ``8_fill.def``, ``8_fill.gds``
     - 336efacb, 8f12b165

Figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine
     - Top
   * - setup / hold at sign-off
     - +0.626 / +0.057 ns
     - +0.652 / +0.087 ns
   * - with fill, flow timing (func setup, hold)
     - +0.404 / +0.065 ns
     - +0.503 / +0.089 ns; isolated +0.585 ns
   * - flat timing with fill, across the engine boundary
     -
     - +0.404 ns setup (+0.515 ns across), +0.067 ns hold (+0.390 ns
       across)
   * - cells after synthesis
     - 10,461
     - 20,837; 59,735 with the four engines
   * - cell area, wire
     - 311,612 um2, 1.39 m
     - 601,818 um2, 5.02 m
   * - power at the flood, typical
     - 37.93 mW
     - 205.21 mW with the engines
   * - static drop at 1.25 times the flood
     - VDD 0.033%, VSS 0.036%
     - VDD 0.449%, VDD_SW 0.500%, VSS 0.598% with both levels
   * - coverage (lines, branches)
     - 100%, 99.19%
     - 97.10%, 93.75%
   * - mutants (all, control)
     - 27 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - electromigration, supply grid, worst
     - 16.86% (VSS Metal1)
     - 33.58% (VDD Metal1, 0.26 um)
   * - electromigration, clock and signal bound
     - 14.82%
     - 19.42%
   * - droop, rail pair, worst
     - 0.721 mV
     - 16.497 mV (VDD), 18.044 mV (VDD_SW, ``u_engine3``)
   * - hold cells
     -
     - 442, none on a path under 0.5 ns of setup slack, nearest
       +0.957 ns
   * - scan capture, 128 patterns
     - 2,650 flops equal, 256 masked
     - 15,439 flops equal, 1,219 masked
   * - global route after the tree
     -
     - 570 tracks on 550 edges, all with free tracks; tightest area 114%;
       2 clock nets without their rule

The top's survivors of the mutant draws all have reasons on the
testbench page. One is new in the mended top: the timebase restart
flop without its reset, which shifts every tick by one ``clk`` cycle
after power-up. At a release the engine's draws leave 27 of 30 and 17
of 20, since a release does not count the memory fault run, which
catches one survivor of each draw (the March read enable and the
condition of its last element).

The kit's extra DRC rules
~~~~~~~~~~~~~~~~~~~~~~~~~

A release run of this size leaves the kit's extra rules out, so
sign-off's DRC was run alone on the release run's layouts, in the same
build, with every rule part (``signoff run signoff/frg_top.toml --only
drc -j 2`` and the same for the engine, 02:27 to 03:50 UTC, the top
alone on the machine for its extra part):

.. list-table::
   :header-rows: 1

   * - Level
     - Result
     - Markers, front-end, back-end, wells, density, extra
     - Time
   * - engine (``7_fill.gds`` 55c41bce)
     - PASS, 3 of 3 items
     - 0, 0, 0, 0, 0
     - 21 minutes
   * - top (``8_fill.gds`` 8f12b165)
     - PASS, 3 of 3 items
     - 0, 0, 0, 0, 1 inside ``u_engine2``'s outline, not counted
     - 59 minutes, about 7 GB for the extra part

The top's one extra marker is M3.d (least Metal3 area, 0.144 um2) on
a piece of 0.52 x 0.20 um at (985.965, 723.56) um, 2 um inside the
north edge of ``u_engine2``. The piece is the engine's own wiring.
Sign-off's layout of the top takes the engine as a black box and keeps
this piece of it without the engine's two via cells beside it, and it
does not count a marker inside a black box. In the engine's GDS the
piece joins the Metal3 pads of those vias into one polygon of
0.1449 um2, at the limit's side, and the engine's own run with the
extra rules reads no marker. The top's and the engine's extra rules
thereby passed on the release's layouts.

Release 1.7, second release run
-------------------------------

The second run was a clone of 47169e7 (the
flow of the first run with the model check's correction, the MBIST
status crossing mend and the budget join mend) with an empty
``build/``, built with ``make signoff THREADS=4`` from 20:47 UTC on
2026-12-23. The model check now compares each port under a bound
without clock latency at the endpoint that the model's arc holds
(``runs/timing_models``, "Ports bound without clock latency"), and the
run passed it::

    check: 21 models, 12576 ports compared, 249 n/a, 0 failed
    check: PASS
    models: the check failed all three damaged models of 2 modes, each on its damaged port, as it must

The engine's release sign-off then passed::

    SIGNOFF PASS frg_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's release sign-off failed its antenna check on three nets::

    FAIL  antenna      0 of 1 items passed, 92 s
            fail nets: 3 nets break an antenna rule: net14407 on Metal2 at u_engine0/cfg_min_first[2] (ratio 319.62, at most 200.00), net19037 on Metal2 at u_engine2/time_now[28] (ratio 312.64, at most 200.00), net9476 on Metal2 at u_engine2/scan_in[2] (ratio 244.31, at most 200.00)

Each of these nets runs a long Metal2 wire (270 um on ``net14407``) to
an engine pin on Metal2, and its diode beside the pin joins the wire
through a Metal3 jog, so the diode does not protect the Metal2. The
engine's abstract gives the gate area behind each input at the layer
where the engine's own wiring first reaches the gate (``LAYER Metal4``).
The router's antenna check counts the gate from that layer and passed
the three nets, while sign-off's check counts it from the pin's layer.
Checking the same ``7_final.def`` with each reading of the abstract
gave::

    router's check, abstract as written:           0 violations
    sign-off's check (OpenROAD), abstract as written: 3 violations
    router's check, gate area without its layer:   4 violations
    sign-off's check, gate area without its layer: 3 violations

The abstract now states the gate area without a layer
(``flow/common/abstract.tcl``), so the router repairs against sign-off's
count. The first release run's layout had passed the same check by
chance of its wiring. In the own checks started beside the sign-off in
the same build, ``make own-checks iso-netlist iso-bad views-bad fill-only
fill-only-bad hold-cells`` passed (exit 0, 11 minutes); ``make
hold-cells`` read 452 hold cells, none on a path under 0.5 ns of setup
slack, the nearest at +0.655 ns. The rest of the top's sign-off in that
run is listed below; since the antenna check failed, the run has no
SIGNOFF PASS.

Of the top's other checks in that run, these passed at the release
bars: lock, design, size, structure, placement, equiv, crossings,
bench, rtl, grid, parasitics, corners, electrical, slack, power,
routing, macros, clocks, constrained, exceptions, sdc, coverage, lvs,
gatesim, ir, mutants, drc and levels. DRC ran the main and density
rules on the filled top, with the engine taken as signed off by its own
run and the bank SRAMs as the kit's black boxes; a release run leaves
out the kit's extra rules. The record check failed on the six figures
that the mended RTL moved, against release 1.7's first figures::

    fail cell_area_um2: 5.9921e+05, recorded as 5.8298e+05 (within 1.17e+04)
    fail excepted_endpoints: 16060, recorded as 15644 (within 0.02)
    fail setup_slack_ns: 0.41387, recorded as 0.68643 (within 0.167)
    fail synth_cells: 20835, recorded as 19565 (within 391)
    fail timed_endpoints: 60074, recorded as 58854 (within 1.18e+03)
    fail wire_length_um: 4.9765e+06, recorded as 4.8466e+06 (within 9.69e+04)
    SIGNOFF FAIL frg_top (not signed off): 29 passed; failed: antenna, record; not applicable: frozen, rebuilt, faults

The power, 204.45 mW with the engines' own runs, stayed within its
record. ``runs/signoff.csv`` was not changed, because these figures are
of a layout that the antenna mend has since replaced. The top's
sign-off took 56 minutes of the run's 92. ``make em``, ``make droop`` and the
pictures did not run, because ``make signoff`` stops at a failed
sign-off.

Working build of the mended RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The working build of 2d11a6b carries all four RTL mends (budget
joins, the AXI4-Lite slave's two reset faults and the MBIST status
crossing) and the abstract's gate areas. ``make views THREADS=4``
rebuilt the top and wrote and checked the hand-off views; the model
check passed with every damaged model failing, as above. The engine's
routed layout stays release 1.6's (``6_final`` 93b450ff), and its fill
follows the top's wires. The top's routing stage placed 1,412 diodes
beside the engine pins, and its global route repaired the antenna
violations that it now counts (401 and 740 in its two passes, then 0);
the routing stage and the ECO report 0 antenna violations, and
sign-off's antenna checker (OpenROAD's ``check_antennas``) finds none on
``7_final.def``. The flow's timing of the routed top: slow corner
+0.644 ns setup, fast corner +0.087 ns hold.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first eight digits
   * - engine ``6_final.def``
     - 93b450ff (release 1.6's)
   * - engine ``7_fill.def``
     - d35b6646
   * - top ``7_final.def``
     - 8e56c818
   * - top ``8_fill.def``, ``8_fill.gds``
     - 336efacb, 8f12b165

The ``DIEAREA`` line and the ``PINS`` section equal the first release
run's, taps included.

Sign-off on that build, ``signoff run signoff/frg_top.toml --only
antenna,structure,equiv,crossings,placement,slack,electrical,exceptions,constrained
-j 4``, passed all nine checks::

    PASS  antenna      1 of 1 items passed, 47 s
    PASS  slack        90 of 90 items passed, 175 s
    figures: cell_area_um2=6.0182e+05 setup_slack_ns=0.65186 hold_slack_ns=0.087256 timed_endpoints=60091

Against the first release run's layout, setup fell from +0.686 to
+0.652 ns and hold rose from +0.063 to +0.087 ns, and the cell area rose
from 582,981 to 601,820 um2 with the budget queues' fifth entries, the
slave's two states and its synchronizers, and the diodes that the
antenna repair now adds, which were not counted apart. The top's
release sign-off, ``make em``, ``make droop`` and the pictures have not
run on it. The later commits up to this record change only the top's
extra benches and the documents, not the layout.

Release 1.7, first release run
------------------------------

The first run's flow is commit cf9b717, which was cloned
into a fresh folder beside the project's lock, with an empty
``build/``, and built with ``make signoff THREADS=4`` from 01:23 UTC on
2026-12-23. The run rebuilt both levels, wrote the hand-off views and
passed the hand-off constraint check with its three failing cases
failing, and then stopped with exit code 2 at 01:48, in the check of
the timing models against flat timing:

::

    check: FAIL top shift fast port rst_n setup model 37.795 flat 37.847 difference -0.052 tolerance 0.044 (flat 36.882 plus capture latency 0.965) (resets)
    check: FAIL top capture fast port rst_n setup model 37.795 flat 37.847 difference -0.052 tolerance 0.044 (flat 36.882 plus capture latency 0.965) (resets)
    check: 21 models, 12574 ports compared, 249 n/a, 2 failed

Every other port of the 21 models was within its tolerance. In the
shift and capture modes ``test_mode`` steers ``rst_n`` past the reset
synchronizer onto the reset tree that release 1.7 builds, which reaches
3,584 flops through four buffers instead of the 36 of release 1.6. The
tolerance is a share of the flat path's delay, and the path is now far
shorter, while the model lumps the tree's arrivals into one arc. That
is the likely cause; it was not traced further, and the check stands as
a miss. Sign-off, the own checks, the isolation runs, ``make em``,
``make droop``, ``make hold-cells`` and the pictures did not run in
``make signoff``.

The layouts of the run, equal byte for byte to a working build of the
same flow in which the figures of the run records were read:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first eight digits
   * - engine ``6_final.def``
     - 93b450ff (release 1.6's)
   * - engine ``7_fill.def``, ``7_fill.gds``
     - 1eecf8c2, 7e329e8c
   * - top ``7_final.def``
     - 656919e5
   * - top ``8_fill.def``, ``8_fill.gds``
     - f4c4dad0, aab8d508

The top's die area, pins and supply taps equal release 1.6's: the
``DIEAREA`` line and the whole ``PINS`` section of the routed DEF are
the same, taps included. The engine's filled DEF differs from release
1.6's only in where its TopMetal1 fill stands, since that fill keeps out
of the top's wires over the engine; the counts of fill shapes per layer
are equal.

Sign-off in the release run's build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the same clone and build, after ``make signoff`` had stopped,
``signoff run signoff/frg_engine.toml --release -j 4`` gave:

::

    SIGNOFF PASS frg_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/frg_top.toml --release -j 4`` then ran for 47
minutes and was ended unfinished by the end of the working session.
By then it had passed lock, design, size, structure, antenna, rtl,
crossings, placement, equiv, coverage, grid and lvs at the release bars
(LVS of the filled top clean), and had not yet reported its DRC, timing,
power, drop, bench, mutants, gatesim and record checks, so that run
gave the top no SIGNOFF PASS.

Runs on the working build
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off on the working build's top, with ``--only``:

- placement, routing, power, slack, constrained and exceptions with
  ``--record``: all passed; setup +0.686 ns, hold +0.063 ns at sign-off.
  The run had no engine sign-off run to take the engines' power from,
  so its power (52.45 mW) is the top's own. ``runs/signoff.csv`` took
  every figure that moved but the power, which stays release 1.6's
  204.611 mW. The figures moved for these reasons: setup rose from
  +0.214 to +0.686 ns with shorter wires and the larger scan flops; hold
  fell from +0.080 to +0.063 ns with a new set of hold cells; the cell
  area fell from 593,463 to 582,981 um2 and the wire from 5.23 to
  4.85 m, since the reset trees replaced 735 buffers with 535 and the
  route detours less; the timed endpoints fell by two, which was not
  traced.
- equiv, structure, crossings, clocks, electrical, antenna, frozen,
  macros and grid: all passed.
- drc, for the extra rules: not finished (README, open points). In the
  same run the density and well rules passed their parts, and the main
  rules, which had run for 50 minutes, were stopped by hand to leave the
  machine to the sign-off below, which runs them too.

``make hold-cells`` passed on the working build: 626 hold cells, none on
a path under 0.5 ns of setup slack, the nearest at +0.858 ns. CI
(``.ci/run`` on a clean clone of cf9b717 with an empty HOME) passed in
27 minutes.

Release 1.6
-----------

Release 1.6 is commit 9d11f1d, tagged ``v1.6``.

9d11f1d was cloned into a fresh folder beside the project's lock, with
an empty ``build/``, and built with ``make signoff THREADS=4``, which
took 170 minutes by the machine's clock (15:30 to 18:20 UTC on 2026-12-22, the sign-off of the top alone 98 minutes) and ended with exit
code 0. Both levels gave SIGNOFF PASS with the release bars and the
density rules, every recorded figure within its bound, and the rules
after them (the own checks, the isolation runs and their bad cases, the
hand-off manifest's bad cases, the fill check, ``make em``, ``make
droop`` and ``make hold-cells``) passed with every failing case
failing:

::

    manifest: 59 files in build/handoff/MANIFEST
    SIGNOFF PASS frg_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frg_top: 31 passed; not applicable: frozen, rebuilt, faults
    flat: worst setup slack 0.191 ns (slow), across the engine boundary 0.396 ns
    flat: worst hold slack 0.066 ns (fast), across the engine boundary 0.367 ns
    em: both levels' grids and signal bounds pass, and every bad case failed
    droop: frg_engine VDD: 21067 decap cells, 697.2 pF; worst region x900 y151.2 0.320 mV on VDD, 0.694 mV on the pair against 9.0 mV; at half the burst 1.387 mV
    droop: PASS frg_engine, tables in build/droop/frg_engine.txt
    droop: frg_top VDD: 91954 decap cells, 3132.1 pF; worst region x1875 y680.4 8.789 mV on VDD, 18.291 mV on the pair against 27.0 mV; at half the burst 36.581 mV
    droop: frg_top VDD_SW: 84268 decap cells, 2788.9 pF; worst region u_engine3 6.443 mV on VDD_SW, 18.170 mV on the pair against 27.0 mV; at half the burst 36.341 mV
    droop: PASS frg_top, tables in build/droop/frg_top.txt
    hold_cells: 569 hold cells in 7_final at the slow corner, 0 on paths under 0.500 ns of setup slack, worst 0.799 ns at hold20514
    description: PASS frg_engine, 4 chains and 2906 flops as in the netlists
    description: PASS frg_top, 20 chains and 16488 flops as in the netlists
    capture: PASS engine, 128 patterns, masks in build/checks/capture/engine.masks
    capture: PASS top, 128 patterns, masks in build/checks/capture/top.masks
    check: 21 models, 12576 ports compared, 249 n/a, 0 failed

Its routed and filled DEFs, final netlists and filled GDS files equal
those of the first release run below byte for byte (the checksums in the
table), so every figure of that run holds for the release.

First release run
~~~~~~~~~~~~~~~~~

This section records the first release run of release 1.6, made
from a commit that is not kept in the history. Its flow files,
scripts, constraints and make rules equal the tagged release's, which
adds the top's figures recorded again in ``runs/signoff.csv`` (below)
and the records.

That commit was cloned into a fresh folder beside the project's lock,
with an empty ``build/``, and built with ``make signoff THREADS=4``,
which took 76 minutes (04:29 to 05:45 UTC on 2026-12-22) and ended with
exit code 2: the engine gave SIGNOFF PASS with every recorded figure
within its bound, and the top gave SIGNOFF FAIL on the record check
alone, with every other check passing:

::

    SIGNOFF PASS frg_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 15644, recorded as 15648 (within 0.02)
    SIGNOFF FAIL frg_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The top's recorded figures had come from its whole run of the first
decap flow, whose ECO put back the old plain fill; the two ECO changes
after it left the top's netlist with 4 fewer excepted endpoints. The
top's figures were then recorded again from sign-off's placement,
routing, slack, constraint and exception checks (``--only ...
--record``) on a working build whose final and filled DEFs and GDS
files equal the release run's byte for byte. That partial run read the
top's power as 53.061 mW, because without the whole run it leaves the
engines' power out, so the power figure stays the whole run's 204.611
mW of the first decap flow, which the release run read as 204.616 mW.

The make rules that ``make signoff`` runs after the two sign-off runs
(the own checks, the isolation runs and their bad cases, the hand-off
manifest's bad cases, the fill check, ``make em``, ``make droop`` and
``make hold-cells``) were then run in the release build on its own
layouts, in 7 minutes, and passed with every failing case failing. In
the same build, with the figures recorded again and nothing rebuilt,
the top's release sign-off was run again (``signoff run
signoff/frg_top.toml --release -j 4``, 06:07 to 06:51 UTC, 44 minutes)
and passed, the record check with all 19 figures within their bounds:

::

    PASS  drc          3 of 3 items passed, 2156 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS frg_top: 31 passed; not applicable: frozen, rebuilt, faults

So with the figures as the release records them, both levels give
SIGNOFF PASS with the release bars and the density rules on the layouts
that the clean run built, and the rules after them pass; the one ``make
signoff`` from a clean checkout in this run stopped at the top's record
check.

The layouts of release 1.6, from the release run:

.. list-table::
   :header-rows: 1

   * - File
     - Engine
     - Top
   * - routed DEF (``6_final``, ``7_final``)
     - 93b450ff
     - eb716b81
   * - filled DEF (``7_fill``, ``8_fill``)
     - 7f87287d
     - c3e4ef77
   * - final netlist
     - e87cfd49
     - 315040f3
   * - filled GDS
     - 256587c0
     - 4fa87150

The release run's verdicts and checks:

::

    SIGNOFF PASS frg_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    check: 21 models, 12576 ports compared, 249 n/a, 0 failed
    description: PASS frg_engine, 4 chains and 2906 flops as in the netlists
    description: PASS frg_top, 20 chains and 16488 flops as in the netlists
    manifest: 59 files in build/handoff/MANIFEST
    capture: PASS engine, 128 patterns, masks in build/checks/capture/engine.masks
    capture: PASS top, 128 patterns, masks in build/checks/capture/top.masks
    flat: worst setup slack 0.191 ns (slow), across the engine boundary 0.396 ns
    flat: worst hold slack 0.066 ns (fast), across the engine boundary 0.367 ns
    em: both levels' grids and signal bounds pass, and every bad case failed
    droop: frg_engine VDD: 21067 decap cells, 697.2 pF; worst region x900 y151.2 0.320 mV on VDD, 0.694 mV on the pair against 9.0 mV; at half the burst 1.387 mV
    droop: frg_top VDD: 91954 decap cells, 3132.1 pF; worst region x1875 y680.4 8.789 mV on VDD, 18.291 mV on the pair against 27.0 mV; at half the burst 36.581 mV
    droop: frg_top VDD_SW: 84268 decap cells, 2788.9 pF; worst region u_engine3 6.443 mV on VDD_SW, 18.170 mV on the pair against 27.0 mV; at half the burst 36.341 mV
    droop: PASS frg_engine, tables in build/droop/frg_engine.txt
    droop: PASS frg_top, tables in build/droop/frg_top.txt
    hold_cells: 569 hold cells in 7_final at the slow corner, 0 on paths under 0.500 ns of setup slack, worst 0.799 ns at hold20514

A release of over 10,000 cells leaves the kit's extra DRC rules out, so
both levels' release runs checked the main and density rules (0
markers). Sign-off's DRC alone, with the main, extra and density rules,
ran on the same layouts in the working build: no marker at the engine;
at the top, no marker in the main and density decks and in four of the
six parts of the extra rules, while the other two were killed by the
machine's out-of-memory killer and did not report (run record
"Decoupling").

Release 1.5
-----------

Release 1.5 is commit 083764c, tagged ``v1.5``. It was cloned into a
fresh folder beside the project's lock, with an empty ``build/``, and
built with ``make signoff THREADS=4``, which took 69 minutes (21:26 to
22:35 UTC on 2026-12-21, 4,148 s) and ended with exit code 0. The rule
is that of release 1.4; ``make views`` within it now also writes and
checks the scan descriptions, and the own checks now hold the capture
run and its broken engines and time flat in the capture mode too.

No capture path needed an ECO, so every layout is that of release 1.4:
the routed DEFs begin with 58f4d9f4 (engine) and d863084b (top), the
filled DEFs with 030cf50a and 456d1dcb, the netlists with 1ee99aac and
efdbe005, and the filled GDS files with 354e530e and 989c2df4, all
equal to release 1.4's.

::

    SIGNOFF PASS frg_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frg_top: 31 passed; not applicable: frozen, rebuilt, faults
    check: 21 models, 12576 ports compared, 249 n/a, 0 failed
    scan description: frg_engine_scan.txt frg_top_scan.txt in build/handoff_scan, each equal to its netlists
    scan description: the check failed the two swapped flops, as it must
    manifest: 59 files in build/handoff/MANIFEST
    capture: PASS engine, 128 patterns, masks in build/checks/capture/engine.masks
    capture: PASS top, 128 patterns, masks in build/checks/capture/top.masks
    capture: the run failed every broken engine, each for its own reason, as it must
    checks: every own check passed, and each failed its bad input
    em: both levels' grids and signal bounds pass, and every bad case failed

Both sign-off runs timed every mode, capture included, at the slow and
fast corners and passed with the release bars and the density rules
(drc 426 s at the engine and 2,213 s at the top). The record check found
all 19 figures of each level equal to ``runs/signoff.csv``, which the
whole runs with the capture mode had written (run record "Scan capture
timing"). The hand-off holds 59 files, 21 constraint files and 21 models
among them, and its constraint check made 336 comparisons, every one
equal. Flat timing gave +0.127 ns of setup and +0.068 ns of hold in
``func`` and +8.243 ns and +0.068 ns in ``capture``. The capture run
compared 2,650 engine flops and 15,335 top flops in 128 patterns with no
difference, as in its run record, and ``make em`` gave the figures of
release 1.4.

Release 1.4
-----------

Release 1.4 is commit 735b5a8, tagged ``v1.4``. It was cloned into a
fresh folder beside the project's lock, with an empty ``build/``, and
built with ``make signoff THREADS=4``, which took 57 minutes (18:26 to
19:23 UTC on 2026-12-21, 3,415 s) and ended with exit code 0. The rule
is that of release 1.3, with ``make em`` at its end. Two earlier starts
of this run, at 3420a7f and a0ccb4d, were stopped in the flow stages
before sign-off, because the electromigration check changed under them
(the busiest cut of each via array, then the check that the sources
feed each net's load); neither reached a verdict.

No piece of either grid came near its current limit, so the grid did not
change, and every layout is that of release 1.3: the routed DEFs begin
with 58f4d9f4 (engine ``6_final``) and d863084b (top ``7_final``), the
filled DEFs with 030cf50a (engine ``7_fill``) and 456d1dcb (top
``8_fill``), and the netlists with 1ee99aac and efdbe005, as before; both
filled GDS files are byte for byte those of release 1.3. The locked
limits now also name a ``capture`` mode, which the project does not have
yet, so sign-off notes that it matches no mode and judges nothing more.

::

    SIGNOFF PASS frg_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frg_top: 31 passed; not applicable: frozen, rebuilt, faults
    checks: every own check passed, and each failed its bad input
    iso: the isolation run failed with the clamps open, on the RTL and on the netlists, as it must
    views: the manifest failed a missing file and a changed one, as it must
    fill: the check failed a moved cell, as it must
    em: u_engine3 figures: power_mw=37.927
    em: PASS frg_engine: worst 12.53% of the kit's limit at 1.25 times the flood power (VSS Metal1 0.0451 mA of 0.360 mA, width 0.26 um, at (851.32, 185.22)-(851.41, 184.72)), margin 87.5% to the 105 C limits
    em: PASS frg_top: worst 26.14% of the kit's limit at 1.25 times the flood power (VSS TopMetal1 23.5277 mA of 90.000 mA, width 6.00 um, at (942.24, 2047.50)-(942.24, 2053.38)), margin 73.9% to the 105 C limits
    em: PASS frg_engine signal bound: worst 15.25% (clock net clknet_leaf_4_clk, 0.0915 mA on Metal5 0.20 um), over 567 clock nets and 100 others
    em: PASS frg_top signal bound: worst 16.75% (signal net net3431, 0.0603 mA on Metal1 0.16 um), over 1178 clock nets and 100 others
    em: both levels' grids and signal bounds pass, and every bad case failed

Both sign-off runs passed with the release bars and the density rules
(drc 364 s at the engine and 1,950 s at the top), and the record check
found all 19 figures of each level equal to ``runs/signoff.csv``, which
therefore needed no change. The hand-off checks passed as in release
1.3 (240 constraint comparisons equal; 15 models, 9,150 ports, 204 n/a,
none failed, each damaged model failed on its damaged port), and the
hand-off holds the same 45 files. ``make em`` read this run's own
sign-off folders and ran sign-off's power check on the three engines
that its engine configuration does not simulate; its tables are those of
the run record "Electromigration", where every figure comes from this
run. CI (``.ci/run`` on a clean clone of 735b5a8, empty ``HOME``)
passed in 13 minutes beside this run.

Release 1.3
-----------

Release 1.3 is commit dbacdcd, tagged ``v1.3``. It was cloned into a
fresh folder beside the project's lock, with an empty ``build/``, and
built with ``make signoff THREADS=4``, which took 55 minutes (14:37 to
15:31 UTC on 2026-12-21, 3,280 s) and ended with exit code 0. The rule
is that of release 1.2, with the fill of both levels in ``make top``,
the density rules in both sign-off configurations, and ``make fill-only
fill-only-bad`` after the own checks.

The routed DEFs came out byte for byte equal to those of release 1.2:
the engine's ``6_final`` begins with 58f4d9f4 and the top's ``7_final``
with d863084b, and the netlists are those of release 1.2 too (engine
1ee99aac, top efdbe005). The filled DEFs begin with 030cf50a (engine
``7_fill``) and 456d1dcb (top ``8_fill``), equal to those of the build in
which the whole runs were made, and so are both filled GDS files. Each
filled DEF equals its routed one outside its ``FILLS`` section, line for
line (``make fill-only``), so the cells, their places, the supply wires
and the signal wires are those of release 1.2::

    fill: build/engine/7_fill.def against build/engine/6_final.def
    fill: 371278 lines of cells, pins, supply and signal wires equal
    fill: build/top/8_fill.def against build/top/7_final.def
    fill: 938292 lines of cells, pins, supply and signal wires equal
    fill: the check failed a moved cell, as it must
    handoff: every hand-off constraint file times its level as the project's constraints do
    check: 15 models, 9150 ports compared, 204 n/a, 0 failed
    models: the check failed all three damaged models, each on its damaged port, as it must
    manifest: 45 files in build/handoff/MANIFEST
    SIGNOFF PASS frg_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frg_top: 31 passed; not applicable: frozen, rebuilt, faults
    checks: every own check passed, and each failed its bad input
    iso: the isolation run failed with the clamps open, on the RTL and on the netlists, as it must
    views: the manifest failed a missing file and a changed one, as it must

Both sign-off runs read the density rules, and the drc check passed at
both levels with no marker (619 s at the engine and 1,431 s at the top,
against 565 s and 1,093 s in release 1.2). The record check compared 19
figures of each level with ``runs/signoff.csv`` and every one equalled
its recorded value, since sign-off's extraction reads no fill, so the
file needed no change. Flat timing across the engine boundary, now on
the parasitics that take the fill as grounded metal, gave +0.127 ns of
setup (+0.294 ns across an engine boundary) and +0.068 ns of hold
(+0.377 ns across). ``clk`` reaches the bridge 0.105 ns after ``aclk``
at the slow corner, as before.

The whole sign-off runs of the filled levels with the kit's extra rules
and the density rules were made in another build of the same commit,
whose DEFs and GDS files are byte for byte those of the release, and
passed at both levels (run record "Fill and density"). The hand-off
holds 45 files, with the filled GDS of both levels and the grounded-fill
parasitics. Its ``MANIFEST`` names the commit as ``v1.2-27-gdbacdcd``,
since the tag came after the run. CI (``.ci/run`` on a clean clone of
dbacdcd, empty ``HOME``) passed in 14 minutes beside these runs.

After the tag, f10b07d stopped the fill script from reading the whole
layout a second time, and 3a80dcc dropped an unused entry from the top's
stage list. ``make engine-fill top-fill THREADS=8`` on the release's
layouts then wrote both filled DEFs and GDS files byte for byte as the
release did, and the grounded-fill parasitics equal but for their date,
with the same timing in every mode.

Release 1.2
-----------

Release 1.2 is commit ef3cc92, tagged ``v1.2``. It was cloned into a
fresh folder beside the project's lock, with an empty ``build/``, and
built with ``make signoff THREADS=4``, which took 41 minutes (08:56 to
09:37 UTC on 2026-12-21, 2,432 s) and ended with exit code 0. The rule
is that of release 1.1, and ``make views`` within it now also writes
the hand-off constraints and the timing models, times both against the
routed levels with their failing cases, and then writes the manifest.

Both final DEFs came out byte for byte equal to those of release 1.1:
the engine's begins with 58f4d9f4 and the top's with d863084b. The
netlists are those of release 1.1 too (engine 1ee99aac, top efdbe005).
So every layout figure of release 1.1 holds for release 1.2.

::

    handoff: every hand-off constraint file times its level as the project's constraints do
    handoff: the check failed a budget counted from the clock port, a dropped exception and an unplain file, as it must
    check: 195 slacks compared, 15 n/a, 0 groups failed
    check: PASS
    models: the check failed both damaged models, as it must
    manifest: 45 files in build/handoff/MANIFEST
    SIGNOFF PASS frg_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frg_top: 31 passed; not applicable: frozen, rebuilt, faults
    checks: every own check passed, and each failed its bad input
    iso: the isolation run failed with the clamps open, on the RTL and on the netlists, as it must
    views: the manifest failed a missing file and a changed one, as it must

The record check compared 19 figures of each level with
``runs/signoff.csv``, and every one equalled its recorded value. The own
checks gave the figures of release 1.1: flat timing 0.154 ns setup
(0.331 ns across an engine boundary) and 0.057 ns hold (0.308 ns
across), ``clk`` 0.105 ns after ``aclk`` at the bridge at the slow
corner.

The 240 comparisons of the hand-off constraints with the project's were
all equal to 1 fs (run record "Hand-off constraints"). The 195 model
slacks agreed with flat timing within their tolerances of 0.007 to
0.082 ns, the largest difference 0.035 ns at the top and 0.027 ns at the
engine, and the nearest to its tolerance the top's ``tdo`` setup at the
fast corner, 0.017 against 0.019 ns (run record "Timing models", whose
table this run repeated). ``build/handoff`` holds 45 files and
``MANIFEST``, which names the commit as ``v1.1-25-gef3cc92``, since the
tag came after the run. In place of release 1.1's five constraint files
and six functional Liberty views, it holds 15 constraint files and 15
models.

CI (``.ci/run`` on a clean clone of ef3cc92, empty ``HOME``) passed in
16 minutes beside this run.

After the tag, 34cf201 renamed the loop variable in the top's settings,
which had left ``corner`` set to ``fast`` in every script that sources
them, and simplified two check scripts. The settings are an input of
every top stage, so ``make views THREADS=4`` was run again on a clean
clone of 34cf201 with an empty ``build/`` (5 minutes, exit 0). Both
final DEFs and every file of the hand-off came out equal to the
release's, apart from the commit named in the constraints' headers and
the date in the SPEF headers. All 240 constraint comparisons were equal,
the 195 model slacks agreed as before, and every failing case failed.

Release 1.1
-----------

Release 1.1 is commit 33faba7, tagged ``v1.1``. It was cloned into a
fresh folder beside the project's lock, with an empty ``build/``, and
built with ``make signoff THREADS=4``, which took 35 minutes (05:52 to
06:28 UTC on 2026-12-21) and ended with exit code 0. The rule is the one
of release 1.0: both levels from RTL to GDS with their timing at each
corner, the views and their manifest, sign-off of each level with the
release bars, then ``make own-checks iso-netlist iso-bad views-bad``.

Both final DEFs came out byte for byte equal to those of the whole runs
of release 1.1 (run record "Top supply taps on the outline"): the top's
begins with d863084b and the engine's with 58f4d9f4, the engine's of
release 1.0. So every layout figure of those runs holds for the release,
the extra DRC rules included.

::

    SIGNOFF PASS frg_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frg_top: 31 passed; not applicable: frozen, rebuilt, faults
    checks: every own check passed, and each failed its bad input
    iso: the isolation run failed with the clamps open, on the RTL and on the netlists, as it must
    views: the manifest failed a missing file and a changed one, as it must

The record check compared 19 figures of each level with
``runs/signoff.csv``, and every one equalled its recorded value. The
figures of release 1.0 below hold for release 1.1 as well, apart from
the top's drop, which is VDD_SW 0.373%, VDD 0.384% and VSS 0.497% at the
flood. The own checks gave the same flat timing (0.154 ns setup,
0.331 ns across an engine boundary, 0.057 ns hold, 0.308 ns across) and
the same bridge skew (0.105 ns at the slow corner), and the reset and
isolation runs on the final netlists (engine 1ee99aac, top efdbe005)
left no port unknown.

An earlier run of the same rule on a clone in a folder without the lock
beside it (started 04:56 UTC, 44 minutes) gave the same verdicts, with
the lock check not applicable at either level, and the same DEFs.

``build/handoff`` holds 26 files of the two levels and ``MANIFEST``,
which names commit 33faba7. Its LEF of ``frg_top`` gives every VSS tap
on the outline::

    PIN VSS_tap_south0  RECT 616.74 0 636.74 10
    PIN VSS_tap_south1  RECT 1871.4 0 1891.4 10
    PIN VSS_tap_south2  RECT 3078.94 0 3098.94 10
    PIN VSS_tap_north0  RECT 935.49 2084.12 955.49 2094.12
    PIN VSS_tap_north1  RECT 2774.6 2084.12 2794.6 2094.12

Release 1.0
-----------

Release 1.0 is commit 78d1b5e, tagged ``v1.0``. It was cloned into a
fresh folder with an empty ``build/`` and built with
``make signoff THREADS=4``, which took 38 minutes (00:45 to 01:23 UTC on
2026-12-21) and ended with exit code 0. The rule builds both levels from
RTL to GDS with their timing at each corner, writes the views and the
manifest (``make views``), runs
``signoff run signoff/frg_engine.toml --release -j 4`` and the same for
``frg_top``, and then ``make own-checks iso-netlist iso-bad views-bad``.

Both final DEFs came out byte for byte equal to those of the third whole
runs (``engine_signoff``, ``top_signoff``), so every layout figure of
those runs holds for the release.

Verdicts
~~~~~~~~

::

    SIGNOFF PASS frg_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frg_top: 31 passed; not applicable: frozen, rebuilt, faults
    checks: every own check passed, and each failed its bad input
    iso: the isolation run failed with the clamps open, on the RTL and on the netlists, as it must
    views: the manifest failed a missing file and a changed one, as it must

The record check compared 19 figures of each level with
``runs/signoff.csv``, and every one equalled its recorded value. The
release bars leave the kit's extra DRC rules out of a level of over
10,000 cells, so both levels ran the main deck (590 rules) here. Both
passed the main and the extra rules in their third whole runs on the
same layouts. The memory fault run is an extra bench, which a release
does not count, so the mutant and coverage figures below are those of
the main bench alone.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - frg_engine
     - frg_top
   * - setup slack, slow corner
     - 0.639 ns
     - 0.155 ns
   * - hold slack, fast corner
     - 0.059 ns
     - 0.090 ns
   * - power over the flood, typical corner
     - 37.9 mW
     - 203.1 mW
   * - static drop at the flood (limit 0.4% in the engine, 1.2% at the top)
     - VDD 0.028%, VSS 0.031%
     - VDD_SW 0.363%, VDD 0.384%, VSS 0.455%
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - line and branch coverage
     - 100%, 99.2%
     - 97.2%, 93.7%
   * - mutants caught, all and control
     - 27 of 30, 17 of 20
     - 26 of 30, 18 of 20
   * - gate-level runs, synthesized and final netlists
     - 20 of 20
     - 20 of 20
   * - cells at synthesis, standard-cell area
     - 10,461, 311,612 um2
     - 19,606, 581,513 um2
   * - rate per port, latency
     - 60.01 Mpps, 8 cycles
     - 60.01 Mpps, 8 cycles

The own checks on the release's layouts gave a flat setup slack of
0.154 ns (0.331 ns across an engine boundary) and a flat hold slack of
0.057 ns (0.308 ns across a boundary), with sign-off's parasitics of
this run. ``clk`` reaches the bridge's registers 0.105 ns after ``aclk``
at the slow corner and 0.061 ns after it at the fast corner. Scan
shifts through all 20 chains of the top (16,488 flops) and the four
chains of the engine. The reset and isolation runs on the final netlists
(engine 1ee99aac, top efdbe005 by their SHA-256) leave no port unknown.

``build/handoff`` holds 26 files of the two levels and ``MANIFEST``,
which names commit 78d1b5e, the stage of each file and its SHA-256.
