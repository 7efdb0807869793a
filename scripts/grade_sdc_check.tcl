# Constraint check of the speed grade

source flow/settings.tcl
source scripts/grade_libraries.tcl
set sdc_file $::env(GRADE_SDC)
set def_file [expr {[info exists ::env(GRADE_DEF)] ? $::env(GRADE_DEF) : "$build_dir/15_eco.def"}]
set tree_built [expr {[info exists ::env(GRADE_TREE)] ? $::env(GRADE_TREE) : 1}]
set controls_free [expr {[info exists ::env(GRADE_SCAN_FREE)] ? $::env(GRADE_SCAN_FREE) : 0}]
set library_dir [expr {[info exists ::env(GRADE_LIBRARY_DIR)] ? $::env(GRADE_LIBRARY_DIR) : "build/g12_timing/libraries"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
if {![file readable $def_file]} { error "sdc: cannot read $def_file" }

# Load the layout at the slow corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_grade_libraries slow $library_dir
read_def $def_file
puts "sdc: loaded $def_file"

# Read the constraints and keep every message
set ::clock_tree_built $tree_built
set ::scan_controls_free $controls_free
tee -variable read_messages [list read_sdc $sdc_file]
set unmatched [regexp -all -line -inline {^\[(?:WARNING|ERROR) STA-.*$} $read_messages]
puts "sdc: read $sdc_file, clock tree built $tree_built, scan controls free $controls_free"

# Look for gaps in the constraints
tee -variable setup_messages {
    check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
}
set gaps [lsearch -all -inline -not [split [string trim $setup_messages] "\n"] {}]

# Summarize the clocks and ports
set clocks [llength [all_clocks]]
puts "sdc: $clocks clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"

# Report
foreach line $unmatched { puts "sdc: miss $line" }
foreach line $gaps { puts "sdc: miss $line" }
if {[llength $unmatched] || [llength $gaps]} {
    puts "sdc: $sdc_file failed with [llength $unmatched] read messages and [llength $gaps] lines from check_setup"
    exit 1
}
puts "sdc: $sdc_file clean"
