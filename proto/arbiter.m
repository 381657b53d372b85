-- ------------------------------------------------------------------
-- arbiter.m : arbitration pipeline from ingress buffer to unit pins
-- ------------------------------------------------------------------

-- Every firing of the rule "cycle" is one core clock cycle, and all registers
-- take their next value from the state at the start of the cycle. Flits carry
-- no payload. Two flits of one port can be marked, and the marks are followed
-- through the buffer, the head queue, the launch register and the crossbar.

-- ------------------------------------------------------------------
-- Sizes
-- ------------------------------------------------------------------

-- The ports are cut differently to stay within the run time. The deep port
-- holds a full head queue, a read in flight and an unread entry behind them.
-- Its sender writes the buffer directly and gets each credit back at the pop,
-- which only adds behaviours because that sender may idle in any cycle. The
-- link port has one buffer entry behind the full L2 link. Unit 0 has two
-- queue entries and a depth field that software may change at any edge, and
-- unit 1 has one entry and a depth of 1.
const
  PORTS             : 2;
  UNITS             : 2;
  HEAD_DEPTH        : 3;
  DEEP_PORT         : 0;
  LINK_PORT         : 1;
  DEEP_BUFFER_DEPTH : 4;    -- stands for the 64-entry buffer
  LINK_BUFFER_DEPTH : 1;
  UNIT_QUEUE        : 2;    -- unit 0 write queue, largest depth field value

type
  port_id      : 0..PORTS-1;
  unit_id      : 0..UNITS-1;
  buffer_count : 0..DEEP_BUFFER_DEPTH;
  head_count   : 0..HEAD_DEPTH;
  credit_count : 0..UNIT_QUEUE;
  depth_value  : 1..UNIT_QUEUE;

  dest_mask    : array [unit_id] of boolean;
  tag          : enum { WHITE, MARK_A, MARK_B };
  mark_id      : enum { A, B };
  mark_state   : enum { MARK_NONE, MARK_BUFFERED, MARK_FRONT, MARK_POPPED, MARK_RETIRED };

  head_entry : record
    tag  : tag;
    mask : dest_mask;    -- remaining mask, front entry only
  end;

  stimulus     : enum { SEND_NONE, SEND_EMPTY, SEND_FLIT, SEND_MARKED };
  potential    : 0..255;
  mask_value   : 1..3;   -- unit 0, unit 1, both

-- ------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------

var
  -- L2 sender and link
  sender_credits : array [port_id] of buffer_count;
  l2_pin : record
    valid : boolean;
    empty : boolean;
    tag   : tag;
  end;
  owed          : buffer_count;
  l2_credit_pin : boolean;

  -- ingress buffer and head queue
  unread : array [port_id] of record
    count : buffer_count;
    entry : array [0..DEEP_BUFFER_DEPTH-1] of tag;
  end;
  read_data : array [port_id] of record
    valid : boolean;
    tag   : tag;
  end;
  head : array [port_id] of record
    count    : head_count;
    new_front: boolean;    -- front mask not chosen yet
    entry    : array [0..HEAD_DEPTH-1] of head_entry;
  end;
  launch : array [port_id] of tag;

  -- arbiter
  pointer : array [unit_id] of port_id;
  select  : array [unit_id] of record
    valid : boolean;
    port  : port_id;
  end;
  outstanding : array [unit_id] of credit_count;
  depth       : array [unit_id] of depth_value;

  -- unit pins and units
  cu_pin : array [unit_id] of record
    valid : boolean;
    tag   : tag;
    port  : port_id;    -- marked flits only
  end;
  unit_held     : array [unit_id] of credit_count;
  cu_credit_pin : array [unit_id] of boolean;

  -- marked flits
  marked_port : port_id;
  marks : array [mark_id] of record
    state : mark_state;
    mask  : dest_mask;
    got   : array [unit_id] of boolean;
  end;

-- ------------------------------------------------------------------
-- Helpers
-- ------------------------------------------------------------------

function Capacity(p : port_id) : buffer_count;
begin
  return p = DEEP_PORT ? DEEP_BUFFER_DEPTH : LINK_BUFFER_DEPTH;
end;

function QueueSize(u : unit_id) : credit_count;
begin
  return u = 0 ? UNIT_QUEUE : 1;
end;

function Held(p : port_id) : buffer_count;
begin
  return unread[p].count + (read_data[p].valid ? 1 : 0) + head[p].count;
