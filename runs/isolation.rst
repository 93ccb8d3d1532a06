Isolation and reset runs
========================

Two four-state runs of ``frg_top`` in the simulator cover what sign-off
does not judge with a domain off. The reset run starts every register
at unknown, applies the resets and checks that no port and no clamp
output is unknown from then on. The isolation run does the same and, in
addition, forces every output of an engine (its scan outputs included)
to unknown whenever the engine is isolated or its rail is modelled off,
as an unpowered partition would drive them. It goes through standby and
wake, ``pwr_good`` losses of one and 200 cycles while on, and a wake
that loses ``pwr_good`` during settle and then times out. You run them
with ``make iso`` (RTL) and ``make iso-netlist`` (the final netlists of
both levels with the kit's cell models), and their failing case with
``make iso-bad``.

Results
-------

The runs below were made on the final netlists of the top routed at the
RTL freeze (cb123ec) and the engine routed from RTL 08c7b46, after the
scan outputs were added to the forced outputs.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Result
   * - reset
     - RTL, final netlists
     - pass, 0 unknown outputs
   * - isolation
     - RTL, final netlists
     - pass, engine outputs forced unknown in 8,620 cycles, 0 unknown
       outputs
   * - isolation, ``test_mode`` high in standby (``make iso-bad``)
     - RTL
     - fails as it must, stopping after 200 unknown outputs

The failing case reports lines such as::

    ERROR cycle 2144: scan_out of engine 0 is unknown (isolate 1111, pwr_good 0)

Not checked
-----------

When ``pwr_good`` falls without warning, the rail counts as off only
from its fourth low cycle, because the synchronizer's latency cannot be
clamped. The first three cycles of such a loss are not judged. The runs
have no cell delays, so glitches at the clamps are not seen.
