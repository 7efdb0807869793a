# Repair of the last violations on the routed database

source flow/settings.tcl
source flow/stage.tcl
source flow/corners.tcl
load_corner_stage 14_final
read_propagated_constraints
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
read_spef $build_dir/14_final.spef
file mkdir $build_dir/reports
report_corners eco_start

# Take out the fill and repair against the extracted wires
# Only the nets that the repair touches are routed again.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
if {$macro_hold_on_branches} {
    repair_hold_on_macro_branches $hold_margin
} else {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental

# Route the changed nets and fill again
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $build_dir/reports/eco_route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $build_dir/reports/antenna_eco.rpt]
puts "flow: $antennas antenna violations after the repair"
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies 1

# Save the views before extraction, which drops the router's patches
save_stage 15_eco
write_verilog $build_dir/15_eco.v

# Extract and report
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/15_eco.spef
read_spef $build_dir/15_eco.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_spread mc_clk
report_lanes
report_corners eco
