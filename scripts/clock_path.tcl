# Clock path from the mc_clk pin to chosen sinks, one cell a line
#
# Loads a routed stage at both corners with its extracted wires and the functional constraints against the built
# tree, as scripts/clock_report.tcl does, and follows each sink's clock net back, driver by driver, to the mc_clk
# pin. For each cell on the way it prints the derated late arrival of the rising edge at its output at the slow
# corner, counted from the clock pin, and the step from the cell before:
#     clock-path: SINK stage N CELL MASTER ARRIVAL_PS STEP_PS
#     clock-path: SINK N cells, ARRIVAL_PS at the sink
# The sinks are clock pins, given in CLOCK_PATH_SINKS.

source flow/settings.tcl
source flow/corners.tcl
set stage [expr {[info exists ::env(CLOCK_PATH_STAGE)] ? $::env(CLOCK_PATH_STAGE) : "15_eco"}]
set sink_names $::env(CLOCK_PATH_SINKS)
if {[llength $sink_names] == 0} { error "clock-path: no sink given" }
foreach file [list $build_dir/$stage.odb $build_dir/$stage.spef] {
    if {![file readable $file]} { error "clock-path: cannot read $file" }
}
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 2}]
read_corner_libraries
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $build_dir/$stage.spef

# Latest derated arrival of the rising edge of mc_clk at a pin, at the slow corner
proc late_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    set late -Inf
    foreach line [split $text "\n"] {
        if {![regexp {^\((\S+) (\^|v)\)(.*)$} $line -> name edge values]} continue
        if {$name ne "mc_clk" || $edge ne "^"} continue
        foreach {all value_early value_late} [regexp -all -inline {[rf] (-?[0-9.]+):(-?[0-9.]+)} $values] {
            set late [expr {max($late, $value_late)}]
        }
    }
    if {$late eq "-Inf"} { error "clock-path: no mc_clk arrival at [get_full_name $pin]" }
    return $late
}

set port [late_arrival [get_ports mc_clk]]
set block [ord::get_db_block]
foreach sink_name $sink_names {
    set sink [get_pins -quiet $sink_name]
    if {$sink eq ""} { error "clock-path: no pin $sink_name" }
    lassign [split $sink_name /] inst_name term_name
    set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
    # Walk back to the port, one driving cell at a time
    set cells {}
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { error "clock-path: [$net getName] has no driver on the way from $sink_name" }
        set inst [$driver getInst]
        set cells [linsert $cells 0 [list [$inst getName] [[$inst getMaster] getName] \
            "[$inst getName]/[[$driver getMTerm] getName]"]]
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set input $iterm }
        }
        if {$input eq ""} { error "clock-path: [$inst getName] has no clock input" }
        set net [$input getNet]
        if {[llength $cells] > 30} { error "clock-path: more than 30 cells from $sink_name" }
    }
    set before 0.0
    set index 0
    foreach cell $cells {
        lassign $cell name master pin
        set at [expr {[late_arrival [get_pins $pin]] - $port}]
        puts [format "clock-path: %s stage %d %s %s %.1f %.1f" $sink_name [incr index] $name $master $at [expr {$at - $before}]]
        set before $at
    }
    set at [expr {[late_arrival $sink] - $port}]
    puts [format "clock-path: %s %d cells, %.1f ps at the sink" $sink_name [llength $cells] $at]
}
