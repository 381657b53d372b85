=========================
Iller-MCB Design Review
=========================

1 Findings
==========

The architecture of the Iller-MCB Block Specification was reviewed against the requirements before
design work began. Each finding is a fault shown by a case worked through the first version of the
architecture, and the specification carries every fix. Later changes to the architecture are
reviewed in the same way and added here. The findings are listed below with the most severe first.
Each names the runs that show the fix, which are testbench runs (test=...), checks of the sign-off
command, the project's own checks and the protocol models (``make model``).

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - AHB-Lite inputs and outputs both registered at the pins. A read sampled at edge k can change
       ``hreadyout`` only at edge k+1, where the master already ends the data phase. A default of 1
       returns the previous read's data, and a default of 0 adds a wait state to IDLE transfers,
       which AHB-Lite forbids. The two-cycle ERROR response cannot start.
     - high
     - The address-phase inputs feed the slave's state directly, and ``hreadyout``, ``hresp`` and
       ``hrdata`` come from data-phase registers.
     - test=ahb, against the bench's AHB-Lite protocol checker
   * - R2
     - Head-queue reads issued from the entries held alone. A port with 10 flits behind a head that
       waits for a unit without credit issues reads in four consecutive cycles, and the fourth lands
       in a full three-entry queue. The flit is lost, and its buffer entry and L2 credit never
       return.
     - high
     - A read is issued only while the entries held plus the reads in flight number fewer than
       three.
     - test=backlog, test=random, ``make model`` (arbitration model, which caught the fault when
       planted)
   * - R3
     - First transfer after a reset lost in a reset synchronizer. ``hresetn`` released at an
       ``hclk`` edge reaches the slave two edges later, so the first NONSEQ is dropped and ended
       with OKAY. A unit credit or arm in the first core cycle after ``core_rst_n`` rises is dropped
       the same way, and two lost credits cut a unit to 6/7 of its rate.
     - high
     - Both reset pins are synchronous to their clocks and drive synchronous resets directly, and
       every port takes a transfer in the first cycle after reset. Both credit links are
       sender-initialized.
     - test=resets, with an L2 flit, a unit credit, an arm and an AHB-Lite access in the first cycle
       after each reset
   * - R4
     - Clock-gated banks miss the synchronous reset. The gate enables come from registers that clear
       at the first reset edge, so the gates close and head entries, barrier slots and configuration
       keep stale values. After a reset in mid-traffic stale flits reach the units, and a four-state
       simulation shows X on ``cu_<j>_valid``.
     - high
     - Every clock-gate enable includes its domain's reset.
     - test=resets, tests/xprop_tb.sv (four-state run after reset), sign-off gatesim
   * - R5
     - Short resets leave the two halves of a clock-crossing FIFO out of step. A one-cycle core
       reset falls between ``hclk`` edges 64% of the time, so only the core halves are reset. The
       request FIFO then replays five stale writes into the cleared register file, and the response
       FIFO returns stale data with OKAY. A one-cycle fabric reset replays up to eight stale writes.
     - high
     - Each FIFO half passes its reset to the other by request and acknowledge, and neither half
       leaves reset until both have been reset. The slave answers ERROR until the handshake ends.
     - test=resets, with one-cycle resets of each domain in mid-traffic and AHB-Lite accesses
       before, during and right after them, sign-off crossings, ``make check-cdc`` with
       synchronizers that resolve late at random (R18), and ``make model`` (handshake model, which
       found R21).
   * - R6
     - Static IR drop judged at the typical corner although the targets hold at SS. 3% of 0.63 V is
       18.9 mV against 21 mV at 0.7 V, each macro draws 11% more current, and leakage at SS and
       100 C is 7 to 10 times higher. A grid that passes at TT with under 20% margin fails at SS.
     - high
     - IR drop and power are judged at SS, and the locked limits set the power corner to SS.
     - Sign-off ir at SS, fed at the bump pads of the chip grid. Run R1 failed it with 6.45% on VDD
       and 9.01% on VSS against 3%. With 1.5 mW added to each macro, run R7 passed it at SS on run
       R6's layouts, with the packed mesh and the bump array of the Iller-MCB Integration Notes,
       section 7.2: 2.53% on VDD and 2.15% on VSS on the base, 2.52% and 2.14% on the final. Runs R8
       and R9 (with the spare cells) passed it with the same figures in whole sign-offs from clean
       checkouts.
   * - R7
     - Latency counted from the capture edge. A flit driven on the L2 pins in cycle t reached the
       unit pins in cycle t+7 in the first pipeline, so one spare cycle remained, and the reserve
       and margin stages together came to 9.
     - medium
     - Latency counts from the cycle in which the flit is driven to the cycle in which it is
       visible. The crossbar writes the unit pin register directly, which gives 6 cycles with one
       reserve stage and one cycle of margin.
     - test=latency (figure uncontended_latency_cycles), sign-off goals (6 cycles in run R1)
   * - R8
     - Egress credit loop longer than small unit queues. Over a round trip of 7 cycles a unit of
       depth 4 runs at 4/7 of a flit per cycle, and with all ports sending to all units the block
       delivers 4.6 flits per cycle instead of 8.
     - medium
     - The unit queue depth is a configuration field with reset value 8 and range 1 to 15, and the
       interface states the depth that full rate needs. The round trip is corrected in R14.
     - test=workload at depth 8, test=credits at depths 1 to 15, sign-off goals (8 and 4 flits per
       cycle in run R1)
   * - R9
     - An arm and a count-down of one slot at one edge lose one of the two writes, and the unit
       never gets its completion. An arm of zero bytes never completes.
     - medium
     - The two are merged, so the slot is armed with the arm's bytes less the flit's. An arm of zero
       bytes is an error and completes nothing. The merge is by the cycle at the unit pins (R17).
     - test=barrier, ``make model`` (barrier model, which caught the fault when planted)
   * - R10
     - A credit pulse beyond a unit's depth cannot be detected with receiver-initialized credits. A
       ninth pulse to a depth-8 unit lets the block overrun the unit's queue, and a counter that
       wraps at 15 stops every port.
     - medium
     - The link is sender-initialized, and the block counts the flits outstanding against the depth
       field. A pulse with no flit outstanding is an error, is dropped and leaves the count at 0.
     - test=errors, test=credits
   * - R11
     - Macro clock pins (25 fF each) added to the register tree after it is built. One such pin on a
       leaf net of about 10 fF gives about 80 ps of slew at TT against the 60 ps limit, and moves
       the clocks of the flops next to the macros against the macros' 55 ps hold requirement.
     - medium
     - The two clock pins of each macro get a clock buffer of their own in the macro's channel, a
       sink of the tree from the start.
     - Sign-off clocks (clock-pin slew at TT) and slack (hold at FF). Run R1 passed both, with a
       slew of 23.3 ps at TT and hold slack of +5.7 ps at FF.
   * - R12
     - Macro channels of 6 um cannot hold the hold buffers. Each macro input needs about five
       buffers for 50 ps of hold plus the 10% derate at FF, and a channel between two pin edges
       needs about 48 um2 of buffers in 56 um2 of usable rows.
     - medium
     - Channels of at least 8 um with a 0.5 um halo.
     - scripts/check_floorplan.tcl (channel width and halo), sign-off routing and slack (hold at
       FF). Run R1 met hold at FF with +5.7 ps of slack and had no global-route overflow.
   * - R13
     - The specification's utilization counts the core less the keep-out, while sign-off's counts
       the whole core and the taps, so 42% in the one reads about 41.7% in the other.
     - low
     - None needed. The keep-out holds no cells, so the specification's utilization leaves it out.
       The floorplan check measures it and sign-off's figure is recorded beside it.
     - scripts/check_floorplan.tcl, sign-off placement. Run P2 gave 42.4% by the specification's
       count, and run R1 gave 45.0% by sign-off's on the routed layout.