end;

function MarkOf(t : tag) : mark_id;
begin
  return t = MARK_A ? A : B;
end;

function Request(p : port_id; u : unit_id) : boolean;
begin
  return head[p].count > 0 & head[p].entry[0].mask[u] & outstanding[u] < depth[u];
end;

function SendAllowed(p : port_id; s : stimulus) : boolean;
begin
  switch s
  case SEND_NONE:
    return true;
  case SEND_EMPTY:
    return p = LINK_PORT & sender_credits[p] > 0;
  case SEND_FLIT:
    return sender_credits[p] > 0;
  case SEND_MARKED:
    return sender_credits[p] > 0
           & (marks[A].state = MARK_NONE
              | marked_port = p & marks[B].state = MARK_NONE);
  end;
end;

function DeliveryPending(t : tag) : boolean;
begin
  return exists u : unit_id do
           (select[u].valid & launch[select[u].port] = t)
           | (cu_pin[u].valid & cu_pin[u].tag = t)
         end;
end;

-- ------------------------------------------------------------------
-- Drain potential
-- ------------------------------------------------------------------

-- Distance of every flit and credit from the drained state. A remaining mask
-- bit weighs more than the egress path that its grant starts, and each stage
-- of the ingress path weighs more than the stage after it. A front entry whose
-- mask is not chosen yet counts both bits.
const
  WEIGHT_MASK_BIT  : 5;
  WEIGHT_HEAD      : 3;
  WEIGHT_READ      : 14;
  WEIGHT_UNREAD    : 15;
  WEIGHT_PIN       : 16;
  WEIGHT_OWED      : 2;
  WEIGHT_SELECT    : 4;
  WEIGHT_UNIT_PIN  : 3;
  WEIGHT_UNIT_HELD : 2;

function Potential() : potential;
var
  total : potential;
begin
  total := 0;
  for p : port_id do
    total := total + WEIGHT_UNREAD * unread[p].count
                   + (read_data[p].valid ? WEIGHT_READ : 0);
    for k := 0 to HEAD_DEPTH-1 do
      if k < head[p].count then
        total := total + WEIGHT_HEAD;
        if k = 0 & !head[p].new_front then
          total := total + (head[p].entry[0].mask[0] ? WEIGHT_MASK_BIT : 0)
                         + (head[p].entry[0].mask[1] ? WEIGHT_MASK_BIT : 0);
        else
          total := total + 2 * WEIGHT_MASK_BIT;
        end;
      end;
    end;
  end;
  total := total + (l2_pin.valid ? WEIGHT_PIN : 0) + WEIGHT_OWED * owed
                 + (l2_credit_pin ? 1 : 0);
  for u : unit_id do
    total := total + (select[u].valid ? WEIGHT_SELECT : 0)
                   + (cu_pin[u].valid ? WEIGHT_UNIT_PIN : 0)
                   + WEIGHT_UNIT_HELD * unit_held[u]
                   + (cu_credit_pin[u] ? 1 : 0);
  end;
  return total;
end;

function Drained() : boolean;
begin
  return forall p : port_id do sender_credits[p] = Capacity(p) end
         & forall u : unit_id do outstanding[u] = 0 end;
end;

-- ------------------------------------------------------------------
-- Marked flits
-- ------------------------------------------------------------------

procedure Send(p : port_id; s : stimulus; var new_tag : tag);
begin
  new_tag := WHITE;
  if s = SEND_MARKED then
    if marks[A].state = MARK_NONE then
      new_tag := MARK_A;
      marked_port := p;
    else
      new_tag := MARK_B;
    end;
    marks[MarkOf(new_tag)].state := MARK_BUFFERED;
  end;
end;

procedure ChooseFront(p : port_id; m : mask_value);
begin
  head[p].new_front := false;
  alias front : head[p].entry[0] do
    front.mask[0] := m != 2;
    front.mask[1] := m != 1;
    if front.tag != WHITE then
      alias mark : marks[MarkOf(front.tag)] do
        assert mark.state = MARK_BUFFERED "marked flit reached the front twice";
        mark.state := MARK_FRONT;
        mark.mask := front.mask;
        for u : unit_id do
          mark.got[u] := false;
        end;
      end;
    end;
  end;
end;

