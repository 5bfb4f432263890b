r07: release bars on the base, from a clean checkout
====================================================

A fresh clone at commit ``9614c0e`` built synthesis, the flow to GDS, the
hand-off views of both revisions and revision B's ECO, and ran ``signoff run
signoff/drs.toml --release`` on the base (40 minutes on eight cores for the
sign-off). The first attempt, ``make signoff SIGNOFF_FLAGS="--release
--record"``, stopped at once on both configurations with ``SIGNOFF ERROR: CI
and releases compare figures with the record; write it in a run of your
own``, so a release now has its own target (``make release``) after a
recorded ``make signoff``. The base's record is r06's, and the release
compared every figure with it.

.. image:: r07_routed.png

Verdict: ``SIGNOFF PASS drs: 30 passed; not applicable: frozen, rebuilt,
levels, faults``, with ``release`` true in the report.

::

    PASS  lock         2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 2390 s
    PASS  goals        2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS drs: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal r06's: setup +0.400 ns at ss, hold +0.101 ns at ff, 83.4 mW,
363,866 um2 of cells on a 5,280,782 um2 die, clock skew 0.416 ns, port skew
0.145 ns, clock slew 134 ps at tt, IR drop 0.05%. The base's own checks in the
same clone passed (floorplan, spares 3.13% and 107.9 um, clocks at every
corner and mode, scan shift of 8 chains, reset-X), each failing on its bad
input.

In the same clone at ``9614c0e``, revision B's checks gave: both ECO steps
keep every placement and compare clean, the GDS XOR passes on 31 layers, the
base and reorder proofs are EQUIVALENT and the final step's is NOT-EQUIVALENT,
and all five revision B own checks pass. The proof's fault was fixed in
``4ca1a7a``, and revision B's sign-off is run r08.
