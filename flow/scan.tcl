# Scan: flop swap after the floorplan, chains stitched by location after global placement
# and again along the clock tree once it is built

# Every plain flop becomes the scan flop of its drive strength in LVT, keeping its name.
# DFFHQx4 drives Q, and the scan flops drive only QN, so it gets an inverter behind it.
proc scan_swap {} {
    global scan_flop_map scan_flop_flavor
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm scan_en] getNet]
    set inverter [$db findMaster INVx2_ASAP7_75t_$scan_flop_flavor]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(\w+)_ASAP7_75t_\w+$} $master -> base]} continue
        if {[regexp {^SDFH} $base]} continue
        if {![dict exists $scan_flop_map $base]} {
            if {[regexp {^(DFF|DHL|DLL|SDF)} $base]} {
                error "[$inst getName] ($master) has no scan flop to become"
            }
            continue
        }
        set name [$inst getName]
        set data [[$inst findITerm D] getNet]
        set clock [[$inst findITerm CLK] getNet]
        set pin [expr {[$inst findITerm QN] eq "NULL" ? "Q" : "QN"}]
        set out [[$inst findITerm $pin] getNet]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $base]_ASAP7_75t_$scan_flop_flavor] $name]
        [$scan findITerm D] connect $data
        [$scan findITerm CLK] connect $clock
        [$scan findITerm SE] connect $enable
        if {$out ne "NULL" && $pin eq "Q"} {
            set qn [odb::dbNet_create $block ${name}_qn]
            [$scan findITerm QN] connect $qn
            set fix [odb::dbInst_create $block $inverter ${name}_q_inv]
            [$fix findITerm A] connect $qn
            [$fix findITerm Y] connect $out
        } elseif {$out ne "NULL"} {
            [$scan findITerm QN] connect $out
        }
        incr swapped
    }
    global_connect
    puts "scan swap: $swapped flops"
}

