# Timing of a routed stage in one mode

source flow/settings.tcl
source flow/stage.tcl
source flow/corners.tcl
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
load_corner_stage $stage

# Read the mode's constraints against the built tree
# Shift mode holds the scan controls by case analysis, as sign-off does.
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? $shift_sdc : $func_sdc}]

# Read the extracted wires where the stage has them
if {[file exists $build_dir/$stage.spef]} {
    read_spef $build_dir/$stage.spef
} else {
    set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
    estimate_parasitics -placement
}

# Report the worst paths and the limits
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Report the worst path from wr_ready at the slow corner
report_checks -path_delay max -scenes slow -from [get_ports wr_ready] -fields {fanout cap slew} -digits 1
set ready_path [find_timing_paths -path_delay max -scenes slow -from [get_ports wr_ready]]
puts [format "timing: %s %s wr_ready worst %.1f ps to %s" $stage $mode [get_property $ready_path slack] \
    [get_full_name [get_property $ready_path endpoint]]]
report_corners "$stage $mode"
