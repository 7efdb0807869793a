# Creek-MSE synthesis

# Read settings from the make include
set top        $env(TOP)
set rtl_list   $env(RTL_LIST)
set out_dir    $env(SYNTH_DIR)
set sdc_file   $env(SYNTH_SDC)
set threads    $env(THREADS)
set cell_libs  $env(CELL_LIBS)
set macro_libs $env(MACRO_LIBS)
file mkdir $out_dir
set_thread_count $threads

# Read the slow libraries, macros last
puts "synth: reading [llength $cell_libs] cell libraries and [llength $macro_libs] macro views"
read_liberty {*}$cell_libs
read_liberty {*}$macro_libs

# Bar cells without a scan twin and cells the flow adds itself
# DFFHQx4 has a true output and no scan flop; the scan swap expects DFFHQN.
set_dont_use $env(DONT_USE)

# Keep every register of the source under its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {mc_rst_n lane0_rst_n lane1_rst_n hresetn}

# Build register arrays such as the burst queue from flops, as the design has no SRAM for them
set_memory_limit 65536

# Read the design
set sources {}
foreach line [split [string trim [read [open $rtl_list]]] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}

# Pass the defines of a speed grade, none for a release
set defines {}
if {[info exists env(DEFINES)]} {
    foreach name $env(DEFINES) { lappend defines -define $name }
}
puts "synth: reading [llength $sources] sources for $top"
read_rtl -top $top -ignore_assertions {*}$defines {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# Build the netlist
puts "synth: mapping"
synthesize -effort medium -stages $out_dir/stages
report_results
report_cell_usage
report_design_area
report_wns -max
report_tns -max

# Write the netlist
write_netlist -flat $out_dir/creek_mse.v
write_register_record -flat $out_dir/registers.tsv
puts "synth: wrote $out_dir/creek_mse.v"
