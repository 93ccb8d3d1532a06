Chugach-FRG specification
=========================

Chugach-FRG is the IP fragment flood and reassembly guard of a four-port
40GbE line card. For every IPv4 fragment the parser sends a descriptor
and holds the packet until the block returns a verdict, which is either
forward or a reason to drop. The block is built in IHP SG13G2 at
120 MHz, with about 69,000 cells and 20 SRAMs.

The design has two levels. The port engine ``frg_engine`` is hardened
once and placed four times (``u_engine0`` to ``u_engine3``), one for each
port, on the switchable supply VDD_SW. Each engine tracks reassembly
contexts in its own SRAMs and decides the verdict. The top level
``frg_top`` stays on VDD and holds what the ports share.

What you see at the ports and registers of both levels is given in the
document "Chugach-FRG interface". This specification describes how the
block is built and derives its sizes and margins.

The RTL is frozen at commit cb123ec, in which the engines' scan outputs
pass the isolation clamps. The engine's RTL last changed at 08c7b46,
which set the descriptor queue depth to 12, and the engine's outline was
fixed from that RTL at 52% utilization. The top's layout was rebuilt
from the frozen RTL with the flow at 2eb0799, which balances ``aclk`` to
``clk``, keeps the north channel free of cells, times the routed levels
on extracted parasitics at the sign-off RC corners and repairs the
routed top in a timing ECO. The engine's layout came out of that
rebuild unchanged. Release 1.1 changed the top's power grid alone, so
that every supply tap lies on the outline (commit cb19b90), and its
rebuild left the engine, the top's cells and its signal routing as they
were. Each derivation below keeps its planned figures, and
the measured figure stands beside it with the run that gave it (a run
record and the commit that it ran on). Figures that rest on planned
cell counts or on the typical-only power view of the SRAMs are marked
as estimates. The synthesized top has 19,606 cells without its engines,
and the design has 58,573 at all levels when buffers and ties are left
out, against the 69,000 planned (run record "Top sign-off", third run,
cb123ec).

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - ``frg_engine``
     - descriptor queue
     - holds accepted descriptors (``DESC_QUEUE_DEPTH`` of 12, planned
       8, accepted range 6 to 12)
   * -
     - hash stage
     - computes the context index, the budget key and the flags that
       depend on the descriptor alone
   * -
     - context table
     - 512 entries of 256 bits in four ``RM_IHPSG13_1P_512x64_c2_bm_bist``
       SRAMs, read and written as one word
   * -
     - merge stage
     - applies the rules for one descriptor, with forwarding from the
       operation before
   * -
     - verdict stage
     - joins the context result with the budget answer
   * -
     - memory BIST
     - March C- controller for the four context SRAMs
   * - ``frg_top``
     - budget crossbar and banks
     - per-destination fragment counts in four
       ``RM_IHPSG13_2P_512x32_c2_bm_bist`` SRAMs
   * -
     - handle store
     - the accepted handles of each port, for verdict 9 after a power loss
   * -
     - drop counters
     - 40 counters of 32 bits, four ports by ten codes
   * -
     - register file and bridge
     - AXI4-Lite slave in ``aclk``, registers in ``clk``
   * -
     - timebase
     - context time and budget window
   * -
     - power sequencer and clamps
     - switch, isolation and reset of the engines
   * -
     - TAP and memory BIST
     - IEEE 1149.1 TAP and the March C- controller of the four banks

Port engine
-----------

An engine takes one descriptor every two cycles, even when every
descriptor hits one context. A single-port SRAM gives one access a
cycle, so each descriptor uses a read slot and, three cycles later, a
write slot. Reads are issued only in cycles of one parity and writes in
the other, so the two never meet.

Pipeline
~~~~~~~~

The table follows the engine RTL in ``rtl/engine``. Edge e0 is the
``clk`` edge at which the descriptor is accepted.

.. list-table::
   :header-rows: 1

   * - Edge
     - Engine
     - Top, budget path
   * - e0
     - descriptor written into a queue slot (``frg_desc_queue``)
     -
   * - e1
     - hash register loaded from the queue head with the context index,
       budget key, identity, range, end in bytes, last flag, tiny flag,
       the oversize checks that need only the descriptor, and the handle
       (``frg_hash_stage``)
     -
   * - e2
     - context read, if the cycle before was a read cycle, otherwise at
       e3
     - request sampled from ``bgt_req_*``
   * - e3
     - SRAM data captured in registers beside the SRAM pins, with no
       logic ahead of them, and the descriptor values moved into the
       merge stage (``frg_context_table``, ``frg_merge_stage``)
     - arbitration and bank read
   * - e4
     - rules applied and ranges merged in one cycle into the merge
       register, and the code and handle written into the pending
       verdict store (``frg_merge``, ``frg_verdict_store``)
     - bank data captured
   * - e5
     - context written from the merge register in a write cycle
     - count updated and written, answer registered
   * - e6
     - budget answer recorded in the pending verdict store
     -
   * - e7
     - verdict registered, once the oldest slot of the store holds both
       its merge result and its answer
     -
   * - e8
     - verdict sampled by the parser
     -

The budget request is sent in the cycle after e1 whenever the engine
holds a credit and has fewer than 12 requests without an answer. The read
waits for the request to go out, so a descriptor without a credit stays
in the hash register. A descriptor that misses the read cycle is read
one cycle later, but its verdict still leaves at e7, because the budget
answer arrives later than the merge in either case. The uncontended
latency is therefore 8 cycles, against the specification's limit of 11.
Each cycle that the top adds to the budget path adds one to it, so the
top had three cycles in hand for a register stage on its long wires. The
routed top did not need one.

The engine's smoke test (``tests/unit/engine/run_smoke.sh``), with a
budget answer registered three edges after the request, measured a
latency of 8 cycles in every case and 64 verdicts in 127 cycles on one
context.

The pending verdict store has 12 slots, one for each request that can be
without an answer. A verdict whose rules gave forward becomes code 8
when its answer is "over". ``time_now`` and ``cfg_ctx_timeout`` are
sampled in the merge stage, and the stale threshold (``time_now`` less
the timeout less 1) is computed from them a cycle ahead, because the
merge cycle has no room for the top's wires and a subtraction. The
stale check therefore uses the time of two cycles before.

Forwarding rule
~~~~~~~~~~~~~~~

Only the operation just before (a descriptor or an initialization write)
can still have its write pending when a read returns, so one level of
forwarding is enough. The forwarded entry must be exactly the entry that
the write stores, taken after every guard. A context that descriptor N
poisons reads as poisoned when descriptor N+1 forwards it. A write that
the rules suppress (collision, poisoned) forwards the unchanged entry,
and the same holds for reclaim, completion and the timestamp.

The engine meets this by forwarding from the merge register itself,
which also drives the SRAM's address and write data. A forward flag is
set when a read is captured while the merge register holds the
operation just before with the same index, and the merge then takes its
entry from the merge register instead of the captured data. A suppressed
write leaves the merge result equal to the entry that was read, so the
forwarded entry is still what the SRAM holds.

A bypass that compares addresses and forwards raw merge data would skip
the guards on the write side. The article "Implementing a RISC-V OoO (2.
The x0 pitfall and a reference-model testbench)", section "The bug
situation", shows this failure, where a bypass ignored the guard on
register x0 and a later instruction read a value that was never stored.

Context time
~~~~~~~~~~~~

Each entry keeps the 32-bit time of its last write. At the full rate no
slot is free for a scrubber, so a stale context is reclaimed only when
a descriptor looks it up. A context that no descriptor touches for
:math:`2^{32}` ticks can read as live again. At the reset tick of 1 ms
(TICK_DIVIDER of 120,000) that takes 49.7 days, and you should not
program a tick short enough to bring it within a context's lifetime.

Initialization
~~~~~~~~~~~~~~

After every engine reset and after memory BIST the engine writes all 512
entries as free before it raises ``eng_ready`` and ``desc_ready``. No
descriptor is read during that time, so the merge register writes a
zero entry every cycle, and the clear takes 512 cycles.

Top level
---------

Budget crossbar and banks
~~~~~~~~~~~~~~~~~~~~~~~~~

The budget key is 11 bits. Its top two bits select one of four banks,
and the lower nine bits address the entry. An entry holds a 16-bit
window number and a 16-bit count. This section follows the top RTL in
``rtl/top`` (``frg_budget``, ``frg_bgt_queue``, ``frg_bgt_bank``).

