# Metal-only ECO: patch cells mapped onto spare cells and wired, no cell placed or moved

source flow/settings.tcl
set_thread_count $::env(THREADS)
set work $::env(WORK)
set reports $::env(REPORTS)
file mkdir $work $reports
source $::env(PATCH_TCL)

read_db $::env(START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Names in the patch may come with or without the escapes of bus brackets.
proc find_object {kind name} {
    global block
    foreach form [list $name [string map {\\[ [ \\] ]} $name] [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $form]
        if {$object ne "NULL"} { return $object }
    }
    return NULL
}

# an instance pin or a port, from INSTANCE/PIN or a port's name
proc find_pin {text} {
    set slash [string last / $text]
    if {$slash > 0} {
        set inst [find_object Inst [string range $text 0 $slash-1]]
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $text $slash+1 end]]
            if {$iterm ne "NULL"} { return $iterm }
        }
    }
    set bterm [find_object BTerm $text]
    if {$bterm ne "NULL"} { return $bterm }
    error "no pin $text in the released layout"
}

proc pin_center {pin} {
    set box [$pin getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [pin_center $iterm] }
    }
    foreach bterm [$net getBTerms] { return [pin_center $bterm] }
    error "net [$net getName] has no driver"
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Spare gates and their tie nets are dont_touch in the layout, which also bars new
# connections, so each one is released as the patch reaches it.
set changed {}
proc mark_changed {net} {
    global changed
    if {$net eq "NULL"} return
    $net setDoNotTouch 0
    dict set changed [$net getName] $net
}

# free spares by master
# A spare is free while none of its outputs is wired.
set free {}
set spare_count 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    incr spare_count
    set busy 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set busy 1 }
    }
    if {!$busy} { dict lappend free [[$inst getMaster] getName] $inst }
}
puts "metal eco: $spare_count spare cells, [llength [concat {*}[dict values $free]]] free"
if {!$spare_count} { error "the start layout has no spare cells" }

# patch nets: released nets by their driver, new nets for the rest
set nets {}
set anchors {}
foreach {name source} $patch_inputs {
    set pin [find_pin $source]
    set net [$pin getNet]
    if {$net eq "NULL"} { error "$source drives no net" }
    dict set nets $name $net
    # A tapped input is placed by its readers alone, since its tree reaches them anyway.
    if {$name in $patch_taps} continue
    dict lappend anchors $name [pin_center $pin]
}
foreach {name pins} $patch_outputs {
    foreach text $pins {
        dict lappend anchors $name [pin_center [find_pin $text]]
    }
}
foreach cell $patch_cells {
    foreach {pin name} [lindex $cell 4] {
        if {[dict exists $nets $name]} continue
        set net_name eco_$name
        if {[$block findNet $net_name] ne "NULL"} { error "net $net_name is in the layout already" }
        dict set nets $name [odb::dbNet_create $block $net_name]
    }
}

# Clock source of a clock net: the gate or port above its buffers, and the count of
# inverters on the way, so that a leaf of the same clock, gate and phase can be told.
proc clock_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inverted] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return [list none [$net getName] $inverted] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return [list gate [$inst getName] $inverted] }
        if {[string match INV* $master] || [string match CKINV* $master]} { set inverted [expr {!$inverted}] }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [list none [$inst getName] $inverted] }
        set net [$input getNet]
    }
    error "clock path above [$net getName] is too deep"
}

# leaf clock nets by their source
# A leaf clocks scan flops and nothing else. A net that also drives a buffer, a clock
# gate or an SRAM sits higher in a tree or outside the registers' balance.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set registers 0
    set others 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[$inst getMaster] getName]]} {
            if {![string match spare_* [$inst getName]]} { incr registers }
        } else {
            incr others
        }
    }
    if {$registers && !$others && $driver ne "NULL"} {
        dict lappend leaves [clock_source $net] [list $net [pin_center $driver]]
    }
}

