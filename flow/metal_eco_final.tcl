# Database, netlist and parasitics of the metal-only ECO's layout

source flow/settings.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS)

# SS Liberty serves only to link the netlist for the parasitics' writer.
foreach flavor $vt_flavors {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_2*]] 0]
    }
}
read_liberty $platform_dir/lib/NLDM/$sram_cell.lib

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_cell.lef
read_def $::env(SPLICED_DEF)

# connectivity and rules of the whole layout
# The scratch routing saw the held wires only as obstacles, so the spliced layout is
# checked again as one.
set faults [check_wiring]
puts "metal eco: $faults wiring faults in the final layout"
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -check_only -no_timing -output_drc $::env(REPORTS)/final_drc.rpt -verbose 1
set channel [open $::env(REPORTS)/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "metal eco: $violations routing violations in the final layout"
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [lmap cell [concat $filler_cells TAPCELL] {string cat $cell _ASAP7_75t_*}] $results/final.v

# parasitics with the rules that the routing stage uses
# The kit has one set of extraction rules, so every corner gets the same parasitics.
set rc_dir [expr {[info exists ::env(KIT_RC_DIR)] ? $::env(KIT_RC_DIR) : $platform_dir}]
source $rc_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
extract_parasitics -ext_model_file $rc_dir/rcx_patterns.rules
foreach corner {SS TT FF} {
    write_spef $results/final_$corner.spef
}
if {$faults || $violations} {
    error "the final layout has $faults wiring faults and $violations routing violations"
}
