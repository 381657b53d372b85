=============================
Iller-MCB Block Specification
=============================

1 Design
========

Iller-MCB is the multicast broadcaster of one GPU cluster. It sits between the L2 network and the
eight compute units of the cluster, and it copies each L2 fill flit into the shared memory of each
unit that the destination mask of the flit names. Four ingress ports take 128-bit flits over credit
links and buffer up to 64 flits each in register-file macros. A multicast arbiter grants each of the
eight egress ports one flit per cycle, round-robin over the ingress ports, and a flit leaves its
buffer once all units in its mask have taken it. Each unit also arms barrier slots with an expected
byte count. Delivered bytes count the slot down, and a completion is returned to the unit when the
count reaches zero.

The block is implemented flat in ASAP7 with twelve 64x64 register-file macros. Traffic runs in the
core domain at 1.1 GHz. Configuration and error status are read and written over 32-bit AHB-Lite in
the fabric domain at 400 MHz, and two mixed-clock FIFOs carry the accesses between the domains. The
chip holds 18 clusters and 18 copies of the block.

Two revisions share one RTL tree, one outline and one pin map. The base revision ties the
power-manager event pins low. The final revision adds a monitor to each of the twelve ports and
drives those pins (section 12). The define ``MCB_MONITORS`` selects the final revision, and the top
module is ``mcb`` in both. Ports, timing at the pins and registers are specified in the Iller-MCB
Interface Specification.

1.1 Targets
-----------

The targets below are the specification's limits for both revisions. Timing holds at the SS corner
(0.63 V, 100 C) with 5% OCV, and hold time is also met at the FF corner.

================================  =====================================================
Target                            Value
================================  =====================================================
Core clock                        1.1 GHz (0.909 ns)
Fabric clock                      400 MHz (2.5 ns), asynchronous to the core clock
Scan shift clock                  100 MHz on both clock pins
Clock uncertainty                 27 ps setup, 8 ps hold
L2 input and output delay         500 ps
Compute-unit input/output delay   320 ps
Event output delay                450 ps
AHB-Lite input and output delay   1.1 ns
Broadcast throughput              8 flits per cycle delivered, four ports to all units
Disjoint throughput               4 flits per cycle admitted
Uncontended flit latency          at most 8 cycles, ingress pin to each destination pin
Completion latency                at most 4 cycles after the last delivery
Barrier slots                     8 to 32 per unit, 20 by the sizing rule (section 11)
Placed cells                      about 48,000 base, 54,775 final (measured)
Utilization                       42 to 43% base, near 46% final, in one outline
Vt mix                            SLVT at most 35% of cells, LVT unrestricted
Layers                            M1 to M7 for signals, M8 and M9 for power
Static IR drop                    3% of the supply on each rail, at SS
================================  =====================================================

2 Units
=======

The RTL has one module per file, and the macros, clock gates and synchronizers sit behind wrappers.
The table lists each unit with its instance count and the trial cell estimate that the first
synthesis replaces. The estimates count all instances of a unit.

====================  ==================  =====  ============================================  =========
Unit                  Module              Count  Function                                      Cells
====================  ==================  =====  ============================================  =========
Ingress               ``mcb_ingress``     4      Pin registers, parity check, buffer write,    9,000
                                                 three-entry head queue, launch register,
                                                 L2 credit return
Buffer                ``mcb_sram_64x64``  12     Wrapper of the ``fakeregfile_64x64`` macro    macro
Arbiter               ``mcb_arbiter``     1      Request matrix, mask clear, pop, egress       800
                                                 credit counters
Round-robin arbiter   ``mcb_rr_arbiter``  8      4-way grant for one unit, inside the arbiter  in arbiter
Crossbar and egress   ``mcb_egress``      8      4:1 flit select, unit pin registers,          8,000
                                                 credit pin register
Barrier               ``mcb_barrier``     8      Slot table, arm, count-down, completion       10,000 at
                                                                                               16 slots
Register file         ``mcb_regs``        1      Configuration, sticky error status,           1,500
                                                 error counters
AHB slave             ``mcb_ahb_slave``   1      AHB-Lite protocol, wait states,               400
                                                 ERROR responses
Clock crossing        ``mcb_cdc_fifo``    2      Mixed-clock FIFO of depth 4, Gray pointers,   800
                                                 flop storage, reset handshake
Synchronizer          ``mcb_sync``        many   Two plain flops for each bit, reset to 0
Clock gate            ``mcb_clock_gate``  many   Wrapper of the kit's ICGx1 cell
Monitor (final only)  ``mcb_monitor``     12     Credit-stall counter, occupancy accumulator,  3,800
                                                 window latch, event
====================  ==================  =====  ============================================  =========

3 Data Flow and Pipeline
========================

3.1 Ingress
-----------

Each ingress port captures ``l2_<i>_valid`` and the flit fields in a pin register at each core edge.
In the next cycle the parity of the pin register is checked and the flit is admitted or dropped. A
flit with an empty destination mask is dropped and its credit is returned. A flit that arrives while
the buffer holds 64 entries, counting entries that have not been freed, is dropped without a credit,
because the sender had none to spend. Any other flit is written into the buffer at the write
pointer.

The buffer of a port consists of three macros written at one address. Their contents are given
below.

=========  ==============================================================
Macro      Bits 63 to 0
=========  ==============================================================
0          ``data[63:0]``
1          ``data[127:64]``
2          ``header[31:0]`` in 63:32, ``be[15:0]`` in 31:16, ``parity[15:0]`` in 15:0
=========  ==============================================================

The write mask pins are tied high. A flit written at the end of one cycle can be read in the next.
The read side issues a macro read when the buffer holds an entry that has not been read and the
entries held in the head queue plus the reads in flight number fewer than three. The decision uses
registered state only. No path runs from a grant to a macro pin, and the queue cannot overflow
(Design Review, R2). The read data is captured into the three-entry head queue at the next edge,
after the macro's clock-to-output time. Three entries just cover the refill loop at one pop per
cycle, and no register may be added on the read address or the read data. The parity of the head
entry is checked once for each flit.

The front entry of the head queue presents a valid bit and its remaining mask to the arbiter. At
each edge at which the port receives any grant, the payload, byte enables, parity, offset, last
flag, slot and byte count of the front flit are copied into the launch register of the port, which
the crossbar reads in the next cycle. Only the valid bit and the mask enter the arbitration loop.

3.2 Arbitration Loop
--------------------

A port requests unit ``j`` when its head entry is valid, bit ``j`` of its remaining mask is set and
unit ``j`` has a credit available. Each unit has a 4-way round-robin arbiter that grants one port
per cycle and moves its pointer past the granted port. One port can be granted by several units in
one cycle, which is how a flit is multicast. Granted bits are cleared from the remaining mask. When
the mask becomes empty the head pops at the same edge, and the next entry is presented in the next
cycle without a bubble.

The loop runs from the head-valid and mask registers of all four ports through the request matrix,
the eight arbiters, the mask clear and the pop back to the head registers. It closes in one core
cycle. The arbiter, the head masks and the credit counters are placed together at the centre of the
south half, and only grant and select signals travel with the data. The budget below counts about 35
ps a gate at SS with the synthesis derate and ordinary fan-out, a planning figure.

===============================================  ===========
Step                                             Budget (ps)
===============================================  ===========
Clock to output of the head registers            60
Request (valid, mask bit and registered credit)  35
Round-robin grant                                140
Mask clear and pop                               105
Fan-out of the pop                               35
Next-entry select and load of valid and mask     70
Wire within the arbiter region                   100
Setup and uncertainty                            60
Total, against 909                               605
===============================================  ===========

