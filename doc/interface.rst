=================================
Iller-MCB Interface Specification
=================================

1 Design
========

Iller-MCB takes L2 fill flits on four ingress links and delivers each one to the compute units that
its destination mask names, over eight egress links. Each compute unit also arms barrier slots on
its pins and receives a completion when the bytes it expects have been delivered. Both kinds of link
run on credits in the core clock domain. Configuration and error status are reached over AHB-Lite in
the fabric clock domain. The final revision also counts credit stalls and occupancy at each port and
signals the cluster power manager on event pins. This document specifies what is seen at the ports
and in the registers. The architecture behind it is given in the Iller-MCB Block Specification.

2 Conventions
=============

Core-domain ports are timed to the rising edge of ``core_clk`` and AHB-Lite ports to the rising edge
of ``hclk``. Cycle n of a clock is the period that ends with its rising edge n. An input driven in
cycle n is sampled at the edge that ends it, and an output that a flop changes at that edge is
visible in cycle n+1. Each core-domain input is captured by a flop with no logic between the pin and
the flop other than the gate that applies the synchronous reset, and each core-domain output that is
not tied is driven by a flop. The AHB-Lite address-phase inputs feed the slave's state directly, and
``hreadyout``, ``hresp`` and ``hrdata`` come from data-phase registers. Index ``<i>`` is an ingress
port (0 to 3) and ``<j>`` a compute unit (0 to 7). The first cycle after a reset is the first cycle
whose closing edge samples the reset pin high.

3 Ports
=======

3.1 Clocks, Resets and Scan
---------------------------

The clock, reset and scan ports are listed below.

==============  =====  ===  ======  =====  ===================================================
Port            Width  Dir  Clock   Edge   Meaning
==============  =====  ===  ======  =====  ===================================================
``core_clk``    1      in           north  Core clock, 1.1 GHz
``core_rst_n``  1      in   core    north  Core and cluster reset, synchronous, active low
``hclk``        1      in           north  Fabric clock, 400 MHz, asynchronous to ``core_clk``
``hresetn``     1      in   fabric  north  Fabric reset, synchronous, active low
``scan_en``     1      in   both    north  0 in functional mode, 1 in scan shift
``scan_in``     16     in   both    north  Chain inputs, bit 15 in the fabric domain
``scan_out``    16     out  both    north  Chain outputs, 0 in the RTL, driven by the chains
                                           after scan insertion
==============  =====  ===  ======  =====  ===================================================

Either clock may run slower than rated, at any ratio. The wait states of section 8.3 and the ERROR
windows of section 11.3 are given for the rated clocks.

3.2 L2 Ingress
--------------

Each ingress port ``<i>`` has the ports below. All of them are on the south edge, port 0 at the west
end.

=================  =====  ===  =====  =====  ==================================================
Port               Width  Dir  Clock  Edge   Meaning
=================  =====  ===  =====  =====  ==================================================
``l2_<i>_valid``   1      in   core   south  A flit is on the port in this cycle
``l2_<i>_data``    128    in   core   south  Payload, byte k in bits 8k+7 to 8k
``l2_<i>_be``      16     in   core   south  Byte enables, bit k for byte k
``l2_<i>_parity``  16     in   core   south  Even parity, bit k for byte k
``l2_<i>_header``  32     in   core   south  Mask, offset, slot and last flag (section 4)
``l2_<i>_credit``  1      out  core   south  One credit returned in each cycle in which it is 1
=================  =====  ===  =====  =====  ==================================================

3.3 Compute Units
-----------------

Each compute unit ``<j>`` has the ports below. Units 0 to 3 are on the west edge and units 4 to 7 on
the east edge, each group ordered from north to south.

=====================  =====  ===  =====  ============  ==================================================
Port                   Width  Dir  Clock  Edge          Meaning
=====================  =====  ===  =====  ============  ==================================================
``cu_<j>_valid``       1      out  core   west or east  A flit is on the unit pins in this cycle
``cu_<j>_data``        128    out  core   west or east  Payload as received
``cu_<j>_be``          16     out  core   west or east  Byte enables as received
``cu_<j>_parity``      16     out  core   west or east  Parity as received
``cu_<j>_offset``      18     out  core   west or east  Shared-memory offset, header bits 25 to 8
``cu_<j>_last``        1      out  core   west or east  Last flag, header bit 31
``cu_<j>_credit``      1      in   core   west or east  One credit returned in each cycle in which it is 1
``cu_<j>_arm_valid``   1      in   core   west or east  Arm request in this cycle
``cu_<j>_arm_slot``    5      in   core   west or east  Slot to arm
``cu_<j>_arm_bytes``   20     in   core   west or east  Expected byte count
``cu_<j>_done_valid``  1      out  core   west or east  Completion in this cycle
``cu_<j>_done_slot``   5      out  core   west or east  Completed slot, 0 in a cycle without completion
=====================  =====  ===  =====  ============  ==================================================

