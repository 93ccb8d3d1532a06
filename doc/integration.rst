Chugach-FRG integration notes
=============================

Chugach-FRG is delivered as the hardened block ``frg_top``, which
contains the four port engines (``frg_engine``, placed as ``u_engine0``
to ``u_engine3``) and their SRAMs on the switchable supply VDD_SW. The
rest of the block is on VDD, and both share VSS. Every port of
``frg_top`` is driven or received by logic on VDD, and the engine
outputs pass clamps inside the block, so the chip needs no isolation of
its own around it.

The ports, registers and verdict rules are given in the document
"Chugach-FRG interface". These notes tell you how to place, connect,
time, test and power the block from the hand-off views.

Views
-----

``make views`` builds both levels from a clean checkout and gathers the
views in ``build/handoff/frg_top`` and ``build/handoff/frg_engine``. You
place only ``frg_top``. The engine's views are there for flat timing
across the engine boundary and for reading the top's GDS, in which the
engine is a cell of its own.

.. list-table::
   :header-rows: 1

   * - View
     - ``frg_top``
     - ``frg_engine``
   * - GDS
     - ``frg_top.gds``, the whole block with the four engines and all 20
       SRAMs
     - ``frg_engine.gds``
   * - LEF
     - ``frg_top.lef``, open on TopMetal2 as described below
     - ``frg_engine.lef``, open on TopMetal1 over the engine's supply
       straps
   * - Liberty timing models
     - ``frg_top_<mode>_<corner>.lib`` for ``func``, ``isolated`` and
       ``shift`` at ``slow``, ``typ`` and ``fast``
     - ``frg_engine_<mode>_<corner>.lib`` for ``func`` and ``shift``
   * - netlist
     - ``frg_top.v``, which instantiates ``frg_engine`` four times
     - ``frg_engine.v``
   * - netlist with supply pins
     - ``frg_top_pg.v``, for power-aware simulation against the UPF
     - ``frg_engine_pg.v``
   * - SPEF
     - ``frg_top_slow.spef``, ``frg_top_typ.spef``, ``frg_top_fast.spef``
     - ``frg_engine_slow.spef`` and so on, each read once for every
       engine instance
   * - SDC, plain, generated from the final layout
     - ``frg_top_<mode>_<corner>.sdc``, one for every model
     - ``frg_engine_<mode>_<corner>.sdc``
   * - UPF
     - ``frg_top.upf``, both power domains
     -

``build/handoff/MANIFEST`` lists every file of both folders with the
stage that made it and its SHA-256, and names the commit that the views
were built from. A file that is missing or not listed stops ``make
views``.

The corners are those of the kit's libraries. The kit's extraction rules
are nominal only, so the slow and fast RC corners scale their
capacitance by 1.12 and 0.88, as the block's flow and sign-off do.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAMs
     - RC
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - maximum
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - minimum

Placing the block
-----------------

The abstract is a block of 3,712.80 x 2,094.12 um with its origin at the
lower-left corner. Place it in R0. The west edge must face the parser,
which abuts it, and the pins run from north to south in the parser's
order. Every other orientation takes the pins off the west edge,
reverses their order or moves the supply taps off their edges. Put the
origin on a multiple of 0.48 um in x and of 3.78 um in y, so that the
block's pins stay on the kit's routing tracks (0.48 um in x, 0.42 um in
y) and its rows line up with the chip's.

.. list-table::
   :header-rows: 1

   * - Layer or area
     - What the block holds
     - What you must keep out
   * - Metal1 to TopMetal1
     - signals, clock, cell rails and the block's own grid
     - everything. The LEF blocks the whole outline on these layers
   * - TopMetal2
     - supply straps north to south over every engine and across the
       band, on the engines' strap pitch of 75 um, and east to west
       along the north and south edges
     - every wire of the chip, apart from the tap connections. The LEF
       shows only the taps on this layer, so add a routing blockage over
       the outline yourself
   * - west and east edges
     - cell rows from x = 0 to the east edge
     - nothing, but cells that you abut must pass the chip's DRC against
       the block's edge cells
   * - north and south margins, 37.8 um deep
     - edge straps only, no cells
     - chip wiring, as above

The LEF gives the antenna data of every signal pin that reaches a gate
(``s_axi_wstrb`` reaches none), so the chip's antenna check can judge
the nets that enter the block.

Pins
----

Every signal pin is a rectangle 1.0 um deep from the edge and 0.2 um
wide. The 644 west pins stand 0.84 um apart, alternately on Metal3 and
Metal5, with ``desc0_valid`` on Metal3. Each field below is given for
ports 0 to 3 in turn, and each bus from its most significant bit. The
y figures are the centres of the first and last pin of the group.

