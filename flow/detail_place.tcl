# Detailed placement

source flow/settings.tcl
source flow/stage.tcl
load_stage $detail_place_start
read_checked_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the placed design
global_connect
check_supplies 1
check_macros
check_constraints

# Report timing with ideal clocks
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 3 -format end

save_stage 8_detail_place
write_verilog $build_dir/8_detail_place.v
