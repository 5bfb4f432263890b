boryeong-drs interface
======================

This is what the block shows at its ports and registers. The behaviour behind
it is in *boryeong-drs specification*.

Ports
-----

Every link is valid/ready: a transfer happens on a rising clock edge at which
both are high. A sender holds valid and data steady until the transfer. All
links but the ring are synchronous to ``clk_core``.

==================  ===  =====  ====================================================
port                dir  bits   meaning
==================  ===  =====  ====================================================
clk_core            in   1      core clock, 78 MHz
clk_ring            in   1      ring clock, 20 MHz, asynchronous to clk_core
rst_core_n          in   1      core reset, low active, asynchronous assertion
rst_ring_n          in   1      ring reset, low active, asynchronous assertion
desc_valid          in   1      parser descriptor valid
desc_ready          out  1      block takes a descriptor
desc_data           in   64     descriptor (below)
desc_now            in   20     parser's current time in 256 ns ticks, every cycle
tag_valid           out  1      tagged descriptor valid
tag_ready           in   1      buffer manager takes it
tag_data            out  84     tagged descriptor (below)
head_valid          in   1      buffer manager returns a queue head
head_ready          out  1      heap takes it
head_flow           in   10     flow of the head
head_time           in   20     release time of the head
rel_valid           out  1      release strobe
rel_ready           in   1      buffer manager takes it
rel_flow            out  10     flow to release
ring_in_valid       in   1      ring frame in (clk_ring)
ring_in_ready       out  1
ring_in_data        in   56
ring_out_valid      out  1      ring frame out (clk_ring)
ring_out_ready      in   1
ring_out_data       out  56
scan_en             in   1      scan shift enable
test_mode           in   1      test mode (clock gates open, reset bypass, SRAMs off)
scan_in             in   8      chain inputs (chain 7 on clk_ring)
scan_out            out  8      chain outputs
==================  ===  =====  ====================================================

Descriptor and tagged descriptor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  =========  ======================================
bits        field      meaning
==========  =========  ======================================
16:0        handle     buffer handle, passed through
26:17       flow       flow (0 is reserved and dropped)
29:27       profile    delay profile
43:30       length     frame length, passed through
63:44       arrival    arrival time in ticks
83:64       release    release time (tagged descriptor only)
==========  =========  ======================================

``tag_data[63:0]`` is the descriptor exactly as received, and
``tag_data[83:64]`` its release time. Tagged descriptors leave in arrival order.
A descriptor with flow 0 produces no tagged descriptor.

Link behaviour
~~~~~~~~~~~~~~

* ``desc_ready`` is low during a core reset, during the sweep after it, while
  the heap's lag is not zero, and while the four-entry tag buffer has no room
  for one more descriptor. Otherwise it is high in every cycle until a
  descriptor is taken. A descriptor taken at any edge waits in the ingress
  register and starts down the path at the end of its slot. In the next slot
  ``desc_ready`` is high only in the last cycle, so at most one descriptor is
  taken every four cycles. The descriptor path itself never stalls, and the
  tagged descriptor can be valid 8 to 11 cycles after the transfer (cycle 8
  counted from the slot edge that starts it).
* ``head_ready`` is low during a core reset and its sweep and while the heap has
  no room. A head with flow 0 is taken and discarded.
* ``rel_valid`` stays high with ``rel_flow`` steady until ``rel_ready``.
* The ring ports follow the same rules on ``clk_ring``. ``ring_in_ready`` is
  low during a ring reset.

The buffer manager must return at most one head per flow at a time (the head of
its queue), and only for a flow that has been released or has no head in the
block. After a core reset it must return the head of every non-empty queue
again once ``head_ready`` rises, because the reset empties the heap. A release
strobe for a flow always refers to the head most recently returned for it.

Ring frames
-----------

A frame is one 56-bit beat.

