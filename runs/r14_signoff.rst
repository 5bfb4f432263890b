r14: base, revision B and D4 signed off from a clean checkout
=============================================================

A fresh clone of commit ``d0bd083``, with an empty build folder, built every
configuration (``make THREADS=4 synth route gds views p4-synth p4-route
p4-gds``, 12 minutes) and then ran ``make THREADS=4 SIGNOFF_JOBS=8 signoff
SIGNOFF_FLAGS=--record`` (96 minutes): the base's sign-off and own checks,
revision B's sign-off, checks, proofs, XOR and own checks, D4's sign-off,
proofs and own checks, and the release 1.0 hashes. The command exited 0.
``runs/signoff.csv`` now holds D4's rows; the base's and revision B's rows are
unchanged. The locked limits were not beside the clone for the base's and
revision B's runs, so ``lock`` was not applicable there, and passed for D4.

.. image:: r13_p4_routed.png

D4's layout, the same as run r13's kept layout (final DEF sha256
``10ee70a44299...`` in both builds).

Verdicts::

    SIGNOFF PASS drs: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS drs_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS drs_p4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

D4, excerpts of the sign-off's report::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        42 of 42 items passed   (setup +0.437 ns at ss, hold +0.080 ns at ff)
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed   (port registers 0.210 ns from the mean at ss,
                                                clock-pin slew 135 ps at tt)
    PASS  power        4 of 4 items passed     (74.6 mW)
    PASS  ir           2 of 2 items passed     (0.046%)
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  goals        3 of 3 items passed     (bench_mpps 19.501, die area 4,595,656 um2)

Checks after the sign-offs::

    own checks, base: floorplan, spares (3.13%, 107.9 um), clocks, scan shift, reset-X: pass
    revb check: PASS on both steps; the unpatched netlist and a moved cell fail as they must
    revb proofs (base, base + reorder, both): EQUIVALENT; GDS XOR: PASS, 31 layers identical
    revb own checks: 5 passed, 0 failed
    p4 proofs (synthesized, routed): EQUIVALENT
    p4 own checks: 5 passed, 0 failed (spares 3.26%, farthest flop 117.7 um; 8 chains,
                   5,742 flops; clk_core skew 0.495 ns and mean 4.126 ns at ss)
    PASS drs/final.def: equal, byte for byte
    PASS drs/final.gds: equal, dates left out
    PASS revb/final.def: equal, byte for byte
    PASS revb/final.gds: equal, dates left out
    release check: 4 of 4 equal

The base's and revision B's final DEFs are release 1.0's byte for byte
(sha256 ``c96956434d28...`` and ``98f9eec46c86...``). Their GDS files are
release 1.0's apart from the write dates that the merge stamps in each
library and structure header (4,376 bytes of the base's GDS), and are equal
once those are left out.

After the sign-off, ``make report-paths`` and ``make report-paths-p4`` read
its parasitics. The base's report passes and matches the sign-off to 2 ps.
D4's report fails its worst-slack check at func/ss (+0.198 against +0.437 ns,
on ``tag_data[21]``), as in run r13, and passes the other three sessions.

================================  ==============  ==============  ==============
figure                            base            revision B      D4
================================  ==============  ==============  ==============
setup slack, ss                   +0.400 ns       +0.405 ns       +0.437 ns
hold slack, ff                    +0.101 ns       +0.101 ns       +0.080 ns
synthesized cells                 18,760          (the base's)    17,575
cell area after routing           363,866 um2     363,866 um2     351,452 um2
die                               4,343 x 1,216   as the base     3,780 x 1,216
power                             83.4 mW         83.4 mW         74.6 mW
bench_mpps                        19.501          19.501          19.501
================================  ==============  ==============  ==============

Nothing failed, and nothing stands in ``signoff/pending``.
