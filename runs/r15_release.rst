r15: release 1.1, the release bars on the three configurations
==============================================================

The clone of run r14 was pulled to commit ``5ce5aaf``, which adds r14's
record, its figures in ``runs/signoff.csv`` and documents, and no input of
any stage, so no stage ran again. ``make THREADS=4 SIGNOFF_JOBS=8 release``
then ran ``signoff run --release`` on the base, revision B and D4 (90
minutes). The command exited 0. This time the locked limits stood beside the
clone, so ``lock`` passed on all three.

.. image:: r13_p4_routed.png

D4's layout, released here for the first time. The base's and revision B's
are those of release 1.0.

Verdicts::

    SIGNOFF PASS drs: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS drs_revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS drs_p4: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each report has ``"release": true``. Excerpts, the same on all three::

    PASS  lock         passed
    PASS  record       18 of 18 items passed   (every figure within 2% of runs/signoff.csv)
    PASS  goals        passed                  (base 2 of 2, revision B 6 of 6, D4 3 of 3)

Release 1.1 is commit ``5ce5aaf``: the base and revision B as in release 1.0
(their final DEF and GDS checked against release 1.0's in run r14) and D4
with the figures of run r14 (setup +0.437 ns, hold +0.080 ns, 74.6 mW,
bench_mpps 19.501). Nothing stands in ``signoff/pending``.
