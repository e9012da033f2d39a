// Sampling register of one reset pin, fanned out as an ordinary single-cycle path
module dsmc_reset_pipe (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  always_ff @(posedge clk) begin
    rst_n <= rst_pin_n;
  end

endmodule