The credit-available bit is registered from the next value of the counter and adds no adder to the
loop. The mask of the next entry is selected ahead of the pop from registered state or from the
arriving read, and the late pop drives only the final 2:1 select.

3.3 Crossbar and Egress
-----------------------

The grants and the one-hot port select of each unit are registered at the end of the arbitration
cycle. In the next cycle each egress port selects one of the four launch registers and loads the
unit pin register, and the flit is visible on the unit pins one cycle later. Each unit has a credit
counter of outstanding flits that a grant raises by one and a returned credit lowers by one. A unit
is eligible while its count is below its configured queue depth.

The crossbar spans the block from the ingress ports on the south edge to the unit pins on the west
and east edges. Each launch register carries 189 bits (128 data, 16 byte enables, 16 parity bits, 18
offset bits, the last flag, 5 slot bits and 5 byte-count bits), and the 4:1 select of each unit sits
beside its pin register. The centre band therefore carries the four launch buses to both sides, and
756 wires cross any vertical line through it. The horizontal signal layers M4 and M6 give about 36
tracks per um (48 nm and 64 nm pitch). With 60% of them left for the trunk after local wiring and
the M6 straps, the band needs about 35 um of height. Cells are placed beneath it. One cycle of the
latency budget is held back for a crossbar retiming stage, should the longest branch (about 250 um,
from port 0 to unit 4) miss the cycle.

3.4 Count-Down Loop
-------------------

Each barrier keeps an armed flag and a 20-bit remaining count for each slot. The slot and byte count
(0 to 16) of the delivered flit are taken from the unit pin register and registered once more in the
barrier, beside the arm pin register. An arm and a flit that are in one cycle at the unit pins are
therefore applied at one edge, and the merge of the two is defined by the cycle at the pins, which
is what the unit sees. Without this register the flit would be counted one edge before an arm of the
same pin cycle, and the arm would be merged with the flit of the next cycle instead. In one cycle
the count of the slot is read, the byte count is subtracted and the result is written back, and
back-to-back flits to one slot do not stall.

A result of zero disarms the slot and registers a completion, which is loaded into the done pin
register at the next edge. A subtraction that borrows is treated as a result of zero. The slot is
disarmed and completes, and UNDERFLOW is recorded, so a unit that receives too many bytes still gets
its completion and its slot is free for the next arm. An arm and a flit for one idle slot below
SLOT_COUNT at one edge are merged, and the flit counts down from the arm's byte count instead of the
stored count. A flit to an armed slot counts down whatever SLOT_COUNT holds, and only an arm or a
flit to an idle slot is checked against SLOT_COUNT, so lowering it never strands an armed slot. The
barrier sits next to its egress port, and the budget of the loop is given below.

=======================================================  ===========
Step                                                     Budget (ps)
=======================================================  ===========
Clock to output of the flit register and the slot table  60
Slot decode and its fan-out to the slots                 70
Select of the remaining count (16:1 at 16 slots)         175
20-bit subtraction of the byte count                     210
Zero and borrow tests                                    105
Write-back enables, fan-out of about 22, and select      105
Wire within the barrier                                  25
Setup and uncertainty                                    60
Total, against 909                                       810
=======================================================  ===========

Synthesis at 16 slots (run S2) found this loop among the longest paths of the block, with little
slack. The loop must not gain logic, and each doubling of ``BARRIER_SLOTS`` adds a level to the
select. The added flit register starts the loop from a flop inside the barrier instead of the unit
pin register, and the borrow joins the zero test, so the steps above are unchanged.

3.5 Latency
-----------

An uncontended flit takes the path below. Cycle 0 is the cycle in which the flit is driven on the
``l2_<i>_*`` pins, and each row is the edge at the end of that cycle.

=============  ====================================================================
End of cycle   Stage
=============  ====================================================================
0              Ingress pin register
1              Macro write
2              Macro read, data valid after the clock-to-output time
3              Head queue entry
4              Grant and select registered, flit copied into the launch register
5              Crossbar into the unit pin register
6              Flit visible on ``cu_<j>_*`` during this cycle
=============  ====================================================================

Six cycles are used against the limit of eight. One more is held back for a crossbar retiming stage
and one is margin. The completion path is listed below for the last flit of a slot, visible on the
unit pins in cycle v.

=============  ====================================================================
End of cycle   Stage
=============  ====================================================================
v              Flit register in the barrier, beside the arm pin register
v+1            Count-down and merge, completion registered
v+2            Done pin register
v+3            Completion visible on ``cu_<j>_done_valid`` during this cycle
=============  ====================================================================

The completion is visible three cycles after the last delivery, against the limit of four. The extra
flit register uses one of the two cycles of margin that the path had. The error pulses of the flit
are registered at the count-down edge, and the register file registers them again before it sets the
status bits, so a flit error is in ERR_STATUS and its counter in cycle v+4.

3.6 Throughput and Credit Round Trip
------------------------------------

With all four ports sending to all eight units, each unit takes one flit per cycle and eight flits
are delivered per cycle. With disjoint masks, each port pops one flit per cycle and four flits are
admitted per cycle. Both rates need a grant in each cycle for each unit, and the credits of the unit
must come back in time.

A credit spent by a grant at the end of cycle c follows the loop below. Here ``u`` is the number of
cycles from the cycle in which the unit sees a flit on its pins to the cycle in which it drives the
credit pulse.

==========  ==============================================================
Cycle       Event
==========  ==============================================================
c           Grant spends the credit, counter raised at the end of the cycle
c+1         Crossbar into the unit pin register
c+2         Flit visible on the unit pins
c+2+u       Credit pulse on ``cu_<j>_credit``, captured by its pin register
c+3+u       Counter lowered at the end of the cycle
c+4+u       Credit available to the arbiter, next grant at the end of the cycle
==========  ==============================================================

The round trip is therefore ``u + 4`` cycles. At full rate the credits of the last ``u + 3`` grants
are outstanding when the next grant is made. A depth of at least ``u + 4`` is needed, and a depth
``D`` below it gives ``D / (u + 4)`` flits per cycle. A unit that returns each credit one cycle
after it takes the flit has ``u`` of 1 and a round trip of five cycles, and a depth of 4 gives it
4/5 of a flit per cycle. The earlier figure of seven cycles assumed a unit that registers its pins,
writes its queue and frees the entry a cycle later, for which ``u`` is 3. The queue depth resets to
8, which gives full rate for ``u`` up to 4 and still covers a unit with ``u`` of 3 should the
reserved crossbar retiming stage be added (Design Review, R8 and R14).

The L2 credit loop has 64 credits against an uncontended round trip of about eight cycles and does
not limit the admitted rate.

4 Clocks, Resets and Modes
==========================

4.1 Clocks and Modes
--------------------

The clocks below carry the names that the constraints and the sign-off limits use.

=======  ============  ===================================  =============
Clock    Port          Functional period                    Shift period
=======  ============  ===================================  =============
Core     ``core_clk``  0.909 ns (1.1 GHz)                   10 ns
Fabric   ``hclk``      2.5 ns (400 MHz), asynchronous       10 ns
=======  ============  ===================================  =============

Mode ``func`` holds ``scan_en`` at 0, and mode ``shift`` holds it at 1 with both clocks at 100 MHz.
The SS corner binds setup and the FF corner binds hold, with 5% OCV on cells and nets and 10% more
on the macros, whose view is typical only. Each signal that crosses between the clocks goes through
a two-flop synchronizer, except the FIFO storage, which is written in one domain and read in the
other under a Gray-coded pointer that has been synchronized. Each crossing is bounded to one core
period.

4.2 Resets
----------

