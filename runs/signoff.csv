name,figure,value
dsmc,bench_credit_grant_cycles,2
dsmc,bench_flit_rate_permille,617
dsmc,bench_request_latency_cycles,6
dsmc,cell_area_um2,10484.1
dsmc,core_area_um2,22472.4
dsmc,die_area_um2,23138.5
dsmc,excepted_endpoints,0
dsmc,exceptions,2
dsmc,hold_slack_ns,0.004604
dsmc,period_ns,1
dsmc,power_mw,87.3775
dsmc,setup_slack_ns,0.074164
dsmc,synth_cells,51252
dsmc,timed_endpoints,59836
dsmc,wire_length_um,552010
