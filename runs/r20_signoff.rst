r20: the base, revision B, D4 and F85 signed off from a clean checkout
======================================================================

A clean clone of commit ``3ee68df`` ran ``make THREADS=4 SIGNOFF_JOBS=12
signoff SIGNOFF_FLAGS=--record`` with an empty HOME, the locked limits beside
it. It built the base, revision B, D4 and F85 from nothing, signed each off,
and ran every own check, revision B's ECO checks, proofs and XOR, D4's and
F85's proofs and the release hashes. It started at 16:08 and ended at
19:11 with exit 0, 3 hours and 3 minutes::

    SIGNOFF PASS drs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS drs_revb: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS drs_p4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS drs_f85: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: no run or check failed; each verdict is above, and an open item, if any, stands in signoff/pending

``record`` was not compared, as this run wrote the rows. The base's, revision
B's and D4's rows came out unchanged, and F85's row is new in
``runs/signoff.csv``. The commits after ``3ee68df`` change documents and one
comment in F85's flow constraints. The working tree rebuilt F85 from that
comment (synthesis included) to the same final DEF, byte for byte, and the same
GDS without dates, so the row and the hashes stand for them.

.. image:: r19_f85_routed.png

F85 as signed off. Its final DEF is the one of run r19, byte for byte
(``1b61f89b8414...``), and so is its GDS without dates (``3e1d3d27b44a...``).
These are release 1.3's hashes (``runs/release_1.3.sha256``).

Figures
-------

=======================  ==============  ==============  ==============  ==============
figure                   base            revision B      D4              F85
=======================  ==============  ==============  ==============  ==============
clk_core period (ns)     12.82           12.82           12.82           11.76
setup, ss (ns)           +0.400          +0.405          +0.437          +0.505
hold, ss and ff (ns)     +0.101          +0.101          +0.080          +0.092
bench_mpps               19.501          19.501          19.501          21.259
power, workload (mW)     83.42           83.43           74.59           88.00
IR drop                  0.047%          0.048%          0.046%          0.048%
timed endpoints          29,437          29,449          28,293          29,449
cell area (um2)          363,866         363,866         351,452         369,142
wire (um)                2,492,854       2,501,953       2,256,291       2,492,933
=======================  ==============  ==============  ==============  ==============

The base's, revision B's and D4's figures equal run r17's. F85's equal run
r19's trial sign-off.

F85
---

::

    PASS  bench        16 of 16 items passed, 155 s
    PASS  coverage     3 of 3 items passed, 214 s
    PASS  electrical   19 of 19 items passed, 283 s
    PASS  slack        42 of 42 items passed, 285 s
    PASS  mutants      2 of 2 items passed, 545 s
    PASS  lvs          11 of 11 items passed, 1102 s
    PASS  drc          3 of 3 items passed, 2066 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_mpps=21.259 die_area_um2=5.2808e+06 cell_area_um2=3.6914e+05 power_mw=88
             period_ns=11.76 setup_slack_ns=0.50475 hold_slack_ns=0.092411 timed_endpoints=29449

Own checks and proofs of F85, each with its bad input::

    PASS utilization: 45.70% against 45.1% +- 2.0
    f85 floorplan check: fails on tests/cases/floorplan_faults.def, as it must
    f85 floorplan check: fails the utilization on build/f85/own_bad_input/narrow_core.def, as it must
    PASS share: 171 clusters, 11126 of 369044 um2 of cells, 3.01% (target 3.0 +/- 0.3)
    PASS reach: 5954 flops, farthest 141.7 um from a cluster (u_ingress.descriptor\[29\]$_DFF_P_), limit 150 um
    scan_shift: PASS, 8 chains
    scan_shift: PASS, the cut chain 3 failed and no other
    f85 own checks: 5 passed, 0 failed
    Verdict: EQUIVALENT (exit 0)     synthesized netlist against F85's RTL
    Verdict: EQUIVALENT (exit 0)     routed netlist against F85's RTL, scan_en at 0

``make report-paths-f85`` in the same clone agrees with the sign-off within
3 ps at all four sessions, and ``make report-outputs`` gives the output
classes of all four configurations under both readings:

::

    config   class        sign-off   stricter difference
    base     tag_*          +1.009     +0.694     -0.315
    revb     desc_*         +1.261     +0.886     -0.375
    p4       tag_*          +0.561     +0.198     -0.363
    f85      desc_*         +1.028     +0.708     -0.320
    f85      tag_*          +0.866     +0.546     -0.320
    f85      head_*         +1.228     +0.848     -0.380

(the tightest rows; the README has the whole table)

Release hashes::

    PASS drs/final.def: equal, byte for byte
    PASS drs/final.gds: equal, dates left out
    PASS p4/final.def: equal, byte for byte
    PASS p4/final.gds: equal, dates left out
    PASS revb/final.def: equal, byte for byte
    PASS revb/final.gds: equal, dates left out
    PASS revb/final.def: equal, byte for byte          (the backlog step against release 1.0's revision B)
    release hashes: a base DEF with one byte added and a GDS with its library name changed fail, as they must
    PASS f85/final.def: equal, byte for byte           (against runs/release_1.3.sha256, checked after the run)
    PASS f85/final.gds: equal, dates left out

CI
--

A second clean clone of ``3ee68df`` ran ``.ci/run`` with HOME unset, at nice
10 beside this sign-off. It took 1,544 s (25.7 minutes) and ended ``ci: 9
passed, 0 failed``: the four configurations' lock, design, bench, coverage and
mutants, F85's flow through placement with its floorplan check, and the base's
flow to the stitched chains with its proofs, early sign-off and floorplan
check. Run alone it would take less.

Not run here: the release bars (run r21).
