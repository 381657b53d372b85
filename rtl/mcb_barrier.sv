// ----------------------------------------------------------------------------
// mcb_barrier.sv : barrier slots and completions of one unit
// ----------------------------------------------------------------------------

module mcb_barrier #(
  parameter int BARRIER_SLOTS = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        arm_valid,
  input  logic [4:0]  arm_slot,
  input  logic [19:0] arm_bytes,
  input  logic        flit_valid,
  input  logic [4:0]  flit_slot,
  input  logic [4:0]  flit_bytes,
  input  logic [5:0]  slot_count,
  output logic        done_valid,
  output logic [4:0]  done_slot,
  output logic        err_arm_range,
  output logic        err_flit_range,
  output logic        err_not_armed,
  output logic        err_underflow,
  output logic        err_arm_busy,
  output logic        err_arm_zero
);

  // --------------------------------------------------------------------------
  // Arm pin register
  // --------------------------------------------------------------------------

  logic        arm_valid_q;
  logic [4:0]  arm_slot_q;
  logic [19:0] arm_bytes_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_valid_q <= 1'b0;
    end else begin
      arm_valid_q <= arm_valid;
    end
  end

  always_ff @(posedge clk) begin
    arm_slot_q  <= arm_slot;
    arm_bytes_q <= arm_bytes;
  end

  // --------------------------------------------------------------------------
  // Flit register
  // --------------------------------------------------------------------------

  // The flit is held one cycle more, as the arm is at its pin register, so an
  // arm and a flit that meet in one cycle at the unit pins meet at one edge.
  logic       flit_valid_q;
  logic [4:0] flit_slot_q;
  logic [4:0] flit_bytes_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid_q <= 1'b0;
    end else begin
      flit_valid_q <= flit_valid;
    end
  end

  always_ff @(posedge clk) begin
    flit_slot_q  <= flit_slot;
    flit_bytes_q <= flit_bytes;
  end

  // --------------------------------------------------------------------------
  // Slot table read
  // --------------------------------------------------------------------------

  logic [BARRIER_SLOTS-1:0] armed;
  logic [19:0]              remaining [BARRIER_SLOTS];

  logic        flit_armed;
  logic [19:0] flit_remaining;
  logic        arm_armed;

  always_comb begin
    flit_armed     = 1'b0;
    flit_remaining = '0;
    arm_armed      = 1'b0;
    for (int s = 0; s < BARRIER_SLOTS; s++) begin
      if (flit_slot_q == 5'(s)) begin
        flit_armed     = armed[s];
        flit_remaining = remaining[s];
      end
      if (arm_slot_q == 5'(s)) begin
        arm_armed = armed[s];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Count-down and merge
  // --------------------------------------------------------------------------

  logic        flit_in_range;
  logic        arm_in_range;
  logic        arm_nonzero;
  logic        merge;
  logic [19:0] minuend;
  logic [19:0] difference;
  logic        borrow;
  logic        zero;
  logic        flit_counts;
  logic        arm_write;
  logic        completion;

  assign flit_in_range = {1'b0, flit_slot_q} < slot_count;
  assign arm_in_range  = {1'b0, arm_slot_q} < slot_count;
  assign arm_nonzero   = |arm_bytes_q;

  // An arm and a flit for one unarmed slot at the same edge are merged, so the
  // flit counts down from the arm's bytes instead of the stored count.
  assign merge   = arm_valid_q & flit_valid_q & (arm_slot_q == flit_slot_q) & !flit_armed & arm_nonzero;
  assign minuend = merge ? arm_bytes_q : flit_remaining;

  // A count that would fall below zero ends at zero and completes the slot, so
  // a unit that sent too many bytes still gets its completion.
  assign {borrow, difference} = {1'b0, minuend} - {16'b0, flit_bytes_q};
  assign zero                 = borrow | ~|difference;

  // An armed slot counts down whatever SLOT_COUNT holds now, so a count
  // lowered below it after the arm cannot strand the slot.
  assign flit_counts = flit_valid_q & (flit_armed | (flit_in_range & merge));
  assign completion  = flit_counts & zero;

  assign arm_write = arm_valid_q & arm_in_range & arm_nonzero & !arm_armed & !merge;

  // --------------------------------------------------------------------------
  // Slot table write
  // --------------------------------------------------------------------------

  logic table_clk;

  mcb_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (flit_valid_q | arm_valid_q | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int s = 0; s < BARRIER_SLOTS; s++) begin
      if (!rst_n) begin
        armed[s] <= 1'b0;
      end else if (flit_counts && flit_slot_q == 5'(s)) begin
        armed[s] <= !zero;
      end else if (arm_write && arm_slot_q == 5'(s)) begin
        armed[s] <= 1'b1;
      end
    end
  end

  always_ff @(posedge table_clk) begin
    for (int s = 0; s < BARRIER_SLOTS; s++) begin
      if (flit_counts && flit_slot_q == 5'(s)) begin
        remaining[s] <= difference;
      end else if (arm_write && arm_slot_q == 5'(s)) begin
        remaining[s] <= arm_bytes_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Error pulses
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_flit_range <= 1'b0;
      err_not_armed  <= 1'b0;
      err_underflow  <= 1'b0;
      err_arm_range  <= 1'b0;
      err_arm_zero   <= 1'b0;
      err_arm_busy   <= 1'b0;
    end else begin
      err_flit_range <= flit_valid_q & !flit_in_range & !flit_armed;
      err_not_armed  <= flit_valid_q & flit_in_range & !flit_armed & !merge;
      err_underflow  <= flit_counts & borrow;
      err_arm_range  <= arm_valid_q & !arm_in_range;
      err_arm_zero   <= arm_valid_q & arm_in_range & !arm_nonzero;
      err_arm_busy   <= arm_valid_q & arm_in_range & arm_nonzero & arm_armed;
    end
  end

  // --------------------------------------------------------------------------
  // Completion and pin register
  // --------------------------------------------------------------------------

  logic       completion_valid;
  logic [4:0] completion_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_valid <= 1'b0;
      completion_slot  <= '0;
      done_valid       <= 1'b0;
      done_slot        <= '0;
    end else begin
      completion_valid <= completion;
      completion_slot  <= completion ? flit_slot_q : 5'd0;
      done_valid       <= completion_valid;
      done_slot        <= completion_slot;
    end
  end

endmodule
