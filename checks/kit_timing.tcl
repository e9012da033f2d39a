# Timing and clock figures of the routed build at one corner, with the installed or the kit update's extraction rules

source flow/settings.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set rules $::env(RULES)
set update $::env(KIT_UPDATE)
set report_file $::env(REPORT)
file delete $report_file

# libraries of this corner alone
# With both corners loaded, the port budgets take their reference register from both,
# and FF hold on the west inputs read 5 ps low, so each corner gets a session of its own.
set lib_dir $platform_dir/lib/NLDM
foreach flavor $vt_flavors {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_2*]] 0]
    }
}
read_liberty $lib_dir/$sram_cell.lib
read_db $::env(STAGE_DB)

# parasitics
# The kit has one set of extraction rules, so both corners read one SPEF for each set.
# The first session with the updated rules extracts theirs.
if {$rules eq "installed"} {
    set spef $::env(SPEF)
} else {
    set spef $update/final.spef
    if {![file exists $spef]} {
        source $update/setRC.tcl
        extract_parasitics -ext_model_file $update/rcx_patterns.rules
        write_spef $spef
    }
}
read_spef $spef

# The constraints come after the parasitics, as in sign-off, because the port budgets
# take their reference register from the clock arrivals. A port load set after the
# parasitics is timed wrongly until they are read again, hence the second read.
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $spef

# slack
with_output_to_variable setup { report_worst_slack -max -digits 1 }
with_output_to_variable total { report_tns -max -digits 1 }
with_output_to_variable hold { report_worst_slack -min -digits 1 }
regexp {(-?[0-9.]+)} $setup -> worst_setup
regexp {(-?[0-9.]+)} $total -> total_setup
regexp {(-?[0-9.]+)} $hold -> worst_hold
set file [open $report_file w]
puts $file "== $corner, $rules rules: $spef"
puts $file "setup [string trim $setup] ps, [string trim $total] ps"
puts $file "hold [string trim $hold] ps"
close $file
if {$corner eq "SS"} {
    report_checks -path_delay max -group_path_count 20 -unique_paths_to_endpoint -format end >> $report_file

    # crossbar cycle, head buffer to east output register
    report_checks -path_delay max -to [get_cells *u_east_port.east_*_flit*] \
        -group_path_count 5 -unique_paths_to_endpoint -format end >> $report_file
    report_checks -path_delay max -fields {capacitance slew fanout} -digits 1 >> $report_file
} else {
    report_checks -path_delay min -group_path_count 20 -unique_paths_to_endpoint -format end >> $report_file
    report_checks -path_delay min -fields {capacitance slew fanout} -digits 1 >> $report_file
}

# clock arrivals at the port registers
set ::env(REPORT) [file rootname $report_file]_clock.rpt
set failures {}
set clock_failed [catch { source checks/clock_report.tcl } clock_message]
set late [lmap value [dict get $arrivals clk_core] {lindex $value 0}]
set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
set low [tcl::mathfunc::min {*}$late]
set high [tcl::mathfunc::max {*}$late]
set furthest [expr {max($high - $mean, $mean - $low)}]

# one line of the summary that kit-timing prints
set file [open $update/kit_timing.rpt a]
puts $file [format "%-6s %-9s %8.1f %9.1f %8.1f %10.1f %10.1f %9.1f %10.1f %10.1f" $corner $rules \
                $worst_setup $total_setup $worst_hold [dict get $insertion clk_core] $mean \
                [expr {$high - $low}] $furthest [dict get $insertion clk_cfg]]
close $file

# The crossbar was closed with margin for the kit update, so the routed build must still
# meet setup at SS, hold at FF and the skew limit with the updated rules.
if {$rules eq "updated"} {
    set misses {}
    if {$corner eq "SS" && $worst_setup < 0} {
        lappend misses "setup fails by [expr {-$worst_setup}] ps"
    }
    if {$corner eq "FF" && $worst_hold < 0} {
        lappend misses "hold fails by [expr {-$worst_hold}] ps"
    }
    if {$clock_failed} {
        lappend misses "$clock_message ([join $failures {, }])"
    }
    if {[llength $misses]} {
        error "$corner with the kit update's extraction rules: [join $misses {; }]"
    }
}
