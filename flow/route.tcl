# Global and detailed routing, fill, the routed database and its parasitics

source flow/setup.tcl
source flow/reports.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Gcells that the global routes fill beyond their derated capacity, and beyond the
# tracks that are really there
proc global_route_overflow {} {
    global layer_adjustments
    set grid [[ord::get_db_block] getGCellGrid]
    set derated 0
    set real 0
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set share [expr {[dict exists $layer_adjustments [$layer getName]] ?
                         1.0 - [dict get $layer_adjustments [$layer getName]] : 1.0}]
        for {set i 0} {$i < [llength [$grid getGridX]]} {incr i} {
            for {set j 0} {$j < [llength [$grid getGridY]]} {incr j} {
                set usage [$grid getUsage $layer $i $j]
                set capacity [$grid getCapacity $layer $i $j]
                if {$usage > $capacity} { incr derated }
                if {$usage > floor($capacity / $share)} { incr real }
            }
        }
    }
    list $derated $real
}

# global route
file delete $results/reports/congestion_route.rpt
tee -file $results/reports/global_route_final.rpt \
    "global_route -congestion_report_file $results/reports/congestion_route.rpt -verbose"
estimate_parasitics -global_routing
report_timing_summary $mode
file rename -force $results/reports/timing_$mode.rpt $results/reports/timing_${mode}_global_route.rpt

# repair on global routes, at both corners
# No buffering here. After sizing only cfg_bvalid and cfg_rvalid stay under the margin,
# and the rst_cfg_n and AXI output budgets set their slack through one gate. Buffering
# gained them 4 ps for 203 buffers and some 1,800 resized cells.
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -skip_buffering -setup_margin $setup_margin
repair_hold $hold_margin

# hold cells ahead of the reset gates
source flow/hold_gates.tcl
repair_hold_behind_gates [move_hold_cells_to_pins] $hold_margin

# scan_en's fan-out, hold in the shift mode
# The function constraints hold scan_en at 0, so its ends are timed only in the shift
# mode. The shift constraints are laid over the function ones for one hold repair, in
# which hold is timed from scan_en alone, so that no other path gets delay that the
# function mode's setup would have to pay for. The function constraints are then read
# again in full, which picks the port budgets' reference registers anew on the global
# routes' parasitics and moves the later clk_cfg figures by a few ps.
set other_starts [all_registers]
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ne "scan_en"} { lappend other_starts $port }
}
read_sdc $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -hold -from $other_starts
report_checks -path_delay min -group_path_count 5 -format end > $results/reports/scan_en_hold.rpt
set cell_count [llength [get_cells *]]
repair_hold $hold_margin
puts "scan_en hold repair: [expr {[llength [get_cells *]] - $cell_count}] cells added"
report_checks -path_delay min -group_path_count 5 -format end >> $results/reports/scan_en_hold.rpt
unset_path_exceptions -hold -from $other_starts
read_sdc $::env(SDC)

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Detailed routing starts only where the global routes fit the real tracks. The
# router always leaves a few gcells one track over its derated capacity, which the
# derating's spare tracks take.
lassign [global_route_overflow] derated real
puts "global route overflow: $derated gcells over the derated capacity, $real over the tracks"
if {$real > 0} {
    error "global routes overflow the tracks in $real gcells"
}
report_timing_summary $mode
file rename -force $results/reports/timing_$mode.rpt $results/reports/timing_${mode}_repaired.rpt

# global route database, repaired, ahead of fill and detailed routing
# Kept so that what detailed routing takes from the hold margins can be measured again.
write_db $results/route_gr.odb

# antennas
# The kit has no antenna rules, so this count is expected to stay at zero.
check_antennas -report_file $results/reports/antenna_global_route.rpt

# fill ahead of detailed routing, so that the router sees the decap cells' metal
# Rows take the threshold implant of their neighbours, so fill comes in every flavor.
filler_placement [concat {*}[lmap cell $filler_cells {lmap flavor $vt_flavors {string cat $cell _ASAP7_75t_ $flavor}}]]
check_placement

# SRAM pin mouths
# The SRAM's M4 supply rails end 24 nm short of its signal pins, and a pin is too small
# for the M4 area rule. Reached by a via from M5, a pin gets an M4 patch that runs
# back into the rails. An M5 blockage along the pin edge makes the router reach every
# pin on M4 from outside, where the wire itself carries the area.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set keepout [expr {round(0.08 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [[$inst findITerm raddr_in\[0\]] getBBox]
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m5 [expr {[$pin xMin] - $keepout}] [$box yMin] \
        [expr {[$pin xMax] + $keepout}] [$box yMax]
}

# detailed route
detailed_route -output_drc $results/reports/route_drc.rpt -verbose 1
check_antennas -report_file $results/reports/antenna.rpt

# supplies of every cell, fill included
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# routed database, written before extraction
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [lmap cell [concat $filler_cells TAPCELL] {string cat $cell _ASAP7_75t_*}] $results/final.v

# parasitics
# The kit has one set of extraction rules, so both corners get the same parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS FF} {
    write_spef $results/final_$corner.spef
}
foreach corner {SS FF} {
    read_spef -corner $corner $results/final_$corner.spef
}

# final timing at both corners
report_timing_summary $mode
foreach corner {SS FF} {
    set file $results/reports/timing_final_$corner.rpt
    report_checks -path_delay max -corner $corner -format slack_only > $file
    report_checks -path_delay min -corner $corner -format slack_only >> $file
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end >> $file
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end >> $file
    report_checks -path_delay max -corner $corner >> $file
    report_checks -path_delay min -corner $corner >> $file
}
report_design_area
report_kit_update_cells
