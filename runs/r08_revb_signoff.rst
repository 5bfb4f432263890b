r08: revision B's first whole sign-off
======================================

In the clean clone of r07, pulled to commit ``61f9b6c``, revision B was built
by ``make revb-route revb-gds revb-views`` from the base's routed database and
signed off with ``signoff run signoff/drs_revb.toml --record`` (47 minutes on
ten cores). The base stages ran again at six threads and gave the same final
DEF as r06 (sha256 ``c96956434d28...``). ``runs/signoff.csv`` holds the
figures this run recorded.

.. image:: r08_revb_routed.png

Verdict: ``SIGNOFF OPEN drs_revb (not signed off): 29 passed; open:
electrical; not applicable: rebuilt, levels, faults, record``. The only open
check is listed in ``signoff/pending``.

::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  frozen       9 of 9 items passed
    PASS  slack        42 of 42 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed   (cells added, removed, moved, resized 0)
    electrical (open)  slew/func/ss_100C_1v60 20 pins over; worst spare_075_mux2/S 1.75 ns (at most 0.75)
                       capacitance/func/ss_100C_1v60 1 pins over; worst spare_077_and2/X 116.1 fF (at most 98.89)
                       slew/func/tt_025C_1v80 10 pins over; worst spare_075_mux2/S 1.038 ns

==========================  ==============  ==============
figure                      base (r06)      revision B
==========================  ==============  ==============
setup slack, ss             +0.400 ns       +0.404 ns
hold slack, ff              +0.101 ns       +0.101 ns
port skew                   0.145 ns        0.145 ns
clock slew at tt            134 ps          134 ps
slew pins over, ss          0               20
IR drop                     0.05%           0.05%
cells added/removed/moved   0               0, 0, 0, 0
spare cells connected       0               68
==========================  ==============  ==============

The ECO checks in the same clone: both steps keep all 402,779 components
(fill included) in place and compare clean, the proofs of the base, the
reorder step and both changes are EQUIVALENT, the GDS XOR is empty on 31
layers from diffusion through li1 (and fails on a nand2 moved by a site), and
the five revision B own checks pass.

Cause of the open check: the reorder select is an 8:1 mux of spare mux2
cells, one a cluster, spread over four clusters, and one spare and2 repeater
drives all their selects. The and2 and or2 spares beside the tree are used by
the patch and its repeaters, so the net could not be split further. Three ECO
versions were tried (repeater spans, repeaters beside weak drivers, timing
placement of the new flops); the next one must give each cluster of select
pins its own repeater or map the tree into fewer clusters. Revision B is not
released.
