// ----------------------------------------------------------------------------
// xprop_tb.sv : four-state check for unknown outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD_NS      = 0.909;
  localparam real FABRIC_PERIOD_NS    = 2.5;
  localparam int  CORE_RESET_CYCLES   = 6;
  localparam int  FABRIC_RESET_CYCLES = 3;
  localparam int  CORE_CYCLES         = 600;
  localparam int  FABRIC_CYCLES       = 220;
  localparam int  L2_CREDITS          = 64;
  localparam int  ERROR_LIMIT         = 20;

  // --------------------------------------------------------------------------
  // Clocks and design
  // --------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic hclk     = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(FABRIC_PERIOD_NS / 2.0) hclk = ~hclk;

  logic              core_rst_n;
  logic              hresetn;
  logic              scan_en;
  logic [15:0]       scan_in;
  logic [15:0]       scan_out;

  logic [3:0]        l2_valid;
  logic [3:0][127:0] l2_data;
  logic [3:0][15:0]  l2_be;
  logic [3:0][15:0]  l2_parity;
  logic [3:0][31:0]  l2_header;
  logic [3:0]        l2_credit;

  logic [7:0]        cu_valid;
  logic [7:0][127:0] cu_data;
  logic [7:0][15:0]  cu_be;
  logic [7:0][15:0]  cu_parity;
  logic [7:0][17:0]  cu_offset;
  logic [7:0]        cu_last;
  logic [7:0]        cu_credit;
  logic [7:0]        cu_arm_valid;
  logic [7:0][4:0]   cu_arm_slot;
  logic [7:0][19:0]  cu_arm_bytes;
  logic [7:0]        cu_done_valid;
  logic [7:0][4:0]   cu_done_slot;

  logic              hsel;
  logic [11:0]       haddr;
  logic [1:0]        htrans;
  logic              hwrite;
  logic [2:0]        hsize;
  logic [31:0]       hwdata;
  logic              hreadyout;
  logic              hresp;
  logic [31:0]       hrdata;
  logic [11:0]       pm_event;

`define XPROP_L2_PORT(i) \
    .l2_``i``_valid  (l2_valid[i]), \
    .l2_``i``_data   (l2_data[i]), \
    .l2_``i``_be     (l2_be[i]), \
    .l2_``i``_parity (l2_parity[i]), \
    .l2_``i``_header (l2_header[i]), \
    .l2_``i``_credit (l2_credit[i]),

`define XPROP_CU_PORT(j) \
    .cu_``j``_valid      (cu_valid[j]), \
    .cu_``j``_data       (cu_data[j]), \
    .cu_``j``_be         (cu_be[j]), \
    .cu_``j``_parity     (cu_parity[j]), \
    .cu_``j``_offset     (cu_offset[j]), \
    .cu_``j``_last       (cu_last[j]), \
    .cu_``j``_credit     (cu_credit[j]), \
    .cu_``j``_arm_valid  (cu_arm_valid[j]), \
    .cu_``j``_arm_slot   (cu_arm_slot[j]), \
    .cu_``j``_arm_bytes  (cu_arm_bytes[j]), \
    .cu_``j``_done_valid (cu_done_valid[j]), \
    .cu_``j``_done_slot  (cu_done_slot[j]),

  mcb dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    `XPROP_L2_PORT(0)
    `XPROP_L2_PORT(1)
    `XPROP_L2_PORT(2)
    `XPROP_L2_PORT(3)
    `XPROP_CU_PORT(0)
    `XPROP_CU_PORT(1)
    `XPROP_CU_PORT(2)
    `XPROP_CU_PORT(3)
    `XPROP_CU_PORT(4)
    `XPROP_CU_PORT(5)
    `XPROP_CU_PORT(6)
    `XPROP_CU_PORT(7)
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hreadyout),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .pm_event   (pm_event)
  );

