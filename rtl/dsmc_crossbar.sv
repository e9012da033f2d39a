// Crossbar of one class. Each output registers its grant as a one-hot input select in its
// own band, over the vertical buses, then takes the flit through an AND-OR multiplexer
// straight into the east output register, so the long vertical wires see no decode.
module dsmc_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   grant_valid,
  input  logic [23:0]  grant_input,
  input  logic [7:0]   grant_vc,
  input  logic [511:0] in_flit,
  output logic [7:0]   out_valid,
  output logic [7:0]   out_vc,
  output logic [511:0] out_flit
);

  for (genvar o = 0; o < 8; o++) begin : g_output
    logic [7:0]  select_q;
    logic        valid_q;
    logic        vc_q;
    logic [63:0] selected;

    // Select register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_q <= 8'd0;
        valid_q <= 1'b0;
        vc_q <= 1'b0;
      end else begin
        select_q <= {8{grant_valid[o]}} & (8'd1 << grant_input[3*o +: 3]);
        valid_q <= grant_valid[o];
        vc_q <= grant_vc[o];
      end
    end

    // AND-OR multiplexer
    always_comb begin
      selected = 64'd0;
      for (int i = 0; i < 8; i++) begin
        selected = selected | ({64{select_q[i]}} & in_flit[64*i +: 64]);
      end
    end

    assign out_valid[o] = valid_q;
    assign out_vc[o] = vc_q;
    assign out_flit[64*o +: 64] = selected;

    // The reset register can start high from random values, so this begins at the second edge.
    select_one_hot: assert property (@(posedge clk) disable iff (scan_en)
      1'b1 |=> !rst_n || (select_q & (select_q - 8'd1)) == 8'd0);
  end

endmodule