.. list-table::
   :header-rows: 1

   * - West pins, from north to south
     - Pins
     - First y (um)
     - Last y (um)
   * - ``desc0_valid`` to ``desc3_valid``
     - 4
     - 1,317.12
     - 1,314.60
   * - ``desc0_ready`` to ``desc3_ready``
     - 4
     - 1,313.76
     - 1,311.24
   * - ``descp_data[135:104]``, source address
     - 128
     - 1,310.40
     - 1,203.72
   * - ``descp_data[103:72]``, destination address
     - 128
     - 1,202.88
     - 1,096.20
   * - ``descp_data[71:56]``, identification
     - 64
     - 1,095.36
     - 1,042.44
   * - ``descp_data[55:48]``, protocol
     - 32
     - 1,041.60
     - 1,015.56
   * - ``descp_data[47:35]``, fragment offset
     - 52
     - 1,014.72
     - 971.88
   * - ``descp_data[34:19]``, payload length
     - 64
     - 971.04
     - 918.12
   * - ``descp_data[18]``, more-fragments
     - 4
     - 917.28
     - 914.76
   * - ``descp_data[17:0]``, packet handle
     - 72
     - 913.92
     - 854.28
   * - ``vrd0_valid`` to ``vrd3_valid``
     - 4
     - 853.44
     - 850.92
   * - ``vrdp_code[3:0]``
     - 16
     - 850.08
     - 837.48
   * - ``vrdp_handle[17:0]``
     - 72
     - 836.64
     - 777.00

The 160 north pins stand 0.96 um apart, alternately on Metal2 and
Metal4 with ``s_axi_awvalid`` on Metal2, over the channel between the
north engines.

.. list-table::
   :header-rows: 1

   * - North pins, from west to east
     - Pins
     - First x (um)
     - Last x (um)
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - 14
     - 1,825.44
     - 1,837.92
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
       ``s_axi_wstrb[3:0]``
     - 38
     - 1,838.88
     - 1,874.40
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - 4
     - 1,875.36
     - 1,878.24
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - 14
     - 1,879.20
     - 1,891.68
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``,
       ``s_axi_rresp[1:0]``
     - 36
     - 1,892.64
     - 1,926.24
   * - ``aclk``, ``aresetn``, ``clk``, ``rst_n``, ``pwr_good``,
       ``pwr_sw_en``, ``irq``
     - 7
     - 1,927.20
     - 1,932.96
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``scan_en``,
       ``test_mode``
     - 7
     - 1,933.92
     - 1,939.68
   * - ``scan_in[19:0]``
     - 20
     - 1,940.64
     - 1,958.88
   * - ``scan_out[19:0]``
     - 20
     - 1,959.84
     - 1,978.08

No pin stands on the south or east edge.

Supply taps
-----------

Each rail enters at five TopMetal2 taps, 20 um wide and 10 um deep.
Every tap touches the block's edge, and nothing of another net lies on
TopMetal2 between it and the edge, so a TopMetal2 wire of the tap's width
reaches it straight from outside the outline. VDD and VDD_SW taps stand
on the outer edge straps. Each VSS tap stands where the outer strap is
broken for it, on a leg of VSS that runs from the inner strap to the
edge.

.. list-table::
   :header-rows: 1

   * - Pin
     - Rail
     - Edge
     - x of the centre (um)
     - y (um)
   * - ``VDD_tap_north0`` to ``VDD_tap_north4``
     - VDD
     - north
     - 371.28, 1,113.84, 1,856.40, 2,598.96 and 3,341.52
     - 2,084.12 to 2,094.12
   * - ``VDD_SW_tap_south0`` to ``VDD_SW_tap_south4``
     - VDD_SW
     - south
     - as VDD
     - 0 to 10
   * - ``VSS_tap_south0`` to ``VSS_tap_south2``
     - VSS
     - south
     - 626.74, 1,881.40 and 3,088.94
     - 0 to 10
   * - ``VSS_tap_north0``, ``VSS_tap_north1``
     - VSS
     - north
     - 945.49 and 2,784.60
     - 2,084.12 to 2,094.12

Each tap spans 10 um to either side of its centre. The outer strap ends
5 um to each side of a VSS tap, so a wire to that tap may be wider than
the tap only as far as the kit's TopMetal2 spacing to those ends allows.
Four VSS taps stand 5 to 25 um away from even spacing, to clear the
outer rail's jumpers and ``VDD_SW_tap_south2``, as the specification's
section on supply taps explains.

.. image:: images/taps_top_south1.png

Each tap is a pin of its own in the LEF and the Liberty views. Connect
every pin of a rail to that rail. The netlist with supply pins joins
them into one port a rail (VDD, VDD_SW and VSS), as the UPF names them.
Note that a name pattern such as ``VDD*`` also takes the VDD_SW taps, so
match ``VDD_tap_*`` and ``VDD_SW_tap_*`` apart.

The drop below was judged with a source on the centre of every tap,
which is where the chip's TopMetal2 lands.

Add the block's drop below to the drop of the chip's own grid up to the
taps. The specification's limit is 2% per rail at 1.25 times the flood
power. The block's share is 1.6% at the flood power itself, 0.4% inside
each engine and 1.2% in the top.

