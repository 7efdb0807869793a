# Well taps

source flow/settings.tcl
source flow/stage.tcl
load_stage 3_power_grid

# Insert taps and end caps on every row
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
global_connect

save_stage 4_taps
