# Port timing of the routed block or of its timing model

source flow/settings.tcl
source scripts/handoff_corners.tcl
set view $::env(HANDOFF_VIEW)
set corner $::env(HANDOFF_CORNER)
set stage $::env(HANDOFF_STAGE)
set out_file $::env(HANDOFF_REPORT)
set corner_libs [corner_libraries $corner]
if {[info commands set_thread_count] ne ""} { set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}] }

# Load the flat layout or the model
if {$view eq "flat"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach lib [concat $corner_libs $macro_libs] { read_liberty $lib }
    read_def $build_dir/$stage.def
    read_spef $build_dir/$stage.spef
} else {
    read_liberty $::env(HANDOFF_LIB)
    read_verilog $::env(HANDOFF_WRAPPER)
    link_design creek_mse_wrapper
}
puts "ports: $view view at the $corner corner"

# Read the constraints without drivers
# The model has no register to refer to, so both views count every port budget from the clock's edge at the pin.
rename source ::real_source
proc source {args} {
    uplevel 1 [list ::real_source {*}$args]
    if {[file tail [lindex $args end]] eq "sdc.tcl"} {
        proc ::at_mean_arrival {clock} { list -clock $clock }
    }
}
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $func_sdc
rename source {}
rename ::real_source source

# Move off the calibration point when asked
# The model's tables are moved onto the flat block at no input slew and the constraints' load, so only another
# slew and load show whether the rest of each table follows the block.
if {[info exists ::env(HANDOFF_INPUT_SLEW)]} {
    set_input_transition $::env(HANDOFF_INPUT_SLEW) [all_inputs -no_clocks]
    set_load $::env(HANDOFF_OUTPUT_LOAD) [all_outputs]
    puts "ports: $::env(HANDOFF_INPUT_SLEW) ps on the data inputs, $::env(HANDOFF_OUTPUT_LOAD) fF on the outputs"
}

# Take the derates off the model
# Its arcs already carry those of the block.
if {$view eq "model"} {
    unset_timing_derate
}

# Report the worst slacks of every port
# Paths under set_max_delay or to asynchronous pins stand apart, since the crossings ignore clock latency, which a
# model cannot.
proc worst_slack {from_or_to port side groups} {
    set ends [find_timing_paths $from_or_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -path_group $groups]
    set slacks [lmap end $ends { get_property $end slack }]
    expr {[llength $slacks] ? [format %.2f [tcl::mathfunc::min {*}$slacks]] : "none"}
}
set clocks {mc_clk lane0_clk lane1_clk hclk}
set out [open $out_file w]
puts $out "# port direction setup_ps hold_ps bounded_ps, $view view, $corner corner, func mode"
set timed 0
foreach name [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    if {$name in $clocks || $name in {VDD VSS}} continue
    set port [get_ports $name]
    set direction [get_property $port direction]
    set from_or_to [expr {$direction eq "input" ? "-from" : "-to"}]
    set row [list $name $direction]
    lappend row [worst_slack $from_or_to $port max $clocks]
    lappend row [worst_slack $from_or_to $port min $clocks]
    lappend row [worst_slack $from_or_to $port max [list {path delay} asynchronous]]
    puts $out [join $row " "]
    incr timed
}
close $out
puts "ports: $timed ports written to $out_file"

# Report the clock latencies
report_clock_latency
