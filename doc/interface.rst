Chugach-FRG interface
=====================

Chugach-FRG checks every IPv4 fragment of four 40GbE ports before the
parser forwards it. For each fragment the parser sends a descriptor on
its port and holds the packet until the block returns a verdict. This
page gives everything that is seen at the ports and registers of the
top level ``frg_top`` and of the port engine ``frg_engine``. You can
write a model or a testbench from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Ports timed by it
   * - ``clk``
     - 8.333 ns (120 MHz)
     - descriptors, verdicts, ``pwr_sw_en``, ``irq``, everything inside
   * - ``aclk``
     - 16.667 ns (60 MHz), rising edges aligned with every second edge of ``clk``
     - ``s_axi_*``
   * - ``tck``
     - 40 ns or longer, asynchronous to ``clk``
     - ``tms``, ``tdi``, ``tdo``

Each clock has its own active-low reset (``rst_n``, ``aresetn``,
``trst_n``). Each reset is asserted asynchronously and released
synchronously inside the block, two cycles of its own clock after the
pin rises. ``pwr_good`` is asynchronous and passes a two-stage
synchronizer before anything uses it.

A reset of one domain alone has these effects:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Resets the register file, counters, timebase, power sequencer,
       budget crossbar and banks, the ``clk`` half of the register
       bridge and the memory BIST controllers, and holds every engine in
       reset. While it is low, every ``descp_ready`` is low. The ready
       signals ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``
       can still be high at the first two rising edges of ``aclk`` after
       ``rst_n`` falls, and at the third when the fall comes within a
       setup time of the first. They are low from then on until the
       register bridge has started again. An access taken at those edges
       is answered with SLVERR without reaching the register file. An
       access offered while ``rst_n`` rises is accepted at the first
       ``aclk`` edge from the 25th ``clk`` edge after the rise on, and
       ``descp_ready`` rises only once initialization has ended (below).
       An access accepted before ``rst_n`` falls whose response is not
       yet valid is completed with SLVERR, unless the register file
       answered it before the fall, in which case it may also complete
       normally. A response that is already valid on B or R when
       ``rst_n`` falls stays valid and unchanged.
   * - ``aresetn``
     - Resets only the AXI4-Lite slave and the ``aclk`` half of the
       bridge, and holds the slave's outputs low from its fall.
       Counters and traffic are unaffected, and so is every register
       but the one that a write in flight addresses. An access in flight
       gets no response, and a write in flight may or may not take
       effect, but never in part. From the fall on, no address and no
       data from the pins reach the register file: an access is taken
       only at an ``aclk`` edge before the fall at which its valid
       signals and the ready signals at the pins are high, with the
       address and data that the master offered. An access offered
       from the rise of
       ``aresetn`` on is accepted at the sixth rising edge of ``aclk``
       after it, never earlier.
   * - ``trst_n``
     - Resets only the TAP, which returns to Test-Logic-Reset with
       IDCODE selected. A running memory BIST is unaffected.

After ``rst_n`` is released, the engines are powered up by the power
sequencer and clear their context tables (512 cycles), and the budget
banks are cleared (512 cycles). Descriptors are accepted from then on.

Descriptor link
---------------

Each port ``p`` (0 to 3) has a valid/ready link. A descriptor is
transferred at a rising edge of ``clk`` where ``descp_valid`` and
``descp_ready`` are both high. ``descp_ready`` can fall while
``descp_valid`` is high and is never a function of ``descp_valid``.

.. list-table::
   :header-rows: 1

   * - Bits of ``descp_data``
     - Field
   * - 135:104
     - source address
   * - 103:72
     - destination address
   * - 71:56
     - identification
   * - 55:48
     - protocol
   * - 47:35
     - fragment offset, in 8-byte units
   * - 34:19
     - payload length, in bytes
   * - 18
     - more-fragments flag
   * - 17:0
     - packet handle, returned with the verdict

The identity of a datagram is source, destination, identification and
protocol (88 bits, in that order from the most significant bit). A
fragment covers the bytes ``8 * offset`` to ``8 * offset + length - 1``.
Its end is ``8 * offset + length``.

Verdict link
------------

Each port returns exactly one verdict for every descriptor it accepted,
in the order of acceptance. Descriptors without a verdict when ``rst_n``
falls get none. ``vrdp_valid`` is high for one cycle with
``vrdp_code`` and ``vrdp_handle``. There is no ready, because the parser
always takes a verdict. ``vrdp_code`` and ``vrdp_handle`` are 0 while
``vrdp_valid`` is low, and so are ``vrd_code`` and ``vrd_handle`` of an
engine.