# Spare flops have every input tied and stand on no chain.
proc scan_member {inst} {
    expr {[regexp {^SDFH} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

# Source port of a clock net, through clock gates, buffers and inverters
proc scan_clock_of {net} {
    global scan_clock_cache
    if {[info exists scan_clock_cache($net)]} { return $scan_clock_cache($net) }
    set source ""
    foreach bterm [$net getBTerms] { set source [$bterm getName] }
    foreach iterm [$net getITerms] {
        if {$source ne "" || [$iterm getIoType] ne "OUTPUT"} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set source [scan_clock_of [[$driver findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set source [scan_clock_of [[$driver findITerm A] getNet]]
        } else {
            error "clock net [$net getName] is driven by $master"
        }
    }
    set scan_clock_cache($net) $source
    return $source
}

# Order a list of {x y inst} north on the west half and back south on the east half
proc scan_loop_order {flops} {
    set by_x [lsort -real -index 0 $flops]
    set half [expr {[llength $by_x] / 2}]
    concat [lsort -real -index 1 [lrange $by_x 0 $half-1]] \
           [lsort -real -decreasing -index 1 [lrange $by_x $half end]]
}

# Removes a net that drives nothing, with the buffers and ties that fed only it.
# The RTL ties scan_out low through a port buffer. Once the port is taken off
# that net, the buffer and tie drive nothing, and a net left with the port's
# name would give the written netlist a second driver on the port.
proc scan_remove_dangling {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0} {
            return
        }
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            return
        }
        if {![regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} {
            return
        }
        set next "NULL"
        set input [$driver findITerm A]
        if {$input ne "NULL"} {
            set next [$input getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Net that feeds the first SI of a chain: the scan_in port's own net, or the output of
# its port buffer once the ports have buffers
proc scan_chain_head {chain} {
    set block [ord::get_db_block]
    set scan_in [$block findBTerm scan_in\[$chain\]]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in_$chain]
        $scan_in connect $net
        return $net
    }
    set loads [lmap iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} continue
        set iterm
    }]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

# Most chains end on flit flops, which have no reset, so the chain end is gated with
# scan_en. scan_out then reads 0 in function mode, as the RTL ties it. The gate takes
# scan_en from the last flop's SE pin, which after repair is a leaf of the enable's
# buffer tree.
proc scan_chain_end {chain net last length} {
    global scan_flop_flavor
    set block [ord::get_db_block]
    set db [ord::get_db]

    # net towards scan_out
    # A chain stitched before keeps whatever its gate drove, port buffer included.
    set old_gate [$block findInst scan_out_gate_$chain]
    if {$old_gate ne "NULL"} {
        set out [[$old_gate findITerm Y] getNet]
        set dead [list [[$old_gate findITerm A] getNet]]
        odb::dbInst_destroy $old_gate
        set old_inverter [$block findInst scan_out_inverter_$chain]
        if {$old_inverter ne "NULL"} {
            # Setup repair can hand the inverter functional loads. It then stays, renamed.
            set true_net [[$old_inverter findITerm Y] getNet]
            if {$true_net ne "NULL" && [llength [$true_net getITerms]] > 1} {
                $old_inverter rename scan_out_inverter_${chain}_kept
                $true_net rename scan_out_true_${chain}_kept
                puts "scan chain $chain: scan_out_inverter_$chain kept, since it drives logic"
            } else {
                lappend dead [[$old_inverter findITerm A] getNet]
                odb::dbInst_destroy $old_inverter
            }
        }
        foreach old $dead {
            scan_remove_dangling $old
        }
    } else {
        set scan_out [$block findBTerm scan_out\[$chain\]]
        set old [$scan_out getNet]
        if {$old ne "NULL"} {
            $scan_out disconnect
            scan_remove_dangling $old
        }
        set out [odb::dbNet_create $block scan_out_$chain]
        $scan_out connect $out
    }

    # polarity and gate
    set enable [[$last findITerm SE] getNet]
    if {$enable eq "NULL"} {
        error "SE of [$last getName] is unconnected"
    }
    if {$length % 2} {
        set cell [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$scan_flop_flavor] scan_out_inverter_$chain]
        $cell setLocation {*}[$last getLocation]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $block scan_out_true_$chain]
        if {$net eq "NULL"} {
            error "net scan_out_true_$chain is still in use"
        }
        [$cell findITerm Y] connect $net
    }
    set cell [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_$scan_flop_flavor] scan_out_gate_$chain]
    $cell setLocation {*}[$last getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    [$cell findITerm B] connect $enable
    [$cell findITerm Y] connect $out
}

# Connects every SI to its predecessor's QN, ends each chain and writes the listing.
# chains maps a chain number to its list of {x y inst} from scan_in.
proc scan_connect {chains chain_file} {
    global scan_chain_count
    set block [ord::get_db_block]
    set listing [open $chain_file.new w]
    puts $listing "# chain, position from scan_in, instance, 1 where its SI sees the scan_in data inverted"
    set stale {}
    set links {}
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set net [scan_chain_head $chain]
        set position 0
        foreach flop [dict get $chains $chain] {
            set inst [lindex $flop 2]
            set input [$inst findITerm SI]
            set old [$input getNet]
            if {$old ne $net} {
                if {$old ne "NULL"} {
                    lappend stale [$old getName]
                    $input disconnect
                }
                $input connect $net
            }
            lappend links $input [$net getName]
            puts $listing "$chain $position [string map {\\ {}} [$inst getName]] [expr {$position % 2}]"
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [$inst getName]_scan]
                $output connect $net
            }
            incr position
        }
        scan_chain_end $chain $net $inst $position
        puts "scan chain $chain: $position flops"
    }
    close $listing
    file rename -force $chain_file.new $chain_file

    # old SI nets
    # Buffers that fed only an old SI go once every chain stands, so that no chain's
    # head is taken for a dead net on the way.
    foreach name [lsort -unique $stale] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            scan_remove_dangling $net
        }
    }
    foreach {input name} $links {
        set net [$input getNet]
        if {$net eq "NULL" || [$net getName] ne $name} {
            error "SI of [[$input getInst] getName] is not on $name"
        }
    }
    global_connect
}

# Chain 0 holds the clk_cfg flops, chains 1 to 15 split the clk_core flops into x stripes of
# equal count, the stripes going west to east in the order of their scan_in pins. Every
# scan flop inverts, so a chain of odd length ends in an inverter and every chain passes
# its data unchanged from scan_in to scan_out while scan_en is high.
proc scan_stitch {chain_file} {
    global scan_chain_count scan_cfg_clock scan_core_clock
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # flops by clock
    set cfg {}
    set core {}
    foreach inst [$block getInsts] {
        if {![scan_member $inst]} continue
        lassign [$inst getLocation] x y
        set flop [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst]
        set clock [scan_clock_of [[$inst findITerm CLK] getNet]]
        if {$clock eq $scan_cfg_clock} {
            lappend cfg $flop
        } elseif {$clock eq $scan_core_clock} {
            lappend core $flop
        } else {
            error "[$inst getName] is clocked by '$clock'"
        }
    }

    # chain membership
    set core_chains [expr {$scan_chain_count - 1}]
    set pin_x {}
    for {set chain 1} {$chain < $scan_chain_count} {incr chain} {
        set box [[$block findBTerm scan_in\[$chain\]] getBBox]
        lappend pin_x [list [$box xMin] $chain]
    }
    set chains [dict create 0 [scan_loop_order $cfg]]
    set by_x [lsort -real -index 0 $core]
    set start 0
    set stripe 0
    foreach pin [lsort -integer -index 0 $pin_x] {
        set end [expr {round(double($stripe + 1) * [llength $by_x] / $core_chains)}]
        dict set chains [lindex $pin 1] [scan_loop_order [lrange $by_x $start $end-1]]
        set start $end
        incr stripe
    }

    scan_connect $chains $chain_file
}

