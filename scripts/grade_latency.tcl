# Lane pin to filter decision latency

source flow/settings.tcl
source scripts/grade_libraries.tcl
set stage [expr {[info exists ::env(LATENCY_STAGE)] ? $::env(LATENCY_STAGE) : "15_eco"}]
set def_file [expr {[info exists ::env(LATENCY_DEF)] ? $::env(LATENCY_DEF) : "$build_dir/$stage.def"}]
set spef_file [expr {[info exists ::env(LATENCY_SPEF)] ? $::env(LATENCY_SPEF) : "$build_dir/$stage.spef"}]
set sdc_file [expr {[info exists ::env(LATENCY_SDC)] ? $::env(LATENCY_SDC) : "constraints/creek_mse_g12_func.sdc"}]
set out_dir [expr {[info exists ::env(LATENCY_OUT)] ? $::env(LATENCY_OUT) : "build/g12/checks"}]
set limit [expr {[info exists ::env(LATENCY_LIMIT)] ? $::env(LATENCY_LIMIT) : 9}]
foreach file [list $def_file $spef_file $sdc_file] {
    if {![file readable $file]} { error "latency: cannot read $file" }
}
if {![string is double -strict $limit] || $limit <= 0} { error "latency: LATENCY_LIMIT is a number of cycles, not '$limit'" }
file mkdir $out_dir

# Stages of the latency table
# The pointer is written one lane cycle after the pin, the first synchronizer stage takes it at most one mc_clk
# cycle plus the crossing later, and six more mc_clk edges bring the record to the registered decision.
set lanes {0 1}
set pointer_bits 5
set write_lane_cycles 1
set capture_cycles 1
set decision_cycles 6

# Load the routed layout at the slow corner with the final stage's wires
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_grade_libraries slow $out_dir/libraries
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file
puts "latency: $def_file with [file tail $spef_file], $sdc_file, slow corner, propagated clocks"

# Report the period and the stages
set mc_period [get_property [get_clocks mc_clk] period]
puts [format "latency: mc_clk period %.1f ps, limit %s cycles from the lane pin to the filter decision" $mc_period $limit]
puts "latency: $write_lane_cycles lane cycle to the pointer write, then $capture_cycles mc_clk cycle plus the crossing d, then $decision_cycles mc_clk cycles"

# Early and late arrival at a pin of a clock's rising edge, in ps from the clock pin
proc rise_arrival {pin clock} {
    sta::redirect_string_begin
    report_arrival -digits 3 $pin
    set text [sta::redirect_string_end]
    set early Inf
    set late -Inf
    foreach line [split $text "\n"] {
        if {![regexp {^\((\S+) \^\)(.*)$} $line -> name values] || $name ne $clock} continue
        foreach {all value_early value_late} [regexp -all -inline {[rf] (-?[0-9.]+):(-?[0-9.]+)} $values] {
            set early [expr {min($early, $value_early)}]
            set late [expr {max($late, $value_late)}]
        }
    }
    if {$early eq "Inf"} { error "latency: no rising edge of $clock reaches [get_full_name $pin]" }
    list $early $late
}

# Map each pointer bit of a lane to its register
proc bit_cells {pattern} {
    set cells [dict create]
    foreach cell [get_cells -quiet $pattern] {
        if {[regexp {\[([0-9]+)\]} [get_full_name $cell] -> bit]} { dict set cells $bit $cell }
    }
    return $cells
}

# Time each pointer bit from its write register to the first synchronizer stage
set missing 0
set misses 0
set figures {}
set report [open $out_dir/latency.txt w]
puts $report "# Lane pin to filter decision latency of $stage at the slow corner, ps and mc_clk cycles"
puts $report "# lane bit launch_clock_ps data_ps setup_ps capture_clock_ps bound_ps crossing_cycles latency_cycles"
foreach lane $lanes {
    set clock lane${lane}_clk
    set lane_cycles [expr {$write_lane_cycles * [get_property [get_clocks $clock] period] / $mc_period}]
    set writers [bit_cells u_lane${lane}.write_gray_q*]
    set stages [bit_cells u_lane${lane}.u_sync_write_pointer.stage1_q*]
    set worst ""
    for {set bit 0} {$bit < $pointer_bits} {incr bit} {
        if {![dict exists $writers $bit] || ![dict exists $stages $bit]} {
            puts "latency: lane $lane bit $bit MISSING, no write pointer register or no first synchronizer stage"
            incr missing
            continue
        }
        set writer [get_full_name [dict get $writers $bit]]
        set capture [get_full_name [dict get $stages $bit]]
        set ends [find_timing_paths -path_delay max -from [get_pins $writer/CLK] -to [get_pins $capture/D] -group_path_count 1]
        if {![llength $ends]} {
            puts "latency: lane $lane bit $bit MISSING, no timed path from $writer to $capture"
            incr missing
            continue
        }
        set end [lindex $ends 0]
        set points [get_property $end points]
        set data_arrival [get_property [lindex $points end] arrival]
        set bound [expr {([$end data_required_time] + [$end margin]) * 1e12}]
        set setup [expr {[$end margin] * 1e12}]
        set launch [lindex [rise_arrival [get_pins $writer/CLK] $clock] 1]
        set capture_clock [lindex [rise_arrival [get_pins $capture/CLK] mc_clk] 0]

        # Count the data from the launch clock's arrival, since the path's pin arrivals hold the clock latency
        # even where the pointer's bound leaves it out.
        set data [expr {$data_arrival - $launch}]
        set crossing [expr {($launch + $data + $setup - $capture_clock) / $mc_period}]
        set latency [expr {$lane_cycles + $capture_cycles + $decision_cycles + $crossing}]
        puts [format "latency: lane %d bit %d launch clock %.1f ps, data %.1f ps, setup %.1f ps, capture clock %.1f ps, d %.3f, latency %.2f cycles" \
            $lane $bit $launch $data $setup $capture_clock $crossing $latency]
        puts $report [format "%d %d %.1f %.1f %.1f %.1f %.0f %.3f %.3f" $lane $bit $launch $data $setup $capture_clock $bound $crossing $latency]
        if {$worst eq "" || $crossing > [lindex $worst 1]} { set worst [list $bit $crossing $data $bound $latency] }
    }
    if {$worst eq ""} continue

    # Judge the lane by its worst bit
    lassign $worst bit crossing data bound latency
    set ok [expr {$latency <= $limit}]
    if {!$ok} { incr misses }
    puts [format "latency: lane %d worst pointer bit %d, data %.1f ps against its %.0f ps bound, d %.3f cycles, latency %.2f cycles against %s %s" \
        $lane $bit $data $bound $crossing $latency $limit [expr {$ok ? "ok" : "MISS"}]]
    lappend figures [format "latency_lane%d_bit %d\nlatency_lane%d_crossing_cycles %.3f\nlatency_lane%d_cycles %.2f" \
        $lane $bit $lane $crossing $lane $latency]
}
puts $report [join $figures "\n"]
puts $report "latency_limit_cycles $limit\nlatency_missing_paths $missing\nlatency_misses $misses"
close $report
puts "latency: wrote $out_dir/latency.txt"

# Judge the lanes
if {$missing} {
    puts "latency: $missing pointer paths missing"
    exit 1
}
if {$misses} {
    puts "latency: $misses lanes over $limit cycles"
    exit 1
}
puts "latency: every lane within $limit cycles"