=======  =======  ===============================================
bits     field    values
=======  =======  ===============================================
55:52    hop      instances still to pass before the target
51:50    opcode   0 read, 1 write, 2 and 3 reserved (answered with error)
49:48    status   0 request, 1 served, 2 error, 3 reserved
47:32    address  register word address
31:0     data     write data, or read data on the way back
=======  =======  ===============================================

A node claims a frame with hop 0 and status 0. It serves the access and sends
the frame on with status 1 (or 2 for an unmapped address, a reserved opcode or
a core in reset), read data in ``data`` for a read and the write data unchanged
for a write, and hop still 0. Any other frame is sent on unchanged except that
a hop above 0 is decreased by one. Frames leave in the order they arrived.

Registers
---------

Addresses are word addresses. An unmapped read answers with status 2 and
data 0. Every other frame answered with status 2 (an unmapped write, a
reserved opcode, a core in reset) keeps its data. Reserved bits read 0 and
ignore writes. A write to a read-only register (ID, the read-only STATUS bits,
FLOW_STATE) is ignored and answered with status 1. Registers are served during
the sweep after a core reset.

=============  ================  ======  ===========  =====================================================
address        name              access  reset        content
=============  ================  ======  ===========  =====================================================
0x0000         ID                RO      0x0D5C0001   block identity (the revision comes from the chip's
                                                      stepping)
0x0001         STATUS            mixed   0            bit 0 ``init`` (RO, sweep running); bit 1
                                                      ``overdue`` (W1C, sticky, heap lag seen); bit 2
                                                      ``root_due`` (RO, live, root valid and due, or a
                                                      head that leaves straight waits); bit 3
                                                      ``backlog`` (revision B, below); 31:4 reserved
0x0002         SEED_DELAY        RW      0x2545F491   delay LFSR state; reads give the live state
0x0003         SEED_JITTER       RW      0x9E3779B9   jitter LFSR state; reads give the live state
0x0010         CNT_DESC          RO/C    0            descriptors taken (flow 0 included)
0x0011         CNT_DESC_FLOW0    RO/C    0            descriptors dropped for flow 0
0x0012         CNT_AGE_CLAMP     RO/C    0            arrivals raised by the age clamp
0x0013         CNT_ORDER_CLAMP   RO/C    0            release times raised by the order clamp
0x0014         CNT_HEAD          RO/C    0            heads taken (flow 0 included)
0x0015         CNT_HEAD_FLOW0    RO/C    0            heads discarded for flow 0
0x0016         CNT_RELEASE       RO/C    0            release transfers
0x0017         CNT_TAG           RO/C    0            tagged descriptors sent
0x0020 + p     CNT_PROFILE[p]    RO/C    0            descriptors of profile p (flow 0 excluded)
0x0040 + p     PROFILE[p]        RW      0            7:0 ``rho``; 18:8 ``span``; 19 ``enable``;
                                                      20 ``reorder`` (revision B, below); 31:21 reserved
0x0400 + k     CDF[k]            RW      (none)       k = {profile[2:0], point[6:0]}; 19:0 delay in ticks;
                                                      a value in 19:0 above 2^18 stores 2^18; 31:20 read 0
0x0800 + f     FLOW_STATE[f]     RO      (swept)      {n[11:0], L[19:0]} of flow f
=============  ================  ======  ===========  =====================================================

RO/C counters are 32 bits and wrap. A write of any value clears them. W1C bits
clear where a 1 is written. With ``PROFILES`` below 8, the CNT_PROFILE, PROFILE
and CDF addresses of every profile from ``PROFILES`` to 7 are unmapped. With 6
profiles, for example, a write of 0x00100000 to PROFILE[6] (0x0046) answers
with status 2 and stores nothing, and a read of PROFILE[6] or CNT_PROFILE[6]
answers with status 2 and data 0.

Revision B
~~~~~~~~~~

The revisions differ in two register bits and in which heads can set
``overdue``. ID is the same in both.

