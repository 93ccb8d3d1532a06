Isolated timing of the top
==========================

In release 1.2 the router read the top's ``isolated`` mode at the slow
corner 0.040 ns below sign-off (0.115 against 0.155 ns worst setup) on
one path, from ``u_timebase.window_now[12]`` to
``u_budget.g_queue[2].u_queue.rsp_over``, while ``func`` agreed within
2 ps. This record sets the two timers' reports of that path side by
side, arc by arc.

The figures come from two runs on a copy of the release 1.2 build, whose
routed levels were not rebuilt. Sign-off's timing was run with
``signoff run signoff/frg_top.toml --only timing -j 4`` from a checkout
of 6ae5ffa (8 minutes, every timing check passed, worst setup
0.155181 ns in ``func`` and ``isolated`` at the slow corner). The
comparison was run with ``make timer-compare-path`` at df355b9, whose
constraints are those of 6ae5ffa.

Repeating the comparison
------------------------

``make timer-compare-path`` times one path twice. The router reads the
flow's database, its SPEF of the corner and the project's constraints
with the tree built, as the hand-off check does. Sign-off's own timer
reads the layout, parasitics, Liberty files and constraints that its
timing run read, named in that run's script, in the same order. Each
writes a full report of the path, and ``scripts/timer_compare.py`` sets
the reports side by side point by point, printing every step that
differs by 0.5 ps or more and the points that only one report passes.
Without a point to pass through, the router's report is also set
against sign-off's own ``setup.rpt``.

.. list-table::
   :header-rows: 1

   * - Command
     - What it compares
   * - ``make timer-compare-path``
     - the worst path from ``window_now[12]`` to ``rsp_over`` of queue 2,
       ``isolated`` at the slow corner
   * - ``make timer-compare-path TIMER_PATH_THROUGH=_30703_/B2 TIMER_PATH_NAME=branch``
     - the same path through the router's branch
   * - ``make timer-compare-path TIMER_PATH_THROUGH=_30651_/Y TIMER_PATH_NAME=signoff_branch``
     - the same path through sign-off's branch

Sign-off's timing folder is taken from ``build/signoff/frg_top`` unless
you name another with ``TIMER_SIGNOFF_TOP``. The variables
``TIMER_PATH_LEVEL``, ``_MODE``, ``_CORNER``, ``_FROM`` and ``_TO``
choose another path. The tools behind both sessions are named in
tools/.

What both timers read
---------------------

Every input that could move the path is the same on both sides.

.. list-table::
   :header-rows: 1

   * - Input
     - Router
     - Sign-off
   * - Parasitics
     - ``build/top/7_final_slow.spef``
     - extracted afresh, equal to the flow's file but for its date line
   * - Engine view
     - ``build/engine/views/frg_engine_slow.lib``
     - the same file
   * - Constraints
     - ``constraints/frg_top_isolated.sdc``, tree built, the 176 clamp
       enables held at 0
     - the same file and case analysis
   * - Derates
     - 5% early and late on cells and nets
     - the same
   * - Clock at the launch register
     - 2.1950 ns
     - 2.1952 ns
   * - Clock at the capture register
     - 10.3408 ns
     - 10.3409 ns
   * - Clock reconvergence pessimism
     - 0.1236 ns
     - 0.1237 ns
   * - Setup time of the capture register
     - 0.3528 ns
     - 0.3529 ns

The two reports of the worst path agree up to ``rebuffer7753/X``
(8.4138 ns in the router, 8.4125 ns in sign-off). From there sign-off's
worst path runs through ``_30651_`` to ``_30662_`` and the router's
through ``_30692_`` to ``_30703_``. Both rejoin at ``_30704_``, where
the router's branch arrives 40.0 ps later (sign-off's report gives the
load in fF, the router's in pF)::

    sign-off  1    3.3470    0.0832    0.1398    9.4227 v _30704_/Y (sg13g2_a21oi_1)
    router    1    0.0033    0.0832    0.1347    9.4627 v _30704_/Y (sg13g2_a21oi_1)

The arc that differs
--------------------

