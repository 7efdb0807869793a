// Single-port RAM macro model, 256 x 64

module fakeram_256x64 (
    clk,
    ce_in,
    we_in,
    addr_in,
    wd_in,
    rd_out
);
    input clk;
    input ce_in;
    input we_in;
    input [7:0] addr_in;
    input [63:0] wd_in;
    output reg [63:0] rd_out;

    reg [63:0] rows [0:255];

    // Write or read one row
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            rows[addr_in] <= wd_in;
        end
        if (ce_in && !we_in) begin
            rd_out <= rows[addr_in];
        end
    end
endmodule
