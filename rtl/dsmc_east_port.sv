// East output port of one SM: delivery registers of both classes and its credit input registers
module dsmc_east_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,
  input  logic        scan_en,

  input  logic        req_valid,
  input  logic        req_vc,
  input  logic [63:0] req_flit,
  input  logic        rsp_valid,
  input  logic        rsp_vc,
  input  logic [63:0] rsp_flit,
  input  logic [1:0]  east_req_credit,
  input  logic [1:0]  east_rsp_credit,

  output logic        east_req_valid,
  output logic        east_req_vc,
  output logic [63:0] east_req_flit,
  output logic        east_rsp_valid,
  output logic        east_rsp_vc,
  output logic [63:0] east_rsp_flit,
  output logic [1:0]  req_credit,
  output logic [1:0]  rsp_credit
);

  // Valid, VC and credit registers
  // Valids take both the pin and the reset register, so that a one-cycle
  // reset pulse lets no delivery selected before the reset leave after it.
  always_ff @(posedge clk) begin
    east_req_valid <= rst_pin_n & rst_n & req_valid;
    east_req_vc <= rst_pin_n & rst_n & req_vc;
    east_rsp_valid <= rst_pin_n & rst_n & rsp_valid;
    east_rsp_vc <= rst_pin_n & rst_n & rsp_vc;
    req_credit <= {2{rst_pin_n}} & east_req_credit;
    rsp_credit <= {2{rst_pin_n}} & east_rsp_credit;
  end

  // Flit registers, clocked only with a delivery
  logic req_flit_clk;
  logic rsp_flit_clk;

  dsmc_clock_gate u_req_flit_gate (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gated_clk   (req_flit_clk)
  );

  dsmc_clock_gate u_rsp_flit_gate (
    .clk         (clk),
    .enable      (rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (rsp_flit_clk)
  );

  always_ff @(posedge req_flit_clk) begin
    east_req_flit <= req_flit;
  end

  always_ff @(posedge rsp_flit_clk) begin
    east_rsp_flit <= rsp_flit;
  end

endmodule