# Mapping as a group
# Each patch cell first gets a target point, pulled by the released pins and by the
# other patch cells on its nets. Spares are then chosen for the least total wire of
# the patch nets, so that a part of the patch lands together in the clusters nearest
# its own released pins rather than wherever a free spare happened to remain.
set fixed {}
foreach {name points} $anchors { dict set fixed $name $points }
set cell_pins {}
set cell_info {}
set net_cells {}
foreach cell $patch_cells {
    lassign $cell kind name master clock_like pins chosen
    dict set cell_info $name [list $kind $master $clock_like $chosen]
    dict set cell_pins $name $pins
    foreach {pin net} $pins { dict lappend net_cells $net $name }
}

proc mean_point {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# Net weights
# A net on a deep path of the patch weighs more, up to four times, so that the longest
# chains of gates get the shortest wires. Depth counts gates from a released pin or a
# new flop's output to a released pin or a new flop's input.
set gate_driving {}
foreach name [dict keys $cell_pins] {
    if {[lindex [dict get $cell_info $name] 0] ne "gate"} continue
    foreach {pin net} [dict get $cell_pins $name] {
        if {$pin eq "Y"} { dict set gate_driving $net $name }
    }
}
proc gate_inputs {name} {
    global cell_pins
    set inputs {}
    foreach {pin net} [dict get $cell_pins $name] { if {$pin ne "Y"} { lappend inputs $net } }
    return $inputs
}
proc depth_in {net} {
    global gate_driving depth_in_memo
    if {[info exists depth_in_memo($net)]} { return $depth_in_memo($net) }
    set depth 0
    if {[dict exists $gate_driving $net]} {
        foreach input [gate_inputs [dict get $gate_driving $net]] {
            set depth [expr {max($depth, 1 + [depth_in $input])}]
        }
        if {!$depth} { set depth 1 }
    }
    set depth_in_memo($net) $depth
}
proc depth_out {net} {
    global gate_driving net_cells cell_info depth_out_memo
    if {[info exists depth_out_memo($net)]} { return $depth_out_memo($net) }
    set depth 0
    foreach name [expr {[dict exists $net_cells $net] ? [dict get $net_cells $net] : {}}] {
        if {[lindex [dict get $cell_info $name] 0] ne "gate"} continue
        foreach {output driver} $gate_driving {
            if {$driver eq $name && $output ne $net} { set depth [expr {max($depth, 1 + [depth_out $output])}] }
        }
    }
    set depth_out_memo($net) $depth
}
set weight_of {}
set deepest 1
foreach net [dict keys $net_cells] {
    set depth [expr {[depth_in $net] + [depth_out $net]}]
    dict set weight_of $net $depth
    if {$depth > $deepest} { set deepest $depth }
}

# Wire added to a released net also slows the released paths through it, which the
# patch does not see, so such a net weighs three times more again.
foreach net [dict keys $net_cells] {
    set weight [expr {1.0 + 3.0 * pow([dict get $weight_of $net] / double($deepest), 2)}]
    if {[dict exists $patch_inputs $net]} { set weight [expr {3.0 * $weight}] }
    dict set weight_of $net $weight
}
puts "metal eco: deepest path of the patch $deepest gates"

# target points
set die [$block getDieArea]
set middle [list [expr {([$die xMin] + [$die xMax]) / 2.0}] [expr {([$die yMin] + [$die yMax]) / 2.0}]]
set target {}
foreach name [dict keys $cell_pins] {
    set points {}
    foreach {pin net} [dict get $cell_pins $name] {
        if {[dict exists $fixed $net]} { lappend points {*}[dict get $fixed $net] }
    }
    lassign [dict get $cell_info $name] kind master clock_like
    if {![llength $points] && $kind eq "flop"} { lappend points [inst_center [find_object Inst $clock_like]] }
    dict set target $name [expr {[llength $points] ? [mean_point $points] : $middle}]
}
for {set pass 0} {$pass < 100} {incr pass} {
    foreach name [dict keys $cell_pins] {
        set sum_x 0.0
        set sum_y 0.0
        set weight 0.0
        foreach {pin net} [dict get $cell_pins $name] {
            set points [expr {[dict exists $fixed $net] ? [dict get $fixed $net] : {}}]
            foreach other [dict get $net_cells $net] {
                if {$other ne $name} { lappend points [dict get $target $other] }
            }
            if {![llength $points]} continue
            set share [expr {[dict get $weight_of $net] / [llength $points]}]
            foreach point $points {
                set sum_x [expr {$sum_x + $share * [lindex $point 0]}]
                set sum_y [expr {$sum_y + $share * [lindex $point 1]}]
                set weight [expr {$weight + $share}]
            }
        }
        if {$weight > 0} { dict set target $name [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]] }
    }
}

