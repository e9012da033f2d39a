# gatesyn script for dsmc at the ASAP7 slow corner

foreach word $argv {
    set split [string first = $word]
    set arg([string range $word 0 $split-1]) [string range $word $split+1 end]
}
foreach key {inc params} {
    if {![info exists arg($key)]} { set arg($key) "" }
}
file mkdir $arg(reports)
set_thread_count $arg(threads)

# Libraries at SS, in the order given
foreach library $arg(libs) {
    read_liberty $library
}

# Cells kept out
# The fractional drives (xp, x1p) crowd pin access in a wire-bound design,
# scan flops are swapped in after the floorplan, and clock gates are only
# those that the RTL instantiates.
set barred {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* ICG*}

# DFFHQx4 and its falling-edge and set-reset kin have no scan twin, so the
# scan swap could not replace them.
lappend barred DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

# Sequential cells are LVT and never SLVT, a rule of the design's own that also
# covers the kit update's ban of SLVT sequential cells. The RVT library is read only for
# the clock gate that the RTL's wrapper instantiates (ICGx1_ASAP7_75t_R).
foreach kind {DFF* SDF* ICG* DHL* DLL*} {
    lappend barred ${kind}_ASAP7_75t_R ${kind}_ASAP7_75t_SL
}
set_dont_use -quiet $barred

# Design
set read_options [list -top $arg(top)]
foreach dir $arg(inc) {
    lappend read_options -include $dir
}
foreach param [split $arg(params) ,] {
    if {$param ne ""} { lappend read_options -parameter $param }
}
read_rtl {*}$read_options {*}$arg(rtl)

# Registers
# The RTL check of sign-off pairs registers by name, so none is merged or
# dropped for being constant or equal to another, and none holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs {rst_core_n rst_cfg_n}

# Constraints
read_sdc -read_dir /opt/signoff $arg(sdc)

# Synthesis aims at a late derate of 15%, 10% over sign-off's. The spare time
# is kept for wire delay that the estimate misses in the allocators' one-cycle
# loop and for the kit update's 10% more wire capacitance. It cost about 0.5%
# of area here.
set_timing_derate -late 1.15 -cell_delay
set_timing_derate -late 1.15 -net_delay

# Clock gates stay, also one whose enable turns out constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -effort medium -stages $arg(stages)

# Reports, at sign-off's derate
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
report_results > $arg(reports)/results.txt
report_estimate -path_count 4 > $arg(reports)/estimate.txt
report_checks -group_path_count 10 -format end > $arg(reports)/endpoints.txt
report_checks -path_count 3 > $arg(reports)/paths.txt
report_cell_usage > $arg(reports)/cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $arg(reports)/electrical.txt

# Vt and the cells that the kit update bans
# The SLVT share is held to 32% of the standard cells. Cells of the kit update's
# AOI and OAI rule (five or more inputs, A2O1A1O1I among them) are offered to synthesis as the kit was
# issued; they are counted here, by master, for the ECO's budget, and do not stop
# the netlist.
set total 0
set slvt 0
set banned {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} continue
    incr total
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
    if {[regexp {^(AOI|OAI)\d|^([AO]\d)+I} $master] && [llength [get_pins -of_objects $cell -filter "direction == input"]] >= 5} {
        dict incr banned $master
    }
}
set banned_total 0
foreach count [dict values $banned] {
    incr banned_total $count
}
set share [expr {100.0 * $slvt / $total}]
set summary [open $arg(reports)/vt.txt w]
puts $summary [format "cells %d\nslvt %d\nslvt_percent %.1f\nbanned %d" $total $slvt $share $banned_total]
dict for {master count} $banned {
    puts $summary [format "banned %s %d" $master $count]
}
close $summary
puts [format "cells %d, SLVT %d (%.1f%%), AOI/OAI of the kit update %d" $total $slvt $share $banned_total]

if {$share > 32.0} {
    puts "SLVT share over the limit; no netlist written"
    exit 1
}

write_netlist $arg(out)
