Top sign-off
============

The first whole sign-off run of ``frg_top`` ran on the top routed from
the RTL at freeze (cb123ec), with the engine views and GDS of the
engine's whole run. It was started with
``signoff run signoff/frg_top.toml -j 4 --record`` and took 23 minutes.
Its figures are in ``runs/signoff.csv``.

Result
------

The verdict was SIGNOFF FAIL, with 25 checks passed. Every timing,
layout and deck check passed, and every failure comes from one test of
the testbench or from the engine's own verdict::

    PASS  slack        69 of 69 items passed
    PASS  sdc          34 of 34 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           3 of 3 items passed
    FAIL  bench        14 of 15 items passed
    FAIL  gatesim      18 of 20 items passed
    FAIL  levels       0 of 1 items passed
    ERROR coverage     1 of 2 items passed
    ERROR mutants      0 of 1 items passed
    SIGNOFF FAIL frg_top (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner
     - 0.009 ns (``u_axi_slave.bridge_addr[9]`` to ``u_regfile.bridge_rdata[8]``)
   * - hold slack, fast corner
     - 0.008 ns (``u_bist_ctrl.bist_value`` to bank 2's ``A_BIST_DIN[31]``)
   * - clock latency, skew, port skew
     - 2.253 ns, 0.245 ns, 0.155 ns
   * - clock slew at typical
     - 62.0 ps
   * - cells in the synthesized netlist
     - 19,581, engines not counted (58,572 at all levels)
   * - standard-cell area
     - 583,582 um2 in a core of 7,494,361 um2
   * - workload power at typical
     - 165.0 mW, of which 134.7 mW in the engines and banks
   * - static drop
     - VDD_SW 0.28%, VDD 0.43%, VSS 0.37% (limit 1.2%)
   * - DRC, LVS
     - 0 markers (590 rules of the main deck), 0 opens, 0 shorts
   * - router markers
     - 0
   * - port rate and latency
     - 60.01 Mpps, 8 cycles

Causes and fixes
----------------

A run of the timing and layout groups on the same layout failed the
port budgets of the isolated mode::

    fail input_delay/isolated: desc0_data[0], desc0_data[100], desc0_data[101] and 564 more:
      the clock does not reach the -reference_pin, so the port is not timed

The isolated mode read the functional constraints, whose port budgets
count from a register chosen near the clock's mean arrival, and only
then closed the clamps. With the clamp enables held low, the register
chosen lost its clock behind a clock gate. The clamps are now closed
ahead of the budgets, so that the budgets count from a register that the
clock still reaches in that mode.

A first whole run was stopped after its LVS found the north engines away
from their places in the GDS (``runs/top_layout.rst`` gives the cause).
It had also failed two checks whose entries no longer matched the frozen
RTL. The TAP's memory-test request is now a level that ``clk``
acknowledges, so the crossing entry names ``u_tap.bist_request`` and its
acknowledge ``tap_request_seen`` in place of the old toggle. The low bits
of ``s_axi_bresp`` and ``s_axi_rresp`` are constant, because the slave
answers only OKAY or SLVERR, and they are now allowed as such.

The main deck now runs in 11 minutes, M1.b in 18 seconds. The engines
are checked only at their edges, since the engine's own run passed DRC
and LVS on the same GDS.

Open after the first run
------------------------

The test ``test=resets`` fails on the RTL as on both netlists, at each of
its three write offsets::

    ERROR cycle 7988: aresetn 0 cycles after a write: ready signals 000 at aclk edge 6 after aresetn, expected high

It comes from the testbench's new check of the AXI4-Lite ready signals
after ``aresetn`` alone, and it also stops the coverage and mutant runs,
which need every test to pass first. The ``levels`` check fails because
the engine's own run ended in FAIL (gate simulation and mutants).

Both slacks pass but are thin. The setup path crosses from ``aclk`` to
``clk`` through the bridge's read multiplexer, with a delay cell that
repair used as a buffer on a 177 fF net (1.44 ns) and 1 ns of hold delay
cells at its end. The ``aclk`` tree reaches its registers 1.28 ns before
the ``clk`` tree does, which gives this path that much setup credit and
every bridge path from ``aclk`` that much hold to cover with delay cells.
The flow's own extraction reads 0.25 ns more setup slack than sign-off,
so its repair stops short of the margin that sign-off sees.

Not run: the kit's extra DRC rules and its density rules.

Second run
----------

Between the runs, the testbench's ``aresetn`` check was brought in line
with the interface (an access offered from the rise of ``aresetn`` is
accepted at the sixth ``aclk`` edge), every reset got a falling edge
before the first clock edge, the engine was rebuilt and passed its own
whole run, and ``[power]`` was set to take the flood alone (from
``flood_start_ns`` to ``flood_end_ns``, 66.7 us). The top's layout was
rebuilt from the same RTL with the same result (final WNS 0.255 ns, hold
0.033 ns in the flow). The second run,
``signoff run signoff/frg_top.toml -j 8 --record``, took 19 minutes::

    PASS  bench        15 of 15 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS frg_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup and hold slack
     - 0.009 ns, 0.008 ns
     - 0.009 ns, 0.008 ns
   * - power at typical
     - 165.0 mW (whole workload)
     - 204.5 mW (flood alone), 174.2 mW of it in the engines and banks
   * - static drop, VDD_SW, VDD, VSS
     - 0.28%, 0.43%, 0.37%
     - 0.36%, 0.50%, 0.45% (limit 1.2%)
   * - line and branch coverage
     - not run
     - 97.2% (1,102 of 1,134), 93.7% (490 of 523)
   * - mutants caught, all and control
     - not run
     - 26 of 30, 18 of 20

Adding the engine's own drop in the same flood (0.031%), the worst rail
drops 0.53% at the flood power, or 0.67% at 1.25 times that power,
against the requirement of 2%. The own checks then read this run's
parasitics: flat timing of the top with all four engines gives a worst
setup slack of 0.012 ns (0.045 ns across an engine boundary) and a worst
hold slack of 0.008 ns (0.305 ns across a boundary).

Not run: the kit's extra DRC rules, which sign-off leaves out at a
release for a block of over 10,000 cells, and its density rules.

Third run, after the closure rebuild
------------------------------------

The third whole run took the rebuilt top of ``top_closure`` (flow
2eb0799, RTL cb123ec), with the testbench's memory fault run as an extra
bench and the kit's extra DRC rules switched on. It was started with
``signoff run signoff/frg_top.toml -j 4 --record`` and took 37 minutes::

    PASS  slack        69 of 69 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           3 of 3 items passed
    FAIL  gatesim      10 of 20 items passed
    PASS  drc          3 of 3 items passed, 2044 s
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL frg_top (not signed off): 29 passed; failed: gatesim

Every test of the final netlist failed from the same random start state
(seed 2), at the first clock edge, on the context SRAM wrapper's check
that no access comes next to a change of its BIST enable. The engines'
``rst_n`` comes from the sequencer's register, whose asynchronous reset
comes through the reset synchronizer. A random start that leaves the
synchronizer's output low gives that reset no falling edge, so the
register held its random 1 until the first clock edge, and the engines
saw no reset at that edge. The same testbench passed on the earlier
netlist (``signoff run ... --only gatesim`` on the layout of the second
run, 20 of 20), whose random start differs. The circuit is right, since
the reset is a level, but an event-driven netlist model needs the edge.

The testbench now holds ``test_mode`` high until 1 ns after ``rst_n``
falls at power-on. ``test_mode`` takes every reset straight from
``rst_n``, so the falling edge reaches every register whatever its start
state. ``signoff run signoff/frg_top.toml --only gatesim`` then passed 20
of 20 on the same layout. The extra DRC rules gave no marker on the top's
GDS in 34 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
   * - setup and hold slack
     - 0.009 ns, 0.008 ns
     - 0.155 ns, 0.090 ns
   * - power at typical, flood
     - 204.5 mW
     - 203.1 mW
   * - static drop, VDD_SW, VDD, VSS
     - 0.36%, 0.50%, 0.45%
     - 0.36%, 0.38%, 0.45% (limit 1.2%)
   * - line and branch coverage
     - 97.2%, 93.7%
     - 97.6%, 94.1% (with the memory fault run)
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - DRC
     - main deck, 0 markers
     - main and extra rules, 0 markers
   * - cells (synthesis), standard-cell area
     - 19,581, 583,582 um2
     - 19,606, 581,513 um2