.. list-table::
   :header-rows: 1

   * - Rail
     - Load at the flood, typical corner
     - Block's drop at the flood
   * - VDD
     - about 55 mW, 46 mA
     - 0.421%
   * - VDD_SW
     - about 154 mW, 128 mA (four engines of 38.5 mW)
     - 0.415%, the engine's own drop included
   * - VSS
     - the return of both, about 175 mA
     - 0.490%, the engine's own drop included

At 1.25 times the flood power these drops are 0.526%, 0.518% and
0.613%. The loads and drops are those of sign-off's runs of both levels
in release 1.9's release run (209.46 mW for the block, 38.52 mW an
engine; the drops at the flood are those at 1.25 times divided by
1.25), and they are estimates, as the section on estimates below
explains. The
check takes each source as a 20 um square on its tap, which at a VSS
tap leaves out the 15 um of VSS between the edge and the inner strap.
That length adds at most 0.78 mV (0.065%) at the most heavily loaded VSS
tap, ``VSS_tap_north0``, which takes about 72 mA.

Current at each tap
~~~~~~~~~~~~~~~~~~~

The chip's TopMetal2 that reaches a tap carries the tap's current. The
table gives it at 1.25 times the flood power, the load of the drop
target, from sign-off's drop runs of release 1.4 with the busiest
engine's power (run record "Electromigration"), and the width of
TopMetal2 that the kit's limit of 16 mA per um needs for it at 105 C.
The last column is the share of the kit's limit that the block's own
TopMetal2 at the tap and the TopVia2 arrays under it reach.

.. list-table::
   :header-rows: 1

   * - Tap
     - Current
     - TopMetal2 width it needs
     - Block's own TopMetal2, TopVia2 (share of the limit)
   * - ``VDD_tap_north0`` to ``north4``
     - 5.70, 9.61, 13.41, 15.45, 9.70 mA
     - 0.36 to 0.97 um
     - at most 9.7%, 1.0%
   * - ``VDD_SW_tap_south0`` to ``south4``
     - 31.99, 32.86, 22.16, 34.84, 36.16 mA
     - 1.39 to 2.26 um
     - at most 22.6%, 4.1%
   * - ``VSS_tap_south0`` to ``south2``
     - 11.55, 15.41, 15.92 mA
     - 0.72 to 1.00 um
     - at most 5.0%, 0.7%
   * - ``VSS_tap_north0``, ``north1``
     - 88.67, 80.36 mA
     - 5.54 and 5.02 um
     - 27.7% and 25.1%, 1.7% and 11.4%

A wire of the tap's full 20 um carries 320 mA, so every tap keeps at
least 72% of that limit; the block's own TopMetal2 at the taps keeps at
least 72% of its limit too, and every other piece of the block's grid at
least 74% (its worst is an engine's TopMetal1 strap under
``VSS_tap_north0``). These margins are to the 105 C limits; the kit
gives none for the 125 C of the timing corner. ``VSS_tap_north0`` and
``VSS_tap_north1`` take most of VSS because they stand nearest the north
engines. The split among the taps of a rail holds every tap at the same
voltage, as sign-off's drop check does; the chip's own grid up to the
taps changes it.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 8.333 ns (120 MHz)
     - the core clock
   * - ``aclk``
     - 16.666 ns, twice the ``clk`` period (60 MHz)
     - from the source of ``clk``, rising with every second ``clk`` edge
   * - ``tck``
     - 40 ns or longer
     - asynchronous to both
   * - every clock in ``shift``
     - 40 ns (25 MHz)
     - the tester, with ``clk`` and ``aclk`` on one edge

``clk`` and ``aclk`` must reach the block's pins with their common
rising edges aligned. The register bridge between them is timed inside
the block as a synchronous crossing, with both pins taken to switch at
the same time, and the Liberty views hold none of these internal paths.
A skew between the two pins therefore goes unseen at the chip's own
timing, and it takes from the setup or hold slack of the paths between
the two clocks. Inside the block, buffers ahead of the ``aclk`` tree
delay ``aclk`` to the arrival of ``clk``, so that ``clk`` reaches the
bridge's registers 0.105 ns after ``aclk`` at the slow corner and
0.061 ns after it at the fast corner. The worst setup slack of the
paths between the two clocks is then 1.126 ns at the slow corner, and
their worst hold slack 0.149 ns at the fast corner. These come from the
flow's own timing of the routed block at each corner, which agrees with
sign-off within 3 ps for setup at the slow corner and for hold. ``tck``,
``pwr_good`` and the three resets may be asynchronous.

Time the block in each mode with the constraints and the timing model
of that mode, one file of each for every corner (``slow``, ``typ`` and
``fast``).

.. list-table::
   :header-rows: 1

   * - Mode
     - Settings
     - Constraints
     - Timing model
   * - ``func``
     - ``test_mode`` and ``scan_en`` low
     - ``frg_top_func_<corner>.sdc``
     - ``frg_top_func_<corner>.lib``
   * - ``isolated``
     - as ``func``, with the engines isolated and off
     - ``frg_top_isolated_<corner>.sdc``
     - ``frg_top_isolated_<corner>.lib``
   * - ``shift``
     - ``test_mode`` and ``scan_en`` high, every clock at 40 ns
     - ``frg_top_shift_<corner>.sdc``
     - ``frg_top_shift_<corner>.lib``