Each engine has a request queue of five entries, one more than its
four credits. An entry carries a key, a count of requests and the
answer slots of those requests. A new request whose key equals that of
any entry of its engine that has not yet been granted joins that entry.
Otherwise it takes a free entry. The top returns one credit a cycle
while the credits that the engine would then hold fit in the free
entries. A request that takes an entry counts at once, and a grant
counts a cycle later, when its entry reads as free. The engine
therefore still holds a credit while four entries wait for their
grants, and a request that joins one of them gets its credit back at
once. The queue offers each bank the oldest entry for that bank, so one
engine can have a request in flight in every bank.

Each bank grants one operation a cycle. A round-robin arbiter picks an
engine, and the heads of the other engines with the same key are
granted in the same operation, so one read-modify-write adds the counts
of all of them. The arbiter picks among the engines that have an entry
with joined requests in the bank, if there are any, so a contended bank
spends most of its cycles on operations that carry several requests. A
turn also passes at every operation for requests, to the next engine
that has a request in the bank (it stays where no other engine has
one), and the engine whose turn it is goes first if it has a request
and no operation has taken one of its requests since its last turn.
Where n engines have requests in the bank, each of them therefore gets
at least one operation in n, its even share of the bank, beside engines
whose requests join as well as beside engines whose requests do not.
Without contention a request is granted at once. The arbiter takes each
engine's valid and joined flags from the queue's entries rather than
from its head, so it does not wait for the age compare.

An engine holds at most 12 requests without an answer, and the top keeps
an answer store of 12 slots for each engine, in which every request gets
its own slot in request order. A joined request records its rank in its
entry. For each operation the bank returns, for each engine, how many of
that engine's requests found a count below BUDGET_LIMIT, with the
engines taken in order of their number, so each slot knows whether its
answer is "over". The store returns the answers in request order, one a
cycle, from a register.

A bank is read on port A and written on port B. The pipeline issues the
read, captures the data in a register beside the macro, and then
modifies and writes it, so two older operations can still be in flight
when a read is issued. The modify stage forwards from registers that
hold what the two previous operations wrote. A window change resets the
count and a full count saturates before the write, so the forwarded
entry is exactly the entry written. Port A does not read when either
older operation has the same address, which also covers the read and
write of one address at one edge that the macro does not handle.

After every window step a scrubber sends all 512 addresses through the
same pipeline and forwarding as operations of count 0, which rewrite an
entry of a past window as the current window with count 0. It uses idle
bank cycles, and takes one cycle in 64 when the bank is never idle, so a
sweep ends within 32,768 cycles. An entry is therefore rewritten well
within the 65,536 windows after which the window number repeats, even
at the smallest window of one cycle.

With a request sampled by the top at e2, the bank reads at e3, captures
at e4, writes at e5 and registers the answer at e5, as the pipeline
table shows. After reset, on every wake and after memory BIST, the banks
are cleared in 512 cycles once their pipelines are empty.

A bank completes one operation a cycle, so four ports at 60 Mpps on one
bank need two requests in every operation. Joins keep every port at
60 Mpps while each port's requests in one bank rotate through at most
four keys, because the fifth request then joins the entry of the first.
An engine then has about two requests waiting in each of its four
entries and more in the bank's pipeline. When the scrubber takes a
cycle of such a bank, the requests that wait for it join the entries
that follow, so later operations carry three requests of an entry and
the ports keep 60 Mpps. An engine may hold 12 requests without an
answer so that this backlog does not stop it sending, which the
testbench's cases of four ports on four keys with the scrubber running
show.

The case that remains is ports that each rotate through five or more
keys of one bank, none shared with another port. Five entries of
different keys leave the engine without a credit until one of them is
granted, so the request that would join goes out only after its entry
has left. Nothing then joins, and such ports share the bank's 120
million operations a second: three of them get 40 Mpps and four get
30 Mpps. Beside ports whose requests join, such a port gets at least
the same even share, one operation in n where n ports load the bank:
60 Mpps beside one other port, 40 Mpps beside two and 30 Mpps beside
three, while the ports whose requests join keep 60 Mpps.

While the scrubber runs, a bank that is busy every cycle gives it one
cycle in 64. Ports whose requests do not join and that need every cycle
of one bank then get 63/64 of their rate: about 59.1 Mpps for two ports
on five or more keys each, and about 39.4 and 29.5 Mpps for three and
four. The scrubber runs for
up to 32,768 cycles after each window step, which at the reset window
of one second is under 0.1% of the time. The run ``+test=budget`` of
``make sim`` on the RTL of release 1.9 measured these cases as follows
(each port offered one descriptor every two cycles; four ports on four
and on five keys in each of the four banks; the scrubber kept running by
a window step every 256 cycles in one bank and, for four ports on four
keys, every 2,000 cycles in each bank; ports beside joining ports in
the four banks in turn, with the idle engine and the port that cannot
join at each of the four engines).

.. list-table::
   :header-rows: 1

   * - Ports on one bank
     - Keys per port
     - Rate per port (Mpps)
     - While the scrubber runs (Mpps)
   * - 3
     - 4
     - 60.00
     -
   * - 4
     - 4
     - 60.00
     - 60.00
   * - 2
     - 5
     -
     - 59.35 to 59.36
   * - 3
     - 5, 6, 8
     - 40.00 to 40.16
     - 39.37 (5 keys)
   * - 4
     - 5, 6, 8
     - 30.00 to 30.12
     - 29.53 (5 keys)
   * - 1, and 1 more
     - 4, and 6 on the one more
     - 60.00, and 60.00 on the one more
     -
   * - 1, and 2 more
     - 3 or 4, and 6 or 8 on each of the 2 more
     - 60.00, and 39.99 to 40.02 on the 2 more
     -
   * - 2, and 1 more
     - 3 or 4, and 6 on the one more
     - 60.00, and 39.99 to 40.02 on the one more
     -
   * - 3, and 1 more
     - 1 to 4, and 6 or 8 on the one more
     - 60.00, and 30.00 on the one more
     -

Handle store and power loss
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top writes the handle of every accepted descriptor into a FIFO of 16
entries for its port and removes it when the port's verdict leaves. The
port's ready falls while the FIFO is full, so it never overflows. At one
descriptor every two cycles and a latency of 8 cycles, about four
handles are in flight. While the budget answers are held back, an engine
can hold about 25 descriptors (12 in its queue, one in the hash register
and up to 12 with a request out), and the FIFO then closes the port at
16, before the engine's queue is full. The FIFO limits a port only while
the answers are held back, when the budget path already sets the rate. After a power loss every handle left
is sent as verdict 9, one a cycle in order of acceptance, while the
engine is clamped. The port stays closed until its FIFO is empty and the
sequencer is back in ON.

The engine reset of a power loss also empties every budget request
queue, answer store and credit count (``frg_bgt_queue``), so the
requests of the descriptors that get verdict 9 are dropped and the
queues offer the banks nothing while the engines are held in reset.
Operations that a bank granted before the loss complete, and the clear
on entering RELEASE then empties the banks, so after the wake every key
starts from a count of 0, however short SETTLE is.

Drop counters and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 40 drop counters count the verdicts at the west pins, after the
clamps, so verdict 9 is counted like the others. The register file is in
the ``clk`` domain. The AXI4-Lite slave in ``aclk`` passes each access
to it as a request level, which the register file answers with an
acknowledge level. Both change only at ``aclk`` edges on the slave's
side, so the crossing is timed as a synchronous one.

Power sequencer and isolation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The states and their order are given in the interface, section "Power
and standby". Isolation, engine reset and the switch are driven from
registers in ``frg_power_seq``.

.. list-table::
   :header-rows: 1

   * - Step
     - Action
   * - wake
     - ``pwr_sw_en`` rises on leaving OFF. The sequencer waits until the
       synchronized ``pwr_good`` has been high for SETTLE cycles in a
       row, restarting the count whenever it is low
   * - release
     - the engine reset is released on entering RELEASE, and isolation
       one cycle later, so that ``eng_ready`` can pass the clamps while
       the engines clear their tables
   * - on
     - the ports open on entering ON, once every ``eng_ready`` is high
       and the banks are clear
   * - stop
     - after DRAIN, isolation is set on entering STOP, and one cycle
       later the engine reset is asserted and ``pwr_sw_en`` falls
   * - power loss
     - a low ``pwr_good`` in RELEASE, ON, DRAIN or BIST sets isolation
       and the engine reset at the next edge and returns to WAKE

The ports stay closed throughout RELEASE, so the early release of
isolation passes no verdict to the parser. ``pwr_sw_en`` is the OR of
the sequencer's register and ``test_mode``.

