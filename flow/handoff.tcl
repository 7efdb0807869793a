# Hand-off views

source flow/settings.tcl
source scripts/handoff_corners.tcl
set name [expr {[info exists ::env(HANDOFF_NAME)] ? $::env(HANDOFF_NAME) : "creek_mse"}]
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
set stage $::env(HANDOFF_STAGE)
file mkdir $out_dir

# Read one corner only
# With several corners loaded the fast view takes the slow clock-to-output, which would hide hold at the parent.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [corner_libraries $corner] $macro_libs] { read_liberty $lib }
read_db $build_dir/$stage.odb

# Read the constraints without port drivers and the routed parasitics
# The parent times its own drivers, so the view must not count them into every arc.
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $func_sdc
read_spef $build_dir/$stage.spef

# Write the timing view
# Its delay arcs come without the derates, and its tables follow this timer's reading of the cells, so both are
# put right afterwards from the flat block timed by the sign-off timer.
write_timing_model -library_name ${name}_$corner $out_dir/${name}_${corner}_raw.lib
puts "handoff: wrote ${name}_${corner}_raw.lib"

# Write the abstract once, every used layer blocked over the die
# The supply pins and the obstructions above M7 are put right from the DEF afterwards.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/${name}_raw.lef
    puts "handoff: wrote ${name}_raw.lef"
}