Each port budget counts from the clock edge as it reaches the block's
own registers, not from the clock pin. The block's clock tree delays
each clock by the insertion delay below, the mean arrival over the
block's registers (SRAMs and the engines' registers aside) in the
release 1.2 run. An input budget of 3.3 ns therefore lets the data reach
the pin up to 3.3 ns after the clock reaches the block's registers, and
an output budget of 3.8 ns leaves 3.8 ns between the output's change and
the capture edge at those registers. For the budgets to hold at the
chip, your clock tree must give the block's clock pins their insertion
delay: treat each pin as a sink that is that much later inside, so that
the parser's registers, the AXI4-Lite master's and the scan tester's are
clocked as late as the block's own.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion delay, slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk``
     - 2.127
     - 1.348
     - 0.906
   * - ``aclk``
     - 2.063
     - 1.289
     - 0.865
   * - ``tck``
     - 0.850
     - 0.545
     - 0.368

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min (ns)
     - Output delay, max and min (ns)
   * - ``descp_valid``, ``descp_data``
     - ``clk``
     - 3.3, 0.0
     -
   * - ``descp_ready``, ``vrdp_valid``, ``vrdp_code``, ``vrdp_handle``
     - ``clk``
     -
     - 3.8, 0.0
   * - AXI4-Lite inputs
     - ``aclk``
     - 9.0, 0.0
     -
   * - AXI4-Lite outputs
     - ``aclk``
     -
     - 9.0, 0.0
   * - ``pwr_sw_en``, ``irq``
     - ``clk``
     -
     - 4.2, 0.0
   * - ``scan_en``, ``test_mode``, ``scan_in[18:0]``
     - ``clk``
     - 2.0, 0.0
     -
   * - ``scan_out[18:0]``
     - ``clk``
     -
     - 2.0, 0.0
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``aclk``
     - 2.0, 0.0
     - 2.0, 0.0
   * - ``tms``, ``tdi``
     - ``tck``
     - 10.0, 0.0
     -
   * - ``tdo`` (changes on the falling edge)
     - ``tck``
     -
     - 10.0, 0.0
   * - ``pwr_good``, ``rst_n``
     - none
     - a bound of 8.333 from the pin, no hold check
     -
   * - ``aresetn``, ``trst_n``
     - none
     - bounds of 16.667 and 40.0 from the pin, no hold check
     -

In ``shift`` the scan ports get 10 ns each way on a 40 ns cycle, and the
other ports keep the budgets above. The block was timed with every input
driven by ``sg13g2_buf_2`` (``sg13g2_buf_4`` on the clocks), 10 fF on
every output and 20 fF on the AXI4-Lite outputs. Setup was timed at the
slow corner and hold at the fast one, with 5% derates and 250 ps (setup)
and 50 ps (hold) of clock uncertainty.

The hand-off constraints carry each budget's reference as a literal.
In every file, the port delays name the clock pin of one register of
this layout with ``-reference_pin``, the register whose clock arrival
is nearest the mean at that corner, and a comment above them gives its
arrival. The register differs from corner to corner, so each corner has
a file of its own. The files are plain SDC, with values and object names
only and a reason above every exception and case analysis. They read in
an STA session with nothing but ``frg_top.v``, the SPEF of the same
corner, the kit's Liberty and the engine's model (for ``frg_engine``,
its own netlist and SPEF). They belong to this layout, and they are
written again from the final database whenever the block changes.
``make views`` times both levels, in every mode at all three corners,
once with the project's constraints and once with these files, and
requires the same worst setup and hold slack and TNS, overall and for
each port group, within 1 ps, and the same number of endpoints (run
record "Hand-off constraints").

