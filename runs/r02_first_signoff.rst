r02: first whole sign-off run
=============================

The first layout taken to GDS (clock tree, global and detailed routing, fill,
GDS merge), and the first run of the whole sign-off on it. RTL and
configuration at commit ``9a1a787``; the layout was made by the stage scripts
that became ``flow/7_cts.tcl`` to ``flow/9_detail_route.tcl``. The sign-off
ran on six cores and took 38 minutes.

Verdict: ``SIGNOFF FAIL``. Most failures are pending rows written before
routing existed, which the sign-off rejects once nothing fails under them
("nothing fails under the pending row ... remove the row"). The real misses
are four:

::

    OPEN  antenna      0 of 1 items passed
            fail nets: 14 nets break an antenna rule: desc_data[32] on met4 at rebuffer145/A
            (ratio 3161.62, at most 2773.88), desc_data[35] on met4 at hold10919/A ...
    OPEN  electrical   15 of 19 items passed
            fail slew/func/ss_100C_1v60: 20 pins over; worst u_heap.u_l6._090_/B1 1.529 ns (at most 0.75)
    OPEN  crossings    5 of 6 items passed
            fail other/rst_core_n: rst_core_n, rst_ring_n: matches no crossing that an earlier
            entry has not taken
    OPEN  drc          3 of 4 items passed
            fail rule/npc.2: 1 of 'npc.2 : min. npc spacing ...' at (2372.60, 498.86) in drs_top

======================  ====================  ===============================
figure                  value                 bar
======================  ====================  ===============================
setup slack, ss, func   +0.523 ns             0 or more
hold slack, ff, func    +0.045 ns             0 or more
clock skew              0.476 ns
port skew               0.209 ns              500 ps (with macros)
clock slew at tt        128 ps                150 ps
router violations       0                     0
LVS                     pass                  clean
static IR drop          0.05%                 3%
power (workload)        82.7 mW               none
bench_mpps              19.501                19.5 or more
utilization             46.6%
======================  ====================  ===============================

Causes and fixes
----------------

* The antenna faults are all long met4 runs from the north-edge parser pins
  to their first gates. The router's repair ran with too little margin for
  the sign-off's own check. The next run repairs with a larger ratio margin.
* The 20 slew pins are inputs of cells inside the SRAM wrappers (for example
  the chip-select gate of L6 and a CDF gate), on nets that repair did not
  reach. They are to be read path by path and repaired in the next run.
* The crossing entry with scheme ``other`` for shift mode matched nothing,
  because the sign-off does not search shift mode for crossings. It is
  removed; the ``reset`` entry covers both reset pins in func.
* npc.2 is the known spacing fault of a tie cell beside some cells. The next
  run pads tie cells by one site before each legalization.

Not checked here: the scan shift simulation and the reset-X simulation ran
on their own, outside this run. Every SRAM-bound slack is an estimate.
