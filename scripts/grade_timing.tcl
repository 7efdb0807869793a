# Grade timing of a layout in one mode and corner

source flow/settings.tcl
source scripts/grade_libraries.tcl
set mode [expr {[info exists ::env(GRADE_MODE)] ? $::env(GRADE_MODE) : "func"}]
set corner [expr {[info exists ::env(GRADE_CORNER)] ? $::env(GRADE_CORNER) : "slow"}]
set def_file [expr {[info exists ::env(GRADE_DEF)] ? $::env(GRADE_DEF) : "$build_dir/15_eco.def"}]
set spef_file [expr {[info exists ::env(GRADE_SPEF)] ? $::env(GRADE_SPEF) : ""}]
set sdc_file [expr {[info exists ::env(GRADE_SDC)] ? $::env(GRADE_SDC) : "constraints/creek_mse_g12_$mode.sdc"}]
set out_root [expr {[info exists ::env(GRADE_OUT)] ? $::env(GRADE_OUT) : "build/g12_timing"}]
set side [expr {$corner eq "fast" ? "min" : "max"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set out_dir $out_root/${mode}_$check
foreach file [list $def_file $sdc_file] {
    if {![file readable $file]} { error "grade: cannot read $file" }
}
if {$corner ni {slow fast}} { error "grade: GRADE_CORNER is slow or fast, not $corner" }
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Load the flat layout at one corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_grade_libraries $corner $out_root/libraries
read_def $def_file
puts "grade: loaded $def_file with the $corner libraries"

# Tell a routed layout from a placed one
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Take a routed layout as having its clock tree, a placed one as not, unless told
set tree_built [expr {[info exists ::env(GRADE_TREE)] ? $::env(GRADE_TREE) : $routed}]

# Choose the parasitics
# A routed layout without a SPEF is extracted once into the output folder, which both corners then read.
source $platform_dir/setRC.tcl
if {$spef_file eq "" && $routed} {
    set spef_file $out_root/[file rootname [file tail $def_file]].spef
    if {![file exists $spef_file] || [file mtime $spef_file] < [file mtime $def_file]} {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spef_file.[pid]
        file rename -force $spef_file.[pid] $spef_file
        puts "grade: extracted $spef_file"
    }
}
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "parasitics from [file tail $spef_file]"
} else {
    set parasitics "parasitics estimated from placement"
}

# Read the constraints
# The port budgets count from a register picked by its clock latency as the wires give it when the
# constraints are read. A SPEF is read again after them, because a load set later is timed wrongly until then.
set ::clock_tree_built $tree_built
read_sdc $sdc_file
if {$spef_file ne ""} {
    read_spef $spef_file
} else {
    if {$tree_built} {
        set_wire_rc -clock -layer $clock_wire_layer
        set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
    } else {
        set_routing_layers -signal $signal_layers -clock $clock_layers
    }
    estimate_parasitics -placement
}
puts "grade: $mode $check at $corner, constraints $sdc_file, $parasitics, clock tree built $tree_built"

# Classify pins and paths
proc ps {seconds} { expr {$seconds * 1e12} }

proc instance_name {pin} {
    if {[$pin is_top_level_port]} { return "" }
    get_full_name [$pin instance]
}

proc master_of {pin} {
    if {[$pin is_top_level_port]} { return "" }
    get_property [$pin instance] ref_name
}

proc unit_of {name} {
    if {[regexp {^([^./]+)\.} $name -> unit]} { return $unit }
    return ""
}

proc is_buffer {master} { regexp {^(BUF|INV|HB)} $master }

# Name a register or pin without its bit indices and the synthesis suffix
proc name_stem {name} {
    regsub {\$_[A-Za-z0-9_]+_} $name {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    return $name
}

# Count the cell inputs that a net reaches through buffers and inverters
set load_counts [dict create]
proc load_count {net} {
    global load_counts
    set key [get_full_name $net]
    if {[dict exists $load_counts $key]} { return [dict get $load_counts $key] }
    dict set load_counts $key 0
    set count 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set master [get_property [$pin instance] ref_name]
        if {[is_buffer $master]} {
            foreach out [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $out]
                if {$next ni {"" NULL}} { incr count [load_count $next] }
            }
        } else {
            incr count
        }
    }
    dict set load_counts $key $count
    return $count
}

set reset_ports {mc_rst_n lane0_rst_n lane1_rst_n hresetn}

