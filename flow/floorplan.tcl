# Outline, rows, tracks, SRAMs, pins and taps, then the power grid and the scan swap

source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area as it will be after the scan swap
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(\w+)_ASAP7_75t_\w+$} [$master getName] -> base] && [dict exists $scan_flop_map $base]} {
        set master [$db findMaster [dict get $scan_flop_map $base]_ASAP7_75t_$scan_flop_flavor]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline
# The die, not the core, is 1.5 times as tall as wide. The core is sized for the target
# utilization of cells and macros, then rounded to whole sites and an even number of rows.
set row_site [$db findMaster $tap_cell]
set site_width [expr {double([[$row_site getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$row_site getSite] getHeight]) / $dbu}]
if {[llength $fixed_core_size]} {
    lassign $fixed_core_size core_width core_height
} else {
    set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
    set slope [expr {2 * $core_margin * ($aspect_ratio - 1)}]
    set core_width [expr {(sqrt($slope ** 2 + 4 * $aspect_ratio * $core_area) - $slope) / (2 * $aspect_ratio)}]
    set core_height [expr {$aspect_ratio * ($core_width + 2 * $core_margin) - 2 * $core_margin}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {2 * round($core_height / $row_height / 2) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set report [open $results/reports/outline.rpt w]
puts $report [format "cell area, scan flops counted   %10.1f um2" $cell_area]
puts $report [format "macro area                      %10.1f um2" $macro_area]
puts $report [format "core                            %10.3f x %.3f um" $core_width $core_height]
puts $report [format "die                             %10.3f x %.3f um" $die_width $die_height]
puts $report [format "utilization                     %10.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]
close $report

# plan grid scaled to the die
set scale_x [expr {$die_width / $plan_width}]
set band [expr {$die_height / $port_count}]

# SRAM columns
# Even ports stand in the west column and odd ports in the east one, each centred on its
# port's band where the core allows. Neighbours in a column are pushed apart to keep both
# halos, then the column is pulled back inside the core. Places count in row pairs from
# the core's edge, and place_macro then puts the pins on the M4 tracks. MY turns the pins east.
set pair [expr {2 * $row_height}]
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp $sram_owner [$inst getName] -> port]} {
        error "macro [$inst getName] belongs to no port"
    }
    dict lappend columns [expr {$port % 2}] [list $port $inst]
}
foreach column [dict keys $columns] {
    set srams [lsort -integer -index 0 [dict get $columns $column]]
    set master [[lindex $srams 0 1] getMaster]
    set height [expr {double([$master getHeight]) / $dbu}]
    set step [expr {int(ceil(($height + 2 * $sram_halo) / $pair))}]
    set lowest [expr {int(ceil($sram_halo / $pair))}]
    set highest [expr {int(floor(($core_height - $sram_halo - $height) / $pair))}]
    set x [expr {max([lindex $sram_column_x $column] * $scale_x, $sram_west_clearance + $sram_halo)}]
    set places {}
    set floor $lowest
    foreach sram $srams {
        set centre [expr {([lindex $sram 0] + 0.5) * $band}]
        set place [expr {max(round(($centre - $height / 2 - $core_margin) / $pair), $floor)}]
        lappend places $place
        set floor [expr {$place + $step}]
    }
    set ceiling $highest
    for {set i [llength $places]} {[incr i -1] >= 0} {} {
        lset places $i [expr {min([lindex $places $i], $ceiling)}]
        set ceiling [expr {[lindex $places $i] - $step}]
    }
    if {[lindex $places 0] < $lowest} {
        error "column $column: the SRAMs do not fit the core height"
    }
    foreach sram $srams place $places {
        set inst [lindex $sram 1]
        set y [expr {$core_margin + $place * $pair}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $sram_orientation
        $inst setPlacementStatus FIRM
    }
}

# Every SRAM must lie inside the core and clear of the others.
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set edges [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    lassign $edges left low right high
    if {$left < $core_margin || $low < $core_margin || $right > $core_margin + $core_width
        || $high > $core_margin + $core_height} {
        error "[$inst getName] lies outside the core"
    }
    foreach other $placed {
        lassign $other name a b c d
        if {$left < $c && $a < $right && $low < $d && $b < $high} {
            error "[$inst getName] overlaps $name"
        }
    }
    lappend placed [list [$inst getName] {*}$edges]
}

# pin tracks
# Pins are placed one by one at fixed places, so a new netlist cannot reorder them.
# Neighbours alternate between the lower and the upper layer of their edge.
set tech [$db getTech]
set tracks {}
foreach layer $side_pin_layers {
    dict set tracks $layer [[$block findTrackGrid [$tech findLayer $layer]] getGridY]
}
foreach layer $south_pin_layers {
    dict set tracks $layer [[$block findTrackGrid [$tech findLayer $layer]] getGridX]
}

proc nearest_track {layer target} {
    global tracks
    set grid [dict get $tracks $layer]
    set index [lsearch -integer -sorted -bisect $grid $target]
    set below [lindex $grid [expr {max($index, 0)}]]
    set above [lindex $grid [expr {min($index + 1, [llength $grid] - 1)}]]
    expr {$target - $below <= $above - $target ? $below : $above}
}

proc edge_layers {edge} {
    global side_pin_layers south_pin_layers
    expr {$edge eq "south" ? $south_pin_layers : $side_pin_layers}
}

# Both layers' tracks repeat every two pin pitches (0.192 um). A sequence starts on the
# lower layer's track whose neighbour one pitch on lies closest to an upper track, so the
# two layers interleave the same way in every band.
proc sequence_start {edge position} {
    global tracks dbu pin_pitch
    lassign [edge_layers $edge] lower upper
    set step [expr {round($pin_pitch * $dbu)}]
    set grid [dict get $tracks $lower]
    set best {}
    foreach track [lrange $grid 0 [expr {2 * $step / ([lindex $grid 1] - [lindex $grid 0]) - 1}]] {
        set misfit [expr {abs([nearest_track $upper [expr {$track + $step}]] - $track - $step)}]
        if {![llength $best] || $misfit < [lindex $best 1]} {
            set best [list $track $misfit]
        }
    }
    set phase [lindex $best 0]
    set start [expr {$phase + 2 * $step * round(($position * $dbu - $phase) / (2.0 * $step))}]
    expr {double($start) / $dbu}
}

proc place_on_track {name edge slot position} {
    global tech dbu die_width pin_length
    if {[llength [get_ports -quiet $name]] != 1} {
        error "no port $name"
    }
    set layer [lindex [edge_layers $edge] [expr {$slot % 2}]]
    set track [expr {double([nearest_track $layer [expr {round($position * $dbu)}]]) / $dbu}]
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    set inset [expr {$pin_length / 2}]
    switch $edge {
        west  { set location [list $inset $track] }
        east  { set location [list [expr {$die_width - $inset}] $track] }
        south { set location [list $track $inset] }
    }
    set size [expr {$edge eq "south" ? [list $width $pin_length] : [list $pin_length $width]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

# west and east pins
# Every SM band holds the same 136-pin sequence from its south end, centred in the band,
# and the east edge repeats the west edge's heights, so a flit bit leaves at the height at
# which it entered.
set band_sequence {}
foreach class {req rsp} {
    foreach {field width} {flit 64 valid 1 vc 1 credit 2} {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend band_sequence [list ${class}_$field $width $bit]
        }
    }
}
set band_span [expr {([llength $band_sequence] - 1) * $pin_pitch}]
for {set n 0} {$n < $port_count} {incr n} {
    set first [sequence_start west [expr {($n + 0.5) * $band - $band_span / 2}]]
    foreach edge {west east} {
        set slot 0
        foreach entry $band_sequence {
            lassign $entry bus width bit
            set name ${edge}_$bus\[[expr {$width * $n + $bit}]\]
            place_on_track $name $edge $slot [expr {$first + $slot * $pin_pitch}]
            incr slot
        }
    }
}

# configuration, clocks and resets over the spine
# The AXI write channels run west of the clocks and the read channels east of them, each
# channel as valid, ready and its buses bit by bit. An empty slot on either side keeps the
# clocks off the data pins, and with 56 write pins ahead of it both clocks fall on M7.
set spine_sequence {}
foreach channel {aw w b} {
    lappend spine_sequence cfg_${channel}valid cfg_${channel}ready
    set names [lmap port [get_ports cfg_${channel}*] {get_full_name $port}]
    lappend spine_sequence {*}[lsort -dictionary [lsearch -all -inline -not -regexp $names {(valid|ready)$}]]
}
lappend spine_sequence {} clk_cfg rst_cfg_n clk_core rst_core_n {}
foreach channel {ar r} {
    lappend spine_sequence cfg_${channel}valid cfg_${channel}ready
    set names [lmap port [get_ports cfg_${channel}*] {get_full_name $port}]
    lappend spine_sequence {*}[lsort -dictionary [lsearch -all -inline -not -regexp $names {(valid|ready)$}]]
}
set spine_low [expr {$west_strip_end * $scale_x}]
set spine_high [expr {$spine_end * $scale_x}]
set clock_slot [expr {[lsearch -exact $spine_sequence clk_cfg] + 1.5}]
set spine_first [sequence_start south [expr {($spine_low + $spine_high) / 2 - $clock_slot * $pin_pitch}]]
set slot 0
foreach name $spine_sequence {
    if {$name ne ""} {
        place_on_track $name south $slot [expr {$spine_first + $slot * $pin_pitch}]
    }
    incr slot
}
set spine_group [list $spine_first [expr {$spine_first + ($slot - 1) * $pin_pitch}]]

# scan
# scan_en and chain 0 start at the spine's west end beside the clk_cfg registers. Every
# other chain's pair sits at the middle of its fifteenth of the edge, and a pair that
# would land among the spine's pins moves beyond their nearer end, two slots clear.
set scan_first [sequence_start south $spine_low]
set slot 0
foreach name {scan_en scan_in[0] scan_out[0]} {
    place_on_track $name south $slot [expr {$scan_first + $slot * $pin_pitch}]
    incr slot
}
set core_chains [expr {$scan_chain_count - 1}]
lassign $spine_group group_west group_east
set clear [expr {3.5 * $pin_pitch}]
for {set chain 1} {$chain < $scan_chain_count} {incr chain} {
    set middle [expr {($chain - 0.5) * $die_width / $core_chains}]
    if {$middle > $group_west - $clear && $middle < $group_east + $clear} {
        if {$middle - $group_west < $group_east - $middle} {
            set middle [expr {$group_west - $clear}]
        } else {
            set middle [expr {$group_east + $clear}]
        }
    }
    set first [sequence_start south [expr {$middle - $pin_pitch / 2}]]
    place_on_track scan_in\[$chain\] south 0 $first
    place_on_track scan_out\[$chain\] south 1 [expr {$first + $pin_pitch}]
}

# Every signal port must now be placed on an edge, clear of the corners and of every
# other pin on its layer. The pin placer is not run, so any port left out fails here.
set die [$block getDieArea]
set clearance [expr {round($pin_corner_clearance * $dbu)}]
set spans {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    if {![llength [$term getBPins]]} {
        error "port $name is not placed"
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMin] == [$die xMin]} {
                set key [list west [$box yMin] [$box yMax] [$die yMax]]
            } elseif {[$box xMax] == [$die xMax]} {
                set key [list east [$box yMin] [$box yMax] [$die yMax]]
            } elseif {[$box yMin] == [$die yMin]} {
                set key [list south [$box xMin] [$box xMax] [$die xMax]]
            } else {
                error "port $name is on no west, east or south edge"
            }
            lassign $key edge low high length
            if {$low < $clearance || $high > $length - $clearance} {
                error "port $name is within $pin_corner_clearance um of a corner"
            }
            dict lappend spans "$edge [[$box getTechLayer] getName]" [list $low $high $name]
        }
    }
}
dict for {edge_layer pins} $spans {
    set reach -1
    set last {}
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin low high name
        if {$low <= $reach} {
            error "ports $last and $name touch or overlap on $edge_layer"
        }
        if {$high > $reach} {
            set reach $high
            set last $name
        }
    }
}
puts "placed [tcl::mathop::+ {*}[lmap {key pins} $spans {llength $pins}]] signal pins by sequence"

# taps, with rows cut around the SRAM halos
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

source flow/pdn.tcl

source flow/scan.tcl
scan_swap

# placement regions
# Left alone, the placer draws the east output registers toward the middle, away from
# their pins, so each output's registers are held to its band of the east strip.
# Every input bit fans out to all eight outputs. With the multiplexers beside the east
# registers, each band would take all 1,024 bits across on M2, M4 and M6, which is more
# than its horizontal tracks. Each output's multiplexer gates of a class (the part of its
# registers' fan-in that feeds no other output or class) and its select registers are
# therefore held to its band over the vertical buses, and only the selected bits cross
# east. The two classes take boxes side by side, so their buses share out the spine.
# The placer keeps other cells out of a region, so each box takes only the middle part of
# its band and leaves the rest of the spine to the centre units.
# Box edges are snapped to the site and row grid. An edge inside a site let the
# legalizer leave a cell across it, which the legality check counts as outside.
proc make_region {name boxes cells} {
    global block dbu core_margin site_width row_height
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        set corners {}
        foreach value $box step [list $site_width $row_height $site_width $row_height] {
            lappend corners [expr {round(($core_margin + round(($value - $core_margin) / $step) * $step) * $dbu)}]
        }
        odb::dbBox_create $region {*}$corners
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells { $group addInst $inst }
    puts "region $name: [llength $cells] cells"
}

# port registers
# A port's registers are the registers and clock gates that its pin reaches through
# buffers and inverters alone, or through one more gate whose other inputs come from a
# reset port, which is how the slices clear their valid and credit registers. A register
# behind any other logic is no port register and is held by the port budgets alone, as
# the AXI address decode is. Clock, reset and scan ports have none. The cells on the way
# join their register's box, because the placer would otherwise keep them out of it.
proc is_buffer {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc driving_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

proc reset_gate {inst arrival} {
    foreach iterm [$inst getITerms] {
        if {$iterm eq $arrival || [$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} continue
        if {![string match rst_* [driving_port [$iterm getNet]]]} { return 0 }
    }
    return 1
}

# registers that an input net reaches, each with the cells on its way
proc port_loads {net gated} {
    set found {}
    if {$net eq "NULL"} { return $found }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {([regexp {^(SDF|DFF)} $master] && $pin eq "D") || ([regexp {^ICG} $master] && $pin eq "ENA")} {
            lappend found [list $inst {}]
            continue
        }
        if {[is_buffer $inst]} {
            set next $gated
        } elseif {!$gated && ![regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] && [reset_gate $inst $iterm]} {
            set next 1
        } else {
            continue
        }
        foreach load [port_loads [output_net $inst] $next] {
            lassign $load register path
            lappend found [list $register [linsert $path 0 $inst]]
        }
    }
    return $found
}

# the register that drives an output net, with the cells on its way
proc port_driver {net} {
    set path {}
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            return [list [list $inst $path]]
        }
        if {![is_buffer $inst]} break
        lappend path $inst
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# port registers by band and side
# A register that ports of two boxes reach could sit beside neither, so it stops the
# floorplan.
set owner {}
set south_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [regexp {^(clk|rst|scan)_} $name]} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    if {[$pin xMin] == [$die xMin]} {
        set key [list west [expr {min(int($y / $band), $port_count - 1)}]]
    } elseif {[$pin xMax] == [$die xMax]} {
        set key [list east [expr {min(int($y / $band), $port_count - 1)}]]
    } else {
        set key south
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set loads [port_loads [$bterm getNet] 0]
    } else {
        set loads [port_driver [$bterm getNet]]
    }
    if {$key eq "south" && [llength $loads]} {
        lappend south_pins [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    }
    foreach load $loads {
        lassign $load register path
        foreach inst [linsert $path 0 $register] {
            if {[dict exists $owner $inst] && [dict get $owner $inst] ne $key} {
                error "[$inst getName] is a port register of both the $key and the [dict get $owner $inst] box"
            }
            dict set owner $inst $key
        }
    }
}
set port_cells {}
dict for {inst key} $owner {
    dict lappend port_cells $key $inst
}

# west port boxes
# The strip between the edge and the west SRAM column is too narrow for 136 registers
# beside a band's pins and their hold buffers, so each box takes the whole band. Its
# edges follow the rows, since the boxes of neighbouring bands meet.
set top [expr {$core_margin + $core_height}]
set west_right $die_width
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set west_right [expr {min($west_right, double([[$inst getBBox] xMin]) / $dbu - $sram_halo)}]
    }
}
for {set n 0} {$n < $port_count} {incr n} {
    set low [expr {max($core_margin + round(($n * $band - $core_margin) / $row_height) * $row_height, $core_margin)}]
    set high [expr {min($core_margin + round((($n + 1) * $band - $core_margin) / $row_height) * $row_height, $top)}]
    if {![dict exists $port_cells [list west $n]]} {
        error "band $n has no port registers on the west edge"
    }
    make_region ports_west_$n [list [list [expr {$core_margin + $port_lane}] $low $west_right $high]] \
        [dict get $port_cells [list west $n]]
}