Both timers were then asked for the router's branch, through
``_30703_/B2``. Sign-off's timer reads it at 0.1594 ns, 4.2 ps above its
own worst path, which is why its report takes the other branch. The
router reads it at 0.1151 ns. One arc accounts for the difference::

    sign-off  1    0.0051    0.1450    0.1667    9.2836 ^ _30703_/Y (sg13g2_a22oi_1)
    router    1    0.0051    0.1451    0.2095    9.3277 ^ _30703_/Y (sg13g2_a22oi_1)

.. list-table:: Steps that differ by 0.5 ps or more on the router's branch (ns)
   :header-rows: 1

   * - Point
     - Sign-off
     - Router
     - Difference
   * - ``clk`` port, launch
     - 0.1649
     - 0.1353
     - -29.6 ps
   * - wire to ``clkbuf_0_clk/A``, launch
     - 0.0000
     - 0.0296
     - +29.6 ps
   * - ``rebuffer7088`` A to X (input slew 0.9015 and 0.9054)
     - 0.4612
     - 0.4620
     - +0.8 ps
   * - ``_30703_`` B2 fall to Y rise (input slew 0.1408, 5.1 fF)
     - 0.1667
     - 0.2095
     - +42.9 ps
   * - ``clk`` port, capture
     - 0.1492
     - 0.1224
     - -26.8 ps
   * - wire to ``clkbuf_0_clk/A``, capture
     - 0.0000
     - 0.0268
     - +26.8 ps
   * - slack
     - 0.1594
     - 0.1151
     - -44.3 ps

The port rows cancel. Sign-off's timer puts the clock port's wire into
the port's arrival, the router puts it on the wire, and both reach
``clkbuf_0_clk/A`` at 0.1649 ns (8.4822 ns at capture). On sign-off's
branch, through ``_30651_/Y``, the two timers agree within 1.4 ps
(0.1552 and 0.1538 ns).

Cause
-----

Both timers take the same table value for the arc, 0.1587 ns, which the
5% derate makes 0.1667 ns. In the isolated mode the router's delay
calculation adds 0.0408 ns to it because it counts another input of the
gate as switching together with ``B2``, a joint-input model that is on
by default. It gives (0.1587 + 0.0408) x 1.05 = 0.2095 ns. Sign-off's
timer has no such model. In an exploratory router session on the same
database with the joint-input model switched off, the isolated mode
read 0.1538 ns, as ``func`` does, and ``func`` did not change.

Only the isolated mode triggers it. In a second exploratory session, the
functional constraints with each of the 176 clamp enables held at 0
alone, only ``u_clamp2.g_bit[15].u_and``, the clamp of engine 2's
``bgt_req_valid``, moved the router's branch to 0.1151 ns. No pin of
that clamp's fan-out lies in the fan-in of ``_30703_``, and no pin of
that fan-in becomes constant, so the case analysis changes the model's
view of the gate's inputs from outside their cones. The router does not
say which inputs it counts as switching together, and this was not
traced further.

Outcome
-------

The project side reads nothing differently from sign-off: the same
parasitics, engine view, constraints, case analysis, derates and clock
arrivals. Sign-off is not wrong either. It is different, because its
timer has no multi-input switching model, and the router's reading is
the more pessimistic one by 0.043 ns on one arc. No constraint or flow
script changes. The hand-off check and the model check are not affected,
because both sides of each comparison run in the router.

.. list-table:: Worst setup slack of the top at the slow corner (ns)
   :header-rows: 1

   * - Mode
     - Sign-off
     - Router
     - Router, joint-input model off (exploratory)
   * - ``func``
     - 0.155
     - 0.154
     - 0.154
   * - ``isolated``
     - 0.155
     - 0.115
     - 0.154

If a router session must read as sign-off does, its joint-input model
has to be switched off in that session. The make include in tools/ names
the setting. The layout flow keeps it on, since repair then closes the
more pessimistic reading.

Not checked
-----------

- Which reading is nearer the silicon. No circuit simulation of the
  ``sg13g2_a22oi_1`` arc with its other inputs switching was run.
- Other corners and paths. Only the worst setup path of the slow corner
  was compared. The worst hold slack of the isolated mode differs by
  0.3 ps (0.276573 ns in sign-off, 0.276844 ns in the router).
- The two exploratory sessions above are not part of the make targets.
