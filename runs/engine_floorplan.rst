Engine floorplan
================

The floorplan stage sizes the engine from its synthesized netlist, so
the outline follows the RTL until it is frozen. This record gives the
derivation for the RTL at 08c7b46 and the runs that set the growth
factor, the pin channel and the grid. You rebuild it with
``make engine-grid``, which also writes the abstract for the top's
floorplan (``build/engine/views/frg_engine.lef``).

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Basis
   * - synthesized cells
     - 228,484 um2
     - 2,906 flops among them
   * - with scan flops
     - 275,938 um2
     - each flop grows by 4.32 x 3.78 um to ``sg13g2_sdfrbp_1``
   * - after tree and repair
     - 311,809 um2
     - 13% more, as measured below
   * - free area at 52%
     - 599,633 um2
     - 311,809 / 0.52
   * - core area
     - 1,200,043 um2
     - free area and 4 x 784.48 x 191.34 um of SRAM
   * - pin channel
     - 198.40 um
     - 353 x 0.48 / (2 x 0.45) + 2 x 5 um halo = 198.27 um, on whole sites
   * - core width
     - 1,767.36 um
     - 2 x 784.48 um and the channel
   * - core height
     - 680.40 um
     - 1,200,043 / 1,767.36 = 679.0 um, rounded up to 180 rows of 3.78 um
   * - band
     - 297.7 um
     - core height less two SRAM heights
   * - outline
     - 1,771.20 x 687.96 um
     - core with four sites at each side and one row at each end

The pins stand on Metal2 and Metal4 in turn, 0.48 um apart, from
x = 801.12 to 970.08 um on the north edge, in this order from the west:
descriptor link, verdict link, budget link, clock and reset, status and
memory test, configuration, time and test pins. The SRAMs sit flush with
the core's corners, upper pair R0 and lower pair MX, each with a 5 um
keep-out. A soft blockage keeps placement out of the channel and leaves
its tracks to the pin wires.

Growth from netlist to layout
-----------------------------

The first outline took the tree and repair as 19% of the cell area, as
the plan did. The routed engine then measured 48.9% against the 52% that
the specification gives, because repair had added only 12.6%. With a
factor of 1.13 the same RTL routes at 51.8%.

.. list-table::
   :header-rows: 1

   * - Growth factor
     - Rows
     - Outline
     - Routed utilization
   * - 1.19
     - 185
     - 1,771.20 x 706.86 um
     - 48.9%
   * - 1.13
     - 180
     - 1,771.20 x 687.96 um
     - 51.8%

Grid and static drop
--------------------

Metal1 rails join TopMetal1 straps, 6 um wide and at a pitch of 75 um for
each net, which run the full height and are the engine's supply pins.
Metal5 straps, 2 um wide at a 20 um pitch, cross the SRAMs' Metal4 supply
pins and join the TopMetal1 straps above. The first grid put a 5 um
halo around each SRAM's own grid, and the rails beside the SRAMs then got
no via up. A 1 um halo mends that.

The drop was estimated on the placed engine at the flood power, before
routing (``make engine-ir``). The pitch was chosen on the RTL before the
queue grew (2,354 flops, outline 1,771.20 x 646.38 um). Each SRAM reads and writes once every two
cycles, (68.9 + 80.0) pJ x 60 MHz = 8.93 mW, and the logic takes the rest
of the upper estimate of 55 mW, 19.3 mW, spread over the cells by area.
Each net is fed along its TopMetal1 pins, as the top feeds them. The
engine's share of the drop is 0.4%.

.. list-table::
   :header-rows: 1

   * - TopMetal1 pitch
     - VDD drop
     - VSS drop
     - Global-route overflow after placement
   * - 100 um
     - 4.35 mV (0.36%)
     - 1.62 mV (0.14%)
     - 36
   * - 50 um
     - 1.00 mV (0.08%)
     - 0.37 mV (0.03%)
     - 132
   * - 75 um
     - 2.07 mV (0.17%)
     - 1.81 mV (0.15%)
     - 52

At 100 um the worst VDD drop lay on the rails between the SRAMs, which a
strap fed from one side only. The 75 um pitch keeps half the margin to
0.4% without the via stacks of the 50 um grid. On the outline above it
gives::

    ir: VDD worst static drop 1.581 mV, 0.132% of 1.2 V, against 0.4%
    ir: VSS worst static drop 1.986 mV, 0.166% of 1.2 V, against 0.4%

These figures are estimates: the logic's power is spread by area, not
taken from the workload, and the SRAMs' current enters at their pins.
Sign-off's drop check, with the workload's activity, has not been run.

Floorplan check
---------------

``scripts/check_engine_floorplan.tcl`` passes on the placed and the
routed engine (utilization 51.8% on the routed one, channel 198.40 um,
every SRAM's pin edge facing the band, 353 pins over the channel, four
chains of 727, 727, 727 and 725 flops). On the case that turns a lower
SRAM to R0 it fails on that SRAM's orientation and on the keep-out.

Release 1.8
-----------

The RTL of release 1.8 gives each engine 12 pending verdict slots
instead of 8, 99 more flops: 3,005 flops, 235,562 um2 after synthesis.
The floorplan's derivation then asks for 183 rows, and the stage keeps
the frozen 180 (``frozen_rows`` in the engine's settings), where the
netlist takes 53.4% of the free area after its estimate of tree and
repair. ``scripts/check_engine_floorplan.tcl`` on the working build of
release 1.8 (commit 8f1bc75) passes on the placed engine, utilization
51.2%, and fails on the routed one, 53.9% against 52%; every other item
passes on both. The 52% target is therefore missed after routing, in
the outline fixed at RTL freeze. CI runs the check on the placed engine.
