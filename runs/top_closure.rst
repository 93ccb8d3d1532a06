Top closure
===========

The top passed its second whole sign-off run (``top_signoff``) by 9 ps of
setup and 8 ps of hold. Both margins were spent on a clock imbalance and
on a flow that timed with other parasitics than sign-off, not on logic.
The top was rebuilt from the same RTL (cb123ec) with four changes to the
flow: ``aclk`` is delayed to the arrival of ``clk``, the north channel
is kept free of cells, the routed levels are timed on OpenROAD's
extraction at the sign-off RC corners, and a timing ECO repairs the
routed top on those parasitics. The engine's layout came out of the
rebuild unchanged (its DEF is the one that its whole run signed off).

Unless a line says otherwise, "after" figures are from the rebuilt top at
flow commit 2eb0799 and from the sign-off run
``signoff run signoff/frg_top.toml --only size,equiv,placement,...,drc -j 4``
on it, and "before" figures from the second whole run of
``top_signoff``.

Clock balance
-------------

The tree builder balances each clock alone. The ``aclk`` tree is small
and its registers sat near the ``aclk`` pin, while the ``clk`` tree
starts from a root buffer in the band's centre and spans the die, so
``aclk`` reached the bridge's registers 1.3 ns before ``clk``. Every path
from ``aclk`` to ``clk`` then had that much hold to cover with delay
cells, and the worst setup path of the design (``bridge_addr[9]`` to
``bridge_rdata[8]``) carried a delay cell that repair had used as a
buffer on a 177 fF net.

The clock stage now puts buffers ahead of the ``aclk`` tree, one at a
time, until the mean arrival of ``aclk`` at its registers is within half
a stage of the mean arrival of ``clk``. On the rebuilt top that took
three ``sg13g2_buf_4`` (2.101 ns against 2.054 ns at placement). The
clock-tree check now reports ``aclk`` beside ``clk`` and the skew between
them at the bridge's registers, and fails above 0.3 ns (it fails the
layout before this change, and a constraint file with ``aclk`` 1.5 ns
late, ``make check-clocks-bad``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``clk`` after ``aclk`` at the bridge's registers, slow
     - 1.297 ns
     - 0.105 ns
   * - ``clk`` after ``aclk`` at the bridge's registers, fast
     - 0.584 ns
     - 0.061 ns
   * - worst setup slack from ``aclk`` to ``clk``, slow
     - 0.012 ns
     - 1.126 ns
   * - worst hold slack from ``aclk`` to ``clk``, fast
     - 0.310 ns
     - 0.149 ns
   * - hold repair cells (``hold*``), count and area
     - 645, 8,383 um2
     - 420, 3,955 um2
   * - delay cells (``dlygate*``), count and area
     - 509, 8,063 um2
     - 131, 2,005 um2

The bridge figures come from a session of the router on each final
layout with the slow or fast parasitics (sign-off's for before, the
flow's own for after, which agree with sign-off's as shown below). The
cell counts are read from the final DEF of each layout.

Flow against sign-off
---------------------

The flow extracted with the router's own extraction at nominal RC, read
one SPEF for both corners, and put the via resistance at a tenth of the
technology LEF's. It read 0.25 ns more setup slack at the top than
sign-off did. Scaling that extraction to the corners and taking the LEF's
vias made it read 0.24 ns less, with no single scale that fitted every
path, because the two extractions divide the same wire differently. The
final stages of both levels now write a DEF, extract it in OpenROAD with
the kit's rules and the LEF's via resistance, write one SPEF a corner
with capacitance scaled by 1.12 (slow) and 0.88 (fast), and time each
corner in a session of its own. Sign-off extracts the same way.

.. list-table:: Setup and hold slack (ns) on one layout, by the flow and by sign-off
   :header-rows: 1

   * - Layout
     - Timed by
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - engine, RTL 08c7b46
     - flow before (own extraction, nominal)
     - 0.789
     -
     -
     - 0.049
   * - engine, RTL 08c7b46
     - flow after
     - 0.638
     - 0.143
     - 1.538
     - 0.059
   * - engine, RTL 08c7b46
     - sign-off (``engine_signoff``)
     - 0.639
     - 0.142
     - 1.592
     - 0.059
   * - top before
     - flow before (own extraction, nominal)
     - 0.255
     - 0.033
     - 2.816
     - 0.044
   * - top before
     - flow after
     - 0.012
     - 0.112
     - 2.908
     - 0.008
   * - top before
     - sign-off (``top_signoff``)
     - 0.009
     - 0.112
     - 2.934
     - 0.008
   * - top after
     - flow after
     - 0.154
     - 0.277
     - 2.939
     - 0.090
   * - top after
     - sign-off
     - 0.155
     - 0.277
     - 2.988
     - 0.090

