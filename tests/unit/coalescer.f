model/macros/fakeram_256x64.v
rtl/sram_sp_256x64.sv
rtl/secded_encode.sv
rtl/secded_syndrome.sv
rtl/secded_correct.sv
rtl/line_allocator.sv
rtl/coalescer_slot_queue.sv
rtl/coalescer_write_buffer.sv
rtl/coalescer_close_queue.sv
rtl/coalescer_drain.sv
rtl/coalescer.sv
tests/unit/coalescer_tb.sv
