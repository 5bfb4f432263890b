r03: whole sign-off from a clean checkout
==========================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone at commit
``cf0e5c1``: synthesis, the flow to GDS, the whole sign-off (32 minutes on
eight cores) and the own checks. The RTL has not changed since ``d6e29a4``,
which is the RTL freeze.

.. image:: r03_routed.png

Verdict: ``SIGNOFF OPEN drs (not signed off): 27 passed; open: antenna,
drc``. Both open items are in ``signoff/pending``.

::

    OPEN  antenna  fail nets: 2 nets break an antenna rule: net8115 on met4 at u_ring._128_/A1
                   (ratio 3014.10, at most 2952.08), net8247 on met4 at output8255/A
                   (ratio 3211.48, at most 3130.28)
    OPEN  drc      fail rule/npc.2: 1 of 'npc.2 : min. npc spacing ...' at (2372.14, 498.86)
    PASS  slack    42 of 42 items passed
    PASS  clocks   16 of 16 items passed
    PASS  lvs      11 of 11 items passed

=====================  ==========  ==========
figure                 r02         r03
=====================  ==========  ==========
setup slack, ss        +0.523 ns   +0.391 ns
hold slack, ff         +0.045 ns   +0.072 ns
clock skew             0.476 ns    0.402 ns
port skew              0.209 ns    0.136 ns
clock slew at tt       128 ps      131 ps
antenna nets           14          2
slew pins over         20          0
DRC markers            1           1
IR drop                0.05%       0.05%
power                  82.7 mW     83.4 mW
cell area              359,880     365,312
=====================  ==========  ==========

What changed since r02: test_mode's case analysis is lifted around design
repair in the tree and global-route stages, because the timer gives a net
under case analysis no slew and repair had skipped the test_mode tree that
reaches every SRAM chip select and reset bypass. Input buffers that placement
repair had left up to 400 um from their pins go back beside them, and antenna
repair runs with a ratio margin of 50 ahead of timing repair. That took the
antenna count from 14 nets to 2 and the slew misses from 20 pins to none.

Own checks, run after the sign-off on the same build:

::

    scan_shift: PASS, 8 chains
    scan_shift: PASS, the cut chain 3 failed and no other
    reset_x: PASS
    reset_x: PASS, the run without reset failed
    FAIL share: 178 clusters, 9354 of 365287 um2 of cells, 2.56% (target 3.0 +/- 0.3)
    PASS reach: 5951 flops, farthest 142.5 um from a cluster, limit 150 um

Open after this run
-------------------

* Two nets still break the antenna rule by 2 to 3%. The router cures met4
  faults with jumpers to met3, which the sign-off's check does not credit.
  Each needs one more diode.
* One npc.2 marker sits in the band above L7 at the same place as in r02,
  although tie cells are padded in every legalization, so the offending cell
  pair still has to be found in the layout.
* The spare share falls from 3.00% at placement to 2.56% of the final cell
  area, because the tree and repair add 14% of area after the spares are
  sized.
* Clock latency is 4.17 ns at ss, mostly in the gated subtrees and the
  padding of the end taps.
* The routed band leaves little headroom: a met1 reserve of 0.15 overflowed
  by one track. Sparser met4 straps across the band or a taller band are the
  floorplan fixes.
* Hand-off views (LEF, Liberty per corner, SPEF, SDC per mode) are not built
  yet. Every SRAM-bound slack is an estimate on the typical-only view.
* The SRAM stages are timed on the macros' typical view, which gives about
  0.5 ns from the falling edge. Timed alone with a 3 ns read, the heap's
  half-cycle paths still met (+0.51 ns) only once synthesis was told the data
  arrives late; the kit's hot view of the older macro (5.9 to 7.8 ns) would
  not fit the half cycle at all (design review R14).

Mutant survivors
----------------

Of the draw of 30 mutants the bench catches 29, and of the 20 in control
logic 19. Two survivors are left, and neither can change a port:

* L8 port-0 chip select stuck on adds only idle reads of L8, because its write
  enable is never high without the select. The read data goes to the level-7
  stage only in the cycle after a read it asked for, so it is never used.
* Inverting the row test of the SRAM reset sweep clears L6 to L8 during rows
  256 to 511 instead of 0 to 255, at the same addresses and with the same data.
  The sweep ends in the same cycle, and no operation can start during it.
