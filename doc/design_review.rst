Chugach-FRG design review
=========================

The plan was reviewed before design work by reviewers who had no part in
it. They worked concrete cases through it and reported only the faults
that they could show. Each fault below was fixed in the plan or in the
interface, and each row names the test or run that covers it. Rows R1 to
R11 come from the first review and rows R12 to R17 from the review of
the interface changes. Row R18 is a change made after the reviews, found
while the top was built.

Testbench runs are named by their plusarg (``+test=NAME``), and ``make
sim`` runs them all. Flow runs are recorded in ``runs/`` under the names
given here, and a check that has its own make target is named by it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Three or four ports flood destinations whose budget keys share a
       bank. The bank does one read-modify-write a cycle on different
       keys, so the ports fall to 40 or 30 Mpps.
     - high
     - Queue entries carry a count, a request joins an ungranted entry
       of its engine with the same key, and a bank grants the heads of
       all engines with one key in one operation. The remaining
       contended case and its rate are stated in the specification.
     - ``+test=budget``, three and four ports on one bank, each
       asserted at 60 Mpps, and ports whose keys cannot join, alone or
       beside joining ports, asserted at their even shares of the bank
   * - R2
     - The far engines' VDD_SW current crosses the near engines and the
       band on TopMetal1 strips of about 180 um, which alone use most of
       the top's 1.2%.
     - high
     - TopMetal2 straps run north to south over every engine, joined to
       its TopMetal1 supply pins along their length.
     - ``runs/top_floorplan_ir`` (``make top-ir-floorplan``), then the
       drop checks of ``runs/engine_signoff`` and ``runs/top_signoff``
   * - R3
     - The upper SRAMs were mirrored and the lower ones not, so every
       SRAM pin edge faced away from the band and 1,392 SRAM nets needed
       the centre gaps.
     - high
     - Upper pair R0, lower pair MX.
     - ``scripts/check_engine_floorplan.tcl`` (pin edge faces the band,
       ``make engine-check-floorplan``), its flipped SRAM case (``make
       engine-check-floorplan-bad``), ``runs/engine_floorplan``
   * - R4
     - A tiny, oversize or overlapping fragment of datagram B poisoned
       or replaced the live context of datagram A at the same index. A
       stale context was poisoned instead of reclaimed.
     - high
     - The entry's state is decided before the descriptor, and a live
       entry of another identity is never written.
     - ``+test=rules``, every rule against every entry state, and normal
       datagrams under a tiny-fragment flood, and ``+test=random``
   * - R5
     - An engine scrubber freed an entry that the descriptor before had
       just poisoned, and at full rate it never ran, so a 16-bit time
       could wrap.
     - high
     - 32-bit context time, reclaim on lookup only, no engine scrubber.
       The bank scrubber runs through the bank pipeline and forwarding.
     - ``+test=rules`` (reclaim across a wrap with a small tick),
       ``+test=budget`` (window changes and the scrub under requests of
       one key)
   * - R6
     - ``rst_n`` falls after a write is accepted and BVALID never rises.
       ``aresetn`` falls just before a held request is sampled and
       register 0 is written.
     - high
     - Accepted accesses complete with SLVERR. Bridge registers reset
       synchronously in their own domain, and the slave's request
       register alone decides, at a handshake that the pins show,
       whether an access is taken, with the address and data copied
       before the ready signals rose.
     - ``+test=resets``, each reset alone during traffic and an access
       in the first cycle after it. It failed the top's first whole run
       in ``runs/top_signoff`` on the ready signals after ``aresetn``,
       and passes the second. ``aresetn`` as the master drops a write
       and moves its address and data to six registers in turn, for
       masters whose reset is asynchronous and synchronous
   * - R7
     - ``pwr_good`` falls during the settle count and isolation is
       released on an unpowered engine. If it never rises, the
       sequencer waits for ever.
     - high
     - Settle restarts while ``pwr_good`` is low, release needs it high,
       a fall later is a fault, and a time-out ends the wait.
     - ``+test=power``, and the isolation run of the final netlists
       (``runs/isolation``, ``make iso-netlist``)
   * - R8
     - MBIST_RUN during traffic moves the SRAMs to their BIST port in
       mid-operation. In standby the clamped engines never report done.
     - high
     - BIST is a request to the sequencer, which drains, wakes the
       engines if needed, keeps an idle cycle around each enable change
       and clears the tables afterwards.
     - ``+test=mbist``, during the flood and from standby, with an
       assertion in the SRAM wrapper
   * - R9
     - About 250 engine pins pass a 91 um gap between the upper SRAMs,
       60 to 85% of its Metal2 and Metal4 tracks.
     - medium
     - A pin channel derived from the pin count, 198 um for the 353
       pins of the interface.
     - ``scripts/check_engine_floorplan.tcl`` (channel width, ``make
       engine-check-floorplan``), ``runs/engine_floorplan``
   * - R10
     - The hash key is written during traffic, so later fragments land
       at another index and budgets restart mid-window.
     - medium
     - The key can be written only in OFF, and tables are cleared on
       every wake.
     - ``+test=power``, a key write during traffic
   * - R11
     - All ports send to one destination, and port A of a bank reads the
       address that port B writes at the same edge.
     - medium
     - Port A stays idle on that address, and forwarding supplies the
       value.
     - ``+test=budget``, single-destination flood, with an assertion in
       the bank wrapper
   * - R12
     - A last fragment that ends below data already received was
       forwarded.
     - high
     - It is oversize, and the context is poisoned.
     - ``+test=rules``
   * - R13
     - Different destinations in one bank held the ports below 60 Mpps,
       since a request joined only the youngest queue entry.
     - high
     - A request joins any ungranted entry of its engine with the same
       key, and an answer store returns the answers in order.
     - ``+test=budget``
   * - R14
     - Joined requests produced answers that credits did not limit, so
       answers could be lost.
     - high
     - An engine holds at most 12 unanswered requests, and the answer
       store has 12 slots per engine.
     - ``+test=budget``, requests that join at the grant in a loaded
       bank, with an assertion on the answer slots in the budget queue
   * - R15
     - Scan shift could drive ``pwr_sw_en`` low and switch VDD_SW off.
     - high
     - ``pwr_sw_en`` is held high while ``test_mode`` is high.
     - ``+test=power``, and the scan shift simulation of every chain
       (``make check-scan``, ``runs/own_checks``)
   * - R16
     - A power loss left accepted packets without a verdict, and the
       parser held them for ever.
     - high
     - The top keeps the accepted handles of each port and answers
       each with verdict 9 after a power loss.
     - ``+test=power``, loss during the flood
   * - R17
     - The 65,535-byte limit ignored the IPv4 header.
     - medium
     - The end limit is 65,515 bytes.
     - ``+test=rules``, ends of 65,515 and 65,516 bytes
   * - R18
     - A switched-off engine floated the top's ``scan_out`` pins, because
       the engine chains reached them without a clamp.
     - high
     - Each engine's four scan outputs pass a clamp like its functional
       outputs, and the engine chains are joined to the top's scan pins
       in the RTL (cb123ec).
     - ``runs/isolation`` with the scan outputs forced unknown (``make
       iso-netlist``, failing case ``make iso-bad``), and
       ``scripts/check_top_floorplan.tcl``, which traces each chain
       through its clamps (``make top-check-floorplan``)

Reading of the requirements
---------------------------

Each rail enters at five TopMetal2 taps. For VSS this is read as five
taps in all, three on the south edge and two on the north edge, which is
the stricter reading. ``scripts/check_top_floorplan.tcl`` holds the tap
count and edges, and ``runs/top_floorplan_ir`` takes the taps as the
only sources.