The timing models hold the insertion delay inside their arcs. Time
them with your budgets counted from the clock at the block's pin, as
for any Liberty cell. They were written one corner a session without
driving cells, keep the 5% derates in their setup and hold arcs, and
leave the clock-to-output arcs to your own derates. Timed in a wrapper
against flat timing of the routed block, with the budgets counted from
the clock pin on both sides, each model agrees with the block for every
port group within a tolerance of 7 to 82 ps, set by the causes that the
specification lists in section "Timing budgets" (run record "Timing
models"). Two limits apply to every model:

- A bound without clock latency (``set_max_delay -ignore_clock_latency``)
  on ``rst_n``, ``aresetn``, ``pwr_good`` or ``trst_n`` becomes a setup
  arc that holds the capture clock's insertion delay. Against the model,
  count such a bound from the clock at the block's pin and subtract the
  insertion delay, or it reads up to 2.34 ns too generous at the slow
  corner (1.14 ns at the engine; release 1.9's model check).
- Exceptions with ``-through`` or ``-to`` are left out of the model. At
  the top these are only the bounds between ``tck`` and ``clk``, which
  cover crossings inside the block.

The models see the engines as the engine's functional model, as the
top was built and signed off. For flat timing with ``frg_top.v`` and the
engine as a cell, take ``frg_engine_func_<corner>.lib`` in every mode.
The engine's shift model differs from it only in the arc of ``rst_n``,
which reaches every register straight in test mode. The engine's own
files (``frg_engine_func_<corner>`` and ``frg_engine_shift_<corner>``,
``.sdc`` and ``.lib``) serve timing across the engine boundary, where
the reference is flat timing with both netlists and the SPEF of every
instance.

Power intent and sequence
-------------------------

The UPF (``frg_top.upf``) describes the domains as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Setting
   * - ``PD_TOP``
     - the top level, on VDD and VSS
   * - ``PD_ENGINE``
     - ``u_engine0`` to ``u_engine3``, on VDD_SW and VSS
   * - supply states
     - ``running`` (VDD on, VDD_SW on) and ``standby`` (VDD on, VDD_SW
       off), both at 1.2 V
   * - isolation
     - every output of ``PD_ENGINE`` clamped to 0 while ``isolate`` is
       high, on VDD, in the parent
   * - level shifters, retention
     - none

The clamps stand in the netlist already, as 176 ``sg13g2_and2_1`` gates
under ``u_clamp0`` to ``u_clamp3``, each beside its engine pin with no
buffer between. A tool that reads the UPF must take them as the
isolation that it describes and add none. Do not move, resize or buffer
them, because a buffer on VDD with an unpowered input draws current and
passes an unknown value. While ``test_mode`` is high the clamps pass the
engine outputs.

The block has no power switch. ``pwr_sw_en`` drives the enable of the
board's load switch on VDD_SW, and ``pwr_good`` must report that VDD_SW
is within its range. A high level of ``pwr_good`` counts only once it
has lasted SETTLE cycles, so a glitch while the rail rises does no harm.

``pwr_good`` must fall at least 34 ns before VDD_SW leaves its range.
It passes a two-stage synchronizer, and the clamps close only at the
third ``clk`` edge, counting the edge that samples the fall as the
first. Until then the top takes the engines' outputs. The table gives
the latest time of each step after the fall at the pin, within the
constraints' bound on the path from the pin to the synchronizer and in
release 1.9's layout at the slow corner (the flat path that the timing
model check reports in the release run: 0.974 ns to the flop and
0.333 ns of setup).

.. list-table::
   :header-rows: 1

   * - Step
     - Within the bound (ns)
     - Release 1.9's layout (ns)
   * - the fall reaches the synchronizer's first flop, setup included
     - 8.333
     - 1.3
   * - the first edge, at which that flop samples the fall, a period
       late if the fall just missed the edge before
     - 16.667
     - 9.6
   * - the second edge, at which the second flop passes the low level to
       the sequencer
     - 25.0
     - 18.0
   * - the third edge, at which the sequencer loads ``isolate``. The
       handle stores, budget queues, counters and the parser at the west
       pins still take the unclamped engine outputs at this edge, and the
       clamps close just after it
     - 33.3
     - 26.3

VDD_SW must therefore keep the engines' outputs valid until the third
edge and the hold time of the registers that take them. A lead time of
34 ns leaves 0.7 ns for that hold time and for the clock skew between
those registers and the synchronizer at the bound, and about 7.7 ns in
release 1.9's layout.

To power up:

1. Bring up VDD with ``rst_n``, ``aresetn`` and ``trst_n`` low and
   ``test_mode`` low. While ``rst_n`` is low, ``pwr_sw_en`` is low, the
   engines are isolated and in reset, and VDD_SW may stay off.
2. Start ``clk`` and ``aclk``, then release ``rst_n`` and ``aresetn``.
   Release ``trst_n``, or hold it low if you do not use the TAP.
3. The block raises ``pwr_sw_en``. VDD_SW must come up and ``pwr_good``
   must stay high for SETTLE cycles (1,200, or 10 us, at the reset
   value) within WAKE_TIMEOUT (120,000 cycles, or 1 ms).
4. The engines leave reset, leave isolation one cycle later and clear
   their tables in 512 cycles, while the budget banks clear theirs.
   ``descp_ready`` then rises on every port.

To enter standby, write 1 to STANDBY in CONTROL. The block stops taking
descriptors, waits until every engine is idle, isolates and resets the
engines and then drops ``pwr_sw_en``, after which the board may switch
VDD_SW off. STATUS then reads OFF, and only then can the hash key be
written. Writing 0 to STANDBY wakes the block as in steps 3 and 4.

If ``pwr_good`` falls while the engines are on, the block isolates them
at once, answers every descriptor that has no verdict yet with verdict
9, sets PWR_LOST and raises ``irq`` if it is enabled, and then waits for
``pwr_good`` as in step 3. If ``pwr_good`` does not settle within
WAKE_TIMEOUT, the block drops ``pwr_sw_en``, sets WAKE_TIMEOUT and stays
off until that error is cleared.

Decoupling
----------

Both levels carry the kit's decap cells in every gap of their rows that
is four sites wide or more (specification, section "Decoupling"). The
capacitance below is that of the decap cells alone at the typical
corner, from ``make droop`` in the release run of release 1.9.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail pair
     - Decap cells
     - Capacitance
   * - engine (each of four)
     - VDD_SW and VSS
     - 20,048
     - 660.9 pF
   * - top's own rows
     - VDD and VSS
     - 96,342
     - 3,269.5 pF
   * - whole block
     - VDD_SW and VSS
     - 80,192
     - 2,643.6 pF
   * - whole block
     - VDD and VSS
     - 96,342
     - 3,269.5 pF

VDD_SW is switched by the board's load switch, which charges all of the
engines' capacitance between VDD_SW and VSS when it turns on:

.. list-table::
   :header-rows: 1

   * - Part, per engine
     - Capacitance
   * - decap cells
     - 660.9 pF
   * - signal wiring, all of the engine's nets in the typical parasitics
       of sign-off's engine run
     - 228.7 pF
   * - input pins of the engine's cells and SRAMs, typical Liberty
     - 133.1 pF and 0.25 pF
   * - four engines, decap and wiring
     - 3.558 nF
   * - four engines with the input pins
     - 4.092 nF

The kit gives no capacitance between the supplies for its SRAMs or its
cells beyond their pins, so the cells' inner nodes and the SRAM arrays
come on top; the 4.09 nF is a lower bound of what the switch charges,
and the wiring and pin parts are a bound of what they add, since a net
charges only as far as it rises.

The switch's inrush current is I = C V / t for a linear ramp of time t
from 0 to 1.2 V. With C = 4.09 nF and a 100 us ramp this is
4.09 nF x 1.2 V / 100 us = 0.049 mA; a 10 us ramp draws 0.49 mA and a
1 us ramp 4.9 mA, small beside the engines' 154 mW at the flood. The engines leave reset only after
``pwr_good`` has settled (section "Power intent and sequence"), so the
cells draw no switching current during the ramp; their own leakage and
any short-circuit current while the rail passes the threshold come on
top, and are not estimated here.

``make droop`` estimates how far each rail pair falls in the burst of
current after each clock edge at 1.25 times the flood power, per tile of
75 x 75.6 um and per SRAM and engine (specification, section "Supply
droop", which gives the method, its assumptions and what it leaves
out). The budget is 36 mV for the supply and VSS together, 9 mV inside
an engine and 27 mV in the top, which with the static drop limit and a
3% tolerance of the supply at the block's taps keeps the cells' rails
within the 10% that the slow corner allows. These are estimates, not
sign-off figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Budget
     - Worst region
     - Estimate, rail pair
   * - engine
     - 9 mV
     - a tile of the engine's logic
     - 0.572 mV
   * - top, VDD
     - 27 mV
     - a tile at the band's south edge
     - 16.585 mV
   * - top, VDD_SW
     - 27 mV
     - ``u_engine3``
     - 18.446 mV, 19.02 mV with the engine's own

The estimate rests on the whole of a cycle's charge drawn evenly over
the timing window after the edge (about 5 ns); with a burst half as
wide the top's worst region reads 36.9 mV, over its budget. The decap's
time constant with the grid is under 1 ns, so the block's decap does
little against a burst this long.

The package's and the board's decoupling, the grid's and the package's
inductance and dynamic drop from vectors are the chip's to judge.

Scan
----

The block has 20 chains of scan flops. No chain mixes clocks, and the
TAP registers are not scanned.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
     - Flops a chain
   * - 4e to 4e+2, for engine e (0 to 3)
     - engine e, ``clk``, out through its clamps
     - 727
   * - 4e+3
     - engine e, ``clk``, out through its clamps
     - 725
   * - 16 to 18
     - top, ``clk``
     - 1,591
   * - 19
     - top, ``aclk``
     - 91

The 16,488 flops load in 1,591 shifts. A pattern is loaded, captured
and unloaded as follows:

1. Keep VDD on, hold ``test_mode`` high for the whole test and see that
   the board keeps VDD_SW on. ``pwr_sw_en`` is held high while
   ``test_mode`` is high, so that no pattern can switch the rail off, and
   the clamps are open, so that the engines' outputs and scan outputs
   pass.
2. Hold ``pwr_good``, ``rst_n`` and ``aresetn`` high and ``trst_n`` low
   for the whole test, captures included. In test mode every reset comes
   straight from its pin, past its synchronizer, and the engines take
   theirs from ``rst_n``. ``trst_n`` low holds the TAP in reset, so
   ``tck`` may run or stand still.
3. Shift: set ``scan_en`` high and clock ``clk`` and ``aclk`` together at
   up to 25 MHz. Drive ``scan_in`` after the falling edge and sample
   ``scan_out`` before the next rising edge.
4. Capture: after the last shift edge, set ``scan_en`` low at a falling
   edge of the clock, give one rising edge of ``clk`` and ``aclk``
   together, and set ``scan_en`` high again at the next falling edge.
   Each change of ``scan_en`` then has 20 ns before and after the rising
   edges around it. ``scan_en`` reaches every scan flop and clock gate
   within 4.3 ns of the top's pin at the slow corner (2.1 ns of an
   engine's pin inside the engine). Drive the functional inputs for the
   capture at the same falling edge, within the budgets that they have
   in functional mode.
5. Unload the captured states with the next pattern's load.

Both levels are timed in this capture mode at the slow and fast corners
(``capture``, 40 ns on every clock, run record "Scan capture timing"),
and the hand-off holds its constraints and timing models. If you join
one of these chains to a chain on another clock, put a lockup latch
between them.

Each level's scan description is in the hand-off
(``frg_engine_scan.txt`` and ``frg_top_scan.txt``). It is a plain text
table, one record a line, fields separated by blanks, ``#`` starting a
comment:

.. list-table::
   :header-rows: 1

   * - Record
     - Fields
   * - ``design``, ``source``, ``commit``
     - the level, the final layout it was written from, the project
       revision
   * - ``clock``
     - name, period, rise, fall (ns), for each clock pulsed in shift and
       capture
   * - ``pin``
     - name, value in shift, value in capture, for each input held
       constant
   * - ``chain``
     - index, scan-in port, scan-out port, clock, active edge, length,
       inversion at the scan-out port
   * - ``flop``
     - chain, position, instance, cell, output pin, inversion

Positions count from 1 at the scan-in port, so the bit driven at the
first shift reaches position ``length`` after ``length`` shifts. To load
value v into a flop, drive v XOR its inversion (every inversion in this
block is 0). Instance names have no Verilog escapes and use ``/``
between levels of the hierarchy, so the top's description names the
engines' flops under ``u_engine0/`` to ``u_engine3/``. Each description
was checked flop by flop against the chains traced in the final netlists
(run record "Scan description").

Scan can neither set nor see the following, so functional tests and
memory BIST must cover them:

- the 66 registers on ``tck`` (the TAP, its reset synchronizer and the
  ``tck`` sides of its crossings), which are not scanned and stay in
  reset, and the one flop that captures the TAP's request
- the registers that capture SRAM outputs (256 in each engine, 128 in
  the banks), since the SRAMs are black boxes to scan; MBIST tests the
  SRAMs, and the logic around them is seen only by functional tests
- the logic that drives the SRAMs' inputs, which no scan flop observes
- the clamps' isolating state, since test mode holds them open, and the
  power sequencer's switching of VDD_SW, since test mode holds
  ``pwr_sw_en`` high
- the resets and ``pwr_good`` when low, which the protocol never drives

Of each level's cells, 7.71% of the engine's (1,072 of 13,903) and 2.91%
of the top's own (948 of 32,523, in the release run of release 1.9,
run record "Release runs") are reached
by scan only through those registers or the SRAMs. A capture run
of 128 patterns agreed on every compared flop at both levels with a
reference: the synthesized netlist of the same synthesis, clocked once,
which is independent of scan insertion, placement and the timing ECOs,
but not of synthesis. The block carries no test patterns, and no stuck-at
coverage is claimed, because the project has no pattern generator.

