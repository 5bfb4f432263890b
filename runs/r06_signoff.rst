r06: whole sign-off with the outline goal, and the margins behind it
====================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone at commit
``d2c4a08``, the first commit that carries the specification's goal on the
die area: synthesis, the flow to GDS, the hand-off views, the whole sign-off
and the own checks, 36 minutes on eight cores. The RTL is the frozen one
(``d6e29a4``) and the flow is r05's, so the final DEF, the parasitics and every
figure equal r05's. ``runs/signoff.csv`` was written again with the same
values.

.. image:: r06_routed.png

Verdict: ``SIGNOFF PASS drs: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``. The own checks all pass, and ``make signoff`` exits
0.

::

    PASS  lock         2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
          bench_mpps      19.501 (at least 19.5)
          die_area_um2    5.2808e+06 (at most 5.29e+06)
    SIGNOFF PASS drs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS share: 175 clusters, 11386 of 363839 um2 of cells, 3.13% (target 3.0 +/- 0.3)
    PASS reach: 5951 flops, farthest 107.9 um from a cluster, limit 150 um
    PASS scan chains: 8 chains, 5951 flops, 7 on clk_core, 1 on clk_ring
    clocks: PASS (and fails on tests/cases/clock_slew_tight.sdc, as it must)
    scan_shift: PASS, 8 chains (and the cut chain 3 failed and no other)
    reset_x: PASS (and the run without reset failed)

The die is 4,343.32 x 1,215.84 um (5,280,782 um2), inside the goal's
5,290,000 um2. No figure moved, so the record has no before-and-after table.

Worst path of each class
------------------------

``make report-paths`` times the routed block of run r06 in one session per
corner and mode, as the sign-off's timer does: the same cell and SRAM views, the
sign-off's own parasitics (``build/signoff/drs/parasitics``), the mode's SDC
with its derates and OCV, and the SPEF read again after the SDC. The router
times the inputs of a gate that carry one signal as switching together, which
the sign-off's timer does not, so the sessions turn that off (the timer hook in
``tools/``). With it on, the worst setup at ss read 4.3 ps low. Each session
compares its worst setup and hold with the sign-off's figures in
``report.json`` and fails beyond 3 ps:

==========================  ===========  ===========  ==========
figure                      sign-off     report       difference
==========================  ===========  ===========  ==========
setup, func, ss_100C_1v60   +0.4000 ns   +0.3977 ns   -2.3 ps
hold, func, ss_100C_1v60    +0.3791 ns   +0.3781 ns   -1.0 ps
setup, func, ff_n40C_1v95   +3.7995 ns   +3.7990 ns   -0.5 ps
hold, func, ff_n40C_1v95    +0.1014 ns   +0.1014 ns   0.0 ps
setup, shift, ss_100C_1v60  +9.9107 ns   +9.9107 ns   0.0 ps
hold, shift, ss_100C_1v60   +0.4766 ns   +0.4765 ns   -0.1 ps
setup, shift, ff_n40C_1v95  +11.3324 ns  +11.3324 ns  0.0 ps
hold, shift, ff_n40C_1v95   +0.1014 ns   +0.1014 ns   0.0 ps
==========================  ===========  ===========  ==========

The remaining 2.3 ps come from the two timers' delay calculation, up to
0.7 ps on single arcs of the path. The check fails
without the hook (-4.3 ps). Run r06 gave the same DEF, parasitics and
sign-off figures as r05, and the reports of the two runs are identical.

Setup at ss_100C_1v60 in mode func, in ns. Cells count the launching
register's clock-to-output. Skew is the capture latency minus the launch
latency. SRAM is a read's clock-to-output (derated by 10%, the read starting
at the falling edge, 6.41 ns into the cycle) and the setup time at an SRAM
pin. Port is the port's outside delay. The crossings and reset inputs are
bounded at 12 ns without clock latency, so they have no skew.

