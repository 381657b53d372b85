// ------------------------------------------------------------------
// mcb_model_pkg.sv : reference model of delivery, barriers and registers
// ------------------------------------------------------------------

package mcb_model_pkg;

  // ------------------------------------------------------------------
  // Sizes and codes
  // ------------------------------------------------------------------

  localparam int PORTS          = 4;
  localparam int UNITS          = 8;
  localparam int BUFFER_ENTRIES = 64;
  localparam int L2_CREDITS     = 64;
  localparam int SLOT_CODES     = 32;
  localparam int CLASSES        = 10;
  localparam int COUNT_MAX      = 65535;
  localparam int HISTORY        = 256;

  localparam int PARITY_IN   = 0;
  localparam int PARITY_BUF  = 1;
  localparam int EMPTY_MASK  = 2;
  localparam int NO_CREDIT   = 3;
  localparam int SLOT_RANGE  = 4;
  localparam int NOT_ARMED   = 5;
  localparam int UNDERFLOW   = 6;
  localparam int ARM_BUSY    = 7;
  localparam int ARM_ZERO    = 8;
  localparam int CREDIT_OVER = 9;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_PARAMS      = 12'h004;
  localparam logic [11:0] ADDR_QUEUE_DEPTH = 12'h008;
  localparam logic [11:0] ADDR_SLOT_COUNT  = 12'h00C;
  localparam logic [11:0] ADDR_ERR_STATUS  = 12'h010;
  localparam logic [11:0] ADDR_ERR_COUNT   = 12'h040;

`ifdef MCB_MONITORS
  localparam logic [31:0] ID_VALUE = 32'h4D43_4201;
`else
  localparam logic [31:0] ID_VALUE = 32'h4D43_4200;