Memory BIST
-----------

The TAP has a 4-bit instruction register and IDCODE ``0x1F4B2001``.
To test all twenty SRAMs:

1. Load MBIST_RUN (``1000``) and pass Update-DR once.
2. Load MBIST_STATUS (``1001``) and read its 8 bits until busy (bit 2)
   is set or done (bit 0) is clear, which shows that the test has been
   taken. Until then a read can show the previous test's result, since
   done stays set until the new test starts, after the drain.
3. Read on until done is set and busy is clear.
4. Read fail (bit 1), and bits 6 to 3 and bit 7 for the engine or the
   banks that failed, from that same read.

You can start a test at any time with ``clk`` running and
``test_mode`` low. The block first drains its ports, and wakes the
engines if they are in standby, so the board must be able to bring
VDD_SW up. The test takes about 5,100 ``clk`` cycles, after which the
context tables and banks are cleared.

Fill and density
----------------

The block is filled. Its GDS holds Activ fill and fill on Metal1 to
TopMetal2 in its own top cell, each engine holds its own fill on the
same layers in the engine's cell, and the block meets the kit's density
rules over its die (run record "Fill and density"). The fill shapes are
the kit's: 5 x 2 um down to 1 x 1 um on Metal1 to Metal5, 10 x 9 and
10 x 5 um on TopMetal1 and TopMetal2, and 3.4 x 3.4 um down to 1 x 1 um
on Activ, each within the kit's fill width and space rules. Some of each
engine's TopMetal2 fill lies under the block's own TopMetal2 straps over
the engine.

