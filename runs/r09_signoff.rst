r09: both revisions signed off again from a clean checkout
==========================================================

At commit ``c4e5e80``, a clean clone with an empty build folder and an empty
HOME ran ``make THREADS=4 signoff SIGNOFF_FLAGS=--record`` (86 minutes). It
rebuilt the base from the RTL, signed it off, ran the base's own checks, then
built revision B by the reworked ECO stage and signed it off with its checks.
The base's final DEF is the same as r06's and r08's (sha256
``c96956434d28...``), and its recorded figures in ``runs/signoff.csv`` did not
change; revision B's rows are this run's.

Verdicts::

    SIGNOFF PASS drs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN drs_revb (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

Base excerpts::

    PASS  slack        42 of 42 items passed      setup +0.400 ns at ss, hold +0.101 ns at ff
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  goals        2 of 2 items passed        die_area_um2 5,280,780 (at most 5,290,000)
    PASS  share: 175 clusters, 3.13% of cell area; reach: farthest flop 107.9 um (own)

Revision B excerpts::

    PASS  frozen       9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed      setup +0.404 ns, hold +0.101 ns
    OPEN  electrical   17 of 19 items passed
          slew/func/ss_100C_1v60 4 pins over; worst spare_098_and2/A 1.018 ns (at most 0.75)
          slew/shift/ss_100C_1v60 the same 4 pins
          spare_099_nor2/Y 1.018, spare_098_and2/A 1.018,
          spare_099_or2/X 0.810, spare_052_mux2/A0 0.810 ns
    revb check: PASS (both steps), proofs EQUIVALENT (base, reorder, both),
    XOR PASS: 31 layers identical, revision B own checks 5 passed

==========================  ==============  ==============  ==============
figure                      base            revision B r08  revision B r09
==========================  ==============  ==============  ==============
setup slack, ss             +0.400 ns       +0.404 ns       +0.404 ns
hold slack, ff              +0.101 ns       +0.101 ns       +0.101 ns
slew pins over, ss          0               20              4
slew pins over, tt          0               10              0
load pins over, ss          0               1               0
worst slew, ss              under 0.75 ns   1.75 ns         1.018 ns
cells added/removed/moved   0               0, 0, 0, 0      0, 0, 0, 0
nets routed again           0               not recorded    99
==========================  ==============  ==============  ==============

What changed in the ECO stage (commit ``c4e5e80``, review items C4 to C6):
buffering by cover from free spares, so that a repeater stands where a free
one is and every stage keeps to its span; existing drivers judged by their
extracted slew, with a copy on a spare of the same type for a driver at its
limit; the new flops placed by the slack on both sides, with the clock's rising
edge (the earlier estimate read the falling one); the gates placed by a seeded
annealing on wire.

Cause of the open check: two nets. The backlog step's nor2 ``eco_backlog_2``
stands in cluster 099 and its and2 load in cluster 098, 136 um apart, beyond
what a nor2 drives within the limit, and both clusters are full. A repeater
that taps the bit-20 flop of profile 3 beside it runs 283 um to its mux in
cluster 052 with no free repeater between (0.810 ns). Run r10 takes up the first.
