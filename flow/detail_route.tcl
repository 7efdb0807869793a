# Detailed route

source flow/settings.tcl
source flow/stage.tcl
source flow/corners.tcl
load_corner_stage 11_global_route
read_propagated_constraints
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
file mkdir $build_dir/reports

# Route signals on M2 to M7 only, M8 and M9 carry power
# Pin access may still drop to M1.
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $build_dir/reports/route_drc.rpt -verbose 1

# Check antennas and routing rules
set antennas [check_antennas -report_file $build_dir/reports/antenna_detail_route.rpt]
puts "flow: $antennas antenna violations after detailed routing"
detailed_route -check_only -output_drc $build_dir/reports/route_check.rpt -verbose 0
set report [open $build_dir/reports/route_check.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "flow: $violations routing violations left"

save_stage 12_detail_route
