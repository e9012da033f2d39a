{
  "top": "dsmc",
  "files": [
    "rtl/dsmc_clock_gate.sv",
    "rtl/dsmc_reset_pipe.sv",
    "rtl/dsmc_sram_128x64.sv",
    "rtl/dsmc_flit_buffer.sv",
    "rtl/dsmc_port.sv",
    "rtl/dsmc_allocator.sv",
    "rtl/dsmc_credit.sv",
    "rtl/dsmc_atomic_tracker.sv",
    "rtl/dsmc_crossbar.sv",
    "rtl/dsmc_east_port.sv",
    "rtl/dsmc_config.sv",
    "rtl/dsmc_counters.sv",
    "rtl/dsmc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_cfg", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": true}],
  "bench": {"top": "dsmc_tb", "files": ["tb/dsmc_tb.sv"], "inc": ["tb"], "data": [], "seconds": 40,
            "plusargs": ["+test=latency", "+test=workload", "+test=hotspot", "+test=atomic",
                         "+test=reset_core", "+test=reset_cfg", "+test=config", "+test=partition",
                         "+test=stream", "+test=cyclic", "+test=mix +seed=1", "+test=mix +seed=2"]},
  "spec": "doc/spec.rst",
  "model": "model/dsmc_ref.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/dsmc_func.sdc"]},
  "goal": {"figure": "bench_flit_rate_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
