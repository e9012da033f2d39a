// Control outputs after reset, from an unknown state and after a scan load of random data
`timescale 1ns / 1ps

module xprop_tb;

  localparam int RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 64;
  localparam int SCAN_CYCLES = 1024;

  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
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
  logic         cfg_bready = 1'b1;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_arready;
  logic [11:0]  cfg_araddr = '0;
  logic         cfg_rvalid;
  logic         cfg_rready = 1'b1;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  dsmc dut (.*);

  // Clocks
  // In function clk_cfg is clk_core divided by two with rising edges aligned. In shift
  // both run at 10 ns.
  logic shift_clocks = 1'b0;

  always begin
    if (shift_clocks) begin
      #5.0 clk_core = 1'b1;
      clk_cfg = 1'b1;
      #5.0 clk_core = 1'b0;
      clk_cfg = 1'b0;
    end else begin
      #0.5 clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #0.5 clk_core = 1'b0;
    end
  end

  // Control outputs, grouped so that a report names the port
  typedef struct {
    string      name;
    logic [15:0] value;
    logic [15:0] idle;
    logic [15:0] judged;
  } port_sample_t;

  function automatic void sample(ref port_sample_t ports [$]);
    ports = {};
    ports.push_back('{"west_req_credit", west_req_credit, 16'h0000, 16'hffff});
    ports.push_back('{"west_rsp_credit", west_rsp_credit, 16'h0000, 16'hffff});
    ports.push_back('{"east_req_valid", {8'h00, east_req_valid}, 16'h0000, 16'h00ff});
    ports.push_back('{"east_rsp_valid", {8'h00, east_rsp_valid}, 16'h0000, 16'h00ff});
    ports.push_back('{"east_req_vc", {8'h00, east_req_vc}, 16'h0000, 16'h0000});
    ports.push_back('{"east_rsp_vc", {8'h00, east_rsp_vc}, 16'h0000, 16'h0000});
    ports.push_back('{"cfg_awready", {15'h0, cfg_awready}, 16'h0001, 16'h0001});
    ports.push_back('{"cfg_wready", {15'h0, cfg_wready}, 16'h0001, 16'h0001});
    ports.push_back('{"cfg_arready", {15'h0, cfg_arready}, 16'h0001, 16'h0001});
    ports.push_back('{"cfg_bvalid", {15'h0, cfg_bvalid}, 16'h0000, 16'h0001});
    ports.push_back('{"cfg_rvalid", {15'h0, cfg_rvalid}, 16'h0000, 16'h0001});
    ports.push_back('{"cfg_bresp", {14'h0, cfg_bresp}, 16'h0000, 16'h0003});
    ports.push_back('{"cfg_rresp", {14'h0, cfg_rresp}, 16'h0000, 16'h0003});
    ports.push_back('{"scan_out", scan_out, 16'h0000, 16'h0000});
  endfunction

  int unknown_count;
  int busy_count;
  int unknown_by_port [string];
  int busy_by_port [string];

  // Outputs are judged at each falling clk_core edge: unknown from the second reset edge
  // on, and against their idle value once both readies are back.
  task automatic watch(string phase, int cycles, int idle_from);
    port_sample_t ports [$];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      sample(ports);
      foreach (ports[k]) begin
        if ($isunknown(ports[k].value)) begin
          if (unknown_count < 20) begin
            $display("%s: %s is %b at %0t", phase, ports[k].name, ports[k].value, $time);
          end
          unknown_count++;
          unknown_by_port[{phase, ": ", ports[k].name}]++;
        end else if (cycle >= idle_from && ((ports[k].value ^ ports[k].idle) & ports[k].judged) != 0) begin
          if (busy_count < 20) begin
            $display("%s: %s is %h at %0t, idle is %h", phase, ports[k].name,
                     ports[k].value, $time, ports[k].idle);
          end
          busy_count++;
          busy_by_port[{phase, ": ", ports[k].name}]++;
        end
      end
    end
  endtask

  // Both resets low for RESET_CYCLES core cycles, then the block idles
  task automatic reset_and_watch(string phase);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (2) @(negedge clk_core);
    fork
      watch(phase, RESET_CYCLES - 2 + WATCH_CYCLES, RESET_CYCLES + 2);
      begin
        repeat (RESET_CYCLES - 2) @(negedge clk_core);
        rst_core_n = 1'b1;
        rst_cfg_n = 1'b1;
      end
    join
  endtask

  int seed;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    unknown_count = 0;
    busy_count = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    reset_and_watch("from power-on");
    $display("from power-on: %0d unknown, %0d not idle", unknown_count, busy_count);

    // Random state through the chains, then a reset in function
    if ($test$plusargs("scan_load")) begin
      int before_unknown;
      int before_busy;
      before_unknown = unknown_count;
      before_busy = busy_count;
      @(negedge clk_core);
      shift_clocks = 1'b1;
      scan_en = 1'b1;
      repeat (SCAN_CYCLES) begin
        scan_in = $urandom(seed);
        seed++;
        @(negedge clk_core);
      end
      scan_en = 1'b0;
      shift_clocks = 1'b0;
      @(negedge clk_core);
      reset_and_watch("after scan load");
      $display("after scan load: %0d unknown, %0d not idle", unknown_count - before_unknown,
               busy_count - before_busy);
    end

    foreach (unknown_by_port[name]) begin
      $display("%s unknown in %0d samples", name, unknown_by_port[name]);
    end
    foreach (busy_by_port[name]) begin
      $display("%s away from idle in %0d samples", name, busy_by_port[name]);
    end
    if (unknown_count > 0 || busy_count > 0) begin
      $error("XPROP FAIL: %0d unknown and %0d non-idle control output samples", unknown_count, busy_count);
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
