# Creek-MSE 1.2 GHz grade settings

# Paths
set synth_dir [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/g12/synth"}]
set netlist $synth_dir/creek_mse.v

# Constraints
set func_sdc constraints/creek_mse_g12_func.sdc
set shift_sdc constraints/creek_mse_g12_shift.sdc

# Floorplan
# The outline is derived at the floorplan stage from the grade's own netlist, with the release's targets,
# margin and grids, and the figures go to floorplan_figures.txt in the flow folder.
set outline_derived 1
unset core_width core_height die_width die_height

# Power grid
# The SRAM columns and the rail ends beside them set the worst static drop, so the grade adds straps there.
set rail_end_gap 0.1
set m8_column_straps 1

# Clock tree
# The SRAM clock pins stay sinks of the tree, which then balances them with the registers that launch into
# them, and the egress branch is held to within a few ps of the mean arrival that the write port's budgets count from.
set macro_clocks_in_tree 1
set egress_clock_gate u_cg_egress.u_cell
set egress_clock_tolerance 5.0

# Repair after the tree
# Hold repair may delay an SRAM input only on the logic that reaches SRAM inputs alone.
set macro_hold_on_branches 1
