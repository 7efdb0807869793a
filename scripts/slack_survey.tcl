# Setup slack survey at the slow corner

source flow/settings.tcl
set stage [expr {[info exists ::env(SURVEY_STAGE)] ? $::env(SURVEY_STAGE) : "15_eco"}]
set out_dir [expr {[info exists ::env(SURVEY_DIR)] ? $::env(SURVEY_DIR) : "build/survey"}]
set clock_name [expr {[info exists ::env(SURVEY_CLOCK)] ? $::env(SURVEY_CLOCK) : "mc_clk"}]
set periods [expr {[info exists ::env(SURVEY_PERIODS)] ? $::env(SURVEY_PERIODS) : "833 909"}]
set bin_width 50
if {![file readable $build_dir/$stage.def]} { error "survey: cannot read $build_dir/$stage.def" }
file mkdir $out_dir
set_thread_count $thread_count

# Load the flat layout at the slow corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_def $build_dir/$stage.def
puts "survey: loaded $build_dir/$stage.def with the slow libraries"

# Extract the routed wires afresh from the DEF and read them back
# setRC.tcl gives the via resistances, which the technology LEF lacks.
set spef $out_dir/${stage}_slow.spef
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef
puts "survey: extracted $spef"

# Read the functional constraints against the built tree
# The port budgets count from a reference register that the constraints pick from the clock latencies as they
# stand when read, so the wires come first. The SPEF is then read again, because a load set after it is not
# timed right until it is.
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $spef
puts "survey: constraints $func_sdc"

# Classify pins and paths
proc is_port {pin} { $pin is_top_level_port }

proc unit_of_pin {pin} {
    if {[is_port $pin]} { return "" }
    set name [get_full_name [$pin instance]]
    if {[regexp {^([^.]+)\.} $name -> unit]} { return $unit }
    return top
}

proc is_macro_pin {pin} {
    global macro_masters
    expr {![is_port $pin] && [get_property [$pin instance] ref_name] in $macro_masters}
}

proc is_gate_enable {pin} {
    expr {![is_port $pin] && [string match ICG* [get_property [$pin instance] ref_name]]
          && [get_property $pin lib_pin_name] in {ENA SE}}
}

# A path that touches a macro counts as an SRAM access, one into a gate's enable as a gate enable,
# one from or to a port as a port budget. The reset synchronizers' own reset pins count apart.
proc path_kind {start end} {
    if {[is_macro_pin $end]} { return "SRAM input" }
    if {[is_macro_pin $start]} { return "SRAM output" }
    if {![is_port $end] && [get_property $end lib_pin_name] in {RESETN SETN}} { return "reset recovery" }
    if {[is_gate_enable $end]} { return "clock-gate enable" }
    if {[is_port $start] || [is_port $end]} { return "port budget" }
    return "register to register"
}

proc path_unit {start end} {
    set unit [unit_of_pin $end]
    if {$unit eq ""} { set unit [unit_of_pin $start] }
    if {$unit eq ""} { set unit ports }
    return $unit
}

proc ps {seconds} { expr {$seconds * 1e12} }

# Collect the worst path of every endpoint of the clock
set clock_period [get_property [get_clocks $clock_name] period]
set ends [find_timing_paths -path_delay max -path_group $clock_name -group_path_count 10000000 -endpoint_path_count 1]
if {![llength $ends]} { error "survey: no setup paths in the $clock_name group" }
set rows {}
foreach path $ends {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set scan_in [expr {![is_port $end] && [get_property $end lib_pin_name] eq "SI"}]
    lappend rows [list [get_property $path slack] [path_unit $start $end] [path_kind $start $end] $scan_in \
        [get_full_name $start] [get_full_name $end] $start $end]
}
puts "survey: [llength $rows] $clock_name setup endpoints"

# Write every endpoint
set csv [open $out_dir/slack_survey_endpoints.csv w]
puts $csv "# Written by scripts/slack_survey.tcl: worst setup path of each $clock_name endpoint of $stage, slow corner, ps"
puts $csv "slack_ps,unit,kind,scan_in,startpoint,endpoint"
foreach row $rows {
    lassign $row slack unit kind scan_in start end
    puts $csv [format "%.1f,%s,%s,%d,%s,%s" $slack $unit $kind $scan_in $start $end]
}
close $csv

set report [open $out_dir/slack_survey.txt w]
proc out {line} {
    global report
    puts $report $line
}

