# Kit-update ECO on the signed-off routed database

source flow/settings.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set summary [open $reports/eco.rpt w]

proc note {line} {
    global summary
    puts "eco: $line"
    puts $summary $line
    flush $summary
}

# updated Liberty, one set a corner
set corners {SS TT FF}
set lib_dir $::env(KIT_LIBERTY_DIR)
foreach corner $corners {
    set libraries($corner) {}
    foreach flavor $vt_flavors {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            set file [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_2*]] 0]
            read_liberty $file
            lappend libraries($corner) $file
        }
    }
}
read_liberty $lib_dir/$sram_cell.lib

# The kit update marks its banned cells dont_use in Liberty. They are listed before the
# database is read, since its own dont_use bars would join them.
set banned [lsort -unique [lmap cell [get_lib_cells */*] {
    expr {[get_property $cell dont_use] ? [get_name $cell] : [continue]}
}]]
note "cells banned by the updated Liberty: [llength $banned]"

read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# a scene for each mode and corner
set modes {func shift}
foreach mode $modes {
    set_mode $mode
}
foreach mode $modes {
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [concat $libraries($corner) $lib_dir/$sram_cell.lib]
    }
}

# wire models of both kits
# M8 and M9 get the resistance that the platform leaves out, as in the flow's setup.
proc wire_models {rc_dir} {
    global m8_resistance m9_resistance
    source $rc_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
}
set installed_rules $platform_dir/rcx_patterns.rules
set updated_dir $::env(KIT_RC_DIR)
set updated_rules $updated_dir/rcx_patterns.rules

# Extracts the whole layout with one set of rules and times it with that SPEF at every corner
proc extract_with {rules spef} {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef $spef
}

# Worst setup and hold slack, setup TNS and the slew and load misses of one scene
proc scene_figures {scene} {
    set figures {}
    foreach {side key} {max setup min hold} {
        with_output_to_variable text {
            report_checks -path_delay $side -scenes $scene -group_path_count 1 -format end
        }
        set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+(?= \((?:MET|VIOLATED)\))} $text]
        dict set figures $key [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "inf"}]
    }
    with_output_to_variable text {
        report_checks -path_delay max -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max 0 -format end
    }
    set misses [regexp -all -inline -- {-?[0-9]+\.[0-9]+(?= \(VIOLATED\))} $text]
    dict set figures tns [tcl::mathop::+ 0.0 {*}$misses]
    dict set figures setup_misses [llength $misses]
    with_output_to_variable text {
        report_checks -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max 0 -format end
    }
    dict set figures hold_misses [regexp -all {\(VIOLATED\)} $text]
    with_output_to_variable text {
        report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators
    }
    dict set figures electrical [regexp -all {\(VIOLATED\)} $text]
    return $figures
}

# Times every scene, writes a report a corner and puts the figures in the summary
proc time_scenes {label} {
    global corners modes reports
    set all {}
    note [format "%-22s %-9s %10s %12s %10s %8s %8s %10s" $label scene "setup ps" "TNS ps" "hold ps" \
              "setup x" "hold x" "slew/cap x"]
    foreach corner $corners {
        set file $reports/timing_${label}_$corner.rpt
        file delete $file
        foreach mode $modes {
            set scene ${mode}_$corner
            set figures [scene_figures $scene]
            dict set all $scene $figures
            note [format "%-22s %-9s %10.1f %12.1f %10.1f %8d %8d %10d" "" $scene [dict get $figures setup] \
                      [dict get $figures tns] [dict get $figures hold] [dict get $figures setup_misses] \
                      [dict get $figures hold_misses] [dict get $figures electrical]]
            set channel [open $file a]
            puts $channel "== $label, mode $mode, corner $corner"
            puts $channel [format "setup %.1f ps, TNS %.1f ps over %d endpoints; hold %.1f ps over %d endpoints; %d slew or load misses" \
                               [dict get $figures setup] [dict get $figures tns] [dict get $figures setup_misses] \
                               [dict get $figures hold] [dict get $figures hold_misses] [dict get $figures electrical]]
            close $channel
            report_checks -path_delay max -scenes $scene -group_path_count 5 -format end >> $file
            report_checks -path_delay min -scenes $scene -group_path_count 5 -format end >> $file
            report_checks -path_delay max -scenes $scene >> $file
            report_checks -path_delay min -scenes $scene >> $file
            report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout >> $file
        }
    }
    return $all
}

# Worst of one figure over all scenes
proc worst {figures key} {
    tcl::mathfunc::min {*}[lmap {scene values} $figures {dict get $values $key}]
}
proc total {figures key} {
    tcl::mathop::+ {*}[lmap {scene values} $figures {dict get $values $key}]
}

# parasitics of the signed-off layout with the installed rules, then constraints
# The budgets count from the mean clock arrival, which the constraints take from
# the extracted tree, so they are read after the first extraction.
wire_models $platform_dir
extract_with $installed_rules $results/start_installed.spef
set ::clock_tree_built 1
foreach mode $modes {
    set sdc $::env([string toupper $mode]_SDC)
    with_output_to_variable messages { read_sdc -mode $mode $sdc }
    puts -nonewline $messages
    if {[regexp {not found} $messages]} {
        error "$sdc names objects that the design does not have"
    }
}
set_mode [lindex $modes 0]
time_scenes installed_before

# the same layout with the updated rules
wire_models $updated_dir
extract_with $updated_rules $results/start.spef
set before [time_scenes before]

# Repair keeps to the cells that synthesis may use, as in the flow: no fractional
# drives, no plain flops or latches, and none of the banned cells.
set_dont_use [get_lib_cells {*/*x1p*_ASAP7_75t_* */*xp*_ASAP7_75t_* */DFF* */SDFL* */DHL* */DLL*}]
set_dont_use [get_lib_cells */$sram_cell]

# The clock trees stay as built, so no repair may size or move their cells.
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend clock_cells [[$iterm getInst] getName] }
    }
}
set clock_cells [lsort -unique $clock_cells]
set held {}
foreach name $clock_cells {
    set inst [$block findInst $name]
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
note "clock tree cells held: [llength $clock_cells]"

# the layout as signed off, to find what the ECO changes
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                                         [$inst getPlacementStatus]]
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# banned instances
set found {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $banned} { lappend found $inst }
}
note "banned instances in the signed-off layout: [llength $found]"