# AXI port box
# One box on each side of the clock and reset pins, which leaves the clock roots their
# place beside those pins. Reset ports have no port register: the sampling registers
# go toward their fan-out, held by the reset budgets.
set clock_pins {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set box [[lindex [[$block findBTerm [get_full_name $source]] getBPins] 0] getBBox]
        lappend clock_pins [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
}
if {![llength $south_pins]} {
    error "no port registers on the south edge"
}
set lane_rows [expr {int(ceil($port_lane / $row_height))}]
set low [expr {$core_margin + $lane_rows * $row_height}]
set high [expr {$low + $south_port_depth}]
set boxes {}
set west_end [expr {[tcl::mathfunc::min {*}$south_pins] - $port_lane}]
set east_end [expr {[tcl::mathfunc::max {*}$south_pins] + $port_lane}]
set clock_west [expr {[tcl::mathfunc::min {*}$clock_pins] - $south_clock_clearance}]
set clock_east [expr {[tcl::mathfunc::max {*}$clock_pins] + $south_clock_clearance}]
if {$clock_west > $west_end} {
    lappend boxes [list $west_end $low [expr {min($clock_west, $east_end)}] $high]
}
if {$clock_east < $east_end} {
    lappend boxes [list [expr {max($clock_east, $west_end)}] $low $east_end $high]
}
make_region ports_south $boxes [dict get $port_cells south]
set south_top $high

# port lanes
# Left open, the lanes fill with logic at placement, and hold repair then finds no room
# to size the port buffers or to add delay cells beside them. Soft blockages keep the
# placer out, and the port buffers and repair after the clock tree may still use them.
set core_right [expr {$core_margin + $core_width}]
foreach lane [list [list $core_margin $core_margin [expr {$core_margin + $port_lane}] $top] \
                  [list [expr {$core_right - $port_lane}] $core_margin $core_right $top] \
                  [list $west_end $core_margin $east_end $low]] {
    set blockage [odb::dbBlockage_create $block {*}[lmap value $lane {expr {round($value * $dbu)}}]]
    $blockage setSoft
}

# multiplexer gates: combinational cells in the fan-in of exactly one output and class
set feeds {}
for {set n 0} {$n < $port_count} {incr n} {
    foreach class [dict keys $crossbar_boxes] {
        set registers [get_cells -regexp [string map [list %d $n %s $class] $class_output_cells]]
        set data [get_pins -of_objects $registers -filter "lib_pin_name == D"]
        foreach cell [get_fanin -to $data -only_cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {$inst eq "NULL" || [$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} continue
            if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} continue
            dict lappend feeds $inst [list $n $class]
        }
    }
}
set gates {}
dict for {inst fed} $feeds {
    if {[llength $fed] == 1 && ![dict exists $owner $inst]} { dict lappend gates [lindex $fed 0] $inst }
}

# east and crossbar boxes
# The east boxes stop short of the edge by the port lane, and take their band's east
# port registers with the rest of each output.
for {set n 0} {$n < $port_count} {incr n} {
    set middle [expr {($n + 0.5) * $band}]
    lassign $east_box left right share
    set half [expr {$share * $band / 2}]
    set cells [expr {[dict exists $port_cells [list east $n]] ? [dict get $port_cells [list east $n]] : {}}]
    foreach cell [get_cells -regexp [string map [list %d $n] $output_cells]] {
        set inst [sta::sta_to_db_inst $cell]
        if {![dict exists $owner $inst]} { lappend cells $inst }
    }
    make_region east_$n [list [list [expr {$left * $scale_x}] [expr {max($middle - $half, $core_margin)}] \
                                    [expr {$core_right - $port_lane}] [expr {min($middle + $half, $top)}]]] \
        $cells
    set half [expr {$crossbar_share * $band / 2}]
    dict for {class range} $crossbar_boxes {
        lassign $range left right
        set cells [lmap cell [get_cells -regexp [string map [list %d $n %s $class] $crossbar_cells]] {
            sta::sta_to_db_inst $cell}]
        if {[dict exists $gates [list $n $class]]} {
            lappend cells {*}[dict get $gates [list $n $class]]
        }

        # Regions must not overlap: a cell of one group inside another group's box
        # fails the legality check. Band 0's boxes start above the AXI port boxes.
        set low [expr {max($middle - $half, $core_margin)}]
        set high [expr {min($middle + $half, $top)}]
        if {$low < $south_top && $left * $scale_x < $east_end && $right * $scale_x > $west_end} {
            set high [expr {min($high + $south_top - $low, ($n + 1) * $band)}]
            set low $south_top
        }
        make_region crossbar_${class}_$n [list [list [expr {$left * $scale_x}] $low [expr {$right * $scale_x}] $high]] $cells
    }
}

report_design_area
write_db $results/floorplan.odb
write_def $results/floorplan.def
