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

Reference registers of the two timers
-------------------------------------

The hand-off files count each budget from the register that the router's
timer finds nearest the mean clock arrival, while sign-off's timer finds
its own. ``make timer-compare`` measures the clock at both registers of
every level, mode, corner and clock, once in the router on the flow's
database and once in sign-off's timer on what its timing run read, so
that each difference comes from one session. Sign-off's choice is read
from the constraints as its timing run read them, and its timing
folders must come from a run on the same layouts (``build/signoff`` by
default, or ``TIMER_SIGNOFF_ENGINE`` and ``TIMER_SIGNOFF_TOP``). The
figures below come from ``make timer-compare`` at df355b9 on the release
1.2 layouts, after ``signoff run ... --only timing -j 4`` of both levels
from 6ae5ffa, and took 4 minutes for the 30 sessions.

The difference is sign-off's register less the router's. Where it is
positive, sign-off counts the budgets from a later edge, so it reads
input paths that much tighter and output paths that much looser than
the hand-off file. ``aclk`` has the same register in every session, and
``tck`` only differs at the fast corner. ``shift`` gives the figures of
``func`` at both levels.

.. list-table:: Clock at the two reference registers, difference in ps
   :header-rows: 1

   * - Level, clock, modes
     - Corner
     - Router's register
     - Sign-off's register
     - Router session
     - Sign-off session
   * - engine ``clk``, every mode
     - slow
     - ``u_queue.g_slot[10].slot[128]``
     - ``u_queue.g_slot[3].slot[22]``
     - +1.060
     - +1.086
   * - engine ``clk``, every mode
     - typ
     - ``u_queue.g_slot[6].slot[37]``
     - ``u_table.g_word[2].word[1]``
     - +0.872
     - +0.712
   * - engine ``clk``, every mode
     - fast
     - ``u_merge.range_start[10]``
     - ``u_queue.g_slot[5].slot[131]``
     - +0.514
     - +0.457
   * - top ``clk``, ``func`` and ``shift``
     - slow
     - ``u_budget.g_bank[1].u_bank.u_sram.read_data[18]``
     - ``g_port[0].u_handle_store.g_entry[11].stored[4]``
     - +0.593
     - -0.260
   * - top ``clk``, ``func`` and ``shift``
     - typ
     - ``g_port[1].u_handle_store.g_entry[1].stored[6]``
     - ``g_port[1].u_handle_store.g_entry[14].stored[6]``
     - +0.178
     - +0.185
   * - top ``clk``, ``func`` and ``shift``
     - fast
     - ``u_counters.g_port[2].g_code[3].value[30]``
     - ``g_port[1].u_handle_store.g_entry[11].stored[2]``
     - +0.191
     - +0.031
   * - top ``clk``, ``isolated``
     - slow
     - ``u_counters.g_port[3].picked[20]``
     - ``u_regfile.bridge_rdata[8]``
     - +0.620
     - +0.578
   * - top ``clk``, ``isolated``
     - typ
     - ``u_counters.g_port[1].g_code[2].value[8]``
     - ``u_counters.g_port[2].g_code[5].value[8]``
     - +0.296
     - +0.062
   * - top ``clk``, ``isolated``
     - fast
     - ``u_counters.g_port[1].g_code[2].value[17]``
     - ``u_budget.limit_less_wide[9]``
     - +0.159
     - +0.053
   * - top ``tck``, every mode
     - fast
     - ``u_tap.dr_shift[1]``
     - ``u_tap.dr_shift[22]``
     - +0.022
     - +0.001

