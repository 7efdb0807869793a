model/macros/fakeregfile_64x64.v
rtl/sram_rf_64x64.sv
rtl/signature_hash.sv
rtl/stream_state.sv
tests/unit/stream_state_tb.sv
