Engine layout
=============

``frg_engine`` runs from its netlist to GDS and views with
``make engine``: floorplan, grid, placement with scan stitching, clock
tree, routing and finishing, each stage saved as its own database under
``build/engine``. A stage is redone only when the content of its inputs
changes. This record gives the runs that decided the flow, on the RTL at
03ad4d6 (the first complete engine) and 08c7b46 (descriptor queue depth
12). Every figure is at the slow corner for setup and the fast corner
for hold unless a row says otherwise.

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL, stage
     - WNS
     - TNS
     - Worst hold
     - Global-route overflow
     - Router violations
     - Cell area
   * - 03ad4d6, placement
     - 0.808 ns
     - 0
     - -0.697 ns (ideal clock)
     - 36
     -
     - 244,564 um2
   * - 08c7b46, placement
     - 0.748 ns
     - 0
     - -0.691 ns (ideal clock)
     - 17
     -
     - 296,783 um2
   * - 08c7b46, clock tree
     - 0.701 ns
     - 0
     - 0.051 ns
     -
     -
     -
   * - 08c7b46, global route
     - 0.618 ns
     - 0
     - 0.061 ns
     - 19
     -
     -
   * - 08c7b46, routed and extracted
     - 0.789 ns
     - 0
     - 0.049 ns
     -
     - 0
     - 311,980 um2
   * - 08c7b46, sign-off timing
     - 0.639 ns
     - 0
     - 0.059 ns
     -
     -
     -

The target after placement was a worst setup slack no worse than about
-0.42 ns. Every placed path meets the clock with 0.75 ns or more to
spare, so no path needed an RTL change. The placed hold figure is the
SRAMs' data inputs against an ideal clock (the SRAM wants about 1 ns of
hold at the slow corner). The early SRAM clock and hold repair clear it
after the tree.

Worst placed paths
------------------

The slowest paths after placement on 08c7b46, with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Logic levels
     - Slack
   * - ``u_queue.in_ready``
     - ``desc_ready``
     - 1 (port buffer), 6.1 ns output budget
     - 0.748 ns
   * - ``u_store.vrd_handle[5]``
     - ``vrd_handle[5]``
     - 1 (port buffer)
     - 0.786 ns
   * - ``cfg_hash_key[35]``
     - ``u_hash.index[7]``
     - hash XOR tree, 4.2 ns input budget
     - 0.830 ns
   * - SRAM ``u_table.g_word[3]``
     - ``u_table.g_word[3].word[14]``
     - 1 (buffer), 6.75 ns SRAM clock to output
     - 0.835 ns

The ready and verdict outputs come straight from registers, and their
slack is what the 6.1 ns output delay leaves of the cycle. Global
routing after placement reads 34% of the track capacity in use, with the
tightest gcell at 104% of what detailed routing can fill and none of the
die above 100%.

Clock tree
----------

The tree is built with a fanout of 8 and a skew bound of 0.15 ns, and the
constraints are read again afterwards so that the port budgets count
from the registers' mean clock arrival. The four SRAM clock pins are kept
off the tree and driven from the clock port through two buffers each, so
that the SRAMs' clock leads their capture registers.

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - SRAM arrival
     - Capture register arrival
     - Lead
     - Read path slack after routing
   * - from the tree (03ad4d6)
     - 1.13 ns
     - 1.08 ns
     - -0.05 ns
     - 0.94 ns after the tree
   * - one buffer from the port
     - 0.28 ns
     - 1.06 ns
     - 0.78 ns
     - 1.60 ns
   * - two buffers from the port
     - 0.38 ns
     - 1.06 ns
     - 0.68 ns
     -

One buffer led by more than the 0.7 ns planned, so the flow uses two.
Sign-off reads a skew of 0.10 ns at the registers, a port skew of
0.055 ns, a latency of 1.18 ns and a clock slew of 64 ps at the typical
corner.

Sign-off checks run
-------------------

Each group below was run on the routed engine of 08c7b46 with
``signoff run --only``, one after another.

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
     - Figures
   * - sdc, constrained, exceptions, slack, clocks, electrical, corners,
       parasitics
     - pass
     - setup slack 0.639 ns, hold slack 0.059 ns (fast corner), shift
       setup slack 1.18 ns
   * - placement, macros, grid, routing, antenna, size, structure,
       crossings, equiv, rtl
     - pass
     - 10,461 cells in the netlist, 1,391,200 um of wire
   * - drc, lvs
     - pass
     - the main and the extra rules, 534 s
   * - power, ir
     - pass
     - 29.6 mW in the workload (20.8 mW of it the SRAMs), drop 0.414 mV
       (0.035%)
   * - design, bench
     - 8 of 12 bench items pass
     - 60.01 Mpps, latency 8 cycles

The timing groups report::

    PASS  slack        39 of 39 items passed
    figures: period_ns=8.333 setup_slack_ns=0.63886 hold_slack_ns=0.058642

The bench is the top's testbench, with the engine tested where it
stands as ``dut.u_engine0`` to ``dut.u_engine3``. Its budget, power,
memory test and register runs fail on the top's side (a budget window
mismatch and ``pwr_sw_en`` low where the bench expects it high), so the
engine is not signed off yet. The early run on the placed DEF passes
lock, sdc, constrained and exceptions, and the placed netlist is proved
equal to the RTL with ``scan_en`` at 0 and the scan outputs left out.

Not yet run: gate simulation, coverage and mutants, which wait for the
bench to pass. The drop check reads the workload's average power, about
half the flood estimate of the floorplan record.
