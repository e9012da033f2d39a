name,figure,value
dsmc,bench_credit_grant_cycles,2
dsmc,bench_flit_rate_permille,617
dsmc,bench_request_latency_cycles,6
dsmc,cell_area_um2,10263
dsmc,core_area_um2,22482.4
dsmc,die_area_um2,23148.5
dsmc,excepted_endpoints,0
dsmc,exceptions,2
dsmc,hold_slack_ns,0.010392
dsmc,period_ns,1
dsmc,power_mw,86.0981
dsmc,setup_slack_ns,0.06186
dsmc,synth_cells,53656
dsmc,timed_endpoints,60510
dsmc,wire_length_um,554017
dsmc_eco,bench_credit_grant_cycles,2
dsmc_eco,bench_flit_rate_permille,617
dsmc_eco,bench_request_latency_cycles,6
dsmc_eco,cell_area_um2,10263
dsmc_eco,core_area_um2,22482.4
dsmc_eco,die_area_um2,23148.5
dsmc_eco,excepted_endpoints,0
dsmc_eco,exceptions,2
dsmc_eco,hold_slack_ns,0.010388
dsmc_eco,period_ns,1
dsmc_eco,power_mw,86.4098
dsmc_eco,setup_slack_ns,0.05535
dsmc_eco,synth_cells,53656
dsmc_eco,timed_endpoints,60510
dsmc_eco,wire_length_um,554017
