Timing models
=============

Each routed level is handed to the chip as one Liberty model a mode and
corner, written by the router from the routed database and the
parasitics of that corner. The top has three modes (``func``,
``isolated``, ``shift``) and the engine two (``func``, ``shift``), so
there are 15 models, named ``frg_top_<mode>_<corner>.lib`` and
``frg_engine_<mode>_<corner>.lib`` after their libraries. A check then
times each model in a wrapper and the routed level flat, with the same
constraints, and compares the worst setup and hold slack of every port,
each bit of a bus counted as a port of its own.

You build and check them with three targets, which write under
``build/models``. The times are those of the run in "Results" below, two
sessions at a time (``MODEL_JOBS=2``) on a shared machine.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Time
   * - ``make models``
     - writes the 15 models
     - about 25 s
   * - ``make models-check``
     - times the 15 models and the routed levels, 30 sessions, and
       compares them port by port
     - 10 s after ``make models``
   * - ``make models-check-bad``
     - requires the check to fail three damaged models
     - 2 s

The tool behind each session is named in tools/.

How a model is written
----------------------

Each model comes from a session of its own with one corner loaded: the
routed database (``7_final`` of the top, ``6_final`` of the engine),
the SPEF of that corner, the mode's constraints with the tree built and
every clock propagated. The constraints are the project's own with the
``set_driving_cell`` lines taken out, because the writer would count
the clock port's driver into every arc. The copies stand together in
``build/models/sdc``, so the isolated mode still sources the functional
file from its own folder and closes every clamp by case analysis on the
clamp enables. The top's models see the engines through the engine views
that the top's layout was built with.

The writer keeps the derates in the check arcs and leaves them out of
the clock-to-output arcs, to which a timer applies its own cell derate.
In the engine's functional model at the slow corner, the hold arc of
``desc_data[23]`` is 0.686 ns. The routed level gives 0.683 ns from its
derated latency (1.218 ns), data delay (0.264 ns) and flop hold
(-0.271 ns), against 0.611 ns without derates. The arc of
``vrd_code[1]`` is 2.167 ns, which the wrapper derates to 2.276 ns,
against 2.269 ns from the port's driver to the pin in the routed level.
Both levels therefore keep their 5% OCV in the models.

What each model holds
---------------------

The counts below are timing arcs by port group, the early copies of the
clock-to-output arcs left out. Every corner of a mode gives the same
counts (``build/models/check/arcs.txt``).

.. list-table:: Top, setup / hold / clock to output / through
   :header-rows: 1

   * - Group
     - ``func``
     - ``isolated``
     - ``shift``
   * - descriptors (``desc*``)
     - 548 / 548 / 4 / 0
     - 548 / 548 / 0 / 0
     - 548 / 548 / 4 / 0
   * - verdicts (``vrd*``)
     - 0 / 0 / 92 / 0
     - 0 / 0 / 84 / 0
     - 0 / 0 / 92 / 0
   * - AXI4-Lite (``s_axi_*``)
     - 61 / 61 / 39 / 0
     - 61 / 61 / 39 / 0
     - 61 / 61 / 39 / 39
   * - scan (``scan_*``, ``test_mode``)
     - 20 / 20 / 20 / 0
     - 20 / 20 / 4 / 0
     - 20 / 20 / 20 / 0
   * - TAP
     - 3 / 2 / 1 / 0
     - 3 / 2 / 1 / 0
     - 4 / 2 / 1 / 0
   * - power switch and interrupt
     - 0 / 0 / 2 / 0
     - 0 / 0 / 2 / 0
     - 0 / 0 / 1 / 0
   * - resets (``rst_n``, ``aresetn``, ``pwr_good``)
     - 3 / 0 / 0 / 0
     - 3 / 0 / 0 / 0
     - 4 / 0 / 0 / 0

