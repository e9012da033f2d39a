# Libraries, corners, wire models and the design

source flow/settings.tcl
set_thread_count $thread_count
set results $::env(RESULTS)
file mkdir $results/reports

# Liberty by corner
# SS is the sign-off corner for setup, FF for hold. The SRAM has a typical view only,
# so the same file serves both corners and the constraints derate it.
# KIT_LIBERTY_DIR takes the files of the same names from the kit update instead.
define_corners SS FF
set lib_dir [expr {[info exists ::env(KIT_LIBERTY_DIR)] ? $::env(KIT_LIBERTY_DIR) : "$platform_dir/lib/NLDM"}]
foreach corner {SS FF} {
    foreach flavor $vt_flavors {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            set file [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_2*]] 0]
            read_liberty -corner $corner $file
        }
    }
    read_liberty -corner $corner $lib_dir/$sram_cell.lib
}

# design
if {[info exists ::env(STAGE_DB)]} {
    read_db $::env(STAGE_DB)
} else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavor $vt_flavors {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/$sram_cell.lef
    read_verilog $::env(NETLIST)
    link_design $design
}

# constraints
# A name that matches nothing is only a warning to the timer, so it is caught here.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
with_output_to_variable sdc_messages { read_sdc $::env(SDC) }
puts -nonewline $sdc_messages
if {[regexp {not found} $sdc_messages]} {
    error "$::env(SDC) names objects that the design does not have"
}

# wire models
# The platform gives M8 and M9 no resistance, which the grid's drop analysis needs.
# KIT_RC_DIR takes setRC.tcl and the extraction rules from the kit update instead.
set rc_dir [expr {[info exists ::env(KIT_RC_DIR)] ? $::env(KIT_RC_DIR) : $platform_dir}]
source $rc_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set rcx_rules $rc_dir/rcx_patterns.rules
set_extraction_rules_file $rcx_rules

# cells that repair must not add, and cells that the kit update bans
# Repair keeps to the cells that synthesis may use: no fractional drives, no plain flops
# or latches, and no SLVT sequential cell. These are the design's own rules. The kit
# update's AOI and OAI cells of five or more inputs stay open to repair, as the kit was
# issued, and the ECO replaces them. The update's whole ban (those and the SLVT
# sequential cells) is listed apart, for the reports' count of banned instances.
set barred {}
set banned {}
foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL)\w*_SL$} $name]} {
        lappend barred $name
        lappend banned $name
    } elseif {([regexp {^(?:AOI|OAI)(\d+)} $name -> digits]
               || [regexp {^((?:[AO]\d)+)I} $name -> digits])
              && [tcl::mathop::+ {*}[split [regsub -all {\D} $digits {}] {}]] >= 5} {
        lappend banned $name
    }
}
set barred [lsort -unique $barred]
set banned [lsort -unique $banned]
set_dont_use [get_lib_cells [concat [lmap name $barred {string cat */ $name}] \
                                   */*x1p*_ASAP7_75t_* */*xp*_ASAP7_75t_* \
                                   */DFF* */SDFL* */DHL* */DLL* */$sram_cell]]

# hold repair
# The kit's delay cells give two to three times the delay of a BUFx2 at FF for about the
# same area, but they fall under the ban on fractional drives. They are freed for hold
# repair alone and barred again before any other repair.
proc repair_hold {margin} {
    global hold_cells
    set cells [get_lib_cells [lmap cell $hold_cells {string cat */ $cell _ASAP7_75t_*}]]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $cells
}
