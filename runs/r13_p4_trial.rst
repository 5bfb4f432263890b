r13: D4's first layouts and trial sign-offs
==========================================

D4 (``PROFILES`` = 4, seven macros, both revision B changes in the RTL) was
synthesized and laid out for the first time, with ``make THREADS=4`` on the
D4 targets of ``mk/p4*.mk``. The base's stage scripts ran from a copy of the
flow with D4's settings and flow patch, and two layouts were made and signed
off on trial.

.. image:: r13_p4_routed.png

The routed layout that was kept. The placed one is ``r13_p4_placed.png``.

Synthesis and floorplan
-----------------------

Synthesis gives 17,575 cells (221,701 um2), against the base's 18,760
(232,298 um2). The registers drop by 209 (84 profile-word and 128
profile-counter flops leave, the three flops of revision B come in), and the
delay unit loses CDF1's read and select.

==============  ==============  ==============  ==============  ==============
unit            base cells      D4 cells        base um2        D4 um2
==============  ==============  ==============  ==============  ==============
top             410             394             2,937.8         2,811.4
u_core_reset    3               3               61.3            61.3
u_delay         1,267           1,159           12,444.4        11,782.6
u_heap          11,127          10,902          148,655.1       147,806.8
u_ingress       285             278             3,912.5         3,903.7
u_jitter        2,507           2,446           29,091.7        28,647.5
u_regs          2,880           2,113           30,306.6        21,812.2
u_ring          281             280             4,888.4         4,875.9
total           18,760          17,575          232,297.8       221,701.4
==============  ==============  ==============  ==============  ==============

The heap has the same 4,012 flops in both. Its 225 fewer cells come from
synthesis, which optimizes the flat design as a whole. From 45% utilization
stage 1 makes the core 3,759.6 x 1,194.1 um (3.15:1) and the die 3,779.8 x
1,215.8 um. The south row starts 1,035.0 um from the core's west edge and ends
301.3 um short of its east edge::

    floorplan: core width 3759.58 um, aspect 3.15
    floorplan: south row 2422.44 um wide, starting 1035.00 um from the core's west edge
    floorplan: l6    u_heap.u_l6.u_macro    MX x  1045.120 y  86.300  to  1524.900  483.800
    floorplan: l9    u_heap.u_l9.u_macro    MX x  2785.300 y  67.260  to  3468.400  483.800
    pins: clk_core   1   top      2062.01 to   2072.01 um

First layout and its trial sign-off
-----------------------------------

The first layout used the base's spare rule and routed with no overflow, no
marker and no antenna net (setup +0.234 ns at global route). A sign-off of
everything but the bench checks (run of 28 minutes) passed 20 groups, DRC and
LVS among them, with setup +0.284 ns and hold +0.091 ns. Power and IR failed
because the testbench of that time still ran at eight profiles::

    ERROR power  error run: the workload test=workload fails on the final netlist:
                 cycle 4604: write 00000008 to 0680: status 2, expected 1

The own spare check passed at 2.92% of the final area, inside its tolerance
but under the 3% target (review item D4-8). The cause is the base's rule, which
gives each cluster the gate count nearest its share: 67.1 um2 budgeted, four
gates (65.06 um2) taken. These trials followed, each to GDS:

====================================  =========  ===========  ====================
change                                clusters   spares       result
====================================  =========  ===========  ====================
spare grid 135 um                     189        3.35%        81 overflows in one
                                                 placed       gcell, stage 8 stops
spare grid 130 um                     195        3.46%        31 overflows in 3
                                                 placed       gcells
xor2 in place of or2 as fourth gate   155        2.97% final  routes, still under 3%
first count that reaches the share    155        3.26% final  routes, kept
====================================  =========  ===========  ====================

A denser grid moved every cluster and crowded the band's horizontal tracks
beside L7, where the level buses and the level-4 clock gates meet. The gate
rule changes only what each cluster holds. Sizing on a larger growth factor
was not kept: 1.19, the larger of the two growths seen, still gave four gates.

Layout kept
-----------

==========================  ==============  ==============
figure                      first layout    layout kept
==========================  ==============  ==============
spare gates a cluster       4               5 (xor2 fifth)
spares, final area          2.92%           3.26%
farthest flop from spares   118.3 um        117.7 um
setup at global route       +0.234 ns       +0.277 ns
overflow, markers, antenna  0, 0, 0         0, 0, 0
cells after routing         26,923          27,246
cell area after routing     345,418 um2     351,452 um2
sign-off setup, ss          +0.284 ns       +0.437 ns
sign-off hold, ff           +0.091 ns       +0.080 ns
==========================  ==============  ==============

