r12: release 1.0, both revisions, from a clean checkout
=======================================================

The clone of r11, pulled to commit ``d65d8da`` (which adds r11's record and
figures to ``runs/signoff.csv`` and changes no input of the build, so no stage
ran again; the checkout had no local change), ran ``make THREADS=4 release``:
``signoff run --release`` on ``signoff/drs.toml`` and then on
``signoff/drs_revb.toml`` (66 minutes). The command exited 0, and both reports
have ``release`` true. The release compared every figure with the record in
``runs/signoff.csv`` (r11's).

.. image:: r11_revb_routed.png

Revision B's layout, the one released; the base's is r07's picture.

Verdicts::

    SIGNOFF PASS drs: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS drs_revb: 31 passed; not applicable: rebuilt, levels, faults

Excerpts::

    drs       PASS  lock         2 of 2 items passed
              PASS  slack        42 of 42 items passed
              PASS  electrical   19 of 19 items passed
              PASS  lvs          11 of 11 items passed
              PASS  drc          3 of 3 items passed, 1766 s
              PASS  goals        2 of 2 items passed
              PASS  record       18 of 18 items passed
    drs_revb  PASS  lock         1 of 1 items passed
              PASS  frozen       9 of 9 items passed
              PASS  slack        42 of 42 items passed
              PASS  electrical   19 of 19 items passed
              PASS  lvs          11 of 11 items passed
              PASS  drc          3 of 3 items passed
              PASS  goals        6 of 6 items passed   (cells added, removed, moved, resized 0)
              PASS  record       18 of 18 items passed

The figures equal r11's: base setup +0.400 ns at ss and hold +0.101 ns at ff;
revision B setup +0.405 ns and hold +0.101 ns; 83.4 mW each; 363,866 um2 of
cells on a 5,280,782 um2 die. Revision B's checks, proofs, XOR and both sets of
own checks are r11's, from the same build.

Release 1.0 is commit ``d65d8da``: the base (its layout unchanged since r05)
and revision B.
