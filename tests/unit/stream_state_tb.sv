// Stream state unit testbench

module stream_state_tb;

    localparam int STREAMS = 64;
    localparam int LINES = 256;
    localparam int PATTERN = 7;
    localparam int WATCHDOG = 20000;
    localparam int TIMELINE_RECORDS = 1200;

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic        gate_enable;
    logic        gated_clk;

    logic        rec_valid;
    logic [47:0] rec_data;
    logic        rec_ready;
    logic        sig_valid;
    logic [31:0] sig;
    logic        sig_grant;
    logic        dec_valid;
    logic        dec_hit;
    logic        alloc_req;
    logic        alloc_grant;
    logic [7:0]  alloc_line;
    logic [23:0] alloc_index;
    logic        slot_valid;
    logic [7:0]  slot_line;
    logic [2:0]  slot_num;
    logic [47:0] slot_record;
    logic        slot_ready;
    logic        close_valid;
    logic [7:0]  close_line;
    logic [23:0] close_index;
    logic [3:0]  close_fill;
    logic        flush_close;
    logic        flush_close_done;
    logic        idle;
    logic        count_filter_drop;
    logic        sweep_busy;
    logic        active;

    always #5 clk = ~clk;

    // Gate the unit clock as the top does
    always_latch begin
        if (!clk) begin
            gate_enable = active | rst | sweep_busy;
        end
    end

    assign gated_clk = clk & gate_enable;

    stream_state #(
        .LANE (0)
    ) dut (
        .clk               (gated_clk),
        .rst               (rst),
        .rec_valid         (rec_valid),
        .rec_data          (rec_data),
        .rec_ready         (rec_ready),
        .sig_valid         (sig_valid),
        .sig               (sig),
        .sig_grant         (sig_grant),
        .dec_valid         (dec_valid),
        .dec_hit           (dec_hit),
        .alloc_req         (alloc_req),
        .alloc_grant       (alloc_grant),
        .alloc_line        (alloc_line),
        .alloc_index       (alloc_index),
        .slot_valid        (slot_valid),
        .slot_line         (slot_line),
        .slot_num          (slot_num),
        .slot_record       (slot_record),
        .slot_ready        (slot_ready),
        .close_valid       (close_valid),
        .close_line        (close_line),
        .close_index       (close_index),
        .close_fill        (close_fill),
        .flush_close       (flush_close),
        .flush_close_done  (flush_close_done),
        .idle              (idle),
        .count_filter_drop (count_filter_drop),
        .sweep_busy        (sweep_busy),
        .active            (active)
    );

    // Reference signature, bit by bit
    function automatic logic [31:0] reference_signature(input logic [5:0] stream,
                                                        input logic [41:0] address,
                                                        input logic [23:0] history);
        logic [71:0] message;
        logic [31:0] remainder;
        logic        feedback;
        message = {stream, address, history};
        remainder = '0;
        for (int i = 71; i >= 0; i--) begin
            feedback = remainder[31] ^ message[i];
            remainder = {remainder[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 32'd0);
        end
        return remainder;
    endfunction

    function automatic logic [23:0] fold(input logic [41:0] address);
        return address[23:0] ^ {6'd0, address[41:24]};
    endfunction

    int errors = 0;
    int cycle = 0;

    task automatic fail(input string message);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, message);
        if (errors >= 20) begin
            $fatal(1, "stream_state bench: too many errors");
        end
    endtask

    // Bench options
    // wrong_expectation names a check that is given a wrong expectation, to show that it fails.
    string wrong_expectation = "";
    string timeline_file = "";
    int    timeline_extra_deny = -1;

    // Mix a cycle number into a draw that does not depend on the simulator's generators
    function automatic int unsigned mix(input int value, input int salt);
        logic [31:0] x;
        x = 32'(value) * 32'h9E37_79B1 + 32'(salt) * 32'h85EB_CA77;
        x = x ^ (x >> 15);
        x = x * 32'h2C1B_3C6D;
        x = x ^ (x >> 12);
        x = x * 32'h297A_2D39;
        return x ^ (x >> 15);
    endfunction

    // Stall settings of the current phase
    int send_percent = 100;
    int deny_percent = 0;
    int ready_percent = 100;
    int alloc_percent = 100;

    logic grant_allow;
    logic alloc_allow;
    logic timeline_mode = 1'b0;
    int   slot_hold = 0;

    // Draw the stalls of the next cycle
    // The timeline phase draws them from the cycle number alone, so that both structures see the same stalls.
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (timeline_mode) begin
            grant_allow <= mix(cycle, 1) % 100 >= 30;
            alloc_allow <= mix(cycle, 2) % 100 < 85;
            slot_ready <= !rst && mix(cycle, 3) % 100 < 60;
        end else begin
            grant_allow <= $urandom_range(99) >= deny_percent;
            alloc_allow <= $urandom_range(99) < alloc_percent;
            slot_ready <= !rst && $urandom_range(99) < ready_percent && slot_hold == 0;
        end
    end

    // Lane stub
    // Directed records wait the given number of idle cycles after the last take, and timeline
    // records wait for their arrival cycle.
    logic [47:0] stimulus [$];
    logic [47:0] directed [$];
    int          directed_gap [$];
    int          directed_wait = 0;
    logic [47:0] timeline [$];
    int          timeline_arrival [$];

    always @(posedge clk) begin
        int waited;
        if (rst) begin
            rec_valid <= 1'b0;
            rec_data <= '0;
        end else if (!rec_valid || rec_ready) begin
            waited = rec_valid ? 0 : directed_wait;
            if (directed.size() != 0) begin
                if (waited >= directed_gap[0]) begin
                    void'(directed_gap.pop_front());
                    rec_valid <= 1'b1;
                    rec_data <= directed.pop_front();
                    directed_wait <= 0;
                end else begin
                    rec_valid <= 1'b0;
                    directed_wait <= waited + 1;
                end
            end else if (timeline.size() != 0) begin
                if (cycle >= timeline_arrival[0]) begin
                    void'(timeline_arrival.pop_front());
                    rec_valid <= 1'b1;
                    rec_data <= timeline.pop_front();
                end else begin
                    rec_valid <= 1'b0;
                end
            end else if (stimulus.size() != 0 && $urandom_range(99) < send_percent) begin
                rec_valid <= 1'b1;
                rec_data <= stimulus.pop_front();
            end else begin
                rec_valid <= 1'b0;
            end
        end
    end

    // Filter stub
    logic [22:0] filter_newest [8][128];
    logic [22:0] filter_older [8][128];
    logic        decision_valid_early;
    logic        decision_hit_early;

    // Deny the grant of given records for a number of cycles in which it would have been given
    int   deny_plan [int];
    int   slot_hold_plan [int];
    int   presented = 0;
    int   denied = 0;
    logic directed_deny = 1'b0;

    always @(posedge clk) begin
        int next_presented;
        int next_denied;
        next_presented = presented;
        next_denied = denied;
        if (sig_valid && sig_grant) begin
            if (slot_hold_plan.exists(presented)) begin
                slot_hold <= slot_hold_plan[presented];
            end
            next_presented++;
            next_denied = 0;
        end else if (sig_valid && directed_deny && grant_allow) begin
            next_denied++;
        end
        if (!(sig_valid && sig_grant && slot_hold_plan.exists(presented)) && slot_hold > 0) begin
            slot_hold <= slot_hold - 1;
        end
        presented <= next_presented;
        denied <= next_denied;
        directed_deny <= deny_plan.exists(next_presented) && next_denied < deny_plan[next_presented];
    end

    assign sig_grant = sig_valid & grant_allow & ~directed_deny;

    // Coalescer stub
    // The stub's own state changes only by nonblocking writes, so that the unit samples the
    // grant and line of the cycle at the same edge.
    logic [7:0]  free_lines [LINES];
    int          free_head;
    int          free_tail;
    logic [23:0] index_counter;

    assign alloc_grant = alloc_req & alloc_allow & (free_tail != free_head);
    assign alloc_line = free_lines[free_head % LINES];
    assign alloc_index = index_counter;

    // Reference model
    logic [23:0] model_history [STREAMS];
    logic [23:0] model_history_before [STREAMS];
    logic        model_open [STREAMS];
    logic [2:0]  model_fill [STREAMS];
    logic [7:0]  model_line [STREAMS];
    logic [23:0] model_index [STREAMS];
    int          line_owner [LINES];
    logic [31:0] expected_signature [$];
    logic [47:0] pending_record [$];
    logic        pending_hit [$];
    int          last_take [STREAMS];

    int takes = 0;
    int grants = 0;
    int hits = 0;
    int misses = 0;
    int drop_pulses = 0;
    int entry_writes = 0;
    int line_opens = 0;
    int full_closes = 0;
    int flush_closes = 0;
    int distance_count [1:3] = '{0, 0, 0};
    int cover_forward = 0;
    int cover_write_at_read = 0;
    int cover_snoop_s1 = 0;
    int cover_snoop_s2 = 0;
    int cover_snoop_queue = 0;
    int cover_skid = 0;
    int cover_queue_full = 0;
    int latency_checks = 0;
    int phase_first_take = -1;
    int phase_last_take = -1;
    int phase_takes = 0;
    logic [4:0] straight_history = '0;
    logic       flush_expected = 1'b0;
    logic       flush_close_seen = 1'b0;

    // Cycles of each record, by its index in take order
    int   take_cycle [int];
    int   main_cycle [int];
    int   first_cycle [int];
    int   grant_cycle [int];
    int   decision_cycle [int];
    int   retire_cycle [int];
    logic straight_take [int];
    int   loads = 0;
    int   mains = 0;
    int   decisions = 0;
    int   retires = 0;
    int   latency_records = 0;

    // Wrong expectations, by record index
    logic [31:0] history_before_skid_signature [int];
    logic        skid_forwarded [int];
    logic        skid_snooped [int];

    // Cases of the skid at S2
    int cover_skid_fill = 0;
    int cover_forward_skid = 0;
    int cover_forward_s1_at_fill = 0;
    int cover_snoop_skid = 0;
    int cover_refill_snoop = 0;

    initial begin
        for (int b = 0; b < 8; b++) begin
            for (int r = 0; r < 128; r++) begin
                filter_newest[b][r] = '0;
                filter_older[b][r] = '0;
            end
        end
        for (int s = 0; s < STREAMS; s++) begin
            model_history[s] = '0;
            model_history_before[s] = '0;
            model_open[s] = 1'b0;
            model_fill[s] = '0;
            model_line[s] = '0;
            model_index[s] = '0;
            last_take[s] = -10;
        end
        for (int l = 0; l < LINES; l++) begin
            free_lines[l] = 8'(l);
            line_owner[l] = -1;
        end
        free_head = 0;
        free_tail = LINES;
        index_counter = '0;
    end

    // Look up and insert a signature in the filter model
    function automatic logic filter_decide(input logic [31:0] signature);
        logic [2:0]  bank;
        logic [6:0]  row;
        logic [22:0] stored_tag;
        logic        hit;
        bank = signature[2:0];
        row = signature[9:3];
        stored_tag = {1'b1, signature[31:10]};
        hit = filter_newest[bank][row] == stored_tag || filter_older[bank][row] == stored_tag;
        if (!hit) begin
            filter_older[bank][row] = filter_newest[bank][row];
            filter_newest[bank][row] = stored_tag;
        end
        return hit;
    endfunction

    // Check that a record taken into S1, moved on and granted at once is decided four cycles after its take
    task automatic check_latency(input int index);
        int expected;
        if (!straight_take[index] || main_cycle[index] != take_cycle[index] + 1 || first_cycle[index] != take_cycle[index] + 2
            || grant_cycle[index] != first_cycle[index]) begin
            return;
        end
        expected = wrong_expectation == "latency" ? 3 : 4;
        latency_records++;
        if (decision_cycle[index] != take_cycle[index] + expected) begin
            fail($sformatf("record %0d decided %0d cycles after its take, expected %0d", index,
                           decision_cycle[index] - take_cycle[index], expected));
        end
    endtask

    // Check every interface against the model
    always @(posedge clk) begin
        logic [5:0]  stream;
        logic [31:0] expected;
        logic [47:0] record;
        logic        slot_taken;
        int          owner;
        logic        hit;
        logic        freed;
        logic [7:0]  freed_line;
        logic [2:0]  expected_slot;

        hit = 1'b0;
        freed = 1'b0;
        freed_line = '0;
        if (rst) begin
            decision_valid_early <= 1'b0;
            dec_valid <= 1'b0;
            dec_hit <= 1'b0;
        end else begin
            if (sweep_busy && rec_ready) begin
                fail("record ready during the sweep");
            end
            if (flush_close_seen && flush_close && rec_ready) begin
                fail("record ready during the flush close");
            end
            flush_close_seen <= flush_close;

            // Follow each record through the stages
            if (dut.s1_load) begin
`ifdef CREEK_MSE_G12
                if (dut.s2_skid_valid && dut.s2_skid_record[47:42] == dut.load_stream
                    && !(dut.s1_valid && dut.s1_record[47:42] == dut.load_stream)) begin
                    skid_forwarded[loads] = 1'b1;
                    cover_forward_skid++;
                end
                if (dut.s2_valid && dut.s1_move && !dut.s2_leave && dut.s1_record[47:42] == dut.load_stream) begin
                    cover_forward_s1_at_fill++;
                end
`endif
                loads++;
            end
            if (dut.s1_move && (!dut.s2_valid || dut.s2_leave)) begin
                main_cycle[mains] = cycle;
                mains++;
            end
`ifdef CREEK_MSE_G12
            if (dut.s2_leave && dut.s2_skid_valid) begin
                main_cycle[mains] = cycle;
                mains++;
            end
`endif
`ifdef CREEK_MSE_G12
            if (dut.s2_valid && dut.s1_move && !dut.s2_leave) begin
                cover_skid_fill++;
            end
            if (dut.s2_skid_valid && dut.snoop_s2_skid) begin
                cover_snoop_skid++;
                if (dut.slot_accept) begin
                    skid_snooped[grants + 1] = 1'b1;
                end
                if (dut.s2_leave) begin
                    cover_refill_snoop++;
                end
            end
`endif
            if (sig_valid && !first_cycle.exists(grants)) begin
                first_cycle[grants] = cycle;
            end
            if (dec_valid) begin
                decision_cycle[decisions] = cycle;
                check_latency(decisions);
                decisions++;
            end
            if (dut.retire) begin
                retire_cycle[retires] = cycle;
                retires++;
            end

            // Take a record
            if (rec_valid && rec_ready) begin
                stream = rec_data[47:42];
                expected_signature.push_back(reference_signature(stream, rec_data[41:0], model_history[stream]));
                history_before_skid_signature[takes] = reference_signature(stream, rec_data[41:0],
                                                                           model_history_before[stream]);
                take_cycle[takes] = cycle;
                straight_take[takes] = dut.s1_free;
                model_history_before[stream] = model_history[stream];
                model_history[stream] = fold(rec_data[41:0]);
                pending_record.push_back(rec_data);
                if (takes - last_take[stream] <= 3) begin
                    distance_count[takes - last_take[stream]]++;
                end
                last_take[stream] = takes;
                takes++;
                phase_takes++;
                if (phase_first_take < 0) begin
                    phase_first_take = cycle;
                end
                phase_last_take = cycle;
            end

            // Grant a signature
            if (sig_valid && sig_grant) begin
                if (expected_signature.size() == 0) begin
                    fail("signature with no record taken");
                end else begin
                    expected = expected_signature.pop_front();
                    if (wrong_expectation == "skid_history" && skid_forwarded.exists(grants)) begin
                        expected = history_before_skid_signature[grants];
                    end
                    if (sig !== expected) begin
                        fail($sformatf("record %0d signature %08h, expected %08h", grants, sig, expected));
                    end
                end
                hit = filter_decide(sig);
                pending_hit.push_back(hit);
                grant_cycle[grants] = cycle;
                grants++;
            end

            // Return the decision two cycles after the grant
            decision_valid_early <= sig_valid & sig_grant;
            decision_hit_early <= hit;
            dec_valid <= decision_valid_early;
            dec_hit <= decision_hit_early;

            if (count_filter_drop) begin
                drop_pulses++;
            end
            if (dut.table_write_enable && !sweep_busy && !dut.flush_active) begin
                entry_writes++;
            end

            // Write a slot
            slot_taken = slot_valid && slot_ready;
            if (alloc_req && alloc_grant && !slot_taken) begin
                fail("line granted but no slot written");
            end
            if ((slot_valid || alloc_req) && flush_close) begin
                fail("slot request during the flush close");
            end
            if (slot_taken) begin
                while (pending_hit.size() != 0 && pending_hit[0]) begin
                    void'(pending_hit.pop_front());
                    void'(pending_record.pop_front());
                    hits++;
                end
                if (pending_hit.size() == 0) begin
                    fail("slot write with no decided miss");
                end else begin
                    void'(pending_hit.pop_front());
                    record = pending_record.pop_front();
                    stream = record[47:42];
                    expected_slot = model_fill[stream];
                    if (wrong_expectation == "skid_line_state" && skid_snooped.exists(hits + misses)) begin
                        expected_slot = model_fill[stream] - 3'd1;
                    end
                    misses++;
                    if (slot_record !== record) begin
                        fail($sformatf("slot record %012h, expected %012h", slot_record, record));
                    end
                    if (model_open[stream]) begin
                        if (alloc_req && alloc_grant) begin
                            fail($sformatf("stream %0d took a line with line %0d open", stream, model_line[stream]));
                        end
                        if (slot_line !== model_line[stream]) begin
                            fail($sformatf("stream %0d slot line %0d, expected %0d", stream, slot_line, model_line[stream]));
                        end
                    end else begin
                        if (!(alloc_req && alloc_grant)) begin
                            fail($sformatf("stream %0d wrote a slot without an open line", stream));
                        end
                        if (slot_line !== alloc_line) begin
                            fail($sformatf("stream %0d slot line %0d, granted %0d", stream, slot_line, alloc_line));
                        end
                        model_open[stream] = 1'b1;
                        model_fill[stream] = 3'd0;
                        model_line[stream] = alloc_line;
                        model_index[stream] = alloc_index;
                        line_owner[alloc_line] = int'(stream);
                        free_head <= free_head + 1;
                        index_counter <= index_counter + 24'd1;
                        line_opens++;
                    end
                    if (slot_num !== expected_slot) begin
                        fail($sformatf("stream %0d slot %0d, expected %0d", stream, slot_num, expected_slot));
                    end
                    if (model_fill[stream] == 3'd7) begin
                        if (!close_valid || close_line !== model_line[stream] || close_index !== model_index[stream]
                            || close_fill !== 4'd8) begin
                            fail($sformatf("stream %0d line %0d not closed with its eighth slot", stream, model_line[stream]));
                        end
                        model_open[stream] = 1'b0;
                        model_fill[stream] = 3'd0;
                        freed = 1'b1;
                        freed_line = model_line[stream];
                        full_closes++;
                    end else begin
                        if (close_valid) begin
                            fail($sformatf("stream %0d closed line %0d at slot %0d", stream, close_line, slot_num));
                        end
                        model_fill[stream] = model_fill[stream] + 3'd1;
                    end
                end
            end else if (close_valid) begin
                owner = line_owner[close_line];
                if (!flush_expected) begin
                    fail($sformatf("line %0d closed outside a slot write or flush", close_line));
                end else if (owner < 0 || !model_open[owner]) begin
                    fail($sformatf("flush closed line %0d, which is not open", close_line));
                end else begin
                    if (close_index !== model_index[owner] || close_fill !== {1'b0, model_fill[owner]}) begin
                        fail($sformatf("flush closed line %0d with index %0d fill %0d, expected %0d fill %0d",
                                       close_line, close_index, close_fill, model_index[owner], model_fill[owner]));
                    end
                    model_open[owner] = 1'b0;
                    model_fill[owner] = 3'd0;
                    freed = 1'b1;
                    freed_line = close_line;
                    flush_closes++;
                end
            end

            // Return a closed line to the pool
            if (freed) begin
                line_owner[freed_line] = -1;
                free_lines[free_tail % LINES] <= freed_line;
                free_tail <= free_tail + 1;
            end

            // Count the cases the forwarding has to handle
            if (dut.s1_load && dut.forward_found) begin
                cover_forward++;
            end
            if (dut.s1_load && dut.snoop_load) begin
                cover_write_at_read++;
            end
            if (dut.s1_valid && !dut.s1_move && dut.snoop_s1) begin
                cover_snoop_s1++;
            end
            if (dut.s2_valid && dut.snoop_s2) begin
                cover_snoop_s2++;
            end
            for (int i = 1; i < 4; i++) begin
                if (i < dut.queue_count && dut.snoop_queue[i]) begin
                    cover_snoop_queue++;
                end
            end
            if (dut.take && !dut.s1_free) begin
                cover_skid++;
            end
            if (dut.s2_valid && !dut.queue_room) begin
                cover_queue_full++;
            end
            straight_history = {straight_history[3:0], 1'b0};
            if (dut.take && dut.s1_free) begin
                straight_history[0] = 1'b1;
            end
            if (straight_history[3] && dut.s2_leave) begin
                latency_checks++;
            end
        end
    end

    // Fill the lane with records
    int position [STREAMS];

    function automatic logic [47:0] next_record(input int stream, input int jump_percent);
        logic [41:0] address;
        if ($urandom_range(99) < jump_percent) begin
            position[stream] = $urandom_range(100000, 1000);
        end else begin
            position[stream] = (position[stream] + 1) % PATTERN;
        end
        address = 42'(position[stream]) * 42'h2_F1A3_5C27 + (42'(stream) << 20);
        return {6'(stream), address};
    endfunction

    task automatic add_rotation(input int first_stream, input int stream_count, input int records,
                                input int jump_percent);
        for (int i = 0; i < records; i++) begin
            stimulus.push_back(next_record(first_stream + i % stream_count, jump_percent));
        end
    endtask

    task automatic add_random(input int stream_count, input int records, input int jump_percent);
        int stream;
        int choice;
        stream = 0;
        for (int i = 0; i < records; i++) begin
            choice = $urandom_range(3);
            if (choice == 1) begin
                stream = $urandom_range(stream_count - 1);
            end else if (choice > 1) begin
                stream = (stream + 1 + $urandom_range(2)) % stream_count;
            end
            stimulus.push_back(next_record(stream, jump_percent));
        end
    endtask

    task automatic set_stalls(input int send, input int deny, input int ready, input int allocate);
        send_percent = send;
        deny_percent = deny;
        ready_percent = ready;
        alloc_percent = allocate;
    endtask

    // Wait until every record has left the unit
    task automatic drain(input string name);
        int waited;
        waited = 0;
        while (stimulus.size() != 0 || directed.size() != 0 || timeline.size() != 0 || rec_valid || !idle || dec_valid
               || decision_valid_early) begin
            @(posedge clk);
            waited++;
            if (waited > WATCHDOG) begin
                $fatal(1, "stream_state bench: %s did not drain", name);
            end
        end
        @(posedge clk);
        while (pending_hit.size() != 0) begin
            if (!pending_hit[0]) begin
                fail("a decided miss never wrote its slot");
            end
            void'(pending_hit.pop_front());
            void'(pending_record.pop_front());
            hits++;
        end
        if (pending_record.size() != 0 || expected_signature.size() != 0) begin
            fail($sformatf("%s left %0d records without a decision", name, pending_record.size()));
        end
        $display("  %s: records so far %0d, hits %0d, misses %0d, opens %0d, closes %0d, errors %0d",
                 name, takes, hits, misses, line_opens, full_closes, errors);
    endtask

    task automatic run_phase(input string name);
        phase_first_take = -1;
        phase_last_take = -1;
        phase_takes = 0;
        drain(name);
    endtask

    // Close every open line
    task automatic run_flush(input string name);
        int waited;
        int open_before;
        open_before = 0;
        for (int s = 0; s < STREAMS; s++) begin
            open_before += int'(model_open[s]);
        end
        @(negedge clk);
        flush_expected = 1'b1;
        flush_close = 1'b1;
        waited = 0;
        while (!flush_close_done) begin
            @(posedge clk);
            waited++;
            if (waited > 1000) begin
                $fatal(1, "stream_state bench: flush close never finished");
            end
        end
        @(negedge clk);
        flush_close = 1'b0;
        flush_expected = 1'b0;
        @(posedge clk);
        for (int s = 0; s < STREAMS; s++) begin
            if (model_open[s]) begin
                fail($sformatf("flush left line %0d of stream %0d open", model_line[s], s));
            end
        end
        $display("  %s: %0d open lines closed in %0d cycles", name, open_before, waited);
    endtask

    // Compare the stream table with the model
    task automatic check_table();
        logic [63:0] entry;
        for (int s = 0; s < STREAMS; s++) begin
            entry = dut.u_table.u_macro.rows[s];
            if (entry !== {4'd0, model_index[s], model_open[s], model_fill[s], model_line[s], model_history[s]}) begin
                fail($sformatf("stream %0d entry %016h, expected history %06h open %0d fill %0d line %0d index %0d",
                               s, entry, model_history[s], model_open[s], model_fill[s], model_line[s], model_index[s]));
            end
        end
    endtask

    // Directed records, each address used once so that every record is kept
    int directed_address = 0;
    int cover_skid_distance [1:3] = '{0, 0, 0};
    int cover_skid_full_queue = 0;

    function automatic int add_directed(input int stream, input int gap);
        logic [41:0] address;
        directed_address++;
        address = 42'h200_0000_0000 + 42'(directed_address) * 42'h0_9E37_79B9 + (42'(stream) << 30);
        directed.push_back({6'(stream), address});
        directed_gap.push_back(gap);
        return takes + directed.size() - 1;
    endfunction

    // Report whether a case of the skid was reached, which only the grade structure has
    task automatic check_skid_case(input string name, input int count);
`ifdef CREEK_MSE_G12
        $display("  %s: %0d", name, count);
        if (count == 0) begin
            fail($sformatf("%s never happened", name));
        end
`else
        $display("  %s: no skid at S2 in this structure", name);
`endif
    endtask

    // Records A, B and C of one stream, C at the given distance from B, while A waits for its grant
    task automatic directed_distance(input int distance, input int stall);
        int first;
        int forwards_before;
        first = add_directed(9, 0);
        void'(add_directed(9, 0));
        void'(add_directed(9, distance - 1));
        deny_plan[first] = stall;
        forwards_before = cover_forward_skid;
        drain($sformatf("distance %0d, A held %0d cycles", distance, stall));
        if (cover_forward_skid != forwards_before) begin
            cover_skid_distance[distance]++;
        end
    endtask

    // Four records fill the queue of granted records while the coalescer holds the head, then
    // records of one stream, the last at the given distance from the one before
    task automatic directed_full_queue(input int distance);
        int first;
        int forwards_before;
        first = add_directed(30, 0);
        void'(add_directed(31, 0));
        void'(add_directed(32, 0));
        void'(add_directed(33, 0));
        void'(add_directed(9, 0));
        void'(add_directed(9, 0));
        void'(add_directed(9, distance - 1));
        slot_hold_plan[first] = 12;
        forwards_before = cover_forward_skid;
        drain($sformatf("full queue, distance %0d", distance));
        if (cover_forward_skid != forwards_before) begin
            cover_skid_full_queue++;
        end
    endtask

    // Records A and C of one stream with B of another between, B held so that A writes its entry
    // while C waits in the skid
    task automatic directed_skid_write(input int stall);
        int first;
        first = add_directed(11, 0);
        void'(add_directed(12, 0));
        void'(add_directed(11, 0));
        deny_plan[first + 1] = stall;
        drain($sformatf("entry write, B held %0d cycles", stall));
    endtask

    // Run records whose arrival, stream and address, and every stall, come from numbers alone
    // Both structures see the same inputs, so the cycles of each record can be compared between them.
    task automatic run_timeline(input string name);
        int start;
        int first;
        int arrival;
        int file;
        start = cycle + 4;
        first = takes;
        arrival = start;
        for (int i = 0; i < TIMELINE_RECORDS; i++) begin
            int unsigned draw;
            int          stream;
            logic [41:0] address;
            draw = mix(i, 11);
            stream = 20 + int'(draw % 4);
            address = 42'(mix(i, 12) % 24) * 42'h1_2345_6789 + (42'(stream) << 30);
            if ((draw >> 8) % 100 >= 70) begin
                arrival += 1 + int'((draw >> 16) % 3);
            end
            timeline.push_back({6'(stream), address});
            timeline_arrival.push_back(arrival);
        end
        if (timeline_extra_deny >= 0) begin
            deny_plan[first + timeline_extra_deny] = 1;
        end
        timeline_mode = 1'b1;
        drain(name);
        timeline_mode = 1'b0;
        if (timeline_file != "") begin
            file = $fopen(timeline_file, "w");
            $fdisplay(file, "record take main first grant decision retire");
            for (int i = first; i < takes; i++) begin
                $fdisplay(file, "%0d %0d %0d %0d %0d %0d %0d", i - first, take_cycle[i] - start, main_cycle[i] - start,
                          first_cycle[i] - start, grant_cycle[i] - start, decision_cycle[i] - start,
                          retire_cycle[i] - start);
            end
            $fclose(file);
            $display("  %s: cycles of %0d records written to %s", name, takes - first, timeline_file);
        end
    endtask

    initial begin
        int sweep_cycles;
        int span;
        int count_before;
        int refill_before;

        flush_close = 1'b0;
        for (int s = 0; s < STREAMS; s++) begin
            position[s] = 0;
        end
        void'($value$plusargs("wrong_expectation=%s", wrong_expectation));
        void'($value$plusargs("timeline=%s", timeline_file));
        void'($value$plusargs("timeline_extra_deny=%d", timeline_extra_deny));
        if (wrong_expectation != "") begin
            $display("stream_state bench: wrong expectation for %s, so the bench must fail", wrong_expectation);
        end
        $display("stream_state bench: reset and sweep");
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
        sweep_cycles = 0;
        @(posedge clk);
        while (sweep_busy) begin
            @(posedge clk);
            sweep_cycles++;
        end
        if (sweep_cycles < 63 || sweep_cycles > 66) begin
            fail($sformatf("sweep took %0d cycles", sweep_cycles));
        end
        $display("  sweep done after %0d cycles", sweep_cycles);
        check_table();

        $display("stream_state bench: timeline with stalls drawn from the cycle number");
        run_timeline("timeline");

        $display("stream_state bench: one stream at distance 1, 2 and 3 with a filter stall between");
        set_stalls(100, 0, 100, 100);
        count_before = cover_forward_s1_at_fill;
        for (int distance = 1; distance <= 3; distance++) begin
            for (int stall = 1; stall <= 3; stall++) begin
                directed_distance(distance, stall);
            end
        end
        check_skid_case("history forwarded from S1 while it fills the skid", cover_forward_s1_at_fill - count_before);
        check_skid_case("history forwarded from the skid at distance 2", cover_skid_distance[2]);
        check_skid_case("history forwarded from the skid at distance 3", cover_skid_distance[3]);

        $display("stream_state bench: history from the skid behind a full queue");
        for (int distance = 1; distance <= 3; distance++) begin
            directed_full_queue(distance);
        end
        check_skid_case("history forwarded from the skid behind a full queue", cover_skid_full_queue);

        $display("stream_state bench: entry write into the skid");
        count_before = cover_snoop_skid;
        refill_before = cover_refill_snoop;
        for (int stall = 1; stall <= 4; stall++) begin
            directed_skid_write(stall);
        end
        check_skid_case("entry write taken in the skid", cover_snoop_skid - count_before);
        check_skid_case("entry write taken as the skid refills S2", cover_refill_snoop - refill_before);
        check_table();

        $display("stream_state bench: one stream at distance 1");
        set_stalls(100, 0, 100, 100);
        add_rotation(5, 1, 120, 30);
        run_phase("full rate, no stall");
        span = phase_last_take - phase_first_take + 1;
        if (span != phase_takes) begin
            fail($sformatf("%0d records took %0d cycles without a stall", phase_takes, span));
        end
        $display("  %0d records in %0d cycles", phase_takes, span);
        set_stalls(100, 40, 70, 70);
        add_rotation(5, 1, 200, 30);
        run_phase("with stalls");

        $display("stream_state bench: two streams at distance 2");
        set_stalls(100, 0, 100, 100);
        add_rotation(7, 2, 160, 30);
        run_phase("no stall");
        set_stalls(100, 30, 60, 60);
        add_rotation(7, 2, 240, 25);
        run_phase("with stalls");

        $display("stream_state bench: three streams at distance 3");
        set_stalls(100, 0, 100, 100);
        add_rotation(1, 3, 180, 30);
        run_phase("no stall");
        set_stalls(90, 50, 50, 50);
        add_rotation(1, 3, 300, 25);
        run_phase("with stalls");

        $display("stream_state bench: many streams");
        set_stalls(100, 20, 80, 80);
        add_random(64, 1500, 40);
        run_phase("64 streams, light stalls");
        set_stalls(80, 60, 40, 40);
        add_random(12, 1500, 30);
        run_phase("12 streams, heavy stalls");

        $display("stream_state bench: flush close");
        run_flush("flush after traffic");
        check_table();
        set_stalls(100, 35, 65, 65);
        add_random(20, 800, 50);
        run_phase("traffic after the flush");
        set_stalls(100, 10, 30, 90);
        add_rotation(40, 4, 400, 60);
        run_phase("slot stalls, four streams");
        run_flush("second flush");
        run_flush("flush with no open line");
        add_random(64, 600, 50);
        run_phase("traffic after two flushes");
        run_flush("final flush");

        $display("stream_state bench: final checks");
        repeat (4) @(posedge clk);
        check_table();
        if (grants != takes) begin
            fail($sformatf("%0d takes but %0d grants", takes, grants));
        end
        if (hits + misses != takes) begin
            fail($sformatf("%0d takes but %0d hits and %0d misses", takes, hits, misses));
        end
        if (drop_pulses != hits) begin
            fail($sformatf("%0d drop pulses for %0d hits", drop_pulses, hits));
        end
        if (entry_writes != takes) begin
            fail($sformatf("%0d entry writes for %0d records", entry_writes, takes));
        end
        $display("  records %0d, entry writes %0d, hits %0d, line opens %0d, full closes %0d, flush closes %0d",
                 takes, entry_writes, hits, line_opens, full_closes, flush_closes);
        $display("  same stream at distance 1/2/3: %0d %0d %0d", distance_count[1], distance_count[2], distance_count[3]);
        $display("  forwarded histories %0d, write at the read edge %0d, snoops in S1 %0d, S2 %0d, queue %0d",
                 cover_forward, cover_write_at_read, cover_snoop_s1, cover_snoop_s2, cover_snoop_queue);
        $display("  skid loads %0d, cycles with a full queue %0d, latency checks %0d, records decided four cycles after the take %0d",
                 cover_skid, cover_queue_full, latency_checks, latency_records);
`ifdef CREEK_MSE_G12
        $display("  S2 skid fills %0d, histories from the skid %0d, from S1 at a fill %0d, entry writes in the skid %0d, at its refill %0d",
                 cover_skid_fill, cover_forward_skid, cover_forward_s1_at_fill, cover_snoop_skid, cover_refill_snoop);
        if (cover_skid_fill == 0 || cover_forward_skid == 0 || cover_forward_s1_at_fill == 0 || cover_snoop_skid == 0
            || cover_refill_snoop == 0) begin
            fail("a case of the S2 skid was never reached");
        end
`endif
        if (hits == 0 || full_closes == 0 || flush_closes == 0 || cover_forward == 0 || cover_write_at_read == 0
            || cover_snoop_s1 == 0 || cover_snoop_s2 == 0 || cover_snoop_queue == 0 || cover_skid == 0
            || cover_queue_full == 0 || latency_checks == 0 || latency_records == 0) begin
            fail("a case the bench must reach was never reached");
        end
        if (errors != 0) begin
            $fatal(1, "stream_state bench: %0d errors", errors);
        end
        $display("BENCH PASS");
        $finish;
    end

endmodule
