// Coalescer write buffer

module coalescer_write_buffer (
    input  logic             clk,
    input  logic             rst,
    input  logic [1:0]       push,
    input  logic [1:0][7:0]  push_row,
    input  logic [1:0][55:0] push_word,
    input  logic             pop,
    output logic [2:0]       count,
    output logic [7:0]       head_row,
    output logic [55:0]      head_word,
    input  logic [1:0][7:0]  query_line,
    output logic [1:0]       holds_line
);

    localparam int DEPTH = 4;

    logic [7:0]       entry_row [DEPTH];
    logic [55:0]      entry_word [DEPTH];
    logic [DEPTH-1:0] entry_valid;
    logic [1:0]       read_pointer;
    logic [1:0]       write_pointer;
    logic [1:0]       second_pointer;

    // Write lane 0 first, lane 1 behind it
    assign second_pointer = write_pointer + {1'b0, push[0]};

    always_ff @(posedge clk) begin
        if (push[0]) begin
            entry_row[write_pointer] <= push_row[0];
            entry_word[write_pointer] <= push_word[0];
        end
        if (push[1]) begin
            entry_row[second_pointer] <= push_row[1];
            entry_word[second_pointer] <= push_word[1];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            entry_valid <= '0;
            read_pointer <= 2'd0;
            write_pointer <= 2'd0;
            count <= 3'd0;
        end else begin
            if (pop) begin
                entry_valid[read_pointer] <= 1'b0;
                read_pointer <= read_pointer + 2'd1;
            end
            if (push[0]) begin
                entry_valid[write_pointer] <= 1'b1;
            end
            if (push[1]) begin
                entry_valid[second_pointer] <= 1'b1;
            end
            write_pointer <= second_pointer + {1'b0, push[1]};
            count <= count - {2'd0, pop} + {2'd0, push[0]} + {2'd0, push[1]};
        end
    end

    assign head_row = entry_row[read_pointer];
    assign head_word = entry_word[read_pointer];

    // Look for writes of the queried lines
    always_comb begin
        for (int q = 0; q < 2; q++) begin
            holds_line[q] = 1'b0;
            for (int e = 0; e < DEPTH; e++) begin
                if (entry_valid[e] && entry_row[e] == query_line[q]) begin
                    holds_line[q] = 1'b1;
                end
            end
        end
    end

    // Check the room rules of the pushes
    // The checks wait for eight edges in reset, because a random start can hold
    // rst low, or high for up to four edges, while the registers are random.
`ifndef SYNTHESIS
    logic [7:0] reset_history = 8'd0;
    logic       reset_acted = 1'b0;

    always_ff @(posedge clk) begin
        reset_history <= {reset_history[6:0], rst};
        reset_acted   <= reset_acted | (&reset_history);
        if (!rst && reset_acted) begin
            assert (count - {2'd0, pop} + {2'd0, push[0]} + {2'd0, push[1]} <= 3'(DEPTH))
                else $error("write buffer overflow");
            assert (!pop || count != 3'd0)
                else $error("write buffer underflow");
        end
    end
`endif

endmodule
