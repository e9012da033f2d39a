# Timing of one corner, both modes, from a routed database and its parasitics

source flow/settings.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set label $::env(LABEL)
set reports $::env(REPORTS)
file mkdir $reports

set lib_dir [expr {[info exists ::env(KIT_LIBERTY_DIR)] ? $::env(KIT_LIBERTY_DIR) : "$platform_dir/lib/NLDM"}]
set libraries {}
foreach flavor $vt_flavors {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set file [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_2*]] 0]
        read_liberty $file
        lappend libraries $file
    }
}
read_liberty $lib_dir/$sram_cell.lib
lappend libraries $lib_dir/$sram_cell.lib
read_db $::env(DB)

set modes {func shift}
foreach mode $modes {
    set_mode $mode
}
foreach mode $modes {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach mode $modes {
    set sdc $::env([string toupper $mode]_SDC)
    with_output_to_variable messages { read_sdc -mode $mode $sdc }
    puts -nonewline $messages
    if {[regexp {not found} $messages]} {
        error "$sdc names objects that the design does not have"
    }
}
set_mode [lindex $modes 0]

# Endpoints under a slack limit, with their slack, from the end format of report_checks
proc misses {side scene limit} {
    with_output_to_variable text {
        report_checks -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $limit -format end
    }
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s.*\s(-?[0-9]+\.[0-9]+)\s+\((?:VIOLATED|MET)\)\s*$} $line -> pin slack]} {
            lappend found $pin $slack
        }
    }
    return $found
}

proc worst_slack {side scene} {
    with_output_to_variable text {
        report_checks -path_delay $side -scenes $scene -group_path_count 1 -format end
    }
    set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+(?= \((?:MET|VIOLATED)\))} $text]
    if {![llength $slacks]} { error "no $side path reported in $scene" }
    tcl::mathfunc::min {*}$slacks
}

# Hold repair keeps the flow's margin on new nets, so endpoints under it are listed too.
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : $hold_margin}]
set figures [open $reports/timing_${label}_$corner.txt w]
set ends [open $reports/misses_${label}_$corner.txt w]
set file $reports/timing_${label}_$corner.rpt
file delete $file
foreach mode $modes {
    set scene ${mode}_$corner
    set setup [worst_slack max $scene]
    set hold [worst_slack min $scene]
    set setup_misses [misses max $scene 0]
    set hold_ends [misses min $scene $margin]
    set hold_misses [lmap {pin slack} $hold_ends {expr {$slack < 0 ? $pin : [continue]}}]
    set tns [tcl::mathop::+ 0.0 {*}[lmap {pin slack} $setup_misses {set slack}]]
    puts $figures [format "%s %s setup %.1f tns %.1f setup_misses %d hold %.1f hold_misses %d" $label $scene \
                       $setup $tns [expr {[llength $setup_misses] / 2}] $hold [llength $hold_misses]]
    foreach {pin slack} $setup_misses { puts $ends "$scene setup $pin $slack - -" }
    foreach {pin slack} $hold_ends {
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        set driver [expr {$net eq "" ? "" : [get_pins -quiet -of_objects $net -filter "direction==output"]}]
        if {$driver eq "" && $net ne ""} { set driver [get_ports -quiet -of_objects $net -filter "direction==input"] }
        puts $ends [format "%s hold %s %s %s %s" $scene $pin $slack \
                        [expr {$net eq "" ? "-" : [get_full_name $net]}] \
                        [expr {[llength $driver] == 1 ? [get_full_name $driver] : "-"}]]
    }
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format end >> $file
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format end >> $file
    report_checks -path_delay max -scenes $scene >> $file
    report_checks -path_delay min -scenes $scene >> $file
}
close $figures
close $ends

# every endpoint's slack, setup at SS and hold at FF, against which the ECO's losses are found
set sides [dict get {SS max TT {} FF min} $corner]
set channel [open $reports/slacks_${label}_$corner.txt w]
foreach mode $modes {
    foreach side $sides {
        foreach {pin slack} [misses $side ${mode}_$corner 1e6] {
            puts $channel "${mode}_$corner $side $pin $slack"
        }
    }
}
close $channel

# clock arrival of each new register against its model register
# The file lists the spare flop, then the model, one pair a line.
if {[info exists ::env(NEW_REGISTERS)]} {
    set_mode func
    set channel [open $::env(NEW_REGISTERS)]
    set pairs [split [string trim [read $channel]] "\n"]
    close $channel
    set channel [open $reports/clock_${label}_$corner.txt w]
    foreach line $pairs {
        if {$line eq ""} continue
        lassign $line register model
        set late {}
        set early {}
        foreach name [list $register $model] {
            set pin [get_pins -quiet $name/CLK]
            if {[llength $pin] != 1} { error "no clock pin $name/CLK in the timing graph" }
            lappend late [get_property $pin arrival_max_rise]
            lappend early [get_property $pin arrival_min_rise]
        }
        puts $channel [format "func_%s %s late %.1f early %.1f model %s late %.1f early %.1f difference %.1f %.1f" $corner \
                           $register [lindex $late 0] [lindex $early 0] $model [lindex $late 1] [lindex $early 1] \
                           [expr {[lindex $late 0] - [lindex $late 1]}] [expr {[lindex $early 0] - [lindex $early 1]}]]
    }
    close $channel
}