==================  ==========  ==================================  ======================================
bit                 reset       base                                revision B
==================  ==========  ==================================  ======================================
PROFILE[p] bit 20   0           RW, stored and read back, no        RW, ``reorder``: packets of profile p
                                effect                              bypass the order clamp
STATUS bit 3        0           reserved, reads 0, ignores writes   ``backlog``: sticky, W1C, set when the
                                                                    root is due in the cycle after a
                                                                    release transfer
STATUS bit 1        0           ``overdue``: set while the heap's   as in the base, and a reordered
                                lag is not zero, after a release    packet's head can also come back
                                stall or when ``now`` advances      raised
                                while a raised head is the root
                                (lag of 1, ``desc_ready`` low
                                until the edge after that head's
                                pop)
ID                  0x0D5C0001  0x0D5C0001                          0x0D5C0001
==================  ==========  ==================================  ======================================

The core serves a plain register access in the cycle in which its register
unit first sees the request. A read returns the value that the register holds
in that cycle, and a write takes effect at the edge that ends it. The next
access is served several cycles later at the earliest, because the bridge's
handshake runs through both synchronizers in between. For ``backlog`` this
gives:

=================================================  ==========================================
event                                              bit 3 of a read served after it
=================================================  ==========================================
release transfer, root due in the next cycle       the value before the event if served in
                                                   that next cycle, 1 if served later
release transfer, root not due in the next cycle   unchanged
release transfer of the last entry (root empty in  unchanged
the next cycle)
write with bit 3 at 1, served in cycle W           0, unless the flag was set at the end of W
                                                   or later
write with bit 3 at 0                              unchanged
end of a core reset                                0 (bit 0 reads 1 during the sweep)
end of a ring reset                                unchanged
=================================================  ==========================================

Requests that meet
------------------

=========================================  ==============================================================
case                                       outcome
=========================================  ==============================================================
ring write to CDF against a lookup         A lookup owns both CDF ports in its cycle of the slot. The
                                           ring access waits for a free cycle (at most one) and then
                                           completes. A lookup in the same slot reads the old or the
                                           new entry; the order is free.
ring write to PROFILE against a packet     A packet uses ``rho``, ``span`` and ``enable`` as the word
                                           stands in its lookup cycle, and in revision B ``reorder``
                                           as it stands in cycle 6, the cycle before write-back. A
                                           write served in between gives the packet the old fields
                                           and the new ``reorder``. The order within either cycle is
                                           free.
ring read of FLOW_STATE against the sweep  They use different cycles of the slot and never meet. During
                                           the sweep after a core reset the read waits until it ends.
two packets of one flow, 4 cycles apart    The second sees the first's n and t' as its L (forwarded).
                                           It is never clamped below the first's release time. In
                                           revision B, when its own ``reorder`` is 1, it is not
                                           clamped at all and can get an earlier time.
sweep against a packet of the same flow    The packet wins. The sweep leaves that entry until its
                                           next pass.
insert against pop                         Slot order as in the specification's *Operation slots*:
                                           they alternate when both wait. A pop takes a head straight
                                           from the input register when the register took it at a slot
                                           edge and it is due, not raised and earlier than the root.
head and release for one flow together     Cannot happen: a flow has at most one head in the block.
ring frame during a core reset             A claimed frame whose answer the node takes by the second
                                           clk_ring edge after ``rst_core_n`` falls leaves with status 1.
                                           Any other frame claimed before the third edge leaves with
                                           status 2 at that edge, within three clk_ring periods of the
                                           fall (four when the fall meets the first edge's capture
                                           window), and a write among these may already have acted. A
                                           frame claimed later while the reset is held is answered with
                                           status 2 at the clk_ring edge after its claim. A frame claimed
                                           in the first two clk_ring cycles after the reset ends can
                                           still get status 2 (*boryeong-drs specification*, Clocks,
                                           resets and modes).
