r10: revision B signed off again after the ECO's gate assignment change
=======================================================================

In the clean clone of r09, pulled to commit ``02d4b38``, ``make THREADS=4
signoff-revb SIGNOFF_FLAGS=--record`` rebuilt revision B from the base's routed
database (the base stages' stamps were unchanged, since no base input changed)
and ran its sign-off, the revision B checks, the proofs, the XOR and the own
checks (40 minutes). ``runs/signoff.csv`` holds revision B's figures from this
run; the base rows are r09's.

.. image:: r10_revb_routed.png

Verdict: ``SIGNOFF OPEN drs_revb (not signed off): 29 passed; open:
electrical; not applicable: rebuilt, levels, faults, record``. The open item is
listed in ``signoff/pending``.

::

    PASS  frozen       9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
          setup/func/ss_100C_1v60 0.4028 ns, heap level 4 compare (as the base)
          hold/func/ff_n40C_1v95 0.098978 ns, rel_ready to spare_010_sdfxtp/D (the release-taken flop)
    OPEN  electrical   17 of 19 items passed
          slew/func/ss_100C_1v60 2 pins over; worst spare_052_mux2/A0 0.7886 ns (at most 0.75), spare_099_and2/X 0.7886 ns
          slew/shift/ss_100C_1v60 the same 2 pins; tt and ff: 0 pins over; load and fanout: 0 over
    PASS  goals        6 of 6 items passed   (cells added, removed, moved, resized 0)
    revb check: PASS (both steps; reorder 10 gates and flops + 17 repeaters, backlog 14 + 29, 53 spare cells in use)
    proofs (base, reorder, both): EQUIVALENT
    xor_gds: PASS: 31 layers identical
    revb own checks: 5 passed (share 3.01% left unused; a flop up to 160.0 um from an unused spare flop, a note)

==========================  ==============  ==============  ==============
figure                      r08             r09             r10
==========================  ==============  ==============  ==============
setup slack, ss             +0.404 ns       +0.404 ns       +0.403 ns
hold slack, ff              +0.101 ns       +0.101 ns       +0.099 ns
slew pins over, ss          20              4               2
slew pins over, tt          10              0               0
load pins over, ss          1               0               0
worst slew, ss              1.75 ns         1.018 ns        0.789 ns
spare cells in use          68              55              53
==========================  ==============  ==============  ==============

What changed (commit ``02d4b38``, review item C7): the gate assignment weighs
each net by its driver and moves a gate too weak to reach the next cluster
together with the chain of its single consumers, or with the new flop that it
drives, into one cluster; the copy of a driver at its limit takes the spare on
the way to its loads. The backlog step's nor2 that r09 left 136 um from its
load now shares its load's cluster.

Cause of the open check (review item C8): the repeater
``eco_u_regs.g_profile_3_.g_word.word_20_rep1`` (spare_099_and2) taps the
bit-20 flop of profile 3 beside it, since that flop cannot take the wire, and
runs 283 um to the mux that selects it (spare_052_mux2). The clusters between
are used by the mux tree and its select repeaters, so no free repeater stands
nearer. Placing that mux nearer its data bits is the remaining fix; the
assignment changes tried on trial builds (heavier weights on the base's nets, a
penalty for such nets, Liberty-derived spans) moved the misses elsewhere and
were not kept. Revision B is not released.
