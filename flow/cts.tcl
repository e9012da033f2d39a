# Clock trees: trunk and band branches placed here, leaves by the tree builder, then repair

source flow/setup.tcl
source flow/reports.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_wire_rc -clock -layer $clock_estimate_layer

# scan-out ties
# The scan stitch took each scan_out port off its tied net, but that net kept the
# port's name and its buffer from the tie cell. Written out from the DEF, such a net
# is a second driver of its port, so the dead buffers and ties are removed here.
foreach kind {BUF TIE} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ${kind}* [[$inst getMaster] getName]]} continue
        set output NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
                set output [$iterm getNet]
            }
        }
        if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} continue
        puts "removing [$inst getName], which drives nothing"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
}

# port buffers
# Every data port gets a buffer of its own beside its pin, so that no register pin or
# inner net is a port's load or driver and the port paths match the budgets.
buffer_ports -inputs -outputs

# buffer_ports passes over outputs that the mode's constants hold, such as the scan
# outputs gated with scan_en, so any output still driven by logic gets its buffer here.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set name [regsub -all {\W+} [$bterm getName] _]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name ${name}output_buffer -net_name ${name}output
}
detailed_placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set scale_x [expr {$die_width / $plan_width}]
set band [expr {$die_height / $port_count}]
set spine_x [expr {($west_strip_end + $spine_end) / 2 * $scale_x}]

# Creates a clock buffer at x y (um) driven by net input, and returns its output net
proc clock_buffer {name cell input x y} {
    global block db dbu trunk_flavor
    set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_$trunk_flavor] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

# SRAM clock pins
# The tree builder gives macros a tree of their own, which clocked the SRAMs well
# before their registers. Their pins are taken off here and joined to the register
# tree once it stands.
set root [[$block findBTerm clk_core] getNet]
set sram_pins {}
foreach iterm [$root getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_pins $iterm
    }
}
foreach iterm $sram_pins {
    $iterm disconnect
}

# sinks of clk_core by band and side of the spine
set sinks {}
foreach iterm [$root getITerms] {
    lassign [$iterm getAvgXY] found x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set n [expr {min(int($y / $band), $port_count - 1)}]
    set side [expr {$x < $spine_x ? "west" : "east"}]
    dict lappend sinks [list $n $side] [list $iterm $x $y]
}

# trunk
# The root sits at the clock pin at the south end of the spine and drives a buffer at
# mid-height, which feeds the band buffers north and south of it along the spine.
set port_box [[$block findBTerm clk_core] getBBox]
set port_x [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}]
set trunk_root [clock_buffer clk_core_root $trunk_buffer $root $port_x 2.0]
set spine [clock_buffer clk_core_middle $trunk_buffer $trunk_root $spine_x [expr {$die_height / 2}]]
set trunk_nets [list $trunk_root $spine]

# branches
# Each band buffer on the spine drives a west and an east branch buffer, placed at the
# centre of the sinks that it takes over. The branch nets are the taps below which the
# tree builder works.
set tap_nets {}
for {set n 0} {$n < $port_count} {incr n} {
    set band_net [clock_buffer clk_core_band_$n $trunk_buffer $spine \
                      $spine_x [expr {($n + 0.5) * $band}]]
    lappend trunk_nets $band_net
    foreach side {west east} {
        if {![dict exists $sinks [list $n $side]]} continue
        set members [dict get $sinks [list $n $side]]
        set x [expr {[tcl::mathop::+ {*}[lmap sink $members {lindex $sink 1}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $members {lindex $sink 2}]] / [llength $members]}]
        set tap [clock_buffer clk_core_${side}_$n $branch_buffer $band_net $x $y]
        foreach sink $members {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $tap
        }
        lappend tap_nets $tap
        puts [format "branch %-14s %5d sinks at %6.1f %6.1f" [$tap getName] [llength $members] $x $y]
    }
}
detailed_placement

# trunk wires at double width and spacing
create_ndr -name clock_trunk -width [list $clock_ndr_layers *2] -spacing [list $clock_ndr_layers *2]
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# leaves
# With tap nets listed, the builder leaves the trunk as it is, and a net behind a
# clock gate gets a tree only when listed. The gated trees are built first, so that
# the trees above the gates see their insertion and balance against it.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set leaf_cells [lmap cell $leaf_buffers {string cat $cell _ASAP7_75t_ $clock_flavor}]
clock_tree_synthesis -clk_nets $gated_nets -buf_list $leaf_cells -root_buf [lindex $leaf_cells end] \
    -max_skew $clock_skew_target -sink_clustering_size $gated_cluster_size \
    -sink_clustering_max_diameter $gated_cluster_diameter
