// Escape priority at every output of both allocators, for RTL runs only

// The check names the allocators' own signals, so it is kept out of the bench's file list, which
// also runs on netlists. RTL runs add this file, and the bind puts it beside the bench. It waits
// for the bench's first reset edge, since the reset register itself starts at random.
module dsmc_tb_priority;

  for (genvar o = 0; o < 8; o++) begin : request_output
    escape_wins : assert property (@(posedge dsmc_tb.clk_core) disable iff (!dsmc_tb.dut.u_req_allocator.rst_n)
      dsmc_tb.core_checking && dsmc_tb.dut.u_req_allocator.rst_n && |dsmc_tb.dut.u_req_allocator.output_stage[o].request_escape
      |-> (dsmc_tb.dut.u_req_allocator.won[o] & 16'haaaa) != 16'd0
          && (dsmc_tb.dut.u_req_allocator.won[o] & 16'h5555) == 16'd0)
      else dsmc_tb.fail($sformatf("escape priority: request output %0d offered escape and granted normal or nothing", o));
  end

  for (genvar o = 0; o < 8; o++) begin : response_output
    escape_wins : assert property (@(posedge dsmc_tb.clk_core) disable iff (!dsmc_tb.dut.u_rsp_allocator.rst_n)
      dsmc_tb.core_checking && dsmc_tb.dut.u_rsp_allocator.rst_n && |dsmc_tb.dut.u_rsp_allocator.output_stage[o].request_escape
      |-> (dsmc_tb.dut.u_rsp_allocator.won[o] & 16'haaaa) != 16'd0
          && (dsmc_tb.dut.u_rsp_allocator.won[o] & 16'h5555) == 16'd0)
      else dsmc_tb.fail($sformatf("escape priority: response output %0d offered escape and granted normal or nothing", o));
  end

endmodule

bind dsmc_tb dsmc_tb_priority escape_priority ();
