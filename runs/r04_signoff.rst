r04: whole sign-off with the antenna, npc.2 and spare fixes
============================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone at commit
``1f91c20``: synthesis, the flow to GDS, the hand-off views, the whole
sign-off and the own checks, 33 minutes on eight cores. The RTL is the frozen
one (``d6e29a4``).

.. image:: r04_routed.png

Verdict: ``SIGNOFF FAIL drs (not signed off): 28 passed; failed:
electrical``. Antennas and DRC, open in r03, pass; the one miss is new and was
not on the pending list, so the verdict is FAIL rather than OPEN.

::

    PASS  antenna      1 of 1 items passed
    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 2 pins over; worst u_jitter._1886_/A2 0.7591 ns
                 (at most 0.75), u_jitter._1883_/B1 0.7577 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: the same 2 pins
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed

=====================  ==========  ==========
figure                 r03         r04
=====================  ==========  ==========
setup slack, ss        +0.391 ns   +0.401 ns
hold slack, ff         +0.072 ns   +0.087 ns
clock skew             0.402 ns    0.415 ns
port skew              0.136 ns    0.145 ns
clock slew at tt       131 ps      134 ps
antenna nets           2           0
slew pins over         0           2
DRC markers            1           0
IR drop                0.05%       0.05%
power                  83.4 mW     83.4 mW
cell area (um2)        365,312     363,556
=====================  ==========  ==========

What changed since r03:

* Antennas. The kit's cell LEF gives the pin of ``sky130_fd_sc_hd__diode_2``
  a gate area beside its diffusion area, so the router's repair and its check
  counted every diode as a gate and read a net's ratio several times too low
  (net8679, an SRAM chip select on the first layout after r03, read 517
  where a sign-off run of the antenna and DRC checks alone gave 4,262). The
  flow now reads a run-time copy of the cell LEF without that gate area. r03
  put its two antenna nets down to met4 jumpers that the sign-off does not
  credit; that was wrong, the diode's gate area was the cause.
* npc.2. The r03 marker lay between an ``and2_0`` and an ``o21ai_0`` that
  abutted; their NPC shapes form a notch under 0.27 um. Both cells now get the
  tie cell's one-site padding in every legalization.
* Spare cells are sized for the growth of the cell area after scan stitching
  (1.17 in r03) and take the gate count nearest their budget: 175 clusters of
  8 cells, 3.13% of the final cell area (2.56% in r03).
* The flow constraints drop setup on ``scan_en`` into the clk_ring flops, a
  path that neither sign-off mode times and that made repair string buffers.
* The hand-off views are built, and own checks of the clock trees at every
  corner and mode and of the floorplan run with the others.

The two slew misses sit at the far ends of two nets of about 1 mm across the
band, driven by inverters that routing repair put in on estimated wires. They
led to the ECO stage on the extracted wires, rebuilt and signed off in r05.

Own checks, run after the sign-off on the same build:

::

    PASS utilization: 45.65% against 45.0% +- 2.0
    PASS share: 175 clusters, 11386 of 363529 um2 of cells, 3.13% (target 3.0 +/- 0.3)
    PASS reach: 5951 flops, farthest 107.9 um from a cluster, limit 150 um
    PASS clk_core ss_100C_1v60  func  flops 6010  insertion min 4.086 mean 4.252 max 4.478 ns
         skew 0.392 ns  worst slew 0.597 ns at clock_pad_7_7/A, limit 0.750 ns
    clocks: fails on tests/cases/clock_slew_tight.sdc, as it must
    clocks: PASS
    scan_shift: PASS, 8 chains
    scan_shift: PASS, the cut chain 3 failed and no other
    reset_x: PASS
    reset_x: PASS, the run without reset failed
