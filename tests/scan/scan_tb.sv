// Scan shift through all 16 chains of a stitched netlist
module scan_tb;

  `include "scan_chains.svh"

  localparam int CHAIN_COUNT = 16;
  localparam int TAIL = 64;

  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_cfg_n = 1'b1;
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
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  dsmc dut (.*);

  // shift mode, both clocks at 10 ns
  always #5 clk_core = ~clk_core;
  always #5 clk_cfg = ~clk_cfg;

  // 0011 repeated, with one bit inverted as a marker at a place of its own in each chain
  function automatic logic pattern(int chain, int cycle);
    return logic'((cycle % 4) >= 2) ^ (cycle == 16 + 3 * chain);
  endfunction

  int longest;
  int checked [CHAIN_COUNT];
  int wrong [CHAIN_COUNT];
  int marker_seen [CHAIN_COUNT];
  int failures;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (chain_length[chain] < 1) begin
        $error("chain %0d has no length from the netlist", chain);
      end
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
      checked[chain] = 0;
      wrong[chain] = 0;
      marker_seen[chain] = -1;
    end

    // Bit t goes in before rising edge t+1, and after edge m the chain's end holds bit m - length.
    for (int cycle = 0; cycle < longest + TAIL; cycle++) begin
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
          int sent;
          sent = cycle - chain_length[chain];
          if (sent >= 0 && sent < TAIL + 16 + 3 * CHAIN_COUNT) begin
            checked[chain]++;
            if (scan_out[chain] !== pattern(chain, sent)) begin
              if (wrong[chain] < 4) begin
                $display("chain %0d: after edge %0d scan_out is %b, expected %b (bit %0d)",
                         chain, cycle, scan_out[chain], pattern(chain, sent), sent);
              end
              wrong[chain]++;
            end else if (sent == 16 + 3 * chain) begin
              marker_seen[chain] = cycle;
            end
          end
        end
      end
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      @(posedge clk_core);
      #5;
    end

    failures = 0;
    $display("%5s %7s %8s %7s %10s", "chain", "length", "checked", "wrong", "marker at");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("%5d %7d %8d %7d %10d", chain, chain_length[chain], checked[chain], wrong[chain],
               marker_seen[chain]);
      if (wrong[chain] > 0 || checked[chain] == 0 || marker_seen[chain] < 0) begin
        failures++;
      end
    end
    if (failures > 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAIN_COUNT);
    end else begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAIN_COUNT, longest + TAIL);
    end
    $finish;
  end

endmodule
