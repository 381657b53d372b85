// ----------------------------------------------------------------------------
// mcb_egress.sv : crossbar select and compute-unit pin registers
// ----------------------------------------------------------------------------

module mcb_egress (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              flit_valid,
  input  logic [3:0]        flit_select,
  input  logic [3:0][127:0] launch_data,
  input  logic [3:0][15:0]  launch_be,
  input  logic [3:0][15:0]  launch_parity,
  input  logic [3:0][17:0]  launch_offset,
  input  logic [3:0]        launch_last,
  input  logic [3:0][4:0]   launch_slot,
  input  logic [3:0][4:0]   launch_bytes,

  output logic              cu_valid,
  output logic [127:0]      cu_data,
  output logic [15:0]       cu_be,
  output logic [15:0]       cu_parity,
  output logic [17:0]       cu_offset,
  output logic              cu_last,
  input  logic              cu_credit,

  output logic              unit_credit,
  output logic [4:0]        flit_slot,
  output logic [4:0]        flit_bytes
);

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------

  logic [127:0] select_data;
  logic [15:0]  select_be;
  logic [15:0]  select_parity;
  logic [17:0]  select_offset;
  logic         select_last;
  logic [4:0]   select_slot;
  logic [4:0]   select_bytes;

  always_comb begin
    select_data   = '0;
    select_be     = '0;
    select_parity = '0;
    select_offset = '0;
    select_last   = 1'b0;
    select_slot   = '0;
    select_bytes  = '0;
    for (int port = 0; port < 4; port++) begin
      select_data   = select_data | (launch_data[port] & {128{flit_select[port]}});
      select_be     = select_be | (launch_be[port] & {16{flit_select[port]}});
      select_parity = select_parity | (launch_parity[port] & {16{flit_select[port]}});
      select_offset = select_offset | (launch_offset[port] & {18{flit_select[port]}});
      select_last   = select_last | (launch_last[port] & flit_select[port]);
      select_slot   = select_slot | (launch_slot[port] & {5{flit_select[port]}});
      select_bytes  = select_bytes | (launch_bytes[port] & {5{flit_select[port]}});
    end
  end

  // --------------------------------------------------------------------------
  // Unit pin registers
  // --------------------------------------------------------------------------

  logic flit_clock;

  mcb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (flit_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (flit_clock)
  );

  always_ff @(posedge flit_clock) begin
    if (!rst_n) begin
      cu_data    <= '0;
      cu_be      <= '0;
      cu_parity  <= '0;
      cu_offset  <= '0;
      cu_last    <= 1'b0;
      flit_slot  <= '0;
      flit_bytes <= '0;
    end else begin
      cu_data    <= select_data;
      cu_be      <= select_be;
      cu_parity  <= select_parity;
      cu_offset  <= select_offset;
      cu_last    <= select_last;
      flit_slot  <= select_slot;
      flit_bytes <= select_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cu_valid    <= 1'b0;
      unit_credit <= 1'b0;
    end else begin
      cu_valid    <= flit_valid;
      unit_credit <= cu_credit;
    end
  end

endmodule
