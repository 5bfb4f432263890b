Runs
====

One row per run that decided something. WNS and TNS are setup at
ss_100C_1v60 in mode func, hold is the worst of ss and ff, overflow is the
count of congested global-routing cells, and area is the standard-cell area
without taps. Before a clock tree the clocks are ideal and the wires are
estimated from placement. Every slack that starts or ends at an SRAM pin rests
on the macros' typical-only view with the 10% derate, so it is an estimate.

=====  ========================  ========  ========  ========  ========  =========  =====  ===========  ==================
run    commit                    stage     WNS (ns)  TNS (ns)  hold      overflow   DRC    area (um2)   record
=====  ========================  ========  ========  ========  ========  =========  =====  ===========  ==================
r01    d6e29a4 (RTL), flow of    placed    +0.919    0.000     +0.047    116        not    321,640      r01_placed
       6c9b59a                                                           (trial)    run
r02    9a1a787                   signoff   +0.523    0.000     +0.045    0          1      359,880      r02_first_signoff
r03    cf0e5c1                   signoff   +0.391    0.000     +0.072    0          1      365,312      r03_signoff
r04    1f91c20                   signoff   +0.401    0.000     +0.087    0          0      363,556      r04_signoff
r05    ecc4b3b                   signoff   +0.400    0.000     +0.101    0          0      363,866      r05_signoff
r06    d2c4a08                   signoff   +0.400    0.000     +0.101    0          0      363,866      r06_signoff
r07    9614c0e                   release   +0.400    0.000     +0.101    0          0      363,866      r07_release
r08    61f9b6c (revision B)      signoff   +0.404    0.000     +0.101    0          0      363,866      r08_revb_signoff
r09    c4e5e80 (both)            signoff   +0.400,   0.000     +0.101    0          0      363,866      r09_signoff
                                           +0.404
r10    02d4b38 (revision B)      signoff   +0.403    0.000     +0.099    0          0      363,866      r10_revb_signoff
r11    051d9c5 (both)            signoff   +0.400,   0.000     +0.101    0          0      363,866      r11_signoff
                                           +0.405
r12    d65d8da (both)            release   +0.400,   0.000     +0.101    0          0      363,866      r12_release
                                           +0.405
r13    56ec6f4 (D4 trial)        signoff   +0.437    0.000     +0.080    0          0      351,452      r13_p4_trial
r14    d0bd083 (all three)       signoff   +0.400,   0.000     +0.101,   0          0      363,866,     r14_signoff
                                           +0.405,             +0.101,                     351,452
                                           +0.437              +0.080
r15    5ce5aaf (all three)       release   as r14    0.000     as r14    0          0      as r14       r15_release
r16    fc40ed0 to b83da0c        ECO       +0.290    0.000     +0.102    0          0      363,866      r16_revb_stitch
       (revision B trials)
r17    2e4df18 (all three)       signoff   +0.400,   0.000     +0.101,   0          0      363,866,     r17_signoff
                                           +0.405,             +0.101,                     351,452
                                           +0.437              +0.080
r18    f55c224 (all three)       release   as r17    0.000     as r17    0          0      as r17       r18_release
r19    3ee68df (F85, working     routed    +0.505    0.000     +0.092    1, then 0  0      369,142      r19_f85_first
       tree)
r20    3ee68df (all four)        signoff   +0.400,   0.000     +0.101,   0          0      363,866,     r20_signoff
                                           +0.405,             +0.101,                     351,452,
                                           +0.437,             +0.080,                     369,142
                                           +0.505              +0.092
r21    3717864 (F85, base)       release   as r20    0.000     as r20    0          0      as r20       r21_release
r22    43b7010 (all four)        release   as r20    0.000     as r20    0          0      as r20       r22_release
r23    d51da3e to 8dd07f2        routed,   +0.439,   0.000     +0.071,   0 (1 to 2  0      364,746,     r23_release_1.4
       (all four, working tree)  ECO       +0.355,             +0.103,   in three          352,743,     _layouts
                                           +0.065              +0.096    trials)           370,592
r24    c1b3ba4 (all four,        signoff   +0.277,   0.000     +0.089,   0          0      364,746,     r24_signoff
       working tree)                       +0.276,             +0.089,                     364,746,
                                           +0.417,             +0.092,                     352,743,
                                           +0.176              +0.097                      370,592
r25    1e3cb09 (all four)        release   as r24    0.000     as r24    0          0      as r24       r25_release
r26    1e3cb09 (all four,        signoff,  as r24    0.000     as r24    0          0      as r24       r26_clean_signoff
       clean checkout)           release
=====  ========================  ========  ========  ========  ========  =========  =====  ===========  ==================

Sign-off verdicts: r02 and r03 ``SIGNOFF OPEN`` (antenna nets and one npc.2
marker, both pending then), r04 ``SIGNOFF FAIL`` (two pins 8 and 9 ps over the
slew limit at ss), r05 and r06 ``SIGNOFF PASS``. r06 adds the outline goal and
the worst path of each class, the respin touch points and the SRAM read
margin; its layout and figures equal r05's. r07 passes the release bars on the
base. r08 is revision B's first sign-off, ``SIGNOFF OPEN`` with only electrical open (slew and load on spare cells, pending).
r09 rebuilds and signs off both revisions from a clean checkout with the reworked ECO: the base
``SIGNOFF PASS`` as in r06, revision B ``SIGNOFF OPEN`` on 4 slew pins at ss (from 20 and one
load pin). r10 signs off revision B alone after the next ECO change: ``SIGNOFF OPEN`` on 2 slew
pins at ss, one net. r11 rebuilds and signs off both revisions from a clean checkout after the
ECO's buffering rounds: ``SIGNOFF PASS`` for the base and for revision B. r12 passes the release bars on both
revisions: release 1.0. r13 lays out D4 for the first time: two layouts, the second
kept for its spare share, and a trial sign-off that fails only ``record`` for want of
a recorded row. r14 rebuilds and signs off the base, revision B and D4 from a clean
checkout: ``SIGNOFF PASS`` for each, and the base's and revision B's files are
release 1.0's. r15 passes the release bars on the three configurations: release 1.1. r16 stitches
revision B's three spare flops into the scan chains and tries three times to keep the spare
reach, which broke slew each time (figures from the router's extraction, not a sign-off). r17
rebuilds and signs off the base, the amended revision B and D4 from a clean checkout:
``SIGNOFF PASS`` for each. r18 passes the release bars on the three configurations:
release 1.2. r19 lays out F85 at 11.76 ns for the first time: every class meets at
the first placement, one gcell overflows at a south channel's mouth until the
channels are kept free, and a trial sign-off fails only ``record``. r20 rebuilds and
signs off the four configurations from a clean checkout: ``SIGNOFF PASS`` for each,
and the other three configurations' files are their releases'. r21 passes the release
bars on F85 and the base: release 1.3. r22 passes the release bars on all four
configurations with release 1.3's stage inputs. r23 mends three RTL faults and lays out
all four configurations again: F85 first misses setup on one path, revision B's ECO
does not close on the first base in seven trials (figures from the router's extraction),
and the base is laid out again with spares for a shorter reach, three clusters beside
revision B's inputs and the south channels kept free (its WNS, hold and area above are the
flow's, base, D4 and F85). r24 signs off the four configurations of release 1.4:
``SIGNOFF PASS`` for each. r25 passes the release bars on all four: release 1.4. r26 rebuilds release 1.4 from a clean checkout with ``make
signoff`` and ``make release``: ``SIGNOFF PASS`` for each, the release bars pass on all
four, and the layouts equal the release hashes. Each record holds the excerpts of its reports and the layout picture.
