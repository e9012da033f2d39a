name,figure,value
dsmc,bench_credit_grant_cycles,2
dsmc,bench_flit_rate_permille,617
dsmc,bench_request_latency_cycles,6
dsmc,cell_area_um2,10318.5
dsmc,core_area_um2,22482.4
dsmc,die_area_um2,23148.5
dsmc,excepted_endpoints,0
dsmc,exceptions,1
dsmc,hold_slack_ns,0.002055
dsmc,period_ns,1
dsmc,power_mw,86.2495
dsmc,setup_slack_ns,0.052784
dsmc,synth_cells,53654
dsmc,timed_endpoints,74927
dsmc,wire_length_um,566860
dsmc_eco,bench_credit_grant_cycles,2
dsmc_eco,bench_flit_rate_permille,617
dsmc_eco,bench_request_latency_cycles,6
dsmc_eco,cell_area_um2,10318.5
dsmc_eco,changed_cells_pct,0.00305036
dsmc_eco,core_area_um2,22482.4
dsmc_eco,die_area_um2,23148.5
dsmc_eco,excepted_endpoints,0
dsmc_eco,exceptions,1
dsmc_eco,hold_slack_ns,0.002458
dsmc_eco,period_ns,1
dsmc_eco,power_mw,86.5659
dsmc_eco,setup_slack_ns,0.052548
dsmc_eco,synth_cells,53654
dsmc_eco,timed_endpoints,74927
dsmc_eco,wire_length_um,566860
dsmc_trial,bench_credit_grant_cycles,2
dsmc_trial,bench_flit_rate_permille,617
dsmc_trial,bench_request_latency_cycles,6
dsmc_trial,cell_area_um2,10279.2
dsmc_trial,core_area_um2,22482.4
dsmc_trial,die_area_um2,23148.5
dsmc_trial,excepted_endpoints,0
dsmc_trial,exceptions,1
dsmc_trial,hold_slack_ns,0.010734
dsmc_trial,period_ns,1
dsmc_trial,power_mw,86.0974
dsmc_trial,setup_slack_ns,0.055614
dsmc_trial,synth_cells,53724
dsmc_trial,timed_endpoints,74929
dsmc_trial,wire_length_um,581410