3.4 AHB-Lite
------------

The AHB-Lite slave has the ports below. ``hburst``, ``hprot`` and ``hmastlock`` are not used and
have no pins.

=============  =====  ===  ======  =====  ==================================================
Port           Width  Dir  Clock   Edge   Meaning
=============  =====  ===  ======  =====  ==================================================
``hsel``       1      in   fabric  north  Slave selected
``haddr``      12     in   fabric  north  Byte address
``htrans``     2      in   fabric  north  Transfer type (IDLE, BUSY, NONSEQ or SEQ)
``hwrite``     1      in   fabric  north  1 for a write, 0 for a read
``hsize``      3      in   fabric  north  Transfer size, 2 (32 bits) is the only legal value
``hwdata``     32     in   fabric  north  Write data, in the data phase
``hready``     1      in   fabric  north  Previous transfer on the bus has ended
``hreadyout``  1      out  fabric  north  This slave's data phase ends in this cycle
``hresp``      1      out  fabric  north  0 for OKAY, 1 for ERROR
``hrdata``     32     out  fabric  north  Read data in the last cycle of a read, 0 otherwise
=============  =====  ===  ======  =====  ==================================================

3.5 Power-Manager Events
------------------------

The event pins are listed below. The base revision ties them to 0, and they never pulse. In the
final revision they are driven from flops, and ``pm_event[p]`` is set for one core cycle at the end
of each monitor window in which the stall count or the occupancy sum of port p is at or above its
threshold (section 13.3).

============  =====  ===  =====  =====  ======================================================
Port          Width  Dir  Clock  Edge   Meaning
============  =====  ===  =====  =====  ======================================================
``pm_event``  12     out  core   north  Monitor events of ports 0 to 11, 0 in the base
============  =====  ===  =====  =====  ======================================================

4 Flit Format
=============

The header of a flit carries the fields below.

=====  ================  ======================================
Bits   Field             Use
=====  ================  ======================================
7:0    Destination mask  Bit j names unit j
25:8   Offset            Delivered on ``cu_<j>_offset``
30:26  Slot              Barrier slot that the flit counts down
31     Last              Delivered on ``cu_<j>_last``
=====  ================  ======================================

Parity is even for each byte, and ``parity[k]`` must equal the exclusive OR of ``data[8k+7:8k]``.
All 16 bytes are checked whatever the byte enables are. The byte count of a flit is the number of
its byte enables that are set (0 to 16). A unit receives the data, byte enables and parity exactly
as they were received, together with the offset and the last flag. The mask and the slot stay inside
the block.

5 L2 Ingress Links
==================

5.1 Admission
-------------

A flit is taken in each cycle in which ``l2_<i>_valid`` is 1. There is no back-pressure other than
credits. In the cycle after the flit is captured, the first matching row below decides its outcome.

===============  ========================================
Condition        Outcome
===============  ========================================
Mask is 0        Dropped, EMPTY_MASK, one credit returned
64 entries held  Dropped, NO_CREDIT, no credit returned
Otherwise        Admitted and written into the buffer
===============  ========================================

An entry is held from the edge at which its flit is admitted until the edge after the one at which
the last copy of the flit is granted. Parity is checked on each flit with ``l2_<i>_valid`` set,
whether it is admitted or dropped (PARITY_IN). A flit is stored as received, so an admitted flit
with a parity error at the pins is delivered unchanged and is flagged again at the buffer output
(PARITY_BUF).

5.2 Credits
-----------

The link is sender-initialized. After a core reset the L2 sender holds 64 credits for each port, and
the block returns none at reset. The block owes one credit for each flit from the edge after its
last copy is granted, and one for each flit dropped with an empty mask. It returns owed credits as
pulses on ``l2_<i>_credit``, one per cycle, in consecutive cycles. Owed credits are returned in the
order in which they became owed. A credit owed at the end of cycle c is returned in cycle c+2, or in
the cycle after the pulse of the credit owed before it, whichever is later. An uncontended flit
driven in cycle 0 therefore returns its credit in cycle 7, and a flit with an empty mask in cycle 3.
A sender that keeps to its credits has no flit dropped with NO_CREDIT.

6 Delivery
==========

6.1 Arbitration and Order
-------------------------

An admitted flit is delivered once to each unit in its mask. A copy is visible on the unit pins for
one cycle with ``cu_<j>_valid`` set. While ``cu_<j>_valid`` is 0, the data, byte enable, parity,
offset and last outputs hold the values of the last copy delivered, and after a core reset they are
0.

The flit at the head of each ingress port requests each unit that remains in its mask and has a
credit available. Each unit grants one port per cycle. It grants the requesting port with the lowest
index at or above its pointer, wrapping around from port 3 to port 0, and then sets its pointer to
the port above the one granted. The pointer starts at port 0 after a core reset. Several units can
grant one port in the same cycle, and the copies of one flit can be visible together or in different
cycles. While a head waits for a unit, that unit takes at most one flit from each other port before
it.

