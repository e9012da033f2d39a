// Event counters on the core clock. Every event is registered before it is counted,
// so the sources at the ports and the allocators need no timing toward the counters.
// The configuration block picks a counter by index and reads it through one register.
module dsmc_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [15:0] accepted,
  input  logic [15:0] delivered,
  input  logic [1:0]  credit_wait,
  input  logic [7:0]  protocol_error,
  input  logic [5:0]  read_index,
  output logic [31:0] read_data
);

  localparam int COUNTERS = 35;
  localparam int EVENTS = COUNTERS - 1;

  // Index order: accepted[2p+c], delivered[2p+c], credit_wait[c], protocol errors
  logic [EVENTS-1:0] event_q;
  logic [7:0]        error_q;
  logic [31:0]       count_q [COUNTERS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
      error_q <= '0;
    end else begin
      event_q <= {credit_wait, delivered, accepted};
      error_q <= protocol_error;
    end
  end

  // Protocol errors, up to one per output in a cycle
  logic [3:0]  error_count;
  logic        error_clk;
  logic [31:0] error_value_q;

  always_comb begin
    error_count = 4'd0;
    for (int o = 0; o < 8; o++) begin
      error_count = error_count + 4'(error_q[o]);
    end
  end

  dsmc_clock_gate u_error_gate (
    .clk         (clk),
    .enable      ((|error_q) | clear | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (!rst_n || clear) begin
      error_value_q <= 32'd0;
    end else begin
      error_value_q <= error_value_q + 32'(error_count);
    end
  end

  assign count_q[COUNTERS-1] = error_value_q;

  // Protocol error seen since the last clear or reset
  logic error_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      error_seen_q <= 1'b0;
    end else if (|error_q) begin
      error_seen_q <= 1'b1;
    end
  end

  // Event counters
  for (genvar k = 0; k < EVENTS; k++) begin : g_counter
    logic count_clk;
    logic [31:0] value_q;

    dsmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (event_q[k] | clear | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n || clear) begin
        value_q <= 32'd0;
      end else begin
        value_q <= value_q + 32'd1;
      end
    end

    assign count_q[k] = value_q;
  end

  // Read multiplexer
  always_ff @(posedge clk) begin
    if (read_index < 6'(COUNTERS)) begin
      read_data <= count_q[read_index];
    end else if (read_index == 6'(COUNTERS)) begin
      read_data <= {31'd0, error_seen_q};
    end else begin
      read_data <= 32'd0;
    end
  end

endmodule
