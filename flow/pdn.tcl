# Power grid: M1 and M2 rails, M5 to M7 straps, M8 and M9 mesh

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap offset} [list M5 $m5_strap 0.3 M6 $m6_strap 0.5 M7 $m7_strap 1.0 M8 $m8_strap 2.0 M9 $m9_strap 2.0] {
    lassign $strap width spacing pitch
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays break the deck's cut spacing on V6 and V8, so these two
# connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAMs
# Their supply pins are M4 rails across the whole macro, so closer M5 straps over each
# SRAM pick them up and hand them to the core grid's M6. The SRAM grid's halo is kept
# narrower than the rows' halo, as an equal one left rails beside an SRAM without a via up.
lassign $m5_sram_strap width spacing pitch
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_cell -halo $sram_grid_halo
add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
