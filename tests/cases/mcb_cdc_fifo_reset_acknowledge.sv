// ----------------------------------------------------------------------------
// mcb_cdc_fifo_reset_acknowledge.sv : FIFO whose local reset clears the handshake
// ----------------------------------------------------------------------------
// expect: took a word that was never written

module mcb_cdc_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  output logic             write_in_reset,
  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_pop,
  output logic             read_in_reset
);

  // --------------------------------------------------------------------------
  // Sizes and helpers
  // --------------------------------------------------------------------------

  function automatic int index_bits(input int depth);
    int bits;
    bits = 0;
    while ((1 << bits) < depth) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int INDEX   = index_bits(DEPTH);
  localparam int POINTER = INDEX + 1;
  localparam int STAGES  = 2;

  function automatic logic [POINTER-1:0] gray_to_binary(input logic [POINTER-1:0] gray);
    logic [POINTER-1:0] binary;
    binary[POINTER-1] = gray[POINTER-1];
    for (int i = POINTER - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [POINTER-1:0] binary_to_gray(input logic [POINTER-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // Reset handshake, one request and one acknowledge in each direction. Bit 0
  // of the state is the request wire, so it leaves the domain from a flop.
  typedef enum logic [2:0] {
    IDLE    = 3'b000,
    REQUEST = 3'b001,
    ACKED   = 3'b011,
    RELEASE = 3'b100,
    REARM   = 3'b110
  } handshake_t;

  // A local reset clears this side's synchronizers, so the acknowledge reads
  // 0 until they have refilled. Only a settled 0 counts as the peer's release.
  function automatic handshake_t handshake_next(
    input handshake_t state,
    input logic       pin,
    input logic       acknowledge,
    input logic       settled
  );
    case (state)
      IDLE:    return pin ? REQUEST : IDLE;
      REQUEST: return acknowledge ? ACKED : REQUEST;
      ACKED:   return pin ? ACKED : RELEASE;
      RELEASE: return pin ? REARM : (settled && !acknowledge) ? IDLE : RELEASE;
      REARM:   return (!pin && settled && !acknowledge) ? REQUEST : REARM;
      default: return REQUEST;
    endcase
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  // --------------------------------------------------------------------------
  // Write half
  // --------------------------------------------------------------------------

  logic               write_pin;
  handshake_t         write_state;
  handshake_t         write_state_next;
  logic               write_acknowledge;
  logic [STAGES-1:0]  write_settle;
  logic               write_hold;
  logic               read_request_sync;
  logic               read_acknowledge_sync;
  logic               write_clear;
  logic [POINTER-1:0] write_gray;
  logic [POINTER-1:0] write_binary;
  logic [POINTER-1:0] read_gray_sync;
  logic               write_push;

  handshake_t         read_state;
  logic               read_acknowledge;
  logic [POINTER-1:0] read_gray;

  assign write_pin = !write_rst_n;

  mcb_sync #(.WIDTH(2), .STAGES(STAGES)) u_write_handshake_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     ({read_state[0], read_acknowledge}),
    .q     ({read_request_sync, read_acknowledge_sync})
  );

  mcb_sync #(.WIDTH(POINTER), .STAGES(STAGES)) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  assign write_state_next = handshake_next(write_state, write_pin, read_acknowledge_sync, write_settle[STAGES-1]);

  // The state takes the reset pin as an input and has no reset value, since a
  // reset during RELEASE must still wait for the acknowledge to fall.
  always_ff @(posedge write_clk) begin
    write_state <= write_state_next;
    if (write_pin) begin
      write_acknowledge <= 1'b0;
      write_settle      <= '0;
      write_hold        <= 1'b1;
    end else begin
      write_acknowledge <= read_request_sync;
      write_settle      <= {write_settle[STAGES-2:0], 1'b1};
      write_hold        <= (write_state_next != IDLE) | read_request_sync;
    end
  end

  // The pointer returns to 0 only while the read half is known to be held,
  // because it acknowledged this side's request or is requesting a reset.
  assign write_clear  = (write_state_next == ACKED) | read_request_sync;
  assign write_binary = gray_to_binary(write_gray);
  assign write_full   = write_hold | write_pin
                      | (write_gray == {~read_gray_sync[POINTER-1:POINTER-2], read_gray_sync[POINTER-3:0]});
  assign write_push   = write_valid & !write_full;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_gray <= '0;
    end else if (write_push) begin
      write_gray <= binary_to_gray(write_binary + 1'b1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_push) begin
      storage[write_binary[INDEX-1:0]] <= write_data;
    end
  end

  assign write_in_reset = write_hold;

  // --------------------------------------------------------------------------
  // Read half
  // --------------------------------------------------------------------------

  logic               read_pin;
  handshake_t         read_state_next;
  logic [STAGES-1:0]  read_settle;
  logic               read_hold;
  logic               write_request_sync;
  logic               write_acknowledge_sync;
  logic               read_clear;
  logic [POINTER-1:0] read_binary;
  logic [POINTER-1:0] write_gray_sync;
  logic               read_take;

  assign read_pin = !read_rst_n;

  mcb_sync #(.WIDTH(2), .STAGES(STAGES)) u_read_handshake_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     ({write_state[0], write_acknowledge}),
    .q     ({write_request_sync, write_acknowledge_sync})
  );

  mcb_sync #(.WIDTH(POINTER), .STAGES(STAGES)) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign read_state_next = handshake_next(read_state, read_pin, write_acknowledge_sync, read_settle[STAGES-1]);

  always_ff @(posedge read_clk) begin
    read_state <= read_state_next;
    if (read_pin) begin
      read_acknowledge <= 1'b0;
      read_settle      <= '0;
      read_hold        <= 1'b1;
    end else begin
      read_acknowledge <= write_request_sync;
      read_settle      <= {read_settle[STAGES-2:0], 1'b1};
      read_hold        <= (read_state_next != IDLE) | write_request_sync;
    end
  end

  assign read_clear  = (read_state_next == ACKED) | write_request_sync;
  assign read_binary = gray_to_binary(read_gray);
  assign read_valid  = !(read_hold | read_pin) & (read_gray != write_gray_sync);
  assign read_take   = read_pop & read_valid;
  assign read_data   = storage[read_binary[INDEX-1:0]];

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_gray <= '0;
    end else if (read_take) begin
      read_gray <= binary_to_gray(read_binary + 1'b1);
    end
  end

  assign read_in_reset = read_hold;

endmodule
