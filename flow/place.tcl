# Global placement with the scan stitch, repair, timing-driven placement, legalization and
# global route for the congestion map

source flow/setup.tcl
source flow/scan.tcl
source flow/reports.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Over the SRAMs M6 is the only horizontal layer left, and at its wide pitch few tracks
# go to pin access, so it is derated less than the layers below it.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# first placement and scan chains
global_placement -density $place_density
scan_stitch $results/scan_chains.txt

# spare cells
# They are placed and fixed after the stitch, so they join no chain, and before the
# incremental placement, which moves the other cells out of their way.
source flow/spares.tcl

# electrical repair
estimate_parasitics -placement
repair_design

# timing-driven placement and legalization
global_placement -timing_driven -incremental -density $place_density
detailed_placement

# setup repair
# Repair keeps the logic and pin order that synthesis wrote, so the placed netlist stays
# easy to prove equal to the RTL.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement

# supplies of every cell, new buffers included
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
if {$unconnected} {
    error "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# global route
# The router writes its list of congested gcells only when some are left.
file delete $results/reports/congestion.rpt
tee -file $results/reports/global_route.rpt \
    "global_route -congestion_report_file $results/reports/congestion.rpt -allow_congestion -verbose"
estimate_parasitics -global_routing

# reports
report_design_area
report_density_map
report_congestion_map
report_kit_update_cells
report_timing_summary $mode

write_db $results/placed.odb
write_def $results/placed.def
write_verilog $results/placed.v
