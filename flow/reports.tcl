# Reports of the layout stages

# Timing of one mode: worst slack per clock, the ten worst paths, and gaps in the constraints
proc report_timing_summary {mode} {
    global results
    set file $results/reports/timing_$mode.rpt
    check_setup -verbose > $results/reports/check_setup_$mode.rpt
    report_checks -path_delay max -group_path_count 1 -format end > $file
    report_tns >> $file
    foreach clock [all_clocks] {
        report_checks -path_delay max -path_group [get_name $clock] -group_path_count 10 \
            -unique_paths_to_endpoint -format summary >> $file
    }
    report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $file
    report_checks -path_delay min -group_path_count 1 -format end >> $file
    # Spare flops have their clock pins tied low, so the timer lists them as unclocked.
    set channel [open $results/reports/check_setup_$mode.rpt]
    set kept {}
    set spare 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s+spare_\d+_\d+_sdfh_\d+/CLK$} $line]} {
            incr spare
        } elseif {$line ne ""} {
            lappend kept $line
        }
    }
    close $channel
    if {[llength $kept] == 1 && [regexp {unclocked register/latch pins?\.$} [lindex $kept 0]]
        && [regexp {There (?:is|are) (\d+) unclocked} [lindex $kept 0] -> listed] && $listed == $spare} {
        set kept {}
    }
    set channel [open $results/reports/check_setup_$mode.rpt w]
    if {[llength $kept]} {
        puts $channel [join $kept \n]
    }
    close $channel
    puts "check_setup: $spare spare flop clock pins left out"
    if {[file size $results/reports/check_setup_$mode.rpt] > 0} {
        error "constraints of $mode leave gaps, see check_setup_$mode.rpt"
    }
}

# Rows and cells falling in a box, in square microns
proc area_in_box {box rows cells} {
    lassign $box x0 y0 x1 y1
    set free 0.0
    foreach row $rows {
        lassign $row a b c d
        set w [expr {min($c, $x1) - max($a, $x0)}]
        set h [expr {min($d, $y1) - max($b, $y0)}]
        if {$w > 0 && $h > 0} { set free [expr {$free + $w * $h}] }
    }
    set used 0.0
    foreach cell $cells {
        lassign $cell x y area
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set used [expr {$used + $area}] }
    }
    list $free $used
}

# Standard-cell density by floorplan region and on a grid of the plan's bands
proc report_density_map {} {
    global results plan_width port_count density_regions south_spine_top plan_height west_strip_end spine_end
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set width [expr {[$die xMax] / $dbu}]
    set height [expr {[$die yMax] / $dbu}]
    set scale [expr {$width / $plan_width}]

    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}] \
                           [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]]
    }

    set file [open $results/reports/density_regions.rpt w]
    puts $file [format "%-18s %16s %16s %12s %12s %8s" region x_um y_um free_um2 cells_um2 density]
    set boxes {}
    foreach {name range} $density_regions {
        lappend boxes $name [list [expr {[lindex $range 0] * $scale}] 0 [expr {[lindex $range 1] * $scale}] $height]
    }
    set south [expr {$south_spine_top * $height / $plan_height}]
    lappend boxes spine_south [list [expr {$west_strip_end * $scale}] 0 [expr {$spine_end * $scale}] $south]
    lappend boxes spine_north [list [expr {$west_strip_end * $scale}] $south [expr {$spine_end * $scale}] $height]
    foreach {name box} $boxes {
        lassign [area_in_box $box $rows $cells] free used
        lassign $box x0 y0 x1 y1
        puts $file [format "%-18s %7.1f-%-8.1f %7.1f-%-8.1f %12.1f %12.1f %7.1f%%" \
                        $name $x0 $x1 $y0 $y1 $free $used [expr {$free > 0 ? 100 * $used / $free : 0}]]
    }

    # grid of 10 um columns and half bands, north at the top
    set columns [expr {int($plan_width / 10)}]
    set lines [expr {2 * $port_count}]
    puts $file "\ndensity in percent of the free row area, 10 um (plan) columns, half-band lines, north at the top"
    for {set j [expr {$lines - 1}]} {$j >= 0} {incr j -1} {
        set line [format "%6.1f |" [expr {$j * $height / $lines}]]
        for {set i 0} {$i < $columns} {incr i} {
            set box [list [expr {$i * $width / $columns}] [expr {$j * $height / $lines}] \
                         [expr {($i + 1) * $width / $columns}] [expr {($j + 1) * $height / $lines}]]
            lassign [area_in_box $box $rows $cells] free used
            if {$free < 0.1 * ($width / $columns) * ($height / $lines)} {
                append line "    -"
            } else {
                append line [format " %4.0f" [expr {100 * $used / $free}]]
            }
        }
        puts $file $line
    }
    close $file
}

