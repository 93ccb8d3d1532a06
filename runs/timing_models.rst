Timing models
=============

Each routed level is handed to the chip as one Liberty model a mode and
corner, written by the router from the routed database and the
parasitics of that corner. The top has three modes (``func``,
``isolated``, ``shift``) and the engine two (``func``, ``shift``), so
there are 15 models, named ``frg_top_<mode>_<corner>.lib`` and
``frg_engine_<mode>_<corner>.lib`` after their libraries. A check then
times each model in a wrapper and the routed level flat, with the same
constraints, and compares the worst slack of every port group.

You build and check them with three targets, which write under
``build/models``:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Time from an empty folder
   * - ``make models``
     - writes the 15 models, four sessions at a time, about 8 cores busy
       (99 s of processor time)
     - 12 s
   * - ``make models-check``
     - times the 15 models and the routed levels, 30 sessions, and
       compares them
     - 4 s after ``make models``
   * - ``make models-check-bad``
     - requires the check to fail two damaged models
     - 1 s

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

For each port group the worst setup and the worst hold path from its
inputs and to its outputs are taken on each side. A path that ends
inside the block at a gate input that case analysis has cut off has no
model arc. The flat side skips such endpoints and counts them. (None
stood ahead of a group's worst path in this run. ``rst_n`` to the reset
multiplexer of the engine is one, at 3.409 ns.) A group without a timed
path on both sides reads n/a. A path on one side only fails.

Causes of the differences
-------------------------

Every difference in the table below comes from one of these causes:

- Clock port driver. The wrapper's driver sees the model's clock pin
  capacitance as one lumped load (0.133 pF at the engine), while the
  routed level's driver sees the clock net's RC. The wrapper's clock
  arrives later, by 0.020 ns at the engine (0.085 against 0.064 ns, slow
  corner), 0.013 ns on ``clk`` and ``aclk`` at the top and 0.010 to
  0.018 ns on ``tck``. Every arc moves with it: outputs and input hold
  read worse, input setup reads better.
- Data port driver. The same holds for an input port, by up to
  0.012 ns (``s_axi_wvalid`` at the slow corner).
- Lumped port nets and table interpolation. The model holds an output's
  internal net as pin capacitance (0.345 pF on ``s_axi_rdata[21]``,
  whose wire takes 0.176 ns after its buffer in the routed level), and
  every arc is read from tables over load and slew. What is left after
  the two drivers is at most 0.75% of the path's delay inside the block,
  on ``tdo``, whose net of 0.199 pF takes 0.11 ns after its buffer, and
  0.3% or less elsewhere.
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

This paragraph is written for the specification:

   A timing model agrees with the routed level when, for every port group,
   mode and corner, the worst setup and the worst hold slack of the model
   in a wrapper differ from the flat slack, both with the port budgets
   counted from the clock port, by no more than the sum of three terms.
   These are the difference between the two sides' clock arrivals at the
   clock port, the difference between their arrivals at the data port (on
   inputs), and 1% of the flat path's delay inside the block, which is its
   data delay plus its clock latency from the clock port. The first two
   terms are measured on the paths themselves. They arise because a model
   holds each port's net as a lumped pin capacitance, so a driver outside
   it sees a different load than on the routed net. The third covers table
   interpolation and the lumped output nets, whose largest share seen was
   0.75%. Where a port is bounded with ``set_max_delay
   -ignore_clock_latency``, the model's arc counts from the clock pin, so
   the flat slack is compared after the capture clock's latency inside the
   block is added to it.

In this run the tolerances were 0.007 to 0.082 ns. The difference
nearest its tolerance was the top's ``tdo`` setup at the fast corner,
0.017 ns against 0.019 ns. A single number would have had
to be 0.035 ns to pass every group, more than every tolerance of the
engine at the fast corner (0.025 to 0.033 ns).

Results
-------

``make models``, ``make models-check`` and ``make models-check-bad``
with THREADS=4 ran from an empty ``build/models`` at d728729, on the
routed levels in the build folder:
the top of release 1.1 (DEF checksum d863084b, database eaa60b7c) and
the engine (DEF 58f4d9f4, database 7c530b3d), each with the SPEF of
slow, typical and fast written by the flow. The check ended:

