name,figure,value
dsmc,bench_credit_grant_cycles,2
dsmc,bench_flit_rate_permille,617
dsmc,bench_request_latency_cycles,6
dsmc,cell_area_um2,10524.5
dsmc,core_area_um2,22482.4
dsmc,die_area_um2,23148.5
dsmc,excepted_endpoints,0
dsmc,exceptions,2
dsmc,hold_slack_ns,0.00702
dsmc,period_ns,1
dsmc,power_mw,87.3094
dsmc,setup_slack_ns,0.071328
dsmc,synth_cells,51574
dsmc,timed_endpoints,59836
dsmc,wire_length_um,544502