# first choice: the pairs of patch cell and free spare, nearest first
set spare_point {}
set pairs {}
foreach name [dict keys $cell_pins] {
    lassign [dict get $cell_info $name] kind master clock_like chosen
    lassign [dict get $target $name] x y
    foreach choice $master {
        if {![dict exists $free $choice]} continue
        foreach candidate [dict get $free $choice] {
            if {$chosen ne "-" && [$candidate getName] ne $chosen} continue
            set point [inst_center $candidate]
            dict set spare_point $candidate $point
            lappend pairs [list [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}] $name $candidate]
        }
    }
}
set assigned {}
set taken {}
foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance name candidate
    if {[dict exists $assigned $name] || [dict exists $taken $candidate]} continue
    dict set assigned $name $candidate
    dict set taken $candidate $name
}
foreach name [dict keys $cell_pins] {
    lassign [dict get $cell_info $name] kind master clock_like chosen
    if {![dict exists $assigned $name]} {
        if {$chosen ne "-"} { error "$name: $chosen is no free spare [join $master { or }]" }
        error "$name: no free spare [join $master { or }] left"
    }
}

# half-perimeter wire of one patch net, released pins included
proc net_wire {net} {
    global fixed net_cells assigned spare_point weight_of
    set points [expr {[dict exists $fixed $net] ? [dict get $fixed $net] : {}}]
    foreach name [dict get $net_cells $net] { lappend points [dict get $spare_point [dict get $assigned $name]] }
    if {[llength $points] < 2} { return 0 }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    expr {[dict get $weight_of $net] * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}
}

proc nets_wire {nets} {
    set total 0.0
    foreach net $nets { set total [expr {$total + [net_wire $net]}] }
    return $total
}

proc cell_nets {names} {
    global cell_pins
    set nets {}
    foreach name $names {
        foreach {pin net} [dict get $cell_pins $name] { if {$net ni $nets} { lappend nets $net } }
    }
    return $nets
}

# Moves to a free spare and swaps of like cells, while the total wire falls.
set total_before [nets_wire [dict keys $net_cells]]
for {set pass 0} {$pass < 20} {incr pass} {
    set gain 0
    foreach name [dict keys $cell_pins] {
        lassign [dict get $cell_info $name] kind master clock_like chosen
        if {$chosen ne "-"} continue
        set own [cell_nets [list $name]]
        set current [dict get $assigned $name]
        set best_cost [nets_wire $own]
        set best_move {}
        foreach choice $master {
            if {![dict exists $free $choice]} continue
            foreach candidate [dict get $free $choice] {
                if {[dict exists $taken $candidate]} continue
                dict set assigned $name $candidate
                set cost [nets_wire $own]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best_move [list move $candidate]
                }
            }
        }
        dict set assigned $name $current
        foreach other [dict keys $cell_pins] {
            if {$other eq $name} continue
            lassign [dict get $cell_info $other] other_kind other_master other_clock other_chosen
            if {$other_chosen ne "-" || $other_master ne $master} continue
            set both [cell_nets [list $name $other]]
            set before [nets_wire $both]
            set other_spare [dict get $assigned $other]
            dict set assigned $name $other_spare
            dict set assigned $other $current
            set change [expr {[nets_wire $both] - $before}]
            dict set assigned $name $current
            dict set assigned $other $other_spare
            if {$change < 0 && [nets_wire $own] + $change < $best_cost} {
                set best_cost [expr {[nets_wire $own] + $change}]
                set best_move [list swap $other]
            }
        }
        if {![llength $best_move]} continue
        lassign $best_move how what
        if {$how eq "move"} {
            dict unset taken $current
            dict set taken $what $name
            dict set assigned $name $what
        } else {
            set other_spare [dict get $assigned $what]
            dict set assigned $name $other_spare
            dict set assigned $what $current
            dict set taken $other_spare $name
            dict set taken $current $what
        }
        incr gain
    }
    if {!$gain} break
}
puts "metal eco: weighted patch wire [format %.1f [expr {$total_before / double($dbu)}]] um after the first choice,\
      [format %.1f [expr {[nets_wire [dict keys $net_cells]] / double($dbu)}]] um after [expr {$pass + 1}] passes of moves and swaps"