``core_rst_n`` and ``hresetn`` are synchronous to their clocks, as the reset controller of the
cluster delivers them. Each drives the registers of its domain as a synchronous reset, through a
buffer tree timed like any input of that domain. The scan flops of the kit have no asynchronous
reset, and this keeps the whole design scannable. The enable of each clock gate includes the reset
of its domain, and gated banks are cleared as well (Design Review, R4).

A reset of the core domain alone clears the buffer pointers, the head queues, the launch and pin
registers, the credit counters, the barrier slots and the register file. ``core_rst_n`` is the
cluster reset, and the L2 sender side and the compute units are reset with it. Both credit links are
sender-initialized, and the block returns no credit at reset. A reset of the fabric domain alone
clears the AHB slave and leaves traffic and the register file untouched. Either reset clears both
halves of both clock-crossing FIFOs. Each port accepts a transfer in the first cycle after the reset
of its domain ends (Design Review, R3).

4.3 Reset Handshake
-------------------

A reset of one domain must reach both halves of each FIFO, or a short reset in one domain leaves the
pointers of the other half out of step and stale entries are replayed (Design Review, R5). Each FIFO
half therefore passes its reset to the other half by a four-phase request and acknowledge through
synchronizers. A half whose reset pin is asserted holds itself in reset and raises its request. The
other half acknowledges and holds itself while it sees the request. Once the acknowledge has arrived
and the reset pin has been released, the request falls. The other half then withdraws its
acknowledge, and each half leaves its hold when it sees neither a request nor an acknowledge. A
reset pulse of one cycle in either domain is enough, also when resets of both domains overlap a
handshake, up to the two pulses of each domain in one handshake that the handshake model checks
(section 10.3). A reset that arrives while a half still waits for the acknowledge of an earlier
handshake to fall raises its request after that handshake has ended.

The handshake state, the acknowledge flop of each half and the synchronizers of the request and
acknowledge lines are not cleared by the local reset. The state takes the reset pin as an input
instead, and each acknowledge is always a delayed copy of the request that it answers. When a local
reset cleared the acknowledge and its synchronizers, an acknowledge that had not yet risen looked
like one that had fallen. With resets close together on both sides, a new request then took the
acknowledge of an earlier one, and a half left its hold before the other half cleared its pointer
(Design Review, R21). The pointer synchronizers are still cleared by the local reset. Because the
handshake lines have no reset value, both reset pins must be asserted together for at least 8
``hclk`` cycles at power-up, which brings each half to a settled state.

A half returns its pointer to 0 only while the other half is known to be held, which is when the
other half has acknowledged this half's request or is itself requesting. Its own reset pin alone
never clears the pointer. A half that cleared its pointer at once would show the other half a
pointer that jumps back while that half still runs. After a one-cycle core reset, for example, the
read half of the response FIFO could still hold a read pointer of 3 when the cleared write pointer
arrives. The two pointers then differ, and the read half takes a stale word from the storage as a
new response (Design Review, R18).

The ordering is checked by the handshake model (section 10.3) and in simulation. The simulation
check replaces each synchronizer with a model that takes every changed input bit either at once or
one destination cycle late, chosen at random for each bit and each change, so that the Gray pointer
and the reset request and acknowledge cross with different delays. ``make check-cdc`` builds the
testbench with this model and runs test=resets, test=ahb and test=random with eight seeds, each of
which draws both the stimulus and the delays. A late synchronizer lengthens the ERROR windows of a
reset, and the check allows three more ``hclk`` edges for them. A copy of the FIFO in which each
half clears its pointer as soon as its own reset pin is low fails the check, and
``make check-cdc-case`` passes only when it does. On the RTL after the change of R21 all 24 runs
pass on each revision, and the copy fails 8 of the 24 in the base, all in test=resets, seven with
read data outside the last cycle of a read and one with a waiting read answered OKAY.

The AHB slave answers ERROR while the write half of the request FIFO is held, and it ends an access
that is waiting for its response with ERROR when that hold begins. The ERROR windows in ``hclk``
cycles are given in the Iller-MCB Interface Specification, section 11.3.

5 Errors
========

Errors do not stop traffic. Each is recorded as a sticky status bit and counted, and the flit
concerned is delivered, dropped or counted as the Interface Specification states. The stage at which
each class is detected is listed below.

==============  ==================================================================
Class           Detected at
==============  ==================================================================
PARITY_IN       Ingress pin register, in the cycle after capture
PARITY_BUF      Head queue entry, once for each flit read from the buffer
EMPTY_MASK      Ingress admission, in the cycle after capture
NO_CREDIT       Ingress admission, when 64 entries are held
SLOT_RANGE      Barrier, on an arm, and on a delivered flit to an idle slot
NOT_ARMED       Barrier, on a delivered flit
UNDERFLOW       Barrier, on a delivered flit
ARM_BUSY        Barrier, on an arm
ARM_ZERO        Barrier, on an arm
CREDIT_OVER     Egress credit counter, on a credit pulse
==============  ==================================================================

Each source registers its error pulse, and the register file registers the pulses again before it
sets status bits and adds to the counters. No error path reaches across the block in one cycle. The
counter of SLOT_RANGE adds up to 16 pulses in one cycle, and this sum with its saturation is among
the longest paths of the block.

6 Floorplan
===========

6.1 Outline
-----------

The outline is a rectangle of about 1.6:1, fixed at RTL freeze so that the base starts at 42 to 43%
utilization and the final reaches near 46%. Utilization counts standard cells and macros over the
core area less the keep-out. The trial outline follows from the figures below.

==============================================  =============
Term                                            Value
==============================================  =============
Standard cells, 48,000 at about 0.146 um2       7,008 um2
Macros, 12 at 8.36 x 28 um                      2,809 um2
Cells and macros                                9,817 um2
Core less keep-out at 42.5%                     23,099 um2
Keep-out, 25 x 25 um                            625 um2
Core                                            23,724 um2
Width x height at 1.6:1                         194.8 x 121.8 um
Trial outline                                   195 x 122 um
Utilization of the trial outline                42.4%
==============================================  =============

The floorplan script rounds the outline to the row and track grid. The outline is a number of rows
of 0.27 um, each 8 x rows + 24 sites of 0.054 um wide, with a margin of 1.08 um from die to core,
which keeps the ratio at 1.60:1 for any number of rows. Release 1.1 fixed 451 rows at its RTL
freeze. The area-recovery derivative, with 20 barrier slots in place of 24 (section 11), fixed 443
rows at its own freeze, from the trial runs of ``runs/sizing.rst``. Both are listed below, with the
utilization of the floorplan check on the placed layout, spares included.

==============================  ==================================  ==================================
Figure                          Derivative, 20 slots                Release 1.1, 24 slots
==============================  ==================================  ==================================
Rows and sites                  443 rows of 3,568 sites             451 rows of 3,632 sites
Die, width x height             194.832 x 121.770 um, 23,724.7 um2  198.288 x 123.930 um, 24,573.8 um2
Core, width x height            192.672 x 119.610 um, 23,045.5 um2  196.128 x 121.770 um, 23,882.5 um2
Core less keep-out              22,473.3 um2                        23,310.3 um2
Base at placement               42.23% (trial T4)                   42.86% (run R9)
Final at placement              46.58% (trial T16)                  46.80% (run R9)
==============================  ==================================  ==================================

The derivative's die is 849.1 um2 (3.5%) smaller than release 1.1's, which is 15,284 um2 over the
chip's 18 clusters. The outline of 444 rows would have placed the final nearer 46% (46.33%), but the
base at 42.05%, at the edge of its range, and it saves 105 um2 less. The monitors consist mostly of
counter and accumulator registers, which are larger than the average cell, and the plan's figure of
near 46% allows for them. Sign-off's utilization counts the whole core and the taps, so it differs
from the specification's by the keep-out and the taps (Design Review, R13). The floorplan check
script reports both.

