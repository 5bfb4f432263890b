boryeong-drs specification
==========================

boryeong-drs is the delay-line release scheduler of a 10GbE impairment
emulator. It takes packet descriptors from the frame parser, draws a delay for
each from its profile's distribution, adds correlated jitter per flow and hands
the tagged descriptor to the packet buffer manager. The buffer manager keeps
the per-flow queues and returns each new queue head. A pipelined heap sorts the
heads by release time and sends a release strobe for each head that falls due.
The chip carries two instances, one per direction.

The block is one flat level in sky130hd, clocked at 78 MHz (12.82 ns), with
eight SRAM macros. This document is the specification that the RTL, the
reference model in ``model/`` and the testbench are written from. Ports and
registers are in the interface description (*boryeong-drs interface*), and the
review findings with their tests in *boryeong-drs design review*.

Units
-----

=============  ===========  ================  ==============================================
module         clock        memories          job
=============  ===========  ================  ==============================================
drs_ingress    clk_core                       parser link, ``now`` register, age clamp, flow-0 drop
drs_delay      clk_core     CDF0, CDF1        LFSR draw, inverse-CDF lookup, interpolation
drs_jitter     clk_core     FS0, FS1          Markov jitter, order clamp, flow-state sweep, tag output
drs_heap       clk_core     L6, L7, L8, L9    1,023-entry heap, scheduler time, release output
drs_regs       clk_core                       profiles, seeds, table window, counters, status
drs_ring_node  clk_ring                       ring frames, hop count, bridge to clk_core
=============  ===========  ================  ==============================================

The wrappers ``drs_sram_512x32``, ``drs_sram_256x32``, ``drs_clock_gate``,
``drs_sync`` and ``drs_reset_sync`` are the only modules that name kit cells.
The top is ``drs_top``. Descriptors move north to south (parser, ingress,
delay, jitter, tagged output). Heads enter from the south edge into the heap
root, and releases leave from the root to the south edge.

Time
----

All times are 20-bit counts of 256 ns ticks and wrap at 2^20. The block keeps
no timebase. The parser drives its current time on ``desc_now`` every cycle,
and the ingress registers it as ``now`` (no reset, so a core reset never moves
it). Arrival stamps and due checks therefore share one counter.

Time A is earlier than time B when the 20-bit difference A - B, read as a
two's-complement number, is negative. This order is only meaningful while both
times lie within half the wrap (2^19 ticks), so the design keeps every time in
flight inside that window:

* the ingress raises an arrival older than 2^17 ticks to now - 2^17,
* table entries are at most 2^18 and jitter is at most 2047 ticks,
* the flow-state sweep raises a last-release time older than 2^17 to now - 2^17,
* the heap raises a returned head older than 2^17 (against the scheduler time
  below) to that time - 2^17.

A release time then lies between now - 2^17 - 2047 and now + 2^18 + 2^11
when it is made.

Descriptor path
---------------

One descriptor enters every four cycles (19.5 Mpps at 78 MHz, against 14.88
for minimum-size frames at 10GbE). The path is a fixed pipeline on that slot.
Tagged descriptors leave in the order their descriptors arrived.

Ingress
~~~~~~~

The descriptor fields are given in the interface description. A descriptor with
flow 0 is accepted, counted and dropped. For every other descriptor the age
``d = desc_now - arrival`` (20-bit difference, signed, with ``desc_now`` as
sampled at the transfer edge) is checked:

* d > 2^17: the arrival is taken as desc_now - 2^17 and the age-clamp counter counts it,
* d < 0 (an arrival ahead of ``desc_now``): the arrival is taken as ``desc_now`` and counted the same way,
* otherwise the arrival is used as given.

The clamped arrival is used only for the release time. The tagged descriptor
carries the 64 descriptor bits exactly as received.

Random draws
~~~~~~~~~~~~

The delay unit and the jitter unit each own a 32-bit Fibonacci LFSR with the
polynomial x^32 + x^22 + x^2 + x + 1. One step is::

    bit   = s[31] ^ s[21] ^ s[1] ^ s[0]
    s     = {s[30:0], bit}

Each descriptor that is not dropped advances both LFSRs by exactly 32 steps
through a leap-forward network, and its draws are taken from the states after
those steps. Draws do not depend on the profile or on whether the profile is
enabled. The reset seeds are 0x2545F491 (delay) and 0x9E3779B9 (jitter). Both
seeds can be written over the ring, and the two instances on a chip must be
given different seeds before traffic starts (see *boryeong-drs interface*,
Integration). A write of zero loads the reset seed instead, so an LFSR never
locks up.

Delay lookup
~~~~~~~~~~~~

The delay LFSR gives ``u = s[31:15]`` (17 bits). The product ``p = u x 127``
(24 bits) gives the point ``i = p[23:17]`` (0 to 126) and the fraction
``f = p[16:7]`` (0 to 1023). Scaling by 127 makes every one of the 127
segments between the 128 table points interpolate (design review R7).

Each profile has a 128-point table of 20-bit delays in ticks, each at most
2^18. Profiles 0 to 3 are in CDF0 and profiles 4 to 7 in CDF1, at row
``{profile[1:0], point}``. Port 0 reads point i and port 1 reads point i + 1 in
the same cycle. With T0 and T1 those entries, the delay is::

    delay = T0 + floor((T1 - T0) x f / 1024)

where T1 - T0 is signed and the division is an arithmetic shift right by 10.
The result lies between T0 and T1. When the descriptor's profile is disabled
(profile word bit ``enable`` = 0), the delay is 0.

``PROFILES`` (4 to 8) sets how many profiles exist. With 4, CDF1 is left out
and profile[2] is ignored. With 5 to 7, a descriptor whose profile does not
exist is treated as disabled and is not counted in CNT_PROFILE. With any count
below 8, the ring addresses of the absent profiles are unmapped (*boryeong-drs
interface*, Registers).

Jitter
~~~~~~

The jitter LFSR gives ``v = s[31:20]`` (12 bits) and the normalized sample
``r = v - 2048``, except that v = 0 gives r = -2047. So r lies in
[-2047, +2047] whatever the profile's span.

Each flow keeps its normalized jitter ``n`` (12-bit signed) in its flow-state
word. With the profile's correlation ``rho`` (0 to 255) and span ``span`` (0 to
2047 ticks), a packet computes::

    n_new  = floor((rho x n_prev + (256 - rho) x r + 128) / 256)
    jitter = floor((n_new x span + 1024) / 2048)

Both divisions are arithmetic shifts, so both results are rounded to nearest
with halves rounded up. n_new lies in [-2047, +2047] and is stored for the
next packet of the flow, and the magnitude of ``jitter`` is at most ``span``. Running the
recurrence on the normalized sample keeps its step at least 1/256 of a full
sample, so a high correlation keeps the spread instead of freezing it at 0 or
at an old value (design review R9 and second-review case 3). When the profile
is disabled the jitter is 0, but ``n_new`` is still computed and stored.

