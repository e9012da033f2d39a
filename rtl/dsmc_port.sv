// West port slice of one SM. Request flits are written into the SRAM at the tail of their
// VC's partition and read back one entry per cycle into that VC's head buffer, alternating
// when both VCs can read. Response flits go straight into flop buffers. Each flit that
// reaches a head or response buffer has its destination pushed to the allocator at the
// same edge, and the registered grant pops the buffer and steers its head to the crossbar.
module dsmc_port #(
  parameter int RSP_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,
  input  logic        scan_en,
  input  logic [7:0]  esc_size,

  input  logic        west_req_valid,
  input  logic        west_req_vc,
  input  logic [63:0] west_req_flit,
  output logic [1:0]  west_req_credit,
  input  logic        west_rsp_valid,
  input  logic        west_rsp_vc,
  input  logic [63:0] west_rsp_flit,
  output logic [1:0]  west_rsp_credit,

  output logic        req_push_valid,
  output logic        req_push_vc,
  output logic [2:0]  req_push_dest,
  output logic        req_push_atomic,
  output logic        rsp_push_valid,
  output logic        rsp_push_vc,
  output logic [2:0]  rsp_push_dest,
  output logic        rsp_push_atomic,

  input  logic        req_grant_valid,
  input  logic        req_grant_vc,
  input  logic        rsp_grant_valid,
  input  logic        rsp_grant_vc,
  input  logic        rsp_win_valid,
  input  logic        rsp_win_vc,
  output logic [63:0] req_flit_out,
  output logic [63:0] rsp_flit_out,

  output logic        req_accepted,
  output logic        rsp_accepted
);

  localparam int HEAD_DEPTH = 4;
  localparam int RSP_COUNT_BITS = $clog2(RSP_DEPTH + 1);

  // Request input register
  logic        req_valid_q;
  logic        req_vc_q;
  logic [63:0] req_flit_q;
  logic        req_input_clk;

  dsmc_clock_gate u_req_input_gate (
    .clk         (clk),
    .enable      (west_req_valid),
    .test_enable (scan_en),
    .gated_clk   (req_input_clk)
  );

  always_ff @(posedge clk) begin
    req_valid_q <= west_req_valid & rst_pin_n;
  end

  always_ff @(posedge req_input_clk) begin
    req_vc_q <= west_req_vc;
    req_flit_q <= west_req_flit;
  end

  // Partition copy, loaded while the core is in reset
  logic [7:0] esc_q;
  logic       esc_clk;

  dsmc_clock_gate u_esc_gate (
    .clk         (clk),
    .enable      (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (esc_clk)
  );

  always_ff @(posedge esc_clk) begin
    esc_q <= esc_size;
  end

  // Request grant at the slice
  logic req_grant_valid_q;
  logic req_grant_vc_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_grant_valid_q <= 1'b0;
      req_grant_vc_q <= 1'b0;
    end else begin
      req_grant_valid_q <= req_grant_valid;
      req_grant_vc_q <= req_grant_vc;
    end
  end

  // SRAM partition and pointers
  logic [1:0]      vc_full;
  logic [1:0]      vc_write;
  logic [1:0]      vc_read;
  logic [1:0]      can_read;
  logic [6:0]      tail [2];
  logic [6:0]      head [2];
  logic            read_valid_q;
  logic            read_vc_q;
  logic [2:0]      head_count [2];
  logic [63:0]     head_flit [2];
  logic [63:0]     sram_read_data;

  for (genvar v = 0; v < 2; v++) begin : g_vc
    logic [7:0] size;
    logic [6:0] base;
    logic [6:0] last;
    logic [6:0] start;
    logic [7:0] stored_q;
    logic [6:0] tail_q;
    logic [6:0] head_q;
    logic [6:0] tail_next;
    logic [6:0] head_next;
    logic       in_flight;
    logic       popping;
    logic       tail_clk;
    logic       head_clk;
    logic       stored_clk;

    // Escape owns entries [0, ESC) and normal owns [ESC, 128), each used circularly.
    // The pointers restart from the configuration input rather than the copy, since
    // both load at the same reset edges.
    if (v == 0) begin : g_normal
      assign size = 8'd128 - esc_q;
      assign base = esc_q[6:0];
      assign last = 7'd127;
      assign start = esc_size[6:0];
    end else begin : g_escape
      assign size = esc_q;
      assign base = 7'd0;
      assign last = esc_q[6:0] - 7'd1;
      assign start = 7'd0;
    end

    assign vc_full[v] = (stored_q == size);
    assign vc_write[v] = req_valid_q & (req_vc_q == 1'(v)) & ~vc_full[v];
    assign tail_next = (tail_q == last) ? base : tail_q + 7'd1;
    assign head_next = (head_q == last) ? base : head_q + 7'd1;
    assign tail[v] = tail_q;
    assign head[v] = head_q;

    // A read may start while the head buffer, counting the read in flight and less
    // the pop at the coming edge, has a free entry, so a VC granted every cycle
    // keeps its buffer full.
    assign in_flight = read_valid_q & (read_vc_q == 1'(v));
    assign popping = req_grant_valid_q & (req_grant_vc_q == 1'(v));
    assign can_read[v] = (stored_q != 8'd0) & ({1'b0, head_count[v]} + 4'(in_flight) < 4'(HEAD_DEPTH) + 4'(popping));

    dsmc_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (vc_write[v] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      if (!rst_n) begin
        tail_q <= start;
      end else begin
        tail_q <= tail_next;
      end
    end

    dsmc_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (vc_read[v] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (!rst_n) begin
        head_q <= start;
      end else begin
        head_q <= head_next;
      end
    end

    dsmc_clock_gate u_stored_gate (
      .clk         (clk),
      .enable      ((vc_write[v] ^ vc_read[v]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (stored_clk)
    );

    always_ff @(posedge stored_clk) begin
      if (!rst_n) begin
        stored_q <= 8'd0;
      end else if (vc_write[v]) begin
        stored_q <= stored_q + 8'd1;
      end else begin
        stored_q <= stored_q - 8'd1;
      end
    end

    dsmc_flit_buffer #(
      .DEPTH (HEAD_DEPTH)
    ) u_head_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (in_flight),
      .push_flit (sram_read_data),
      .pop       (popping),
      .count     (head_count[v]),
      .head_flit (head_flit[v])
    );

    always_ff @(posedge clk) begin
      west_req_credit[v] <= rst_pin_n & rst_n & in_flight;
    end

    // The reset register can start high from random values, so this begins at the second edge
    partition_kept: assert property (@(posedge clk) disable iff (scan_en) 1'b1 |=> !rst_n || stored_q <= size);
  end

  // SRAM write at the tail of the flit's VC
  logic       sram_write;
  logic [6:0] write_address;

  assign sram_write = |vc_write;
  assign write_address = tail[req_vc_q];
  assign req_accepted = sram_write;

  // SRAM read, alternating between the VCs when both can read
  logic read_turn_q;
  logic read_enable;
  logic read_vc;

  assign read_enable = |can_read;
  assign read_vc = (&can_read) ? read_turn_q : can_read[1];
  assign vc_read[0] = read_enable & ~read_vc;
  assign vc_read[1] = read_enable & read_vc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_turn_q <= 1'b0;
      read_valid_q <= 1'b0;
      read_vc_q <= 1'b0;
    end else begin
      read_turn_q <= read_turn_q ^ (&can_read);
      read_valid_q <= read_enable;
      read_vc_q <= read_vc;
    end
  end

  dsmc_sram_128x64 u_sram (
    .clk           (clk),
    .write_enable  (sram_write),
    .write_address (write_address),
    .write_data    (req_flit_q),
    .read_enable   (read_enable),
    .read_address  (head[read_vc]),
    .read_data     (sram_read_data)
  );

  // Push the flit entering a head buffer to the allocator
  assign req_push_valid = read_valid_q;
  assign req_push_vc = read_vc_q;
  assign req_push_dest = sram_read_data[63:61];
  assign req_push_atomic = sram_read_data[57];

  assign req_flit_out = req_grant_vc_q ? head_flit[1] : head_flit[0];

  // Response input register
  logic        rsp_valid_q;
  logic        rsp_vc_q;
  logic [63:0] rsp_flit_q;
  logic        rsp_input_clk;

  dsmc_clock_gate u_rsp_input_gate (
    .clk         (clk),
    .enable      (west_rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (rsp_input_clk)
  );

  always_ff @(posedge clk) begin
    rsp_valid_q <= west_rsp_valid & rst_pin_n;
  end

  always_ff @(posedge rsp_input_clk) begin
    rsp_vc_q <= west_rsp_vc;
    rsp_flit_q <= west_rsp_flit;
  end

  // Response grant at the slice, and the credit returned with it
  logic rsp_grant_valid_q;
  logic rsp_grant_vc_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_grant_valid_q <= 1'b0;
      rsp_grant_vc_q <= 1'b0;
    end else begin
      rsp_grant_valid_q <= rsp_grant_valid;
      rsp_grant_vc_q <= rsp_grant_vc;
    end
  end

  // The credit is loaded from the arbitration result, at the same edge as the
  // allocator's grant register. A registered SM can then send into the freed entry
  // at the fourth edge after its flit, which the buffer pops one edge before.
  always_ff @(posedge clk) begin
    west_rsp_credit[0] <= rst_pin_n & rst_n & rsp_win_valid & ~rsp_win_vc;
    west_rsp_credit[1] <= rst_pin_n & rst_n & rsp_win_valid & rsp_win_vc;
  end

  // Response VC buffers
  logic [1:0]                rsp_write;
  logic [RSP_COUNT_BITS-1:0] rsp_count [2];
  logic [63:0]               rsp_head_flit [2];

  for (genvar v = 0; v < 2; v++) begin : g_rsp_vc
    assign rsp_write[v] = rsp_valid_q & (rsp_vc_q == 1'(v)) & (rsp_count[v] != RSP_COUNT_BITS'(RSP_DEPTH));

    dsmc_flit_buffer #(
      .DEPTH (RSP_DEPTH)
    ) u_rsp_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (rsp_write[v]),
      .push_flit (rsp_flit_q),
      .pop       (rsp_grant_valid_q & (rsp_grant_vc_q == 1'(v))),
      .count     (rsp_count[v]),
      .head_flit (rsp_head_flit[v])
    );
  end

  assign rsp_accepted = |rsp_write;
  assign rsp_push_valid = rsp_accepted;
  assign rsp_push_vc = rsp_vc_q;
  assign rsp_push_dest = rsp_flit_q[63:61];
  assign rsp_push_atomic = rsp_flit_q[57];

  assign rsp_flit_out = rsp_grant_vc_q ? rsp_head_flit[1] : rsp_head_flit[0];

endmodule
