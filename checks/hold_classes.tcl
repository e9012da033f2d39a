# Hold-repair cells of a routed build and their endpoints, or every endpoint's hold slack before repair

set out_dir $::env(HOLD_DIR)
file mkdir $out_dir

# names as the power table and the scan listing write them
proc plain {name} {
    string map {\\ {}} $name
}

if {$::env(STEP) eq "cells"} {
    read_db $::env(ROUTED_DB)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Endpoints reached from a net through hold cells and logic, each as kind:name.
    # A cell with no output and no clock pin ends the search as unknown.
    set reached {}
    proc net_endpoints {net} {
        global reached
        set key [$net getName]
        if {[dict exists $reached $key]} {
            return [dict get $reached $key]
        }
        dict set reached $key {}
        set found {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found port:[plain [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set name [plain [$inst getName]]/$pin
            if {[[$inst getMaster] isBlock]} {
                lappend found sram:$name
            } elseif {[$inst findITerm CLK] ne "NULL"} {
                set kinds {SI si D data ENA gate SE se}
                lappend found [expr {[dict exists $kinds $pin] ? [dict get $kinds $pin] : "unknown"}]:$name
            } else {
                set outputs {}
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend outputs [$output getNet]
                    }
                }
                if {![llength $outputs]} {
                    lappend found unknown:$name
                }
                foreach output $outputs {
                    lappend found {*}[net_endpoints $output]
                }
            }
        }
        set found [lsort -unique $found]
        dict set reached $key $found
        return $found
    }

    # hold cells
    set file [open $out_dir/hold_cells.tsv w]
    puts $file [join {cell master area_um2 endpoints} \t]
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]]} continue
        set master [$inst getMaster]
        set output [$inst findITerm Y]
        set endpoints [expr {$output eq "NULL" || [$output getNet] eq "NULL" ? {} : [net_endpoints [$output getNet]]}]
        puts $file [join [list [plain [$inst getName]] [$master getName] \
                              [format %.5f [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]] \
                              [join $endpoints " "]] \t]
    }
    close $file

    # Clock root and branch buffer above a clock net, through buffers and clock gates
    set climbed {}
    proc clock_source {net} {
        global climbed
        set key [$net getName]
        if {[dict exists $climbed $key]} {
            return [dict get $climbed $key]
        }
        set branch -
        while {[set driver [$net getFirstOutput]] ne "NULL"} {
            set inst [$driver getInst]
            if {$branch eq "-" && [regexp {^clk_core_(west|east)_\d+$} [$inst getName]]} {
                set branch [$inst getName]
            }
            set input [$inst findITerm CLK]
            if {$input eq "NULL"} {
                set input [$inst findITerm A]
            }
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                set net NULL
                break
            }
            set net [$input getNet]
        }
        set root ?
        if {$net ne "NULL" && [llength [$net getBTerms]] == 1} {
            set root [[lindex [$net getBTerms] 0] getName]
        }
        dict set climbed $key [list $root $branch]
        return [list $root $branch]
    }

    # registers with their clock leaf, branch and root, and the register or port that drives SI
    # The search back from SI passes through buffers, inverters and delay cells, since hold
    # cells, port buffers and the inverter pairs of setup repair sit on the scan paths.
    set file [open $out_dir/registers.tsv w]
    puts $file [join {register leaf_net branch clock scan_source} \t]
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
        set leaf [$clock_pin getNet]
        lassign [clock_source $leaf] root branch
        set source -
        set scan_pin [$inst findITerm SI]
        if {$scan_pin ne "NULL" && [set net [$scan_pin getNet]] ne "NULL"} {
            while {[set driver [$net getFirstOutput]] ne "NULL"
                   && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
                set net [[[$driver getInst] findITerm A] getNet]
            }
            if {$driver ne "NULL"} {
                set source [plain [[$driver getInst] getName]]
            } elseif {[llength [$net getBTerms]] == 1} {
                set source port:[plain [[lindex [$net getBTerms] 0] getName]]
            } else {
                set source ?
            }
        }
        puts $file [join [list [plain [$inst getName]] [plain [$leaf getName]] $branch $root $source] \t]
    }
    close $file
    puts "hold cells and registers written to $out_dir"

} elseif {$::env(STEP) eq "slack"} {
    # The design is timed as the clock tree stage times it before repair: both corners,
    # propagated clocks and placement parasitics with the clock layer's wire values.
    source flow/setup.tcl
    set_thread_count $::env(THREADS)
    set_wire_rc -clock -layer $clock_estimate_layer
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    estimate_parasitics -placement

    # worst hold path at FF of every constrained endpoint
    set ends [find_timing_paths -path_delay min -corner FF -group_path_count 10000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint]
    set file [open $out_dir/hold_slack.tsv w]
    puts $file "# hold_margin $hold_margin"
    puts $file [join {endpoint kind slack_ps startpoint start_clock end_clock} \t]
    foreach end $ends {
        set pin [get_property $end endpoint]
        set name [plain [get_full_name $pin]]
        if {[get_property $pin is_port]} {
            set kind port
        } else {
            set cell [get_property [get_property $pin instance] ref_name]
            if {$cell eq $sram_cell} {
                set kind sram
            } elseif {[regexp {/SI$} $name]} {
                set kind si
            } elseif {[string match ICG* $cell]} {
                set kind gate
            } else {
                set kind data
            }
        }
        set start [get_property $end startpoint]
        set start_name [plain [get_full_name $start]]
        if {[get_property $start is_port]} {
            set start_name port:$start_name
        }
        set clocks [lmap clock [list [get_property $end startpoint_clock] [get_property $end endpoint_clock]] {
            expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}
        }]
        puts $file [join [list $name $kind [format %.3f [get_property $end slack]] $start_name {*}$clocks] \t]
    }
    close $file
    puts "hold slack of [llength $ends] endpoints written to $out_dir/hold_slack.tsv"

} else {
    error "STEP must be cells or slack, not '$::env(STEP)'"
}
