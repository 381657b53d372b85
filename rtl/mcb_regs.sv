// ----------------------------------------------------------------------------
// mcb_regs.sv : configuration and error status registers
// ----------------------------------------------------------------------------

module mcb_regs #(
  parameter int BARRIER_SLOTS = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req_valid,
  input  logic [42:0] req_data,
  output logic        req_pop,
  output logic        rsp_push,
  output logic [32:0] rsp_data,
  input  logic        rsp_full,
  output logic [31:0] queue_depth,
  output logic [5:0]  slot_count,
`ifdef MCB_MONITORS
  output logic              monitor_run,
  output logic              window_first,
  output logic              window_last,
  output logic              window_latched,
  output logic [11:0][15:0] stall_threshold,
  output logic [11:0][21:0] occupancy_threshold,
  input  logic [11:0][15:0] monitor_stall,
  input  logic [11:0][21:0] monitor_occupancy,
  input  logic [11:0]       stall_flag,
  input  logic [11:0]       occupancy_flag,
`endif
  input  logic [3:0]  err_parity_in,
  input  logic [3:0]  err_parity_buf,
  input  logic [3:0]  err_empty_mask,
  input  logic [3:0]  err_no_credit,
  input  logic [15:0] err_slot_range,
  input  logic [7:0]  err_not_armed,
  input  logic [7:0]  err_underflow,
  input  logic [7:0]  err_arm_busy,
  input  logic [7:0]  err_arm_zero,
  input  logic [7:0]  err_credit_over
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

`ifdef MCB_MONITORS
  localparam logic [7:0]  REVISION         = 8'h01;
`else
  localparam logic [7:0]  REVISION         = 8'h00;
`endif

  localparam logic [9:0]  ADDR_ID          = 10'h000;
  localparam logic [9:0]  ADDR_PARAMS      = 10'h001;
  localparam logic [9:0]  ADDR_QUEUE_DEPTH = 10'h002;
  localparam logic [9:0]  ADDR_SLOT_COUNT  = 10'h003;
  localparam logic [9:0]  ADDR_ERR_STATUS  = 10'h004;
  localparam logic [5:0]  ADDR_ERR_COUNT   = 6'h01;

  localparam int          CLASSES          = 10;
  localparam logic [31:0] ID_VALUE         = {24'h4D4342, REVISION};
  localparam logic [31:0] PARAMS_VALUE     = {16'h0000, 4'd8, 4'd4, 2'b00, 6'(BARRIER_SLOTS)};
  localparam logic [31:0] DEPTH_RESET      = 32'h8888_8888;
  localparam logic [31:0] SLOTS_MAXIMUM    = 32'(BARRIER_SLOTS);

`ifdef MCB_MONITORS
  localparam logic [9:0]  ADDR_MON_WINDOW          = 10'h040;
  localparam logic [9:0]  ADDR_MON_EVENT           = 10'h041;
  localparam logic [5:0]  ADDR_MON_STALL_THRESHOLD = 6'h05;
  localparam logic [5:0]  ADDR_MON_OCC_THRESHOLD   = 6'h06;
  localparam logic [5:0]  ADDR_MON_STALL           = 6'h07;
  localparam logic [5:0]  ADDR_MON_OCC             = 6'h08;

  localparam int          MONITORS                 = 12;
`endif

  // --------------------------------------------------------------------------
  // Request decode
  // --------------------------------------------------------------------------

  logic        access;
  logic        write;
  logic [9:0]  address;
  logic [31:0] wdata;
  logic [3:0]  count_index;

  assign access      = req_valid & !rsp_full;
  assign write       = req_data[42];
  assign address     = req_data[41:32];
  assign wdata       = req_data[31:0];
  assign count_index = address[3:0];

  assign req_pop  = access;
  assign rsp_push = access;

  logic hit_id;
  logic hit_params;
  logic hit_depth;
  logic hit_slots;
  logic hit_status;
  logic hit_count;
  logic mapped;

  assign hit_id     = address == ADDR_ID;
  assign hit_params = address == ADDR_PARAMS;
  assign hit_depth  = address == ADDR_QUEUE_DEPTH;
  assign hit_slots  = address == ADDR_SLOT_COUNT;
  assign hit_status = address == ADDR_ERR_STATUS;
  assign hit_count  = (address[9:4] == ADDR_ERR_COUNT) && (count_index < 4'(CLASSES));

`ifdef MCB_MONITORS
  logic [3:0] monitor_index;
  logic       index_mapped;
  logic       hit_window;
  logic       hit_event;
  logic       hit_stall_threshold;
  logic       hit_occupancy_threshold;
  logic       hit_stall;
  logic       hit_occupancy;

  assign monitor_index           = address[3:0];
  assign index_mapped            = monitor_index < 4'(MONITORS);
  assign hit_window              = address == ADDR_MON_WINDOW;
  assign hit_event               = address == ADDR_MON_EVENT;
  assign hit_stall_threshold     = (address[9:4] == ADDR_MON_STALL_THRESHOLD) && index_mapped;
  assign hit_occupancy_threshold = (address[9:4] == ADDR_MON_OCC_THRESHOLD) && index_mapped;
  assign hit_stall               = (address[9:4] == ADDR_MON_STALL) && index_mapped;
  assign hit_occupancy           = (address[9:4] == ADDR_MON_OCC) && index_mapped;
  assign mapped                  = hit_id | hit_params | hit_depth | hit_slots | hit_status | hit_count
                                 | hit_window | hit_event | hit_stall_threshold | hit_occupancy_threshold
                                 | hit_stall | hit_occupancy;