# Kind of an endpoint, from its pin and path
proc path_kind {end start_pin end_pin} {
    global reset_ports
    set role [$end check_role]
    if {[$end_pin is_top_level_port]} { return "output port" }
    if {[$start_pin is_top_level_port] && [get_full_name $start_pin] in $reset_ports} { return "reset" }
    if {$role in {recovery removal}} { return "reset $role" }
    set master [master_of $end_pin]
    set pin_name [get_property $end_pin lib_pin_name]
    if {[[[sta::sta_to_db_inst [$end_pin instance]] getMaster] isBlock]} { return "macro pin" }
    if {[string match ICG* $master]} { return "clock-gate enable" }
    if {[$end is_gated_clock]} { return "clock gating" }
    if {[$end is_path_delay]} { return "crossing" }
    if {$pin_name eq "SI"} { return "scan in" }
    return "register D"
}

# Clock pin of the launching register, or the port itself
proc launch_pin {end start_pin} {
    if {[$start_pin is_top_level_port]} { return $start_pin }
    set pins [[$end path] pins]
    set clock_pin [lindex $pins [expr {[lsearch -exact $pins $start_pin] + 1}]]
    if {$clock_pin eq "" || [instance_name $clock_pin] ne [instance_name $start_pin]} { return "" }
    return $clock_pin
}

# Clock arrival at a launching register, or the input's arrival at a port
# Pin arrivals are asked only after the path ends are read, since a timing query can free them.
proc launch_arrival {pin} {
    global side
    if {$pin eq ""} { return 0.0 }
    set rise [get_property $pin arrival_${side}_rise]
    set fall [get_property $pin arrival_${side}_fall]
    expr {[string is double -strict $rise] ? $rise : $fall}
}

# Break a path into its clock and data parts
proc path_parts {end} {
    set points [get_property $end points]
    set first [lindex $points 0]
    set first_time [get_property $first arrival]
    set previous_pin [get_property $first pin]
    set previous_time [get_property $first arrival]
    set cells {}
    set wires {}
    set widest 0
    set widest_net ""
    set levels 0
    set buffers 0
    set buffer_delay 0.0
    set hold_buffers 0
    set hold_delay 0.0
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        set delay [expr {$time - $previous_time}]
        set instance [instance_name $pin]
        if {$instance ne "" && $instance eq [instance_name $previous_pin]} {
            set master [master_of $pin]
            lappend cells [list $delay $instance $master]
            incr levels
            if {[is_buffer $master]} {
                incr buffers
                set buffer_delay [expr {$buffer_delay + $delay}]
            }
            if {[regexp {^hold[0-9]+$} $instance]} {
                incr hold_buffers
                set hold_delay [expr {$hold_delay + $delay}]
            }
        } else {
            lappend wires [list $delay [get_full_name $pin]]
            set net [get_nets -quiet -of_objects $previous_pin]
            if {$net ni {"" NULL}} {
                set loads [load_count $net]
                if {$loads > $widest} {
                    set widest $loads
                    set widest_net [get_full_name $net]
                }
            }
        }
        set previous_pin $pin
        set previous_time $time
    }
    set capture [ps [$end target_clk_delay]]
    dict create launch_pin [launch_pin $end [get_property $first pin]] first_time $first_time capture $capture margin [ps [$end margin]] \
        cells $cells wires $wires levels $levels buffers $buffers buffer_delay $buffer_delay \
        hold_buffers $hold_buffers hold_delay $hold_delay widest $widest widest_net $widest_net \
        arrival [ps [$end data_arrival_time]] required [ps [$end data_required_time]]
}

# Fields of a path's parts
set part_fields {launch_ps start_ps capture_ps check_ps levels cells_ps buffers buffers_ps hold_buffers hold_ps
    wires_ps widest_net widest_loads largest_cells largest_wires}
proc part_values {parts} {
    dict with parts {
        set cell_sum [tcl::mathop::+ 0 {*}[lmap cell $cells { lindex $cell 0 }]]
        set wire_sum [tcl::mathop::+ 0 {*}[lmap wire $wires { lindex $wire 0 }]]
        set largest_cells [lmap cell [lrange [lsort -real -decreasing -index 0 $cells] 0 2] { format "%.1f %s (%s)" {*}$cell }]
        set largest_wires [lmap wire [lrange [lsort -real -decreasing -index 0 $wires] 0 1] { format "%.1f to %s" {*}$wire }]
        list [format %.1f $launch] [format %.1f $start_delay] [format %.1f $capture] [format %.1f $margin] $levels \
            [format %.1f $cell_sum] $buffers [format %.1f $buffer_delay] $hold_buffers [format %.1f $hold_delay] \
            [format %.1f $wire_sum] $widest_net $widest [join $largest_cells {, }] [join $largest_wires {, }]
    }
}

