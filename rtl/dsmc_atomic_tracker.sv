// Response credits reserved by granted atomics, per requester and VC, and the
// hold on ordinary responses while an atomic waits for the rule of 2.
module dsmc_atomic_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] atomic_take,
  input  logic [15:0] reserve_use,
  input  logic [15:0] head_atomic,
  input  logic [15:0] head_atomic_ready,
  input  logic [15:0] rsp_ok2,
  input  logic [7:0]  init_rsp_normal,
  input  logic [7:0]  init_rsp_escape,
  output logic [15:0] reserved,
  output logic [15:0] few_reserved,
  output logic [15:0] hold
);

  // Reservations that still leave two credits unreserved, per VC. These load
  // at the same edges as the response counters, and the configuration refuses
  // an initial credit below 2, so the subtraction cannot wrap.
  logic       limit_gated_clk;
  logic [7:0] spare_limit [2];

  dsmc_clock_gate limit_gate (
    .clk        (clk),
    .enable     (~rst_n),
    .test_enable(scan_en),
    .gated_clk  (limit_gated_clk)
  );

  always_ff @(posedge limit_gated_clk) begin
    spare_limit[0] <= init_rsp_normal - 8'd2;
    spare_limit[1] <= init_rsp_escape - 8'd2;
  end

  // The flags below step by one from their reset value, so they compare for
  // equality only.
  logic [7:0]  spare_above [2];

  assign spare_above[0] = spare_limit[0] + 8'd1;
  assign spare_above[1] = spare_limit[1] + 8'd1;

  for (genvar c = 0; c < 16; c++) begin : reservation
    localparam int VC = c % 2;

    logic       gated_clk;
    logic [7:0] count;
    logic       added;
    logic       spent;
    logic [7:0] settled;
    logic       nonzero;
    logic       within_limit;

    // The grant decisions arrive late, so they only set the flag at once and
    // reach the count one cycle later.
    always_comb begin
      case ({added, spent})
        2'b10: settled = count + 8'd1;
        2'b01: settled = count - 8'd1;
        default: settled = count;
      endcase
    end

    dsmc_clock_gate gate (
      .clk        (clk),
      .enable     ((added ^ spent) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= settled;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        added <= 1'b0;
        spent <= 1'b0;
        nonzero <= 1'b0;
        within_limit <= 1'b1;
      end else begin
        added <= atomic_take[c];
        spent <= reserve_use[c];
        case ({atomic_take[c], reserve_use[c]})
          2'b10: begin
            nonzero <= 1'b1;
            within_limit <= within_limit & (settled != spare_limit[VC]);
          end
          2'b01: begin
            nonzero <= settled >= 8'd2;
            within_limit <= within_limit | (settled == spare_above[VC]);
          end
          default: begin
            nonzero <= settled != 8'd0;
          end
        endcase
      end
    end

    assign reserved[c] = nonzero;
    assign few_reserved[c] = within_limit;

    no_use_without_reservation : assert property (@(posedge clk) disable iff (!rst_n || scan_en)
      !(reserve_use[c] && !nonzero));
    // The reset register can start high from random values, so these begin at the second edge
    no_overflow : assert property (@(posedge clk) disable iff (scan_en)
      1'b1 |=> !rst_n || !(atomic_take[c] && !reserve_use[c] && settled == 8'hff));
    flag_matches : assert property (@(posedge clk) disable iff (scan_en)
      1'b1 |=> !rst_n || nonzero == (settled != 8'd0));
    limit_flag_matches : assert property (@(posedge clk) disable iff (scan_en)
      1'b1 |=> !rst_n || within_limit == (settled <= spare_limit[VC]));
  end

  // Hold ordinary responses while the atomic waits for the rule of 2 with at
  // least two credits unreserved, and keep holding while it meets the rule but
  // has not won. The unreserved credits then all come back to the counter, so
  // a result never has to get past a held response for the counter to reach 2.
  // With more reserved, the result may sit behind a held response, so that case
  // is left alone. Lifting the hold as soon as the count reached 2 let an
  // ordinary response take the headroom in every cycle the atomic lost. The
  // hold is registered to keep the request allocator out of the response
  // allocator's cycle, so it follows the state one cycle late. A claimed
  // atomic holds more, in the response allocator.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= '0;
    end else begin
      hold <= head_atomic & ((~rsp_ok2 & few_reserved) | head_atomic_ready);
    end
  end

endmodule