The order of flits is kept for each ingress port across all units. All copies of flit n of a port
are visible before any copy of its flit n+1, and at least one cycle passes between the last copy of
one and the first copy of the next. The order between flits of different ingress ports at one unit
follows from these grants.

6.2 Latency and Rate
--------------------

An uncontended flit driven on the L2 pins in cycle 0 is visible on the pins of each unit in its mask
in cycle 6. The limit is 8. With all four ports sending to all eight units, the block delivers eight
flits per cycle. With disjoint masks, it admits four flits per cycle. Both rates hold in steady
state at a queue depth of 8 for units that return each credit up to four cycles after they see the
flit.

6.3 Egress Credits
------------------

The block counts the flits outstanding at each unit, from 0 to 15. A copy granted to the unit raises
the count, and a cycle with ``cu_<j>_credit`` set lowers it. The unit is granted a copy only while
its count is below its queue depth in QUEUE_DEPTH. After a core reset the count is 0, so a unit
takes up to its depth in flits before it must return a credit.

A credit pulse driven in cycle t lets a flit that waited for it be visible in cycle t+4. A unit that
drives each credit u cycles after it sees the flit therefore has a round trip of u + 4 cycles. It
takes one flit per cycle when its depth is at least u + 4, and D / (u + 4) flits per cycle at a
smaller depth D. A pulse while the count is 0 is an error (CREDIT_OVER) and is dropped, and the
count stays 0.

A write to QUEUE_DEPTH applies before the write's response ends on AHB-Lite. A depth below the
outstanding count only stops grants to that unit until enough credits have returned. No flit or
credit is lost.

7 Barrier Slots
===============

7.1 Arm, Count-Down and Completion
----------------------------------

Each unit has a slot table with ``BARRIER_SLOTS`` slots, 20 in both revisions, of which slots 0 to
SLOT_COUNT - 1 are in use. A slot is either idle or armed with a remaining byte count. A unit arms
a slot by driving ``cu_<j>_arm_valid`` with the slot and a byte count above 0 for one cycle. An arm
driven in cycle n is applied at the end of cycle n+1.

Each flit delivered to the unit counts down the slot in its header by its byte count. A flit visible
on the unit pins in cycle v is applied at the end of cycle v+1, at the same edge as an arm driven in
cycle v. The flit is registered once more inside the block for this purpose, as the arm is at its
pin register, so an arm and a flit meet when they are in one cycle at the unit pins. Such a pair is
merged (section 12). Flits to one slot in consecutive cycles are counted one after the other
without a stall.

When the count reaches 0 the slot is disarmed and ``cu_<j>_done_valid`` is set for one cycle with
the slot in ``cu_<j>_done_slot``. A flit visible in cycle v that completes its slot gives a
completion visible in cycle v+3. The limit is 4. A unit has at most one completion per cycle. A unit
arms a slot again only after it has seen the completion of the slot (section 7.3).

7.2 Outcomes
------------

A flit visible on the unit pins in cycle v is handled by the first matching row below. The flit is
delivered in all cases.

=======================================  ================================================
Condition at the end of cycle v+1        Outcome
=======================================  ================================================
Slot not armed, at or above SLOT_COUNT   SLOT_RANGE, no slot changes
Slot not armed                           NOT_ARMED
Byte count above the remaining count     UNDERFLOW, slot disarmed, completion visible in
                                         cycle v+3
Byte count equal to the remaining count  Slot disarmed, completion visible in cycle v+3
Byte count below the remaining count     Remaining count lowered by the byte count
=======================================  ================================================

A count never falls below 0. A flit with more bytes than its slot expects ends the count at 0 and
completes the slot, so the unit still receives its completion, and the error is recorded as
UNDERFLOW. A flit with no byte enable set counts 0 bytes. It leaves a counting slot as it is and
raises no error, and it raises NOT_ARMED or SLOT_RANGE like any other flit.

An arm driven in cycle n is handled by the first matching row below.

=================================  ==============================================
Condition at the end of cycle n+1  Outcome
=================================  ==============================================
Slot at or above SLOT_COUNT        SLOT_RANGE, arm dropped
Byte count 0                       ARM_ZERO, arm dropped, no completion
Slot armed                         ARM_BUSY, arm dropped, the slot keeps counting
Otherwise                          Slot armed with the byte count
=================================  ==============================================

The rows of both tables are in priority order, and an arm or a flit raises at most one error, that
of its first matching row. A zero-byte arm of an armed slot therefore raises ARM_ZERO alone, and the
slot keeps counting. An arm and a flit that meet at one edge are two requests and can raise one
error each (section 12). An armed slot at or above a lowered SLOT_COUNT keeps counting and completes
as usual, and an arm of it raises SLOT_RANGE until SLOT_COUNT is raised above it.

