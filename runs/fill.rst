Fill and density
================

Both levels are filled in a stage of their own after the last routed
stage, ``7_fill`` of the engine and ``8_fill`` of the top, and both
sign-off configurations turn the kit's density rules on. This record
covers how the fill plan came about, what sign-off's extraction makes of
the fill, the timing with the fill, and the densities reached. The plan
itself is in the specification, section "Fill". The stage runs were made
in a build of release 1.2's layouts, whose final DEFs were those of
release 1.2 (engine ``58f4d9f4``, top ``d863084b``), with the flow at
the commits named below. The release run (run record "Release runs",
release 1.3) rebuilt the same fill from a clean checkout.

.. image:: ../doc/images/fill_engine.png
   :width: 600
   :alt: The engine's Metal2 and Metal3 wires with fill in the gaps between them, 60 x 30 um of logic

.. image:: ../doc/images/fill_top.png
   :width: 600
   :alt: The top's TopMetal1 and TopMetal2 at the tap VSS_tap_south0, with fill clear of the straps and the tap

Both pictures are drawn by ``make fill-pictures``, part of ``make
pictures``, from the filled GDS files of the current release, so they
show that release's fill, not the layouts of this record. Each names its
GDS and the first eight hex digits of its SHA-256 under the picture.

Densities before fill
---------------------

The kit's density deck on the GDS of release 1.2, with its limits:

.. list-table::
   :header-rows: 1

   * - Layer
     - Rule, global
     - Engine
     - Top
   * - Activ
     - AFil.g, g1: 35 to 55%
     - 34.61%
     - 32.37%
   * - GatPoly
     - GFil.g: 15% or more
     - 21.74%
     - 21.66%
   * - Metal1
     - M1.j, k: 35 to 60%
     - 32.67%
     - 28.79%
   * - Metal2 to Metal5
     - Mn.j, k: 35 to 60%
     - 24.47%, 27.35%, 29.85%, 15.06%
     - 20.95%, 24.51%, 25.71%, 14.41%
   * - TopMetal1
     - TM1.c, d: 25 to 70%
     - 15.92%
     - 18.74%
   * - TopMetal2
     - TM2.c, d: 25 to 70%
     - 0%
     - 34.43%

Every layer but GatPoly and the top's TopMetal2 stood below its minimum.
The kit's filler cells hold Activ and GatPoly of their own, which keeps
both near their limits, and Activ fill may lie only outside every cell.
The engine has 34,342 um2 outside its cells and the top 411,974 um2, so
the front-end fill has little room and is packed at the kit's smallest
space.

How the plan came about
-----------------------