# Walks the clock tree below a net through buffers, inverters and clock gates. For every
# net it keeps the flops clocked there, the nets below it that lead to flops, and the count
# and coordinate sums of all flops below. Each flop is labelled with its branch (the net
# of a clock's band branch buffer), its nearest clock gate and its leaf net.
proc scan_tree_walk {net branch gate} {
    global scan_tree_own scan_tree_below scan_tree_sum scan_label
    set name [$net getName]
    set own {}
    set below {}
    set sum {0 0 0}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set output NULL
        if {[regexp {^SDFH} $master] && $pin eq "CLK"} {
            lassign [$inst getLocation] x y
            lappend own [list $x $y $inst]
            set scan_label([string map {\\ {}} [$inst getName]]) [list $branch $gate $name $x $y]
            set sum [list [expr {[lindex $sum 0] + 1}] [expr {[lindex $sum 1] + $x}] [expr {[lindex $sum 2] + $y}]]
        } elseif {[regexp {^ICG} $master] && $pin eq "CLK"} {
            set output [[$inst findITerm GCLK] getNet]
            set child_branch $branch
            set child_gate [$inst getName]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A"} {
            set output [[$inst findITerm Y] getNet]
            set child_branch [expr {[regexp {^clk_\w+_(west|east)_\d+$} [$inst getName]] ? [$output getName] : $branch}]
            set child_gate $gate
        }
        if {$output eq "NULL"} continue
        set child [scan_tree_walk $output $child_branch $child_gate]
        if {[lindex $child 0] == 0} continue
        lappend below [$output getName]
        set sum [lmap total $sum part $child {expr {$total + $part}}]
    }
    set scan_tree_own($name) $own
    set scan_tree_below($name) $below
    set scan_tree_sum($name) $sum
    return $sum
}

# Flops in a short path from x y: each next one the nearest left, then segments turned
# round while that shortens the path
proc scan_path {flops x y} {
    set path [list [list $x $y]]
    while {[llength $flops]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend path $flop
        lassign $flop x y
    }
    set last [expr {[llength $path] - 1}]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 1} {$i < $last} {incr i} {
            lassign [lindex $path $i-1] before_x before_y
            lassign [lindex $path $i] first_x first_y
            for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
                lassign [lindex $path $j] end_x end_y
                set change [expr {abs($end_x - $before_x) + abs($end_y - $before_y)
                                  - abs($first_x - $before_x) - abs($first_y - $before_y)}]
                if {$j < $last} {
                    lassign [lindex $path $j+1] after_x after_y
                    set change [expr {$change + abs($after_x - $first_x) + abs($after_y - $first_y)
                                      - abs($after_x - $end_x) - abs($after_y - $end_y)}]
                }
                if {$change < 0} {
                    set path [concat [lrange $path 0 $i-1] [lreverse [lrange $path $i $j]] [lrange $path $j+1 end]]
                    lassign [lindex $path $i] first_x first_y
                    set improved 1
                }
            }
        }
    }
    lassign [lindex $path end] x y
    list [lrange $path 1 end] $x $y
}