At the block's outline, keep to the following:

- Keep the chip's own fill out of the block's outline. Inside it the
  block's fill stands 0.5 um from the outline on Metal1 to Metal5,
  3.0 um on TopMetal1 and TopMetal2 and 1.1 um on Activ, so chip fill
  at those spaces outside it breaks no fill space rule.
- Keep the way to every signal pin and to every supply tap clear. The
  block keeps its fill 1.0 um off each signal pin and 5.0 um off each
  tap, from the pin to the outline.
- Check density over windows that straddle the outline with the block's
  GDS in place. Windows of 800 um inside the block read the densities of
  the run record, which lie between the kit's 25% and 75% on every
  layer.

The block's sign-off extraction reads no fill, so its timing figures
and the handed-off SPEF differ. The handed-off SPEF is extracted with
every fill shape as a wire of VSS. Grounded fill holds more capacitance
than the real floating fill, so these parasitics, and every figure timed
on them, are a bound. The hand-off constraints and timing models are
built from the filled layouts on these parasitics. The figures of the
sign-off runs leave the fill out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without fill (sign-off)
     - With fill as grounded metal
   * - worst setup slack, slow corner
     - engine +0.639 ns, top +0.155 ns
     - engine +0.422 ns, top +0.127 ns
   * - worst hold slack, fast corner
     - engine +0.059 ns, top +0.090 ns
     - engine +0.065 ns, top +0.089 ns

