# Timing of a saved stage in one mode

source flow/setup.tcl
source flow/reports.tcl

estimate_parasitics -global_routing
report_timing_summary $mode