.. list-table:: Engine, setup / hold / clock to output / through
   :header-rows: 1

   * - Group
     - ``func``
     - ``shift``
   * - descriptors (``desc_*``)
     - 137 / 137 / 1 / 0
     - 137 / 137 / 1 / 0
   * - verdicts (``vrd_*``)
     - 0 / 0 / 23 / 0
     - 0 / 0 / 23 / 0
   * - budget link (``bgt_*``)
     - 3 / 3 / 12 / 0
     - 3 / 3 / 12 / 0
   * - configuration and time
     - 160 / 160 / 0 / 0
     - 160 / 160 / 0 / 0
   * - status and memory BIST
     - 1 / 1 / 4 / 0
     - 1 / 1 / 4 / 0
   * - scan (``scan_*``, ``test_mode``)
     - 4 / 4 / 4 / 0
     - 4 / 4 / 4 / 0
   * - reset (``rst_n``)
     - 1 / 0 / 0 / 0
     - 1 / 0 / 0 / 0

In the isolated model the clamps are closed. No ``desc*_ready`` has an
arc, and of the scan outputs only the top's own chains 16 to 19 remain.
The verdicts keep the arcs of the top's power-loss path from the handle
store, except ``vrdp_code[2:1]``, which verdict 9 never sets. In the top's
shift model ``test_mode`` bypasses the reset synchronizers, so
``aresetn`` reaches the 39 AXI4-Lite outputs through logic and
``rst_n`` gets a second arc against ``aclk``, and ``pwr_sw_en`` is held
high. ``scan_en`` and ``test_mode`` have no arcs, since every mode holds
them constant. ``s_axi_bresp[0]`` has none either, because it is
constant in the design.

The engine's shift model differs from its functional one only in the
arc of ``rst_n``, which reaches every register straight in test mode.
The scan multiplexer is inside each flop, so holding ``scan_en`` high
removes no arc, and the scan ports have their arcs in both modes. The
shift period (40 ns) is in the constraints, not in the arcs. The functional
models of both levels equal the views that the flow writes for them
(``build/engine/views``, which the top was built with, and
``build/top/views``) at every corner, apart from the library name.

How the check compares
----------------------

The wrapper is a netlist that instantiates the model, with every port
wired to a wrapper port of the same name. It is timed with the mode's
own constraints, drivers, loads, derates and exceptions included. The
isolated wrapper takes the functional constraints, because its model has
already closed the clamps. The routed level is timed with the same
constraints, the SPEF of the corner and clocks propagated. On both sides
``clock_tree_built`` is left unset, so every port budget counts from the
clock port, which is the only point that a model and the flat timing
share.

Each side lists every signal port of its level, 804 at the top (644
inputs, 160 outputs) and 353 at the engine (309 inputs, 44 outputs),
and the two lists must be equal. Every port except the clock ports must
fall into exactly one port group, and a port in none fails the session.
For every port the worst setup and the worst hold path are then taken, from
the port for an input and to it for an output, with one path search per
port and check. Each search keeps four paths per path group, and widens
to 64 and 1,024 only when the first of them ends inside the block at a
gate input that case analysis has cut off. Such an end has no model arc,
so it is skipped and counted. None came first in this run. (The
engine's ``rst_n`` reaches one, at its reset multiplexer, with 3.409 ns
behind its worst path at 3.201 ns.)

A port under a bound that ignores clock latency (``rst_n``, ``aresetn``,
``pwr_good``, ``trst_n``) is compared at another path. Its model arc
counts from the clock pin, so it holds the worst arrival less the
capture latency over every endpoint. The flat side therefore takes, of
every endpoint that the port reaches, the path with the least slack plus
capture latency, and adds that latency (an output port counts with no
latency).

A port passes when every check with a path on both sides agrees within
the tolerance of its own path (below). A check with a path on one side
only fails. So does a check whose worst path starts or ends on another
clock or clock edge on the two sides. A port with no timed path on
either side reads n/a and counts neither as a pass nor as a failure.
The clock ports read n/a too. The worst port of each group is printed as
well, as a summary, and decides nothing.

