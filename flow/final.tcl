# Final database, views and reports

source flow/settings.tcl
source flow/stage.tcl
source flow/corners.tcl
load_corner_stage 13_fill
read_propagated_constraints

# Save the database, DEF and netlist before extraction, which drops the router's patches
save_stage 14_final
write_verilog $build_dir/14_final.v

# Extract the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/14_final.spef
read_spef $build_dir/14_final.spef
puts "flow: wrote 14_final.spef"

# Report timing, limits and the clock trees
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
    report_clock_latency -scenes $corner
}
report_clock_spread mc_clk
report_clock_spread hclk
report_lanes

# Count the cells by threshold voltage
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
puts [format "flow: %d cells, %.1f%% SLVT" $cells [expr {100.0 * $slvt / $cells}]]
report_corners final
