Top reset trees
===============

The top releases each clock's reset through its own synchronizer
(``frg_reset_sync``), whose test-mode mux passes the pin straight on
while ``test_mode`` is high. Behind the mux, synthesis leaves one net for
every load of that reset:

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Clock
     - Loads behind it
     - In release 1.6's routed top
   * - ``u_clk_reset``
     - ``clk``
     - 3,584 flop ``RESET_B`` pins and 27 logic pins (the flush of the
       handle stores, the ``aclk`` side's ``live_sync_rst_n`` and clock
       gate enables)
     - mux and 36 buffers in series to the farthest flop, 864 buffers and
       inverters in all
   * - ``u_tck_reset``
     - ``tck``
     - 64 flop ``RESET_B`` pins of the TAP and its synchronizers
     - 8 stages, 15 buffers
   * - ``u_aclk_reset``
     - ``aclk``
     - 53 logic pins, 38 of them ``sg13g2_and2`` inputs
     - 5 stages, 15 buffers and inverters, 6 of them from synthesis

The engine reset reaches only the four engines' pins and was left as it
is.

Cause
-----

Nothing built these nets as trees. The timing-driven global placement
runs repair on its own and keeps what repair adds, and repair splits an
overloaded net into buffers of a few loads each, one behind the other,
each sized for the slew of its own stretch of wire. On release 1.6's
routed top (``7_final`` of a rebuild of 9d11f1d, timed by the flow at
the slow corner) the core clock's reset left the synchronizer's ``Q`` at
2.778 ns and reached ``g_port[0].u_handle_store.flush_handle[17]``'s
``RESET_B`` at 9.513 ns, 6.735 ns later, through the mux and 36 buffers
(``load_slew*``, ``rebuffer*``, ``fanout*``, one to six loads each), and
met recovery by +0.461 ns:

::

    2    0.007    0.065    0.358    2.778 ^ u_clk_reset.second$_DFF_PN0_/Q (sg13g2_sdfrbp_1)
    ...
    8    0.057    0.364    0.465    9.511 ^ rebuffer8049/X (sg13g2_buf_1)
                  0.197    0.002    9.513 ^ g_port[0].u_handle_store.flush_handle[17]$_DFF_PP0_/RESET_B (sg13g2_sdfrbp_1)

Fix
---

The placement stage now builds the trees itself, right after the scan
chains are stitched and before the ports are buffered and repair runs
(``build_reset_trees`` in the top settings):

1. Every buffer behind the three synchronizers, through their muxes and
   inverters, is taken out, so that each reset is one net again.
2. Each net with more than 8 loads, the kit's fanout limit, is split by
   place: its loads are halved across their wider side until each group
   holds 8 or fewer, and a buffer stands on the load nearest each
   group's centre. The buffers are grouped the same way, level by
   level, until 8 or fewer are left, which hang from a root buffer at
   their centre. Each buffer's size follows its group's pin count and
   spread.
3. The synchronizer and its mux move beside the root of its widest
   tree, to be legalised with the rest.
4. The tree's nets are marked do-not-touch, so that repair, which would
   chain them again, adds nothing to them. It can still resize the tree's
   buffers.

The test-mode mux stays ahead of the tree, so scan shift and capture use
the same tree from the pin. The RTL is unchanged.

Runs
----

Every run below is ``make`` of the top's layout stages through
``7_final_slow.spef`` with ``TOP_OUT`` set to a folder of its own, from
``3_grid.odb`` of a rebuild of release 1.6, and every "before" figure is
that rebuild's own (c275c04, whose flow equals 9d11f1d's). Global route
figures are the route stage's "global route" line. The recovery and
removal figures at global route come from the same route script stopped
after that line, with ``report_checks`` through each synchronizer's
``Q`` added; those at ``7_final`` from the flow's timing of it, one
session a corner, as ``flow/top/timing.tcl`` times it.

The trees were built by the flow at d49a475, which carries the decap
under the blockages and the larger scan flops of run record
"Decoupling" as well, through the route stage. Its ECO left one run of
six sites of plain fill in the upper strip, which the decap count
fails, so the ECO, final and timing stages were run again from that
route stage at cd7cb22, whose ECO searches every net for Metal1 over
such a run; the figures of ``7_final`` below are that run's. A whole
run from ``3_grid.odb`` at 65c30fb, whose flow files equal cd7cb22's,
then gave the same route DEF and the same ``7_final`` DEF, byte for
byte. The placement stage took 735 buffers off the reset nets and put
535 into four trees:

::

    top: reset net _05231_ from u_clk_reset.second$_DFF_PN0_, 3600 loads, tree of 4 levels
    top: reset net _08413_ from u_tck_reset.second$_DFF_PN0_, 64 loads, tree of 2 levels
    top: reset net _00549_ from u_aclk_reset.second$_DFF_PN0_, 45 loads, tree of 2 levels
    top: reset net _05232_ from u_clk_reset.second$_DFF_PN0_, 11 loads, tree of 2 levels
    top: 735 buffers taken off the reset nets, 535 put in their trees

