// Duplicate filter

module dedup_filter (
    input  logic        clk,
    input  logic        rst,
    input  logic [1:0]  sig_valid,
    input  logic [31:0] sig0,
    input  logic [31:0] sig1,
    output logic [1:0]  sig_grant,
    output logic [1:0]  dec_valid,
    output logic [1:0]  dec_hit,
    output logic        sweep_busy,
    output logic        active
);

    localparam int LANES = 2;
    localparam int BANKS = 8;

    // Keep the two slots of a row without their zero bits
    typedef struct packed {
        logic        newest_valid;
        logic [21:0] newest_tag;
        logic        older_valid;
        logic [21:0] older_tag;
    } row_state_t;

    function automatic logic [63:0] row_word(row_state_t state);
        return {state.newest_tag, 9'b0, state.newest_valid, state.older_tag, 9'b0, state.older_valid};
    endfunction

    /* verilator lint_off UNUSEDSIGNAL */
    function automatic row_state_t row_fields(logic [63:0] word);
        return {word[32], word[63:42], word[0], word[31:10]};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    function automatic logic row_holds(row_state_t state, logic [21:0] tag);
        return (state.newest_valid && state.newest_tag == tag) || (state.older_valid && state.older_tag == tag);
    endfunction

    // Split the signatures into bank and row
    logic [31:0] sig [LANES];
    logic [2:0]  sig_bank [LANES];
    logic [6:0]  sig_row [LANES];

    assign sig[0] = sig0;
    assign sig[1] = sig1;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            sig_bank[lane] = sig[lane][2:0];
            sig_row[lane] = sig[lane][9:3];
        end
    end

    // Sweep every row to zero after reset
    logic [6:0] sweep_row;

    always_ff @(posedge clk) begin
        if (rst) begin
            sweep_busy <= 1'b1;
            sweep_row <= '0;
        end else if (sweep_busy) begin
            sweep_busy <= sweep_row != 7'd127;
            sweep_row <= sweep_row + 7'd1;
        end
    end

    // Arbitrate each bank between the lanes
    logic [1:0]       request;
    logic             contention;
    logic             lane1_first;
    logic [BANKS-1:0] first_lane;

    assign request = sig_valid & {LANES{!sweep_busy}};
    assign contention = request[0] && request[1] && sig_bank[0] == sig_bank[1];
    assign lane1_first = first_lane[sig_bank[0]];
    assign sig_grant[0] = request[0] && !(contention && lane1_first);
    assign sig_grant[1] = request[1] && !(contention && !lane1_first);

    // Hand the bank to the waiting lane next time
    always_ff @(posedge clk) begin
        if (rst) begin
            first_lane <= '0;
        end else if (contention) begin
            first_lane[sig_bank[0]] <= !first_lane[sig_bank[0]];
        end
    end

    // Hold the granted signatures for the compare
    logic [1:0]  lookup_valid;
    logic [31:0] lookup_sig [LANES];
    logic [2:0]  lookup_bank [LANES];
    logic [6:0]  lookup_row [LANES];
    logic [21:0] lookup_tag [LANES];

    always_ff @(posedge clk) begin
        if (rst) begin
            lookup_valid <= '0;
        end else begin
            lookup_valid <= sig_grant;
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (sig_valid[lane]) begin
                lookup_sig[lane] <= sig[lane];
            end
        end
    end

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            lookup_bank[lane] = lookup_sig[lane][2:0];
            lookup_row[lane] = lookup_sig[lane][9:3];
            lookup_tag[lane] = lookup_sig[lane][31:10];
        end
    end

    // Keep row images of the last two cycles' writes
    // The pending image is written at the coming edge and the written image was written at the
    // last edge, which a read at that same edge did not see, so both stand in for the array.
    logic [1:0] pending_valid;
    logic [2:0] pending_bank [LANES];
    logic [6:0] pending_row [LANES];
    row_state_t pending_state [LANES];
    logic [1:0] written_valid;
    row_state_t written_state [LANES];

    // Match each presented row against the rows that will be the images at its compare
    // Only the valid bits of the images are left for the compare cycle, which keeps the row
    // comparators off the decision path.
    logic [1:0] pending_match [LANES];
    logic [1:0] written_match [LANES];

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (sig_valid[lane]) begin
                for (int source = 0; source < LANES; source++) begin
                    pending_match[lane][source] <= lookup_bank[source] == sig_bank[lane] && lookup_row[source] == sig_row[lane];
                    written_match[lane][source] <= pending_bank[source] == sig_bank[lane] && pending_row[source] == sig_row[lane];
                end
            end
        end
    end

    // Connect the banks through the crossbar
    logic [63:0] bank_read_data [BANKS];

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        logic        read_lane1;
        logic        read_enable;
        logic [6:0]  read_address;
        logic        write_lane1;
        logic        write_enable;
        logic [6:0]  write_address;
        logic [63:0] write_data;

        assign read_lane1 = sig_grant[1] && sig_bank[1] == 3'(b);
        assign read_enable = read_lane1 || (sig_grant[0] && sig_bank[0] == 3'(b));
        assign read_address = read_lane1 ? sig_row[1] : sig_row[0];

        // Pending images are zero during the sweep, because reset clears them and nothing is granted.
        assign write_lane1 = pending_valid[1] && pending_bank[1] == 3'(b);
        assign write_enable = sweep_busy || write_lane1 || (pending_valid[0] && pending_bank[0] == 3'(b));
        assign write_address = sweep_busy ? sweep_row : (write_lane1 ? pending_row[1] : pending_row[0]);
        assign write_data = row_word(write_lane1 ? pending_state[1] : pending_state[0]);

        sram_rf_128x64 u_ram (
            .clk           (clk),
            .read_enable   (read_enable),
            .read_address  (read_address),
            .read_data     (bank_read_data[b]),
            .write_enable  (write_enable),
            .write_address (write_address),
            .write_data    (write_data)
        );
    end

    // Compare against the array or the newest matching image
    logic [1:0] image_found;
    row_state_t image_state [LANES];
    row_state_t array_state [LANES];
    row_state_t current_state [LANES];
    row_state_t next_state [LANES];
    logic [1:0] hit;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            image_found[lane] = 1'b0;
            image_state[lane] = written_state[0];
            for (int source = 0; source < LANES; source++) begin
                if (written_valid[source] && written_match[lane][source]) begin
                    image_found[lane] = 1'b1;
                    image_state[lane] = written_state[source];
                end
            end
            for (int source = 0; source < LANES; source++) begin
                if (pending_valid[source] && pending_match[lane][source]) begin
                    image_found[lane] = 1'b1;
                    image_state[lane] = pending_state[source];
                end
            end

            array_state[lane] = row_fields(bank_read_data[lookup_bank[lane]]);

            // Compare both sources in parallel so that only a select follows the late array data
            if (image_found[lane]) begin
                hit[lane] = row_holds(image_state[lane], lookup_tag[lane]);
                current_state[lane] = image_state[lane];
            end else begin
                hit[lane] = row_holds(array_state[lane], lookup_tag[lane]);
                current_state[lane] = array_state[lane];
            end

            next_state[lane].newest_valid = 1'b1;
            next_state[lane].newest_tag = lookup_tag[lane];
            next_state[lane].older_valid = current_state[lane].newest_valid;
            next_state[lane].older_tag = current_state[lane].newest_tag;
        end
    end

    // Register the decision and the write-back image
    always_ff @(posedge clk) begin
        if (rst) begin
            dec_valid <= '0;
            pending_valid <= '0;
            written_valid <= '0;
        end else begin
            dec_valid <= lookup_valid;
            pending_valid <= lookup_valid & ~hit;
            written_valid <= pending_valid;
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (lookup_valid[lane]) begin
                dec_hit[lane] <= hit[lane];
                pending_bank[lane] <= lookup_bank[lane];
                pending_row[lane] <= lookup_row[lane];
            end
            if (pending_valid[lane]) begin
                written_state[lane] <= pending_state[lane];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (rst) begin
                pending_state[lane] <= '0;
            end else if (lookup_valid[lane]) begin
                pending_state[lane] <= next_state[lane];
            end
        end
    end

    // Keep the clock while anything is in flight
    assign active = sweep_busy || (|sig_valid) || (|lookup_valid) || (|dec_valid) || (|pending_valid) || (|written_valid);

    // Check grant exclusivity and decision latency
    // Written as immediate checks under a known low reset, so that an unknown reset before the
    // first edges skips them. They also wait for eight edges in reset, because a random start can
    // hold rst low, or high for up to four edges, while the registers are random.
`ifndef SYNTHESIS
    logic [7:0] reset_history = 8'd0;
    logic       reset_acted = 1'b0;

    always_ff @(posedge clk) begin
        reset_history <= {reset_history[6:0], rst};
        reset_acted   <= reset_acted | (&reset_history);
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_check
        always_ff @(posedge clk) begin
            if (!rst && !$past(rst) && !$past(rst, 2) && reset_acted) begin
                assert (dec_valid[lane] == $past(sig_grant[lane], 2));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst && reset_acted) begin
            assert (!(sig_grant[0] && sig_grant[1] && sig_bank[0] == sig_bank[1]));
        end
    end
`endif

endmodule
