r16: revision B's scan stitch, and three attempts at the spare reach
====================================================================

Revision B's three spare flops were put on the clk_core chains by the new
third ECO step, ``flow/revb/stitch.tcl``, on the routed base of release 1.0
(the build of runs r14 and r15, whose base is release 1.0's byte for byte).
Before that, the reorder and backlog steps were run again three times with
options that keep every flop within 150 um of an unused spare flop. Each run
was ``make THREADS=4 revb-route`` followed by the ECO timing of each step
(``flow/revb/timing.tcl``, router extraction, func constraints).

.. image:: r16_revb_routed.png

Revision B as kept (commit ``b83da0c``), which looks as the base does: the
stitch adds 9 pin moves and routes 12 nets again.

Spare reach
-----------

Release 1.0's revision B leaves four flops beyond 150 um of an unused spare
flop. spare_098_sdfxtp (the backlog flag) is the only spare flop within
150 um of ``u_jitter.u_lfsr.state[1]`` and ``state[5]``, and spare_100_sdfxtp
(the reorder sample) the only one within 150 um of
``u_delay.table_read_data[7]`` and ``[8]``::

    FAIL spare flop reach: 172 spare flops unused, farthest flop 160.0 um from one
         (u_jitter.u_lfsr.state\[5\]$_DFF_PN1_), limit 150 um

Each attempt below took the reorder and backlog steps from commit ``fc40ed0``
with its options set. Reach was kept by the steps' own rule in all three, so
the spare check was not run on them. Every one broke the 0.75 ns slew limit at
ss on the backlog logic, which release 1.0 meets.

=========================================  =================  ==========================================  ===========  ==========
steps' options                             reorder, release,  worst slew at ss (router extraction)        pins over    block setup
                                           backlog flops                                                  the limit    WNS
=========================================  =================  ==========================================  ===========  ==========
release 1.0 (kept)                         100, 010, 098      0.635 ns, none over                         0            +0.290 ns
1: reach kept, scan wire counted           078, 055, 075      ``eco_u_regs.backlog_seen`` 0.832 ns        10           +0.288 ns
2: and only untouched clusters             078, 055, 074      ``_1197_`` 0.79 ns (copy of ``_1601_``)     6            +0.288 ns
   and the copy within slew at its input   078, 055, 074      ``eco__1198_copy`` 1.032 ns                 2            +0.288 ns
3: and the copy weighed by its input and   078, 055, 074      ``_1197_`` 1.093 ns, ``eco__1197_rep1``     9            +0.289 ns
   its loads, its input buffered                              0.872 ns
scan wire counted alone (reach not kept)   100, 055, 098      0.838 ns                                    9            +0.065 ns
=========================================  =================  ==========================================  ===========  ==========

The cause is the same each time. Once the backlog flag leaves cluster 098, its
register-read logic is placed toward the new flop, in clusters whose gates the
reorder mux has already taken, because the reorder sample has left spare_100
too. The flag's read path needs a copy of ``_1601_`` (its own output
``_1198_`` is at its limit). No spare then lies within reach of both the
copy's input ``_1197_``, which a weak nand drives, and its loads: near the
input, the copy's output runs 280 um (attempt 2), and near the loads, the
input net breaks the limit, with or without a repeater (attempts 1 and 3). A
fourth run, with only the scan wire counted, moved the release-transfer flop
and the gates that follow it and broke the same net. Revision B therefore
keeps release 1.0's steps, and its spare-flop reach of 160.0 um stands in
``signoff/pending`` as ``drs_revb-spare-reach``.

Stitch
------

The stitch cuts one link per flop and moves no base hold buffer, since none of
the three chosen links runs through one. 60 of the 5,828 clk_core links were
passed over, because their path runs through logic or through a buffer that
also drives function. No link needed a delay gate. Slew is at the link's
capturing pin and at the new SCE, with ``scan_en`` and ``test_mode`` left
free, at the worst corner::

    link u_regs.release_taken$_DFF_P_ spare_010_sdfxtp chain 0 after u_heap.rel_flow_q\[2\]$_DFFE_PN0P_
         before u_heap.rel_flow_q\[5\]$_DFFE_PN0P_ added_um 571.2 q_wire_um 339.9 sce_um 279.9
    link u_regs.backlog_seen$_SDFF_PP0_ spare_098_sdfxtp chain 4 after u_jitter.u_lfsr.state\[14\]$_DFF_PN1_
         before u_jitter.u_lfsr.state\[23\]$_DFF_PN0_ added_um 27.2 q_wire_um 233.2 sce_um 12.3
    link u_jitter.reorder$_DFF_P_ spare_100_sdfxtp chain 5 after u_delay.difference\[7\]$_DFF_P_
         before u_delay.difference\[2\]$_DFF_P_ added_um 69.9 q_wire_um 232.9 sce_um 30.4

=======================  ========  ===============  =================  =================  ==========
flop                     chain     link             hold in shift, ff  hold in shift, ss  slew
=======================  ========  ===============  =================  =================  ==========
release transfer         0         A to F           +0.367 ns          +1.271 ns          0.637 ns
                                   F to B           +0.370 ns          +1.223 ns          0.585 ns
backlog flag             4         A to F           +0.317 ns          +1.042 ns          0.461 ns
                                   F to B           +0.377 ns          +1.247 ns          0.661 ns
reorder sample           5         A to F           +0.265 ns          +0.930 ns          0.484 ns
                                   F to B           +0.345 ns          +1.085 ns          0.592 ns
=======================  ========  ===============  =================  =================  ==========

The release-transfer flop stands in the south channel beside L6, 281 um from
the nearest chain flop, so its link adds 571 um of wire and its SCE joins a
``scan_en`` net 280 um away. Its slews stay under the limit. Chains 0, 4 and 5
grow to 834, 834 and 835 flops, and the others keep the base's 833 and 834.

Checks on this build
--------------------

These ran on the build above (``make revb-check revb-equiv revb-chain-order
release-hashes chain-order p4-chain-order revb-own-checks``, then
``make revb-gds revb-xor`` and ``signoff run`` on revision B with ``--only
slack,electrical,frozen,clocks,placement,goals``). The sign-off's ``goals``
failed in that partial run only because ``bench_mpps`` comes from the bench,
which it left out::

    stitch check: PASS, the netlist differs from the backlog step's by the edit list alone
    revb stitch check: build/revb/stitch_bad_input/extra-cut.v fails, as it must
    revb stitch check: build/revb/stitch_bad_input/sce-on-test-mode.v fails, as it must
    Verdict: NOT-EQUIVALENT (exit 1)          (the proof of a netlist with an SCE on a test_mode net)
    PASS chain order: 8 chains, 5954 flops, same as build/revb/reports/chain_order_expected.txt
    PASS revb/final.def: equal, byte for byte            (the backlog step against release 1.0)
    FAIL scan chains: 3 scan flops on no chain, such as spare_010_sdfxtp   (release 1.0's revision B)
    scan_shift: FAIL, chains [0, 4, 5] wrong, simulator exit 1            (release 1.0's revision B)
    OPEN (drs_revb-spare-reach in signoff/pending, at most 160.0 um) spare flop reach: ...
    revb own checks: 5 passed, 0 failed
    verdict: PASS: 31 layers identical
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed       setup_slack_ns=0.4049 hold_slack_ns=0.10142
    PASS  frozen       9 of 9 items passed

The whole sign-off from a clean checkout is run record r17.
