// ----------------------------------------------------------------------------
// cdc_fifo_sync.sv : synchronizer with scheduled late captures, simulation only
// ----------------------------------------------------------------------------

// Stands in for the design's synchronizer in the FIFO replay testbench. The
// testbench sets a bit of late just before an edge of the other clock. If
// that edge changes the bit, the next edge of this clock takes the value the
// bit had before, as a first-stage flop that went metastable and resolved to
// the old value. A bit that did not change is taken as it is.
module mcb_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [STAGES];
  logic [WIDTH-1:0] late = '0;
  logic [WIDTH-1:0] previous;

  always @(late) previous = d;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++) begin
        stage[i] <= '0;
      end
    end else begin
      stage[0] <= d ^ (late & (d ^ previous));
      for (int i = 1; i < STAGES; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  assign q = stage[STAGES-1];

endmodule