ring frame during a ring reset             Lost, so the ring master must time out and resend. A
                                           register access that the core half has taken by the first
                                           clk_core edge after ``rst_ring_n`` falls still completes (a
                                           write acts by the second edge, a CDF write by the fourth),
                                           and one not taken is dropped (*boryeong-drs specification*,
                                           Clocks, resets and modes). No other register or table entry
                                           changes.
counter write against its own increment    The write wins: the counter reads 0 after it.
seed write against an LFSR advance         The write wins: the draw after it starts from the written seed.
STATUS write of 1 to ``overdue`` while     The set wins: the bit stays 1.
the lag is still not zero
STATUS write of 1 to ``backlog`` in the    The set wins: the bit stays 1.
cycle that sets it (revision B)
STATUS read in the cycle after a release   The read returns the flag as it was before the sample. The
transfer (revision B)                      set shows from the next cycle on.
release transfer and an insert at one      The inserted head is part of the root that the flag
edge (revision B)                          samples. When it is due, the flag is set.
release transfer and a head for the        Cannot meet in the sample. The head is taken at a later
released flow (revision B)                 edge, so it is not in the root in the sampled cycle.
core reset against a ``backlog`` set       The reset wins: the flag reads 0 after the reset.
(revision B)
=========================================  ==============================================================

Reset
-----

Each reset must be low for at least 200 ns with both clocks running.
``clk_ring`` may stop outside a reset. Frames in the node wait for it, and the
core and its links run on. During ``rst_core_n`` and the sweep after it (at
most 540 clk_core cycles), ``desc_ready`` and ``head_ready`` are low and
``tag_valid`` and ``rel_valid`` are low. A descriptor, tag, head or release
that had not completed its transfer when the reset began is lost. During
``rst_ring_n`` the ring ports take nothing and send nothing. Each reset clears
its own half of the bridge between the ring node and the registers at once, and
the other half two edges of that half's clock later. A claimed ring frame met
by a core reset leaves with status 1 or 2 (*Requests that meet*). A CDF write
answered with status 2 may already be in the table, so the ring master should
write it again.

Integration
-----------

* Give the two instances different LFSR seeds (SEED_DELAY and SEED_JITTER)
  before traffic starts, or both directions draw the same sequence and a round
  trip sees twice the delay variance it should.
* After a core reset, rewrite the profile words (they reset to disabled) and
  the seeds. The tables in CDF0 and CDF1 keep their contents.
* The block's supply pins are horizontal met5 straps 3.2 um wide at a 40 um
  pitch per net, VPWR centred 15 um and VGND 35 um above each multiple of
  40 um from the die's south edge (*boryeong-drs specification*, Floorplan).
  The chip grid must use the same pitch, width and offset over the block, so
  that no strap of one net crosses a strap of the other.
* ``make views`` writes the hand-off views under ``build/drs/views``: the
  GDS, a LEF abstract (``drs_top.lef``), the routed netlist (``drs_top.v``),
  the spare-cell map (``drs_top_spares.csv``), and for each of ss_100C_1v60,
  tt_025C_1v80 and ff_n40C_1v95 a SPEF and a Liberty timing view. Each
  corner's view is written in a session that loads that corner alone, from the
  functional constraints without a driving cell on the inputs, so the chip's
  own drivers count in full and no arc carries a driver twice. The SDC of each
  mode (``drs_top_func.sdc``, ``drs_top_shift.sdc``) is written as the timer
  read it on the routed block, with the port budgets counted from the mean
  clock arrival.
* ``make views`` also writes revision B's views under ``build/revb/views``,
  with the same names and the same per-corner sessions: GDS, LEF abstract,
  routed netlist, SPEF and Liberty at each corner, SDC of each mode, the
  revision B spare map (the base map with a ``used`` column that names what
  each used spare cell now does) and ``drs_top_xor.txt``, the result of the
  GDS XOR of every layer from diffusion through li1 against the base. The
  routed databases of both revisions are ``build/drs/final.odb`` and
  ``build/revb/final.odb``.

