Scan capture timing
===================

The ``capture`` mode times the scan capture cycle of both levels:
``test_mode`` high, ``scan_en`` low, and ``clk`` and ``aclk`` pulsed
together at the 40 ns shift period. Release 1.4 had no such mode, and
its sign-off runs noted that the limits' capture clock matched none::

    PASS  sdc          34 of 34 items passed, 907 s
            note: [[timing.clock]] capture matches no mode

The mode now stands in ``constraints/frg_engine_capture.sdc`` and
``constraints/frg_top_capture.sdc`` and in both sign-off configurations.
Every mode passes at both levels, capture included. No path failed, so
the layouts of release 1.4 stand and no ECO was needed.

Constraints
-----------

A capture runs inside the scan protocol of the integration notes
(section "Scan"), so the mode keeps everything of ``shift`` except the
scan enable.

.. list-table::
   :header-rows: 1

   * - Item
     - Capture
     - Reason
   * - ``test_mode``, ``scan_en``
     - held at 1 and 0 by case analysis
     - the tester holds them so for the capture cycle
   * - ``clk``, ``aclk``
     - 40 ns, rising together, 0.25 ns setup and 0.05 ns hold
       uncertainty
     - the tester pulses both at the shift period, so the bridge stays
       a crossing between related clocks
   * - ``tck``
     - 40 ns, asynchronous, crossings to and from ``clk`` bound by
       40 ns with no hold check
     - see below
   * - port budgets
     - those of shift at each level
     - the tester drives and samples the same pins
   * - ``rst_n``, ``aresetn``, ``trst_n``, ``pwr_good``
     - bound by one shift period with no hold check (the engine's
       ``rst_n`` by 3.88 ns)
     - see below

In test mode every reset synchronizer is bypassed, so each reset reaches
every reset pin of its domain straight from its pin, and the engines
take theirs from ``rst_n``. The protocol holds the resets still through a
capture, so they keep the bound of an asynchronous input, as in shift.
At the top the bound on ``rst_n`` covers 3,684 endpoints (``aresetn``
130, ``trst_n`` 67), and in the engine it covers 147.

The protocol holds ``trst_n`` low for the whole test, which holds every
``tck`` register in reset, so no ``tck`` edge changes anything in a
capture. ``tck`` still stays a running clock. A first version held it
at 0 by case analysis. A session of the router on the routed top with
its own parasitics then left every ``tck`` register without a clock,
which sign-off's check of constrained paths fails::

    Warning: There are 66 unclocked register/latch pins.
      u_ack_sync.first$_DFF_PP0_/CLK
      ...
      u_tck_reset.second$_DFF_PN0_/CLK
    Warning: There are 76 unconstrained endpoints.

As a running clock, ``tck`` is timed as in shift, which also covers a
tester that keeps it still.

Both sign-off configurations gain the ``capture`` mode. The port budgets
that named ``shift`` now name ``shift`` and ``capture``, and so do the
crossing entries that take the resets' bypass as a scheme of their own.

Sign-off
--------

Both levels were timed at commit 1dbebc7 with::

    signoff run signoff/NAME.toml --only sdc,corners,slack,clocks,electrical,constrained,exceptions,crossings -j 4

on the filled layouts of release 1.4, rebuilt with ``make top``. The
filled DEFs of both levels equal the release's byte for byte. All eight
groups passed at both levels (engine in 142 s, top in 536 s), and the
note on the capture clock is gone. A later commit (3297fe5) rewords a
comment of the top's capture constraints and nothing else. The early
runs that CI makes on the placed levels (``signoff run signoff/NAME.toml
--early``) also pass with the new mode, at 3c870c2.

.. list-table:: Worst setup and hold slack of each mode, sign-off (ns)
   :header-rows: 1

   * - Level
     - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - engine
     - ``func``
     - 0.639
     - 0.142
     - 1.592
     - 0.059
   * - engine
     - ``shift``
     - 1.182
     - 0.142
     - 2.844
     - 0.059
   * - engine
     - ``capture``
     - 1.182
     - 0.142
     - 2.844
     - 0.059
   * - top
     - ``func``
     - 0.155
     - 0.277
     - 2.988
     - 0.090
   * - top
     - ``isolated``
     - 0.155
     - 0.277
     - 3.076
     - 0.090
   * - top
     - ``shift``
     - 8.332
     - 0.277
     - 9.178
     - 0.090
   * - top
     - ``capture``
     - 8.332
     - 0.277
     - 9.178
     - 0.090

Setup is the worst of every setup-side check (setup, recovery and
outputs) and hold the worst of every hold-side check. The ``func``,
``isolated`` and ``shift`` figures equal those of the release run.
The clock gates' enables are timed by the gate cells' own setup and hold
arcs, which these figures include. In capture these items bind:

.. list-table::
   :header-rows: 1

   * - Level and check
     - Slow
     - Fast
     - Path
   * - engine recovery
     - 1.182
     - 2.844
     - ``rst_n`` to ``u_queue.in_ready`` under the 3.88 ns bound
   * - engine hold
     - 0.142
     - 0.059
     - ``u_merge.merge_entry[4]`` to ``A_DIN[4]`` of SRAM 0
   * - engine pulse width
     - 19.598
     - 19.869
     - SRAM and register clock pins
   * - top output setup
     - 8.332
     - 9.178
     - ``u_tap.tdo`` to ``tdo``
   * - top recovery
     - 32.502
     - 37.096
     - ``rst_n`` to the handle store of port 2
   * - top hold
     - 0.277
     - 0.090
     - drop counter to drop counter, at the scan input

Capture reads exactly as shift at both levels, in every item and
corner, and the two modes' path reports are equal file for file. The
scan flops' checks on the data and on the scan input hold whatever
``scan_en`` is, so both case analyses leave the same worst paths, and
the reset bypass that ``test_mode`` sets is the same in both.

Whole sign-off runs
-------------------

Both levels then had whole sign-off runs with the capture mode, on the
layouts of release 1.4 (filled DEFs 030cf50a and 456d1dcb), the engine
at db0b4ad and the top at e44cb3b, whose constraints and sign-off
configurations are those of 1dbebc7, with ``--record``: the engine gave SIGNOFF PASS with 29 checks passed
(26 minutes) and the top with 30 passed (53 minutes), main, extra and
density rules included, and the record check wrote its figures instead
of comparing them. The slack of every mode equals the table above. The
capture mode adds timed and excepted endpoints and exceptions, so
``runs/signoff.csv`` took the new counts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine, before and after
     - Top, before and after
   * - ``timed_endpoints``
     - 13,275, 19,912
     - 43,524, 58,866
   * - ``excepted_endpoints``
     - 300, 594
     - 7,872, 15,656
   * - ``exceptions``
     - 8, 12
     - 29, 43

Flow timing and flat timing
---------------------------

The flow times the filled layouts in every mode on the parasitics that
take the fill as grounded metal, so its slack is a bound (``make top``
at 7a288a3). Capture again reads as shift.

.. list-table:: Worst slack with fill, the router's timing (ns)
   :header-rows: 1

   * - Level
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - engine, ``capture``
     - 1.148
     - 0.175
     - 2.833
     - 0.065
   * - top, ``capture``
     - 8.243
     - 0.275
     - 9.143
     - 0.089

``make check-flat-timing`` now times the routed top with every engine's
netlist and parasitics in ``func`` and in ``capture``, each into a
folder of its own (at 7a288a3, on the same grounded-fill parasitics).

.. list-table:: Flat timing of the top (ns)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup across the engine boundary
     - Hold, fast
     - Hold across the engine boundary
   * - ``func``
     - 0.127
     - 0.294
     - 0.068
     - 0.377
   * - ``capture``
     - 8.243
     - 24.458
     - 0.068
     - 0.377

Both modes left nothing unconstrained. ``make check-flat-timing-bad``
fails all three of its cases: half the ``clk`` period in ``func``
(setup -7.391 ns), the capture constraints with 0.2 ns of hold
uncertainty (hold -0.082 ns) and a missing engine SPEF.

The first capture case dropped the bounds on the three resets, and flat
timing passed it. The timer counts a reset pin with a recovery check as
constrained even when nothing bounds the path from the reset's pin, so
the flat check does not see a missing reset bound. The hand-off check
does (below), and the flat check's case became the hold margin.

Hand-off
--------

``make views`` at 9c4a375 passed. The hand-off now holds 21 constraint
files and 21 timing models, seven modes at three corners. Every file is
plain SDC and times its level as the project's constraints do, within
1 ps, in every port group. The capture files carry reasons of their own
above the case analysis, the reset bounds and the ``tck`` crossings. Its
three bad cases fail, of which the new one drops the capture file's
bound on the resets::

    handoff: FAIL capture_timing_handoff_unbound resets setup endpoints 3813 wns 26.211738 n/a: endpoints 3813 against 0

The model check compared 12,576 ports of the 21 models and failed none.
In capture, the top compared 792 of 804 ports (the nearest its
tolerance, ``tdo`` setup at the slow corner, 0.027 of 0.042 ns) and the
engine 350 of 353 (``time_now[1]`` hold, 0.024 of 0.035 ns). Its bad
cases now damage the engine's capture model at the slow corner as well
as the functional one, and each damaged model fails on its own port
alone::

    check: FAIL engine capture slow port rst_n setup model n/a flat 1.148, one side has no path (reset)
    check: FAIL engine capture slow port cfg_hash_key[21] setup model 33.436 flat 33.615 difference -0.179 tolerance 0.057 (configuration)
    check: FAIL engine capture slow port cfg_hash_key[90] setup model 33.849 flat 34.029 difference -0.180 tolerance 0.053 (configuration)

Not checked
-----------

- ``make timer-compare``, which now takes capture too, was run against
  the two sign-off runs above and fails its 2 ps bound in 18 of 42
  sessions. The capture sessions read exactly as the shift sessions.
  The other modes fail in 13 of 30 sessions, against 10 of 30 with the
  whole sign-off runs of the run record "Hand-off constraints". The
  difference was not traced.
- The flat check does not fail a reset input that has no bound.
