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
run has read gets the flow's own extraction at the same two RC corners.

The figures below come from ``make own-checks THREADS=4``, run at
78d1b5e on the layouts that both levels' third whole sign-off runs read:
the top rebuilt with the flow at 2eb0799 from the RTL at freeze
(cb123ec), and the engine routed from RTL 08c7b46, whose layout the
rebuild left unchanged. The final netlists' checksums begin with
efdbe005 (top) and 1ee99aac (engine), and the DEFs' with a1519a9e and
58f4d9f4. Both levels' parasitics are those that the third whole runs
extracted (``build/signoff/frg_top`` and ``build/signoff/frg_engine``).
The run took 24 seconds, and every check failed its bad input.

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
     - ``chain 16 ends at scan_out[18] after ... (flop 1606)``

Flat timing
-----------

The top's final netlist is linked with the engine's final netlist in all
four places, and each engine instance gets the engine's parasitics under
its own name. The functional constraints are read with propagated clocks.
Every loaded driver is annotated. The 12,728 unannotated drivers drive
nothing (open ``Q_N`` pins, unused SRAM read data and ``s_axi_wstrb``).

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Whole design
     - Across an engine boundary
   * - Setup slack
     - slow
     - 0.154 ns
     - 0.331 ns
   * - Hold slack
     - fast
     - 0.057 ns
     - 0.308 ns
   * - Unconstrained endpoints
     -
     - 0
     - 0

The worst paths of the whole design and across a boundary, from the
reports in ``build/checks/flat`` (since release 1.5 in
``build/checks/flat/func``, beside ``build/checks/flat/capture`` for the
capture mode, run record "Scan capture timing")::

  clk  u_timebase.window_now[12] -> u_budget.g_queue[2].u_queue.rsp_over          0.154 (setup)
  clk  desc3_data[95] -> u_engine3/u_queue.g_slot[6].slot[95]                     0.331 (setup)
  clk  u_engine3/u_store.vrd_handle[1] -> vrd3_handle[1]                          0.479 (setup)
  clk  u_engine0/u_merge.merge_entry[4] -> u_engine0/u_table.g_word[0].u_sram    0.057 (hold)
  clk  desc0_data[135] -> u_engine0/u_queue.g_slot[9].slot[135]                   0.308 (hold)
  clk  u_timebase.time_now[2] -> u_engine1/u_merge.time_sample[2]                 0.366 (hold)

The whole-design setup figure is the path that the top's sign-off
reports with 0.155 ns, from the budget window count to the answer
register of engine 2's budget queue. The whole-design hold figure lies
inside an engine, on the write data of its first context SRAM, which the
engine's own sign-off reports with 0.059 ns. The worst crossings are now
the descriptor inputs and the verdict outputs, whose wires run from the
west edge to the far engines. The scan outputs through the clamps, which
set the figure at 0.045 ns before the rebuild, are not among the ten
worst setup paths across a boundary, so each has at least 0.506 ns.

The reset into each engine's synchronizer has 1.512 ns of recovery
slack and 1.377 ns of removal slack. The input from ``pwr_good`` has
only its bound of one ``clk`` period (6.477 ns of slack), because the
constraints cut its hold check on purpose, and the timer lists it as
unconstrained for that reason. The check counts such an endpoint as
constrained, and an input that drives nothing as no endpoint.
``make check-flat-timing-bad`` halves the ``clk`` period in a copy of
the constraints, which fails with -7.205 ns of setup slack (-3.835 ns
across a boundary), and leaves out the engine's slow parasitics, which
fails before any timing.

Clock trees
-----------

