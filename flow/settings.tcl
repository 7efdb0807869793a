# Creek-MSE flow settings

# Paths
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set build_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set netlist $build_dir/synth/creek_mse.v
set top creek_mse
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { format "%s/lef/asap7sc7p5t_28_%s_1x_220121a.lef" $platform_dir $vt }]
set macro_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64}
set macro_lefs [lmap name $macro_masters { format "%s/lef/%s.lef" $platform_dir $name }]
set macro_libs [lmap name $macro_masters { format "%s/%s.lib" $lib_dir $name }]
set slow_libs {}
foreach vt {LVT RVT SLVT} {
    lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
        lappend slow_libs $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
    }
}
set func_sdc constraints/creek_mse_func.sdc
set shift_sdc constraints/creek_mse_shift.sdc

# Cells the flow may not use
# The *xp* and *x1p* cells are the platform's congestion bar, SDF and ICG come only from the scan swap and the source.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN*}

# Floorplan
# The outline was frozen with the RTL and is no longer sized from the netlist.
# Its targets stay here for the floorplan check.
set target_utilization 0.53
set aspect_ratio 1.3
set core_margin 2.16
set core_width 162.000
set core_height 210.600
set die_width 166.320
set die_height 214.920
set site_name asap7sc7p5t
set row_height 0.27
set site_width 0.054
# The core width is a whole number of sites and of M5 tracks.
set core_grid_x 0.432
# Macro origins snap to the M4 track pitch in y, so that their pins sit on tracks, and to the M5 pitch in x.
set macro_grid_x 0.048
set macro_grid_y 0.048
set macro_halo 2.0
# The macro grids stop short of the row cut, so that the last rails beside a macro still reach a strap.
set macro_grid_halo 1.0
set min_tap_gap 14.0

# Macro plan: west edge of each column and strip in um from the core's west edge
set lane_strip 20.0
set filter_x 34.0
set filter_channel 18.0
set coal_channel 22.0
set coal_gap 0.192

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 12.0
set m7_macro_width 0.288
set m7_macro_pitch 2.7
set m5_macro_width 0.12
set m5_macro_pitch 2.16
set m8_width 1.6
set m8_pitch 20.0
set m9_width 1.6
set m9_pitch 20.0
# Vias on the upper layers need a coarser cut pitch than pdngen's default to keep the cut spacing rules.
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_hor_layer M4
set pin_ver_layer M5
# Span of the write port on the east edge, in um from the die's south edge
set write_port_span {70.5 100.5}
# Spans of the lane groups on the west edge, empty for the whole of each lane's half
set lane0_pin_span {}
set lane1_pin_span {}

# Global placement
set place_density 0.60

# Detailed placement
set detail_place_start 7_scan_stitch

# Scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_gate AND2x2_ASAP7_75t_R
set scan_chains {mc_clk 5 lane0_clk 1 lane1_clk 1 hclk 1}

# Keep SLVT for the clock tree and for late repair, where its share is counted.
set dont_use_placement [concat $dont_use_cells {*_ASAP7_75t_SL}]
set scan_enable_fanout 24
set scan_enable_leaf BUFx4_ASAP7_75t_R
set scan_enable_trunk BUFx8_ASAP7_75t_R
set port_buffer BUFx4_ASAP7_75t_R

# Fast corner, for hold from the clock tree on
set fast_libs {}
foreach vt {LVT RVT SLVT} {
    lappend fast_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
    foreach group {INVBUF_%s_FF_nldm_220122 SIMPLE_%s_FF_nldm_211120 AO_%s_FF_nldm_211120 OA_%s_FF_nldm_211120} {
        lappend fast_libs $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
    }
}

# Clock tree
# Trunk nets keep to M5 and above, at 19 ohm/um against the 51 of the platform's clock wire estimate.
set clock_wire_layer M5
set clock_trunk_layers M5-M7
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# The tree's own skew stays well under the 80 ps limit, leaving room for routing and the SRAM pins.
set clock_max_skew 50
set clock_gate_pattern u_cg_*
set macro_clocks_in_tree 0
set lane_capture_pattern {u_lane%d.capture_*}
set lane_capture_leaf BUFx8_ASAP7_75t_L
set lane_capture_group 16
set lane_data_delay BUFx2_ASAP7_75t_R

# Repair after the tree
set hold_margin 10
set macro_hold_on_branches 0
set setup_margin 0
# The ECO repairs to a margin, since the sign-off extraction can read a few ps worse than the router's.
set eco_setup_margin 10

# Routing
set route_bottom_layer M2
set route_top_layer M7
set macro_pin_keepout 0.03

# Fill
# A gap takes fill of its neighbours' threshold voltage, so each flavour is listed.
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}

# Speed grade
# A grade's settings change the release's, so they are read last.
# The compact derivative is the grade in another outline, so it reads the grade's settings first, and the spare
# cells' release is the derivative with spare islands, so it reads both.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
    switch -- $::env(FLOW_GRADE) {
        g12 { source flow/settings_g12.tcl }
        g12_compact {
            source flow/settings_g12.tcl
            source flow/settings_g12_compact.tcl
        }
        g12_spares {
            source flow/settings_g12.tcl
            source flow/settings_g12_compact.tcl
            source flow/settings_g12_spares.tcl
        }
        default { error "flow: no settings for the grade $::env(FLOW_GRADE)" }
    }
}
