r17: the base, the amended revision B and D4 signed off from a clean checkout
=============================================================================

A clean clone of commit ``2e4df18`` ran ``make THREADS=4 SIGNOFF_JOBS=8 signoff
SIGNOFF_FLAGS=--record`` with an empty HOME. It built the base, revision B
(release 1.0's reorder and backlog steps, then the scan stitch) and D4 from
nothing, signed each off, and ran every own check, revision B's ECO checks,
proofs and XOR, D4's proofs and the release hashes. It ended with exit 0::

    SIGNOFF PASS drs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS drs_revb: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS drs_p4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: no run or check failed; each verdict is above, and an open item, if any, stands in signoff/pending

The locked limits stood beside the clone, so ``lock`` passed on all three.
``record`` was not compared, as this run wrote the rows, and they went into
``runs/signoff.csv`` in the next commit.

.. image:: r16_revb_routed.png

Revision B as signed off. Its final DEF is the one of run r16, byte for byte
(``7d7c42ea1ae7...``).

Figures
-------

=======================  ==============  ==============  ==============  ==============
figure                   base            revision B      revision B      D4
                                         (release 1.0)   (this run)
=======================  ==============  ==============  ==============  ==============
setup, ss (ns)           +0.400          +0.405          +0.405          +0.437
hold, ss and ff (ns)     +0.101          +0.101          +0.101          +0.080
power, workload (mW)     83.42           83.43           83.43           74.59
IR drop                  0.047%          not recorded    0.048%          0.046%
timed endpoints          29,437          29,443          29,449          28,293
wire (um)                2,492,854       2.50123e6       2,501,953       2,256,291
cells added, removed,                    0, 0, 0, 0      0, 0, 0, 0
moved, resized
=======================  ==============  ==============  ==============  ==============

Release 1.0's revision B column is its row of ``runs/signoff.csv`` before
this run. Revision B's six new timed endpoints are the SCD and SCE pins of its three
flops, and the stitch adds about 720 um of wire. Setup (+0.404897 against +0.404901
ns) and hold do not move.

Revision B's checks
-------------------

::

    stitch check: PASS, the netlist differs from the backlog step's by the edit list alone
    revb stitch check: build/revb/stitch_bad_input/extra-cut.v fails, as it must
    revb stitch check: build/revb/stitch_bad_input/sce-on-test-mode.v fails, as it must
    Verdict: EQUIVALENT (exit 0)       base, reorder, backlog and stitch, scan_en=0, test_mode free
    Verdict: NOT-EQUIVALENT (exit 1)   a new flop's SCE on a test_mode net
    verdict: PASS: 31 layers identical
    PASS scan chains: 8 chains, 5954 flops, 7 on clk_core, 1 on clk_ring
    FAIL scan chains: 3 scan flops on no chain, such as spare_010_sdfxtp      (release 1.0's revision B)
    OPEN (drs_revb-spare-reach in signoff/pending, at most 160.0 um) spare flop reach: 172 spare flops
         unused, farthest flop 160.0 um from one (u_jitter.u_lfsr.state\[5\]$_DFF_PN1_), limit 150 um
    scan_shift: PASS, 8 chains
    scan_shift: FAIL, chains [0, 4, 5] wrong, simulator exit 1               (release 1.0's revision B)
    revb own checks: 5 passed, 0 failed

Release hashes
--------------

::

    PASS drs/final.def: equal, byte for byte       (release 1.0)
    PASS drs/final.gds: equal, dates left out
    PASS p4/final.def: equal, byte for byte        (release 1.1)
    PASS p4/final.gds: equal, dates left out
    PASS revb/final.def: equal, byte for byte      (the backlog step against release 1.0's revision B)

Revision B's own final DEF and GDS are new, and their hashes are in
``runs/release_1.2.sha256``, written from this build.

The chain order of each configuration was written from its routed netlist into
its views folder (``drs_top_chain_order.csv``). The base's and D4's equal
their stitch stage's order, and revision B's equals the base's with the three
flops in place. The D4 path report on this build is given in run record r18.

Not checked here: the sign-off does not look inside the SRAM macros and did
not check metal density, every SRAM-bound slack rests on the typical-only view,
and no capture-mode simulation was run.
