// ----------------------------------------------------------------------------
// mcb_ingress.sv : L2 ingress port, flit buffer and head queue
// ----------------------------------------------------------------------------

module mcb_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         l2_valid,
  input  logic [127:0] l2_data,
  input  logic [15:0]  l2_be,
  input  logic [15:0]  l2_parity,
  input  logic [31:0]  l2_header,
  output logic         l2_credit,

  output logic         head_valid,
  output logic [7:0]   head_mask,
  input  logic [7:0]   grant,
  input  logic         pop,
  output logic [6:0]   held_count,

  output logic [127:0] launch_data,
  output logic [15:0]  launch_be,
  output logic [15:0]  launch_parity,
  output logic [17:0]  launch_offset,
  output logic         launch_last,
  output logic [4:0]   launch_slot,
  output logic [4:0]   launch_bytes,

  output logic         err_parity_in,
  output logic         err_parity_buf,
  output logic         err_empty_mask,
  output logic         err_no_credit
);

  function automatic logic [15:0] byte_parity(input logic [127:0] data);
    for (int lane = 0; lane < 16; lane++) begin
      byte_parity[lane] = ^data[8*lane +: 8];
    end
  endfunction

  function automatic logic [4:0] byte_count(input logic [15:0] be);
    byte_count = '0;
    for (int lane = 0; lane < 16; lane++) begin
      byte_count = byte_count + 5'(be[lane]);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic         pin_valid;
  logic [127:0] pin_data;
  logic [15:0]  pin_be;
  logic [15:0]  pin_parity;
  logic [31:0]  pin_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid  <= 1'b0;
      pin_data   <= '0;
      pin_be     <= '0;
      pin_parity <= '0;
      pin_header <= '0;
    end else begin
      pin_valid  <= l2_valid;
      pin_data   <= l2_data;
      pin_be     <= l2_be;
      pin_parity <= l2_parity;
      pin_header <= l2_header;
    end
  end

  // --------------------------------------------------------------------------
  // Admission and buffer write
  // --------------------------------------------------------------------------

  logic       mask_empty;
  logic       buffer_full;
  logic       write_accept;
  logic       drop_empty;
  logic       drop_full;
  logic [6:0] write_pointer;

  assign mask_empty   = pin_header[7:0] == '0;
  // held_count never exceeds 64, so its top bit alone marks a full buffer
  assign buffer_full  = held_count[6];
  assign write_accept = pin_valid & !mask_empty & !buffer_full;
  assign drop_empty   = pin_valid & mask_empty;
  assign drop_full    = pin_valid & !mask_empty & buffer_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_parity_in  <= 1'b0;
      err_empty_mask <= 1'b0;
      err_no_credit  <= 1'b0;
    end else begin
      err_parity_in  <= pin_valid & (pin_parity != byte_parity(pin_data));
      err_empty_mask <= drop_empty;
      err_no_credit  <= drop_full;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer read issue
  // --------------------------------------------------------------------------

  logic [6:0] read_pointer;
  logic       read_issue;
  logic       read_in_flight;
  logic [1:0] queue_count;
  logic       queue_room;

  // Entries held plus the read in flight stay below three, from registered
  // state only, so the head queue never overflows.
  assign queue_room = (queue_count < 2'd2) | ((queue_count == 2'd2) & !read_in_flight);
  assign read_issue = (write_pointer != read_pointer) & queue_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      read_in_flight <= 1'b0;
    end else begin
      write_pointer  <= write_pointer + 7'(write_accept);
      read_pointer   <= read_pointer + 7'(read_issue);
      read_in_flight <= read_issue;
    end
  end

  // --------------------------------------------------------------------------
  // Flit buffer
  // --------------------------------------------------------------------------

  logic [63:0] buffer_low_data;
  logic [63:0] buffer_high_data;
  logic [63:0] buffer_header_data;

  mcb_sram_64x64 u_buffer_low (
    .clk           (clk),
    .write_enable  (write_accept),
    .write_address (write_pointer[5:0]),
    .write_data    (pin_data[63:0]),
    .read_enable   (read_issue),
    .read_address  (read_pointer[5:0]),
    .read_data     (buffer_low_data)
  );

  mcb_sram_64x64 u_buffer_high (
    .clk           (clk),
    .write_enable  (write_accept),
    .write_address (write_pointer[5:0]),
    .write_data    (pin_data[127:64]),
    .read_enable   (read_issue),
    .read_address  (read_pointer[5:0]),
    .read_data     (buffer_high_data)
  );

  mcb_sram_64x64 u_buffer_header (
    .clk           (clk),
    .write_enable  (write_accept),
    .write_address (write_pointer[5:0]),
    .write_data    ({pin_header, pin_be, pin_parity}),
    .read_enable   (read_issue),
    .read_address  (read_pointer[5:0]),
    .read_data     (buffer_header_data)
  );

  // --------------------------------------------------------------------------
  // Head queue entries
  // --------------------------------------------------------------------------

  logic [2:0]        tail;
  logic [2:0]        front;
  logic [2:0][127:0] entry_data;
  logic [2:0][15:0]  entry_be;
  logic [2:0][15:0]  entry_parity;
  logic [2:0][31:0]  entry_header;
  logic [2:0][4:0]   entry_bytes;

  for (genvar slot = 0; slot < 3; slot++) begin : gen_entry
    logic         entry_clock;
    logic [127:0] stored_data;
    logic [15:0]  stored_be;
    logic [15:0]  stored_parity;
    logic [31:0]  stored_header;
    logic [4:0]   stored_bytes;

    mcb_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((read_in_flight & tail[slot]) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (!rst_n) begin
        stored_data   <= '0;
        stored_be     <= '0;
        stored_parity <= '0;
        stored_header <= '0;
        stored_bytes  <= '0;
      end else begin
        stored_data   <= {buffer_high_data, buffer_low_data};
        stored_be     <= buffer_header_data[31:16];
        stored_parity <= buffer_header_data[15:0];
        stored_header <= buffer_header_data[63:32];
        stored_bytes  <= byte_count(buffer_header_data[31:16]);
      end
    end

    assign entry_data[slot]   = stored_data;
    assign entry_be[slot]     = stored_be;
    assign entry_parity[slot] = stored_parity;
    assign entry_header[slot] = stored_header;
    assign entry_bytes[slot]  = stored_bytes;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 3'b001;
    end else if (read_in_flight) begin
      tail <= {tail[1:0], tail[2]};
    end
  end

  // --------------------------------------------------------------------------
  // Buffer output parity
  // --------------------------------------------------------------------------

  logic         check_pending;
  logic [2:0]   check_select;
  logic [127:0] check_data;
  logic [15:0]  check_parity;

  always_comb begin
    check_data   = '0;
    check_parity = '0;
    for (int slot = 0; slot < 3; slot++) begin
      check_data   = check_data | (entry_data[slot] & {128{check_select[slot]}});
      check_parity = check_parity | (entry_parity[slot] & {16{check_select[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pending  <= 1'b0;
      check_select   <= '0;
      err_parity_buf <= 1'b0;
    end else begin
      check_pending  <= read_in_flight;
      check_select   <= tail;
      err_parity_buf <= check_pending & (check_parity != byte_parity(check_data));
    end
  end

  // --------------------------------------------------------------------------
  // Head state
  // --------------------------------------------------------------------------

  // The arbitration loop closes here. The mask of the entry behind the
  // front is selected from registered state or the arriving read, so the
  // late pop only drives the final 2:1 select.
  logic [2:0] following;
  logic [7:0] stored_next_mask;
  logic [7:0] arriving_mask;
  logic       queue_deep;
  logic [7:0] following_mask;
  logic       following_valid;
  logic       reload;

  assign following = {front[1:0], front[2]};

  always_comb begin
    stored_next_mask = '0;
    for (int slot = 0; slot < 3; slot++) begin
      stored_next_mask = stored_next_mask | (entry_header[slot][7:0] & {8{following[slot]}});
    end
  end

  assign arriving_mask   = buffer_header_data[39:32] & {8{read_in_flight}};
  assign queue_deep      = queue_count[1];
  assign following_mask  = queue_deep ? stored_next_mask : arriving_mask;
  assign following_valid = queue_deep | read_in_flight;
  assign reload          = pop | !head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      head_mask   <= '0;
      queue_count <= '0;
      front       <= 3'b001;
    end else begin
      head_valid  <= reload ? following_valid : 1'b1;
      head_mask   <= reload ? following_mask : (head_mask & ~grant);
      queue_count <= queue_count + 2'(read_in_flight) - 2'(pop);
      if (pop) begin
        front <= following;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Launch register
  // --------------------------------------------------------------------------

  logic         launch_clock;
  logic [127:0] front_data;
  logic [15:0]  front_be;
  logic [15:0]  front_parity;
  logic [31:0]  front_header;
  logic [4:0]   front_bytes;

  always_comb begin
    front_data   = '0;
    front_be     = '0;
    front_parity = '0;
    front_header = '0;
    front_bytes  = '0;
    for (int slot = 0; slot < 3; slot++) begin
      front_data   = front_data | (entry_data[slot] & {128{front[slot]}});
      front_be     = front_be | (entry_be[slot] & {16{front[slot]}});
      front_parity = front_parity | (entry_parity[slot] & {16{front[slot]}});
      front_header = front_header | (entry_header[slot] & {32{front[slot]}});
      front_bytes  = front_bytes | (entry_bytes[slot] & {5{front[slot]}});
    end
  end

  mcb_clock_gate u_launch_clock_gate (
    .clk         (clk),
    .enable      ((grant != '0) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (launch_clock)
  );

  always_ff @(posedge launch_clock) begin
    if (!rst_n) begin
      launch_data   <= '0;
      launch_be     <= '0;
      launch_parity <= '0;
      launch_offset <= '0;
      launch_last   <= 1'b0;
      launch_slot   <= '0;
      launch_bytes  <= '0;
    end else begin
      launch_data   <= front_data;
      launch_be     <= front_be;
      launch_parity <= front_parity;
      launch_offset <= front_header[25:8];
      launch_last   <= front_header[31];
      launch_slot   <= front_header[30:26];
      launch_bytes  <= front_bytes;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer occupancy and L2 credit return
  // --------------------------------------------------------------------------

  // A popped entry is counted as freed one cycle later to keep the counters
  // off the arbitration loop. Its L2 credit leaves later still, so the full
  // check never sees a sender that already holds the credit back.
  logic       freed;
  logic [6:0] owed_count;
  logic       credit_issue;

  assign credit_issue = owed_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed      <= 1'b0;
      held_count <= '0;
      owed_count <= '0;
      l2_credit  <= 1'b0;
    end else begin
      freed      <= pop;
      held_count <= held_count + 7'(write_accept) - 7'(freed);
      owed_count <= owed_count + 7'(freed) + 7'(drop_empty) - 7'(credit_issue);
      l2_credit  <= credit_issue;
    end
  end

endmodule
