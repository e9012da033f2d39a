// Request and response credit counters for every east port and VC. East credit
// pulses add one and grants take one, and a response counter can lose two in a
// cycle (an atomic request and an ordinary response). The allocators read only
// the >= 1 and >= 2 flags, which are registered from this cycle's takes. A take
// reaches the count itself one cycle later, so the late grant decision only
// drives a small select in front of the flags.
module dsmc_credit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  init_req_normal,
  input  logic [7:0]  init_req_escape,
  input  logic [7:0]  init_rsp_normal,
  input  logic [7:0]  init_rsp_escape,
  input  logic [15:0] east_req_credit,
  input  logic [15:0] east_rsp_credit,
  input  logic [15:0] req_take,
  input  logic [15:0] rsp_take,
  input  logic [15:0] rsp_atomic_take,
  output logic [15:0] req_ok,
  output logic [15:0] rsp_ok,
  output logic [15:0] rsp_ok2
);

  for (genvar c = 0; c < 16; c++) begin : counter
    localparam bit ESCAPE = (c % 2) == 1;

    logic [7:0] req_init;
    logic [7:0] rsp_init;

    assign req_init = ESCAPE ? init_req_escape : init_req_normal;
    assign rsp_init = ESCAPE ? init_rsp_escape : init_rsp_normal;

    // Request counter
    logic       req_gated_clk;
    logic [7:0] req_count;
    logic       req_pending;
    logic [7:0] req_settled;
    logic       req_ok_flag;

    // The credit is added before the takes, so a credit that finds the count at 255 is lost.
    always_comb begin
      case ({east_req_credit[c], req_pending})
        2'b10: req_settled = (req_count == 8'hff) ? req_count : req_count + 8'd1;
        2'b01: req_settled = req_count - 8'd1;
        default: req_settled = req_count;
      endcase
    end

    dsmc_clock_gate req_gate (
      .clk        (clk),
      .enable     (east_req_credit[c] | req_pending | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (req_gated_clk)
    );

    always_ff @(posedge req_gated_clk) begin
      if (!rst_n) begin
        req_count <= req_init;
      end else begin
        req_count <= req_settled;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_pending <= 1'b0;
        req_ok_flag <= req_init != 8'd0;
      end else begin
        req_pending <= req_take[c];
        req_ok_flag <= req_take[c] ? (req_settled >= 8'd2) : (req_settled != 8'd0);
      end
    end

    assign req_ok[c] = req_ok_flag;

    // Response counter
    logic       rsp_gated_clk;
    logic [7:0] rsp_count;
    logic [1:0] rsp_pending;
    logic [7:0] rsp_settled;
    logic       rsp_ok_flag;
    logic       rsp_ok2_flag;

    always_comb begin
      case ({east_rsp_credit[c], rsp_pending})
        3'b100: rsp_settled = (rsp_count == 8'hff) ? rsp_count : rsp_count + 8'd1;
        3'b001, 3'b010, 3'b111: rsp_settled = rsp_count - 8'd1;
        3'b011: rsp_settled = rsp_count - 8'd2;
        default: rsp_settled = rsp_count;
      endcase
    end

    dsmc_clock_gate rsp_gate (
      .clk        (clk),
      .enable     (east_rsp_credit[c] | (|rsp_pending) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (rsp_gated_clk)
    );

    always_ff @(posedge rsp_gated_clk) begin
      if (!rst_n) begin
        rsp_count <= rsp_init;
      end else begin
        rsp_count <= rsp_settled;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rsp_pending <= 2'b00;
        rsp_ok_flag <= rsp_init != 8'd0;
        rsp_ok2_flag <= rsp_init >= 8'd2;
      end else begin
        rsp_pending <= {rsp_take[c], rsp_atomic_take[c]};
        case ({rsp_take[c], rsp_atomic_take[c]})
          2'b11: begin
            rsp_ok_flag <= rsp_settled >= 8'd3;
            rsp_ok2_flag <= rsp_settled >= 8'd4;
          end
          2'b10, 2'b01: begin
            rsp_ok_flag <= rsp_settled >= 8'd2;
            rsp_ok2_flag <= rsp_settled >= 8'd3;
          end
          default: begin
            rsp_ok_flag <= rsp_settled != 8'd0;
            rsp_ok2_flag <= rsp_settled >= 8'd2;
          end
        endcase
      end
    end

    assign rsp_ok[c] = rsp_ok_flag;
    assign rsp_ok2[c] = rsp_ok2_flag;

    // Counts never go below zero, and the flags follow the counts. The reset register can
    // start high from random values, so each check begins at the second edge.
    req_not_negative : assert property (@(posedge clk) disable iff (scan_en)
      1'b1 |=> !rst_n || (req_count >= 8'(req_pending) && !(req_take[c] && req_settled == 8'd0)));
    rsp_not_negative : assert property (@(posedge clk) disable iff (scan_en)
      1'b1 |=> !rst_n || ({1'b0, rsp_count} >= 9'(rsp_pending[1]) + 9'(rsp_pending[0])
                          && {1'b0, rsp_settled} >= 9'(rsp_take[c]) + 9'(rsp_atomic_take[c])));
    req_flag_matches : assert property (@(posedge clk) disable iff (scan_en)
      1'b1 |=> !rst_n || req_ok_flag == (req_count != 8'(req_pending)));
    rsp_flags_match : assert property (@(posedge clk) disable iff (scan_en)
      1'b1 |=> !rst_n || (rsp_ok_flag == ({1'b0, rsp_count} >= 9'd1 + 9'(rsp_pending[1]) + 9'(rsp_pending[0]))
                          && rsp_ok2_flag == ({1'b0, rsp_count} >= 9'd2 + 9'(rsp_pending[1]) + 9'(rsp_pending[0]))));
  end

endmodule
