-- ------------------------------------------------------------------
-- handshake.m : clock-crossing FIFO with its reset handshake
-- ------------------------------------------------------------------

-- Every rule firing is one rising edge of one clock, so the two clocks
-- interleave freely. Each half follows mcb_cdc_fifo register by register,
-- with DEPTH = 4 and two synchronizer stages. A line that the other half
-- changed at its last edge may be taken by the first synchronizer stage with
-- its old value, once, which stands for metastability and for crossing paths
-- of different delay. The storage holds no data. Each entry records instead
-- whether it holds a word still to be read, how many such words are older,
-- and whether a reset has come since the word was written.

-- ------------------------------------------------------------------
-- Sizes
-- ------------------------------------------------------------------

const
  DEPTH   : 4;
  POINTER : 3;     -- Gray pointer bits
  STAGES  : 2;     -- synchronizer stages
  LINES   : 5;     -- request, acknowledge and the pointer bits
  BOUND   : 24;    -- rounds after both pins are released
  RESETS  : 2;     -- reset pulses of each domain while the handshake is busy

  -- The handshake state has no reset value. Power-up can leave it in any of
  -- the eight codes, which both pins held together turn into ACKED, or into
  -- REARM from RELEASE or REARM. REARM is left out of the start states while
  -- POWER_UP_REARM is false.
  POWER_UP_REARM : true;

  -- state codes of mcb_cdc_fifo
  IDLE    : 0;
  REQUEST : 1;
  ACKED   : 3;
  RELEASE : 4;
  REARM   : 6;

type
  domain       : enum { WRITE, READ };
  state_code   : 0..7;
  bit_index    : 0..POINTER-1;
  binary_value : 0..7;
  entry_index  : 0..DEPTH-1;
  word_count   : 0..DEPTH;
  stage_index  : 0..STAGES-1;
  line_index   : 0..LINES-1;
  round_count  : 0..BOUND;
  reset_count  : 0..RESETS;

  gray_pointer : array [bit_index] of boolean;    -- bit 0 first
  line_values  : array [line_index] of boolean;

  half_state : record
    pin          : boolean;    -- reset pin asserted in this cycle
    state        : state_code;
    acknowledge  : boolean;
    hold         : boolean;
    gray         : gray_pointer;
    sync         : array [stage_index] of line_values;    -- lines of the other half
    changed      : line_values;    -- own lines changed at the last own edge

    -- whether the acknowledge and each high request or acknowledge stage
    -- belong to the request now being made rather than an earlier one
    answers      : boolean;
    sync_current : array [stage_index] of array [0..1] of boolean;
  end;

-- ------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------

var
  half : array [domain] of half_state;

  -- storage entries
  word : array [entry_index] of record
    unread : boolean;
    stale  : boolean;       -- written before a write reset or pointer clear
    older  : word_count;    -- unread words written before this one
  end;

  -- rounds in which both clocks have had an edge, since both pins are low
  rounds : round_count;
  ticked : array [domain] of boolean;

  -- the other half left hold while this one was held
  other_left : array [domain] of boolean;

  -- reset pulses since the handshake was last quiet
  resets : array [domain] of reset_count;

-- ------------------------------------------------------------------
-- Helpers
-- ------------------------------------------------------------------

function Other(d : domain) : domain;
begin
  return d = WRITE ? READ : WRITE;
end;

function GrayToBinary(gray : gray_pointer) : binary_value;
var
  value : binary_value;
  bit   : boolean;
begin
  value := 0;
  bit := false;
  for k := POINTER-1 to 0 by -1 do
    bit := bit != gray[k];
    value := 2 * value + (bit ? 1 : 0);
  end;
  return value;
end;

function BinaryToGray(value : binary_value) : gray_pointer;
var
  gray : gray_pointer;
  rest : binary_value;
  low  : boolean;
  high : boolean;
begin
  rest := value;
  for k := 0 to POINTER-1 do
    low := rest % 2 = 1;
    high := (rest / 2) % 2 = 1;
    gray[k] := low != high;
    rest := rest / 2;
  end;
  return gray;
end;

function ZeroPointer() : gray_pointer;
var
  gray : gray_pointer;
begin
  for k : bit_index do
    gray[k] := false;
  end;
  return gray;
end;

function Lines(d : domain) : line_values;
var
  lines : line_values;
begin
  lines[0] := half[d].state % 2 = 1;
  lines[1] := half[d].acknowledge;
  for k : bit_index do
    lines[2 + k] := half[d].gray[k];
  end;
  return lines;
end;

function PeerRequest(d : domain) : boolean;
begin
  return half[d].sync[STAGES-1][0];
end;