`undef XPROP_L2_PORT
`undef XPROP_CU_PORT

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  int errors = 0;

  task automatic report_unknown(input string domain, input int cycle, input string name, input logic [127:0] value);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $error("%s cycle %0d: %s is unknown (%h)", domain, cycle, name, value);
    end
  endtask

  // --------------------------------------------------------------------------
  // Core-domain inputs
  // --------------------------------------------------------------------------

  // Payload fields are unknown whenever their valid is low, so that an idle
  // field that leaks into control logic shows at the outputs.
  task automatic idle_l2(input int port);
    l2_valid[port]  = 1'b0;
    l2_data[port]   = 'x;
    l2_be[port]     = 'x;
    l2_parity[port] = 'x;
    l2_header[port] = 'x;
  endtask

  task automatic idle_arm(input int unit);
    cu_arm_valid[unit] = 1'b0;
    cu_arm_slot[unit]  = 'x;
    cu_arm_bytes[unit] = 'x;
  endtask

  task automatic send_l2(input int port);
    logic [127:0] data;
    logic [7:0]   mask;

    data = {$urandom, $urandom, $urandom, $urandom};
    mask = 8'($urandom_range(255, 1));
    l2_valid[port]  = 1'b1;
    l2_data[port]   = data;
    l2_be[port]     = 16'($urandom);
    l2_header[port] = {1'($urandom), 5'($urandom_range(7, 0)), 18'($urandom), mask};
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      l2_parity[port][byte_index] = ^data[8 * byte_index +: 8];
    end
  endtask

  task automatic arm(input int unit);
    cu_arm_valid[unit] = 1'b1;
    cu_arm_slot[unit]  = 5'($urandom_range(7, 0));
    cu_arm_bytes[unit] = 20'($urandom_range(64, 1));
  endtask

  // --------------------------------------------------------------------------
  // Core-domain outputs
  // --------------------------------------------------------------------------

  int flits_sent      = 0;
  int flits_delivered = 0;
  int completions     = 0;

  task automatic check_core(input int cycle);
    for (int port = 0; port < 4; port++) begin
      if ($isunknown(l2_credit[port])) report_unknown("core", cycle, $sformatf("l2_%0d_credit", port), l2_credit[port]);
    end
    for (int unit = 0; unit < 8; unit++) begin
      if ($isunknown(cu_valid[unit])) report_unknown("core", cycle, $sformatf("cu_%0d_valid", unit), cu_valid[unit]);
      if ($isunknown(cu_last[unit])) report_unknown("core", cycle, $sformatf("cu_%0d_last", unit), cu_last[unit]);
      if ($isunknown(cu_done_valid[unit])) report_unknown("core", cycle, $sformatf("cu_%0d_done_valid", unit), cu_done_valid[unit]);
      if (cu_valid[unit] === 1'b1) begin
        flits_delivered++;
        if ($isunknown(cu_data[unit])) report_unknown("core", cycle, $sformatf("cu_%0d_data", unit), cu_data[unit]);
        if ($isunknown(cu_be[unit])) report_unknown("core", cycle, $sformatf("cu_%0d_be", unit), cu_be[unit]);
        if ($isunknown(cu_parity[unit])) report_unknown("core", cycle, $sformatf("cu_%0d_parity", unit), cu_parity[unit]);
        if ($isunknown(cu_offset[unit])) report_unknown("core", cycle, $sformatf("cu_%0d_offset", unit), cu_offset[unit]);
      end
      if (cu_done_valid[unit] === 1'b1) begin
        completions++;
        if ($isunknown(cu_done_slot[unit])) report_unknown("core", cycle, $sformatf("cu_%0d_done_slot", unit), cu_done_slot[unit]);
      end
    end
    if ($isunknown(pm_event)) report_unknown("core", cycle, "pm_event", pm_event);
    if ($isunknown(scan_out)) report_unknown("core", cycle, "scan_out", scan_out);
  endtask

  // --------------------------------------------------------------------------
  // Core domain: reset with unknown inputs, then traffic
  // --------------------------------------------------------------------------

  // Each L2 sender starts with its full credit, and each unit returns a
  // credit one cycle after it takes a flit.
  int   l2_credits [4];
  logic [7:0] taken;

  task automatic run_core();
    core_rst_n   = 1'b0;
    l2_valid     = 'x;
    l2_data      = 'x;
    l2_be        = 'x;
    l2_parity    = 'x;
    l2_header    = 'x;
    cu_credit    = 'x;
    cu_arm_valid = 'x;
    cu_arm_slot  = 'x;
    cu_arm_bytes = 'x;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);

    core_rst_n = 1'b1;
    taken      = '0;
    for (int port = 0; port < 4; port++) begin
      l2_credits[port] = L2_CREDITS;
    end

    for (int cycle = 0; cycle < CORE_CYCLES; cycle++) begin
      if (cycle > 0) begin
        @(negedge core_clk);
      end
      check_core(cycle);

      for (int port = 0; port < 4; port++) begin
        if (l2_credit[port] === 1'b1) begin
          l2_credits[port]++;
        end
        if (l2_credits[port] > 0 && $urandom_range(1, 0) == 1) begin
          send_l2(port);
          l2_credits[port]--;
          flits_sent++;
        end else begin
          idle_l2(port);
        end
      end

      for (int unit = 0; unit < 8; unit++) begin
        cu_credit[unit] = taken[unit];
        taken[unit]     = cu_valid[unit] === 1'b1;
        if ($urandom_range(31, 0) == 0) begin
          arm(unit);
        end else begin
          idle_arm(unit);
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Fabric domain: AHB-Lite master
  // --------------------------------------------------------------------------

  typedef struct {
    logic        active;
    logic        write;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] data;
  } transfer_t;

  localparam int OPENING [4] = '{30, 50, 60, 65};
  localparam transfer_t NO_TRANSFER = '{active: 1'b0, write: 1'b0, size: 'x, address: 'x, data: 'x};

  int transfers_started = 0;
  int reads_done        = 0;
  int writes_done       = 0;
  int error_responses   = 0;

  // Reads of every register, harmless writes, and accesses that must be
  // answered ERROR (unmapped address, byte size). The first four transfers
  // are fixed so that every response kind occurs whatever the timing.
  function automatic transfer_t next_transfer();
    transfer_t   transfer;
    int unsigned choice;

    transfer = '{active: 1'b1, write: 1'b0, size: 3'b010, address: 12'h000, data: 'x};
    choice   = transfers_started < 4 ? OPENING[transfers_started] : $urandom_range(99, 0);
    if (choice < 30) begin
      return NO_TRANSFER;
    end
    transfers_started++;
    if (choice < 50) begin
      transfer.address = 12'($urandom_range(4, 0) * 4);
    end else if (choice < 60) begin
      transfer.write   = 1'b1;
      transfer.address = 12'h008;
      transfer.data    = 32'h8888_8888;
    end else if (choice < 65) begin
      transfer.address = 12'h020;
    end else if (choice < 70) begin
      transfer.size    = 3'b000;
    end else if (choice < 90) begin
      transfer.address = 12'h040 + 12'($urandom_range(9, 0) * 4);
    end else if (choice < 95) begin
      transfer.write   = 1'b1;
      transfer.address = 12'h010;
      transfer.data    = $urandom;
    end else begin
      transfer.write   = 1'b1;
      transfer.address = 12'h040 + 12'($urandom_range(9, 0) * 4);
      transfer.data    = $urandom;
    end
    return transfer;
  endfunction

  task automatic drive_address(input transfer_t transfer);
    if (transfer.active) begin
      hsel   = 1'b1;
      htrans = 2'b10;
      haddr  = transfer.address;
      hwrite = transfer.write;
      hsize  = transfer.size;
    end else begin
      hsel   = 1'($urandom);
      htrans = 2'b00;
      haddr  = 'x;
      hwrite = 'x;
      hsize  = 'x;
    end
  endtask

  task automatic run_fabric();
    transfer_t data_phase;

    hresetn = 1'b0;
    hsel    = 'x;
    haddr   = 'x;
    htrans  = 'x;
    hwrite  = 'x;
    hsize   = 'x;
    hwdata  = 'x;
    repeat (FABRIC_RESET_CYCLES) @(negedge hclk);

    hresetn    = 1'b1;
    data_phase = NO_TRANSFER;
    drive_address(data_phase);

    // hreadyout seen here is what the next rising edge samples, so a high
    // value ends the current data phase and takes the address driven now.
    for (int cycle = 0; cycle < FABRIC_CYCLES; cycle++) begin
      if (cycle > 0) begin
        @(negedge hclk);
      end
      if ($isunknown(hreadyout)) report_unknown("fabric", cycle, "hreadyout", hreadyout);
      if ($isunknown(hresp)) report_unknown("fabric", cycle, "hresp", hresp);

      hwdata = data_phase.active && data_phase.write ? data_phase.data : 'x;

      if (hreadyout === 1'b1) begin
        if (data_phase.active) begin
          if (hresp === 1'b1) begin
            error_responses++;
          end else if (data_phase.write) begin
            writes_done++;
          end else begin
            reads_done++;
            if ($isunknown(hrdata)) report_unknown("fabric", cycle, $sformatf("hrdata of read %h", data_phase.address), hrdata);
          end
        end
        data_phase = next_transfer();
        drive_address(data_phase);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Functional mode, in which the scan inputs are not read
    scan_en = 1'b0;
    scan_in = 'x;

    fork
      run_core();
      run_fabric();
    join

    $display("core: %0d cycles, %0d flits sent, %0d deliveries, %0d completions",
             CORE_CYCLES, flits_sent, flits_delivered, completions);
    $display("fabric: %0d cycles, %0d reads, %0d writes, %0d error responses",
             FABRIC_CYCLES, reads_done, writes_done, error_responses);

    // Without traffic the check would prove nothing
    if (flits_delivered == 0 || reads_done == 0 || writes_done == 0 || error_responses == 0) begin
      errors++;
      $error("traffic did not reach every output group");
    end

    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d unknown outputs", errors);
    end
    $finish;
  end

endmodule