Estimates
---------

Some views and figures rest on models rather than on the layout:

- The Liberty views are timing models. The top's were written with each
  engine as the engine's own functional model, so the paths inside an
  engine are only as exact as that model. Each model agrees with flat
  timing of its routed level within the tolerance in section "Clocks and
  port budgets", port by port, on each port's worst setup and hold path.
- The SRAM macros have one power view, at the typical corner, so every
  power and drop figure rests on it.
- The power and the drop are those of the testbench's flood, minimum
  fragments on all four ports with a new identity each, over 66.7 us at
  the typical corner, without glitches.

What sign-off checked
---------------------

Each level has its own whole sign-off run, the engine first and then
the top with the engine as a hardened block on the same GDS (run
records "Engine sign-off", "Top sign-off", "Top supply taps on the
outline" and "Fill and density"). The project's own checks (run record
"Own checks"), four-state runs (run record "Isolation and reset runs")
and the electromigration check (run record "Electromigration") add what
sign-off does not judge. The figures below are those of the release run
of release 1.5 (run record "Release runs"), which rebuilt both levels
from a clean checkout, filled them, and gave SIGNOFF PASS at both levels
in every mode with the release bars and the kit's density rules. Its
layouts are those of releases 1.3 and 1.4, and the cells, their places
and every routed wire those of release 1.2.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup at the slow corner, in ``func``, ``isolated``, ``shift``
       and ``capture``
     - top 0.155 ns, 0.155 ns, 8.332 ns and 8.332 ns; engine 0.639 ns
       (``func``) and 1.182 ns (``shift``, ``capture``), without fill,
       as sign-off extracts
   * - hold at the fast corner, in every mode
     - top 0.090 ns, engine 0.059 ns, without fill
   * - timing with the fill as grounded metal (own extraction, a bound)
     - top setup 0.127 ns (``func``) and 0.085 ns (``isolated``, the
       router's reading), engine 0.422 ns; hold 0.065 ns or more (flow
       timing at dbacdcd, run record "Fill and density")
   * - flat timing across the engine boundary, on the grounded-fill
       parasitics, setup and hold
     - 0.127 ns (0.294 ns across a boundary) and 0.068 ns (0.377 ns
       across) in ``func``, 8.243 ns and 0.068 ns in ``capture`` (own
       checks)
   * - static drop per rail at the flood, both levels
     - VDD 0.384%, VDD_SW 0.401%, VSS 0.497%
   * - density of every fill layer, and the kit's density rules
     - pass at both levels, with each layer's figure in section "Fill
       and density"
   * - DRC, main deck and density rules, and the kit's extra rules
     - no marker (the extra rules in the whole runs of the same layouts
       at dbacdcd)
   * - LVS
     - no open, short or port fault
   * - electromigration of every supply wire and via array at 1.25
       times the flood power (own check on sign-off's currents)
     - worst 26.14% of the kit's limit at the top, 12.53% in the engine;
       busiest signal or clock wire 16.75% (a bound)
   * - testbench on the RTL, coverage, mutants, equivalence,
       clock-domain crossings, antennas, power grid
     - pass
   * - testbench on the synthesized and final netlists
     - pass, 20 of 20
   * - scan shift through every chain, clock trees
     - pass (own checks)
   * - one capture cycle of 128 patterns against the synthesized
       netlists, and the scan descriptions against the netlists
     - pass (own checks and ``make views``)
   * - four-state run with the engines unpowered, nothing unknown past a
       clamp
     - pass (run record "Isolation and reset runs")

These were not checked:

- the density of your fill next to the block, and the DRC of the block
  against your cells at its west and east edges
- floating fill in the timing: the bound takes every fill shape as
  grounded
- the UPF, and which supply each cell is on, beyond the netlist with
  supply pins
- dynamic drop, and electromigration by alternating, RMS or peak
  current, or above 105 C
- behaviour and leakage with VDD_SW off, apart from the four-state run,
  and the first three cycles after an unannounced fall of ``pwr_good``
- glitches at the clamps and glitch power, since every simulation ran
  without cell delays
- any test pattern, and stuck-at coverage
- equivalence with ``scan_en`` high, and of the scan outputs
- the skew between ``clk`` and ``aclk`` at the chip's pins