Each plan was judged on the timing of the filled layout on parasitics
that take the fill as grounded metal (section "What the extraction
sees"), in the engine's ``func`` mode and the top's ``func`` and
``isolated`` modes at the slow corner.

.. list-table::
   :header-rows: 1

   * - Plan
     - Engine setup
     - Top setup, func and isolated
   * - no fill (release 1.2)
     - +0.638 ns
     - +0.154 ns, +0.115 ns
   * - every free place filled, clock wires and paths under 0.8 ns kept
       1.0 um off on their own layer
     - +0.248 ns
     -
   * - fill only up to 37% on Metal1 to Metal5 and 28% on TopMetal1,
       furthest from the drawing first
     - +0.428 ns
     -
   * - the same in the top, paths under 0.4 ns
     -
     - +0.040 ns, -0.0004 ns
   * - in the top also the layers above and below the clock wires and
       paths under 0.6 ns kept clear
     -
     - +0.129 ns, +0.086 ns

On the first plan each layer was also extracted with only its own fill
as ground. The engine then lost 0.158 ns to Metal4, 0.070 ns to
TopMetal1, 0.059 ns to Metal2, 0.056 ns to Metal5, 0.030 ns to Metal3
and 0.016 ns to Metal1, which sums to the 0.39 ns lost with all of them.
Most of it was fill above and below long wires on layers that needed
far less fill than they got, hence the density targets. The top's worst
path after the fourth plan started at a bank's read register, whose
``sg13g2_buf_1`` drives a 0.285 pF net, and the capture clock's
insertion there grew by 0.114 ns, from fill above and below the clock
wires, hence the last plan.

Sign-off's kit decks then found faults in the first filled engine
(whole run on the fill of 4489533): fill shapes of neighbouring free
areas closer than the fill's own space (AFil.b 2, M1Fil.b 3, M2Fil.b 13,
M3Fil.b 15) and 98 TopMetal2 strips longer than 10 um (TM2Fil.a1, which
bounds both sides of a shape's box). The stage now drops every shape
that stands closer to another than the space rule, and fills TopMetal
with shapes of at most 10 um.

With those shapes the engine's TopMetal2 could not reach TM2.c in the
lanes that the top's straps leave, about 19% against 25%. Drawing the
top's straps and TopVia2 arrays into the engine (a9bd452) gave 26.5%,
and every engine cut lay on a top cut, but sign-off's routing check
failed it, since the engine's supplies must stop at TopMetal1
(``top_supply_layer``). The engine now fills the lanes of the top's
straps over its own supply straps as well, 0.5 um inside them, where the
top's straps cover the fill. The deck measures TM2Fil.c between shapes
that face each other from outside, so fill under a strap keeps it, as a
trial of the deck's separation operation on nested and overlapping
shapes showed before the change.

Two further faults showed up in a trial check of the fill rules over
the filled top's GDS before the next runs, a script outside the
repository that is not a project check. The top routes signals on
TopMetal1 over the north engines, 21 and 28 wires, so the engine's
TopMetal1 fill now treats the top's own TopMetal1 over every engine as
drawing (the engine is filled once the top is routed). And the SRAMs'
NWell reaches 0.225 um past their outlines, which put 2,832 of the
engine's Activ fill shapes inside AFil.d's 1.0 um. The stage now keeps
each rule's space from the box of the skipped cells' own shapes on each
layer that the rule names. The same trial over the final GDS of both
levels then found no fault of MnFil.a1, a2, b, c, TMnFil.a, a1, b, c or
AFil.b, c, c1, d. The check of the fill is sign-off's: its density deck
and its DRC decks, main and extra rules, which passed at both levels in
the whole runs and the release run.

What the extraction sees
------------------------

Sign-off extracts the layout from the DEF that it is given, with
OpenROAD. The parasitics that sign-off wrote for the filled engine (its
whole run at dbacdcd, ``parasitics/``) were set beside those of its
timing run on the unfilled engine of release 1.2, and beside two
extractions of the filled DEF in OpenROAD with the flow's
``extract.tcl``, one as it stands and one with its ``FILLS`` section
taken out:

.. list-table::
   :header-rows: 1

   * - Parasitics of the engine, slow corner
     - Total capacitance of 15,039 nets
     - Against sign-off's of the unfilled engine
   * - sign-off's, filled engine
     - 246.402 pF
     - equal, file for file but for the date
   * - the flow's extraction of the filled DEF
     - 246.402 pF
     - equal, file for file but for the date
   * - the same without its ``FILLS`` section
     - 246.402 pF
     - equal, file for file but for the date
   * - the flow's extraction with every fill shape as ground
     - 260.255 pF (+5.6%)
     - 14,121 nets differ

The same held at the typical and fast corners. The extraction reads no
fill shape, so sign-off's figures leave the fill out. The flow's own
extraction stands in: the fill stage writes the layout once more with
every fill shape as a wire of VSS (``7_fill_grounded.def``,
``8_fill_grounded.def``), which the extraction reads as any other ground
wire. Floating fill holds less capacitance than grounded fill, so these
parasitics are a bound. Nets that run beside fill show it:
``u_table.g_word[1].word[63]`` rose from 113.4 to 144.6 fF and the reset
net ``net3521`` from 171.0 to 206.1 fF.

Timing with fill
----------------

Every mode of both levels at the slow and fast corners on the grounded
parasitics (flow timing at dbacdcd, ``make engine-fill top-fill``; the
top is timed on the filled engine's views):

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup, slow
     - Hold, fast
     - Without fill, setup and hold
   * - engine, func
     - +0.422 ns
     - +0.065 ns
     - +0.639 ns, +0.059 ns
   * - engine, shift
     - +1.148 ns
     - +0.065 ns
     - +1.182 ns, +0.059 ns
   * - top, func
     - +0.127 ns
     - +0.089 ns
     - +0.155 ns, +0.090 ns
   * - top, isolated
     - +0.085 ns
     - +0.089 ns
     - +0.155 ns (sign-off), +0.090 ns
   * - top, shift
     - +8.243 ns
     - +0.089 ns
     -

The router reads the top's isolated mode about 0.040 ns below sign-off
on the same parasitics (run record "Isolated-mode timing"), so its
+0.085 ns is the lower of the two readings. Hold slack rose in the
engine, where fill slows the data more than the clocks, and stayed
within 1 ps in the top. Flat timing across the engine boundary (``make
check-flat-timing`` on the grounded parasitics of both levels) read
+0.127 ns of setup, +0.294 ns across the boundary, and +0.068 ns of
hold, +0.377 ns across it.

Densities with fill
-------------------

The kit's density deck, as sign-off ran it in the whole runs at
dbacdcd (engine 30 passed, top 31 passed, main, extra and density
rules), with the kit's limits. The release runs read the same. The
windows come from ``scripts/density_windows.py`` on the same GDS files:
every 800 um window at a step of 400 um, clipped to the die, as MFil.h,
MFil.k, AFil.g2 and AFil.g3 count them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Limits, global
     - Engine, die
     - Engine, windows
     - Top, die
     - Top, windows
   * - Activ
     - 35 to 55%
     - 35.21%
     - 35.17 to 35.61%
     - 35.27%
     - 33.43 to 38.14%
   * - GatPoly
     - 15% or more
     - 21.74%
     -
     - 21.66%
     -
   * - Metal1
     - 35 to 60%
     - 36.99%
     - 36.61 to 37.31%
     - 39.71%
     - 36.21 to 43.39%
   * - Metal2
     - 35 to 60%
     - 35.06%
     - 33.02 to 35.65%
     - 37.85%
     - 31.33 to 43.58%
   * - Metal3
     - 35 to 60%
     - 37.00%
     - 35.55 to 37.54%
     - 39.08%
     - 32.40 to 46.01%
   * - Metal4
     - 35 to 60%
     - 37.02%
     - 34.51 to 38.35%
     - 39.90%
     - 33.26 to 47.92%
   * - Metal5
     - 35 to 60%
     - 37.00%
     - 34.06 to 38.03%
     - 39.97%
     - 33.06 to 56.52%
   * - TopMetal1
     - 25 to 70%
     - 27.99%
     -
     - 30.86%
     -
   * - TopMetal2
     - 25 to 70%
     - 28.00%
     -
     - 43.31%
     -

The windows must lie between 25 and 65% on Activ and 25 and 75% on
Metal1 to Metal5. The nearest to a limit is the engine's global Metal2,
0.06 points above M2.j, and then Activ at both levels, 0.21 and 0.27
points above AFil.g. The lowest window is the top's Metal2 at (2400,
400), 31.33%, 6.3 points above MFil.h, and the highest the top's Metal5
at (2913, 800), 56.52%, 18.5 points below MFil.k. The top's layout reaches
0.24 um past the die on its west and east edges, where filler cells
overhang, so its windows read the die as 3,713.28 um wide.

::

    engine:  Metal2     Density % = 35.06%  [Min = 35.00%,  Max = 60.00%]
    engine:  TopMetal2  Density % = 28.00%  [Min = 25.00%,  Max = 70.00%]
    top:     Activ      Density % = 35.27%  [Min = 35.00%,  Max = 55.00%]
    top:     TopMetal2  Density % = 43.31%  [Min = 25.00%,  Max = 70.00%]
    SIGNOFF PASS frg_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frg_top: 31 passed; not applicable: frozen, rebuilt, faults

Run time
--------

The drc check's time in sign-off, filled against unfilled. The unfilled
whole runs are those of release 1.1's layouts and the unfilled release
runs those of release 1.2; both held the same routed layouts.

.. list-table::
   :header-rows: 1

   * - Run
     - Engine
     - Top
   * - whole, main and extra rules, unfilled
     - 1,117 s
     - 1,845 s
   * - whole, main, extra and density rules, filled
     - 1,332 s (+215 s)
     - 2,038 s (+193 s)
   * - release, main rules, unfilled
     - 565 s
     - 1,093 s
   * - release, main and density rules, filled
     - 619 s (+54 s)
     - 1,431 s (+338 s)
   * - of which the density deck
     - 143 to 162 s
     - 846 to 858 s

The density deck runs on one core in deep mode. At the top it takes
about 14 minutes, most of it on the 800 um windows of Metal1 to Metal5.
The whole runs took 23 minutes for the engine and 36 minutes for the top,
and ran beside the release run.

Fill lengths for the engine of release 1.8
------------------------------------------

The engine of release 1.8 carries 99 more flops (12 verdict slots
instead of 8) in the frozen outline. Its first working build, with the
fill lengths 5, 2 and 1 um, failed sign-off's M2.j: 34.71% of Metal2
(24.63% drawn, 10.08% fill) against 35%, where release 1.7's engine had
35.07% (24.45% drawn, 10.62% fill). The drawn Metal2 rose by 0.18 points,
and the fill that each new wire keeps away took 0.54 points.

Two trials on the same layout, each Metal2 alone:

.. list-table::
   :header-rows: 1

   * - Trial
     - Metal2 in all
   * - the slow paths' 1 um clearance kept off Metal2 (their Metal2 is
       mostly pin stubs under the routes above), old lengths
     - 34.81%
   * - the fill lengths 4, 3 and 1.5 um added between 5, 2 and 1 um, the
       stage's keep-outs unchanged (the trial read the first trial's
       keep-outs)
     - 35.37%

