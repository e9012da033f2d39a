# Hold cells ahead of the reset gates of the port registers

# the port that drives a net through buffers and inverters, or ""
proc hold_gate_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] {
            expr {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" ? $iterm : [continue]}
        }]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

proc hold_gate_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return NULL
}

# A register behind a reset gate gets its hold cells between the gate and its D pin, where
# they delay the reset as well. The reset's own fan-out is long enough for hold, so the
# cells are moved to the gate's data input, which then sees the same delay as before.
# Returns the registers' D pins.
proc move_hold_cells_to_pins {} {
    set block [ord::get_db_block]
    set moved 0
    set pins {}
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set d [$inst findITerm D]
        if {$d eq "NULL" || [set net [$d getNet]] eq "NULL"} continue

        # hold chain back from D, each cell with one load
        set chain {}
        while {[llength [$net getITerms]] == 2 && [set driver [$net getFirstOutput]] ne "NULL"} {
            set cell [$driver getInst]
            if {![string match hold* [$cell getName]]} break
            lappend chain $cell
            set net [[$cell findITerm A] getNet]
        }
        if {![llength $chain]} continue

        # the gate: one input from rst_*, one from a data port
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getITerms]] != 2} continue
        set gate [$driver getInst]
        set reset ""
        set data ""
        foreach iterm [$gate getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} continue
            set port [hold_gate_port [$iterm getNet]]
            if {[string match rst_* $port]} {
                set reset $iterm
            } elseif {$port ne "" && $data eq ""} {
                set data $iterm
            } else {
                set data NULL
            }
        }
        if {$reset eq "" || $data eq "" || $data eq "NULL"} continue

        # D back onto the gate's output, the chain into the data input
        set gate_net $net
        set last_net [$d getNet]
        $d disconnect
        $d connect $gate_net
        set source [$data getNet]
        $data disconnect
        set first [lindex $chain end]
        [$first findITerm A] disconnect
        [$first findITerm A] connect $source
        $data connect $last_net
        incr moved [llength $chain]
        lappend pins "[$inst getName]/D"
    }
    puts "hold cells moved ahead of reset gates: $moved on [llength $pins] registers"
    return $pins
}

# Repair again only where a reset path now misses the margin, since a second pass over
# the whole design adds cells to ends that the first one left just above it.
proc repair_hold_behind_gates {pins margin} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property [get_pins $pin] slack_min]
        if {$slack < $worst} { set worst $slack }
    }
    puts "worst hold slack of the moved registers: [format %.1f $worst] ps"
    if {$worst < $margin} {
        repair_hold $margin
    }
}