2 Findings of the Protocol Models
=================================

The protocol models of the Iller-MCB Block Specification, section 10, and the RTL found the cases
below after the review. Each changed the specification and not the hardware.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R14
     - Credit round trip stated as 7 cycles with a depth of 8 for full rate. The RTL and the
       arbitration model give u + 4 cycles for a unit that drives its credit u cycles after it sees
       the flit, so a unit that returns each credit one cycle after taking the flit has a round trip
       of 5. The figure of 7 assumes u = 3, and a depth of 4 gives 4/5 of a flit per cycle at u = 1,
       not 4/7.
     - low
     - The specification states u + 4. The reset depth of 8 is kept, which gives full rate for u up
       to 4.
     - test=credits, rates at depths 1 to 15 against D / (u + 4) for u of 1 and 3
   * - R15
     - Early re-arm of a barrier slot. The count reaches 0 at the end of the cycle after the last
       flit, and the completion is visible two cycles later. An arm driven in either of the two
       cycles after the last flit finds the slot idle and is taken without ARM_BUSY, and the unit
       can take the old completion for the new arm. Before the change of R17, the window was the
       cycle of the last flit and the next one.
     - medium
     - Specified, not detected. A unit must wait for ``cu_<j>_done_valid`` of a slot before it
       arms the slot again.
     - test=barrier (arms in the cycle of the last flit and in each of the two cycles after it, on
       three units and in the sweep of every slot). The barrier model checks the ARM_BUSY case in
       the cycle of the last flit but does not drive the two later arms, which it cannot flag.
   * - R16
     - No priority between the errors of one request. A zero-byte arm of an armed or out-of-range
       slot met two conditions, and the barrier model failed on it.
     - low
     - One error for each request, in the order SLOT_RANGE, ARM_ZERO, ARM_BUSY for an arm and
       SLOT_RANGE, NOT_ARMED, UNDERFLOW for a flit.
     - test=barrier (case added after run R1, no sign-off result yet), ``make model``

