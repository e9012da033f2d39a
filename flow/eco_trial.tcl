# Trial start for the kit-update ECO
#
# The routed build holds no cell that the kit update bans, so the ECO's replacement never
# runs on it. This script makes a trial start that holds some: it turns AO221x1 cells of
# the routed build into AOI221x1, the one cell of the update's AOI and OAI rule that the
# design's own bars leave, and routes their nets again. Only cells with free sites for
# the wider master beside them are taken, so no other cell moves. The trial is not the
# design, since each planted cell inverts its output; it serves to run the ECO and the
# sign-off command's frozen check on a layout with banned instances.

source flow/settings.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS)
file mkdir $results/reports
set wanted $::env(TRIAL_CELLS)

read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

remove_fillers
global_route -start_incremental

# every placed cell by row, in order of x
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lappend row($y) [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getName]]
}
set row_end {}
foreach r [$block getRows] {
    set box [$r getBBox]
    dict set row_end [$box yMin] [$box xMax]
}

# AO221x1 cells with room for AOI221x1 before the next cell or the row's end
set candidates {}
foreach y [array names row] {
    set cells [lsort -integer -index 0 $row($y)]
    for {set i 0} {$i < [llength $cells]} {incr i} {
        lassign [lindex $cells $i] x right name
        set inst [$block findInst $name]
        if {![regexp {^AO221x1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavor]} continue
        set wide [$db findMaster AOI221x1_ASAP7_75t_$flavor]
        set limit [expr {$i + 1 < [llength $cells] ? [lindex $cells $i+1 0] : [dict get $row_end $y]}]
        if {$x + [$wide getWidth] <= $limit} {
            lappend candidates [list $name $flavor]
        }
    }
}
set candidates [lsort -index 0 $candidates]
puts "trial: [llength $candidates] AO221x1 cells have room for AOI221x1"
if {[llength $candidates] < $wanted} {
    error "only [llength $candidates] cells can take AOI221x1 in place, $wanted wanted"
}

# every so many, so that the planted cells spread over the block
set step [expr {[llength $candidates] / $wanted}]
set touched {}
set planted [open $results/reports/planted.txt w]
for {set k 0} {$k < $wanted} {incr k} {
    lassign [lindex $candidates [expr {$k * $step}]] name flavor
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    if {![$inst swapMaster [$db findMaster AOI221x1_ASAP7_75t_$flavor]]} {
        error "$name: AOI221x1 does not take the place of AO221x1"
    }
    # A mirrored cell keeps its origin through the swap, not its corner: it goes back.
    $inst setLocation $x $y
    if {[$inst getLocation] ne [list $x $y]} {
        error "$name cannot stay at its place"
    }
    puts $planted "$name AOI221x1_ASAP7_75t_$flavor $x $y [$inst getOrient]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
close $planted
puts "trial: $wanted cells turned into AOI221x1, [dict size $touched] nets to route again"

check_placement
filler_placement [concat {*}[lmap cell $filler_cells {lmap flavor $vt_flavors {string cat $cell _ASAP7_75t_ $flavor}}]]
check_placement
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $results/reports/route_drc.rpt -verbose 1
global_connect

write_db $results/final.odb
write_def $results/final.def
