# Parasitics of a routed database with the extraction rules of the chosen kit

source flow/settings.tcl
set_thread_count $::env(THREADS)

# SS Liberty serves only to link the netlist for the parasitics' writer.
foreach flavor $vt_flavors {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_2*]] 0]
    }
}
read_liberty $platform_dir/lib/NLDM/$sram_cell.lib
read_db $::env(DB)

# The start is extracted again, so that it is timed with the same rules as the ECO's
# layout whichever kit its own parasitics were made with.
set rc_dir [expr {[info exists ::env(KIT_RC_DIR)] ? $::env(KIT_RC_DIR) : $platform_dir}]
source $rc_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
extract_parasitics -ext_model_file $rc_dir/rcx_patterns.rules
write_spef $::env(SPEF)
