# Hand-off views

source flow/settings.tcl
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

# Read one corner only
# With both corners loaded the fast view takes the slow clock-to-output, which would hide hold at the parent.
set_thread_count $thread_count
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
set corner_libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach lib [concat $corner_libs $macro_libs] { read_liberty $lib }
set stage $::env(HANDOFF_STAGE)
read_db $build_dir/$stage.odb

# Read the constraints without port drivers and the routed parasitics
# The parent times its own drivers, so the view must not count them into every arc.
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $func_sdc
read_spef $build_dir/$stage.spef

# Write the timing view, and the abstract once
write_timing_model -library_name creek_mse_$corner $out_dir/creek_mse_$corner.lib
puts "handoff: wrote creek_mse_$corner.lib"
if {$corner eq "slow"} {
    write_abstract_lef $out_dir/creek_mse.lef
    puts "handoff: wrote creek_mse.lef"
}