The core clock's reset now reaches its latest flop through the mux and
four buffers, most of its delay in the wires of the two top levels:

::

    2    0.010    0.082    0.388    2.716 ^ u_clk_reset.second$_DFF_PN0_/Q (sg13g2_sdfrbp_1)
    1    0.009    0.076    0.200    2.916 ^ _20824_/X (sg13g2_mux2_1)
    8    0.670    0.482    0.339    3.255 ^ reset_tree_515/X (sg13g2_buf_8)
    8    0.251    0.218    0.840    4.095 ^ reset_tree_511/X (sg13g2_buf_8)
    8    0.067    0.430    0.532    4.627 ^ reset_tree_490/X (sg13g2_buf_1)
    8    0.074    0.471    0.562    5.189 ^ reset_tree_311/X (sg13g2_buf_1)
                  0.471    0.004    5.193 ^ u_budget.g_bank[1].u_bank.written1[4]$_DFF_PP0_/RESET_B (sg13g2_sdfrbp_1)

Repair sized the two lower levels down to ``sg13g2_buf_1``, within the
slew limit. The inverter behind the mux, which feeds the reset's logic
loads, became a load of the tree like the flops.

.. list-table::
   :header-rows: 1

   * - Top
     - Release 1.6
     - Reset trees
   * - ``u_clk_reset``, stages from ``Q`` to the latest ``RESET_B``
     - mux and 36 buffers
     - mux and 4 buffers
   * - ``u_clk_reset``, ``Q`` to the latest ``RESET_B``, slow
     - 6.735 ns
     - 2.477 ns
   * - ``u_clk_reset``, buffers and inverters behind it
     - 864
     - 524
   * - ``u_clk_reset``, worst recovery, slow, global route
     - +0.696 ns
     - +4.461 ns
   * - ``u_clk_reset``, worst recovery, slow, ``7_final``
     - +0.461 ns
     - +4.323 ns (an ``aclk`` flop behind ``live_sync_rst_n``; +4.731 ns
       at a ``clk`` flop)
   * - ``u_clk_reset``, worst removal, fast, ``7_final``
     - +0.617 ns
     - +0.569 ns
   * - ``u_tck_reset``, stages, recovery (slow) and removal (fast), ``7_final``
     - 8, +18.533 ns, +0.319 ns
     - 3, +18.363 ns, +0.380 ns
   * - ``u_aclk_reset``, stages, recovery and removal, ``7_final``
     - 5, +13.914 ns, +0.746 ns
     - 5, +13.457 ns, +0.892 ns
   * - global route, worst setup / hold
     - +0.464 / -0.157 ns
     - +0.424 / -0.000 ns
   * - ``7_final``, worst setup (slow) / hold (fast)
     - +0.213 / +0.080 ns
     - +0.310 / +0.099 ns
   * - slew, load and fanout violations, ``7_final``
     - none
     - none
   * - ``make hold-cells``
     - pass, 569 hold cells, the nearest at +0.799 ns
     - pass, 766 hold cells, the nearest at +0.871 ns
   * - cells and area (no fill, decap or macros)
     - 31,594, 593,463 um2
     - 30,896, 589,324 um2
   * - router violations (route, ECO, final check)
     - 0, 0, 0
     - 0, 0, 0

Two earlier ways of building the trees failed and are not in the flow:

- The first kept the wide nets from the placement's repair by marking
  them do-not-touch before global placement and built the trees after it
  (080f700). The placement then came out different as a whole. Its
  routed top read +0.208 / +0.022 ns, the hold at input ports of the
  handle stores, and ``make hold-cells`` failed on 6 hold cells on paths
  with 0.244 to 0.438 ns of setup slack. The same flow without the
  larger scan flops read +0.130 / +0.031 ns and failed the same check.
- The second took the buffers out as now but hung the root beside the
  net's driver. Global routing failed (``GRT-0116``) at the band's
  mouth under the north channel, 197% of what the router can fill,
  where release 1.6 reaches 190%. With the root at the centre but the
  synchronizer left where the placer put it, 1.7 mm from the root,
  repair chained 17 buffers ahead of the root. That top routed
  (+0.536 / +0.074 ns), but at global route its reset passed the mux and
  21 buffers.

The global route at the band's mouth stays close to its limit (171% in
the tightest area with the trees), so a small change of the placement
can decide whether it finishes.

What was not checked
--------------------

Sign-off, the scan shift and capture modes' timing of the trees, a
gate-level simulation of a reset through them and ``make droop`` were not
run on the new layout. The tree's buffers are sized by an estimate of
their load, and the top two levels of the core clock's tree are long
wires without repeaters, which the slew limit allows but which make most
of the insertion delay.