::

   check: 195 slacks compared, 15 n/a, 0 groups failed
   check: PASS

Slacks are in ns. Every hold of a reset group is n/a, because the
constraints drop the hold check of those inputs. A flat slack marked
with an asterisk has the capture latency added, as above.

====================  =============  ===========  ===========  =======  ===========  ===========  =======
Level, mode, corner   Group          Setup model  Setup flat   Diff.    Hold model   Hold flat    Diff.
====================  =============  ===========  ===========  =======  ===========  ===========  =======
top func slow         descriptors    -1.107       -1.086       -0.021   -1.639       -1.624       -0.015
top func slow         verdicts       -1.559       -1.539       -0.020   2.726        2.711        +0.015
top func slow         axi            0.785        0.814        -0.030   -0.714       -0.702       -0.012
top func slow         scan           -0.955       -0.933       -0.022   -0.730       -0.727       -0.004
top func slow         tap            7.412        7.437        -0.025   0.466        0.465        +0.001
top func slow         power          -0.594       -0.576       -0.018   3.785        3.769        +0.016
top func slow         resets         8.354        8.389*       -0.035   n/a          n/a
top func typ          descriptors    0.959        0.978        -0.019   -1.092       -1.079       -0.013
top func typ          verdicts       0.746        0.765        -0.019   1.697        1.684        +0.013
top func typ          axi            3.319        3.341        -0.022   -0.538       -0.528       -0.010
top func typ          scan           1.816        1.834        -0.018   -0.567       -0.558       -0.009
top func typ          tap            8.283        8.303        -0.020   0.189        0.187        +0.002
top func typ          power          1.131        1.146        -0.015   2.292        2.278        +0.013
top func typ          resets         8.438        8.470*       -0.033   n/a          n/a
top func fast         descriptors    2.122        2.139        -0.016   -0.776       -0.764       -0.012
top func fast         verdicts       2.020        2.036        -0.016   1.114        1.101        +0.012
top func fast         axi            4.715        4.730        -0.015   -0.414       -0.408       -0.006
top func fast         scan           3.414        3.429        -0.015   -0.460       -0.451       -0.009
top func fast         tap            8.775        8.791        -0.017   0.063        0.062        +0.001
top func fast         power          2.114        2.127        -0.013   1.479        1.466        +0.012
top func fast         resets         8.478        8.507*       -0.029   n/a          n/a
top isolated slow     descriptors    2.496        2.481        +0.015   -0.968       -0.953       -0.015
top isolated slow     verdicts       -0.134       -0.116       -0.018   2.726        2.711        +0.015
top isolated slow     axi            0.785        0.814        -0.030   -0.714       -0.702       -0.012
top isolated slow     scan           -0.125       -0.102       -0.023   -0.730       -0.727       -0.004
top isolated slow     tap            7.412        7.437        -0.025   0.466        0.465        +0.001
top isolated slow     power          -0.594       -0.576       -0.018   3.785        3.769        +0.016
top isolated slow     resets         8.354        8.389*       -0.035   n/a          n/a
top isolated typ      descriptors    3.569        3.555        +0.013   -0.742       -0.729       -0.013
top isolated typ      verdicts       1.601        1.617        -0.015   1.697        1.684        +0.013
top isolated typ      axi            3.319        3.341        -0.022   -0.538       -0.528       -0.010
top isolated typ      scan           2.345        2.362        -0.017   -0.567       -0.558       -0.009
top isolated typ      tap            8.283        8.303        -0.020   0.189        0.187        +0.002
top isolated typ      power          1.131        1.146        -0.015   2.292        2.278        +0.013
top isolated typ      resets         8.438        8.470*       -0.033   n/a          n/a
top isolated fast     descriptors    4.096        4.085        +0.011   -0.584       -0.573       -0.012
top isolated fast     verdicts       2.586        2.600        -0.014   1.114        1.101        +0.012
top isolated fast     axi            4.715        4.730        -0.015   -0.414       -0.408       -0.006
top isolated fast     scan           3.750        3.764        -0.014   -0.460       -0.451       -0.009
top isolated fast     tap            8.775        8.791        -0.017   0.063        0.062        +0.001
top isolated fast     power          2.114        2.127        -0.013   1.479        1.466        +0.012
top isolated fast     resets         8.478        8.507*       -0.029   n/a          n/a
top shift slow        descriptors    30.654       30.675       -0.020   -1.639       -1.624       -0.015
top shift slow        verdicts       30.108       30.128       -0.020   2.726        2.711        +0.015
top shift slow        axi            25.059       25.084       -0.024   -0.714       -0.702       -0.012
top shift slow        scan           22.712       22.734       -0.022   -0.730       -0.727       -0.004
top shift slow        tap            7.412        7.437        -0.025   0.466        0.465        +0.001
top shift slow        power          31.087       31.105       -0.018   3.785        3.769        +0.016
top shift slow        resets         26.318       26.336       -0.018   n/a          n/a
top shift typ         descriptors    32.694       32.713       -0.019   -1.092       -1.079       -0.013
top shift typ         verdicts       32.413       32.432       -0.019   1.697        1.684        +0.013
top shift typ         axi            27.317       27.335       -0.018   -0.538       -0.528       -0.010
top shift typ         scan           25.483       25.501       -0.018   -0.567       -0.558       -0.009
top shift typ         tap            8.283        8.303        -0.020   0.189        0.187        +0.002
top shift typ         power          32.798       32.813       -0.015   2.292        2.278        +0.013
top shift typ         resets         28.139       28.154       -0.015   n/a          n/a
top shift fast        descriptors    33.845       33.861       -0.016   -0.776       -0.764       -0.012
top shift fast        verdicts       33.687       33.703       -0.016   1.114        1.101        +0.012
top shift fast        axi            28.587       28.601       -0.014   -0.414       -0.408       -0.006
top shift fast        scan           27.081       27.096       -0.015   -0.460       -0.451       -0.009
top shift fast        tap            8.775        8.791        -0.017   0.063        0.062        +0.001
top shift fast        power          33.781       33.794       -0.013   1.482        1.469        +0.012
top shift fast        resets         29.142       29.154       -0.012   n/a          n/a
engine func slow      descriptors    -0.266       -0.241       -0.025   -0.803       -0.779       -0.023
engine func slow      verdicts       -0.377       -0.351       -0.027   1.869        1.847        +0.022
engine func slow      budget         0.439        0.465        -0.027   -0.503       -0.480       -0.023
engine func slow      configuration  1.979        1.958        +0.021   -0.830       -0.806       -0.024
engine func slow      status         0.233        0.260        -0.027   -0.049       -0.026       -0.023
engine func slow      scan           0.678        0.705        -0.027   -0.505       -0.481       -0.024
engine func slow      reset          4.248        4.246*       +0.002   n/a          n/a
engine func typ       descriptors    0.585        0.605        -0.021   -0.572       -0.552       -0.020
engine func typ       verdicts       0.520        0.541        -0.021   1.132        1.114        +0.019
engine func typ       budget         1.774        1.795        -0.021   -0.385       -0.365       -0.020
engine func typ       configuration  2.750        2.732        +0.018   -0.571       -0.550       -0.021
engine func typ       status         1.670        1.691        -0.021   -0.132       -0.112       -0.020
engine func typ       scan           1.913        1.934        -0.021   -0.411       -0.391       -0.021
engine func typ       reset          4.140        4.141*       -0.001   n/a          n/a
engine func fast      descriptors    1.073        1.091        -0.018   -0.430       -0.412       -0.018
engine func fast      verdicts       1.034        1.052        -0.019   0.731        0.715        +0.016
engine func fast      budget         2.529        2.547        -0.018   -0.297       -0.279       -0.017
engine func fast      configuration  3.182        3.166        +0.016   -0.418       -0.400       -0.018
engine func fast      status         2.474        2.492        -0.018   -0.142       -0.125       -0.017
engine func fast      scan           2.628        2.647        -0.018   -0.333       -0.315       -0.018
engine func fast      reset          4.070        4.072*       -0.002   n/a          n/a
engine shift slow     descriptors    31.401       31.426       -0.025   -0.803       -0.779       -0.023
engine shift slow     verdicts       31.290       31.316       -0.027   1.869        1.847        +0.022
engine shift slow     budget         32.106       32.132       -0.027   -0.503       -0.480       -0.023
engine shift slow     configuration  33.646       33.625       +0.021   -0.830       -0.806       -0.024
engine shift slow     status         31.900       31.927       -0.027   -0.049       -0.026       -0.023
engine shift slow     scan           16.545       16.572       -0.027   -0.505       -0.481       -0.024
engine shift slow     reset          2.227        2.224*       +0.002   n/a          n/a
engine shift typ      descriptors    32.252       32.272       -0.021   -0.572       -0.552       -0.020
engine shift typ      verdicts       32.187       32.208       -0.021   1.132        1.114        +0.019
engine shift typ      budget         33.441       33.462       -0.021   -0.385       -0.365       -0.020
engine shift typ      configuration  34.417       34.399       +0.018   -0.571       -0.550       -0.021
engine shift typ      status         33.337       33.358       -0.021   -0.132       -0.112       -0.020
engine shift typ      scan           17.780       17.801       -0.021   -0.411       -0.391       -0.021
engine shift typ      reset          2.928        2.929*       -0.001   n/a          n/a
engine shift fast     descriptors    32.740       32.758       -0.018   -0.430       -0.412       -0.018
engine shift fast     verdicts       32.701       32.719       -0.019   0.731        0.715        +0.016
engine shift fast     budget         34.196       34.214       -0.018   -0.297       -0.279       -0.017
engine shift fast     configuration  34.849       34.833       +0.016   -0.418       -0.400       -0.018
engine shift fast     status         34.141       34.159       -0.018   -0.142       -0.125       -0.017
engine shift fast     scan           18.495       18.514       -0.018   -0.333       -0.315       -0.018
engine shift fast     reset          3.302        3.304*       -0.002   n/a          n/a
====================  =============  ===========  ===========  =======  ===========  ===========  =======

