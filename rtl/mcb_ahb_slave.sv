// ----------------------------------------------------------------------------
// mcb_ahb_slave.sv : AHB-Lite slave of the register file
// ----------------------------------------------------------------------------

module mcb_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        req_push,
  output logic [42:0] req_data,
  input  logic        req_full,
  input  logic        core_busy,
  input  logic        rsp_valid,
  input  logic [32:0] rsp_data,
  output logic        rsp_pop
);

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;
  localparam logic [2:0] WORD   = 3'b010;

  // Bit 2 is hresp and bit 1 is hreadyout, so both leave from flops.
  typedef enum logic [2:0] {
    IDLE         = 3'b010,
    ISSUE        = 3'b000,
    WAIT         = 3'b001,
    ERROR_FIRST  = 3'b100,
    ERROR_SECOND = 3'b110
  } state_t;

  state_t state;
  state_t state_next;

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  logic       transfer;
  logic [9:0] word_address;
  logic       mapped;
  logic       reject;
  logic       address_open;

  assign transfer     = hsel & hready & ((htrans == NONSEQ) | (htrans == SEQ));
  assign word_address = haddr[11:2];

  // Same map as the register file (0x000 to 0x010 and 0x040 to 0x064). The
  // final revision adds 0x100, 0x104 and banks of twelve words at 0x140,
  // 0x180, 0x1C0 and 0x200.
`ifdef MCB_MONITORS
  assign mapped = (word_address <= 10'h004)
                | ((word_address[9:4] == 6'h01) & (word_address[3:0] <= 4'h9))
                | (word_address[9:1] == 9'h020)
                | ((word_address[9:4] >= 6'h05) & (word_address[9:4] <= 6'h08) & (word_address[3:0] <= 4'hB));
`else
  assign mapped = (word_address <= 10'h004)
                | ((word_address[9:4] == 6'h01) & (word_address[3:0] <= 4'h9));
`endif
  assign reject = (hsize != WORD) | (haddr[1:0] != 2'b00) | !mapped | core_busy;

  assign address_open = (state == IDLE) | (state == ERROR_SECOND);

  logic       write_q;
  logic [9:0] address_q;

  always_ff @(posedge clk) begin
    if (address_open && transfer) begin
      write_q   <= hwrite;
      address_q <= word_address;
    end
  end

  // --------------------------------------------------------------------------
  // Data phase
  // --------------------------------------------------------------------------

  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_SECOND: begin
        if (!transfer) begin
          state_next = IDLE;
        end else if (reject) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = ISSUE;
        end
      end
      ISSUE: begin
        if (core_busy) begin
          state_next = ERROR_FIRST;
        end else if (!req_full) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (core_busy) begin
          state_next = ERROR_FIRST;
        end else if (rsp_valid) begin
          state_next = rsp_data[32] ? ERROR_FIRST : IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign req_push = (state == ISSUE) & !req_full & !core_busy;
  assign req_data = {write_q, address_q, hwdata};
  assign rsp_pop  = (state == WAIT) & rsp_valid & !core_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state  <= IDLE;
      hrdata <= '0;
    end else begin
      state  <= state_next;
      hrdata <= rsp_pop ? rsp_data[31:0] : 32'h0000_0000;
    end
  end

  assign hreadyout = state[1];
  assign hresp     = state[2];

endmodule
