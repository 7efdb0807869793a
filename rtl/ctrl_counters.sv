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
    logic [35:0] high_q [8];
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

endmodule
