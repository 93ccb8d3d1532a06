Engine sign-off
===============

The first whole sign-off run of ``frg_engine`` ran on the routed engine
of RTL 08c7b46 (descriptor queue depth 12) with the testbench of the
top, in which the engine is tested where it stands as ``u_engine0`` to
``u_engine3``. It was started with
``signoff run signoff/frg_engine.toml -j 4 --record`` and took 22
minutes. Its figures are in ``runs/signoff.csv``.

Result
------

The verdict was SIGNOFF FAIL, with 27 checks passed and two failed::

    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  gatesim      0 of 20 items passed
    FAIL  mutants      1 of 2 items passed
    SIGNOFF FAIL frg_engine (not signed off): 27 passed; failed: mutants, gatesim

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner
     - 0.639 ns (``u_control.forward`` to ``u_merge.merge_entry[128]``)
   * - hold slack, fast corner
     - 0.059 ns
   * - clock latency, skew, port skew
     - 1.181 ns, 0.101 ns, 0.055 ns
   * - clock slew at typical
     - 63.6 ps
   * - cells in the synthesized netlist
     - 10,461
   * - standard-cell area
     - 311,612 um2 in a core of 1,202,512 um2 with 600,410 um2 of SRAM
   * - workload power at typical
     - 29.6 mW, of which 20.8 mW in the SRAMs
   * - static drop
     - VDD 0.028%, VSS 0.035% (limit 0.4%)
   * - DRC, LVS
     - 0 markers (862 rules), 0 opens, 0 shorts
   * - line and branch coverage
     - 100% (277 of 277), 99.2% (122 of 123)
   * - mutants caught
     - all 76.7% (23 of 30, bar 85%), control 80% (16 of 20, bar 70%)

Causes and fixes
----------------

Every gate simulation failed at 4 ns, the first clock edge, on the
budget bank wrapper's assertion that no access is made next to a change
of the test enable. Gate simulation starts every register at random.
The testbench drove ``rst_n`` low at time 0, and when the random start
value was already 0 no falling edge occurred, so the asynchronous resets
acted only at the first clock edge, where the assertion sampled the
random state. The fix gives every reset a falling edge before the first
clock edge, as a power-on reset does.

Seven mutants of the engine's own draw survived. Four of them (a merge
with range slot 3 as the left neighbour, a right neighbour whose start
has bit 6 set, completion in range slot 1, a budget key that depends on
key bit 20) need port-level tests that the testbench did not yet have.
Three (an inverted identity bit that is stored and compared alike, and
two states of the memory test controller whose effect shows only with a
faulty SRAM) are out of reach of any test at the ports.

Not judged in this run: ``levels`` (the engine has no hardened block
inside), ``faults`` (no project fault is listed) and ``frozen``. The
drop check reads the average power of the whole workload run,
initialization included, so it understates the flood alone.

Second run
----------

The engine was rebuilt with ``make engine`` after the shared flow
scripts changed (flops sized up to ``sg13g2_sdfrbp_2`` are now stitched
too, and the GDS is written without a date). The layout came out with
the same timing (final WNS 0.789 ns, hold 0.049 ns in the flow). The
testbench now gives every reset a falling edge before the first clock
edge, has the tests for the surviving mutants, and prints the flood's
start and end, and the power and drop checks take the flood alone
(``[power]`` from ``flood_start_ns`` to ``flood_end_ns``). The second
whole run, ``signoff run signoff/frg_engine.toml -j 6 --record``, took
18 minutes::

    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS frg_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - gate simulation
     - 0 of 20
     - 20 of 20
   * - mutants caught, all
     - 23 of 30
     - 27 of 30
   * - mutants caught, control
     - 16 of 20
     - 16 of 20
   * - power at typical
     - 29.6 mW (whole workload)
     - 37.9 mW (flood alone, 66.7 us)
   * - static drop, VDD and VSS
     - 0.028%, 0.035%
     - 0.028%, 0.031%
   * - setup and hold slack
     - 0.639 ns, 0.059 ns
     - 0.639 ns, 0.059 ns

The three survivors of the 'all' draw cannot be seen at a port: an
inverted identity bit that is stored and compared alike, a memory test
state whose early pulse ends on the same cycle, and the test's read
enable, which shows only with a faulty SRAM. The testbench page gives
the reasons in full.

Third run
---------

The engine's layout came out of the closure rebuild unchanged: the final
DEF is the one that the second run signed off, byte for byte. The third
run took that layout with the testbench of 608b7c2, which adds a BIST
stopped by ``rst_n`` and the memory fault run as an extra bench.
``signoff run signoff/frg_engine.toml -j 4 --record`` took 19 minutes and
gave SIGNOFF PASS with 29 checks passed. Its figures equal the second
run's, except for the mutants: 28 of 30 (all) and 18 of 20 (control),
against 27 and 16, because the BIST stopped by ``rst_n`` catches a
start state that was never reset, and the memory fault run catches the
March read enable held low and an inverted last-element condition. The
survivors left, with their reasons, are on the testbench page.
