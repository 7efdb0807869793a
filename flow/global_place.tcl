# Global placement

source flow/settings.tcl
source flow/stage.tcl
load_stage 5_pins
read_checked_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer every port
buffer_ports

# Place for timing
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
check_macros
check_supplies
report_design_area
report_wns
report_tns

save_stage 6_global_place
