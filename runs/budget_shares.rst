Budget shares beside joining ports
==================================

The Chugach-FRG specification, "Budget crossbar and banks", lets a port
whose budget requests cannot join fall to its even share of the bank's
120 million operations a second and no further. In release 1.8, where
three ports loaded one bank, such a port beside joining ports got less
than its 40 Mpps share.

Cause
-----

Each bank's arbiter picks only among engines with joined requests
whenever one has them, and a turn gives each engine a first pick once
per round. In release 1.8 the turn passed to the next of the four
engines at every request operation, whether that engine had a request
in the bank or not. With three engines loading the bank, one turn in
four fell on the idle engine and went to the joined-first choice, so a
port that cannot join was owed one operation in four (30 Mpps) and got
34.27 to 38.58 Mpps from idle cycles of the joining ports. The arbiter
module serves all four banks, and no other arbiter of the design has a
turn.

Fix
---

Commit 27c9d34: at every request operation the turn passes to the next
engine after it that has a request in the bank, and stays where no
other engine has one. An engine whose turn it is still goes first if it
has a request and no operation took one of its requests since its last
turn, so each of n engines with requests gets at least one operation in
n.

Test
----

Commit ce821ac adds ``budget_shares_beside_joins`` to ``+test=budget``:
ports 0 and 1 on four keys ``b << 9 | 80p + 5 + 7k`` beside port 2 on
six keys ``b << 9 | 165 + 7k`` with port 3 idle (8,000 cycles counted
from 300 after the start); two ports on three or four keys beside one
port on six keys, with the idle engine and that port at each of the four
engines in turn; one port on three or four keys beside two ports on six
or eight keys; and one port on four keys beside one on six (4,000 cycles
each). The joining ports are held to 60 Mpps and each port that cannot
join to at least 40 or 60 Mpps, 0.5 Mpps allowed below. Each case moves
to the next bank, so every bank's arbiter runs.

Results
-------

The bench of ce821ac was built against the RTL of 0293982 (release 1.8's
RTL) and against 27c9d34, and ``+test=budget`` ran on each (simulator,
seed 1):

.. list-table::
   :header-rows: 1

   * - Case
     - Before (Mpps)
     - After (Mpps)
   * - ports 0, 1 on four keys, port 2 on six, port 3 idle (8,000 cycles)
     - 60.00, 60.00, 34.27
     - 60.00, 60.00, 40.01
   * - two ports on three keys beside one on six, each placement
     - 36.00 on the one
     - 39.99 to 40.02 on the one
   * - two ports on four keys beside one on six, each placement
     - 34.29 on the one in three placements, 39.99 in the fourth
     - 39.99 to 40.01 on the one
   * - one port on three keys beside two on six or eight
     - 42.00 and 36.00
     - 39.99 to 40.02 on each
   * - one port on four keys beside two on six or eight
     - 42.87 and 34.29 (six keys), 38.58 and 38.55 (eight keys)
     - 39.99 to 40.02 on each
   * - one port on four keys beside one on six
     - 60.00, 60.00
     - 60.00, 60.00

The joining ports took 60.00 Mpps in every case before and after. On
the old RTL the run ended with 13 errors in 12 cases, one for each port
below its share, at cycle 333,892; on the mended RTL with none. ``make sim THREADS=6`` on 27c9d34
passed 12 of 12 runs, with these cases of release 1.8's mends unchanged:
four ports on four keys at 60.00 Mpps in each bank with the scrubber
running or not, a port on six or eight keys beside three joining ports
at 30.00 Mpps, three and four ports on five to eight keys at 40.00 to
40.16 and 30.00 to 30.12 Mpps, and the resets run's ``aresetn`` cases.
The budget run ended at cycle 329,396 of the 400,000 that the bench's
watchdog allows.

Not checked
-----------

No proof bounds the share; the bench measures it in the cases above. A
port's share where the joining ports' requests come and go in other
patterns than these was not measured.
