# Functional ECO: route, fill and extract the patched database

source flow/settings.tcl
source flow/stage.tcl
source flow/corners.tcl
source flow/eco_settings.tcl
set_thread_count $thread_count
read_corner_libraries
read_db $eco_dir/16_eco_patch.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_placement
read_propagated_constraints
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
file mkdir $eco_dir/reports
puts "flow: loaded 16_eco_patch"

# Route the nets without wires
# The router takes only the nets that the patch left unwired, on the layers of the 1.0 routing.
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $eco_dir/reports/eco_route_drc.rpt -verbose 1

# Check antennas and routing rules
set antennas [check_antennas -report_file $eco_dir/reports/antenna_eco_route.rpt]
puts "flow: $antennas antenna violations after the ECO routing"
detailed_route -check_only -output_drc $eco_dir/reports/eco_route_check.rpt -verbose 0
set report [open $eco_dir/reports/eco_route_check.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "flow: $violations routing violations left"

# Fill the gaps again, decaps first
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies 1

# Save the views before extraction, which drops the router's patches
write_db $eco_dir/17_eco_route.odb
write_def $eco_dir/17_eco_route.def
write_verilog $eco_dir/17_eco_route.v
puts "flow: saved 17_eco_route"

# Extract and report
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/17_eco_route.spef
read_spef $eco_dir/17_eco_route.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}
report_checks -path_delay max -scenes slow -through [get_cells eco_release_*] -format full_clock_expanded
report_checks -path_delay min -scenes fast -through [get_cells eco_release_*] -format full_clock_expanded
report_clock_spread mc_clk
report_lanes
report_corners eco_route
