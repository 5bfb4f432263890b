r01: first placement of the whole block
========================================

The first run of the complete RTL (``PROFILES`` = 8, all ten heap levels, all
eight macros) through synthesis, floorplan, scan swap, global placement, scan
stitching, spare cells and detailed placement. RTL at commit ``d6e29a4``, flow
scripts at ``6c9b59a``, eight threads.

.. image:: r01_placed.png

Cell count
----------

Synthesis at ss gives 18,760 cells and 5,951 flops, before scan, repair, the
clock tree and spare cells. The plan estimated 34,000 cells with those
included. With 8 profiles, the largest setting, the block still falls short,
so ``PROFILES`` stays at 8. After placement (scan flops, repair buffers and
1,068 spare cells, taps excluded) the block has 26,202 cells.

===========  ======  =====  =========  =================
unit         cells   flops  area um2   plan's estimate
===========  ======  =====  =========  =================
u_heap       11,127  4,012    148,655  13,000
u_regs        2,880    717     30,307  7,500 (with ring)
u_jitter      2,507    697     29,092  3,500
u_delay       1,267    179     12,444  3,000
u_ingress       285    140      3,913  1,700 (with gates)
u_ring          281    204      4,888  (in registers)
top, resets     413      2      2,999
total        18,760  5,951    232,298  28,700 before buffers and spares
===========  ======  =====  =========  =================

The registers and counters came out at less than half the estimate, and the
delay and jitter units at a third. Nothing was padded or cut.

Floorplan
---------

The core is 4,323 x 1,194 um (die 4,343 x 1,216 um), derived from the
netlist's area at 45% utilization. Because the cell area is about half the
plan's estimate, the outline is 3.6:1 rather than 4:1. Utilization (cells,
taps and macros over the core) is 44.1% at the floorplan and 45.85% after
placement.

Timing
------

Setup at ss_100C_1v60 with placement parasitics and ideal clocks:

::

    stage=3_global_place  wns_ns=-0.806 tns_ns=-6.430
    stage=6_detail_place  wns_ns=0.919  tns_ns=0.000 hold_ss_ns=0.212 hold_ff_ns=0.047

Global placement alone misses by 0.81 ns on the heap's half-cycle SRAM
paths, and the repair after it recovers them. The eight worst paths are all
SRAM read data to the next stage (review finding R6), for example::

    Startpoint: u_heap.u_l7.u_macro (falling edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_heap.g_stage[7].u_stage.match_odd_q$_DFF_PN0_
                                         0.919   slack (MET)

That path carries 309 um and 481 um of wire from the L7 macro into the band.
The L8 to L9 address path of R6 has 1.09 ns of slack. These figures use the
macros' typical-only view with the 10% derate, so they are estimates (review
finding R14).

Spare cells
-----------

On a 130 um grid the spare clusters came to 221 and 3.73% of the cell area,
because the grid had been sized for the plan's larger cell estimate. At 140 um
they are 178 clusters and 1,068 cells, 3.00% of the 311,715 um2 of placed
cells. The first try at 140 um left one flop 166 um from a cluster: the point
added for it had been pushed out of a macro's keep-out to the far side. A
cluster is now put at the flop itself when that happens, and every flop is
within 144.4 um of a cluster point. That margin is measured before detailed
placement moves the cluster cells, so it must be measured again on the final
layout.

::

    spares: 178 clusters (175 on the 140 um grid, 3 added for reach), 6 cells each
    spares: 1068 cells, 9354 um2, 3.00% of 311715 um2 of cells
    spares: every flop within 144.4 um of a cluster

Open after this run
-------------------

* The global-route trial shows 116 congested cells with an overflow of about
  2 tracks each, all along the band face of the south row, where the level
  buses meet the macros' pins. This is the first thing to read at routing.
* No clock tree, routing, extraction or IR drop yet, so hold and the port
  budgets are not yet meaningful.
