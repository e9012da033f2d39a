# Setup slack of the port paths at SS on a placed database, by port group, against the budgets of the constraints

source flow/setup.tcl
estimate_parasitics -global_routing

set report_file $::env(REPORT)
file delete $report_file
set groups {
    "west data in"    {from {west_req_valid* west_req_vc* west_req_flit* west_rsp_valid* west_rsp_vc* west_rsp_flit*}}
    "west credits out" {to {west_req_credit* west_rsp_credit*}}
    "east data out"   {to {east_req_valid* east_req_vc* east_req_flit* east_rsp_valid* east_rsp_vc* east_rsp_flit*}}
    "east credits in" {from {east_req_credit* east_rsp_credit*}}
    "AXI in"          {from {cfg_awvalid cfg_awaddr* cfg_wvalid cfg_wdata* cfg_wstrb* cfg_bready cfg_arvalid cfg_araddr* cfg_rready}}
    "AXI out"         {to {cfg_awready cfg_wready cfg_bvalid cfg_bresp* cfg_arready cfg_rvalid cfg_rdata* cfg_rresp*}}
    "rst_core_n"      {from rst_core_n}
    "rst_cfg_n"       {from rst_cfg_n}
}

# A group whose ports reach no timed path fails, as a miss does.
set failed 0
set lines [list [format "%-18s %10s  %s" group slack_ps endpoint]]
dict for {name spec} $groups {
    lassign $spec direction patterns
    set ports [get_ports $patterns]
    set paths [find_timing_paths -$direction $ports -path_delay max -corner SS -group_path_count 1]
    if {![llength $paths]} {
        lappend lines [format "%-18s %10s  %s" $name none "no timed path"]
        incr failed
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    lappend lines [format "%-18s %10.1f  %s" $name $slack [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} { incr failed }
}
set out [open $report_file w]
puts $out [join $lines \n]
puts $out [expr {$failed ? "FAIL: $failed port groups miss their budget or have no path" : "PASS: every port group meets its budget at placement"}]
close $out
puts [join $lines \n]
if {$failed} {
    error "$failed port groups miss their budget or have no path"
}