clock_tree_synthesis -clk_nets [concat [lmap net $tap_nets {$net getName}] clk_cfg] \
    -buf_list $leaf_cells -root_buf [lindex $leaf_cells end] -max_skew $clock_skew_target

# Register clock pins below a clock net, through buffers and clock gates
proc clock_sinks {net {gates 1}} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^BUF} $master] || ($gates && [regexp {^ICG} $master])} {
            set output [$inst findITerm [expr {[regexp {^ICG} $master] ? "GCLK" : "Y"}]]
            lappend sinks {*}[clock_sinks [$output getNet] $gates]
        } elseif {![regexp {^ICG} $master]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / [llength $iterms]}
}

# A clock net and the nets below it through buffers, clock gates and SRAM buffers aside
proc ungated_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "OUTPUT" && [string match BUF* [[$inst getMaster] getName]]
            && ![string match sram_clock_* [$inst getName]]} {
            lappend nets {*}[ungated_nets [[$inst findITerm Y] getNet]]
        }
    }
    return $nets
}

# Puts a clock buffer in front of clock input pins of one net
proc pad_clock {iterms name} {
    global block db dbu clock_pad_buffer clock_flavor
    set net [[lindex $iterms 0] getNet]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set inst [odb::dbInst_create $block [$db findMaster ${clock_pad_buffer}_ASAP7_75t_$clock_flavor] $name]
    $inst setLocation [expr {$x - round(0.5 * $dbu)}] $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
}

# constraints again, with propagated clocks and budgets at the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# SRAM clock pins onto the register tree
# The two clock pins of an SRAM load 50 fF, far more than a leaf of registers, so each
# SRAM gets a buffer of its own. The aim is the mean clock arrival at the registers that
# drive the SRAM's inputs, less sram_clock_delay, which lets the write inputs meet the
# SRAM's 50 ps hold at FF without buffers. Release 1.2 aimed at the nearest ungated
# register and left out the buffer's own delay, so one SRAM was clocked 42 ps after its
# write data registers at FF.
set srams {}
foreach iterm $sram_pins {
    dict lappend srams [$iterm getInst] $iterm
}
set sram_buffer [$db findMaster ${sram_clock_buffer}_ASAP7_75t_$clock_flavor]
dict for {macro pins} $srams {
    regexp $sram_owner [$macro getName] -> port
    set name sram_clock_$port
    set cell [get_cells [$macro getName]]
    set clock_pins [lmap iterm $pins {[$iterm getMTerm] getName}]
    set inputs [lmap pin [get_pins -of_objects $cell -filter "direction == input"] {
        expr {[get_property $pin lib_pin_name] in $clock_pins ? [continue] : $pin}}]
    set launch [get_pins -of_objects [get_fanin -to $inputs -startpoints_only -only_cells] \
                    -filter "lib_pin_name == CLK"]
    set launch_mean [expr {[tcl::mathop::+ {*}[lmap pin $launch {get_property $pin arrival_max_rise}]] / [llength $launch]}]
    set target [expr {$launch_mean - $sram_clock_delay}]

    lassign [[lindex $pins 0] getAvgXY] found x y
    set inst [odb::dbInst_create $block $sram_buffer $name]
    $inst setLocation [expr {$x + round($sram_halo * $dbu)}] $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    foreach iterm $pins {
        $iterm connect $output
    }

    # The branch that clocks most of the launch registers
    set counts {}
    foreach pin $launch {
        set net [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK] getNet]
        while {$net ni $tap_nets && [set driver [$net getFirstOutput]] ne "NULL"} {
            set master [[$driver getInst] getMaster]
            set net [[[$driver getInst] findITerm [expr {[string match ICG* [$master getName]] ? "CLK" : "A"}]] getNet]
        }
        if {$net in $tap_nets} {
            dict incr counts $net
        }
    }
    set branch [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]

    # Candidate feeds are that branch's nets above any clock gate. Each is judged by its
    # driver's arrival plus the buffer's own delay, measured once from the branch net,
    # and of those within 5 ps of the aim the one nearest to the SRAM wins. A feed low in
    # the tree loads the branch less than one at its top, which slowed the whole branch.
    [$inst findITerm A] connect $branch
    estimate_parasitics -placement
    set branch_driver [[[$branch getFirstOutput] getInst] getName]
    set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $branch_driver/Y] arrival_max_rise]}]
    [$inst findITerm A] disconnect
    set best {}
    foreach net [ungated_nets $branch] {
        set driver [[$net getFirstOutput] getInst]
        set error [expr {abs([get_property [get_pins [$driver getName]/Y] arrival_max_rise] + $delay - $target)}]
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        lappend best [list [expr {max($error, 5.0)}] $distance $net]
    }
    set feed [lindex [lsort -real -index 0 [lsort -integer -index 1 $best]] 0 2]
    [$inst findITerm A] connect $feed
    estimate_parasitics -placement
    set error [expr {[get_property [get_pins $name/Y] arrival_max_rise] - $target}]
    puts [format "%s fed from %s, %+.1f ps off its aim of %.1f ps, %d of %d launch registers on its branch" \
              $name [$feed getName] $error $target [dict get $counts $branch] [llength $launch]]
}
detailed_placement
estimate_parasitics -placement

