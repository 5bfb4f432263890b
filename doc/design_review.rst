Design review
=============

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through it and reported only faults they could
show. A second review of the plan added six more cases, the revision B
plan had a review of its own, and the closure of the base added what its
path reports showed. The plan for D4 and then its specification were
reviewed the same way. The tables keep each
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
     - Four-phase level handshake. Each reset clears its own domain at once and reaches the other domain through two flops on that domain's clock, which clear that domain's half of the bridge in step with its clock. Frames claimed during a core reset complete at once with error.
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
     - Claim only hop 0 with request status. Decrement every other frame's hop. A claimed frame leaves served or errored, also when a core reset meets it.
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

Revision B review
-----------------

The revision B plan (a metal-only respin with a per-profile reorder bit and a
sticky backlog flag) was worked through from the requirements, the
specification and the interface description alone. Where a finding asked what
the base does, the answer was taken from the frozen RTL and the routed base of
run r05, and each fix is in the documents. No base RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 35 15

   * - item
     - severity
     - failing case
     - fix
     - covered by
   * - B1
     - high
     - A packet of profile 3 with PROFILE[3] bit 20 set reaches its write-back cycle. With the eight bit-20 flops taken to be at the west end (west of x = 610 um) and the clamp select under FS0 and FS1, the 8:1 reorder mux spans 1.5 to 2.9 mm and needs 7 to 13 ns against a 12.82 ns cycle.
     - None needed in the base, because the case's placement premise does not hold. The bit-20 flops are placed at x = 1,018 to 1,089 um, y = 492 to 620 um, beside the held profile flops (x = 1,145 to 1,148 um) and about 0.75 mm west of ``u_jitter.order_clamp`` (x = 1,821.6, y = 677.3 um). The mux stays beside those flops and one wire of about 0.75 mm reaches the select.
     - revision B sign-offs (records r08 to r10)
   * - B2
     - medium
     - Second-review case 6 with ``rel_ready`` held low from tick 262,000 to 562,144. Read as ending 2^19 behind ``sched``, the raise misses P2 (562,134 behind), which then leaves 124 ms late. A reorder head can come back 397,310 ticks behind without a stall, so a stall of 126,978 ticks would be enough.
     - Documented limit. The raise compares against ``sched - 2^17`` and so reaches 655,360 ticks behind ``sched``, and the case's P2 (562,134 behind) is raised. With reorder in use every head is raised if it comes back within 655,360 - 397,310 = 258,050 ticks (66.1 ms) of the later of its packet's ``desc_now`` and the release time of the packet before it, with the release latency and every stall counted. Without reorder that limit is 655,360 - 2^17 - 2,047 = 522,241 ticks (133.7 ms), because the order clamp keeps a head at its flow's previous release time, which can lie up to 2^17 + 2,047 ticks behind the ``now`` that took it.
     - ``test=reorder_stall`` (a stall inside the window releases P2 at once; one to 700,000, beyond it, leaves P2 waiting as future, as stated)
   * - B3
     - low
     - Case 6 as written. P2 enters at ``sched - 2^17``, so ``room`` is 0 while it is the root. If ``now`` advances then, ``lag`` becomes 1, ``overdue`` is set and ``desc_ready`` drops until the pop, now in normal traffic.
     - The effect on ``overdue`` and ``desc_ready`` is listed with revision B's differences. No RTL change.
     - ``test=reorder`` (case 6, ``overdue`` set, ``backlog`` clear)
   * - B4
     - low
     - The heap holds one entry (flow 7, time 100) with ``sched`` at 200, and it is released. If ``root_due`` did not need a valid root, the empty root (time 0) would read as due and set ``backlog``.
     - ``root_due`` is defined as a valid root (flow not 0) that is due, as the base computes it. The release of the last entry is in the table of ``backlog`` events (bit unchanged).
     - ``test=backlog``
   * - B5
     - medium
     - A STATUS read claimed in the first clk_ring cycle after ``rst_core_n`` rises may get status 2 or be served, and no delay is given. A frame in the bridge when ``rst_core_n`` falls has no stated outcome, and the reset table and the clock section disagree on which halves of the bridge a core reset clears.
     - Stated from the base RTL. A claimed frame gets status 2 until the node's copy of the reset is released at the second clk_ring edge after the rise (the third when the rise meets the first edge's capture window). A claimed frame whose answer the node takes by the second clk_ring edge after ``rst_core_n`` falls leaves with status 1, and any other leaves with status 2 at the third. Each reset clears its own half of the bridge at once and the other half at the second edge of that half's clock, in the reset table as in the clock section.
     - ``test=reset``
   * - B6
     - low
     - With the kit's areas a cluster takes 65.06 um2, so 175 clusters would be 3.5% of 277,900 x 1.17 um2. The 3.7% for 200 clusters and the 3% for 175 also disagree.
     - Restated with the kit's areas and the measured share: 175 clusters, 1,400 cells, 11,386 um2, 3.13% of the final 363,866 um2 (run r05). The final area is above 277,900 x 1.17, because repair, the clock tree, hold buffers and diodes added more. The 200-cluster comparison is dropped.
     - spare-cell check (run r05)
   * - B7
     - low
     - Software reads ID on revision B to learn the revision and gets the base value.
     - ID is described as block identity only. The revision comes from the chip's stepping.
     - documents
   * - B8
     - low
     - With ``PROFILES`` at 6, a ring write of 0x00100000 to PROFILE[6] and a read of it or of CNT_PROFILE[6] have no stated status or data.
     - Stated from the base RTL. The PROFILE, CNT_PROFILE and CDF addresses of every absent profile are unmapped (status 2, data 0, nothing stored) for any count below 8.
     - not covered: the testbench builds the block with ``PROFILES`` at 8 only
   * - B9
     - low
     - The ``backlog`` flop and the flop that remembers the transfer are spare flops. On a branch behind a clock gate they could miss a clear or a set, and inserted after stitching they stay outside the chains.
     - In the routed netlist of run r05 every spare flop's CLK reaches the clk_core pin through clock buffers only. The used spare flops stay unscanned (SCE and SCD tied) and are listed as such, because a chain would have to be re-stitched in metal, which changes the base chains' order and the scan shift check's lengths.
     - routed netlist (run r05), scan shift check
   * - B10
     - medium
     - Found by timing the first revision B layout at ss. With the reorder bit selected from the live words in the write-back cycle itself, the 8:1 mux of spare mux2 cells spreads over about 400 um (one mux2 a cluster) and its output crosses about 650 um to the clamp select in the same cycle: setup missed by 0.43 ns and slew reached 1.29 ns on the router's extraction.
     - The bit is sampled in cycle 6, the cycle before write-back, into a spare flop without reset or enable beside the clamp select, so the mux and the long wire have a cycle of their own. The specification and the requests-that-meet row say cycle 6.
     - revision B sign-off, ``test=reorder``

