# Creek-MSE functional mode

set mc_period 1000
set lane_period 1000
set h_period 2000
set scan_value 0
source [file join [file dirname [info script]] creek_mse.sdc]
