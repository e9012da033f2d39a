# Scratch routing of the metal-only ECO's changed nets, every other wire held

source flow/settings.tcl
set_thread_count $::env(THREADS)
set work $::env(WORK)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_cell.lef
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]

set channel [open $::env(CHANGED_NETS)]
set changed {}
foreach name [split [string trim [read $channel]] "\n"] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "changed net $name is not in $::env(PATCHED_DEF)" }
    dict set changed $name $net
}
close $channel
puts "metal eco: [dict size $changed] changed nets to route"

# held nets as special nets
# The router loads every sound wire and may move it to make way, whatever its wire
# type. A special net's wires are obstacles that it never touches, so every net that
# keeps its wiring is turned into one for this session alone.
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "metal eco: $held nets held as special nets, $shapes shapes"

# route the changed nets alone
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -critical_nets_percentage 0 -guide_file $work/changed.guide -verbose
detailed_route -no_timing -output_drc $work/route_drc.rpt -verbose 1

# every changed net with two pins or more must have wires
set open {}
foreach {name net} $changed {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} { lappend open $name }
}
set violations 0
if {[file exists $work/route_drc.rpt]} {
    set channel [open $work/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "metal eco: [llength $open] changed nets without wires, $violations routing violations"
write_def $work/scratch.def
if {[llength $open]} {
    error "changed nets left unrouted: [join [lrange $open 0 19] { }]"
}
if {$violations} {
    error "$violations routing violations left, see $work/route_drc.rpt"
}
