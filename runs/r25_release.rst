r25: release bars on the four configurations, release 1.4
==========================================================

After run r24, the release bars (``signoff run --release``) ran on the same
build in the working tree, one configuration at a time, with an empty HOME and
the locked limits beside it, and ``-j 12`` (``-D build=build`` for D4 and
F85). The stage inputs and ``runs/signoff.csv`` are those of commit
``1e3cb09``, release 1.4. The bars leave the extra bench out, take the record
of run r24 as the figures to hold, and allow nothing open::

    base (12:38 to 13:00)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 230 s
    PASS  drc          3 of 3 items passed, 1330 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS drs: 30 passed; not applicable: frozen, rebuilt, levels, faults

    revision B (13:00 to 13:21)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 178 s
    PASS  drc          3 of 3 items passed, 1215 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS drs_revb: 31 passed; not applicable: rebuilt, levels, faults

    D4 (13:21 to 13:38)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 110 s
    PASS  drc          3 of 3 items passed, 1063 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS drs_p4: 30 passed; not applicable: frozen, rebuilt, levels, faults

    F85 (13:38 to 13:58)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 204 s
    PASS  drc          3 of 3 items passed, 1137 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS drs_f85: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make release-hashes`` on the same build held the four configurations' final
DEFs and GDS to ``runs/release_1.4.sha256``, and its bad DEF and GDS failed::

    release check: 8 of 8 equal
    release hashes: a base DEF with one byte added and a GDS with its library name changed fail, as they must

.. image:: r23_routed.png

The base as released.

CI ran ``.ci/run`` on a clean clone of ``1e3cb09`` with HOME unset, at nice 10
beside the base's release run: ``ci: 9 passed, 0 failed`` in 15 minutes 38
seconds. What was not run: a whole ``make signoff`` or ``make release`` from a
clean checkout. The runs above used the working tree's build, whose final DEFs
and GDS the release hashes hold.