The 25 x 25 um keep-out at the north-east corner holds the cluster's thermal sensor and process
monitor. It is blocked for placement and for routing on all layers, M8 and M9 included, and no pin
lies along it.

6.2 Regions
-----------

The floorplan follows the data flow from the south edge to the west and east edges. The regions are
listed from south to north.

==========================  ====================================================================
Region                      Contents
==========================  ====================================================================
South strip, about 10 um    Ingress pin registers and credit return, each port above its pins
Macro band, about 29 um     Twelve macros in four groups of three, one group above each port
South centre                Head queues, launch registers, arbiter and egress credit counters
Centre band, about 35 um    Crossbar trunk running west and east, with cells beneath
West and east strips        Unit pin registers, crossbar selects and barriers, in unit order
North centre                Register file, AHB slave, clock-crossing FIFOs and synchronizers
==========================  ====================================================================

6.3 Macro Groups and Channels
-----------------------------

Each macro has all of its signal pins on one long edge on M4, and its M4 supply stripes run across
it. Macros are placed in R0 (pins to the west) or MY (pins to the east) only. In each group, two
macros face each other across one channel. The third faces a neighbouring channel, and no channel
serves more than two pin edges. Each pin edge faces a channel of at least 8 um, and each macro has a
0.5 um halo.

The channel width comes from the hold buffers (Design Review, R12). Each macro has 78 inputs that
need hold repair at FF (64 write data, 6 write address, 6 read address and the two enables), and
each needs about five buffers to meet a 50 ps hold time plus the 10% macro derate (estimate, from
the typical macro view). At about 0.06 um2 a buffer, a channel between two pin edges needs about 48
um2 of hold buffers. The rows beside a macro are counted as 40% usable, as in the design review,
because the macro's pin wiring crosses them. A 6 um channel less its halos gave 56 um2 of usable
rows. An 8 um channel gives 7 um of rows beside 28 um of macro, or about 78 um2 usable. A group of
three macros with its 8 um channels and halos is about 43 um wide, within the 48.75 um above each
port.

6.4 Pins
--------

Pins are placed by script in their edge's order. Units 0 to 3 run from north to south on the west
edge, and units 4 to 7 from north to south on the east edge below the keep-out. The table gives the
pins of each edge against the slots available at one pin on alternate tracks of its two layers.

=====  =========================  ======  ======  ====  =====
Edge   Pins                       Layers  Length  Pins  Slots
=====  =========================  ======  ======  ====  =====
South  L2 ports 0 to 3            M5, M7  195 um  776   3,554
West   Units 0 to 3               M4, M6  122 um  852   2,223
East   Units 4 to 7               M4, M6  97 um   852   1,767
North  AHB-Lite, events, clocks,  M5, M7  170 um  135   3,098
       resets and scan
=====  =========================  ======  ======  ====  =====

The east edge is the fullest at 48%, because the keep-out shortens it by 25 um.

6.5 Spare Cells
---------------

Both revisions carry spare cells, so that a fault found after the base layers are fixed can be
mended in metal and vias alone. The spares are added by the layout flow, not by the RTL, and they
change no function. They are placed in groups of 14 spare cells and one tie cell, which are
inserted by a stage of their own after placement and ahead of the clock tree. At that point the
tree can take the spare flip-flops as sinks, and routing wires the tie nets with the rest.

Each group holds the cells that a late fix most often needs, taken from the design's own netlist.
There, inverters, two-input NOR and AND gates, AND-OR gates and scan flip-flops make up most of the
cells, and XOR and XNOR gates form the parity and compare bits. The mix of one group is given in
the table below.

==============  =====  ==================================================================
Cell            Count  Use in a fix
==============  =====  ==================================================================
INVx1           2      An inverted polarity, or the select of a mux leg
NAND2x1         2      A term added to a decode or an enable
NOR2x1          2      A term added to a decode or an enable, in the other polarity
AND2x2          1      An extra gate on an enable or a synchronous clear
OR2x2           1      An extra condition in a set or a valid
XOR2x2          1      A compare bit, or an inverted polarity under control
XNOR2x2         1      An equality bit of a changed compare
AO22x1          1      A mux leg, with an inverter on its select (the library has no mux)
OAI22x1         1      An enable and a clear combined in one stage
SDFHx1          2      A missing register
TIELOx1         1      The tie of every input of the group
==============  =====  ==================================================================

The spare flip-flops are the design's own register type, the LVT scan flip-flop SDFHx1. The
design's registers have no asynchronous reset, since each reset is synchronous through the logic
(section 4.2), so a spare flip-flop takes its reset from a spare AND or NOR gate on its data input,
as the other registers do. Every spare is LVT, the flavour of 96% of the cells and of the paths
around the groups. The drive strengths are those that the netlist uses most, because an ECO in
metal cannot resize a cell.

The quantity follows one rule. The groups number 2% of the logic cells placed before the spares
(ties and taps excluded), divided by the 15 cells of a group. The plan's utilization bound, 43% on
the base and 47% on the final, caps the count, and the flow reports both. The rule's count fitted
on both levels, as the table below shows for the derivative's placed layouts (commit ce857ce, run
R11) and, for comparison, release 1.1's (run R9).

==================================  ===============  ===============  ===============  ===============
Figure                              Base             Final            Base, R9         Final, R9
==================================  ===============  ===============  ===============  ===============
Logic cells before the spares       37,691           42,930           40,455           45,483
Groups by the rule                  50               57               54               61
Groups that fit under the bound     154              122              87               101
Spare and tie cells                 750              855              810              915
Spare flip-flops                    100              114              108              122
Area of the spares                  99.1 um2         113.0 um2        107.1 um2        121.0 um2
Utilization without the spares      41.79%           46.07%           42.40%           46.28%
Utilization with the spares         42.23%           46.58%           42.86%           46.80%
Reach, worst register               24.0 um          22.0 um          24.9 um          23.1 um
==================================  ===============  ===============  ===============  ===============

The groups are placed along the data flow, not on a grid. The stage finds each region's registers
by name, and gives each logic cell to the region that owns most registers within 10 um of it.
Each region then gets a share of the groups in proportion to its cells, at least one, and its
cells are split into that many clusters by k-means. A group is placed at the centre of each
cluster. A centre that falls on a macro, its halo or its channel, which hold the hold buffers, or
within 1 um of the keep-out, moves to the nearest free point. The regions and their groups are
listed below, for the derivative.

=============================  ==========================================  ======  ======
Region                         Registers found by name                     Base    Final
=============================  ==========================================  ======  ======
Ingress band and south strip   ``gen_port[*].u_ingress``                   17      16
Arbiter and crossbar           ``u_arbiter``                               1       2
Egress, west unit pins         ``gen_unit[0..3].u_egress``                 3       3
Egress, east unit pins         ``gen_unit[4..7].u_egress``                 3       4
Barrier slots                  ``gen_unit[*].u_barrier``                   22      21
Port monitors (final)          ``gen_*_monitor[*].u_monitor``              --      5
Registers, AHB-Lite, FIFOs     ``u_regs``, ``u_ahb_slave``, FIFOs          4       6
=============================  ==========================================  ======  ======

The crossbar has no register of its own, so its gates count to the regions whose registers lie
around them. The reach is the distance from any register to the centre of its nearest group, and
it must not exceed 30 um. At the platform's wire estimate, 30 um of wire adds about 5 fF and 1 kOhm
to a net, a few picoseconds at SS. The floorplan check measures the reach and the utilization with
and without the spares on the placed layout.

