// Reset synchronizers

module reset_block (
    input  logic mc_clk,
    input  logic lane0_clk,
    input  logic lane1_clk,
    input  logic hclk,
    input  logic mc_rst_n,
    input  logic lane0_rst_n,
    input  logic lane1_rst_n,
    input  logic hresetn,
    output logic rst_mc,
    output logic rst_lane0,
    output logic rst_lane1,
    output logic rst_h,
    output logic rst_mc_in_lane0,
    output logic rst_mc_in_lane1,
    output logic rst_mc_in_h,
    output logic rst_h_in_mc
);

    // Release each reset in its own domain
    reset_sync u_sync_mc (
        .clk   (mc_clk),
        .rst_n (mc_rst_n),
        .rst   (rst_mc)
    );

    reset_sync u_sync_lane0 (
        .clk   (lane0_clk),
        .rst_n (lane0_rst_n),
        .rst   (rst_lane0)
    );

    reset_sync u_sync_lane1 (
        .clk   (lane1_clk),
        .rst_n (lane1_rst_n),
        .rst   (rst_lane1)
    );

    reset_sync u_sync_h (
        .clk   (hclk),
        .rst_n (hresetn),
        .rst   (rst_h)
    );

    // Carry the mc reset to the lane FIFOs
    sync_2ff u_cross_mc_lane0 (
        .clk (lane0_clk),
        .d   (rst_mc),
        .q   (rst_mc_in_lane0)
    );

    sync_2ff u_cross_mc_lane1 (
        .clk (lane1_clk),
        .d   (rst_mc),
        .q   (rst_mc_in_lane1)
    );

    // Carry the mc and hclk resets between the register sides
    sync_2ff u_cross_mc_h (
        .clk (hclk),
        .d   (rst_mc),
        .q   (rst_mc_in_h)
    );

    sync_2ff u_cross_h_mc (
        .clk (mc_clk),
        .d   (rst_h),
        .q   (rst_h_in_mc)
    );

endmodule
