Own checks
==========

Three checks cover what the sign-off command leaves out: a scan shift
through every chain of the final netlists, flat timing of the routed top
with each engine's own netlist and parasitics, and the clock trees of
both levels. ``make own-checks`` runs them with their bad inputs in about
20 seconds, and writes under ``build/checks``. The tool that runs each
step is named in tools/.

Flat timing and the clock report take each layout's parasitics from the
newest whole sign-off run that read that layout, at the slow corner with
maximum RC and at the fast corner with minimum RC. A layout that no such
run has read gets the flow's own extraction, one set for both corners.

The figures below come from ``make own-checks`` on the layouts that both
levels' passing sign-off runs read: the top routed from the RTL at
freeze (cb123ec) and the engine routed from RTL 08c7b46, both built with
the flow at 90c3212. Both levels' parasitics are those that these runs
extracted. The checks were run when the top's passing run was recorded
(e0850ca) and again at 6b2b825, with the scripts unchanged since
deaff5e, and both runs gave every figure below.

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
Every loaded driver is annotated. The 12,722 unannotated drivers drive
nothing (open ``Q_N`` pins, unused SRAM read data and ``s_axi_wstrb``).

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Whole design
     - Across an engine boundary
   * - Setup slack
     - slow
     - 0.012 ns
     - 0.045 ns
   * - Hold slack
     - fast
     - 0.008 ns
     - 0.305 ns
   * - Unconstrained endpoints
     -
     - 0
     - 0

The worst paths that cross a boundary, from
``build/checks/flat/boundary_setup_slow.rpt`` and
``boundary_hold_fast.rpt``::

  clk  u_engine3/u_table.g_word[2].word[33] -> scan_out[12]            0.045 (setup)
  clk  u_engine3/u_store.vrd_handle[15] -> vrd3_handle[15]             0.269 (setup)
  clk  u_regfile.u_hash_key1.value[18] -> u_engine3/u_hash.index[8]    0.524 (setup)
  clk  u_engine1/u_store.vrd_code[1] -> vrd1_code[1]                   0.533 (setup)
  clk  desc2_data[77] -> u_engine2/u_queue.g_slot[4].slot[77]           0.305 (hold)

The worst crossing is the last flop of engine 3's chain 0 through its
clamp to ``scan_out[12]``, against the 2 ns output delay that the
functional constraints give the scan ports. The reset into each
engine's synchronizer has 2.158 ns of recovery slack and 1.170 ns of
removal slack. The input from ``pwr_good`` has only its bound of one
``clk`` period (7.230 ns of slack), because the constraints
cut its hold check on purpose, and the timer lists it as unconstrained for
that reason. The check counts such an endpoint as constrained, and an
input that drives nothing as no endpoint.

The whole-design setup figure is inside the top, on the path from
``aclk`` to ``clk`` through the register bridge
(``u_axi_slave.bridge_addr[9]`` to ``u_regfile.bridge_rdata[8]``) that
the top's sign-off reports with 0.009 ns. The hold figure is bank 2's
BIST data input, also as in sign-off. ``make check-flat-timing-bad``
halves the ``clk`` period in a copy of the constraints, which fails with
-8.319 ns of setup slack (-4.121 ns across a boundary), and leaves out
the engine's slow parasitics, which fails before any timing.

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
     - 2.288, 2.361, 2.532
     - 0.245
     - 10 to 12
   * - Top, slow
     - bank SRAMs
     - 8
     - 2.131, 2.250, 2.369
     - 0.238
     - 9 to 10
   * - Top, slow
     - engine clock pins
     - 4
     - 0.970, 1.004, 1.056
     - 0.086
     - 4 to 5
   * - Top, fast
     - registers
     - 4,773
     - 1.026, 1.082, 1.196
     - 0.170
     - 10 to 12
   * - Top, fast
     - bank SRAMs
     - 8
     - 0.972, 1.051, 1.131
     - 0.159
     - 9 to 10
   * - Top, fast
     - engine clock pins
     - 4
     - 0.460, 0.473, 0.501
     - 0.041
     - 4 to 5

An engine register is therefore clocked 1.004 + 1.241 = 2.245 ns after
the port at the slow corner, against a mean of 2.361 ns for the top's own
registers, and 1.012 against 1.082 ns at the fast corner. The engine's
SRAMs are clocked 0.846 ns ahead of its registers at the slow corner,
more than the plan's figure of about 0.7 ns. Flat timing meets both
setup and hold with it. The 157 registers on ``aclk`` and ``tck`` at the
top are held to the tree check only. ``make check-clocks-bad`` moves one
engine register onto the ``clk`` port's net in a copy of the DEF, which
fails with ``u_hash.identity[19]/CLK is driven straight from the clk
port, with no tree``.

Earlier runs
------------

The flat figures moved with the parasitics that the checks read. The
first run took a top without the scan-output clamps. The second took
the top at cb123ec before its sign-off, with the flow's own extraction
and the engine's parasitics from its first whole sign-off run. The worst
paths of the last two runs are the same, and they lost 0.24 ns and
0.36 ns of setup slack with sign-off's maximum RC in place of the flow's
nominal extraction.

.. list-table::
   :header-rows: 1

   * - Top layout
     - Top parasitics
     - Setup, whole and across a boundary
     - Hold, whole and across a boundary
   * - 6c5c50c, no scan-output clamps
     - sign-off's, from a run of its timing group
     - 0.280 ns, 0.652 ns
     - 0.053 ns, 0.348 ns
   * - cb123ec, before its sign-off
     - the flow's, one set for both corners
     - 0.255 ns, 0.408 ns
     - 0.044 ns, 0.329 ns
   * - cb123ec, as signed off
     - sign-off's, slow and fast
     - 0.012 ns, 0.045 ns
     - 0.008 ns, 0.305 ns

The clock latencies of the top's registers in the second run were
2.148 ns (slow) and 0.981 ns (fast) on average, about 0.2 ns and 0.1 ns
below the figures above for the same reason.

Not checked
-----------

Sign-off's RC corners scale the kit's nominal extraction rules by 1.12
and 0.88, so the flat figures rest on that scaling too. The shift run
has no cell delays, so it proves the chains' connections and the
test-mode controls, not shift timing, which the sign-off command times
in its shift mode. No capture cycle is simulated. Flat timing covers the
functional mode only, not isolated or shift. The typical corner is not
run by these checks.
