// Line coalescer

module coalescer (
    input  logic             clk,
    input  logic             rst,

    // Line allocation
    input  logic [1:0]       alloc_req,
    output logic [1:0]       alloc_grant,
    output logic [1:0][7:0]  alloc_line,
    output logic [1:0][23:0] alloc_index,

    // Slot writes and closes
    input  logic [1:0]       slot_valid,
    input  logic [1:0][7:0]  slot_line,
    input  logic [1:0][2:0]  slot_num,
    input  logic [1:0][47:0] slot_record,
    output logic [1:0]       slot_ready,
    input  logic [1:0]       close_valid,
    input  logic [1:0][7:0]  close_line,
    input  logic [1:0][23:0] close_index,
    input  logic [1:0][3:0]  close_fill,

    // Row batcher
    output logic [1:0]       line_valid,
    output logic [1:0][7:0]  line_num,
    output logic [1:0][23:0] line_index,
    output logic [1:0][3:0]  line_fill,
    input  logic             line_ready,
    output logic [8:0]       free_count,
    input  logic             drain_valid,
    input  logic [7:0]       drain_line,
    input  logic [3:0]       drain_fill,
    input  logic [39:0]      drain_cmd,
    output logic             drain_ready,

    // Egress
    output logic             out_valid,
    output logic [511:0]     out_data,
    output logic [39:0]      out_cmd,
    input  logic             egress_room,

    // Error injection and counters
    input  logic             ecc_inject_request,
    input  logic [5:0]       ecc_inject_bit_a,
    input  logic [5:0]       ecc_inject_bit_b,
    input  logic             ecc_inject_double,
    output logic             ecc_inject_done,
    output logic [3:0]       count_ecc_corrected,
    output logic [3:0]       count_ecc_uncorrectable,

`ifdef CREEK_MSE_G12
    output logic             lines_open,
`endif
    output logic             idle,
    output logic             active
);

    localparam int LANES = 2;
    localparam int BANKS = 8;

    // Line allocator
    logic       drain_read;
    logic [7:0] drain_read_line;
    logic       allocator_busy;

    line_allocator u_allocator (
        .clk           (clk),
        .rst           (rst),
        .alloc_req     (alloc_req),
        .alloc_grant   (alloc_grant),
        .alloc_line    (alloc_line),
        .alloc_index   (alloc_index),
        .release_valid (drain_read),
        .release_line  (drain_read_line),
        .free_count    (free_count),
        .busy          (allocator_busy)
    );

    // Per-lane slot queues
    logic                  close_room;
    logic [LANES-1:0]      head_valid;
    logic [7:0]            head_line [LANES];
`ifdef CREEK_MSE_G12
    logic [2:0]            queue_bank [LANES];
`else
    logic [2:0]            head_num [LANES];
`endif
    logic [47:0]           head_record [LANES];
    logic [LANES-1:0]      push_slot;
    logic [1:0][7:0]       close_query;
    logic [1:0]            queue_holds [LANES];
    logic [LANES-1:0]      queue_busy;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        coalescer_slot_queue u_queue (
            .clk         (clk),
            .rst         (rst),
            .slot_valid  (slot_valid[lane]),
            .slot_line   (slot_line[lane]),
            .slot_num    (slot_num[lane]),
            .slot_record (slot_record[lane]),
            .close_room  (close_room),
            .slot_ready  (slot_ready[lane]),
            .head_valid  (head_valid[lane]),
            .head_line   (head_line[lane]),
`ifdef CREEK_MSE_G12
            .head_bank   (queue_bank[lane]),
