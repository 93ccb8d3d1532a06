Scan capture
============

The capture run simulates a scan capture cycle on the final netlists of
the engine and of the top. It loads every chain, applies one capture
pulse, unloads the chains and compares each unloaded bit with the next
state that a separate reference computes from the same loaded state.
``make check-capture`` runs the engine alone and then the top with the
engine's final netlist in all four places, and ``make
check-capture-bad`` gives it four broken engines that must fail. Both
write under ``build/checks``. The tool that runs each step is named in
tools/.

Method
------

The router first traces every chain in the final netlist, from
``scan_in`` back through the scan inputs of its flops to its own
``scan_out``, and writes each chain's flops in shift order by instance
name, with the inversions on the way and the clock gate or port that
clocks each flop (``engine.order``, ``top.order``). The traced lengths
must equal those that the shift check measures with its own script.

The simulator then runs the final netlist with the kit's cell and SRAM
models and no timing. Each pattern is shifted in at 25 MHz with
``scan_en`` and ``test_mode`` high, and captured with one pulse of
``clk`` and ``aclk`` together, ``scan_en`` low and ``test_mode`` high.
The chains are unloaded while the next pattern loads. The test pins and
the other inputs are held as follows:

.. list-table::
   :header-rows: 1

   * - Input
     - Value
   * - ``test_mode``
     - high
   * - ``scan_en``
     - high while shifting, low for the capture pulse
   * - ``clk``, ``aclk``
     - one clock, 40 ns period
   * - ``rst_n``, ``aresetn``, ``pwr_good``
     - high
   * - ``trst_n``, ``tck``
     - low, so the TAP stays in Test-Logic-Reset
   * - descriptors, AXI4-Lite inputs, ``tms``, ``tdi``
     - a new value each pattern, drawn from the seed
   * - the engine's descriptor, budget, configuration, ``time_now`` and ``mbist_start`` inputs, in the engine's own run
     - a new value each pattern, drawn from the seed

Every pattern bit, and every input value, is drawn from the seed, the
pattern number, the chain and the position by a fixed hash. Both
simulations compute the same bits without sharing a file. The release
run takes 128 patterns a level from seed 1 (``CAPTURE_SEED``,
``CAPTURE_PATTERNS``).

Reference
---------

The reference is the synthesized netlist of each level, before scan
insertion, with the engine's synthesized netlist in the top. Scan flops
are swapped in after the floorplan and stitched after placement, so the
synthesized netlist has plain flops under the same instance names. The
kit's flop models cannot be set from the testbench, so the reference
uses its own model of ``sg13g2_dfrbp_1``, written from the Liberty
function of the kit's cell, with a state that can be set. The kit's
other cell models, its clock gate among them, and the SRAM models are
used in both simulations.

For each pattern the reference sets every chained flop to the value that
the final netlist loaded into it, while the clock is low, so that every
clock gate's latch takes its enable from that state. It then applies one
rising edge and reads every flop. The run fails when a chained flop of
the final netlist has no register of its name in the reference, or when
a register of the reference is neither chained nor masked.

Masks
-----

A flop is masked when an unknown source reaches its data, reset or clock
pin within one cycle. The sources are the SRAM outputs, whose models
start unknown, and the registers outside the chains. Ports, tie cells
and every scan flop hold known values at the capture edge. The masked
flops and their reasons are listed by name in ``engine.masks`` and
``top.masks``.

.. list-table::
   :header-rows: 1

   * - Reason
     - Engine
     - Top with engines
   * - takes an SRAM output (the capture registers beside each context SRAM and bank)
     - 256
     - 1,152 (4 x 256 in the engines, 128 in the banks)
   * - outside the chains (the TAP, its reset synchronizer and the ``tck`` sides of its crossings)
     - 0
     - 66
   * - depends on a register outside the chains (``u_request_sync.first``, from ``u_tap.bist_request``)
     - 0
     - 1
   * - compared
     - 2,650
     - 15,335

With ``trst_n`` low the TAP's registers are held in reset, so the one
flop behind ``u_tap.bist_request`` would in fact capture a known 0. It
is masked all the same, because its source is outside the chains.

Results
-------

The release run was made at d700042 with ``make check-capture
THREADS=4`` on the final netlists whose checksums begin with 1ee99aac
(engine) and efdbe005 (top), against the synthesized netlists 50d0c905
(engine) and c086c9f2 (top). Every unloaded bit of every compared flop
equals the reference, and no compared flop unloaded an unknown.

.. list-table::
   :header-rows: 1

   * - Level
     - Patterns
     - Flops compared
     - Bits compared
     - Bits changed in capture
     - Flops never changed
     - Mismatches
     - Time
   * - Engine
     - 128
     - 2,650
     - 339,200
     - 43,222
     - 2
     - 0
     - 7 s
   * - Top
     - 128
     - 15,335
     - 1,962,880
     - 276,703
     - 1,324
     - 0
     - 84 s

The times are those of the trace, the final netlist's run and the
reference's run together, and the whole rule took 91 seconds. The
masked flops unloaded 1,310 unknown bits in the engine and 13,128 in the
top, which the masks account for. From the top's log::

  trace: 15335 scan flops compared, 1219 flops masked
  capture: 16554 registers in the reference, 16488 chained flops, 0 unmapped
  capture: 128 patterns, 15335 flops compared a pattern, 1962880 bits compared
  capture: 276703 compared bits changed in capture, in 14011 of 15335 compared flops
  CAPTURE PASS

