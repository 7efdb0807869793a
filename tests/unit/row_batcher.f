rtl/batcher_intake.sv
rtl/batcher_age.sv
rtl/batcher_store.sv
rtl/row_batcher.sv
rtl/egress.sv
tests/unit/row_batcher_tb.sv
