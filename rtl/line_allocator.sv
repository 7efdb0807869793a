// Line allocator

module line_allocator (
    input  logic             clk,
    input  logic             rst,
    input  logic [1:0]       alloc_req,
    output logic [1:0]       alloc_grant,
    output logic [1:0][7:0]  alloc_line,
    output logic [1:0][23:0] alloc_index,
    input  logic             release_valid,
    input  logic [7:0]       release_line,
    output logic [8:0]       free_count,
    output logic             busy
);

    localparam int READY_DEPTH = 8;
    localparam int SEARCHERS = 2;
    localparam int GROUPS = 8;

    logic [255:0] free_map;
    logic [7:0]   ready_line [READY_DEPTH];
    logic [3:0]   ready_count;
    logic [23:0]  index;
    logic [23:0]  index_plus_one;

    // Grant lane 0 first from the ready lines
    logic [1:0] taken;

    assign alloc_grant[0] = alloc_req[0] && ready_count != 4'd0;
    assign alloc_grant[1] = alloc_req[1] && (alloc_grant[0] ? ready_count >= 4'd2 : ready_count != 4'd0);
    assign alloc_line[0] = ready_line[0];
    assign alloc_line[1] = alloc_grant[0] ? ready_line[1] : ready_line[0];
    assign alloc_index[0] = index;
    assign alloc_index[1] = alloc_grant[0] ? index_plus_one : index;
    assign taken = {1'b0, alloc_grant[0]} + {1'b0, alloc_grant[1]};

    // Count metadata indexes
    // Keeping the next value in a register leaves only a select on the grant path.
    always_ff @(posedge clk) begin
        if (rst) begin
            index <= 24'd0;
            index_plus_one <= 24'd1;
        end else if (taken == 2'd1) begin
            index <= index_plus_one;
            index_plus_one <= index_plus_one + 24'd1;
        end else if (taken == 2'd2) begin
            index <= index_plus_one + 24'd1;
            index_plus_one <= index_plus_one + 24'd2;
        end
    end

    // Search a quarter of the map in each searcher
    // Searcher h owns the lines with bit 0 equal to h and alternates between the two quarters
    // told apart by bit 1. A quarter is searched again only after the previous result for it has
    // been taken out of the map, so a stale result never names a line twice.
    logic                     search_run;
    logic                     search_phase;
    logic [SEARCHERS-1:0]     stage_valid;
    logic                     stage_phase;
    logic [GROUPS-1:0]        stage_any [SEARCHERS];
    logic [2:0]               stage_first [SEARCHERS][GROUPS];
    logic [63:0]              quarter [SEARCHERS];
    logic [GROUPS-1:0]        group_any [SEARCHERS];
    logic [2:0]               group_first [SEARCHERS][GROUPS];

    assign search_run = ready_count != 4'(READY_DEPTH) && free_count != {5'd0, ready_count};

    always_comb begin
        for (int h = 0; h < SEARCHERS; h++) begin
            for (int j = 0; j < 64; j++) begin
                quarter[h][j] = free_map[4 * j + 2 * int'(search_phase) + h];
            end
            for (int g = 0; g < GROUPS; g++) begin
                group_any[h][g] = |quarter[h][8 * g +: 8];
                group_first[h][g] = 3'd0;
                for (int k = 7; k >= 0; k--) begin
                    if (quarter[h][8 * g + k]) begin
                        group_first[h][g] = 3'(k);
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            search_phase <= 1'b0;
            stage_valid <= '0;
        end else begin
            stage_valid <= {SEARCHERS{search_run}};
            if (search_run) begin
                search_phase <= !search_phase;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (search_run) begin
            stage_phase <= search_phase;
            stage_any <= group_any;
            stage_first <= group_first;
        end
    end

    // Pick the lowest free line of each quarter
    logic [SEARCHERS-1:0] found;
    logic [7:0]           found_line [SEARCHERS];
    logic [SEARCHERS-1:0] append;

    always_comb begin
        for (int h = 0; h < SEARCHERS; h++) begin
            found[h] = stage_valid[h] && stage_any[h] != '0;
            found_line[h] = {6'd0, stage_phase, 1'(h)};
            for (int g = GROUPS - 1; g >= 0; g--) begin
                if (stage_any[h][g]) begin
                    found_line[h] = {3'(g), stage_first[h][g], stage_phase, 1'(h)};
                end
            end
        end
    end

    // Append only what fits before this cycle's grants
    assign append[0] = found[0] && ready_count <= 4'(READY_DEPTH - 1);
    assign append[1] = found[1] && ready_count + {3'd0, append[0]} <= 4'(READY_DEPTH - 1);

    // Shift out the granted lines and append the found ones
    logic [7:0] ready_next [READY_DEPTH];
    logic [3:0] kept;

    assign kept = ready_count - {2'b0, taken};

    always_comb begin
        for (int i = 0; i < READY_DEPTH; i++) begin
            ready_next[i] = ready_line[i];
            if (taken == 2'd1 && i + 1 < READY_DEPTH) begin
                ready_next[i] = ready_line[i + 1];
            end
            if (taken == 2'd2 && i + 2 < READY_DEPTH) begin
                ready_next[i] = ready_line[i + 2];
            end
            if (append[0] && 4'(i) == kept) begin
                ready_next[i] = found_line[0];
            end
            if (append[1] && 4'(i) == kept + {3'd0, append[0]}) begin
                ready_next[i] = found_line[1];
            end
        end
    end

    always_ff @(posedge clk) begin
        ready_line <= ready_next;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            ready_count <= 4'd0;
        end else begin
            ready_count <= kept + {3'd0, append[0]} + {3'd0, append[1]};
        end
    end

    // Take appended lines out of the map and return drained ones
    always_ff @(posedge clk) begin
        if (rst) begin
            free_map <= '1;
        end else begin
            for (int h = 0; h < SEARCHERS; h++) begin
                if (append[h]) begin
                    free_map[found_line[h]] <= 1'b0;
                end
            end
            if (release_valid) begin
                free_map[release_line] <= 1'b1;
            end
        end
    end

    // Count lines in the map and the ready registers
    always_ff @(posedge clk) begin
        if (rst) begin
            free_count <= 9'd256;
        end else begin
            free_count <= free_count - {7'd0, taken} + {8'd0, release_valid};
        end
    end

    assign busy = search_run || stage_valid != '0;

endmodule