3 Findings of Later Changes
===========================

The cases below were worked through after the first sign-off runs, in the barrier, the
clock-crossing FIFOs, the monitors of the final revision, the shift constraints, the hand-off views,
the spare cells and the area-recovery derivative. R21 was found by the handshake model of the
Iller-MCB Block Specification, section 10.3. Each is reviewed in the same way as the findings above.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R17
     - An arm and a flit of one slot in the same cycle are to be merged, and a unit sees that cycle
       at its pins. The arm is applied one edge after its pin register takes it, while the flit was
       counted at the edge that ends its visible cycle, so the RTL merged an arm with the flit of
       the next cycle. A unit that arms a slot for 64 bytes in the cycle of the first of four
       16-byte flits gets NOT_ARMED for that flit, and the slot is left waiting for 16 bytes that
       never come.
     - medium
     - The flit is registered once more in the barrier, beside the arm pin register, so the two are
       applied at one edge and merged by the cycle at the pins. The completion is visible 3 cycles
       after the last flit against the limit of 4, flit errors reach ERR_STATUS one cycle later, and
       a unit may arm a slot as late as the cycle of its first flit.
     - test=barrier (arm and first flit in one cycle, arm one cycle late, passed in the testbench
       with no sign-off result yet), ``make model`` (barrier model, in which the old timing fails
       the error prediction)
   * - R18
     - A one-cycle reset of one domain that clears its own half's pointer at once. After a one-cycle
       core reset the write pointer of the response FIFO returns to 0 while the read half in the
       fabric domain still holds 3 and has not yet seen the reset request. The pointers differ, and
       the read half returns a stale word as the response of a waiting read.
     - high
     - None needed in the RTL. Each half already returns its pointer to 0 only while the other half
       is known to be held, because it has acknowledged the request or is itself requesting. The
       testbench crossed every synchronizer with a fixed delay, so a check was added that delays
       each synchronizer bit by a random extra cycle and lets pointers and requests cross in other
       orders.
     - ``make check-cdc`` (test=resets, test=ahb and test=random with eight seeds, 24 of 24 runs
       pass on each revision after the change of R21), ``make check-cdc-case`` (the copy that clears
       at once failed 7 of the 24 runs, and also fails test=resets with plain synchronizers),
       ``make model`` (handshake model, which catches the same copy)
   * - R19
     - A flit with more bytes than its slot's remaining count raises UNDERFLOW and is not applied.
       The slot keeps its old count, the bytes it waits for have already arrived, and it counts
       forever. A slot armed with 24 bytes that receives two 16-byte flits is left at 8, never
       completes, and every new arm of it raises ARM_BUSY.
     - medium
     - The count ends at 0, the slot is disarmed and completes, and UNDERFLOW is recorded. A flit
       merged with a smaller arm is handled in the same way.
     - test=barrier (slot armed with 24 and two 16-byte flits, merge above the arm, passed in the
       testbench with no sign-off result yet), ``make model`` (barrier model, in which the old rule
       fails the count check)
   * - R20
     - The plan gave each port one event pin and one threshold for two values and raised an event
       when the latched value crosses the threshold, with the direction and the value compared
       left open. The two values do not share a scale. At a window of 1,000 cycles a threshold of
       500 meant for half a window of stalls is reached by the occupancy sum of any ingress port
       that holds one entry on average, and the pulse does not tell which value caused it. Under a
       crossing rule a power manager that misses the one pulse sees nothing more while the port
       stays stalled.
     - medium
     - Two thresholds for each port, each disabled by 0, and a level rule at every window end. The
       port pulses ``pm_event[p]`` at the end of each window in which either value is at or above
       its threshold, and MON_EVENT holds both flags of every port for the last window.
     - test=monitors (final revision, exact counts, events at and around the thresholds, reads at
       window ends, rewrite, stop, resets and the maxima), and pm_event checked in every cycle of
       the other eleven runs. All twelve runs passed in the testbench, with no sign-off result
       yet.
   * - R21
     - Resets close together on both sides of a clock-crossing FIFO, two pulses in one domain and
       one or two in the other within one handshake. A local reset cleared the acknowledge flop and
       the handshake synchronizers, so a half in its release states took an acknowledge that had
       not yet risen for one that had fallen. Its next request took the acknowledge of the earlier
       one, the half left its hold, and the other half cleared its pointer while the first ran. The
       reader then took a word that was never written, also at the block's clock ratio.
     - high
     - The acknowledge flop and the synchronizers of the request and acknowledge lines are kept out
       of the local reset, so each acknowledge is a delayed copy of the request it answers, and the
       settle counters are removed. Both reset pins must be held together for at least 8 ``hclk``
       cycles at power-up.
     - ``make model`` (handshake model, which fails on the first RTL and passes on the changed
       one), ``make check-handshake`` (the model's traces replayed edge by edge on one FIFO) and
       ``make check-handshake-case`` (the FIFO before the change fails four of the eleven traces).
   * - R22
     - The shift constraints held ``scan_en`` at 1 at its port. OpenSTA drops the rising clock edge
       through the kit's clock gate when either enable is held at 1, so the 8,702 registers behind
       the 33 gates of the base of release 1.0 (10,202 of the final) had no clock. Sign-off's setup
       and hold checks of mode shift judged only the other registers and could not fail for a chain
       segment between gated flops, and a chip that read the hand-off shift SDC with the netlist
       and SPEF saw the same registers unclocked.
     - medium
     - The shift constraints hold the value at the SE pin of every scan flop, the spare flip-flops'
       tied pins excluded, and leave the gates' test enable free, so sign-off's setup and hold
       checks of mode shift time every register at SS and FF. The hand-off shift SDC is these
       constraints with the port delays resolved, and the load step fails on any register without
       a rising clock arrival.
     - ``tests/cases/icg_held_open.tcl`` (one gate, one flop), sign-off slack in mode shift at SS
       and FF, the load step of ``make handoff`` and ``make handoff-case`` (the SDC with the port's
       case value is rejected on both levels)
   * - R23
     - The block had no spare cell. A fault found after the base layers are fixed, such as a decode
       term or an enable gate that the RTL got wrong, needs a new cell, so every mask would be
       made again. The timing ECO stage mends slack by adding cells, and no stage could map a
       change onto cells that already stand.
     - medium
     - A spares stage after placement places 54 groups (base) and 61 (final) of 14 spare cells and
       a tie along the data flow, at 2% of the logic cells within the utilization bound, with the
       spare flip-flops on the core tree. A metal-only ECO stage maps each new gate of a change onto
       the nearest free spare of its function and refuses a change that needs a new cell.
     - ``make check-floorplan`` (reach and spare scan pins, with ``tests/cases/floorplan_spare_*``),
       run R9 (SIGNOFF PASS on both levels with the spares), run R10 (the ECO stage on R9's base,
       judged with ``[frozen]`` base layers against the patched RTL) and its refusal cases
   * - R24
     - The hand-off views read 3 to 7 ps less setup slack than sign-off on the same layout, and the
       cause was not known. A chip that times the block with them could not tell whether the
       difference hides a fault or only margin.
     - low
     - None in the layout. The difference was traced to the layout tool's extraction, which gives
       9% more wire capacitance than sign-off's. The integration notes state it, and name the 0.61
       ps of hold at ``hwdata[11]`` where the views were optimistic in run R8.
     - Iller-MCB Integration Notes, section 8.4 (run R8's files, one input swapped at a time), and
       run R9's load step (5.2 and 3.4 ps at SS)
   * - R25
     - The sizing rule asks for the slot count whose base places nearest 48,000 cells. Release 1.1
       took 24 from a table stepped by eight slots and placed 50,546 cells on the base and 57,034 on
       the final, spares excluded (run R9). By the table's slope 20 lands nearer, so every one of
       the 18 clusters carries about 2,500 cells and 849 um2 of die that the rule does not ask for.
     - medium
     - The area-recovery derivative sets 20 slots from trials at 19, 20 and 21 slots through
       routing, each compared where it places nearest 42.5% (20: 47,882, 21: 48,407), and shrinks
       the outline to 443 rows (base 42.23%, final 46.58% at placement with spares). The final's
       measured 54,775 cells replace its estimate, because the monitors add 14.8%. The count-down
       loop keeps the select depth of 24 slots.
     - Trials T1 to T19 (``make sizing``, ``runs/sizing.rst``), ``make check-floorplan``, sign-off
       run R11 (slack, placement and goals on both levels)
   * - R26
     - In the narrower outline, the bump array placed as for release 1.1 (first VDD bump 12.5 um
       from the west edge) puts the east column of VSS pads at x = 179.5 to 195.5 um, beyond the
       194.832 um edge, and the north-east VDD pad at x = 154.5 to 170.5 um into the keep-out from
       169.832 um. VSS would keep 6 pads in 3 columns and VDD 11, and the east strip of units 4 to
       7 would be fed from 57 um away.
     - medium
     - The feed-point script places the array from the outline, so that each rail keeps four
       columns of pads: the first VDD bump takes the middle of the range that keeps the west and
       east pads inside the outline and the last VDD pad clear of the keep-out (8.0 to 11.8 um),
       on a 0.5 um step. At 10.0 um, 12 VDD and 8 VSS pads feed the grid, as in release 1.1.
     - ``make feed-points``, sign-off IR check of run R11 on both levels
   * - R27
     - Software written for release 1.1 sets SLOT_COUNT to 24. With 20 slots, were such a write
       applied, an arm of slot 22 would raise no SLOT_RANGE and would find no slot, so the unit
       would wait for a completion that never comes.
     - low
     - No change to the RTL. A write of SLOT_COUNT above ``BARRIER_SLOTS`` is answered with ERROR
       and not applied (Iller-MCB Interface Specification, section 9.2), so the count stays 20 and
       the arm of slot 22 raises SLOT_RANGE. Software reads the slot count from PARAMS, which the
       specification now states in section 11.
     - test=ahb (writes of 0 and of ``BARRIER_SLOTS`` + 1 answered with ERROR), test=errors (arms
       of slots 1 to 31 with SLOT_COUNT at 1, each raising SLOT_RANGE)
   * - R28
     - An armed barrier slot at or above a lowered SLOT_COUNT. Unit 2 arms its top slot with 64
       bytes, and two 16-byte flits arrive. SLOT_COUNT is written one lower, which is allowed at any
       time, and two more flits arrive and raise SLOT_RANGE, because a flit counted only when its
       slot was below SLOT_COUNT. SLOT_COUNT is restored, the slot still waits for 32 bytes, and the
       completion never comes, so the unit hangs.
     - high
     - An armed slot counts down whatever SLOT_COUNT holds, and a flit raises SLOT_RANGE only when
       its slot is at or above SLOT_COUNT and not armed. Arms keep their check, so such a slot takes
       no new arm until SLOT_COUNT is raised above it.
     - test=barrier (the directed case after the cases at a reduced slot count, in which the slot
       must complete exactly once)
