model/macros/fakeregfile_64x64.v
model/macros/fakeregfile_128x64.v
rtl/sram_rf_64x64.sv
rtl/sram_rf_128x64.sv
rtl/signature_hash.sv
rtl/stream_state.sv
rtl/dedup_filter.sv
tests/unit/dedup_filter_repeat_tb.sv
