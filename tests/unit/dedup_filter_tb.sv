// Duplicate filter unit testbench

module dedup_filter_tb;

    localparam int LANES = 2;
    localparam int BANKS = 8;
    localparam int ROWS = 128;
    localparam int SWEEP_CYCLES = 128;

    typedef struct {
        int          gap;
        logic [31:0] sig;
    } request_t;

    typedef struct {
        logic hit;
        int   due;
    } decision_t;

    typedef struct {
        logic        newest_valid;
        logic [21:0] newest_tag;
        logic        older_valid;
        logic [21:0] older_tag;
    } row_t;

    logic        clk = 1'b0;
    logic        gated_clk;
    logic        gate_open = 1'b1;
    logic        rst = 1'b1;
    logic [1:0]  sig_valid = '0;
    logic [31:0] sig [LANES];
    logic [1:0]  sig_grant;
    logic [1:0]  dec_valid;
    logic [1:0]  dec_hit;
    logic        sweep_busy;
    logic        active;

    dedup_filter dut (
        .clk        (gated_clk),
        .rst        (rst),
        .sig_valid  (sig_valid),
        .sig0       (sig[0]),
        .sig1       (sig[1]),
        .sig_grant  (sig_grant),
        .dec_valid  (dec_valid),
        .dec_hit    (dec_hit),
        .sweep_busy (sweep_busy),
        .active     (active)
    );

    // Run a twin on the free clock to check the gate and the idle state
    logic [1:0]  free_grant;
    logic [1:0]  free_dec_valid;
    logic [1:0]  free_dec_hit;
    logic        free_sweep_busy;
    logic        free_active;
    logic [319:0] free_state;
    logic [319:0] held_state;
    logic        held_idle = 1'b0;

    dedup_filter free_running (
        .clk        (clk),
        .rst        (rst),
        .sig_valid  (sig_valid),
        .sig0       (sig[0]),
        .sig1       (sig[1]),
        .sig_grant  (free_grant),
        .dec_valid  (free_dec_valid),
        .dec_hit    (free_dec_hit),
        .sweep_busy (free_sweep_busy),
        .active     (free_active)
    );

    assign free_state = 320'({free_running.first_lane, free_running.sweep_busy, free_running.sweep_row,
                              free_running.lookup_valid, free_running.lookup_sig[0], free_running.lookup_sig[1],
                              free_running.dec_valid, free_running.dec_hit,
                              free_running.pending_valid, free_running.pending_bank[0], free_running.pending_bank[1],
                              free_running.pending_row[0], free_running.pending_row[1],
                              free_running.pending_state[0], free_running.pending_state[1],
                              free_running.written_valid, free_running.pending_match[0], free_running.pending_match[1],
                              free_running.written_match[0], free_running.written_match[1],
                              free_running.written_state[0], free_running.written_state[1]});

    always #5 clk = !clk;

    // Gate the clock as the block's clock gate does
    always @(negedge clk) begin
        #3;
        gate_open = active || rst || sweep_busy;
    end

    assign gated_clk = clk && gate_open;

    // Bench state
    request_t  queue [LANES][$];
    decision_t expected [LANES][$];
    row_t      model_rows [BANKS][ROWS];
    logic      model_first_lane [BANKS];
    int        last_write_cycle [BANKS][ROWS];
    int        last_write_lane [BANKS][ROWS];
    int        cycle = 0;
    int        errors = 0;
    int        decisions = 0;
    int        hits = 0;
    int        contended = 0;
    int        closed_cycles = 0;
    int        bypass_cases [LANES][4];
    logic      checking = 1'b0;
    logic [1:0] granted = '0;

    function automatic logic [31:0] make_sig(int bank, int row, int tag);
        return {tag[21:0], row[6:0], bank[2:0]};
    endfunction

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endfunction

    function automatic void clear_model();
        for (int b = 0; b < BANKS; b++) begin
            model_first_lane[b] = 1'b0;
            for (int r = 0; r < ROWS; r++) begin
                model_rows[b][r] = '{1'b0, 22'd0, 1'b0, 22'd0};
                last_write_cycle[b][r] = -100;
                last_write_lane[b][r] = 0;
            end
        end
    endfunction

    // Decide one record against the model rows
    function automatic logic model_lookup(int lane, logic [31:0] value);
        int   bank = int'(value[2:0]);
        int   row = int'(value[9:3]);
        logic [21:0] tag = value[31:10];
        row_t state = model_rows[bank][row];
        logic hit = (state.newest_valid && state.newest_tag == tag) || (state.older_valid && state.older_tag == tag);
        int   distance = cycle - last_write_cycle[bank][row];

        if (distance >= 1 && distance <= 3) begin
            bypass_cases[last_write_lane[bank][row] == lane ? 0 : 1][distance]++;
        end
        if (!hit) begin
            model_rows[bank][row] = '{1'b1, tag, state.newest_valid, state.newest_tag};
            last_write_cycle[bank][row] = cycle;
            last_write_lane[bank][row] = lane;
        end
        return hit;
    endfunction

    // Check the registered decisions
    task automatic check_decisions();
        for (int lane = 0; lane < LANES; lane++) begin
            if (!checking) begin
                continue;
            end
            if (dec_valid[lane] !== 1'b0 && dec_valid[lane] !== 1'b1) begin
                fail($sformatf("lane %0d dec_valid unknown", lane));
            end else if (dec_valid[lane]) begin
                if (expected[lane].size() == 0) begin
                    fail($sformatf("lane %0d decision without a grant", lane));
                end else begin
                    decision_t want = expected[lane].pop_front();
                    decisions++;
                    if (want.due != cycle) begin
                        fail($sformatf("lane %0d decision due in cycle %0d", lane, want.due));
                    end
                    if (dec_hit[lane] !== want.hit) begin
                        fail($sformatf("lane %0d dec_hit %b, model %b", lane, dec_hit[lane], want.hit));
                    end
                    if (want.hit) begin
                        hits++;
                    end
                end
            end
            if (expected[lane].size() != 0 && expected[lane][0].due <= cycle) begin
                fail($sformatf("lane %0d decision missing", lane));
                void'(expected[lane].pop_front());
            end
        end
    endtask

    // Present each lane's next signature, held until granted
    task automatic drive_inputs();
        for (int lane = 0; lane < LANES; lane++) begin
            if (granted[lane]) begin
                sig_valid[lane] = 1'b0;
            end
            if (sig_valid[lane]) begin
                continue;
            end
            sig[lane] = $urandom;
            if (queue[lane].size() == 0) begin
                continue;
            end
            if (queue[lane][0].gap > 0) begin
                queue[lane][0].gap--;
            end else begin
                request_t next = queue[lane].pop_front();
                sig[lane] = next.sig;
                sig_valid[lane] = 1'b1;
            end
        end
    endtask

    // Check the grants and run the model in grant order
    task automatic check_grants();
        logic [1:0] request = sig_valid & {2{!sweep_busy}};
        logic [1:0] want = request;
        logic       both = request[0] && request[1] && sig[0][2:0] == sig[1][2:0];

        if (both) begin
            contended++;
            want[model_first_lane[sig[0][2:0]] ? 0 : 1] = 1'b0;
            model_first_lane[sig[0][2:0]] = !model_first_lane[sig[0][2:0]];
        end
        if (checking && sig_grant !== want) begin
            fail($sformatf("grant %b, model %b", sig_grant, want));
        end
        granted = want;
        for (int lane = 0; lane < LANES; lane++) begin
            if (want[lane]) begin
                expected[lane].push_back('{model_lookup(lane, sig[lane]), cycle + 2});
            end
        end
    endtask

    // Compare the twins, and the free twin's state across an edge at which it was idle
    task automatic check_twin(logic after_edge);
        if (after_edge) begin
            if (dec_valid !== free_dec_valid || (dec_valid & (dec_hit ^ free_dec_hit)) != 2'b00 || sweep_busy !== free_sweep_busy) begin
                fail("gated and free-running filters differ");
            end
            if (checking && held_idle && free_state !== held_state) begin
                fail("a register changed while active was 0");
            end
        end else begin
            if (sig_grant !== free_grant || active !== free_active) begin
                fail("gated and free-running grants differ");
            end
            held_idle = free_active === 1'b0;
            held_state = free_state;
        end
    endtask

    task automatic step();
        @(negedge clk);
        cycle++;
        if (!gate_open) begin
            closed_cycles++;
        end
        check_twin(1'b1);
        check_decisions();
        drive_inputs();
        #1;
        check_grants();
        check_twin(1'b0);
    endtask

    function automatic logic idle();
        return queue[0].size() == 0 && queue[1].size() == 0 && (sig_valid & ~granted) == 2'b00 && expected[0].size() == 0 && expected[1].size() == 0;
    endfunction

    task automatic run_until_idle();
        int limit = cycle + 200000;
        while (!idle() && cycle < limit) begin
            step();
        end
        repeat (4) step();
        if (!idle()) begin
            fail("traffic did not drain");
        end
    endtask

    task automatic add(int lane, int gap, logic [31:0] value);
        queue[lane].push_back('{gap, value});
    endtask

    // Reset, then check the sweep length and that nothing is granted during it
    task automatic reset_and_sweep(int reset_cycles);
        int busy_cycles = 0;

        rst = 1'b1;
        checking = 1'b0;
        sig_valid = '0;
        granted = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            queue[lane].delete();
            expected[lane].delete();
        end
        repeat (reset_cycles) step();
        clear_model();
        checking = 1'b1;
        @(negedge clk);
        rst = 1'b0;
        sig_valid = 2'b11;
        sig[0] = make_sig(1, 2, 3);
        sig[1] = make_sig(1, 2, 3);
        while (sweep_busy === 1'b1 && busy_cycles <= SWEEP_CYCLES + 2) begin
            #1;
            if (sig_grant !== 2'b00) begin
                fail("grant during the sweep");
            end
            busy_cycles++;
            @(negedge clk);
            cycle++;
            if (dec_valid !== 2'b00) begin
                fail("decision during the sweep");
            end
        end
        sig_valid = '0;
        if (busy_cycles != SWEEP_CYCLES) begin
            fail($sformatf("sweep_busy lasted %0d cycles after reset", busy_cycles));
        end
        $display("cycle %0d: sweep took %0d cycles", cycle, busy_cycles);
    endtask

    // Two records of one row, some cycles apart, from the given lanes
    task automatic directed_pair(int first, int second, int distance, int bank, int row, int base);
        add(first, 0, make_sig(bank, row, base + 1));
        add(first, 6, make_sig(bank, row, base + 2));
        run_until_idle();
        add(first, 0, make_sig(bank, row, base + 3));
        add(second, distance - 1 + (first == second ? 0 : 1), make_sig(bank, row, base + 4));
        run_until_idle();
        add(first, 0, make_sig(bank, row, base + 3));
        add(first, 3, make_sig(bank, row, base + 4));
        add(first, 3, make_sig(bank, row, base + 1));
        run_until_idle();
    endtask

    // Repeat of one signature some cycles apart
    task automatic directed_repeat(int first, int second, int distance, int bank, int row, int tag);
        add(first, 0, make_sig(bank, row, tag));
        add(second, distance - 1 + (first == second ? 0 : 1), make_sig(bank, row, tag));
        run_until_idle();
    endtask

    // Three records of one row, so that the third evicts the first
    task automatic directed_overflow(int lane, int gap, int bank, int row, int base);
        int hits_before;

        add(lane, 0, make_sig(bank, row, base + 1));
        add(lane, gap, make_sig(bank, row, base + 2));
        add(lane, gap, make_sig(bank, row, base + 3));
        run_until_idle();
        hits_before = hits;
        add(1 - lane, 0, make_sig(bank, row, base + 1));
        add(1 - lane, gap, make_sig(bank, row, base + 3));
        add(1 - lane, gap, make_sig(bank, row, base + 2));
        run_until_idle();
        if (hits - hits_before != 1) begin
            fail("overflow row did not evict the oldest signature");
        end
    endtask

    task automatic random_traffic(string name, int count, int banks, int rows, int tags, int max_gap);
        int start_decisions = decisions;
        int start_hits = hits;

        for (int n = 0; n < count; n++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                int bank = $urandom_range(banks - 1);
                int row = $urandom_range(rows - 1);
                int tag = tags == 0 ? int'($urandom) : $urandom_range(tags - 1);
                add(lane, max_gap == 0 ? 0 : $urandom_range(max_gap), make_sig(bank, row, tag));
            end
        end
        run_until_idle();
        $display("cycle %0d: %s done, %0d decisions, %0d hits, errors %0d", cycle, name, decisions - start_decisions, hits - start_hits, errors);
    endtask

    initial begin
        int seed;

        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        sig[0] = '0;
        sig[1] = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            for (int d = 0; d < 4; d++) begin
                bypass_cases[lane][d] = 0;
            end
        end
        clear_model();

        $display("sweep after the first reset");
        reset_and_sweep(4);

        $display("cycle %0d: same row 1, 2 and 3 cycles apart", cycle);
        for (int distance = 1; distance <= 3; distance++) begin
            for (int pair = 0; pair < 4; pair++) begin
                automatic int first = pair / 2;
                automatic int second = pair % 2;
                directed_pair(first, second, distance, pair * 2, distance * 8 + pair, 100 * (distance * 4 + pair));
                directed_repeat(first, second, distance, pair * 2 + 1, distance * 8 + pair, 7000 + distance * 4 + pair);
            end
        end
        $display("cycle %0d: directed rows done, errors %0d", cycle, errors);

        $display("cycle %0d: three records of one row", cycle);
        for (int gap = 0; gap < 3; gap++) begin
            directed_overflow(gap % 2, gap, 3, 40 + gap, 9000 + gap * 10);
        end
        $display("cycle %0d: overflow rows done, errors %0d", cycle, errors);

        $display("cycle %0d: identical signatures on both lanes", cycle);
        for (int n = 0; n < 6; n++) begin
            automatic int hits_before = hits;
            add(0, 0, make_sig(5, 60 + n % 2, 12000 + n));
            add(1, 0, make_sig(5, 60 + n % 2, 12000 + n));
            run_until_idle();
            if (hits - hits_before != 1) begin
                fail("identical pair did not give exactly one hit");
            end
        end
        $display("cycle %0d: identical pairs done, errors %0d", cycle, errors);

        random_traffic("dense random", 6000, 8, 4, 8, 0);
        random_traffic("contended random", 6000, 2, 2, 6, 0);
        random_traffic("sparse random", 4000, 8, 8, 12, 12);
        random_traffic("wide random", 4000, 8, 128, 0, 1);

        $display("cycle %0d: reset during traffic", cycle);
        random_traffic("traffic before reset", 500, 8, 4, 8, 0);
        for (int n = 0; n < 200; n++) begin
            add(0, 0, make_sig(n % 8, n % 4, n % 8));
            add(1, 0, make_sig((n + 3) % 8, n % 4, n % 8));
        end
        repeat (50) step();
        reset_and_sweep(3);
        random_traffic("dense random after sweep", 3000, 8, 4, 8, 0);

        $display("bypass cases, same lane: %0d %0d %0d, other lane: %0d %0d %0d",
                 bypass_cases[0][1], bypass_cases[0][2], bypass_cases[0][3],
                 bypass_cases[1][1], bypass_cases[1][2], bypass_cases[1][3]);
        for (int lane = 0; lane < LANES; lane++) begin
            for (int d = 1; d < 4; d++) begin
                if (bypass_cases[lane][d] == 0) begin
                    fail("a bypass distance was never exercised");
                end
            end
        end
        if (closed_cycles == 0) begin
            fail("the clock gate never closed");
        end
        $display("%0d decisions, %0d hits, %0d contended cycles, gate closed for %0d of %0d cycles",
                 decisions, hits, contended, closed_cycles, cycle);
        if (errors != 0) begin
            $fatal(1, "BENCH FAIL: %0d errors", errors);
        end
        $display("BENCH PASS");
        $finish;
    end

endmodule