# branches padded to the latest one
# The builder balances each tap net on its own, so the branches end up to 70 ps
# apart, the big port slices being the latest. Each early branch gets a chain of pad
# buffers in front of its branch buffer, one for each pad delay that it lacks, and
# later rounds add one where a branch still lacks most of a pad delay.
set tap_sinks {}
foreach tap $tap_nets {
    dict set tap_sinks [[[$tap getFirstOutput] getInst] getName] [clock_sinks $tap]
}
for {set round 0} {$round < 4} {incr round} {
    set means [dict map {name sinks} $tap_sinks {mean_arrival $sinks}]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set padded 0
    dict for {name mean} $means {
        set count [expr {$round == 0 ? round(($latest - $mean) / $clock_pad_step)
                                       : ($latest - $mean > 0.75 * $clock_pad_step)}]
        for {set i 0} {$i < $count} {incr i} {
            pad_clock [list [[$block findInst $name] findITerm A]] ${name}_pad_${round}_$i
            incr padded
        }
    }
    puts [format "round %d: branches from %.1f to %.1f ps, %d pads added" $round \
              [tcl::mathfunc::min {*}[dict values $means]] $latest $padded]
    if {$padded == 0} break
    detailed_placement
    estimate_parasitics -placement
}

# clk_cfg padded to the insertion of clk_core
# The transfers between the two clocks are single-cycle paths, so an early clk_cfg
# would cost hold buffers on every one of them. Padding goes on until clk_cfg is half
# a pad late on average at SS, since its pads speed up less than clk_core's deep tree
# at FF. Repair moves clk_core's tree a little, so this runs again after it.
proc balance_cfg_clock {stage} {
    global block clock_pad_step
    set core_sinks [clock_sinks [[$block findBTerm clk_core] getNet]]
    set cfg_net [[$block findBTerm clk_cfg] getNet]
    set cfg_sinks [clock_sinks $cfg_net]
    set pads 0
    for {set pad 0} {$pad < 20} {incr pad} {
        set core_mean [mean_arrival $core_sinks]
        set cfg_mean [mean_arrival $cfg_sinks]
        puts [format "mean clock arrival: clk_core %.1f ps, clk_cfg %.1f ps" $core_mean $cfg_mean]
        if {$cfg_mean >= $core_mean + $clock_pad_step / 2} break
        pad_clock [$cfg_net getITerms] clk_cfg_pad_${stage}_$pad
        incr pads
        detailed_placement
        estimate_parasitics -placement
    }
    return $pads
}
balance_cfg_clock tree

# scan chains along the tree
# The chains were stitched by location before the tree stood, so consecutive flops sat
# on different leaves and branches and their shift paths took thousands of hold buffers.
# They are stitched again in the order of the tree.
source flow/scan.tcl
scan_restitch $results/scan_chains.txt
detailed_placement
estimate_parasitics -placement

# Repair must not size or remove the trunk, branch and pad buffers.
set_dont_touch [get_cells {clk_core_root clk_core_middle clk_core_band_* clk_core_west_* clk_core_east_*
                           clk_cfg_pad_* sram_clock_*}]

report_clock_latency
report_clock_skew

# tree before repair, for the classes of hold repair
write_db $results/cts_tree.odb

# repair at both corners
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_hold $tree_hold_margin
detailed_placement
estimate_parasitics -placement
unset_dont_touch [get_cells clk_cfg_pad_*]
if {[balance_cfg_clock repair]} {
    repair_hold $tree_hold_margin
    detailed_placement
}
set_dont_touch [get_cells clk_cfg_pad_*]
check_placement

global_connect
report_design_area
report_timing_summary $mode
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

write_db $results/cts.odb
write_def $results/cts.def
write_verilog $results/cts.v