All inputs of a group are tied low through the group's single tie cell, 32 pins on one net that
stays inside the group. Cutting a tie pin is an ECO's first step, and it then touches only a short
net within a few microns. A tie for each spare would add 700 cells on the base for no gain. The
outputs are left open.

The spare flip-flops are clocked from the core tree, or from the fabric tree in the one northern
group whose nearest registers are clocked by ``hclk``. Each is ungated, so it works under any enable
that a fix gives it. The 100 clock pins of the base add about 0.5 fF each to the leaves, and the
tree builder balances them as sinks. A tied clock would save that power and leave the tree as it
was, but a fix would then have to route a clock leaf to the flip-flop in metal, on a net that the
tree had not balanced. The spare flip-flops are on no scan chain, with scan enable and scan input
tied low. Each chain would lengthen by about seven flip-flops and carry registers that do nothing. A
fix that takes a spare flip-flop leaves it outside scan, unless the fix also cuts it into a chain,
which costs one link cut and two connections in metal.

The spare gates, the tie cells and the tie nets are protected from sizing, buffering and removal
by repair, from the stage that inserts them onward. The flip-flops are protected once the tree has
been built, because a protected sink stops the tree builder. Every spare, tie and tie net is named
with the prefix ``spare_``, as ``spare_<region>_<group>_<cell>_<index>``, its tie as
``spare_<region>_<group>_tie`` and the tie net as ``spare_<region>_<group>_tie_lo``. Sign-off needs
no entry for them: the structure check reads no constant or open port in them, and the equivalence
check proves the netlist with the spares against the synthesized one.

7 Power Grid and IR Drop
========================

M1 and M2 carry the cell rails, and M5 and M6 carry the intermediate straps, which M7 straps join to
the mesh on M8 and M9. Signals use M1 to M7. The M4 supply stripes of the macros are strapped from
M5 straps that run over each macro. M8 and M9 carry no signal, so the mesh is built of 2 um straps,
the widest that the rules allow, at their spacing of 1.2 um, and covers 62% of each layer. The chip
grid feeds the mesh through its bump pads on M9. The bump array and the place of the block on it are
given in the Iller-MCB Integration Notes, section 7.2, and the feed points of the sign-off
configuration are derived from them.

Static IR drop is at most 3% of the supply on each rail at the SS corner (0.63 V, 100 C), where the
timing targets hold, which is 18.9 mV (Design Review, R6). Power is taken at the activity of the
workload, and each macro is counted at the power of its Liberty view, about 5.9 mW at 1.1 GHz, plus
the specification's estimate of 1.5 mW, which the sign-off limits add to each macro. That view is
typical-only and abstract, so the drop is an estimate. Leakage at SS and 100 C is several times its
typical value, and the grid is judged at SS only. The drop in the block adds to the drop in the chip
grid, as the Iller-MCB Integration Notes describe.

The drop is counted by the sign-off IR check from the feed points, with the power of each instance
at the workload and the resistance of each layer and cut of the kit. The table below gives the worst
drop of the base on each rail, as the sign-off check counted it, for each grid that it judged with
1.5 mW added to each macro. Run R7 judged run R6's layouts; the final read 2.52% on VDD and 2.14%
on VSS there. The worst node of both rails is at a pin of a payload macro in the south band.

=====  ==================================  ==================  ============  ============
Run    Mesh                                Bump pads           VDD           VSS
=====  ==================================  ==================  ============  ============
R4     2 um straps at 10.8 um, 37%         11 VDD, 6 VSS       3.19%         5.18%
R7     2 um straps at 6.4 um, 62%          12 VDD, 8 VSS       2.53%         2.15%
=====  ==================================  ==================  ============  ============

Run R4 counted each macro at its Liberty view plus 1.5 mW, and its drop peaked on VSS at the low
payload macro of port 3, 25 um or more from the nearest VSS pad. The VSS pads then lay in two rows,
north of the macro band, and in three columns. A solution of the grid with its mesh resistance set
near zero left less than a quarter of the drop, so the mesh, not the straps below it or the macro
connection, carried most of it (run R5). The mesh was therefore packed to the rules' limit, and the
block was placed on the bump array with a row of each rail across its south part, where the macros
and the ingress pin registers draw most of the current (Iller-MCB Integration Notes, section 7.2).

8 Clock Plan
============

The core clock enters at the north edge near the centre. One tree balances the flip-flops and the
macros together. The two clock pins of each macro (25 fF each, from the typical view) are driven by
a dedicated clock buffer in the channel of the macro, and that buffer is a sink of the register tree
from the start (Design Review, R11). A 25 fF pin on an ordinary leaf net of about 10 fF would give
about 80 ps of slew against the 60 ps limit at TT. Added late, it would also shift the clocks of the
flops beside the macros against the 55 ps hold requirement of the macros.

Register banks with a common enable are gated through ``mcb_clock_gate``: the head entries and
launch registers of each port, the unit pin registers of each egress port, the slot table of each
barrier and the configuration registers. The final revision adds the gates of the monitors (section
12.3). Each gate serves a bank, not a bit. The test enable of the
gates is ``scan_en``, which opens them in mode ``shift``. Port registers sit at the edges and are
held near the mean arrival of the tree, because the port budgets count from it.

The fabric clock has a separate small tree in the north centre, for the AHB slave and the fabric
halves of the FIFOs.

9 Test
======

Full scan uses 16 chains. Chains 0 to 14 hold the flops of the core domain and chain 15 those of the
fabric domain, and no chain crosses clocks. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``.
The RTL leaves ``scan_in`` unread and ties ``scan_out`` to 0, and the flow inserts scan. Scan flops
are swapped in after the floorplan and stitched by location after the first global placement. The
core chains are balanced in length, and the fabric chain is shorter, which costs nothing because the
longest chain sets the shift time. No chain ends on the first stage of a synchronizer. The scan flop
of the kit has only an inverted output. Data therefore inverts along a chain, and the shift
simulation accounts for it. ``scan_en`` is distributed by a buffer tree.

10 Protocol Models
==================

The barrier protocol, the arbitration pipeline and the reset handshake of the clock-crossing FIFOs
are model-checked in Murphi at the smallest sizes at which requests collide. The barrier and
arbitration models step one core cycle at a time through the registers of section 3, and every
register takes its next value from the state at the start of the cycle. The handshake model steps
one edge of one clock at a time. ``make model`` runs the three models on 4 threads with a limit of
five minutes each. An error, a cover
that is not hit, a run past the limit or a missing checker fails the target.

The sizes and results of the latest run of each model, on a loaded machine, are listed below. The
models pass.

=========  =========================================  =========  ===========  =========  ======
Model      Size                                       States     Rules fired  Run time   Covers
=========  =========================================  =========  ===========  =========  ======
Barrier    2 slots and 1 slot value out of range,     3,820      454,360      3 s        18
           arms of 0 to 3 bytes, flits of 0 to 2
           bytes
Arbiter    2 ports, 2 units, head queues of 3,        1,595,211  7,871,857    33 s       11
           buffers of 4 and 1 entries, unit queues
           of 2 and 1 entries
Handshake  1 FIFO of depth 4 with 3-bit pointers,     1,505,596  6,601,971    68 s       7
           any clock ratio, 2 reset pulses of each
           domain in one handshake
=========  =========================================  =========  ===========  =========  ======

10.1 Barrier Model
------------------

