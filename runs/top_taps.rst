Top supply taps on the outline
==============================

In release 1.0 the five VSS taps of the top lay on the inner edge
straps, 15 um inside the die, behind the outer VDD strap on the north
edge and the outer VDD_SW strap on the south edge. Both outer straps ran
the full width on TopMetal2, which is the top metal, so a chip grid could
reach VSS only along the inner straps from the block's west and east
ends. Fed there alone, VSS dropped 0.937% at the flood power instead of
0.455% (run record "IR drop of both rails", release 1.0).

Fix
---

The grid stage (commit cb19b90) now breaks each outer strap for 30 um at
every VSS tap and runs VSS from the inner strap to the edge through the
break, at the tap's width. The outer rail passes the break on its
TopMetal1 doubling, which runs unbroken under the break and has no via
there. Every tap now covers its strap's band at the edge, 20 um wide and
10 um deep. The stage logged::

    top: VSS tap on the south edge at 626.74, 7.94 from 618.80
    top: VSS tap on the south edge at 1881.40, 25.00 from 1856.40
    top: VSS tap on the south edge at 3088.94, -5.06 from 3094.00
    top: VSS tap on the north edge at 945.49, 17.29 from 928.20
    top: VSS tap on the north edge at 2784.60, 0.00 from 2784.60

The specification (section "Power grid", "Supply taps") gives the reason
for each move and derives the widths from the currents that the taps,
jumpers and straps carried in release 1.0.

.. image:: ../doc/images/taps_top_south0.png

.. image:: ../doc/images/taps_top_north0.png

The pictures come from ``make tap-pictures``, part of ``make
pictures``, on the filled DEF of the current release, whose checksum
stands under each picture. TopMetal1 is drawn pale and TopMetal2 full,
each in its net's colour, with the TopVia2 cuts in black.

Floorplan check
---------------

The top's floorplan check now holds every supply tap on the outline. A
tap must touch the die's edge on TopMetal2, and no TopMetal2 shape of
another net (grid wire, via or pin) may touch the strip of the tap's
width from the edge to the tap. On the placed top of release 1.0 the
check failed every VSS tap::

    check_top_floorplan: FAIL tap VSS_tap_south0 stands 15.00 um inside the south edge, not on the outline
    check_top_floorplan: FAIL VDD_SW TopMetal2 touches the way from the south edge to tap VSS_tap_south0
    ...
    check_top_floorplan: FAIL VDD TopMetal2 touches the way from the north edge to tap VSS_tap_north1
    check_top_floorplan: 10 supply taps on the outline with a clear way in on TopMetal2
    check_top_floorplan: 10 checks failed

On the rebuilt top it passed at placement and again on the final routed
database (``CHECK_STAGE=7_final``)::

    check_top_floorplan: 15 supply taps on the outline with a clear way in on TopMetal2
    check_top_floorplan: all checks passed

``make top-check-taps-bad``, which CI runs, puts the 1.0 taps back on a
copy of the placed top (``tests/cases/top_taps_behind_straps.tcl``) and
requires both failures for each of the five VSS taps.

Rebuild
-------

``make views THREADS=4`` rebuilt both levels from an empty build folder
at commit 676e9d5. The engine does not read the top's grid, and its
final DEF came out byte for byte equal to release 1.0's (sha256
58f4d9f4), as did its LEF and GDS. The top's synthesized netlist, its
components and its signal nets came out equal to release 1.0's as well.
Only the special nets, the vias and the VSS pins of the final DEF
differ, since the change lies outside the rows and no signal is routed
on the edge bands. The flow's timing of the final top was unchanged::

    timing: slow corner, wns 0.154 ns, tns 0.000 ns, worst hold 0.277 ns
    timing: fast corner, wns 2.939 ns, tns 0.000 ns, worst hold 0.090 ns

Drop estimate at the floorplan
------------------------------

``make top-ir-floorplan`` (55 mW in each engine, 5 mW in each bank) on
the grids before and after:

.. list-table::
   :header-rows: 1

   * - Rail
     - Taps of release 1.0 (f70faa1)
     - Taps on the outline (cb19b90)
   * - VDD_SW
     - 8.94 mV, 0.745%
     - 9.24 mV, 0.770%
   * - VSS
     - 7.88 mV, 0.657%
     - 8.26 mV, 0.688%
   * - VDD
     - 2.57 mV, 0.214%
     - 2.57 mV, 0.214%

Sign-off
--------

The whole sign-off runs of both levels were started on the rebuilt
layouts with ``signoff run signoff/frg_engine.toml -j 4`` and the same
for ``frg_top``, the top with its drop sources on the centres of the new
taps. The engine's run gave SIGNOFF PASS (30 passed) in 19 minutes. The
first top run was started beside it, and its LVS check ended in ERROR,
because it read the engine's sign-off folder while the engine's run was
still writing it::

    ERROR lvs          11 of 12 items passed, 736 s
            error inside/frg_engine: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

That run was stopped, and the top's whole run was started again once the
engine's run had passed. It took 36 minutes::

    PASS  lvs          11 of 11 items passed, 774 s
    PASS  drc          3 of 3 items passed, 1845 s
    PASS  ir           3 of 3 items passed, 1918 s
    PASS  mutants      2 of 2 items passed, 2156 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS frg_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (third whole run)
     - Taps on the outline
   * - setup and hold slack
     - 0.155 ns, 0.090 ns
     - 0.155 ns, 0.090 ns
   * - power over the flood, typical corner
     - 203.1 mW
     - 203.1 mW
   * - static drop, top alone
     - VDD_SW 0.363%, VDD 0.384%, VSS 0.455%
     - VDD_SW 0.373%, VDD 0.384%, VSS 0.497%
   * - DRC
     - 0 markers, 862 rules (main and extra)
     - 0 markers, 862 rules (main and extra)
   * - LVS
     - clean
     - clean, 131,597 instances, 35,441 nets and 819 ports
   * - coverage, lines and branches
     - 97.2%, 93.7% (main bench)
     - 97.2%, 93.7% (main bench), 97.6% and 94.1% with the memory fault run
   * - mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20, the same survivors
   * - gate simulation
     - failed from one random start
     - 20 of 20

Of these figures only the drop differs from release 1.0. Run record "IR
drop of both rails" adds the engines' own drop to it and compares it
with the specification's limit, before and after. The third top run of
release 1.0 had ended in FAIL on gate simulation, before the testbench's
power-on change, so its drop maps are replaced by maps of these two
runs, which passed.

Views
-----

``make views`` in the release run of 33faba7 (run record "Release run")
wrote the hand-off views from the rebuilt layouts. The LEF of
``frg_top`` gives each of the 15 taps as a TopMetal2 pin 20 um wide
that runs from the edge 10 um into the block, the VSS taps at x = 616.74
to 636.74, 1,871.40 to 1,891.40 and 3,078.94 to 3,098.94 on the south
edge, and 935.49 to 955.49 and 2,774.60 to 2,794.60 on the north edge.

Not checked
-----------

The chip's own grid up to the taps is not part of this block, so the
drop from a chip pad to a tap is not judged. The check of the taps reads
the grid and the pins on TopMetal2 and no cell or macro view, none of
which has TopMetal2.
