--timescale 1ps/1ps
tests/unit/lane_power_up_tb.sv
rtl/lane_ingress.sv
rtl/reset_block.sv
rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/clock_gate.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
