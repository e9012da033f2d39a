# Layout settings by stage of the flow

# design and kit
set design dsmc
set thread_count 8
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set vt_flavors {L R SL}
set sram_cell fakeregfile_128x64

# floorplan outline
set target_utilization 0.48
set aspect_ratio 1.5
set core_margin 1.08
# core {width height} once the outline is frozen; empty sizes it from the netlist
# Frozen at RTL freeze, so a later netlist cannot move the pins or the SRAMs.
set fixed_core_size {122.094 184.140}

# floorplan plan grid, in the coordinates of the 120 x 180 um plan
set plan_width 120.0
set plan_height 180.0
set port_count 8
set west_strip_end 70.0
set spine_end 100.0
set south_spine_top 30.0

# macros
set sram_owner {^g_port\\?\[(\d+)\\?\]\.u_port\.}
set sram_column_x {8.0 30.0}
set sram_orientation MY
set sram_halo 1.5
set sram_west_clearance 5.0

# placement regions: patterns on the RTL's names, with %d for the port and %s for the class,
# and boxes in plan x with the share of the band's height that they take
set output_cells {g_east\[%d\]\..*}
set class_output_cells {g_east\[%d\]\..*\.east_%s_.*}
set crossbar_cells {u_%s_crossbar\.g_output\[%d\]\..*}
set east_box {104.0 120.0 0.6}
set crossbar_boxes {req {60.0 80.0} rsp {80.0 100.0}}
set crossbar_share 0.5
# port register boxes in um: the lane beside the pins kept free for the port buffers,
# the depth of the AXI boxes and their clearance from the clock pins for the roots.
# The lane is the end cap and 20 sites, which leaves a west box row three scan flops
# and a buffer.
set port_lane 1.188
set south_port_depth 8.64
set south_clock_clearance 2.0

# pins
set side_pin_layers {M4 M6}
set south_pin_layers {M5 M7}
set pin_pitch 0.096
set pin_length 0.096
set pin_corner_clearance 1.0

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_limit 30

# power grid
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4}
set m5_sram_strap {0.12 0.072 2.16}
set sram_grid_halo 0.5
set m6_strap {0.288 0.096 5.4}
set m7_strap {0.544 0.096 10.8}
set m8_strap {1.6 1.0 10.8}
set m9_strap {1.6 1.0 10.8}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# scan
set scan_chain_count 16
set scan_cfg_clock clk_cfg
set scan_core_clock clk_core
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4}
set scan_flop_flavor L

# placement
set place_density 0.62
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set top_signal_layer M7
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.15 M7 0.25}

# regions of the density and congestion maps, by plan x range
set density_regions {
    west_strip  {0 70}
    spine       {70 100}
    east_strip  {100 120}
}

# clock tree
# Trunk and branch buffers are placed by the flow, and the tree builder makes the
# leaves below them. Clock wires are estimated on M5, the layer most of them take.
set clock_flavor L
# Every register's clock passes through the 26 trunk and branch buffers, so they alone
# take SLVT: 18 ps off the insertion at SS for about 10 uW more leakage.
set trunk_flavor SL
set trunk_buffer BUFx16f
set branch_buffer BUFx12f
set leaf_buffers {BUFx4f BUFx6f BUFx8 BUFx12f}
set clock_estimate_layer M5
set clock_ndr_layers M5:M7
set clock_skew_target 30
# A clock gate drives about 40 registers, which one cluster takes.
set gated_cluster_size 64
set gated_cluster_diameter 60
# Hold slack that repair keeps in hand, in ps, on top of the 8 ps of uncertainty. The last
# repair, on global routes, covers what detailed routing and sign-off's extraction took
# from ends within 15 ps on release 1.2 (4.1 ps at most) and what the kit update's wires
# took (2.2 ps at most). The repair after the tree adds what global routing took (2.7 ps).
set hold_margin 7
set tree_hold_margin 10
# The kit's delay cells, free to hold repair alone
set hold_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
# Setup slack that repair keeps in hand after the tree and on global routes, in ps. The
# kit update's heavier wires took 10.6 ps from the worst path of release 1.0 in sign-off,
# and 6 ps from a rebuild that repair had left at +10.9 ps in our timing, which reads a
# few ps off sign-off's.
set setup_margin 20
set clock_pad_buffer BUFx4f
set sram_clock_buffer BUFx8
set clock_pad_step 20
set sram_clock_delay 60

# spare cells
# Clusters stand on a grid of columns and rows over the core, each near its grid point,
# and every point of the standard-cell area must lie within spare_reach um of a spare.
set spare_columns 4
set spare_rows 10
set spare_reach 20.0
set spare_flavor R
# function, cell, count and the tie net that its inputs take
set spare_mix {
    sdfh   SDFHx1   2 low
    inv    INVx1    4 low
    nand2  NAND2xp5 2 high
    nor2   NOR2xp33 2 low
    aoi22  AOI22xp5 1 low
    oai22  OAI22xp5 1 high
    xor2   XOR2xp5  1 low
    buf    BUFx2    1 low
    delay  HB1xp67  1 low
}
set spare_tie_high TIEHIx1
set spare_tie_low TIELOx1
# A cluster takes two rows, its cells packed side by side in each.
set spare_cluster_rows 2

# routing
set filler_cells {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