The barrier model follows one unit and its slot table, with the arm pin register, the flit register
beside it, the completion register and the done pin register. In each cycle the unit may drive an
arm of any slot and count, and a flit of any slot and count may be visible on the unit pins. An arm
and a flit of one slot in one pin cycle are one merged request in the unit's view. The slot table
handles each pair of slot state and request explicitly, and any other pair is an error. Beside the
hardware the model keeps the unit's view of each slot, idle or waiting with the bytes still
expected. It checks the properties below.

- A completion comes only for a slot on which the unit waits, exactly once, and only after every
  armed byte has been delivered.
- The remaining count of a counting slot equals the bytes that the unit still expects and never
  falls below zero.
- Every waiting unit has its arm in the pin register, a counting slot whose bytes are still
  expected or whose last flit is in the flit register, or its completion in flight.
- Each error pulse equals the error that the unit's view predicts in the pin cycle of the request,
  compared at the edge that applies the request.
- A state with all slots idle can be reached from every state, so every waiting unit can still be
  completed.

The model leaves out the 20-bit counts and flits of up to 16 bytes, which are scaled to 3 and 2
bytes, the 32 slot values, changes of SLOT_COUNT, resets, the error status and counters, and the
path before the unit pins. Its stimulus does not drive the early re-arm of finding B1 in the two
cycles after the last flit of a slot, which the slot table cannot flag. An arm in the cycle of the
last flit is driven and checked as ARM_BUSY.

10.2 Arbitration Model
----------------------

The arbitration model follows two ingress ports and two units through the buffers, the reads in
flight, the three-entry head queues, the remaining masks, the round-robin arbiters, the grant and
select registers, the launch registers, the crossbar, the unit pin registers, the unit write queues
and the credit pin registers. The egress credit counters work as in section 3.6, and the depth of
unit 0 can be written at any edge. Two flits of one port can be marked, and the model follows the
marks to the units. It checks the properties below.

- A marked flit reaches only the units of its mask, at most once each, and has reached all of them
  when it leaves the crossbar.
- The second marked flit never reaches a unit before the first one.
- The L2 credits and the egress credits of each unit are conserved in every cycle.
- The head queue never holds more than three entries and reads in flight, no unit queue overflows,
  no credit pulse arrives with no flit outstanding, and a sender that keeps to its credits never
  meets NO_CREDIT.
- A port that loses an arbitration wins the next one for the same unit.
- In every cycle without new flits, with units that free an entry whenever they hold one, a weighted
  distance of all flits and credits from the drained state falls, so the pipeline drains from every
  reachable state.

The two ports are cut differently to keep the run within its limit. Port 0 has four buffer entries,
the fewest that hold a full head queue, a read in flight and an unread entry behind them. Its sender
writes the buffer directly and gets each credit back at the pop, which only adds behaviours. Port 1
has one buffer entry behind the full L2 link, with its pin register, the empty-mask drop and the
owed credits. With two entries on port 1 the model held 9.6 million states and ran for 218 to 330 s,
too close to the limit. Unit 0 has a write queue of two entries and a depth of 1 or 2, and unit 1 a
queue of one entry and a depth of 1. The mask of a flit is chosen when the flit becomes the front
entry, because nothing reads it earlier except the empty-mask check.

The model leaves out the block's sizes (4 ports, 8 units, 64-entry buffers and depths up to 15), the
payload and all header fields but the mask, parity errors, senders that overrun their credits,
resets, the clock crossing of QUEUE_DEPTH writes, the early registering of the credit-available bit
and depth changes of unit 1. With one entry on port 1, back-to-back pops are checked on port 0 only,
and an empty-mask drop at the edge of a pop is not checked.

Multicast through the single launch register of each port was found correct, including a flit
granted to its units in different cycles. So were a pop and a capture at one edge, the next front
entry without a bubble, and a depth lowered below the outstanding count.

10.3 Handshake Model
--------------------

The handshake model follows one clock-crossing FIFO through both halves, with their handshake
states, acknowledge and hold registers, pointers and every synchronizer stage, as in section 4.3.
Each step is one rising edge of one clock, so the clocks interleave at any ratio. A line that the
other half changed at its last edge may be taken by the first synchronizer stage with its old value
once, chosen for each bit, so a pointer and a request can cross with different delays. Each reset
pin can be asserted for one or more cycles at any edge, also during a handshake. The writer pushes
whenever the FIFO is neither full nor held, and the reader pops whenever it is neither empty nor
held. The storage holds no data. Each entry records instead whether it is unread or stale and its
place in the order. The model starts from the settled power-up state of section 4.3 and checks the
properties below.

- The reader takes only words written since the last reset of its own domain, each once and in
  order. A word written before a reset of the write domain may still be taken, in order, until the
  reader clears its pointer or takes a newer word, because such a write may land or be lost.
- The writer never overwrites an unread word.
- The first half to leave its hold after a reset finds both pointers equal.
- No request takes the acknowledge of an earlier request, and no half is held without a reset.
- Both halves leave their hold within 24 rounds of both clocks once both reset pins are released.

The model leaves out the data, the pairing of the request and response FIFOs, the ERROR windows of
the AHB slave and the register file. It allows a changed line to be late by one capturing edge and
no more, and at most two reset pulses of each domain while one handshake runs, counting the
power-up reset. Only a depth of 4 is modelled, scan is not, and the liveness check is bounded to 24
rounds. The block's clock ratio (2 or 3 core edges between two fabric edges) is checked only in
variants outside ``make model``.

10.4 Findings and Decisions
---------------------------

The models found the cases below. H1 changed the hardware, and the others changed only the
specification.

====  =========  ==========================================  ==========================================
ID    Model      Finding                                     Decision
====  =========  ==========================================  ==========================================
B1    Barrier    A re-arm driven soon after the last flit    The early re-arm is specified, not
                 of a slot is accepted without ARM_BUSY.     detected. A unit must wait for
                 The last flit, visible in cycle c, brings   ``cu_<j>_done_valid`` of a slot before it
                 the count to zero at the end of cycle c+1,  arms the slot again. The completion that
                 and the completion is visible in cycle      follows an early re-arm belongs to the
                 c+3. An arm driven in cycle c+1 or c+2      old arm, and the new arm keeps counting.
                 finds the slot idle.                        An arm driven in cycle c or earlier is
                                                             ARM_BUSY. A merge that completes at once
                                                             and a flit that ends in UNDERFLOW are a
                                                             last flit in this sense.
B2    Barrier    An arm of zero bytes for an armed or        Each arm and each flit raises at most one
                 out-of-range slot had no error priority,    error. An arm raises SLOT_RANGE, ARM_ZERO
                 and the first run failed on it.             or ARM_BUSY, and a flit SLOT_RANGE,
                                                             NOT_ARMED or UNDERFLOW, the first that
                                                             applies in that order. A zero-byte arm of
                                                             an armed slot raises ARM_ZERO alone.
A3    Arbiter    The egress credit round trip is u + 4       The specification states u + 4 (section
                 cycles, which is 5 for a unit that          3.6). The reset depth of 8 is kept and
                 returns each credit one cycle after it      gives full rate for u up to 4. A depth of
                 takes the flit. The earlier figure of       4 gives 4/5 of a flit per cycle at
                 seven cycles assumes u = 3.                 u = 1.
B4    Barrier    A flit with no byte enable set counts 0     Such a flit changes no count and raises
                 bytes, a case that the rules did not        no error on a counting slot. Merged with
                 name.                                       an arm, it leaves the slot armed with
                                                             the arm's count. To an idle slot it
                                                             raises NOT_ARMED.