Release time and order clamp
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unclamped release time is ``t = arrival' + delay + jitter`` (20-bit wrap,
arrival' the clamped arrival). With ``L`` the flow's last release time, the
order clamp gives ``t' = L`` when t is earlier than L, and t otherwise, and
counts each raise in the order-clamp counter. The flow-state word is written
back as ``{n_new, t'}``. The tagged descriptor carries t'.

The profile word has a read/write bit ``reorder``. The base revision only
stores it. In revision B it lets the packets of its profile bypass the clamp
(t' = t), as given in *Metal-only respin*.

Flow state
~~~~~~~~~~

Flow f's state is in FS(f[9]) at row f[8:0], as ``{n[11:0], L[19:0]}``
(n in bits 31:20). Port 0 serves the packet's read and write and the sweep's
writes. Port 1 serves the sweep's reads and ring reads.

Two packets of one flow can arrive four cycles apart. The second packet must
see the first one's ``n_new`` and ``t'`` whether or not the first write has
reached the macro, so the jitter unit forwards its last writes to a read of
the same flow.

The sweep keeps every L within 2^17 of ``now``. It reads rows in turn on port 1
(both macros at one row), and when an entry's ``now - L`` exceeds 2^17, writes
it back as ``{n, now - 2^17}`` on port 0 in a cycle that no packet uses. A
packet of the same flow always wins: the flow-state port schedule puts a
packet's write after any sweep write to the same entry, so the packet's word
is what stays. The sweep reads one row of both macros every four cycles, so a
pass over all 1,024 flows takes exactly 2,048 cycles (26 us), far inside the
2^17-tick (33.5 ms) margin. This holds while ``desc_now`` advances by at most
16 ticks a cycle (the parser advances it by one tick every 20 cycles). After a core reset the sweep first writes every entry as
``{0, now - 2^17}`` (512 cycles, both macros in parallel).

Heap
----

The heap keeps one entry per backlogged flow: flow (10 bits) and release time
(20 bits). Flows 1 to 1,023 fit exactly in 1,023 nodes, and flow 0 marks an
empty node. Level j holds 2^j nodes (level 0 is the root). Every node is
earlier than or equal to its children. Entries with equal times may leave in
either order.

=======  ============  =======================  ==========================
level    storage       node word                vacancy count
=======  ============  =======================  ==========================
0 to 5   flip-flops    flow, time               10 down to 5 bits, flops
6, 7     256x32 macro  flow, time in bits 29:0  4 and 3 bits, flop arrays
8        256x32 macro  count in 31:30, flow,    in the word
                       time
9        512x32 macro  flow, time               none (empty is flow 0)
=======  ============  =======================  ==========================

Each node also counts the empty slots in its subtree. An insert compares its
entry with the node, keeps the earlier one there and carries the later one to a
child whose subtree has room. A pop moves the earlier child up into the hole,
and the hole follows that child down. Empty nodes only ever have empty
subtrees. Both operations go top-down, one level per cycle.

Operation slots
~~~~~~~~~~~~~~~

The root starts an operation every second cycle. At each slot edge:

* a pop is ready when the release register is empty and either the root is
  valid and due, or the head in the input register can leave straight,
* an insert is ready when a head waits in the heap's input register,
* a ready pop goes unless the slot before was also a pop (of either kind) and
  an insert is ready,
* a pop takes the waiting head when it can leave straight, into the release
  register, and leaves the heap as it is. Otherwise it takes the root,
* otherwise a ready insert goes, else nothing.

A head can leave straight when the input register took it at a slot edge, it
was not raised (*Head input*), it is due (``sched`` has reached its time) and
it is earlier than the root (an empty root counts as latest, and a tie keeps
the root). Such a head counts as entering at its take edge, so it leaves two
edges later at the earliest, as an insert at that edge and a pop would have it.
A head taken between slot edges is inserted at the next one, and a raised head
always enters, so that its lag is seen (*Reorder*).

So when an insert and a pop of the root both wait they alternate, one insert
and one pop every four cycles. A single flow whose next head comes back in the
cycle after each release transfer is released every four cycles as well: the
pop at slot edge P, the transfer at P+1, the head taken at P+2 and popped
straight at P+4. One flow can therefore be released at 19.5 Mpps at 78 MHz,
above the 14.88 Mpps of minimum-size frames at 10GbE. A root that falls due is
popped at the latest at the third slot edge after it and ``rel_valid`` rises at
most four cycles after the root fell due (counted from the edge at which the
registered root and scheduler time first make it due). Seen at the ports this
is at most five edges after the edge that samples the ``desc_now`` value that
makes the earliest held head due.

Pipeline and bypass
~~~~~~~~~~~~~~~~~~~

In its cycle at level j, an operation reads the two children of its node at
level j+1 (port 0 the even child, port 1 the odd one), compares and selects,
sends the chosen child's index to level j+2 as the next read address, and
writes its node at level j. Writes to level 5 and to the SRAM levels go through
one write register per level and reach the storage a cycle later, so each
level's reads and writes fall on alternate cycles and the ports never collide.
The operation two cycles behind reads children that the write register may
still hold, so these levels bypass from the write register. Levels 0 to 4 are
written directly.

The SRAM stages have half a cycle from read data (after the falling edge) to
the next macro's address pins. To keep the bypass off that path, each stage
compares port 0 against port 1 and the write register against each port in
parallel, and the address match, registered at the start of the cycle, picks
the result. Only the chosen-child bit of the next address depends on the
compare. Both ports take that bit on one address index, chosen so that its
pins lie nearest the band between the macro rows (addr[8:7] on L9, addr[7:4] on
the 256-row macros, with the remaining bits mapped so that each node's two
children share every other bit).

Scheduler time
~~~~~~~~~~~~~~

The due check does not use ``now`` directly. The heap keeps a scheduler time
``sched`` and a 24-bit lag ``lag``, and every cycle:

* with the root empty: ``sched = now``, ``lag = 0``, and the saturation flag clears,
* otherwise, with ``delta = now - now_previous`` (20-bit, unsigned),
  ``total = lag + delta`` (saturating at 2^24 - 1, which sets the saturation
  flag), ``room = root_time + 2^17 - sched`` (signed, 0 if negative) and
  ``step = min(total, room)``: ``sched = sched + step``, ``lag = total - step``.

The root is due when ``sched - root_time`` (20-bit, signed) is zero or
positive. The root starts a pop when it is valid (flow not 0) and due. An
empty root is never due, whatever its time field holds. ``root_due``, which
drives STATUS bit 2 and the backlog flag, is high when the root is valid and
due or when the head in the input register can leave straight (*Operation
slots*). While the root is no more
than 2^17 ticks overdue, sched equals now. Once it is, sched stops at root +
2^17 and the lag grows. Every later head already held is then compared against
a time that never leads the root by more than 2^17, so it stays due or future
as it should (design review R2 and second-review case 2).

While ``lag`` is not zero or the saturation flag is set, ``desc_ready`` is low,
so no new descriptor can take a time that would wrap past the held ones, and
status bit ``overdue`` is set (sticky, write 1 to clear). When ``rel_ready``
returns, each pop lets sched jump forward by up to the lag, so the held heads
leave at the full pop rate in order, and ``desc_ready`` returns once the lag is
zero. A stall of more than 2^24 ticks (4.29 s) saturates the lag, and then
``desc_ready`` stays low until the heap is empty.

Head input
~~~~~~~~~~

``head_ready`` is high when the heap's input register is empty, the core is out
of reset and its sweep, and the heap has room. A head with flow 0 is taken,
counted and discarded. Any other head whose time is earlier than
``sched - 2^17`` is raised to ``sched - 2^17`` as the input register takes it,
so a late head leaves at once instead of reading as future. Because the
compare is the wrap-aware one against ``sched - 2^17``, it catches a head that
lies between 2^17 + 1 and 2^17 + 2^19 = 655,360 ticks behind ``sched``. A head
further back reads as later than ``sched - 2^17`` and enters unchanged.

Release
~~~~~~~

A pop loads the flow of the root, or of the waiting head that it takes, into
the release register, which drives ``rel_valid`` and ``rel_flow`` until
``rel_ready``. The heap exports ``root_due``, which counts a head that can
leave straight as the root, and the release handshake to the status logic.

Reset sweep
~~~~~~~~~~~

Levels 0 to 5 and the vacancy flops are cleared by the reset. After the reset
the SRAM levels are written empty (flow 0, and on L8 a count of 2), one row
per cycle, 512 cycles on L9 and the others in parallel. ``head_ready`` and
``desc_ready`` stay low until both this sweep and the flow-state sweep are
done, and status bit ``init`` is high meanwhile.

Registers and ring
------------------

The register ring is daisy-chained through both instances on the chip. A node
claims a frame whose hop count is zero and whose status is still a request,
serves it and passes it on marked served or errored. Every other frame is
passed on with the hop count less one (a frame at hop 0 that was already served
passes untouched), so the block needs no identity strap and the second
instance never claims a frame that the first served (design review R5).

A claimed frame crosses to clk_core by a four-phase level handshake: the ring
half raises a request with address, opcode and data held, the core half sees it
through a two-flop synchronizer, serves it and raises an acknowledge with the
read data held, the ring half takes the data and drops its request, and the
core half then drops its acknowledge. Only the request, acknowledge and state
flops have a reset. Address, data and read-data holding flops have none and are
loaded only at the start of a new request, so a reset in the other domain
cannot change them while they are being read (second-review case 5).

Clocks, resets and modes
------------------------

=========  ===================  ===========================  ===================================
clock      period               enters                       reaches
=========  ===================  ===========================  ===================================
clk_core   12.82 ns (78 MHz)    north edge, middle           everything but the ring node
clk_ring   50 ns (20 MHz)       west edge                    ring node, ring half of the bridge
=========  ===================  ===========================  ===================================

The clocks are asynchronous. Each reset pin clears the flops of its own
domain at once and is released there through a two-stage synchronizer. It
reaches the other domain only through two flops on that domain's clock, which
assert as well as release in step with that clock, two edges after the pin.
Each half of the bridge is cleared by both pins in this way, so its flops see
the other domain's reset change only at their own clock edges, request and
acknowledge restart low together, and a reset never looks like a new request.
The ring node also takes ``rst_core_n`` through two flops on clk_ring and
answers every frame that it claims while that copy is low with status 2. A
claimed frame never leaves as a request.

========================  ===================================================================
reset                     effect
========================  ===================================================================
``rst_core_n`` alone      clears the core logic, the registers (to their reset values), the
                          counters and the core half of the bridge at once. ``now`` and the
                          SRAM contents stay, and both sweeps run after release. The ring
                          node keeps running. Take e1, e2 and e3 as the clk_ring edges after
                          the fall (each one edge later when the fall meets the capture
                          window of the first). The node's copy of the reset and the ring
                          half of the bridge are cleared after e2. A claimed frame whose
                          answer the node takes at e1 or e2 (the core had raised its
                          acknowledge before the fall) leaves with status 1 and intact
                          data. Any other frame claimed before e3 leaves with status 2 at
                          e3 (``ring_out_valid`` high after e3), within three ring periods
                          of the fall (four in the capture-window case), and a write among
                          these may already have acted. A frame claimed at e3 or later,
                          while the reset is held, leaves with status 2 at the next clk_ring
                          edge. No frame is sent on as a request.
``rst_ring_n`` alone      clears the ring node and the ring half of the bridge at once, so a
                          frame in the node is lost. Take c1 to c4 as the clk_core edges
                          after the fall (each one edge later when the fall meets the
                          capture window of the first). The core half of the bridge is
                          cleared after c2. A register access that it has taken by c1
                          completes whole (a write acts by c2, a CDF write by c4), although
                          its frame is lost with the node. One not taken is dropped. No other
                          register or table entry changes, and traffic is untouched.
both                      both of the above
========================  ===================================================================

Each reset must be held low for at least 200 ns (four clk_ring cycles, about
16 clk_core cycles) with both clocks running. That covers the two-stage
synchronizers of both domains and the bridge's handshake, and it is the length
the testbench applies. After ``rst_core_n`` rises, ``desc_ready`` and
``head_ready`` stay low for the reset synchronizer and the 512-cycle sweep (at
most 540 cycles). After ``rst_ring_n`` rises, the node takes frames again after
at most three clk_ring cycles. After ``rst_core_n`` rises, the node's copy of
it is released at the second clk_ring edge (the third when the rise falls in
the capture window of the first edge). A frame claimed at the first edge is
therefore answered with status 2, one claimed at the second edge gets status 2
or is served, and one claimed at the third edge or later is served. The core
half of the bridge is out of reset by then, because it is released within three
clk_core edges. No port accepts a transfer while the logic behind it is in
reset or in its sweep.

Contents of the buffer manager's queues are not the block's. After a core reset
the buffer manager must return the head of every non-empty queue again once
``head_ready`` rises (second-review case 1); the interface description gives
this rule.

=======  ===============================  ===============================================
mode     clocks                           held
=======  ===============================  ===============================================
func     clk_core 12.82 ns, clk_ring 50   ``scan_en`` = 0, ``test_mode`` = 0
shift    both 50 ns                       ``scan_en`` = 1, ``test_mode`` = 1, resets high
capture  both 50 ns                       ``scan_en`` = 0, ``test_mode`` = 1, resets high
=======  ===============================  ===============================================

Func and shift are the sign-off's modes. Capture is not timed on its own. Its
paths are those of func at a 50 ns period, with the clock gates open.

Full scan has eight chains: seven on clk_core and one on clk_ring, so no chain
crosses a domain. The spare flops are left out of them in the base. Revision B
puts the three spare flops that it uses on clk_core chains (*Metal-only
respin*, Scan stitch), and its unused spare flops stay off the chains.
Clock gates are ``sky130_fd_sc_hd__sdlclkp`` behind ``drs_clock_gate`` with
their test enable on ``test_mode``. In ``test_mode`` the reset synchronizers
pass the reset pin and the SRAM chip selects are off.

Memories
--------

==========  ==================================  ==========  ======================  =================
instance    macro                               rows used   port 0 (RW)             port 1 (R)
==========  ==================================  ==========  ======================  =================
CDF0, CDF1  sky130_sram_2kbyte_1rw1r_32x512_8   512         point i, ring access    point i+1
FS0, FS1    sky130_sram_2kbyte_1rw1r_32x512_8   512         packet read and write   sweep, ring read
L6, L7, L8  sky130_sram_1kbyte_1rw1r_32x256_8   64/128/256  even child, writes      odd child
L9          sky130_sram_2kbyte_1rw1r_32x512_8   512         even child, writes      odd child
==========  ==================================  ==========  ======================  =================

The macros register their inputs on the rising edge and give read data after
the falling edge, so every read has half a cycle (6.41 ns) to reach its first
register or the next address. Their Liberty is typical only, and sign-off
derates it by 10%. The kit's only hot view of a similar macro (the older
32x256 one at 100 C) gives 5.9 to 7.8 ns from the falling edge, more than the
half cycle, so every slack that ends at or starts from an SRAM pin is an
estimate.

The read margin can still be put as a figure. For each macro, the largest
clock-to-output that a timing view may give and still meet setup at
ss_100C_1v60 is the derated clock-to-output in use, plus the worst setup slack
of the paths from its read data, divided by the 1.1 derate. The table gives it
from the routed base of release 1.4 (run r24, ``make report-paths``). It is an
estimate and never a sign-off figure.

======  ========  ========  ==========
macro   c2q now   slack     largest
        (ns)      (ns)      c2q in a
                            view (ns)
======  ========  ========  ==========
CDF0    0.526     +3.271    3.451
CDF1    0.485     +3.206    3.355
FS0     0.440     +2.153    2.357
FS1     0.447     +1.890    2.125
L6      0.398     +0.714    1.011
L7      0.487     +0.781    1.153
L8      0.465     +0.405    0.790
L9      0.482     +0.951    1.303
======  ========  ========  ==========

Against it, the clock-to-output of every SRAM timing view that the kit
installs, over its load table:

==========================================  ===============  ===================
view                                        c2q (ns)         meets every read
==========================================  ===============  ===================
32x256 macro used here, typical 25 C        0.339 to 0.484   yes
32x512 macro used here, typical 25 C        0.383 to 0.529   yes
8x1024 macro (not used), typical 25 C       0.363 to 0.508   yes
older 32x256 macro, typical 25 C            0.449 to 0.595   yes
older 32x256 macro, slow 25 C               0.494 to 0.654   yes
older 32x256 macro, fast 25 C               0.404 to 0.535   yes
older 32x256 macro, 1.7 V 25 C              0.476 to 0.630   yes
older 32x256 macro, 1.9 V 25 C              0.426 to 0.563   yes
older 32x256 macro, typical 0 C             0.343 to 0.455   yes
older 32x256 macro, typical 100 C           5.919 to 7.834   no, on every read
==========================================  ===============  ===================

The tightest read is L8's into L9's address, which allows 0.79 ns. Only the
hot view misses, and no installed view says how the two macros used here behave at
100 C. The older macro's views also have their own setup times and output
slews, which the estimate leaves at the typical view's.

Floorplan
---------

The core is long and narrow (about 4:1) between the parser on the north side
and the buffer manager on the south side. Its height is set by the macro
stack: a 40 um channel, the north row (416.5 um), a band of about 230 um for
the pipelines, the south row (416.5 um), and a 40 um channel. Its width follows
from the starting utilization of 45%, counted as cells, taps and macros over
the core.

The north row (R0, port 0 facing the band) holds CDF0, CDF1, FS0 and FS1 from
west to east with gaps of at least 60 um for their west-face pins. The south
row (MX, port 0 facing the band) holds L6, L7, L8 and L9 from west to east with
channels of about 100 um for each level's logic, so the level buses run macro
to macro along the long axis. The heap root and flop levels fill the south-west
area west of L6. The ring node and registers sit at the west end and the
tagged output at the east end.

Parser pins are on the north edge west of CDF0. Head and release pins are on
the south edge below the heap root, and tagged-output pins on the south edge
east of L9. Ring, scan, clk_ring and reset pins are on the west edge. clk_core
enters from the north between CDF1 and FS0.

The grid has met1 rails, met4 straps and met5 straps. The met5 straps cross
every macro, join the macros' met4 supply stripes, and are the block's supply
pins, drawn at the chip grid's pitch, width and offset. Signals stay on met1
to met4.

================================  ============================================================
grid layer                        drawing
================================  ============================================================
met1                              rails on every row, 0.48 um
met4                              vertical straps 1.6 um wide, 100 um pitch per net, VGND 50 um
                                  and VPWR 100 um from the core's west edge
met5 (chip grid, supply pins)     horizontal straps 3.2 um wide over the whole die width, 40 um
                                  pitch per net, VPWR centred 15 um and VGND 35 um above each
                                  multiple of 40 um from the die's south edge
================================  ============================================================

The 40 um pitch puts straps of both nets across every channel, so the router
never adds a strap off the chip grid, and stage 1 of the flow fails if any
met5 wire is off it.

Sizes
~~~~~

Synthesis of the RTL of release 1.4 gives 18,649 cells. Counted at their
scan-flop size (270,100 um2) and with 3% of spare cells, that is 278,200 um2.
The macros take 1,994,800 um2. With taps taking 1.6% of the free rows, 45%
utilization asks for a core of 5.16 mm2. The height comes from the stack
(south channel 46.4 um, halo 10 um, the south row, halos and a band of
232.8 um, the north row, halo 10 um and north channel 41.9 um), which gives
1,194.1 um, so the core is 4,322 x 1,194 um and the die 4,342 x 1,216 um. The
outline is 3.6:1, narrower than the plan's 4:1, because the cells take half
the area the plan estimated. Each macro's top edge lies 0.8 um above a multiple
of 6.9 um, which routes best on this kit.

======  =======  ===========  ===================  ===================
macro   row      orientation  lower left (um)      upper right (um)
======  =======  ===========  ===================  ===================
CDF0    north    R0           610.4, 736.6         1,293.5, 1,153.1
CDF1    north    R0           1,353.8, 736.6       2,036.9, 1,153.1
FS0     north    R0           2,097.1, 736.6       2,780.2, 1,153.1
FS1     north    R0           2,840.5, 736.6       3,523.6, 1,153.1
L6      south    MX           1,510.2, 86.3        1,990.0, 483.8
L7      south    MX           2,090.2, 86.3        2,570.0, 483.8
L8      south    MX           2,670.3, 86.3        3,150.1, 483.8
L9      south    MX           3,250.4, 67.3        3,933.5, 483.8
======  =======  ===========  ===================  ===================

North-row gaps are 60.3 um and south-row channels 100.3 um. Each macro keeps a
10 um halo, and soft blockages fill the north gaps and each south channel over
its whole height so that the placer leaves them to the pin buses. With only the
lower half of each south channel blocked, repair packed buffers up to the
channels' mouths, where global route overflowed by one track (run r23).

Spare-cell clusters sit on a grid of 140 um, with a cluster added beside any
flop that the grid leaves more than 146 um away, so that the moves of later
stages keep every flop within 150 um. One more cluster goes beside each group
of flops from which revision B takes its inputs: the profile words' bit 20,
the status flop and the jitter unit's held profile (*Metal-only respin*). Each cluster contains the
cells below, at the kit's smallest sizes.

======================================  =====  ==========
cell                                    count  area (um2)
======================================  =====  ==========
conb_1 (tie), nand2_1, nor2_1, inv_1    4      3.75 each
and2_1, or2_1                           2      6.26 each
mux2_1                                  1      11.26
sdfxtp_1 (scan flop)                    1      26.28
cluster                                 8      65.06
======================================  =====  ==========

The clusters go in after the scan chains are stitched, when the cells take
about 311,000 um2. They are sized for the growth that the clock tree, repair,
hold buffers and antenna diodes bring afterwards (a factor of 1.17). The grid's
clusters share that budget, and each takes the number of two-input gates that
comes nearest its share, which is four. The clusters added for reach or for
the respin come on top. In the routed base (runs r23 and r24) that gives 175
clusters (170 on the grid, two for reach and three for the respin) and 1,400
cells, 11,386 um2 or 3.12% of the final cell area of 364,651 um2, and every
flop lies within 140.2 um of a cluster. The final area is larger than
278,200 x 1.17 (325,500 um2), because repair had already taken the cells past
the synthesized estimate before the spares went in, and the clock tree, hold
buffers and diodes added the rest.

The spare flops' CLK pins are on the ungated clk_core tree. The flow connects
them to the clk_core net before the tree is built, so each reaches the clk_core
pin through clock buffers only, behind no clock gate. Their other inputs (D, SCD and SCE) are tied low, so they
are on no scan chain. The flow writes the map of every spare cell (cluster,
instance, cell, place) from the routed database, and it is handed off with the
views.

Metal-only respin
-----------------

Revision B is a metal-only respin of the routed base. It reconnects spare cells
that are already in the layout and adds, moves or resizes no cell, so every
layer from diffusion through li1 stays as in the base. It carries two changes:
the per-profile reorder bit, which forces the clamp select in the flow-state
loop to pass the unclamped time, and a sticky backlog flag in bit 3 of the
status register. The ports and their timing are unchanged. Every other register
behaves as in the base, with two exceptions. CNT_ORDER_CLAMP does not count a
packet that bypasses the clamp, and a reordered packet's head can come back
raised, which sets ``overdue`` when ``now`` advances while it is the root
(*Reorder*). ID gives the block's identity only and reads 0x0D5C0001 in both
revisions, because the respin changes no port and no base register. Software
that needs the revision takes it from the chip's stepping.

The base design brings ``root_due``, the release handshake and the clamp select
near spare clusters, and keeps at least 1 ns of setup slack on the clamp select.
The reorder bit needs an 8:1 mux on the packet's profile ahead of that select.
In the routed base of release 1.4 the eight bit-20 flops of the profile words
are placed at x = 1,008 to 1,061 um, y = 509 to 647 um, beside the jitter
unit's held profile flops (``previous_profile``, x = 1,130 um) that select
among them. The clamp select flop ``u_jitter.order_clamp`` is at x = 2,179.5,
y = 715.4 um, about 1.1 mm east of them. The mux is built from the spare
clusters beside the bit-20 flops, and the flop that samples it stands between
them and the select. The backlog flag's logic starts at the register decode
beside the same flops. Both changes draw on the clusters there, so the base
adds one beside the bit-20 flops, one beside the status flop and one beside
the held profile: on the first base of release 1.4, without them, the backlog
step missed setup by up to 2.0 ns, or slew, where no free spare was left in
reach (run r23).

A spare flop has no reset pin and is clocked by the ungated clk_core tree
(*Sizes*), so any new state that a core reset clears is cleared as data, at
every clk_core edge while the synchronized core reset is asserted. Revision B
uses three spare flops: the flop that samples the reorder mux, the backlog flag
and the flop that remembers a release transfer. All three join clk_core scan
chains in a third step (*Scan stitch*), so revision B is full scan like the
base, and its chains' order and lengths are its own.

The target is that, after all three steps, every flop of the block lies within
150 um of a spare flop that is still unused. On the base of release 1.4 the
farthest is 147.8 um away (run r24).

Reorder
~~~~~~~

Counting cycle 0 as the first cycle after the edge that starts a descriptor
down the path, a packet reads ``rho``, ``span`` and ``enable`` from its profile
word in cycle 1 (the lookup cycle) and writes its flow-state word back in cycle
7 (the write-back cycle). Its tagged descriptor can be valid from cycle 8.

The jitter unit samples bit 20 of PROFILE[p] as the word stands in cycle 6,
the cycle before write-back, where p is the profile that the packet's lookup
used, and the sample acts in the write-back cycle. The sample is a flop of its
own, so the bit crosses from the registers to the clamp select in a cycle of
its own. When the bit is 1:

* t' = t, whether or not t is earlier than L,
* the flow-state word is written back as ``{n_new, t}``, so L can move back,
* CNT_ORDER_CLAMP does not count the packet,
* a packet of the same flow four cycles behind is forwarded this t as its L.

The delay, the jitter and ``n_new`` are the same as with the bit at 0, and the
bit acts whether or not the profile is enabled. With the bit at 0 a packet is
clamped and counted as in the base. A profile that does not exist reads the
bit as 0.

Tagged descriptors still leave in arrival order, but a flow's release times no
longer rise from packet to packet. The buffer manager returns only the head of
each queue, so the packets of one flow are still released in arrival order,
and a head whose time has passed when it is returned leaves at once. A packet
whose profile has the bit at 0 is clamped against the L left by the packet just
before it, not against the latest time of the flow. For example, flow 9 sends A
(profile 0, reorder 0, t' = 5,000), then B (profile 1, reorder 1, t = 100), then
C (profile 0, t = 200). B leaves the clamp at 100 and C at 200, and neither is
counted.

Because t' is no longer bounded below by L, a head can come back to the heap
long after its time. The raise at the head input (*Head input*) makes such a
head due at once as long as it lies no more than 655,360 ticks behind
``sched``. Second-review case 6, with jitter 0 unless given:

#. P1 of flow 5 (profile with reorder 1) arrives at tick 0 with a delay of
   262,144, so t' = 262,144 and L = 262,144.
#. P2 of flow 5 arrives at tick 10 with a delay of 0. t = 10 is earlier than
   L, so t' = 10 and L = 10, and CNT_ORDER_CLAMP does not count it.
#. Q of flow 6 arrives at tick 262,100 with a delay of 262,144 and jitter
   +1,000, so its head time is 525,244. It waits in the heap behind P1.
#. P1 is released at tick 262,144, Q becomes the root with ``sched`` =
   262,144, and the buffer manager returns P2 as flow 5's head with time 10.
#. 10 lies 262,134 ticks before ``sched``, so the heap takes the head as
   131,072. That is 394,172 ticks ahead of Q, so P2 becomes the root and is
   due, and ``rel_valid`` for flow 5 rises within four cycles of the head
   transfer.

Without the raise, Q - 10 = 525,234 exceeds 2^19, so 10 would read as 523,342
ticks after Q. P2 would sort behind Q and could not leave before it, at least
263,100 ticks (67 ms) late.

A raised head enters at ``sched - 2^17``, with ``sched`` as it stands in the
cycle that ends at the head's transfer edge, so while it is the root ``room``
is 0. If ``now`` advances while the raised head is the root, ``step`` is 0 and
``lag`` becomes 1 (one more for each further tick). ``overdue`` is then set,
and ``desc_ready`` is low from the edge after the advance until the edge after
the head's pop. With the release register empty the head is the root for two
cycles and ``desc_ready`` is low for one or two, which can hold back one
descriptor by a slot. At one tick per 20 cycles about one raised head in ten
does this. A head can also be raised without a stall and with reorder at 0. The age
clamp and a negative jitter give release times down to now - 2^17 - 2047, and
the order clamp keeps the flow's next packets there while its L is no later
(the sweep raises L only once per pass). So ``overdue`` can be set without a
stall in the base as in revision B, and it does not by itself show a stall. In
case 6, P2 sets it if ``now`` moves on while P2 is the root.

The raise also sets how long a head may take to come back. Take a head whose
packet was taken with ``desc_now`` at N, and let T be the release time of the
packet before it in its queue. The head's time can lie up to 2^17 + 2047 ticks
before N (the age clamp and a negative jitter), and with reorder T can lie up
to 2^18 + 2047 ticks after N. So the head can be 2^18 + 2^17 + 2 x 2047 =
397,310 ticks earlier than the later of N and T. Every tick of ``sched`` from
that later time until the head comes back adds one: the release latency of
the packet before it (up to four cycles, 64 ticks at 16 ticks a cycle), every
cycle with ``rel_ready`` low, and any delay of the buffer manager in returning
the head. With reorder in use, every returned head is still raised if it comes
back within::

    655,360 - 397,310 = 258,050 ticks (66.1 ms)

of the later of N and T, so stalls that one queued packet waits through add
up. A head further back than 655,360 ticks enters unraised and reads as
future, so it leaves up to 393,215 ticks (100.7 ms) late. The limit is for
the worst pair of packets. In case 6 with ``rel_ready`` held low until tick
562,144 (300,144 ticks), P2 comes back 562,134 ticks behind ``sched`` and is
still raised.

Without reorder the order clamp keeps each head at or after T, and the age
clamp and the jitter keep it no more than 2^17 + 2047 ticks before N. Nearly
that much is possible, because T can itself lie that far behind the ``now``
that took its packet, and the order clamp keeps the head there. Every head is
still raised if it comes back within 655,360 - 2^17 - 2047 = 522,241 ticks
(133.7 ms) of the later of N and T. This limit is also for the worst pair.

Backlog flag
~~~~~~~~~~~~

STATUS bit 3 ``backlog`` shows that a release strobe was taken while the next
head was already waiting. The flag samples the cycle that begins at a release
transfer edge (``rel_valid`` and ``rel_ready`` high). If ``root_due`` is high
in that cycle, the flag is set at the edge that ends it. The root in that cycle
is the one registered at the transfer edge, so a head inserted at that edge
counts, and so does a head that the input register holds and that can leave
straight. It is never the entry just released, because ``rel_valid`` is low
until the edge of the pop that loaded the release register. A pop of the root
put the next entry into the root at that edge (or left the root empty when the
heap held one entry), and a straight pop emptied the input register. An empty
root is not due, so the release of the last entry leaves the flag as it is. A
head returned for the released flow is taken at a later edge, so it cannot be
counted in the sampled cycle.

The flag is sticky. A ring write of STATUS with bit 3 at 1 clears it, and a
write with bit 3 at 0 leaves it. When a set and a clearing write fall in the
same cycle the set wins, as for ``overdue``. Bits 1 and 3 clear independently.

A core reset clears the flag. It is cleared as data at every clk_core edge
while the synchronized core reset is asserted, which the minimum reset length
of 200 ns (about 15 clk_core edges) already provides. A ring reset alone
leaves the flag as it is.

Scan stitch
~~~~~~~~~~~

The third step works on the result of the reorder and backlog steps, from an
explicit edit list, and changes no other scan point of the block.

* Link. Each of the three flops (F) takes one link of a clk_core chain, from
  flop A's Q to flop B's SCD. The link is cut: F's SCD joins the net that A's
  Q drives, and B's SCD moves to F's Q. The chain then runs A, F, B and is one
  flop longer. Where the link runs through base hold buffers, they stay at B
  and the first one's input moves from A's net to F's Q, so they lie on the new
  link from F to B. A link is taken only if its buffers drive nothing else,
  because a shared buffer would carry function to F's Q. No link of the
  clk_ring chain is cut.
* Choice. Links are chosen first by the wire that they add (A's Q to F's SCD
  plus F's Q to B's SCD, from pin to pin) and by the slew that F's Q then has at
  ss, and only then by chain balance. Among the links that meet the slew limit
  and add no more than 50 um over the shortest, the one on the chain with the
  fewest flops is taken, and then the shortest. No two flops take one link.
* Enable. F's SCE joins a net of the ``scan_en`` port's tree, traced from the
  port through buffers and inverters: the net of the port's own polarity that
  drives the SCE pin nearest F. It never joins a ``test_mode`` net.
  ``test_mode`` also drives the pins named SCE on the clock gates, and a flop on
  it would take SCD in capture.
* Ties. The tie cell of F's cluster gives up F's SCD and SCE and goes on tying
  the cluster's unused cells.
* Shift timing. Both flops of each new link are on clk_core, so the link needs
  no lock-up latch. Hold in shift at ff and ss on each new link is met by its
  wire, and where a link is still too fast, by spare gates as delay on it: an
  and2_1 or or2_1 with both inputs on the link, which does not invert. Slew and
  load on the new scan nets are met at every corner. ``scan_en`` is held
  constant in both sign-off modes, so the step reports the slew at F's SCE
  with the constant dropped.
* Modes. In func (``scan_en`` 0, ``test_mode`` 0) and in capture (``scan_en``
  0, ``test_mode`` 1), F's SCE is 0 and F takes D as the reorder and backlog
  steps made it. In shift (``scan_en`` 1) it takes SCD like every chain flop.
  F has no reset pin. Its state clears as data, at clk_core edges with
  ``scan_en`` 0 while the synchronized core reset is asserted, and in
  ``test_mode`` the synchronizer passes the reset pin, so the backlog flag reads
  ``rst_core_n`` as data there. A core reset asserted during shift clears the
  chain flops that have a reset pin and not F. Both resets are therefore held
  released in every shift and capture of the patterns, which load F through the
  chain, and the resets are tested by patterns of their own. ``scan_en``
  changes only while the clocks are stopped, at least one shift period (50 ns)
  before the next clk_core edge.
* Rules. Every rule of revision B holds: spare cells only, no cell added,
  removed, moved or resized, every layer from diffusion through li1 as in the
  base, met5, via4, pins, clock trees and outline unchanged, and the step
  proved equal to revision B's RTL with ``scan_en`` held at 0 and
  ``test_mode`` left free. The RTL has no scan connections, since the chains
  are stitched in the layout, so the step's RTL is that of the backlog step.
* Chains. Revision B's chain report and chain order are written from its
  routed netlist. The order is the base's with each F between its A and B, and
  it is a hand-off view (chain, position, instance, clock), as it is for the
  base and D4.

In the routed block of release 1.4 (run r24) the three flops take these
links. No link runs through a hold buffer, and none needs a delay gate.

=======================  =====  ====================================  ====================================  ======  ========
flop                     chain  A (its Q feeds F's SCD)               B (its SCD takes F's Q)               length  SCE net
=======================  =====  ====================================  ====================================  ======  ========
release transfer         0      ``u_heap.rel_flow_q[5]``              ``u_heap.rel_flow_q[4]``              835     net6087
backlog flag             0      ``u_regs.g_profile_counter[2]``       ``u_regs.g_profile_counter[2]``       835     net9051
                                ``.g_count.count[13]``                ``.g_count.count[10]``
reorder sample           3      ``u_heap.g_flop_level[3].u_nodes``    ``u_heap.g_flop_level[3].u_nodes``    834     net5898
                                ``.g_entry[1].entry_q[15]``           ``.g_entry[3].entry_q[15]``
=======================  =====  ====================================  ====================================  ======  ========

The other chains keep the base's lengths (834 flops on chains 1, 2, 4, 5 and
6, 116 on chain 7) and order. The release-transfer flop lies in
the south channel beside L6, so its link adds 507 um of wire and its SCE net
is 253 um away. The other two links add 16 and 61 um.

Derivative D4
-------------

D4 is the block for the emulator's cost-down variant, which carries four delay
profiles. It is a new full-mask design of the same block, built from RTL: the
base RTL with both revision B changes (*Reorder*, *Backlog flag*) and
``PROFILES`` = 4. Ports, clocks, modes, port edges, port budgets and every
target are the base's, and so are the stage scripts of the flow, which D4 runs
with its own floorplan settings. The base and revision B are built as before,
from inputs that D4 does not change.

Function
~~~~~~~~

Profiles 0 to 3 exist. A descriptor's profile[2] is ignored, so its profile is
profile[1:0] for the table lookup, the profile word, the reorder bit and
CNT_PROFILE. A descriptor with profile 6, for example, draws from table 2, uses
PROFILE[2] and counts in CNT_PROFILE[2]. CDF0 holds the four tables
(k = {profile[1:0], point[6:0]}, rows 0 to 511) and CDF1 is left out.

The ring addresses of profiles 4 to 7 are unmapped: CNT_PROFILE[4] to [7]
(0x0024 to 0x0027), PROFILE[4] to [7] (0x0044 to 0x0047) and CDF1's rows
(0x0600 to 0x07FF). A read or write there answers as any unmapped address
(*boryeong-drs interface*, Registers) and stores nothing.

The reorder bit and the backlog flag behave exactly as revision B states them.
The three flops that revision B had to build from spare cells (the reorder
sample, the backlog flag and the release-transfer flop) come from synthesis
here. They are swapped for scan flops (sdfxtp) and stitched into the chains
with every other flop, so D4 has no unscanned flop apart from the spare
clusters'. As in revision B they have no reset pin. The core reset clears the
backlog flag as data, so clk_core must run while the core reset is held, which
the minimum reset length already asks for.

With the count at 4, the sections above that give eight macros, CDF1's rows,
the sizes, the spare figures and the read margin describe the base. D4's own
figures are in this section and in the integration notes (*boryeong-drs
interface*, Derivative D4).

Floorplan
~~~~~~~~~

The height is the base's macro stack, and the width follows from 45% starting
utilization as in the base. The north row (R0) holds CDF0, FS0 and FS1 from
west to east, from 600 um with 60 um gaps. clk_core enters from the north in
the gap between FS0 and FS1. The south row (MX) holds L6 to L9 with 100 um
channels as in the base, but its start follows from the core width: the row
ends 300 um short of the core's east edge, which keeps the tagged-output logic
east of L9, and the rest lies west of L6 for the heap root, the flop levels and
the head and release pins. The base's fixed start at 1,500 um does not fit a
core this narrow (design review D4-1). Pins, the power grid, the spare grid and
the scan chains are drawn by the base's rules.

Spare clusters stand on the base's 140 um grid, with one added where a flop
lies more than 146 um from the grid, and each takes the base's fixed cells. D4
takes no clusters for a respin, and its south channels keep the outer half
free, as its first layout did.
The base gives each cluster the number of two-input gates whose area comes
nearest its share of 3% of the expected final cell area. In D4 that was four
gates a cluster, 2.92% of the final area of the first layout (run r13), so D4
takes the first count that reaches the share instead, five gates with xor2 as
the fifth (73.8 um2 a cluster). The routed D4 of release 1.4 has 154 clusters,
1,386 cells or 3.22% of its final cell area, and every flop lies within
142.4 um of a cluster (run r24).

From D4's synthesis of release 1.4 (run r23) the cells take 223,900 um2
(18,020 cells), or 260,800 um2 at their scan-flop size, and 268,700 um2 with 3%
of spare cells. The seven macros take 1,710,300 um2. At 45% the core is
4.49 mm2, so with the base's height of 1,194.1 um it is 3,763.7 x 1,194.1 um
(3.15:1) and the die 3,784.0 x 1,215.8 um. The outline is 3.15:1, narrower than the
base's 3.6:1, because CDF1 takes 1.4% of the cells' area but 14% of the
macros'. The south row is 2,422.4 um wide and starts 1,039.1 um from the
core's west edge, so the 300 um east of L9 are kept exactly and 1,039 um lie
west of L6.

======  =======  ===========  ===================  ===================
macro   row      orientation  lower left (um)      upper right (um)
======  =======  ===========  ===================  ===================
CDF0    north    R0           610.4, 736.6         1,293.5, 1,153.1
FS0     north    R0           1,353.8, 736.6       2,036.9, 1,153.1
FS1     north    R0           2,097.1, 736.6       2,780.2, 1,153.1
L6      south    MX           1,049.3, 86.3        1,529.0, 483.8
L7      south    MX           1,629.3, 86.3        2,109.1, 483.8
L8      south    MX           2,209.4, 86.3        2,689.2, 483.8
L9      south    MX           2,789.4, 67.3        3,472.5, 483.8
======  =======  ===========  ===================  ===================

Building D4
~~~~~~~~~~~

D4's sources are a copy of the base's RTL, testbench and model with revision
B's patches and then D4's own applied. The profile count is set in three
places, all in that copy: the default of ``PROFILES`` in ``drs_top`` (which
synthesis and the equivalence proof read), the count in the testbench's
package, and the count that the testbench hands the reference model of the
vector files, which are written at 4 for D4. The testbench cannot read the
design's parameter, but its ring test reads every PROFILE and CNT_PROFILE
address of profiles 0 to 7 and expects the unmapped ones where its own count
says, so a count that differs from the design's fails it.

D4's floorplan settings and its floorplan patch are applied to a copy of the
base's flow, which the stages run from. Nothing that D4 adds lies where the
base's or revision B's layout builds look for inputs, so D4 changes no input
of theirs. The testbench and model that the base and
revision B share with D4 do change, and their benches run again in CI.

Speed grade F85
---------------

F85 is the block for the emulator's faster grade, which runs clk_core at
85 MHz (11.76 ns). It is a new full-mask design with revision B's function,
built as D4 builds it (the base RTL with both revision B patches), with
``PROFILES`` = 8, all eight macros and the outline of release 1.3's base. One
descriptor and one pop every four cycles give 21.25 Mpps.

Function and constraints
~~~~~~~~~~~~~~~~~~~~~~~~

The function is revision B's, cycle for cycle. The reorder sample, the backlog
flag and the release-transfer flop come from synthesis and are ordinary scan
flops, as in D4. F85's sources are a copy of the base's RTL, testbench and
model with revision B's patches applied. No RTL patch of F85's own is applied,
because the first placement of release 1.3 met every class (below). ``f85/design.patch``
changes only the clock figures and the constraint names in the design
description, so F85 runs revision B's bench runs and vector files unchanged at
11.76 ns.

F85's constraints are in ``flow/f85/``. They are the base's with these
changes:

=================================  ==============  ==============
item                               base            F85
=================================  ==============  ==============
clk_core period, func              12.82 ns        11.76 ns
clk_ring period, func              50 ns           50 ns
both clocks, shift                 50 ns           50 ns
scan port delays, func             6.41 ns         5.88 ns
crossing and reset input bound     12.0 ns         11.0 ns
port budgets, func                 5.1, 5.8, 25    the same (ns)
port register window (flow)        0.385 ns        0.353 ns
=================================  ==============  ==============

The port budgets stay in nanoseconds. The parser's and the buffer manager's
delays are their own logic and wire, which a faster clock does not shorten, so
the block takes the whole 1.06 ns. The scan ports keep half the period. The
flow holds the port registers to 3% of the period of the mean arrival, which is
tighter than the 500 ps target. Synthesis reads F85's functional constraints,
so it already maps for 11.76 ns.

Paths at the first placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan expected every full-cycle class to lose the whole 1.06 ns from run
r06: levels 0, 3 and 4 at +0.1 to -0.7 ns, the FS write enables near -0.5 ns,
the parser and head inputs near -0.6 ns, and L7 read to the level 6 stage at
about -0.02 ns. Our rule was to fix long paths in the RTL while placed timing
at ss stayed more than about 5% of the period (0.59 ns) short, and only then
move on to the floorplan and physical work.

For release 1.3 we placed revision B's RTL with F85's settings at 11.76 ns and
read the worst path of every class at ss_100C_1v60 in mode func, with scan
flops, clock gates, OCV and 0.4 ns of uncertainty (run r19). ``make f85-paths-placed``
times the placed stage with ideal clocks, and ``make f85-paths-placed
F85_PATH_STAGE=7_cts`` the same placement after the clock tree, which shows
the gates' early clocks and the skew. The table is from the first layout, the
one before the south channels were cleared (below), and gives every class
under +1.2 ns with the tree, the heap's other levels and the tagged outputs.
Slacks at an SRAM pin are estimates on the typical-only view.

================================  ==========  ==========  ===================
class                             ideal       tree (ns)   cells on the path
                                  (ns)                    (ns)
================================  ==========  ==========  ===================
head_* in                         +0.936      +0.335      4.49
L6 read to level 5 stage          +0.559      +0.466      3.63 after the read
L9 read to level 8 stage          +0.632      +0.521      3.87 after the read
L7 read to level 6 stage          +0.716      +0.527      3.66 after the read
L8 read to level 7 stage          +0.754      +0.536      3.61 after the read
L7 address                        +1.023      +0.642      3.95 after the read
L9 address                        +0.959      +0.700      3.89 after the read
L8 address                        +1.064      +0.723      4.14 after the read
FS1 write                         +1.110      +0.903      9.87
level 0 compare, select           +1.156      +0.942      9.56
level 4 compare, select           +1.404      +1.073      9.25
level 5 compare, select           +1.623      +1.096      9.22
tag_* in                          +1.470      +1.156      3.31
FS0 write                         +1.035      +1.163      9.74
tag_* out                         +1.123      +1.266      4.21
desc_* in                         +1.667      +1.368      3.87
level 1 compare, select           +1.323      +1.384      9.03
L6 address                        +1.852      +1.413      9.40
level 2 compare, select           +1.913      +1.724      8.62
level 3 compare, select           +2.273      +1.909      8.41
================================  ==========  ==========  ===================

Every class met, with +0.335 ns at worst, so no RTL fix was due. Two things
account for the plan's lost 1.06 ns. Synthesis maps against 11.76 ns (19,367
cells against the base's 18,760), and the flow's setup repair works against
the period it is given. Routed, level 4's compare and select has 9.64 ns of
cells against 10.89 ns in run r06, and the final cell area grew by 1.4%. The
head input's worst path ends at the input register's D pin. The enable of its
clock gate, whose clock arrives about 1.0 ns early, has +0.85 ns with the tree
and +0.82 ns at sign-off.

F85's RTL is revision B's, so the three rules that any fix would have had to
keep still hold (*boryeong-drs design review*, Speed grade F85, F-1 to F-3).
If a later change needs a fix, the plan's candidates stand in this order: the
heap's registered address match computed for both children and picked by the
choice bit, an FS write enable from a registered ``now - 2^17``, the flow-0
test moved behind the ingress register, and the head input register taken off
its clock gate.

Floorplan and layout
~~~~~~~~~~~~~~~~~~~~

The die is release 1.3's base die, 4,343.32 x 1,215.84 um, so F85 takes the
same slot on the chip (the base of release 1.4 is 0.92 um narrower). F85's
settings fix it (``die_size``), and stage 1 derives the utilization instead of
the width. F85's synthesis of release 1.4 gives 235,200 um2 of cells (19,320
cells), 273,500 um2 at the scan flops' size and 281,700 um2 with 3% of spares,
and the eight macros take 1,994,800 um2 (2,160,600 um2 with their halos). The
taps take 1.64% of the rows outside the halos, so on the fixed core of
4,323.08 x 1,194.08 um the starting utilization is (281,700 + 1,994,800 -
0.0164 x 2,160,600) / 5,162,100 + 0.0164 = 45.06%. F85's floorplan check holds
the figure of the first synthesis, 45.05%, with the base's tolerance of 2
points. The placed block reads 45.72%, and a copy of the placed DEF without its
rows above 1,080 um, a core about a tenth lower, fails the check at 50.95%.

