Runs
====

Each row is a run that decided something, with the commit of the RTL or
flow that it ran on. Setup figures are at the slow corner (1.08 V,
125 C) and hold at the fast corner, with 5% derates and 250 ps of setup
uncertainty. Overflow is global-route overflow in gcell edges. DRC is
the router's own count unless the row says sign-off. Area is the
standard-cell area without the SRAMs. The records beside this page give
the paths, reports and causes.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first engine, RTL 03ad4d6
     - engine
     - placement
     - 0.808
     - 0
     - -0.697 (ideal clock)
     - 36
     -
     - 244,564
     - engine_layout
   * - queue depth 12, RTL 08c7b46
     - engine
     - placement
     - 0.748
     - 0
     - -0.691 (ideal clock)
     - 17
     -
     - 296,783
     - engine_layout
   * - queue depth 12, RTL 08c7b46
     - engine
     - routed
     - 0.789
     - 0
     - 0.049
     - 19 (global route)
     - 0
     - 311,980
     - engine_layout
   * - whole sign-off, RTL 08c7b46
     - engine
     - sign-off (FAIL: gatesim, mutants)
     - 0.639
     - 0
     - 0.059
     -
     - 0 (sign-off)
     - 311,612
     - engine_signoff
   * - second whole sign-off, RTL 08c7b46, testbench f12849b
     - engine
     - sign-off PASS
     - 0.639
     - 0
     - 0.059
     -
     - 0 (sign-off)
     - 311,612
     - engine_signoff
   * - band 563 um
     - top
     - placement
     - -0.392
     - -6.26
     - -0.406 (ideal clock)
     - 839
     -
     -
     - top_layout
   * - band 643 um, bank strips blocked
     - top
     - placement
     - 0.235
     - 0
     - -0.466 (ideal clock)
     - 2
     -
     -
     - top_layout
   * - first routed top
     - top
     - routed, sign-off timing and layout groups
     - 0.260
     - 0
     - 0.053
     - 1
     - 0
     - 583,504
     - top_layout
   * - rebuild at RTL freeze, cb123ec
     - top
     - routed
     - 0.255
     - 0
     - 0.033
     - 7 (placement)
     - 0
     - 583,582
     - top_layout
   * - whole sign-off, cb123ec
     - top
     - sign-off (FAIL: bench resets test, levels)
     - 0.009
     - 0
     - 0.008
     -
     - 0 (sign-off, main deck)
     - 583,582
     - top_signoff
   * - second whole sign-off, cb123ec, testbench f12849b
     - top
     - sign-off PASS
     - 0.009
     - 0
     - 0.008
     -
     - 0 (sign-off, main deck)
     - 583,582
     - top_signoff
   * - ``make signoff`` from a clean checkout of 1bf7b77
     - both
     - sign-off PASS at both levels, own checks and isolation runs pass
     - 0.639 / 0.009
     - 0
     - 0.059 / 0.008
     -
     - 0 (sign-off)
     - 311,612 / 583,582
     - engine_signoff, top_signoff
   * - extra DRC rules on the earlier top's GDS, RTL cb123ec
     - top
     - sign-off (``--only drc``, extra rules)
     -
     -
     -
     -
     - 0 (sign-off, main and extra rules, 22 minutes)
     - 583,582
     - top_closure
   * - placement trial, north and south channels both free of cells
     - top
     - placement (rejected)
     -
     -
     -
     - 9,675 (placement)
     -
     -
     - top_closure
   * - trial, the gap between banks 0 and 1 free of cells as well
     - top
     - clock tree (rejected)
     - 0.177
     - 0
     - 0.101
     - 20,624 (global route after the tree)
     -
     -
     - top_closure
   * - aclk balanced to clk, north channel free of cells, flow 2eb0799, RTL cb123ec
     - top
     - routed, with the timing ECO
     - 0.154
     - 0
     - 0.090
     - 3,290 (global route)
     - 0
     - 581,513
     - top_closure
   * - the same layout, sign-off timing and layout groups with the extra DRC rules
     - top
     - sign-off (``--only``), every group run passes
     - 0.155
     - 0
     - 0.090
     -
     - 0 (sign-off, main and extra rules)
     - 581,513
     - top_closure
   * - third whole sign-off, the same layout
     - top
     - sign-off (FAIL: gatesim from one random start, mended in the testbench)
     - 0.155
     - 0
     - 0.090
     -
     - 0 (sign-off, main and extra rules)
     - 581,513
     - top_signoff
   * - third whole sign-off, engine RTL 08c7b46, testbench 608b7c2
     - engine
     - sign-off PASS
     - 0.639
     - 0
     - 0.059
     -
     - 0 (sign-off)
     - 311,612
     - engine_signoff
   * - release 1.0, ``make signoff`` from a clean checkout of 78d1b5e
     - both
     - sign-off PASS at both levels with the release bars, own checks and isolation runs pass
     - 0.639 / 0.155
     - 0
     - 0.059 / 0.090
     -
     - 0 (sign-off, main deck)
     - 311,612 / 581,513
     - release
   * - gate simulation alone after the testbench fix, the third run's top layout
     - top
     - sign-off (``--only gatesim``), 20 of 20
     -
     -
     -
     -
     -
     - 581,513
     - top_signoff
   * - VSS fed only at the ends of the inner edge straps, release layout
     - top
     - sign-off (``--only ir``), VSS 0.937%
     -
     -
     -
     -
     -
     - 581,513
     - ir
   * - every supply tap on the outline, flow cb19b90, rebuilt from an empty build folder
     - top
     - routed, with the timing ECO; engine, cells and signal routing equal to release 1.0
     - 0.154
     - 0
     - 0.090
     - 3,290 (global route)
     - 0
     - 581,513
     - top_taps
   * - whole sign-off, release 1.1 layouts, engine unchanged
     - engine
     - sign-off PASS
     - 0.639
     - 0
     - 0.059
     -
     - 0 (sign-off, main and extra rules)
     - 311,612
     - top_taps
   * - whole sign-off beside the engine's run, release 1.1 layout
     - top
     - stopped: LVS read the engine's folder while that run was writing it
     -
     -
     -
     -
     -
     - 581,513
     - top_taps
   * - whole sign-off, release 1.1 layout, after the engine's run
     - top
     - sign-off PASS
     - 0.155
     - 0
     - 0.090
     -
     - 0 (sign-off, main and extra rules)
     - 581,513
     - top_taps
   * - release 1.1, ``make signoff`` from a clean checkout of 33faba7
     - both
     - sign-off PASS at both levels with the release bars, own checks and isolation runs pass
     - 0.639 / 0.155
     - 0
     - 0.059 / 0.090
     -
     - 0 (sign-off, main deck)
     - 311,612 / 581,513
     - release
   * - timing models of every mode and corner against flat timing, release 1.1 layouts, d728729
     - both
     - 15 models, 195 slacks within tolerance, both damaged models fail
     -
     -
     -
     -
     -
     -
     - timing_models
   * - release 1.2, ``make signoff`` from a clean checkout of ef3cc92
     - both
     - sign-off PASS at both levels with the release bars; DEFs equal to release 1.1; hand-off constraints equal in 240 comparisons, models within tolerance
     - 0.639 / 0.155
     - 0
     - 0.059 / 0.090
     -
     - 0 (sign-off, main deck)
     - 311,612 / 581,513
     - release, handoff_constraints
   * - ``make views`` from a clean checkout of 34cf201, top settings without a leaked corner
     - both
     - views and both checks pass; DEFs and hand-off files equal to release 1.2
     -
     -
     -
     -
     -
     - 311,612 / 581,513
     - release
   * - per-port model check, release 1.2 layouts, 95085eb
     - both
     - 9,150 ports within their own tolerances, 204 n/a; three damaged models fail, one behind its group's worst
     -
     -
     -
     -
     -
     -
     - timing_models
   * - timer comparisons, release 1.2 layouts, df355b9
     - both
     - isolated top 0.040 ns from the router's joint-input model on one arc; reference registers within 1.1 ps
     -
     -
     -
     -
     -
     -
     - isolated_timing, handoff_constraints
   * - first fill plans on grounded fill, flow between 4489533 and 9d2bdde
     - both
     - filled; engine lost 0.39 ns with no density target, top isolated at -0.0004 ns (router) with keep-outs on the wires' own layers only
     - 0.248 / 0.040
     - 0
     - 0.067 / 0.089
     -
     -
     - 311,612 / 581,513
     - fill
   * - whole sign-off on the first filled engine, fill of 4489533
     - engine
     - FAIL drc (AFil.b 2, M1Fil.b 3, M2Fil.b 13, M3Fil.b 15, TM2Fil.a1 98); stopped after its drc check
     - 0.639
     - 0
     - 0.059
     -
     - 131 (sign-off, extra rules)
     - 311,612
     - fill
   * - whole sign-off on the engine with the top's TopMetal2 straps drawn in, a9bd452
     - engine
     - FAIL routing (top_supply_layer: VDD and VSS on TopMetal2); stopped after that check
     - 0.639
     - 0
     - 0.059
     -
     -
     - 311,612
     - fill
   * - fill stage and timing on grounded fill, flow at dbacdcd
     - both
     - filled; every mode positive at slow and fast, flat timing positive
     - 0.422 / 0.127
     - 0
     - 0.065 / 0.089
     -
     -
     - 311,612 / 581,513
     - fill
   * - whole sign-off on the filled engine with the density rules, dbacdcd
     - engine
     - sign-off PASS, 30 passed, main, extra and density rules
     - 0.639
     - 0
     - 0.059
     -
     - 0 (sign-off, main, extra and density)
     - 311,612
     - fill
   * - whole sign-off on the filled top with the density rules, dbacdcd
     - top
     - sign-off PASS, 31 passed, main, extra and density rules
     - 0.155
     - 0
     - 0.090
     -
     - 0 (sign-off, main, extra and density)
     - 581,513
     - fill
   * - release 1.3, ``make signoff`` from a clean checkout of dbacdcd
     - both
     - sign-off PASS at both levels with the release bars and the density rules; routed DEFs equal to release 1.2, filled DEFs equal outside the fill; hand-off checks pass
     - 0.639 / 0.155 (0.422 / 0.127 with fill)
     - 0
     - 0.059 / 0.090 (0.065 / 0.089 with fill)
     -
     - 0 (sign-off, main and density)
     - 311,612 / 581,513
     - release, fill
   * - timer comparison on the filled layouts, dbacdcd
     - both
     - FAIL: reference registers of the two timers up to 17.8 ps apart in 10 of 30 sessions, against a 2 ps bound
     -
     -
     -
     -
     -
     -
     - handoff_constraints
   * - electromigration, ``make em`` at 735b5a8 on the whole runs of dbacdcd
     - both
     - PASS: worst 12.53% (engine) and 26.14% (top) of the kit's limit at 1.25 times the flood; signal bound 16.75%; both bad cases failed
     -
     -
     -
     -
     -
     -
     - em
   * - release 1.4, ``make signoff`` from a clean checkout of 735b5a8
     - both
     - sign-off PASS at both levels with the release bars and the density rules; DEFs and GDS equal to release 1.3; hand-off checks pass; ``make em`` passes and fails its bad cases
     - 0.639 / 0.155 (0.422 / 0.127 with fill)
     - 0
     - 0.059 / 0.090 (0.065 / 0.089 with fill)
     -
     - 0 (sign-off, main and density)
     - 311,612 / 581,513
     - release, em
   * - scan description of both levels, written and checked at 37eb041
     - both
     - PASS: 4 engine chains and 20 top chains equal to the traced netlists flop by flop; the swapped copy failed on its two positions
     -
     -
     -
     -
     -
     -
     - scan_description
   * - capture run, 128 patterns from seed 1, d700042
     - both
     - PASS: 2,650 engine and 15,335 top flops equal to the synthesized netlists clocked once; four broken engines failed for their own reasons
     -
     -
     -
     -
     -
     -
     - scan_capture
   * - capture mode, sign-off timing groups at 1dbebc7
     - both
     - PASS in every mode; capture equal to shift (engine 1.182 / 0.059, top 8.332 / 0.090)
     - 0.639 / 0.155
     - 0
     - 0.059 / 0.090
     -
     -
     -
     - capture_timing
   * - whole sign-off with the capture mode, db0b4ad (engine) and e44cb3b (top)
     - both
     - sign-off PASS, 29 and 30 passed, record written; every mode positive at slow and fast
     - 0.639 / 0.155
     - 0
     - 0.059 / 0.090
     -
     - 0 (sign-off, main, extra and density)
     - 311,612 / 581,513
     - capture_timing
   * - release 1.5, ``make signoff`` from a clean checkout of 083764c
     - both
     - sign-off PASS at both levels in every mode with the release bars and the density rules; layouts equal to release 1.4; hand-off, scan description, capture run and ``make em`` pass and fail their bad cases
     - 0.639 / 0.155 (capture 1.182 / 8.332)
     - 0
     - 0.059 / 0.090
     -
     - 0 (sign-off, main and density)
     - 311,612 / 581,513
     - release, capture_timing, scan_capture
   * - decap in the rows, first top with a buffer after each register on a long net, first decap flow less the register rule
     - top
     - flow 7_final; 32 registers buffered at global route
     - -0.056
     - -0.056
     - -0.015
     -
     - 0 (router)
     -
     - decoupling
   * - decap in the rows, registers left as they are, ECO setup margin 0.05 ns
     - top
     - flow 7_final
     - 0.110
     - 0
     - 0.080
     -
     - 0 (router)
     -
     - decoupling
   * - decap in the rows, ECO setup margin 0.2 ns, first decap flow (ECO puts back every old fill cell)
     - top
     - flow 7_final, then the filled top (0.199 func, 0.180 isolated)
     - 0.224
     - 0
     - 0.081
     -
     - 0 (router)
     -
     - decoupling
   * - trial: decap also under the top's three placement blockages
     - top
     - FAIL at 7_final: the placement check took 9,018 cells under the blockages as off their rows (DPL-0033)
     -
     -
     -
     -
     - 0 (router)
     -
     - decoupling
   * - whole sign-off of both levels with decap, first decap flow
     - both
     - sign-off PASS, 29 and 30 passed, main, extra and density rules, record written; ``make em`` passes; ``make droop`` FAIL on 19 runs of plain fill of four to six sites at the top
     - 0.626 / 0.226
     - 0
     - 0.057 / 0.081
     -
     - 0 (sign-off, main, extra and density)
     - 311,612 / 593,468
     - decoupling
   * - top rebuilt from the ECO of the second decap flow, only decap put back
     - top
     - flow 7_final; FAIL of the decap count: 6 runs of four or five sites of plain fill over old Metal1
     - 0.213
     - 0
     - 0.080
     -
     - 0 (router)
     -
     - decoupling
   * - both levels of the release flow (first release run's commit), layouts equal to the release's, sign-off's DRC alone
     - both
     - ``--only drc``: engine PASS; top ERROR, two of six extra parts killed for memory, the rest 0 markers (a rerun with two jobs was stopped unfinished at the end of the session); no run of plain fill of four sites or more; no hold cell under 0.5 ns of setup slack
     - 0.213 (flow)
     - 0
     - 0.080 (flow)
     -
     - engine 0; top 0 in main, density and four extra parts
     -
     - decoupling
   * - release 1.6, first release run: ``make signoff`` from a clean checkout of a commit not kept in the history (flow equal to the release's), then the top's sign-off in the same build with its figures recorded again
     - both
     - engine PASS; top FAIL on the record check alone (excepted endpoints 15,644 against 15,648), then PASS with the figures recorded from the release layout; own checks, isolation, ``make em``, ``make droop``, ``make hold-cells`` pass and fail their bad cases
     - 0.626 / 0.214 (0.404 / 0.191 with fill)
     - 0
     - 0.057 / 0.080
     -
     - 0 (sign-off, main and density)
     - 311,612 / 593,463
     - release, decoupling
   * - release 1.6, ``make signoff`` from a clean checkout of 9d11f1d
     - both
     - sign-off PASS at both levels with the release bars and the density rules, record 19/19 each; layouts equal to the first release run byte for byte; own checks, isolation, hand-off, ``make em``, ``make droop``, ``make hold-cells`` pass and fail their bad cases (170 minutes)
     - 0.626 / 0.214 (0.404 / 0.191 with fill)
     - 0
     - 0.057 / 0.080
     -
     - 0 (sign-off, main and density)
     - 311,612 / 593,463
     - release
   * - sign-off's power and drop checks alone on a rebuild of v1.6 (filled DEFs equal to the release's), then ``make pictures`` on that build
     - both
     - ``--only power,ir`` PARTIAL (engines' power left out at the top): VDD 0.443% as in the release run, the worst droop tile at the south channel's mouth; every picture drawn in 58 s, none kept but release 1.6's congestion map; ``make pictures-bad`` failed the missing report
     -
     -
     -
     -
     -
     - 311,612 / 593,463
     - decoupling, top_closure
   * - release 1.6's top, routing stage again up to global route and repair (``make top-groute``, flow 3978c1e)
     - top
     - global route after the tree: 5,970 tracks over on 3,703 edges, 190% at the tightest, 98 clock nets without their rule; after repair 1,616 tracks above the least; overflow counted by group of nets
     - 0.464 (global route)
     - 0
     - -0.157 (global route)
     - 5,970 tracks
     -
     - 591,915
     - top_congestion
   * - top floorplan trial 1: bank columns 240 um apart, strips blocked per column (flow 57cdfc5)
     - top
     - global route after the tree 331 tracks on 329 edges, all with free tracks, 104%; after repair 308 on 308; 2 clock nets without their rule
     - 0.431 (global route)
     - 0
     - 0.100 (global route)
     - 331 tracks
     -
     - 579,274
     - top_congestion
   * - top floorplan trial 2: trial 1 with 50.4 um strips, a 100.8 um gap and placement density 0.4
     - top
     - global route after the tree 4,147 tracks on 2,189 edges, 134%; handle stores spread into the west strip beside the engines
     - 0.513 (global route)
     - 0
     - 0.100 (global route)
     - 4,147 tracks
     -
     - 586,234
     - top_congestion
   * - top floorplan trial 3: trial 1 with 50.4 um strips and a 100.8 um gap
     - top
     - global route after the tree 715 tracks on 711 edges, 123%
     - 0.432 (global route)
     - 0
     - 0.100 (global route)
     - 715 tracks
     -
     - 580,851
     - top_congestion
   * - top floorplan trial 4: trial 1 with 150 rounds of the global router
     - top
     - global route after the tree 334 tracks on 328 edges, 105%
     - 0.480 (global route)
     - 0
     - 0.100 (global route)
     - 334 tracks
     -
     - 580,115
     - top_congestion
   * - top floorplan trial 5: trial 1 with a 30% density limit between the bank columns
     - top
     - global route FAIL (``GRT-0116``): 17,538 tracks, 617% at the south channel's mouth
     -
     -
     -
     - 17,538 tracks
     -
     -
     - top_congestion
   * - top floorplan trial 6: trial 1 with the engines' clock buffers placed under their pins
     - top
     - global route after the tree 404 tracks on 400 edges, 103%; the clock rule still taken off the nets to ``u_engine0`` and ``u_engine1``
     - 0.425 (global route)
     - 0
     - 0.101 (global route)
     - 404 tracks
     -
     - 586,887
     - top_congestion
   * - decap under the top's placement blockages and larger scan flops, flow df7ef3d on release 1.6's clock-tree database
     - top
     - flow 7_final, placement check passes with decap under the blockages; ``make hold-cells`` passes
     - 0.298
     - 0
     - 0.094
     -
     - 0 (router)
     - 586,149
     - decoupling
   * - reset trees kept from the placement's repair, flow 080f700 (with larger scan flops and decap under the blockages)
     - top
     - flow 7_final; ``make hold-cells`` FAIL on 6 hold cells at 0.244 to 0.438 ns of setup slack
     - 0.208
     - 0
     - 0.022
     -
     - 0 (router)
     - 588,963
     - top_reset
   * - reset trees with the root beside the net's driver, flow of d49a475 otherwise (not committed)
     - top
     - FAIL at global route, GRT-0116 at the band's mouth (197%)
     -
     -
     -
     -
     -
     -
     - top_reset
   * - reset trees built on the global placement, flow d49a475 (with larger scan flops and decap under the blockages)
     - top
     - flow 7_final; ``make hold-cells`` passes; the ECO left one run of six sites of plain fill in the upper strip
     - 0.309
     - 0
     - 0.099
     -
     - 0 (router)
     - 589,308
     - top_reset
   * - the same route stage, ECO onwards at cd7cb22 (every net searched for Metal1 over plain fill)
     - top
     - flow 7_final; no run of plain fill left; ``make hold-cells`` passes; the core clock's reset 2.477 ns from its synchronizer, recovery +4.323 ns; a whole run from 3_grid at 65c30fb gave the same DEFs byte for byte
     - 0.310
     - 0
     - 0.099
     -
     - 0 (router)
     - 589,324
     - top_reset, decoupling
   * - release 1.7 flow, sign-off's placement, routing, power, slack, constrained and exceptions checks with ``--record`` on a working build (cf9b717's layouts)
     - top
     - all six PASS; figures recorded in ``runs/signoff.csv`` but the power, which lacked the engines' run
     - 0.686
     - 0
     - 0.063
     - 478 tracks (global route after the tree, no warning)
     - 0 (router)
     - 582,981
     - release, top_congestion
   * - release 1.7 flow, sign-off's equiv, structure, crossings, clocks, electrical, antenna, frozen, macros and grid checks on the same build
     - top
     - all PASS (frozen not applicable)
     -
     -
     -
     -
     -
     -
     - release
   * - release 1.7 flow, sign-off's DRC alone on the same build with the extra rules
     - top
     - the extra rules' flat job stopped unfinished after 75 minutes at 21 GB, beside the release run; an earlier try on trial 1's layout stopped by hand after 29 minutes
     -
     -
     -
     -
     - not finished
     -
     - release
   * - first release run of release 1.7: ``make signoff`` from a clean checkout of cf9b717
     - both
     - FAIL in the timing model check (top ``rst_n``, shift and capture, fast: 0.052 ns against 0.044 ns) after 25 minutes; layouts equal to the working build's; sign-off and later rules not reached
     -
     -
     -
     -
     -
     -
     - release
   * - MBIST_STATUS crossing, ``+test=memory_faults`` on the controller before e6b9276, with done one cycle after the result, and at e6b9276
     - top
     - bench only: FAIL (3 errors), FAIL (3 errors), PASS; ``make sim``, four-state ``mbist`` and sign-off's lock, design and bench checks pass at e6b9276
     -
     -
     -
     -
     -
     -
     - mbist_status_crossing
   * - second release run of release 1.7: ``make signoff`` from a clean checkout of 47169e7 (budget and MBIST mends)
     - both
     - engine SIGNOFF PASS; top FAIL in antenna (3 nets on Metal2 at engine pins) and record (6 figures moved by the mends), 29 other checks pass
     - 0.414 (sign-off)
     -
     - 0.084 (sign-off)
     -
     - 0 (sign-off, main and density)
     - 599,210
     - release
   * - working build of 2d11a6b (all four RTL mends, gate areas without a layer in the engine's abstract)
     - top
     - routed and filled; sign-off's antenna, structure, equiv, crossings, placement, slack, electrical, exceptions and constrained pass; model check passes
     - 0.652 (sign-off)
     - 0
     - 0.087 (sign-off)
     -
     -
     - 601,820
     - release
   * - sign-off's size, placement, routing, power, slack, constrained and exceptions checks with ``--record`` on the working build of 2d11a6b, with the engine's release run beside it
     - top
     - all seven PASS; every moved figure recorded in ``runs/signoff.csv`` at 48fa246, power 205.21 mW with the engines
     - 0.652 (sign-off)
     - 0
     - 0.087 (sign-off)
     - 570 tracks (global route after the tree, all with free tracks)
     -
     - 601,818
     - release
   * - ``make sim`` on the RTL and bench of ce6dace (equal to 48fa246's)
     - top
     - all 12 runs BENCH PASS, memory faults and reset races included; workload 60.01 Mpps, latency 8 cycles
     -
     -
     -
     -
     -
     -
     - release
   * - release 1.7: ``make signoff`` from a clean checkout of 48fa246, tagged ``v1.7``
     - both
     - SIGNOFF PASS at both levels (engine 30, top 31 passed), record 19 of 19 each; own checks, isolation, hand-off, em, droop, hold-cells and pictures pass, every bad case failing; 79 minutes; layouts equal to the working build's
     - 0.652 (sign-off)
     - 0
     - 0.087 (sign-off)
     - 570 tracks (after the tree), 633 (after repair), all with free tracks
     - 0 (sign-off, main and density)
     - 601,818
     - release
   * - CI, ``.ci/run`` on a clean clone of 48fa246 with an empty HOME
     - both
     - passed in 21 minutes
     -
     -
     -
     -
     -
     -
     - release
   * - sign-off's DRC alone with every rule part, the kit's extra rules included, on release 1.7's layouts (the release run's build)
     - both
     - PASS at both levels; engine 0 markers in every part (21 minutes); top 0 counted, one M3.d marker inside ``u_engine2``'s outline on a cut piece of the engine's wiring, not counted (59 minutes)
     -
     -
     -
     -
     - 0 (sign-off, every part)
     -
     - release
   * - CI, ``.ci/run`` on a clean clone of 5003caa (release 1.7 with its records) with an empty HOME
     - both
     - passed in 18 minutes
     -
     -
     -
     -
     -
     -
     - release
   * - ``make sim`` bench build of cdd22e7's RTL (release 1.7) with the bench of ddf4ac9
     - top
     - resets and budget runs: BENCH FAIL on the three faults (SETTLE, BUDGET_LIMIT and the others written by a moved address; 58.95 to 59.49 Mpps for four ports on four keys scrubbing; 17.14 and 20.00 Mpps for a port beside joining ports)
     -
     -
     -
     -
     -
     -
     - release
   * - ``make sim`` on the mended RTL (8f1bc75's RTL, equal to d50e7f6's)
     - top
     - 12 of 12 BENCH PASS
     -
     -
     -
     -
     -
     -
     - release
   * - working build of the mended RTL before the antenna and fill mends (16141a6), sign-off of the engine
     - engine
     - SIGNOFF FAIL: antenna (net1906 into an SRAM's A_ADDR[3], 202.35 against 200), drc (M2.j, Metal2 34.71%), record
     - 0.575
     - 0
     - 0.056
     -
     - 1 (M2.j, sign-off)
     - 324,712
     - release, fill
   * - working build of 8f1bc75 (SRAM diodes, fill lengths), sign-off of both levels
     - both
     - engine: all but record passed; top: all but drc, lvs and levels passed, those three for want of an engine run under ``build/signoff``; record renewed at d50e7f6
     - 0.575 / 0.546
     - 0
     - 0.056 / 0.085
     - 1,649 edges after the tree
     - 0 (sign-off, engine)
     - 324,712 / 654,572
     - release
   * - release 1.8: ``make signoff`` from a clean checkout of d50e7f6, tagged ``v1.8``
     - both
     - SIGNOFF PASS at both levels with the release bars, record 19 of 19 each; own checks, isolation, hand-off, fill check, em, droop, hold cells and pictures passed, each bad case failing (77 minutes)
     - 0.575 / 0.546
     - 0
     - 0.056 / 0.085
     - 1,649 edges, 2,240 tracks after the tree, all with free tracks
     - 0 (sign-off)
     - 324,712 / 654,572
     - release
   * - CI, ``.ci/run`` on a clean clone of d50e7f6 with an empty HOME
     - both
     - FAILED in engine-equiv: the equivalence proof ended undecided without a reset
     -
     -
     -
     -
     -
     -
     - release
   * - CI, ``.ci/run`` on a clean clone of d034752 (the proof from a reset) with an empty HOME
     - both
     - passed in 18 minutes
     -
     -
     -
     -
     -
     -
     - release
   * - sign-off's DRC alone with every rule part, the kit's extra rules included, on release 1.8's layouts (the release run's build)
     - both
     - PASS at both levels; engine 0 markers in every part (20 minutes); top 0 counted, one M3.d marker inside ``u_engine1``'s outline, not counted (60 minutes)
     -
     -
     -
     -
     - 0 (sign-off, every part)
     -
     - release
   * - CI, ``.ci/run`` on a clean clone of ce0cf8a (release 1.8 with its records) with an empty HOME
     - both
     - passed in 18 minutes
     -
     -
     -
     -
     -
     -
     - release
   * - ``+test=budget`` with the bench of ce821ac on the RTL of release 1.8 (0293982)
     - top
     - BENCH FAIL: 13 errors in 12 cases, a port that cannot join beside joining ports at 34.27 to 38.58 Mpps where three ports load a bank
     -
     -
     -
     -
     -
     -
     - budget_shares
   * - ``make sim THREADS=6`` on the mended arbiter (27c9d34)
     - top
     - 12 of 12 BENCH PASS; each such port 39.99 to 40.02 Mpps beside two ports, 60.00 beside one
     -
     -
     -
     -
     -
     -
     - budget_shares
   * - working build of the mended arbiter (a0b824b), the top laid out anew and the engine's fill after it; sign-off of the engine with the release bars and of the top's size, placement, routing, power, slack, constrained and exceptions checks with ``--record``
     - both
     - engine SIGNOFF PASS (30 passed, record 19 of 19); top: all seven PASS, figures recorded at 686e226
     - 0.575 / 0.702
     - 0
     - 0.056 / 0.101
     - 366 edges, 372 tracks after the tree, all with free tracks
     -
     - 324,712 / 648,995
     - release
   * - CI, ``.ci/run`` on a clean clone of 686e226 with an empty HOME
     - both
     - passed in 19 minutes
     -
     -
     -
     -
     -
     -
     - release
   * - release 1.9: ``make signoff`` from a clean checkout of 686e226, tagged ``v1.9``
     - both
     - SIGNOFF PASS at both levels with the release bars, record 19 of 19 each; own checks, isolation, hand-off, fill check, em, droop, hold cells and pictures passed, each bad case failing (89 minutes); layouts equal to the working build's
     - 0.575 / 0.702
     - 0
     - 0.056 / 0.101
     - 366 edges, 372 tracks after the tree, all with free tracks
     - 0 (sign-off)
     - 324,712 / 648,995
     - release
   * - sign-off's DRC alone with every rule part, the kit's extra rules included, on release 1.9's layouts (the release run's build)
     - both
     - PASS at both levels, 0 markers in every part (engine 23 minutes, top 65 minutes)
     -
     -
     -
     -
     - 0 (sign-off, every part)
     -
     - release
   * - CI, ``.ci/run`` on a clean clone of 4c26d51 (release 1.9 with its records) with an empty HOME
     - both
     - passed in 19 minutes
     -
     -
     -
     -
     -
     -
     - release
   * - ``make sim THREADS=4`` with the bench's stepped-key helper (ab1be26)
     - top
     - 12 of 12 BENCH PASS; the budget run's log equal line for line to the bench before
     -
     -
     -
     -
     -
     -
     - budget_shares
   * - CI, ``.ci/run`` on a clean clone of ab1be26 with an empty HOME
     - both
     - passed in 19 minutes
     -
     -
     -
     -
     -
     -
     - release
   * - ``+test=power`` with the power loss test of the budget queues (bench of f5404e9) on 09a8d9a's RTL, and on that RTL with the queue's clear of ``entry_valid`` at the engine reset removed
     - top
     - BENCH PASS on 09a8d9a's RTL; BENCH FAIL with the clear removed, 192 errors, datagrams sent after the wake answered 8 where their keys' counts give 0
     -
     -
     -
     -
     -
     -
     - budget_queue_power_loss
   * - ``make sim THREADS=4`` on a clean clone of f5404e9
     - top
     - 12 of 12 BENCH PASS
     -
     -
     -
     -
     -
     -
     - budget_queue_power_loss
   * - CI, ``.ci/run`` on a clean clone of f5404e9 with an empty HOME
     - both
     - passed in 18 minutes; sign-off's mutant draws 26 of 30 and 18 of 20 at the top, 27 of 30 and 17 of 20 in the engine
     -
     -
     -
     -
     -
     -
     - budget_queue_power_loss
   * - ``+test=power`` with the bench of 8969132 (a verdict 9 required on each port at each loss) on 09a8d9a's RTL, on that RTL with the queue's clear of ``entry_valid`` at the engine reset removed, and with a drain in place of the wait before each loss
     - top
     - BENCH PASS on 09a8d9a's RTL; BENCH FAIL with the clear removed, 192 errors as before; BENCH FAIL with the drain, 16 errors, each port at each loss without a descriptor in flight
     -
     -
     -
     -
     -
     -
     - budget_queue_power_loss
   * - ``make sim THREADS=4`` on a clean clone of 8969132
     - top
     - 12 of 12 BENCH PASS
     -
     -
     -
     -
     -
     -
     - budget_queue_power_loss
   * - CI, ``.ci/run`` on a clean clone of 8969132 with an empty HOME
     - both
     - passed in 22 minutes; sign-off's mutant draws 26 of 30 and 18 of 20 at the top, 27 of 30 and 17 of 20 in the engine
     -
     -
     -
     -
     -
     -
     - budget_queue_power_loss
   * - CI, ``.ci/run`` on a clean clone of 83ba803 (the power loss test with its records) with an empty HOME
     - both
     - passed in 25 minutes; sign-off's mutant draws as on 8969132
     -
     -
     -
     -
     -
     -
     - budget_queue_power_loss
   * - ``+test=power`` with the bench of b58ea51 (one task for the one-cycle ``pwr_good`` drop) on 09a8d9a's RTL, with the queue fault and with the drain bad case; then ``make sim THREADS=4`` and CI (``.ci/run``, empty HOME) on clean clones of b58ea51
     - both
     - the three power logs equal line for line to those of 8969132 (pass, 192 errors, 16 errors); make sim 12 of 12 BENCH PASS; CI passed in 25 minutes, sign-off's mutant draws as on 8969132
     -
     -
     -
     -
     -
     -
     - budget_queue_power_loss
