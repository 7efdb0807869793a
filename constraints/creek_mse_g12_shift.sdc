# Creek-MSE 1.2 GHz grade scan shift mode

# Shift every clock at 100 MHz
set mc_period 10000
set lane_period 10000
set h_period 10000
set scan_value 1
source [file join [file dirname [info script]] creek_mse_g12.sdc]