procedure Deliver(u : unit_id);
begin
  alias pin : cu_pin[u] do
    if pin.tag != WHITE then
      assert pin.port = marked_port "marked flit delivered from the wrong port";
      alias mark : marks[MarkOf(pin.tag)] do
        assert mark.state = MARK_FRONT | mark.state = MARK_POPPED
          "marked flit delivered outside its lifetime";
        assert mark.mask[u] "flit delivered to a unit outside its mask";
        assert !mark.got[u] "flit delivered twice to one unit";
        mark.got[u] := true;
      end;
      if pin.tag = MARK_B then
        switch marks[A].state
        case MARK_BUFFERED:
          error "flits of one port delivered out of order";
        case MARK_FRONT, MARK_POPPED:
          assert !marks[A].mask[u] | marks[A].got[u] "flits of one port delivered out of order";
        else
        end;
      end;
    end;
  end;
end;

procedure Retire();
begin
  for m : mark_id do
    if marks[m].state = MARK_POPPED & !DeliveryPending(m = A ? MARK_A : MARK_B) then
      for u : unit_id do
        assert marks[m].got[u] = marks[m].mask[u] "flit missed a unit of its mask";
      end;
      marks[m].state := MARK_RETIRED;
      undefine marks[m].mask;
      undefine marks[m].got;
    end;
  end;
  if marks[A].state = MARK_RETIRED
     & (marks[B].state = MARK_NONE | marks[B].state = MARK_RETIRED) then
    for m : mark_id do
      marks[m].state := MARK_NONE;
    end;
    undefine marked_port;
  end;
end;

-- ------------------------------------------------------------------
-- Clock cycle
-- ------------------------------------------------------------------

procedure Cycle(send : array [port_id] of stimulus;
                free : array [unit_id] of boolean);
var
  request     : array [port_id] of array [unit_id] of boolean;
  grant       : array [port_id] of array [unit_id] of boolean;
  granted     : port_id;
  pop         : boolean;
  drop        : boolean;
  issue       : boolean;
  held        : buffer_count;
  new_tag     : tag;
  next_launch : array [port_id] of tag;
  next_select : array [unit_id] of record valid : boolean; port : port_id; end;
  next_cu_pin : array [unit_id] of record valid : boolean; tag : tag; port : port_id; end;