function PeerAcknowledge(d : domain) : boolean;
begin
  return half[d].sync[STAGES-1][1];
end;

function PeerGray(d : domain) : gray_pointer;
var
  gray : gray_pointer;
begin
  for k : bit_index do
    gray[k] := half[d].sync[STAGES-1][2 + k];
  end;
  return gray;
end;

function Distance() : binary_value;
begin
  return (GrayToBinary(half[WRITE].gray) + 8 - GrayToBinary(half[READ].gray)) % 8;
end;

function Held(d : domain) : boolean;
begin
  return half[d].hold | half[d].pin;
end;

function Unread(fresh_only : boolean) : word_count;
var
  count : word_count;
begin
  count := 0;
  for i : entry_index do
    if word[i].unread & !(fresh_only & word[i].stale) then
      count := count + 1;
    end;
  end;
  return count;
end;

-- ------------------------------------------------------------------
-- Handshake
-- ------------------------------------------------------------------

function HandshakeNext(state       : state_code;
                       pin         : boolean;
                       acknowledge : boolean) : state_code;
begin
  switch state
  case IDLE:
    return pin ? REQUEST : IDLE;
  case REQUEST:
    return acknowledge ? ACKED : REQUEST;
  case ACKED:
    return pin ? ACKED : RELEASE;
  case RELEASE:
    if pin then
      return REARM;
    elsif !acknowledge then
      return IDLE;
    else
      return RELEASE;
    end;
  case REARM:
    return !pin & !acknowledge ? REQUEST : REARM;
  else
    return REQUEST;
  end;
end;

function StateNext(d : domain) : state_code;
begin
  return HandshakeNext(half[d].state, half[d].pin, PeerAcknowledge(d));
end;

-- The pointer returns to 0 while the other half acknowledged or requests.
function ClearPointer(d : domain) : boolean;
begin
  return StateNext(d) = ACKED | PeerRequest(d);
end;

-- ------------------------------------------------------------------
-- Data path
-- ------------------------------------------------------------------

function WriteFull() : boolean;
var
  peer : gray_pointer;
  gray : gray_pointer;
begin
  peer := PeerGray(WRITE);
  gray := half[WRITE].gray;
  return half[WRITE].hold | half[WRITE].pin
         | (gray[2] = !peer[2] & gray[1] = !peer[1] & gray[0] = peer[0]);
end;

function ReadValid() : boolean;
begin
  return !(half[READ].hold | half[READ].pin) & half[READ].gray != PeerGray(READ);
end;

function Ready(d : domain) : boolean;
begin
  return d = WRITE ? !WriteFull() : ReadValid();
end;

-- A word that is dropped makes the younger ones one place older.
procedure Drop(index : entry_index);
begin
  for i : entry_index do
    if word[i].unread & word[i].older > word[index].older then
      word[i].older := word[i].older - 1;
    end;
  end;
  word[index].unread := false;
  undefine word[index].stale;
  undefine word[index].older;
end;

procedure Push(index : entry_index);
begin
  if word[index].unread then
    assert word[index].stale "writer overwrote an unread word";
    Drop(index);
  end;
  word[index].older := Unread(false);
  word[index].stale := false;
  word[index].unread := true;
end;

-- Older stale words are skipped, and they can never be read after this one.
procedure Take(index : entry_index);
var
  rank : word_count;
begin
  assert word[index].unread "reader took a word that was never written, was read before or was dropped";
  rank := word[index].older;
  for i : entry_index do
    if word[i].unread & word[i].older < rank then
      assert word[i].stale "reader took a word out of order";
    end;
  end;
  for i : entry_index do
    if word[i].unread then
      if word[i].older <= rank then
        word[i].unread := false;
        undefine word[i].stale;
        undefine word[i].older;
      else
        word[i].older := word[i].older - rank - 1;
      end;
    end;
  end;
end;

procedure MarkStale();
begin
  for i : entry_index do
    if word[i].unread then
      word[i].stale := true;
    end;
  end;
end;

procedure DropStale();
begin
  for i : entry_index do
    if word[i].unread then
      if word[i].stale then
        Drop(i);
      end;
    end;
  end;
end;

procedure Discard();
begin
  for i : entry_index do
    word[i].unread := false;
    undefine word[i].stale;
    undefine word[i].older;
  end;
end;

-- ------------------------------------------------------------------
-- Clock edge
-- ------------------------------------------------------------------

-- One rising edge of domain d. Each line that the other half changed at its
-- last edge and that is set in late is taken with its old value.
procedure Edge(d         : domain;
               next_pin  : boolean;
               transfer  : boolean;
               late      : line_values);
