// Testbench of the metal-fix trial: the protocol error flag at counter index 35

`timescale 1ns/1ps

module dsmc_tb_trial;

  // Run selection
  string test_name = "";
  real   period_ns = 1.0;
  int    seed = 1;

  // Pins
  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic [7:0]   west_req_valid = '0;
  logic [7:0]   west_req_vc = '0;
  logic [511:0] west_req_flit = '0;
  logic [7:0]   west_rsp_valid = '0;
  logic [7:0]   west_rsp_vc = '0;
  logic [511:0] west_rsp_flit = '0;
  logic [15:0]  west_req_credit;
  logic [15:0]  west_rsp_credit;

  logic [7:0]   east_req_valid;
  logic [7:0]   east_req_vc;
  logic [511:0] east_req_flit;
  logic [7:0]   east_rsp_valid;
  logic [7:0]   east_rsp_vc;
  logic [511:0] east_rsp_flit;
  logic [15:0]  east_req_credit = '0;
  logic [15:0]  east_rsp_credit = '0;

  logic         cfg_awvalid = 1'b0;
  logic         cfg_awready;
  logic [11:0]  cfg_awaddr = '0;
  logic         cfg_wvalid = 1'b0;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic         cfg_bvalid;
  logic         cfg_bready = 1'b0;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_arready;
  logic [11:0]  cfg_araddr = '0;
  logic         cfg_rvalid;
  logic         cfg_rready = 1'b0;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;

  dsmc dut (.*);

  // Clocks, rising edges aligned
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  `include "dsmc_tb_state.svh"
  `include "dsmc_tb_check.svh"
  `include "dsmc_tb_axi.svh"
  `include "dsmc_tb_step.svh"
  `include "dsmc_tb_runs.svh"

  localparam logic [11:0] ERROR_SEEN = 12'h218;

  // R channel at its handshake
  // The bench's register model has no entry for ERROR_SEEN, so the run switches its read
  // check off for that address and judges the data taken here. Both are stable on the
  // falling core edge before the clk_cfg edge that takes them.
  logic [31:0] seen_rdata = '0;
  logic [1:0]  seen_rresp = '0;
  int          seen_reads = 0;

  always @(negedge clk_core) begin
    if (!clk_cfg && rst_cfg_n && cfg_rvalid && cfg_rready) begin
      seen_rdata = cfg_rdata;
      seen_rresp = cfg_rresp;
      seen_reads++;
    end
  end

  task automatic expect_error_seen(logic expected, string when);
    int reads = seen_reads;
    cfg_checking = 1'b0;
    read_start(ERROR_SEEN);
    read_wait();
    cfg_checking = 1'b1;
    if (read_aborted || seen_reads != reads + 1)
      fail($sformatf("ERROR_SEEN %s: read not completed", when));
    else if (seen_rresp !== OKAY)
      fail($sformatf("ERROR_SEEN %s: answered %b, expected OKAY", when, seen_rresp));
    else if (seen_rdata !== {31'd0, expected})
      fail($sformatf("ERROR_SEEN %s: reads %h, expected %h", when, seen_rdata, {31'd0, expected}));
  endtask

  // One result without a reservation, counted as a protocol error
  task automatic stray_result(int source, int destination, int vc);
    int earlier = protocol_errors;
    push_direct(1, source, destination, 1, vc, 1'b1);
    wait_idle(200, "stray result");
    if (protocol_errors != earlier + 1)
      fail($sformatf("stray result from SM %0d to SM %0d made %0d protocol errors", source, destination,
                     protocol_errors - earlier));
  endtask

  // Set by a protocol error, held, and cleared by CLEAR and by a core reset
  task automatic run_error_seen();
    expect_error_seen(1'b0, "after reset");

    cycles(50);
    expect_error_seen(1'b0, "with no error");

    stray_result(3, 0, 0);
    expect_error_seen(1'b1, "after one error");
    expect_register(PROTOCOL_ERRORS, 32'd1);
    cycles(100);
    expect_error_seen(1'b1, "100 cycles later");

    stray_result(6, 5, 1);
    expect_error_seen(1'b1, "after a second error");

    axi_write(CTRL, 32'd1);
    cycles(4);
    expect_error_seen(1'b0, "after CLEAR");
    expect_register(PROTOCOL_ERRORS, 32'd0);

    stray_result(1, 7, 0);
    expect_error_seen(1'b1, "after an error following CLEAR");
    core_reset(3);
    cycles(4);
    expect_error_seen(1'b0, "after a core reset");

    // Its neighbours in the map are unchanged
    expect_register(PROTOCOL_ERRORS, 32'd0);
    read_start(12'h214);
    read_wait();
    if (read_resp !== DECERR)
      fail($sformatf("read of 214 answered %b, expected DECERR", read_resp));
    axi_write(ERROR_SEEN, 32'd1, DECERR);
  endtask

  // Watchdog
  initial begin
    int limit_cycles = 20000;
    void'($value$plusargs("watchdog=%d", limit_cycles));
    #(period_ns * limit_cycles);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, limit_cycles));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    clear_bench();
    start_run();
    case (test_name)
      "error_seen": run_error_seen();
      default:      fail($sformatf("unknown run '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