Clock insertion and SRAM margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The own clock check reads both trees of the routed block at each corner and
mode (run r06). Insertion is the late arrival of the rising edge at each
flop's clock pin, counted from the block's clock pin, and skew is the spread
of those arrivals. The two modes give the same trees, since ``test_mode`` only
opens the clock gates.

========  =============  =====  =====  =====  =====  ================
clock     corner         min    mean   max    skew   SRAM clock pins
                         (ns)   (ns)   (ns)   (ns)   from the mean (ns)
========  =============  =====  =====  =====  =====  ================
clk_core  ss_100C_1v60   4.087  4.252  4.480  0.393  -0.226 to +0.103
clk_core  tt_025C_1v80   2.249  2.336  2.465  0.215  -0.115 to +0.056
clk_core  ff_n40C_1v95   1.486  1.544  1.626  0.141  -0.071 to +0.037
clk_ring  ss_100C_1v60   1.490  1.542  1.566  0.076
clk_ring  tt_025C_1v80   0.783  0.835  0.854  0.071
clk_ring  ff_n40C_1v95   0.513  0.555  0.567  0.054
========  =============  =====  =====  =====  =====  ================

clk_core reaches 6,010 flops and clk_ring 116. The port budgets count from the
mean clock arrival at the block's registers (taken midway between early and
late: clk_core 4.13, 2.29 and 1.51 ns and clk_ring 1.47, 0.80 and 0.53 ns at
ss, tt and ff), not from the clock pin. The chip's tree must therefore treat
each clock pin as a sink with that insertion already inside and reach it that
much earlier than the parser's and the buffer manager's registers, at every
corner. Otherwise the outputs lose the difference from their 5.1 to 5.8 ns
budgets, and the inputs need it as extra hold margin. The ring's 25 ns budgets
leave clk_ring's 1.47 ns far inside.

Every slack that starts at an SRAM's read data rests on the macros' typical
view with a 10% derate. The largest read clock-to-output that the block
tolerates at ss is 0.87 ns (L7) to 4.0 ns (CDF0), against 0.34 to 0.53 ns in
the typical views and 0.65 ns at most in the older 32x256 macro's slow view.
Only that older macro's 100 C view (5.9 to 7.8 ns) would miss, on every read
(*boryeong-drs specification*, Memories). A chip that runs the block hot must
budget for a read clock-to-output far above the typical one. This is an
estimate, not a sign-off figure.

Revisions
~~~~~~~~~

Both revisions have the same ports, pins, port timing and register map. What
differs is seen in the registers and in the release times.

===============================  ================================  ==================================
item                             base                              revision B
===============================  ================================  ==================================
ports, pins and port timing      as listed above                   the same
ID                               0x0D5C0001                        0x0D5C0001
PROFILE[p] bit 20 ``reorder``    stored only                       bypasses the order clamp
STATUS bit 3 ``backlog``         reads 0                           sticky flag, write 1 to clear
CNT_ORDER_CLAMP                  counts every raise                counts raises of packets whose
                                                                   profile has ``reorder`` at 0
release times of one flow        never fall from packet to packet  can fall where ``reorder`` is set
===============================  ================================  ==================================

* The block's ID does not tell the revisions apart. Take the revision from the
  chip's stepping identity.
* Keep ``reorder`` at 0 in software written for the base. The base ignores
  the bit, but revision B acts on it.
* A STATUS write of all ones, as used to clear ``overdue``, also clears
  ``backlog`` on revision B.
* With ``reorder`` set, the buffer manager gets heads whose time can lie
  before that of the flow's previous head, and far in the past. The head
  interface is unchanged and the heap raises such a head so that it leaves at
  once, as long as the head comes back within 258,050 ticks (66.1 ms) of the
  later of two times: the ``desc_now`` that took its packet, and the release
  time of the packet before it in its queue. That span counts the release
  latency, every cycle with ``rel_ready`` held low and any delay in returning
  the head. Beyond it a head can read as future and leave up to 100.7 ms
  late. Without ``reorder`` the limit is 522,241 ticks (133.7 ms), because
  the order clamp keeps a head at its flow's previous release time, which can
  lie up to 2^17 + 2,047 ticks behind the ``now`` that took it
  (*boryeong-drs specification*, Metal-only respin).