var
  other      : domain;
  before     : line_values;
  peer_lines : line_values;
  request    : boolean;
  next_state : state_code;
  clearing   : boolean;
  move       : boolean;
  index      : entry_index;
  was_held   : boolean;
  other_held : boolean;
begin
  other := Other(d);
  before := Lines(d);
  request := PeerRequest(d);
  next_state := StateNext(d);
  clearing := ClearPointer(d);
  move := transfer & Ready(d);
  index := GrayToBinary(half[d].gray) % DEPTH;
  was_held := half[d].hold;
  other_held := Held(other);

  if half[d].state = REQUEST & next_state = ACKED then
    assert half[d].sync_current[STAGES-1][1]
      "a request took the acknowledge of an earlier request";
  end;

  cover "lines of one edge captured apart"
    exists k : line_index do
      exists j : line_index do
        half[other].changed[k] & half[other].changed[j] & late[k] & !late[j]
      end
    end;

  -- storage
  if move then
    if d = WRITE then
      Push(index);
    else
      Take(index);
    end;
  end;

  -- pointer
  if clearing then
    half[d].gray := ZeroPointer();
  elsif move then
    half[d].gray := BinaryToGray((GrayToBinary(half[d].gray) + 1) % 8);
  end;

  -- handshake registers
  alias h : half[d] do
    -- a new request makes every copy of the earlier one out of date
    if h.state % 2 = 0 & next_state % 2 = 1 then
      if !isundefined(half[other].answers) then
        half[other].answers := false;
      end;
      for s : stage_index do
        if half[other].sync[s][0] then
          half[other].sync_current[s][0] := false;
        end;
        if h.sync[s][1] then
          h.sync_current[s][1] := false;
        end;
      end;
    end;
    h.state := next_state;
    if request then
      h.answers := h.sync_current[STAGES-1][0];
    end;
    h.acknowledge := request;
    if h.pin then
      h.hold := true;
    else
      h.hold := next_state != IDLE | request;
    end;

    -- synchronizers; the local reset clears only the pointer's
    peer_lines := Lines(other);
    for k : line_index do
      if h.pin & k >= 2 then
        for s : stage_index do
          h.sync[s][k] := false;
        end;
      else
        h.sync[1][k] := h.sync[0][k];
        if half[other].changed[k] & late[k] then
          h.sync[0][k] := !peer_lines[k];
        else
          h.sync[0][k] := peer_lines[k];
        end;
      end;
      half[other].changed[k] := false;
    end;

    -- request copies, kept only where the line is high
    h.sync_current[1] := h.sync_current[0];
    h.sync_current[0][0] := true;
    if isundefined(half[other].answers) then
      undefine h.sync_current[0][1];
    else
      h.sync_current[0][1] := half[other].answers;
    end;
    for s : stage_index do
      for k := 0 to 1 do
        if !h.sync[s][k] then
          undefine h.sync_current[s][k];
        end;
      end;
    end;
    if !half[other].acknowledge then
      undefine half[other].answers;
    end;
  end;

  cover "word taken as the request arrives" d = READ & move & request;
  cover "word pushed at the clear" d = WRITE & move & clearing;
  cover "a half leaves hold while the other is held"
    was_held & !half[d].hold & other_held;

  -- The first half to leave hold after a reset must find the pointers
  -- equal. The second may find words that the first has written since.
  if was_held & !half[d].hold then
    if !other_left[d] then
      assert Distance() = 0 "a half left hold with the pointers apart";
    end;
    other_left[other] := Held(other);
  end;
  if !was_held & half[d].hold then
    assert rounds < BOUND "a half was held without a reset";
    other_left[d] := false;
  end;

  -- A read reset drops every word. A word written before a write reset or
  -- before the write pointer is cleared may still be read, in order, until
  -- the read half takes a newer word or clears its pointer.
  if d = READ & half[READ].pin then
    Discard();
  elsif d = READ & clearing then
    DropStale();
  end;
  if d = WRITE & (half[WRITE].pin | clearing) then
    MarkStale();
  end;

  half[d].changed := Lines(d);
  for k : line_index do
    half[d].changed[k] := half[d].changed[k] != before[k];
  end;
  half[d].pin := next_pin;

  -- rounds
  if half[WRITE].pin | half[READ].pin then
    rounds := 0;
    ticked[WRITE] := false;
    ticked[READ] := false;
  elsif !half[WRITE].hold & !half[READ].hold then
    rounds := BOUND;
    ticked[WRITE] := false;
    ticked[READ] := false;
  elsif rounds < BOUND then
    ticked[d] := true;
    if ticked[other] then
      rounds := rounds + 1;
      ticked[WRITE] := false;
      ticked[READ] := false;
    end;
  end;
end;

-- ------------------------------------------------------------------
-- Power-up
-- ------------------------------------------------------------------