# Repairs run only where a check fails, so a layout that meets every target on the
# updated kit is left as it is.
set setup_fails [expr {[worst $before setup] < 0}]
set hold_fails [expr {[worst $before hold] < 0}]
set electrical_fails [expr {[total $before electrical] > 0}]
set changing [expr {[llength $found] || $setup_fails || $hold_fails || $electrical_fails}]

if {$changing} {
    remove_fillers
    global_route -start_incremental

    # SLVT sequential cells become their LVT twins, the flavor of every other register,
    # on the same footprint. An AOI or OAI cell of five or more inputs becomes its AO or
    # OA twin of the same Vt with an inverter behind it. The twin keeps the instance's
    # name and place where it fits in the old footprint, and the inverter takes the
    # footprint's free sites beside it (AO221x1 and INVx1 take 13 of AOI221x1's 14);
    # a replacement that does not fit is left to legalization and counted.
    set replaced 0
    set kept_in_place {}
    set left_to_legalize 0
    foreach inst $found {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set old_width [[$inst getMaster] getWidth]
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        # An SLVT AOI or OAI cell is banned for its inputs and keeps its flavor below.
        if {![regexp {^(AO|OA)I} $master] && [regexp {^(\w+)_ASAP7_75t_SL$} $master -> base]} {
            set twin ${base}_ASAP7_75t_$scan_flop_flavor
            if {$twin in $banned || ![$inst swapMaster [$db findMaster $twin]]} {
                error "$name: no legal twin for $master"
            }
            set used [[$inst getMaster] getWidth]
        } elseif {[regexp {^(AO|OA)I(\d+)x\w+_ASAP7_75t_(\w+)$} $master -> kind digits flavor]} {
            set twins [lsort -unique [lmap cell [get_lib_cells -quiet */${kind}${digits}x*_ASAP7_75t_$flavor] {
                expr {[get_property $cell dont_use] ? [continue] : [get_name $cell]}
            }]]
            if {![llength $twins] || ![$inst swapMaster [$db findMaster [lindex $twins 0]]]} {
                error "$name: no legal twin for $master"
            }
            set output [$inst findITerm Y]
            set net [$output getNet]
            set inner [odb::dbNet_create $block ${name}_twin]
            $output disconnect
            $output connect $inner
            set inverter_master [$db findMaster INVx1_ASAP7_75t_$flavor]
            set inverter [odb::dbInst_create $block $inverter_master ${name}_inverter]
            set twin_width [[$inst getMaster] getWidth]
            $inverter setOrient $orient
            $inverter setLocation [expr {$x + $twin_width}] $y
            $inverter setPlacementStatus PLACED
            [$inverter findITerm A] connect $inner
            [$inverter findITerm Y] connect $net
            set used [expr {$twin_width + [$inverter_master getWidth]}]
        } else {
            error "$name: $master is banned by no rule that the ECO knows"
        }
        $inst setLocation $x $y
        $inst setOrient $orient
        if {$used <= $old_width} {
            lappend kept_in_place $name
        } else {
            incr left_to_legalize
        }
        incr replaced
    }
    note "banned instances kept in place: [llength $kept_in_place], left to legalization: $left_to_legalize"
    note "banned instances replaced: $replaced"

    set repairs {}
    if {$electrical_fails} {
        repair_design
        lappend repairs "slew and load"
    }
    if {$setup_fails} {
        repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
        lappend repairs setup
    }
    # A hold margin just under zero pads only the ends that miss. At zero the repair also
    # pads ends that meet narrowly, which took five times the buffers on a trial copy.
    # The kit's delay cells are freed for hold repair alone, as in the flow.
    if {$hold_fails} {
        set hold_buffers [get_lib_cells [lmap cell $hold_cells {string cat */ $cell _ASAP7_75t_*}]]
        unset_dont_use $hold_buffers
        repair_timing -hold -hold_margin -0.1
        set_dont_use $hold_buffers
        lappend repairs hold
    }
    note "repairs run: [expr {[llength $repairs] ? [join $repairs {, }] : {none}}]"

    # Cells that kept their master go back where they stood and are locked, so that
    # legalizing moves only new and resized cells.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name]} {
            lappend changed $inst
            continue
        }
        lassign [dict get $start $name] master location orient status
        if {[[$inst getMaster] getName] ne $master} {
            lappend changed $inst
            if {$name ni $kept_in_place
                || [[$inst getMaster] getWidth] > [[$db findMaster $master] getWidth]} continue
        }
        $inst setLocation {*}$location
        $inst setOrient $orient
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start $name] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [lindex [dict get $start $name] 3]
        }
    }
    check_placement

    # Rows take the threshold implant of their neighbours, so fill comes in every flavor.
    # It goes in ahead of detailed routing, as in the flow, so that the router sees the
    # decap cells' metal.
    filler_placement [concat {*}[lmap cell $filler_cells {lmap flavor $vt_flavors {string cat $cell _ASAP7_75t_ $flavor}}]]
    check_placement

    # wires of every net on a changed cell
    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    note "nets routed again: [dict size $touched]"

    # An ECO's detailed route can stop on pins without an access point (DRT-1231), on
    # nets that the ECO did not touch. Those nets lose their wires too, and the route
    # runs again.
    for {set round 1} {1} {incr round} {
        set log $reports/eco_detailed_route_$round.log
        set failed [catch {
            tee -file $log "detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1"
        } message]
        set blocked {}
        set channel [open $log]
        foreach line [split [read $channel] "\n"] {
            if {![string match *DRT-1231* $line]} continue
            foreach word [regexp -all -inline {[^\s,;:'"()]+} $line] {
                set net [$block findNet $word]
                if {$net eq "NULL" && [set iterm [$block findITerm $word]] ne "NULL"} {
                    set net [$iterm getNet]
                }
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set blocked [$net getName] $net }
            }
        }
        close $channel
        if {![dict size $blocked]} {
            if {$failed} { error $message }
            break
        }
        if {$round == 3} {
            error "detailed routing still stops on pins without access after $round rounds"
        }
        note "round $round: DRT-1231 on [dict size $blocked] nets, routed again with their wires removed"
        foreach net [dict values $blocked] {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    check_antennas -report_file $reports/eco_antenna.rpt
} else {
    note "banned instances replaced: 0"
    note "repairs run: none"
    note "the signed-off layout meets every target on the updated kit, so the ECO changes nothing"
}

# supplies of every cell, fill included
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# what the ECO changed, by kind
set counts {added 0 removed 0 resized 0 moved 0}
set kinds {}
set now {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    dict set now [$inst getName] 1
    if {![dict exists $start [$inst getName]]} {
        dict incr counts added
        dict incr kinds "added [regsub {_ASAP7_75t_\w+$} $master {}]"
        continue
    }
    lassign [dict get $start [$inst getName]] was location orient
    if {$master ne $was} {
        dict incr counts resized
        set from [regsub {_ASAP7_75t_\w+$} $was {}]
        set to [regsub {_ASAP7_75t_\w+$} $master {}]
        if {$from eq $to} {
            set from [regsub {_ASAP7_75t_} $was { }]
            set to [regsub {^.*_ASAP7_75t_} $master {}]
        }
        dict incr kinds "$from to $to"
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        dict incr counts moved
    }
}
dict for {name values} $start {
    if {![regexp {^(FILLER|DECAP|TAPCELL)} [lindex $values 0]] && ![dict exists $now $name]} {
        dict incr counts removed
    }
}
note "instances changed: [join [lmap {kind count} $counts {string cat $count " " $kind}] {, }]"
dict for {kind count} $kinds {
    note [format "  %-40s %6d" $kind $count]
}

# the ECO's database, netlist and parasitics
foreach inst $held {
    $inst setDoNotTouch 0
}
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [lmap cell [concat $filler_cells TAPCELL] {string cat $cell _ASAP7_75t_*}] $results/final.v

# The kit has one set of rules, so every corner gets the same parasitics.
extract_parasitics -ext_model_file $updated_rules
foreach corner $corners {
    write_spef $results/final_$corner.spef
}
read_spef $results/final_SS.spef
set after [time_scenes after]

# the ECO's layout with the installed rules, for the record
wire_models $platform_dir
extract_with $installed_rules $results/final_installed.spef
time_scenes installed_after

# kit-update cells and the SLVT share
set total 0
set slvt 0
set left 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    incr total
    if {[string match *_SL $master]} { incr slvt }
    if {$master in $banned} { incr left }
}
note [format "banned instances left: %d; SLVT cells: %d of %d (%.1f%%)" $left $slvt $total [expr {100.0 * $slvt / $total}]]
close $summary

if {$left} {
    error "$left banned instances are left"
}
if {[worst $after setup] < 0 || [worst $after hold] < 0 || [total $after electrical] > 0} {
    error "the ECO's layout misses timing on the updated kit, see $reports/eco.rpt"
}
