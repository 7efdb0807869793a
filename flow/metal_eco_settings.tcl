# Metal-only ECO settings

# Start and folders
# The change starts from the released database of the spare cells' layout, which it only reads, and writes its
# stages and reports to a folder of its own.
set metal_eco_start_stage 15_eco
set metal_eco_dir [expr {[info exists ::env(METAL_ECO_DIR)] ? $::env(METAL_ECO_DIR) : "build/g12_metal_eco/flow"}]
set metal_eco_change [expr {[info exists ::env(METAL_ECO_CHANGE)] ? $::env(METAL_ECO_CHANGE) : ""}]

# The netlist of the patched sources, which pairs each spare flip-flop with its register and clock gate
set metal_eco_netlist [expr {[info exists ::env(METAL_ECO_NETLIST)] ? $::env(METAL_ECO_NETLIST) : "build/g12_spares/synth/creek_mse.v"}]

# Binding
# Every open row lies within about 25 um of an island. A change whose nearest island with the spares it needs
# lies farther than 40 um from its pins is mapped wrongly, or needs spares that the islands nearby have used up.
set metal_eco_max_distance 40.0
set metal_eco_clock_cells {BUF INV CKINV HB}

# Routing
set metal_eco_max_nets 200
set metal_eco_route_seconds 900