The stage now fills metal in the lengths 5 um (2 and 1 um wide), 4, 3,
2, 1.5 and 1 um, each at the kit's space. A gap between two routes that
one length misses by a little now takes the next. The first trial was
not kept. In the engine's fill stage of the working build with the new
lengths, Metal2 reads 35.26% (24.63% drawn, 10.63% fill), and Metal3 to
Metal5 stop at the 37% target as before. The figures of the release's
own run are in the run record "Release runs", "Release 1.8".

Open points
-----------

- The timing with fill is a bound, from grounded fill. Sign-off's own
  timing leaves the fill out, so the two are not the same figure, and
  nothing here measures floating fill.
- Activ stands 0.21 and 0.27 points above AFil.g, because only the space
  outside the cells takes Activ fill.
- The engine's Metal2 stands about 0.26 points above M2.j (35.26% in the
  working build of release 1.8), with fill at the kit's space beside the
  Metal2 clock stubs and above and below the kept wires, and in six
  lengths. A later netlist that draws more Metal2 can take it under
  again.
- The engine's TopMetal2 fill under the top's straps counts for the
  engine's own TM2.c. In the top it adds nothing that the straps do not
  already cover.
- The engine's fill reads the top's TopMetal1 over the engines. A top
  that routed TopMetal1 there differently would need the engine filled
  again.
- Only setup paths set the keep-outs. Hold rose or held in every mode.
- The trial check of the fill rules on the final GDS files, cited
  above, was a script outside the repository, not a project check, and
  cannot be rerun from it. Sign-off's density and DRC decks are the
  check.
- ``make timer-compare`` fails its 2 ps bound on the filled layouts,
  because the router reads the grounded-fill parasitics and sign-off
  none (run record "Hand-off constraints").
