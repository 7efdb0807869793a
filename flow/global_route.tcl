# Global route

source flow/settings.tcl
source flow/stage.tcl
source flow/corners.tcl
load_corner_stage 10_post_cts_repair
read_propagated_constraints
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
file mkdir $build_dir/reports

# Keep M5 off the pin edge of every SRAM
# Where a pin edge falls on an M5 track the router drops vias onto the 24 nm pins, and their M4 landings break
# spacing to the neighbouring pins. Without M5 there it enters each pin on M4.
set block [ord::get_db_block]
set keepout_layer [[[ord::get_db] getTech] findLayer M5]
set keepout [ord::microns_to_dbu $macro_pin_keepout]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set edges [lsort -unique [lmap iterm [$inst getITerms] {
        expr {[$iterm getSigType] eq "SIGNAL" ? [list [[$iterm getBBox] xMin] [[$iterm getBBox] xMax]] : [continue]}
    }]]
    if {[llength $edges] != 1} { error "flow: [$inst getName] has its signal pins on more than one edge" }
    lassign [lindex $edges 0] pin_west pin_east
    set box [$inst getBBox]
    odb::dbObstruction_create $block $keepout_layer [expr {$pin_west - $keepout}] [$box yMin] [expr {$pin_east + $keepout}] [$box yMax]
}
puts "flow: M5 kept off the pin edges of the SRAMs"

# Route, and stop on any overflow
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners global_route

# Repair timing on the routes, rerouting the nets that change
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
if {$macro_hold_on_branches} {
    repair_hold_on_macro_branches $hold_margin
} else {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental

# Check the routes
check_placement -verbose
global_connect
check_supplies 1
set antennas [check_antennas -report_file $build_dir/reports/antenna_global_route.rpt]
puts "flow: $antennas antenna violations on the global routes"

# Report the repaired design
estimate_parasitics -global_routing
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}
report_clock_spread mc_clk
report_lanes
report_corners global_route_repaired

save_stage 11_global_route
