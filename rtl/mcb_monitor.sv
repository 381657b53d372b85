// ----------------------------------------------------------------------------
// mcb_monitor.sv : credit-stall and occupancy monitor of one port
// ----------------------------------------------------------------------------

module mcb_monitor #(
  parameter int TAP_WIDTH       = 9,
  parameter int OCCUPANCY_WIDTH = 7,
  parameter int OCCUPANCY_LIMIT = 64
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       monitor_run,
  input  logic                       window_first,
  input  logic                       window_last,
  input  logic                       window_latched,
  input  logic [15:0]                stall_threshold,
  input  logic [21:0]                occupancy_threshold,

  input  logic [TAP_WIDTH-1:0]       tap,
  output logic [TAP_WIDTH-1:0]       tap_q,
  input  logic [OCCUPANCY_WIDTH-1:0] occupancy,
  input  logic                       stall,

  output logic [15:0]                stall_count,
  output logic [21:0]                occupancy_sum,
  output logic                       stall_flag,
  output logic                       occupancy_flag,
  output logic                       pm_event
);

  // A window lasts at most 65,535 cycles, so the stall count fits 16 bits
  // and the occupancy sum is as wide as its own maximum. Neither can wrap,
  // so there is no saturation stage.
  localparam int SUM_WIDTH = $clog2(OCCUPANCY_LIMIT * 65535 + 1);

  // --------------------------------------------------------------------------
  // Taps and accumulators
  // --------------------------------------------------------------------------

  logic                       run_clk;
  logic [OCCUPANCY_WIDTH-1:0] occupancy_q;
  logic [15:0]                stall_accumulator;
  logic [SUM_WIDTH-1:0]       occupancy_accumulator;
  logic [15:0]                stall_next;
  logic [SUM_WIDTH-1:0]       occupancy_next;

  mcb_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (monitor_run | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  assign stall_next     = (window_first ? '0 : stall_accumulator) + 16'(stall);
  assign occupancy_next = (window_first ? '0 : occupancy_accumulator) + SUM_WIDTH'(occupancy_q);

  // Each tapped net gets one flop load here, and other monitors read the
  // registered copy.
  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      tap_q                 <= '0;
      occupancy_q           <= '0;
      stall_accumulator     <= '0;
      occupancy_accumulator <= '0;
    end else begin
      tap_q                 <= tap;
      occupancy_q           <= occupancy;
      stall_accumulator     <= stall_next;
      occupancy_accumulator <= occupancy_next;
    end
  end

  // --------------------------------------------------------------------------
  // Window results and event flags
  // --------------------------------------------------------------------------

  logic                 result_clk;
  logic [SUM_WIDTH-1:0] occupancy_result;
  logic                 stall_over;
  logic                 occupancy_over;

  mcb_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (window_last | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // A threshold of 0 never raises its flag
  assign stall_over     = (stall_threshold != '0) & (stall_next >= stall_threshold);
  assign occupancy_over = (occupancy_threshold != '0) & (22'(occupancy_next) >= occupancy_threshold);

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      stall_count      <= '0;
      occupancy_result <= '0;
      stall_flag       <= 1'b0;
      occupancy_flag   <= 1'b0;
    end else begin
      stall_count      <= stall_next;
      occupancy_result <= occupancy_next;
      stall_flag       <= stall_over;
      occupancy_flag   <= occupancy_over;
    end
  end

  assign occupancy_sum = 22'(occupancy_result);

  // --------------------------------------------------------------------------
  // Event pin register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pm_event <= 1'b0;
    end else begin
      pm_event <= window_latched & (stall_flag | occupancy_flag);
    end
  end

endmodule
