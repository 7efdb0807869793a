# Creek-MSE 1.2 GHz grade constraints

# Budgets and bounds
# Both modes read these figures. They are set for the functional periods and must not follow the shift periods.
# Each budget on mc_clk and the lanes keeps its 1.0 share of the 833 ps period, rounded to the picosecond.

# Lane window
# Each bit is valid from 92 ps before to 92 ps after its lane clock edge.
set lane_input_max 741
set lane_input_min 92

# Ports on mc_clk
set credit_output_max 333
set write_output_max 375
set ready_input_max 458
set occupancy_input_max 417

# Resets and crossings into mc_clk and the lanes
# Each bound is one mc_clk period, as at 1.0 GHz.
set reset_bound 833
set crossing_bound 833

# Read the constraints common to every grade
source [file join [file dirname [info script]] creek_mse_common.sdc]

# Gray write pointers into mc_clk
# Each lane's Gray write pointer gets 400 ps of the period, so that the pointer's crossing and its two synchronizer stages stay inside the lane-pin-to-decision latency of 9 mc_clk cycles.
set_max_delay 400 -ignore_clock_latency -from [get_cells {u_lane0.write_gray_q*}] -to [get_clocks mc_clk]
set_max_delay 400 -ignore_clock_latency -from [get_cells {u_lane1.write_gray_q*}] -to [get_clocks mc_clk]