-- Both pins have been held long enough for every handshake line to settle.
-- The handshake registers ignore the pins, so each half is then in ACKED,
-- or in REARM if it powered up in RELEASE or REARM, and each acknowledge
-- and synchronizer stage copies the line that it follows. A pointer is 0
-- where its half is in ACKED or the other half requests, and the pins
-- clear the pointer synchronizers.
procedure PowerUp(d : domain; state : state_code; pointer : binary_value; peer_state : state_code);
var
  peer_request : boolean;
begin
  peer_request := peer_state = ACKED;
  alias h : half[d] do
    h.pin := true;
    h.state := state;
    h.acknowledge := peer_request;
    h.hold := true;
    if state = ACKED | peer_request then
      h.gray := ZeroPointer();
    else
      h.gray := BinaryToGray(pointer);
    end;
    for s : stage_index do
      for k : line_index do
        h.sync[s][k] := false;
      end;
      h.sync[s][0] := peer_request;
      h.sync[s][1] := state = ACKED;
    end;
    for k : line_index do
      h.changed[k] := false;
    end;
    undefine h.sync_current;
    for s : stage_index do
      for k := 0 to 1 do
        if h.sync[s][k] then
          h.sync_current[s][k] := true;
        end;
      end;
    end;
    if peer_request then
      h.answers := true;
    else
      undefine h.answers;
    end;
  end;
end;

function PowerUpState(write_state   : state_code;
                      write_pointer : binary_value;
                      read_state    : state_code;
                      read_pointer  : binary_value) : boolean;
begin
  return (write_state = ACKED | write_state = REARM & POWER_UP_REARM)
         & (read_state = ACKED | read_state = REARM & POWER_UP_REARM)
         & ((write_state = REARM & read_state = REARM) | (write_pointer = 0 & read_pointer = 0));
end;

ruleset write_state : state_code; write_pointer : binary_value;
        read_state : state_code; read_pointer : binary_value do
  startstate "power-up"
  begin
    assume PowerUpState(write_state, write_pointer, read_state, read_pointer);
    PowerUp(WRITE, write_state, write_pointer, read_state);
    PowerUp(READ, read_state, read_pointer, write_state);
    Discard();
    rounds := 0;
    for d : domain do
      ticked[d] := false;
      other_left[d] := false;
      resets[d] := 1;
    end;
  end;
end;

-- ------------------------------------------------------------------
-- Stimulus
-- ------------------------------------------------------------------

-- No request or acknowledge is set, in flight or about to be sampled.
function Quiet() : boolean;
begin
  return forall d : domain do
           half[d].state = IDLE & !half[d].hold & !half[d].pin & !half[d].acknowledge
           & !half[d].changed[0] & !half[d].changed[1]
           & forall s : stage_index do !half[d].sync[s][0] & !half[d].sync[s][1] end
         end;
end;

-- Each domain gives at most RESETS reset pulses from one quiet handshake to
-- the next, which keeps the run within its time limit. A line is only taken
-- late if it changed, and a transfer is only chosen where it is taken, so
-- that no two rules give the same step.
function Changing(d : domain; k : line_index) : boolean;
begin
  return half[Other(d)].changed[k] & (k < 2 | !half[d].pin);
end;

ruleset d : domain; next_pin : boolean; transfer : boolean;
        late_request : boolean; late_acknowledge : boolean;
        late_0 : boolean; late_1 : boolean; late_2 : boolean do
  rule "edge"
    (!late_request | Changing(d, 0)) & (!late_acknowledge | Changing(d, 1))
    & (!late_0 | Changing(d, 2)) & (!late_1 | Changing(d, 3)) & (!late_2 | Changing(d, 4))
    & (!transfer | Ready(d))
    & (!next_pin | half[d].pin | resets[d] < RESETS)
  ==>
  var
    late : line_values;
  begin
    late[0] := late_request;
    late[1] := late_acknowledge;
    late[2] := late_0;
    late[3] := late_1;
    late[4] := late_2;
    if next_pin & !half[d].pin then
      resets[d] := resets[d] + 1;
    end;
    Edge(d, next_pin, transfer, late);
    if Quiet() then
      resets[WRITE] := 0;
      resets[READ] := 0;
    end;
  end;
end;

-- ------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------

invariant "both halves leave hold once both pins are released"
  rounds = BOUND
    -> forall d : domain do !half[d].hold & half[d].state = IDLE end;

cover "requests collide"
  half[WRITE].state = REQUEST & half[READ].state = REQUEST;

cover "reset while the acknowledge falls"
  half[WRITE].state = REARM | half[READ].state = REARM;

cover "full"
  Unread(true) = DEPTH;
