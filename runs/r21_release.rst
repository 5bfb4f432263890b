r21: release bars on F85 and the base, release 1.3
==================================================

Right after run r20 ended, the same clone (commit ``3717864``'s stage inputs
and ``runs/signoff.csv``, with an empty HOME) ran the release bars one
configuration at a time, F85 first, with the command that ``make release``
runs for each (``signoff run signoff/NAME.toml --release``, ``-j 12``)::

    F85 (19:11 to 19:46)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 379 s
    PASS  drc          3 of 3 items passed, 2043 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS drs_f85: 30 passed; not applicable: frozen, rebuilt, levels, faults

    base (19:46 to 20:21)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 212 s
    PASS  drc          3 of 3 items passed, 2139 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS drs: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure is within the record of run r20. F85's final DEF and GDS are
release 1.3's (``runs/release_1.3.sha256``), and the working tree at
``3717864`` rebuilds them byte for byte (the GDS without dates) from its own
stage inputs, which differ from ``3ee68df``'s by one comment in F85's flow
constraints.

.. image:: r19_f85_routed.png

Not run: the release bars of revision B and D4. Each takes about 35 minutes,
and the session had no time left for them. Revision B's run was started at
20:21 and stopped before it reported. Their final DEFs and GDS are
releases 1.2's and 1.1's, byte for byte (the GDS without dates), by ``make
release-hashes`` in run r20, and both signed off in run r20 with figures equal
to the record. Their release bars last passed in run r18 on these same files.