# Header
set needs [lmap period $periods { expr {round($clock_period - $period)} }]
set worst [lindex [lsort -real -index 0 $rows] 0]
out "Setup slack survey of $stage at the slow corner, written by scripts/slack_survey.tcl"
out "Libraries SS for cells, the macros' typical views, parasitics extracted from $stage.def, constraints $func_sdc"
out [format "%s: %d endpoints, worst %.1f ps at %s" $clock_name [llength $rows] [lindex $worst 0] [lindex $worst 5]]
puts [format "survey: %s worst setup slack %.1f ps at %s" $clock_name [lindex $worst 0] [lindex $worst 5]]
foreach group [sta::path_group_names] {
    if {$group in {unconstrained asynchronous}} continue
    set paths [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1]
    if {![llength $paths]} continue
    set path [lindex $paths 0]
    out [format "  worst in group %-12s %8.1f ps at %s" $group [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
out ""

# Histogram in 50 ps bins
set bins {}
set scan_bins {}
foreach row $rows {
    set bin [expr {int(floor([lindex $row 0] / $bin_width))}]
    dict incr bins $bin
    if {[lindex $row 3]} { dict incr scan_bins $bin }
}
set low [tcl::mathfunc::min {*}[dict keys $bins]]
set high [tcl::mathfunc::max {*}[dict keys $bins]]
out "Setup endpoint slack of $clock_name, $bin_width ps bins (scan-in pins are among the endpoints and counted apart)"
out [format "  %-14s %9s %11s %9s" "slack, ps" endpoints cumulative "scan-in"]
set total 0
for {set bin $low} {$bin <= $high} {incr bin} {
    set count [expr {[dict exists $bins $bin] ? [dict get $bins $bin] : 0}]
    set scan [expr {[dict exists $scan_bins $bin] ? [dict get $scan_bins $bin] : 0}]
    incr total $count
    out [format "  %5d to %5d %9d %11d %9d" [expr {$bin * $bin_width}] [expr {($bin + 1) * $bin_width}] $count $total $scan]
}
out ""

# Endpoints short of each period
foreach period $periods need $needs {
    set count 0
    foreach row $rows { if {[lindex $row 0] < $need} { incr count } }
    out [format "At %d ps, %d endpoints have less than %d ps of slack" $period $count $need]
    puts [format "survey: %d endpoints under %d ps, for a period of %d ps" $count $need $period]
}
out ""

# Name a register or pin without its bit indices and the synthesis suffix
proc name_stem {name} {
    regsub {\$_[A-Za-z0-9_]+_} $name {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    return $name
}

# Count the most frequent names of one group
proc top_names {names count} {
    set tally {}
    foreach name $names { dict incr tally $name }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $tally]
    join [lmap {name number} [lrange $ranked 0 [expr {2 * $count - 1}]] { format "%s %d" $name $number }] {, }
}

# Group the endpoints short of the tightest period by unit and kind
set need [tcl::mathfunc::max {*}$needs]
set loose [tcl::mathfunc::min {*}$needs]
set groups {}
set starts {}
set stems {}
foreach row [lsort -real -index 0 $rows] {
    lassign $row slack unit kind
    if {$slack >= $need} break
    set key [list $unit $kind]
    if {![dict exists $groups $key]} { dict set groups $key [dict create worst $row under_tight 0 under_loose 0] }
    dict with groups $key {
        incr under_tight
        if {$slack < $loose} { incr under_loose }
    }
    set stem [name_stem [lindex $row 5]]
    dict lappend starts $key [name_stem [lindex $row 4]]
    if {![dict exists $stems $key $stem]} { dict set stems $key $stem [list 0 $row] }
    dict set stems $key $stem [lreplace [dict get $stems $key $stem] 0 0 [expr {[lindex [dict get $stems $key $stem] 0] + 1}]]
}
out "Endpoints under $need ps by unit and kind, worst first (under $loose ps in the third column)"
out [format "  %-10s %-21s %6s %6s %9s  %s" unit kind <$need <$loose "worst, ps" "worst endpoint"]
dict for {key group} $groups {
    lassign $key unit kind
    set row [dict get $group worst]
    out [format "  %-10s %-21s %6d %6d %9.1f  %s" $unit $kind [dict get $group under_tight] [dict get $group under_loose] \
        [lindex $row 0] [lindex $row 5]]
}
foreach index {1 2} title {unit kind} {
    set sums {}
    dict for {key group} $groups { dict incr sums [lindex $key [expr {$index - 1}]] [dict get $group under_tight] }
    out "  by $title: [join [lmap {name count} $sums { format "%s %d" $name $count }] {, }]"
}
out ""

# Break a path report into its clock and data parts
# Each pin line gives its own delay. A line on the same instance as the line before is a cell arc,
# any other a wire. The repair names its hold buffers holdN, which is how they are told apart.
proc path_parts {text start_name} {
    set pins {}
    set input_delay 0.0
    set output_delay 0.0
    set setup 0.0
    set uncertainty 0.0
    set reconvergence 0.0
    set arrival_done 0
    foreach line [split $text "\n"] {
        if {[regexp {data arrival time} $line]} { set arrival_done 1; continue }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]?\s*input external delay} $line -> delay]} { set input_delay $delay; continue }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+output external delay} $line -> delay]} { set output_delay [expr {-$delay}]; continue }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library setup time} $line -> delay]} { set setup [expr {-$delay}]; continue }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line -> delay]} { set uncertainty [expr {-$delay}]; continue }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} { set reconvergence $delay; continue }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$} $line -> delay time edge pin cell]} {
            lappend pins [list $arrival_done $delay $time $pin $cell]
        }
    }
    set launch_pins [lsearch -all -inline -index 0 $pins 0]
    set capture_pins [lsearch -all -inline -index 0 $pins 1]
    set start_index [lsearch -exact -index 3 $launch_pins $start_name]
    if {$start_index < 0} { error "survey: no line for $start_name in the path report" }
    set launch_clock [lindex $launch_pins [expr {$start_index - 1}] 2]
    set launch_delay [expr {[lindex $launch_pins $start_index 2] - $launch_clock - $input_delay}]
    set cells {}
    set wires {}
    set levels 0
    set buffers 0
    set buffer_delay 0.0
    set hold_buffers 0
    set hold_delay 0.0
    set previous [lindex $launch_pins $start_index]
    foreach pin [lrange $launch_pins [expr {$start_index + 1}] end] {
        lassign $pin - delay time name cell
        set instance [file dirname $name]
        if {$instance eq [file dirname [lindex $previous 3]] && $instance ne "."} {
            lappend cells [list $delay $instance $cell]
            incr levels
            if {[regexp {^(BUF|INV|HB)} $cell]} {
                incr buffers
                set buffer_delay [expr {$buffer_delay + $delay}]
            }
            if {[regexp {^hold[0-9]+$} $instance]} {
                incr hold_buffers
                set hold_delay [expr {$hold_delay + $delay}]
            }
        } else {
            lappend wires [list $delay [lindex $previous 3] $name]
        }
        set previous $pin
    }
    dict create launch_clock $launch_clock launch_delay $launch_delay input_delay $input_delay output_delay $output_delay \
        capture_clock [lindex $capture_pins end 2] setup $setup uncertainty $uncertainty reconvergence $reconvergence \
        cells $cells wires $wires levels $levels buffers $buffers buffer_delay $buffer_delay hold_buffers $hold_buffers hold_delay $hold_delay \
        arrival [lindex $launch_pins end 2]
}