* The three flops that revision B adds, one for ``reorder`` (the sample of
  the selected profile's bit) and two for ``backlog``, are spare flops on
  clk_core scan chains. Each takes one link of a chain, so a chain is one flop
  longer for each flop that it takes, and its order differs from the base's
  there. The clk_ring chain and the other links are as in the base. Their SCE
  is on the ``scan_en`` tree. Test patterns are made for each revision from its
  own chain order, which is a hand-off view, with both resets held high in
  shift and capture (*boryeong-drs specification*, Metal-only respin, Scan
  stitch).

Derivative D4
~~~~~~~~~~~~~

D4 is the block built with ``PROFILES`` = 4 and both revision B changes in its
RTL (*boryeong-drs specification*, Derivative D4). Its ports, port edges, port
budgets, ring frames and every register that exists are as in revision B.

* Profiles 0 to 3 exist. The descriptor's profile field is read as
  profile[1:0], so a descriptor of profile p + 4 uses table p, PROFILE[p] and
  its ``reorder`` bit, and counts in CNT_PROFILE[p]. (With 5 to 7 profiles a
  missing profile would be disabled and not counted instead.)
* CNT_PROFILE[4] to [7] (0x0024 to 0x0027), PROFILE[4] to [7] (0x0044 to
  0x0047) and the CDF rows of profiles 4 to 7 (0x0600 to 0x07FF) are unmapped.
  They answer with status 2 and store nothing. ID reads 0x0D5C0001 as in the
  base, so software tells D4 apart by a read of PROFILE[4], which answers
  status 2 on D4 only.
* ``reorder`` and ``backlog`` behave as in revision B. Their three flops are on
  the scan chains, so the chains' order and lengths are D4's own: eight chains,
  seven of clk_core and one of clk_ring, over 5,742 flops.
* After a core reset the table of CDF0 keeps its contents. There is no CDF1.

=============================  ==========================  ==========================
item                           base                        D4
=============================  ==========================  ==========================
macros                         8 (CDF0, CDF1, FS0, FS1,    7 (no CDF1)
                               L6 to L9)
die (um)                       4,343.3 x 1,215.8           3,779.8 x 1,215.8
clk_core pin (x, north edge)   2,062 to 2,072 um           2,062 to 2,072 um
desc_* pins (north edge)       20 to 590 um                20 to 590 um
head_* pins (south edge)       910 to 1,200 um             445 to 735 um
rel_* pins (south edge)        1,220 to 1,490 um           755 to 1,025 um
tag_* pins (south edge)        3,953 to 4,323 um           3,488 to 3,760 um
west-edge pins                 as listed in the base       the same
power (workload)               83.4 mW (62.8 mW macros)    74.6 mW (54.4 mW macros)
static IR drop                 0.05%                       0.05%
=============================  ==========================  ==========================

``make views`` writes D4's hand-off views under ``build/p4/views`` with the
base's names and per-corner sessions (GDS, LEF abstract, routed netlist, spare
map, SPEF and Liberty at each corner, SDC of each mode). The routed database is
``build/p4/final.odb``.

The clock figures of D4's routed block (run r13), read as for the base:

========  =============  =====  =====  =====  =====  ================
clock     corner         min    mean   max    skew   SRAM clock pins
                         (ns)   (ns)   (ns)   (ns)   from the mean (ns)