# Taps on buffer trees
# A tapped input takes the net of its root's tree, at the root's polarity, whose pins
# lie nearest the spares that read it. The new wire then stays short and loads one
# branch of the tree instead of its root.
proc buffer_tree {root} {
    set found [list $root 0]
    set queue [list $root 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|CKINV|HB)} $master]} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set flip [expr {[regexp {^(INV|CKINV)} $master] ? !$inverted : $inverted}]
            lappend found [$output getNet] $flip
            lappend queue [$output getNet] $flip
        }
    }
    return $found
}

proc reach_of {pins readers} {
    set total 0.0
    foreach reader $readers {
        set nearest Inf
        foreach point $pins {
            set d [expr {abs([lindex $point 0] - [lindex $reader 0]) + abs([lindex $point 1] - [lindex $reader 1])}]
            if {$d < $nearest} { set nearest $d }
        }
        set total [expr {$total + $nearest}]
    }
    return $total
}

set tap_point {}
set tap_rows {}
foreach name $patch_taps {
    if {![dict exists $net_cells $name]} continue
    set readers [lmap cell [dict get $net_cells $name] {dict get $spare_point [dict get $assigned $cell]}]
    set root [dict get $nets $name]
    set root_reach [reach_of [list [driver_point $root]] $readers]
    set chosen $root
    set best Inf
    set tree_nets 0
    foreach {net inverted} [buffer_tree $root] {
        if {$inverted} continue
        incr tree_nets
        set pins [lmap iterm [$net getITerms] {pin_center $iterm}]
        set reach [reach_of $pins $readers]
        if {$reach < $best} {
            set best $reach
            set chosen $net
            set chosen_pins $pins
        }
    }
    set nearest Inf
    foreach point $chosen_pins {
        set d [reach_of [list $point] $readers]
        if {$d < $nearest} {
            set nearest $d
            dict set tap_point $name $point
        }
    }
    dict set nets $name $chosen
    set count [llength $readers]
    lappend tap_rows [list $name [$root getName] [$chosen getName] $tree_nets $count \
                          [expr {$root_reach / $count / double($dbu)}] [expr {$best / $count / double($dbu)}]]
    puts [format "metal eco: input %s taps %s of the tree of %s (%d nets at its polarity), %.1f um from its %d\
                  readers on average against %.1f um at the root" $name [$chosen getName] [$root getName] $tree_nets \
              [expr {$best / $count / double($dbu)}] $count [expr {$root_reach / $count / double($dbu)}]]
}

