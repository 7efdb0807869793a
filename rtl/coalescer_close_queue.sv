// Coalescer close queue

module coalescer_close_queue #(
    parameter int DEPTH = 12
) (
    input  logic             clk,
    input  logic             rst,
    input  logic [1:0]       close_take,
    input  logic [1:0][7:0]  close_line,
    input  logic [1:0][23:0] close_index,
    input  logic [1:0][3:0]  close_fill,
    output logic             close_room,
    output logic [1:0][7:0]  query_line,
    input  logic [1:0]       query_blocked,
    output logic [1:0]       line_valid,
    output logic [1:0][7:0]  line_num,
    output logic [1:0][23:0] line_index,
    output logic [1:0][3:0]  line_fill,
    input  logic             line_ready,
    output logic             empty
);

    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    typedef struct packed {
        logic [7:0]  line;
        logic [23:0] index;
        logic [3:0]  fill;
    } close_t;

    close_t                entry [DEPTH];
    logic [COUNT_BITS-1:0] count;
    close_t                arrival [2];

    // Line up this cycle's closes, lane 0 first
    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            arrival[lane] = '{line: close_line[lane], index: close_index[lane], fill: close_fill[lane]};
        end
    end

    // Release the oldest closes whose writes have all reached the banks
`ifdef CREEK_MSE_G12
    // Register the release and shift it out a cycle later
    // The decision is formed for the two entries that will head the queue once the pending
    // release has shifted out. Querying the heads as they stand would release the pending
    // line again, and then the line behind it while its writes may still be buffered.
    logic                  output_free;
    logic [1:0]            release_line;
    logic [1:0]            release_next;
    logic                  release_load;
    logic [1:0]            pending;
    logic [COUNT_BITS-1:0] remaining;
    logic [1:0]            released;
    logic [1:0]            arrived;
    logic [COUNT_BITS-1:0] kept;
    logic [COUNT_BITS-1:0] count_next;

    assign pending = {1'b0, release_line[0]} + {1'b0, release_line[1]};
    assign remaining = count - COUNT_BITS'(pending);
    assign query_line[0] = release_line[1] ? entry[2].line : release_line[0] ? entry[1].line : entry[0].line;
    assign query_line[1] = release_line[1] ? entry[3].line : release_line[0] ? entry[2].line : entry[1].line;
    assign release_next[0] = remaining != '0 && !query_blocked[0];
    assign release_next[1] = release_next[0] && remaining >= COUNT_BITS'(2) && !query_blocked[1];

    // Load a new decision as the pending one leaves
    assign output_free = line_valid == 2'b00 || line_ready;
    assign release_load = release_line == 2'b00 || output_free;

    always_ff @(posedge clk) begin
        if (rst) begin
            release_line <= 2'b00;
        end else if (release_load) begin
            release_line <= release_next;
        end
    end

    assign released = output_free ? pending : 2'd0;
    assign arrived = {1'b0, close_take[0]} + {1'b0, close_take[1]};
    assign kept = count - COUNT_BITS'(released);
    assign count_next = kept + COUNT_BITS'(arrived);
`else
    logic                  output_free;
    logic [1:0]            release_line;
    logic [1:0]            released;
    logic [1:0]            arrived;
    logic [COUNT_BITS-1:0] kept;
    logic [COUNT_BITS-1:0] count_next;

    assign query_line[0] = entry[0].line;
    assign query_line[1] = entry[1].line;
    assign output_free = line_valid == 2'b00 || line_ready;
    assign release_line[0] = output_free && count != '0 && !query_blocked[0];
    assign release_line[1] = release_line[0] && count >= COUNT_BITS'(2) && !query_blocked[1];
    assign released = {1'b0, release_line[0]} + {1'b0, release_line[1]};
    assign arrived = {1'b0, close_take[0]} + {1'b0, close_take[1]};
    assign kept = count - COUNT_BITS'(released);
    assign count_next = kept + COUNT_BITS'(arrived);
`endif

    // Promise room for a close from each lane in the next cycle
    assign close_room = count_next <= COUNT_BITS'(DEPTH - 2);

    always_ff @(posedge clk) begin
        if (rst) begin
            count <= '0;
        end else begin
            count <= count_next;
        end
    end

    // Shift out the released closes and append the new ones
    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (released == 2'd1 && i + 1 < DEPTH) begin
                entry[i] <= entry[i + 1];
            end
            if (released == 2'd2 && i + 2 < DEPTH) begin
                entry[i] <= entry[i + 2];
            end
            if (close_take[0] && COUNT_BITS'(i) == kept) begin
                entry[i] <= arrival[0];
            end
            if (close_take[1] && COUNT_BITS'(i) == kept + COUNT_BITS'(close_take[0])) begin
                entry[i] <= arrival[1];
            end
        end
    end

    // Present the released lines to the batcher
    always_ff @(posedge clk) begin
        if (rst) begin
            line_valid <= 2'b00;
        end else if (output_free) begin
            line_valid <= release_line;
        end
    end

    always_ff @(posedge clk) begin
        if (output_free) begin
            for (int slot = 0; slot < 2; slot++) begin
                line_num[slot] <= entry[slot].line;
                line_index[slot] <= entry[slot].index;
                line_fill[slot] <= entry[slot].fill;
            end
        end
    end

`ifdef CREEK_MSE_G12
    assign empty = count == '0 && release_line == 2'b00 && line_valid == 2'b00;
`else
    assign empty = count == '0 && line_valid == 2'b00;
`endif

    // Check the queue room
    // The check waits for eight edges in reset, because a random start can hold
    // rst low, or high for up to four edges, while the registers are random.
`ifndef SYNTHESIS
    logic [7:0] reset_history = 8'd0;
    logic       reset_acted = 1'b0;

    always_ff @(posedge clk) begin
        reset_history <= {reset_history[6:0], rst};
        reset_acted   <= reset_acted | (&reset_history);
        if (!rst && reset_acted) begin
            assert (count_next <= COUNT_BITS'(DEPTH))
                else $error("close queue overflow");
        end
    end
`endif

endmodule
