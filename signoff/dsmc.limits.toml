# Padstow-DSMC limits, from its specification
# ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with 5 % OCV; hold also at FF.
# Size: about 50,000 cells planned; the ceiling below is twice that.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7; M8 and M9 carry power
[routing]
top_layer = "M7"

# Static IR drop is judged at SS, with each SRAM taken as 2 mW
[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 2.0

# Functional clocks; clk_cfg is clk_core divided by two
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# West: SM outbound data in, credits out
[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# East: deliveries out, credits in
[[timing.port]]
name = "east_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# AXI4-Lite on clk_cfg
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.80]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Tester budget for the scan ports in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Bench figures: FIGURE flit_rate_permille from the workload run (lower class mean
# delivered flits per east port per 1000 cycles); the two latencies from the
# uncontended run that measures them
[[goal]]
figure = "bench_flit_rate_permille"
min = 500

[[goal]]
figure = "bench_request_latency_cycles"
max = 8

[[goal]]
figure = "bench_credit_grant_cycles"
max = 5

# Outline frozen at RTL freeze: 48 % starting utilization, west and east edges
# 1.5 times the north and south ones (die 124.254 x 186.300 um)
[[goal]]
figure = "die_area_um2"
max = 23150
