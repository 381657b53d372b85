-- ------------------------------------------------------------------
-- barrier.m : barrier slot protocol of one compute unit
-- ------------------------------------------------------------------

-- Every rule firing is one core clock cycle. The unit drives an arm on its
-- pins and the egress presents a flit on the unit pins. At the edge that ends
-- the cycle both are captured, the arm in its pin register and the flit in the
-- flit register beside it, and the slot table applies the pair captured one
-- edge earlier. The completion register and the done pin register follow.

-- ------------------------------------------------------------------
-- Sizes
-- ------------------------------------------------------------------

const
  SLOT_COUNT    : 2;    -- configured slots
  SLOT_IDS      : 3;    -- slot field values, the last one out of range
  ARM_BYTES_MAX : 3;    -- stands for the 20-bit count
  FLIT_BYTES_MAX: 2;    -- stands for popcount(be), 0 to 16

type
  slot_id      : 0..SLOT_IDS-1;
  slot_index   : 0..SLOT_COUNT-1;
  byte_count   : 0..ARM_BYTES_MAX;
  flit_count   : 0..FLIT_BYTES_MAX;

  slot_state   : enum { SLOT_IDLE, SLOT_COUNTING };
  unit_state   : enum { UNIT_IDLE, UNIT_WAITING };
  message      : enum { MSG_NONE, MSG_ARM, MSG_FLIT, MSG_ARM_FLIT };
  arm_result   : enum { ARM_OK, ARM_RANGE, ARM_ZERO, ARM_BUSY };
  flit_result  : enum { FLIT_OK, FLIT_RANGE, FLIT_NOT_ARMED, FLIT_UNDERFLOW };

  error_pulses : record
    arm_range  : boolean;
    flit_range : boolean;
    not_armed  : boolean;
    underflow  : boolean;
    arm_busy   : boolean;
    arm_zero   : boolean;
  end;

-- ------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------

var
  -- arm pin register and flit register, each with the result the unit
  -- expects when it is applied
  arm_pin : record
    valid  : boolean;
    slot   : slot_id;
    bytes  : byte_count;
    expect : arm_result;
  end;
  flit_pin : record
    valid  : boolean;
    slot   : slot_id;
    bytes  : flit_count;
    expect : flit_result;
  end;

  -- slot table
  slots : array [slot_index] of record
    state     : slot_state;
    remaining : byte_count;
  end;

  -- completion register and done pin register
  completion : record
    valid : boolean;
    slot  : slot_index;
  end;
  done_pin : record
    valid : boolean;
    slot  : slot_index;
  end;

  -- unit view: waiting for a completion, bytes still to be delivered
  unit : array [slot_index] of record
    state       : unit_state;
    outstanding : byte_count;
  end;

-- ------------------------------------------------------------------
-- Slot table
-- ------------------------------------------------------------------

procedure Complete(s : slot_index);
begin
  assert !completion.valid "two completions at one edge";
  completion.valid := true;
  completion.slot := s;
end;

-- One slot at one edge, with the arm and the flit captured at the previous
-- edge.
procedure ApplySlot(s           : slot_index;
                    msg         : message;
                    arm_bytes   : byte_count;
                    flit_bytes  : flit_count;
                    var pulses  : error_pulses);