7.3 Rules for Compute Units
---------------------------

A compute unit must keep to the rules below.

===========================================  ===================================================
Rule                                         Reason
===========================================  ===================================================
Drive the arm of a slot no later than the    A flit visible before the cycle of the arm is
cycle in which its first flit is visible on  counted before the arm is applied and raises
the unit pins                                NOT_ARMED
Drive a new arm of a slot only after         The count reaches 0 at the end of the cycle after
``cu_<j>_done_valid`` has been seen for it   the flit that completes the slot, two cycles before
                                             the completion is visible. An arm driven in either
                                             of the two cycles after that flit is taken as a
                                             new arm without ARM_BUSY, and the completion that
                                             follows belongs to the earlier arm. This holds
                                             also for a merge that completes at once and for a
                                             flit that ends in UNDERFLOW
Return one credit for each flit taken        An extra pulse is detected (CREDIT_OVER) only
                                             while no flit is outstanding, and otherwise lets
                                             the block overrun the unit's queue
===========================================  ===================================================

8 AHB-Lite Access
=================

8.1 Transfers
-------------

The slave takes a transfer at an ``hclk`` edge at which ``hsel`` and ``hready`` are 1 and ``htrans``
is NONSEQ or SEQ, and both are handled alike. An IDLE or BUSY transfer gets a zero-wait OKAY
response. A legal transfer is a 32-bit access (``hsize`` 2) to a word-aligned address in the
register map while the core side is out of reset. It is passed to the register file in the core
domain, and the slave holds ``hreadyout`` at 0 until the response has returned. Writes are not
posted, so reads and writes alike end only when the register file has answered. The response is OKAY
with ``hreadyout`` set for one cycle, and for a read ``hrdata`` holds the data in that cycle.
``hrdata`` is 0 in all other cycles.

8.2 ERROR Responses
-------------------

An ERROR response takes two cycles. In the first ``hresp`` is 1 and ``hreadyout`` is 0, and in the
second both are 1. The slave can take the next transfer in the second cycle. The cases below end in
ERROR.

=============================================  =====================================================
Case                                           Response
=============================================  =====================================================
``hsize`` other than 2                         ERROR at once, nothing reaches the register file
``haddr[1:0]`` other than 0                    ERROR at once, nothing reaches the register file
Address not in the register map                ERROR at once, nothing reaches the register file
Core side in reset or in its reset handshake   ERROR at once, nothing reaches the register file
Reset handshake starts while the access waits  ERROR ends the wait (section 11.3)
Write of an illegal field value                ERROR after the wait states, the write is not applied
=============================================  =====================================================

8.3 Wait States
---------------

A legal access has four to six wait states, the data-phase cycles with ``hreadyout`` at 0 before the
cycle in which it is 1. The count is four or five, depending on the phase between the two clocks,
and six when a synchronizer resolves a cycle late. A write of an illegal field value has four to six
cycles with ``hreadyout`` and ``hresp`` at 0, followed by the two-cycle ERROR. An access that is
answered with ERROR at once has one wait state, the first cycle of the ERROR response, and an IDLE
or BUSY transfer has none.

9 Registers
===========

9.1 Register Map
----------------

The registers are listed below by byte address. The monitor registers from 0x100 on exist in the
final revision only, and the base answers their addresses with ERROR. All other addresses are
unmapped and answered with ERROR in both revisions. Reserved bits read as 0 and ignore writes.

==========  =====================  =========  =================  ===================================
Address     Name                   Access     Reset value        Content
==========  =====================  =========  =================  ===================================
0x000       ID                     RO         0x4D43_4200 base,  Revision in bits 7:0
                                              0x4D43_4201 final
0x004       PARAMS                 RO         0x0000_8414        Slots, ports and units
                                              at 20 slots
0x008       QUEUE_DEPTH            RW         0x8888_8888        Queue depth of each unit
0x00C       SLOT_COUNT             RW         BARRIER_SLOTS      Configured slots of all units
                                              (0x0000_0014 at
                                              20 slots)
0x010       ERR_STATUS             W1C        0                  Sticky bit for each error class
0x040 + 4k  ERR_COUNT_k            RO, write  0                  Events of class k, k = 0 to 9
                                   clears
0x100       MON_WINDOW             RW         0                  Window length, final only
0x104       MON_EVENT              RO         0                  Event flags of the last window,
                                                                 final only
0x140 + 4p  MON_STALL_THRESHOLD_p  RW         0                  Stall threshold of port p, final
                                                                 only
0x180 + 4p  MON_OCC_THRESHOLD_p    RW         0                  Occupancy threshold of port p,
                                                                 final only
0x1C0 + 4p  MON_STALL_p            RO         0                  Stall cycles of port p in the last
                                                                 window, final only
