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

# Report each SRAM's clock arrival against the mean of the registers that launch into its inputs
proc report_macro_clocks {} {
    foreach macro [get_cells -filter "ref_name =~ fake*"] {
        set inputs {}
        set clock ""
        foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
                set clock $pin
            } else {
                lappend inputs $pin
            }
        }
        set arrivals {}
        foreach start [get_fanin -to $inputs -startpoints_only] {
            if {[$start is_top_level_port] || [string match fake* [get_property [$start instance] ref_name]]} continue
            lassign [arrival_at $start slow] early late
            if {$early ne "Inf"} { lappend arrivals [expr {($early + $late) / 2.0}] }
        }
        lassign [arrival_at $clock slow] early late
        if {![llength $arrivals]} {
            puts [format "clock: slow %s at %.1f ps, no register launches into it" [get_full_name $macro] [expr {($early + $late) / 2.0}]]
            continue
        }
        set launch [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts [format "clock: slow %s at %.1f ps, its %d launching registers at %.1f ps on average, %+.1f ps" \
            [get_full_name $macro] [expr {($early + $late) / 2.0}] [llength $arrivals] $launch [expr {($early + $late) / 2.0 - $launch}]]
    }
}

# Split the nets behind the SRAM inputs into those that reach only SRAM inputs and those shared with other ends
# Returns the two lists, branch nets first. Registers, ports and clock gates end a cone.
proc macro_input_cones {} {
    set block [ord::get_db_block]
    set pending {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
    }

    # Walk back through combinational cells to the registers and ports
    set cone {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $cone $net]} continue
        dict set cone $net 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [$driver isClocked]} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock] || [macro_cone_sequential $inst]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
        }
    }

    # A net is a branch when every load is an SRAM input or a combinational cell whose outputs are branches
    set ::macro_branch {}
    set branches {}
    set shared {}
    foreach net [dict keys $cone] {
        if {[macro_cone_branch $net]} { lappend branches $net } else { lappend shared $net }
    }
    list $branches $shared
}

proc macro_cone_sequential {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isClocked]} { return 1 } }
    string match ICG* [[$inst getMaster] getName]
}

proc macro_cone_branch {net} {
    if {[dict exists $::macro_branch $net]} { return [dict get $::macro_branch $net] }
    set branch [expr {[llength [$net getBTerms]] == 0}]
    foreach iterm [$net getITerms] {
        if {!$branch} break
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[macro_cone_sequential $inst]} { set branch 0; break }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![macro_cone_branch [$output getNet]]} { set branch 0; break }
        }
    }
    dict set ::macro_branch $net $branch
    return $branch
}

# Repair hold with the shared nets behind the SRAM inputs held as they are
# Delay for an SRAM input's hold then goes on its own branch, not on logic that other, setup-critical ends share.
# A second pass with every net free mends what the first could not, such as a scan input on a held net.
proc repair_hold_on_macro_branches {margin} {
    lassign [macro_input_cones] branches shared
    set held {}
    foreach net $shared {
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    puts "flow: [llength $held] shared nets behind the SRAM inputs held, [llength $branches] branch nets free for hold repair"
    repair_timing -hold -hold_margin $margin
    foreach net $held { $net setDoNotTouch 0 }
    repair_timing -hold -hold_margin $margin
}
