// ----------------------------------------------------------------------------
// mcb.sv : cluster multicast broadcaster, top level
// ----------------------------------------------------------------------------

module mcb #(
  parameter int BARRIER_SLOTS = 20
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         l2_0_valid,
  input  logic [127:0] l2_0_data,
  input  logic [15:0]  l2_0_be,
  input  logic [15:0]  l2_0_parity,
  input  logic [31:0]  l2_0_header,
  output logic         l2_0_credit,

  input  logic         l2_1_valid,
  input  logic [127:0] l2_1_data,
  input  logic [15:0]  l2_1_be,
  input  logic [15:0]  l2_1_parity,
  input  logic [31:0]  l2_1_header,
  output logic         l2_1_credit,

  input  logic         l2_2_valid,
  input  logic [127:0] l2_2_data,
  input  logic [15:0]  l2_2_be,
  input  logic [15:0]  l2_2_parity,
  input  logic [31:0]  l2_2_header,
  output logic         l2_2_credit,

  input  logic         l2_3_valid,
  input  logic [127:0] l2_3_data,
  input  logic [15:0]  l2_3_be,
  input  logic [15:0]  l2_3_parity,
  input  logic [31:0]  l2_3_header,
  output logic         l2_3_credit,

  output logic         cu_0_valid,
  output logic [127:0] cu_0_data,
  output logic [15:0]  cu_0_be,
  output logic [15:0]  cu_0_parity,
  output logic [17:0]  cu_0_offset,
  output logic         cu_0_last,
  input  logic         cu_0_credit,
  input  logic         cu_0_arm_valid,
  input  logic [4:0]   cu_0_arm_slot,
  input  logic [19:0]  cu_0_arm_bytes,
  output logic         cu_0_done_valid,
  output logic [4:0]   cu_0_done_slot,

  output logic         cu_1_valid,
  output logic [127:0] cu_1_data,
  output logic [15:0]  cu_1_be,
  output logic [15:0]  cu_1_parity,
  output logic [17:0]  cu_1_offset,
  output logic         cu_1_last,
  input  logic         cu_1_credit,
  input  logic         cu_1_arm_valid,
  input  logic [4:0]   cu_1_arm_slot,
  input  logic [19:0]  cu_1_arm_bytes,
  output logic         cu_1_done_valid,
  output logic [4:0]   cu_1_done_slot,

  output logic         cu_2_valid,
  output logic [127:0] cu_2_data,
  output logic [15:0]  cu_2_be,
  output logic [15:0]  cu_2_parity,
  output logic [17:0]  cu_2_offset,
  output logic         cu_2_last,
  input  logic         cu_2_credit,
  input  logic         cu_2_arm_valid,
  input  logic [4:0]   cu_2_arm_slot,
  input  logic [19:0]  cu_2_arm_bytes,
  output logic         cu_2_done_valid,
  output logic [4:0]   cu_2_done_slot,

  output logic         cu_3_valid,
  output logic [127:0] cu_3_data,
  output logic [15:0]  cu_3_be,
  output logic [15:0]  cu_3_parity,
  output logic [17:0]  cu_3_offset,
  output logic         cu_3_last,
  input  logic         cu_3_credit,
  input  logic         cu_3_arm_valid,
  input  logic [4:0]   cu_3_arm_slot,
  input  logic [19:0]  cu_3_arm_bytes,
  output logic         cu_3_done_valid,
  output logic [4:0]   cu_3_done_slot,

  output logic         cu_4_valid,
  output logic [127:0] cu_4_data,
  output logic [15:0]  cu_4_be,
  output logic [15:0]  cu_4_parity,
  output logic [17:0]  cu_4_offset,
  output logic         cu_4_last,
  input  logic         cu_4_credit,
  input  logic         cu_4_arm_valid,
  input  logic [4:0]   cu_4_arm_slot,
  input  logic [19:0]  cu_4_arm_bytes,
  output logic         cu_4_done_valid,
  output logic [4:0]   cu_4_done_slot,

  output logic         cu_5_valid,
  output logic [127:0] cu_5_data,
  output logic [15:0]  cu_5_be,
  output logic [15:0]  cu_5_parity,
  output logic [17:0]  cu_5_offset,
  output logic         cu_5_last,
  input  logic         cu_5_credit,
  input  logic         cu_5_arm_valid,
  input  logic [4:0]   cu_5_arm_slot,
  input  logic [19:0]  cu_5_arm_bytes,
  output logic         cu_5_done_valid,
  output logic [4:0]   cu_5_done_slot,

  output logic         cu_6_valid,
  output logic [127:0] cu_6_data,
  output logic [15:0]  cu_6_be,
  output logic [15:0]  cu_6_parity,
  output logic [17:0]  cu_6_offset,
  output logic         cu_6_last,
  input  logic         cu_6_credit,
  input  logic         cu_6_arm_valid,
  input  logic [4:0]   cu_6_arm_slot,
  input  logic [19:0]  cu_6_arm_bytes,
  output logic         cu_6_done_valid,
  output logic [4:0]   cu_6_done_slot,

  output logic         cu_7_valid,
  output logic [127:0] cu_7_data,
  output logic [15:0]  cu_7_be,
  output logic [15:0]  cu_7_parity,
  output logic [17:0]  cu_7_offset,
  output logic         cu_7_last,
  input  logic         cu_7_credit,
  input  logic         cu_7_arm_valid,
  input  logic [4:0]   cu_7_arm_slot,
  input  logic [19:0]  cu_7_arm_bytes,
  output logic         cu_7_done_valid,
  output logic [4:0]   cu_7_done_slot,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  output logic [11:0]  pm_event
);

  // --------------------------------------------------------------------------
  // Port buses
  // --------------------------------------------------------------------------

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

  assign l2_valid  = {l2_3_valid, l2_2_valid, l2_1_valid, l2_0_valid};
  assign l2_data   = {l2_3_data, l2_2_data, l2_1_data, l2_0_data};
  assign l2_be     = {l2_3_be, l2_2_be, l2_1_be, l2_0_be};
  assign l2_parity = {l2_3_parity, l2_2_parity, l2_1_parity, l2_0_parity};
  assign l2_header = {l2_3_header, l2_2_header, l2_1_header, l2_0_header};

  assign {l2_3_credit, l2_2_credit, l2_1_credit, l2_0_credit} = l2_credit;

  assign {cu_7_valid, cu_6_valid, cu_5_valid, cu_4_valid,
          cu_3_valid, cu_2_valid, cu_1_valid, cu_0_valid} = cu_valid;
  assign {cu_7_data, cu_6_data, cu_5_data, cu_4_data,
          cu_3_data, cu_2_data, cu_1_data, cu_0_data} = cu_data;
  assign {cu_7_be, cu_6_be, cu_5_be, cu_4_be,
          cu_3_be, cu_2_be, cu_1_be, cu_0_be} = cu_be;
  assign {cu_7_parity, cu_6_parity, cu_5_parity, cu_4_parity,
          cu_3_parity, cu_2_parity, cu_1_parity, cu_0_parity} = cu_parity;
  assign {cu_7_offset, cu_6_offset, cu_5_offset, cu_4_offset,
          cu_3_offset, cu_2_offset, cu_1_offset, cu_0_offset} = cu_offset;
  assign {cu_7_last, cu_6_last, cu_5_last, cu_4_last,
          cu_3_last, cu_2_last, cu_1_last, cu_0_last} = cu_last;
  assign {cu_7_done_valid, cu_6_done_valid, cu_5_done_valid, cu_4_done_valid,
          cu_3_done_valid, cu_2_done_valid, cu_1_done_valid, cu_0_done_valid} = cu_done_valid;
  assign {cu_7_done_slot, cu_6_done_slot, cu_5_done_slot, cu_4_done_slot,
          cu_3_done_slot, cu_2_done_slot, cu_1_done_slot, cu_0_done_slot} = cu_done_slot;

  assign cu_credit    = {cu_7_credit, cu_6_credit, cu_5_credit, cu_4_credit,
                         cu_3_credit, cu_2_credit, cu_1_credit, cu_0_credit};
  assign cu_arm_valid = {cu_7_arm_valid, cu_6_arm_valid, cu_5_arm_valid, cu_4_arm_valid,
                         cu_3_arm_valid, cu_2_arm_valid, cu_1_arm_valid, cu_0_arm_valid};
  assign cu_arm_slot  = {cu_7_arm_slot, cu_6_arm_slot, cu_5_arm_slot, cu_4_arm_slot,
                         cu_3_arm_slot, cu_2_arm_slot, cu_1_arm_slot, cu_0_arm_slot};
  assign cu_arm_bytes = {cu_7_arm_bytes, cu_6_arm_bytes, cu_5_arm_bytes, cu_4_arm_bytes,
                         cu_3_arm_bytes, cu_2_arm_bytes, cu_1_arm_bytes, cu_0_arm_bytes};

  // --------------------------------------------------------------------------
  // Ingress ports
  // --------------------------------------------------------------------------

  logic [3:0]        head_valid;
  logic [3:0][7:0]   head_mask;
  logic [3:0][7:0]   grant;
  logic [3:0]        pop;
  logic [3:0][6:0]   held_count;
  logic [3:0][127:0] launch_data;
  logic [3:0][15:0]  launch_be;
  logic [3:0][15:0]  launch_parity;
  logic [3:0][17:0]  launch_offset;
  logic [3:0]        launch_last;
  logic [3:0][4:0]   launch_slot;
  logic [3:0][4:0]   launch_bytes;
  logic [3:0]        err_parity_in;
  logic [3:0]        err_parity_buf;
  logic [3:0]        err_empty_mask;
  logic [3:0]        err_no_credit;

  for (genvar port = 0; port < 4; port++) begin : gen_port
    mcb_ingress u_ingress (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .l2_valid       (l2_valid[port]),
      .l2_data        (l2_data[port]),
      .l2_be          (l2_be[port]),
      .l2_parity      (l2_parity[port]),
      .l2_header      (l2_header[port]),
      .l2_credit      (l2_credit[port]),
      .head_valid     (head_valid[port]),
      .head_mask      (head_mask[port]),
      .grant          (grant[port]),
      .pop            (pop[port]),
      .held_count     (held_count[port]),
      .launch_data    (launch_data[port]),
      .launch_be      (launch_be[port]),
      .launch_parity  (launch_parity[port]),
      .launch_offset  (launch_offset[port]),
      .launch_last    (launch_last[port]),
      .launch_slot    (launch_slot[port]),
      .launch_bytes   (launch_bytes[port]),
      .err_parity_in  (err_parity_in[port]),
      .err_parity_buf (err_parity_buf[port]),
      .err_empty_mask (err_empty_mask[port]),
      .err_no_credit  (err_no_credit[port])
    );
  end

  // --------------------------------------------------------------------------
  // Arbiter and egress credits
  // --------------------------------------------------------------------------

  logic [7:0]      flit_valid;
  logic [7:0][3:0] flit_select;
  logic [7:0]      unit_credit;
  logic [7:0]      credit_ok;
  logic [7:0][3:0] outstanding;
  logic [7:0]      err_credit_over;
  logic [31:0]     queue_depth;

  mcb_arbiter u_arbiter (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .head_valid      (head_valid),
    .head_mask       (head_mask),
    .grant           (grant),
    .pop             (pop),
    .flit_valid      (flit_valid),
    .flit_select     (flit_select),
    .queue_depth     (queue_depth),
    .unit_credit     (unit_credit),
    .credit_ok       (credit_ok),
    .outstanding     (outstanding),
    .err_credit_over (err_credit_over)
  );

  // --------------------------------------------------------------------------
  // Egress ports and barriers
  // --------------------------------------------------------------------------

  logic [7:0][4:0] flit_slot;
  logic [7:0][4:0] flit_bytes;
  logic [5:0]      slot_count;
  logic [7:0]      err_arm_range;
  logic [7:0]      err_flit_range;
  logic [7:0]      err_not_armed;
  logic [7:0]      err_underflow;
  logic [7:0]      err_arm_busy;
  logic [7:0]      err_arm_zero;

  for (genvar unit = 0; unit < 8; unit++) begin : gen_unit
    mcb_egress u_egress (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .flit_valid    (flit_valid[unit]),
      .flit_select   (flit_select[unit]),
      .launch_data   (launch_data),
      .launch_be     (launch_be),
      .launch_parity (launch_parity),
      .launch_offset (launch_offset),
      .launch_last   (launch_last),
      .launch_slot   (launch_slot),
      .launch_bytes  (launch_bytes),
      .cu_valid      (cu_valid[unit]),
      .cu_data       (cu_data[unit]),
      .cu_be         (cu_be[unit]),
      .cu_parity     (cu_parity[unit]),
      .cu_offset     (cu_offset[unit]),
      .cu_last       (cu_last[unit]),
      .cu_credit     (cu_credit[unit]),
      .unit_credit   (unit_credit[unit]),
      .flit_slot     (flit_slot[unit]),
      .flit_bytes    (flit_bytes[unit])
    );

    mcb_barrier #(
      .BARRIER_SLOTS (BARRIER_SLOTS)
    ) u_barrier (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .arm_valid      (cu_arm_valid[unit]),
      .arm_slot       (cu_arm_slot[unit]),
      .arm_bytes      (cu_arm_bytes[unit]),
      .flit_valid     (cu_valid[unit]),
      .flit_slot      (flit_slot[unit]),
      .flit_bytes     (flit_bytes[unit]),
      .slot_count     (slot_count),
      .done_valid     (cu_done_valid[unit]),
      .done_slot      (cu_done_slot[unit]),
      .err_arm_range  (err_arm_range[unit]),
      .err_flit_range (err_flit_range[unit]),
      .err_not_armed  (err_not_armed[unit]),
      .err_underflow  (err_underflow[unit]),
      .err_arm_busy   (err_arm_busy[unit]),
      .err_arm_zero   (err_arm_zero[unit])
    );
  end

  // --------------------------------------------------------------------------
  // AHB-Lite slave and clock crossing
  // --------------------------------------------------------------------------

  logic        request_push;
  logic [42:0] request_write_data;
  logic        request_full;
  logic        request_in_reset;
  logic        request_valid;
  logic [42:0] request_read_data;
  logic        request_pop;

  logic        response_push;
  logic [32:0] response_write_data;
  logic        response_full;
  logic        response_valid;
  logic [32:0] response_read_data;
  logic        response_pop;

  mcb_ahb_slave u_ahb_slave (
    .clk       (hclk),
    .rst_n     (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .req_push  (request_push),
    .req_data  (request_write_data),
    .req_full  (request_full),
    .core_busy (request_in_reset),
    .rsp_valid (response_valid),
    .rsp_data  (response_read_data),
    .rsp_pop   (response_pop)
  );

  mcb_cdc_fifo #(
    .WIDTH (43),
    .DEPTH (4)
  ) u_request_fifo (
    .write_clk      (hclk),
    .write_rst_n    (hresetn),
    .write_valid    (request_push),
    .write_data     (request_write_data),
    .write_full     (request_full),
    .write_in_reset (request_in_reset),
    .read_clk       (core_clk),
    .read_rst_n     (core_rst_n),
    .read_valid     (request_valid),
    .read_data      (request_read_data),
    .read_pop       (request_pop),
    .read_in_reset  ()
  );

  mcb_cdc_fifo #(
    .WIDTH (33),
    .DEPTH (4)
  ) u_response_fifo (
    .write_clk      (core_clk),
    .write_rst_n    (core_rst_n),
    .write_valid    (response_push),
    .write_data     (response_write_data),
    .write_full     (response_full),
    .write_in_reset (),
    .read_clk       (hclk),
    .read_rst_n     (hresetn),
    .read_valid     (response_valid),
    .read_data      (response_read_data),
    .read_pop       (response_pop),
    .read_in_reset  ()
  );

  // --------------------------------------------------------------------------
  // Port monitors
  // --------------------------------------------------------------------------