The library has no isolation cells, so the clamps are AND gates
(``sg13g2_and2_1``) in the top, one on each of the 44 outputs of every
engine (40 functional outputs and 4 scan outputs), 176 in all. Each is
placed beside its engine pin, with no buffer between, because a buffer
on VDD driven by an unpowered pin would draw current and pass an unknown
value. While ``test_mode`` is high the clamps pass the engine outputs.
The scan outputs were added to the clamps after the design review,
because a switched-off engine otherwise floated the top's ``scan_out``
pins.

Memory BIST
~~~~~~~~~~~

Each engine has a March C- controller on the BIST ports of its four
SRAMs, and the top has one for the four banks (``frg_bist_ctrl``). The
TAP instruction MBIST_RUN is a request to the power sequencer, which
drains the ports as for standby and wakes the engines first if they are
off. It keeps one idle cycle on each side of every change of the SRAMs'
BIST enable, because the SRAM must see no access within a cycle of that
change. A March C- test takes 10 operations a word, about 5,100 cycles
for 512 words, and the tables and banks are then cleared in 512 cycles.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``clk``
     - 8.333 ns
     - core clock of both levels
   * - ``aclk``
     - 16.667 ns
     - from the same source as ``clk``, rising edges aligned with every
       second edge of ``clk``
   * - ``tck``
     - 40 ns or longer
     - asynchronous
   * - scan shift
     - 40 ns on every clock
     - ``shift`` mode only

``clk`` and ``aclk`` are related, so paths between them are timed
normally, without an exception. The bridge holds every handshake signal
for a whole ``aclk`` period, so each ``clk`` edge that samples it sees
a stable value. The register file accepts no access in the first cycles
after its reset, so that the slave has seen the reset through its
synchronizer first.

The slave sees the ``clk`` domain's reset only through the live flag's
synchronizer, which no reset clears, so ``core_down`` changes only at
``aclk`` edges and the slave's ready signals and decisions follow the
same register. ``core_down`` rises at the second ``aclk`` edge after
``rst_n`` falls, or at the third when the fall comes within a setup time
of the first. The slave therefore holds every answer of the register
file for two edges before sending it, and sends it as SLVERR with data 0
if ``core_down`` has risen meanwhile. An answer that the register file
gives at the first ``clk`` edge after the fall, which can mix values
from before and after the reset, never goes out as OKAY. The slave's own
registers take ``aresetn`` from a two-stage synchronizer behind its
reset synchronizer, so all of them take the reset at one ``aclk`` edge.
The outputs are held low by the reset synchronizer's output, which falls
with the pin, while the slave's registers run on until the synchronized
reset reaches them. The slave copies an access's address and data at the
edge at which it first sees the access offered, before it raises its
ready signals, and passes them to the register file only if the access
is taken at the next edge. One register, the bridge's request, takes
that decision: it rises only if the valid signals are still high at
that edge and the reset synchronizer's output has not fallen, that is,
only at a handshake that the pins show. A master in reset drops its
valid signals, and one whose reset is synchronous may still hold them,
so both are needed. The other registers move on to wait for the answer
either way, and return at once if nothing was taken. A write in flight
therefore reaches the register file whole, with the address and data
that the master offered, or not at all, and no address or data from
the pins after the fall reaches it.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - ``aclk`` to ``clk``, ``clk`` to ``aclk`` (bridge)
     - synchronous, timed as related clocks
   * - ``clk`` reset state to ``aclk``
     - live flag of the ``clk`` domain, two-stage synchronizer that no
       reset clears, answers held for its two edges
   * - ``tck`` to ``clk`` (BIST request)
     - level held until acknowledged, two-stage synchronizer and edge
       detector, with the acknowledge returned to ``tck`` through a
       two-stage synchronizer
   * - ``clk`` to ``tck`` (MBIST_STATUS)
     - two-stage synchronizer on each of the 8 status bits, with done
       set two ``clk`` cycles after the rest of a result and cleared two
       cycles before it
   * - ``pwr_good`` to ``clk``
     - two-stage synchronizer
   * - ``rst_n``, ``aresetn``, ``trst_n``
     - asserted asynchronously, released through a reset synchronizer
       in each domain
   * - ``aresetn`` to the slave's registers
     - two-stage synchronizer behind the reset synchronizer, asserted
       and released at ``aclk`` edges
   * - ``aresetn`` to the slave's request register
     - reset synchronizer's output, read by this register alone, which
       decides whether an access is taken

Each crossing between ``tck`` and ``clk``, and the ``pwr_good`` input,
is bounded by a maximum delay of 8.333 ns with hold unchecked, rather
than cut by a clock group, so a long wire on it still shows up.

