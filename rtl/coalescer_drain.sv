// Coalescer drain

module coalescer_drain (
    input  logic            clk,
    input  logic            rst,
    input  logic            drain_valid,
    input  logic [7:0]      drain_line,
    input  logic [3:0]      drain_fill,
    input  logic [39:0]     drain_cmd,
    output logic            drain_ready,
    input  logic            egress_room,
    input  logic            bank_full,
    output logic            waiting,
    output logic            read_enable,
    output logic [7:0]      read_line,
    input  logic [7:0][63:0] read_data,
    output logic            out_valid,
    output logic [511:0]    out_data,
    output logic [39:0]     out_cmd,
    output logic [3:0]      count_ecc_corrected,
    output logic [3:0]      count_ecc_uncorrectable,
    output logic            busy
);

    localparam int BANKS = 8;

    // Hold one drain request
    logic        request_valid;
    logic [3:0]  request_fill;
    logic [39:0] request_cmd;

    assign drain_ready = !request_valid;

    // Stage valid bits, from the bank read to the egress
    // A line sits in the capture register for two cycles: one for the syndromes, one for the
    // correction, which reads the capture register again beside the registered syndromes.
    logic read_pending;
    logic capture_valid;
    logic check_valid;
    logic result_valid;
    logic out_take;
    logic result_load;

    assign out_valid = result_valid && egress_room;
    assign out_take = out_valid;
    assign result_load = check_valid && (!result_valid || out_take);

    // Issue a read only with egress room and not right after another read
    // The capture register takes the macro output in every cycle, so the line held there must move
    // on within a cycle of the next read. Room at the read empties the result register in time.
    assign waiting = request_valid && egress_room && !read_pending;
    assign read_enable = waiting && !bank_full;

    always_ff @(posedge clk) begin
        if (rst) begin
            request_valid <= 1'b0;
        end else if (drain_valid && drain_ready) begin
            request_valid <= 1'b1;
        end else if (read_enable) begin
            request_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (drain_valid && drain_ready) begin
            read_line <= drain_line;
            request_fill <= drain_fill;
            request_cmd <= drain_cmd;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_pending <= 1'b0;
            capture_valid <= 1'b0;
            check_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            read_pending <= read_enable;
            capture_valid <= read_pending;
            check_valid <= capture_valid || (check_valid && !result_load);
            result_valid <= result_load || (result_valid && !out_take);
        end
    end

    // Keep the request beside the read in flight
    logic [2:0]  read_rotation;
    logic [3:0]  read_fill;
    logic [39:0] read_cmd;

    always_ff @(posedge clk) begin
        if (read_enable) begin
            read_rotation <= read_line[2:0];
            read_fill <= request_fill;
            read_cmd <= request_cmd;
        end
    end

    // Register the bank outputs beside the banks
    // Bits 63 to 56 of a slot are written as zero and never read back.
    logic [55:0] capture_word [BANKS];
`ifdef CREEK_MSE_G12
    // Keep a copy of the rotation beside each bank column
    // Copy 0 serves banks 0 to 3 and result words 0 to 3, copy 1 the upper four of each. The
    // copies always match and are kept apart on purpose, to split the load.
    logic [2:0]  capture_rotation [2];
`else
    logic [2:0]  capture_rotation;
`endif
    logic [3:0]  capture_fill;
    logic [39:0] capture_cmd;

    always_ff @(posedge clk) begin
        for (int b = 0; b < BANKS; b++) begin
            capture_word[b] <= read_data[b][55:0];
        end
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
`ifdef CREEK_MSE_G12
            capture_rotation[0] <= read_rotation;
            capture_rotation[1] <= read_rotation;