begin
  switch slots[s].state

  case SLOT_IDLE:
    switch msg
    case MSG_NONE:
    case MSG_ARM:
      if arm_bytes = 0 then
        cover "zero-byte arm" true;
        pulses.arm_zero := true;
      else
        slots[s].state := SLOT_COUNTING;
        slots[s].remaining := arm_bytes;
      end;
    case MSG_FLIT:
      cover "flit to an idle slot" true;
      pulses.not_armed := true;
    case MSG_ARM_FLIT:
      -- merge of arm and count-down
      if arm_bytes = 0 then
        cover "zero-byte arm merged with a flit" true;
        pulses.arm_zero := true;
        pulses.not_armed := true;
      elsif flit_bytes > arm_bytes then
        cover "merged flit above the arm completes" true;
        pulses.underflow := true;
        Complete(s);
      elsif flit_bytes = arm_bytes then
        cover "merge completes at once" true;
        Complete(s);
      else
        cover "merge" true;
        slots[s].state := SLOT_COUNTING;
        slots[s].remaining := arm_bytes - flit_bytes;
      end;
    else
      error "idle slot got an unexpected message";
    end;

  case SLOT_COUNTING:
    -- an arm of zero bytes is reported as such on a busy slot too
    if (msg = MSG_ARM | msg = MSG_ARM_FLIT) & arm_bytes = 0 then
      pulses.arm_zero := true;
    elsif msg = MSG_ARM | msg = MSG_ARM_FLIT then
      cover "busy arm" msg = MSG_ARM;
      cover "busy arm in the cycle of the last flit"
        msg = MSG_ARM_FLIT & flit_bytes = slots[s].remaining;
      cover "busy arm in the cycle of an underflow"
        msg = MSG_ARM_FLIT & flit_bytes > slots[s].remaining;
      pulses.arm_busy := true;
    end;
    switch msg
    case MSG_NONE, MSG_ARM:
    case MSG_FLIT, MSG_ARM_FLIT:
      if flit_bytes >= slots[s].remaining then
        cover "underflow completes" flit_bytes > slots[s].remaining;
        pulses.underflow := flit_bytes > slots[s].remaining;
        slots[s].state := SLOT_IDLE;
        undefine slots[s].remaining;
        Complete(s);
      else
        slots[s].remaining := slots[s].remaining - flit_bytes;
      end;
    else
      error "counting slot got an unexpected message";
    end;

  else
    error "slot in an unknown state";
  end;
end;

-- ------------------------------------------------------------------
-- Unit view
-- ------------------------------------------------------------------

function UnitIdle(s : slot_index) : boolean;
begin
  -- a completion visible this cycle has been seen
  return unit[s].state = UNIT_IDLE | (done_pin.valid & done_pin.slot = s);
end;

function ArmResult(slot : slot_id; bytes : byte_count) : arm_result;
begin
  if slot >= SLOT_COUNT then
    return ARM_RANGE;
  elsif bytes = 0 then
    return ARM_ZERO;
  elsif !UnitIdle(slot) then
    return ARM_BUSY;
  else
    return ARM_OK;
  end;
end;

-- An arm and a flit of one slot in one cycle at the pins are one merged
-- request, so the flit counts from the arm's bytes.
function FlitResult(slot       : slot_id;
                    bytes      : flit_count;
                    arm_valid  : boolean;
                    arm_slot   : slot_id;
                    arm_bytes  : byte_count) : flit_result;
begin
  if slot >= SLOT_COUNT then
    return FLIT_RANGE;
  elsif !UnitIdle(slot) & unit[slot].outstanding > 0 then
    if bytes > unit[slot].outstanding then
      return FLIT_UNDERFLOW;
    else
      return FLIT_OK;
    end;
  elsif arm_valid & arm_slot = slot & ArmResult(arm_slot, arm_bytes) = ARM_OK then
    if bytes > arm_bytes then
      return FLIT_UNDERFLOW;
    else
      return FLIT_OK;
    end;
  else
    return FLIT_NOT_ARMED;
  end;
end;

-- The slot is idle from the edge after the last flit's cycle, and the
-- completion is visible two cycles later. An arm driven in either of the two
-- cycles after the last flit reaches the idle slot, so the slot table cannot
-- flag it. The unit must wait for the completion, and the model drives no
-- such arm.
function ArmAllowed(arm_slot  : slot_id;
                    arm_bytes : byte_count) : boolean;
begin
  if ArmResult(arm_slot, arm_bytes) != ARM_BUSY then
    return true;
  else
    return unit[arm_slot].outstanding > 0;
  end;
end;

-- ------------------------------------------------------------------
-- Clock cycle
-- ------------------------------------------------------------------

procedure Cycle(arm_valid  : boolean;
                arm_slot   : slot_id;
                arm_bytes  : byte_count;
                flit_valid : boolean;
                flit_slot  : slot_id;
                flit_bytes : flit_count);
var
  pulses        : error_pulses;
  expect_flit   : flit_result;
  expect_arm    : arm_result;
  msg           : message;
  applied_bytes : byte_count;
  rearm         : boolean;
