Design review
=============

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through it and reported only faults they could
show. A second review of the plan added six more cases. The tables keep each
failing case, its severity, the fix (or why there is none) and the test or run
that covers it. Runs of the testbench are named by their plusargs
(``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 35 15

   * - item
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - A one-sided reset replays the bridge's held frame, or stops the ring while the core is held in reset.
     - Four-phase level handshake, each reset synchronized into the other domain, either reset clears both halves, frames claimed during a core reset complete at once with error.
     - ``test=reset``
   * - R2
     - serious
     - With ``rel_ready`` low for 66 ms a new head at 542,144 sorts ahead of the root at 10,000, and after 2^19 ticks the root stops being due.
     - Scheduler time that never leads the root by more than 2^17, a lag counter, ``desc_ready`` low while the lag is not zero, sticky ``overdue`` bit.
     - ``test=overdue``
   * - R3
     - serious
     - ``now`` from a local divider drifts, and a core reset restarts it, turning a 1,000-tick delay into 0 or 77 ms.
     - ``desc_now`` from the parser, registered without reset. The post-reset sweep writes L = now - 2^17.
     - ``test=core_reset``
   * - R4
     - serious
     - Idle flow with L = 100,000 and a packet at 362,000 drawing 2^18 + 200 reads as earlier than L and is clamped to 100,000.
     - Age clamp at the ingress and the flow-state sweep, both at 2^17.
     - ``test=draws``
   * - R5
     - serious
     - A frame served by the first instance at hop 0 is claimed again by the second.
     - Claim only hop 0 with request status. Decrement every other frame's hop.
     - ``test=ring``
   * - R6
     - serious
     - L8 read to L9 address misses the half cycle by 0.34 ns at ss.
     - Parallel compares picked by a registered address match, one address index for the chosen-child bit, compares at the band corner, level 5 write register.
     - placed timing run in ``runs/``
   * - R7
     - minor
     - The last table segment was flat.
     - Index scaled by 127, so every segment interpolates.
     - ``test=draws``
   * - R8
     - minor
     - A head with flow 0 reads as an empty root and hides a due flow.
     - Drop flow-0 descriptors and discard flow-0 heads, both counted.
     - ``test=heap``
   * - R9
     - minor
     - An arithmetic shift froze the jitter at -100 at rho 255.
     - Round to nearest, on a normalized sample (second review, case 3).
     - ``test=draws``
   * - R10
     - minor
     - The macro stack was taller than the core.
     - Band of about 230 um, core height derived from the stack.
     - floorplan check
   * - R11
     - minor
     - Spare cells were 2% of the cell area.
     - Clusters sized to 3% of the cell area, one within 150 um of every flop.
     - spare-cell report
   * - R12
     - minor
     - SRAM address and mask pins have a 40 ps slew limit that no cell meets.
     - Held to the SDC's limit, listed with the reason, a buffer at each pin.
     - sign-off ``electrical``
   * - R13
     - minor
     - A packed north row leaves no room for west-face pins.
     - Gaps of at least 60 um.
     - floorplan check, global route run
   * - R14
     - minor
     - The SRAM read margin rests on a typical view.
     - None: the margin is an estimate, stated with the figures.
     - documents
   * - R15
     - minor
     - Block met5 straps could short to the chip grid.
     - Straps at the chip grid's pitch, width and offset.
     - integration notes, stage 1 check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 40 14

   * - case
     - failing case
     - fix
     - covered by
   * - 1
     - A core reset empties the heap but not the buffer manager's queues, so backlogged flows hang.
     - Interface rule: the buffer manager returns the head of every non-empty queue again once ``head_ready`` rises after the sweep.
     - ``test=core_reset``
   * - 2
     - After a long stall only the root stays due, and a later held head reads as future for 133 ms.
     - Scheduler time and lag (as R2), so every held head stays comparable and leaves at once.
     - ``test=overdue``
   * - 3
     - Rounding the recurrence to whole ticks freezes the jitter at high correlation.
     - Recurrence on a normalized sample of +/-2047, scaled by the span afterwards.
     - ``test=draws``
   * - 4
     - Both instances draw the same sequence, so a round trip has twice the variance.
     - Ring-writable seed registers, and an integration rule to seed the instances differently.
     - ``test=draws``
   * - 5
     - A reset in one domain changes the bridge's held address or data while the other domain reads it.
     - Holding flops have no reset and load only at a new request.
     - ``test=reset``
   * - 6
     - The respin's reorder option lets a head older than half the wrap enter the heap as future.
     - Heads older than 2^17 against the scheduler time are raised before they enter the heap.
     - ``test=overdue``
