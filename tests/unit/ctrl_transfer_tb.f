--timescale 1ps/1ps
tests/unit/ctrl_transfer_tb.sv
rtl/ctrl_regs.sv
rtl/ctrl_ahb.sv
rtl/ctrl_handshake.sv
rtl/ctrl_mc_regs.sv
rtl/ctrl_flush.sv
rtl/ctrl_counters.sv
rtl/reset_block.sv
rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/clock_gate.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
