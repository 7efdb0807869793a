# Creek-MSE constraints common to every grade and mode

# Clocks
create_clock -name mc_clk -period $mc_period [get_ports mc_clk]
create_clock -name lane0_clk -period $lane_period [get_ports lane0_clk]
create_clock -name lane1_clk -period $lane_period [get_ports lane1_clk]
create_clock -name hclk -period $h_period [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
if {[info exists ::scan_controls_free] && $::scan_controls_free} {
    # Leave the scan controls free during layout so that repair sees shift paths too.
    # They settle long before a capture edge, so only their own buffer trees are timed.
    set_input_delay -clock mc_clk -max 0 [get_ports {scan_en test_mode}]
    set_input_delay -clock mc_clk -min 0 [get_ports {scan_en test_mode}]
} else {
    # Hold the scan controls at the mode's values
    set_case_analysis $scan_value [get_ports scan_en]
    set_case_analysis $scan_value [get_ports test_mode]
}

# Environment of every port
# Timing views for a parent leave the drivers out, because the parent times its own.
if {!([info exists ::timing_view] && $::timing_view)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x64}]

source /opt/signoff/sdc.tcl

# Lane 0 and lane 1 inputs
# Each bit is valid within the lane window around its lane clock edge, counted at the pins.
# Shift mode carries no lane data and counts from the mean clock arrival like every other port.
if {$scan_value} {
    set lane0_outside [at_mean_arrival lane0_clk]
    set lane1_outside [at_mean_arrival lane1_clk]
} else {
    set lane0_outside {-clock lane0_clk}
    set lane1_outside {-clock lane1_clk}
}
set_input_delay {*}$lane0_outside -max $lane_input_max [get_ports {lane0_valid lane0_data*}]
set_input_delay {*}$lane0_outside -min $lane_input_min [get_ports {lane0_valid lane0_data*}]
set_input_delay {*}$lane1_outside -max $lane_input_max [get_ports {lane1_valid lane1_data*}]
set_input_delay {*}$lane1_outside -min $lane_input_min [get_ports {lane1_valid lane1_data*}]

# Lane credits
set mc_outside [at_mean_arrival mc_clk]
set_output_delay {*}$mc_outside -max $credit_output_max [get_ports {lane0_credit lane1_credit}]
set_output_delay {*}$mc_outside -min 0 [get_ports {lane0_credit lane1_credit}]

# Write port
set_output_delay {*}$mc_outside -max $write_output_max [get_ports {wr_valid wr_data* wr_cmd*}]
set_output_delay {*}$mc_outside -min 0 [get_ports {wr_valid wr_data* wr_cmd*}]
set_input_delay {*}$mc_outside -max $ready_input_max [get_ports wr_ready]
set_input_delay {*}$mc_outside -min 0 [get_ports wr_ready]

# Scheduler occupancy
set_input_delay {*}$mc_outside -max $occupancy_input_max [get_ports sched_occupancy*]
set_input_delay {*}$mc_outside -min 0 [get_ports sched_occupancy*]

# AHB-Lite subordinate
set h_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$h_outside -max 900 $ahb_inputs
set_input_delay {*}$h_outside -min 0 $ahb_inputs
set_output_delay {*}$h_outside -max 800 [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$h_outside -min 0 [get_ports {hrdata* hreadyout hresp}]

# Scan chains
# Chains 0 to 4 shift on mc_clk, 5 on lane0_clk, 6 on lane1_clk and 7 on hclk.
foreach {chain clock} {0 mc_clk 1 mc_clk 2 mc_clk 3 mc_clk 4 mc_clk 5 lane0_clk 6 lane1_clk 7 hclk} {
    set chain_outside [at_mean_arrival $clock]
    set_input_delay {*}$chain_outside -max 200 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_outside -max 200 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# Asynchronous resets
# Each reset is asserted at its pin without a clock and released through its own synchronizer, so only a bound on the wire is needed.
set reset_ports [get_ports {mc_rst_n lane0_rst_n lane1_rst_n hresetn}]
set_max_delay $reset_bound -from $reset_ports
set_false_path -hold -from $reset_ports

# Crossings between lane 0 and mc_clk
# The Gray write pointer, the FIFO clear handshake and the mc reset pass through two-flop synchronizers, and the FIFO words are read only once the pointer shows them.
# One destination period on these paths keeps the pointer bits and the words in step.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks lane0_clk] -to [get_clocks mc_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks mc_clk] -to [get_clocks lane0_clk]
# Hold between unrelated clocks is left to the synchronizers.
set_false_path -hold -from [get_clocks lane0_clk] -to [get_clocks mc_clk]
set_false_path -hold -from [get_clocks mc_clk] -to [get_clocks lane0_clk]

# Crossings between lane 1 and mc_clk
# Lane 1 has the same FIFO and is bounded alike.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks lane1_clk] -to [get_clocks mc_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks mc_clk] -to [get_clocks lane1_clk]
# Hold between unrelated clocks is left to the synchronizers.
set_false_path -hold -from [get_clocks lane1_clk] -to [get_clocks mc_clk]
set_false_path -hold -from [get_clocks mc_clk] -to [get_clocks lane1_clk]

# Crossings between hclk and mc_clk
# Register writes and counter snapshots cross by a request and acknowledge handshake whose data is held until the far side has taken it.
# Each direction is bounded by one period of the capturing clock, which also covers held words read onto hrdata.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks mc_clk]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks mc_clk] -to [get_clocks hclk]
# Hold between unrelated clocks is left to the handshake synchronizers.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks mc_clk]
set_false_path -hold -from [get_clocks mc_clk] -to [get_clocks hclk]
