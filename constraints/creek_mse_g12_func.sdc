# Creek-MSE 1.2 GHz grade functional mode

set mc_period 833
set lane_period 833
set h_period 2000
set scan_value 0
source [file join [file dirname [info script]] creek_mse_g12.sdc]