0x200 + 4p  MON_OCC_p              RO         0                  Occupancy sum of port p over the
                                                                 last window, final only
==========  =====================  =========  =================  ===================================

The monitor port p runs from 0 to 11 (section 13.1). The addresses of p from 12 to 15 in each bank
of monitor registers are unmapped. A write to ID, PARAMS, MON_EVENT, MON_STALL_p or MON_OCC_p is
answered OKAY and changes nothing. A write to ERR_COUNT_k clears it, whatever the data. A read has
no side effect.

9.2 Fields
----------

ID holds 0x4D4342 in bits 31 to 8 and the revision in bits 7:0, 0 for the base and 1 for the final.
PARAMS holds the fields below.

==========  ===================  =============
Bits        Field                Value
==========  ===================  =============
5:0         Slots for each unit  BARRIER_SLOTS
11:8        Ingress ports        4
15:12       Compute units        8
31:16, 7:6  Reserved             0
==========  ===================  =============

QUEUE_DEPTH holds the queue depth of each unit as below. A write with any field of 0 is answered
with ERROR and is not applied.

=======  =================================  =====  ============
Bits     Field                              Reset  Legal values
=======  =================================  =====  ============
4j+3:4j  Queue depth of unit j, j = 0 to 7  8      1 to 15
=======  =================================  =====  ============

SLOT_COUNT holds the number of slots in use as below. A write of any word outside 1 to BARRIER_SLOTS
is answered with ERROR and is not applied.

====  ====================================  =============  ==================
Bits  Field                                 Reset          Legal values
====  ====================================  =============  ==================
5:0   Slots in use, the same for all units  BARRIER_SLOTS  1 to BARRIER_SLOTS
                                            (0x0000_0014
                                            at 20 slots)
31:6  Reserved, reads 0                     0              0
====  ====================================  =============  ==================

ERR_STATUS holds bit k for error class k (section 10) in bits 9:0. Hardware sets a bit in each cycle
with an event of its class. Writing 1 to a bit clears it and writing 0 leaves it. ERR_COUNT_k holds
the number of class k events in bits 15:0 and saturates at 0xFFFF. A cycle in which n sources of the
class pulse adds n.

9.3 Monitor Fields
------------------

The monitor registers of the final revision hold the fields below. MON_WINDOW and the thresholds
take any value, and a write to them is never answered with ERROR.

=====================  ======  ==========================================================
Register               Bits    Field
=====================  ======  ==========================================================
MON_WINDOW             15:0    Window length W in core cycles, 0 stops the monitors
MON_EVENT              11:0    Stall flag of port p in bit p
MON_EVENT              27:16   Occupancy flag of port p in bit 16 + p
MON_STALL_THRESHOLD_p  15:0    Stall threshold, 0 disables the stall flag
MON_OCC_THRESHOLD_p    21:0    Occupancy threshold, 0 disables the occupancy flag
MON_STALL_p            15:0    Stall cycles in the last complete window
MON_OCC_p              21:0    Sum of the occupancy over the last complete window
=====================  ======  ==========================================================

All other bits of these registers are reserved. Every field resets to 0 on a core reset.

10 Errors
=========

Errors do not stop traffic. Each error class has a status bit, a counter and a number of sources
that can pulse in one cycle, as listed below.

===  ===========  =====================================  ==========================  =======
Bit  Class        Event                                  Flit or request             Sources
===  ===========  =====================================  ==========================  =======
0    PARITY_IN    Parity mismatch at the ingress pins    Handled as usual            4
1    PARITY_BUF   Parity mismatch at the buffer output   Delivered unchanged         4
2    EMPTY_MASK   Flit with a mask of 0                  Dropped, credit returned    4
3    NO_CREDIT    Flit while 64 entries are held         Dropped, no credit          4
4    SLOT_RANGE   Arm to a slot at or above              Arm dropped, flit           16
                  SLOT_COUNT, or flit to such a slot     delivered
                  that is not armed
5    NOT_ARMED    Flit to a slot that is not armed       Delivered                   8
6    UNDERFLOW    Byte count above the remaining count   Delivered, slot completed   8
7    ARM_BUSY     Arm of a slot that is armed            Arm dropped                 8
8    ARM_ZERO     Arm of 0 bytes                         Arm dropped                 8
9    CREDIT_OVER  Credit pulse with no flit outstanding  Pulse dropped               8
===  ===========  =====================================  ==========================  =======

A SLOT_RANGE source pulses for an arm (sources 0 to 7, one for each unit) and for a flit (sources 8
to 15). A request that meets several conditions raises only the first class in the order below.
PARITY_IN and PARITY_BUF are checked apart from this order (section 5.1).

=================================  ===================================
Request                            Classes, highest priority first
=================================  ===================================
L2 flit at admission               EMPTY_MASK, NO_CREDIT
Arm                                SLOT_RANGE, ARM_ZERO, ARM_BUSY
Flit visible on the unit pins      SLOT_RANGE, NOT_ARMED, UNDERFLOW
=================================  ===================================

