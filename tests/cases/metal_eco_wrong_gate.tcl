# Metal-only ECO with spare flip-flops on the wrong clock

# The patched netlist clocks the allocator register through u_cg_coal.u_cell, but the change forces its spare
# onto the leaf of a batch register a few um away, behind u_cg_batch.u_cell. The lane register is ungated on
# lane0_clk as in the netlist, but is forced onto a lane capture net. The stage must refuse both.

set change_gates {}

set change_pins {}

# Registers: name in the patched netlist, pins and nets, clock gate or clock port, and the leaf forced on it
# (a net, or a register on that net)
set change_registers {
    {u_coal.u_allocator.free_map[39]$_SDFFE_PP1P_} {D _057503_ QN metal_eco_demo_free_map} u_cg_coal.u_cell
        {u_batch.u_store.word_q[15][2]$_DFFE_PP_}
    {u_lane0.write_gray_q[0]$_DFFE_PP_} {D _038621_ QN metal_eco_demo_write_gray} lane0_clk
        lane0_capture_clock_0_net
}