The bound does not make the eight MBIST_STATUS bits arrive together. A
bit may reach its first synchronizer stage at any time from its ``clk``
edge to 8.333 ns after it, and the registers that launch the bits see
that edge up to 0.346 ns apart (the top's ``clk`` skew at the slow
corner in the own clock check of release 1.9's release run). A ``tck``
edge in that window can therefore take some bits of a
change and not others. Only done (bit 0) against the result (fail, the
engine bits and the bank bit) matters to a tester, so ``frg_bist_ctrl``
orders these two in time. With done set N cycles after the result, the
last result bit arrives at least N x 8.333 - 8.333 - 0.346 ns before
done. N = 1 leaves -0.346 ns, and N = 2 leaves 7.987 ns, far more than
the setup and hold window of a flip-flop. Every ``tck`` edge that takes
the new done then also takes the whole result, and the second stage
passes both on at the same edge. At the next start done is cleared
first and the result two cycles later, by the same reasoning, so no
capture shows the last test's done beside the new test's cleared bits.
Busy (bit 2) falls one cycle after done rises and qualifies no other
bit. A fall of ``rst_n`` clears all eight bits at once and
asynchronously, so a capture in that ``tck`` cycle can hold any mix of
old and cleared bits, and a result read across a reset of the ``clk``
domain has no meaning.

The bridge between ``aclk`` and ``clk`` carries multi-bit words as well,
but it is timed as a synchronous path with setup and hold at every bit,
so no edge samples a word while it changes.

Clock trees
~~~~~~~~~~~

``clk`` enters on the north edge above the channel and reaches a root
buffer at the centre of the band, from which its tree spans the die, so
the four engine clock pins and the banks hang at equal distances from
it. The engine's views carry its own clock latency, and the tree builder
reaches each engine clock pin that much ahead of the top's registers.
In the release run of release 1.9 (run record "Release runs"), the
own clock check reads the top's own ``clk`` registers 2.588 ns after
the pin on average at the slow corner, with 0.346 ns of skew, an engine
register 1.182 + 1.284 = 2.466 ns after it on average, and ``clk`` at
the bridge's registers 0.191 ns after ``aclk`` at the slow corner and
0.119 ns at the fast.

The tree builder balances each clock alone. The ``aclk`` tree is small
and its registers lie near its pin, so before the rebuild ``aclk``
reached the bridge's registers 1.3 ns before ``clk``. Every path from
``aclk`` to ``clk`` then had that much hold to cover with delay cells.
The clock stage therefore puts ``sg13g2_buf_4`` buffers ahead of the
``aclk`` tree, one at a time, until the mean arrival of ``aclk`` at its
registers is within half a buffer's delay of the mean arrival of
``clk``. The rebuilt top took three.

.. list-table::
   :header-rows: 1

   * - Between ``aclk`` and ``clk``
     - Before the rebuild
     - Rebuilt top
   * - ``clk`` after ``aclk`` at the bridge's registers, slow
     - 1.297 ns
     - 0.105 ns
   * - ``clk`` after ``aclk`` at the bridge's registers, fast
     - 0.584 ns
     - 0.061 ns
   * - worst setup slack from ``aclk`` to ``clk``, slow
     - 0.012 ns
     - 1.126 ns
   * - worst hold slack from ``aclk`` to ``clk``, fast
     - 0.310 ns
     - 0.149 ns

The figures come from a session of the router on each final layout at
each corner, with sign-off's parasitics before the rebuild and the
flow's own after it, which agree with sign-off's within 3 ps at the
slow corner (run record "Top closure", flow 2eb0799). The project's
clock-tree check fails the top when the two means at the bridge differ
by more than 0.3 ns.

Resets
------

The effect of each reset alone is given in the interface, section
"Clocks and resets". Each domain releases its reset through its own
two-stage synchronizer (``frg_reset_sync``), two cycles after the pin
rises. The engine reset comes from a register of the power sequencer,
and each engine releases it through its own synchronizer. While
``test_mode`` is high every synchronizer is bypassed, so each domain
takes its reset straight from its pin, and the engines take theirs from
``rst_n``, which lets scan control them.

Behind each synchronizer's mux the placement stage builds a buffer tree
of fanout 8 by place, with the synchronizer beside its root, and repair
adds nothing to its nets (run record "Top reset trees").

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Levels
     - Set-up
   * - ``func``
     - top, engine
     - ``test_mode`` and ``scan_en`` low
   * - ``isolated``
     - top
     - as ``func`` with the clamps' isolation input held at 1, so the
       engine outputs are constant 0 and the engines are not timed
   * - ``shift``
     - top, engine
     - ``test_mode`` and ``scan_en`` high, every clock at 40 ns
   * - ``capture``
     - top, engine
     - ``test_mode`` high and ``scan_en`` low, ``clk`` and ``aclk``
       together at 40 ns, ``tck`` a free 40 ns clock that changes
       nothing while ``trst_n`` holds the TAP in reset

Scan uses ``sg13g2_sdfrbp_1`` flops, and the clock gates take their test
enable from ``scan_en``. Engine chains 0 to 3 of engine e are top chains
4e to 4e+3. Top chains 16 to 18 hold the top's ``clk`` registers and
chain 19 its ``aclk`` registers, so no chain mixes clocks. The TAP
registers are not scanned. The engine's scan ports stand in its RTL,
tied off, and its four chains are stitched after the engine's placement.
In the top's RTL the engine chains are joined to ``scan_in[15:0]`` and,
through the clamps, to ``scan_out[15:0]``. Chains 16 to 19 are tied off
in the top's RTL and stitched after the top's placement.

In test mode the resets come straight from their pins, the clamps are
open and ``pwr_sw_en`` is high. The test protocol holds the resets and
``pwr_good`` high and ``trst_n`` low through shift and capture, so the
resets are timed as asynchronous inputs in both modes. Scan can neither
set nor see the registers on ``tck`` (66, the TAP's included), the
registers that capture SRAM outputs (256 in each engine and 128 in the
banks) or the one flop behind the TAP's request, and it observes
nothing of the logic that drives the SRAMs. Memory BIST tests the SRAMs,
and functional tests cover the logic around them. These leave 7.71% of
the engine's cells and 2.91% of the top's own reached by scan only
through a masked register or an SRAM (release run of release 1.9, run
record "Release runs").

Floorplan
---------

Engine
~~~~~~

The engine is a two-by-two array of its SRAMs around a central logic
band. An SRAM has all its pins on its bottom edge in R0, so the upper
pair is placed R0 and the lower pair MX, and all four pin edges face the
band. Every engine pin lies on the north edge, over a vertical channel
between the upper SRAMs that leads into the band.

::

                  north edge, pins over the channel only
     +------------------+-----------+------------------+
     | SRAM 0, R0       |    pin    | SRAM 1, R0       |
     | pins face down   |  channel  | pins face down   |
     +------------------+-----------+------------------+
     | band: queue, hash stage, capture registers,     |
     | merge, verdict store, budget link, BIST         |
     +------------------+-----------+------------------+
     | pins face up     |           | pins face up     |
     | SRAM 2, MX       |           | SRAM 3, MX       |
     +------------------+-----------+------------------+

Top
~~~

The four engines stand in two rows with the top's band between them.
Engine e is placed in column e mod 2 and row e / 2, counted from the
north-west. The north row is placed MX so that its pin edges face the
band, and the south row R0. A west strip of 0.1 mm leads the descriptor
and verdict pins into the band, where their buses run east to each
engine's pin channel. The four banks form a two-by-two at the band's
centre, with the upper pair R0 and the lower pair MX so that all bank
pins face a 120.96 um gap between the rows. The two bank columns stand
240 um apart, with the north channel's mouth between them, so that the
band's centre is open from one engine row to the other. The AXI slave,
the register file and the clock root stand there, and the gap between
the bank rows has an exit at its middle as well as at both ends. The
banks are then equally far from the four engines, and so is the clock
root at the band's centre.

::

          north edge: VDD taps, two VSS taps, AXI4-Lite, clocks, test
     +-------+--------------+------+--------------+-+
     |       | engine 0, MX |      | engine 1, MX | |
     |       | pins face    |  60  | pins face    | |
     | west  | down         |  um  | down         | |
     | strip +--------------+------+--------------+ |
     |       | clamps  bank 0 centre  bank 1 clamps |
     | pins  | counters  (pin gap, AXI,   queues    |
     |       | handles    registers, clock root)    |
     |       | clamps  bank 2  240 um bank 3 clamps |
     |       +--------------+------+--------------+ |
     |       | pins face up |  60  | pins face up | |
     |       | engine 2, R0 |  um  | engine 3, R0 | |
     +-------+--------------+------+--------------+-+
          south edge: VDD_SW taps, three VSS taps

Plain channels between engines are at most 60 um wide. The floorplan
checks (``scripts/check_engine_floorplan.tcl`` and
``scripts/check_top_floorplan.tcl``) hold the utilization, channel
widths, pin sides, SRAM orientations and taps to this section.

Power grid
----------

The engines and their SRAMs are on VDD_SW and the top on VDD. VSS is
shared and joined in metal. The UPF has two domains, ``PD_TOP`` and
``PD_ENGINE`` (the four engine instances), with no retention, no level
shifters and isolation by the clamps. Each rail enters at five
TopMetal2 taps fixed with the outline. VDD has five on the north edge
and VDD_SW five on the south edge. VSS has five in all, three on the
south edge and two on the north edge, split by the current of the two
rails.

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Grid
   * - engine
     - Metal1 to Metal5
     - Metal1 rails, Metal5 straps across the SRAMs' Metal4 supply pins,
       TopMetal1 straps as the engine's supply pins
   * - top
     - Metal1 to TopMetal1
     - TopMetal2 straps north to south over every engine, each on one
       of the engine's TopMetal1 supply pins and joined to it along its
       length, and east to west along the north and south edges.
       TopMetal1 straps in the top's own area only

The straps over the engines carry VDD_SW and VSS from the south taps to
both rows, because the far engines' current has to cross the near
engines and the band, and TopMetal1 beside the engines is far too
narrow for it. VDD reaches the band across the north row in the same
way.

Supply taps
~~~~~~~~~~~

Every tap is a TopMetal2 pin, 20 um wide and 10 um deep, that touches
the die's edge, so that the chip's TopMetal2 reaches it straight from
outside. Along each edge the outer strap carries the edge's own rail and
the inner strap carries VSS, 5 um behind it. A VSS tap therefore has to
cross the outer strap's band. The outer strap is broken for 30 um there
(the tap's width and 5 um on either side), and VSS runs through the
break from the inner strap to the edge at the tap's width. The outer
rail passes the break on its TopMetal1 doubling, which runs unbroken
under the break and has no via there.

The VDD and VDD_SW taps are spread evenly along their edges, at
(2i + 1)/10 of the die's width. The VSS taps would stand at (2i + 1)/6
of it on the south edge and (2i + 1)/4 on the north edge. A break must
not lie over a TopMetal1 jumper or strap end of the outer rail, because
that via array needs the outer strap above it, and must not lie over one
of the outer rail's taps. Four VSS taps therefore move the least
distance that clears both.

.. list-table::
   :header-rows: 1

   * - Tap
     - Even position (um)
     - Centre (um)
     - Reason for the move
   * - ``VSS_tap_south0``
     - 618.80
     - 626.74
     - VDD_SW jumper at 599.74 to 609.74
   * - ``VSS_tap_south1``
     - 1,856.40
     - 1,881.40
     - ``VDD_SW_tap_south2`` at the same position
   * - ``VSS_tap_south2``
     - 3,094.00
     - 3,088.94
     - VDD_SW jumper at 3,105.94 to 3,115.94
   * - ``VSS_tap_north0``
     - 928.20
     - 945.49
     - VDD jumper at 918.49 to 928.49
   * - ``VSS_tap_north1``
     - 2,784.60
     - 2,784.60
     -

The jumpers are 10 um wide, and a break keeps 2 um from each. The
middle south tap could go 25 um to either side of ``VDD_SW_tap_south2``.
It goes east, because the outer strap carried 9.0 mA on that side of the
VDD_SW tap and 11.5 mA on the west side, which is the current that the
doubling must carry past the break.

.. image:: images/taps_top_south1.png

The widths follow from the currents of the grid at the flood power. They
were read from the current files of the top's drop check in the third
whole sign-off run of release 1.0, at 203.1 mW, where the grid was the
same apart from the taps. The limits are the technology LEF's: 16 mA/um
on TopMetal2 and 15 mA/um on TopMetal1. TopVia2's figure of 10, read as
mA per square micron, allows 8.1 mA in one 0.9 um cut.

.. list-table::
   :header-rows: 1

   * - Shape
     - Current at the flood
     - Width
     - Current density
     - Drop
   * - VDD_SW tap
     - 19 to 27 mA
     - 20 um
     - 1.4 mA/um
     -
   * - VDD tap
     - 4.5 to 11 mA
     - 20 um
     - 0.6 mA/um
     -
   * - VSS tap and its leg, 15 um of TopMetal2 to the inner strap
     - 9.6 to 66.5 mA, most of it at the north taps
     - 20 um
     - 3.3 mA/um
     - 0.0145 x 15 / 20 x 66.5 mA = 0.72 mV
   * - VDD_SW jumper under the inner strap
     - 2.7 mA on average, 5.9 mA at most
     - 10 um
     - 0.6 mA/um
     -
   * - outer rail past a break, on TopMetal1
     - VDD_SW 1.9, 9.0 and 2.0 mA, VDD 1.3 and 2.5 mA
     - 9.5 um
     - 0.95 mA/um
     - 0.021 x 34 / 9.5 x 9.0 mA = 0.68 mV over the 34 um between via
       arrays

Every via array that joins the doubling to the outer strap beside a
break has at least 20 cuts, so 9 mA gives each cut less than 0.5 mA. At
a fifth of the TopMetal2 limit or less, the 20 um tap needs no more
width. The largest additions to the drop, 0.72 mV on VSS and 0.68 mV on
VDD_SW, are each 0.06% of the supply.

In the whole sign-off run of the rebuilt top (run record "Top supply
taps on the outline"), the doubling carried 1.6, 6.4 and 1.8 mA of
VDD_SW and 1.2 and 2.2 mA of VDD past the breaks, and the VSS taps took
9.3 to 71.7 mA, the most at ``VSS_tap_north0``. Its leg adds
0.0145 x 15 / 20 x 71.7 mA = 0.78 mV, 0.065% of the supply.

The top's drop estimate at the floorplan (``make top-ir-floorplan``,
55 mW in each engine and 5 mW in each bank) read the following before
and after the change, run on the grids of commits f70faa1 and cb19b90:

.. list-table::
   :header-rows: 1

   * - Rail
     - Taps of release 1.0
     - Taps on the outline
   * - VDD_SW
     - 8.94 mV, 0.745%
     - 9.24 mV, 0.770%
   * - VSS
     - 7.88 mV, 0.657%
     - 8.26 mV, 0.688%
   * - VDD
     - 2.57 mV, 0.214%
     - 2.57 mV, 0.214%

IR drop budget
~~~~~~~~~~~~~~

The specification's limit is 2% per rail at 1.25 times the flood power.
Drop is proportional to current, so the limit at the flood power itself
is 2% / 1.25 = 1.6%. An engine's drop adds to the top's drop at its
pins, so the 1.6% is shared as 0.4% inside the engine and 1.2% in the
top. At 1.2 V these are 4.8 mV and 14.4 mV.

The far engine's VDD_SW straps are sized from this as an estimate. A
quarter of the engines' flood current, about 46 mA, reaches the far
engine. Along the straps the current is on average 1.5 times that over
the near engine (730 um), once that over the band (560 um) and half of
it over the far engine (730 um), which equals 2,020 um at the far
engine's current. With two thirds of the top's 14.4 mV spent on the
straps and TopMetal2 at 0.0145 ohm a square, each engine column needs
about 0.0145 x 0.046 x 2,020 / 0.0096 = 140 um of VDD_SW strap, and the
same of VSS.

The drop run of the top's floorplan (run record "Top IR drop at the
floorplan", grid of the top built at cb123ec) read 0.664% on VDD_SW,
0.655% on VSS and 0.209% on VDD with 55 mW in each engine, which is an
estimate. The drop checks of sign-off then read the figures below, with
the power of the testbench's flood. Both rest on the typical-only power
view of the SRAMs, so they are estimates as well.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Worst drop
     - Run
   * - engine
     - 0.4%
     - VDD 0.028%, VSS 0.031%, over the flood alone
     - run record "Engine sign-off", third run, RTL 08c7b46
   * - top
     - 1.2%
     - VDD_SW 0.373%, VDD 0.384%, VSS 0.497%, over the flood alone
     - run record "Top supply taps on the outline", whole run of the top
       rebuilt at cb19b90

An engine's drop adds to the top's at that engine's pins. On VDD_SW the
worst sum is 0.401% (``u_engine1``, in the north row). On VSS the worst
sum is 0.485% (``u_engine3``), below the 0.497% of the top's own cells
beside that engine. VSS is therefore the worst rail at 0.497%, or 0.621%
at 1.25 times the flood power, against the specification's 2% (run
record "IR drop of both rails"). The drop check feeds each rail at the
centres of its taps on the outline, which is where the chip's TopMetal2
lands. In release 1.0 the VSS taps stood behind the outer straps, where
the chip could reach VSS only at the inner straps' ends, and VSS then
dropped 0.937% at the flood power. VDD feeds no engine. Its worst point
had been at the mouth of the north channel in the second whole run
(0.50%), and the rebuilt top keeps that channel free of cells (0.384%).
The top's first run averaged the power over the whole workload run,
initialization included, which understated the flood.

Current limits
~~~~~~~~~~~~~~

The grid is held to the kit's current limits (SG13G2 Process
Specification, section "Maximum Current Densities", 0.01% failures in 11
years at 105 C) at 1.25 times the flood power, the load of the drop
target, with the busiest engine's power in every engine:

.. list-table::
   :header-rows: 1

   * - Layer
     - Limit
   * - Metal1
     - 1 mA per um of width; 0.36 mA from 0.16 to 0.36 um
   * - Metal2 to Metal5
     - 2 mA per um; 0.6 mA from 0.2 to 0.3 um
   * - TopMetal1, TopMetal2
     - 15 and 16 mA per um
   * - Via1 to Via4, TopVia1, TopVia2
     - 0.4, 1.4 and 10 mA per via

No piece may exceed its limit, by wire segment at its own width and by
via array at its cut count and busiest cut. A piece over its limit is
fixed in the grid script (more cuts, a wider or another strap), never by
a lower load. The grid as built keeps every piece under 28% of its limit
(run record "Electromigration"): the Metal1 rails and cell pins under
22%, the via stacks from the rails under 5%, the TopVia2 arrays under
18%, the taps' TopMetal2 under 28%, at 20 um for a VSS leg and 10 um for
an outer strap. The kit gives no derating from 105 C to the 125 C of the
timing corner, and none is applied.

Decoupling
~~~~~~~~~~

Both levels fill their rows with the kit's decoupling cells,
``sg13g2_decap_8`` and ``sg13g2_decap_4``, and put the kit's plain fill
cells, ``sg13g2_fill_2`` and ``sg13g2_fill_1``, only in what is left of a
gap, which is then narrower than ``sg13g2_decap_4``'s four sites. The
fill goes in before detailed routing in each route stage, so that the
router sees the decap cells' Metal1. The top's timing ECO takes the fill
out for its repairs, puts every decap and fill cell back where the ECO
left its sites free, fills the gaps that it opened anew, and only then
routes in detail. Each decap cell joins its row's rails: VDD_SW and VSS
inside the engines, VDD and VSS in the top's own rows.

Rows are left without any cell, decap included, in these areas, each
for its own reason:

- under the SRAMs and in their halos, where the floorplan cuts the rows
  (5 um round each bank SRAM at the top, the engine's SRAM halo inside
  the engine), since the halos keep the SRAMs' pins and wells clear,
- under the engines at the top, which carry their own decap.

The top's placement blockages keep logic out of their areas only while
logic is legalised. The route stage takes them out before its row fill,
so that their rows hold decap too, and the ECO puts them back for its
own legalisation and takes them out again before its fill (run record
"Decoupling").

The capacitance of each decap cell comes from a simulation of the kit's
cell netlist with the kit's device models (``scripts/decap_cap.py``, a
small-signal analysis at 100 MHz between the rails, checked by a 10 mV
step and against the gate oxide's capacitance, SG13G2 Process
Specification, section 2.16 "Layer Thickness Values"). The leakage is
the Liberty's.

