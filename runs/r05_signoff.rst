r05: whole sign-off after the ECO on extracted wires
=====================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone at commit
``ecc4b3b``: synthesis, the flow to GDS with the new ECO stage, the hand-off
views, the whole sign-off and the own checks, 34 minutes on eight cores. The
RTL is the frozen one (``d6e29a4``). ``runs/signoff.csv`` holds the figures
that this run recorded. Later commits up to ``cb1f58c`` change comments,
documents and the own floorplan check's bad-input run only; the flow rebuilt
at ``cb1f58c`` gives a final DEF byte for byte equal to this run's (sha256
``c96956434d28...``).

.. image:: r05_routed.png

Verdict: ``SIGNOFF PASS drs: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``. The own checks that ``make signoff`` runs after it
all pass, and ``make signoff`` exits 0.

::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS drs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The four checks that do not apply: nothing is frozen (no ECO against an
earlier tape-out yet), no view is committed to compare with a rebuilt one, the
block contains no hardened block, and no fault is listed.

=====================  ==========  ==========
figure                 r04         r05
=====================  ==========  ==========
setup slack, ss        +0.401 ns   +0.400 ns
hold slack, ff         +0.087 ns   +0.101 ns
clock skew             0.415 ns    0.416 ns
clock latency, ss      4.13 ns     4.13 ns
port skew              0.145 ns    0.145 ns
clock slew at tt       134 ps      134 ps
slew pins over         2           0
antenna nets           0           0
DRC markers            0           0
IR drop                0.05%       0.05%
power                  83.4 mW     83.4 mW
cell area (um2)        363,556     363,866
placed cells           28,852      28,916
=====================  ==========  ==========

What changed since r04: the ECO stage (``flow/10_eco.tcl``) extracts the
routed block at each corner with the kit's rules, finds the two slew misses
that the sign-off had found, repairs slew and load with a 10% margin and hold
with 20 ps, keeps the delay cells of hold repair at their size, locks every
other cell, and routes again only the nets that changed: 85 cells added or
resized and 35 nets routed again, with no router marker and no antenna net.

Own checks, run after the sign-off on the same build:

::

    PASS utilization: 45.65% against 45.0% +- 2.0
    PASS share: 175 clusters, 11386 of 363839 um2 of cells, 3.13% (target 3.0 +/- 0.3)
    PASS reach: 5951 flops, farthest 107.9 um from a cluster, limit 150 um
    PASS clk_core ss_100C_1v60  func  flops 6010  insertion min 4.087 mean 4.252 max 4.480 ns
         skew 0.393 ns  worst slew 0.598 ns at clock_pad_7_7/A, limit 0.750 ns
    PASS clk_ring ss_100C_1v60  func  flops 116  insertion min 1.490 mean 1.542 max 1.566 ns
         skew 0.076 ns  worst slew 0.243 ns, limit 0.750 ns
    PASS clk_core ff_n40C_1v95  func  flops 6010  insertion min 1.486 mean 1.544 max 1.626 ns
         skew 0.141 ns  worst slew 0.266 ns, limit 0.750 ns
    clocks: fails on tests/cases/clock_slew_tight.sdc, as it must
    clocks: PASS
    scan_shift: PASS, 8 chains
    scan_shift: PASS, the cut chain 3 failed and no other
    reset_x: PASS
    reset_x: PASS, the run without reset failed

The clock check reads all twelve corner, mode and clock combinations; the
lines above are three of them, and ``build/drs/reports/clocks_*.rpt`` holds
them all.

Hand-off views built by the run, under ``build/drs/views``: ``drs_top.gds``,
``drs_top.lef``, ``drs_top.v``, ``drs_top_spares.csv`` (1,400 spare cells),
``drs_top_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib`` and ``.spef``, and
``drs_top_{func,shift}.sdc``.

What stays an estimate or unchecked
-----------------------------------

* Every slack that starts or ends at an SRAM pin rests on the macros'
  typical-only timing view with the sign-off's 10% derate. The kit's hot view
  of the older macro would not fit the half-cycle read at all (design review
  R14); the margin there is unknown.
* The sign-off does not look inside the SRAM macros (black boxes in DRC and
  LVS), and it did not check metal density.
* The Liberty views are written by the layout tool from the routed block and
  have not been compared with flat timing of the block at a top level, since
  there is no top level here.
* Clock latency is 4.13 ns at ss, above the 3.5 ns tree that the reviewed
  port budgets assumed; the budgets count from the mean arrival, so the ports
  still meet theirs.
