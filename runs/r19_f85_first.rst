r19: F85's first layouts at 11.76 ns, and a trial sign-off
==========================================================

Revision B's RTL with ``PROFILES`` = 8 was synthesized and laid out at
11.76 ns with F85's constraints and settings (commit ``3ee68df`` for the flow,
``make THREADS=4 f85-route`` in the working tree). The worst path of each
class was read at ss_100C_1v60 in mode func on the placed database with ideal
clocks (``make f85-paths-placed``) and again after the clock tree
(``F85_PATH_STAGE=7_cts``), with scan flops, clock gates, OCV and 0.4 ns of
uncertainty in. The specification's section on F85 has the table.

.. image:: r19_f85_routed.png

The second layout, as signed off below. It looks as the base does, with the
south channels (between L6 and L9) clearer in their upper half.

First placement
---------------

Every class met, the worst at +0.335 ns with the tree::

    placed stage 7_cts: propagated clocks and estimated wires, no sign-off figures to compare
    PASS head_* in             setup   +0.335   4.487   0.026  -0.289   0.000   5.801  head_time[0] -> u_heap.input_entry_q[3]$_DFF_P_/D
    PASS L6 read to level 5 stage setup +0.466  3.629   0.005  -0.376   0.432   0.000  u_heap.u_l6.u_macro/dout0[1] -> ...match_even_q
    PASS level 0 compare, select setup  +0.942  9.556   0.002  -0.404   0.000   0.000  u_heap.u_schedule.sched_q[2] -> u_heap.root_count_q[9]

With ideal clocks the worst was +0.559 ns (L6 read). That is better than the
target of about 5% of the period short, so no RTL fix was made and we moved
straight on to routing.

Channel mouth
-------------

The first global route failed on one gcell::

    [INFO GRT-9011] Tightest area (2594.4, 717.6) (2622.0, 745.2) um: 116% of what detailed routing can fill
    violation type: Horizontal congestion ... capacity:22 usage:21 congestion:1
        bbox = (2656.5000, 483.0000) - (2663.4000, 489.9000)
    Error: 8_global_route.tcl, 31 global route overflows in 1 gcells

.. image:: r19_f85_channel_mouth.png

The gcell is at L8's upper west corner (the picture shows x 2,400 to 2,900 um,
y 300 to 800 um, with L7 and L8 below and FS0 and FS1 above). The channel
between L7 and L8 is packed with repair buffers up to its mouth, where the
level 5 nodes' clock nets, L8's pin nets and the channel's own wires turn into
the band. The base keeps only the outer half of each south channel free in
global placement. F85 keeps the whole height free (``south_channel_free`` in
its settings, a patch of stage 1 in its own flow copy).

===========================  ================  ================
figure                       first layout      channels free
===========================  ================  ================
congested gcells, groute     1                 0
WNS after the tree (ns)      +0.312            +0.400
WNS routed, flow (ns)        not routed        +0.318
hold routed, ff (ns)         not routed        +0.109
router markers, antennas     not routed        0, 0
cells, routed                not routed        29,302
===========================  ================  ================

Trial sign-off
--------------

``signoff run signoff/drs_f85.toml`` on the second layout, with an empty HOME.
Every check passed but ``record``, which had no row for F85 yet::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed, 2479 s
    PASS  goals        2 of 2 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for drs_f85: run once with --record, and commit it
    figures: bench_mpps=21.259 die_area_um2=5.2808e+06 cell_area_um2=3.6914e+05 power_mw=88
             period_ns=11.76 setup_slack_ns=0.50475 hold_slack_ns=0.092411 timed_endpoints=29449
    SIGNOFF FAIL drs_f85 (not signed off): 29 passed; failed: record

``make report-paths-f85`` agreed with the sign-off within 2 ps at all four
sessions and put the worst setup on level 4's compare and select (+0.503 ns).
F85's proofs (synthesized and routed netlist against its RTL) were
EQUIVALENT, and its five own checks passed with their bad inputs failing,
among them a copy of the placed DEF with a core a tenth lower, which fails
the utilization at 50.92%.

Not run here: the release bars, the record, and the figures of the other
three configurations, which runs r20 and r21 give from a clean checkout.
