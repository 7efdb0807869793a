// Clock gate watch binding

// Watch the kit clock gate cell, which stays one cell in the RTL and in the flattened netlist
bind ICGx2_ASAP7_75t_R creek_mse_gate_watch u_gate_watch (.gated_clock(GCLK));
