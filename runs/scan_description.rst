Scan description
================

The test team gets one scan description a level, a plain text table that
a pattern generator can read: ``frg_engine_scan.txt`` for the engine and
``frg_top_scan.txt`` for the block. Each lists the test pins' settings,
and for every chain its ports, its clock and active edge, its length and
its flops in shift order, by their instance names in the final netlists.
The top's description gives each engine's flops under the engine's
instance path, as the top's netlist read with the engine's names them
(``u_engine1/u_queue.write_slot[10]$_DFFE_PP0P_``).

``make scan-description`` writes both into ``build/scan_description``,
checks each against the final netlists, and only when both pass copies
them into ``build/handoff_scan``. ``make scan-description-bad`` then
gives the check its bad case.

Format
------

Every line is one record, its fields separated by blanks. A line that
begins with ``#`` is a comment. The records come in this order:

.. list-table::
   :header-rows: 1

   * - Record
     - Fields
     - Meaning
   * - ``design``
     - name
     - the level described
   * - ``source``
     - file
     - the final layout it was written from
   * - ``commit``
     - revision
     - the project revision that wrote it
   * - ``clock``
     - name, period, rise, fall (ns)
     - a clock port pulsed once a cycle in shift and in capture
   * - ``pin``
     - name, shift value, capture value
     - an input held constant in each mode
   * - ``chain``
     - index, scan-in port, scan-out port, clock, edge, length, inversion
     - one chain, followed by its flops
   * - ``flop``
     - chain, position, instance, cell, output, inversion
     - one flop of the chain above

Positions count from 1 at the scan-in port, so the bit driven at the
first shift reaches position ``length`` after ``length`` shifts. A flop's
output is the pin that passes the chain on (``Q``, or ``Q_N`` for the
inverted output). A flop's inversion is 1 when it holds the complement of
the bit driven at the scan-in port, counting every inverted output and
inverting cell before it. A chain's inversion is the same count at its
scan-out port. To load value ``v`` into a flop, drive ``v`` XOR its
inversion. Instance names are written without the escape of an escaped
Verilog identifier, with ``/`` between the levels of the hierarchy.

An excerpt of ``frg_top_scan.txt``::

   design frg_top
   source 7_final.def
   commit v1.4-10-g37eb041-dirty
   clock aclk 40.0 0.0 20.0
   clock clk 40.0 0.0 20.0
   pin test_mode 1 1
   pin scan_en 1 0
   pin rst_n 1 1
   pin aresetn 1 1
   pin trst_n 0 0
   pin pwr_good 1 1
   ...
   chain 5 scan_in[5] scan_out[5] clk rising 727 0
   flop 5 1 u_engine1/u_store.g_slot[2].handle[7]$_DFF_P_ sg13g2_sdfrbp_1 Q 0
   flop 5 2 u_engine1/u_store.g_slot[7].handle[7]$_DFF_P_ sg13g2_sdfrbp_1 Q 0
   ...
   chain 19 scan_in[19] scan_out[19] aclk rising 91 0
   flop 19 1 u_axi_slave.bridge_wdata[2]$_DFFE_PP_ sg13g2_sdfrbp_1 Q 0

The pin settings are those of the test protocol in the integration notes
(section "Scan"). ``tck`` is not listed, because no chain holds a TAP
register and ``trst_n`` holds the TAP in reset, so a pattern generator
can leave it free. The engine's description sets only ``test_mode``,
``scan_en`` and ``rst_n``, its own test pins.

How it is written
-----------------

``scripts/scan_description/write.tcl`` reads a level's final layout
(``6_final.def`` of the engine, ``7_final.def`` of the top) in the router
with the slow Liberty views, holds the pins at their shift values, and
walks every chain back from ``scan_out`` to ``scan_in``. It knows a scan
flop by the Liberty scan signal type of its pins, which also marks the
inverted output, and takes each cell's sense from its Liberty timing
arcs. A cell is crossed on its one input that is not constant in shift,
so each clamp in front of the top's scan outputs is crossed on its
engine input. At the top the layout holds each engine as a block, and
the engine's description is spliced in where a chain enters it. The
clock of each flop is found the same way, back from its clock pin to a
port, and the edge follows from the flop's own arc and the inversions
on the way. The writer fails when a chain breaks, passes a flop twice,
starts at another port, mixes clocks, or leaves a scan flop of the level
outside every chain.

How it is checked
-----------------

