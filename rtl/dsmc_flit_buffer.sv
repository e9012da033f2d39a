// Flit FIFO of one VC whose entries shift toward entry 0, so the head flit always leaves
// from a register and the crossbar sees no read multiplexer. A push lands in the first
// free entry after any pop at the same edge, and each entry has its own clock gate that
// opens only when it loads.
module dsmc_flit_buffer #(
  parameter int DEPTH = 4,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [63:0]           push_flit,
  input  logic                  pop,
  output logic [COUNT_BITS-1:0] count,
  output logic [63:0]           head_flit
);

  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] write_index;
  logic [63:0]           entry [DEPTH];

  assign count = count_q;
  assign head_flit = entry[0];
  assign write_index = count_q - COUNT_BITS'(pop);

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // Entries
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        load;
    logic        shift;
    logic        entry_clk;
    logic [63:0] next_flit;
    logic [63:0] flit_q;

    assign load = push & (write_index == COUNT_BITS'(k));

    // The last entry only ever loads a pushed flit
    if (k == DEPTH - 1) begin : g_last
      assign shift = 1'b0;
      assign next_flit = push_flit;
    end else begin : g_inner
      assign shift = pop & (count_q > COUNT_BITS'(k + 1));
      assign next_flit = load ? push_flit : entry[k+1];
    end

    dsmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | shift),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      flit_q <= next_flit;
    end

    assign entry[k] = flit_q;
  end

  // Occupancy hazards. The reset register can start high from random values, so each check
  // begins at the second edge.
  no_overflow: assert property (@(posedge clk) disable iff (scan_en)
    1'b1 |=> !rst_n || !(push && !pop && count_q == COUNT_BITS'(DEPTH)));
  no_underflow: assert property (@(posedge clk) disable iff (scan_en)
    1'b1 |=> !rst_n || !(pop && count_q == '0));

endmodule
