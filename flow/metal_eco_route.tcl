# Metal-only ECO routing

source flow/settings.tcl
source flow/stage.tcl
source flow/corners.tcl
source flow/metal_eco_settings.tcl
set_thread_count $thread_count
read_corner_libraries
read_db $metal_eco_dir/16_metal_patch.odb
source $platform_dir/setRC.tcl
read_propagated_constraints
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
file mkdir $metal_eco_dir/reports
set block [ord::get_db_block]
set listing [open $metal_eco_dir/changed_nets.txt]
set changed_nets [split [string trim [read $listing]] "\n"]
close $listing
set listing [open $metal_eco_dir/spare_cells.txt]
set spare_cells [split [string trim [read $listing]] "\n"]
close $listing
set cell_count [llength [$block getInsts]]
puts "flow: loaded 16_metal_patch, [llength $changed_nets] changed nets on [llength $spare_cells] spare cells"

# Hold every net outside the change
# The router pushes the wires of other nets aside where a new wire needs the room, as it did to two nets beside a
# crowded pin in a trial of 20 inverter pairs. It keeps FIXED wires of dont_touch nets in place, so every other net
# is held that way for the routing and gets its own wire type and flag back after it.
set changed {}
foreach name $changed_nets { dict set changed $name 1 }
set held {}
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} continue
    lappend held [list $net [$net getWireType] [$net isDoNotTouch]]
    $net setWireType FIXED
    $net setDoNotTouch 1
}
puts "flow: [llength $held] nets outside the change held"

# Route the nets without wires
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -droute_time_limit $metal_eco_route_seconds -output_drc $metal_eco_dir/reports/metal_eco_drc.rpt -verbose 1

# Check antennas and routing rules
set antennas [check_antennas -report_file $metal_eco_dir/reports/antenna_metal_eco.rpt]
puts "flow: $antennas antenna violations after the ECO routing"
detailed_route -check_only -output_drc $metal_eco_dir/reports/metal_eco_check.rpt -verbose 0
set report [open $metal_eco_dir/reports/metal_eco_check.rpt]
set text [read $report]
close $report
set violations [regexp -all -line {^violation type} $text]
puts "flow: $violations routing violations left"
if {$violations} {
    foreach line [lrange [regexp -all -inline -line {^violation type.*$|^\s*srcs:.*$|^\s*bbox.*$} $text] 0 29] {
        puts "flow: [string trim $line]"
    }
    error "flow: the ECO routing left $violations violations beside held wires, so the change needs other pins or spares"
}
foreach entry $held {
    lassign $entry net type touch
    $net setWireType $type
    $net setDoNotTouch $touch
}

# The router may cure an antenna with a repeater, which a metal-only change cannot take
if {[llength [$block getInsts]] != $cell_count} {
    error "flow: the routing went from $cell_count to [llength [$block getInsts]] cells"
}
check_placement -verbose
check_supplies 1

# Save the DEF before extraction, which drops the router's patches
# The database, which make takes for the stage, follows only once the DEF has passed the comparison below.
write_def $metal_eco_dir/16_metal_eco.def

# Split the cells, special nets and nets of a DEF into entries by name
proc def_entries {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set entries {}
    foreach section {COMPONENTS SPECIALNETS NETS} {
        set start [string first "\n$section " $text]
        set end [string first "\nEND $section" $text $start]
        if {$start < 0 || $end < 0} { error "flow: $path has no $section section" }
        set body [string range $text [string first "\n" $text [expr {$start + 1}]] $end]
        set named {}
        foreach entry [lrange [split [string map [list "\n    - " \x01] $body] \x01] 1 end] {
            set name [string range $entry 0 [expr {[string first " " $entry] - 1}]]
            dict set named $name [string trim [string range $entry [string length $name] end]]
        }
        dict set entries $section $named
    }
    return $entries
}

# Hold every other net, the supplies and every cell to the start
# Only the changed nets may differ, and a used spare flip-flop only by its new name.
set start [def_entries $build_dir/$metal_eco_start_stage.def]
set result [def_entries $metal_eco_dir/16_metal_eco.def]
set renames {}
set listing [open $metal_eco_dir/renamed_cells.txt]
foreach line [split [string trim [read $listing]] "\n"] {
    if {$line eq ""} continue
    lassign [split $line " "] old new
    dict set renames $old $new
}
close $listing
set differences 0
set held 0
foreach section {COMPONENTS SPECIALNETS NETS} {
    set before [dict get $start $section]
    set after [dict get $result $section]
    dict for {name text} $before {
        if {$section eq "NETS" && [dict exists $changed $name]} continue
        if {$section eq "NETS"} { incr held }
        set now [expr {[dict exists $renames $name] ? [dict get $renames $name] : $name}]
        if {[dict exists $after $now] && [dict get $after $now] eq $text} continue
        if {$differences < 20} { puts "flow: [string tolower $section] $name differs from $metal_eco_start_stage" }
        incr differences
    }
    foreach name [dict keys $after] {
        if {[dict exists $before $name] || ($section eq "NETS" && [dict exists $changed $name])} continue
        if {$section eq "COMPONENTS" && $name in [dict values $renames]} continue
        if {$differences < 20} { puts "flow: [string tolower $section] $name is not in $metal_eco_start_stage" }
        incr differences
    }
}
if {$differences} { error "flow: $differences cells or nets outside the change differ from $metal_eco_start_stage" }
puts "flow: [dict size [dict get $start COMPONENTS]] cells, [dict size [dict get $start SPECIALNETS]] special nets and\
    $held nets outside the change as in $metal_eco_start_stage"

write_db $metal_eco_dir/16_metal_eco.odb
write_verilog $metal_eco_dir/16_metal_eco.v
puts "flow: saved 16_metal_eco"

# Extract and report
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $metal_eco_dir/16_metal_eco.spef
read_spef $metal_eco_dir/16_metal_eco.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}
set spares [get_cells $spare_cells]
report_checks -path_delay max -scenes slow -through $spares -format full_clock_expanded
report_checks -path_delay min -scenes fast -through $spares -format full_clock_expanded
report_clock_spread mc_clk
report_lanes
report_corners metal_eco
