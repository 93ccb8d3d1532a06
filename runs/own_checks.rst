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
of the tree at 6c5c50c. An earlier run at 892d75f gave the same figures.
The parasitics are the sign-off extraction of each layout at its own
corner, slow with maximum and fast with minimum RC. The engine's come
from the whole sign-off run of the engine, the top's from its layout
checks.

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
     - 4e to 4e+2: 727, 4e+3: 725 (each engine e), 16 to 18: 1,591,
       19: 91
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
     - ``chain 16 ends at scan_out[18]``

Flat timing
-----------

The top's final netlist is linked with the engine's final netlist in all
four places, and each engine instance gets the engine's parasitics under
its own name. The functional constraints are read with propagated clocks.
Every loaded driver is annotated. The 12,741 unannotated drivers drive
nothing (open ``Q_N`` pins, unused SRAM read data and ``s_axi_wstrb``).

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Whole design
     - Across an engine boundary
   * - Setup slack
     - slow
     - 0.280 ns
     - 0.652 ns
   * - Hold slack
     - fast
     - 0.053 ns
     - 0.348 ns
   * - Unconstrained endpoints
     -
     - 0
     - 0

The worst paths that cross a boundary, from
``build/checks/flat/boundary_setup_slow.rpt`` and
``boundary_hold_fast.rpt``::

  clk  u_engine2/u_store.merged[3] -> u_power_seq.isolate[3]            0.652 (setup)
  clk  u_engine2/u_store.merged[3] -> g_port[1].u_handle_store.port_open 0.673 (setup)
  clk  u_regfile.u_hash_key1.value[10] -> u_engine0/u_hash.index[6]     0.688 (setup)
  clk  desc0_data[126] -> u_engine0/u_queue.g_slot[9].slot[126]          0.348 (hold)

The reset into each engine's synchronizer has 1.53 ns of recovery slack
and 1.54 ns of removal slack. The input from ``pwr_good`` has only its
bound of one ``clk`` period (7.45 ns of slack), because the constraints
cut its hold check on purpose, and the timer lists it as unconstrained for
that reason. The check counts such an endpoint as constrained, and an
input that drives nothing as no endpoint.

The whole-design setup figure is inside the top (``u_clk_reset.second``
to ``u_regfile.bridge_rdata[18]``), and the hold figure is the bank
SRAMs' BIST address input. ``make check-flat-timing-bad`` halves the
``clk`` period in a copy of the constraints, which fails with -7.992 ns
of setup slack (-3.514 ns across a boundary), and leaves out the engine's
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
     - 2.171, 2.252, 2.377
     - 0.206
     - 10 to 12
   * - Top, slow
     - bank SRAMs
     - 8
     - 1.998, 2.046, 2.116
     - 0.118
     - 9
   * - Top, slow
     - engine clock pins
     - 4
     - 0.987, 0.995, 1.007
     - 0.020
     - 4
   * - Top, fast
     - registers
     - 4,773
     - 0.967, 1.010, 1.097
     - 0.130
     - 10 to 12
   * - Top, fast
     - bank SRAMs
     - 8
     - 0.901, 0.927, 0.962
     - 0.061
     - 9
   * - Top, fast
     - engine clock pins
     - 4
     - 0.465, 0.476, 0.483
     - 0.018
     - 4

An engine register is therefore clocked 0.995 + 1.241 = 2.236 ns after
the port at the slow corner, against a mean of 2.252 ns for the top's own
registers, and 1.015 against 1.010 ns at the fast corner. The engine's
SRAMs are clocked 0.846 ns ahead of its registers at the slow corner,
more than the plan's figure of about 0.7 ns. Flat timing meets both
setup and hold with it. The 155 registers on ``aclk`` and ``tck`` at the
top are held to the tree check only. ``make check-clocks-bad`` moves one
engine register onto the ``clk`` port's net in a copy of the DEF, which
fails with ``u_hash.identity[19]/CLK is driven straight from the clk
port, with no tree``.

Not checked
-----------

The top that clamps the engines' scan outputs (cb123ec) had not been
laid out when these runs were made, so the top's chains were traced and
shifted without the clamps. The trace through a clamp was tried only on
copies of the top netlist with an and2 or nand2b gate in place of a
scan output buffer, which passed.

The shift run has no cell delays, so it proves the chains' connections
and the test-mode controls, not shift timing, which the sign-off command
times in its shift mode. No capture cycle is simulated. Flat timing
covers the functional mode only, not isolated or shift. The typical
corner is not run by these checks.