The arrivals come from the path objects at full precision. The one
exception is the launch clock's arrival at its clock port, which the
path objects lack. It is read from the path's own report, printed with
six decimals. The earlier check read every arrival from reports with
four significant digits, which at ``tdo``, launched on the falling edge
of ``tck`` at 20 ns, left 10 ps steps in its tolerance.

Causes of the differences
-------------------------

Every difference in this run comes from one of these causes:

- Clock port driver. The wrapper's driver sees the model's clock pin
  capacitance as one lumped load (0.133 pF at the engine), while the
  routed level's driver sees the clock net's RC. The wrapper's clock
  arrives later, by up to 0.020 ns at the engine (0.085 against
  0.064 ns, slow corner), 0.013 ns on ``clk`` and ``aclk`` at the top
  and 0.017 to 0.020 ns on ``tck``. Every arc moves with it: outputs and
  input hold read worse, input setup reads better.
- Data port driver. The same holds for an input port. Of the 15,060
  input paths compared, half differ by 0.002 ns or less and nine in ten
  by 0.011 ns or less (0.014 ns on ``s_axi_wvalid`` at the slow
  corner). The largest are 0.063 ns on ``s_axi_bready``, whose pin
  capacitance in the model is 0.249 pF, and 0.060 ns on ``scan_in[18]``
  (slow corner).
- Lumped port nets and table interpolation. The model holds an output's
  internal net as pin capacitance (0.345 pF on ``s_axi_rdata[21]``,
  whose wire takes 0.176 ns after its buffer in the routed level), and
  every arc is read from tables over load and slew. What is left after
  the two drivers is at most 0.31% of the path's delay inside the block,
  on the setup of ``s_axi_rdata[4]`` in the shift model at the typical
  corner, and 0.25% on ``tdo``. The earlier figure of 0.75% on ``tdo``
  came from its rounded arrivals.
- Bounds without clock latency. ``rst_n`` (engine), ``rst_n``,
  ``aresetn``, ``pwr_good`` and ``trst_n`` (top) are bounded with
  ``set_max_delay -ignore_clock_latency``. The model turns such a path
  into a setup arc against its clock pin, with the capture clock's
  latency inside it, which the bound in the wrapper cannot take out
  again. The model's slack is therefore the flat slack plus that
  latency. The check adds the flat path's early latency at the
  endpoint's clock pin, less the clock port's arrival, to the flat slack
  before it compares.

.. list-table:: Reset groups before and after the latency is added
   :header-rows: 1

   * - Mode, corner
     - Model slack
     - Flat slack
     - Difference before
     - Capture latency
     - Difference after
   * - engine func slow
     - 4.248
     - 3.201
     - +1.047
     - 1.045
     - +0.002
   * - engine func fast
     - 4.070
     - 3.612
     - +0.458
     - 0.460
     - -0.002
   * - engine shift slow
     - 2.227
     - 1.182
     - +1.045
     - 1.042
     - +0.002
   * - top func slow (``pwr_good``)
     - 8.354
     - 6.477
     - +1.877
     - 1.912
     - -0.035
   * - top func fast (``pwr_good``)
     - 8.478
     - 7.683
     - +0.795
     - 0.824
     - -0.029

The derates gave no difference, because the writer keeps them in the
check arcs, as shown above. Port slews at creation gave none that could
be told apart, since the check arcs are tables over both pins'
transitions.

Tolerance
---------

