r22: release bars on the four configurations, release 1.3
==========================================================

The clone of runs r20 and r21 was pulled to commit ``43b7010``, whose stage
inputs and ``runs/signoff.csv`` are those of ``3717864``, release 1.3. With an
empty HOME and the locked limits beside the clone, ``make THREADS=4
SIGNOFF_JOBS=12 release`` ran from 20:56 to 23:03 (127 minutes) and ended with
exit 0. It rebuilt F85 first, synthesis included, because one comment in F85's
flow constraints changed after ``3ee68df``; the final DEF came out equal byte
for byte (``1b61f89b8414...``). It then ran the release bars (``signoff run
--release``) on the four configurations, one at a time::

    base (21:00 to 21:32)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 277 s
    PASS  drc          3 of 3 items passed, 1905 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS drs: 30 passed; not applicable: frozen, rebuilt, levels, faults

    revision B (21:32 to 22:03)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 255 s
    PASS  drc          3 of 3 items passed, 1857 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS drs_revb: 31 passed; not applicable: rebuilt, levels, faults

    D4 (22:03 to 22:32)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 287 s
    PASS  drc          3 of 3 items passed, 1713 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS drs_p4: 30 passed; not applicable: frozen, rebuilt, levels, faults

    F85 (22:32 to 23:03)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 264 s
    PASS  drc          3 of 3 items passed, 1832 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS drs_f85: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each configuration's figures are within the record of run r20. From the four
reports (``report.json``), setup at func/ss and the worst hold of all corners
and modes, in ns:

=============  =======  =======  ==========  ======  ======
configuration  setup    hold     bench_mpps  power   IR
=============  =======  =======  ==========  ======  ======
base           +0.400   +0.101   19.501      83.4    0.047%
revision B     +0.405   +0.101   19.501      83.4    0.048%
D4             +0.437   +0.080   19.501      74.6    0.046%
F85            +0.505   +0.092   21.259      88.0    0.048%
=============  =======  =======  ==========  ======  ======

Power is in mW. ``make release-hashes`` on the same build then held every
configuration to its release, and still failed on its bad inputs::

    PASS drs/final.def: equal, byte for byte        (release 1.0)
    PASS drs/final.gds: equal, dates left out
    PASS p4/final.def: equal, byte for byte         (release 1.1)
    PASS p4/final.gds: equal, dates left out
    PASS revb/final.def: equal, byte for byte       (release 1.2)
    PASS revb/final.gds: equal, dates left out
    PASS f85/final.def: equal, byte for byte        (release 1.3)
    PASS f85/final.gds: equal, dates left out
    PASS revb/final.def: equal, byte for byte       (the backlog step, release 1.0's revision B)
    release hashes: a base DEF with one byte added and a GDS with its library name changed fail, as they must

This completes the release bars of release 1.3 on all four configurations,
which run r21 had run on F85 and the base only.

CI
--

After this run, a clean clone of ``5e3b435`` (this record's first commit,
documents only after ``43b7010``) ran ``.ci/run`` alone, with an empty HOME.
It took 1,190 s (19.8 minutes) and ended ``ci: 9 passed, 0 failed``.

.. image:: r19_f85_routed.png

F85 as released in 1.3.