begin
  rearm := arm_valid & done_pin.valid & done_pin.slot = arm_slot;

  -- expected results, from the unit view before this cycle's requests
  if arm_valid then
    expect_arm := ArmResult(arm_slot, arm_bytes);
  else
    expect_arm := ARM_OK;
  end;
  if flit_valid then
    expect_flit := FlitResult(flit_slot, flit_bytes, arm_valid, arm_slot, arm_bytes);
  else
    expect_flit := FLIT_OK;
  end;

  cover "arm and flit merged in one pin cycle"
    arm_valid & flit_valid & arm_slot = flit_slot & expect_arm = ARM_OK;
  cover "flit in the cycle after its arm"
    flit_valid & arm_pin.valid & arm_pin.slot = flit_slot & arm_pin.expect = ARM_OK
    & expect_flit = FLIT_OK;
  cover "arm in the cycle after a flit to the idle slot"
    arm_valid & expect_arm = ARM_OK & flit_pin.valid & flit_pin.slot = arm_slot
    & flit_pin.expect = FLIT_NOT_ARMED;
  cover "re-arm in the cycle the completion is seen" rearm & expect_arm = ARM_OK;

  -- completion seen by the unit
  if done_pin.valid then
    alias u : unit[done_pin.slot] do
      switch u.state
      case UNIT_IDLE:
        error "completion without an arm";
      case UNIT_WAITING:
        assert u.outstanding = 0 "completion before every armed byte was delivered";
        u.state := UNIT_IDLE;
        undefine u.outstanding;
      end;
    end;
  end;

  -- slot table at the edge
  clear pulses;
  done_pin := completion;
  completion.valid := false;
  undefine completion.slot;
  if arm_pin.valid & arm_pin.slot >= SLOT_COUNT then
    pulses.arm_range := true;
  end;
  if flit_pin.valid & flit_pin.slot >= SLOT_COUNT then
    pulses.flit_range := true;
  end;
  for s : slot_index do
    msg := MSG_NONE;
    if arm_pin.valid & arm_pin.slot = s then
      msg := MSG_ARM;
      applied_bytes := arm_pin.bytes;
    else
      applied_bytes := 0;
    end;
    if flit_pin.valid & flit_pin.slot = s then
      if msg = MSG_ARM then
        msg := MSG_ARM_FLIT;
      else
        msg := MSG_FLIT;
      end;
      ApplySlot(s, msg, applied_bytes, flit_pin.bytes, pulses);
    else
      ApplySlot(s, msg, applied_bytes, 0, pulses);
    end;
  end;

  -- error pulses against the unit view
  if arm_pin.valid then
    assert pulses.arm_range = (arm_pin.expect = ARM_RANGE) "arm range error mismatch";
    assert pulses.arm_zero  = (arm_pin.expect = ARM_ZERO)  "arm zero error mismatch";
    assert pulses.arm_busy  = (arm_pin.expect = ARM_BUSY)  "arm busy error mismatch";
  else
    assert !pulses.arm_range & !pulses.arm_zero & !pulses.arm_busy "arm error without an arm";
  end;
  if flit_pin.valid then
    assert pulses.flit_range = (flit_pin.expect = FLIT_RANGE)     "flit range error mismatch";
    assert pulses.not_armed  = (flit_pin.expect = FLIT_NOT_ARMED) "not armed error mismatch";
    assert pulses.underflow  = (flit_pin.expect = FLIT_UNDERFLOW) "underflow error mismatch";
  else
    assert !pulses.flit_range & !pulses.not_armed & !pulses.underflow "flit error without a flit";
  end;

  cover "arm out of range" pulses.arm_range;
  cover "flit out of range" pulses.flit_range;

  -- unit view after the cycle, the arm ahead of a merged flit
  if arm_valid & expect_arm = ARM_OK then
    unit[arm_slot].state := UNIT_WAITING;
    unit[arm_slot].outstanding := arm_bytes;
  end;
  if flit_valid & expect_flit = FLIT_OK then
    unit[flit_slot].outstanding := unit[flit_slot].outstanding - flit_bytes;
  elsif flit_valid & expect_flit = FLIT_UNDERFLOW then
    unit[flit_slot].outstanding := 0;
  end;

  -- arm pin register and flit register
  arm_pin.valid := arm_valid;
  if arm_valid then
    arm_pin.slot := arm_slot;
    arm_pin.bytes := arm_bytes;
    arm_pin.expect := expect_arm;
  else
    undefine arm_pin.slot;
    undefine arm_pin.bytes;
    undefine arm_pin.expect;
  end;
  flit_pin.valid := flit_valid;
  if flit_valid then
    flit_pin.slot := flit_slot;
    flit_pin.bytes := flit_bytes;
    flit_pin.expect := expect_flit;
  else
    undefine flit_pin.slot;
    undefine flit_pin.bytes;
    undefine flit_pin.expect;
  end;
