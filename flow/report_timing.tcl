# Timing of the placed design in one mode

source flow/settings.tcl
source flow/stage.tcl
load_stage 8_detail_place
set mode $::env(TIMING_MODE)
read_sdc [expr {$mode eq "shift" ? $shift_sdc : $func_sdc}]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Report the worst paths of each clock
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Report the worst path from wr_ready, which arrives late and enables the egress registers
report_checks -path_delay max -from [get_ports wr_ready] -fields {fanout cap slew} -digits 1
set ready_path [find_timing_paths -path_delay max -from [get_ports wr_ready]]
puts [format "timing: %s wr_ready worst %.1f ps to %s" $mode [get_property $ready_path slack] \
    [get_full_name [get_property $ready_path endpoint]]]

# Summarize the setup slack and the cell mix
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    incr cells
    if {[string match *_SL $master]} { incr slvt }
}
puts [format "timing: %s wns %.1f ps tns %.1f ps, %d cells, %.1f%% SLVT" \
    $mode [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    $cells [expr {100.0 * $slvt / $cells}]]