An error is in ERR_STATUS and in its counter no later than the cycle given below.

=======================================  =====================================================
Class                                    In ERR_STATUS and ERR_COUNT_k by
=======================================  =====================================================
PARITY_IN, EMPTY_MASK, NO_CREDIT         Cycle 4, for a flit driven in cycle 0
PARITY_BUF                               The cycle after the first copy of the flit is visible
SLOT_RANGE, NOT_ARMED, UNDERFLOW (flit)  Cycle v+4, for a flit visible in cycle v
SLOT_RANGE, ARM_BUSY, ARM_ZERO (arm)     Cycle n+4, for an arm driven in cycle n
CREDIT_OVER                              Cycle t+4, for a pulse driven in cycle t
=======================================  =====================================================

11 Resets
=========

11.1 Core Reset
---------------

``core_rst_n`` is the cluster reset, and the L2 senders and the compute units are reset with it. The
core-domain outputs are 0 from the first edge at which ``core_rst_n`` is sampled low, and no input
is taken at that edge. The reset clears the buffers, head queues, launch and pin registers,
outstanding counts, arbiter pointers, barrier slots, monitors and all registers. Flits and
completions in flight are lost and no credit is returned for them. An AHB-Lite access at that time
ends in ERROR (section 11.3), and a write that reached the register file before the reset is cleared
by it. Each port takes a transfer in the first cycle after the reset.

11.2 Fabric Reset
-----------------

A fabric reset alone clears the AHB slave and both halves of the two clock-crossing FIFOs. Traffic,
barrier slots, monitors and registers are not touched. A write that the master issued before the
reset either reaches the register file and is applied or is lost whole, and which of the two happens
is free.

11.3 Reset Handshake
--------------------

After a reset of either domain the two clock-crossing FIFOs run a reset handshake between their
halves (Iller-MCB Block Specification, section 4.3). The slave answers ERROR while the handshake of
the request FIFO runs, in the window given below in ``hclk`` edges and cycles. The ranges come from
the phase between the two clocks, with synchronizers that resolve in their first cycle. A
synchronizer flop that resolves one cycle late, as metastability can cause, delays the close of a
window, and the window can then last up to three ``hclk`` cycles longer.

At power-up both reset pins must be asserted together, with both clocks running, for at least 8
``hclk`` cycles before either is released, so that the handshake settles (Iller-MCB Block
Specification, section 4.3).

=======================================  ==================================================
Reset                                    ERROR window
=======================================  ==================================================
``core_rst_n`` low for one cycle         Opens 3 to 4 edges after the reset edge and lasts
                                         4 cycles
``core_rst_n`` low for longer            Opens 3 to 4 edges after the reset is asserted and
                                         closes 3 to 6 edges after it is released, or as
                                         for one cycle if that is later
``hresetn`` low for one cycle or longer  Opens at the first edge at which ``hresetn`` is
                                         low and closes 8 to 10 edges after that edge, or
                                         4 to 6 edges after the last edge at which
                                         ``hresetn`` is low, if that is later
=======================================  ==================================================

An access taken from the edge at which a window opens up to the edge before the one at which it
closes is answered with ERROR, and one taken at the closing edge is handled as usual. The handshake
runs while a reset is held, so after a long reset the window closes sooner after the release than
after a short one.

An access that is waiting for its response when the window opens ends with ERROR. An access taken
between the core reset edge and the opening of the window waits and then ends with ERROR, so all
accesses from the core reset edge until the window closes end with ERROR. The one exception is an
access whose response the register file had sent before the reset, which can still end with OKAY. A
write that reached the register file before a core reset is cleared by that reset, whatever its
response. A core reset that starts while the handshake of an earlier reset is still ending opens the
window only after it is released. Accesses taken before then wait, and they end with ERROR when the
window opens.

11.4 Requests at Reset Edges
----------------------------

Requests at the edges of a reset are handled as below.

======================================================  =============================================
Request                                                 Outcome
======================================================  =============================================
L2 flit, unit credit or arm driven in a cycle whose     Ignored
closing edge sees ``core_rst_n`` low
L2 flit driven in the first cycle after ``core_rst_n``  Admitted as usual
rises
Arm driven in that cycle                                Applied at the end of the next cycle
Unit credit driven in that cycle                        CREDIT_OVER, because no flit is outstanding
                                                        after a core reset
AHB-Lite transfer while ``hresetn`` is low              Not taken, ``hreadyout`` is 1 and ``hresp`` 0
AHB-Lite transfer from the core reset edge until        ERROR, at once or after wait states, nothing
the ERROR window closes                                 reaches the register file (section 11.3)
AHB-Lite transfer in the first ``hclk`` cycle after     Two-cycle ERROR, because the ERROR window is
``hresetn`` rises                                       open (section 11.3)
Unit credit in the first cycle after ``hresetn`` rises  Counted as usual, traffic is not reset
AHB-Lite access in its data phase at the first edge     Abandoned, because the master is reset with
that samples ``hresetn`` low                            the bus. A write is applied whole or lost
                                                        (section 11.2)