The macro rows, pins and power grid are drawn by the base's rules. The scan
chains and spare clusters follow the base's scheme on F85's own netlist, so
their order and counts are F85's (hand-off views). The one change is in the
south channels. The first global route overflowed one gcell on met1 by one
track, at L8's upper west corner, where the channel between L7 and L8 meets
the band. The channel was filled with repair buffers up to its mouth, and the
level 5 nodes' clock nets, L8's pin nets and the channel's own wires all turned
there. F85 keeps the south channels free of logic over their whole height in
global placement, where the base keeps the outer half free. After that no gcell
overflowed, and the tree stage's own worst setup (flow constraints, with
``scan_en`` free) went from +0.312 to +0.400 ns. The base of release 1.4 keeps
its south channels free in the same way (run r23).

F85 was laid out again for release 1.4 on the mended RTL (run r23). At sign-off
(run r24) the tightest classes are these, beside release 1.3's (run r20):

================================  ==========  ==========
class                             release     release
                                  1.3 (ns)    1.4 (ns)
================================  ==========  ==========
L9 address                        +0.700      +0.175
L7 address                        +0.642      +0.301
head_* in                         +0.545      +0.318
L6 read to level 5 stage          +0.623      +0.436
FS1 write                         +0.642      +0.472
L7 read to level 6 stage          +0.538      +0.488
L8 address                        +0.723      +0.494
desc_* in                         +0.573      +0.528
L9 read to level 8 stage          +0.600      +0.539
level 4 compare, select           +0.503      +0.652
tag_* out                         +0.866      +0.714
================================  ==========  ==========

