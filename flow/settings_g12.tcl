# Creek-MSE 1.2 GHz grade settings

# Paths
set synth_dir [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/g12/synth"}]
set netlist $synth_dir/creek_mse.v

# Constraints
set func_sdc constraints/creek_mse_g12_func.sdc
set shift_sdc constraints/creek_mse_g12_shift.sdc

# Floorplan
# The outline was frozen with the grade's RTL and is no longer sized from the netlist. These are the figures
# that the derivation in the specification (section "1.2 GHz grade") gave from the frozen netlist at 53% and
# 1.3:1 with the release's margin and grids; the targets stay in flow/settings.tcl for the floorplan check.
set core_width 163.728
set core_height 212.760
set die_width 168.048
set die_height 217.080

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
