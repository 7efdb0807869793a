// Coalescer unit testbench

module coalescer_tb;

    localparam int LANES = 2;
    localparam int BANKS = 8;
    localparam int LINES = 256;
    localparam int STREAMS = 64;
    localparam int MAX_ERRORS = 20;

    // Clock and reset
    logic clk;
    logic rst = 1'b1;

    initial begin
        clk = 1'b0;
        forever #5 clk = !clk;
    end

    // Unit ports
    logic [1:0]       alloc_req = '0;
    logic [1:0]       alloc_grant;
    logic [1:0][7:0]  alloc_line;
    logic [1:0][23:0] alloc_index;
    logic [1:0]       slot_valid = '0;
    logic [1:0][7:0]  slot_line = '0;
    logic [1:0][2:0]  slot_num = '0;
    logic [1:0][47:0] slot_record = '0;
    logic [1:0]       slot_ready;
    logic [1:0]       close_valid = '0;
    logic [1:0][7:0]  close_line = '0;
    logic [1:0][23:0] close_index = '0;
    logic [1:0][3:0]  close_fill = '0;
    logic [1:0]       line_valid;
    logic [1:0][7:0]  line_num;
    logic [1:0][23:0] line_index;
    logic [1:0][3:0]  line_fill;
    logic             line_ready = 1'b0;
    logic [8:0]       free_count;
    logic             drain_valid = 1'b0;
    logic [7:0]       drain_line = '0;
    logic [3:0]       drain_fill = '0;
    logic [39:0]      drain_cmd = '0;
    logic             drain_ready;
    logic             out_valid;
    logic [511:0]     out_data;
    logic [39:0]      out_cmd;
    logic             egress_room = 1'b0;
    logic             ecc_inject_request = 1'b0;
    logic [5:0]       ecc_inject_bit_a = '0;
    logic [5:0]       ecc_inject_bit_b = '0;
    logic             ecc_inject_double = 1'b0;
    logic             ecc_inject_done;
    logic [3:0]       count_ecc_corrected;
    logic [3:0]       count_ecc_uncorrectable;
    logic             idle;
    logic             active;
`ifdef CREEK_MSE_G12
    logic             lines_open;
`endif

    // Gate the unit's clock by its own activity, as its clock gate will
    logic gate_enable;
    logic unit_clk;

`ifdef CREEK_MSE_G12
    // Take the unit's activity a cycle late, as the registered enable does
    // The work presented in the same cycle stands for the stream pipelines and the batcher,
    // whose activity opens the gate a cycle ahead of their work.
    logic active_before = 1'b1;

    initial begin
        gate_enable = 1'b1;
        forever begin
            @(negedge clk);
            gate_enable = active_before || rst || alloc_req != '0 || slot_valid != '0 || close_valid != '0
                       || drain_valid || ecc_inject_request;
            active_before = active || rst;
        end
    end
`else
    initial begin
        gate_enable = 1'b1;
        forever begin
            @(negedge clk);
            gate_enable = active || rst;
        end
    end
`endif

    assign unit_clk = clk && gate_enable;

    coalescer dut (
        .clk                     (unit_clk),
        .rst                     (rst),
        .alloc_req               (alloc_req),
        .alloc_grant             (alloc_grant),
        .alloc_line              (alloc_line),
        .alloc_index             (alloc_index),
        .slot_valid              (slot_valid),
        .slot_line               (slot_line),
        .slot_num                (slot_num),
        .slot_record             (slot_record),
        .slot_ready              (slot_ready),
        .close_valid             (close_valid),
        .close_line              (close_line),
        .close_index             (close_index),
        .close_fill              (close_fill),
        .line_valid              (line_valid),
        .line_num                (line_num),
        .line_index              (line_index),
        .line_fill               (line_fill),
        .line_ready              (line_ready),
        .free_count              (free_count),
        .drain_valid             (drain_valid),
        .drain_line              (drain_line),
        .drain_fill              (drain_fill),
        .drain_cmd               (drain_cmd),
        .drain_ready             (drain_ready),
        .out_valid               (out_valid),
        .out_data                (out_data),
        .out_cmd                 (out_cmd),
        .egress_room             (egress_room),
        .ecc_inject_request      (ecc_inject_request),
        .ecc_inject_bit_a        (ecc_inject_bit_a),
        .ecc_inject_bit_b        (ecc_inject_bit_b),
        .ecc_inject_double       (ecc_inject_double),
        .ecc_inject_done         (ecc_inject_done),
        .count_ecc_corrected     (count_ecc_corrected),
        .count_ecc_uncorrectable (count_ecc_uncorrectable),
`ifdef CREEK_MSE_G12
        .lines_open              (lines_open),
