# Fill

source flow/settings.tcl
source flow/stage.tcl
load_stage 12_detail_route

# Fill every gap in the rows, decaps first
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies 1

save_stage 13_fill
