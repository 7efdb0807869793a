model/macros/fakeregfile_128x64.v
rtl/sram_rf_128x64.sv
rtl/dedup_filter.sv
tests/unit/dedup_filter_tb.sv