Latency is the late arrival of the rising clock edge at each clock pin,
from the clock's port with its driving cell. Skew is the spread of that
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
     - ``clk`` registers
     - 4,773
     - 2.145, 2.234, 2.415
     - 0.271
     - 11 to 13
   * - Top, slow
     - bank SRAMs
     - 8
     - 2.003, 2.036, 2.070
     - 0.067
     - 10 to 11
   * - Top, slow
     - engine clock pins
     - 4
     - 0.952, 0.980, 1.008
     - 0.055
     - 4
   * - Top, slow
     - ``aclk`` registers
     - 91
     - 2.157, 2.166, 2.179
     - 0.022
     -
   * - Top, fast
     - ``clk`` registers
     - 4,773
     - 0.917, 0.952, 1.021
     - 0.104
     - 11 to 13
   * - Top, fast
     - bank SRAMs
     - 8
     - 0.853, 0.868, 0.882
     - 0.029
     - 10 to 11
   * - Top, fast
     - engine clock pins
     - 4
     - 0.417, 0.436, 0.456
     - 0.039
     - 4
   * - Top, fast
     - ``aclk`` registers
     - 91
     - 0.903, 0.908, 0.920
     - 0.017
     -

An engine register is therefore clocked 0.980 + 1.241 = 2.221 ns after
the port at the slow corner, against a mean of 2.234 ns for the top's
own registers, and 0.975 against 0.952 ns at the fast corner. The
engine's SRAMs are clocked 0.846 ns ahead of its registers at the slow
corner, more than the plan's figure of about 0.7 ns. Flat timing meets
both setup and hold with it.

The check also compares the two clocks at the register bridge, where
each ``aclk`` edge meets a ``clk`` edge. The limit is 0.3 ns.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``aclk`` bridge registers, mean (ns)
     - ``clk`` bridge registers, mean (ns)
     - ``clk`` after ``aclk``
   * - slow
     - 2.166 (46 pins)
     - 2.271 (34 pins)
     - 0.105 ns
   * - fast
     - 0.909
     - 0.969
     - 0.061 ns

The top's 66 ``tck`` registers are held to the tree check only.
``make check-clocks-bad`` moves one engine register onto the ``clk``
port's net in a copy of the DEF, which fails with ``u_hash.identity[19]/CLK
is driven straight from the clk port, with no tree``. It then reads the
top with a constraint file that makes ``aclk`` 1.5 ns late
(``tests/cases/top_aclk_late.sdc``), which fails with ``clk and aclk
differ by -1.395 ns at the bridge, over 0.3``.

Earlier runs
------------

The flat figures moved with the layout and the parasitics that the
checks read. The first run took a top without the scan-output clamps.
The second took the top at cb123ec before its sign-off, with the flow's
own extraction and the engine's parasitics from its first whole sign-off
run. The third read the same top with the parasitics of its second whole
sign-off run, which lost 0.24 ns and 0.36 ns of setup slack against the
flow's nominal extraction. The rebuilt top balances ``aclk`` to ``clk``
and was repaired on its routed parasitics. The bridge path that had
0.012 ns now has 1.126 ns in the flow's own timing (run record "Top
closure", section "Clock balance"), and the scan-output path that had
0.045 ns is no longer among the worst.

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
   * - cb123ec, second whole run
     - sign-off's, slow and fast
     - 0.012 ns, 0.045 ns
     - 0.008 ns, 0.305 ns
   * - rebuilt, flow 2eb0799, third whole run
     - sign-off's, slow and fast
     - 0.154 ns, 0.331 ns
     - 0.057 ns, 0.308 ns

On the top of the second whole run the ``clk`` registers had a mean
latency of 2.361 ns (slow) and 1.082 ns (fast), and the bank SRAMs a
skew of 0.238 ns at the slow corner. The hold figure of 0.008 ns was
bank 2's BIST data input. On the rebuilt top the worst hold path of
the top's own logic has 0.090 ns in sign-off, so the engines' SRAM write
data now set the flat figure.

Not checked
-----------

Sign-off's RC corners scale the kit's nominal extraction rules by 1.12
and 0.88, so the flat figures rest on that scaling too. The shift run
has no cell delays, so it proves the chains' connections and the
test-mode controls, not shift timing, which the sign-off command times
in its shift mode. No capture cycle is simulated. Flat timing covers the
functional mode only, not isolated or shift. The typical corner is not
run by these checks.