``scripts/scan_description/check.tcl`` reads the description and then
runs the own scan check's trace (``scripts/scan_shift/scan_chains.tcl``,
run record "Own checks") on the final netlists, linked flat, so every
break, fork, inverting chain or unchained scan flop fails as it does
there. It then follows every chain again with that trace's own step,
flop by flop, and finds each flop's clock by walking back through the
clock tree by cell name, not by Liberty. It fails on any difference in
the chain list, ports, clock, edge, length, inversion, or any flop's
instance, cell, output or inversion at each position. It also fails when
``test_mode`` or ``scan_en`` is not set as the protocol asks, or when a
``pin`` or ``clock`` record names no input of the level.

The writer and the check share only the reader of the file and the rule
for writing names. The writer
reads the layouts and the Liberty views, the check the netlists and the
cell names, so an error in one walk shows as a difference.

Results
-------

The figures come from ``make scan-description scan-description-bad
THREADS=4`` at 37eb041, which took 16 seconds. ``BUILD`` named a folder
outside the checkout, shortened to ``build`` in the lines below. The
working tree held uncommitted changes to other files, hence ``dirty`` in
the commit record. The layouts were rebuilt by ``make top`` in the same
checkout and came out as those of release 1.4: the final netlists' checksums
begin with 1ee99aac (engine) and efdbe005 (top), and the DEFs' with
58f4d9f4 and d863084b. The descriptions' checksums begin with de6d5904
and cab82497.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Length
     - Clock and edge
     - Inversion
     - Check
   * - Engine
     - 0 to 2
     - 727
     - ``clk``, rising
     - none
     - pass
   * - Engine
     - 3
     - 725
     - ``clk``, rising
     - none
     - pass
   * - Top
     - 4e to 4e+2 (engine e)
     - 727
     - ``clk``, rising
     - none
     - pass
   * - Top
     - 4e+3 (engine e)
     - 725
     - ``clk``, rising
     - none
     - pass
   * - Top
     - 16 to 18
     - 1,591
     - ``clk``, rising
     - none
     - pass
   * - Top
     - 19
     - 91
     - ``aclk``, rising
     - none
     - pass

The engine has 2,906 scan flops and the top 16,488, each in exactly one
chain. Every link leaves its flop at ``Q``, and no chain passes an
inverting cell. The check's own trace gave the same lengths::

   chains: 20 chains, 16488 flops, lengths in build/scan_description/frg_top_check.lengths
   description: PASS frg_top, 20 chains and 16488 flops as in the netlists

Bad case
--------

``tests/cases/scan_description_swapped.awk`` copies the checked top
description with the flops at positions 300 and 301 of chain 5 (in
engine 1) exchanged. The rule requires the copy to differ in those two
lines, the check to fail, and its failures to be the two positions and
the count, nothing else::

   description: FAIL chain 5 position 300: u_engine1/u_queue.g_slot[3].slot[8]$_DFF_P_ in the description, u_engine1/u_queue.g_slot[9].slot[8]$_DFF_P_ in the netlists
   description: FAIL chain 5 position 301: u_engine1/u_queue.g_slot[9].slot[8]$_DFF_P_ in the description, u_engine1/u_queue.g_slot[3].slot[8]$_DFF_P_ in the netlists
   description: FAIL 2 differences between build/scan_description/bad/frg_top_scan.txt and the netlists

Before the rule was written, copies of the same description with one
flop's inversion flipped, chain 19 put on ``clk``, chain 3 given
``scan_in[2]``, chain 16 one flop short, chain 0's inversion set and one
flop's output given as ``Q_N`` each failed the check with one difference
of that kind. A copy with ``scan_en`` at 1 in capture failed on the
pin's setting.

To see the writer follow an inverted output, a copy of the engine's
final DEF had the link from ``u_queue.g_slot[0].slot[12]$_DFF_P_`` to the
next flop moved from ``Q`` to ``Q_N``. The writer gave chain 0 an
inversion of 1, that flop the output ``Q_N``, and every flop after it
(positions 3 to 727) an inversion of 1. Neither of these trials is
repeated by a make rule.

What is open
------------

- The check cannot confirm a chain that inverts between its ports,
  because the own trace fails such a chain first, and it follows ``Q``
  alone, as that trace does. The format and the writer carry both
  cases, and the present layouts have neither.
- The check holds ``test_mode`` and ``scan_en`` to the protocol, but of
  the other pins only that each is an input of the level. Their values
  are written from the protocol, not derived from the netlist.
- No capture cycle and no pattern has been simulated with the
  description. The shift run of the own checks uses the traced lengths,
  not this file.
- The descriptions name the unfilled final layouts. Each filled layout
  equals its final one outside its fill section (run record "Release
  runs"), so the filled layouts hold the same chains.
