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

# leaf clock nets: nets that clock registers, by their source
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set clocks_register 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
        if {[[$iterm getMTerm] getName] eq "CLK" && ![string match spare_* [[$iterm getInst] getName]]} {
            set clocks_register 1
        }
    }
    if {$clocks_register && $driver ne "NULL"} {
        dict lappend leaves [clock_source $net] [list $net [pin_center $driver]]
    }
}

# Each patch cell goes onto the nearest free spare of its master, flops first, by the
# centroid of the released pins and mapped patch cells on its nets.
set placed {}
set mapping {}
set remaining $patch_cells
while {[llength $remaining]} {
    set best_index -1
    set best_count -1
    for {set i 0} {$i < [llength $remaining]} {incr i} {
        lassign [lindex $remaining $i] kind name master clock_like pins chosen
        set count [expr {$kind eq "flop" ? 1000 : 0}]
        foreach {pin net} $pins {
            if {[dict exists $anchors $net]} { incr count [llength [dict get $anchors $net]] }
        }
        if {$count > $best_count} {
            set best_count $count
            set best_index $i
        }
    }
    set cell [lindex $remaining $best_index]
    set remaining [lreplace $remaining $best_index $best_index]
    lassign $cell kind name master clock_like pins chosen

    set points {}
    foreach {pin net} $pins {
        if {[dict exists $anchors $net]} { lappend points {*}[dict get $anchors $net] }
    }
    if {![llength $points] && $kind eq "flop"} {
        lappend points [inst_center [find_object Inst $clock_like]]
    }
    if {![llength $points]} { error "$name: none of its nets reaches a released pin or a mapped cell" }
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set centroid [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]

    # A delay cell of hold repair may take any of its masters, whichever is nearest. A
    # cell that names its spare takes that one.
    set spare NULL
    set distance Inf
    foreach choice $master {
        if {![dict exists $free $choice]} continue
        foreach candidate [dict get $free $choice] {
            if {$chosen ne "-" && [$candidate getName] ne $chosen} continue
            lassign [inst_center $candidate] x y
            set d [expr {abs($x - [lindex $centroid 0]) + abs($y - [lindex $centroid 1])}]
            if {$d < $distance} {
                set distance $d
                set spare $candidate
            }
        }
    }
    if {$spare eq "NULL" && $chosen ne "-"} { error "$name: $chosen is no free spare [join $master { or }]" }
    if {$spare eq "NULL"} { error "$name: no free spare [join $master { or }] left" }
    set master [[$spare getMaster] getName]
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $spare]
    $spare setDoNotTouch 0

    # inputs off the tie nets, outputs onto the patch nets
    foreach {pin name_of_net} $pins {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} { error "$name: $master has no pin $pin" }
        mark_changed [$iterm getNet]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        set net [dict get $nets $name_of_net]
        $iterm connect $net
        mark_changed $net
        dict lappend anchors $name_of_net [inst_center $spare]
    }

    # A new register takes the leaf clock net of its model register's clock, gate and
    # phase whose driver is nearest. SE and SI stay on the tie-low net.
    set clock_net -
    if {$kind eq "flop"} {
        set model [find_object Inst $clock_like]
        if {$model eq "NULL"} { error "$name: no register $clock_like" }
        set model_net [[$model findITerm CLK] getNet]
        if {$model_net eq "NULL"} { error "$name: $clock_like has no clock" }
        set source [clock_source $model_net]
        lassign [inst_center $spare] x y
        set clock_net $model_net
        set nearest Inf
        foreach leaf [expr {[dict exists $leaves $source] ? [dict get $leaves $source] : {}}] {
            lassign $leaf net point
            set d [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$d < $nearest} {
                set nearest $d
                set clock_net $net
            }
        }
        set iterm [$spare findITerm CLK]
        mark_changed [$iterm getNet]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $clock_net
        mark_changed $clock_net
        set clock_net [$clock_net getName]
    }
    lappend mapping [list $name $master [$spare getName] [expr {$distance / double($dbu)}] \
                         [expr {[lindex $centroid 0] / double($dbu)}] [expr {[lindex $centroid 1] / double($dbu)}] $clock_net]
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
puts $channel [format "%-24s %-24s %-32s %9s %20s  %s" "patch cell" master spare "distance" "centroid um" "clock net"]
foreach row $mapping {
    lassign $row name master spare distance x y clock_net
    puts $channel [format "%-24s %-24s %-32s %9.2f %9.2f %10.2f  %s" $name $master $spare $distance $x $y $clock_net]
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
