Budget joins at four keys a port
================================

Three or four ports that each rotate through four keys of one budget
bank, none shared with another port, fell to 40 and 30 Mpps. The
budget run of the testbench reproduces the case at a55a7bd: every port
is offered one descriptor every two cycles, and the rate is taken over
2,000 descriptors after a warm-up of 100.

::

  bench: three ports four keys port 0 40.00 Mpps over 2027 descriptors
  ERROR cycle 16937: three ports four keys: port 0 at 40.00 Mpps, below 60.00
  bench: four ports four keys port 0 30.00 Mpps over 2041 descriptors
  ERROR cycle 25349: four ports four keys: port 0 at 30.00 Mpps, below 60.00

Cause
-----

An engine sends a budget request only while it holds a credit, and the
top returned the credit of a request that took a queue entry only when
that entry was granted. With four keys in flight the four credits stood
in four entries that waited for their grants, so the fifth request,
which would have joined the first entry, went out only after that entry
had been granted. It then took a new entry, every grant carried a single
request, and the round-robin arbiter gave each of four ports one grant
in four cycles.

Freeing the credits alone did not restore the rate. With eight entries
and every credit returned the cycle after its request, the engine was
held only by its limit of 8 unanswered requests, and four ports still
reached only 50.61 to 54.01 Mpps. The arbiter granted whichever engine
was next, so an engine's turn often took an entry of one request while
another engine's entry already held two, and the requests that waited
for their turn filled the engine's 8 unanswered requests. Preferring
the oldest entry with two requests inside each queue changed nothing.
With the arbiter preferring engines that hold joined requests, as well,
four ports kept 60.00 Mpps on four and five keys.

Fix
---

Each queue holds five entries, one more than the engine's four credits,
and returns a credit while the credits that the engine would hold fit in
the free entries. The engine then keeps a credit while four entries wait,
and a request that joins gets it back at once. Each bank's arbiter
picks among the engines with joined requests in the bank when there are
any. The queue takes that flag, and the valid flag of each bank, from its
entries rather than from its head, so the arbiter no longer waits for the
age compare. The engine is unchanged.

Five entries keep four keys a port at 60 Mpps. With five or more keys
five entries of different keys hold every credit again, and nothing
joins. The eight-entry trial kept five keys at 60 Mpps but gave six keys
only 52.4 Mpps on four ports, because the engine's 8 unanswered requests
then limit it, and it added about four times as many cells.

The trials ran the budget run's rotation on a copy of the testbench in
the four-state simulator, with one to eight keys a port. Cost was judged
by synthesizing the budget unit (``frg_budget`` with its
four banks and queues) alone, with the slow corner and the top's clock,
derates and a 1 ns budget on every input. These are estimates without a
layout.

.. list-table::
   :header-rows: 1

   * - Budget unit
     - Cells
     - Registers
     - Worst path from a queue to a grant register
   * - before
     - 9,660
     - 1,494
     - -0.478 ns (``entry_key`` to a bank's ``s1_late``)
   * - eight entries, credit at once, oldest joined entry first, arbiter
       preference
     - 13,612
     - 1,942
     - -0.595 ns
   * - five entries, arbiter preference on the head's count
     - 10,688
     - 1,594
     - -0.638 ns
   * - five entries, flags from the entries (committed)
     - 10,707
     - 1,594
     - +0.881 ns (to a bank's ``s1_count``)

The worst path of the committed unit runs from a bank's modify stage to
``rsp_over`` (+0.217 ns in this estimate), which is the answer path that
already limits the routed top.

Results
-------

``+test=budget`` on the committed RTL, in the simulator and in the
four-state simulator, with the same figures:

.. list-table::
   :header-rows: 1

   * - Ports on one bank
     - Keys per port
     - Before (Mpps)
     - After (Mpps)
     - After, scrubber running (Mpps)
   * - 3
     - 4
     - 40.00
     - 60.00
     -
   * - 4
     - 4
     - 30.00
     - 60.00
     - 59.00 to 59.15
   * - 2
     - 5
     -
     -
     - 59.35 to 59.36
   * - 3
     - 5, 6, 8
     - 40.00
     - 40.00 to 40.16
     - 39.37 (5 keys)
   * - 4
     - 5, 6, 8
     - 30.00
     - 30.00 to 30.12
     - 29.53 (5 keys)

Four ports on four and on five keys run in each of the four banks, and
the four-key rates count from the first descriptor. While the scrubber
runs it takes one cycle in 64 of a bank that is never idle, so ports
that need every cycle of one bank get 63/64 of their rate. The before
figure with the scrubber running was 29.54 Mpps for four ports on four
keys. Every other run of ``make sim`` passed on the committed RTL.

The sign-off's mutant draw first failed at 25 of 30, below its bar of
85%, on the joined flag of the fifth entry of one queue inverted in
bank 0's arbiter. The five-key runs then stood in another bank, and a
port held back at the start of a four-key run did not count. In the
mutant, one port of four on five keys of bank 0 reached 52.51 Mpps and
the other three about 30.2. The five-key runs now cover every bank, and
the rates of those shared cases must lie within 0.5 Mpps of the stated
share on either side. The draw then passed at 26 of 30, and its four
survivors are those that the testbench page explains.

Not checked
-----------

No layout, timing of the top, equivalence check or sign-off of the top
has been run on this RTL. The cell counts and slacks above come from the
budget unit alone, without the rest of the top, and the top's cell count
in the targets table is still release 1.6's.
