# dsmc functional mode, in ps and fF

# Clocks
# clk_cfg is clk_core divided by two in the chip with rising edges aligned, so
# the transfers between the two are ordinary single-cycle paths and no clock
# group or exception separates them.
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_cfg -period 2000 [get_ports clk_cfg]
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
# The chip holds scan_en low outside test, and the shift mode times the scan
# paths on their own.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]

# West edge: SM outbound channels in, credits out
set west_in [get_ports {west_req_valid* west_req_vc* west_req_flit* west_rsp_valid* west_rsp_vc* west_rsp_flit*}]
set_input_delay {*}$core -max 450 $west_in
set_input_delay {*}$core -min 0 $west_in
set west_out [get_ports {west_req_credit* west_rsp_credit*}]
set_output_delay {*}$core -max 400 $west_out
set_output_delay {*}$core -min 0 $west_out

# East edge: deliveries out, credits in
set east_out [get_ports {east_req_valid* east_req_vc* east_req_flit* east_rsp_valid* east_rsp_vc* east_rsp_flit*}]
set_output_delay {*}$core -max 450 $east_out
set_output_delay {*}$core -min 0 $east_out
set east_in [get_ports {east_req_credit* east_rsp_credit*}]
set_input_delay {*}$core -max 500 $east_in
set_input_delay {*}$core -min 0 $east_in

# AXI4-Lite configuration on clk_cfg
set cfg_in [get_ports {cfg_awvalid cfg_awaddr* cfg_wvalid cfg_wdata* cfg_wstrb* cfg_bready cfg_arvalid cfg_araddr* cfg_rready}]
set_input_delay {*}$cfg -max 800 $cfg_in
set_input_delay {*}$cfg -min 0 $cfg_in
set cfg_out [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp* cfg_arready cfg_rvalid cfg_rdata* cfg_rresp*}]
set_output_delay {*}$cfg -max 800 $cfg_out
set_output_delay {*}$cfg -min 0 $cfg_out

# Resets
# Each reset comes from a register of the chip's reset controller on its own
# clock. The outside gets half the period, and we keep the other half for the
# buffered fan-out to the sampling register and to the port registers at the
# west and east edges, which read rst_core_n directly.
set_input_delay {*}$core -max 500 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
# rst_cfg_n also gates cfg_bvalid and cfg_rvalid on their way out, since AXI
# wants both low during reset. That path gets what the two budgets leave,
# 170 ps of the clk_cfg period.
set_input_delay {*}$cfg -max 1000 [get_ports rst_cfg_n]
set_input_delay {*}$cfg -min 0 [get_ports rst_cfg_n]

# Scan ports
# They carry nothing in this mode but stay timed, at half the core period,
# so that the stitched chains leave no unconstrained port.
set_input_delay {*}$core -max 500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
