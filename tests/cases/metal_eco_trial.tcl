# Metal-only ECO trial

# Two spare inverters in series ahead of one load of a register output, which keeps the function. The path
# from u_batch.u_store.word_q[27][2] through _086230_ had 590 ps of setup slack at the slow corner in 2.2.

# Gates: name, spare kind and the net of each pin
set change_gates {
    trial_inverter_a INV {A _001716_ Y metal_eco_trial_inverted}
    trial_inverter_b INV {A metal_eco_trial_inverted Y metal_eco_trial_restored}
}

# Pins of the layout that move to another net
set change_pins {
    _086230_ A metal_eco_trial_restored
}

# Registers: name in the patched netlist, pins and nets, clock gate or clock port, and a forced leaf (none here)
set change_registers {}
