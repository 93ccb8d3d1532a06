Own checks
==========

Three checks cover what the sign-off command leaves out: a scan shift
through every chain of the final netlists, flat timing of the routed top
with each engine's own netlist and parasitics, and the clock trees of
both levels. ``make own-checks`` runs them with their bad inputs in about
20 seconds, and writes under ``build/checks``. The tool that runs each
step is named in tools/.

The figures below come from ``make own-checks`` with the scripts at
deaff5e, on the routed engine of the tree at 2cd24d1 and the routed top
of the tree at cb123ec, whose engines' scan outputs pass the clamps. The
engine's parasitics are those of its whole sign-off run, at each corner
(slow with maximum and fast with minimum RC). The top has not yet been
through sign-off, so its parasitics are the flow's own extraction, one
set for both corners.

Scan shift
----------

Each chain is traced in the netlist from ``scan_in`` through the scan
inputs of its flops to its own ``scan_out``, across buffers and, on the
way to a port, the clamps. A chain that breaks, forks, inverts or ends at
another chain's port fails, and so does a scan flop that no chain holds.
The simulator then shifts a pseudo-random stream into every chain at
25 MHz, with ``test_mode`` and ``scan_en`` high, ``pwr_good`` high and
every reset released. It starts from unknown flops and checks every bit
at ``scan_out`` from the shift at which the stream must emerge, which is
the traced length. The cell models run without timing.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops
     - Bits checked
     - Result
   * - Engine
     - 0 to 2: 727, 3: 725
     - 2,906
     - 97 to 99 a chain
     - pass
   * - Top
     - 4e to 4e+2: 727, 4e+3: 725 (each engine e, through its clamps),
       16 to 18: 1,591, 19: 91
     - 16,488
     - 97 to 1,597 a chain
     - pass

Every scan flop is on exactly one chain at both levels. At the top
``pwr_sw_en`` is high in test mode, as the specification requires.

``make check-scan-bad`` gives the check four broken netlists, each of
which must fail:

.. list-table::
   :header-rows: 1

   * - Copy
     - Failure
   * - Engine, scan input of one flop tied low
     - ``chain 1 breaks after u_queue.g_slot[11].slot[106] (flop 388)``
   * - Engine, scan inputs of two flops exchanged
     - ``the chains hold 2724 of 2906 scan flops``
   * - Engine, scan enable of one flop tied low
     - ``SCAN FAIL: 48 mismatches, 0 unknown``
   * - Top, scan inputs of two flops exchanged
     - ``chain 16 ends at scan_out[18] after ... (flop 1525)``

Flat timing
-----------

The top's final netlist is linked with the engine's final netlist in all
four places, and each engine instance gets the engine's parasitics under
its own name. The functional constraints are read with propagated clocks.
Every loaded driver is annotated. The 12,718 unannotated drivers drive
nothing (open ``Q_N`` pins, unused SRAM read data and ``s_axi_wstrb``).

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Whole design
     - Across an engine boundary
   * - Setup slack
     - slow
     - 0.255 ns
     - 0.408 ns
   * - Hold slack
     - fast
     - 0.044 ns
     - 0.329 ns
   * - Unconstrained endpoints
     -
     - 0
     - 0

The worst paths that cross a boundary, from
``build/checks/flat/boundary_setup_slow.rpt`` and
``boundary_hold_fast.rpt``::

  clk  u_engine3/u_table.g_word[2].word[33] -> scan_out[12]         0.408 (setup)
  clk  u_engine3/u_store.vrd_handle[15] -> vrd3_handle[15]          0.518 (setup)
  clk  u_engine1/u_store.vrd_code[1] -> vrd1_code[1]                0.813 (setup)
  clk  desc2_data[77] -> u_engine2/u_queue.g_slot[4].slot[77]        0.329 (hold)

The worst crossing is now the last flop of engine 3's chain 0 through
its clamp to ``scan_out[12]``, against the 2 ns output delay that the
functional constraints give the scan ports. The reset into each
engine's synchronizer has 2.72 ns of recovery slack and 1.19 ns of
removal slack. The input from ``pwr_good`` has only its bound of one
``clk`` period (7.34 ns of slack), because the constraints
cut its hold check on purpose, and the timer lists it as unconstrained for
that reason. The check counts such an endpoint as constrained, and an
input that drives nothing as no endpoint.