This paragraph is written for the specification, whose section "Timing
models" still compares port groups:

   A timing model agrees with the routed level when, for every port
   (each bit of a bus), mode and corner, the worst setup and the worst
   hold slack of the model in a wrapper differ from the flat slack, both
   with the port budgets counted from the clock port, by no more than
   the sum of three terms. These are the difference between the two
   sides' clock arrivals at the clock port, the difference between their
   arrivals at the data port (on inputs), and 1% of the flat path's delay
   inside the block, which is its data delay plus its clock latency from
   the clock port. The three terms are measured on the port's own worst
   paths. The first two arise because a model holds each port's net as
   a lumped pin capacitance, so a driver outside it sees a different load
   than on the routed net. The third covers table interpolation and the
   lumped output nets, whose largest share seen was 0.31%. A port with a
   timed path on one side only fails, and a port with none on either
   side is not compared. Where a port is bounded with ``set_max_delay
   -ignore_clock_latency``, the model's arc counts from the clock pin, so
   the flat slack is compared after the capture clock's latency inside
   the block is added to it.

In this run the tolerances were 0.007 to 0.128 ns. The widest belong to
``s_axi_bready``, whose data port term is 0.063 ns and whose path takes
5.3 ns inside the block, clock latency included. The difference nearest
its tolerance was the hold of ``desc0_valid`` in the isolated model at
the fast corner, -0.014 ns against 0.019 ns. A single number would have had to be
0.035 ns to pass every port, more than every tolerance of the engine at
the fast corner (0.007 to 0.033 ns).

Results
-------

The check ran at 95085eb in a copy of the release 1.2 build folder, on
the routed levels that release 1.2 shares with release 1.1: the top
(DEF checksum d863084b, database eaa60b7c) and the engine (DEF 58f4d9f4,
database 7c530b3d), each with the SPEF of slow, typical and fast written
by the flow. The commands were:

::

   make models-check BUILD=/var/cache/chugach/h10 THREADS=4 MODEL_JOBS=2
   make models-check-bad BUILD=/var/cache/chugach/h10 THREADS=4 MODEL_JOBS=2

The check ended:

::

   check: 15 models, 9150 ports compared, 204 n/a, 0 failed
   check: PASS

Every group's worst slack came out equal to that of the group check at
6ae5ffa, run in the same folder just before, in all 210 comparisons.
Twelve group tolerances moved by up to 9 ps with the full-precision
arrivals, ``tdo`` setup at the fast corner from 0.019 to 0.026 ns among
them.

.. list-table:: Before and after, same build folder and machine
   :header-rows: 1

   * - Check
     - Compared
     - Not compared
     - ``models-check``, all 15 models rewritten
     - ``models-check``, models up to date
     - ``models-check-bad``
   * - 6ae5ffa, worst of each group
     - 195 slacks of 105 groups
     - 15 slacks n/a
     - 38.9 s
     - 9.3 s
     - 1.2 s
   * - 95085eb, worst of each port
     - 18,258 slacks of 9,150 ports
     - 204 ports n/a
     - 34.6 s
     - 9.7 s
     - 1.8 s

The path searches take 22 to 157 ms a session. The rest is loading
the routed level or the model, so ``make views`` spends well under a
minute on the check. The machine was shared, so the times are rough.

Slacks are in ns. The nearest port is the one whose difference is the
largest share of its own tolerance.

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Ports
     - Compared
     - n/a
     - Tolerances
     - Nearest its tolerance
   * - top func slow, typ, fast
     - 804
     - 793
     - 11
     - 0.020 to 0.128
     - ``tdo`` setup -0.025 of 0.041 (slow), ``tdo`` hold +0.018 of
       0.028 (typ), ``desc3_data[125]`` hold -0.014 of 0.021 (fast)
   * - top isolated slow, typ, fast
     - 804
     - 765
     - 39
     - 0.019 to 0.128
     - ``tdo`` setup -0.025 of 0.041 (slow), ``desc0_valid`` hold -0.015
       of 0.023 (typ) and -0.014 of 0.019 (fast)
   * - top shift slow, typ, fast
     - 804
     - 792
     - 12
     - 0.020 to 0.128
     - as in func
   * - engine func slow, typ, fast
     - 353
     - 350
     - 3
     - 0.007 to 0.056
     - ``time_now[1]`` hold -0.024 of 0.034, -0.021 of 0.029, -0.018
       of 0.025
   * - engine shift slow, typ, fast
     - 353
     - 350
     - 3
     - 0.014 to 0.056
     - as in func

