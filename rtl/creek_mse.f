rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/reset_block.sv
rtl/sram_rf_64x64.sv
rtl/sram_rf_128x64.sv
rtl/sram_sp_256x64.sv
rtl/lane_ingress.sv
rtl/signature_hash.sv
rtl/stream_state.sv
rtl/dedup_filter.sv
rtl/secded_encode.sv
rtl/secded_syndrome.sv
rtl/secded_correct.sv
rtl/line_allocator.sv
rtl/coalescer_write_buffer.sv
rtl/coalescer_slot_queue.sv
rtl/coalescer_close_queue.sv
rtl/coalescer_drain.sv
rtl/coalescer.sv
rtl/batcher_intake.sv
rtl/batcher_store.sv
rtl/batcher_age.sv
rtl/row_batcher.sv
rtl/egress.sv
rtl/ctrl_ahb.sv
rtl/ctrl_handshake.sv
rtl/ctrl_mc_regs.sv
rtl/ctrl_counters.sv
rtl/ctrl_flush.sv
rtl/ctrl_regs.sv
rtl/creek_mse.sv
