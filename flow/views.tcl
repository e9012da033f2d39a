# One hand-off view of a routed build: the LEF abstract, or the Liberty model of one corner

source flow/settings.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $thread_count}]
set view $::env(VIEW)
set name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $design}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# libraries of this corner alone
# With both corners loaded, the fast model took the slow corner's minimum period, and
# such mixing can hide hold misses at the parent, so each corner has a session of its own.
# KIT_LIBERTY_DIR takes the kit update's files of the same names.
set lib_dir [expr {[info exists ::env(KIT_LIBERTY_DIR)] ? $::env(KIT_LIBERTY_DIR) : "$platform_dir/lib/NLDM"}]
foreach flavor $vt_flavors {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_2*]] 0]
    }
}
read_liberty $lib_dir/$sram_cell.lib
read_db $::env(STAGE_DB)

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT)
    exit
}

# constraints without the driving cells
# A driving cell on the clock port would be counted into every arc of the model,
# which makes hold at the parent look better than it is.
set source [open $::env(SDC)]
set sdc $::env(WORK)/${name}_${corner}_[file tail $::env(SDC)]
set copy [open $sdc w]
foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $copy $line
    }
}
close $source
close $copy

set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(SPEF)
write_timing_model -library_name ${name}_$corner -cell_name $design $::env(OUT)