H1    Handshake  Resets close together on both sides let a   The acknowledge flop and the handshake
                 request take the acknowledge of an          synchronizers are kept out of the local
                 earlier request, because a local reset      reset, and each acknowledge is a delayed
                 cleared the acknowledge and its             copy of its request (section 4.3). Both
                 synchronizers. A half left its hold, the    reset pins are held together for at
                 other half cleared its pointer later, and   least 8 ``hclk`` cycles at power-up. The
                 the reader took a word that was never       model passes on the changed RTL.
                 written, also at the block's clock ratio.
                 A half that powered up in its release
                 states could leave its hold with the
                 pointers apart.
====  =========  ==========================================  ==========================================

A3 was derived from the stage timing and checked in a variant of the arbitration model that counts
the edges between two grants to unit 1 at depth 1. Its run (7.2 million states, 157 s) showed that
the grants are at least five edges apart and that five is reached. The variant is not part of
``make model``.

To show that the checks are not vacuous, copies of the models with a planted fault were run. Each
fault below was caught.

================================================  =========  ========================================
Planted fault                                     Model      Caught by
================================================  =========  ========================================
Read issued while the head queue alone holds      Arbiter    The bound on entries and reads in flight,
fewer than three entries (Design Review, R2)                 and without it the overflow at capture
Merge keeps the arm's count and loses the         Barrier    The count against the unit's view, and
flit's (Design Review, R9)                                   without it the error prediction
Grant and credit pulse at one edge counted as     Arbiter    Egress credit conservation, and without
a grant alone (credit leak)                                  it the drain check
Flit above the remaining count not applied, the   Barrier    The count against the unit's view, then
slot left counting (Design Review, R19)                      the waiting-unit check, then the error
                                                             prediction (NOT_ARMED)
Flit counted at the edge that ends its own pin    Barrier    The error prediction (NOT_ARMED for a
cycle (Design Review, R17)                                   flit merged with its arm)
Re-arm in the cycle after, or two cycles after,   Barrier    The error prediction (ARM_BUSY)
the last flit allowed in the stimulus
Each half clears its pointer on its own reset     Handshake  The data check, a word read twice after
pin (Design Review, R18)                                     a one-cycle reset of the write domain
The first RTL, with the acknowledge and the       Handshake  The acknowledge check, and without it
handshake synchronizers cleared by the local                 the data check (a word never written)
reset (Design Review, R21)
================================================  =========  ========================================

10.5 Bench Tests
----------------

The counterexamples and the cases of the later review are replayed on the whole design by the
testbench runs below. All runs of the base revision (11 of 11) and of the final revision (12 of 12)
passed in sign-off run R4, on the RTL and on both netlists. The earlier forms of these cases passed
in sign-off run R1. The last two rows were added after run R4, each to kill a mutant that had
survived it, and each fails on its case in ``tests/cases/`` (``make check-bench-cases
REVISION=final``).

=============================================  =============  ====================================
Case                                           Run            Content
=============================================  =============  ====================================
B1, re-arm near the last flit                  test=barrier   Arms in the cycle of the completing
                                                              flit (ARM_BUSY) and one and two
                                                              cycles after it (new arms, old
                                                              completion), on three units and in
                                                              the sweep of every slot
B2, zero-byte arm of an armed slot and of a    test=barrier   ARM_ZERO or SLOT_RANGE alone, the
slot out of range                                             armed slot completes as armed
A3, credit round trip                          test=credits   Rate at eight depths from 1 to 15
                                                              with credits 1 and 3 cycles after
                                                              the flit, against D / (u + 4)
R2, head blocked with a full buffer behind it  test=backlog   Every flit delivered once, in order
R9, arm merged with a flit                     test=barrier   Exact, short and over-long merges in
                                                              the cycle of the flit
R17, arm in the cycle of the first flit        test=barrier   Arm of 64 bytes with the first of four
                                                              16-byte flits completes once in cycle
                                                              v+3, and the arm one cycle late gives
                                                              NOT_ARMED and no completion
R19, flit above the remaining count            test=barrier   Slot armed with 24 and two 16-byte
                                                              flits gives UNDERFLOW once and one
                                                              completion, and a new arm then works
Credit leak                                    test=credits   A unit without credit back takes
                                                              exactly its depth, before and after
                                                              rate runs
R20, monitor events                            test=monitors  Final revision only: exact counts,
                                                              pulses at and around the thresholds,
                                                              reads at window ends, rewrite, stop,
                                                              resets and the counter maxima
ERROR window of a one-cycle core reset         test=resets    A reset during a read's data phase
                                                              at eight clock phases: the read
                                                              ends with ERROR, a read in the
                                                              window's fourth cycle gets ERROR and
                                                              one in its fifth gets OKAY
Threshold write timing                         test=monitors  Final revision only: each of the 24
                                                              thresholds, written at one clock
                                                              phase against one-cycle windows,
                                                              raises pm_event after the same
                                                              number of cycles
=============================================  =============  ====================================

The reset handshake of the clock-crossing FIFOs is covered by the handshake model, the random
simulation of test=resets and the check with late synchronizers of section 4.3 (Design Review, R5,
R18 and R21). ``make check-handshake`` replays the
counterexamples of H1 edge by edge on one FIFO, and ``make check-handshake-case`` shows the FIFO
before the change of R21 failing four of the eleven traces. The other traces end in a state that
only the model sees, and they pass at the FIFO's ports on both versions.

11 Sizing and Revisions
=======================

The sizing parameter is ``BARRIER_SLOTS``, the number of slots for each unit, with a range of 8 to
32. It is chosen so that the base's placed cell count, with timing repair and the clock tree and
without taps, fill and spares, comes nearest 48,000. The value is 20.

Release 1.1 carries 24, taken from synthesis and placement runs stepped by eight slots, at which
the base placed 50,546 cells and the final 57,034 without spares (run R9). The area-recovery
derivative measured 19, 20 and 21 slots through routing in trial outlines of 440 to 446 rows
(``make sizing``, runs T1 to T19 of ``runs/sizing.rst``). In the trial outline where each value
places nearest 42.5% with its spares, the base counts the cells below.

=====  =====  ====  =============  ==============
Slots  Run    Rows  Utilization    Placed cells
=====  =====  ====  =============  ==============
19     T1     440   42.39%         47,097
20     T3     442   42.48%         47,882
21     T11    444   42.53%         48,407
=====  =====  ====  =============  ==============

The count of one value moves by up to 1,100 cells between outlines 0.2 points of utilization apart,
from the hold repair after routing, and the averages over all the trial outlines (47,585 at 20 and
48,431 at 21) lie equally far from 48,000. The comparison at 42.5% decides for 20.

The final revision does not meet its estimate at 20 slots. It places 54,775 cells in the
derivative's outline (run T16), 5.3% above 52,000, because its monitors add 14.8% to the base's
47,701 cells where the plan allowed 8% (section 12.6). The measured count replaces the estimate of
52,000 as the final's planned size (section 13).

The design description cannot override parameters, and the default in the RTL of the top module is
the value used. The slot field in the header and on the arm pins is five bits wide at any slot
count. An arm of a slot at or above the configured count, and a flit to such a slot that is not
armed, are errors. PARAMS reads 0x0000_8414 and SLOT_COUNT resets to 20 (Iller-MCB Interface
Specification, section 9). Software written for release 1.1 must read the slot count from PARAMS,
because a write of SLOT_COUNT above 20 is answered with ERROR and is not applied.

The final revision adds a monitor to each port (section 12). It keeps the outline and pins of the
base, and its placement reaches about 46%.

11.1 RTL Freeze
---------------

The RTL of release 1.1 was frozen as of commit 1bd5ca6, after the first full pass of both levels to
GDS and sign-off and the changes that those runs and the protocol models called for. The outline of
451 rows was fixed at the same point, and release 1.1 (commit d828bd7) keeps both.