.. list-table::
   :header-rows: 1

   * - Code
     - Verdict
   * - 0
     - forward
   * - 1
     - drop, tiny first fragment
   * - 2
     - drop, overlap
   * - 3
     - drop, oversize
   * - 4
     - drop, collision with a live context of another datagram
   * - 5
     - drop, stale context
   * - 6
     - drop, poisoned context
   * - 7
     - drop, too many holes
   * - 8
     - drop, destination budget spent
   * - 9
     - drop, engine power lost before the verdict

The latency of a descriptor is the number of ``clk`` cycles from the
edge at which it is accepted to the edge at which its verdict is first
sampled with ``vrdp_valid`` high. Without contention it is at most 11
cycles. Contention (budget requests of other ports in the same bank, a
queue of earlier descriptors) can make it longer, never shorter than 8.

Each port sustains one descriptor every two cycles (60 Mpps) for any
sequence of identities, including back-to-back descriptors of one
datagram. Ports that load one budget bank, each with budget keys that
no other port uses, keep that rate while each port rotates through four
such keys or fewer, three or four of them on one bank, whether the
budget scrubber runs or not. This design misses the rate where a port
rotates through five or more such keys, because none of its requests
then join and each takes a bank operation of its own. The cases
measured by the testbench are these:

- Three or four such ports get 40 or 30 Mpps, their even shares of the
  bank.
- Beside ports on four keys or fewer, which keep 60 Mpps, each such
  port gets at least its even share of the bank's operations. Where
  four ports load the bank, one such port gets 30.00 Mpps. Where three
  do, one such port beside two joining ports, or two beside one, get
  39.99 to 40.02 Mpps; with ports 0 and 1 on four keys, port 2 on six
  keys and port 3 idle, port 2 gets 40.01 Mpps over 8,000 cycles. Where
  two do, one such port gets 60.00 Mpps.
- While the budget scrubber runs after a window step, it takes one
  cycle in 64 of a busy bank. Two such ports on one bank then get about
  59.1 Mpps, and three or four about 39.4 and 29.5 Mpps.

Context table
-------------

Each engine keeps 512 contexts. The index of a datagram is the keyed
hash of its identity, and the budget key of a fragment is the keyed
hash of its destination address. Both use the 96-bit hash key ``K``
(register HASH_KEY, ``K[95]`` is bit 31 of HASH_KEY0) and the Toeplitz
construction: for each input bit ``x[i]`` that is set, counting
``i = 0`` from the input's most significant bit, the output is XORed
with the key bits ``K[s - i]`` down to ``K[s - i - m + 1]``, the first of
them being the output's most significant bit.

.. list-table::
   :header-rows: 1

   * - Hash
     - Input
     - Output width ``m``
     - Start bit ``s``
   * - context index
     - identity, 88 bits
     - 9
     - 95
   * - budget key
     - destination address, 32 bits
     - 11
     - 41

An entry holds the identity, a valid and a poisoned flag, up to four
received ranges in 8-byte units, the total length once the last
fragment has been seen, and the time of its last write. A range is
written ``[start, end)`` in 8-byte units, with the end of a last
fragment rounded up. The entry is laid out as follows, across four
64-bit SRAM words (bits 63:0 in the first SRAM).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 255
     - valid
   * - 254
     - poisoned
   * - 253
     - total known
   * - 252:237
     - total length in bytes
   * - 236:205
     - time of the last write, in ticks
   * - 204:117
     - identity
   * - 116:113
     - range valid flags, one per range
   * - 112:5
     - four ranges, range ``r`` at bits ``5 + 27r + 26`` to ``5 + 27r``
       as start (13 bits) then end (14 bits)
   * - 4:0
     - zero

A valid entry is stale when ``time_now - time`` (32-bit, modulo
``2^32``) is greater than CONTEXT_TIMEOUT. It is live when valid and not
stale.

Rules for one descriptor
------------------------

The state of the entry at the descriptor's index is decided first, and
only then the descriptor. The first rule that applies gives the verdict.
"Poison" means that the entry is written as valid and poisoned with the
descriptor's identity, its received ranges and total kept if it was
live with the same identity and cleared otherwise.

.. list-table::
   :header-rows: 1

   * - Order
     - Code
     - Condition
     - Entry afterwards
   * - 1
     - 4
     - the entry is live with another identity
     - unchanged
   * - 2
     - 5
     - the entry is valid, stale and of the same identity
     - freed (valid cleared)
   * - 3
     - 6
     - the entry is live, of the same identity and poisoned
     - unchanged
   * - 4
     - 1
     - offset 0, more-fragments set, length below MIN_FIRST
     - poisoned
   * - 5
     - 3
     - oversize: see below
     - poisoned
   * - 6
     - 2
     - the range intersects a received range
     - poisoned
   * - 7
     - 7
     - merging would need a fifth range
     - poisoned
   * - 8
     - 8
     - rules 1 to 7 pass and the budget answer is "over"
     - as for rule 9
   * - 9
     - 0
     - otherwise
     - range merged, see below

