# Clock insertion and skew report

source flow/settings.tcl
source flow/corners.tcl
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "14_final"}]
set out_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks"}]
set limits [dict create mc_skew_ps 80 mc_insertion_ps 350 lane_insertion_ps 90 lane_spread_ps 20 lane_alignment_ps 40]
if {[info exists ::env(CLOCK_LIMITS)]} { set limits [dict merge $limits $::env(CLOCK_LIMITS)] }
foreach file [list $build_dir/$stage.odb $build_dir/$stage.spef] {
    if {![file readable $file]} { error "clock: cannot read $file" }
}
file mkdir $out_dir

# Load the routed stage at both corners with its extracted wires
set thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
set_thread_count $thread_count
read_corner_libraries
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $build_dir/$stage.spef
puts "clock: $build_dir/$stage.odb with [file tail $stage].spef, derates and constraints of $func_sdc"

# Early and late arrival of a pin for the rising edge of a clock
# Both transitions at the pin count, so a data pin gives its earliest and latest edge.
proc arrival {pin scene clock} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set early Inf
    set late -Inf
    foreach line [split $text "\n"] {
        if {![regexp {^\((\S+) (\^|v)\)(.*)$} $line -> name edge values]} continue
        if {$name ne $clock || $edge ne "^"} continue
        foreach {all value_early value_late} [regexp -all -inline {[rf] (-?[0-9.]+):(-?[0-9.]+)} $values] {
            set early [expr {min($early, $value_early)}]
            set late [expr {max($late, $value_late)}]
        }
    }
    if {$early eq "Inf"} { error "clock: no arrival from the rising edge of $clock at [get_full_name $pin] in the $scene corner" }
    list $early $late
}

# Record a figure for the report file
set figures {}
proc figure {name value {form %.1f}} {
    global figures
    dict set figures $name [format $form $value]
}

# Hold a figure against its limit
proc judge {name value} {
    global limits misses
    set limit [dict get $limits $name]
    set ok [expr {$value <= $limit}]
    if {!$ok} { incr misses }
    format "%.1f ps against %s ps %s" $value $limit [expr {$ok ? "ok" : "MISS"}]
}
set misses 0

# Collect every mc_clk register clock pin and every SRAM clock pin
set sinks {}
foreach pin [all_registers -clock mc_clk -clock_pins] {
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
    dict set sinks [get_full_name $pin] $pin
}
set macro_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        dict set sinks [get_full_name $pin] $pin
        incr macro_pins
    }
}
if {$macro_pins != 28} { error "clock: $macro_pins SRAM clock pins found, the design has 28" }
puts "clock: mc_clk reaches [dict size $sinks] sinks, $macro_pins of them SRAM clock pins"

# Measure mc_clk at each corner
puts "clock: insertion is the latest derated late arrival, counted from the clock pin"
puts "clock: skew is the larger spread of the derated early arrivals and of the derated late arrivals over all sinks"
puts "clock: strict skew, the latest late minus the earliest early arrival without common-path credit, is for information"
foreach {scene suffix} {slow "" fast _ff} {
    set port [lindex [arrival [get_ports mc_clk] $scene mc_clk] 0]
    set early_low Inf
    set early_high -Inf
    set late_low Inf
    set late_high -Inf
    dict for {name pin} $sinks {
        lassign [arrival $pin $scene mc_clk] early late
        set early [expr {$early - $port}]
        set late [expr {$late - $port}]
        if {$early < $early_low} { set early_low $early; set earliest $name }
        set early_high [expr {max($early_high, $early)}]
        set late_low [expr {min($late_low, $late)}]
        if {$late > $late_high} { set late_high $late; set latest $name }
    }
    set skew [expr {max($late_high - $late_low, $early_high - $early_low)}]
    figure mc_insertion${suffix}_ps $late_high
    figure mc_skew${suffix}_ps $skew
    figure mc_skew_strict${suffix}_ps [expr {$late_high - $early_low}]
    figure mc_earliest${suffix}_ps $early_low
    if {$scene eq "slow"} {
        puts "clock: mc_clk slow insertion [judge mc_insertion_ps $late_high] at $latest"
        puts "clock: mc_clk slow skew [judge mc_skew_ps $skew] (late [format %.1f [expr {$late_high - $late_low}]], early [format %.1f [expr {$early_high - $early_low}]])"
    } else {
        puts [format "clock: mc_clk fast insertion %.1f ps, skew %.1f ps (information)" $late_high $skew]
    }
    puts [format "clock: mc_clk %s earliest %.1f ps at %s, strict skew %.1f ps" $scene $early_low $earliest [expr {$late_high - $early_low}]]
}
figure mc_sinks [dict size $sinks] %d