`else
            capture_rotation <= read_rotation;
`endif
            capture_fill <= read_fill;
            capture_cmd <= read_cmd;
        end
    end

    // Register the syndromes of the captured line
    logic [5:0]       check_syndrome [BANKS];
    logic [BANKS-1:0] check_parity_error;

    for (genvar b = 0; b < BANKS; b++) begin : g_syndrome
        logic [5:0] syndrome;
        logic       parity_error;

        secded_syndrome u_syndrome (
            .word         (capture_word[b]),
            .syndrome     (syndrome),
            .parity_error (parity_error)
        );

        always_ff @(posedge clk) begin
            if (capture_valid) begin
                check_syndrome[b] <= syndrome;
                check_parity_error[b] <= parity_error;
            end
        end
    end

    // Correct each slot and clear those at or above the fill count
    logic [55:0]      clean_word [BANKS];
    logic [BANKS-1:0] corrected;
    logic [BANKS-1:0] uncorrectable;

    for (genvar b = 0; b < BANKS; b++) begin : g_correct
        logic [2:0]  slot;
        logic        below_fill;
        logic [55:0] corrected_word;
        logic        slot_corrected;
        logic        slot_uncorrectable;

`ifdef CREEK_MSE_G12
        assign slot = 3'(b) - capture_rotation[b / 4];
`else
        assign slot = 3'(b) - capture_rotation;
`endif
        assign below_fill = {1'b0, slot} < capture_fill;

        secded_correct u_correct (
            .word           (capture_word[b]),
            .syndrome       (check_syndrome[b]),
            .parity_error   (check_parity_error[b]),
            .corrected_word (corrected_word),
            .corrected      (slot_corrected),
            .uncorrectable  (slot_uncorrectable)
        );

        assign clean_word[b] = below_fill ? corrected_word : 56'd0;
        assign corrected[b] = below_fill && slot_corrected;
        assign uncorrectable[b] = below_fill && slot_uncorrectable;
    end

    // Rotate the slots back into line order
    logic [55:0] slot_word [BANKS];

    always_comb begin
        for (int s = 0; s < BANKS; s++) begin
`ifdef CREEK_MSE_G12
            slot_word[s] = clean_word[3'(s) + capture_rotation[s / 4]];
`else
            slot_word[s] = clean_word[3'(s) + capture_rotation];
`endif
        end
    end

    // Count the corrections of the line
    logic [3:0] corrected_total;
    logic [3:0] uncorrectable_total;

    always_comb begin
        corrected_total = 4'd0;
        uncorrectable_total = 4'd0;
        for (int b = 0; b < BANKS; b++) begin
            corrected_total = corrected_total + {3'd0, corrected[b]};
            uncorrectable_total = uncorrectable_total + {3'd0, uncorrectable[b]};
        end
    end

    // Register the line for the egress
    logic [55:0] result_word [BANKS];

    always_ff @(posedge clk) begin
        if (result_load) begin
            result_word <= slot_word;
            out_cmd <= capture_cmd;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || !result_load) begin
            count_ecc_corrected <= 4'd0;
            count_ecc_uncorrectable <= 4'd0;
        end else begin
            count_ecc_corrected <= corrected_total;
            count_ecc_uncorrectable <= uncorrectable_total;
        end
    end

    always_comb begin
        for (int s = 0; s < BANKS; s++) begin
            out_data[64 * s +: 64] = {8'd0, result_word[s]};
        end
    end

    assign busy = request_valid || read_pending || capture_valid || check_valid || result_valid;

    // Check the capture stages
    // The check waits for eight edges in reset, because a random start can hold
    // rst low, or high for up to four edges, while the registers are random.
`ifndef SYNTHESIS
    logic [7:0] reset_history = 8'd0;
    logic       reset_acted = 1'b0;

    always_ff @(posedge clk) begin
        reset_history <= {reset_history[6:0], rst};
        reset_acted   <= reset_acted | (&reset_history);
        if (!rst && reset_acted) begin
            assert (!read_pending || !(capture_valid || (check_valid && !result_load)))
                else $error("drain capture overrun");
        end
    end
`endif

endmodule