# Buffers on long nets
# A net that runs farther than BUFFER_DISTANCE um from a spare driver gets a free spare
# BUFx2 near that driver, because the xp33 and xp5 spare gates give slow edges into
# that much wire. Released drivers were sized by the flow, so their nets wait for
# twice the distance and take the buffers that are left, longest runs first. The buffer
# must sit at most about half-way along the run, where it still splits the wire.
set buffer_master BUFx2_ASAP7_75t_R
set buffer_distance [expr {([info exists ::env(BUFFER_DISTANCE)] ? $::env(BUFFER_DISTANCE) : 20) * $dbu}]
set driver_of {}
foreach name [dict keys $cell_pins] {
    foreach {pin net} [dict get $cell_pins $name] {
        if {$pin in {Y QN Q}} { dict set driver_of $net $name }
    }
}
set output_names [dict keys $patch_outputs]
set long_nets {}
foreach net [lsort [dict keys $net_cells]] {
    if {[dict exists $driver_of $net]} {
        set source [dict get $spare_point [dict get $assigned [dict get $driver_of $net]]]
        set released 0
    } elseif {[dict exists $tap_point $net]} {
        set source [dict get $tap_point $net]
        set released 1
    } elseif {[dict exists $patch_inputs $net]} {
        set source [pin_center [find_pin [dict get $patch_inputs $net]]]
        set released 1
    } else continue
    set sinks {}
    foreach name [dict get $net_cells $net] {
        if {[dict exists $driver_of $net] && [dict get $driver_of $net] eq $name} continue
        lappend sinks $name
    }
    set ends {}
    foreach name $sinks { lappend ends [dict get $spare_point [dict get $assigned $name]] }
    if {$net in $output_names} { lappend ends {*}[dict get $fixed $net] }
    set reach 0
    foreach point $ends {
        set d [expr {abs([lindex $point 0] - [lindex $source 0]) + abs([lindex $point 1] - [lindex $source 1])}]
        if {$d > $reach} { set reach $d }
    }
    if {$reach <= $buffer_distance * (1 + $released)} continue
    lappend long_nets [list $released [expr {-$reach}] $net $source $sinks $reach]
}
set buffers 0
foreach long_net [lsort -index 0 -integer [lsort -index 1 -real $long_nets]] {
    lassign $long_net released order net source sinks reach
    set buffer NULL
    set nearest Inf
    foreach candidate [expr {[dict exists $free $buffer_master] ? [dict get $free $buffer_master] : {}}] {
        if {[dict exists $taken $candidate]} continue
        set point [inst_center $candidate]
        set d [expr {abs([lindex $point 0] - [lindex $source 0]) + abs([lindex $point 1] - [lindex $source 1])}]
        if {$d < $nearest} {
            set nearest $d
            set buffer $candidate
        }
    }
    if {$buffer eq "NULL" || $nearest > 0.55 * $reach} {
        puts "metal eco: net $net runs [format %.1f [expr {$reach / double($dbu)}]] um unbuffered, no free $buffer_master near its driver"
        continue
    }
    set name buffer_$buffers
    set buffered ${net}_buffered
    incr buffers
    dict set spare_point $buffer [inst_center $buffer]
    dict set taken $buffer $name
    dict set assigned $name $buffer
    dict set cell_info $name [list gate $buffer_master - -]
    dict set target $name [inst_center $buffer]
    foreach sink $sinks {
        set pins {}
        foreach {pin pin_net} [dict get $cell_pins $sink] {
            lappend pins $pin [expr {$pin_net eq $net ? $buffered : $pin_net}]
        }
        dict set cell_pins $sink $pins
    }
    dict set cell_pins $name [list A $net Y $buffered]
    if {$net in $output_names} {
        set outputs {}
        foreach {output pins} $patch_outputs { lappend outputs [expr {$output eq $net ? $buffered : $output}] $pins }
        set patch_outputs $outputs
    }
    dict set nets $buffered [odb::dbNet_create $block eco_$buffered]
    puts "metal eco: [$buffer getName] buffers net $net, [format %.1f [expr {$reach / double($dbu)}]] um from its driver"
}

