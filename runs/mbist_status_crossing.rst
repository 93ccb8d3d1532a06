MBIST status crossing
=====================

MBIST_STATUS reaches ``tck`` through ``u_status_sync``, a two-stage
synchronizer on each of its eight bits. At the end of a BIST,
``frg_bist_ctrl`` set done, fail and the engine bits at one ``clk`` edge,
and at the next start it cleared all of them at one edge.

Cause
-----

The functional constraints bound every ``clk`` to ``tck`` path by
8.333 ns, which limits each bit's delay but leaves the bits up to a
period apart at their first stages. A ``tck`` edge between the arrival
of done and that of fail then took done without fail, and a tester that
read fail at the first capture showing done passed a failing part. At a
start, an edge between the two arrivals could take the last test's done
beside the new test's cleared fail. The specification's crossing table
and the sign-off waiver gave as their reason that the bits change only
at the start and end of a test, which are exactly the moments when they
change together.

Fix
---

``frg_bist_ctrl`` now holds the result in a new phase (Report) for two
cycles and sets done, and the done pulse to the sequencer, at its end.
At a start it clears done at once and the other bits two cycles later.
Two cycles leave 8.062 ns between the last result bit and done at the
first stages, after the 8.333 ns bound and the 0.271 ns ``clk`` skew of
the top's registers at the slow corner. One cycle would leave
-0.271 ns. The specification ("Clocks and crossings") gives the
derivation. The constraints are unchanged, and only the comment on the
``tck`` crossings, the crossing table and the waiver's reason changed.
A BIST now takes two ``clk`` cycles more, and busy still falls one cycle
after done rises.

Test
----

The memory fault run's build binds an arrival skew to ``frg_top``. It
forces the input of ``u_status_sync`` with done arriving at once when it
rises and 8.604 ns late when it falls, and the fail, engine and bank bits
the other way round. The run holds ``tck`` low in Run-Test/Idle and
releases it 0.1 ns after done reaches the synchronizer, then captures
that sample through Select-DR and Capture-DR. A BIST from standby leaves
time to select MBIST_STATUS before its start, and there the capture
0.1 ns after the clear of fail arrives must not show done. The sign-off
bench may not reach inside the design and has no failing memory, so the
test stands in the memory fault run rather than in ``+test=mbist``.

Results
-------

Each variant of ``frg_bist_ctrl`` ran ``+test=memory_faults`` of the
bench at 2e9fe36 in Verilator, built with ``FRG_MEMORY_FAULTS``. The
fixed controller is the one at e6b9276. The original and the mended
RTL also ran in the four-state simulator with the same results.

.. list-table::
   :header-rows: 1

   * - ``frg_bist_ctrl``
     - First sample of done, context SRAM fault
     - Start after the bank fault
     - Run
   * - as before (done with the result)
     - ``00000101``
     - ``00000101``
     - BENCH FAIL, 3 errors
   * - done one cycle after the result (trial)
     - ``00000101``
     - ``00000101``
     - BENCH FAIL, 3 errors
   * - done two cycles after the result
     - ``00100111``
     - ``00000100``
     - BENCH PASS

The failing lines on the original RTL::

   bench: a context SRAM fault MBIST_STATUS 00000101 at the first sample of done
   ERROR cycle 7199: a context SRAM fault: MBIST_STATUS 00000101 shows done before the result 00100011
   ERROR cycle 15711: the context SRAM fault again: MBIST_STATUS 00000101 shows the last test's done beside its cleared bits
   ERROR cycle 20838: the context SRAM fault again: MBIST_STATUS 00000101 shows done before the result 00100011

After the fix every run of ``make sim`` passed, as did the four-state
``mbist`` run, the four-state ``iso`` runs and sign-off's lock, design
and bench checks.

Not checked
-----------

Coverage, mutants, gate-level simulation and the layout were not run.
The Report phase's exit on a power loss is reached by no run. A fall of
``rst_n`` still clears all eight bits at once and asynchronously, so a
capture in that ``tck`` cycle can show any mix of old and cleared bits.
Busy can read 0 beside a done of 0 for one capture at the end of a test,
because it falls one cycle after done rises.