==========================  =======  ======  =====  ======  =====  ======  ===================================================================================================
class                       slack    cells   wires  skew    SRAM   port    path
==========================  =======  ======  =====  ======  =====  ======  ===================================================================================================
L6 read to level 5 stage    +0.908   3.810   0.008  -0.267  0.468          ``u_heap.u_l6.u_macro/dout0[1]`` to ``u_heap.g_stage[6].u_stage.match_even_q``
L7 read to level 6 stage    +0.511   4.215   0.055  -0.233  0.443          ``u_heap.u_l7.u_macro/dout1[3]`` to ``u_heap.g_stage[7].u_stage.match_odd_q``
L8 read to level 7 stage    +0.835   4.034   0.048  -0.211  0.424          ``u_heap.u_l8.u_macro/dout1[5]`` to ``u_heap.g_stage[8].u_stage.match_even_q``
L9 read to level 8 stage    +0.919   4.248   0.063  -0.154  0.479          ``u_heap.u_l9.u_macro/dout1[2]`` to ``u_heap.u_leaf.node_q[0]``
L6 address                  +0.841   10.729  0.244  -0.541  0.103          ``u_heap.g_stage[6].u_stage.node_q[0]`` to ``u_heap.u_l6.u_macro/addr0[4]``
L6 write data               +6.023   5.797   0.155  -0.380  0.103          ``u_heap.g_stage[7].u_stage.node_q[0]`` to ``u_heap.u_l6.u_macro/din0[3]``
L6 write enable, selects    +3.223   8.483   0.258  -0.451  0.103          ``u_heap.g_stage[4].u_stage.node_q[0]`` to ``u_heap.u_l6.u_macro/csb0``
L7 address                  +0.741   4.437   0.017  -0.332  0.571          ``u_heap.u_l6.u_macro/dout0[1]`` to ``u_heap.u_l7.u_macro/addr0[4]``
L7 write data               +6.111   5.609   0.079  -0.556  0.103          ``u_heap.g_stage[8].u_stage.node_q[0]`` to ``u_heap.u_l7.u_macro/din0[24]``
L7 write enable, selects    +2.985   8.635   0.156  -0.579  0.103          ``u_heap.g_stage[5].u_stage.node_q[0]`` to ``u_heap.u_l7.u_macro/csb0``
L8 address                  +0.679   4.504   0.076  -0.295  0.546          ``u_heap.u_l7.u_macro/dout1[3]`` to ``u_heap.u_l8.u_macro/addr1[4]``
L8 write data               +6.942   5.028   0.047  -0.403  0.103          ``u_heap.g_stage[8].u_stage.node_q[0]`` to ``u_heap.u_l8.u_macro/din0[6]``
L8 write enable, selects    +3.293   8.547   0.147  -0.432  0.103          ``u_heap.g_stage[6].u_stage.node_q[0]`` to ``u_heap.u_l8.u_macro/csb0``
L9 address                  +0.666   4.445   0.066  -0.396  0.527          ``u_heap.u_l8.u_macro/dout1[5]`` to ``u_heap.u_l9.u_macro/addr1[7]``
L9 write data               +6.608   5.416   0.068  -0.408  0.103          ``u_heap.sweep_q`` to ``u_heap.u_l9.u_macro/din0[28]``
L9 write enable, selects    +3.353   8.320   0.239  -0.507  0.103          ``u_heap.g_stage[7].u_stage.node_q[0]`` to ``u_heap.u_l9.u_macro/csb1``
level 0 compare, select     +1.164   10.829  0.015  -0.423                 ``u_heap.root_entry_q[2]`` to ``u_heap.root_count_q[8]``
level 1 compare, select     +1.757   9.904   0.025  -0.376                 ``u_heap.g_stage[1].u_stage.node_q`` to ``u_heap.g_flop_level[1].u_nodes.g_entry[1].entry_q[38]``
level 2 compare, select     +1.980   9.216   0.079  -0.522                 ``u_heap.g_stage[2].u_stage.node_q[0]`` to ``u_heap.g_flop_level[2].u_nodes.g_entry[2].entry_q[9]``
level 3 compare, select     +1.080   10.365  0.079  -0.419                 ``u_heap.g_stage[3].u_stage.node_q[2]`` to ``u_heap.g_flop_level[3].u_nodes.g_entry[6].entry_q[0]``
level 4 compare, select     +0.398   10.888  0.206  -0.550                 ``u_heap.g_stage[6].u_stage.node_q[0]`` to ``u_heap.g_stage[5].u_stage.match_even_q``
level 5 compare, select     +2.024   9.742   0.068  -0.390                 ``u_heap.g_stage[6].u_stage.node_q[0]`` to ``u_heap.g_stage[6].u_stage.g_held_write.keep_node_q``
root due to rel_valid       +5.753   5.899   0.019  -0.437                 ``u_heap.root_entry_q[26]`` to ``u_heap.rel_valid_q``
release handshake           +3.510   8.450   0.010  -0.395                 ``u_heap.rel_valid_q`` to ``u_heap.root_count_q[8]``
CDF0 read to interpolation  +3.947   1.146   0.025  -0.060  0.464          ``u_delay.g_table[0].u_cdf.u_macro/dout0[13]`` to ``u_delay.entry_low[13]``
CDF1 read to interpolation  +3.721   1.364   0.023  -0.238  0.451          ``u_delay.g_table[1].u_cdf.u_macro/dout0[17]`` to ``u_delay.entry_low[17]``
FS0 read                    +3.246   1.624   0.005  -0.260  0.440          ``u_jitter.g_state[0].u_fs.u_macro/dout0[23]`` to ``u_jitter.normalized_previous[3]``
FS0 write                   +0.603   11.380  0.080  -0.352  0.103          ``u_ingress.now[0]`` to ``u_jitter.g_state[0].u_fs.u_macro/csb0``
FS1 read                    +2.738   2.040   0.095  -0.197  0.454          ``u_jitter.g_state[1].u_fs.u_macro/dout0[23]`` to ``u_jitter.normalized_previous[3]``
FS1 write                   +0.493   11.163  0.126  -0.572  0.103          ``u_ingress.now[5]`` to ``u_jitter.g_state[1].u_fs.u_macro/csb0``
forward compare             +6.909   4.630   0.134  -0.480                 ``u_ingress.descriptor[17]`` to ``u_jitter.forward``
forward select              +6.712   5.014   0.044  -0.394                 ``u_jitter.forward`` to ``u_jitter.normalized_previous[6]``
clamp select                +6.633   5.065   0.080  -0.577  0.103          ``u_jitter.order_clamp`` to ``u_jitter.g_state[1].u_fs.u_macro/din0[7]``
ingress                     +2.053   9.003   0.195  -0.611                 ``u_ingress.descriptor[44]`` to ``u_ingress.count_age_clamp``
``desc_*`` in               +0.481   5.699   0.084  -0.346         5.127   ``desc_data[25]`` to ``u_ingress.packet_cycle[0]``
``desc_*`` out              +1.146   5.946   0.087  -0.435         5.100   ``u_heap.u_schedule.lag_q[20]`` to ``desc_ready``
``tag_*`` in                +1.185   4.192   0.213  -0.347         5.820   ``tag_ready`` to ``u_jitter.u_tag.used[2]``
``tag_*`` out               +0.694   5.446   0.140  -0.439         5.800   ``u_jitter.u_tag.read_index[0]`` to ``tag_data[57]``
``head_*`` in               +0.408   4.505   0.016  -1.236         5.817   ``head_flow[5]`` to ``u_heap.u_input_gate.u_cell/GATE``
``head_*`` out              +1.087   5.053   0.149  -0.368         5.800   ``u_heap.sweep_q`` to ``head_ready``
``rel_*`` in                +3.650   0.990   0.008  -1.548         5.815   ``rel_ready`` to ``u_regs.g_counter[6].u_counter_gate.u_cell/GATE``
``rel_*`` out               +4.414   2.051   0.007  -0.407         5.800   ``u_heap.rel_valid_q`` to ``rel_valid``
``ring_*`` in               +20.734  3.001   0.022  -0.173         25.015  ``ring_in_data[53]`` to ``u_ring.frame_claimed``
``ring_*`` out              +21.296  3.235   0.013  -0.118         25.000  ``u_ring.u_ring_reset.stage2`` to ``ring_in_ready``
``scan_*`` in               +3.653   1.376   0.069  -0.324         6.449   ``scan_in[6]`` to ``u_ingress.descriptor[51]/SCD``
``scan_*`` out              +3.852   1.775   0.086  -0.395         6.410   ``u_regs.g_counter[1].count[18]`` to ``scan_out[2]``
scan chains                 +7.618   4.102   0.090  -0.398                 ``u_ring.u_bridge.register_address[9]`` to ``u_ring.u_bridge.register_address[4]/SCD``
clk_core to clk_ring        +9.918   1.604   0.032  -                      ``u_ring.u_bridge.answer_data[0]`` to ``u_ring.frame_data[0]``
clk_ring to clk_core        +9.911   1.343   0.035  -                      ``u_ring.u_bridge.request`` to ``u_ring.u_bridge.u_request_sync.stage1``
reset inputs                +10.090  1.876   0.015  -              0.019   ``rst_core_n`` to ``u_ring.u_bridge_core_reset.u_bypass/A1``
reset release               +3.712   7.231   0.190  -0.887                 ``u_core_reset.stage2`` to ``u_heap.u_level7_counts.g_entry[115].u_gate.u_cell/GATE``
==========================  =======  ======  =====  ======  =====  ======  ===================================================================================================

