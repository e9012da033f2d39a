// Self-checking top-level testbench of the DSMC crossbar

`timescale 1ns/1ps

module dsmc_tb;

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

  `include "dsmc_tb_state.svh"
  `include "dsmc_tb_check.svh"
  `include "dsmc_tb_axi.svh"
  `include "dsmc_tb_step.svh"
  `include "dsmc_tb_runs.svh"

  // Clocks, rising edges aligned. In scan shift clk_cfg runs at the core period.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_cfg = cfg_at_core_rate ? 1'b1 : ~clk_cfg;
      #(period_ns / 2.0);
      if (cfg_at_core_rate)
        clk_cfg = 1'b0;
      clk_core = 1'b0;
    end
  end

  // Watchdog
  initial begin
    int limit_cycles = 60000;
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
      "latency":    run_latency();
      "workload":   run_workload();
      "hotspot":    run_hotspot();
      "atomic":     run_atomic();
      "reset_core": begin
        run_reset_core();
        run_scan();
      end
      "reset_cfg":  run_reset_cfg();
      "config":     run_config();
      "partition":  run_partition();
      "stream":     run_stream();
      "cyclic":     run_cyclic();
      "mix":        run_mix();
      default:      fail($sformatf("unknown run '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
