// ----------------------------------------------------------------------------
// cdc_fifo_tb.sv : replay of reset handshake traces on one FIFO
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module cdc_fifo_tb;

  localparam int WIDTH           = 32;
  localparam int DEPTH           = 4;
  localparam int POWER_UP_ROUNDS = 8;
  localparam int SETTLE_ROUNDS   = 16;
  localparam int HOLD_ROUNDS     = 24;
  localparam int FILL_ROUNDS     = 48;
  localparam int DRAIN_ROUNDS    = 16;
  localparam int WORDS           = 512;
  localparam int ERROR_LIMIT     = 10;

  // --------------------------------------------------------------------------
  // FIFO
  // --------------------------------------------------------------------------

  logic             write_clk   = 1'b0;
  logic             write_rst_n = 1'b0;
  logic             write_valid = 1'b0;
  logic [WIDTH-1:0] write_data  = 1;
  logic             write_full;
  logic             write_in_reset;
  logic             read_clk    = 1'b0;
  logic             read_rst_n  = 1'b0;
  logic             read_valid;
  logic [WIDTH-1:0] read_data;
  logic             read_pop    = 1'b0;
  logic             read_in_reset;

  mcb_cdc_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) dut (
    .write_clk      (write_clk),
    .write_rst_n    (write_rst_n),
    .write_valid    (write_valid),
    .write_data     (write_data),
    .write_full     (write_full),
    .write_in_reset (write_in_reset),
    .read_clk       (read_clk),
    .read_rst_n     (read_rst_n),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .read_pop       (read_pop),
    .read_in_reset  (read_in_reset)
  );

  // --------------------------------------------------------------------------
  // Traces
  // --------------------------------------------------------------------------

  // Counterexamples of the handshake model (Iller-MCB Block Specification,
  // section 10.3). All but the last were found on the FIFO whose local reset
  // still cleared the handshake registers (Design Review, R21), and the last
  // on a FIFO whose halves clear their pointers at their own reset pins
  // (Design Review, R18). Each step is one rising edge, W or R, followed by p
  // if that domain's reset pin is asserted for its next cycle, t if the
  // writer pushes or the reader pops at the edge, and the lines that the edge
  // takes late: q request, a acknowledge, 0 to 2 the Gray pointer bits. The
  // start steps lead from the end of power-up to the start state of the
  // trace, on the FIFO that the trace was found on.
  function automatic bit find_trace(input string name, output string start, output string steps);
    start = "";
    case (name)
      "acknowledge_of_earlier_request": begin
        start = "Rp R W W Wp R Wp Rp Rp";
        steps = "W W W R Rp R R W R R R";
      end
      "false_word": begin
        start = "Wp W Rp R W W W R R Rp W Wp Wp Rp";
        steps = "W R R W W W Wpt W Rq R R Rt";
      end
      "false_word_core_writes": begin
        start = "Wp W Rp R W W W R R Rp W Wp Wp Rp";
        steps = "R W W Rq W W W R Wpt W R W W R W W Rt";
      end
      "false_word_core_reads": begin
        start = "Wt Wt R R Rt Rpt Rp W Wp Wp";
        steps = {"W R R W R R W01 R R Wp R R W R Rp Wq R R W R R Wq R R W R R Wt R R ",
                 "W R Rt Rt"};
      end
      "running_four_pulses": begin
        steps = {"Wpt R0 Rp W R R W R R W R R Wp R R W R Rp Wq R R W R R Wq R R W R R ",
                 "Wt R R W R Rt Rt"};
      end
      "running_older_word_last": begin
        steps = "Wt Wpt W R R Rp R Wa W W R R R R W W W Wpt R W Rq W W W R Rt Rt";
      end
      "running_write_one_read_two": begin
        steps = "Wt R Wt R Rt Rpt R W W Wp W Ra R R W1 W Rp R W Ra R W Rq W Wt R W R0 R Rt";
      end
      "running_write_two_read_one": begin
        steps = "Wt Wpt W R R Rp R Wa W W R R R R W W W Wpt W Rq R R Rt";
      end
      "running_write_one_read_two_handshake": begin
        steps = "Wt Wt R R Rt Rpt R Wt Wt Wpt W Ra W W R W Ra R Rp R R R R";
      end
      "running_write_two_read_one_handshake": begin
        steps = "Wpt Wp R W R Rp W W W R Wp Rq W W R R W W W";
      end
      "pointers_at_three": begin
        start = "Wt Wt Wt R R Rt Rt Rt W W";
        steps = "Wp W R R Rt";
      end
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  typedef struct {
    bit       write_side;
    bit       pin_next;
    bit       transfer;
    bit [4:0] late;
  } step_t;

  // Returns 0 on a token it cannot read.
  function automatic bit parse(input string text, ref step_t steps[$]);
    step_t step;
    bit    open = 1'b0;
    for (int i = 0; i <= text.len(); i++) begin
      byte c = (i < text.len()) ? text.getc(i) : 8'h20;
      if (c == " ") begin
        if (open) steps.push_back(step);
        open = 1'b0;
      end else if (!open) begin
        if (c != "W" && c != "R") return 1'b0;
        step = '{write_side: c == "W", pin_next: 1'b0, transfer: 1'b0, late: '0};
        open = 1'b1;
      end else begin
        case (c)
          "p":     step.pin_next = 1'b1;
          "t":     step.transfer = 1'b1;
          "q":     step.late[0]  = 1'b1;
          "a":     step.late[1]  = 1'b1;
          "0":     step.late[2]  = 1'b1;
          "1":     step.late[3]  = 1'b1;
          "2":     step.late[4]  = 1'b1;
          default: return 1'b0;
        endcase
      end
    end
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  string trace;
  string phase = "power-up";
  int    number;
  int    errors = 0;

  // Words are numbered from 1 in the order they are pushed. A reset may lose
  // a word, but a word taken must have been written, must not be taken twice
  // or after a newer one, and must not be one that a reset dropped. A read
  // reset drops every word written so far. A word written before the write
  // half was last held is dropped when the read half next enters hold, which
  // it does only at its own reset pin or at a pointer clear.
  int pushed  = 0;
  int taken   = 0;
  int latest  = 0;
  bit read    [WORDS];
  int fresh   = 1;    // first word pushed since the write half was last held
  int dropped = 0;    // last word that a reset dropped
  int clean   = 1;    // first word pushed with both halves out of hold for good

  task automatic error(input string text);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR %s %s %0d: %s", trace, phase, number, text);
  endtask

  function automatic int fresh_unread();
    int count = 0;
    for (int word = fresh; word <= pushed; word++) count += !read[word];
    return count;
  endfunction

  // Before a write edge
  task automatic check_push();
    if (!(write_valid && !write_full)) return;
    if (fresh_unread() >= DEPTH) begin
      error($sformatf("overflow, word %0d pushed with %0d words unread", write_data, fresh_unread()));
    end
    pushed++;
  endtask

  // Before a read edge
  task automatic check_take();
    logic [WIDTH-1:0] word;
    if (!read_rst_n) dropped = pushed;
    if (!(read_pop && read_valid)) return;
    word = read_data;
    taken++;
    if ($isunknown(word) || word == 0 || word > pushed) begin
      error($sformatf("took a word that was never written (%h)", word));
      return;
    end
    if (read[word]) begin
      error($sformatf("took word %0d a second time", word));
    end else if (word <= dropped) begin
      error($sformatf("took word %0d, which a reset had dropped", word));
    end else if (word < latest) begin
      error($sformatf("took word %0d after word %0d", word, latest));
    end
    read[word] = 1'b1;
    if (word > latest) latest = word;
  endtask

  // After every edge
  task automatic track_hold(input bit read_was_held);
    if (write_in_reset) fresh = pushed + 1;
    if (read_in_reset && !read_was_held && fresh - 1 > dropped) dropped = fresh - 1;
    if (write_in_reset || read_in_reset || !write_rst_n || !read_rst_n) clean = pushed + 1;
  endtask

  // --------------------------------------------------------------------------
  // Edges
  // --------------------------------------------------------------------------

  task automatic clock_edge(input bit write_side, input bit transfer, input bit pin_next);
    bit read_was_held = read_in_reset;
    if (write_side) begin
      write_valid = transfer;
      #1 check_push();
      #1 write_clk = 1'b1;
      #1 write_rst_n = !pin_next;
    end else begin
      read_pop = transfer;
      #1 check_take();
      #1 read_clk = 1'b1;
      #1 read_rst_n = !pin_next;
    end
    track_hold(read_was_held);
    write_data = pushed + 1;
    #1 write_clk = 1'b0;
    read_clk = 1'b0;
    #1;
  endtask

  // A late capture is set on the capturing synchronizers just before the
  // preceding edge of the other clock, the edge that changes the line.
  task automatic schedule_late(input bit write_side, input bit [4:0] late);
    if (write_side) begin
      dut.u_write_handshake_sync.late = {late[0], late[1]};
      dut.u_read_pointer_sync.late    = late[4:2];
    end else begin
      dut.u_read_handshake_sync.late  = {late[0], late[1]};
      dut.u_write_pointer_sync.late   = late[4:2];
    end
  endtask

  task automatic replay(input string name, ref step_t steps[$]);
    phase = name;
    foreach (steps[k]) begin
      number = k + 1;
      if (k == 0 && steps[k].late != 0) error("a late capture must follow an edge of the other clock");
      if (k + 1 < steps.size() && steps[k+1].late != 0) begin
        if (steps[k+1].write_side == steps[k].write_side) begin
          error("a late capture must follow an edge of the other clock");
        end
        schedule_late(steps[k+1].write_side, steps[k+1].late);
      end
      clock_edge(steps[k].write_side, steps[k].transfer, steps[k].pin_next);
      if (steps[k].late != 0) schedule_late(steps[k].write_side, '0);
    end
  endtask

  // Each round is one edge of each clock. The reader pops at every
  // pop_period-th round, never if it is 0.
  task automatic rounds(input int count, input bit push, input int pop_period, input bit pin_next);
    for (int round = 1; round <= count; round++) begin
      number++;
      clock_edge(1'b1, push, pin_next);
      clock_edge(1'b0, pop_period != 0 && round % pop_period == 0, pin_next);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    string start_text;
    string steps_text;
    step_t start_steps[$];
    step_t trace_steps[$];

    if (!$value$plusargs("trace=%s", trace)) trace = "";
    if (!find_trace(trace, start_text, steps_text)) begin
      $display("REPLAY FAIL: no trace named '%s'", trace);
      $finish;
    end
    if (!parse(start_text, start_steps) || !parse(steps_text, trace_steps)) begin
      $display("REPLAY FAIL %s: unreadable step", trace);
      $finish;
    end
    $display("%s: %0d start steps, %0d steps", trace, start_steps.size(), trace_steps.size());

    // Power-up, both resets held together
    number = 0;
    rounds(POWER_UP_ROUNDS - 1, 1'b0, 0, 1'b1);
    rounds(1, 1'b0, 0, 1'b0);
    phase = "settle";
    number = 0;
    rounds(SETTLE_ROUNDS, 1'b0, 0, 1'b0);

    replay("start step", start_steps);
    replay("step", trace_steps);

    // Tail without resets. Both halves must leave hold within the model's
    // bound, and every word pushed after that must arrive.
    phase = "tail round";
    number = 0;
    rounds(HOLD_ROUNDS + 1, 1'b1, 2, 1'b0);
    if (write_in_reset) error($sformatf("write half still held %0d rounds after the resets", HOLD_ROUNDS));
    if (read_in_reset) error($sformatf("read half still held %0d rounds after the resets", HOLD_ROUNDS));
    rounds(FILL_ROUNDS - HOLD_ROUNDS - 1, 1'b1, 2, 1'b0);
    rounds(DRAIN_ROUNDS, 1'b0, 1, 1'b0);
    if (write_in_reset || read_in_reset) error("a half was held again without a reset");
    for (int word = clean; word <= pushed; word++) begin
      if (!read[word]) error($sformatf("word %0d, pushed with both halves out of hold, was lost", word));
    end

    $display("%s: %0d words pushed, %0d taken, %0d pushed after the last hold", trace, pushed, taken,
             pushed - clean + 1);
    if (errors == 0) begin
      $display("REPLAY PASS %s", trace);
    end else begin
      $display("REPLAY FAIL %s: %0d errors", trace, errors);
    end
    $finish;
  end

endmodule