A flop that never changed kept its loaded value in every pattern, so its
capture was seen only as a hold. Most of those at the top sit behind
clock gates whose enables random states rarely open, and they are listed
in ``top.unchanged``:

.. list-table::
   :header-rows: 1

   * - Flops
     - Clock
   * - 712
     - the gates of the per-port handle store's entries
   * - 284
     - ``clk`` itself, mostly the budget queues' registers with an enable and the timebase
   * - 236
     - the register file's gates (hash key, timers, limits), which open only on a decoded register write
   * - 92
     - the engines' descriptor queue and verdict store slots

Cells reached only through the masks
------------------------------------

The router also counts the cells of each level that scan reaches only
through a masked register or an SRAM. A logic cell counts when no path
of logic alone leads from it to a pin of a compared flop or to an output
port, although it drives some register or SRAM (unobserved). It also
counts when no path of logic alone leads to it from the output of a
loaded flop or from an input port, although it is driven (uncontrolled).
A path stops at every flop and SRAM. The scan pins of compared flops
count, so that the chains' buffers and the ``scan_en`` tree are not
taken as hidden. Every masked register and register outside the chains
counts too. The top counts its own cells only, and the engines' cells
stand in the engine's figure.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Unobserved
     - Of which feed an SRAM input
     - Uncontrolled
     - Registers masked
     - Reached only through masks
   * - Engine
     - 13,427
     - 793
     - 449
     - 256
     - 256
     - 1,049 (7.81%)
   * - Top
     - 28,597
     - 917
     - 658
     - 157
     - 195
     - 1,115 (3.90%)

The 256 uncontrolled cells of the engine are the buffers between the
SRAM outputs and their capture registers, and they are unobserved as
well. The rest of the unobserved cells drive the SRAMs' address, data,
enable and BIST pins, or clock the capture registers. At the top they
are the banks' inputs, the TAP's logic and the ``tck`` tree. Cells fed
by tie cells alone (516 in the engine, 339 at the top) and cells that
drive nothing (none) are left out of the figure, because no mask stands
in their way. Their lists are in ``engine.reach`` and ``top.reach``.

Bad cases
---------

``make check-capture-bad`` edits copies of the engine's final netlist
with the scripts in tests/cases and requires each to fail for its own
reason. At d700042 every copy failed, and the rule took 31 seconds.

.. list-table::
   :header-rows: 1

   * - Case
     - Edit
     - Failure
     - Required reason
   * - ``capture_run_scan_enable_high``
     - scan enable of ``u_merge.time_local[5]`` tied high
     - 59 mismatches in 128 patterns
     - every mismatch on that flop
   * - ``capture_run_gate_shut``
     - enable of the clock gate ``u_merge.u_stage_gate`` tied low
     - 4,821 mismatches in 59 patterns, on all 162 flops behind the gate
     - every mismatch behind that gate
   * - ``capture_run_unknown_data``
     - data input of ``u_merge.threshold[3]`` left open
     - 128 unknown bits
     - every unknown on that flop, and no mismatch
   * - ``capture_run_renamed_flop``
     - ``u_store.vrd_valid`` renamed
     - 2 unmapped registers
     - the renamed flop and the reference's register both named

A simulation that runs past its time limit fails as well
(``CAPTURE_TIMEOUT``, 900 s a simulation), as was seen once with a limit
of 5 s on the top.

Before and after
----------------

Two changes were made while the run was brought up. The first count of
hidden cells took only the data, reset and clock pins of the compared
flops as observed, so the chains' buffers and the ``scan_en`` tree,
which the shift check covers, were counted as hidden. The first runs
also took 32 patterns, which left many gated flops without a single
captured change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Engine, reached only through masks
     - 1,598 (11.90%)
     - 1,049 (7.81%)
   * - Top, reached only through masks
     - 2,089 (7.30%)
     - 1,115 (3.90%)
   * - Engine, flops never changed (32, then 128 patterns)
     - 281
     - 2
   * - Top, flops never changed (32, then 128 patterns)
     - 4,388
     - 1,324
   * - Whole rule, 32 then 128 patterns
     - 27 s
     - 91 s

A second seed (7, with 64 patterns) also passed at both levels at d700042.

What the run does not check
---------------------------

The run claims no stuck-at coverage, and the block carries no test
patterns. It checks one capture cycle at the shift period with the cell
models and no timing, so neither capture timing nor a race behind the
clock tree is checked here; the ``capture`` mode of sign-off times the
cycle (run record "Scan capture timing").
The reference comes from the same synthesis as the final netlist, so a
fault that synthesis made is not found here, and the equivalence check
covers it. The SRAMs are black boxes to scan. Their read path into the
capture registers is masked, and the logic that drives their inputs is
observed by nothing in this run. Memory BIST tests the SRAMs. The TAP is
held in reset and ``tck`` is not pulsed, so the TAP is not tested by
scan. The output ports are not compared at the capture edge, the resets
and ``pwr_good`` are never low, and the clamps are seen only as
transparent. Flops that never changed in 128 patterns were seen to hold
their value through a shut gate, never to take a new one.
