// Coalescer slot queue

module coalescer_slot_queue (
    input  logic            clk,
    input  logic            rst,
    input  logic            slot_valid,
    input  logic [7:0]      slot_line,
    input  logic [2:0]      slot_num,
    input  logic [47:0]     slot_record,
    input  logic            close_room,
    output logic            slot_ready,
    output logic            head_valid,
    output logic [7:0]      head_line,
`ifdef CREEK_MSE_G12
    output logic [2:0]      head_bank,
`else
    output logic [2:0]      head_num,
`endif
    output logic [47:0]     head_record,
    input  logic            pop,
    input  logic [1:0][7:0] query_line,
    output logic [1:0]      holds_line,
    output logic            busy
);

    logic [1:0]  count;
    logic [7:0]  entry_line [2];
`ifdef CREEK_MSE_G12
    logic [2:0]  entry_bank [2];
`else
    logic [2:0]  entry_num [2];
`endif
    logic [47:0] entry_record [2];
    logic        enter;
    logic [1:0]  after_pop;
    logic [1:0]  count_next;
    logic        ready_next;

    assign enter = slot_valid && slot_ready;
    assign after_pop = count - {1'b0, pop};
    assign count_next = after_pop + {1'b0, enter};

    // Promise room for one more slot in the next cycle
    assign ready_next = count_next != 2'd2 && close_room;

    always_ff @(posedge clk) begin
        if (rst) begin
            count <= 2'd0;
            slot_ready <= 1'b0;
        end else begin
            count <= count_next;
            slot_ready <= ready_next;
        end
    end

    // Move the second entry to the head and write behind the kept ones
`ifdef CREEK_MSE_G12
    // Work out the bank on entry, so that it leaves the queue with the slot
    always_ff @(posedge clk) begin
        if (pop) begin
            entry_line[0] <= entry_line[1];
            entry_bank[0] <= entry_bank[1];
            entry_record[0] <= entry_record[1];
        end
        if (enter) begin
            entry_line[after_pop[0]] <= slot_line;
            entry_bank[after_pop[0]] <= slot_line[2:0] + slot_num;
            entry_record[after_pop[0]] <= slot_record;
        end
    end
`else
    always_ff @(posedge clk) begin
        if (pop) begin
            entry_line[0] <= entry_line[1];
            entry_num[0] <= entry_num[1];
            entry_record[0] <= entry_record[1];
        end
        if (enter) begin
            entry_line[after_pop[0]] <= slot_line;
            entry_num[after_pop[0]] <= slot_num;
            entry_record[after_pop[0]] <= slot_record;
        end
    end
`endif

    assign head_valid = count != 2'd0;
    assign head_line = entry_line[0];
`ifdef CREEK_MSE_G12
    assign head_bank = entry_bank[0];
`else
    assign head_num = entry_num[0];
`endif
    assign head_record = entry_record[0];

    // Look for slots of the queried lines
    always_comb begin
        for (int q = 0; q < 2; q++) begin
            holds_line[q] = (count != 2'd0 && entry_line[0] == query_line[q])
                         || (count == 2'd2 && entry_line[1] == query_line[q]);
        end
    end

`ifdef CREEK_MSE_G12
    assign busy = head_valid || !slot_ready;
`else
    assign busy = head_valid || slot_ready != ready_next;
`endif

endmodule
