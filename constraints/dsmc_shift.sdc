# dsmc scan shift mode, in ps and fF

# Clocks
# The tester runs both clock ports at 100 MHz with rising edges aligned, and
# no chain crosses between them, so they are timed together as in function.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own delays and its setup and hold
# checks get twice the cells' derate. The timer scales a hold check by the early
# factor, so both check factors are 1.10 to make both requirements grow.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# Mode
# scan_en stays high for the whole load and unload, which also opens every
# clock gate through its test enable. It is left free here, so that its own
# fan-out to the scan flops and clock gates is timed against the tester budget
# below, and the functional paths are timed at the shift period as well.

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]

# Tester budget on every port, core side
set core_in [get_ports {west_req_valid* west_req_vc* west_req_flit* west_rsp_valid* west_rsp_vc* west_rsp_flit* east_req_credit* east_rsp_credit* rst_core_n scan_en scan_in*}]
set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in

# scan_en reaches its 14,433 ends through a deep buffer tree and also opens the
# scan_out gates, whose outputs the tester strobes 2 ns before the next edge, so
# the tester changes scan_en within the first 5.5 ns of a cycle.
set_input_delay {*}$core -max 5500 [get_ports scan_en]
set core_out [get_ports {west_req_credit* west_rsp_credit* east_req_valid* east_req_vc* east_req_flit* east_rsp_valid* east_rsp_vc* east_rsp_flit* scan_out*}]
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out

# Tester budget on every port, configuration side
set cfg_in [get_ports {cfg_awvalid cfg_awaddr* cfg_wvalid cfg_wdata* cfg_wstrb* cfg_bready cfg_arvalid cfg_araddr* cfg_rready rst_cfg_n}]
set_input_delay {*}$cfg -max 2000 $cfg_in
set_input_delay {*}$cfg -min 0 $cfg_in
set cfg_out [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp* cfg_arready cfg_rvalid cfg_rdata* cfg_rresp*}]
set_output_delay {*}$cfg -max 2000 $cfg_out
set_output_delay {*}$cfg -min 0 $cfg_out