# Spares onto the patch nets
set mapping {}
set new_registers {}
foreach name [dict keys $cell_pins] {
    lassign [dict get $cell_info $name] kind master clock_like chosen
    set spare [dict get $assigned $name]
    set master [[$spare getMaster] getName]
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $spare]
    $spare setDoNotTouch 0
    lassign [dict get $spare_point $spare] spare_x spare_y
    lassign [dict get $target $name] target_x target_y
    set distance [expr {abs($spare_x - $target_x) + abs($spare_y - $target_y)}]

    # inputs off the tie nets, outputs onto the patch nets
    foreach {pin name_of_net} [dict get $cell_pins $name] {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} { error "$name: $master has no pin $pin" }
        mark_changed [$iterm getNet]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        set net [dict get $nets $name_of_net]
        $iterm connect $net
        mark_changed $net
    }

    # A new register takes a leaf of its model register's clock, gate and phase. The
    # model's own leaf is kept unless another leaf's driver is more than 10 um nearer
    # the spare. Another leaf of the same clock can arrive a few ps apart from the
    # model's, which a few um less wire do not repay. SE and SI stay on the tie-low net.
    set clock_net -
    set leaf_distance -
    set sinks_before -
    set sinks_after -
    if {$kind eq "flop"} {
        set model [find_object Inst $clock_like]
        if {$model eq "NULL"} { error "$name: no register $clock_like" }
        set model_net [[$model findITerm CLK] getNet]
        if {$model_net eq "NULL"} { error "$name: $clock_like has no clock" }
        set source [clock_source $model_net]
        lassign [inst_center $spare] x y
        set leaf_margin [expr {10 * $dbu}]
        set point [driver_point $model_net]
        set own [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        set clock_net $model_net
        set nearest $own
        foreach leaf [expr {[dict exists $leaves $source] ? [dict get $leaves $source] : {}}] {
            lassign $leaf net point
            set d [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$d < $nearest} {
                set nearest $d
                set clock_net $net
            }
        }
        if {$own - $nearest <= $leaf_margin} {
            set clock_net $model_net
            set nearest $own
        }
        set leaf_distance [format %.2f [expr {$nearest / double($dbu)}]]
        set iterm [$spare findITerm CLK]
        mark_changed [$iterm getNet]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        set sinks_before [expr {[llength [$clock_net getITerms]] - 1}]
        $iterm connect $clock_net
        set sinks_after [expr {[llength [$clock_net getITerms]] - 1}]
        mark_changed $clock_net
        puts [format "metal eco: %s clocked by %s, its driver %.1f um from the spare (the model's own leaf %.1f um),\
                      %d sinks before and %d after" [$spare getName] [$clock_net getName] [expr {$nearest / double($dbu)}] \
                  [expr {$own / double($dbu)}] $sinks_before $sinks_after]
        lappend new_registers [list [$spare getName] [$model getName] $name]
        set clock_net [$clock_net getName]
    }
    lappend mapping [list $name $master [$spare getName] [expr {$distance / double($dbu)}] \
                         [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}] $clock_net \
                         [expr {$spare_x / double($dbu)}] [expr {$spare_y / double($dbu)}] $leaf_distance \
                         $sinks_before $sinks_after]
}

# released pins onto the patch nets
set moved 0
foreach {name pins} $patch_outputs {
    set net [dict get $nets $name]
    foreach text $pins {
        set pin [find_pin $text]
        if {[string match *dbITerm $pin]} { [$pin getInst] setDoNotTouch 0 }
        mark_changed [$pin getNet]
        if {[$pin getNet] ne "NULL"} { $pin disconnect }
        $pin connect $net
        incr moved
    }
    mark_changed $net
}

# Nets that the patch names for rerouting join them, for a net whose pins the router
# cannot reach past its neighbours otherwise.
foreach name $patch_reroute {
    set net [find_object Net $name]
    if {$net eq "NULL"} { error "no net $name to reroute" }
    mark_changed $net
}

# wires of the changed nets go, to be routed anew
foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# mapping and changed nets
set channel [open $reports/spares.rpt w]
puts $channel [format "%-24s %-24s %-32s %9s %20s %20s  %-40s %9s %13s" "patch cell" master spare "distance" "target um" \
                   "spare um" "clock net" "driver um" "sinks"]
foreach row $mapping {
    lassign $row name master spare distance x y clock_net spare_x spare_y leaf_distance sinks_before sinks_after
    puts $channel [format "%-24s %-24s %-32s %9.2f %9.2f %10.2f %9.2f %10.2f  %-40s %9s %6s %6s" $name $master $spare \
                       $distance $x $y $spare_x $spare_y $clock_net $leaf_distance $sinks_before $sinks_after]
}
close $channel

# new registers, for their clock arrival and for the floorplan check's non-scan list
set channel [open $reports/new_registers.txt w]
foreach row $new_registers { puts $channel [join $row " "] }
close $channel
set channel [open $reports/taps.rpt w]
puts $channel [format "%-20s %-24s %-24s %10s %8s %10s %10s" input root tapped "tree nets" readers "root um" "tap um"]
foreach row $tap_rows {
    puts $channel [format "%-20s %-24s %-24s %10d %8d %10.1f %10.1f" {*}$row]
}
close $channel
set channel [open $reports/free_spares.txt w]
dict for {master insts} $free {
    puts $channel "$master [llength $insts]"
}
close $channel
set channel [open $work/changed_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] "\n"]
close $channel
puts "metal eco: [llength $mapping] patch cells on spares, $moved released pins moved, [dict size $changed] nets changed"

write_def $work/patched.def