`else
            .head_num    (head_num[lane]),
`endif
            .head_record (head_record[lane]),
            .pop         (push_slot[lane]),
            .query_line  (close_query),
            .holds_line  (queue_holds[lane]),
            .busy        (queue_busy[lane])
        );
    end

    // Arm error injection for the next encoded slot
    logic       inject_armed;
    logic [5:0] inject_bit_a;
    logic [5:0] inject_bit_b;
    logic       inject_double;
    logic [1:0] inject_lane;

    assign inject_lane[0] = inject_armed && push_slot[0];
    assign inject_lane[1] = inject_armed && push_slot[1] && !push_slot[0];

    always_ff @(posedge clk) begin
        if (rst) begin
            inject_armed <= 1'b0;
            ecc_inject_done <= 1'b0;
        end else begin
            ecc_inject_done <= inject_lane != 2'b00;
            if (ecc_inject_request) begin
                inject_armed <= 1'b1;
            end else if (inject_lane != 2'b00) begin
                inject_armed <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (ecc_inject_request) begin
            inject_bit_a <= ecc_inject_bit_a;
            inject_bit_b <= ecc_inject_bit_b;
            inject_double <= ecc_inject_double;
        end
    end

    // Flip bit a, then bit b when asked, so that equal bits cancel
    // Bits 56 to 63 are never stored, so their flips vanish as the uncovered bits they are.
    logic [63:0] inject_mask;

    always_comb begin
        inject_mask = 64'd1 << inject_bit_a;
        if (inject_double) begin
            inject_mask = inject_mask ^ (64'd1 << inject_bit_b);
        end
    end

    // Encode the head slot of each lane
    logic [2:0]       head_bank [LANES];
    logic [1:0][55:0] head_word;
    logic [1:0][7:0]  head_row;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_encode
        logic [55:0] clean_word;

        secded_encode u_encode (
            .data ({1'b1, head_record[lane]}),
            .word (clean_word)
        );

        assign head_word[lane] = clean_word ^ (inject_lane[lane] ? inject_mask[55:0] : 56'd0);
        assign head_row[lane] = head_line[lane];
`ifdef CREEK_MSE_G12
        assign head_bank[lane] = queue_bank[lane];
`else
        assign head_bank[lane] = head_line[lane][2:0] + head_num[lane];
`endif
    end

    // Bank buffer state
    logic [2:0]       buffer_count [BANKS];
    logic [BANKS-1:0] buffer_full;
    logic [BANKS-1:0] room_one;
    logic [BANKS-1:0] room_two;
    logic             drain_waiting;

    // Push the head slots where the buffers have room
    // One push always fits, because a full buffer holds back the drain read and so empties by one.
    // While a drain read waits, no push may fill a buffer, so that the read goes within a cycle.
    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            buffer_full[b] = buffer_count[b] == 3'd4;
            room_one[b] = !buffer_full[b] || !drain_waiting;
            room_two[b] = buffer_count[b] <= 3'd2 || (buffer_count[b] == 3'd3 && !drain_waiting);
        end
    end

    logic same_bank;

    assign same_bank = head_bank[0] == head_bank[1];
    assign push_slot[0] = head_valid[0] && room_one[head_bank[0]];
    assign push_slot[1] = head_valid[1]
                       && (push_slot[0] && same_bank ? room_two[head_bank[1]] : room_one[head_bank[1]]);

    // Banks and their write buffers
    logic [7:0][63:0]  bank_read_data;
    logic [1:0]        buffer_holds [BANKS];

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        logic [1:0]  push;
        logic        pop;
        logic [7:0]  head_row_out;
        logic [55:0] head_word_out;

        assign push[0] = push_slot[0] && head_bank[0] == 3'(b);
        assign push[1] = push_slot[1] && head_bank[1] == 3'(b);
        assign pop = buffer_count[b] != 3'd0 && !drain_read;

        coalescer_write_buffer u_buffer (
            .clk        (clk),
            .rst        (rst),
            .push       (push),
            .push_row   (head_row),
            .push_word  (head_word),
            .pop        (pop),
            .count      (buffer_count[b]),
            .head_row   (head_row_out),
            .head_word  (head_word_out),
            .query_line (close_query),
            .holds_line (buffer_holds[b])
        );

        // Read the whole row for a drain, or write the buffer head
        sram_sp_256x64 u_ram (
            .clk        (clk),
            .enable     (drain_read || pop),
            .write      (!drain_read),
            .address    (drain_read ? drain_read_line : head_row_out),
            .write_data ({8'd0, head_word_out}),
            .read_data  (bank_read_data[b])
        );
    end

    // Closes wait until no write of their line is queued or buffered
    logic [1:0] close_take;
    logic [1:0] close_blocked;
    logic       close_empty;

    assign close_take = close_valid & slot_ready;

    always_comb begin
        for (int q = 0; q < 2; q++) begin
            close_blocked[q] = queue_holds[0][q] || queue_holds[1][q];
            for (int b = 0; b < BANKS; b++) begin
                close_blocked[q] = close_blocked[q] || buffer_holds[b][q];
            end
        end
    end

    coalescer_close_queue u_closes (
        .clk           (clk),
        .rst           (rst),
        .close_take    (close_take),
        .close_line    (close_line),
        .close_index   (close_index),
        .close_fill    (close_fill),
        .close_room    (close_room),
        .query_line    (close_query),
        .query_blocked (close_blocked),
        .line_valid    (line_valid),
        .line_num      (line_num),
        .line_index    (line_index),
        .line_fill     (line_fill),
        .line_ready    (line_ready),
        .empty         (close_empty)
    );
`ifdef CREEK_MSE_G12

    // Count the lines that the streams hold open
    // A flush can close any of them without notice, so the clock gate stays open through the
    // flush's close step only while one is open.
    logic [7:0] open_count;
    logic [1:0] opened;
    logic [1:0] closed;

    assign opened = {1'b0, alloc_grant[0]} + {1'b0, alloc_grant[1]};
    assign closed = {1'b0, close_take[0]} + {1'b0, close_take[1]};

    always_ff @(posedge clk) begin
        if (rst) begin
            open_count <= 8'd0;
        end else begin
            open_count <= open_count + 8'(opened) - 8'(closed);
        end
    end

    assign lines_open = open_count != 8'd0;
`endif

    // Drain reads and the decode pipeline
    logic drain_busy;

    coalescer_drain u_drain (
        .clk                     (clk),
        .rst                     (rst),
        .drain_valid             (drain_valid),
        .drain_line              (drain_line),
        .drain_fill              (drain_fill),
        .drain_cmd               (drain_cmd),
        .drain_ready             (drain_ready),
        .egress_room             (egress_room),
        .bank_full               (buffer_full != '0),
        .waiting                 (drain_waiting),
        .read_enable             (drain_read),
        .read_line               (drain_read_line),
        .read_data               (bank_read_data),
        .out_valid               (out_valid),
        .out_data                (out_data),
        .out_cmd                 (out_cmd),
        .count_ecc_corrected     (count_ecc_corrected),
        .count_ecc_uncorrectable (count_ecc_uncorrectable),
        .busy                    (drain_busy)
    );

    // Report idle and activity for the flush and the clock gate
    logic buffers_empty;

    always_comb begin
        buffers_empty = 1'b1;
        for (int b = 0; b < BANKS; b++) begin
            buffers_empty = buffers_empty && buffer_count[b] == 3'd0;
        end
    end

    assign idle = head_valid == '0 && buffers_empty && close_empty && !drain_busy;
    assign active = !idle || queue_busy != '0 || allocator_busy || ecc_inject_done
                 || alloc_req != '0 || slot_valid != '0 || close_valid != '0
                 || drain_valid || ecc_inject_request;
`ifdef CREEK_MSE_G12

    // Check that no released line has a write left in a slot queue or write buffer
    // A line counts as released from the cycle its release is registered until the batcher
    // takes it. The checks wait for eight edges in reset, because a random start can hold
    // rst low, or high for up to four edges, while the registers are random.
`ifndef SYNTHESIS
    logic [7:0]      reset_history = 8'd0;
    logic            reset_acted = 1'b0;
    logic [3:0]      check_valid;
    logic [3:0][7:0] check_line;

    assign check_valid = {line_valid, u_closes.release_line};
    assign check_line = {line_num, u_closes.entry[1].line, u_closes.entry[0].line};

    always_ff @(posedge clk) begin
        reset_history <= {reset_history[6:0], rst};
        reset_acted   <= reset_acted | (&reset_history);
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_queue_check
        always_ff @(posedge clk) begin
            if (!rst && reset_acted) begin
                for (int k = 0; k < 4; k++) begin
                    for (int e = 0; e < 2; e++) begin
                        assert (!(check_valid[k] && e < int'(g_lane[lane].u_queue.count)
                                  && g_lane[lane].u_queue.entry_line[e] == check_line[k]))
                            else $error("line %0d released with a write in the lane %0d slot queue", check_line[k], lane);
                    end
                end
            end
        end
    end

    for (genvar b = 0; b < BANKS; b++) begin : g_buffer_check
        always_ff @(posedge clk) begin
            if (!rst && reset_acted) begin
                for (int k = 0; k < 4; k++) begin
                    for (int e = 0; e < 4; e++) begin
                        assert (!(check_valid[k] && g_bank[b].u_buffer.entry_valid[e]
                                  && g_bank[b].u_buffer.entry_row[e] == check_line[k]))
                            else $error("line %0d released with a write in the bank %0d write buffer", check_line[k], b);
                    end
                end
            end
        end
    end
`endif
`endif

endmodule