The largest difference was -0.035 ns, on ``pwr_good`` at the top's slow
corner (tolerance 0.074 ns), as in the group check. Of the ports that no
group check had compared, ``trst_n`` agreed within -0.014 ns of
0.035 ns at the slow corner, after its capture latency of 0.661 ns, and
``aresetn`` and the top's ``rst_n`` within -0.018 and -0.014 ns at
most.

The ports read n/a for these reasons, on both sides alike:

.. list-table::
   :header-rows: 1

   * - Ports
     - Models
     - Reason
   * - ``clk``, ``aclk``, ``tck`` (top), ``clk`` (engine)
     - every one
     - clock ports
   * - ``scan_en``, ``test_mode``
     - every one
     - held constant by case analysis in every mode
   * - ``s_axi_wstrb[3:0]``
     - top
     - ignored by the slave, so they reach no register
   * - ``s_axi_bresp[0]``, ``s_axi_rresp[0]``
     - top
     - constant 0, since a response is OKAY or SLVERR
   * - ``desc*_ready``, ``scan_out[15:0]``, ``vrd*_code[2:1]``
     - top isolated
     - clamped, or never set by verdict 9
   * - ``pwr_sw_en``
     - top shift
     - held high in test mode

The hold of every reset port (``rst_n``, ``aresetn``, ``pwr_good``,
``trst_n``) reads n/a, because the constraints drop it. Their setup is
compared.