Release 1.3's address classes are from the first placement with the tree (run
r19), the others from its sign-off (run r20). The SRAM address classes lost
most: the read of one macro and the next macro's address share half a cycle,
and on this layout the L8 to L9 path has 4.40 ns of cells after the read and
a clock 0.46 ns earlier at L9 than at L8. Hold is +0.097 ns at ff on a parser
input (``desc_data[25]`` to ``u_ingress.descriptor[25]``).

The port-register offset and the clock-pin slew are the routed block's, read by
the sign-off.

=====================================  ================  =====================================
target                                 F85 (run r24)     note
=====================================  ================  =====================================
setup, ss, func and shift              +0.176 ns         an estimate at L9's address pins;
                                                         +0.318 ns without an SRAM pin
hold, ss and ff                        +0.097 ns         +0.437 ns at ss
port registers from the mean arrival   0.216 ns at ss    limit 0.353 ns (flow), 0.5 ns
clock-pin slew at tt                   0.123 ns          limit 0.150 ns
die                                    4,343.3 x         release 1.3's base die
                                       1,215.8 um
utilization                            45.06%            at the start, 45.72% placed
cells, routed                          29,577            370,600 um2
spare clusters                         170               2.98% of the final cell area
spare reach                            141.9 um          limit 150 um
static IR drop                         0.049%            limit 3%
power, workload                        87.3 mW           65.5 mW in the macros
throughput (``bench_mpps``)            21.259 Mpps       floor 21.25
=====================================  ================  =====================================