# Report the worst path between two pins
# Path ends from an earlier search are freed by the next one, so only pins are kept between searches.
# The report is taken as a string, because with_output_to_variable does not catch report_checks here.
proc path_text {start end} {
    set from [expr {[is_port $start] ? [list -from $start] : [list -from [$start instance]]}]
    sta::redirect_string_begin
    report_checks -path_delay max {*}$from -to $end -format full_clock_expanded -fields {input_pins} -digits 1
    sta::redirect_string_end
}

# Describe one path from its report
proc describe_path {title start end start_name} {
    global paths_file clock_period
    set text [path_text $start $end]
    puts $paths_file "\n# $title\n$text"
    set parts [path_parts $text $start_name]
    dict with parts {
        set cell_sum [tcl::mathop::+ 0 {*}[lmap cell $cells { lindex $cell 0 }]]
        set wire_sum [tcl::mathop::+ 0 {*}[lmap wire $wires { lindex $wire 0 }]]
        set capture_latency [expr {$capture_clock - $clock_period}]
        if {[is_port $start]} {
            set launch [format "input delay %.1f, port %.1f" $input_delay $launch_delay]
        } else {
            set launch [format "clock to output %.1f" $launch_delay]
        }
        set check [expr {$output_delay > 0 ? [format "output delay %.1f" $output_delay] : [format "setup %.1f" $setup]}]
        out [format "      launch clock %.1f, capture clock %.1f, skew %+.1f with %.1f back for the common clock path, uncertainty %.1f, %s" \
            $launch_clock $capture_latency [expr {$capture_latency + $reconvergence - $launch_clock}] $reconvergence $uncertainty $check]
        out [format "      %s, %d cells %.1f, of which %d buffers or inverters %.1f and %d hold buffers %.1f, wires %.1f" \
            $launch $levels $cell_sum $buffers $buffer_delay $hold_buffers $hold_delay $wire_sum]
        out "      largest cells: [join [lmap cell [lrange [lsort -real -decreasing -index 0 $cells] 0 2] { format "%.1f %s (%s)" {*}$cell }] {, }]"
        out "      largest wires: [join [lmap wire [lrange [lsort -real -decreasing -index 0 $wires] 0 2] { format "%.1f to %s" [lindex $wire 0] [lindex $wire 2] }] {, }]"
    }
}