The slacks are those of budgets counted from the clock port, not the
sign-off figures, which count from the registers near the mean arrival.
Negative hold on inputs is therefore expected here: a minimum input delay
of 0 against a clock that reaches the port registers 0.5 to 2.2 ns after
the port.

Damaged models
--------------

``make models-check-bad`` runs ``tests/cases/model_damage.py`` on the
engine's functional model at the slow corner. It writes one copy without
the setup arc of ``rst_n`` and one whose setup arc of
``cfg_hash_key[21]`` is 0.2 ns higher, times each in the wrapper and
compares it with the routed level. The check failed both, on the group
that was damaged:

::

   check: FAIL engine func slow reset: setup model n/a flat 3.201, one side has no path, hold n/a
   check: FAIL engine func slow configuration: setup model 1.779 flat 1.958 difference -0.179 tolerance 0.056, ...

Open and weak points
--------------------

- Only each group's worst path is compared. A wrong arc that is not its
  group's worst goes unseen, such as ``trst_n``, whose bound without
  latency sits behind ``tdo`` and ``tdi`` in the TAP group.
- A chip that bounds the reset and ``pwr_good`` pins with
  ``-ignore_clock_latency`` against these models reads them too generous
  by the capture latency, up to 1.05 ns at the engine and 1.91 ns at the
  top (slow corner). Such a bound must count from the clock pin instead.
  The integration notes do not say this yet.
- The clock port's driver makes every arc read up to 0.021 ns late in a
  chip's timing: outputs and input hold are pessimistic and input setup
  optimistic by that much.
- The writer leaves out exceptions with ``-through`` or ``-to``. At the
  top these are the bounds between ``tck`` and ``clk``, which only cover
  crossings inside the block. The TAP group agreed.
- The check reads its numbers of path delays from reports given to four
  significant digits, which is 1 ps for the terms of the tolerance. The
  slacks themselves come from the path search at full precision.
- The wrapper needs the block's LEF, and reads the abstracts in
  ``build/top/views`` and ``build/engine/views``.
- The plain hand-off constraints were not used. The models come from the
  project's constraints without ``set_driving_cell``.
