// Padstow-DSMC top, the crossbar and credit controller between the eight SMs of one processing cluster
module dsmc #(
  parameter int RSP_DEPTH = 4
) (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  input  logic [7:0]   west_req_valid,
  input  logic [7:0]   west_req_vc,
  input  logic [511:0] west_req_flit,
  input  logic [7:0]   west_rsp_valid,
  input  logic [7:0]   west_rsp_vc,
  input  logic [511:0] west_rsp_flit,
  output logic [15:0]  west_req_credit,
  output logic [15:0]  west_rsp_credit,

  output logic [7:0]   east_req_valid,
  output logic [7:0]   east_req_vc,
  output logic [511:0] east_req_flit,
  output logic [7:0]   east_rsp_valid,
  output logic [7:0]   east_rsp_vc,
  output logic [511:0] east_rsp_flit,
  input  logic [15:0]  east_req_credit,
  input  logic [15:0]  east_rsp_credit,

  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [11:0]  cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Scan chains are stitched in the layout, which reconnects these ports.
  assign scan_out = '0;

  // Reset sampling
  logic core_rst_n;
  logic cfg_rst_n;

  dsmc_reset_pipe u_core_reset (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .rst_n     (core_rst_n)
  );

  dsmc_reset_pipe u_cfg_reset (
    .clk       (clk_cfg),
    .rst_pin_n (rst_cfg_n),
    .rst_n     (cfg_rst_n)
  );

  // Configuration and event counters
  logic [63:0] esc_size;
  logic [7:0]  req_credit_normal;
  logic [7:0]  req_credit_escape;
  logic [7:0]  rsp_credit_normal;
  logic [7:0]  rsp_credit_escape;
  logic        counter_clear;
  logic [5:0]  counter_index;
  logic [31:0] counter_data;

  dsmc_config #(
    .RSP_DEPTH (RSP_DEPTH)
  ) u_config (
    .clk               (clk_cfg),
    .rst_n             (cfg_rst_n),
    .rst_pin_n         (rst_cfg_n),
    .scan_en           (scan_en),
    .cfg_awvalid       (cfg_awvalid),
    .cfg_awready       (cfg_awready),
    .cfg_awaddr        (cfg_awaddr),
    .cfg_wvalid        (cfg_wvalid),
    .cfg_wready        (cfg_wready),
    .cfg_wdata         (cfg_wdata),
    .cfg_wstrb         (cfg_wstrb),
    .cfg_bvalid        (cfg_bvalid),
    .cfg_bready        (cfg_bready),
    .cfg_bresp         (cfg_bresp),
    .cfg_arvalid       (cfg_arvalid),
    .cfg_arready       (cfg_arready),
    .cfg_araddr        (cfg_araddr),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rready        (cfg_rready),
    .cfg_rdata         (cfg_rdata),
    .cfg_rresp         (cfg_rresp),
    .esc_size          (esc_size),
    .req_credit_normal (req_credit_normal),
    .req_credit_escape (req_credit_escape),
    .rsp_credit_normal (rsp_credit_normal),
    .rsp_credit_escape (rsp_credit_escape),
    .counter_clear     (counter_clear),
    .counter_index     (counter_index),
    .counter_data      (counter_data)
  );

  logic [15:0] accepted;
  logic [15:0] delivered;
  logic        req_credit_wait;
  logic        rsp_credit_wait;
  logic [7:0]  protocol_error;

  dsmc_counters u_counters (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .clear          (counter_clear),
    .accepted       (accepted),
    .delivered      (delivered),
    .credit_wait    ({rsp_credit_wait, req_credit_wait}),
    .protocol_error (protocol_error),
    .read_index     (counter_index),
    .read_data      (counter_data)
  );

  // West port slices
  logic [7:0]   req_push_valid;
  logic [7:0]   req_push_vc;
  logic [23:0]  req_push_dest;
  logic [7:0]   req_push_atomic;
  logic [7:0]   rsp_push_valid;
  logic [7:0]   rsp_push_vc;
  logic [23:0]  rsp_push_dest;
  logic [7:0]   rsp_push_atomic;
  logic [7:0]   req_in_grant_valid;
  logic [7:0]   req_in_grant_vc;
  logic [7:0]   rsp_in_grant_valid;
  logic [7:0]   rsp_in_grant_vc;
  logic [7:0]   rsp_in_win_valid;
  logic [7:0]   rsp_in_win_vc;
  logic [7:0]   req_in_win_valid_unused;
  logic [7:0]   req_in_win_vc_unused;
  logic [511:0] req_port_flit;
  logic [511:0] rsp_port_flit;

  for (genvar p = 0; p < 8; p++) begin : g_port
    dsmc_port #(
      .RSP_DEPTH (RSP_DEPTH)
    ) u_port (
      .clk             (clk_core),
      .rst_n           (core_rst_n),
      .rst_pin_n       (rst_core_n),
      .scan_en         (scan_en),
      .esc_size        (esc_size[8*p +: 8]),
      .west_req_valid  (west_req_valid[p]),
      .west_req_vc     (west_req_vc[p]),
      .west_req_flit   (west_req_flit[64*p +: 64]),
      .west_req_credit (west_req_credit[2*p +: 2]),
      .west_rsp_valid  (west_rsp_valid[p]),
      .west_rsp_vc     (west_rsp_vc[p]),
      .west_rsp_flit   (west_rsp_flit[64*p +: 64]),
      .west_rsp_credit (west_rsp_credit[2*p +: 2]),
      .req_push_valid  (req_push_valid[p]),
      .req_push_vc     (req_push_vc[p]),
      .req_push_dest   (req_push_dest[3*p +: 3]),
      .req_push_atomic (req_push_atomic[p]),
      .rsp_push_valid  (rsp_push_valid[p]),
      .rsp_push_vc     (rsp_push_vc[p]),
      .rsp_push_dest   (rsp_push_dest[3*p +: 3]),
      .rsp_push_atomic (rsp_push_atomic[p]),
      .req_grant_valid (req_in_grant_valid[p]),
      .req_grant_vc    (req_in_grant_vc[p]),
      .rsp_grant_valid (rsp_in_grant_valid[p]),
      .rsp_grant_vc    (rsp_in_grant_vc[p]),
      .rsp_win_valid   (rsp_in_win_valid[p]),
      .rsp_win_vc      (rsp_in_win_vc[p]),
      .req_flit_out    (req_port_flit[64*p +: 64]),
      .rsp_flit_out    (rsp_port_flit[64*p +: 64]),
      .req_accepted    (accepted[2*p]),
      .rsp_accepted    (accepted[2*p+1])
    );
  end

  // Credit counters and atomic reservations
  logic [15:0] req_ok;
  logic [15:0] rsp_ok;
  logic [15:0] rsp_ok2;
  logic [15:0] east_req_credit_q;
  logic [15:0] east_rsp_credit_q;
  logic [15:0] req_count_take;
  logic [15:0] rsp_count_take;
  logic [15:0] atomic_take;
  logic [15:0] reserve_use;
  logic [15:0] head_atomic;
  logic [15:0] head_atomic_ready;
  logic [15:0] claimed_heads;
  logic [7:0]  claimed_outputs;
  logic [15:0] reserved;
  logic [15:0] few_reserved;
  logic [15:0] hold;

  dsmc_credit u_credit (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .init_req_normal (req_credit_normal),
    .init_req_escape (req_credit_escape),
    .init_rsp_normal (rsp_credit_normal),
    .init_rsp_escape (rsp_credit_escape),
    .east_req_credit (east_req_credit_q),
    .east_rsp_credit (east_rsp_credit_q),
    .req_take        (req_count_take),
    .rsp_take        (rsp_count_take),
    .rsp_atomic_take (atomic_take),
    .req_ok          (req_ok),
    .rsp_ok          (rsp_ok),
    .rsp_ok2         (rsp_ok2)
  );

  dsmc_atomic_tracker u_atomic_tracker (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .atomic_take       (atomic_take),
    .reserve_use       (reserve_use),
    .head_atomic       (head_atomic),
    .head_atomic_ready (head_atomic_ready),
    .rsp_ok2           (rsp_ok2),
    .init_rsp_normal   (rsp_credit_normal),
    .init_rsp_escape   (rsp_credit_escape),
    .reserved          (reserved),
    .few_reserved      (few_reserved),
    .hold              (hold)
  );

  // Switch allocators
  logic [7:0]  req_out_grant_valid;
  logic [23:0] req_out_grant_input;
  logic [7:0]  req_out_grant_vc;
  logic [7:0]  rsp_out_grant_valid;
  logic [23:0] rsp_out_grant_input;
  logic [7:0]  rsp_out_grant_vc;
  logic [15:0] req_reserve_use_unused;
  logic [7:0]  req_protocol_error_unused;
  logic [15:0] rsp_head_atomic_unused;
  logic [15:0] rsp_head_atomic_ready_unused;
  logic [15:0] rsp_claimed_heads_unused;
  logic [7:0]  rsp_claimed_outputs_unused;
  logic [15:0] rsp_atomic_take_unused;

  dsmc_allocator #(
    .CLASS     (0),
    .RSP_DEPTH (RSP_DEPTH)
  ) u_req_allocator (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .push_valid      (req_push_valid),
    .push_vc         (req_push_vc),
    .push_dest       (req_push_dest),
    .push_atomic     (req_push_atomic),
    .count_ok        (req_ok),
    .atomic_ok       (rsp_ok2),
    .reserved        (16'h0000),
    .few_reserved    (few_reserved),
    .hold            (16'h0000),
    .claim_hold      (16'h0000),
    .sender_claimed  (8'h00),
    .head_atomic     (head_atomic),
    .head_atomic_ready (head_atomic_ready),
    .claimed_heads   (claimed_heads),
    .claimed_outputs (claimed_outputs),
    .count_take      (req_count_take),
    .atomic_take     (atomic_take),
    .reserve_use     (req_reserve_use_unused),
    .protocol_error  (req_protocol_error_unused),
    .credit_wait     (req_credit_wait),
    .in_win_valid    (req_in_win_valid_unused),
    .in_win_vc       (req_in_win_vc_unused),
    .in_grant_valid  (req_in_grant_valid),
    .in_grant_vc     (req_in_grant_vc),
    .out_grant_valid (req_out_grant_valid),
    .out_grant_input (req_out_grant_input),
    .out_grant_vc    (req_out_grant_vc)
  );

  dsmc_allocator #(
    .CLASS     (1),
    .RSP_DEPTH (RSP_DEPTH)
  ) u_rsp_allocator (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .push_valid      (rsp_push_valid),
    .push_vc         (rsp_push_vc),
    .push_dest       (rsp_push_dest),
    .push_atomic     (rsp_push_atomic),
    .count_ok        (rsp_ok),
    .atomic_ok       (rsp_ok2),
    .reserved        (reserved),
    .few_reserved    (16'h0000),
    .hold            (hold),
    .claim_hold      (claimed_heads),
    .sender_claimed  (claimed_outputs),
    .head_atomic     (rsp_head_atomic_unused),
    .head_atomic_ready (rsp_head_atomic_ready_unused),
    .claimed_heads   (rsp_claimed_heads_unused),
    .claimed_outputs (rsp_claimed_outputs_unused),
    .count_take      (rsp_count_take),
    .atomic_take     (rsp_atomic_take_unused),
    .reserve_use     (reserve_use),
    .protocol_error  (protocol_error),
    .credit_wait     (rsp_credit_wait),
    .in_win_valid    (rsp_in_win_valid),
    .in_win_vc       (rsp_in_win_vc),
    .in_grant_valid  (rsp_in_grant_valid),
    .in_grant_vc     (rsp_in_grant_vc),
    .out_grant_valid (rsp_out_grant_valid),
    .out_grant_input (rsp_out_grant_input),
    .out_grant_vc    (rsp_out_grant_vc)
  );

  // Crossbars
  logic [7:0]   req_xbar_valid;
  logic [7:0]   req_xbar_vc;
  logic [511:0] req_xbar_flit;
  logic [7:0]   rsp_xbar_valid;
  logic [7:0]   rsp_xbar_vc;
  logic [511:0] rsp_xbar_flit;

  dsmc_crossbar u_req_crossbar (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .grant_valid (req_out_grant_valid),
    .grant_input (req_out_grant_input),
    .grant_vc    (req_out_grant_vc),
    .in_flit     (req_port_flit),
    .out_valid   (req_xbar_valid),
    .out_vc      (req_xbar_vc),
    .out_flit    (req_xbar_flit)
  );

  dsmc_crossbar u_rsp_crossbar (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .grant_valid (rsp_out_grant_valid),
    .grant_input (rsp_out_grant_input),
    .grant_vc    (rsp_out_grant_vc),
    .in_flit     (rsp_port_flit),
    .out_valid   (rsp_xbar_valid),
    .out_vc      (rsp_xbar_vc),
    .out_flit    (rsp_xbar_flit)
  );

  // East ports
  for (genvar p = 0; p < 8; p++) begin : g_east
    dsmc_east_port u_east_port (
      .clk             (clk_core),
      .rst_n           (core_rst_n),
      .rst_pin_n       (rst_core_n),
      .scan_en         (scan_en),
      .req_valid       (req_xbar_valid[p]),
      .req_vc          (req_xbar_vc[p]),
      .req_flit        (req_xbar_flit[64*p +: 64]),
      .rsp_valid       (rsp_xbar_valid[p]),
      .rsp_vc          (rsp_xbar_vc[p]),
      .rsp_flit        (rsp_xbar_flit[64*p +: 64]),
      .east_req_credit (east_req_credit[2*p +: 2]),
      .east_rsp_credit (east_rsp_credit[2*p +: 2]),
      .east_req_valid  (east_req_valid[p]),
      .east_req_vc     (east_req_vc[p]),
      .east_req_flit   (east_req_flit[64*p +: 64]),
      .east_rsp_valid  (east_rsp_valid[p]),
      .east_rsp_vc     (east_rsp_vc[p]),
      .east_rsp_flit   (east_rsp_flit[64*p +: 64]),
      .req_credit      (east_req_credit_q[2*p +: 2]),
      .rsp_credit      (east_rsp_credit_q[2*p +: 2])
    );
    assign delivered[2*p] = east_req_valid[p];
    assign delivered[2*p+1] = east_rsp_valid[p];
  end

endmodule