begin
  -- units take flits and free entries
  for u : unit_id do
    if free[u] then
      unit_held[u] := unit_held[u] - 1;
    end;
    if cu_pin[u].valid then
      Deliver(u);
      assert unit_held[u] < QueueSize(u) "unit write queue overflow";
      unit_held[u] := unit_held[u] + 1;
    end;
  end;

  -- crossbar into the unit pin registers
  for u : unit_id do
    next_cu_pin[u].valid := select[u].valid;
    undefine next_cu_pin[u].tag;
    undefine next_cu_pin[u].port;
    if select[u].valid then
      next_cu_pin[u].tag := launch[select[u].port];
      if launch[select[u].port] != WHITE then
        next_cu_pin[u].port := select[u].port;
      end;
    end;
  end;

  -- round-robin grant per unit
  for p : port_id do
    for u : unit_id do
      request[p][u] := Request(p, u);
      grant[p][u] := false;
    end;
  end;
  for u : unit_id do
    next_select[u].valid := false;
    undefine next_select[u].port;
    if request[0][u] | request[1][u] then
      granted := request[pointer[u]][u] ? pointer[u] : (pointer[u] + 1) % PORTS;
      grant[granted][u] := true;
      next_select[u].valid := true;
      next_select[u].port := granted;
      pointer[u] := (granted + 1) % PORTS;
    end;
  end;

  cover "two ports request one unit"
    (request[0][0] & request[1][0]) | (request[0][1] & request[1][1]);
  cover "one flit granted to both units"
    (grant[0][0] & grant[0][1]) | (grant[1][0] & grant[1][1]);

  -- A port that loses keeps the pointer, and a requesting port at the
  -- pointer always wins, so no request waits more than one cycle.
  for p : port_id do
    for u : unit_id do
      if request[p][u] & !grant[p][u] then
        assert pointer[u] = p "losing port does not get the next turn";
      end;
    end;
  end;

  -- egress credit counters
  for u : unit_id do
    if cu_credit_pin[u] & outstanding[u] = 0 then
      error "credit returned with none outstanding";
    end;
    cover "credit and grant in one cycle" cu_credit_pin[u] & next_select[u].valid;
    cover "depth below outstanding" outstanding[u] > depth[u];
    if next_select[u].valid & !cu_credit_pin[u] then
      outstanding[u] := outstanding[u] + 1;
    elsif !next_select[u].valid & cu_credit_pin[u] then
      outstanding[u] := outstanding[u] - 1;
    end;
    cu_credit_pin[u] := free[u];
  end;

  for p : port_id do
    held := Held(p);
    issue := head[p].count + (read_data[p].valid ? 1 : 0) < HEAD_DEPTH
             & unread[p].count > 0;
    cover "read held back by the head queue" !issue & unread[p].count > 0;

    -- launch register, mask clear and pop
    pop := false;
    undefine next_launch[p];
    if grant[p][0] | grant[p][1] then
      next_launch[p] := head[p].entry[0].tag;
      for u : unit_id do
        if grant[p][u] then
          head[p].entry[0].mask[u] := false;
        end;
      end;
      pop := !head[p].entry[0].mask[0] & !head[p].entry[0].mask[1];
      cover "flit waits with part of its mask granted" !pop;
    end;
    if pop then
      if head[p].entry[0].tag != WHITE then
        marks[MarkOf(head[p].entry[0].tag)].state := MARK_POPPED;
      end;
      for k := 1 to HEAD_DEPTH-1 do
        if k < head[p].count then
          head[p].entry[k-1].tag := head[p].entry[k].tag;
        end;
      end;
      head[p].count := head[p].count - 1;
      undefine head[p].entry[head[p].count];
      head[p].new_front := head[p].count > 0;
      cover "next front entry without a bubble" head[p].count > 0;
    end;

    -- read data into the head queue
    cover "pop and capture at one edge" pop & read_data[p].valid;
    if read_data[p].valid then
      assert head[p].count < HEAD_DEPTH "head queue overflow";
      head[p].entry[head[p].count].tag := read_data[p].tag;
      head[p].count := head[p].count + 1;
      if head[p].count = 1 then
        head[p].new_front := true;
      end;
    end;
    cover "head queue full" head[p].count = HEAD_DEPTH;

    -- buffer read from registered state
    read_data[p].valid := issue;
    undefine read_data[p].tag;
    if issue then
      read_data[p].tag := unread[p].entry[0];
      for k := 1 to DEEP_BUFFER_DEPTH-1 do
        if k < unread[p].count then
          unread[p].entry[k-1] := unread[p].entry[k];
        end;
      end;
      unread[p].count := unread[p].count - 1;
      undefine unread[p].entry[unread[p].count];
    end;

    if p = DEEP_PORT then
      -- sender writes the buffer and gets its credit back at the pop
      if pop then
        sender_credits[p] := sender_credits[p] + 1;
      end;
      if send[p] != SEND_NONE then
        sender_credits[p] := sender_credits[p] - 1;
        Send(p, send[p], new_tag);
        unread[p].entry[unread[p].count] := new_tag;
        unread[p].count := unread[p].count + 1;
      end;
    else
      -- buffer write from the pin register
      drop := false;
      if l2_pin.valid then
        if l2_pin.empty then
          cover "empty mask dropped" true;
          drop := true;
        elsif held = Capacity(p) then
          error "flit dropped with no buffer entry behind its credit";
        else
          unread[p].entry[unread[p].count] := l2_pin.tag;
          unread[p].count := unread[p].count + 1;
        end;
      end;

      -- owed credits drain one per cycle
      if l2_credit_pin then
        sender_credits[p] := sender_credits[p] + 1;
      end;
      l2_credit_pin := owed > 0;
      owed := owed + (pop ? 1 : 0) + (drop ? 1 : 0) - (owed > 0 ? 1 : 0);

      -- sender and pin register
      l2_pin.valid := send[p] != SEND_NONE;
      undefine l2_pin.empty;
      undefine l2_pin.tag;
      if send[p] != SEND_NONE then
        sender_credits[p] := sender_credits[p] - 1;
        Send(p, send[p], new_tag);
        l2_pin.empty := send[p] = SEND_EMPTY;
        l2_pin.tag := new_tag;
      end;
    end;
    cover "buffer full" Held(p) = Capacity(p);
  end;

  launch := next_launch;
  select := next_select;
  cu_pin := next_cu_pin;
  Retire();