The largest difference is 1.09 ps, at the engine's slow corner. The
registers differ for two reasons. In the router, ``at_mean_arrival``
keeps the SRAMs' clock pins among the registers that it averages,
because the router does not mark the SRAM instances as macros, while
sign-off's timer leaves macros out. The engine's four context SRAMs, clocked about
0.8 ns ahead of its registers, move the router's mean 1.1 ps earlier
(1.180325 ns over 2,910 pins against 1.181432 ns over the 2,906
registers alone, in an exploratory router session at the slow corner).
The top's eight bank clock pins move it 0.3 ps earlier. The two timers
also read each clock pin a few tenths of a picosecond apart (sign-off's
0.3 ps earlier on average over the engine's registers at the slow
corner). Thousands of registers lie within a picosecond of the mean, so
the nearest one differs. If you want the hand-off files to carry
sign-off's register, the writer must leave the macros' clock pins out
of the mean itself, because the sign-off command's script cannot be
changed.

The comparison fails when a difference exceeds 2 ps
(``TIMER_BOUND``), under 1% of the thinnest port group's setup slack.
``make timer-compare-bad`` counts sign-off's ``clk`` budgets of the
top's ``func`` mode at the slow corner from ``u_timebase.window_now[12]``
with the ``sed`` script in ``tests/cases`` and requires the comparison to
fail there::

    timer: over frg_top func slow clk other register: router picks u_budget.g_bank[1].u_bank.u_sram.read_data[18]$_DFF_PP0_/CLK, sign-off picks u_timebase.window_now[12]$_DFFE_PP0P_/CLK
    timer:     router   session 2.126855 2.090494 difference -36.361 ps
    timer:     sign-off session 2.127127 2.090714 difference -36.413 ps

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

On the filled layouts
---------------------

Release 1.3 writes the hand-off constraints from the filled databases,
on the parasitics that take the fill as grounded metal (run record "Fill
and density"). The release run's ``make views`` timed all 15 files
against the project's constraints in the router, as above: all 240
comparisons were equal, and each failing case failed on its group.

``make timer-compare`` was run again at dbacdcd on the filled layouts,
with the whole sign-off runs of both filled levels (3.5 minutes). It now
fails its 2 ps bound in 10 of the 30 sessions:

.. list-table::
   :header-rows: 1

   * - Level, clock, corner
     - Arrival difference, the router's session
     - The same, sign-off's session
   * - engine ``clk``, slow (func and shift)
     - -0.111 ps
     - +8.998 ps
   * - engine ``clk``, typ (func and shift)
     - +6.576 ps
     - -0.885 ps
   * - top ``clk``, slow (func and shift)
     - -4.696 ps
     - +4.700 ps
   * - top ``clk``, slow, isolated
     - -3.051 ps
     - +17.808 ps
   * - top ``clk``, typ (func and shift)
     - -0.699 ps
     - -3.229 ps
   * - top ``clk``, typ, isolated
     - -4.353 ps
     - -3.667 ps

Every other session stays within 2 ps. The two timers now read different
parasitics: the router's session reads the grounded-fill SPEF that the
hand-off carries, and sign-off reads its own extraction, which holds no
fill. Each picks the register nearest the mean of its own arrivals, and
the fill moves those arrivals by up to 0.045 ns at the slow corner, so the
picks part. This failure stands as a miss. The hand-off files are
consistent with the hand-off SPEF, which is what the 1 ps check holds
them to.

Open and weak points
--------------------

- The hand-off files carry the register that the router's timer picks,
  and sign-off counts from another one for ``clk`` in every session and
  for ``tck`` at the fast corner. The two lay at most 1.1 ps apart on the
  unfilled layouts, and lie up to 17.8 ps apart on the filled ones, where
  the two timers read different parasitics (above); ``make
  timer-compare`` fails its 2 ps bound there. The 1 ps check does not
  see this, because it times both files in the router.
- The router reads the top's ``isolated`` mode at the slow corner
  0.040 ns below sign-off (0.115 against 0.155 ns) on one path. The
  cause is the router's joint-input model on one gate, which sign-off's
  timer does not have, as the record "Isolated timing of the top" shows.
  Both sets of constraints give 0.115 ns in the router, so the check is
  not affected.
- TNS is zero in every session, so its comparison shows nothing here.