The sign-off's +0.400 ns is the level 4 row. The node index in level 6's stage
register selects the entry that a pop moves up into level 5, which is level
5's pending write, and level 4 takes it through its bypass into the 20-bit
time compare. The choice bit
becomes the next node index, and level 5's stage compares it with the write
pending at level 6 to register its address match (``match_even_q``). That is
10.9 ns of cells in one full cycle, and no SRAM pin on the way, so this figure
does not rest on the SRAM views.

It is not the class the specification points at. Its risks are the SRAM
stages, with half a cycle from read data to the next address, and the heap
bypass. The SRAM stages compare port 0, port 1 and the write register in
parallel, so only the chosen-child bit waits for the compare. Level 4 is the
one flop level whose children come through a write register (level 5's), and
it compares the bypassed entry in series. The half-cycle paths follow closely
behind: L7 read to level 6 at +0.511 ns, L9 address at +0.666 ns and L8 address
at +0.679 ns, all resting on the typical SRAM view with its 10% derate.

Hold at ss and ff in mode func, and both checks in mode shift, in ns. The
crossings carry no hold check, and the reset inputs are held high in shift.

==========================  ==============  ==============  ================  ===============
class                       hold, func, ss  hold, func, ff  setup, shift, ss  hold, shift, ff
==========================  ==============  ==============  ================  ===============
L6 read to level 5 stage    +6.478          +6.613          +19.498           +25.203
L7 read to level 6 stage    +6.455          +6.616          +19.101           +25.206
L8 read to level 7 stage    +6.610          +6.653          +19.425           +25.243
L9 read to level 8 stage    +7.046          +6.842          +19.509           +25.432
L6 address                  +1.620          +0.551          +38.021           +0.551
L6 write data               +1.583          +0.512          +43.203           +0.512
L6 write enable, selects    +1.586          +0.508          +45.395           +0.508
L7 address                  +1.205          +0.385          +19.331           +0.385
L7 write data               +1.349          +0.430          +43.291           +0.430
L7 write enable, selects    +1.921          +0.608          +45.519           +0.608
L8 address                  +1.337          +0.450          +19.269           +0.450
L8 write data               +0.874          +0.268          +44.122           +0.268
L8 write enable, selects    +1.451          +0.428          +46.171           +0.428
L9 address                  +1.482          +0.489          +19.256           +0.489
L9 write data               +0.926          +0.312          +43.788           +0.312
L9 write enable, selects    +1.251          +0.389          +45.277           +0.394
level 0 compare, select     +0.639          +0.140          +38.344           +0.140
level 1 compare, select     +0.686          +0.148          +38.937           +0.148
level 2 compare, select     +0.858          +0.212          +39.160           +0.212
level 3 compare, select     +0.857          +0.212          +38.260           +0.212
level 4 compare, select     +0.684          +0.163          +37.578           +0.163
level 5 compare, select     +0.857          +0.198          +39.204           +0.198
root due to rel_valid       +3.568          +1.118          +42.933           +1.118
release handshake           +0.926          +0.245          +21.630           +0.245
CDF0 read to interpolation  +6.954          +6.788          +22.537           +25.378
CDF1 read to interpolation  +6.970          +6.772          +22.311           +25.362
FS0 read                    +6.655          +6.669          +21.836           +25.259
FS0 write                   +0.767          +0.250          +43.769           +0.250
FS1 read                    +7.253          +6.891          +21.328           +25.481
FS1 write                   +1.263          +0.426          +42.534           +0.426
forward compare             +1.070          +0.299          +44.089           +0.299
forward select              +1.251          +0.282          +43.892           +0.282
clamp select                +1.405          +0.387          +43.813           +0.387
ingress                     +0.759          +0.190          +39.233           +0.190
``desc_*`` in               +0.740          +0.200          +17.761           +0.200
``desc_*`` out              +2.019          +0.597          +18.426           +0.597
``tag_*`` in                +2.175          +0.719          +19.165           +0.719
``tag_*`` out               +2.156          +0.689          +18.674           +0.689
``head_*`` in               +0.810          +0.202          +18.388           +0.202
``head_*`` out              +1.501          +0.415          +19.067           +0.415
``rel_*`` in                +0.926          +0.245          +21.630           +0.245
``rel_*`` out               +1.124          +0.286          +22.394           +0.286
``ring_*`` in               +0.523          +0.129          +20.734           +0.129
``ring_*`` out              +1.029          +0.304          +21.919           +0.304
``scan_*`` in               +0.477          +0.111          +22.243           +0.111
``scan_*`` out              +0.790          +0.272          +22.442           +0.272
scan chains                 +0.521          +0.101          +44.798           +0.101
clk_core to clk_ring        -               -               +9.918            -
clk_ring to clk_core        -               -               +9.911            -
reset inputs                -               -               -                 -
reset release               +0.378          +0.105          +47.809           +0.196
==========================  ==============  ==============  ================  ===============

The worst hold at ff (+0.101 ns, in both modes) is a scan hop from
``u_heap.u_level6_counts.g_entry[7].entry_q[0]`` to
``u_heap.g_stage[7].u_stage.node_q[3]/SCD``, and the worst hold at ss in func
(+0.378 ns) is the removal check of ``u_ring.frame_full`` after the ring reset
synchronizer. The report fails a class whose pattern matches nothing or no
timed path; the target's own run with a class from the ring frame to L9's
address fails as it must.

The classes are name patterns on the routed netlist, so a renamed register
makes its class fail rather than pass empty. The tt corner is not reported,
and neither are setup at ff and hold at ss in mode shift.

Respin readiness
----------------

Revision B taps five places of the base layout: the clamp select for the
reorder bit, and ``root_due``, the release handshake and bit 3 of the status
read data for the backlog flag. The figures are setup at ss_100C_1v60 in mode
func, from ``make report-paths`` on the routed block of run r06. Places are
cell centres (the port's pin for ``rel_ready``), and a cluster's place is the
mean of its eight cells' centres. The latest arrival is counted from the
launching clock edge, with the period at 12.82 ns.

==================  ===================================  ===============  ========  ========  =======  ========
touch point         pin                                  place (um)       setup     latest    nearest  distance
                                                                          slack     arrival   cluster  (um)
                                                                          (ns)      (ns)
==================  ===================================  ===============  ========  ========  =======  ========
clamp select        ``u_jitter.order_clamp/Q``           1826.4, 678.6    +6.633    5.15      105      77.5
``root_due``        ``_1592_/X``                         1411.0, 471.9    +1.164    8.39      079      72.3
``rel_valid_q``     ``u_heap.rel_valid_q/Q``             1464.0, 368.6    +3.510    5.26      055      13.7
``rel_ready``       port, south edge                     1487.9, 0.2      +3.650    10.13     010      83.3
status bit 3        ``u_regs.register_read_data[3]/D``   793.7, 597.0     +3.152    12.81     097      49.7
==================  ===================================  ===============  ========  ========  =======  ========

``root_due`` has no net of its own after synthesis. Its driver is taken as the
last cell that the worst paths from the scheduler time into ``rel_valid_q``
and into status bit 2 share. The slack through it is the smallest of the five,
because it feeds the pop decision and so the root's vacancy count
(``u_heap.root_entry_q[2]`` to ``u_heap.root_count_q[8]``). A tap there must
add little load, or it slows that path. The handshake taps are 116 um
(``rel_valid_q``) from the ``root_due`` driver, and the status read data flop is
630 um from it, so one of the flag's nets will be long whichever cluster takes
the flag's flop.

The reorder select is an 8:1 mux of the eight profile words' bit 20
(``u_regs.g_profile[p].g_word.word[20]``), about seven mux2, an inverter and an
and2. The eight flops lie within 94.6 um of their centroid at 1038.0, 545.7 um.
The nearest cluster to the centroid is 076 at 47.8 um, and the seventh
nearest, which the seventh mux2 needs, is 100 at 185.3 um. The clamp select
(``u_jitter.order_clamp``) is 799.5 um from the centroid, so the mux output
crosses most of the band to reach it.

The specification asks for at least 1 ns of setup slack on the clamp select.
It holds: the worst path from ``u_jitter.order_clamp`` has +6.633 ns (to
``u_jitter.g_state[1].u_fs.u_macro/din0[7]``), which leaves about 5.6 ns for
the reorder gate and its 800 um wire before the 1 ns margin is reached.

SRAM read margin and clock insertion
------------------------------------

The largest SRAM clock-to-output that each read path still meets at ss is in
the specification (*boryeong-drs specification*, Memories), with the clock-to-output of
every installed SRAM timing view beside it. The tightest is L7's read into
level 6, which allows 0.87 ns in a view. Of the installed views only the older
32x256 macro's hot view (5.9 to 7.8 ns) would miss, on every read path. This is
an estimate from the typical view with the 10% derate, not a sign-off figure.
The insertion delay and skew of both trees at each corner and mode are in the
integration notes (*boryeong-drs interface*, Integration).

Not run or not checked
----------------------

* The tt corner is not in the path report, nor setup at ff and hold at ss in
  mode shift.
* The sign-off does not look inside the SRAM macros and did not check metal
  density.
