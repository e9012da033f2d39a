# Timing of the routed build with the kit update's extraction rules, against the installed ones

source flow/setup.tcl
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
read_sdc $::env(SDC)

set update $::env(KIT_UPDATE)
set report $::env(REPORT)
file delete $report

# Both corners take one SPEF, as in the routed build, since the kit has one set of rules.
proc time_with {label spef} {
    global report
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
    with_output_to_variable setup { report_worst_slack -max -digits 1 }
    with_output_to_variable total { report_tns -max -digits 1 }
    with_output_to_variable hold { report_worst_slack -min -digits 1 }
    regexp {(-?[0-9.]+)} $setup -> ::worst_setup
    set file [open $report a]
    puts $file "== $label: $spef"
    puts $file "setup [string trim $setup] ps, [string trim $total] ps"
    puts $file "hold [string trim $hold] ps"
    close $file
    report_checks -path_delay max -corner SS -group_path_count 20 -unique_paths_to_endpoint -format end >> $report

    # crossbar cycle, head buffer to east output register
    report_checks -path_delay max -corner SS -to [get_cells *u_east_port.east_*_flit*] \
        -group_path_count 5 -unique_paths_to_endpoint -format end >> $report
    report_checks -path_delay max -corner SS -fields {capacitance slew fanout} -digits 1 >> $report
}

# installed rules, from the routed build's own extraction
time_with installed $::env(SPEF)

# updated rules
source $update/setRC.tcl
extract_parasitics -ext_model_file $update/rcx_patterns.rules
write_spef $update/final_SS.spef
time_with updated $update/final_SS.spef

# The crossbar was closed with margin for the kit update, so the routed build must still
# meet setup with the updated rules.
if {$::worst_setup < 0} {
    error "setup fails by [expr {-$::worst_setup}] ps with the kit update's extraction rules"
}