# Follow a data pin back through single-input cells to its port
proc data_port {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Trace each capture register's data pin back to its port
set captures {}
foreach lane {0 1} {
    foreach cell [get_cells [format $lane_capture_pattern $lane]] {
        set name [get_full_name $cell]
        set clock_pin [get_pins -quiet $name/CLK]
        set data_pin [get_pins -quiet $name/D]
        if {$clock_pin eq "" || $data_pin eq ""} continue
        set port [data_port [[ord::get_db_block] findInst $name]]
        if {$port eq ""} { error "clock: $name/D is not fed from a port through buffers alone" }
        lappend captures [list $lane $port $name $clock_pin $data_pin [get_ports $port]]
    }
}
foreach lane {0 1} {
    set count [llength [lsearch -all -index 0 $captures $lane]]
    if {$count != 49} { error "clock: lane $lane has $count capture registers, not 49" }
}
set captures [lsort -dictionary -index 1 $captures]
puts "clock: 49 capture registers on each lane, each fed from one data pin"

# Measure each lane's capture clock and each bit against it
set listing [open $out_dir/lane_skew_report.txt w]
puts $listing "# Lane capture skew of $stage, arrivals in ps from the lane clock pin and from each data pin, with the constraints' derates"
puts $listing "# corner lane bit register clock_early clock_late data_early data_late difference_early difference_late verdict"
foreach {scene suffix} {slow "" fast _ff} {
    foreach lane {0 1} {
        set clock_name lane${lane}_clk
        set port [lindex [arrival [get_ports $clock_name] $scene $clock_name] 0]
        set early_low Inf
        set early_high -Inf
        set late_low Inf
        set late_high -Inf
        set worst 0.0
        foreach entry [lsearch -all -inline -index 0 $captures $lane] {
            lassign $entry entry_lane bit name clock_pin data_pin data_port
            lassign [arrival $clock_pin $scene $clock_name] clock_early clock_late
            set clock_early [expr {$clock_early - $port}]
            set clock_late [expr {$clock_late - $port}]
            set early_low [expr {min($early_low, $clock_early)}]
            set early_high [expr {max($early_high, $clock_early)}]
            set late_low [expr {min($late_low, $clock_late)}]
            set late_high [expr {max($late_high, $clock_late)}]
            lassign [arrival $data_pin $scene $clock_name] data_early data_late
            lassign [arrival $data_port $scene $clock_name] port_early port_late
            set data_early [expr {$data_early - $port_early}]
            set data_late [expr {$data_late - $port_late}]
            set difference_early [expr {$data_early - $clock_early}]
            set difference_late [expr {$data_late - $clock_late}]
            set difference [expr {abs($difference_early) > abs($difference_late) ? $difference_early : $difference_late}]
            if {abs($difference) > abs($worst)} { set worst $difference; set worst_bit $bit }
            set verdict [expr {abs($difference) <= [dict get $limits lane_alignment_ps] ? "ok" : "MISS"}]
            puts $listing [format "%s %s %-14s %-36s %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %s" $scene lane$lane $bit $name \
                $clock_early $clock_late $data_early $data_late $difference_early $difference_late $verdict]
        }
        set spread [expr {max($late_high - $late_low, $early_high - $early_low)}]
        figure lane${lane}_insertion${suffix}_ps $late_high
        figure lane${lane}_spread${suffix}_ps $spread
        figure lane${lane}_alignment${suffix}_ps [expr {abs($worst)}]
        if {$scene eq "slow"} {
            puts "clock: lane $lane slow insertion [judge lane_insertion_ps $late_high]"
            puts "clock: lane $lane slow spread [judge lane_spread_ps $spread]"
            puts [format "clock: lane %d slow worst data minus clock %.1f ps at %s, %s" $lane $worst $worst_bit \
                [judge lane_alignment_ps [expr {abs($worst)}]]]
        } else {
            puts [format "clock: lane %d fast insertion %.1f ps, spread %.1f ps, worst data minus clock %.1f ps at %s (information)" \
                $lane $late_high $spread $worst $worst_bit]
        }
    }
}
close $listing
puts "clock: wrote $out_dir/lane_skew_report.txt"

# Write the figures
set report [open $out_dir/clock_report.txt w]
dict for {name value} $figures { puts $report "$name $value" }
puts $report "clock_misses $misses"
close $report
dict for {name value} $figures { puts "CLOCK $name $value" }
if {$misses} {
    puts "clock: $misses misses"
    exit 1
}
puts "clock: mc_clk and lane clocks within their limits"
