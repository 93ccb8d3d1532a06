Budget queues at a power loss
=============================

The Chugach-FRG specification, "Handle store and power loss", has the
engine reset of a power loss empty every budget request queue, so that
the requests of descriptors that get verdict 9 never count after the
wake. This record covers the test of that rule at the ports of
``frg_top``.

The fault that no test showed
-----------------------------

In ``frg_bgt_queue`` the branch taken while the engine reset holds the
queue (``flush``) clears ``entry_valid``. With that one assignment
replaced by an empty statement, the entries waiting at a power loss stay
valid. The same branch also skips the clear of a granted entry, so the
banks grant those entries again at every operation of WAKE, and once
the clear on entering RELEASE has ended they are granted once more and
leave the queue, with their counts added to the new epoch. In the
bench before this test, no key of a request waiting at a loss was sent
again after it under a limit that those counts could reach: the loss in
traffic runs at BUDGET_LIMIT 65535, the sweep floods a new key in each
round, and standby drains the queues before the engines are reset. No
output showed the fault.

Test
----

``power_loss_short_settle`` in ``+test=power`` writes SETTLE = 1 and
BUDGET_LIMIT = 1. Four times, once for each bank, all four ports send
20 datagrams each, every one with a budget key of its own in that bank,
so that each engine's queue holds a request for each of its credits, and
``pwr_good`` falls for one cycle 48 cycles after the flood starts. Each
port must get at least one verdict 9 at each loss, so that it had
descriptors in flight; that shows at the ports, whereas the queue
entries themselves do not. Once the sequencer is back in ON, each port
sends one more datagram of each of its 20 keys. The budget answers are
checked exactly: a datagram whose key has no earlier request after the
wake must be forwarded, and one whose key does (a flood datagram
accepted after the wake) must get verdict 8. ``budget_epoch_end`` then checks every key's count of over
answers.

Results
-------

The bench of 8969132 was built with the simulator against the RTL of
09a8d9a (release 1.9's RTL, unchanged) and against the same RTL with
``entry_valid <= '0;`` in the flush branch replaced by an empty
statement (line 206 of ``rtl/top/frg_bgt_queue.sv``), and ``+test=power``
ran on each (seed 1):

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - 09a8d9a
     - BENCH PASS, 0 errors; 148 verdicts 9 in the four losses with
       SETTLE 1; ended at cycle 22,280 of 400,000
   * - 09a8d9a without the flush's clear of ``entry_valid``
     - BENCH FAIL, 192 errors. The first, at cycle 11,198: port 1's
       datagram of key 156 sent after the wake got verdict 8 where the
       key's count gives 0

The in-flight check was seen to fail on a bad input: the same bench with
the 48-cycle wait before each loss replaced by a drain, so that nothing
is in flight at the loss, gave BENCH FAIL on 09a8d9a's RTL with 16
errors, one for each port at each of the four losses ("had no
descriptor in flight") and no other.

A probe bench, not committed, made from the bench of f5404e9 (the test
without its in-flight check), printed how long each WAKE lasted and the
four queues' ``entry_valid`` at each ``clear_start``. It was built
against both RTLs and ran ``+test=power``:

- 09a8d9a: no entry valid at any ``clear_start``. WAKE lasted 12 cycles
  in each of the four losses with SETTLE 1, and 300 in the earlier
  losses of the run.
- Without the flush's clear: after each of the sweep's eight losses
  (WAKE 300 cycles), two or three queues still held a valid entry at
  ``clear_start``. After each of the four losses with SETTLE 1, 17 of
  the 20 entries were valid. The entries thus outlive a WAKE of 300
  cycles as well; no run sent their keys again after such a WAKE.
  SETTLE 1 in the test adds the shortest WAKE, which no other loss of
  the bench has.

Then, on clean clones of 8969132:

- ``make sim THREADS=4``: 12 of 12 BENCH PASS, the power run among
  them. The same run on f5404e9, the test without its in-flight check,
  also passed 12 of 12.
- CI (``.ci/run`` with an empty HOME) passed in 22 minutes (18 on
  f5404e9). Sign-off's bench passed 15 of 15 at the top and 13 of 13
  in the engine. Its mutant draws gave release 1.9's figures: 26 of 30
  and 18 of 20 at the top, 27 of 30 and 17 of 20 in the engine, and
  every survivor is one that the testbench page explains. Its coverage
  by the design's own bench was 97.1% of lines and 93.9% of branches at
  the top (release 1.9's run: 97.10% and 93.75%).

In b58ea51 one bench task drops ``pwr_good`` for one cycle, in place of
the same lines in three tests. With that bench the power run's logs on
09a8d9a's RTL, with the fault and with the drain were equal line for
line to those above; ``make sim THREADS=4`` passed 12 of 12 and CI
passed in 25 minutes on clean clones of b58ea51, with the same mutant
and coverage figures.

No RTL was changed, so release 1.9's layouts and sign-off stand.
