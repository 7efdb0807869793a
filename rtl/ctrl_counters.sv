// Event counters and snapshot

module ctrl_counters (
    input  logic        clk,
    input  logic        rst,
    input  logic        count_read0,
    input  logic        count_read1,
    input  logic [1:0]  count_throttle_drop,
    input  logic [1:0]  count_filter_drop,
    input  logic        count_line,
    input  logic        count_burst,
    input  logic [3:0]  count_ecc_corrected,
    input  logic [3:0]  count_ecc_uncorrectable,
    input  logic        take_snapshot,
    output logic        counting,
    output logic [47:0] snapshot [8]
);

    logic [3:0]  increment [8];
    logic [3:0]  increment_q [8];
    logic [11:0] low_q [8];
    logic        carry_q [8];
`ifdef CREEK_MSE_G12
    logic [19:0] middle_q [8];
    logic        carry_upper_q [8];
    logic [15:0] upper_q [8];
    logic        copy_middle_q;
    logic        copy_upper_q;
`else
    logic [35:0] high_q [8];
`endif
    logic [47:0] snapshot_q [8];

    // Collect the increments
    assign increment[0] = {3'b000, count_read0};
    assign increment[1] = {3'b000, count_read1};
    assign increment[2] = {2'b00, 2'(count_throttle_drop[0]) + 2'(count_throttle_drop[1])};
    assign increment[3] = {2'b00, 2'(count_filter_drop[0]) + 2'(count_filter_drop[1])};
    assign increment[4] = {3'b000, count_line};
    assign increment[5] = {3'b000, count_burst};
    assign increment[6] = count_ecc_corrected;
    assign increment[7] = count_ecc_uncorrectable;

`ifdef CREEK_MSE_G12
    // Count and copy
    // The increments are registered first. The carry out of the low twelve
    // bits reaches bits 31 to 12 one cycle later, and their carry reaches
    // bits 47 to 32 one cycle after that, so no adder is wider than 20 bits.
    // A copy takes the count at the edge of the snapshot without an adder in
    // its path. The low bits are copied at that edge, bits 31 to 12 one edge
    // later and bits 47 to 32 two edges later, when every carry pending at
    // the snapshot's edge has reached them and none from a later increment
    // has. The gate stays open while an increment, a carry or a copy waits,
    // so each one is added or copied exactly once.
    for (genvar i = 0; i < 8; i++) begin : g_counter
        logic [12:0] low_sum;
        logic [20:0] middle_sum;

        assign low_sum    = {1'b0, low_q[i]} + 13'(increment_q[i]);
        assign middle_sum = {1'b0, middle_q[i]} + 21'(carry_q[i]);

        always_ff @(posedge clk) begin
            if (rst) begin
                increment_q[i]   <= '0;
                low_q[i]         <= '0;
                carry_q[i]       <= 1'b0;
                middle_q[i]      <= '0;
                carry_upper_q[i] <= 1'b0;
                upper_q[i]       <= '0;
                snapshot_q[i]    <= '0;
            end else begin
                increment_q[i]   <= increment[i];
                low_q[i]         <= low_sum[11:0];
                carry_q[i]       <= low_sum[12];
                middle_q[i]      <= middle_sum[19:0];
                carry_upper_q[i] <= middle_sum[20];
                upper_q[i]       <= upper_q[i] + 16'(carry_upper_q[i]);
                if (take_snapshot) begin
                    snapshot_q[i][11:0] <= low_q[i];
                end
                if (copy_middle_q) begin
                    snapshot_q[i][31:12] <= middle_q[i];
                end
                if (copy_upper_q) begin
                    snapshot_q[i][47:32] <= upper_q[i];
                end
            end
        end

        assign snapshot[i] = snapshot_q[i];
    end

    // Follow the copy through its two later edges
    always_ff @(posedge clk) begin
        if (rst) begin
            copy_middle_q <= 1'b0;
            copy_upper_q  <= 1'b0;
        end else begin
            copy_middle_q <= take_snapshot;
            copy_upper_q  <= copy_middle_q;
        end
    end

    // Keep the gate open while increments, carries or copies arrive or wait
    assign counting = count_read0 | count_read1 | (|count_throttle_drop) | (|count_filter_drop)
                    | count_line | count_burst | (|count_ecc_corrected) | (|count_ecc_uncorrectable)
                    | (|increment_q[0]) | (|increment_q[1]) | (|increment_q[2]) | (|increment_q[3])
                    | (|increment_q[4]) | (|increment_q[5]) | (|increment_q[6]) | (|increment_q[7])
                    | carry_q[0] | carry_q[1] | carry_q[2] | carry_q[3]
                    | carry_q[4] | carry_q[5] | carry_q[6] | carry_q[7]
                    | carry_upper_q[0] | carry_upper_q[1] | carry_upper_q[2] | carry_upper_q[3]
                    | carry_upper_q[4] | carry_upper_q[5] | carry_upper_q[6] | carry_upper_q[7]
                    | copy_middle_q | copy_upper_q;
`else
    // Count and copy
    // The increments are registered first, and the carry out of the low
    // twelve bits is added to the high bits one cycle later, so no adder
    // spans all 48 bits. A copy takes the high bits with the pending carry
    // already added, which is the count as it stands. The gate stays open
    // while a registered increment or a carry waits, so each one is added
    // exactly once.
    for (genvar i = 0; i < 8; i++) begin : g_counter
        logic [12:0] low_sum;
        logic [35:0] high_next;

        assign low_sum   = {1'b0, low_q[i]} + 13'(increment_q[i]);
        assign high_next = high_q[i] + 36'(carry_q[i]);

        always_ff @(posedge clk) begin
            if (rst) begin
                increment_q[i] <= '0;
                low_q[i]       <= '0;
                carry_q[i]     <= 1'b0;
                high_q[i]      <= '0;
                snapshot_q[i]  <= '0;
            end else begin
                increment_q[i] <= increment[i];
                low_q[i]       <= low_sum[11:0];
                carry_q[i]     <= low_sum[12];
                high_q[i]      <= high_next;
                if (take_snapshot) begin
                    snapshot_q[i] <= {high_next, low_q[i]};
                end
            end
        end

        assign snapshot[i] = snapshot_q[i];
    end

    // Keep the gate open while increments arrive or wait
    assign counting = count_read0 | count_read1 | (|count_throttle_drop) | (|count_filter_drop)
                    | count_line | count_burst | (|count_ecc_corrected) | (|count_ecc_uncorrectable)
                    | (|increment_q[0]) | (|increment_q[1]) | (|increment_q[2]) | (|increment_q[3])
                    | (|increment_q[4]) | (|increment_q[5]) | (|increment_q[6]) | (|increment_q[7])
                    | carry_q[0] | carry_q[1] | carry_q[2] | carry_q[3]
                    | carry_q[4] | carry_q[5] | carry_q[6] | carry_q[7];
`endif

endmodule