`ifdef MCB_MONITORS
  logic              monitor_run;
  logic              window_first;
  logic              window_last;
  logic              window_latched;
  logic [11:0][15:0] stall_threshold;
  logic [11:0][21:0] occupancy_threshold;
  logic [11:0][15:0] monitor_stall;
  logic [11:0][21:0] monitor_occupancy;
  logic [11:0]       stall_flag;
  logic [11:0]       occupancy_flag;
  logic [11:0]       port_stall;

  // Registered arbitration taps, read by all monitors
  logic [3:0][8:0]   ingress_tap_q;
  logic [3:0]        head_valid_q;
  logic [3:0][7:0]   head_mask_q;
  logic [7:0]        credit_ok_q;

  // Stall rules on the registered taps. A stall is a cycle in which a port
  // has a flit waiting and no credit to send it (the producer stall of
  // "Power Management of Voltage/Frequency Island-Based Systems Using
  // Hardware-Based Methods", Choudhary and Marculescu, section IV-A). Each
  // monitor counts stalls over a window, as the stall monitors of its
  // section V-A do.
  for (genvar port = 0; port < 4; port++) begin : gen_ingress_stall
    assign head_valid_q[port] = ingress_tap_q[port][0];
    assign head_mask_q[port]  = ingress_tap_q[port][8:1];
    assign port_stall[port]   = head_valid_q[port] & ((head_mask_q[port] & credit_ok_q) == '0);
  end

  for (genvar unit = 0; unit < 8; unit++) begin : gen_egress_stall
    logic [3:0] waiting;

    for (genvar port = 0; port < 4; port++) begin : gen_port
      assign waiting[port] = head_valid_q[port] & head_mask_q[port][unit];
    end

    assign port_stall[4 + unit] = (waiting != '0) & !credit_ok_q[unit];
  end

  for (genvar port = 0; port < 4; port++) begin : gen_ingress_monitor
    mcb_monitor #(
      .TAP_WIDTH       (9),
      .OCCUPANCY_WIDTH (7),
      .OCCUPANCY_LIMIT (64)
    ) u_monitor (
      .clk                 (core_clk),
      .rst_n               (core_rst_n),
      .scan_en             (scan_en),
      .monitor_run         (monitor_run),
      .window_first        (window_first),
      .window_last         (window_last),
      .window_latched      (window_latched),
      .stall_threshold     (stall_threshold[port]),
      .occupancy_threshold (occupancy_threshold[port]),
      .tap                 ({head_mask[port], head_valid[port]}),
      .tap_q               (ingress_tap_q[port]),
      .occupancy           (held_count[port]),
      .stall               (port_stall[port]),
      .stall_count         (monitor_stall[port]),
      .occupancy_sum       (monitor_occupancy[port]),
      .stall_flag          (stall_flag[port]),
      .occupancy_flag      (occupancy_flag[port]),
      .pm_event            (pm_event[port])
    );
  end

  for (genvar unit = 0; unit < 8; unit++) begin : gen_egress_monitor
    mcb_monitor #(
      .TAP_WIDTH       (1),
      .OCCUPANCY_WIDTH (4),
      .OCCUPANCY_LIMIT (15)
    ) u_monitor (
      .clk                 (core_clk),
      .rst_n               (core_rst_n),
      .scan_en             (scan_en),
      .monitor_run         (monitor_run),
      .window_first        (window_first),
      .window_last         (window_last),
      .window_latched      (window_latched),
      .stall_threshold     (stall_threshold[4 + unit]),
      .occupancy_threshold (occupancy_threshold[4 + unit]),
      .tap                 (credit_ok[unit]),
      .tap_q               (credit_ok_q[unit]),
      .occupancy           (outstanding[unit]),
      .stall               (port_stall[4 + unit]),
      .stall_count         (monitor_stall[4 + unit]),
      .occupancy_sum       (monitor_occupancy[4 + unit]),
      .stall_flag          (stall_flag[4 + unit]),
      .occupancy_flag      (occupancy_flag[4 + unit]),
      .pm_event            (pm_event[4 + unit])
    );
  end
`else
  assign pm_event = '0;
