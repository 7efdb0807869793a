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

# Group the failing setup ends by the unit that holds them
# A unit is the first two levels of the endpoint's name with indices folded, and each row names its worst path.
proc unit_of {pin} {
    if {[$pin is_top_level_port]} { return "ports" }
    set name [regsub -all {\[[0-9]+\]} [get_full_name [$pin instance]] {[*]}]
    set parts [split $name .]
    join [lrange $parts 0 [expr {[llength $parts] > 2 ? 1 : 0}]] .
}
set limit [expr {[info exists ::env(TIMING_GROUP_SLACK)] ? $::env(TIMING_GROUP_SLACK) : 0}]
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit] {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set key [list [get_property [get_property $path endpoint_clock] full_name] [unit_of $end]]
    set slack [get_property $path slack]
    if {![dict exists $groups $key] || $slack < [lindex [dict get $groups $key] 1]} {
        set count [expr {[dict exists $groups $key] ? [lindex [dict get $groups $key] 0] : 0}]
        dict set groups $key [list $count $slack [get_full_name $start] [get_full_name $end]]
    }
    dict set groups $key [lreplace [dict get $groups $key] 0 0 [expr {[lindex [dict get $groups $key] 0] + 1}]]
}
file mkdir $build_dir/reports
set table [open $build_dir/reports/timing_units_$mode.txt w]
puts $table [format "%-10s %-28s %6s %9s  %s" clock unit ends "worst ps" "worst path"]
foreach {key row} [lsort -stride 2 -real -index {1 1} $groups] {
    lassign $key clock unit
    lassign $row count slack start end
    puts $table [format "%-10s %-28s %6d %9.1f  %s -> %s" $clock $unit $count $slack $start $end]
    puts [format "timing: %s %s %s %d ends under %s ps, worst %.1f ps" $mode $clock $unit $count $limit $slack]
}
close $table
puts "timing: $mode wrote $build_dir/reports/timing_units_$mode.txt"