Memories
~~~~~~~~

The largest typical-view clock-to-output that still meets setup at ss, with
the 10% derate, is 0.53 ns for L8, 0.67 ns for L6, 0.86 ns for L7, 0.90 ns
for L9, 1.75 ns for FS1, 2.19 ns for FS0, 2.81 ns for CDF0 and 2.88 ns for
CDF1 (run r24, ``make report-paths-f85``). These are estimates. The installed
typical view of the 1 kB macro gives 0.34 to 0.48 ns over its load range, so
L8 keeps a margin at every load. The older 32x256 macro's views at 1.7 V, SS,
FF and 25 C, and the 2 kB macro's view, reach 0.53 ns only at the heavier ends
of their load ranges, and the older macro's 100 C view (5.9 to 7.8 ns) would
miss on every read, as for the base. The heap's SRAM stages are the tightest,
since their read and the next macro's address share half a cycle.

Verification
~~~~~~~~~~~~

The locked bench runs on F85's RTL at 11.76 ns, with revision B's runs and
vector files: 16 of 16 items pass, among them ``test=reorder``,
``test=reorder_stall`` and ``test=backlog`` (the head and release links),
``test=heap`` and ``test=workload``. The line-rate bench runs beside it at
11.76 ns. Line coverage is 100% and branch coverage 99.63%. Of the mutants
96.7% are killed (90.0% of the control mutants). Three survive, the same three
as on the base, revision B and D4: ``p0_en`` stuck at 1 in the 256x32 wrapper
of L8 (``u_heap.u_l8.p0_select_n``), ``!sweep_row_q[8]`` inverted in the
heap's reset sweep, and the lost reset of the second flop of the ring half's
bridge reset (``u_ring.u_bridge_ring_reset.stage2``). By reasoning on the RTL,
no test at the ports can catch any of them with the inputs this specification
allows. The first adds port-0 reads of L8 in cycles whose data heap level 7
does not use. The second moves the sweep's writes of L6 to L8 from its first
256 cycles to its last, before ``busy`` falls. The third clears the ring half
of the bridge at the first clk_ring edge of a ring reset instead of at once,
while the ring node is cleared at once and the core half is held in reset, so
only a ring reset shorter than one clk_ring period would show it. The sign-off
reports them as survivors, not as set aside, and the locked bench cannot
change, so they stay as listed weaknesses (the README's open items give the
reasoning). The synthesized and routed netlists prove equivalent to F85's RTL
with ``scan_en`` at 0. The sign-off's own comparison of the netlist with the
RTL rests some compare points on 20,000 random cycles instead of a proof, and
its random part differs from run to run.

What stays open
~~~~~~~~~~~~~~~

Nothing of F85 is on a pending list. Slacks at the SRAM pins rest on the
typical-only view with a derate, so they are estimates, and F85's worst setup
path (+0.176 ns) is one. The workload runs at exactly four cycles a
descriptor, so ``bench_mpps`` (21.259 against 21.25) has no margin to lose.
