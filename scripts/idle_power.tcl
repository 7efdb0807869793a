# Window power at the typical corner

set netlist $::env(POWER_NETLIST)
set spef $::env(POWER_SPEF)
set vcd $::env(POWER_VCD)
set scope $::env(POWER_SCOPE)
set window $::env(POWER_WINDOW)
set sdc [expr {[info exists ::env(POWER_SDC)] ? $::env(POWER_SDC) : "constraints/creek_mse_func.sdc"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [list $netlist $spef $vcd $sdc] {
    if {![file readable $file]} { error "power: cannot read $file" }
}

# Read the typical libraries of every flavour, macros last
sta::set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} { read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64} { read_liberty $lib_dir/$macro.lib }
puts "power: typical libraries read"

# Load the netlist, constraints and extracted wires
read_verilog $netlist
link_design creek_mse
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
puts "power: $netlist linked with [file tail $spef]"

# Annotate the window's activity
read_vcd -scope $scope $vcd
with_output_to_variable annotation { report_activity_annotation }
puts $annotation
set annotated 0
set unannotated -1
foreach line [split $annotation "\n"] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} { error "power: cannot read '$line'" }
    if {$source eq "unannotated"} { set unannotated $count } else { incr annotated $count }
}
if {$unannotated < 0 || $annotated == 0} { error "power: no annotation counts in '$annotation'" }
set pins [expr {$annotated + $unannotated}]
set coverage [expr {100.0 * $annotated / $pins}]
puts [format "power: %s window annotates %d of %d pins (%.1f%%)" $window $annotated $pins $coverage]
if {$coverage < 95.0} { error "power: too few pins annotated from $vcd" }

# Report the groups and leave the macros out
report_power -digits 4
set groups [sta::design_power [sta::cmd_scene]]
if {[llength $groups] < 24} { error "power: unexpected power groups '$groups'" }
lassign [lrange $groups 0 3] internal switching leakage total
set macro [lindex $groups 19]
set cells [expr {$total - $macro}]
puts [format "power: %s total %.4f mW, macros %.4f mW, standard cells %.4f mW" $window \
    [expr {$total * 1e3}] [expr {$macro * 1e3}] [expr {$cells * 1e3}]]
puts [format "POWER %s_cell_mw %.4f" $window [expr {$cells * 1e3}]]
puts [format "POWER %s_macro_mw %.4f" $window [expr {$macro * 1e3}]]
puts [format "POWER %s_annotated_pct %.1f" $window $coverage]

# Name the spare cells' share of the standard cells
# Their inputs are tied, so what they draw is leakage, and it stays in the standard-cell figures above.
set spares [get_cells -quiet spare_*]
if {[llength $spares]} {
    set spare_total 0.0
    set spare_leakage 0.0
    foreach cell $spares {
        lassign [sta::instance_power $cell [sta::cmd_scene]] cell_internal cell_switching cell_leakage cell_total
        set spare_total [expr {$spare_total + $cell_total}]
        set spare_leakage [expr {$spare_leakage + $cell_leakage}]
    }
    puts [format "power: %s %d spare cells %.4f mW, of it leakage %.4f mW" $window [llength $spares] \
        [expr {$spare_total * 1e3}] [expr {$spare_leakage * 1e3}]]
    puts [format "POWER %s_spare_mw %.4f" $window [expr {$spare_total * 1e3}]]
    puts [format "POWER %s_spare_leakage_mw %.4f" $window [expr {$spare_leakage * 1e3}]]
    puts [format "POWER %s_spare_cells %d" $window [llength $spares]]
}
