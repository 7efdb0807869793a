# Creek-MSE constraints of releases 1.0 and 1.1

# Budgets and bounds
# Both modes read these figures. They are set for the functional periods and must not follow the shift periods.

# Lane window
# Each bit is valid from 110 ps before to 110 ps after its lane clock edge.
set lane_input_max 890
set lane_input_min 110

# Ports on mc_clk
set credit_output_max 400
set write_output_max 450
set ready_input_max 550
set occupancy_input_max 500

# Resets and crossings into mc_clk and the lanes
set reset_bound 1000
set crossing_bound 1000

# Read the constraints common to every grade
source [file join [file dirname [info script]] creek_mse_common.sdc]
