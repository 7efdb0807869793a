// Duplicate filter bench with repeated records

module dedup_filter_repeat_tb;

    localparam int LANES = 2;
    localparam int STREAMS = 64;
    localparam int BANKS = 8;
    localparam int ROWS = 128;
    localparam int WATCHDOG = 20000;

    typedef struct packed {
        logic        newest_valid;
        logic [21:0] newest_tag;
        logic        older_valid;
        logic [21:0] older_tag;
    } row_t;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #5 clk = ~clk;

    // Two stream pipelines and the filter, as the top connects them
    logic [1:0]  rec_valid = '0;
    logic [47:0] rec_data [LANES];
    logic [1:0]  rec_ready;
    logic [1:0]  sig_valid;
    logic [31:0] sig [LANES];
    logic [1:0]  sig_grant;
    logic [1:0]  dec_valid;
    logic [1:0]  dec_hit;
    logic [1:0]  alloc_req;
    logic [1:0]  slot_valid;
    logic [1:0]  slot_ready = '0;
    logic [1:0]  stream_sweep_busy;
    logic        filter_sweep_busy;
    logic [7:0]  next_line [LANES];
    logic [23:0] next_index [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [7:0]  slot_line;
        logic [2:0]  slot_num;
        logic [47:0] slot_record;
        logic        close_valid;
        logic [7:0]  close_line;
        logic [23:0] close_index;
        logic [3:0]  close_fill;
        logic        flush_close_done;
        logic        idle;
        logic        count_filter_drop;
        logic        active;

        stream_state #(
            .LANE (lane)
        ) u_stream (
            .clk               (clk),
            .rst               (rst),
            .rec_valid         (rec_valid[lane]),
            .rec_data          (rec_data[lane]),
            .rec_ready         (rec_ready[lane]),
            .sig_valid         (sig_valid[lane]),
            .sig               (sig[lane]),
            .sig_grant         (sig_grant[lane]),
            .dec_valid         (dec_valid[lane]),
            .dec_hit           (dec_hit[lane]),
            .alloc_req         (alloc_req[lane]),
            .alloc_grant       (alloc_req[lane]),
            .alloc_line        (next_line[lane]),
            .alloc_index       (next_index[lane]),
            .slot_valid        (slot_valid[lane]),
            .slot_line         (slot_line),
            .slot_num          (slot_num),
            .slot_record       (slot_record),
            .slot_ready        (slot_ready[lane]),
            .close_valid       (close_valid),
            .close_line        (close_line),
            .close_index       (close_index),
            .close_fill        (close_fill),
            .flush_close       (1'b0),
            .flush_close_done  (flush_close_done),
            .idle              (idle),
            .count_filter_drop (count_filter_drop),
            .sweep_busy        (stream_sweep_busy[lane]),
            .active            (active)
        );
    end

    dedup_filter u_filter (
        .clk        (clk),
        .rst        (rst),
        .sig_valid  (sig_valid),
        .sig0       (sig[0]),
        .sig1       (sig[1]),
        .sig_grant  (sig_grant),
        .dec_valid  (dec_valid),
        .dec_hit    (dec_hit),
        .sweep_busy (filter_sweep_busy),
        .active     ()
    );

    // Reference signature, bit by bit
    function automatic logic [31:0] reference_signature(input logic [5:0] stream, input logic [41:0] address,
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

    int    errors = 0;
    int    cycle = 0;
    string wrong_expectation = "";
    int    ready_percent = 100;

    task automatic fail(input string message);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, message);
        if (errors >= 20) begin
            $fatal(1, "dedup_filter_repeat bench: too many errors");
        end
    endtask

    // Coalescer stub, a line for every request and slot stalls at the phase's rate
    always @(posedge clk) begin
        cycle <= cycle + 1;
        for (int lane = 0; lane < LANES; lane++) begin
            slot_ready[lane] <= !rst && $urandom_range(99) < ready_percent;
            if (rst) begin
                next_line[lane] <= 8'(lane * 128);
                next_index[lane] <= '0;
            end else if (alloc_req[lane]) begin
                next_line[lane] <= next_line[lane] + 8'd1;
                next_index[lane] <= next_index[lane] + 24'd1;
            end
        end
    end

    // Lane stubs, each record after the given idle cycles since the lane's last take
    logic [47:0] pending [LANES][$];
    int          pending_gap [LANES][$];
    int          idle_cycles [LANES] = '{0, 0};

    always @(posedge clk) begin
        int waited;
        for (int lane = 0; lane < LANES; lane++) begin
            if (rst) begin
                rec_valid[lane] <= 1'b0;
                rec_data[lane] <= '0;
            end else if (!rec_valid[lane] || rec_ready[lane]) begin
                waited = rec_valid[lane] ? 0 : idle_cycles[lane];
                if (pending[lane].size() != 0 && waited >= pending_gap[lane][0]) begin
                    void'(pending_gap[lane].pop_front());
                    rec_valid[lane] <= 1'b1;
                    rec_data[lane] <= pending[lane].pop_front();
                    idle_cycles[lane] <= 0;
                end else begin
                    rec_valid[lane] <= 1'b0;
                    idle_cycles[lane] <= waited + 1;
                end
            end
        end
    end

    // Filter model, decided in grant order
    // The wrong expectation of newest_insert decides a record against the row as it stood before an
    // insert granted in the cycle before, and drops that insert from its write-back.
    row_t        model_rows [BANKS][ROWS];
    row_t        row_before [BANKS][ROWS];
    int          insert_cycle [BANKS][ROWS];
    int          insert_lane [BANKS][ROWS];
    logic [21:0] insert_tag [BANKS][ROWS];
    logic [23:0] model_history [LANES][STREAMS];
    logic [31:0] expected_signature [LANES][$];
    logic        expected_hit [LANES][$];

    int takes = 0;
    int grants = 0;
    int decisions = 0;
    int hits = 0;
    int contention_cycles = 0;
    int contention_equal = 0;
    int same_row [2][1:3] = '{'{0, 0, 0}, '{0, 0, 0}};
    int repeat_hit [2][1:3] = '{'{0, 0, 0}, '{0, 0, 0}};
    int hit_behind_stall = 0;

    function automatic logic model_decide(input int lane, input logic [31:0] value);
        int          bank;
        int          row;
        logic [21:0] tag;
        row_t        state;
        logic        hit;
        int          distance;
        int          other;
        bank = int'(value[2:0]);
        row = int'(value[9:3]);
        tag = value[31:10];
        state = model_rows[bank][row];
        distance = cycle - insert_cycle[bank][row];
        other = insert_lane[bank][row] == lane ? 0 : 1;
        if (wrong_expectation == "newest_insert" && distance == 1) begin
            state = row_before[bank][row];
        end
        hit = (state.newest_valid && state.newest_tag == tag) || (state.older_valid && state.older_tag == tag);
        if (distance >= 1 && distance <= 3) begin
            same_row[other][distance]++;
            if (hit && insert_tag[bank][row] == tag) begin
                repeat_hit[other][distance]++;
            end
        end
        if (!hit) begin
            row_before[bank][row] = model_rows[bank][row];
            model_rows[bank][row] = '{1'b1, tag, state.newest_valid, state.newest_tag};
            insert_cycle[bank][row] = cycle;
            insert_lane[bank][row] = lane;
            insert_tag[bank][row] = tag;
        end
        return hit;
    endfunction

    // Check the signatures, grants and decisions against the model
    always @(posedge clk) begin
        logic [5:0]  stream;
        logic [31:0] expected;
        logic        hit;
        if (!rst) begin
            if (sig_valid == 2'b11 && sig[0][2:0] == sig[1][2:0]) begin
                contention_cycles++;
                if (sig[0] == sig[1]) begin
                    contention_equal++;
                end
            end
            for (int lane = 0; lane < LANES; lane++) begin
                if (rec_valid[lane] && rec_ready[lane]) begin
                    stream = rec_data[lane][47:42];
                    expected_signature[lane].push_back(reference_signature(stream, rec_data[lane][41:0],
                                                                           model_history[lane][stream]));
                    model_history[lane][stream] = fold(rec_data[lane][41:0]);
                    takes++;
                end
            end
            for (int lane = 0; lane < LANES; lane++) begin
                if (sig_valid[lane] && sig_grant[lane]) begin
                    if (expected_signature[lane].size() == 0) begin
                        fail($sformatf("lane %0d granted a signature with no record taken", lane));
                    end else begin
                        expected = expected_signature[lane].pop_front();
                        if (sig[lane] !== expected) begin
                            fail($sformatf("lane %0d signature %08h, expected %08h", lane, sig[lane], expected));
                        end
                    end
                    hit = model_decide(lane, sig[lane]);
                    expected_hit[lane].push_back(hit);
                    grants++;
                end
            end
            for (int lane = 0; lane < LANES; lane++) begin
                if (dec_valid[lane]) begin
                    if (expected_hit[lane].size() == 0) begin
                        fail($sformatf("lane %0d decision with no grant", lane));
                    end else begin
                        hit = expected_hit[lane].pop_front();
                        if (dec_hit[lane] !== hit) begin
                            fail($sformatf("lane %0d decision %b, model %b", lane, dec_hit[lane], hit));
                        end
                        if (hit && slot_ready != 2'b11) begin
                            hit_behind_stall++;
                        end
                        hits += int'(hit);
                        decisions++;
                    end
                end
            end
        end
    end

    // Compare every row of every bank with the model
    task automatic check_contents(input string name);
        logic [63:0] word;
        row_t        state;
        int          differ;
        differ = 0;
        for (int b = 0; b < BANKS; b++) begin
            for (int r = 0; r < ROWS; r++) begin
                case (b)
                    0: word = u_filter.g_bank[0].u_ram.u_macro.rows[r];
                    1: word = u_filter.g_bank[1].u_ram.u_macro.rows[r];
                    2: word = u_filter.g_bank[2].u_ram.u_macro.rows[r];
                    3: word = u_filter.g_bank[3].u_ram.u_macro.rows[r];
                    4: word = u_filter.g_bank[4].u_ram.u_macro.rows[r];
                    5: word = u_filter.g_bank[5].u_ram.u_macro.rows[r];
                    6: word = u_filter.g_bank[6].u_ram.u_macro.rows[r];
                    default: word = u_filter.g_bank[7].u_ram.u_macro.rows[r];
                endcase
                state = model_rows[b][r];
                if (word !== {state.newest_tag, 9'd0, state.newest_valid, state.older_tag, 9'd0, state.older_valid}) begin
                    differ++;
                    if (differ <= 3) begin
                        fail($sformatf("%s: bank %0d row %0d holds %016h, model newest %0d:%06h older %0d:%06h", name,
                                       b, r, word, state.newest_valid, state.newest_tag, state.older_valid,
                                       state.older_tag));
                    end
                end
            end
        end
        if (differ > 3) begin
            fail($sformatf("%s: %0d rows differ from the model", name, differ));
        end
    endtask

    // Stimulus, each stream's history followed as the records are made
    logic [23:0] made_history [LANES][STREAMS];

    function automatic void add(input int lane, input int stream, input logic [41:0] address, input int gap);
        pending[lane].push_back({6'(stream), address});
        pending_gap[lane].push_back(gap);
        made_history[lane][stream] = fold(address);
    endfunction

    function automatic logic [31:0] signature_of(input int lane, input int stream, input logic [41:0] address);
        return reference_signature(6'(stream), address, made_history[lane][stream]);
    endfunction

    // Find an address of the stream whose next signature falls in the given bank and row
    function automatic logic [41:0] address_for(input int lane, input int stream, input int bank, input int row);
        logic [41:0] base;
        logic [31:0] value;
        base = {$urandom, 10'd0} + (42'(lane) << 40);
        for (int k = 0; k < 65536; k++) begin
            value = signature_of(lane, stream, base + 42'(k));
            if (value[2:0] == 3'(bank) && value[9:3] == 7'(row)) begin
                return base + 42'(k);
            end
        end
        $fatal(1, "dedup_filter_repeat bench: no address for bank %0d row %0d", bank, row);
        return '0;
    endfunction

    // Set a stream's history, so that a later record repeats a signature made earlier
    function automatic void add_history(input int lane, input int stream, input logic [23:0] history, input int gap);
        add(lane, stream, {18'd0, history}, gap);
    endfunction

    // Wait until both pipelines and the filter are empty, then compare the filter's rows
    task automatic drain(input string name);
        int waited;
        int hits_before;
        waited = 0;
        while (pending[0].size() != 0 || pending[1].size() != 0 || rec_valid != 2'b00 || !g_lane[0].idle
               || !g_lane[1].idle || expected_hit[0].size() != 0 || expected_hit[1].size() != 0) begin
            @(posedge clk);
            waited++;
            if (waited > WATCHDOG) begin
                $fatal(1, "dedup_filter_repeat bench: %s did not drain", name);
            end
        end
        repeat (4) @(posedge clk);
        check_contents(name);
    endtask

    task automatic phase_done(input string name, input int hits_before, input int decisions_before);
        drain(name);
        $display("  %s: %0d decisions, %0d hits, errors %0d", name, decisions - decisions_before, hits - hits_before,
                 errors);
    endtask

    // One stream sends one address again and again, so from its third record on every signature repeats
    task automatic repeated_address(input string name, input int lane, input int gap, input int records,
                                    input logic both_lanes, input logic contend);
        int          hits_before;
        int          decisions_before;
        int          stream;
        logic [41:0] address [LANES];
        logic [31:0] repeat_value [LANES];
        hits_before = hits;
        decisions_before = decisions;
        stream = 40 + $urandom_range(15);
        for (int l = 0; l < LANES; l++) begin
            address[l] = {$urandom, 10'd0} + 42'h155;
        end
        if (both_lanes) begin
            made_history[1][stream] = made_history[0][stream];
            add_history(1, stream, made_history[0][stream], 0);
            add_history(0, stream, made_history[0][stream], 0);
            drain({name, ", histories set"});
            hits_before = hits;
            decisions_before = decisions;
            if (contend) begin
                address[1] = address[0];
            end else begin
                // Put lane 1's repeats in another bank than lane 0's
                do begin
                    address[1] = {$urandom, 10'd0} + 42'h2AA;
                    repeat_value[0] = reference_signature(6'(stream), address[0], fold(address[0]));
                    repeat_value[1] = reference_signature(6'(stream), address[1], fold(address[1]));
                end while (repeat_value[0][2:0] == repeat_value[1][2:0]);
            end
        end
        for (int n = 0; n < records; n++) begin
            for (int l = 0; l < LANES; l++) begin
                if (l == lane || both_lanes) begin
                    add(l, stream, address[l], n == 0 ? 0 : gap);
                end
            end
        end
        phase_done(name, hits_before, decisions_before);
        if (!both_lanes && hits - hits_before != records - 2) begin
            fail($sformatf("%s: %0d hits, expected %0d", name, hits - hits_before, records - 2));
        end
        if (both_lanes && contend && hits - hits_before != 2 * records - 2) begin
            fail($sformatf("%s: %0d hits, expected %0d", name, hits - hits_before, 2 * records - 2));
        end
        if (both_lanes && !contend && hits - hits_before != 2 * (records - 2)) begin
            fail($sformatf("%s: %0d hits, expected %0d", name, hits - hits_before, 2 * (records - 2)));
        end
    endtask

    // Two records of one row from the given lanes, the second some cycles after the first, then both
    // signatures again, which must hit
    task automatic same_row_pair(input int first, input int second, input int distance);
        int          hits_before;
        int          decisions_before;
        int          bank;
        int          row;
        int          stream [LANES];
        logic [23:0] history [LANES];
        logic [41:0] address [LANES];
        hits_before = hits;
        decisions_before = decisions;
        bank = $urandom_range(BANKS - 1);
        row = $urandom_range(ROWS - 1);
        stream[0] = 1 + $urandom_range(30);
        stream[1] = first == second ? stream[0] + 1 : stream[0];
        for (int n = 0; n < 2; n++) begin
            automatic int lane = n == 0 ? first : second;
            history[n] = made_history[lane][stream[n]];
            address[n] = address_for(lane, stream[n], bank, row);
            add(lane, stream[n], address[n], n == 0 ? 0 : (first == second ? distance - 1 : distance));
        end
        drain("same-row pair");
        for (int n = 0; n < 2; n++) begin
            automatic int lane = n == 0 ? first : second;
            add_history(lane, stream[n], history[n], 0);
            add(lane, stream[n], address[n], 3);
        end
        drain("same-row pair again");
        if (hits - hits_before < 2) begin
            fail($sformatf("same-row pair of lanes %0d and %0d at distance %0d: %0d hits on the repeats", first, second,
                           distance, hits - hits_before));
        end
    endtask

    // Both lanes send records of a few streams and addresses, or aimed at a few banks and rows
    // Aimed records are new, and a third of the time a lane repeats one of the last records of either
    // lane by setting the stream's history to that record's first.
    task automatic random_mix(input string name, input int records, input int banks, input int rows, input int max_gap,
                              input int ready);
        int          hits_before;
        int          decisions_before;
        logic [41:0] addresses [LANES][4][6];
        int          recent_stream [$];
        logic [23:0] recent_history [$];
        logic [41:0] recent_address [$];
        hits_before = hits;
        decisions_before = decisions;
        ready_percent = ready;
        for (int l = 0; l < LANES; l++) begin
            for (int s = 0; s < 4; s++) begin
                for (int a = 0; a < 6; a++) begin
                    addresses[l][s][a] = {$urandom, 10'd0} + 42'(s * 16 + a);
                end
            end
        end
        for (int n = 0; n < records; n++) begin
            for (int l = 0; l < LANES; l++) begin
                automatic int          s = $urandom_range(3);
                automatic int          gap = max_gap == 0 ? 0 : $urandom_range(max_gap);
                automatic int          pick;
                automatic logic [41:0] address;
                if (banks == 0) begin
                    add(l, 50 + s, addresses[l][s][$urandom_range(5)], gap);
                end else if (recent_stream.size() >= 4 && $urandom_range(2) == 0) begin
                    pick = recent_stream.size() - 1 - $urandom_range(3);
                    add_history(l, recent_stream[pick], recent_history[pick], gap);
                    add(l, recent_stream[pick], recent_address[pick], 0);
                end else begin
                    address = address_for(l, 50 + s, $urandom_range(banks - 1), $urandom_range(rows - 1));
                    recent_stream.push_back(50 + s);
                    recent_history.push_back(made_history[l][50 + s]);
                    recent_address.push_back(address);
                    add(l, 50 + s, address, gap);
                end
            end
        end
        phase_done(name, hits_before, decisions_before);
        ready_percent = 100;
    endtask

    initial begin
        int busy;

        void'($value$plusargs("wrong_expectation=%s", wrong_expectation));
        if (wrong_expectation != "") begin
            $display("dedup_filter_repeat bench: wrong expectation for %s, so the bench must fail", wrong_expectation);
        end
        for (int b = 0; b < BANKS; b++) begin
            for (int r = 0; r < ROWS; r++) begin
                model_rows[b][r] = '0;
                row_before[b][r] = '0;
                insert_cycle[b][r] = -100;
                insert_lane[b][r] = 0;
                insert_tag[b][r] = '0;
            end
        end
        for (int l = 0; l < LANES; l++) begin
            rec_data[l] = '0;
            for (int s = 0; s < STREAMS; s++) begin
                model_history[l][s] = '0;
                made_history[l][s] = '0;
            end
        end

        $display("dedup_filter_repeat bench: reset and sweep");
        repeat (6) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
        busy = 0;
        @(posedge clk);
        while (filter_sweep_busy || stream_sweep_busy != 2'b00) begin
            @(posedge clk);
            busy++;
        end
        $display("  sweeps done after %0d cycles", busy);

        $display("dedup_filter_repeat bench: repeated-address streams on one lane");
        for (int lane = 0; lane < LANES; lane++) begin
            for (int gap = 0; gap < 3; gap++) begin
                repeated_address($sformatf("lane %0d, distance %0d", lane, gap + 1), lane, gap, 8, 1'b0, 1'b0);
            end
        end

        $display("dedup_filter_repeat bench: repeated-address streams on both lanes");
        for (int gap = 0; gap < 3; gap++) begin
            repeated_address($sformatf("one bank for both lanes, distance %0d", gap + 1), 0, gap, 8, 1'b1, 1'b1);
            repeated_address($sformatf("a bank for each lane, distance %0d", gap + 1), 0, gap, 8, 1'b1, 1'b0);
        end

        $display("dedup_filter_repeat bench: same-row pairs");
        for (int distance = 0; distance <= 3; distance++) begin
            for (int pair = 0; pair < 4; pair++) begin
                if (distance == 0 && pair / 2 == pair % 2) begin
                    continue;
                end
                for (int n = 0; n < 3; n++) begin
                    same_row_pair(pair / 2, pair % 2, distance);
                end
            end
        end
        $display("  same-row pairs done, errors %0d", errors);

        $display("dedup_filter_repeat bench: mixed traffic");
        random_mix("few addresses, all banks", 1500, 0, 0, 0, 100);
        random_mix("few addresses, all banks, slot stalls", 1500, 0, 0, 2, 60);
        random_mix("two banks of two rows", 1200, 2, 2, 1, 100);
        random_mix("one bank of two rows, slot stalls", 1200, 1, 2, 0, 70);

        $display("dedup_filter_repeat bench: final checks");
        $display("  %0d records, %0d decisions, %0d hits, %0d contended cycles (%0d with equal signatures), %0d hits while a slot waited",
                 takes, decisions, hits, contention_cycles, contention_equal, hit_behind_stall);
        $display("  same row after an insert, same lane at distance 1/2/3: %0d %0d %0d, other lane: %0d %0d %0d",
                 same_row[0][1], same_row[0][2], same_row[0][3], same_row[1][1], same_row[1][2], same_row[1][3]);
        $display("  repeats of the inserted signature that hit, same lane: %0d %0d %0d, other lane: %0d %0d %0d",
                 repeat_hit[0][1], repeat_hit[0][2], repeat_hit[0][3], repeat_hit[1][1], repeat_hit[1][2],
                 repeat_hit[1][3]);
        for (int other = 0; other < 2; other++) begin
            for (int distance = 1; distance <= 3; distance++) begin
                if (same_row[other][distance] == 0 || repeat_hit[other][distance] == 0) begin
                    fail("a same-row case the bench must reach was never reached");
                end
            end
        end
        if (contention_cycles == 0 || contention_equal == 0) begin
            fail("the lanes never contended for a bank");
        end
        if (takes != decisions) begin
            fail($sformatf("%0d records taken, %0d decided", takes, decisions));
        end
        if (errors != 0) begin
            $fatal(1, "dedup_filter_repeat bench: %0d errors", errors);
        end
        $display("BENCH PASS");
        $finish;
    end

endmodule