`endif
  localparam logic [31:0] QUEUE_DEPTH_RESET = 32'h8888_8888;

  typedef enum int {ADMITTED, DROP_EMPTY_MASK, DROP_NO_CREDIT} admission_t;

  function automatic string class_name(int index);
    case (index)
      PARITY_IN:   return "PARITY_IN";
      PARITY_BUF:  return "PARITY_BUF";
      EMPTY_MASK:  return "EMPTY_MASK";
      NO_CREDIT:   return "NO_CREDIT";
      SLOT_RANGE:  return "SLOT_RANGE";
      NOT_ARMED:   return "NOT_ARMED";
      UNDERFLOW:   return "UNDERFLOW";
      ARM_BUSY:    return "ARM_BUSY";
      ARM_ZERO:    return "ARM_ZERO";
      CREDIT_OVER: return "CREDIT_OVER";
      default:     return "?";
    endcase
  endfunction

  function automatic logic [15:0] even_parity(logic [127:0] data);
    logic [15:0] parity;
    for (int k = 0; k < 16; k++) parity[k] = ^data[8*k +: 8];
    return parity;
  endfunction

  // ------------------------------------------------------------------
  // Pseudo-random source
  // ------------------------------------------------------------------

  // Seeded from +seed alone (xorshift64*), so every simulator and every
  // gate-level start draws the same stimulus.
  class mcb_random;
    local bit [63:0] state;

    function new(int unsigned seed);
      state = {32'h9E37_79B9, seed} ^ 64'h7F4A_7C15_F39C_C060;
      if (state == 0) state = 64'h1;
      repeat (8) void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction

    function logic [127:0] wide();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Flit
  // ------------------------------------------------------------------

  class mcb_flit;
    int           port;
    int           tag;
    logic [127:0] data;
    logic [15:0]  be;
    logic [15:0]  parity;
    logic [7:0]   mask;
    logic [17:0]  offset;
    logic [4:0]   slot;
    logic         last;
    logic [7:0]   remaining;
    bit           parity_counted;

    function logic [31:0] header();
      return {last, slot, offset, mask};
    endfunction

    function int byte_count();
      return $countones(be);
    endfunction

    function bit parity_good();
      return parity === even_parity(data);
    endfunction

    function bit same_as(logic [127:0] data_seen, logic [15:0] be_seen, logic [15:0] parity_seen,
                         logic [17:0] offset_seen, logic last_seen);
      return data_seen === data && be_seen === be && parity_seen === parity &&
             offset_seen === offset && last_seen === last;
    endfunction

    function string describe();
      return $sformatf("port %0d tag %0d mask %02h slot %0d bytes %0d offset %05h last %0d",
                       port, tag, mask, slot, byte_count(), offset, last);
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Barrier slots of one unit
  // ------------------------------------------------------------------

  // One call of apply() stands for one rising edge. The arm comes from
  // the arm pin register and the flit from the barrier's own flit
  // register, so both were driven or visible one cycle before that edge.
  class mcb_barrier_model;
    bit armed     [SLOT_CODES];
    int remaining [SLOT_CODES];
    int merges;
    int completions;

    function void reset();
      foreach (armed[s]) begin
        armed[s]     = 0;
        remaining[s] = 0;
      end
    endfunction

    function new();
      reset();
      merges      = 0;
      completions = 0;
    endfunction

    function void apply(bit arm_valid, int arm_slot, int arm_bytes,
                        bit flit_valid, int flit_slot, int flit_bytes, int slot_count,
                        ref int events [CLASSES], output bit done, output int done_slot);
      bit arm_taken;
      bit was_armed [SLOT_CODES];
      int count;

      done      = 0;
      done_slot = 0;
      arm_taken = 0;
      foreach (armed[s]) was_armed[s] = armed[s];

      // Flit count-down. A count that would go below zero stops at zero
      // and completes the slot, with UNDERFLOW.
      if (flit_valid) begin
        count = -1;
        if (was_armed[flit_slot]) begin
          count = remaining[flit_slot];
        end else if (flit_slot >= slot_count) begin
          events[SLOT_RANGE]++;
        end else if (arm_valid && arm_slot == flit_slot && arm_bytes != 0) begin
          arm_taken = 1;
          merges++;
          count = arm_bytes;
        end else begin
          events[NOT_ARMED]++;
        end
        if (count >= 0) begin
          if (flit_bytes > count) events[UNDERFLOW]++;
          if (flit_bytes >= count) begin
            armed[flit_slot]     = 0;
            remaining[flit_slot] = 0;
            done                 = 1;
            done_slot            = flit_slot;
          end else begin
            armed[flit_slot]     = 1;
            remaining[flit_slot] = count - flit_bytes;
          end
        end
      end

      // Arm
      if (arm_valid && !arm_taken) begin
        if (arm_slot >= slot_count) begin
          events[SLOT_RANGE]++;
        end else if (arm_bytes == 0) begin
          events[ARM_ZERO]++;
        end else if (was_armed[arm_slot]) begin
          events[ARM_BUSY]++;
        end else begin
          armed[arm_slot]     = 1;
          remaining[arm_slot] = arm_bytes;
        end
      end

      if (done) completions++;
    endfunction

    function bit idle();
      foreach (armed[s]) if (armed[s]) return 0;
      return 1;
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Delivery, L2 credits and egress credits
  // ------------------------------------------------------------------

  class mcb_traffic_model;
    mcb_flit expected [PORTS][UNITS][$];
    int      held       [PORTS];
    int      l2_credits [PORTS];
    int      admitted   [PORTS];
    int      dropped    [PORTS];
    int      in_unit    [UNITS];
    int      depth      [UNITS];
    int      delivered  [UNITS];
    int      issued_tags;

    function void reset();
      for (int p = 0; p < PORTS; p++) begin
        for (int u = 0; u < UNITS; u++) expected[p][u].delete();
        held[p]       = 0;
        l2_credits[p] = L2_CREDITS;
      end
      for (int u = 0; u < UNITS; u++) begin
        in_unit[u] = 0;
        depth[u]   = 8;
      end
    endfunction

    function new();
      reset();
      issued_tags = 0;
      foreach (admitted[p]) begin
        admitted[p] = 0;
        dropped[p]  = 0;
      end
      foreach (delivered[u]) delivered[u] = 0;
    endfunction

    function mcb_flit make_flit(mcb_random random, int port, logic [7:0] mask, int slot, int bytes,
                                bit bad_parity);
      mcb_flit flit = new();
      logic [15:0] enables;
      int placed;
      flit.port = port;
      flit.tag  = issued_tags++;
      flit.data = random.wide();
      flit.data[127:104] = {4'(port), 20'(flit.tag)};
      enables = '0;
      if (bytes >= 16) begin
        enables = '1;
      end else begin
        placed = 0;
        while (placed < bytes) begin
          int k = random.range(0, 15);
          if (!enables[k]) begin
            enables[k] = 1;
            placed++;
          end
        end
      end
      flit.be     = enables;
      flit.parity = even_parity(flit.data);
      if (bad_parity) begin
        int bit_index = random.range(0, 15);
        flit.parity[bit_index] = !flit.parity[bit_index];
      end
      flit.mask      = mask;
      flit.offset    = 18'(random.next());
      flit.slot      = 5'(slot);
      flit.last      = random.chance(50);
      flit.remaining = mask;
      return flit;
    endfunction

    // A flit driven on the L2 pins of a port that is out of reset. Only a
    // sender without credit ("overdrive") can meet a full buffer, and the
    // caller lets it do so only once the port has settled, when the
    // entries counted here equal those in the buffer.
    function admission_t send(mcb_flit flit, bit overdrive, ref int events [CLASSES]);
      int port = flit.port;
      if (!flit.parity_good()) events[PARITY_IN]++;
      if (flit.mask == 0) begin
        l2_credits[port]--;
        return DROP_EMPTY_MASK;
      end
      if (overdrive && held[port] >= BUFFER_ENTRIES) begin
        dropped[port]++;
        events[NO_CREDIT]++;
        return DROP_NO_CREDIT;
      end
      l2_credits[port]--;
      held[port]++;
      admitted[port]++;
      for (int u = 0; u < UNITS; u++) if (flit.mask[u]) expected[port][u].push_back(flit);
      return ADMITTED;
    endfunction

    // A flit seen on the pins of a unit. Returns the flit it matched, or
    // null with a reason.
    function mcb_flit deliver(int unit, logic [127:0] data, logic [15:0] be, logic [15:0] parity,
                              logic [17:0] offset, logic last, ref int events [CLASSES],
                              output string reason);
      mcb_flit flit;
      reason = "";
      for (int p = 0; p < PORTS; p++) begin
        if (expected[p][unit].size() != 0 && expected[p][unit][0].same_as(data, be, parity, offset, last)) begin
          flit = expected[p][unit].pop_front();
          flit.remaining[unit] = 1'b0;
          if (!flit.parity_counted && !flit.parity_good()) begin
            flit.parity_counted = 1;
            events[PARITY_BUF]++;
          end
          if (flit.remaining == 0) held[p]--;
          in_unit[unit]++;
          delivered[unit]++;
          return flit;
        end
      end
      reason = "matches no expected flit";
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k < expected[p][unit].size(); k++) begin
          if (expected[p][unit][k].same_as(data, be, parity, offset, last))
            reason = $sformatf("is flit %0d of port %0d's queue for this unit, ahead of %0d older ones",
                               expected[p][unit][k].tag, p, k);
        end
      end
      return null;
    endfunction

    function int pending(int unit);
      int total = 0;
      for (int p = 0; p < PORTS; p++) total += expected[p][unit].size();
      return total;
    endfunction

    function int pending_all();
      int total = 0;
      for (int u = 0; u < UNITS; u++) total += pending(u);
      return total;
    endfunction

    function string first_pending();
      for (int p = 0; p < PORTS; p++)
        for (int u = 0; u < UNITS; u++)
          if (expected[p][u].size() != 0)
            return $sformatf("unit %0d still waits for %s", u, expected[p][u][0].describe());
      return "";
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Arbitration pipeline, cycle by cycle
  // ------------------------------------------------------------------

  typedef struct {
    int         tag;
    logic [7:0] mask;
    int         written;
  } buffer_entry_t;

  // Buffer, read issue, head queue, round-robin grants and egress credit
  // counts as the block specification gives them. Each call of commit()
  // ends one cycle. The caller runs the model two cycles behind the pins
  // and commits the grants seen there, so a cycle in which the model
  // cannot know a unit's depth does not lead it astray.
  class mcb_arbiter_model;
    buffer_entry_t buffer   [PORTS][$];
    buffer_entry_t head     [PORTS][$];
    bit            inflight [PORTS];
    buffer_entry_t inflight_entry [PORTS];
    logic [7:0]    remaining [PORTS];
    int            pointer     [UNITS];
    int            outstanding [UNITS];

    function void reset();
      for (int p = 0; p < PORTS; p++) begin
        buffer[p].delete();
        head[p].delete();
        inflight[p]  = 0;
        remaining[p] = '0;
      end
      for (int u = 0; u < UNITS; u++) begin
        pointer[u]     = 0;
        outstanding[u] = 0;
      end
    endfunction

    function new();
      reset();
    endfunction

    // A flit admitted by the decision in cycle "written", whose buffer
    // write is at the end of that cycle.
    function void admit(int port, int tag, logic [7:0] mask, int written);
      buffer_entry_t entry;
      entry.tag     = tag;
      entry.mask    = mask;
      entry.written = written;
      buffer[port].push_back(entry);
    endfunction

    function bit requests(int port, int unit);
      return head[port].size() != 0 && remaining[port][unit];
    endfunction

    // Round-robin choice among the ports whose head wants the unit, with
    // or without the unit's credit check.
    function int choice(int unit, int depth, bit ignore_credit);
      if (!ignore_credit && outstanding[unit] >= depth) return -1;
      for (int k = 0; k < PORTS; k++) begin
        int port = (pointer[unit] + k) % PORTS;
        if (requests(port, unit)) return port;
      end
      return -1;
    endfunction

    function int head_tag(int port);
      return head[port].size() != 0 ? head[port][0].tag : -1;
    endfunction

    // Ends one cycle with the grants given (-1 for none) and the credit
    // pulses in the unit pin registers. Returns the units whose pulse
    // found no flit outstanding.
    function logic [7:0] commit(int cycle, int grant [UNITS], bit credit [UNITS]);
      logic [7:0] over = '0;
      bit         pop      [PORTS];
      bit         captured [PORTS];
      buffer_entry_t capture [PORTS];

      for (int p = 0; p < PORTS; p++) pop[p] = 0;
      for (int u = 0; u < UNITS; u++) begin
        if (grant[u] >= 0) begin
          remaining[grant[u]][u] = 1'b0;
          pointer[u] = (grant[u] + 1) % PORTS;
        end
        if (credit[u] && outstanding[u] == 0) begin
          over[u] = 1'b1;
          outstanding[u] = grant[u] >= 0 ? 1 : 0;
        end else begin
          outstanding[u] += (grant[u] >= 0 ? 1 : 0) - (credit[u] ? 1 : 0);
        end
      end
      for (int p = 0; p < PORTS; p++)
        if (head[p].size() != 0 && remaining[p] == 0) pop[p] = 1;

      // Read issue from registered state, capture of last cycle's read
      for (int p = 0; p < PORTS; p++) begin
        bit issue = head[p].size() + (inflight[p] ? 1 : 0) < 3 &&
                    buffer[p].size() != 0 && buffer[p][0].written < cycle;
        captured[p] = inflight[p];
        capture[p]  = inflight_entry[p];
        inflight[p] = issue;
        if (issue) inflight_entry[p] = buffer[p].pop_front();
      end

      for (int p = 0; p < PORTS; p++) begin
        if (pop[p]) void'(head[p].pop_front());
        if (captured[p]) head[p].push_back(capture[p]);
        if ((pop[p] || captured[p]) && head[p].size() != 0 && (pop[p] || head[p].size() == 1))
          remaining[p] = head[p][0].mask;
      end
      return over;
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Register file and error counters
  // ------------------------------------------------------------------

  // Events are kept as running totals that no reset or clear changes. A
  // counter reads as the events since its last clear, and a status bit as
  // whether any event came after its last write-one-to-clear. The totals
  // of recent core cycles are kept, so that a read under traffic can be
  // checked against the events before and after it.
  class mcb_register_model;
    int          barrier_slots;
    logic [31:0] queue_depth;
    logic [5:0]  slot_count;
    logic [31:0] queue_depth_alternatives [$];
    logic [5:0]  slot_count_alternatives [$];
    longint      totals        [CLASSES];
    longint      count_mark    [CLASSES];
    longint      status_mark   [CLASSES];
    longint      history       [HISTORY][CLASSES];
    bit          status_either [CLASSES];
    bit          count_either  [CLASSES];
    longint      count_either_value [CLASSES];

    function new(int slots);
      barrier_slots = slots;
      foreach (totals[k]) totals[k] = 0;
      for (int c = 0; c < HISTORY; c++) foreach (totals[k]) history[c][k] = 0;
      reset();
    endfunction

    function void reset();
      queue_depth = QUEUE_DEPTH_RESET;
      slot_count  = 6'(barrier_slots);
      queue_depth_alternatives.delete();
      slot_count_alternatives.delete();
      foreach (totals[k]) begin
        count_mark[k]    = totals[k];
        status_mark[k]   = totals[k];
        status_either[k] = 0;
        count_either[k]  = 0;
      end
    endfunction

    function void add_events(int cycle, int events [CLASSES]);
      foreach (totals[k]) totals[k] += events[k];
      foreach (totals[k]) history[cycle % HISTORY][k] = totals[k];
    endfunction

    function void note_cycle(int cycle);
      foreach (totals[k]) history[cycle % HISTORY][k] = totals[k];
    endfunction

    function longint total_at(int cycle, int now, int index);
      if (cycle > now) cycle = now;
      if (now - cycle >= HISTORY - 1) cycle = now - (HISTORY - 2);
      if (cycle < 0) return 0;
      return history[cycle % HISTORY][index];
    endfunction

    function int depth_of(int unit);
      return int'(queue_depth[4*unit +: 4]);
    endfunction

    // The largest depth that a write met by a reset may have left
    function int depth_most(int unit);
      int most = depth_of(unit);
      foreach (queue_depth_alternatives[k])
        if (int'(queue_depth_alternatives[k][4*unit +: 4]) > most) most = int'(queue_depth_alternatives[k][4*unit +: 4]);
      return most;
    endfunction

    function bit depth_known();
      return queue_depth_alternatives.size() == 0;
    endfunction

    function logic [31:0] params();
      return {16'h0, 4'd8, 4'd4, 2'b00, 6'(barrier_slots)};
    endfunction

    function bit mapped(logic [11:0] address);
      if (address inside {ADDR_ID, ADDR_PARAMS, ADDR_QUEUE_DEPTH, ADDR_SLOT_COUNT, ADDR_ERR_STATUS})
        return 1;
      return address >= ADDR_ERR_COUNT && address < ADDR_ERR_COUNT + 4 * CLASSES && address[1:0] == 0;
    endfunction

    // Valid accesses reach the register file; others are answered ERROR
    // by the AHB slave.
    function bit reaches_core(logic [11:0] address, logic [2:0] size);
      return size == 3'd2 && address[1:0] == 2'b00 && mapped(address);
    endfunction

    function bit write_refused(logic [11:0] address, logic [31:0] value);
      if (address == ADDR_QUEUE_DEPTH) begin
        for (int u = 0; u < UNITS; u++) if (value[4*u +: 4] == 0) return 1;
        return 0;
      end
      if (address == ADDR_SLOT_COUNT) return value == 0 || value > barrier_slots;
      return 0;
    endfunction

    // A write that may or may not have reached the register file (a reset
    // met it in flight). The next read settles it.
    function void write_uncertain(logic [11:0] address, logic [31:0] value);
      if (!reaches_core(address, 3'd2) || write_refused(address, value)) return;
      if (address == ADDR_QUEUE_DEPTH) queue_depth_alternatives.push_back(value);
      if (address == ADDR_SLOT_COUNT) slot_count_alternatives.push_back(value[5:0]);
      if (address == ADDR_ERR_STATUS) begin
        foreach (totals[k]) if (value[k]) status_either[k] = 1;
      end
      if (address >= ADDR_ERR_COUNT && address < ADDR_ERR_COUNT + 4 * CLASSES) begin
        int index = int'((address - ADDR_ERR_COUNT) >> 2);
        count_either[index]       = 1;
        count_either_value[index] = totals[index];
      end
    endfunction

    // A write answered OKAY. A clear takes every event counted so far, so
    // clears are made while no event is in flight.
    function void write(logic [11:0] address, logic [31:0] value);
      if (address == ADDR_QUEUE_DEPTH) begin
        queue_depth = value;
        queue_depth_alternatives.delete();
      end
      if (address == ADDR_SLOT_COUNT) begin
        slot_count = value[5:0];
        slot_count_alternatives.delete();
      end
      if (address == ADDR_ERR_STATUS) begin
        foreach (totals[k]) if (value[k]) begin
          status_mark[k]   = totals[k];
          status_either[k] = 0;
        end
      end
      if (address >= ADDR_ERR_COUNT && address < ADDR_ERR_COUNT + 4 * CLASSES) begin
        int index = int'((address - ADDR_ERR_COUNT) >> 2);
        count_mark[index]   = totals[index];
        count_either[index] = 0;
      end
    endfunction

    function longint saturate(longint value);
      return value > COUNT_MAX ? COUNT_MAX : value;
    endfunction

    // Checks a read answered OKAY. Events up to cycle "early" must be in
    // the value, and those up to cycle "late" may be.
    function bit check_read(logic [11:0] address, logic [31:0] value, int early, int late, int now,
                            output string expected_text);
      expected_text = "";
      if (address == ADDR_ID) begin
        expected_text = $sformatf("%08h", ID_VALUE);
        return value === ID_VALUE;
      end
      if (address == ADDR_PARAMS) begin
        expected_text = $sformatf("%08h", params());
        return value === params();
      end
      if (address == ADDR_QUEUE_DEPTH) begin
        expected_text = $sformatf("%08h", queue_depth);
        foreach (queue_depth_alternatives[k]) begin
          expected_text = {expected_text, $sformatf(" or %08h", queue_depth_alternatives[k])};
          if (value === queue_depth_alternatives[k]) begin
            queue_depth = value;
            queue_depth_alternatives.delete();
            return 1;
          end
        end
        if (value !== queue_depth) return 0;
        queue_depth_alternatives.delete();
        return 1;
      end
      if (address == ADDR_SLOT_COUNT) begin
        expected_text = $sformatf("%08h", {26'h0, slot_count});
        foreach (slot_count_alternatives[k]) begin
          expected_text = {expected_text, $sformatf(" or %08h", {26'h0, slot_count_alternatives[k]})};
          if (value === {26'h0, slot_count_alternatives[k]}) begin
            slot_count = value[5:0];
            slot_count_alternatives.delete();
            return 1;
          end
        end
        if (value !== {26'h0, slot_count}) return 0;
        slot_count_alternatives.delete();
        return 1;
      end
      if (address == ADDR_ERR_STATUS) begin
        logic [31:0] surely;
        logic [31:0] maybe;
        surely = '0;
        maybe  = '0;
        foreach (totals[k]) begin
          if (total_at(early, now, k) > status_mark[k] && !status_either[k]) surely[k] = 1;
          if (total_at(late, now, k) > status_mark[k] || status_either[k]) maybe[k] = 1;
        end
        expected_text = $sformatf("%08h with %08h free", surely, maybe & ~surely);
        if ($isunknown(value) || (surely & ~value) != 0 || (value & ~maybe) != 0) return 0;
        foreach (totals[k]) if (status_either[k]) begin
          status_either[k] = 0;
          if (!value[k]) status_mark[k] = total_at(early, now, k);
        end
        return 1;
      end
      if (address >= ADDR_ERR_COUNT && address < ADDR_ERR_COUNT + 4 * CLASSES) begin
        int index = int'((address - ADDR_ERR_COUNT) >> 2);
        longint low  = saturate(total_at(early, now, index) - count_mark[index]);
        longint high = saturate(total_at(late, now, index) - count_mark[index]);
        if (count_either[index]) begin
          longint cleared = saturate(total_at(late, now, index) - count_either_value[index]);
          expected_text = $sformatf("%0d to %0d, or up to %0d after the clear", low, high, cleared);
          count_either[index] = 0;
          if ($isunknown(value) || value[31:16] != 0) return 0;
          if (value > cleared && (value < low || value > high)) return 0;
          count_mark[index] = total_at(late, now, index) - value;
          return 1;
        end else begin
          expected_text = low == high ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
        end
        if ($isunknown(value) || value[31:16] != 0) return 0;
        return value >= low && value <= high;
      end
      expected_text = "an ERROR response";
      return 0;
    endfunction
  endclass

endpackage