`endif
        .idle                    (idle),
        .active                  (active)
    );

    // Probe the bank pins
    logic [BANKS-1:0] ram_enable;
    logic [BANKS-1:0] ram_write;
    logic [7:0]       ram_address [BANKS];
    logic [63:0]      ram_write_data [BANKS];
    logic [2:0]       buffer_count [BANKS];
    logic [3:0]       buffer_valid [BANKS];
    logic [7:0]       buffer_row [BANKS][4];

    for (genvar b = 0; b < BANKS; b++) begin : g_probe
        assign ram_enable[b] = dut.g_bank[b].u_ram.enable;
        assign ram_write[b] = dut.g_bank[b].u_ram.write;
        assign ram_address[b] = dut.g_bank[b].u_ram.address;
        assign ram_write_data[b] = dut.g_bank[b].u_ram.write_data;
        assign buffer_count[b] = dut.g_bank[b].u_buffer.count;
        assign buffer_valid[b] = dut.g_bank[b].u_buffer.entry_valid;
        assign buffer_row[b] = dut.g_bank[b].u_buffer.entry_row;
    end

    // Probe the close queue
    logic [1:0] release_line;
    logic [3:0] close_count;
    logic [7:0] close_second;
    logic       drain_busy;
    logic [1:0] head_valid;

    assign release_line = dut.u_closes.release_line;
    assign head_valid = dut.head_valid;
    assign close_count = dut.u_closes.count;
    assign close_second = dut.u_closes.entry[1].line;
    assign drain_busy = dut.u_drain.busy;

    // Probe the close look-up: the two lines that the close queue asks about and whether a
    // slot queue or write buffer answers that it holds a write of each
    logic [1:0][7:0] lookup_line;
    logic [1:0]      lookup_blocked;

    assign lookup_line = dut.close_query;
    assign lookup_blocked = dut.close_blocked;

    // Error reporting
    int errors = 0;
    int cycle = 0;

    function automatic void fail(string message);
        errors++;
        $error("cycle %0d: %s", cycle, message);
        if (errors >= MAX_ERRORS) begin
            $fatal(1, "too many errors");
        end
    endfunction

    // Reference SEC-DED encoder, built on codeword positions
    function automatic logic [63:0] reference_encode(logic [47:0] record);
        logic [55:1] codeword;
        logic [48:0] data;
        logic [5:0]  check;
        int          next_data;
        data = {1'b1, record};
        codeword = '0;
        next_data = 0;
        for (int position = 1; position <= 55; position++) begin
            if (position != 1 && position != 2 && position != 4 && position != 8
                && position != 16 && position != 32) begin
                codeword[position] = data[next_data];
                next_data++;
            end
        end
        for (int i = 0; i < 6; i++) begin
            check[i] = 1'b0;
            for (int position = 1; position <= 55; position++) begin
                if (((position >> i) & 1) == 1) begin
                    check[i] = check[i] ^ codeword[position];
                end
            end
        end
        return {8'd0, ^{data, check}, check, data};
    endfunction

    function automatic int ones(logic [55:0] value);
        int total = 0;
        for (int i = 0; i < 56; i++) begin
            total += int'(value[i]);
        end
        return total;
    endfunction

    // Line model
    bit          owned [LINES];
    int          owned_count = 0;
    int          sent_count [LINES];
    logic [7:0]  written_mask [LINES];
    logic [47:0] line_record [LINES][8];
    logic [55:0] error_mask [LINES][8];
    bit          closed [LINES];
    int          closed_fill [LINES];
    logic [23:0] closed_index [LINES];
    bit          handed [LINES];
    bit          drain_asked [LINES];
    int          close_order [$];
    logic [23:0] next_index = '0;

    // Drains in request order, and their expected outputs in read order
    int          drain_order [$];
    int          drain_order_fill [$];
    logic [39:0] drain_order_cmd [$];
    logic [511:0] expected_data [$];
    logic [39:0]  expected_cmd [$];
    int           expected_corrected [$];
    int           expected_uncorrectable [$];

    // Running totals
    longint slots_accepted = 0;
    longint lines_out = 0;
    longint corrected_seen = 0;
    longint uncorrectable_seen = 0;
    longint corrected_expected = 0;
    longint uncorrectable_expected = 0;
    longint handovers = 0;
    longint drain_reads = 0;
    longint grants = 0;
    longint partial_closes = 0;
    longint collisions = 0;
    longint injections_asked = 0;
    longint injections_done = 0;
    longint injections_seen = 0;
    longint behind_buffered = 0;
    longint behind_full = 0;
    longint two_line_handovers = 0;
    longint two_line_releases = 0;
    longint release_alone = 0;
    longint release_before = 0;
    logic [1:0] release_waited = 2'b00;
    logic [1:0] release_sent = 2'b00;

    // Lane stimulus
    typedef enum int {PICK_RANDOM, PICK_ROUND_ROBIN, PICK_SAME_BANK, PICK_PRIME} pick_t;

    bit          stream_open [LANES][STREAMS];
    logic [7:0]  stream_line [LANES][STREAMS];
    logic [23:0] stream_index [LANES][STREAMS];
    int          stream_fill [LANES][STREAMS];
    int          round_robin [LANES] = '{0, 0};
    int          planned_stream [LANES];
    bit          planned_close [LANES];

    bit          sending = 1'b0;
    pick_t       pick = PICK_RANDOM;
    int          stream_count = 12;
    int          send_percent = 100;
    int          close_percent = 0;
    int          target_bank = 0;
    bit [1:0]    close_lanes = 2'b11;
    bit          close_latest = 1'b0;
    int          latest_stream [LANES] = '{0, 0};

    // Batcher and egress stimulus
    int          pending [$];
    int          line_ready_percent = 100;
    int          drain_percent = 100;
    bit          drain_in_order = 1'b1;
    bit          drain_hold = 1'b0;
    bit          drain_taken = 1'b0;
    int          wr_ready_percent = 100;
    int          egress_beats = 0;
    logic        egress_room_next = 1'b1;

    // Error injection stimulus
    int          inject_percent = 0;
    bit          inject_outstanding = 1'b0;
    bit          inject_visible = 1'b0;
    logic [55:0] inject_expected = '0;

    function automatic bit chance(int percent);
        return $urandom_range(99) < percent;
    endfunction

    // Bench indexes are plain integers, so their upper bits go unused
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic int choose_stream(int lane);
        int start;
        int s;
        case (pick)
            PICK_ROUND_ROBIN: return round_robin[lane];
            PICK_SAME_BANK: begin
                start = $urandom_range(stream_count - 1);
                for (int k = 0; k < stream_count; k++) begin
                    s = (start + k) % stream_count;
                    if (stream_open[lane][s] && ((int'(stream_line[lane][s]) + stream_fill[lane][s]) % BANKS) == target_bank) begin
                        return s;
                    end
                end
                return start;
            end
            PICK_PRIME: begin
                for (int k = 0; k < stream_count; k++) begin
                    if (!stream_open[lane][k] || ((int'(stream_line[lane][k]) + stream_fill[lane][k]) % BANKS) != target_bank) begin
                        return k;
                    end
                end
                return -1;
            end
            default: return $urandom_range(stream_count - 1);
        endcase
    endfunction

    // Count the lines granted and not yet closed
    function automatic int open_lines();
        int total = 0;
        for (int line = 0; line < LINES; line++) begin
            total += int'(owned[line] && !closed[line]);
        end
        return total;
    endfunction

    // Tell whether every stream of the round waits at the target bank
    function automatic bit primed();
        for (int lane = 0; lane < LANES; lane++) begin
            for (int k = 0; k < stream_count; k++) begin
                if (!stream_open[lane][k] || ((int'(stream_line[lane][k]) + stream_fill[lane][k]) % BANKS) != target_bank) begin
                    return 1'b0;
                end
            end
        end
        return 1'b1;
    endfunction

    // Plan the lanes, the batcher, the egress room and injections
    task automatic drive_requests();
        if (drain_taken) begin
            drain_valid = 1'b0;
            drain_taken = 1'b0;
        end
        alloc_req = '0;
        slot_valid = '0;
        close_valid = '0;
        ecc_inject_request = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
            planned_stream[lane] = -1;
            planned_close[lane] = 1'b0;
            if (sending && slot_ready[lane] && chance(send_percent)) begin
                if (close_lanes[lane] && close_latest && chance(close_percent)) begin
                    int s = latest_stream[lane];
                    if (stream_open[lane][s] && stream_fill[lane][s] != 0) begin
                        planned_close[lane] = 1'b1;
                        planned_stream[lane] = s;
                    end
                end else if (close_lanes[lane] && chance(close_percent)) begin
                    int start = $urandom_range(stream_count - 1);
                    for (int k = 0; k < stream_count && !planned_close[lane]; k++) begin
                        int s = (start + k) % stream_count;
                        if (stream_open[lane][s] && stream_fill[lane][s] != 0) begin
                            planned_close[lane] = 1'b1;
                            planned_stream[lane] = s;
                        end
                    end
                end
                if (!planned_close[lane]) begin
                    planned_stream[lane] = choose_stream(lane);
                    alloc_req[lane] = planned_stream[lane] >= 0 && !stream_open[lane][planned_stream[lane]];
                end
            end
        end

        line_ready = chance(line_ready_percent);
        egress_room = egress_room_next;

        if (!drain_valid && !drain_hold && pending.size() != 0 && chance(drain_percent)) begin
            int pick_index = drain_in_order ? 0 : $urandom_range(pending.size() - 1);
            int line = pending[pick_index];
            pending.delete(pick_index);
            drain_valid = 1'b1;
            drain_line = 8'(line);
            drain_fill = 4'(closed_fill[line]);
            drain_cmd = 40'({$urandom, $urandom});
        end

        if (inject_percent != 0 && !inject_outstanding && injections_done == injections_asked && chance(inject_percent)) begin
            ecc_inject_request = 1'b1;
            ecc_inject_bit_a = chance(30) ? 6'd48 : 6'($urandom_range(63));
            ecc_inject_bit_b = 6'($urandom_range(63));
            ecc_inject_double = chance(40);
            inject_expected = (56'd1 << ecc_inject_bit_a) & {56{ecc_inject_bit_a < 6'd56}};
            if (ecc_inject_double && ecc_inject_bit_b < 6'd56) begin
                inject_expected = inject_expected ^ (56'd1 << ecc_inject_bit_b);
            end
            inject_visible = inject_expected != '0;
            inject_outstanding = 1'b1;
            injections_asked++;
        end
    endtask

    // Use the grants and present the slot writes and closes
    task automatic drive_slots();
        for (int lane = 0; lane < LANES; lane++) begin
            int s = planned_stream[lane];
            if (s < 0) begin
                continue;
            end
            if (planned_close[lane]) begin
                close_valid[lane] = 1'b1;
                close_line[lane] = stream_line[lane][s];
                close_index[lane] = stream_index[lane][s];
                close_fill[lane] = 4'(stream_fill[lane][s]);
                stream_open[lane][s] = 1'b0;
                continue;
            end
            if (!stream_open[lane][s]) begin
                if (!alloc_grant[lane]) begin
                    continue;
                end
                stream_open[lane][s] = 1'b1;
                stream_line[lane][s] = alloc_line[lane];
                stream_index[lane][s] = alloc_index[lane];
                stream_fill[lane][s] = 0;
            end
            slot_valid[lane] = 1'b1;
            slot_line[lane] = stream_line[lane][s];
            slot_num[lane] = 3'(stream_fill[lane][s]);
            slot_record[lane] = {6'(s), $urandom, 10'($urandom)};
            stream_fill[lane][s]++;
            latest_stream[lane] = s;
            if (stream_fill[lane][s] == 8) begin
                close_valid[lane] = 1'b1;
                close_line[lane] = stream_line[lane][s];
                close_index[lane] = stream_index[lane][s];
                close_fill[lane] = 4'd8;
                stream_open[lane][s] = 1'b0;
            end
            if (pick == PICK_ROUND_ROBIN) begin
                round_robin[lane] = (round_robin[lane] + 1) % stream_count;
            end
        end
        if (slot_valid == 2'b11 && slot_line[0][2:0] + slot_num[0] == slot_line[1][2:0] + slot_num[1]) begin
            collisions++;
        end
    endtask

    // Count the close queue's cases
    // A head released while the next line still has a buffered write is the case that a
    // registered release must not mistake for a second release of the head.
    function automatic void sample_closes();
        bit buffered = 1'b0;
        bit full = 1'b0;
        for (int b = 0; b < BANKS; b++) begin
            for (int e = 0; e < 4; e++) begin
                if (buffer_valid[b][e] && buffer_row[b][e] == close_second) begin
                    buffered = 1'b1;
                    full = full || buffer_count[b] == 3'd4;
                end
            end
        end
        if (release_line == 2'b01 && close_count >= 4'd2 && buffered) begin
            behind_buffered++;
            if (full) begin
                behind_full++;
            end
        end
        if (line_valid == 2'b11 && line_ready) begin
            two_line_handovers++;
        end
`ifdef CREEK_MSE_G12
        if (release_line == 2'b11) begin
            two_line_releases++;
        end
        if (release_line != 2'b00 && line_valid == 2'b00 && head_valid == '0 && !drain_busy
            && buffer_count.sum() with (int'(item)) == 0) begin
            release_alone++;
        end
`endif
    endfunction

    // Check the close look-up against the slots that were sent and not yet written to their bank
    // A slot is held from the edge that takes it until the edge that writes it, in a slot queue and
    // then a write buffer, so the look-up of any line, queued or not, must say blocked exactly when
    // the bench has such a slot of that line. An early answer releases a line before its last write;
    // a late one holds a close back and moves a line or a credit at the ports. The close queue's
    // entries have no reset, so a look-up of an entry never written is unknown and not judged.
    function automatic void check_lookup();
        for (int q = 0; q < 2; q++) begin
            int line = int'(lookup_line[q]);
            bit held = 1'b0;
            if ($isunknown(lookup_line[q])) begin
                continue;
            end
            for (int s = 0; s < sent_count[line]; s++) begin
                held = held || !written_mask[line][s];
            end
            if (lookup_blocked[q] != held) begin
                fail($sformatf("close look-up %0d of line %0d %s", q, line,
                               held ? "free with a write of the line held" : "blocked with no write of the line held"));
            end
        end
    endfunction

    // Check what the unit shows just before the edge, then take in the edge's transfers
    task automatic check_edge();
        if (!rst) begin
            check_lookup();
        end
        // Hold off idle while a closed line waits for the batcher or a write is buffered, as a flush relies on it
        if (idle && close_order.size() != 0) begin
            fail($sformatf("idle with line %0d closed and not handed over", close_order[0]));
        end
        for (int b = 0; b < BANKS; b++) begin
            if (idle && buffer_count[b] != 3'd0) begin
                fail($sformatf("idle with %0d writes in the bank %0d buffer", buffer_count[b], b));
            end
        end
        sample_closes();

`ifdef CREEK_MSE_G12
        // Hand over a registered release at the next edge, or hold it until the batcher is ready
        if (release_waited != 2'b00 && release_line != release_waited) begin
            fail($sformatf("release register changed from %b to %b while the batcher was not ready", release_waited, release_line));
        end
        if (line_valid != release_sent) begin
            fail($sformatf("lines %b presented after the release register held %b", line_valid, release_sent));
        end
        release_waited = line_valid != 2'b00 && !line_ready ? release_line : 2'b00;
        release_sent = line_valid != 2'b00 && !line_ready ? line_valid : release_line;

        // Tell whether a line is open, which keeps the clock gate open through a flush
        if (lines_open != (open_lines() != 0)) begin
            fail($sformatf("open lines shown as %0d with %0d open", lines_open, open_lines()));
        end
`endif

        // Count free lines
        if (free_count != 9'(LINES - owned_count)) begin
            fail($sformatf("free count %0d, expected %0d", free_count, LINES - owned_count));
        end

        // Grants, lane 0 first
        if (alloc_grant[1] && alloc_req[0] && !alloc_grant[0]) begin
            fail("lane 1 granted ahead of lane 0");
        end
        for (int lane = 0; lane < LANES; lane++) begin
            if (alloc_grant[lane] && !alloc_req[lane]) begin
                fail($sformatf("lane %0d granted without a request", lane));
            end
            if (alloc_req[lane] && alloc_grant[lane]) begin
                int line = int'(alloc_line[lane]);
                if (alloc_index[lane] != next_index) begin
                    fail($sformatf("lane %0d index %0d, expected %0d", lane, alloc_index[lane], next_index));
                end
                next_index++;
                if (owned[line]) begin
                    fail($sformatf("line %0d granted again before its drain", line));
                end
                owned[line] = 1'b1;
                owned_count++;
                grants++;
                sent_count[line] = 0;
                written_mask[line] = '0;
                closed[line] = 1'b0;
                handed[line] = 1'b0;
                drain_asked[line] = 1'b0;
                for (int s = 0; s < 8; s++) begin
                    error_mask[line][s] = '0;
                end
            end
        end

        // Slot writes and closes
        for (int lane = 0; lane < LANES; lane++) begin
            if (slot_valid[lane] && slot_ready[lane]) begin
                int line = int'(slot_line[lane]);
                if (!owned[line] || closed[line] || int'(slot_num[lane]) != sent_count[line]) begin
                    fail($sformatf("bench sent slot %0d of line %0d out of turn", slot_num[lane], line));
                end
                line_record[line][slot_num[lane]] = slot_record[lane];
                sent_count[line]++;
                slots_accepted++;
            end
        end
        for (int lane = 0; lane < LANES; lane++) begin
            if (close_valid[lane] && slot_ready[lane]) begin
                int line = int'(close_line[lane]);
                closed[line] = 1'b1;
                closed_fill[line] = int'(close_fill[lane]);
                closed_index[line] = close_index[lane];
                close_order.push_back(line);
                if (close_fill[lane] != 4'd8) begin
                    partial_closes++;
                end
            end
        end

        // Bank writes, each checked against the reference encoding
        for (int b = 0; b < BANKS; b++) begin
            if (ram_enable[b] && ram_write[b]) begin
                int line = int'(ram_address[b]);
                int s = (b - line) & 7;
                logic [55:0] clean;
                logic [55:0] difference;
                if (!owned[line] || s >= sent_count[line] || written_mask[line][s]) begin
                    fail($sformatf("bank %0d wrote row %0d slot %0d unexpectedly", b, line, s));
                end else begin
                    clean = 56'(reference_encode(line_record[line][s]));
                    difference = ram_write_data[b][55:0] ^ clean;
                    if (ram_write_data[b][63:56] != 8'd0) begin
                        fail($sformatf("bank %0d wrote nonzero upper bits", b));
                    end
                    if (difference != '0) begin
                        if (!inject_outstanding || !inject_visible || difference != inject_expected) begin
                            fail($sformatf("line %0d slot %0d written with flips %h", line, s, difference));
                        end
                        inject_outstanding = 1'b0;
                        injections_seen++;
                    end
                    error_mask[line][s] = difference;
                    written_mask[line][s] = 1'b1;
                end
            end
        end

        // Drain reads take all banks, after every write of the line
        if (ram_enable[0] && !ram_write[0]) begin
            int line = int'(ram_address[0]);
            logic [511:0] data;
            int corrected = 0;
            int uncorrectable = 0;
            for (int b = 1; b < BANKS; b++) begin
                if (!ram_enable[b] || ram_write[b] || ram_address[b] != ram_address[0]) begin
                    fail("drain read does not take every bank");
                end
            end
            for (int b = 0; b < BANKS; b++) begin
                if (buffer_count[b] == 3'd4) begin
                    fail($sformatf("drain read while bank %0d has a full buffer", b));
                end
            end
            if (drain_order.size() == 0 || drain_order[0] != line) begin
                fail($sformatf("drain read of line %0d out of order", line));
            end else begin
                int fill = drain_order_fill.pop_front();
                void'(drain_order.pop_front());
                expected_cmd.push_back(drain_order_cmd.pop_front());
                if (!handed[line] || !drain_asked[line]) begin
                    fail($sformatf("line %0d read before it was handed over", line));
                end
                for (int s = 0; s < sent_count[line]; s++) begin
                    if (!written_mask[line][s]) begin
                        fail($sformatf("line %0d read with slot %0d still buffered", line, s));
                    end
                end
                for (int s = 0; s < 8; s++) begin
                    logic [63:0] slot = '0;
                    if (s < fill) begin
                        slot = reference_encode(line_record[line][s]);
                        if (ones(error_mask[line][s]) == 1) begin
                            corrected++;
                        end else if (ones(error_mask[line][s]) == 2) begin
                            uncorrectable++;
                            slot = '0;
                        end
                    end
                    data[64 * s +: 64] = slot;
                end
                expected_data.push_back(data);
                expected_corrected.push_back(corrected);
                expected_uncorrectable.push_back(uncorrectable);
                owned[line] = 1'b0;
                owned_count--;
                drain_reads++;
            end
        end

        // Lines handed to the batcher, in close order and only once written
        if (line_valid[1] && !line_valid[0]) begin
            fail("line_valid[1] without line_valid[0]");
        end
        if (line_ready) begin
            for (int k = 0; k < 2; k++) begin
                if (line_valid[k]) begin
                    int line = int'(line_num[k]);
                    if (close_order.size() == 0 || close_order[0] != line) begin
                        fail($sformatf("line %0d handed over out of close order", line));
                    end else begin
                        void'(close_order.pop_front());
                    end
                    if (!closed[line] || handed[line]) begin
                        fail($sformatf("line %0d handed over while not closed", line));
                    end
                    if (int'(line_fill[k]) != closed_fill[line] || line_index[k] != closed_index[line]) begin
                        fail($sformatf("line %0d handed over with fill %0d index %0d", line, line_fill[k], line_index[k]));
                    end
                    for (int s = 0; s < sent_count[line]; s++) begin
                        if (!written_mask[line][s]) begin
                            fail($sformatf("line %0d handed over with slot %0d still buffered", line, s));
                        end
                    end
                    handed[line] = 1'b1;
                    pending.push_back(line);
                    handovers++;
                end
            end
        end

        // Drain requests
        if (drain_valid && drain_ready) begin
            drain_asked[drain_line] = 1'b1;
            drain_order.push_back(int'(drain_line));
            drain_order_fill.push_back(int'(drain_fill));
            drain_order_cmd.push_back(drain_cmd);
            drain_taken = 1'b1;
        end

        // Counters and lines leaving for the egress
        corrected_seen += longint'(count_ecc_corrected);
        uncorrectable_seen += longint'(count_ecc_uncorrectable);
        if (out_valid) begin
            if (!egress_room) begin
                fail("line sent without egress room");
            end
            if (expected_data.size() == 0) begin
                fail("line sent that was never read");
            end else begin
                logic [511:0] data = expected_data.pop_front();
                logic [39:0]  cmd = expected_cmd.pop_front();
                corrected_expected += longint'(expected_corrected.pop_front());
                uncorrectable_expected += longint'(expected_uncorrectable.pop_front());
                for (int s = 0; s < 8; s++) begin
                    if (out_data[64 * s +: 64] !== data[64 * s +: 64]) begin
                        fail($sformatf("line out slot %0d is %h, expected %h", s, out_data[64 * s +: 64], data[64 * s +: 64]));
                    end
                end
                if (out_cmd !== cmd) begin
                    fail($sformatf("line out command %h, expected %h", out_cmd, cmd));
                end
                if (corrected_seen != corrected_expected || uncorrectable_seen != uncorrectable_expected) begin
                    fail($sformatf("ECC counts %0d and %0d, expected %0d and %0d", corrected_seen,
                                   uncorrectable_seen, corrected_expected, uncorrectable_expected));
                end
            end
            lines_out++;
        end

        if (ecc_inject_done) begin
            injections_done++;
            if (!inject_visible) begin
                inject_outstanding = 1'b0;
            end
        end

        // Egress buffer of two lines
        if (egress_beats != 0 && chance(wr_ready_percent)) begin
            egress_beats--;
        end
        if (out_valid) begin
            egress_beats += 2;
        end
        if (egress_beats > 4) begin
            fail("egress overrun");
        end
        egress_room_next = egress_beats <= 2;
    endtask
    /* verilator lint_on UNUSEDSIGNAL */

    // Run one cycle of stimulus and checks
    task automatic step();
        @(posedge clk);
        cycle++;
        #1;
        drive_requests();
        #1;
        drive_slots();
        #7;
        check_edge();
    endtask

    task automatic run(int cycles);
        repeat (cycles) begin
            step();
        end
    endtask

    task automatic report(string phase);
        $display("[%0d] %s: slots %0d, grants %0d, handed %0d, drained %0d, out %0d, partial %0d, collisions %0d, corrected %0d, uncorrectable %0d, injections %0d",
                 cycle, phase, slots_accepted, grants, handovers, drain_reads, lines_out, partial_closes,
                 collisions, corrected_seen, uncorrectable_seen, injections_asked);
    endtask

    // Name every close queue case that was never reached
    function automatic void check_close_cases();
        string missing = "";
        if (behind_full == 0) begin
            missing = {missing, ", head released with the next line's write in a full buffer"};
        end
        if (two_line_handovers == 0) begin
            missing = {missing, ", two lines handed over in one cycle"};
        end
`ifdef CREEK_MSE_G12
        if (two_line_releases == 0) begin
            missing = {missing, ", two lines released in one cycle"};
        end
        if (release_alone == release_before) begin
            missing = {missing, ", flush close waiting in the release register alone"};
        end
`endif
        if (missing != "") begin
            fail($sformatf("close queue cases never reached: %s", missing.substr(2, missing.len() - 1)));
        end
    endfunction

    task automatic report_closes();
        $display("[%0d] closes: head released with the next line buffered %0d (full buffer %0d), two-line handovers %0d, two-line releases %0d, release alone %0d",
                 cycle, behind_buffered, behind_full, two_line_handovers, two_line_releases, release_alone);
    endtask

    // Measure slot writes per 1,000 cycles over a steady window
    task automatic measure(int streams);
        longint start;
        longint rate;
        pick = PICK_ROUND_ROBIN;
        stream_count = streams;
        round_robin = '{0, 0};
        send_percent = 100;
        close_percent = 0;
        line_ready_percent = 100;
        drain_percent = 100;
        drain_in_order = 1'b1;
        wr_ready_percent = 100;
        inject_percent = 0;
        run(3000);
        start = slots_accepted;
        run(10000);
        rate = (slots_accepted - start) / 10;
        $display("FIGURE slot_writes_per_kcycle %0d (round robin over %0d streams per lane)", rate, streams);
        if (rate < 1995) begin
            fail($sformatf("%0d slot writes per 1,000 cycles over %0d streams, goal 1,995", rate, streams));
        end
    endtask

    // Close every open line, then drain all lines
    task automatic drain_all(int ready_percent);
        int waited = 0;
        sending = 1'b0;
        line_ready_percent = ready_percent;
        drain_hold = 1'b0;
        drain_percent = 100;
        wr_ready_percent = 100;
        inject_percent = 0;
        run(20);
        for (int lane = 0; lane < LANES; lane++) begin
            for (int s = 0; s < STREAMS; s++) begin
                while (stream_open[lane][s]) begin
                    @(posedge clk);
                    cycle++;
                    #1;
                    drive_requests();
                    if (slot_ready[lane]) begin
                        close_valid[lane] = 1'b1;
                        close_line[lane] = stream_line[lane][s];
                        close_index[lane] = stream_index[lane][s];
                        close_fill[lane] = 4'(stream_fill[lane][s]);
                        stream_open[lane][s] = 1'b0;
                    end
                    #8;
                    check_edge();
                end
            end
        end
        while ((owned_count != 0 || !idle) && waited < 5000) begin
            run(1);
            waited++;
        end
    endtask

    initial begin
        for (int line = 0; line < LINES; line++) begin
            owned[line] = 1'b0;
            sent_count[line] = 0;
            written_mask[line] = '0;
            closed[line] = 1'b0;
            handed[line] = 1'b0;
            drain_asked[line] = 1'b0;
        end
        for (int lane = 0; lane < LANES; lane++) begin
            for (int s = 0; s < STREAMS; s++) begin
                stream_open[lane][s] = 1'b0;
                stream_fill[lane][s] = 0;
            end
        end

        // Hold reset for ten edges, since the unit's assertions arm only after eight
        $display("coalescer bench: reset");
        repeat (10) @(posedge clk);
        #1;
        rst = 1'b0;
        run(10);
        if (!idle) begin
            fail("not idle after reset");
        end

        // Random streams, partial closes, random drain order, injections
        $display("coalescer bench: random traffic");
        sending = 1'b1;
        pick = PICK_RANDOM;
        stream_count = 12;
        send_percent = 75;
        close_percent = 3;
        line_ready_percent = 70;
        drain_percent = 60;
        drain_in_order = 1'b0;
        wr_ready_percent = 60;
        inject_percent = 20;
        for (int k = 0; k < 4; k++) begin
            run(5000);
            report("random");
        end

        // Both lanes into one bank while drains take the banks
        $display("coalescer bench: same-bank collisions under drain reads");
        pick = PICK_SAME_BANK;
        stream_count = 16;
        send_percent = 100;
        close_percent = 1;
        line_ready_percent = 100;
        drain_percent = 100;
        wr_ready_percent = 100;
        inject_percent = 10;
        for (int k = 0; k < 8; k++) begin
            target_bank = k;
            run(1250);
        end
        report("collisions");
        report_closes();

        // Close lines right behind their last write into a full buffer
        // Each round first brings six streams of each lane to the target bank, then both lanes
        // write them there at once. Lane 0 closes each line in the cycle after its write, so
        // that the line closed before it is done while its own write waits in the full buffer.
        $display("coalescer bench: back-to-back closes behind a full write buffer");
        stream_count = 6;
        send_percent = 100;
        close_percent = 100;
        inject_percent = 0;
        for (int round = 0; round < 64; round++) begin
            int waited;
            waited = 0;
            target_bank = round % BANKS;
            pick = PICK_PRIME;
            close_lanes = 2'b00;
            while (!primed() && waited < 200) begin
                run(1);
                waited++;
            end
            if (!primed()) begin
                fail($sformatf("streams not brought to bank %0d", target_bank));
            end
            pick = PICK_SAME_BANK;
            close_lanes = 2'b01;
            close_latest = 1'b1;
            run(16);
            close_latest = 1'b0;
        end
        close_lanes = 2'b11;
        report("behind");
        report_closes();

        // Empty pool: lines wait in the batcher, then leave
        $display("coalescer bench: line pool exhausted");
        pick = PICK_RANDOM;
        stream_count = 64;
        send_percent = 90;
        close_percent = 2;
        drain_in_order = 1'b0;
        inject_percent = 10;
        for (int k = 0; k < 5; k++) begin
            drain_hold = 1'b1;
            run(1500);
            if (k == 0 && free_count > 9'd8) begin
                fail($sformatf("pool not exhausted, %0d lines free", free_count));
            end
            drain_hold = 1'b0;
            run(1000);
        end
        report("pool");

        // Throughput with round-robin streams
        $display("coalescer bench: throughput");
        measure(8);
        measure(64);
        report("throughput");

        // Close everything and drain, as a flush does, with the batcher taking lines at random
        // The unit must not look idle while a closed line waits, in its release register alone too.
        $display("coalescer bench: flush");
        release_before = release_alone;
        drain_all(60);
        report("flush");
        report_closes();
        if (owned_count != 0 || free_count != 9'(LINES) || !idle) begin
            fail($sformatf("not drained: %0d lines owned, free count %0d, idle %0d", owned_count, free_count, idle));
        end
        if (expected_data.size() != 0 || pending.size() != 0 || close_order.size() != 0) begin
            fail("lines left behind");
        end
        if (injections_done != injections_asked || inject_outstanding) begin
            fail($sformatf("%0d injections asked, %0d done", injections_asked, injections_done));
        end
        if (corrected_seen == 0 || uncorrectable_seen == 0 || partial_closes == 0 || collisions == 0) begin
            fail("a case was never reached");
        end
        check_close_cases();
        run(5);
        if (active) begin
            fail("active while idle");
        end

        if (errors != 0) begin
            $fatal(1, "BENCH FAIL: %0d errors", errors);
        end
        $display("BENCH PASS");
        $finish;
    end

    // Apply M99 of the grade's draw in control logic (M97 of 1.0's and 1.1's) on request:
    // +mutant_buffers_empty_bank=B leaves bank B out of the coalescer's buffers_empty, as the draw's
    // stuck-at-1 compare does for one bank
    int m99_bank = -1;

    initial begin
        if ($value$plusargs("mutant_buffers_empty_bank=%d", m99_bank)) begin
            $display("coalescer bench: bank %0d left out of buffers_empty", m99_bank);
            force dut.buffers_empty = (m99_bank == 0 || dut.buffer_count[0] == 3'd0)
                                   && (m99_bank == 1 || dut.buffer_count[1] == 3'd0)
                                   && (m99_bank == 2 || dut.buffer_count[2] == 3'd0)
                                   && (m99_bank == 3 || dut.buffer_count[3] == 3'd0)
                                   && (m99_bank == 4 || dut.buffer_count[4] == 3'd0)
                                   && (m99_bank == 5 || dut.buffer_count[5] == 3'd0)
                                   && (m99_bank == 6 || dut.buffer_count[6] == 3'd0)
                                   && (m99_bank == 7 || dut.buffer_count[7] == 3'd0);
        end
    end

    // Apply the two survivors of the sign-off mutation draws that a close look-up makes, on request
    // +mutant_queue_compare reads the lane 0 slot queue's head line with bit 2 set in its look-up
    // (M6 of the draws of 1.0, 1.1 and the grade), and +mutant_buffer_valid inverts entry 0's valid
    // bit in the look-up of bank 7's write buffer (M10). Each is the draw's change in that instance only.
    initial begin
        if ($test$plusargs("mutant_queue_compare")) begin
            $display("coalescer bench: lane 0 slot queue look-up with bit 2 of the head line stuck at 1");
            force dut.g_lane[0].u_queue.holds_line = {
                (dut.g_lane[0].u_queue.count != 2'd0
                     && (dut.g_lane[0].u_queue.entry_line[0] | 8'h04) == dut.g_lane[0].u_queue.query_line[1])
                 || (dut.g_lane[0].u_queue.count == 2'd2
                     && dut.g_lane[0].u_queue.entry_line[1] == dut.g_lane[0].u_queue.query_line[1]),
                (dut.g_lane[0].u_queue.count != 2'd0
                     && (dut.g_lane[0].u_queue.entry_line[0] | 8'h04) == dut.g_lane[0].u_queue.query_line[0])
                 || (dut.g_lane[0].u_queue.count == 2'd2
                     && dut.g_lane[0].u_queue.entry_line[1] == dut.g_lane[0].u_queue.query_line[0])};
        end
        if ($test$plusargs("mutant_buffer_valid")) begin
            $display("coalescer bench: bank 7 write buffer look-up with entry 0's valid bit inverted");
            force dut.g_bank[7].u_buffer.holds_line = {
                (!dut.g_bank[7].u_buffer.entry_valid[0]
                     && dut.g_bank[7].u_buffer.entry_row[0] == dut.g_bank[7].u_buffer.query_line[1])
                 || (dut.g_bank[7].u_buffer.entry_valid[1]
                     && dut.g_bank[7].u_buffer.entry_row[1] == dut.g_bank[7].u_buffer.query_line[1])
                 || (dut.g_bank[7].u_buffer.entry_valid[2]
                     && dut.g_bank[7].u_buffer.entry_row[2] == dut.g_bank[7].u_buffer.query_line[1])
                 || (dut.g_bank[7].u_buffer.entry_valid[3]
                     && dut.g_bank[7].u_buffer.entry_row[3] == dut.g_bank[7].u_buffer.query_line[1]),
                (!dut.g_bank[7].u_buffer.entry_valid[0]
                     && dut.g_bank[7].u_buffer.entry_row[0] == dut.g_bank[7].u_buffer.query_line[0])
                 || (dut.g_bank[7].u_buffer.entry_valid[1]
                     && dut.g_bank[7].u_buffer.entry_row[1] == dut.g_bank[7].u_buffer.query_line[0])
                 || (dut.g_bank[7].u_buffer.entry_valid[2]
                     && dut.g_bank[7].u_buffer.entry_row[2] == dut.g_bank[7].u_buffer.query_line[0])
                 || (dut.g_bank[7].u_buffer.entry_valid[3]
                     && dut.g_bank[7].u_buffer.entry_row[3] == dut.g_bank[7].u_buffer.query_line[0])};
        end
    end

    // Break the close queue on request, to see the checks fail
    // +bad_release_query forms each release from the heads as they stand, before the pending
    // release has shifted out. +bad_idle lets the unit report idle while its release register
    // holds a line. +bad_single_release never lets the second line go with the first.
    // +bad_open_lines hides the open lines from the clock gate. +bad_release_hold reloads the
    // release register while the batcher is not ready, and +bad_buffers_idle reports idle with
    // writes left in the buffers.
`ifdef CREEK_MSE_G12
    initial begin
        if ($test$plusargs("bad_release_query")) begin
            $display("coalescer bench: releases formed from the unshifted heads");
            force dut.u_closes.query_line = {dut.u_closes.entry[1].line, dut.u_closes.entry[0].line};
        end
        if ($test$plusargs("bad_open_lines")) begin
            $display("coalescer bench: open lines never shown");
            force dut.lines_open = 1'b0;
        end
        if ($test$plusargs("bad_release_hold")) begin
            $display("coalescer bench: release register reloaded while the batcher is not ready");
            force dut.u_closes.release_load = 1'b1;
        end
        if ($test$plusargs("bad_idle")) begin
            $display("coalescer bench: idle reported past the release register");
            force dut.u_closes.empty = dut.u_closes.remaining == '0 && dut.u_closes.line_valid == 2'b00;
        end
    end
`endif

    initial begin
        if ($test$plusargs("bad_buffers_idle")) begin
            $display("coalescer bench: idle reported past the write buffers");
            force dut.buffers_empty = 1'b1;
        end
        if ($test$plusargs("bad_single_release")) begin
            $display("coalescer bench: second line always held");
            force dut.u_closes.query_blocked = {1'b1, dut.close_blocked[0]};
        end
    end

    // Stop a run that hangs
    initial begin
        #20000000;
        $fatal(1, "timeout");
    end

endmodule
