r26: release 1.4 signed off and released from a clean checkout
===============================================================

A fresh clone of commit ``1e3cb09`` (release 1.4), with no ``build/`` and the
locked limits beside it, ran with an empty HOME::

    make THREADS=4 SIGNOFF_JOBS=12 signoff
    make THREADS=4 SIGNOFF_JOBS=12 release

``make signoff`` started at 14:49 and ended at 16:30 with exit 0 (100 minutes
57 seconds). It synthesized and laid out the base from the RTL to GDS, ran its
whole sign-off, its own checks and its chain order, built revision B's three
ECO steps on the routed base and signed revision B off with its ECO checks,
proofs, XOR and own checks, synthesized, laid out and signed off D4 and F85
with their proofs and own checks, and last held all four layouts to
``runs/release_1.4.sha256``. No ``SIGNOFF_FLAGS`` was given, so ``record``
compared each run's figures with the rows of ``runs/signoff.csv`` that run r24
wrote::

    SIGNOFF PASS drs: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS drs_revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS drs_p4: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS drs_f85: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: no run or check failed; each verdict is above

The base's report, as the sign-off printed it::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    6 of 6 items passed, 22 s
    PASS  crossings    5 of 5 items passed, 54 s
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  bench        13 of 13 items passed, 105 s
    PASS  parasitics   3 of 3 items passed, 119 s
    PASS  electrical   19 of 19 items passed, 121 s
    PASS  corners      12 of 12 items passed, 121 s
    PASS  slack        42 of 42 items passed, 122 s
    PASS  grid         7 of 7 items passed, 126 s
    PASS  placement    4 of 4 items passed, 130 s
    PASS  antenna      1 of 1 items passed, 148 s
    PASS  coverage     3 of 3 items passed, 197 s
    PASS  gatesim      18 of 18 items passed, 197 s
    PASS  macros       11 of 11 items passed, 201 s
    PASS  constrained  19 of 19 items passed, 267 s
    PASS  clocks       16 of 16 items passed, 267 s
    PASS  exceptions   3 of 3 items passed, 268 s
    PASS  sdc          23 of 23 items passed, 270 s
    PASS  power        4 of 4 items passed, 274 s
    PASS  routing      6 of 6 items passed, 322 s
    PASS  mutants      2 of 2 items passed, 326 s
    PASS  rtl          7 of 7 items passed, 345 s
    PASS  ir           2 of 2 items passed, 353 s
    PASS  lvs          11 of 11 items passed, 641 s
    PASS  drc          3 of 3 items passed, 1246 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s

Revision B's, D4's and F85's reports pass the same checks (revision B adds
``frozen``, 9 of 9, and has six goals; D4 has three), each with ``record`` 18
of 18. ``drc`` took 1,059 to 1,246 s in the four runs.

The 16 figures that each row of ``runs/signoff.csv`` holds came out equal to
the row, to the digits that it holds, in all four configurations, so the
figure tables of run r24 stand for this run: setup at ss +0.277, +0.276,
+0.417 and +0.176 ns, and hold +0.089, +0.089, +0.092 and +0.097 ns (base,
revision B, D4, F85).

The hash check at the end of ``make signoff``, and its bad inputs::

    PASS drs/final.def: equal, byte for byte
    PASS drs/final.gds: equal, dates left out
    PASS revb/final.def: equal, byte for byte
    PASS revb/final.gds: equal, dates left out
    PASS p4/final.def: equal, byte for byte
    PASS p4/final.gds: equal, dates left out
    PASS f85/final.def: equal, byte for byte
    PASS f85/final.gds: equal, dates left out
    release check: 8 of 8 equal
    release hashes: a base DEF with one byte added and a GDS with its library name changed fail, as they must

So the committed scripts rebuild, from nothing, the layouts that run r24 signed
off. The layout picture of run r23 shows the base's final DEF, which is this
run's byte for byte:

.. image:: r23_routed.png

Own checks and proofs
---------------------

Each own check ran with its bad input, and each bad input failed::

    base        floorplan, spares (share 3.12%, reach 140.2 um), clocks, scan shift
                (8 chains), reset X, reset race (17 of 17), chain order (5,952 flops)
    revision B  ECO checks of the three steps, stitch check, four proofs EQUIVALENT,
                GDS XOR (31 layers identical), chain order (5,955 flops);
                own checks 6 passed, 0 failed (spare-flop reach 147.8 um, limit 150)
    D4          proofs of the synthesized and routed netlists EQUIVALENT;
                own checks 6 passed, 0 failed (share 3.22%, reach 142.4 um)
    F85         proofs of the synthesized and routed netlists EQUIVALENT;
                own checks 6 passed, 0 failed (share 2.98%, reach 141.9 um)

Release bars
------------

``make release`` in the same clone started at 16:33 and ended at 18:00 with
exit 0 (87 minutes 3 seconds). It found every stage up to date and rebuilt
nothing, then ran ``signoff run --release`` on the four configurations, one
at a time. The bars leave the extra bench out, hold the figures to the rows
of ``runs/signoff.csv`` and allow nothing open::

    base
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 173 s
    PASS  drc          3 of 3 items passed, 1362 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS drs: 30 passed; not applicable: frozen, rebuilt, levels, faults

    revision B
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 161 s
    PASS  drc          3 of 3 items passed, 1261 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS drs_revb: 31 passed; not applicable: rebuilt, levels, faults

    D4
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 221 s
    PASS  drc          3 of 3 items passed, 1240 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS drs_p4: 30 passed; not applicable: frozen, rebuilt, levels, faults

    F85
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 167 s
    PASS  drc          3 of 3 items passed, 1321 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS drs_f85: 30 passed; not applicable: frozen, rebuilt, levels, faults

After both commands the clone's tracked files were unchanged (``git status``
clean).

What was not run
----------------

- ``faults``, ``levels`` and ``rebuilt`` had nothing to judge (N/A in every
  run, with the reasons above), and ``frozen`` judges revision B only.
- ``make report-paths`` and ``make report-outputs`` were not run in this
  clone; the worst paths of run r24 stand, as the figures are the same.
- The CI command did not run in this clone. It ran on a clean clone of the
  commit that added this record (below).
- Releases 1.0 to 1.3 were not rebuilt.
- The three mutant survivors, the SRAM-pin estimates and the other open items
  of the README stay as they were: this run changes nothing in the design.

CI
--

``.ci/run`` ran alone on a clean clone of ``8b3d9a8`` (the commit that added
this record, before this paragraph), with HOME unset and no locked limits
beside it (``lock`` not applicable). It took 13 minutes 18 seconds and ended
``ci: 9 passed, 0 failed``.