`endif

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  mcb_regs #(
    .BARRIER_SLOTS (BARRIER_SLOTS)
  ) u_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (request_valid),
    .req_data        (request_read_data),
    .req_pop         (request_pop),
    .rsp_push        (response_push),
    .rsp_data        (response_write_data),
    .rsp_full        (response_full),
    .queue_depth     (queue_depth),
    .slot_count      (slot_count),
`ifdef MCB_MONITORS
    .monitor_run         (monitor_run),
    .window_first        (window_first),
    .window_last         (window_last),
    .window_latched      (window_latched),
    .stall_threshold     (stall_threshold),
    .occupancy_threshold (occupancy_threshold),
    .monitor_stall       (monitor_stall),
    .monitor_occupancy   (monitor_occupancy),
    .stall_flag          (stall_flag),
    .occupancy_flag      (occupancy_flag),
`endif
    .err_parity_in   (err_parity_in),
    .err_parity_buf  (err_parity_buf),
    .err_empty_mask  (err_empty_mask),
    .err_no_credit   (err_no_credit),
    .err_slot_range  ({err_flit_range, err_arm_range}),
    .err_not_armed   (err_not_armed),
    .err_underflow   (err_underflow),
    .err_arm_busy    (err_arm_busy),
    .err_arm_zero    (err_arm_zero),
    .err_credit_over (err_credit_over)
  );

  // --------------------------------------------------------------------------
  // Tie-offs
  // --------------------------------------------------------------------------

  // Scan chains are stitched by the flow after placement.
  assign scan_out = '0;

endmodule