The full tables are ``build/models/check/table.txt`` (every port and
check) and ``build/models/check/groups.txt`` (each group's worst). A
flat slack of a bound without clock latency has the capture latency
added, as above, and its note gives both parts.

Damaged models
--------------

``make models-check-bad`` runs ``tests/cases/model_damage.py`` on the
engine's functional model at the slow corner. It writes three copies,
times each in the wrapper and compares it with the routed level:

- without the setup arc of ``rst_n``,
- with the setup arc of ``cfg_hash_key[21]``, its group's worst, 0.2 ns
  higher,
- with the setup arc of an input behind its group's worst 0.2 ns higher.
  The case picks the input from the routed level's port slacks. Of the
  inputs whose setup slack lies at least twice the raise (0.4 ns)
  behind their group's worst, it takes the one nearest to that, so that
  the raise cannot move the group's worst. In this run it picked
  ``cfg_hash_key[90]``, 2.383 ns against the group's 1.958 ns.

The check failed each copy on exactly the damaged port. For the third,
the group line still reads within tolerance, so a check of each group's
worst alone would have passed it:

::

   check: FAIL engine func slow port rst_n setup model n/a flat 3.201, one side has no path (reset)
   check: FAIL engine func slow port cfg_hash_key[21] setup model 1.779 flat 1.958 difference -0.179 tolerance 0.056 (configuration)
   check: FAIL engine func slow port cfg_hash_key[90] setup model 2.203 flat 2.383 difference -0.180 tolerance 0.052 (configuration)
   check: engine func slow group configuration: setup model 1.979 flat 1.958 difference +0.021 tolerance 0.056, hold model -0.830 flat -0.806 difference -0.024 tolerance 0.034; within tolerance

The target requires one FAIL line in each, on the damaged port, and the
group line of the third case to stay within tolerance. It was seen to
stop with an error when the third case named ``cfg_hash_key[21]`` (the
group line then read outside tolerance) and when it named a port that
was not damaged.

On the filled layouts
---------------------

The release 1.3 run (dbacdcd, ``make signoff THREADS=4`` from a clean
checkout) wrote the 15 models from the filled databases on the
parasitics that take the fill as grounded metal, with the filled
engine's views at the top, and checked them port by port as above::

    check: 15 models, 9150 ports compared, 204 n/a, 0 failed
    check: PASS
    models: the check failed all three damaged models, each on its damaged port, as it must

The ports nearest their tolerances were ``time_now[1]`` hold in the
engine, -0.024 of 0.035 ns at the slow corner, ``tdo`` setup in the top,
-0.027 of 0.042 ns at the slow corner, and ``desc0_valid`` hold in the
top's isolated mode, -0.014 of 0.020 ns at the fast corner. The damaged
model behind its group's worst picked ``cfg_hash_key[90]`` again, 0.413 ns
behind the group's worst.

Ports bound without clock latency
---------------------------------

The first release run of release 1.7 stopped in this check on the top's
``rst_n`` in the shift and capture modes at the fast corner::

    check: FAIL top shift fast port rst_n setup model 37.795 flat 37.847 difference -0.052 tolerance 0.044 (flat 36.882 plus capture latency 0.965) (resets)

The flat side had taken the least-slack path, to
``u_regfile.bridge_rdata[8]`` (arrival 2.983 ns, capture latency
0.965 ns). Since the reset tree of release 1.7, the arrivals of
``rst_n`` differ by a few hundred picoseconds over its 3,683 endpoints
in that mode, so the capture latency decides which endpoint the model
holds. A listing of every endpoint by slack plus latency, on the
working build of 7af46a9 (top ``7_final`` 656919e5), put a clock gate of
the drop counters first::

    37.798  u_counters.g_port[0].g_code[3].u_gate.u_cell/GATE  slack 37.124  latency 0.675
    37.847  u_regfile.bridge_rdata[8]$_DFFE_PP_/D               slack 36.882  latency 0.965

The model's 37.795 ns is within 3 ps of the first. The flat side now takes
that endpoint (section "How the check compares"). The tolerance is
unchanged. The first version of the change left output ports out of the
search and failed ``aresetn`` by 7 to 8 ns in the test modes, since its
worst path ends at ``s_axi_wready``. With output ports counted, the run
of 292b690 on the same build gave::

    check: 21 models, 12576 ports compared, 249 n/a, 0 failed
    check: PASS
    models: the check failed all three damaged models of 2 modes, each on its damaged port, as it must

Open and weak points
--------------------

- The layouts are those of release 1.2. The check must be run again on
  the filled layouts of the next release.
- The specification's section "Timing models" still defines the
  tolerance per port group, gives 0.75% on ``tdo`` as the largest share
  and 7 to 82 ps as the range. The paragraph above gives the per-port
  wording and this run's figures.
- Only each port's worst path is compared, so of a port with arcs
  against two clocks (``rst_n`` in the top's shift model) only the worse
  arc is checked, and of the rise and fall tables of an arc only the one
  on the worst path.
- On ports whose model lumps a large net, the data port term widens the
  tolerance to as much as 0.128 ns (``s_axi_bready``), although the
  model's arc takes back part of that driver delay. Its difference was
  -0.034 ns.
- The launch clock's arrival at its clock port is read from the text of
  a path report, because the path objects do not give it. A change of
  that report's layout stops the check with an error, not a pass.
- A chip that bounds the reset and ``pwr_good`` pins with
  ``-ignore_clock_latency`` against these models reads them too generous
  by the capture latency, up to 1.05 ns at the engine and 1.91 ns at the
  top (slow corner). Such a bound must count from the clock pin instead,
  as the integration notes say (section "Clocks and port budgets").
- The clock port's driver makes every arc read up to 0.020 ns late in a
  chip's timing: outputs and input hold are pessimistic and input setup
  optimistic by that much.
- The writer leaves out exceptions with ``-through`` or ``-to``. At the
  top these are the bounds between ``tck`` and ``clk``, which only cover
  crossings inside the block. Every TAP port agreed.
- The wrapper needs the block's LEF, and reads the abstracts in
  ``build/top/views`` and ``build/engine/views``.
- The plain hand-off constraints were not used. The models come from the
  project's constraints without ``set_driving_cell``.
