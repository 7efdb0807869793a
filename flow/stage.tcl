# Stage loading and saving

proc read_libraries {} {
    global tech_lef cell_lefs macro_lefs slow_libs macro_libs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
}

proc load_stage {name} {
    global build_dir platform_dir dont_use_placement thread_count
    set_thread_count $thread_count
    read_libraries
    read_db $build_dir/$name.odb
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_placement
    puts "flow: loaded $name"
}

proc read_constraints {} {
    global func_sdc
    set ::scan_controls_free 1
    read_sdc $func_sdc
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
    puts "flow: saved $name"
}

# Read the constraints and stop on any name that matches nothing
proc read_checked_constraints {} {
    tee -variable messages { read_constraints }
    if {[regexp -line {^\[(WARNING|ERROR) STA-} $messages]} {
        error "flow: the constraints name objects that are not in the design"
    }
}

# Stop on unconstrained endpoints, unclocked registers and loops
proc check_constraints {} {
    tee -variable messages {
        check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
    }
    # Spare flip-flops hold their clock low until a metal-only change uses them, so their clock pins alone are let pass
    if {[info exists ::spare_prefix]} {
        set pattern "^Warning: There are (\\d+) unclocked register/latch pins.\\n((?:  $::spare_prefix\\S+/CLK\\n?)+)"
        if {[regexp $pattern $messages whole count pins] && [llength $pins] == $count} {
            puts "flow: $count spare flip-flop clock pins held low"
            set messages [string map [list $whole ""] $messages]
        }
    }
    if {[string trim $messages] ne ""} {
        error "flow: check_setup found gaps in the constraints"
    }
    puts "flow: constraints complete"
}

# Stop on a supply pin without a net or a grid in pieces
# Before legal placement only the grid's own shapes can be checked.
proc check_supplies {{legal 0}} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "flow: [$inst getName] [[$iterm getMTerm] getName] has no supply net"
                incr open
            }
        }
    }
    if {$open} { error "flow: $open supply pins are not connected" }
    set grid_only [expr {$legal ? {} : {-floorplanning}}]
    check_power_grid -net VDD {*}$grid_only
    check_power_grid -net VSS {*}$grid_only
    puts "flow: every supply pin is connected"
}

# Stop on a macro outside the core or over another
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} { error "flow: macro [$inst getName] is not placed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "flow: macro [$inst getName] lies outside the core"
        }
        foreach {name other} $boxes {
            if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax] &&
                [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
                error "flow: macros [$inst getName] and $name overlap"
            }
        }
        lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "flow: [expr {[llength $boxes] / 2}] macros inside the core and apart"
}