# Describe the worst path to each of the most frequent endpoint names of every group
set paths_file [open $out_dir/slack_survey_paths.txt w]
puts $paths_file "# Written by scripts/slack_survey.tcl: worst setup paths of each group under $need ps, $stage, slow corner"
out "Worst paths of each group by endpoint name, with the start names of the whole group, ps"
out "(clock to output is the launch cell's delay, skew the capture clock less the launch clock, with the pessimism of their common clock path given back)"
dict for {key group} $groups {
    lassign $key unit kind
    out [format "  %s, %s: %d endpoints under %d ps" $unit $kind [dict get $group under_tight] $need]
    out "    starts: [top_names [dict get $starts $key] 4]"
    # Take the name of the worst endpoint, then the most frequent others
    set entries [lmap {stem entry} [dict get $stems $key] { list $stem [lindex $entry 0] [lindex $entry 1] }]
    set ranked [concat [lrange $entries 0 0] [lsort -integer -decreasing -index 1 [lrange $entries 1 end]]]
    foreach entry [lrange $ranked 0 2] {
        lassign $entry stem count row
        lassign $row slack - - - start_name end_name start end
        out [format "    %s, %d endpoints, worst %.1f from %s, short at %d ps by %.1f" $stem $count $slack $start_name \
            [lindex $periods 0] [expr {$need - $slack}]]
        describe_path "$unit, $kind, $stem" $start $end $start_name
    }
}
close $paths_file
out ""

# Time each macro kind as the layout uses it
# The macros' views are typical only and carry the 10% late derate of the constraints.
out "SRAM macros as timed: clock to output and setup, ps, and their share of [lindex $periods 0] ps"
foreach master $macro_masters {
    set macros [get_cells -filter "ref_name == $master"]
    set access {}
    set setups {}
    set clocks {}
    set read_worst Inf
    set write_worst Inf
    foreach macro $macros {
        set reads [find_timing_paths -path_delay max -from $macro -group_path_count 1]
        if {[llength $reads]} {
            set read [lindex $reads 0]
            set slack [get_property $read slack]
            set start [get_property $read startpoint]
            set end [get_property $read endpoint]
            if {$slack < $read_worst} {
                set read_worst $slack
                set read_end [get_full_name $end]
            }
            set parts [path_parts [path_text $start $end] [get_full_name $start]]
            lappend access [dict get $parts launch_delay]
            lappend clocks [dict get $parts launch_clock]
        }
        set inputs [lmap pin [get_pins -of_objects $macro -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] in {clk rclk wclk}} continue
            set pin
        }]
        set writes [find_timing_paths -path_delay max -to $inputs -group_path_count 1]
        if {[llength $writes]} {
            set write [lindex $writes 0]
            lappend setups [ps [$write margin]]
            if {[get_property $write slack] < $write_worst} {
                set write_worst [get_property $write slack]
                set write_end [get_full_name [get_property $write endpoint]]
            }
        }
    }
    set period [lindex $periods 0]
    set access_high [tcl::mathfunc::max {*}$access]
    set setup_high [tcl::mathfunc::max {*}$setups]
    out [format "  %-19s %2d macros, clock to output %.1f to %.1f (%.1f%%), setup %.1f to %.1f (%.1f%%)" \
        $master [llength $macros] [tcl::mathfunc::min {*}$access] $access_high [expr {100.0 * $access_high / $period}] \
        [tcl::mathfunc::min {*}$setups] $setup_high [expr {100.0 * $setup_high / $period}]]
    out [format "    clock at the macro pins %.1f to %.1f" [tcl::mathfunc::min {*}$clocks] [tcl::mathfunc::max {*}$clocks]]
    out [format "    worst read %.1f to %s" $read_worst $read_end]
    out [format "    worst write %.1f at %s" $write_worst $write_end]
}
out ""

# Count the crossings, whose bound is not the period
set bounded [find_timing_paths -path_delay max -path_group [list {path delay}] -group_path_count 10000000 -endpoint_path_count 1]
set into {}
foreach path $bounded {
    set clock [get_property $path endpoint_clock]
    set name [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
    set slack [get_property $path slack]
    if {![dict exists $into $name]} { dict set into $name [dict create endpoints 0 short 0 lowest Inf] }
    dict with into $name {
        incr endpoints
        if {$slack < $need} { incr short }
        set lowest [expr {min($lowest, $slack)}]
    }
}
out "Crossings under set_max_delay -ignore_clock_latency, outside the histogram, by capturing clock"
dict for {name bound} $into {
    out [format "  into %-10s %6d endpoints, %d under %d ps, worst %.1f ps" $name [dict get $bound endpoints] \
        [dict get $bound short] $need [dict get $bound lowest]]
}
close $report
puts "survey: wrote $out_dir/slack_survey.txt, slack_survey_paths.txt and slack_survey_endpoints.csv"