The whole-design setup figure is inside the top
(``u_axi_slave.bridge_addr[9]`` to ``u_regfile.bridge_rdata[8]``), and
the hold figure is a bank SRAM's address input.
``make check-flat-timing-bad`` halves the ``clk`` period in a copy of the
constraints, which fails with -8.076 ns of setup slack (-3.758 ns across
a boundary), and leaves out the engine's
slow parasitics, which fails before any timing.

Clock trees
-----------

Latency is the late arrival of the rising ``clk`` edge at each clock pin,
from the ``clk`` port with its driving cell. Skew is the spread of that
arrival within a group, and depth counts the cells from the port.

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Group
     - Pins
     - Latency min, mean, max (ns)
     - Skew (ns)
     - Depth
   * - Engine, slow
     - registers
     - 2,906
     - 1.182, 1.241, 1.287
     - 0.105
     - 6
   * - Engine, slow
     - SRAMs
     - 4
     - 0.381, 0.395, 0.405
     - 0.024
     - 2
   * - Engine, fast
     - registers
     - 2,906
     - 0.514, 0.539, 0.581
     - 0.067
     - 6
   * - Engine, fast
     - SRAMs
     - 4
     - 0.173, 0.181, 0.187
     - 0.013
     - 2
   * - Top, slow
     - registers
     - 4,773
     - 2.070, 2.148, 2.268
     - 0.198
     - 10 to 12
   * - Top, slow
     - bank SRAMs
     - 8
     - 1.911, 2.004, 2.097
     - 0.186
     - 9 to 10
   * - Top, slow
     - engine clock pins
     - 4
     - 0.864, 0.901, 0.953
     - 0.089
     - 4 to 5
   * - Top, fast
     - registers
     - 4,773
     - 0.940, 0.981, 1.068
     - 0.128
     - 10 to 12
   * - Top, fast
     - bank SRAMs
     - 8
     - 0.863, 0.926, 0.988
     - 0.125
     - 9 to 10
   * - Top, fast
     - engine clock pins
     - 4
     - 0.411, 0.423, 0.444
     - 0.033
     - 4 to 5

An engine register is therefore clocked 0.901 + 1.241 = 2.142 ns after
the port at the slow corner, against a mean of 2.148 ns for the top's own
registers, and 0.962 against 0.981 ns at the fast corner. The engine's
SRAMs are clocked 0.846 ns ahead of its registers at the slow corner,
more than the plan's figure of about 0.7 ns. Flat timing meets both
setup and hold with it. The 155 registers on ``aclk`` and ``tck`` at the
top are held to the tree check only. ``make check-clocks-bad`` moves one
engine register onto the ``clk`` port's net in a copy of the DEF, which
fails with ``u_hash.identity[19]/CLK is driven straight from the clk
port, with no tree``.

Not checked
-----------

The top's figures rest on the flow's extraction, the same at both
corners, until the top's sign-off extracts it again. The first run of
these checks, on the top at 6c5c50c without the scan-output clamps and
with sign-off's extraction, passed with 0.280 ns of setup and 0.053 ns
of hold slack (0.652 and 0.348 ns across a boundary).

The shift run has no cell delays, so it proves the chains' connections
and the test-mode controls, not shift timing, which the sign-off command
times in its shift mode. No capture cycle is simulated. Flat timing
covers the functional mode only, not isolated or shift. The typical
corner is not run by these checks.

Run on the signed-off layouts
-----------------------------

``make own-checks`` was run again on the layouts of both levels' passing
sign-off runs (top at cb123ec, engine at 08c7b46), with the parasitics
that sign-off extracted. Every check passed and each failed its bad
inputs::

    SCAN PASS
    flat: worst setup slack 0.012 ns (slow), across the engine boundary 0.045 ns
    flat: worst hold slack 0.008 ns (fast), across the engine boundary 0.305 ns
    flat: PASS
    checks: every own check passed, and each failed its bad input

