// Coalescer gate demonstration

// Drive the coalescer gate's enable register from the coalescer's own activity alone, without
// the stream and batcher terms that open it a cycle ahead, so that the gate check must fail.
module coalescer_gate_demo;

    logic late_enable = 1'b1;

    always @(posedge creek_mse_tb.dut.mc_clk) begin
        late_enable <= creek_mse_tb.dut.coal_active | creek_mse_tb.dut.rst_mc;
    end

    initial begin
        $display("coalescer gate demo: enable register without the look-ahead terms");
        force creek_mse_tb.dut.coal_gate_q = late_enable;
    end

endmodule
