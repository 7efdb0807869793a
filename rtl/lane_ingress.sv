// Lane ingress

module lane_ingress #(
    parameter int LANE = 0
) (
    input  logic        lane_clk,
    input  logic        rst_lane,
    input  logic        rst_mc_in_lane,
    input  logic        lane_valid,
    input  logic [47:0] lane_data,
    input  logic        mc_clk,
    input  logic        rst_mc,
    input  logic        test_mode,
    output logic        credit,
    input  logic [6:0]  sched_occupancy,
    input  logic        read_enable,
    input  logic [6:0]  throttle_level,
    input  logic [2:0]  throttle_shift,
    output logic        rec_valid,
    output logic [47:0] rec_data,
    input  logic        rec_ready,
    output logic        fifo_active,
    output logic        count_read,
    output logic        count_throttle_drop
);

    localparam logic [15:0] SEED = (LANE == 0) ? 16'hACE1 : 16'h5A3C;

    // Lane side states, bit 1 is the clear request sent to the mc side
    typedef enum logic [1:0] {
        LANE_ACCEPT  = 2'b00,
        LANE_RELEASE = 2'b01,
        LANE_REQUEST = 2'b10,
        LANE_CLEARED = 2'b11
    } lane_state_t;

    // mc side states, bit 0 is the acknowledge sent to the lane side
    typedef enum logic [1:0] {
        READ_RUN  = 2'b00,
        READ_STOP = 2'b01,
        READ_ARM  = 2'b11
    } read_state_t;

    logic        capture_valid_q;
    logic [47:0] capture_data_q;

    lane_state_t lane_state_q;
    logic        stop_seen;
    logic        clear_trigger;
    logic        write;
    logic        clear_pointer;
    logic [4:0]  write_bin_q;
    logic [4:0]  write_gray_q;
    logic [4:0]  write_bin_next;
    logic        entry_open;
    logic [15:0] entry_enable;
    logic [15:0] entry_clk;
    logic [47:0] entry_data [16];

    read_state_t read_state_q;
    logic        request_seen;
    logic [4:0]  write_gray_seen;
    logic [4:0]  read_bin_q;
    logic [4:0]  read_gray_q;
    logic [4:0]  read_bin_next;
    logic        running;
    logic        not_empty;
    logic        read;
    logic        drop;
    logic [6:0]  occupancy_q;
    logic [6:0]  shift_mask;
    logic [15:0] lfsr_q;
    logic        lfsr_feedback;
    logic        rec_valid_q;
    logic [47:0] rec_data_q;
    logic        credit_q;
    logic        drop_q;

    // Capture at the pins
    // Keep this block to the capture alone: these flops sit on their own
    // clock net beside the pins and are placed and timed apart from the FIFO.
    always_ff @(posedge lane_clk) begin
        capture_valid_q <= lane_valid;
        capture_data_q  <= lane_data;
    end

    // See the mc side stop its reads
    sync_2ff u_sync_stop (
        .clk (lane_clk),
        .d   (read_state_q[0]),
        .q   (stop_seen)
    );

    // Sequence the lane side of the FIFO clear
    // The write pointer clears only while the mc side has its reads stopped,
    // and writes resume only after the mc side has seen the cleared pointer,
    // so the mc side never samples a Gray pointer in a multi-bit change. It
    // clears in the cleared state as well as in the request, because a
    // power-up can start the lane side in the cleared state with any pointer,
    // and the mc side leaves its stop only once it sees the pointer at 0.
    assign clear_trigger = rst_lane | rst_mc_in_lane;

    always_ff @(posedge lane_clk) begin
        if (rst_lane) begin
            lane_state_q <= LANE_REQUEST;
        end else begin
            case (lane_state_q)
                LANE_ACCEPT: begin
                    if (clear_trigger) begin
                        lane_state_q <= LANE_REQUEST;
                    end
                end
                LANE_REQUEST: begin
                    if (stop_seen) begin
                        lane_state_q <= LANE_CLEARED;
                    end
                end
                LANE_CLEARED: begin
                    if (!clear_trigger) begin
                        lane_state_q <= LANE_RELEASE;
                    end
                end
                default: begin
                    if (clear_trigger) begin
                        lane_state_q <= LANE_REQUEST;
                    end else if (!stop_seen) begin
                        lane_state_q <= LANE_ACCEPT;
                    end
                end
            endcase
        end
    end

    // Write the captured record on the next lane edge
    assign write          = capture_valid_q & (lane_state_q == LANE_ACCEPT);
    assign clear_pointer  = lane_state_q[1] & stop_seen;
    assign write_bin_next = write_bin_q + 5'd1;

    always_ff @(posedge lane_clk) begin
        if (clear_pointer) begin
            write_bin_q  <= 5'd0;
            write_gray_q <= 5'd0;
        end else if (write) begin
            write_bin_q  <= write_bin_next;
            write_gray_q <= write_bin_next ^ (write_bin_next >> 1);
        end
    end

    // Gate each entry
    // Reset opens the entry gates only once the mc side has stopped its
    // reads. Opened at once, they would load the capture register into
    // entries that the mc side can still read for a few cycles.
    assign entry_open = rst_lane & stop_seen;

    for (genvar i = 0; i < 16; i++) begin : g_entry
        assign entry_enable[i] = (write & (write_bin_q[3:0] == 4'(i))) | entry_open;

        clock_gate u_cg_entry (
            .clk_in      (lane_clk),
            .enable      (entry_enable[i]),
            .test_enable (test_mode),
            .clk_out     (entry_clk[i])
        );

        logic [47:0] data_q;

        always_ff @(posedge entry_clk[i]) begin
            data_q <= capture_data_q;
        end

        assign entry_data[i] = data_q;
    end

    // Synchronize the lane side state
    sync_2ff u_sync_request (
        .clk (mc_clk),
        .d   (lane_state_q[1]),
        .q   (request_seen)
    );

    sync_2ff #(
        .WIDTH (5)
    ) u_sync_write_pointer (
        .clk (mc_clk),
        .d   (write_gray_q),
        .q   (write_gray_seen)
    );

    // Sequence the mc side of the FIFO clear
    // After an mc reset the reads wait for one whole request from the lane
    // side, so records written before the lane side saw the reset are never
    // read. Leaving the stop needs the synchronized pointer at zero as well,
    // because the request and the pointer cross through separate
    // synchronizers whose delays can differ by a cycle.
    always_ff @(posedge mc_clk) begin
        if (rst_mc) begin
            read_state_q <= READ_ARM;
        end else begin
            case (read_state_q)
                READ_RUN: begin
                    if (request_seen) begin
                        read_state_q <= READ_STOP;
                    end
                end
                READ_STOP: begin
                    if (!request_seen && (write_gray_seen == 5'd0)) begin
                        read_state_q <= READ_RUN;
                    end
                end
                default: begin
                    if (request_seen) begin
                        read_state_q <= READ_STOP;
                    end
                end
            endcase
        end
    end

    // Decide a read
    assign running   = (read_state_q == READ_RUN);
    assign not_empty = (write_gray_seen != read_gray_q);
    assign read      = running & not_empty & read_enable & (!rec_valid_q | rec_ready);
    assign read_bin_next = read_bin_q + 5'd1;

    always_ff @(posedge mc_clk) begin
        if (!running) begin
            read_bin_q  <= 5'd0;
            read_gray_q <= 5'd0;
        end else if (read) begin
            read_bin_q  <= read_bin_next;
            read_gray_q <= read_bin_next ^ (read_bin_next >> 1);
        end
    end

    // Register the occupancy
    always_ff @(posedge mc_clk) begin
        occupancy_q <= sched_occupancy;
    end

    // Throttle on the LFSR
    assign shift_mask    = 7'((8'd1 << throttle_shift) - 8'd1);
    assign drop          = (throttle_shift != 3'd0) & (occupancy_q > throttle_level) & ((lfsr_q[6:0] & shift_mask) != 7'd0);
    assign lfsr_feedback = lfsr_q[15] ^ lfsr_q[13] ^ lfsr_q[12] ^ lfsr_q[10];

    always_ff @(posedge mc_clk) begin
        if (rst_mc) begin
            lfsr_q <= SEED;
        end else if (read) begin
            lfsr_q <= {lfsr_q[14:0], lfsr_feedback};
        end
    end

    // Load the read register
    always_ff @(posedge mc_clk) begin
        if (rst_mc) begin
            rec_valid_q <= 1'b0;
        end else if (read) begin
            rec_valid_q <= !drop;
        end else if (rec_ready) begin
            rec_valid_q <= 1'b0;
        end
    end

    always_ff @(posedge mc_clk) begin
        if (read) begin
            rec_data_q <= entry_data[read_bin_q[3:0]];
        end
    end

    // Return a credit per record read
    always_ff @(posedge mc_clk) begin
        if (rst_mc) begin
            credit_q <= 1'b0;
            drop_q   <= 1'b0;
        end else begin
            credit_q <= read;
            drop_q   <= read & drop;
        end
    end

    assign rec_valid           = rec_valid_q;
    assign rec_data            = rec_data_q;
    assign credit              = credit_q;
    assign count_read          = credit_q;
    assign count_throttle_drop = drop_q;
    assign fifo_active         = (running & not_empty) | rec_valid_q;

    // Check gates, reads and credits
    // A read must find between 1 and 16 written entries, and a credit
    // leaves only with a record read in the cycle before, so credits never
    // outrun the records written. Each side's checks wait for eight edges in
    // its own reset, because a random start can hold the synchronized reset
    // low, or high for up to four edges, while the registers are random.
`ifndef SYNTHESIS
    logic [7:0] lane_reset_history = 8'd0;
    logic       lane_reset_acted = 1'b0;
    logic [7:0] mc_reset_history = 8'd0;
    logic       mc_reset_acted = 1'b0;

    always_ff @(posedge lane_clk) begin
        lane_reset_history <= {lane_reset_history[6:0], rst_lane};
        lane_reset_acted   <= lane_reset_acted | (&lane_reset_history);
        if (rst_lane && stop_seen && lane_reset_acted) begin
            assert (&entry_enable)
                else $error("lane %0d: an entry gate is closed in reset after the reads stopped", LANE);
        end
    end

    always_ff @(posedge mc_clk) begin
        mc_reset_history <= {mc_reset_history[6:0], rst_mc};
        mc_reset_acted   <= mc_reset_acted | (&mc_reset_history);
        if (!rst_mc && mc_reset_acted) begin
            assert (!read || (5'(gray_to_binary(write_gray_seen) - read_bin_q) inside {[5'd1 : 5'd16]}))
                else $error("lane %0d: read beyond the written entries", LANE);
            assert (!credit_q || rec_valid_q || drop_q)
                else $error("lane %0d: credit without a record read", LANE);
        end
    end
`endif

    function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
        logic [4:0] binary;
        binary[4] = gray[4];
        for (int i = 3; i >= 0; i--) begin
            binary[i] = binary[i + 1] ^ gray[i];
        end
        return binary;
    endfunction

endmodule
