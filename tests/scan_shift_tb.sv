// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift test of every scan chain in the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS   = 10.0;
  localparam int  SPAN_EXTRA  = 16;
  localparam int  ERROR_LIMIT = 20;

  logic        clock = 1'b0;
  logic        scan_enable = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Functional inputs and both resets are left unknown, since a shift must
  // not depend on them.
  mcb dut (
    .core_clk (clock),
    .hclk     (clock),
    .scan_en  (scan_enable),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  `include "scan_tables.svh"

  always #(PERIOD_NS / 2.0) clock = ~clock;

  // --------------------------------------------------------------------------
  // Reference chains
  // --------------------------------------------------------------------------

  logic [TOTAL-1:0] expected = 'x;
  bit   [TOTAL-1:0] known    = '0;

  task automatic shift_reference(input logic [15:0] value);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = LENGTH[chain] - 1; position >= 0; position--) begin
        int index = OFFSET[chain] + position;
        if (position == 0) begin
          expected[index] = value[chain] ^ INVERTS[index];
          known[index]    = 1'b1;
        end else begin
          expected[index] = expected[index - 1] ^ INVERTS[index];
          known[index]    = known[index - 1];
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------

  int errors = 0;
  int checked [CHAINS][3];

  task automatic report(input string text);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $error("%s", text);
    end
  endtask

  task automatic compare(input int cycle, input int phase);
    logic [TOTAL-1:0] mismatch;

    mismatch = (observed ^ expected) & known;
    if (mismatch !== '0) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int position = 0; position < LENGTH[chain]; position++) begin
          int index = OFFSET[chain] + position;
          if (mismatch[index] !== 1'b0) begin
            report($sformatf("cycle %0d: chain %0d position %0d (%s) holds %b, expected %b",
                             cycle, chain, position, names[index], observed[index], expected[index]));
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int last = OFFSET[chain] + LENGTH[chain] - 1;
      if (known[last]) begin
        if (scan_out[chain] !== expected[last]) begin
          report($sformatf("cycle %0d: scan_out[%0d] is %b, expected %b",
                           cycle, chain, scan_out[chain], expected[last]));
        end
        checked[chain][phase]++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Flush with zeros, flush with ones, then a pseudo-random pattern
  // --------------------------------------------------------------------------

  localparam int SPAN = LONGEST + SPAN_EXTRA;

  logic [15:0] pattern [CHAINS];
  logic [15:0] value;
  int          phase;
  int          inversions;

  initial begin
    if (CHAINS > $bits(scan_in)) begin
      $fatal(1, "%0d chains for %0d scan inputs", CHAINS, $bits(scan_in));
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 16'hd2b4 ^ 16'(chain * 16'h1357);
    end

    for (int cycle = 0; cycle < 3 * SPAN; cycle++) begin
      phase = cycle / SPAN;

      // The chains now hold what the previous cycle shifted in
      @(negedge clock);
      compare(cycle, cycle == 0 ? 0 : (cycle - 1) / SPAN);

      for (int chain = 0; chain < CHAINS; chain++) begin
        case (phase)
          0:       value[chain] = 1'b0;
          1:       value[chain] = 1'b1;
          default: begin
            value[chain]   = pattern[chain][15];
            pattern[chain] = {pattern[chain][14:0],
                              pattern[chain][15] ^ pattern[chain][13] ^ pattern[chain][12] ^ pattern[chain][10]};
          end
        endcase
      end
      scan_in = value;
      shift_reference(value);
    end
    @(negedge clock);
    compare(3 * SPAN, 2);

    // Summary
    for (int chain = 0; chain < CHAINS; chain++) begin
      inversions = 0;
      for (int position = 0; position < LENGTH[chain]; position++) begin
        inversions += INVERTS[OFFSET[chain] + position];
      end
      $display("chain %2d on %s: %0d registers, scan_out %s, compared in %0d, %0d and %0d cycles",
               chain, clocks[chain], LENGTH[chain], inversions % 2 ? "inverted" : "true",
               checked[chain][0], checked[chain][1], checked[chain][2]);
      for (phase = 0; phase < 3; phase++) begin
        if (checked[chain][phase] < SPAN_EXTRA) begin
          report($sformatf("chain %0d was compared in only %0d cycles of phase %0d",
                           chain, checked[chain][phase], phase));
        end
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d registers, %0d shift cycles", CHAINS, TOTAL, 3 * SPAN);
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
