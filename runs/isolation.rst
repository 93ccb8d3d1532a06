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
that loses ``pwr_good`` during settle and then times out.

You run them with ``make iso`` on the RTL and with ``make iso-netlist``
on the final netlists of both levels (``build/engine/6_final.v`` and
``build/top/7_final.v`` unless ``ISO_ENGINE_NETLIST`` and
``ISO_TOP_NETLIST`` name others), with the kit's cell models. The
netlist target prints the checksum of each netlist, so that you can
match the run with the hand-off manifest. Their failing case is
``make iso-bad``. It raises ``test_mode`` in standby, which opens the
clamps, and must fail on an unknown verdict on the RTL and on the
netlists alike. At a release, run ``make iso-netlist iso-bad`` on the
released netlists and replace the excerpts below.

Results
-------

The runs below were made at 78d1b5e with ``make iso``, ``make
iso-netlist`` and ``make iso-bad``, on the netlists of the layouts that
the third whole sign-off runs read: the top rebuilt with the flow at
2eb0799 from the RTL at freeze (cb123ec), and the engine routed from RTL
08c7b46. The netlists' checksums begin with 1ee99aac (``6_final.v``,
engine) and efdbe005 (``7_final.v``, top). The engine's netlist is the
one of the second runs, and the top's is new with the rebuild. Each run
takes a few seconds.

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
     - RTL, final netlists
     - fails as it must, stopping after 200 unknown outputs

The reset run on the final netlists::

    iso: netlist 1ee99aac0f6b92e1176971de35b4608bafc5bff00eb3edf699c28e2c1a845d9f  build/engine/6_final.v
    iso: netlist efdbe0059e5a3c54e0133d104a2dadeb06b04fb51e5c8a4e84ad3971e5d23663  build/top/7_final.v
    iso: resets released at cycle 20
    iso: engines on at cycle 1779
    iso: 0 unknown outputs seen
    ISO PASS

The isolation run on the final netlists::

    iso: standby at cycle 2143
    iso: awake at cycle 4203
    iso: on after a one-cycle loss at cycle 6095
    iso: on after a long loss at cycle 8045
    iso: standby before a failed wake at cycle 8205
    iso: off after the wake time-out at cycle 10971
    iso: on after the failed wake at cycle 11931
    iso: engine outputs forced unknown in 8620 cycles
    iso: 0 unknown outputs seen
    ISO PASS

The RTL runs print the same cycles. The failing case on the final
netlists, where the RTL run fails in the same cycle with the same
lines::

    iso: run isolation with test_mode in standby
    iso: standby at cycle 2143
    ERROR cycle 2144: scan_out of engine 0 is unknown (isolate 1111, pwr_good 0)
    ERROR cycle 2144: vrd0_valid is unknown (isolate 1111, pwr_good 0)
    iso: stopping after 200 unknown outputs
    ISO FAIL

On the RTL the handle store's assertions also fire in that cycle
(``verdict without an accepted descriptor``), because the unknown
verdicts reach them past the open clamps.

Not checked
-----------

When ``pwr_good`` falls without warning, the rail counts as off only
from its fourth low cycle, because the synchronizer's latency cannot be
clamped. The first three cycles of such a loss are not judged. The runs
have no cell delays, so glitches at the clamps are not seen. The
netlists are simulated without their supply pins, so the runs do not
read the UPF.
