# Two-corner stage loading

# Read the slow and fast libraries, each corner with the macros' typical views
proc read_corner_libraries {} {
    global tech_lef cell_lefs macro_lefs slow_libs fast_libs macro_libs
    define_corners slow fast
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
    foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib }
}

proc load_corner_stage {name} {
    global build_dir platform_dir dont_use_placement thread_count
    set_thread_count $thread_count
    read_corner_libraries
    read_db $build_dir/$name.odb
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_placement
    puts "flow: loaded $name at the slow and fast corners"
}

# Read the functional constraints against the built clock tree
# The port budgets then count from the mean clock arrival, so this must come after the tree and in a fresh session.
proc read_propagated_constraints {} {
    global func_sdc
    set ::clock_tree_built 1
    set ::scan_controls_free 1
    read_sdc $func_sdc
}

# Print setup and hold at each corner, with a line the make rules pick up
proc report_corners {stage} {
    foreach corner {slow fast} {
        foreach side {max min} {
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            set worst [sta::worst_slack_scene [sta::find_scene $corner] $side]
            set total [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
            puts [format "timing: %s %s %s worst %.1f ps tns %.1f ps" $stage $corner $check \
                [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
        }
    }
}

# Early and late arrival at a pin, rise or fall, from the rising edge of its clock
proc arrival_at {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set early Inf
    set late -Inf
    foreach line [split $text "\n"] {
        if {![regexp {^\(\S+ \^\)} $line]} continue
        foreach {all value_early value_late} [regexp -all -inline {[rf] (-?[0-9.]+):(-?[0-9.]+)} $line] {
            set early [expr {min($early, $value_early)}]
            set late [expr {max($late, $value_late)}]
        }
    }
    list $early $late
}

# Report the spread of a clock's arrival over its registers and macro clock pins
# Each pin counts at the middle of its early and late arrival, so the derates do not widen the spread.
proc report_clock_spread {clock} {
    foreach corner {slow fast} {
        set low Inf
        set high -Inf
        set count 0
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
            lassign [arrival_at $pin $corner] early late
            if {$early eq "Inf"} continue
            set middle [expr {($early + $late) / 2.0}]
            if {$middle < $low} { set low $middle; set first [get_full_name $pin] }
            if {$middle > $high} { set high $middle; set last [get_full_name $pin] }
            incr count
        }
        puts [format "clock: %s %s %d pins, insertion %.1f to %.1f ps, skew %.1f ps (earliest %s, latest %s)" \
            $clock $corner $count $low $high [expr {$high - $low}] $first $last]
    }
}

# Report each lane's capture clock and each data bit's pin-to-D delay against it
proc report_lanes {} {
    global lane_capture_pattern
    foreach corner {slow fast} {
        foreach lane {0 1} {
            set low Inf
            set high -Inf
            set gap 0.0
            foreach cell [get_cells [format $lane_capture_pattern $lane]] {
                set name [get_full_name $cell]
                if {![regexp {capture_(data|valid)_q(\[\d+\])?} $name -> kind index]} continue
                lassign [arrival_at [get_pins $name/CLK] $corner] clock_early clock_late
                set clock [expr {($clock_early + $clock_late) / 2.0}]
                set low [expr {min($low, $clock)}]
                set high [expr {max($high, $clock)}]
                lassign [arrival_at [get_pins $name/D] $corner] data_early data_late
                lassign [arrival_at [get_ports lane${lane}_$kind$index] $corner] port_early port_late
                foreach delay [list [expr {$data_early - $port_early}] [expr {$data_late - $port_late}]] {
                    if {abs($delay - $clock) > abs($gap)} {
                        set gap [expr {$delay - $clock}]
                        set worst $name
                    }
                }
            }
            puts [format "lane: %s lane%d capture clock %.1f to %.1f ps, spread %.1f ps, worst data minus clock %.1f ps at %s" \
                $corner $lane $low $high [expr {$high - $low}] $gap $worst]
        }
    }
}
