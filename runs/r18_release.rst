r18: release 1.2
================

The clone of run r17 was pulled to commit ``f55c224``, which adds r17's rows
to ``runs/signoff.csv``, revision B's release 1.2 hashes and their check, and
changes no stage input. ``make THREADS=4 SIGNOFF_JOBS=8 release`` then ran the
release bars (``signoff run --release``) on the three configurations, with an
empty HOME and the locked limits beside the clone. It ended with exit 0::

    SIGNOFF PASS drs: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS drs_revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS drs_p4: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each configuration passed ``record`` (18 of 18 figures within the record) and
``lock``. Release 1.2 is commit ``f55c224``: the base as released in 1.0, D4 as
released in 1.1, and the amended revision B. ``make release-hashes`` on the
same build then held all of them, revision B to its new hashes::

    PASS drs/final.def: equal, byte for byte        (release 1.0)
    PASS drs/final.gds: equal, dates left out
    PASS p4/final.def: equal, byte for byte         (release 1.1)
    PASS p4/final.gds: equal, dates left out
    PASS revb/final.def: equal, byte for byte       (release 1.2)
    PASS revb/final.gds: equal, dates left out
    PASS revb/final.def: equal, byte for byte       (the backlog step, release 1.0's revision B)
    release hashes: a base DEF with one byte added and a GDS with its library name changed fail, as they must

.. image:: r16_revb_routed.png

Revision B as released in 1.2.

D4's path report
----------------

Between r17 and this run, ``make report-paths`` and ``make report-paths-p4``
ran on r17's build and sign-off, with the path report of commit ``33a99d9``.
Both pass in all four sessions, and D4's output ports now agree with the
sign-off. The same class on the r14 build, with the old report, against this
one::

    r14:  PASS tag_* out   setup   +0.198   5.687   0.223  -0.550   0.000   5.800  ... -> tag_data[21]
          FAIL func  ss_100C_1v60  setup worst +0.1981 ns, sign-off +0.4375 ns, off by -0.2394 ns
    r17:  PASS tag_* out   setup   +0.561   5.687   0.223  -0.149   0.000   5.800  ... -> tag_data[21]
          PASS func  ss_100C_1v60  setup worst +0.4364 ns, sign-off +0.4375 ns, off by -0.0011 ns
          PASS func  ss_100C_1v60  hold  worst +0.3636 ns, sign-off +0.3646 ns, off by -0.0010 ns

The skew column moves by 0.401 ns, the reference register's late minus early
clock arrival (its latency of about 4.0 ns times the 10% derate). The slack
moves by 0.363 ns, because the router's timer had also credited 0.0375 ns for
the clock tree that the two registers share. The sign-off's own report of an output path shows the same reading, for
example a clk_ring port in D4's ``timing/func/ss_100C_1v60/setup.rpt``::

    0.0780    0.0012   51.5268 ^ u_ring.u_bridge.held_address[15]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                      -0.4000   51.1268   clock uncertainty
                       0.0000   51.1268   clock reconvergence pessimism
                     -25.0000   26.1268   output external delay

The base's report passes as well (func/ss setup +0.3977 against +0.4000 ns, a
register path, hold +0.3781 against +0.3791 ns).
