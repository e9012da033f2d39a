# Clock skew and insertion at the port registers, at one corner

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)

# Each port register of clk_core must lie within this many ps of their mean arrival,
# and the mean insertion of clk_cfg over all its registers within as much of clk_core's.
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 30.0}]

# layout, libraries of the corner, constraints and parasitics
# Without DEF the caller has loaded all four, as the kit-update timing does.
if {[info exists ::env(DEF)]} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavor {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/fakeregfile_128x64.lef
    set lib_dir $platform_dir/lib/NLDM
    foreach flavor {L R SL} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_2*]] 0]
        }
    }
    read_liberty $lib_dir/fakeregfile_128x64.lib
    read_def $::env(DEF)

    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    if {[info exists ::env(SPEF)]} {
        read_spef $::env(SPEF)
    } else {
        source $platform_dir/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
}

# port registers
# Scan ports are left out, since their first and last flops lie anywhere in a chain's
# stripe and carry nothing in function.
set inputs {}
foreach port [all_inputs] {
    if {![regexp {^(clk_core|clk_cfg|scan_en|scan_in.*)$} [get_full_name $port]]} {
        lappend inputs $port
    }
}
set outputs {}
foreach port [all_outputs] {
    if {![regexp {^scan_out} [get_full_name $port]]} {
        lappend outputs $port
    }
}
foreach cell [all_registers -cells] {
    dict set sequential [get_full_name $cell] 1
}
set registers {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                     [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
    if {[dict exists $sequential [get_full_name $cell]]} {
        lappend registers [get_full_name $cell]
    }
}
set registers [lsort -unique $registers]

set arrivals {}
foreach name $registers {
    set cell [get_cells $name]
    set pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $pin] != 1} continue
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    dict lappend arrivals $clock [list [get_property $pin arrival_max_rise] \
                                         [get_property $pin arrival_min_rise] $name]
}

# mean insertion over all registers of each clock
foreach clock {clk_core clk_cfg} {
    set total 0.0
    set pins [all_registers -clock $clock -clock_pins]
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    dict set insertion $clock [expr {$total / max([llength $pins], 1)}]
}

set report [open $::env(REPORT) w]
puts $report "corner $corner, [expr {[info exists ::env(SPEF)] ? "extracted" : "estimated"}] parasitics, port registers"
puts $report [format "%-9s %9s %11s %11s %11s %11s %11s %11s" clock registers "mean late" "min late" "max late" "skew" "mean early" "insertion"]
set failures {}
dict for {clock values} $arrivals {
    set late [lmap value $values {lindex $value 0}]
    set early [lmap value $values {lindex $value 1}]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set low [tcl::mathfunc::min {*}$late]
    set high [tcl::mathfunc::max {*}$late]
    dict set means $clock $mean
    puts $report [format "%-9s %9d %11.1f %11.1f %11.1f %11.1f %11.1f %11.1f" $clock [llength $late] $mean $low $high \
                      [expr {$high - $low}] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [dict get $insertion $clock]]
    if {$clock eq "clk_core" && max($high - $mean, $mean - $low) > $limit} {
        lappend failures [format "%s: a port register lies %.1f ps from the mean" $clock [expr {max($high - $mean, $mean - $low)}]]
    }
}
foreach clock {clk_core clk_cfg} {
    if {![dict exists $means $clock]} {
        lappend failures "$clock: no port register found"
    }
}
if {abs([dict get $insertion clk_cfg] - [dict get $insertion clk_core]) > $limit} {
    lappend failures [format "clk_cfg: mean insertion %.1f ps from clk_core's" \
                          [expr {[dict get $insertion clk_cfg] - [dict get $insertion clk_core]}]]
}

puts $report "\nfurthest from the mean of clk_core"
set mean [dict get $means clk_core]
foreach value [lrange [lsort -real -decreasing -index 0 [lmap value [dict get $arrivals clk_core] {
    list [expr {abs([lindex $value 0] - $mean)}] {*}$value}]] 0 9] {
    puts $report [format "  %+7.1f ps  %s" [expr {[lindex $value 1] - $mean}] [lindex $value 3]]
}
puts $report "\n[expr {[llength $failures] ? "FAIL" : "PASS"}] at $limit ps"
foreach failure $failures {
    puts $report "  $failure"
}
close $report
puts [read [open $::env(REPORT)]]
if {[llength $failures]} {
    error "clock skew check failed at $corner"
}