# Global-route usage against track capacity, by layer and region, with a map of the
# vertical and horizontal layers above M4
proc report_congestion_map {} {
    global results plan_width port_count density_regions signal_layers
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set die [$block getDieArea]
    set width [expr {[$die xMax] / $dbu}]
    set height [expr {[$die yMax] / $dbu}]
    set scale [expr {$width / $plan_width}]
    set columns [expr {int($plan_width / 10)}]
    set lines [expr {2 * $port_count}]

    lassign $signal_layers bottom top
    set layers {}
    set on 0
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        if {[$layer getName] eq $bottom} { set on 1 }
        if {$on} { lappend layers $layer }
        if {[$layer getName] eq $top} break
    }

    set file [open $results/reports/congestion_map.rpt w]
    set hot {}
    puts $file [format "%-6s %-10s %10s %10s %8s %12s" layer direction capacity usage usage% over_tracks]
    foreach layer $layers {
        set name [$layer getName]
        set capacity 0.0
        set usage 0.0
        set over 0
        for {set i 0} {$i < [llength $xs]} {incr i} {
            set x [expr {[lindex $xs $i] / $dbu}]
            set column [expr {min(int($x / $width * $columns), $columns - 1)}]
            for {set j 0} {$j < [llength $ys]} {incr j} {
                set c [$grid getCapacity $layer $i $j]
                set u [$grid getUsage $layer $i $j]
                set capacity [expr {$capacity + $c}]
                set usage [expr {$usage + $u}]
                if {$u > $c} {
                    incr over
                    lappend hot [list [expr {$u - $c}] $name $x [expr {[lindex $ys $j] / $dbu}]]
                }
                set line [expr {min(int([lindex $ys $j] / $dbu / $height * $lines), $lines - 1)}]
                set key [list [$layer getDirection] $column $line]
                dict incr bin_capacity $key [expr {int($c)}]
                dict incr bin_usage $key [expr {int($u)}]
                foreach {region range} $density_regions {
                    if {$x >= [lindex $range 0] * $scale && $x < [lindex $range 1] * $scale} {
                        dict incr region_capacity [list $name $region] [expr {int($c)}]
                        dict incr region_usage [list $name $region] [expr {int($u)}]
                    }
                }
            }
        }
        puts $file [format "%-6s %-10s %10.0f %10.0f %7.1f%% %12d" $name [$layer getDirection] \
                        $capacity $usage [expr {$capacity > 0 ? 100 * $usage / $capacity : 0}] $over]
    }

    puts $file "\ngcells over their tracks, the worst first"
    foreach spot [lrange [lsort -real -decreasing -index 0 $hot] 0 19] {
        lassign $spot excess name x y
        puts $file [format "  %-4s x %7.2f y %7.2f  %+.0f tracks" $name $x $y $excess]
    }

    puts $file "\nusage in percent of the tracks by region"
    puts $file [format "%-6s %s" layer [join [lmap {region range} $density_regions {format %12s $region}] ""]]
    foreach layer $layers {
        set name [$layer getName]
        set line [format "%-6s" $name]
        foreach {region range} $density_regions {
            set key [list $name $region]
            set c [expr {[dict exists $region_capacity $key] ? [dict get $region_capacity $key] : 0}]
            set u [expr {[dict exists $region_usage $key] ? [dict get $region_usage $key] : 0}]
            append line [format "%11.1f%%" [expr {$c > 0 ? 100.0 * $u / $c : 0}]]
        }
        puts $file $line
    }

    foreach direction {VERTICAL HORIZONTAL} {
        puts $file "\n[string tolower $direction] layers: usage in percent of the tracks, 10 um (plan) columns, half-band lines, north at the top"
        for {set j [expr {$lines - 1}]} {$j >= 0} {incr j -1} {
            set line [format "%6.1f |" [expr {$j * $height / $lines}]]
            for {set i 0} {$i < $columns} {incr i} {
                set key [list $direction $i $j]
                set c [expr {[dict exists $bin_capacity $key] ? [dict get $bin_capacity $key] : 0}]
                set u [expr {[dict exists $bin_usage $key] ? [dict get $bin_usage $key] : 0}]
                if {$c > 0} {
                    append line [format " %4.0f" [expr {100.0 * $u / $c}]]
                } else {
                    append line "    -"
                }
            }
            puts $file $line
        }
    }
    close $file
}

# Cells that the kit update bans, and the SLVT share of all cells
proc report_kit_update_cells {} {
    global results banned
    set block [ord::get_db_block]
    set total 0
    set slvt 0
    set found {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} continue
        incr total
        if {[string match *_SL $name]} { incr slvt }
        if {$name in $banned} { dict incr found $name }
    }
    set file [open $results/reports/kit_update_cells.rpt w]
    puts $file "cells banned by the kit update: [tcl::mathop::+ 0 {*}[dict values $found]]"
    dict for {name count} $found { puts $file [format "  %-32s %6d" $name $count] }
    puts $file [format "SLVT cells: %d of %d (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
    close $file
}
