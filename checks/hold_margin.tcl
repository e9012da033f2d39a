# Worst hold slack at FF of every endpoint, at one point of the flow

source flow/settings.tcl
set_thread_count $::env(THREADS)
set point $::env(POINT)
set tsv_file $::env(TSV)
file delete $tsv_file

# FF libraries alone
# With both corners loaded the west input gate enables read about 4 ps lower at FF,
# so every point is read in a session of one corner, as sign-off reads it.
set lib_dir [expr {[info exists ::env(LIBERTY_DIR)] ? $::env(LIBERTY_DIR) : "$platform_dir/lib/NLDM"}]
foreach flavor $vt_flavors {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}VT_FF_nldm_2*]]
        if {![llength $files]} {
            error "no $group Liberty of ${flavor}VT at FF in $lib_dir"
        }
        read_liberty [lindex $files 0]
    }
}
read_liberty $lib_dir/$sram_cell.lib
read_db $::env(STAGE_DB)

# wire models of the flow, for the points that estimate
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# parasitics of the point
set ::clock_tree_built 1
switch $point {
    tree {
        # as the tree stage sets it, which turns the extraction rules off for estimates
        set_wire_rc -clock -layer $clock_estimate_layer
        read_sdc $::env(SDC)
        estimate_parasitics -placement
    }
    global_route {
        read_sdc $::env(SDC)
        estimate_parasitics -global_routing
    }
    own - signoff - kit {
        # A SPEF of another layout only draws warnings from the timer, so they are
        # caught here. A port load set after the parasitics is timed wrongly until they
        # are read again, so the SPEF is read on both sides of the constraints.
        with_output_to_variable spef_messages { read_spef $::env(SPEF) }
        puts -nonewline $spef_messages
        set strays [regexp -all -line {there is no net|has no (pin|node)} $spef_messages]
        if {$strays} {
            error "$::env(SPEF) names $strays nets, pins or nodes that [file tail $::env(STAGE_DB)] does not have"
        }
        read_sdc $::env(SDC)
        read_spef $::env(SPEF)
    }
    default {
        error "POINT must be tree, global_route, own, signoff or kit, not '$point'"
    }
}

# worst hold path of every endpoint
# An endpoint can end paths of more than one group, so its least slack is kept.
set ends [find_timing_paths -path_delay min -group_path_count 10000000 \
              -endpoint_path_count 1 -unique_paths_to_endpoint]
set worst {}
foreach end $ends {
    set name [string map {\\ {}} [get_full_name [get_property $end endpoint]]]
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
        error "$name has no hold slack ('$slack')"
    }
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
    }
}
if {![dict size $worst]} {
    error "no hold path found at $point"
}

set file [open $tsv_file.new w]
set source [file tail $::env(STAGE_DB)]
if {$point ni {tree global_route}} {
    append source " with $::env(SPEF)"
}
append source ", Liberty from $lib_dir"
puts $file "# point $point, $source"
puts $file [join {endpoint slack_ps} \t]
foreach name [lsort [dict keys $worst]] {
    puts $file [join [list $name [format %.3f [dict get $worst $name]]] \t]
}
close $file
file rename -force $tsv_file.new $tsv_file
puts "hold slack of [dict size $worst] endpoints at $point written to $tsv_file"
