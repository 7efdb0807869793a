// Stream state pipeline

module stream_state #(
    parameter int LANE = 0
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        rec_valid,
    input  logic [47:0] rec_data,
    output logic        rec_ready,

    output logic        sig_valid,
    output logic [31:0] sig,
    input  logic        sig_grant,
    input  logic        dec_valid,
    input  logic        dec_hit,

    output logic        alloc_req,
    input  logic        alloc_grant,
    input  logic [7:0]  alloc_line,
    input  logic [23:0] alloc_index,
    output logic        slot_valid,
    output logic [7:0]  slot_line,
    output logic [2:0]  slot_num,
    output logic [47:0] slot_record,
    input  logic        slot_ready,
    output logic        close_valid,
    output logic [7:0]  close_line,
    output logic [23:0] close_index,
    output logic [3:0]  close_fill,

    input  logic        flush_close,
    output logic        flush_close_done,
    output logic        idle,
    output logic        count_filter_drop,
    output logic        sweep_busy,
    output logic        active
);

    localparam int QUEUE_DEPTH = 4;

    typedef struct packed {
        logic [23:0] index;
        logic        open;
        logic [2:0]  fill;
        logic [7:0]  line;
    } line_state_t;

    // Fold a line address into a history word
    function automatic logic [23:0] fold(input logic [41:0] address);
        return address[23:0] ^ {6'd0, address[41:24]};
    endfunction

    logic        skid_valid;
    logic [47:0] skid_record;

    logic        s1_valid;
    logic [47:0] s1_record;
    logic [31:0] s1_address_signature;
    logic        s1_forward;
    logic [23:0] s1_forward_history;
    logic        s1_override;
    line_state_t s1_line_state;

    logic        s2_valid;
    logic [47:0] s2_record;
    logic [31:0] s2_signature;
    line_state_t s2_line_state;
`ifdef CREEK_MSE_G12

    logic        s2_skid_valid;
    logic [47:0] s2_skid_record;
    logic [31:0] s2_skid_signature;
    line_state_t s2_skid_line_state;
`endif

    logic                               queue_room;
    logic [2:0]                         queue_count;
    logic [QUEUE_DEPTH-1:0][47:0]       queue_record;
    line_state_t [QUEUE_DEPTH-1:0]      queue_line_state;
    logic [2:0]                         decision_count;
    logic [QUEUE_DEPTH-1:0]             decision_hit;

    logic [5:0]  table_row;
    logic        flush_active;
    logic        flush_phase;

    logic        table_read_enable;
    logic [5:0]  table_read_address;
    logic [63:0] table_read_data;
    logic        table_write_enable;
    logic [5:0]  table_write_address;
    logic [63:0] table_write_data;

    // Stream table
    sram_rf_64x64 u_table (
        .clk           (clk),
        .read_enable   (table_read_enable),
        .read_address  (table_read_address),
        .read_data     (table_read_data),
        .write_enable  (table_write_enable),
        .write_address (table_write_address),
        .write_data    (table_write_data)
    );

    // Move records forward
    logic        take;
    logic        s2_leave;
    logic        s1_move;
    logic        s1_free;
    logic        s1_load;
    logic        skid_next_valid;
    logic [47:0] load_record;
    logic [5:0]  load_stream;

    assign sig_valid = s2_valid & queue_room;
    assign sig = s2_signature;
    assign s2_leave = sig_valid & sig_grant;
`ifdef CREEK_MSE_G12
    // Stall S1 on the S2 skid register alone, so that the grant stops at S2
    assign s1_move = s1_valid & ~s2_skid_valid;
`else
    assign s1_move = s1_valid & (~s2_valid | s2_leave);
`endif
    assign s1_free = ~s1_valid | s1_move;
    assign take = rec_valid & rec_ready;
    assign s1_load = s1_free & (skid_valid | take);
    assign skid_next_valid = (skid_valid | take) & ~s1_free;
    assign load_record = skid_valid ? skid_record : rec_data;
    assign load_stream = load_record[47:42];

    // Settle the allocation stage
    logic [47:0] head_record;
    line_state_t head_state;
    logic [5:0]  head_stream;
    logic        head_decided;
    logic        head_hit;
    logic        head_miss;
    logic        head_closing;
    logic        slot_accept;
    logic        retire;
    line_state_t written_state;

    assign head_record = queue_record[0];
    assign head_state = queue_line_state[0];
    assign head_stream = head_record[47:42];
    assign head_decided = decision_count != 3'd0;
    assign head_hit = decision_hit[0];
    assign head_miss = head_decided & ~head_hit;
    assign head_closing = head_state.open & (head_state.fill == 3'd7);

    // Ask for a line only when the slot write can go in the same cycle
    assign alloc_req = head_miss & ~head_state.open & slot_ready;
    assign slot_valid = head_miss & (head_state.open | (slot_ready & alloc_grant));
    assign slot_line = head_state.open ? head_state.line : alloc_line;
    assign slot_record = head_record;
    assign slot_accept = slot_valid & slot_ready;
    assign retire = head_decided & (head_hit | slot_accept);

    // A closed entry always holds fill 0, so the fill is the slot for an open and a new line alike.
    assign slot_num = head_state.fill;

    always_comb begin
        written_state = head_state;
        if (!head_hit) begin
            written_state.line = slot_line;
            written_state.fill = head_state.fill + 3'd1;
            written_state.open = ~head_closing;
            if (!head_state.open) begin
                written_state.index = alloc_index;
            end
        end
    end

    // Hash the stream and address part ahead of the table read
    // The signature is linear in the message, so the part without the history is taken at S0
    // and only the history taps follow the table's late read data in S1.
    logic [31:0] load_signature;

    signature_hash u_address_hash (
        .stream_id (load_stream),
        .address   (load_record[41:0]),
        .history   (24'd0),
        .signature (load_signature)
    );

    // Find the youngest older record of the stream being read
    logic        forward_found;
    logic [41:0] forward_address;

    always_comb begin
        forward_found = 1'b0;
        forward_address = '0;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            if (i < queue_count && queue_record[i][47:42] == load_stream) begin
                forward_found = 1'b1;
                forward_address = queue_record[i][41:0];
            end
        end
        if (s2_valid && s2_record[47:42] == load_stream) begin
            forward_found = 1'b1;
            forward_address = s2_record[41:0];
        end
`ifdef CREEK_MSE_G12
        if (s2_skid_valid && s2_skid_record[47:42] == load_stream) begin
            forward_found = 1'b1;
            forward_address = s2_skid_record[41:0];
        end
`endif
        if (s1_valid && s1_record[47:42] == load_stream) begin
            forward_found = 1'b1;
            forward_address = s1_record[41:0];
        end
    end

    // Snoop the entry write of the head
    logic                   snoop_load;
    logic                   snoop_s1;
    logic                   snoop_s2;
    logic [QUEUE_DEPTH-1:0] snoop_queue;

    assign snoop_load = retire & (load_stream == head_stream);
    assign snoop_s1 = retire & (s1_record[47:42] == head_stream);
    assign snoop_s2 = retire & (s2_record[47:42] == head_stream);
`ifdef CREEK_MSE_G12

    logic snoop_s2_skid;

    assign snoop_s2_skid = retire & (s2_skid_record[47:42] == head_stream);
`endif

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_snoop
        assign snoop_queue[i] = retire & (queue_record[i][47:42] == head_stream);
    end

    // Skid register
    always_ff @(posedge clk) begin
        if (rst) begin
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= skid_next_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (take && !s1_free) begin
            skid_record <= rec_data;
        end
    end

    // Registered ready
    logic sweep_next;

    assign sweep_next = sweep_busy & (table_row != 6'd63);

    always_ff @(posedge clk) begin
        if (rst) begin
            rec_ready <= 1'b0;
        end else begin
            rec_ready <= ~skid_next_valid & ~sweep_next & ~flush_close & ~flush_active;
        end
    end

    // Stage 1, table read
    line_state_t s1_current_state;
    logic [23:0] s1_history;
    logic [31:0] s1_history_signature;
    logic [31:0] s1_signature;

    always_ff @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
        end else if (s1_load) begin
            s1_valid <= 1'b1;
        end else if (s1_move) begin
            s1_valid <= 1'b0;
        end
    end

    // The table returns the old row when the head writes it at the read edge, so the
    // loading record takes the head's entry here instead.
    always_ff @(posedge clk) begin
        if (s1_load) begin
            s1_record <= load_record;
            s1_address_signature <= load_signature;
            s1_forward <= forward_found;
            s1_forward_history <= fold(forward_address);
            s1_override <= snoop_load;
            s1_line_state <= written_state;
        end else if (snoop_s1) begin
            s1_override <= 1'b1;
            s1_line_state <= written_state;
        end
    end

    assign s1_current_state = s1_override ? s1_line_state : line_state_t'(table_read_data[59:24]);
    assign s1_history = s1_forward ? s1_forward_history : table_read_data[23:0];

    signature_hash u_history_hash (
        .stream_id (6'd0),
        .address   (42'd0),
        .history   (s1_history),
        .signature (s1_history_signature)
    );

    assign s1_signature = s1_address_signature ^ s1_history_signature;

`ifdef CREEK_MSE_G12
    // Stage 2, signature and skid
    // A record leaving S1 while the S2 record waits for its grant goes into the skid, and the
    // skid refills S2 at the grant. The grant is the last select of every S2 register, with both
    // of its choices formed from registers, and S1 sees only the skid's valid.
    line_state_t s1_incoming_state;
    line_state_t s2_skid_incoming_state;

    assign s1_incoming_state = snoop_s1 ? written_state : s1_current_state;
    assign s2_skid_incoming_state = snoop_s2_skid ? written_state : s2_skid_line_state;

    always_ff @(posedge clk) begin
        if (rst) begin
            s2_valid <= 1'b0;
            s2_skid_valid <= 1'b0;
        end else if (s2_leave) begin
            s2_valid <= s2_skid_valid | s1_move;
            s2_skid_valid <= 1'b0;
        end else begin
            s2_valid <= s2_valid | s1_move;
            s2_skid_valid <= s2_skid_valid | (s2_valid & s1_move);
        end
    end

    always_ff @(posedge clk) begin
        if (s2_leave && s2_skid_valid) begin
            s2_record <= s2_skid_record;
            s2_signature <= s2_skid_signature;
            s2_line_state <= s2_skid_incoming_state;
        end else if (s2_leave || !s2_valid) begin
            s2_record <= s1_record;
            s2_signature <= s1_signature;
            s2_line_state <= s1_incoming_state;
        end else if (snoop_s2) begin
            s2_line_state <= written_state;
        end
    end

    // Load the skid whenever S1 moves behind a valid S2, since its valid decides whether it counts
    always_ff @(posedge clk) begin
        if (s2_valid && s1_move) begin
            s2_skid_record <= s1_record;
            s2_skid_signature <= s1_signature;
            s2_skid_line_state <= s1_incoming_state;
        end else if (snoop_s2_skid) begin
            s2_skid_line_state <= written_state;
        end
    end
`else
    // Stage 2, signature
    always_ff @(posedge clk) begin
        if (rst) begin
            s2_valid <= 1'b0;
        end else if (s1_move) begin
            s2_valid <= 1'b1;
        end else if (s2_leave) begin
            s2_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (s1_move) begin
            s2_record <= s1_record;
            s2_signature <= s1_signature;
            s2_line_state <= snoop_s1 ? written_state : s1_current_state;
        end else if (snoop_s2) begin
            s2_line_state <= written_state;
        end
    end
`endif

    // Queue of granted records
    logic [2:0]                    queue_count_next;
    logic [1:0]                    queue_tail;
    line_state_t                   s2_incoming_state;
    logic [QUEUE_DEPTH-1:0][47:0]  queue_record_next;
    line_state_t [QUEUE_DEPTH-1:0] queue_state_next;

    assign queue_count_next = queue_count + {2'd0, s2_leave} - {2'd0, retire};
    assign queue_tail = 2'(queue_count - {2'd0, retire});
    assign s2_incoming_state = snoop_s2 ? written_state : s2_line_state;

    always_comb begin
        queue_record_next = queue_record;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            queue_state_next[i] = snoop_queue[i] ? written_state : queue_line_state[i];
        end
        // Shift toward the head on a retire
        if (retire) begin
            queue_record_next = {s2_record, queue_record_next[QUEUE_DEPTH-1:1]};
            queue_state_next = {s2_incoming_state, queue_state_next[QUEUE_DEPTH-1:1]};
        end