The kept layout's proofs and own checks, on the trial build::

    equiv synth: EQUIVALENT; equiv final (scan_en = 0): EQUIVALENT
    p4 floorplan check: PASS, and fails 6 items on tests/cases/floorplan_faults.def
    PASS share: 155 clusters, 11442 of 351415 um2 of cells, 3.26% (target 3.0 +/- 0.3)
    PASS reach: 5742 flops, farthest 117.7 um from a cluster, limit 150 um
    PASS clk_core ss_100C_1v60 func  flops 5781  insertion mean 4.126 ns  skew 0.495 ns
         worst slew 0.569 ns at clock_pad_0_5/A, limit 0.750 ns
    scan_shift: PASS, 8 chains; the cut chain 3 failed and no other
    reset_x: PASS; the run without reset failed
    p4 own checks: 5 passed, 0 failed

A whole trial sign-off of the kept layout, with the testbench at four
profiles, follows in the same record (below), and runs r14 and r15 sign it off
from a clean checkout.

Worst path of each class
------------------------

``make report-paths-p4`` times each class on the parasitics of a partial trial
sign-off of the kept layout. Its register-to-register classes agree with the
sign-off to 1 ps (heap level 4 +0.504 ns here and in the sign-off). Its
output-port classes come out 0.30 to 0.36 ns tighter than the sign-off's at ss
(``desc_ready`` +1.308 against +1.672 ns, ``tag_data[21]`` +0.197 against
+0.562 ns). With the sign-off's own reference register set in the session the
figure stays +0.197 ns, so the two timers time that register's clock
differently; the cause inside them was not found. On the base the worst path was a register path, so the report
matched. On D4 the report's worst is an output, so its check of the worst
slack against the sign-off fails at func/ss (+0.197 against +0.437 ns) and
stays a listed miss. Every class has a positive slack in both.

Excerpt of ``build/p4/reports/paths_func_ss_100C_1v60.txt`` (setup at ss, func;
output classes by the flow's timer, see above)::

    class                          check     slack
    L6 read to level 5 stage       setup    +0.441
    L7 address                     setup    +0.436
    level 4 compare, select        setup    +0.504
    root due to rel_valid          setup    +5.839
    release handshake              setup    +3.185
    CDF0 read to interpolation     setup    +4.153
    FS1 read                       setup    +2.409
    clamp select                   setup    +6.974
    profile reorder bits to sample setup    +8.970
    reorder bit to clamp select    setup    +6.491
    ingress                        setup    +2.254
    tag_* out                      setup    +0.197
    head_* in                      setup    +1.248

SRAM read margin at ss, func, from the same report (estimates on the typical
view with the 10% derate; ns)::

    macro  c2q now    slack  most c2q  view c2q
    CDF0 0.453 +4.153 4.606 4.187
    FS0 0.449 +2.847 3.296 2.996
    FS1 0.449 +2.214 2.663 2.421
    L6 0.473 +0.436 0.910 0.827
    L7 0.487 +0.498 0.984 0.895
    L8 0.398 +0.530 0.928 0.844
    L9 0.509 +0.659 1.168 1.062

Whole trial sign-off of the kept layout
---------------------------------------

With the testbench at four profiles, ``signoff run signoff/drs_p4.toml`` on
the kept layout (26 minutes at -j 8) passed every check but ``record``, which
needs the row that a ``--record`` run writes (run r14)::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed   (29 of 30, 19 of 20; the base's two survivors)
    PASS  gatesim      24 of 24 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed   (74.6 mW, 54.4 mW of it the macros' 4 mW each
                                              and their Liberty)
    PASS  ir           2 of 2 items passed   (0.82 mV, 0.046%)
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  goals        3 of 3 items passed   (bench_mpps 19.501, die area 4,595,700 um2)
    ERROR record       runs/signoff.csv has no row for drs_p4: run once with --record
    SIGNOFF FAIL drs_p4 (not signed off): 29 passed; failed: record

The worst setup path at ss is L6's read into L7's address (+0.437 ns, an
SRAM path and so an estimate), and the worst register path heap level 4's
compare and select (+0.504 ns). The worst hold is a scan path at ff
(+0.080 ns, level 5 count into a stage 6 node's SCD).