# Collect the worst path of every endpoint short of zero
set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0]
puts "grade: [llength $ends] $check paths found, describing them"
set rows {}
foreach end $ends {
    set slack [get_property $end slack]
    if {$slack >= 0} continue
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set clock [$end target_clk]
    set clock_name [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
    set start_clock [get_property $end startpoint_clock]
    set start_clock_name [expr {$start_clock eq "" || $start_clock eq "NULL" ? "none" : [get_name $start_clock]}]
    set start_name [get_full_name $start_pin]
    set end_name [get_full_name $end_pin]
    set unit [unit_of $end_name]
    if {$unit eq ""} { set unit [unit_of $start_name] }
    if {$unit eq ""} { set unit ports }
    set parts [path_parts $end]
    set kind [path_kind $end $start_pin $end_pin]
    lappend rows [list $slack $clock_name $unit $kind $start_clock_name $start_name $end_name $parts $start_pin $end_pin]
}
set rows [lsort -real -index 0 $rows]
puts "grade: [llength $rows] $check endpoints short of zero"

# Add each path's launch clock
set rows [lmap row $rows {
    set parts [lindex $row 7]
    set launch [launch_arrival [dict get $parts launch_pin]]
    dict set parts launch $launch
    dict set parts start_delay [expr {[dict get $parts first_time] - $launch}]
    dict unset parts launch_pin
    lset row 7 $parts
    set row
}]

# Tell a word-wide control from data
# A register D whose worst path starts at the same pin as the worst paths of control_bits or more
# bits of its register, itself included, is counted as an enable or select.
set control_bits 8
set shared [dict create]
foreach row $rows {
    lassign $row - - - kind - start end
    if {$kind eq "register D"} { dict incr shared [list [name_stem $end] $start] }
}
set rows [lmap row $rows {
    lassign $row - - - kind - start end
    if {$kind eq "register D" && [dict get $shared [list [name_stem $end] $start]] >= $control_bits} {
        lset row 3 "enable or select"
    }
    set row
}]

# Write every endpoint short of zero
set csv [open $out_dir/endpoints.csv w]
puts $csv "# Written by scripts/grade_timing.tcl: $check endpoints short of zero, $mode mode, $corner corner, [file tail $def_file], ps"
puts $csv "slack_ps,clock,unit,kind,launch_clock,startpoint,endpoint"
foreach row $rows {
    lassign $row slack clock unit kind start_clock start end
    puts $csv [format "%.1f,%s,%s,%s,%s,%s,%s" $slack $clock $unit $kind $start_clock $start $end]
}
close $csv

# Group by clock, unit and kind, and within a group by endpoint name
set groups [dict create]
foreach row $rows {
    lassign $row slack clock unit kind start_clock start end parts
    set key [list $clock $unit $kind]
    set stem [name_stem $end]
    if {![dict exists $groups $key $stem]} {
        dict set groups $key $stem [dict create count 0 worst $row starts {}]
    }
    dict with groups $key $stem {
        incr count
        dict incr starts [name_stem $start]
    }
}

# Write the groups with the worst path of each endpoint name
set tsv [open $out_dir/groups.tsv w]
puts $tsv "# Written by scripts/grade_timing.tcl: $check groups of $mode mode, $corner corner, [file tail $def_file], ps"
puts $tsv [join [concat {check mode clock unit kind endpoint_name endpoints worst_slack_ps startpoint endpoint starts} $part_fields] \t]
dict for {key stems} $groups {
    lassign $key clock unit kind
    dict for {stem group} $stems {
        set row [dict get $group worst]
        set starts [lsort -integer -decreasing -stride 2 -index 1 [dict get $group starts]]
        set start_list [join [lmap {name count} [lrange $starts 0 7] { format "%s %d" $name $count }] {, }]
        puts $tsv [join [concat [list $check $mode $clock $unit $kind $stem [dict get $group count] [format %.1f [lindex $row 0]] \
            [lindex $row 5] [lindex $row 6] $start_list] [part_values [lindex $row 7]]] \t]
    }
}
close $tsv

# Report the worst path of each endpoint name in full
# Path ends from an earlier search are freed by the next one, so only pins are kept between searches.
set paths_file [open $out_dir/paths.txt w]
puts $paths_file "# Written by scripts/grade_timing.tcl: worst $check path of each endpoint name short of zero, $mode mode, $corner corner, [file tail $def_file]"
dict for {key stems} $groups {
    dict for {stem group} $stems {
        set row [dict get $group worst]
        set start_pin [lindex $row 8]
        set end_pin [lindex $row 9]
        set from [expr {[$start_pin is_top_level_port] ? [list -from $start_pin] : [list -from [$start_pin instance]]}]
        sta::redirect_string_begin
        report_checks -path_delay $side {*}$from -to $end_pin -format full_clock_expanded -fields {input_pins fanout} -digits 1
        set text [sta::redirect_string_end]
        puts $paths_file "\n# [join $key {, }], $stem\n$text"
    }
}
close $paths_file

# Summarize the crossings and other bounded paths, met or not
# Each search frees the path ends of the one before, so each is read before the next.
if {$side eq "max"} {
    set crossings [dict create]
    foreach search [list [list -path_group [list {path delay}]] [list -from [get_ports $reset_ports]]] {
        foreach end [find_timing_paths -path_delay max {*}$search -group_path_count 10000000 -endpoint_path_count 1] {
            set start_pin [get_property $end startpoint]
            set start_clock [get_property $end startpoint_clock]
            set from [expr {$start_clock eq "" || $start_clock eq "NULL" ? "ports" : [get_name $start_clock]}]
            set clock [$end target_clk]
            set into [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
            set slack [get_property $end slack]
            set delay [ps [$end data_arrival_time]]
            set bound [format %.0f [expr {$delay + $slack + [ps [$end margin]]}]]
            set key [list $from $into $bound [name_stem [get_full_name $start_pin]]]
            if {![dict exists $crossings $key]} {
                dict set crossings $key [dict create count 0 short 0 worst Inf longest 0 worst_end ""]
            }
            dict with crossings $key {
                incr count
                if {$slack < 0} { incr short }
                set longest [expr {max($longest, $delay)}]
                if {$slack < $worst} {
                    set worst $slack
                    set worst_end [get_full_name [get_property $end endpoint]]
                }
            }
        }
    }
    set tsv [open $out_dir/crossings.tsv w]
    puts $tsv "# Written by scripts/grade_timing.tcl: bounded paths by launch, capture, bound and start name, $mode mode, $corner corner, [file tail $def_file], ps"
    puts $tsv [join {from into bound_ps startpoint_name endpoints short worst_slack_ps longest_data_ps worst_endpoint} \t]
    dict for {key crossing} $crossings {
        dict with crossing {
            puts $tsv [join [concat $key [list $count $short [format %.1f $worst] [format %.1f $longest] $worst_end]] \t]
        }
    }
    close $tsv
}

# Write the worst path and the near endpoints of every path group, short or not
set margins {0 25 50}
set tsv [open $out_dir/path_groups.tsv w]
puts $tsv "# Written by scripts/grade_timing.tcl: worst $check path of each path group, $mode mode, $corner corner, [file tail $def_file], ps"
puts $tsv [join [concat {path_group worst_slack_ps startpoint endpoint} [lmap margin $margins { format "under_%d" $margin }]] \t]
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set near [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 10000000 -endpoint_path_count 1 \
        -slack_max [lindex $margins end]]
    if {![llength $near]} {
        set near [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1]
    }
    if {![llength $near]} continue
    set slacks [lmap end $near { get_property $end slack }]
    set worst [lindex $near [lindex [lsort -real -indices $slacks] 0]]
    set counts [lmap margin $margins { tcl::mathop::+ 0 {*}[lmap slack $slacks { expr {$slack < $margin} }] }]
    puts $tsv [join [concat [list $group [format %.1f [get_property $worst slack]] [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]] $counts] \t]
}
close $tsv

# Report the totals
foreach clock [concat [lmap clock [all_clocks] { get_name $clock }] none] {
    set short [llength [lsearch -all -index 1 -exact $rows $clock]]
    if {!$short} continue
    set worst [lindex [lsearch -inline -index 1 -exact $rows $clock] 0]
    puts [format "grade: %s %s %s into %s: %d endpoints short, worst %.1f ps" $mode $check $corner $clock $short $worst]
}
set worst [expr {[llength $rows] ? [lindex $rows 0 0] : [sta::time_sta_ui [sta::worst_slack_cmd $side]]}]
puts [format "grade: %s %s at %s worst %.1f ps, %d endpoints short of zero" $mode $check $corner $worst [llength $rows]]
puts "grade: wrote $out_dir/endpoints.csv, groups.tsv, paths.txt"