`ifdef CREEK_MSE_G12
        // Write the presented record behind the queue, where only the grant makes it count
        if (sig_valid) begin
`else
        // Append the granted record
        if (s2_leave) begin
`endif
            queue_record_next[queue_tail] = s2_record;
            queue_state_next[queue_tail] = s2_incoming_state;
        end
    end

    always_ff @(posedge clk) begin
        queue_record <= queue_record_next;
        queue_line_state <= queue_state_next;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_count <= 3'd0;
            queue_room <= 1'b1;
        end else begin
            queue_count <= queue_count_next;
            queue_room <= ~queue_count_next[2];
        end
    end

    // Decisions in grant order
    logic [1:0]             decision_tail;
    logic [QUEUE_DEPTH-1:0] decision_hit_next;

    assign decision_tail = 2'(decision_count - {2'd0, retire});

    always_comb begin
        decision_hit_next = retire ? {1'b0, decision_hit[QUEUE_DEPTH-1:1]} : decision_hit;
        if (dec_valid) begin
            decision_hit_next[decision_tail] = dec_hit;
        end
    end

    always_ff @(posedge clk) begin
        decision_hit <= decision_hit_next;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            decision_count <= 3'd0;
            count_filter_drop <= 1'b0;
        end else begin
            decision_count <= decision_count + {2'd0, dec_valid} - {2'd0, retire};
            count_filter_drop <= dec_valid & dec_hit;
        end
    end

    // Sweep and flush close
    logic flush_start;
    logic flush_check;
    logic flush_open;
    logic last_row;

    assign last_row = table_row == 6'd63;
    assign flush_start = flush_close & ~flush_active & ~flush_close_done & ~sweep_busy;
    // Hold a close while the coalescer cannot take it
    assign flush_check = flush_active & flush_phase & slot_ready;
    assign flush_open = flush_check & table_read_data[35];

    always_ff @(posedge clk) begin
        if (rst) begin
            table_row <= 6'd0;
            sweep_busy <= 1'b1;
            flush_active <= 1'b0;
            flush_phase <= 1'b0;
            flush_close_done <= 1'b0;
        end else begin
            if (sweep_busy || flush_check) begin
                table_row <= table_row + 6'd1;
            end
            sweep_busy <= sweep_next;
            if (flush_start) begin
                flush_active <= 1'b1;
            end else if (flush_check && last_row) begin
                flush_active <= 1'b0;
            end
            flush_phase <= flush_active & (~flush_phase | ~slot_ready);
            if (flush_check && last_row) begin
                flush_close_done <= 1'b1;
            end else if (!flush_close) begin
                flush_close_done <= 1'b0;
            end
        end
    end

    // Drive the table ports
    assign table_read_enable = s1_load | (flush_active & ~flush_phase);
    assign table_read_address = flush_active ? table_row : load_stream;
    assign table_write_enable = sweep_busy | flush_open | retire;
    assign table_write_address = (sweep_busy | flush_active) ? table_row : head_stream;

    always_comb begin
        if (sweep_busy) begin
            table_write_data = '0;
        end else if (flush_active) begin
            table_write_data = {table_read_data[63:36], 4'd0, table_read_data[31:0]};
        end else begin
            table_write_data = {4'd0, written_state, fold(head_record[41:0])};
        end
    end

    // Report line closes
    assign close_valid = (head_miss & slot_ready & head_closing) | flush_open;
    assign close_line = flush_active ? table_read_data[31:24] : head_state.line;
    assign close_index = flush_active ? table_read_data[59:36] : head_state.index;
    assign close_fill = flush_active ? {1'b0, table_read_data[34:32]} : 4'd8;

    // Report activity
    // The flush handshake changes a register whenever request and done differ.
    assign idle = ~skid_valid & ~s1_valid & ~s2_valid & (queue_count == 3'd0);
    assign active = ~idle | take | sweep_busy | flush_active | (flush_close ^ flush_close_done);

    // Check the pipeline rules
    // A record taken straight into S1, moved on and granted at once must have its decision
    // four cycles after the take. The checks wait for eight edges in reset, because a random
    // start can hold rst low, or high for up to four edges, while the registers are random.
`ifndef SYNTHESIS
    logic [7:0] reset_history = 8'd0;
    logic       reset_acted = 1'b0;

    always_ff @(posedge clk) begin
        reset_history <= {reset_history[6:0], rst};
        reset_acted   <= reset_acted | (&reset_history);
        if (!rst && reset_acted) begin
`ifdef CREEK_MSE_G12
            assert (!($past(take & s1_free, 4) && $past(s1_move & (~s2_valid | s2_leave), 3) && $past(s2_leave, 2))
                    || dec_valid)
                else $error("lane %0d: decision not four cycles after the take", LANE);
            assert (!s2_skid_valid || s2_valid)
                else $error("lane %0d: skid holds a record with no S2 record ahead", LANE);
`else
            assert (!($past(take & s1_free, 4) && $past(s1_move, 3) && $past(s2_leave, 2)) || dec_valid)
                else $error("lane %0d: decision not four cycles after the take", LANE);
`endif
            assert (!dec_valid || decision_count < queue_count)
                else $error("lane %0d: decision without a granted record", LANE);
            assert (!$past(sig_valid & ~sig_grant) || (sig_valid && sig == $past(sig)))
                else $error("lane %0d: signature dropped before the grant", LANE);
            assert (!head_decided || head_state.open || head_state.fill == 3'd0)
                else $error("lane %0d: closed entry with a fill count", LANE);
        end
    end
`endif

endmodule