========  =============  =====  =====  =====  =====  ================
clk_core  ss_100C_1v60   3.903  4.126  4.398  0.495  -0.268 to +0.124
clk_core  tt_025C_1v80   2.151  2.279  2.441  0.290  -0.150 to +0.062
clk_core  ff_n40C_1v95   1.417  1.505  1.597  0.181  -0.104 to +0.038
clk_ring  ss_100C_1v60   1.487  1.521  1.539  0.053
clk_ring  tt_025C_1v80   0.782  0.822  0.831  0.049
clk_ring  ff_n40C_1v95   0.512  0.548  0.555  0.042
========  =============  =====  =====  =====  =====  ================

clk_core reaches 5,781 flops and clk_ring 116, and both modes give the same
trees. The chip's tree must reach D4's clock pins earlier than its own
registers by D4's insertion, not the base's.

As an estimate on the typical-only SRAM view, D4's reads tolerate a view
clock-to-output of 0.83 ns (L6) to 4.19 ns (CDF0) at ss (run r13, ``make
report-paths-p4``). As for the base, only the older 32x256 macro's 100 C view
would miss.

Speed grade F85
~~~~~~~~~~~~~~~

F85 is the block closed at 85 MHz (11.76 ns) for the emulator's faster grade
(*boryeong-drs specification*, Speed grade F85). It is revision B's function
with ``PROFILES`` = 8 and all eight macros, and its registers, ring frames and
link behaviour are revision B's. The three flops of ``reorder`` and
``backlog`` are ordinary scan flops, as in D4, so its chains are its own:
eight chains, seven of clk_core with 834 flops each and one of clk_ring with
116, over 5,954 flops.

=============================  ==========================  ==========================
item                           base                        F85
=============================  ==========================  ==========================
clk_core period                12.82 ns (78 MHz)           11.76 ns (85 MHz)
throughput, workload           19.5 Mpps                   21.25 Mpps
port budgets                   5.1, 5.8 and 25 ns          the same
scan port delays, func         6.41 ns                     5.88 ns
crossing bound                 12.0 ns                     11.0 ns
die (um)                       4,343.3 x 1,215.8           the same
pins                           as listed in the base       the same, but the west
                                                           edge's scan and test pins
                                                           sit 2.0 to 12.2 um higher
power (workload)               83.4 mW (62.8 mW macros)    88.0 mW (65.5 mW macros)
static IR drop                 0.05%                       0.05%
=============================  ==========================  ==========================

The neighbours' budgets stay in nanoseconds, so the parser and the buffer
manager see the same input and output windows as on the base. Only the cycle
around them is 1.06 ns shorter. ``make views`` writes F85's hand-off views
under ``build/f85/views`` with the base's names and per-corner sessions (GDS,
LEF abstract, routed netlist, spare map, chain order, SPEF and Liberty at each
corner, SDC of each mode). The routed database is ``build/f85/final.odb``.

The clock figures of F85's routed block (run r19), read as for the base:

========  =============  =====  =====  =====  =====  ================
clock     corner         min    mean   max    skew   SRAM clock pins
                         (ns)   (ns)   (ns)   (ns)   from the mean (ns)
========  =============  =====  =====  =====  =====  ================
clk_core  ss_100C_1v60   4.110  4.315  4.479  0.370  -0.133 to +0.052
clk_core  tt_025C_1v80   2.266  2.376  2.483  0.217  -0.087 to +0.036
clk_core  ff_n40C_1v95   1.503  1.572  1.643  0.140  -0.063 to +0.015
clk_ring  ss_100C_1v60   1.665  1.706  1.742  0.077
clk_ring  tt_025C_1v80   0.888  0.928  0.959  0.070
clk_ring  ff_n40C_1v95   0.588  0.619  0.642  0.054
========  =============  =====  =====  =====  =====  ================

clk_core reaches 6,009 flops and clk_ring 116, and both modes give the same
trees. The chip's tree must reach F85's clock pins earlier than its own
registers by F85's insertion.

As an estimate on the typical-only SRAM view, F85's reads tolerate a view
clock-to-output of 0.88 ns (L7) to 3.16 ns (CDF0) at ss (run r19, ``make
report-paths-f85``). As for the base, only the older 32x256 macro's 100 C view
would miss.
