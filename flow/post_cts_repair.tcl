# Repair after the clock tree

source flow/settings.tcl
source flow/stage.tcl
source flow/corners.tcl
load_corner_stage 9_clock_tree
read_propagated_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
estimate_parasitics -placement
report_corners tree

# Repair slew and load on the new nets
repair_design

# Repair setup at the slow corner, then hold at both
repair_timing -setup -setup_margin $setup_margin
if {$macro_hold_on_branches} {
    repair_hold_on_macro_branches $hold_margin
} else {
    repair_timing -hold -hold_margin $hold_margin
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies 1

# Report the repaired design
estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}
report_clock_spread mc_clk
report_lanes
report_corners post_cts

save_stage 10_post_cts_repair
