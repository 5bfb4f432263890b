Runs
====

One row per run that decided something. WNS and TNS are setup at
ss_100C_1v60 in mode func, hold is the worst of ss and ff, overflow is the
count of congested global-routing cells, and area is the standard-cell area
without taps. Before a clock tree the clocks are ideal and the wires are
estimated from placement. Every slack that starts or ends at an SRAM pin rests
on the macros' typical-only view with the 10% derate, so it is an estimate.

=====  ========================  =======  ========  ========  ========  =========  =====  ===========  ==========
run    commit                    stage    WNS (ns)  TNS (ns)  hold      overflow   DRC    area (um2)   record
=====  ========================  =======  ========  ========  ========  =========  =====  ===========  ==========
r01    d6e29a4 (RTL), flow of    placed   +0.919    0.000     +0.047    116        not    321,640      r01_placed
       6c9b59a                                                          (trial)    run
=====  ========================  =======  ========  ========  ========  =========  =====  ===========  ==========