From rule 4 on, the base entry is the live entry of the same identity,
or else an empty entry of the descriptor's identity (the index was free,
or held a stale entry of another identity, which is taken). Every entry
written by rules 4 to 9 gets ``time_now`` as its time.

A descriptor is oversize (rule 5) when any of these holds:

- its end is above 65,515 bytes (65,535 less the minimum 20-byte IPv4
  header),
- its length is 0,
- more-fragments is set and the length is not a multiple of 8,
- the total is known and the end is above the total,
- it is a last fragment (more-fragments clear), the total is known, and
  the end differs from the total,
- it is a last fragment and a received range ends above its end (the
  range end times 8 is greater than the fragment's end).

The fragment's range is ``[offset, offset + ceil(length / 8))``. It
overlaps (rule 6) a received range ``[s, e)`` when ``offset < e`` and
``s < offset + ceil(length / 8)``. A range that touches a received range
(its start equals that range's end, or its end equals that range's
start) is merged with it, and with a neighbour on each side if both
touch. A range that touches none takes a free slot. If no slot is free,
rule 7 applies.

Rules 8 and 9 write the merged entry. A last fragment sets the total to
its end and marks it known. When the total is known and a single range
``[0, ceil(total / 8))`` remains, the datagram is complete and the entry
is freed. The slot that a range occupies is not visible at the ports.

Every fragment is charged to its destination's budget, whatever its
verdict, and the budget answer never changes the entry.

Descriptors are processed in order of acceptance on each port, each
seeing the entry as every earlier descriptor of its port left it,
including the one accepted just before it. Ports never share contexts.

Destination budgets
-------------------

The top counts fragments per budget key and window. The time tick is
TICK_DIVIDER cycles of ``clk``, and the window number (16 bits) advances
every WINDOW ticks. A bank entry holds a window number and a count (16
bits, saturating at 65,535). A request of a key whose entry carries
another window number finds a count of 0.

A request's answer is "over" when the count that it finds is at least
BUDGET_LIMIT, and the request then still adds one to the count. When
several requests of one key meet in one window, each finds the count
left by those before it. The order of one port's requests is their
order of acceptance. The order between requests of different ports is
free, so a testbench checks, for each key and window, that the number of
"over" answers is the number of requests beyond BUDGET_LIMIT, and that
within one port every answer after an "over" is "over" too.

A scrubber clears the entries of past windows in idle bank cycles, so
that a window number that wraps never finds an old count.

Power and standby
-----------------

The engines and their SRAMs are on VDD_SW, which a board load switch
controls through ``pwr_sw_en``. ``pwr_good`` reports that VDD_SW is up.
The power sequencer in the top controls isolation, engine reset and the
switch.

.. list-table::
   :header-rows: 1

   * - State
     - ``pwr_sw_en``
     - Engines
     - Leaves when
   * - OFF
     - 0
     - isolated, in reset
     - STANDBY is 0 or a BIST is requested, and the WAKE_TIMEOUT error
       is clear
   * - WAKE
     - 1
     - isolated, in reset
     - ``pwr_good`` has been high for SETTLE cycles in a row and every
       verdict 9 of a power loss has been sent (to RELEASE), or
       WAKE_TIMEOUT cycles passed (to OFF, error set). If both happen in
       one cycle, the block goes to RELEASE
   * - RELEASE
     - 1
     - reset released, then isolation released one cycle later, clearing
       contexts, no descriptor accepted
     - every engine reports ready (to ON)
   * - ON
     - 1
     - running, descriptors accepted
     - STANDBY is 1 or memory BIST is requested (to DRAIN)
   * - DRAIN
     - 1
     - running, no descriptor accepted
     - every engine and the budget pipeline are idle (to BIST if one is
       requested, else to STOP if STANDBY is 1, else back to ON)
   * - BIST
     - 1
     - memory BIST on every SRAM
     - BIST done, then back to RELEASE
   * - STOP
     - 1
     - isolated, then reset
     - one cycle later, to OFF

A fall of the synchronized ``pwr_good`` in RELEASE, ON, DRAIN or BIST
isolates the engines and holds them in reset at once, sets the PWR_LOST
error and returns to WAKE. Every descriptor that was accepted and had no
verdict yet then gets verdict 9, one per cycle per port, in order of
acceptance, before the port accepts a new descriptor.

While ``test_mode`` is high, ``pwr_sw_en`` is held high so that a scan
pattern never switches VDD_SW off, the clamps pass the engine outputs,
every reset synchronizer is bypassed so that each domain takes its
reset straight from its pin, and the engines take theirs from ``rst_n``.

The hash key can be written only in OFF. A write in any other state
is answered with SLVERR, sets the KEY_REFUSED error and leaves the key
unchanged. Contexts and budgets are cleared on every wake.

Memory BIST
-----------

The TAP instruction MBIST_RUN requests a BIST of all twenty SRAMs. The
sequencer drains the ports as for standby (waking the engines first if
they are off), runs a March C- test on every SRAM through its BIST
port, clears the contexts and budget banks and returns to its former
state (ON, or OFF through STOP). MBIST_STATUS reports done and fail. A
request while a BIST runs is ignored. A BIST cut by a power loss runs
again after the wake.

TAP
---

An IEEE 1149.1 TAP with a 4-bit instruction register. Capture-IR loads
``0001``.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - ``0001``
     - 32 bits, ``0x1F4B2001``
   * - MBIST_RUN
     - ``1000``
     - 1 bit; Update-DR requests a BIST
   * - MBIST_STATUS
     - ``1001``
     - 8 bits: bit 0 done, bit 1 fail, bit 2 busy, bits 6:3 engine 3 to
       0 fail, bit 7 budget banks fail
   * - BYPASS
     - ``1111`` and every other code
     - 1 bit

AXI4-Lite registers
-------------------

The slave has a 12-bit address and 32-bit data. Byte strobes are
ignored, every access being a whole word. ``s_axi_rdata`` and
``s_axi_rresp`` are 0 while ``s_axi_rvalid`` is low, and ``s_axi_bresp``
is 0 while ``s_axi_bvalid`` is low. An address that is not listed
reads 0 and is answered with SLVERR, and a write to it has no effect.
An address whose two low bits are not 0 is not listed. A write to an RO
register is answered OKAY and changes nothing, and COUNTER_CLEAR reads 0
with OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x46524701
     -
   * - 0x004
     - CONTROL
     - RW
     - 0
     - bit 0 STANDBY: 1 requests standby, 0 requests the engines on
   * - 0x008
     - STATUS
     - RO
     -
     - bits 2:0 sequencer state (OFF 0, WAKE 1, RELEASE 2, ON 3, DRAIN
       4, BIST 5, STOP 6), bit 4 synchronized ``pwr_good``, bit 8 BIST
       busy, bit 9 BIST done, bit 10 BIST fail
   * - 0x00C
     - ERROR
     - W1C
     - 0
     - bit 0 PWR_LOST, bit 1 WAKE_TIMEOUT, bit 2 KEY_REFUSED
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - bits 2:0; ``irq`` is high while ``ERROR & IRQ_ENABLE`` is not 0
   * - 0x014
     - TICK_DIVIDER
     - RW
     - 120000
     - bits 23:0, ``clk`` cycles per tick (0 counts as 1)
   * - 0x018
     - CONTEXT_TIMEOUT
     - RW
     - 1000
     - bits 15:0, ticks
   * - 0x01C
     - MIN_FIRST
     - RW
     - 64
     - bits 15:0, bytes
   * - 0x020
     - WINDOW
     - RW
     - 1000
     - bits 15:0, ticks per budget window (0 counts as 1)
   * - 0x024
     - BUDGET_LIMIT
     - RW
     - 65535
     - bits 15:0, fragments per key and window
   * - 0x028
     - SETTLE
     - RW
     - 1200
     - bits 23:0, ``clk`` cycles (0 counts as 1)
   * - 0x02C
     - WAKE_TIMEOUT
     - RW
     - 120000
     - bits 23:0, ``clk`` cycles (0 counts as 1)
   * - 0x030
     - HASH_KEY0
     - RW in OFF
     - 0x6d5a56da
     - key bits 95:64
   * - 0x034
     - HASH_KEY1
     - RW in OFF
     - 0x255b0ec2
     - key bits 63:32
   * - 0x038
     - HASH_KEY2
     - RW in OFF
     - 0x4167253d
     - key bits 31:0
   * - 0x03C
     - TIME_NOW
     - RO
     - 0
     - ticks since reset
   * - 0x040
     - WINDOW_NOW
     - RO
     - 0
     - bits 15:0, window number
   * - 0x044
     - COUNTER_CLEAR
     - WO
     -
     - writing 1 to bit 0 clears every counter
   * - 0x100 + 4 (10p + c)
     - COUNT_p_c
     - RO
     - 0
     - verdicts of code ``c`` (0 to 9) on port ``p`` (0 to 3), saturating

A counter clear and a verdict in the same ``clk`` cycle leave that
counter at 0, the clear winning. Register writes take effect in the
``clk`` domain within four ``aclk`` cycles of the write response's
handshake. A configuration write during traffic applies to the
descriptors that reach its stage after it, and which descriptors those
are is free. Each register takes effect on its own, so one descriptor can
meet the new value of one register and the old value of another.

The bridge between ``aclk`` and ``clk`` holds every handshake signal for
a whole ``aclk`` period.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Edge
   * - ``descp_valid``, ``descp_data[135:0]`` (p = 0 to 3)
     - in
     - ``clk``
     - west
   * - ``descp_ready``
     - out
     - ``clk``
     - west
   * - ``vrdp_valid``, ``vrdp_code[3:0]``, ``vrdp_handle[17:0]``
     - out
     - ``clk``
     - west
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - AXI4-Lite slave, without ``awprot`` and ``arprot``
     - ``aclk``
     - north
   * - ``clk``, ``rst_n``, ``aclk``, ``aresetn``
     - in
     -
     - north
   * - ``pwr_good``
     - in
     - asynchronous
     - north
   * - ``pwr_sw_en``, ``irq``
     - out
     - ``clk``
     - north
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - ``tck``
     - north
   * - ``tdo``
     - out
     - ``tck``, changing on the falling edge
     - north
   * - ``scan_en``, ``test_mode``, ``scan_in[19:0]``
     - in
     - scan shift
     - north
   * - ``scan_out[19:0]``
     - out
     - scan shift
     - north

The AXI4-Lite ports are ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_awaddr[11:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_rvalid``,
``s_axi_rready``, ``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``.

On the west edge the pins run from north to south in the parser's
frozen order: ``desc0_valid`` to ``desc3_valid``, ``desc0_ready`` to
``desc3_ready``, then each descriptor field (source, destination,
identification, protocol, offset, length, more-fragments, handle) for
ports 0 to 3 in turn, each bus from its most significant bit, then
``vrd0_valid`` to ``vrd3_valid``, the four ``vrdp_code`` buses and the
four ``vrdp_handle`` buses.

Port engine
-----------

``frg_engine`` is the hardened partition placed four times as
``u_engine0`` to ``u_engine3``. Its outputs pass clamps in the top,
which force them to 0 while the engine is isolated.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``, ``rst_n``
     - in
     - clock, reset (asserted asynchronously, released through the
       engine's own synchronizer)
   * - ``desc_valid``, ``desc_data[135:0]``, ``desc_ready``
     - in, in, out
     - descriptor link as at the top
   * - ``vrd_valid``, ``vrd_code[3:0]``, ``vrd_handle[17:0]``
     - out
     - verdict link as at the top, codes 0 to 8. A verdict is sampled
       two cycles after its budget answer at the earliest and never
       sooner than 6 cycles after its descriptor, so its latency follows
       the timing of the budget answers (8 or more with the top's)
   * - ``bgt_req_valid``, ``bgt_req_key[10:0]``
     - out
     - one budget request per accepted descriptor, in order
   * - ``bgt_credit``
     - in
     - one pulse returns one request credit
   * - ``bgt_rsp_valid``, ``bgt_rsp_over``
     - in
     - one answer per request, in request order, at most one per cycle
   * - ``cfg_hash_key[95:0]``, ``cfg_min_first[15:0]``, ``cfg_ctx_timeout[15:0]``
     - in
     - configuration, static except between descriptors
   * - ``time_now[31:0]``
     - in
     - time in ticks
   * - ``eng_idle``
     - out
     - high when the engine holds no descriptor, request or verdict and
       is not clearing its table. Through a clear it is low for the 512
       cycles of its writes, the last of which is the first cycle of
       ``eng_ready`` high
   * - ``eng_ready``
     - out
     - high once the context table has been cleared after reset or BIST
   * - ``mbist_start``
     - in
     - a one-cycle pulse starts the March test of the four SRAMs
   * - ``mbist_done``, ``mbist_fail``
     - out
     - done rises when the test ends and holds until the next start;
       fail is valid while done is high
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     - scan

The engine starts with 4 request credits after reset. It sends a request
only while it holds a credit and has fewer than 12 requests without an
answer. The top returns credits, one a cycle, while the engine's credits
fit in the free entries of its request queue. The answers of one engine never exceed one per cycle, and the top
holds up to 12 unanswered requests per engine, so no answer is lost.