end;

-- ------------------------------------------------------------------
-- Reset
-- ------------------------------------------------------------------

startstate "reset"
begin
  for p : port_id do
    sender_credits[p] := Capacity(p);
    unread[p].count := 0;
    undefine unread[p].entry;
    read_data[p].valid := false;
    undefine read_data[p].tag;
    head[p].count := 0;
    head[p].new_front := false;
    undefine head[p].entry;
    undefine launch[p];
  end;
  l2_pin.valid := false;
  undefine l2_pin.empty;
  undefine l2_pin.tag;
  owed := 0;
  l2_credit_pin := false;
  for u : unit_id do
    pointer[u] := 0;
    select[u].valid := false;
    undefine select[u].port;
    outstanding[u] := 0;
    depth[u] := QueueSize(u);
    cu_pin[u].valid := false;
    undefine cu_pin[u].tag;
    undefine cu_pin[u].port;
    unit_held[u] := 0;
    cu_credit_pin[u] := false;
  end;
  undefine marked_port;
  for m : mark_id do
    marks[m].state := MARK_NONE;
    undefine marks[m].mask;
    undefine marks[m].got;
  end;
end;

-- ------------------------------------------------------------------
-- Stimulus
-- ------------------------------------------------------------------

ruleset send_0 : stimulus; send_1 : stimulus;
        free_0 : boolean; free_1 : boolean do
  rule "cycle"
    !head[0].new_front & !head[1].new_front
    & (!free_0 | unit_held[0] > 0)
    & (!free_1 | unit_held[1] > 0)
    & !(send_0 = SEND_MARKED & send_1 = SEND_MARKED)
    & SendAllowed(0, send_0) & SendAllowed(1, send_1)
  ==>
  var
    send   : array [port_id] of stimulus;
    free   : array [unit_id] of boolean;
    before : potential;
    quiet  : boolean;
  begin
    send[0] := send_0;
    send[1] := send_1;
    free[0] := free_0;
    free[1] := free_1;

    -- With no new flits and units that free an entry whenever they hold one,
    -- every cycle must bring the pipeline closer to drained, so no flit or
    -- credit can be stuck and no cycle of states can avoid draining.
    quiet := send_0 = SEND_NONE & send_1 = SEND_NONE
             & free_0 = (unit_held[0] > 0) & free_1 = (unit_held[1] > 0);
    if quiet then
      before := Potential();
    end;
    Cycle(send, free);
    if quiet then
      if before = 0 then
        assert Drained() "potential is zero before the pipeline has drained";
      else
        assert Potential() < before "pipeline makes no progress towards drained";
      end;
    end;
  end;
end;

-- Nothing reads a destination mask before its flit is the front entry, except
-- the empty mask check at the buffer write. The sender therefore only says
-- whether the mask is empty, and the mask is chosen here, after the flit has
-- become the front entry and before the next cycle, to save states.
ruleset p : port_id; m : mask_value do
  rule "choose front mask"
    head[p].new_front
  ==>
  begin
    ChooseFront(p, m);
  end;
end;

-- QUEUE_DEPTH write, any value up to the unit's real queue
ruleset d : depth_value do
  rule "write depth of unit 0"
    !head[0].new_front & !head[1].new_front & depth[0] != d
  ==>
  begin
    depth[0] := d;
  end;
end;

-- ------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------

invariant "L2 credits conserved"
  sender_credits[DEEP_PORT] + Held(DEEP_PORT) = DEEP_BUFFER_DEPTH
  & sender_credits[LINK_PORT] + (l2_pin.valid ? 1 : 0) + Held(LINK_PORT)
    + owed + (l2_credit_pin ? 1 : 0) = LINK_BUFFER_DEPTH;

invariant "egress credits conserved"
  forall u : unit_id do
    outstanding[u] = (select[u].valid ? 1 : 0) + (cu_pin[u].valid ? 1 : 0)
                     + unit_held[u] + (cu_credit_pin[u] ? 1 : 0)
  end;

invariant "reads held within the head queue"
  forall p : port_id do
    head[p].count + (read_data[p].valid ? 1 : 0) <= HEAD_DEPTH
  end;

invariant "front entry has a destination left"
  forall p : port_id do
    head[p].count > 0 & !head[p].new_front
      -> head[p].entry[0].mask[0] | head[p].entry[0].mask[1]
  end;

