Chugach-FRG integration notes
=============================

Chugach-FRG is delivered as the hardened top level ``frg_top``, which
contains the four port engines (``frg_engine``, placed as ``u_engine0``
to ``u_engine3``). The engines and their SRAMs run on the switchable
supply VDD_SW and the rest of the top on VDD. Every functional port of
``frg_top`` is driven or received on VDD, so the chip needs no isolation
of its own around the block.

The ports, registers and rules are given in the document "Chugach-FRG
interface". These notes tell you how to place, connect, time and test
the block.

Views
-----

Every view is built from a clean checkout. ``make engine`` builds the
engine's layout and views, and ``make top`` builds the top's layout, GDS
included. ``make views`` runs both and gathers the hand-off views in
``build/handoff/frg_engine`` and ``build/handoff/frg_top``.

.. list-table::
   :header-rows: 1

   * - View
     - Engine
     - Top
     - Notes
   * - GDS
     - ``make engine``
     - ``make top``
     - the top's GDS contains the four engines
   * - LEF
     - ``make engine``
     - ``make top-views``
     - the engine's LEF leaves TopMetal1 open over its supply pins, the
       top's leaves TopMetal2 open over its taps
   * - Liberty, slow, typical and fast
     - ``make engine``
     - ``make top-views``
     - one file a corner, timed with the level's own parasitics
   * - netlist
     - ``make engine``
     - ``make top``
     - the top's netlist instantiates ``frg_engine``
   * - SPEF
     - ``make engine``
     - ``make top``
     - one file from the flow's extraction, for both corners. Read the
       engine's once for each instance
   * - SDC
     - in ``constraints/``
     - in ``constraints/``
     - one file a level and mode (``frg_engine_func.sdc``,
       ``frg_engine_shift.sdc``, ``frg_top_func.sdc``,
       ``frg_top_isolated.sdc``, ``frg_top_shift.sdc``), copied by
       ``make views``
   * - UPF
     -
     - ``upf/frg_top.upf``
     - both domains, copied by ``make views``

The top's timing model leaves out path exceptions that name a
``-through`` or ``-to`` point, so it can be tighter than the block's own
sign-off timing. The SPEF of both levels is the
flow's own extraction at one RC corner. Sign-off extracts each level
again at the slow and fast corners, and those files are not handed off.

The corners are those of the kit's libraries: slow (1.08 V, 125 C),
typical (1.20 V, 25 C) and fast (1.32 V, -40 C). The SRAM views of the
fast corner are characterized at -55 C.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``desc*`` and ``vrd*`` of all four ports, in the parser's frozen
       order from north to south
   * - north
     - AXI4-Lite, ``clk``, ``aclk``, the resets, ``pwr_good``,
       ``pwr_sw_en``, ``irq``, TAP and scan pins

The order of the west pins is given in the interface, section
"Top-level ports". The LEF gives the layer and position of every pin.
The parser abuts the west edge, and its timing is set by the port
delays below.

Supplies and taps
-----------------

.. list-table::
   :header-rows: 1

   * - Rail
     - Taps on TopMetal2
     - Feeds
   * - VDD
     - five on the north edge
     - the top, always on
   * - VDD_SW
     - five on the south edge
     - the four engines and their SRAMs, through the board's load switch
   * - VSS
     - three on the south edge, two on the north edge
     - both, joined in metal inside the block

Connect every tap. The block's IR drop is judged with the taps as the
only sources, and the chip's grid must stay within the remaining share
of the specification's 2% limit. ``pwr_sw_en`` drives the board's load
switch, and ``pwr_good`` must report that VDD_SW is up.

Modes and timing
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Settings
     - Clocks
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0
     - ``clk`` 8.333 ns, ``aclk`` 16.667 ns aligned with ``clk``,
       ``tck`` 40 ns asynchronous
   * - ``isolated``
     - as ``func``, engines isolated and off
     - as ``func``
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - every clock 40 ns

Time the block in every mode at the slow and fast corners with the SDC
of that mode. The port delays that the block assumes are 3.3 ns in on
the descriptors, 3.8 ns out on the verdicts and ready signals, and 9 ns
each way on AXI4-Lite, all against the mean clock arrival at the
registers. The engine's Liberty views are an abstraction of paths that
cross the engine boundary. For those paths the reference is flat timing
with both netlists and the SPEF of every instance.

``clk`` and ``aclk`` must come from one source with their rising edges
aligned, because the register bridge between them is timed as a
synchronous crossing. ``tck`` and ``pwr_good`` may be asynchronous.

Clamps and isolation
--------------------

Each of the 44 outputs of an engine (40 functional outputs and 4 scan
outputs) passes an AND gate in the top, placed beside the engine pin
with no buffer between. While the engines are isolated the clamps force
every engine output to 0, and while ``test_mode`` is high they pass it. Do not move, resize or buffer these gates in a chip-level
change, because a buffer on VDD with an unpowered input draws current
and passes an unknown value.

The four-state simulation of the final netlists (``runs/isolation``,
``make iso-netlist``) drives every engine output unknown while isolated,
the scan outputs included, and checks that nothing unknown passes a
clamp.

Scan
----

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``.
Shift them with ``test_mode`` and ``scan_en`` high at 25 MHz on every
clock.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
   * - 4e to 4e+3
     - engine e (0 to 3), ``clk``, out through the clamps
   * - 16 to 18
     - top, ``clk``
   * - 19
     - top, ``aclk``

No chain mixes clocks, and the TAP registers are not scanned. If you
join one of these chains to a chain of another clock, put a lockup
latch between them. While ``test_mode`` is high, every reset is taken
from ``rst_n`` and ``pwr_sw_en`` is held high, so VDD_SW must be on
during every scan test.

Memory BIST
-----------

The TAP has a 4-bit instruction register and IDCODE ``0x1F4B2001``. To
test all twenty SRAMs:

1. Load MBIST_RUN (``1000``) and pass Update-DR once.
2. Load MBIST_STATUS (``1001``) and read its 8 bits until done (bit 0)
   is set.
3. Read fail (bit 1), and bits 6 to 3 and 7 for the engine or the banks
   that failed.

The block drains its ports first, and wakes the engines if they are in
standby, so you can start a test at any time. The test itself takes
about 5,100 ``clk`` cycles, and the context tables and banks are then
cleared.

Reset and power-up
------------------

1. Bring up VDD with ``rst_n``, ``aresetn`` and ``trst_n`` low and
   ``test_mode`` low. ``pwr_sw_en`` stays low.
2. Start ``clk`` and ``aclk``, then release ``rst_n`` and ``aresetn``.
   Release ``trst_n``, or hold it low if the TAP is not used.
3. The block raises ``pwr_sw_en``. VDD_SW must come up and ``pwr_good``
   rise within WAKE_TIMEOUT (1 ms at the reset value) and stay high for
   SETTLE cycles (10 us at the reset value).
4. The engines leave reset, leave isolation one cycle later and clear
   their tables. ``descp_ready`` rises on every port once every engine
   is ready and the budget banks are clear.

To enter standby, write 1 to STANDBY. The block drains, isolates and
resets the engines and then drops ``pwr_sw_en``, after which the board
may switch VDD_SW off. The hash key can be written only in standby
(STATUS reads OFF). If ``pwr_good`` falls while the engines are on, the
block isolates them at once, answers every waiting descriptor with
verdict 9, sets PWR_LOST and raises ``irq`` if it is enabled.