end;

-- ------------------------------------------------------------------
-- Reset
-- ------------------------------------------------------------------

startstate "reset"
begin
  arm_pin.valid := false;
  undefine arm_pin.slot;
  undefine arm_pin.bytes;
  undefine arm_pin.expect;
  flit_pin.valid := false;
  undefine flit_pin.slot;
  undefine flit_pin.bytes;
  undefine flit_pin.expect;
  for s : slot_index do
    slots[s].state := SLOT_IDLE;
    undefine slots[s].remaining;
    unit[s].state := UNIT_IDLE;
    undefine unit[s].outstanding;
  end;
  completion.valid := false;
  undefine completion.slot;
  done_pin.valid := false;
  undefine done_pin.slot;
end;

-- ------------------------------------------------------------------
-- Stimulus
-- ------------------------------------------------------------------

rule "idle cycle"
  true
==>
begin
  Cycle(false, 0, 0, false, 0, 0);
end;

ruleset arm_slot : slot_id; arm_bytes : byte_count do
  rule "arm"
    ArmAllowed(arm_slot, arm_bytes)
  ==>
  begin
    Cycle(true, arm_slot, arm_bytes, false, 0, 0);
  end;
end;

ruleset flit_slot : slot_id; flit_bytes : flit_count do
  rule "flit"
    true
  ==>
  begin
    Cycle(false, 0, 0, true, flit_slot, flit_bytes);
  end;
end;

ruleset arm_slot : slot_id; arm_bytes : byte_count;
        flit_slot : slot_id; flit_bytes : flit_count do
  rule "arm and flit"
    ArmAllowed(arm_slot, arm_bytes)
  ==>
  begin
    Cycle(true, arm_slot, arm_bytes, true, flit_slot, flit_bytes);
  end;
end;

-- ------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------

-- A flit in the flit register has been counted by the unit but not yet by
-- the slot table.
invariant "count matches the unit view"
  forall s : slot_index do
    slots[s].state = SLOT_COUNTING
      -> unit[s].state = UNIT_WAITING
         & slots[s].remaining > 0
         & !(arm_pin.valid & arm_pin.slot = s & arm_pin.expect = ARM_OK)
         & (flit_pin.valid & flit_pin.slot = s
              -> flit_pin.expect = FLIT_OK
                 & slots[s].remaining = unit[s].outstanding + flit_pin.bytes
               | flit_pin.expect = FLIT_UNDERFLOW
                 & flit_pin.bytes > slots[s].remaining
                 & unit[s].outstanding = 0)
         & (!(flit_pin.valid & flit_pin.slot = s)
              -> slots[s].remaining = unit[s].outstanding)
  end;

invariant "every waiting unit has its arm in flight, counting or completing"
  forall s : slot_index do
    unit[s].state = UNIT_WAITING
      -> (slots[s].state = SLOT_COUNTING
          & (unit[s].outstanding > 0 | flit_pin.valid & flit_pin.slot = s))
         | (arm_pin.valid & arm_pin.slot = s & arm_pin.expect = ARM_OK
            & (flit_pin.valid & flit_pin.slot = s
                 -> flit_pin.expect = FLIT_OK
                    & arm_pin.bytes = unit[s].outstanding + flit_pin.bytes
                  | flit_pin.expect = FLIT_UNDERFLOW
                    & flit_pin.bytes > arm_pin.bytes
                    & unit[s].outstanding = 0)
            & (!(flit_pin.valid & flit_pin.slot = s)
                 -> arm_pin.bytes = unit[s].outstanding))
         | (unit[s].outstanding = 0
            & (completion.valid & completion.slot = s
               | done_pin.valid & done_pin.slot = s))
  end;

invariant "at most one completion per slot in flight"
  !(completion.valid & done_pin.valid & completion.slot = done_pin.slot);

liveness "every waiting unit can be completed"
  forall s : slot_index do unit[s].state = UNIT_IDLE end;

cover "both slots counting"
  forall s : slot_index do slots[s].state = SLOT_COUNTING end;

cover "completions back to back"
  completion.valid & done_pin.valid & completion.slot != done_pin.slot;