The routed stage now foretells sign-off's setup at the slow corner and
hold at both corners within 3 ps. Setup at the fast corner reads up to
54 ps lower in the flow, which binds nothing.

Global routing still estimates wires before they exist. On the rebuilt
top it read 0.225 ns of setup where the extracted wires gave -0.096 ns
(from bank 1's read data register to engine 0's budget queue). A setup margin at
that stage would have to cover a difference of either sign, since the
earlier top read 0.30 ns less at global route than at sign-off. The flow
therefore repairs once more on the routed top, on its own extracted
parasitics: the ECO stage (``flow/top/eco.tcl``) keeps 0.05 ns of setup
and 0.03 ns of hold for the nets that it routes again. It took the top
from -0.096 ns to 0.154 ns of setup, added 9 hold buffers and routed 35
nets again.

Congestion
----------

Global routing after the tree overflowed 8,161 tracks on the earlier top
(``top_layout``), most of them along the north channel and at its
mouth. The channel is 60 um wide and carries the 161 pin nets of the
AXI4-Lite slave, the test port, the clocks and the resets from the north
edge down to the band. The placer had also filled it with 1,118 cells,
mostly the logic behind those pins and its repair buffers, whose own
wires took the same vertical tracks. The placement stage now keeps the
north channel free of cells by a placement blockage, so that it carries
wires alone. The south channel carries no pins and keeps its rows:
blocking it too pushed its cells into the band's centre and more than
doubled the overflow at placement (9,675 against 3,854 tracks in a trial
from the same grid).

.. list-table::
   :header-rows: 1

   * - Global route of the routing stage
     - Before
     - After
   * - overflow after the tree, first pass (tracks)
     - 8,161
     - 3,290
   * - overflow after repair (tracks, gcell edges)
     - 8,896, 3,746
     - 2,756, 1,740
   * - tightest area
     - 140% of capacity, band centre below the north channel
     - 134% of capacity, between banks 0 and 1 below the channel's mouth
   * - share of the die above capacity
     - 2.7%
     - 1.5%
   * - worst setup at global route
     - -0.296 ns
     - 0.225 ns

The table's figures come from the routing stage's reports of the two
layouts. The earlier top's report was made again by the routing stage's
global route and repair on that top's clock-tree database, since the
original report had been overwritten. The remainder is where the
channel's nets enter the band through the 60 um gap between banks 0 and
1 and fan out to the registers between the bank rows, and over the
banks, where only Metal5 and TopMetal1 are free. The router cleared it
with no marker. Keeping cells out of the gap between the banks as well
raised the overflow after the tree to 20,624 tracks in a trial, because
the logic then crowded the space between the bank rows.

The maps of these two layouts are no longer kept. ``make
congestion-maps``, part of ``make pictures``, draws the map of the
current release from its routing stage's congestion report and keeps the
map of the release before it, release 1.6's top (``7_final`` eb716b81),
on the same colour scale. Each map names its DEF and checksum under it.

.. image:: ../doc/images/congestion_top_before.png
   :width: 340

.. image:: ../doc/images/congestion_top_after.png
   :width: 340

Extra DRC rules
---------------

The top had been checked with the kit's main deck alone. A run of
sign-off's DRC with the extra rules switched on, on the earlier top's
GDS (``signoff run ... --only drc`` with ``extra_rules`` on, in a
configuration generated from ``signoff/frg_top.toml``), ran 862 rules in
22 minutes and found no marker. The whole runs of the top therefore keep
the extra rules on. On the rebuilt top they again found no marker
(``top_signoff``, third run, 34 minutes).

Timing after the rebuild
------------------------

.. list-table:: Worst slack (ns) at sign-off, rebuilt top
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - 0.155
     - 2.139
     - 2.988
     - 0.277
     - 0.162
     - 0.090
   * - isolated
     - 0.155
     - 2.142
     - 3.076
     - 0.277
     - 0.162
     - 0.090
   * - shift
     - 8.332
     - 8.875
     - 9.178
     - 0.277
     - 0.162
     - 0.090

The worst setup path runs from the budget window count
(``u_timebase.window_now[12]``) to the answer register of engine 2's
budget queue. The worst hold path joins two drop counters of port 1 at
the fast corner.