======================================================  =============================================

12 Requests that Meet
=====================

Where two requests reach one slot, unit, counter or register at one edge, or in cycles close
enough to interact, the outcome is as below. Cycles are numbered at the unit pins as in section 7,
and monitor windows as in section 13.

====================================================  ===================================================
Requests that meet                                    Outcome
====================================================  ===================================================
Arm driven in cycle n and flit visible in cycle n,    Merged, slot armed with A - b, no error
one slot below SLOT_COUNT and not armed, arm bytes
A above flit bytes b
The same with b equal to A                            Merged, completion visible in cycle n+3, slot
                                                      left disarmed, no error
The same with b above A                               UNDERFLOW for the flit, completion visible in
                                                      cycle n+3, slot left disarmed
The same with A equal to 0                            ARM_ZERO for the arm, NOT_ARMED for the flit,
                                                      slot left disarmed
Arm driven in cycle n and flit visible in cycle n,    ARM_BUSY, arm dropped, the flit counts as usual,
one slot below SLOT_COUNT and armed                   also when it completes the slot
Arm and flit as above, slot at or above SLOT_COUNT    SLOT_RANGE twice (arm and flit), no slot changes
and not armed
Arm and flit as above, slot at or above SLOT_COUNT    SLOT_RANGE for the arm, which is dropped, and
and armed                                             the flit counts as usual
Arm driven in cycle n and flit visible in cycle n     Both applied
for different slots
Flit visible in cycle n and arm driven in cycle       NOT_ARMED for the flit, which is not counted,
n+1, one slot, slot not armed                         and the slot is armed with the arm's full count
Arm driven in cycle n+1 or n+2 for a slot that a      Completion visible in cycle n+3 as usual, and
flit visible in cycle n completes                     the slot is armed again at the end of cycle n+2
                                                      or n+3 without ARM_BUSY. The completion belongs
                                                      to the earlier arm (section 7.3)
Flits visible in cycles n and n+1 for one slot        The second counts from the count that the first
                                                      left. If the first completes the slot, the
                                                      second raises NOT_ARMED, unless an arm driven
                                                      in cycle n+1 is merged with it
Two or more ingress ports with heads for one unit     One is granted by round-robin, and the others
in one cycle                                          wait in the order of section 6.1
One head for several units in one cycle               Each unit grants independently, and the copies
                                                      are visible together or in different cycles
Credit pulse driven in cycle t and a grant for the    Both counted, the outstanding count is unchanged
same unit at the end of cycle t+1
Credit pulse with no flit outstanding, with or        CREDIT_OVER, pulse dropped, the grant counts
without a grant at the same edge
QUEUE_DEPTH written below the outstanding count       No grant to that unit until the count is below
                                                      the new depth, nothing is lost
SLOT_COUNT lowered while slots at or above the new    Those slots keep counting and complete as usual,
value are armed                                       and an arm of one raises SLOT_RANGE until
                                                      SLOT_COUNT is raised above it
Write of 1 to an ERR_STATUS bit in the cycle in       The bit stays set
which hardware sets it
Write to ERR_COUNT_k in the cycle of class k events   Counter holds that cycle's events (clear, then add)
Class k events at 0xFFFF                              Counter stays at 0xFFFF
Read of ERR_STATUS or ERR_COUNT_k in the cycle of     Returns the value before that cycle's events
an event
Empty-mask drop and a freed entry at one port         Two credits owed, returned in consecutive cycles
at one edge
Flit decided at the edge at which the last entry      Dropped with NO_CREDIT, because the entry is
of a full buffer is freed                             free only from the next cycle
Threshold write applied at the latch edge of a        The flags of that window use the old threshold,
window                                                and the new one applies from the next window
Read of MON_STALL_p, MON_OCC_p or MON_EVENT applied   Returns the previous window's value, never a
at the latch edge of a window                         mix of two windows
MON_WINDOW write applied at the latch edge of a       The ended window is latched and can raise
window                                                ``pm_event``, and new windows start after a
                                                      priming cycle
MON_WINDOW write applied at the edge that ends the    That window is discarded and never latched
last cycle of a window, one edge before its latch
edge
====================================================  ===================================================

13 Port Monitors
================

13.1 Ports and Values
---------------------

The final revision has a monitor for each of the twelve ports of the block. Each monitor counts the
cycles in which its port stalls for lack of a credit and sums the occupancy of its port over a
window. The ports and the values counted in each cycle t are listed below. A unit has a credit
available while its outstanding count is below its queue depth (section 6.3).