The RTL of the area-recovery derivative is frozen as of commit ce857ce. Its one change to
``rtl/`` sets ``BARRIER_SLOTS`` to 20, because the sizing rule of section 11 gives 20 and not 24,
and the outline of 443 rows of section 6.1 was fixed at the same commit. A later change to
``rtl/`` needs a reason from a report, a review or a failing test, and the commit that makes it
names that reason.

12 Port Monitors
================

12.1 Definitions
----------------

The final revision gives each of the twelve ports a credit-stall counter and an occupancy
accumulator. Ports 0 to 3 are the ingress ports, and ports 4 to 11 are the egress ports of units 0
to 7. The definitions follow the producer-consumer model of "Power Management of
Voltage/Frequency Island-Based Systems Using Hardware-Based Methods" (Choudhary and Marculescu),
section IV-A, in which a producer writes into a FIFO that a consumer reads. Here the head flit of an
ingress port is the producer, and the write queue of a unit, seen through its egress credits, is the
consumer. As in the stall monitors of section V-A of that paper, a monitor counts the cycles of a
sampling window in which the producer has data but cannot send it, not the cycles in which the queue
is full. A full queue with nothing waiting for it costs no throughput. The occupancy sum tells the
power manager how far the queues are filled while no port stalls. The values of each cycle are
defined below.

=================  ================================================  ============================
Port               Stall                                             Occupancy
=================  ================================================  ============================
Ingress port i     Head entry valid, and no unit in its remaining    Entries held (0 to 64),
                   mask has a credit available                       counting entries not yet
                                                                     freed
Unit j (port j+4)  Some head entry valid with unit j in its          Credits outstanding at the
                   remaining mask, and unit j has no credit          unit (0 to 15)
                   available
=================  ================================================  ============================

A head that loses the round-robin to another port while a unit in its mask has a credit is waiting
for arbitration, not for a credit, and is not a stall. A unit stalls in every cycle in which its
lack of credit holds back at least one head.

12.2 Taps
---------

The nets above belong to the arbitration loop, which closes in one cycle with little slack
(section 3.2). Each tapped net is therefore registered once, in the monitor of its own port, before
any use, and the other monitors read that copy. Each net gains one load and the loop gains no
logic. The tap flops keep their synchronous reset, so in the netlist that load is the reset gate in
front of the flop. The entries held and the outstanding counts are registered the same way. A
monitor registers the state of a cycle at the edge that ends it and counts it at the next edge. The
stall rules of section 12.1 are formed from the registered copies.

12.3 Window Sequencer
---------------------

One sequencer in the register file drives the run, first-cycle and last-cycle signals of all twelve
monitors, each from a flop. MON_WINDOW holds the window length W, 1 to 65,535 core cycles, and 0
stops the monitors, which is the reset state. The tap registers and accumulators of each monitor
share one clock gate, which is closed while the monitors are stopped, and the result registers and
flags have a gate that opens at window ends. MON_WINDOW and each of the 24 thresholds have a gate of
their own, so their flops load the write data without a hold select. A write of W above 0 is
followed by one priming cycle, in which the tap registers load, and windows of W cycles then follow
back to back. The first window counts the values from the priming cycle on (Iller-MCB Interface
Specification, section 13.2). At the last edge of a window the stall count and the occupancy sum
are latched into MON_STALL_p and MON_OCC_p, and the accumulators start again with the first cycle
of the next window. Any write to MON_WINDOW discards the window in progress, which lasts until its
latch edge. The exact cycles are given in the Iller-MCB Interface Specification, section 13.

12.4 Thresholds and Events
--------------------------

Each port has a stall threshold of 16 bits and an occupancy threshold of 22 bits. A threshold of 0
disables its value's event. At every window end each port sets its stall flag when its stall
threshold is not 0 and the latched stall count is at or above it, and its occupancy flag in the same
way. MON_EVENT holds both flags of all ports for the last complete window. ``pm_event[p]`` is set
for one core cycle at every window end at which either flag of port p is set. The flags are the
MON_EVENT flops, loaded at the latch edge from the same compare. The ``pm_event`` pin register takes
them, gated by one flop in the register file that marks the cycle after a latch edge, so the path
into the pin register starts at flops and the register can sit at the north edge. A pulse is
visible in the second cycle after the latch edge.

The rule is a level rule. A crossing rule, with an event only when a value passes its threshold,
needs the previous window's value, and a power manager that misses the one pulse never sees the
condition again while it lasts. With one pin and one threshold for two values, it also cannot tell
which value caused the event. The level rule pulses at every window end while a value is at or
above its threshold, and MON_EVENT tells which of the two values did it (Design Review, R20).

12.5 Counter Widths
-------------------

The widths follow from the longest window. The stall count is at most W, which is at most 65,535 and
fits 16 bits. The occupancy sum is at most 64 x 65,535 = 4,194,240 (0x3F_FFC0) for an ingress port
and 15 x 65,535 = 983,025 (0xE_FFF1) for a unit. The ingress sums are 22 bits wide and the unit
sums 20 bits, and both read as 22-bit fields. Neither value can wrap, so the monitors have no
saturation logic. Such logic could never act, and coverage could not reach it. The thresholds are
16 and 22 bits wide for every port, so that they read back as written.

12.6 Cost
---------

The plan allows about 8% more logic for the monitors. Synthesis of both revisions from the frozen
RTL, in run R4, gave the figures below. The base netlist is the same with and without the monitor
RTL, because all of it is under the define.

========================  ========  ========  =================
Figure                    Base      Final     Added
========================  ========  ========  =================
Synthesized cells         37,561    42,445    4,884 (13.0%)
Flops                     10,938    12,451    1,513 (13.8%)
Clock gates               33        83        50
Standard-cell area, um2   5,973.2   6,760.9   787.7 (13.2%)
Area with macros, um2     8,725.1   9,512.8   787.7 (9.0%)
========================  ========  ========  =================

The added logic is above the plan's 8%, and the register set sets the floor. The 1,513 flops are
fixed by the fields above. Each ingress port has 133 (9 tap bits, 7 occupancy bits, 16 and 16
for the stall count and its result, 22 and 22 for the occupancy sum and its result, 16 and 22 for
the thresholds, 2 flags and the event pin), each unit port 118, and MON_WINDOW with the
sequencer 37. They take 441 um2, which is 7.4% of the base's standard-cell area before any logic.
The kit's flops used here have an inverted output only, so most of them also bring an inverter.
The other added cells, about 2,300, are the incrementers, the adders, the 24 compares, the restart
selects, the reset gates and the read multiplexer. No monitor path is among the 20 worst paths of
the final, and the arbitration and count-down loops are unchanged.

Run R4 placed the final at 46.24% of the core less the keep-out (45.60% by sign-off's count) and the
base at 42.42% (41.86%), in one outline and with one pin placement, against the plan's figures of
near 46% and 42 to 43%. Fewer thresholds would bring the cost down (for example, no occupancy
thresholds on the unit ports saves 176 flops), at the price of the event rule of section 12.4.

13 Sign-off Levels
==================

The block has one sign-off level for each revision, each with a configuration and locked limits of
its own, as listed below. Both levels run in the modes ``func`` and ``shift``.

=============  ========================================  ===============
Level          Design                                    Planned cells
=============  ========================================  ===============
``mcb_base``   Base revision                             48,000
``mcb_final``  Final revision, ``MCB_MONITORS`` defined  54,775, measured
=============  ========================================  ===============

The configuration of the final compares its pins and outline with the routed layout of the base.
Figures in this document marked as estimates rest on trial numbers or on the typical-only, abstract
model of the macro. Measured figures are recorded in the project's run table as each stage is run.