.. list-table::
   :header-rows: 1

   * - Cell
     - Sites
     - Typical, 1.2 V, 25 C
     - Slow, 1.08 V, 125 C
     - Fast, 1.32 V, -40 C
     - Leakage, typical
   * - ``sg13g2_decap_8``
     - 7
     - 35.47 fF
     - 33.77 fF
     - 36.87 fF
     - 0.791 nW
   * - ``sg13g2_decap_4``
     - 4
     - 17.92 fF
     - 17.07 fF
     - 18.62 fF
     - 0.396 nW

Decap per level and rail, typical capacitance, in the release run of
release 1.9 (run record "Release runs"; ``make droop``). The regions are
tiles of 75 x 75.6 um (the top's TopMetal1 strap pitch by twenty rows),
counted from the die's lower left corner, and at the top each engine as
one region of VDD_SW:

.. list-table::
   :header-rows: 1

   * - Level, rail pair
     - ``sg13g2_decap_8``
     - ``sg13g2_decap_4``
     - Capacitance
     - Per tile, least / median / most
   * - engine, VDD_SW (the engine's VDD) and VSS
     - 17,182
     - 2,866
     - 660.9 pF
     - given per tile in the run's table (``build/droop/frg_engine.txt``)
   * - top, VDD and VSS (the top's own rows)
     - 87,895
     - 8,447
     - 3,269.5 pF
     - given per tile in the run's table (``build/droop/frg_top.txt``)
   * - top, VDD_SW and VSS (four engines)
     - 68,728
     - 11,464
     - 2,643.6 pF
     - 660.9 pF an engine

Plain fill fills what is left: 3,526 ``sg13g2_fill_1`` and 3,186
``sg13g2_fill_2`` in the engine, 9,816 and 9,309 in the top's rows. The
decap adds leakage of 0.791 nW a ``sg13g2_decap_8`` and 0.396 nW a
``sg13g2_decap_4`` at the typical corner, 14.7 uW an engine and
72.9 uW in the top's rows.

Supply droop
~~~~~~~~~~~~

The slow corner's 1.08 V lies 10% below the nominal 1.2 V, and the
cells are timed there. What reaches a cell's rails may fall that far
and no further. Four things share the 120 mV: the supply's own tolerance
at the block's taps, taken as 3% (36 mV), since the chip's regulator and
package are not this block's; the static drop of the supply and of VSS,
at most 2% each at 1.25 times the flood power (48 mV, section "IR drop
budget"); and the droop after each clock edge, which is left the rest,
36 mV for the rail pair. The droop is shared between the levels as the
static drop is, one part in the engine and three in the top: 9 mV inside
an engine and 27 mV in the top, where the engine's droop adds to the
top's at the engine's pins.

``make droop`` estimates the droop of every region of each level and
rail pair. The die is divided into tiles of 75 x 75.6 um, the top's
TopMetal1 strap pitch by twenty rows. Each SRAM is a region of its own,
and at the top each engine is one region of VDD_SW, at the power of the
busiest engine, as ``make em`` takes it. Its inputs are these:

- the dynamic power of each instance in sign-off's power run of the
  flood, internal and switching, at 1.25 times the flood. Leakage draws
  no burst and is left out. A cycle's charge is Q = P / (f V) at 120 MHz
  and 1.2 V,
- the burst: the time from the earliest clock edge at a register to the
  latest data arrival at a register input on a path that a register
  launches, at the typical corner on sign-off's typical parasitics. The
  whole of a cycle's charge is taken as drawn evenly over the burst,
  I = Q / t,
- the resistance from the region to the feeds, the region's mean static
  drop in sign-off's drop run over the region's current in that run,
  for the supply and for VSS, summed for the pair,
- the capacitance between the rails in the region: its decap cells at
  the typical capacitance. The cells' own capacitance, the nets that do
  not switch and the SRAMs' arrays hold charge as well, but the kit
  gives no supply capacitance for the SRAMs or the cells, so none of it
  is counted, which raises the estimate.

The droop of a region is that of a resistance fed by the constant
current I for the burst's time t with the decap across it:
dV = I R (1 - exp(-t / RC)). It is first-order: one lumped resistance
and capacitance per region, no inductance, an even current over the
burst, and no current from neighbouring regions through the shared grid
beyond what the static drop run already shares out. The estimate is not
a bound. A burst narrower than the window raises the droop, and so do
the neighbours' bursts where they peak together; the charge of the
cells, nets and package that is not counted lowers it. The check
prints, without judging them, the droop of a burst half as wide and the
plainest bound, Q / C, which takes a cycle's whole charge from the
decap alone at once. That figure is a very pessimistic bound, far above
the budget at both levels, and is given as one.

``make droop`` fails on a region over its budget, on a run of four or
more free row sites that holds no decap, on a power file that is
missing or has a line that it cannot read, and on an instance that lies
in no region. Its bad cases, an engine whose decap is taken out of one
tile and a power file with one line damaged, must fail for those
reasons wherever ``make droop`` runs, ``make signoff`` included.

The estimate does not judge the package's and the board's decoupling,
the inductance of the grid and the package, the burst's true time
shape, switching in neighbouring regions beyond what the method counts,
or dynamic drop from vectors.

The budget and the estimate of the release run of release 1.9 (run
record "Release runs"; ``make droop``):

.. list-table::
   :header-rows: 1

   * - Level
     - Budget, rail pair
     - Worst region
     - Estimate
     - Burst
   * - engine
     - 9 mV
     - tile x1425 y378.0, 5.89 pF of decap, 0.748 ohm to the feeds
     - 0.572 mV (VDD 0.297, VSS 0.274)
     - 4.859 ns
   * - top, VDD
     - 27 mV
     - tile x1950 y831.6, at the band's south edge, 5.99 pF, 39.4 ohm
     - 17.184 mV (VDD 7.476, VSS 9.708)
     - 5.505 ns
   * - top, VDD_SW
     - 27 mV
     - ``u_engine3``, 660.9 pF, 0.268 ohm
     - 18.394 mV (VDD_SW 6.551, VSS 11.843)
     - 4.859 ns (the engine's)

An engine's own droop adds to the top's at its pins: 0.572 + 18.394 =
18.97 mV against the pair's 36 mV. In every region that reads over half
its budget the time constant RC (at most 2.09 ns) lies well below the
burst, so the decap takes little of the burst's charge and the estimate
is close to the resistive drop of the burst's mean current; tiles that
draw little current reach a far longer RC, and every tile with an RC
over 5 ns reads under 8.7 mV. With a burst half as wide, which the check
prints and does not judge, the worst regions read 1.143 mV (engine) and
36.788 mV
(top), the top's over its budget: the estimate holds only as far as the
burst is as wide as the timing window.

Fill
~~~~

Each level is filled in a stage of its own after its last routed stage
(``flow/engine/7_fill.tcl`` and ``flow/top/fill.tcl``). The router finds
the keep-outs in the database and writes the filled database, and
``flow/common/fill.py`` places the shapes in the streamed layout with the
kit's rules. Metal fill is in the database and in the GDS, as the same
rectangles. Activ fill, which the database cannot hold, is in the GDS
alone. Both lie in the level's own top cell.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes, largest first
     - Space to the drawing
     - Rules
   * - Activ
     - 3.4 x 3.4, 1.4 x 1.4 and 1.0 x 1.0 um, 0.42 um apart, outside
       every cell
     - 0.42 um to Activ, 1.1 um to GatPoly and Cont, 1.0 um to NWell
       and nBuLay
     - AFil.a, a1, b, c, c1, d, e, i
   * - Metal1 to Metal5
     - 5 x 2, 5 x 1, 2 x 1 and 1 x 1 um, 0.42 um apart, long side along
       the layer's routing direction
     - 0.42 um
     - MnFil.a1, b, d, MFil.a2, c
   * - TopMetal1, TopMetal2
     - 10 x 9 and 10 x 5 um, 3 um apart
     - 3 um
     - TMnFil.a, a1, b, c, d

Each layer is filled up to 37% of the die on Metal1 to Metal5, 28% on
TopMetal1 and TopMetal2, and as far as room allows on Activ, which
leaves 2 points over Mn.j and 3 over TM1.c and TM2.c where there is
room. Shapes are taken from those
furthest from the drawing first, so that the nearest gaps stay empty
where the target allows it. GatPoly needs no fill, since the cells and
the kit's filler cells hold 21.7% against GFil.g's 15%.

The keep-outs, each found by query in the database:

- every signal pin, 1.0 um round, on its layer and the layers next to
  it, and the way from the pin to the outline,
- the top's supply taps on TopMetal2, 5.0 um round, and the way in from
  the outline,
- each SRAM, 1.0 um round, on the layers of its abstract (Metal1 to
  Metal4) and Activ,
- at the top, each engine, 3.0 um round, on every layer, which leaves the
  engine's inside to its own fill,
- clock wires, 1.0 um round on their own layer from Metal3 up,
- the wires of every setup path with less than 0.8 ns of slack in the
  engine and 0.6 ns in the top, 1.0 um round. In the top both kinds of
  wire also keep the fill off the layers above and below them,
- in the engine, the top's own TopMetal1 over every engine, at
  TM1Fil.c's 3 um, since the top routes signals there. The engine is
  therefore filled once the top is routed.

Each SRAM's own shapes on a layer that a rule names keep that rule's
space as a box, since the SRAMs' wells reach 0.225 um past their
outlines.

TopMetal2 over the engine belongs to the top, whose straps take three
10 um lanes of every 75 um there: one over each of the engine's VDD and
VSS straps and a VDD strap between them. The engine's supplies stop at
TopMetal1, and the kit's fill shapes in the free lanes alone would have
brought the engine to about 19%, short of TM2.c's 25%. The engine
therefore also fills the lanes of the top's straps over its own supply
straps, 0.5 um inside them. In the top those shapes lie under the top's
straps, and every other TopMetal2 fill shape stands 3 um off the top's
straps (TM2Fil.c).

Fill adds capacitance, which the sign-off extraction does not see,
because it reads no fill shape from the database. The flow therefore
extracts each filled level a second time with every fill shape as a
wire of VSS, and times every mode at the slow and fast corners on those
parasitics. Grounded fill holds more capacitance than floating fill, so
these figures are a bound. With no density target the engine lost
0.39 ns of setup slack, mostly to fill on Metal4 and TopMetal1, and with
the kept wires clear on their own layers alone the top lost its setup
slack in the isolated mode (run record "Fill and density").

Timing budgets
--------------

The descriptor and verdict pins face an abutting parser, and no register
stands in the top between a west pin and an engine pin. Every engine
output comes from a register, or from a few gates after registers
(``bgt_req_valid``, ``eng_idle``), and none depends on an input in the
same cycle.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Top share
     - Engine share
   * - west pin to engine queue (``desc*``)
     - 8.333 - 3.3 - 0.25 = 4.78 ns
     - 2.0 ns of wire and buffers, up to about 3.7 mm
     - 2.78 ns
   * - engine register to west pin (``vrd*``, ``desc*_ready``)
     - 8.333 - 3.8 - 0.25 = 4.28 ns
     - 2.3 ns of wire, 0.3 ns of it the clamp
     - 1.98 ns
   * - budget link, ``cfg_*``, ``time_now``, BIST and status
     - 8.083 ns, register to register
     - 4.2 ns
     - 3.88 ns
   * - AXI4-Lite ports
     - 16.667 - 9 - 0.25 = 7.42 ns inside
     - all
     -

The engine's constraints give these shares as port delays, 5.3 ns on
the descriptor inputs, 6.1 ns on the verdict and ready outputs and 4.2 ns
on every other port. Hold is met at the
fast corner as well. Timing that crosses the engine boundary is
confirmed by flat timing of the routed top with every engine's netlist
and parasitics, which meets setup by 0.331 ns and hold by 0.308 ns
across an engine boundary (run record "Own checks", on the layouts of both
levels' third whole sign-off runs).

Budget references
~~~~~~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the level's own
registers, SRAMs, clock gates and hardened blocks aside. Before the
clock tree, the constraints count it from the clock port. Once the tree
is built, the sign-off command's helper names the clock pin of the
register whose arrival is nearest that mean at the corner being timed,
and the constraints give it as ``-reference_pin``. The register is
chosen again in every timing session, so the project's constraints
follow the layout without an edit.

The hand-off takes no helper. A script writes the constraints of every
level, mode and corner from the final database and its parasitics, with
the reference pin that the helper chose there as a literal, and with a
reason above every exception and case analysis. One file is needed for
each corner, because the register nearest the mean differs between
corners (``clk`` at the top: 2.127 ns at slow, 1.348 ns at typical and
0.906 ns at fast, each on another register). Both sets of constraints
must time each routed level alike. Their worst setup and hold slack and
TNS, overall and for each port group, must agree within 1 ps, with the
same number of endpoints, in every mode at every corner.

Timing models
~~~~~~~~~~~~~

A timing model is written for every mode and corner, each in a session
of its own with one corner loaded, from the mode's constraints without
``set_driving_cell``. The writer would otherwise count the clock port's
driver into every arc. A model agrees with its routed level when, for
every port, mode and corner, the worst setup and the worst hold
slack of the model in a wrapper differ from the flat slack, both with
the port budgets counted from the clock port, by no more than the sum of
three terms:

- the difference between the two sides' clock arrivals at the clock
  port,
- the difference between their arrivals at the data port (inputs only),
- 1% of the flat path's delay inside the block, which is its data delay
  plus its clock latency from the clock port.

The first two terms are measured on the paths themselves. They arise
because a model holds each port's net as a lumped pin capacitance, so a
driver outside it sees another load than on the routed net (0.020 ns on
the engine's clock at the slow corner). The third covers table
interpolation and the lumped output nets, whose largest share seen was
0.31%, on ``s_axi_rdata[4]``. Where a port is bounded with ``set_max_delay
-ignore_clock_latency``, the model's arc counts from the clock pin, so
the flat slack is compared after the capture clock's latency inside the
block is added to it. The tolerances came to 7 to 128 ps on the
layouts of release 1.2 (run record "Timing models").

SRAM read capture
~~~~~~~~~~~~~~~~~

The context SRAM's clock to output at the slow corner is 6.4 to 6.7 ns
over its load and clock slew range, or about 7.0 ns with the 5% derate,
against 8.333 - 0.25 = 8.083 ns. Every SRAM output is therefore captured
by a register beside its pin with no logic ahead of it, and each SRAM's
clock arrives up to 0.7 ns before the clock of its capture registers.
The clock tree step takes the SRAM clock pins off the tree and drives
each from the clock port through two buffers of its own at the foot of
the pin channel. They lead the capture registers by 0.68 ns in the flow
(run record "Engine layout", RTL 08c7b46). With the parasitics of the
engine's sign-off the lead is 0.846 ns at the slow corner, and flat
timing meets setup and hold with it (run record "Own checks", the engine
of its passing sign-off run, RTL 08c7b46). The address and write data
have several nanoseconds to spare, which pays for the early clock. At
the fast corner the clock to output is 2.35 ns, so the early SRAM clock
leaves ample hold margin at capture. The merge cycle has about 7 ns of
logic after a register, so every value that depends on the descriptor
alone (fragment end, last flag, tiny flag) is computed in the hash
stage.

Timing closure
~~~~~~~~~~~~~~

The routed stages of both levels write a DEF and extract it in
OpenROAD with the kit's rules and the via resistance of the technology
LEF. One SPEF is written for each corner, with the capacitance scaled
by 1.12 at the slow corner and 0.88 at the fast one, and each corner is
timed in a session of its own, as sign-off does. The flow's earlier
extraction, at nominal RC for both corners, read 0.25 ns more setup
slack at the top than sign-off. The routed stage now gives sign-off's
setup at the slow corner and hold at both corners within 3 ps.

Global routing still estimates wires before they exist. On the rebuilt
top it read 0.225 ns of setup where the extracted wires gave -0.096 ns,
and the earlier top had read 0.30 ns less than sign-off, so no margin at
that stage covers a difference of either sign. The top therefore has a
timing ECO stage after routing. It repairs on the extracted parasitics
of the routed top, keeps 0.05 ns of setup and 0.03 ns of hold, and
routes again only the nets whose cells changed or moved. On the rebuilt
top it added 9 hold buffers, routed 35 nets again and raised setup from
-0.096 ns to 0.154 ns.

.. list-table::
   :header-rows: 1

   * - Worst slack at sign-off, top
     - Second whole run, top at cb123ec
     - Third whole run, top rebuilt at flow 2eb0799
   * - setup, slow corner
     - 0.009 ns, from ``aclk`` to ``clk`` through the bridge
     - 0.155 ns, from the budget window count to the answer register
       of engine 2's budget queue
   * - hold, fast corner
     - 0.008 ns, bank 2's BIST data input
     - 0.090 ns, between two drop counters of port 1

The engine has no ECO stage. Its routed stage reads 0.638 ns of setup
and 0.059 ns of hold, against 0.639 ns and 0.059 ns at sign-off
(run record "Top closure").

Sizes and margins
-----------------

Rate
~~~~

A minimum Ethernet frame takes 84 bytes on the wire (64 bytes, preamble
and inter-frame gap), so 40GbE carries 40e9 / (84 x 8) = 59.5 million
frames a second. One descriptor every two cycles at 120 MHz is 60 Mpps,
0.8% above that. The workload run of the testbench (``+test=workload``)
measures the rate of the slowest port, 60.01 Mpps in the third whole
sign-off runs of the engine (run record "Engine sign-off", RTL 08c7b46)
and of the top (run record "Top sign-off", cb123ec).

Latency
~~~~~~~

A descriptor that waits for a read slot was first expected to take 9
cycles. The wait is hidden behind the budget answer, however, so the
uncontended latency is 8 cycles in both cases, against the
specification's limit of 11. The top's smoke test
(``tests/unit/top/run.sh``) measured 8 cycles at the west pins with the
engine and top RTL, for one descriptor and under load on all four
ports. The latency run of the testbench (``+test=latency``) gives the
figure that sign-off reads, 8 cycles in the same two sign-off runs.

Engine pins and pin channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface, section "Port engine", gives the engine 353 pins.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
   * - ``clk``, ``rst_n``
     - 2
   * - descriptor link
     - 138
   * - verdict link
     - 23
   * - budget link
     - 15
   * - ``cfg_hash_key``, ``cfg_min_first``, ``cfg_ctx_timeout``
     - 128
   * - ``time_now``
     - 32
   * - ``eng_idle``, ``eng_ready``, ``mbist_*``
     - 5
   * - scan
     - 10
   * - total
     - 353

The pins leave the channel on Metal2 and Metal4, the two vertical layers
below Metal5, at a pitch of 0.48 um. The pins may take 45% of the
tracks of both layers, which leaves the rest for the band's own wiring
where the pin wires turn. With a 5 um halo beside each SRAM, the channel
is 353 x 0.48 / (2 x 0.45) + 2 x 5 = 198 um. The SRAMs' pins lie on
their bottom edges, away from the channel, so a narrow halo is enough
there. The engine floorplan script derives the channel from the port
count in the same way and puts it on whole sites, 198.40 um
(run record "Engine floorplan", RTL 08c7b46).

Engine outline
~~~~~~~~~~~~~~

The outline was first derived from the planned cell count, and was then
fixed at RTL freeze from the synthesized netlist of RTL 08c7b46 and the
growth that the routed engine showed (run record "Engine floorplan"). The
floorplan stage computes it from the netlist in the same way.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Measured, RTL 08c7b46
     - Basis
   * - cells
     - about 14,000
     - 10,465, of them 2,906 flops (run record "Engine synthesis")
     - synthesis
   * - standard cells before the clock tree
     - 290,000 um2
     - 228,484 um2, 275,938 um2 with scan flops
     - each flop grows by 4.32 x 3.78 um to ``sg13g2_sdfrbp_1``
   * - standard cells after the tree and repair
     - 345,000 um2, 19% more
     - 311,809 um2, 13% more
     - growth measured on the routed engine (run record "Engine
       floorplan")
   * - free area at 52% utilization
     - 663,000 um2
     - 599,633 um2
     - cell area / 0.52
   * - SRAM area
     - 600,410 um2
     - 600,410 um2
     - 4 x 784.48 x 191.34 um
   * - core width
     - 1,767 um
     - 1,767.36 um
     - 2 x 784.48 um and the pin channel, on whole sites
   * - core height
     - 718 um, 190 rows
     - 680.40 um, 180 rows
     - (free area + SRAM area) / core width, rounded up to rows of 3.78 um
   * - band
     - 335 um
     - 297.7 um
     - core height less two SRAM heights
   * - outline
     - about 1.77 x 0.73 mm
     - 1,771.20 x 687.96 um
     - core, four sites at each side and one row at each end

The plan's growth of 19% gave an engine that routed at 48.9%, because
repair added only 12.6%. With the measured 13% the same RTL routes at
51.8% against the 52% target (run record "Engine floorplan", RTL 08c7b46),
and this outline is fixed from the frozen RTL on. The RTL of release 1.8
adds 99 flops (four more pending verdict slots), and the routed engine
then stands at 53.9% in the same outline, over the target; the floorplan
stage keeps the 180 rows rather than the 183 that its derivation asks
for, since the top is built around the outline.

Utilization is the standard-cell area after the clock tree and repair,
without fill and decap, divided by the core area less the SRAM
footprints.

Top outline
~~~~~~~~~~~

The top floorplan script builds the die around the engine's outline as
read from its LEF. The plan gave the band an 80.64 um gap between the
banks and 20.16 um of clearance to each engine row. That band left 839
gcell edges of global-route overflow after placement, so the gap was
widened to 120.96 um and the clearance to 40.32 um (flow commit
219f6fc), and placement was kept out of the strips between the banks and
the engines (fcb16c1), which brought the overflow to 2 (the table of
runs, rows "band 563 um" and "band 643 um, bank strips blocked"). The
outline below was built at RTL freeze (run record "Top layout", cb123ec)
and kept by the rebuild, and its die area of 7,775,049 um2 is the one
that the top's whole sign-off runs read (run record "Top sign-off").

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Built
     - Basis
   * - band
     - 560.5 um
     - 642.60 um
     - two banks of 219.77 um, the gap and the clearance to each engine
       row (641.14 um), with the band's top edge on a row
   * - width
     - about 3.71 mm
     - 3,712.80 um
     - 100.32 um west strip, two engines of 1,771.20 um, the 60 um
       channel and a 10.08 um east margin
   * - height
     - about 2.09 mm
     - 2,094.12 um
     - two engines of 687.96 um, the band and a 37.8 um margin on the
       north and south edges for the tap straps

The west edge carries 644 pins (161 a port), which stand 0.84 um apart
on Metal3 and Metal5 in turn over the band's height (540 um), so every
descriptor bus runs straight into the band. The north edge carries 160
pins, 0.96 um apart on Metal2 and Metal4 in turn over 153 um centred on
the channel. Their wires must pass the 60 um channel, where they take
160 of its 250 Metal2 and Metal4 tracks (64%), more than the 45% allowed
in the engine's pin channel. The plan kept the TAP and scan pins, which
are slow, as the ones to move out of the channel if it did not route.

The top routed at RTL freeze had no router marker, but the placer had
filled the north channel with 1,118 cells, mostly the logic behind its
pins and their repair buffers, whose own wires took the same vertical
tracks. Global routing after the clock tree overflowed 8,161 tracks,
most of them along the channel and at its mouth, and the tightest area
was the band's centre under the channel, at 140% of what the router can
fill. The placement stage now keeps the north channel free of cells with
a placement blockage, so that the channel carries wires alone. On the
top of release 1.6 the global route after the clock tree still overflowed
by 5,970 tracks on 3,703 gcell edges, two thirds of it in the gap between
the bank rows and a tenth at the channel's mouth, where the channel's
nets entered the band through the 60 um between banks 0 and 1, and the
tightest area stood at 190%. Release 1.7 stands the bank columns 240 um
apart, which opens the band's centre under the channel and gives the gap
an exit there. In release 1.9's routing stage the route after the tree
has 372 tracks on 366 edges over the adjusted capacity, all with free
tracks beside them, and its tightest area reads 104%, with 0.0% of the
die above 100% as the router rounds it (run records "Top congestion" and "Release runs"). Every north
pin stays over the channel. The south channel carries no pins and keeps
its rows, because blocking it as well pushed its cells into the band's
centre and more than doubled the overflow at placement.

Power
~~~~~

The SRAM energies come from the typical view of the macros, so this
power and every figure derived from it are estimates. The power check of
sign-off, run on the activity of the workload run (``+test=workload``),
gives the flood power that the IR drop limit is taken at. It uses the
same typical view of the SRAMs, so its figures are estimates as well.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Sign-off, typical corner
   * - context SRAM access at typical
     - 68.9 pJ a read, 80.0 pJ a write
     -
   * - one engine's SRAMs at 60 Mpps
     - 4 x 60e6 x (68.9 + 80.0) pJ = 36 mW
     -
   * - one engine with logic
     - 45 to 55 mW
     - 37.9 mW over the flood alone (66.7 us), run record "Engine
       sign-off", second and third runs, RTL 08c7b46
   * - four engines on VDD_SW at 1.2 V
     - 180 to 220 mW, 150 to 185 mA
     - about 151 mW, four times the engine's figure
   * - bank SRAM access at typical
     - 36.0 pJ a read, 42.3 pJ a write
     -
   * - four banks at 240 million requests a second
     - at most 19 mW, less where requests join
     -
   * - whole block
     -
     - 203.1 mW over the flood alone (66.7 us), 174.2 mW of it in the
       engines and banks, run record "Top sign-off", third run, top
       rebuilt at flow 2eb0799

The engine's figure lies below the planned range. The top's first run
took the power over the whole workload run, initialization included,
and read 165.0 mW, which understated the flood.

SRAM models
~~~~~~~~~~~

The SRAM views are the kit's own. Their power is taken from the typical
view alone, so power and IR figures that rest on it are estimates. The
fast view is characterized at -55 C, whereas the standard cells' fast
corner is at -40 C, so hold at the SRAM pins is judged against a colder
macro than the cells around it.