=====  ===============  ==============================================  =================  =======
p      Port             Stall in cycle t                                Occupancy in       Maximum
                                                                        cycle t            per cycle
=====  ===============  ==============================================  =================  =======
0-3    Ingress port p   The head flit of the port is valid, and no      Entries held       64
                        unit left in its mask has a credit available    (section 5.1)
4-11   Unit p - 4       The head flit of some ingress port has the      Outstanding count  15
                        unit left in its mask, and the unit has no      (section 6.3)
                        credit available
=====  ===============  ==============================================  =================  =======

A head that waits only because another port won the arbitration does not stall its port. The
values of a cycle are those of the head entries, the entries held and the outstanding counts during
that cycle. For an uncontended flit driven on the L2 pins in cycle 0 to an empty head queue, they
change as below.

===================================================  ====================================
Change                                               First cycle that shows it
===================================================  ====================================
Entry held by the ingress port                       2
Head entry valid with the flit's mask                4
Outstanding count of a unit raised by the grant      5
Entry freed after the last grant                     6
Outstanding count lowered by a credit pulse driven   c+2
on ``cu_<j>_credit`` in cycle c
===================================================  ====================================

13.2 Windows
------------

MON_WINDOW holds the window length W in core cycles, from 1 to 65,535. The monitors are stopped
while W is 0, which is the reset value. Let a write of W above 0 be applied in the core domain at
the end of cycle e. A monitor registers the values of each cycle at the edge that ends it and adds
them at the next edge, so cycle e+1 primes the monitor. The first window holds cycles e+1 to e+W,
the second cycles e+W+1 to e+2W, and further windows follow back to back. A write to MON_WINDOW
applies before the write's response ends on AHB-Lite, but the cycle e in which it applies is not
fixed by the AHB-Lite pins.

For a window whose last cycle is t, MON_STALL_p, MON_OCC_p and MON_EVENT take the values of that
window at the end of cycle t+1, which is the latch edge. The sums of the next window start at the
same edge. A read applied at the latch edge returns the previous window's value, and a read applied
at a later edge returns the new one. Each read therefore returns the value of one complete window,
never a mix of two. From the AHB-Lite pins the core cycle in which a read applies cannot be chosen,
so whether a read near a window end returns the earlier or the later window is free. Two registers
read in two accesses can belong to different windows.

A write to MON_WINDOW, of any value, discards the window in progress. A window counts as in progress
until its latch edge. A write applied at the latch edge therefore leaves that window to be latched,
and a write applied one edge earlier discards it. A write of W above 0 starts new windows as above,
with a priming cycle, also while the monitors are running. A write of 0 stops the monitors from the
next cycle. MON_STALL_p, MON_OCC_p and MON_EVENT keep the values of the last complete window, and
``pm_event`` stays 0 after the pulse of a window latched at or before the write.

13.3 Events
-----------

At every latch edge each port sets two flags from the values of the window that ends, and from the
thresholds as they stood in the cycle that the latch edge ends. A threshold write applied at the
latch edge therefore counts from the next window.

- The stall flag is set when MON_STALL_THRESHOLD_p is not 0 and MON_STALL_p is at or above it.
- The occupancy flag is set when MON_OCC_THRESHOLD_p is not 0 and MON_OCC_p is at or above it.

MON_EVENT holds both flags of every port for the last complete window until the next latch edge or
a core reset. A write to MON_WINDOW does not clear it. ``pm_event[p]`` is 1 for one core cycle, in
cycle t+3 for a window whose last cycle is t, when either flag of port p is set. The rule is a level
rule, not a crossing. A port that stays at or above a threshold gives one pulse at the end of every
window, and a port below both thresholds gives none. With a window of one cycle, a port that flags
in every window holds ``pm_event[p]`` at 1. A threshold of 0 disables its flag. The power manager
reads MON_EVENT to learn which value caused a pulse.

13.4 Counter Maxima
-------------------

Each field is wide enough for the largest value that a window can produce, as listed below, so no
value wraps or saturates.

==========================  ===================  ==================  =====
Value                       Largest value        Hexadecimal         Bits
==========================  ===================  ==================  =====
MON_STALL_p, every port     65,535               0xFFFF              16
MON_OCC_p, ingress port     64 x 65,535 =        0x3F_FFC0           22
                            4,194,240
MON_OCC_p, unit             15 x 65,535 =        0xE_FFF1            22
                            983,025
==========================  ===================  ==================  =====

The occupancy sum of a unit never exceeds 20 bits, and bits 21 and 20 of its MON_OCC_p read 0. A
threshold above the largest value of its port never sets its flag.

13.5 Resets
-----------

A core reset clears every monitor register and all monitor state. MON_WINDOW returns to 0, so the
monitors are stopped after the reset, and ``pm_event`` is 0 from the reset edge. A fabric reset does
not touch the monitors.