`else
  assign mapped     = hit_id | hit_params | hit_depth | hit_slots | hit_status | hit_count;
`endif

  // Field checks
  logic depth_valid;
  logic slots_valid;
  logic error;

  assign depth_valid = &{|wdata[31:28], |wdata[27:24], |wdata[23:20], |wdata[19:16],
                         |wdata[15:12], |wdata[11:8],  |wdata[7:4],   |wdata[3:0]};
  assign slots_valid = (wdata != '0) && (wdata <= SLOTS_MAXIMUM);
  assign error       = !mapped
                     | (write & hit_depth & !depth_valid)
                     | (write & hit_slots & !slots_valid);

  // Write strobes
  logic                 write_ok;
  logic                 depth_write;
  logic                 slots_write;
  logic [CLASSES-1:0]   status_clear;
  logic [CLASSES-1:0]   count_clear;

  assign write_ok     = access & write & !error;
  assign depth_write  = write_ok & hit_depth;
  assign slots_write  = write_ok & hit_slots;
  assign status_clear = (write_ok & hit_status) ? wdata[CLASSES-1:0] : '0;

  always_comb begin
    for (int k = 0; k < CLASSES; k++) begin
      count_clear[k] = write_ok & hit_count & (count_index == 4'(k));
    end
  end

  // --------------------------------------------------------------------------
  // Configuration bank
  // --------------------------------------------------------------------------

  logic config_clk;

  mcb_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (depth_write | slots_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      queue_depth <= DEPTH_RESET;
      slot_count  <= 6'(BARRIER_SLOTS);
    end else begin
      if (depth_write) begin
        queue_depth <= wdata;
      end
      if (slots_write) begin
        slot_count <= wdata[5:0];
      end
    end
  end

`ifdef MCB_MONITORS
  // --------------------------------------------------------------------------
  // Monitor window and thresholds
  // --------------------------------------------------------------------------

  // Each register has a clock gate of its own, so the flops load wdata
  // directly and need no hold select.
  logic        window_write;
  logic        window_length_clk;
  logic [15:0] window_length;

  assign window_write = write_ok & hit_window;

  mcb_clock_gate u_window_length_gate (
    .clk         (clk),
    .enable      (window_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_length_clk)
  );

  always_ff @(posedge window_length_clk) begin
    if (!rst_n) begin
      window_length <= '0;
    end else begin
      window_length <= wdata[15:0];
    end
  end

  for (genvar p = 0; p < MONITORS; p++) begin : gen_threshold
    logic        stall_write;
    logic        occupancy_write;
    logic        stall_clk;
    logic        occupancy_clk;
    logic [15:0] stored_stall;
    logic [21:0] stored_occupancy;

    assign stall_write     = write_ok & hit_stall_threshold & (monitor_index == 4'(p));
    assign occupancy_write = write_ok & hit_occupancy_threshold & (monitor_index == 4'(p));

    mcb_clock_gate u_stall_gate (
      .clk         (clk),
      .enable      (stall_write | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (stall_clk)
    );

    mcb_clock_gate u_occupancy_gate (
      .clk         (clk),
      .enable      (occupancy_write | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (occupancy_clk)
    );

    always_ff @(posedge stall_clk) begin
      if (!rst_n) begin
        stored_stall <= '0;
      end else begin
        stored_stall <= wdata[15:0];
      end
    end

    always_ff @(posedge occupancy_clk) begin
      if (!rst_n) begin
        stored_occupancy <= '0;
      end else begin
        stored_occupancy <= wdata[21:0];
      end
    end

    assign stall_threshold[p]     = stored_stall;
    assign occupancy_threshold[p] = stored_occupancy;
  end

  // --------------------------------------------------------------------------
  // Monitor window sequencer
  // --------------------------------------------------------------------------

  // A write spends one priming cycle so that the monitors' tap registers,
  // which are clock-gated while the monitors are stopped, hold current
  // values when the first window cycle is counted.
  logic        window_clk;
  logic        window_prime;
  logic        window_reload;
  logic [15:0] window_count;

  assign window_reload = window_prime | window_last;

  mcb_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (monitor_run | window_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      monitor_run  <= 1'b0;
      window_prime <= 1'b0;
      window_first <= 1'b0;
      window_last  <= 1'b0;
      window_count <= '0;
    end else if (window_write) begin
      monitor_run  <= wdata[15:0] != '0;
      window_prime <= wdata[15:0] != '0;
      window_first <= 1'b0;
      window_last  <= 1'b0;
    end else begin
      window_prime <= 1'b0;
      window_first <= window_reload;
      if (window_reload) begin
        window_count <= window_length - 16'd1;
        window_last  <= window_length == 16'd1;
      end else begin
        window_count <= window_count - 16'd1;
        window_last  <= window_count == 16'd1;
      end
    end
  end

  // A write of 0 at a latch edge stops the window clock, so the pulse that
  // follows the latch is registered on the free-running clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_latched <= 1'b0;
    end else begin
      window_latched <= window_last;
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Error input register
  // --------------------------------------------------------------------------

  logic [3:0]  parity_in_q;
  logic [3:0]  parity_buf_q;
  logic [3:0]  empty_mask_q;
  logic [3:0]  no_credit_q;
  logic [15:0] slot_range_q;
  logic [7:0]  not_armed_q;
  logic [7:0]  underflow_q;
  logic [7:0]  arm_busy_q;
  logic [7:0]  arm_zero_q;
  logic [7:0]  credit_over_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_in_q   <= '0;
      parity_buf_q  <= '0;
      empty_mask_q  <= '0;
      no_credit_q   <= '0;
      slot_range_q  <= '0;
      not_armed_q   <= '0;
      underflow_q   <= '0;
      arm_busy_q    <= '0;
      arm_zero_q    <= '0;
      credit_over_q <= '0;
    end else begin
      parity_in_q   <= err_parity_in;
      parity_buf_q  <= err_parity_buf;
      empty_mask_q  <= err_empty_mask;
      no_credit_q   <= err_no_credit;
      slot_range_q  <= err_slot_range;
      not_armed_q   <= err_not_armed;
      underflow_q   <= err_underflow;
      arm_busy_q    <= err_arm_busy;
      arm_zero_q    <= err_arm_zero;
      credit_over_q <= err_credit_over;
    end
  end

  logic [15:0] class_source [CLASSES];

  assign class_source[0] = {12'h000, parity_in_q};
  assign class_source[1] = {12'h000, parity_buf_q};
  assign class_source[2] = {12'h000, empty_mask_q};
  assign class_source[3] = {12'h000, no_credit_q};
  assign class_source[4] = slot_range_q;
  assign class_source[5] = {8'h00, not_armed_q};
  assign class_source[6] = {8'h00, underflow_q};
  assign class_source[7] = {8'h00, arm_busy_q};
  assign class_source[8] = {8'h00, arm_zero_q};
  assign class_source[9] = {8'h00, credit_over_q};

  // --------------------------------------------------------------------------
  // Status and counters
  // --------------------------------------------------------------------------

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [4:0] total;
    total = '0;
    for (int i = 0; i < 16; i++) begin
      total = total + 5'(bits[i]);
    end
    return total;
  endfunction

  logic [CLASSES-1:0] status;
  logic [15:0]        count [CLASSES];

  always_ff @(posedge clk) begin
    for (int k = 0; k < CLASSES; k++) begin
      if (!rst_n) begin
        status[k] <= 1'b0;
      end else begin
        status[k] <= (|class_source[k]) | (status[k] & !status_clear[k]);
      end
    end
  end

  // A clear in the cycle of an event keeps that cycle's events.
  always_ff @(posedge clk) begin
    for (int k = 0; k < CLASSES; k++) begin
      logic [4:0]  events;
      logic [16:0] sum;
      events = count_ones(class_source[k]);
      sum    = {1'b0, count[k]} + {12'h000, events};
      if (!rst_n) begin
        count[k] <= '0;
      end else if (count_clear[k]) begin
        count[k] <= {11'h000, events};
      end else if (sum[16]) begin
        count[k] <= 16'hFFFF;
      end else begin
        count[k] <= sum[15:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data and response
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end
    if (hit_params) begin
      read_value = PARAMS_VALUE;
    end
    if (hit_depth) begin
      read_value = queue_depth;
    end
    if (hit_slots) begin
      read_value = {26'h0000000, slot_count};
    end
    if (hit_status) begin
      read_value = {22'h000000, status};
    end
    for (int k = 0; k < CLASSES; k++) begin
      if (hit_count && count_index == 4'(k)) begin
        read_value = {16'h0000, count[k]};
      end
    end
`ifdef MCB_MONITORS
    if (hit_window) begin
      read_value = {16'h0000, window_length};
    end
    if (hit_event) begin
      read_value = {4'h0, occupancy_flag, 4'h0, stall_flag};
    end
    for (int p = 0; p < MONITORS; p++) begin
      if (monitor_index == 4'(p)) begin
        if (hit_stall_threshold) begin
          read_value = {16'h0000, stall_threshold[p]};
        end
        if (hit_occupancy_threshold) begin
          read_value = {10'h000, occupancy_threshold[p]};
        end
        if (hit_stall) begin
          read_value = {16'h0000, monitor_stall[p]};
        end
        if (hit_occupancy) begin
          read_value = {10'h000, monitor_occupancy[p]};
        end
      end
    end
`endif
  end

  assign rsp_data = {error, (write | error) ? 32'h0000_0000 : read_value};

endmodule
