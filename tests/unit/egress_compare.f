--timescale 1ns/1ps
rtl/egress.sv
tests/unit/egress_compare_tb.sv
