# Self-contained hand-off constraints

source flow/settings.tcl
source scripts/handoff_corners.tcl
set mode $::env(HANDOFF_MODE)
set stage $::env(HANDOFF_STAGE)
set out_file $::env(HANDOFF_SDC)
set corners [expr {[info exists ::env(HANDOFF_CORNERS)] ? $::env(HANDOFF_CORNERS) : "slow fast"}]
set source_sdc [expr {$mode eq "shift" ? $shift_sdc : $func_sdc}]
set make_command [expr {[info exists ::env(HANDOFF_MAKE)] ? $::env(HANDOFF_MAKE) : "make handoff"}]

# Load the layout at each corner
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
define_corners {*}$corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach corner $corners {
    foreach lib [concat [corner_libraries $corner] $macro_libs] { read_liberty -corner $corner $lib }
}
read_def $build_dir/$stage.def
foreach corner $corners { read_spef -corner $corner $build_dir/$stage.spef }
puts "handoff: $mode constraints on $stage at $corners"

# Read the constraints as sign-off does
# at_mean_arrival measures every register on each call, so its answer for each clock is kept for the
# second reading. The constraint files are listed in reading order for the written file's header.
set read_files [list [file tail $source_sdc]]
rename source ::real_source
proc source {args} {
    set file [lindex $args end]
    if {[file extension $file] eq ".sdc" && [file tail $file] ni $::read_files} { lappend ::read_files [file tail $file] }
    uplevel 1 [list ::real_source {*}$args]
    if {[file tail $file] ne "sdc.tcl"} return
    catch { rename ::measured_at_mean_arrival {} }
    rename ::at_mean_arrival ::measured_at_mean_arrival
    proc ::at_mean_arrival {clock} {
        if {!$::recording} {
            dict set ::mean_arrivals $clock [::measured_at_mean_arrival $clock]
        }
        dict get $::mean_arrivals $clock
    }
}
set recording 0
set mean_arrivals {}
set ::clock_tree_built 1
read_sdc $source_sdc

# Measure the mean arrivals
proc spoken {words} {
    if {[llength $words] < 2} { return [join $words] }
    return "[join [lrange $words 0 end-1] {, }] and [lindex $words end]"
}
set means {}
dict for {clock words} $mean_arrivals {
    if {[llength $words] <= 2} continue
    set times [lmap corner $corners { format "%.1f ps at %s" [mean_clock_arrival $clock $corner] $corner }]
    lappend means "# $clock mean register arrival [spoken $times], reference pin [get_full_name [lindex $words end]]"
    puts "handoff: $clock mean arrival [join $times {, }]"
}

# Record a second reading
# Object queries made by the constraint file itself come back as their own text, so the written file keeps
# the source's patterns; queries from inside a procedure, such as at_mean_arrival, still run.
set sdc_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_propagated_clock
    set_clock_groups set_case_analysis set_driving_cell set_input_transition set_load set_timing_derate
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    set_disable_timing set_max_transition set_max_capacitance set_max_fanout}
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_clocks all_inputs all_outputs}
set recorded {}

proc quoted {word} {
    if {[regexp {^_[0-9a-f]+_p_Pin$} $word]} { return "\[get_pins [quoted [get_full_name $word]]\]" }
    if {[regexp {^\[.*\]$} $word] || [string is double -strict $word] || [regexp {^[-A-Za-z0-9_./]+$} $word]} {
        return $word
    }
    return "{$word}"
}

# Find the constraint file and line that a command was read from, the innermost SDC file being read
proc from_source {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [file extension [dict get $frame file]] eq ".sdc"} {
            return [list [dict get $frame file] [dict get $frame line]]
        }
    }
    return {}
}

foreach command $query_commands {
    rename $command ::real_$command
    proc $command {args} [string map [list @ $command] {
        if {[info level] > 1} { return [::real_@ {*}$args] }
        return "\[[join [concat @ [lmap word $args { quoted $word }]]]\]"
    }]
}
foreach command $sdc_commands {
    rename $command ::real_$command
    proc $command {args} [string map [list @ $command] {
        if {[info level] > 1} { return [::real_@ {*}$args] }
        set place [from_source]
        if {![llength $place]} { error "handoff: @ outside the constraint files" }
        lappend ::recorded [list {*}$place [join [concat @ [lmap word $args { quoted $word }]]]]
    }]
}
set recording 1
source $source_sdc
rename source {}
rename ::real_source source
foreach command [concat $query_commands $sdc_commands] {
    rename $command {}
    rename ::real_$command $command
}
puts "handoff: recorded [llength $recorded] constraints"

# Sort the comments of each file that gave constraints
# A heading stays where its section has a constraint, and a comment where a constraint follows it before the
# next comment. Comments on the flow's own switches are left out, since the written file has no switches.
proc comment_at {lines index} { regexp {^\s*#} [lindex $lines $index] }
proc heading_at {lines index} {
    expr {$index > 0 && [string index [lindex $lines $index] 0] eq "#" && [string trim [lindex $lines $index-1]] eq ""}
}
proc kept_comments {file used} {
    set in [open $file]
    set lines [split [read $in] "\n"]
    close $in
    set count [llength $lines]
    set segments {}
    for {set index 1} {$index < $count} {incr index} {
        if {![comment_at $lines $index]} continue
        set first $index
        while {$index + 1 < $count && [comment_at $lines [expr {$index + 1}]]} { incr index }
        if {[heading_at $lines $first]} {
            lappend segments [list $first $first 1]
            if {$index > $first} { lappend segments [list [expr {$first + 1}] $index 0] }
        } else {
            lappend segments [list $first $index 0]
        }
    }
    set kept {}
    foreach segment $segments {
        lassign $segment first last heading
        if {!$heading && [regexp {^\s*if .*::} [lindex $lines $last+1]]} continue
        set reach $last
        while {$reach + 1 < $count} {
            set next [expr {$reach + 1}]
            if {$heading ? [heading_at $lines $next] : [comment_at $lines $next]} break
            incr reach
        }
        set found 0
        for {set line [expr {$last + 2}]} {$line <= $reach + 1} {incr line} {
            if {[dict exists $used $line]} { set found 1; break }
        }
        if {!$found} continue
        for {set at $first} {$at <= $last} {incr at} {
            dict set kept [expr {$at + 1}] [list $heading [string trimleft [lindex $lines $at]]]
        }
    }
    return $kept
}
set used {}
foreach entry $recorded { dict set used [lindex $entry 0] [lindex $entry 1] 1 }
set kept [dict map {file lines} $used { kept_comments $file $lines }]

# Write the constraints in reading order
# Title the file after the mode's own first line
set in [open $source_sdc]
set title [gets $in]
close $in
set out [open $out_file w]
puts $out "$title, self-contained"
puts $out "# Generated by scripts/handoff_sdc.tcl ($make_command) from [spoken $read_files] on the layout $stage."
puts $out "# The reference pins are the registers nearest each clock's mean arrival in that layout at the [spoken $corners] corners."
foreach line $means { puts $out $line }
set written 0
foreach entry $recorded {
    lassign $entry file line text
    foreach comment_line [lsort -integer [dict keys [dict get $kept $file]]] {
        if {$comment_line > $line} break
        lassign [dict get $kept $file $comment_line] heading comment
        if {$heading} { puts $out "" }
        puts $out $comment
        dict unset kept $file $comment_line
    }
    puts $out $text
    incr written
}
close $out
puts "handoff: wrote $written constraints to $out_file"
