# Spare-cell clusters on a grid over the core, tied off and fixed in place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# rows by height
set row_y {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_y [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_y]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]

# keep-outs
# SRAMs with their halos, taps, placement regions and blockages. Other cells are only
# globally placed here and make way for the spares once these are fixed.
set keepouts {}
set halo [expr {round($sram_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    lappend keepouts [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                          [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Marks x0 to x1 taken in every row that the box from y0 to y1 overlaps
proc take {x0 y0 x1 y1} {
    global taken row_ys row_height
    set first [lindex $row_ys 0]
    set low [expr {max(0, ($y0 - $first) / $row_height)}]
    set high [expr {min([llength $row_ys] - 1, ($y1 - 1 - $first) / $row_height)}]
    for {set index $low} {$index <= $high} {incr index} {
        dict lappend taken [lindex $row_ys $index] [list $x0 $x1]
    }
}
set taken {}
foreach box $keepouts {
    take {*}$box
}

# Free spans of one row, as {x0 x1} pairs
proc free_spans {y} {
    global row_y taken
    set spans {}
    set used [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    foreach segment [dict get $row_y $y] {
        lassign $segment start end
        foreach box $used {
            lassign $box x0 x1
            if {$x1 <= $start || $x0 >= $end} continue
            if {$x0 > $start} { lappend spans [list $start $x0] }
            set start [expr {max($start, $x1)}]
        }
        if {$end > $start} { lappend spans [list $start $end] }
    }
    return $spans
}

# Spans free in both lists
proc common_spans {first second} {
    set spans {}
    foreach a $first {
        foreach b $second {
            set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
            set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$x1 > $x0} { lappend spans [list $x0 $x1] }
        }
    }
    return $spans
}

# cells of one cluster
# Each cell goes to the row with the least width so far, widest first.
set members {}
foreach {function cell count tie} $spare_mix {
    for {set n 0} {$n < $count} {incr n} {
        lappend members [list $function $n ${cell}_ASAP7_75t_$spare_flavor $tie]
    }
}
lappend members [list tiehi 0 ${spare_tie_high}_ASAP7_75t_$spare_flavor {}]
lappend members [list tielo 0 ${spare_tie_low}_ASAP7_75t_$spare_flavor {}]
set widths {}
foreach member $members {
    set master [$db findMaster [lindex $member 2]]
    if {$master eq "NULL"} {
        error "no cell [lindex $member 2] in the kit"
    }
    lappend widths [list $member [$master getWidth]]
}
set lines [lrepeat $spare_cluster_rows {}]
set line_widths [lrepeat $spare_cluster_rows 0]
foreach entry [lsort -integer -decreasing -index 1 $widths] {
    set shortest [lsearch -exact $line_widths [tcl::mathfunc::min {*}$line_widths]]
    lset lines $shortest [concat [lindex $lines $shortest] [list $entry]]
    lset line_widths $shortest [expr {[lindex $line_widths $shortest] + [lindex $entry 1]}]
}
set cluster_width [tcl::mathfunc::max {*}$line_widths]

# The narrow cells go to both ends of a row and the flops to its middle, so that the
# outer cells' centres lie close to the cluster's edges, which sets its reach.
set lines [lmap cells $lines {
    set ends {}
    set middle {}
    foreach entry [lsort -integer -index 1 $cells] {
        if {[llength $ends] <= [llength $middle]} {
            lappend ends $entry
        } else {
            set middle [linsert $middle 0 $entry]
        }
    }
    concat $ends $middle
}]

# clusters
# Each grid point takes the free place for the cluster whose centre lies nearest to it,
# searched over the rows within a grid step.
set step_x [expr {double([$core dx]) / $spare_columns}]
set step_y [expr {double([$core dy]) / $spare_rows}]
set search [expr {int(ceil($step_y / $row_height))}]
set origin [$core xMin]
set spares 0
set fixed_names {}
set fixed_nets {}
for {set column 0} {$column < $spare_columns} {incr column} {
    for {set row 0} {$row < $spare_rows} {incr row} {
        set goal_x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
        set goal_y [expr {[$core yMin] + ($row + 0.5) * $step_y}]
        set middle [expr {int(($goal_y - [lindex $row_ys 0]) / $row_height) - $spare_cluster_rows / 2}]
        set best {}
        for {set index [expr {max(0, $middle - $search)}]} \
            {$index <= min([llength $row_ys] - $spare_cluster_rows, $middle + $search)} {incr index} {
            set spans [free_spans [lindex $row_ys $index]]
            for {set line 1} {$line < $spare_cluster_rows} {incr line} {
                set spans [common_spans $spans [free_spans [lindex $row_ys $index+$line]]]
            }
            set centre_y [expr {[lindex $row_ys $index] + $spare_cluster_rows * $row_height / 2.0}]
            foreach span $spans {
                lassign $span x0 x1
                set x [expr {min(max($goal_x - $cluster_width / 2.0, $x0), $x1 - $cluster_width)}]
                set x [expr {$origin + int(ceil(double($x - $origin) / $site_width)) * $site_width}]
                if {$x + $cluster_width > $x1} continue
                set distance [expr {hypot($x + $cluster_width / 2.0 - $goal_x, $centre_y - $goal_y)}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $index $x]
                }
            }
        }
        if {![llength $best]} {
            error "no free place for spare cluster $column $row"
        }
        lassign $best distance index x
        set last [expr {$index + $spare_cluster_rows - 1}]
        set top [expr {[lindex $row_ys $last] + $row_height}]
        take $x [lindex $row_ys $index] [expr {$x + $cluster_width}] $top

        # tie nets
        set prefix spare_${column}_${row}
        set ties {}
        foreach level {high low} {
            dict set ties $level [odb::dbNet_create $block ${prefix}_$level]
            lappend fixed_nets ${prefix}_$level
        }

        # cells, each row in its row's orientation
        foreach cells $lines line [lsort -integer [lrange $row_ys $index $last]] {
            set orient [lindex [dict get $row_y $line] 0 2]
            set left $x
            foreach entry $cells {
                lassign [lindex $entry 0] function n master tie
                set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${function}_$n]
                if {$function ne "sdfh"} {
                    lappend fixed_names [$inst getName]
                }
                $inst setOrient $orient
                $inst setLocation $left $line
                $inst setPlacementStatus FIRM
                set left [expr {$left + [lindex $entry 1]}]
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] in {POWER GROUND}} continue
                    if {$function in {tiehi tielo}} {
                        $iterm connect [dict get $ties [expr {$function eq "tiehi" ? "high" : "low"}]]
                    } elseif {[$iterm getIoType] eq "INPUT"} {
                        $iterm connect [dict get $ties $tie]
                    }
                }
                incr spares
            }
        }
        puts [format "spare cluster %d %d at %.2f %.2f, %.2f um from its grid point" $column $row \
                  [expr {double($x) / $dbu}] [expr {double([lindex $row_ys $index]) / $dbu}] [expr {$distance / $dbu}]]
    }
}
global_connect

# Gates, ties and tie nets stay as they are. The flops are left free, since a dont_touch
# flop stops the tree builder. Their pins are tied or open, so repair finds no path
# through them.
set_dont_touch [get_cells $fixed_names]
set_dont_touch [get_nets $fixed_nets]
puts "spare cells: $spares in [expr {$spare_columns * $spare_rows}] clusters"
