// ----------------------------------------------------------------------------
// mcb_arbiter.sv : multicast arbiter and egress credit counters
// ----------------------------------------------------------------------------

module mcb_arbiter (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      head_valid,
  input  logic [3:0][7:0] head_mask,
  output logic [3:0][7:0] grant,
  output logic [3:0]      pop,

  output logic [7:0]      flit_valid,
  output logic [7:0][3:0] flit_select,

  input  logic [31:0]     queue_depth,
  input  logic [7:0]      unit_credit,
  output logic [7:0]      credit_ok,
  output logic [7:0][3:0] outstanding,
  output logic [7:0]      err_credit_over
);

  logic [7:0][3:0] unit_request;
  logic [7:0][3:0] unit_grant;
  logic [7:0]      unit_granted;

  // --------------------------------------------------------------------------
  // Request matrix and per-unit arbiters
  // --------------------------------------------------------------------------

  for (genvar unit = 0; unit < 8; unit++) begin : gen_unit
    for (genvar port = 0; port < 4; port++) begin : gen_port
      assign unit_request[unit][port] = head_valid[port] & head_mask[port][unit] & credit_ok[unit];
      assign grant[port][unit]        = unit_grant[unit][port];
    end

    mcb_rr_arbiter #(.PORTS(4)) u_rr_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (unit_request[unit]),
      .grant   (unit_grant[unit])
    );

    assign unit_granted[unit] = unit_grant[unit] != '0;
  end

  // --------------------------------------------------------------------------
  // Mask clear and pop
  // --------------------------------------------------------------------------

  for (genvar port = 0; port < 4; port++) begin : gen_pop
    assign pop[port] = head_valid[port] & ((head_mask[port] & ~grant[port]) == '0);
  end

  // --------------------------------------------------------------------------
  // Grant and select registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid  <= '0;
      flit_select <= '0;
    end else begin
      flit_valid  <= unit_granted;
      flit_select <= unit_grant;
    end
  end

  // --------------------------------------------------------------------------
  // Egress credit counters
  // --------------------------------------------------------------------------

  logic [7:0][3:0] depth;
  logic [7:0]      credit_return;
  logic [7:0][3:0] after_return;
  logic [7:0]      ok_after_grant;
  logic [7:0]      ok_without_grant;

  assign depth = queue_depth;

  // credit_ok is registered from the next count. Both outcomes are formed
  // ahead of the grant so that only a 2:1 select follows the arbiters.
  always_comb begin
    for (int unit = 0; unit < 8; unit++) begin
      credit_return[unit]    = unit_credit[unit] & (outstanding[unit] != '0);
      after_return[unit]     = outstanding[unit] - 4'(credit_return[unit]);
      ok_after_grant[unit]   = {1'b0, after_return[unit]} + 5'd1 < {1'b0, depth[unit]};
      ok_without_grant[unit] = after_return[unit] < depth[unit];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding     <= '0;
      credit_ok       <= '1;
      err_credit_over <= '0;
    end else begin
      for (int unit = 0; unit < 8; unit++) begin
        outstanding[unit]     <= after_return[unit] + 4'(unit_granted[unit]);
        credit_ok[unit]       <= unit_granted[unit] ? ok_after_grant[unit] : ok_without_grant[unit];
        err_credit_over[unit] <= unit_credit[unit] & (outstanding[unit] == '0);
      end
    end
  end

endmodule
