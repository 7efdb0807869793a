// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic rst
);

    logic release1_q;
    logic release2_q;
    logic hold1_q;
    logic hold2_q;

    // Clear at the pin, release on clock edges
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release1_q <= 1'b0;
            release2_q <= 1'b0;
        end else begin
            release1_q <= 1'b1;
            release2_q <= release1_q;
        end
    end

    // Retime through plain flops
    // These two have no asynchronous clear, so the assertion also reaches
    // the domain only on a clock edge and every synchronous reset and gate
    // enable is driven from hold2_q alone.
    always_ff @(posedge clk) begin
        hold1_q <= !release2_q;
        hold2_q <= hold1_q;
    end

    assign rst = hold2_q;

endmodule