The cases below were worked as well and showed no fault.

=========  ======================================================================
unit       cases without a fault
=========  ======================================================================
reorder    reorder at 0 in every profile (as the base but for STATUS bit 3), one
           profile set with one flow (A, B and C of the specification's example)
           and with two flows, two packets of one flow four cycles apart with the
           bit set on either, the draws with the bit at 0 and 1, a disabled
           profile with the bit set, a PROFILE write served between the lookup
           and write-back cycles, case 6 without a stall, the range of heap times,
           and the OR at the clamp select against its 1 ns of slack
backlog    back-to-back releases, a release after a long stall, an insert at the
           transfer edge, each kind of STATUS write, a set against a clearing
           write, a read in the sampled cycle, a core reset alone, a ring reset
           alone, the sweep after a core reset, and the reset values of both new
           bits
=========  ======================================================================

Closure of the base
-------------------

The worst path of each class, the respin touch points and the SRAM read margin
were measured on the routed base of run r06 (``make report-paths``). These
findings came out of them.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 35 15

   * - item
     - severity
     - finding
     - fix
     - covered by
   * - C1
     - low
     - The sign-off's setup figure (+0.400 ns) is level 4's compare and select, from level 6's stage register through level 5's pending write and level 4's bypass into the 20-bit compare and level 5's address match, 10.9 ns of cells. The plan expected the SRAM stages to bind. Level 4 is the one flop level whose children come through a write register, and it compares the bypassed entry in series.
     - None needed, since setup is met. The half-cycle SRAM paths follow at +0.511 ns (L7 read) and +0.666 ns (L9 address). The README had marked +0.400 ns as resting on the SRAM view, which this path does not, and now says so.
     - run r06, ``make report-paths``
   * - C2
     - low
     - The SRAM read margin was only called unknown. As a figure, the reads tolerate a view clock-to-output of 0.87 ns (L7) to 4.0 ns (CDF0), and the older 32x256 macro's 100 C view gives 5.9 to 7.8 ns.
     - The margin table is in the specification (Memories) and the integration notes, as an estimate. No installed view of the macros used here is hot, so it stays an estimate.
     - run r06, ``make report-paths``
   * - C3
     - low
     - The clamp select has +6.633 ns of setup slack at ss, against the 1 ns the respin needs, but ``root_due``, which the backlog flag taps, has only +1.164 ns, because it also feeds the pop decision and the root's vacancy count.
     - None in the base. The revision B patch must load ``root_due`` lightly, and its sign-off times that path.
     - run r06, revision B sign-off

Closure of revision B
---------------------

Revision B's first sign-off (run r08) left slew and load misses on the ECO's
spare cells. Reading the misses, the spare map and the trial layouts gave
these findings.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 35 15

   * - item
     - severity
     - finding
     - fix
     - covered by
   * - C4
     - high
     - One spare and2 drove the reorder mux's selects across four clusters (1.75 ns at ss, 116 fF against 98.9 fF), and other repeaters stood 140 to 560 um from the loads that they served: the repeater split asked for a spare at a point and took the nearest, which was often beyond the loads or back toward the driver, and it gave up without a word when none was near.
     - Buffering by cover: the farthest load goes with the most loads that one free repeater nearer the driver reaches within its span, so every stage keeps to its span as placed, and a net left over is named in the log. A mux2 with its data inputs joined and two inverting gates of one cluster serve as repeaters too.
     - runs r09 and r10, revision B sign-off
   * - C5
     - medium
     - The new flops were placed by an estimate that read the flop's clock arrival as ``arrival_max``, the later, falling edge (10.3 ns for 4.0 ns), so the reorder flop sat by the clamp select, 0.75 mm from its mux tree, and the tree's output crossed that distance through five repeaters.
     - The estimate takes the rising edge; the reorder flop now stands beside its tree, and only its output runs to the select, which has the slack.
     - runs r09 and r10
   * - C6
     - medium
     - Existing drivers were given new loads by a rule of thumb (two pins within 160 um). One of them, ``_1601_``, was already near the limit, so a repeater 217 um away on its net broke it (1.18 ns at ss on a trial layout).
     - The stage reads the slow corner's extraction of the routed base and lets an existing driver take new loads only while its slew, scaled by the added load, stays under 0.6 ns; a combinational driver at its limit keeps its load and a spare of its own type copies its signal for the new loads.
     - runs r09 and r10
   * - C7
     - medium
     - A nor2 or nand2 spare cannot reach the next cluster (140 um) within the slew limit, and the backlog step maps to four nor2 gates, one a cluster. A weak gate and its load in two clusters, with no free repeater between, left 1.02 ns at ss (run r09).
     - The gate assignment weighs each net by its driver and moves a weak gate with the chain of its single consumers, or with the new flop that it drives, into one cluster.
     - run r10
   * - C8
     - medium
     - Both changes take their inputs from the same few clusters (x 900 to 1,200 um, y 360 to 640 um). The buffering took repeaters first come, first served, so the select repeaters of the mux tree used up the cluster beside the bit-20 flops, and the repeater that taps the bit-20 flop of profile 3 was left 283 um from its mux (0.789 ns at ss, run r10). A net with no repeater in reach was left unbuffered even where one fell only a few um short.
     - Buffering runs in rounds: a round that leaves a stage beyond its span is undone, and each cluster that could have served that stage costs more in the next round, so that nets with another way leave it to the net that has none; the best of six rounds stands. Where no repeater reaches within its span, the one that falls least short serves. The reorder step now ends with no stage beyond reach.
     - run r11, revision B sign-off


Derivative D4
-------------

The plan for D4 (four profiles, seven macros, both revision B changes in the
RTL) was worked through against the base's floorplan, scripts and builds.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 35 15

   * - item
     - severity
     - failing case
     - fix
     - covered by
   * - D4-1
     - high
     - With CDF1 gone, 45% utilization gives a core about 3,780 um wide, but the base's south row starts at 1,500 um with 100 um channels and keeps 300 um east of L9, which needs at least 4,222 um. Stage 1 stops, or a wider core fails the utilization check.
     - D4's south row starts from the core width (1,035 um from the west edge), and the aspect is about 3.15:1.
     - run r13, D4 floorplan check and placed picture
   * - D4-2
     - high
     - The north row, the macro patterns and the clk_core pin place name CDF1, so a seven-macro netlist stops at stage 1, and editing those base files changes every base stage input.
     - D4 has its own settings and floorplan patch, applied to a copy of the flow. clk_core enters in the FS0 to FS1 gap.
     - ``make release-hashes`` in ``make signoff``
   * - D4-3
     - high
     - Nothing sets ``PROFILES`` to 4, and the bench fails at 4: the workload loads table 5 and PROFILE[5], the model keeps eight words, reset tests touch profile 7's table rows, and the reorder test uses profiles 4 and 5.
     - ``PROFILES`` is 4 in D4's RTL, bench and model copies. The bench and model take the count and test profile[2] ignored and profiles 4 to 7 unmapped.
     - D4 bench, coverage and mutants in CI
   * - D4-4
     - high
     - Revision B applies every ``eco/rtl_*.patch`` and fingerprints rtl/, tb/ and model/. A D4 patch in eco/ would turn revision B into a four-profile design, and new files in constraints/ or flow/ enter every base stamp.
     - D4's patches are in p4/ and its flow settings in flow/p4/, outside those patterns. A check compares the base's and revision B's final DEF and GDS with release 1.0's.
     - ``make release-hashes`` in ``make signoff``

The D4 section of the specification was then reviewed on its own, hunting
faults at limits, errors and mode changes. The review found no fault in D4's function: profile[2] is dropped at the ingress, point
i + 1 never passes row 511, the unmapped ranges begin and end where the
specification says, an unmapped write stores nothing, and the three flops
behave alike in both resets and in scan. The findings were in how D4 is built,
verified and handed over.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 35 15

   * - item
     - severity
     - failing case
     - fix
     - covered by
   * - D4-5
     - high
     - The RTL default alone does not make the testbench four-profile. Its own count stays 8, so it writes CDF[0x0600] and counts a profile 6 descriptor in CNT_PROFILE[6], which D4 answers with status 2, and the model took the profile word and counter from the raw field.
     - The count is set in the RTL copy, the testbench package and the model's argument, with D4's vector files written at 4. The ring test reads every profile address, so a count that differs from the design's fails it. The bench checks profile 4 to 7 descriptors on table, word, reorder bit and counter.
     - D4 bench; the 4-profile bench against the 8-profile RTL fails six tests
   * - D4-6
     - medium
     - The interface describes only the base and revision B: it does not say how profile[2] and CNT_PROFILE behave at 4, that D4's chains hold the three new flops, or how software tells D4 apart.
     - A D4 subsection in the interface.
     - *boryeong-drs interface*, Derivative D4
   * - D4-7
     - medium
     - The integration notes give the base's clock insertion (4.25 ns mean at ss) and read margin, with a CDF1 row. A chip tree built to the base's figures would miss D4's own insertion, which differs (4.13 ns mean at ss on D4's routed block), by that difference at every port.
     - D4's own insertion and skew at each corner and mode, and its own SRAM read margin.
     - run r13, own clock check
   * - D4-8
     - low
     - The base's spare rule (the gate count nearest the share) gives D4 four gates a cluster, 2.92% of the final cell area, under the 3% target.
     - D4 takes the first gate count that reaches the share (five), 3.26% of the final area.
     - run r13, own spare check
   * - D4-9
     - low
     - D4 inherits the base's die-area goal of 5,290,000 um2, so it could grow 15% unnoticed, and its 3.15:1 aspect is not explained.
     - A die-area goal of 4,600,000 um2 in D4's configuration, and the aspect explained in the specification.
     - D4 sign-off, goals
   * - D4-10
     - low
     - The D4 section cites a review item and a run that had no entry yet.
     - The entries are written (this table, run record r13).
     - this table
   * - D4-11
     - low
     - Base figures that no longer hold for D4 (eight macros, CDF1's rows, sizes, spares, read margin) stand unmarked, and "ordinary flops" can be read as flops with a reset pin.
     - The D4 section names what it replaces, and says the three flops are scan flops without a reset pin.
     - specification, Derivative D4
   * - D4-12
     - low
     - "Inputs that D4 does not change" holds for the layout, not for the testbench and model, which the base and revision B share.
     - The sentence names the layout inputs, and the base's and revision B's benches, coverage and mutants run again on the changed testbench.
     - CI; runs r14 and r15

Revision B on the scan chains
-----------------------------

The plan to put revision B's three spare flops on the clk_core chains was
worked through against revision B's ECO check, the floorplan check's chain
walk, the shift simulation, the spare check and the release hashes. S-6 to S-8
are the review's lesser points.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 35 15

   * - item
     - severity
     - failing case
     - fix
     - covered by
   * - S-1
     - high
     - Revision B's ECO check freezes every scan data pin and scan output, so moving B's SCD to a new flop's Q reports a changed scan point on three chains, spare delay gates fail the spare count, and the check's model still ties SCD and SCE low.
     - A third step, the scan stitch, writes an explicit edit list. Its own check requires the netlist to differ from the backlog step's by exactly those edits, with every other pin, scan points included, unchanged.
     - ``make revb-check``; a netlist with one more scan input cut fails it
   * - S-2
     - high
     - The chain walk skips instances named as spares and passes only repeater cells, so it stops at the first stitched flop and reports every flop after it as on no chain.
     - The walk passes through spare flops that the spare map marks used and through spare gates marked as scan delay.
     - revision B's floorplan check and chain order
   * - S-3
     - high
     - "Every flop on a chain" either fails on revision B's 172 unused spare flops or, with all spares exempt by name, lets release 1.0's three unscanned flops pass.
     - Only spare flops with an empty used column are exempt. Revision B's chain report and order are written from its routed netlist. The backlog step's result, whose three flops are on no chain, must fail.
     - revision B's floorplan check and scan shift, each with the backlog step's result as bad input
   * - S-4
     - high
     - The clock gates' SCE pins are on ``test_mode``. A new flop joined there passes the func proofs, both sign-off modes and the shift simulation, but takes SCD in capture.
     - The SCE source is traced from the ``scan_en`` port, at the port's polarity, and must lie off ``test_mode``'s tree. The proof holds only ``scan_en`` at 0.
     - the stitch check; the proof of a netlist with an SCE on ``test_mode``'s tree fails
   * - S-5
     - medium
     - The amended ECO changes revision B's final DEF, so the release-hash check against release 1.0 fails.
     - Each configuration is held to the hashes of its latest release, now release 1.4 for all four. The files of earlier releases stay in ``runs/`` and build at their own commits.
     - ``make release-hashes``
   * - S-6
     - low
     - The reach of the unused spare flops was only a note (release 1.0's revision B passed at 160.0 um).
     - The spare check judges it for revision B. On release 1.0's base it stayed open at 160.0 um (run r16). The base of release 1.4 adds spare clusters beside the respin's inputs, and every flop lies within 147.8 um of an unused spare flop.
     - runs r16 and r24; revision B's spare check (the half-used map fails it)
   * - S-7
     - low
     - A base hold buffer on a cut link would be left driving nothing.
     - The link's buffers stay at B and the first one takes its input from the new flop's Q.
     - the stitch step's rule
   * - S-8
     - low
     - A spare flop's Q or a weak spare gate cannot drive a long branch, so choosing links by chain balance first can break slew.
     - Links are chosen by added wire and the flop's output tree first, and by chain balance only within 50 um of the shortest.
     - the stitch log and revision B's sign-off

The amended specification was then reviewed on its own, in one pass,
hunting faults at mode changes (shift, capture, ``test_mode`` and reset during
shift). The review found the new flops' capture behaviour sound: their D cones
hold flops and ports only, they clock on every edge in every mode, and the
proof with ``test_mode`` free covers the reset bypass and the open clock gates.
The findings were in how the step is built and how the test modes are stated.
SR-7 was found in the same pass over the routed base.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 35 15

   * - item
     - severity
     - failing case
     - fix
     - covered by
   * - SR-1
     - high
     - Release 1.0 put the release-transfer flop in the south channel, 281 um from the nearest chain flop. Any link adds over 560 um of scan wire, beyond what a spare flop's Q drives, and loads a flop that drives ``rel_flow``.
     - The stitch ranks links by added wire and lets a flop's output tree exceed the drive span by 50 um where none stays within it. Counting the scan wire in the backlog step was tried and moved its logic past the slew limit (run r16). The link adds 571 um, and its slews are 0.637 ns at most.
     - the stitch report; revision B's sign-off, electrical and slack
   * - SR-2
     - medium
     - "A two-input gate with both inputs on the link" includes nand2 and nor2, which invert the chain, and hold was asked at ff only.
     - Delay gates are and2_1 or or2_1 with joined inputs. Hold is met at ff and ss.
     - the stitch step's rule; the shift simulation; shift hold in sign-off
   * - SR-3
     - high
     - The ``scan_en`` tree is built of inverter pairs, so a trace through buffers alone reaches no net that feeds an SCE pin, and a trace that ignores inverters can join a net of the wrong polarity.
     - The trace passes buffers and inverters and keeps only nets of the port's polarity that already drive SCE pins.
     - the stitch check (SCE on ``scan_en``'s tree at its polarity); the proof
   * - SR-4
     - medium
     - Both sign-off modes hold ``scan_en`` constant, so the new SCE joins are neither timed nor slew-checked, and the text gave no capture mode or ``scan_en`` timing.
     - Capture is in the mode table. ``scan_en`` changes with the clocks stopped, at least one shift period before the next clk_core edge. The step reports the slew at each new SCE with the constant dropped.
     - the stitch report
   * - SR-5
     - low
     - The interface said that three chains each grow by one flop, but the choice rule can put two flops on one chain.
     - The interface says a chain grows by one flop for each flop it takes, and refers to the chain order view.
     - *boryeong-drs interface*, Metal-only respin notes
   * - SR-6
     - medium
     - In ``test_mode`` the backlog flag reads ``rst_core_n`` as data through the reset bypass, which no base flop does, and the text held only the core reset during shift.
     - Both resets are held high in every shift and capture, and the resets are tested by patterns of their own.
     - specification and interface (no capture simulation was run)
   * - SR-7
     - high
     - Some base links run through buffers that also drive functional loads. Moving such a buffer to the new flop's Q would carry function onto it.
     - A link is taken only if its buffers drive nothing else.
     - the stitch step's rule; the proof

Speed grade F85
---------------

The plan for F85 was reviewed for operation, limits, mode changes and budgets
before any RTL change. F-1 to F-3 and the lesser points below come from that
review. The first placement then met every class, so no RTL patch was made,
and each rule below stands for any later fix.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 35 15

   * - item
     - severity
     - failing case
     - fix
     - covered by
   * - F-1
     - high
     - A port register on the head link makes ``rel_valid`` rise up to five cycles after a head transfer (``test=reorder``, "more than 4"). A skid on the release link lets a second due head be popped while the first waits for ``rel_ready``, so ``test=backlog`` finds the flag clear and the release latency reaches 5.
     - No register or skid on the head and release links. A head path that needs time comes from taking the input register's enable off its clock gate. None was needed: the head input signs off at +0.545 ns and the gate's enable at +0.820 ns.
     - ``test=reorder``, ``test=reorder_stall`` and ``test=backlog`` at 11.76 ns (pass); head_* in and rel_* in classes (run r20)
   * - F-2
     - high
     - A flow-state sweep moved a cycle earlier reads in phase 3 against the packet's write to the same row and writes ``now - 2^17`` over the packet's new last release time, so the flow's next packet escapes the order clamp.
     - The sweep keeps its read in phase 0 and its write in phase 2. A write-enable fix stays inside phase 2. None was needed: FS0 and FS1 write sign off at +1.225 and +0.642 ns.
     - the testbench model's check of every tagged release time against the order clamp and a last release time that the sweep may have raised, and the CNT_ORDER_CLAMP count, in every run at 11.76 ns (pass); FS0 and FS1 write classes (run r20)
   * - F-3
     - high
     - A heap level whose compare and select take two cycles lets the pop two cycles behind read children that the pop ahead has not yet written, so entries are lost. Keeping it correct would halve the rate to 10.6 Mpps.
     - Every level keeps compare, select and write-back in one cycle, and a fix shortens paths inside the cycle. None was needed: levels 0 to 5 sign off at +0.503 ns (level 4) and above, and the SRAM stages at +0.538 ns (L7 read) and above.
     - ``test=heap`` and ``test=workload`` (21.259 Mpps) at 11.76 ns (pass); levels 0 to 5 and L6 to L9 classes (runs r19 and r20)
   * - F-4
     - low
     - L7 read to the level 6 stage was expected at about -0.02 ns, below what the typical SRAM view gives.
     - F-3's fix would serve it. Measured, it met: +0.527 ns at the first placement and +0.538 ns at sign-off, tolerating a view clock-to-output of 0.88 ns.
     - L7 read class and the SRAM read margin (``make report-paths-f85``)
   * - F-5
     - low
     - The tagged outputs' before-slack at 78 MHz came from the path report before its output fix.
     - Their before-slack is F85's own first placement: tag_* out +1.266 ns with the tree, and +0.866 ns at sign-off under the sign-off's reading.
     - tag_* out class (runs r19 and r20); ``make report-outputs`` for the stricter reading
   * - F-6
     - low
     - A die derived from 45% utilization would move F85 out of the base's slot, and a check that follows the die cannot fail on a wrong outline.
     - The settings fix the die at the base's 4,343.32 x 1,215.84 um, and the floorplan check holds the utilization that this die gives the first synthesis (45.05% +- 2 points).
     - F85's floorplan check; a DEF with a core a tenth lower fails it at 50.92%
   * - F-7
     - low
     - F85's constraints in ``constraints/`` would enter the base's stage stamps and rebuild the base.
     - F85's constraints, settings and flow patch stand in ``flow/f85/`` and reach the stages through a copy of the flow.
     - ``make release-hashes`` (base, revision B and D4 as released)
   * - F-8
     - low
     - A skid at the parser port would take a second descriptor while one waits in the ingress register, two within four cycles.
     - No skid. A descriptor waits in the ingress register until its slot ends, and ``desc_ready`` is then high only in the last cycle of the next slot. The flow-0 test would move behind the ingress register if the parser input needed time. It signs off at +0.573 ns.
     - desc_* in class (run r20); ``test=backpressure``
   * - F-9
     - low
     - An extra bench written for F85 would not count at a release.
     - F85 runs the locked bench. Coverage and mutants are drawn on F85's RTL and met by it. The two surviving mutants are the base's.
     - the sign-off's coverage and mutants (lines 100%, mutants 96.7%)
   * - F-10
     - low
     - A new port register needs hold repair at ff, and useful skew adds to it.
     - No port register was added and no useful skew was used. Hold signs off at +0.092 ns at ff.
     - the sign-off's slack at ff
   * - F-11
     - low
     - A fourth configuration could push CI past its limit.
     - CI runs F85's lock, design, bench, coverage and mutants and its flow through placement with the floorplan check. Its time from a clean clone is in run record r20.
     - ``make ci``

The specification's section on F85 was then reviewed on its own against the
requirements, the plan and F85's limits, with the data of run r19 at hand. The findings below were taken into the
section.

.. list-table::
   :header-rows: 1
   :widths: 6 9 45 40

   * - item
     - severity
     - finding
     - taken in
   * - SF-1
     - high
     - The section cited a sign-off whose only run ended in ``SIGNOFF FAIL`` for want of a recorded row, and a record not yet written.
     - The figures cite run r20, the clean-checkout sign-off with ``--record``. Run r19's trial sign-off is recorded as failing only ``record``.
   * - SF-2
     - high
     - "The routed block keeps the same order of classes" was false. Level 4 and the parser input lost 0.57 and 0.80 ns between placement and sign-off.
     - The table gives both figures and what moved.
   * - SF-3
     - medium
     - The 5% target had no stated source or meaning.
     - Stated as the rule for when RTL fixes stop.
   * - SF-4
     - medium
     - Level 4's cells compared a placed estimate with a routed figure, and synthesis's share was left out.
     - Routed against routed (9.64 against 10.89 ns), and synthesis at 11.76 ns named.
   * - SF-5
     - medium
     - +0.312 and +0.400 ns came from no table shown.
     - Named as the tree stage's own figure under the flow's constraints. Run r19 has the overflow lines.
   * - SF-6
     - medium
     - The first placement table is from a layout that the settings no longer build, and the command given makes only the ideal column.
     - Both said, with the command for each column.
   * - SF-7
     - medium
     - F-1 to F-3's bench runs were not named, and levels 1 to 3 were missing.
     - The table above names the runs. Levels 1 to 3 are in the section.
   * - SF-8
     - medium
     - The citation of F-1 to F-3 pointed at no entry in this document.
     - This section.
   * - SF-9
     - medium
     - Proofs, coverage, mutants and the two survivors were not stated.
     - A verification subsection lists them.
   * - SF-10
     - medium
     - No clock insertion, power or views for integrators.
     - *boryeong-drs interface*, Speed grade F85.
   * - SF-11
     - medium
     - "The scan chains are the base's" is wrong: F85 stitches its own 5,954 flops and has 171 clusters.
     - Reworded, with the chain order as a hand-off view.
   * - SF-12
     - medium
     - No run showed the other configurations unchanged, nor CI's time.
     - Runs r20 and r21 (release hashes, CI time).
   * - SF-13
     - low
     - Several targets had no measured figure.
     - A table of targets against figures.
   * - SF-14
     - low
     - The utilization sum left out the tap share.
     - Written out.
   * - SF-15
     - low
     - The read margins read as ss values, and L7's gain against the plan was not explained.
     - Reworded, with L7's cells against run r06.
   * - SF-16
     - low
     - The worst hold path was described as inside the jitter unit.
     - Ingress to jitter unit, in no class.
   * - SF-17
     - low
     - The router's extraction after the ECO reads one pin 0.04 ns over the slew limit where the sign-off passes.
     - Stated, with the sign-off's figure standing.
   * - SF-18
     - low
     - The tagged outputs and the head clock gate's enable had no figures.
     - Both given.
   * - SF-19
     - low
     - A comment in F85's flow constraints still gave the 12 ns crossing bound.
     - Corrected to 11 ns.
