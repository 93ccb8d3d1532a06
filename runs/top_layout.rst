Top layout
==========

``frg_top`` runs from its RTL to GDS with ``make top``: synthesis with
the engines as boxes, floorplan, pins, grid, placement with scan
stitching, clock tree, routing, finishing and the GDS merge, each stage
saved as its own database under ``build/top``. The engines come from
their own build in ``build/engine/views``. This record gives the first
routed top and its rebuild on the RTL at freeze (cb123ec), in which the
engines' scan outputs pass the clamps. Setup is at the slow corner and
hold at the fast corner unless a row says otherwise.

Results
-------

.. list-table::
   :header-rows: 1

   * - Build, stage
     - WNS
     - TNS
     - Worst hold
     - Global-route overflow
     - Router violations
     - Cell area
   * - first routed top, sign-off timing and layout groups
     - 0.260 ns
     - 0
     - 0.053 ns
     -
     - 0
     - 583,504 um2
   * - RTL freeze, placement
     - 0.315 ns
     - 0
     - -0.202 ns (ideal clock)
     - 7 edges
     -
     -
   * - RTL freeze, clock tree
     - 0.576 ns
     - 0
     - 0.100 ns
     -
     -
     -
   * - RTL freeze, global route
     - -0.296 ns
     - -0.296 ns
     - 0.103 ns
     - 5,073 edges (routing capacity)
     -
     -
   * - RTL freeze, routed and extracted
     - 0.255 ns
     - 0
     - 0.033 ns
     -
     - 0
     - 583,582 um2
   * - RTL freeze, sign-off timing and layout groups
     - 0.009 ns
     - 0
     - 0.008 ns
     -
     - 0
     - 583,582 um2

The global-route overflow at the routing stage is counted against the
capacity that is reduced for routing (0.5 on Metal2 down to 0.15 on
TopMetal1). The tightest area is the band's centre under the north
channel, at 140% of what the router can fill, and the router cleared it
with no marker. The flow reads 0.25 ns more setup slack than sign-off,
because its extraction is nominal while sign-off takes the maximum RC at
the slow corner.

Rebuild at RTL freeze
---------------------

The first ``make top`` on the frozen RTL stopped in the placement stage::

    Error: place.tcl, 89 scan: u_engine0 scan_in[0] is not on scan_in[0]

Timing-driven global placement had already put a buffer on the scan
input, so the engine pin was no longer on the port's own net. The scan
stage now follows buffers back from the engine pin to the port. With
that, every stage ran, and the whole flow took 3 minutes. The floorplan
check passed on the placed top (644 west pins in the parser's order, 176
clamps beside their pins, chains 16 to 18 of 1,591 clk flops and chain
19 of 91 aclk flops).

The common stage checks now accept an endpoint that a set_max_delay
bounds (the first stage of the ``pwr_good`` synchronizer), so the
placement stage runs them without the wrapper that it had.

Two faults of the GDS merge
---------------------------

Sign-off's LVS of the first streamed GDS found the north engines away
from their places::

    fail gds/cells: 4 cells differ between the GDS and the database:
      u_engine0 (frg_engine) is not at (985.92, 1712.34) in the GDS, ...
      only the GDS has a frg_engine at (985.92, 1024.38)

The reader of the merge takes a relative LEF path from the DEF's folder.
It found no view of ``frg_engine``, made an empty cell for it, and
mirrored the two MX engines about that empty cell, which put them one
engine height (687.96 um) too low, over the band. The merge now gets
absolute LEF paths, and the GDS has every engine at its place.

The merge also read the engine's GDS into cells that the kit's GDS had
already filled, so that each kit cell inside the engine drew every shape
twice (``sg13g2_inv_1`` held 88 shapes, against the kit's 44). A cell
that an earlier file has given is now skipped. The engine cell of the
top's GDS has the same shapes as the engine's own GDS on every layer that
was compared (Metal1, Metal2, GatPoly, Activ).

DRC time
--------

The main deck had run 60 minutes on the first GDS and was still on rule
M1.b. At the engine's own level the same rule took 5 seconds, because
sign-off treats the kit's SRAMs as black boxes there. At the top the
engine is a block of the project's own, which sign-off checks inside
unless an earlier run passed DRC and LVS on the same GDS file. No such
run existed then, so the deck checked the 16 context SRAMs flat, with
their bit-cell arrays. One 224 um tile over an SRAM took 9 seconds for
the Metal1 space check alone, against 0.7 s for the spacing between
shapes, and the whole engine took 205 seconds on one core. The doubled
kit cells and the two misplaced engines added to it.

The engine's whole sign-off run has since passed DRC and LVS on the same
``build/engine/6_final.gds``, so the top's deck treats the engines as
black boxes apart from their edges. The top now runs the main deck alone
(``[decks] extra_rules = false``, allowed over 10,000 cells) with doubled
time-outs (``patience = 2``).

Not checked here
----------------

Flat timing of this layout with the engines' netlists is in the record of
the own checks, first with the flow's own extraction of the top and then
with the parasitics of the top's passing sign-off run.
