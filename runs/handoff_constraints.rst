Hand-off constraints
====================

The project's constraints count every port budget from the mean clock
arrival through the sign-off command's helper, which a chip team does
not have. ``make views`` therefore writes plain constraints of its own
for every level, mode and corner, 15 files, and times each routed level
with both sets. This record covers the release 1.2 run (commit ef3cc92,
``make signoff THREADS=4`` from a clean checkout with an empty
``build/``), in which both final DEFs equal those of release 1.1.

How the files are written
-------------------------

One router session a level, mode and corner reads the final database
(``6_final`` of the engine, ``7_final`` of the top) and the SPEF of the
corner, then the project's constraints with the tree marked as built,
as sign-off reads them. The helper then picks the register nearest the
mean arrival of each clock, and ``write_sdc`` writes what the timer
holds. ``scripts/handoff_sdc.py`` merges the per-port lines into one
command for each budget, turns ``[list ...]`` into a single object
query, puts a comment above each group of budgets with the reference
register and its arrival, and a reason above every exception and case
analysis. It stops on any command that it has no section or no reason
for, and on anything that is not plain SDC (a variable, a command
substitution other than an object query, a second command on a line, a
continuation, Tcl control flow, ``source``).

The reference registers, with the clock's arrival there and the mean
over the level's registers (ns):

.. list-table::
   :header-rows: 1

   * - Level, clock
     - Mode
     - slow
     - typ
     - fast
   * - engine, ``clk``
     - ``func``, ``shift``
     - ``u_queue.g_slot[10].slot[128]``, 1.180 (mean 1.180)
     - ``u_queue.g_slot[6].slot[37]``, 0.760 (0.760)
     - ``u_merge.range_start[10]``, 0.513 (0.513)
   * - top, ``clk``
     - ``func``, ``shift``
     - ``u_budget.g_bank[1].u_bank.u_sram.read_data[18]``, 2.127 (2.127)
     - ``g_port[1].u_handle_store.g_entry[1].stored[6]``, 1.348 (1.348)
     - ``u_counters.g_port[2].g_code[3].value[30]``, 0.906 (0.906)
   * - top, ``clk``
     - ``isolated``
     - ``u_counters.g_port[3].picked[20]``, 2.127 (2.127)
     - ``u_counters.g_port[1].g_code[2].value[8]``, 1.345 (1.345)
     - ``u_counters.g_port[1].g_code[2].value[17]``, 0.903 (0.903)
   * - top, ``aclk``
     - every mode
     - ``u_axi_slave.axi_rdata[4]``, 2.062 (2.063)
     - ``u_core_live_sync.q``, 1.289 (1.289)
     - ``u_axi_slave.bridge_wdata[3]``, 0.865 (0.865)
   * - top, ``tck``
     - every mode
     - ``u_tap.dr_shift[25]``, 0.851 (0.850)
     - ``u_tap.dr_shift[25]``, 0.545 (0.545)
     - ``u_tap.dr_shift[1]``, 0.368 (0.368)

The register differs between corners at every clock but ``tck`` at
slow and typical, so one file a corner is needed. In the isolated mode
the clamps' case analysis moves the mean of ``clk`` by up to 3 ps, and
the helper picks other registers.

The check
---------

``make handoff-sdc-check`` times each level, mode and corner twice in
the router: once from the flow's database with the project's
constraints, and once from the hand-off folder and the kit alone (the
netlist, the SPEF of the corner, the engine's LEF and functional model
for the top, the kit's LEF and Liberty) with the hand-off file. Both
sessions read the SPEF, then the constraints, then the SPEF again, so
that the output loads are timed on the wires. For the whole level and
for each port group (descriptors, verdicts, AXI4-Lite, scan, TAP, power
switch and interrupt, resets at the top; descriptors, verdicts, budget
link, configuration, status and BIST, scan, reset at the engine) it
compares the worst setup and hold slack and their TNS, within 1 ps, and
the number of endpoints, exactly. The plain-SDC check runs over the 15
files first.

All 15 passed: 240 comparisons, and the two result files of every pair
are equal to the last printed digit (1 fs). Some lines of the top's
functional mode at the slow corner (project, hand-off, in ns)::

    handoff: same frg_top func slow overall        setup endpoints      - wns   0.153786   0.153786 tns   0.000000   0.000000
    handoff: same frg_top func slow overall        hold  endpoints      - wns   0.276844   0.276844 tns   0.000000   0.000000
    handoff: same frg_top func slow descriptors    setup endpoints   1812 wns   0.247325   0.247325 tns   0.000000   0.000000
    handoff: same frg_top func slow resets         hold  endpoints      0 wns        n/a        n/a tns        n/a        n/a

.. list-table:: Worst slack in the router, both sets alike (ns)
   :header-rows: 1

   * - Level, mode
     - Setup, slow
     - Setup, typ
     - Setup, fast
     - Hold, slow
     - Hold, typ
     - Hold, fast
   * - engine ``func``
     - 0.638
     - 1.280
     - 1.551
     - 0.143
     - 0.101
     - 0.059
   * - engine ``shift``
     - 1.182
     - 2.257
     - 2.844
     - 0.143
     - 0.101
     - 0.059
   * - top ``func``
     - 0.154
     - 2.077
     - 2.917
     - 0.277
     - 0.162
     - 0.090
   * - top ``isolated``
     - 0.115
     - 2.143
     - 3.022
     - 0.277
     - 0.162
     - 0.090
   * - top ``shift``
     - 8.303
     - 8.857
     - 9.166
     - 0.277
     - 0.162
     - 0.090

Failing cases
-------------

``make handoff-sdc-bad`` edits copies of two hand-off files with the
``sed`` scripts in ``tests/cases`` and requires the check to fail on the
right port group, and the plain-SDC check to fail on the project's own
functional constraints. CI runs the plain-SDC check on
``tests/cases/handoff_plain.sdc`` (pass) and
``tests/cases/handoff_unplain.sdc`` (fail), since it has no layout::

    handoff: FAIL budget_from_port descriptors    setup endpoints   1662 wns   0.763489   0.906253 ...
    handoff: FAIL exception_dropped resets         setup endpoints      8 wns   6.477072  15.702070 ...: endpoints 8 against 3
    handoff: the plain check found faults in the project constraints: 64

The first case counts the engine's descriptor input budget from the
clock port, which moves the group's worst path to the ready output. The
second drops the top's bound on ``pwr_good`` and ``rst_n``, which leaves
their paths unconstrained. A dropped ``set_false_path -hold`` on those
inputs was tried first and passed the check: the inputs have no input
delay, so the timer makes no hold check from them either way, and that
exception changes nothing in this timer.

Open and weak points
--------------------

- The hand-off files carry the register that the router's timer picks.
  Sign-off's own timer picks by its own search. In the release run it
  chose other registers for ``clk`` in every session of both levels
  (top ``func`` at slow: ``g_port[0].u_handle_store.g_entry[11].stored[4]``)
  and for ``tck`` at the fast corner, and the same ones for ``aclk``
  (its effective constraints in ``build/signoff``). The difference in
  clock arrival between the two choices was not measured.
- The router reads the top's ``isolated`` mode at the slow corner
  0.040 ns worse than sign-off in the release run (0.115 against
  0.155 ns) on one register path, ``u_timebase.window_now[12]`` to
  ``u_budget.g_queue[2].u_queue.rsp_over``, which takes another branch
  there than in ``func``. Both sets of constraints give 0.115 ns in the
  router, so the check is not affected. The cause was not found.
- TNS is zero in every session, so its comparison shows nothing here.
