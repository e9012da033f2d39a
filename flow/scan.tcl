# Scan: flop swap after the floorplan, chains stitched by location after global placement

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

# Chain 0 holds the clk_cfg flops, chains 1 to 15 split the clk_core flops into x stripes of
# equal count, the stripes going west to east in the order of their scan_in pins. Every
# scan flop inverts, so a chain of odd length ends in an inverter and every chain passes
# its data unchanged from scan_in to scan_out while scan_en is high.
proc scan_stitch {chain_file} {
    global scan_chain_count scan_cfg_clock scan_core_clock scan_flop_flavor
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]

    # flops by clock
    set cfg {}
    set core {}
    foreach inst [$block getInsts] {
        if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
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

    # stitch
    set gate [$db findMaster AND2x2_ASAP7_75t_$scan_flop_flavor]
    set inverter [$db findMaster INVx2_ASAP7_75t_$scan_flop_flavor]
    set scan_enable [[$block findBTerm scan_en] getNet]
    if {$scan_enable eq "NULL"} {
        error "scan_en drives nothing"
    }
    set listing [open $chain_file w]
    puts $listing "# chain, position from scan_in, instance, 1 where its SI sees the scan_in data inverted"
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set scan_in [$block findBTerm scan_in\[$chain\]]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_in_$chain]
            $scan_in connect $net
        }
        set position 0
        foreach flop [dict get $chains $chain] {
            set inst [lindex $flop 2]
            [$inst findITerm SI] connect $net
            puts $listing "$chain $position [string map {\\ {}} [$inst getName]] [expr {$position % 2}]"
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [$inst getName]_scan]
                $output connect $net
            }
            incr position
        }

        # end of chain
        set scan_out [$block findBTerm scan_out\[$chain\]]
        set old [$scan_out getNet]
        if {$old ne "NULL"} {
            $scan_out disconnect
            scan_remove_dangling $old
        }
        # Most chains end on flit flops, which have no reset, so the chain end is
        # gated with scan_en. scan_out then reads 0 in function mode, as the RTL ties it.
        set last [lindex [dict get $chains $chain] end 2]
        if {$position % 2} {
            set cell [odb::dbInst_create $block $inverter scan_out_inverter_$chain]
            $cell setLocation {*}[$last getLocation]
            $cell setPlacementStatus PLACED
            [$cell findITerm A] connect $net
            set net [odb::dbNet_create $block scan_out_true_$chain]
            [$cell findITerm Y] connect $net
        }
        set cell [odb::dbInst_create $block $gate scan_out_gate_$chain]
        $cell setLocation {*}[$last getLocation]
        $cell setPlacementStatus PLACED
        set out [odb::dbNet_create $block scan_out_$chain]
        [$cell findITerm A] connect $net
        [$cell findITerm B] connect $scan_enable
        [$cell findITerm Y] connect $out
        $scan_out connect $out
        puts "scan chain $chain: $position flops"
    }
    close $listing
    global_connect
}
