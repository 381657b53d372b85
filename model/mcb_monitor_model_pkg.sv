// ------------------------------------------------------------------
// mcb_monitor_model_pkg.sv : reference model of the port monitors
// ------------------------------------------------------------------

package mcb_monitor_model_pkg;

  // ------------------------------------------------------------------
  // Sizes and addresses
  // ------------------------------------------------------------------

  localparam int MONITORS       = 12;
  localparam int EVENT_LAG      = 3;
  localparam int STATES_MAX     = 4096;
  localparam int HISTORY_CYCLES = 131072;
  localparam int NEVER          = 32'h7FFF_FFFF;

  localparam logic [11:0] ADDR_MON_WINDOW          = 12'h100;
  localparam logic [11:0] ADDR_MON_EVENT           = 12'h104;
  localparam logic [11:0] ADDR_MON_STALL_THRESHOLD = 12'h140;
  localparam logic [11:0] ADDR_MON_OCC_THRESHOLD   = 12'h180;
  localparam logic [11:0] ADDR_MON_STALL           = 12'h1C0;
  localparam logic [11:0] ADDR_MON_OCC             = 12'h200;

  localparam logic [31:0] WINDOW_FIELD    = 32'h0000_FFFF;
  localparam logic [31:0] STALL_FIELD     = 32'h0000_FFFF;
  localparam logic [31:0] OCCUPANCY_FIELD = 32'h003F_FFFF;

  function automatic bit monitor_mapped(logic [11:0] address);
    if (address == ADDR_MON_WINDOW || address == ADDR_MON_EVENT) return 1;
    if (address[1:0] != 2'b00) return 0;
    return address >= ADDR_MON_STALL_THRESHOLD && address < ADDR_MON_OCC + 12'h040 && int'(address[5:2]) < MONITORS;
  endfunction

  function automatic bit monitor_writable(logic [11:0] address);
    return monitor_mapped(address) && (address == ADDR_MON_WINDOW ||
           (address >= ADDR_MON_STALL_THRESHOLD && address < ADDR_MON_STALL));
  endfunction

  function automatic int monitor_port(logic [11:0] address);
    return int'(address[5:2]);
  endfunction

  function automatic string monitor_register_name(logic [11:0] address);
    int port = monitor_port(address);
    if (address == ADDR_MON_WINDOW) return "MON_WINDOW";
    if (address == ADDR_MON_EVENT) return "MON_EVENT";
    if (address < ADDR_MON_OCC_THRESHOLD) return $sformatf("MON_STALL_THRESHOLD[%0d]", port);
    if (address < ADDR_MON_STALL) return $sformatf("MON_OCC_THRESHOLD[%0d]", port);
    if (address < ADDR_MON_OCC) return $sformatf("MON_STALL[%0d]", port);
    return $sformatf("MON_OCC[%0d]", port);
  endfunction

  // ------------------------------------------------------------------
  // One possible state of the monitors
  // ------------------------------------------------------------------

  // Counts are held as ranges, since a stall can be unknown in a cycle
  // in which the bench does not know a unit's queue depth. For MON_EVENT
  // and pm_event the low word holds the bits that must be set and the
  // high word those that may be set.
  class mcb_monitor_state;
    int          window;
    int          next_end;
    longint      stall_threshold     [MONITORS];
    longint      occupancy_threshold [MONITORS];
    longint      stall_low           [MONITORS];
    longint      stall_high          [MONITORS];
    longint      occupancy_low       [MONITORS];
    longint      occupancy_high      [MONITORS];
    logic [31:0] event_must;
    logic [31:0] event_may;
    int          pulse_cycle;
    logic [11:0] pulse_must;
    logic [11:0] pulse_may;
    int          last_write;
    bit          applied   [int];
    longint      seen_low  [int][$];
    longint      seen_high [int][$];

    function new();
      window      = 0;
      next_end    = 0;
      event_must  = '0;
      event_may   = '0;
      pulse_cycle = -1;
      pulse_must  = '0;
      pulse_may   = '0;
      last_write  = 0;
      for (int p = 0; p < MONITORS; p++) begin
        stall_threshold[p]     = 0;
        occupancy_threshold[p] = 0;
        stall_low[p]           = 0;
        stall_high[p]          = 0;
        occupancy_low[p]       = 0;
        occupancy_high[p]      = 0;
      end
    endfunction

    function mcb_monitor_state copy();
      mcb_monitor_state other = new();
      other.window              = window;
      other.next_end            = next_end;
      other.stall_threshold     = stall_threshold;
      other.occupancy_threshold = occupancy_threshold;
      other.stall_low           = stall_low;
      other.stall_high          = stall_high;
      other.occupancy_low       = occupancy_low;
      other.occupancy_high      = occupancy_high;
      other.event_must          = event_must;
      other.event_may           = event_may;
      other.pulse_cycle         = pulse_cycle;
      other.pulse_must          = pulse_must;
      other.pulse_may           = pulse_may;
      other.last_write          = last_write;
      other.applied             = applied;
      other.seen_low            = seen_low;
      other.seen_high           = seen_high;
      return other;
    endfunction

    function void value(logic [11:0] address, output longint low, output longint high);
      int port = monitor_port(address);
      if (address == ADDR_MON_WINDOW) begin
        low  = window;
        high = window;
      end else if (address == ADDR_MON_EVENT) begin
        low  = longint'(event_must);
        high = longint'(event_may);
      end else if (address < ADDR_MON_OCC_THRESHOLD) begin
        low  = stall_threshold[port];
        high = low;
      end else if (address < ADDR_MON_STALL) begin
        low  = occupancy_threshold[port];
        high = low;
      end else if (address < ADDR_MON_OCC) begin
        low  = stall_low[port];
        high = stall_high[port];
      end else begin
        low  = occupancy_low[port];
        high = occupancy_high[port];
      end
    endfunction

    // Notes what a read of a pending access would return in this cycle.
    function void note(int id, logic [11:0] address);
      longint low;
      longint high;
      longint lows  [$];
      longint highs [$];
      value(address, low, high);
      if (seen_low.exists(id)) begin
        lows  = seen_low[id];
        highs = seen_high[id];
      end
      foreach (lows[k]) if (lows[k] == low && highs[k] == high) return;
      lows.push_back(low);
      highs.push_back(high);
      seen_low[id]  = lows;
      seen_high[id] = highs;
    endfunction

    function bit allows(int id, logic [11:0] address, logic [31:0] data);
      longint lows  [$];
      longint highs [$];
      if (!seen_low.exists(id)) return 0;
      lows  = seen_low[id];
      highs = seen_high[id];
      foreach (lows[k]) begin
        if (address == ADDR_MON_EVENT) begin
          logic [31:0] must = 32'(lows[k]);
          logic [31:0] may  = 32'(highs[k]);
          if ((must & ~data) == 0 && (data & ~may) == 0) return 1;
        end else if (longint'(data) >= lows[k] && longint'(data) <= highs[k]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void absorb(mcb_monitor_state other);
      foreach (other.seen_low[id]) begin
        longint their_lows  [$] = other.seen_low[id];
        longint their_highs [$] = other.seen_high[id];
        longint lows        [$];
        longint highs       [$];
        if (seen_low.exists(id)) begin
          lows  = seen_low[id];
          highs = seen_high[id];
        end
        foreach (their_lows[k]) begin
          bit found = 0;
          foreach (lows[m]) if (lows[m] == their_lows[k] && highs[m] == their_highs[k]) found = 1;
          if (!found) begin
            lows.push_back(their_lows[k]);
            highs.push_back(their_highs[k]);
          end
        end
        seen_low[id]  = lows;
        seen_high[id] = highs;
      end
    endfunction

    function longint unsigned signature();
      longint unsigned hash = 64'hCBF2_9CE4_8422_2325;
      hash = mix(hash, longint'(window));
      hash = mix(hash, window != 0 ? longint'(next_end) : 0);
      for (int p = 0; p < MONITORS; p++) begin
        hash = mix(hash, stall_threshold[p]);
        hash = mix(hash, occupancy_threshold[p]);
        hash = mix(hash, stall_low[p]);
        hash = mix(hash, stall_high[p]);
        hash = mix(hash, occupancy_low[p]);
        hash = mix(hash, occupancy_high[p]);
      end
      hash = mix(hash, longint'({event_must, event_may}));
      hash = mix(hash, longint'(pulse_cycle));
      hash = mix(hash, longint'({pulse_must, pulse_may}));
      hash = mix(hash, longint'(last_write));
      foreach (applied[id]) if (applied[id]) hash = mix(hash, longint'(id) + 64'h1_0000_0000);
      return hash;
    endfunction

    static function longint unsigned mix(longint unsigned hash, longint value);
      return (hash ^ longint'(value)) * 64'h0000_0100_0000_01B3 + 64'h9E37_79B9;
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Monitors seen from the pins
  // ------------------------------------------------------------------

  typedef struct {
    int          id;
    logic [11:0] address;
    logic [31:0] data;
    int          low;
    int          high;
    bit          optional;
    bit          lost;
  } monitor_write_t;

  typedef struct {
    int          id;
    logic [11:0] address;
    int          low;
  } monitor_read_t;

  // The bench gives the stall and occupancy of every port in each cycle
  // of the arbitration state, and closes each core edge two cycles behind
  // the pins. The edge at which an AHB-Lite access reaches the register
  // file is not seen at the pins, so the model keeps every state that the
  // accesses in flight allow, and drops those that pm_event or a read
  // rules out.
  class mcb_monitor_model;
    mcb_monitor_state states [$];
    monitor_write_t   writes [$];
    monitor_read_t    reads  [$];

    int first_cycle;
    int next_cycle;
    bit restart;
    int stall_low_sum  [MONITORS][HISTORY_CYCLES];
    int stall_high_sum [MONITORS][HISTORY_CYCLES];
    int occupancy_sum  [MONITORS][HISTORY_CYCLES];

    int windows;
    int windows_unsure;
    int windows_ranged;
    int reads_checked;
    int reads_across;
    int states_most;
    bit overflow;

    function new();
      windows        = 0;
      windows_unsure = 0;
      windows_ranged = 0;
      reads_checked  = 0;
      reads_across   = 0;
      states_most    = 1;
      overflow       = 0;
      reset();
    endfunction

    function void reset();
      mcb_monitor_state fresh = new();
      states.delete();
      states.push_back(fresh);
      writes.delete();
      reads.delete();
      restart = 1;
    endfunction

    // ------------------------------------------------------------------
    // Taps
    // ------------------------------------------------------------------

    function void sample(int tap_cycle, bit stall_low [MONITORS], bit stall_high [MONITORS],
                         int occupancy [MONITORS]);
      if (restart) begin
        restart     = 0;
        first_cycle = tap_cycle;
        next_cycle  = tap_cycle;
      end
      while (next_cycle <= tap_cycle) begin
        bit now      = next_cycle == tap_cycle;
        int slot     = next_cycle % HISTORY_CYCLES;
        int previous = (next_cycle - 1) % HISTORY_CYCLES;
        for (int p = 0; p < MONITORS; p++) begin
          bit first = next_cycle == first_cycle;
          stall_low_sum[p][slot]  = (first ? 0 : stall_low_sum[p][previous]) + (now ? int'(stall_low[p]) : 0);
          stall_high_sum[p][slot] = (first ? 0 : stall_high_sum[p][previous]) + (now ? int'(stall_high[p]) : 0);
          occupancy_sum[p][slot]  = (first ? 0 : occupancy_sum[p][previous]) + (now ? occupancy[p] : 0);
        end
        next_cycle++;
      end
    endfunction

    // Sum of one port's taps over the cycles first to last. Cycles before
    // the last reset count as 0.
    function void window_sum(int port, int first, int last, output longint stall_low, output longint stall_high,
                             output longint occupancy);
      int top    = (last < next_cycle ? last : next_cycle - 1) % HISTORY_CYCLES;
      int bottom = (first - 1) % HISTORY_CYCLES;
      stall_low  = stall_low_sum[port][top];
      stall_high = stall_high_sum[port][top];
      occupancy  = occupancy_sum[port][top];
      if (first - 1 >= first_cycle) begin
        stall_low  -= stall_low_sum[port][bottom];
        stall_high -= stall_high_sum[port][bottom];
        occupancy  -= occupancy_sum[port][bottom];
      end
      if (last < first_cycle) begin
        stall_low  = 0;
        stall_high = 0;
        occupancy  = 0;
      end
    endfunction

    // ------------------------------------------------------------------
    // Core edges
    // ------------------------------------------------------------------

    // The window whose last tap cycle is t is latched at the edge ending
    // cycle t+1, against the thresholds as they stand before that edge.
    function bit latch(mcb_monitor_state state, int last);
      bit ranged = 0;
      state.event_must = '0;
      state.event_may  = '0;
      for (int p = 0; p < MONITORS; p++) begin
        longint stall_low;
        longint stall_high;
        longint occupancy;
        window_sum(p, last - state.window + 1, last, stall_low, stall_high, occupancy);
        state.stall_low[p]      = stall_low;
        state.stall_high[p]     = stall_high;
        state.occupancy_low[p]  = occupancy;
        state.occupancy_high[p] = occupancy;
        if (state.stall_threshold[p] != 0) begin
          state.event_must[p] = stall_low >= state.stall_threshold[p];
          state.event_may[p]  = stall_high >= state.stall_threshold[p];
        end
        if (state.occupancy_threshold[p] != 0) begin
          state.event_must[16 + p] = occupancy >= state.occupancy_threshold[p];
          state.event_may[16 + p]  = occupancy >= state.occupancy_threshold[p];
        end
        if (stall_low != stall_high) ranged = 1;
      end
      state.pulse_cycle = last + EVENT_LAG;
      state.pulse_must  = state.event_must[11:0] | state.event_must[27:16];
      state.pulse_may   = state.event_may[11:0] | state.event_may[27:16];
      return ranged;
    endfunction

    function void apply(mcb_monitor_state state, monitor_write_t write, int edge_cycle);
      logic [31:0] data = write.data;
      int          port = monitor_port(write.address);
      state.applied[write.id] = 1;
      state.last_write        = write.id;
      if (write.address == ADDR_MON_WINDOW) begin
        state.window   = int'(data & WINDOW_FIELD);
        state.next_end = edge_cycle + state.window;
      end else if (write.address < ADDR_MON_OCC_THRESHOLD) begin
        state.stall_threshold[port] = longint'(data & STALL_FIELD);
      end else if (write.address < ADDR_MON_STALL) begin
        state.occupancy_threshold[port] = longint'(data & OCCUPANCY_FIELD);
      end
    endfunction

    function int next_write(mcb_monitor_state state);
      foreach (writes[k]) if (writes[k].id > state.last_write) return k;
      return -1;
    endfunction

    // Closes the edge that ends the given cycle: window ends first, then
    // at most one write in bus order for each state.
    function void close_edge(int edge_cycle);
      mcb_monitor_state next [$];
      bit               split       = 0;
      bit               latched     = 0;
      bit               all_latched = 1;
      bit               ranged      = 0;

      foreach (states[k]) begin
        mcb_monitor_state state = states[k];
        if (state.window != 0 && state.next_end == edge_cycle - 1) begin
          if (latch(state, edge_cycle - 1)) ranged = 1;
          state.next_end += state.window;
          latched = 1;
        end else begin
          all_latched = 0;
        end
      end
      if (latched && all_latched) windows++;
      if (latched && !all_latched) windows_unsure++;
      if (ranged) windows_ranged++;

      foreach (states[k]) begin
        mcb_monitor_state state = states[k];
        int index = next_write(state);
        while (index >= 0 && writes[index].lost) begin
          state.last_write = writes[index].id;
          index = next_write(state);
        end
        if (index < 0 || writes[index].low > edge_cycle) begin
          next.push_back(state);
          continue;
        end
        if (edge_cycle >= writes[index].high && !writes[index].optional) begin
          apply(state, writes[index], edge_cycle);
          next.push_back(state);
        end else begin
          mcb_monitor_state other = state.copy();
          apply(other, writes[index], edge_cycle);
          if (edge_cycle >= writes[index].high) state.last_write = writes[index].id;
          next.push_back(state);
          next.push_back(other);
          split = 1;
        end
      end
      states = next;
      if (split || (latched && states.size() > 1)) merge();

      while (writes.size() != 0) begin
        bit resolved = 1;
        foreach (states[k]) if (states[k].last_write < writes[0].id) resolved = 0;
        if (!resolved) break;
        foreach (states[k]) states[k].applied.delete(writes[0].id);
        void'(writes.pop_front());
      end

      foreach (reads[r])
        if (reads[r].low <= edge_cycle + 1)
          foreach (states[k]) states[k].note(reads[r].id, reads[r].address);
    endfunction

    function void merge();
      int               index [longint unsigned];
      mcb_monitor_state kept [$];
      foreach (states[k]) begin
        longint unsigned key = states[k].signature();
        if (index.exists(key)) begin
          kept[index[key]].absorb(states[k]);
        end else begin
          index[key] = kept.size();
          kept.push_back(states[k]);
        end
      end
      states = kept;
      if (states.size() > states_most) states_most = states.size();
      if (states.size() > STATES_MAX) begin
        overflow = 1;
        while (states.size() > STATES_MAX) void'(states.pop_back());
      end
    endfunction

    // ------------------------------------------------------------------
    // pm_event
    // ------------------------------------------------------------------

    function bit check_pulse(int cycle, logic [11:0] seen, output string expected_text);
      mcb_monitor_state kept [$];
      logic [11:0]      must;
      logic [11:0]      may;
      expected_text = "";
      foreach (states[k]) begin
        must = states[k].pulse_cycle == cycle ? states[k].pulse_must : '0;
        may  = states[k].pulse_cycle == cycle ? states[k].pulse_may : '0;
        if ((must & ~seen) == 0 && (seen & ~may) == 0) kept.push_back(states[k]);
      end
      if (kept.size() == 0) begin
        must = states[0].pulse_cycle == cycle ? states[0].pulse_must : '0;
        may  = states[0].pulse_cycle == cycle ? states[0].pulse_may : '0;
        expected_text = may == must ? $sformatf("%03h", must) : $sformatf("%03h with %03h free", must, may & ~must);
        if (states.size() > 1) expected_text = {expected_text, $sformatf(" (or %0d other phases)", states.size() - 1)};
        return 0;
      end
      states = kept;
      return 1;
    endfunction

    // ------------------------------------------------------------------
    // AHB-Lite accesses
    // ------------------------------------------------------------------

    // An access enters its data phase: it cannot reach the register file
    // before the given cycle.
    function void access_start(int id, bit write, logic [11:0] address, logic [31:0] data, int low);
      if (write) begin
        monitor_write_t item;
        if (!monitor_writable(address)) return;
        item.id       = id;
        item.address  = address;
        item.data     = data;
        item.low      = low;
        item.high     = NEVER;
        item.optional = 0;
        item.lost     = 0;
        writes.push_back(item);
      end else begin
        monitor_read_t item;
        item.id      = id;
        item.address = address;
        item.low     = low;
        reads.push_back(item);
      end
    endfunction

    // A write answered OKAY has been applied by the given cycle.
    function void write_done(int id, int high);
      foreach (writes[k]) if (writes[k].id == id) writes[k].high = high;
    endfunction

    // A write cut off by a fabric reset is applied by the given cycle or
    // never.
    function void write_abandoned(int id, int high);
      foreach (writes[k]) begin
        if (writes[k].id == id) begin
          writes[k].high     = high;
          writes[k].optional = 1;
        end
      end
    endfunction

    // A write answered ERROR was never applied. Returns 0 when every
    // state had applied it.
    function bit write_lost(int id);
      mcb_monitor_state kept [$];
      foreach (writes[k]) if (writes[k].id == id) writes[k].lost = 1;
      foreach (states[k]) if (!(states[k].applied.exists(id) && states[k].applied[id])) kept.push_back(states[k]);
      if (kept.size() == 0) return 0;
      states = kept;
      return 1;
    endfunction

    function void read_drop(int id);
      foreach (reads[r]) begin
        if (reads[r].id == id) begin
          reads.delete(r);
          break;
        end
      end
      foreach (states[k]) begin
        states[k].seen_low.delete(id);
        states[k].seen_high.delete(id);
      end
    endfunction

    // Checks a read answered OKAY against every state. Returns 2 for a
    // read that the model does not hold (met by a core reset).
    function int check_read(int id, logic [11:0] address, logic [31:0] data, output string expected_text);
      mcb_monitor_state kept [$];
      longint           low_values [$];
      longint           high_values [$];
      bit               known = 0;

      expected_text = "";
      foreach (reads[r]) if (reads[r].id == id) known = 1;
      if (!known) return 2;

      foreach (states[k]) begin
        longint lows  [$];
        longint highs [$];
        if (states[k].allows(id, address, data)) kept.push_back(states[k]);
        if (states[k].seen_low.exists(id)) begin
          lows  = states[k].seen_low[id];
          highs = states[k].seen_high[id];
        end
        foreach (lows[m]) begin
          bit found = 0;
          foreach (low_values[n]) if (low_values[n] == lows[m] && high_values[n] == highs[m]) found = 1;
          if (!found) begin
            low_values.push_back(lows[m]);
            high_values.push_back(highs[m]);
          end
        end
      end
      read_drop(id);
      reads_checked++;
      if (low_values.size() > 1) reads_across++;
      if (kept.size() == 0) begin
        foreach (low_values[n]) begin
          if (n == 6) begin
            expected_text = {expected_text, " ..."};
            break;
          end
          if (n != 0) expected_text = {expected_text, " or "};
          if (address == ADDR_MON_EVENT)
            expected_text = {expected_text, $sformatf("%08h with %08h free", 32'(low_values[n]),
                                                       32'(high_values[n] & ~low_values[n]))};
          else if (low_values[n] == high_values[n])
            expected_text = {expected_text, $sformatf("%0d", low_values[n])};
          else
            expected_text = {expected_text, $sformatf("%0d to %0d", low_values[n], high_values[n])};
        end
        if (low_values.size() == 0) expected_text = "no read in flight";
        return 0;
      end
      states = kept;
      return 1;
    endfunction
  endclass

endpackage
