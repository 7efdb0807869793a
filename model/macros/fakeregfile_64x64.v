// Register file macro model, 64 x 64

module fakeregfile_64x64 (
    rclk,
    ren_in,
    raddr_in,
    rdata_out,
    wclk,
    wen_in,
    waddr_in,
    wdata_in,
    wmask_in
);
    input rclk;
    input ren_in;
    input [5:0] raddr_in;
    output reg [63:0] rdata_out;
    input wclk;
    input wen_in;
    input [5:0] waddr_in;
    input [63:0] wdata_in;
    input [63:0] wmask_in;

    reg [63:0] rows [0:63];

    // Read the addressed row
    // A write to the same row at the same edge lands after this read, so the old data is returned.
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= rows[raddr_in];
        end
    end

    // Write the masked bits
    always @(posedge wclk) begin
        if (wen_in) begin
            rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end
endmodule
