// ----------------------------------------------------------------------------
// mcb_rr_arbiter.sv : round-robin arbiter for one egress port
// ----------------------------------------------------------------------------

module mcb_rr_arbiter #(
  parameter int PORTS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [PORTS-1:0] request,
  output logic [PORTS-1:0] grant
);

  logic [PORTS-1:0] priority_mask;
  logic [PORTS-1:0] masked_request;
  logic [PORTS-1:0] masked_grant;
  logic [PORTS-1:0] plain_grant;
  logic [PORTS-1:0] next_priority_mask;
  logic             masked_below;
  logic             plain_below;
  logic             granted_below;

  // Lowest request at or after the pointer, else lowest overall
  assign masked_request = request & priority_mask;

  always_comb begin
    masked_below = 1'b0;
    plain_below  = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      masked_grant[port] = masked_request[port] & !masked_below;
      plain_grant[port]  = request[port] & !plain_below;
      masked_below       = masked_below | masked_request[port];
      plain_below        = plain_below | request[port];
    end
  end

  assign grant = (masked_request != '0) ? masked_grant : plain_grant;

  // Pointer moves past the granted port
  always_comb begin
    granted_below = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      next_priority_mask[port] = granted_below;
      granted_below            = granted_below | grant[port];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (request != '0) begin
      priority_mask <= next_priority_mask;
    end
  end

endmodule
