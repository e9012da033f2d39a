# Small picture of the layout, with the cells coloured by the unit that they serve

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $::env(DEF)
set block [ord::get_db_block]

# units by instance name
array set unit {}
set unnamed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        set unit($name) sram
    } elseif {[[$inst getMaster] getType] ne "CORE"} {
        continue
    } elseif {[string match g_port* $name]} {
        set unit($name) west
    } elseif {[string match g_east* $name]} {
        set unit($name) east
    } elseif {[string match u_req_crossbar* $name]} {
        set unit($name) request_crossbar
    } elseif {[string match u_rsp_crossbar* $name]} {
        set unit($name) response_crossbar
    } elseif {[string match u_* $name]} {
        set unit($name) control
    } else {
        lappend unnamed $inst
    }
}

# placement groups
# The crossbars' multiplexers carry synthesis names, and the floorplan holds them in the
# crossbar boxes, so their groups tell them apart from the east registers that they feed.
# The port register boxes hold cells that already have their unit's name.
foreach group [$block getGroups] {
    if {![regexp {^(east|crossbar_req|crossbar_rsp)_} [$group getName] -> kind]} continue
    set kind [dict get {east east crossbar_req request_crossbar crossbar_rsp response_crossbar} $kind]
    foreach inst [$group getInsts] {
        set unit([$inst getName]) $kind
    }
}

# other unnamed cells, by their loads
# Each pass gives a cell the unit that most of its loads already have, so the logic
# in front of a unit's registers takes that unit, a few levels a pass.
while {[llength $unnamed]} {
    set found {}
    set open {}
    foreach inst $unnamed {
        set name [$inst getName]
        if {[info exists unit($name)]} {
            continue
        }
        set votes {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                set other [[$load getInst] getName]
                if {[info exists unit($other)]} {
                    dict incr votes $unit($other)
                }
            }
        }
        if {[dict size $votes]} {
            lappend found $name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        } else {
            lappend open $inst
        }
    }
    if {![llength $found]} {
        break
    }
    foreach {name kind} $found {
        set unit($name) $kind
    }
    set unnamed $open
}
puts "picture: [array size unit] instances coloured, [llength $unnamed] without a unit"

# colours and legend
set colors {
    sram              {2 cyan "SRAM"}
    west              {3 magenta "west ports"}
    control           {4 red "allocators, credits"}
    request_crossbar  {1 yellow "request crossbar"}
    response_crossbar {8 orange "response crossbar"}
    east              {0 lime "east ports"}
}

# Highlights need the GUI, so the drawing runs in an offscreen one.
proc draw {} {
    global unit colors block
    foreach name [array names unit] {
        gui::highlight_inst $name [lindex [dict get $colors $unit($name)] 0]
    }

    # cells over dimmed signal wiring, without fill, taps or the supply grid
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/M8" visible false
    gui::set_display_controls "Layers/M9" visible false
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        gui::set_display_controls "Layers/$layer" color "#38808080"
    }
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Labels" visible true

    # legend in two columns under the die
    set die [$block getDieArea]
    set dbu [$block getDefUnits]
    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    set row 0
    foreach kind [dict keys $colors] {
        lassign [dict get $colors $kind] index color text
        set x [expr {$row < 3 ? 0.02 * $width : 0.56 * $width}]
        set y [expr {-0.035 * $height * (1 + $row % 3)}]
        add_label -position [list $x $y] -anchor "left center" -color $color -size 12 $text
        incr row
    }

    set width_px [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 600}]
    save_image -area [list 0 [expr {-0.13 * $height}] $width $height] -width $width_px $::env(PICTURE)
}
gui::show draw false
