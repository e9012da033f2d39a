// AXI4-Lite configuration slave on clk_cfg. The write channel holds AW and W in either
// order and performs the write at the edge after both are held, raising bvalid with it.
// A read samples the addressed register at its AR handshake and returns it one edge later,
// so a write performed at that same edge is not seen. Counters are read through the
// registered multiplexer of the counter block on the core clock.
module dsmc_config #(
  parameter int RSP_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,
  input  logic        scan_en,

  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] cfg_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] cfg_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,

  output logic [63:0] esc_size,
  output logic [7:0]  req_credit_normal,
  output logic [7:0]  req_credit_escape,
  output logic [7:0]  rsp_credit_normal,
  output logic [7:0]  rsp_credit_escape,
  output logic        counter_clear,
  output logic [5:0]  counter_index,
  input  logic [31:0] counter_data
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Word addresses (byte address bits [11:2])
  localparam logic [9:0] WORD_INFO = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [6:0] WORD_ESC_BLOCK = 7'h01;
  localparam logic [7:0] WORD_CREDIT_BLOCK = 8'h04;
  localparam logic [9:0] WORD_ERROR_SEEN = 10'h086;

  localparam logic [7:0] ESC_DEFAULT = 8'd16;
  localparam logic [7:0] CREDIT_DEFAULT = 8'd8;
  localparam logic [15:0] INFO_VALUE = {8'd8, 8'(RSP_DEPTH)};

  function automatic logic is_counter(input logic [9:0] word);
    return (word[9:4] == 6'h04) || (word[9:4] == 6'h06) || (word[9:1] == 9'h040) || (word == 10'h084);
  endfunction

  function automatic logic [5:0] counter_of(input logic [9:0] word);
    if (word[9:4] == 6'h04) begin
      return {2'b00, word[3:0]};
    end
    if (word[9:4] == 6'h06) begin
      return {2'b01, word[3:0]};
    end
    if (word == 10'h084) begin
      return 6'd34;
    end
    if (word == WORD_ERROR_SEEN) begin
      return 6'd35;
    end
    return {5'b10000, word[0]};
  endfunction

  // Handshakes, which count only while the reset pin is high
  logic aw_fire;
  logic w_fire;
  logic ar_fire;

  assign aw_fire = cfg_awvalid & cfg_awready & rst_pin_n;
  assign w_fire = cfg_wvalid & cfg_wready & rst_pin_n;
  assign ar_fire = cfg_arvalid & cfg_arready & rst_pin_n;

  // Write channel state
  logic aw_held_q;
  logic w_held_q;
  logic perform;
  logic aw_held_next;
  logic w_held_next;
  logic bvalid_next;
  logic bvalid_q;

  assign perform = aw_held_q & w_held_q;
  assign aw_held_next = rst_n & (aw_fire | (aw_held_q & ~perform));
  assign w_held_next = rst_n & (w_fire | (w_held_q & ~perform));
  assign bvalid_next = rst_n & (perform | (bvalid_q & ~cfg_bready));

  always_ff @(posedge clk) begin
    aw_held_q <= aw_held_next;
    w_held_q <= w_held_next;
    cfg_awready <= rst_pin_n & ~aw_held_next & ~bvalid_next;
    cfg_wready <= rst_pin_n & ~w_held_next & ~bvalid_next;
    bvalid_q <= rst_pin_n & bvalid_next;
  end

  // AXI drives the valids low during reset, so the pin gates them before its first sampling edge
  assign cfg_bvalid = bvalid_q & rst_pin_n;

  // Write address and data holding registers
  logic [9:0] write_word_q;
  logic [7:0] write_data_q;
  logic       write_strobe_q;
  logic       aw_clk;
  logic       w_clk;

  dsmc_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_fire),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  dsmc_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_fire),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge aw_clk) begin
    write_word_q <= cfg_awaddr[11:2];
  end

  always_ff @(posedge w_clk) begin
    write_data_q <= cfg_wdata[7:0];
    write_strobe_q <= cfg_wstrb[0];
  end

  // Write decode. Every field is in byte 0, so a write without wstrb[0] changes nothing.
  logic [1:0] write_response;
  logic [7:0] esc_write;
  logic [3:0] credit_write;
  logic       clear_write;

  always_comb begin
    write_response = RESP_DECERR;
    esc_write = 8'd0;
    credit_write = 4'd0;
    clear_write = 1'b0;
    if (write_word_q == WORD_INFO || is_counter(write_word_q)) begin
      write_response = RESP_SLVERR;
    end else if (write_word_q == WORD_CTRL) begin
      write_response = RESP_OKAY;
      clear_write = write_strobe_q & write_data_q[0];
    end else if (write_word_q[9:3] == WORD_ESC_BLOCK) begin
      if (write_strobe_q && write_data_q > 8'd128) begin
        write_response = RESP_SLVERR;
      end else begin
        write_response = RESP_OKAY;
        esc_write[write_word_q[2:0]] = write_strobe_q;
      end
    end else if (write_word_q[9:2] == WORD_CREDIT_BLOCK) begin
      // Response credits below 2 would stall atomics for good
      if (write_strobe_q && write_word_q[1] && write_data_q < 8'd2) begin
        write_response = RESP_SLVERR;
      end else begin
        write_response = RESP_OKAY;
        credit_write[write_word_q[1:0]] = write_strobe_q;
      end
    end
  end

  // Write response
  logic bresp_clk;

  dsmc_clock_gate u_bresp_gate (
    .clk         (clk),
    .enable      (perform | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bresp_clk)
  );

  always_ff @(posedge bresp_clk) begin
    if (!rst_n) begin
      cfg_bresp <= RESP_OKAY;
    end else begin
      cfg_bresp <= write_response;
    end
  end

  // Counter clear, high for one clk_cfg cycle
  always_ff @(posedge clk) begin
    counter_clear <= rst_n & perform & clear_write;
  end

  // Configuration registers
  logic [7:0] esc_q [8];
  logic [7:0] credit_q [4];

  for (genvar p = 0; p < 8; p++) begin : g_esc
    logic esc_clk;
    logic [7:0] value_q;

    dsmc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((perform & esc_write[p]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (esc_clk)
    );

    always_ff @(posedge esc_clk) begin
      if (!rst_n) begin
        value_q <= ESC_DEFAULT;
      end else begin
        value_q <= write_data_q;
      end
    end

    assign esc_q[p] = value_q;
    assign esc_size[8*p +: 8] = value_q;
  end

  for (genvar j = 0; j < 4; j++) begin : g_credit
    logic credit_clk;
    logic [7:0] value_q;

    dsmc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((perform & credit_write[j]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (credit_clk)
    );

    always_ff @(posedge credit_clk) begin
      if (!rst_n) begin
        value_q <= CREDIT_DEFAULT;
      end else begin
        value_q <= write_data_q;
      end
    end

    assign credit_q[j] = value_q;
  end

  assign req_credit_normal = credit_q[0];
  assign req_credit_escape = credit_q[1];
  assign rsp_credit_normal = credit_q[2];
  assign rsp_credit_escape = credit_q[3];

  // Read channel state
  logic ar_held_q;
  logic ar_held_next;
  logic rvalid_next;
  logic rvalid_q;

  assign ar_held_next = rst_n & ar_fire;
  assign rvalid_next = rst_n & (ar_held_q | (rvalid_q & ~cfg_rready));

  always_ff @(posedge clk) begin
    ar_held_q <= ar_held_next;
    cfg_arready <= rst_pin_n & ~ar_held_next & ~rvalid_next;
    rvalid_q <= rst_pin_n & rvalid_next;
  end

  assign cfg_rvalid = rvalid_q & rst_pin_n;

  // Read sample at the AR handshake
  logic [9:0]  read_word;
  logic [15:0] read_value;
  logic        read_error;
  logic [15:0] read_value_q;
  logic        read_counter_q;
  logic        read_error_q;
  logic        ar_clk;

  assign read_word = cfg_araddr[11:2];

  always_comb begin
    read_value = 16'd0;
    read_error = 1'b0;
    if (read_word == WORD_INFO) begin
      read_value = INFO_VALUE;
    end else if (read_word[9:3] == WORD_ESC_BLOCK) begin
      read_value = {8'd0, esc_q[read_word[2:0]]};
    end else if (read_word[9:2] == WORD_CREDIT_BLOCK) begin
      read_value = {8'd0, credit_q[read_word[1:0]]};
    end else if (read_word != WORD_CTRL && read_word != WORD_ERROR_SEEN && !is_counter(read_word)) begin
      read_error = 1'b1;
    end
  end

  dsmc_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (ar_fire | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    if (!rst_n) begin
      read_value_q <= 16'd0;
      read_counter_q <= 1'b0;
      read_error_q <= 1'b0;
      counter_index <= 6'd0;
    end else begin
      read_value_q <= read_value;
      read_counter_q <= is_counter(read_word) || read_word == WORD_ERROR_SEEN;
      read_error_q <= read_error;
      counter_index <= counter_of(read_word);
    end
  end

  // Read data, one edge after the handshake
  logic rdata_clk;

  dsmc_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (ar_held_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
      cfg_rresp <= RESP_OKAY;
    end else begin
      cfg_rdata <= read_counter_q ? counter_data : {16'd0, read_value_q};
      cfg_rresp <= read_error_q ? RESP_DECERR : RESP_OKAY;
    end
  end

endmodule
