# Worst slacks of one constraint file on the routed layout

source flow/settings.tcl
source scripts/handoff_corners.tcl
set corner $::env(HANDOFF_CORNER)
set stage $::env(HANDOFF_STAGE)
set sdc_file $::env(HANDOFF_SDC)
set corner_libs [corner_libraries $corner]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Load the layout at one corner, as sign-off does
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $corner_libs $macro_libs] { read_liberty $lib }
read_def $build_dir/$stage.def
read_spef $build_dir/$stage.spef

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $sdc_file

# Report the worst paths and the totals
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set endpoints [sta::endpoint_count]
puts [format "slack: %s %s setup %.2f ps hold %.2f ps tns %.2f %.2f ps, %d endpoints" \
    $sdc_file $corner $setup $hold $setup_total $hold_total $endpoints]