# Flops below a net in the order of the tree, entered at x y. The net's own flops come
# as one part and every subtree whole, so consecutive flops part as low in the tree as
# the tree allows. The part whose centre is nearest goes next.
proc scan_tree_order {name x y} {
    global scan_tree_own scan_tree_below scan_tree_sum
    set parts {}
    set own $scan_tree_own($name)
    if {[llength $own]} {
        set centre_x [expr {[tcl::mathop::+ {*}[lmap flop $own {lindex $flop 0}]] / double([llength $own])}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap flop $own {lindex $flop 1}]] / double([llength $own])}]
        lappend parts [list "" $centre_x $centre_y]
    }
    foreach child $scan_tree_below($name) {
        lassign $scan_tree_sum($child) count sum_x sum_y
        lappend parts [list $child [expr {double($sum_x) / $count}] [expr {double($sum_y) / $count}]]
    }
    set order {}
    while {[llength $parts]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach part $parts {
            set distance [expr {abs([lindex $part 1] - $x) + abs([lindex $part 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set child [lindex $parts $best 0]
        set parts [lreplace $parts $best $best]
        if {$child eq ""} {
            lassign [scan_path $own $x $y] path x y
        } else {
            lassign [scan_tree_order $child $x $y] path x y
        }
        lappend order {*}$path
    }
    list $order $x $y
}

# Centre of a port's pin, in database units
proc scan_pin_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Wire from scan_in to the first flop and from the last flop to scan_out
proc scan_port_distance {flops chain} {
    lassign [scan_pin_centre scan_in\[$chain\]] in_x in_y
    lassign [scan_pin_centre scan_out\[$chain\]] out_x out_y
    lassign [lindex $flops 0] first_x first_y
    lassign [lindex $flops end] last_x last_y
    expr {abs($first_x - $in_x) + abs($first_y - $in_y) + abs($last_x - $out_x) + abs($last_y - $out_y)}
}

# A chain that starts outside the placement regions: turned round when its last flop lies
# outside them, or else started at its first flop outside them, the flops before that one
# going to its end
proc scan_free_head {flops} {
    if {[[lindex $flops 0 2] getGroup] eq "NULL"} {
        return $flops
    }
    if {[[lindex $flops end 2] getGroup] eq "NULL"} {
        return [lreverse $flops]
    }
    set index 0
    foreach flop $flops {
        if {[[lindex $flop 2] getGroup] eq "NULL"} {
            return [concat [lrange $flops $index end] [lrange $flops 0 $index-1]]
        }
        incr index
    }
    return $flops
}

# Consecutive flops of the chains on different clocks, branches, clock gates and leaf
# nets, and the distance between them in um. chains maps a chain to its flop names.
proc scan_crossings {chains} {
    global scan_label
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set counts {clock 0 branch 0 gate 0 leaf 0 distance 0.0}
    dict for {chain names} $chains {
        set previous ""
        foreach name $names {
            if {![info exists scan_label($name)]} {
                error "chain $chain: $name is no scan flop of the clock trees"
            }
            set label $scan_label($name)
            if {$previous ne ""} {
                foreach field {clock branch gate leaf} now [lrange $label 0 3] before [lrange $previous 0 3] {
                    if {$now ne $before} {
                        dict incr counts $field
                    }
                }
                lassign [lrange $label 4 5] x y
                lassign [lrange $previous 4 5] previous_x previous_y
                dict set counts distance [expr {[dict get $counts distance]
                                                + double(abs($x - $previous_x) + abs($y - $previous_y)) / $dbu}]
            }
            set previous $label
        }
    }
    return $counts
}

# Flop names of a chain as the database has it, from scan_in through buffers and inverters
proc scan_trace {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set names {}
    set limit [llength [$block getInsts]]
    while {$net ne "NULL"} {
        set next NULL
        set frontier [list $net]
        while {[llength $frontier] && $next eq "NULL"} {
            set frontier [lassign $frontier current]
            foreach iterm [$current getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[regexp {^SDFH} $master] && $pin eq "SI"} {
                    set next $inst
                    break
                }
                if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
                    lappend frontier [[$inst findITerm Y] getNet]
                }
            }
        }
        if {$next eq "NULL"} break
        lappend names [string map {\\ {}} [$next getName]]
        if {[llength $names] > $limit} {
            error "chain $chain loops"
        }
        set net [[$next findITerm QN] getNet]
    }
    return $names
}

# Stitches the chains again once the clock tree stands, in the order of the tree: the
# clk_cfg flops in chain 0, the clk_core flops by branch, clock gate and leaf, cut into
# chains 1 to 15 whose lengths differ by one at most.
proc scan_restitch {chain_file} {
    global scan_chain_count scan_cfg_clock scan_core_clock scan_label
    global scan_tree_own scan_tree_below scan_tree_sum
    set block [ord::get_db_block]
    array unset scan_label
    array unset scan_tree_own
    array unset scan_tree_below
    array unset scan_tree_sum

    # trees of both clocks
    set flops {}
    foreach clock [list $scan_cfg_clock $scan_core_clock] {
        set root [[$block findBTerm $clock] getNet]
        scan_tree_walk $root $clock ""
        lassign [scan_pin_centre scan_in\[[expr {$clock eq $scan_cfg_clock ? 0 : 1}]\]] x y
        dict set flops $clock [lindex [scan_tree_order [$root getName] $x $y] 0]
    }
    set count 0
    foreach inst [$block getInsts] {
        if {![scan_member $inst]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {![info exists scan_label($name)]} {
            error "[$inst getName] hangs on no clock tree that the chains follow"
        }
        set scan_label($name) [linsert $scan_label($name) 0 [scan_clock_of [[$inst findITerm CLK] getNet]]]
        incr count
    }
    if {$count != [array size scan_label]} {
        error "$count scan flops, [array size scan_label] found on the clock trees"
    }

    # chains before
    set before {}
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        dict set before $chain [scan_trace $chain]
    }

    # core chains cut from the tree order
    set core [dict get $flops $scan_core_clock]
    set core_chains [expr {$scan_chain_count - 1}]
    set pieces {}
    set start 0
    for {set piece 0} {$piece < $core_chains} {incr piece} {
        set end [expr {round(double($piece + 1) * [llength $core] / $core_chains)}]
        lappend pieces [lrange $core $start $end-1]
        set start $end
    }

    # chain heads
    # The path from scan_in to a chain's first flop needs hold cells, as any input does.
    # A first flop in a placement region draws them into the region, whose port registers
    # need every site for their own hold cells, so each chain starts outside the regions.
    set pieces [lmap piece $pieces {scan_free_head $piece}]

    # pieces onto scan ports
    # Pieces and ports are first matched west to east, then pairs are swapped while that
    # shortens the wires to and from the pins.
    set ports {}
    for {set chain 1} {$chain < $scan_chain_count} {incr chain} {
        lappend ports [list $chain [lindex [scan_pin_centre scan_in\[$chain\]] 0]]
    }
    set ports [lmap port [lsort -integer -index 1 $ports] {lindex $port 0}]
    set pieces [lsort -command {apply {{a b} {
        expr {[lindex $a 0 0] + [lindex $a end 0] < [lindex $b 0 0] + [lindex $b end 0] ? -1 : 1}
    }}} $pieces]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 0} {$i < $core_chains} {incr i} {
            for {set j [expr {$i + 1}]} {$j < $core_chains} {incr j} {
                set first [lindex $pieces $i]
                set second [lindex $pieces $j]
                set now [expr {[scan_port_distance $first [lindex $ports $i]] + [scan_port_distance $second [lindex $ports $j]]}]
                set swapped [expr {[scan_port_distance $second [lindex $ports $i]] + [scan_port_distance $first [lindex $ports $j]]}]
                if {$swapped < $now} {
                    lset pieces $i $second
                    lset pieces $j $first
                    set improved 1
                }
            }
        }
    }
    set chains [dict create 0 [scan_free_head [dict get $flops $scan_cfg_clock]]]
    foreach chain $ports piece $pieces {
        dict set chains $chain $piece
    }

    scan_connect $chains $chain_file

    # crossings before and after
    set after [dict map {chain members} $chains {
        lmap flop $members {string map {\\ {}} [[lindex $flop 2] getName]}
    }]
    set lengths [lmap chain [lrange [lsort -integer [dict keys $after]] 1 end] {llength [dict get $after $chain]}]
    set labels [lmap {name label} [array get scan_label] {set label}]
    set branches [llength [lsort -unique [lmap label $labels {
        if {[lindex $label 0] ne $scan_core_clock} continue
        lindex $label 1
    }]]]
    set gates [llength [lsearch -all -inline -not -exact [lsort -unique [lmap label $labels {lindex $label 2}]] ""]]
    set leaves [llength [lsort -unique [lmap label $labels {lindex $label 3}]]]
    set heads [llength [lmap members [dict values $chains] {
        if {[[lindex $members 0 2] getGroup] eq "NULL"} continue
        set members
    }]]
    set report [file join [file dirname $chain_file] reports scan_order.rpt]
    file mkdir [file dirname $report]
    set out [open $report w]
    foreach channel [list stdout $out] {
        puts $channel "consecutive scan flops on different clocks, branches, clock gates and leaf nets,"
        puts $channel "and their distance summed over all chains"
        puts $channel [format "%-8s %8s %8s %8s %8s %12s" "" clock branch gate leaf "distance um"]
        foreach {stage members} [list before $before after $after] {
            puts $channel [format "%-8s %8d %8d %8d %8d %12.0f" $stage {*}[dict values [scan_crossings $members]]]
        }
        puts $channel [format "chain 0: %d %s flops, chains 1 to %d: %d to %d %s flops" \
                           [llength [dict get $after 0]] $scan_cfg_clock $core_chains \
                           [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $scan_core_clock]
        puts $channel [format "%s flops on %d branches and behind %d clock gates, %d leaf nets in all" \
                           $scan_core_clock $branches $gates $leaves]
        puts $channel "$heads of $scan_chain_count chains start on a flop in a placement region"
    }
    close $out
}
