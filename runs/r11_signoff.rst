r11: both revisions signed off from a clean checkout
====================================================

A fresh clone of commit ``051d9c5``, with an empty build folder, ran ``make
THREADS=4 signoff SIGNOFF_FLAGS=--record`` (77 minutes): the base's flow and
sign-off and its own checks, then revision B's two ECO steps, its sign-off, the
revision B checks, the proofs, the GDS XOR and its own checks. The command
exited 0. ``runs/signoff.csv`` holds the figures of this run; the base rows are
unchanged from r09.

.. image:: r11_revb_routed.png

Revision B's layout; the base's is r07's picture, and its final DEF is the same
as r06's and r09's (sha256 ``c96956434d28...``).

Verdicts::

    SIGNOFF PASS drs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS drs_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Revision B, excerpts of the sign-off's report::

    PASS  frozen       9 of 9 items passed   (base_layers, placement, pins, pin_order, outline,
                                              clock_tree, ports, via4, met5: 0 changes)
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
          setup/func/ss_100C_1v60 0.4049 ns, heap stage 6 node to stage 5 match (a base path)
          hold/func/ff_n40C_1v95 0.10142 ns, level 6 count to stage 7 node SCD (a base path)
    PASS  electrical   19 of 19 items passed
          slew, capacitance, fanout: 0 pins over at ss, tt and ff in func and shift
    PASS  goals        6 of 6 items passed   (cells added, removed, moved, resized 0)
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed

Revision B's checks after its sign-off::

    revb check: PASS, 0 failed items (reorder step: 10 gates and flops + 21 repeater cells,
                backlog step: 14 + 16; 61 spare cells in use)
    revb check: the unpatched netlist fails the compare, and a DEF with one cell moved
                fails the placement check, as they must (each step)
    proofs (base, base + reorder, base + both): EQUIVALENT
    xor_gds: PASS: 31 layers identical
    revb own checks: 5 passed, 0 failed (share 3.00% left unused; reach 107.9 um from a
                cluster; a flop up to 160.0 um from an unused spare flop, a note)

The base's own checks pass as in r09 (floorplan, share 3.13% and reach 107.9
um, clocks, scan shift through 8 chains, reset-X, each failing on its bad
input).

==========================  ==============  ==============  ==============
revision B figure           r09             r10             r11
==========================  ==============  ==============  ==============
setup slack, ss             +0.404 ns       +0.403 ns       +0.405 ns
hold slack, ff              +0.101 ns       +0.099 ns       +0.101 ns
slew pins over, ss          4               2               0
worst slew over, ss         1.018 ns        0.789 ns        none over
spare cells in use          55              53              61
==========================  ==============  ==============  ==============

What changed (commit ``051d9c5``, review item C8): the ECO buffers in rounds.
A round that leaves a stage beyond its driver's span is undone, and each
cluster that could have served that stage costs more in the next, so that the
select repeaters of the reorder mux tree leave the cluster beside the bit-20
flops to the tap that has no other place; the reorder step's fourth round left
no stage beyond reach, with 18 repeaters (15 in r10). Where no repeater reaches
within its span, the one that falls least short now serves: the backlog step's
nor2 that feeds the backlog flag takes a pair 0.2 um beyond its span instead of
driving 159 um alone. Before this run, the router's own timing of the touched
nets read 0.593 ns (reorder) and 0.635 ns (backlog) of worst slew at ss, against
0.712 ns for r10's layout.

Left as notes, not misses: the backlog step keeps two stages beyond the span
that the ECO aims for (11 um and 0.2 um), both under the slew limit at
sign-off; a flop is up to 160.0 um from an unused spare flop after revision B.
