r23: the mended RTL, its tests, and the layouts of release 1.4
==============================================================

Three faults in the RTL that every configuration carries were mended (commits
``d51da3e`` and ``b086e44``), and the base, revision B, D4 and F85 were laid
out again. Figures in this record come from the flow's own timer at stage 10
(router's extraction, ss_100C_1v60, mode func) or from revision B's timing
report, unless a line says otherwise. The sign-off runs are in run record r24.

.. image:: r23_routed.png

The base as released (``make THREADS=4 build/drs/final.gds``, picture by
``make picture STAGE=final``). The respin clusters sit beside the register
unit, west of the band's middle.

Faults and tests
----------------

One flow was released every six cycles, because a head taken at a slot edge
waited a whole slot in the heap's input register before its insert. A head
taken at a slot edge that is due, not raised and earlier than the root now
leaves straight two edges later. The first version (``d51da3e``) let any due
waiting head leave straight. Revision B's locked bench failed two runs on it
(also in D4 and F85), so ``b086e44`` keeps the straight pop to heads taken at
a slot edge, and ``root_due`` counts such a head as the root::

    fail run/test=reorder: STATUS (lag while the raised P2 was the root) reads 00000008, expected 00000002 with backlog set
    fail run/test=backlog: backlog 0 with the insert 0 edges from the transfer, expected 1

A core reset reached the ring node's refuse logic, and a ring reset the core
half of the register bridge, through synchronizers that the pin cleared at
once. Each pin now reaches the other domain through two flops on that domain's
clock, which assert as well as release in step with it.

The new tests were run on the RTL before the mend (``02f1125``) and after it.
The line-rate bench runs in the sign-off as an extra bench, and the reset race
test is an own check with the four-state simulator (``make reset-race`` and
its configurations' targets). The before column and the after column at
``d51da3e`` are from one trial in clones of the tree. The after column at
``b086e44`` is from the sign-off runs of r24 and the own checks beside them.

============  ===================  ===================  ===================
test          before (02f1125)     after (d51da3e)      after (b086e44)
============  ===================  ===================  ===================
one_flow      FAIL in all four     PASS in all four     PASS in all four
two_flows     PASS in all four     PASS in all four     PASS in all four
reset race    2 of 17 pass, each   17 of 17, each       17 of 17, each
============  ===================  ===================  ===================

On the old RTL the line-rate bench saw 145 packets waiting after 6,000 cycles
and a worst lag of 762 cycles (292 at 11.76 ns). After the mend the worst lag
and the widest gap are 4 cycles. The reset race test runs three copies of the
block, one with the crossing net unknown and one each with its old and new
value up to the capturing edge, and makes unknown any register in which they
differ::

    old base, ring reset 300 ps before the edge that takes a PROFILE[3] write
    46568000 ps: u_ring.u_bridge.register_request changes between edges of clk_core
    46569000 ps: u_regs.state differs between the copies and is now 000000000000000X
    error: 49404000 ps: after the ring reset: register 0043 reads 00XxXXXX with status 01
    RESET RACE FAIL

The test cannot show the write into CDF row 0x043 that the split state makes,
because the SRAM model skips a write whose enable is unknown. The old RTL fails
on PROFILE[3] and the read-back data instead.

Base, D4 and F85
----------------

================  ================  ================  ================
stage 10 setup    base              D4                F85
================  ================  ================  ================
at ``d51da3e``    +0.239            +0.301            -0.161
at ``b086e44``    +0.255            +0.355            +0.065
released          +0.439            +0.355            +0.065
================  ================  ================  ================

F85's miss at ``d51da3e`` was one path from ``u_ingress.now[1]`` through the
flow-state age compare to FS1's ``csb0``, whose last gate stood 750 um from the
pin. Setup repair on the extracted wires was added to the routed ECO stage,
with a margin of 0.05 ns. It took the path only to -0.176 ns there, but the
layout of ``b086e44`` met at +0.065 ns without it. F85's worst path is now a
``head_time`` input, padded for hold at ff.

The first base at ``b086e44`` signed off (r24), but its own spare check failed
by 0.2 um, with ``u_ingress.descriptor[31]`` 150.2 um from a cluster. Stage 5
had placed every flop within 149.9 um, and later stages moved it. Stage 5 now
places clusters for a reach of 146 um.

Revision B
----------

Revision B's metal-only ECO did not close on the first base. The reorder and
backlog cones both start in the register unit, and the clusters beside it ran
out of spare gates::

    eco: warning: eco_u_regs._0506_rep1 by spare_101_and2: no free repeater reaches 281 um out within its span; the nearest is 217.2 um beyond it

================================================  ==========  ==========  =========
trial on the first base                           reorder     backlog     slew over
================================================  ==========  ==========  =========
estimate as in release 1.2                        -4.923      -4.954      10
estimate from the spare gates' measured delays    -1.054      -1.782      14
reorder flop named two clusters west              +0.060      -2.019      8
shorter drive spans, backlog flop named           -0.297      -4.910      30
backlog flop beside the decode                    +0.060      -4.493      6
faster repeater kinds preferred                   +0.060      -0.899      11
backlog flop named at its last gate               +0.060      +0.017      14
================================================  ==========  ==========  =========

Each cell is setup WNS in ns after the step, and the last column the count of
slew, load or fanout violations after the backlog step. The named flops were a
trial only and are not in the tree. Every trial left either setup or slew
short, so the base itself was changed: stage 5 adds one cluster beside each
group of the respin's input flops (the profile words' bit 20, the status flop
and the profile select), on top of the share. A 130 um grid was tried first
and left two gates in each cluster and one overflowed gcell, so it was dropped.

Every base with a changed spare set overflowed global route by one track at
the mouth of the L6 to L7 or L7 to L8 channel (three runs, one to two gcells),
as F85's first layout did (r19). The base now keeps each south channel free
over its whole height, as F85 does. That base routes with no overflow, and
revision B's three steps meet setup and slew with the estimator and repeater
choices of ``e8e771c``::

    reorder_timing: block: setup WNS 0.107 ns, TNS 0.000 ns; 0 slew, load or fanout violations
    final_timing:   block: setup WNS 0.108 ns, TNS 0.000 ns; 0 slew, load or fanout violations
    touched nets: worst setup 3.436 ns, hold 0.776 ns at ss and 0.189 ns at ff, slew 0.674 ns at ss

On that base the unused spare flops reach every flop within 147.8 um, so
revision B's spare-flop reach, open since release 1.0, closes. D4 and F85 keep
their own spare rules and channel share, and rebuilding them from the changed
scripts gave their DEFs byte for byte (D4 ``27b4e31d``, F85 ``e13a7e5f``).
