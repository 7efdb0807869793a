// Close queue seen as its users see it
//
// The coalescer answers each close look-up from the queried line and its own state alone (the
// slot queues' and write buffers' holds_line), so the look-up is modelled as any function of the
// line that may change every cycle: query_blocked[k] is bit query_line[k] of the free input
// blocked_map[k]. The batcher takes a presented line only with its valid bit, so line_num,
// line_index and line_fill of slot k are shown only while line_valid[k] is set. Every other
// output is shown as it is. An equivalence check of two queues behind this wrapper compares what
// the rest of the design can act on.
module close_queue_seen (
    input  logic             clk,
    input  logic             rst,
    input  logic [1:0]       close_take,
    input  logic [1:0][7:0]  close_line,
    input  logic [1:0][23:0] close_index,
    input  logic [1:0][3:0]  close_fill,
    output logic             close_room,
    input  logic [1:0][255:0] blocked_map,
    output logic [1:0]       line_valid,
    output logic [1:0][7:0]  line_num_seen,
    output logic [1:0][23:0] line_index_seen,
    output logic [1:0][3:0]  line_fill_seen,
    input  logic             line_ready,
    output logic             empty
);

    logic [1:0][7:0]  query_line;
    logic [1:0]       query_blocked;
    logic [1:0][7:0]  line_num;
    logic [1:0][23:0] line_index;
    logic [1:0][3:0]  line_fill;

    assign query_blocked[0] = blocked_map[0][query_line[0]];
    assign query_blocked[1] = blocked_map[1][query_line[1]];

    coalescer_close_queue u_closes (
        .clk           (clk),
        .rst           (rst),
        .close_take    (close_take),
        .close_line    (close_line),
        .close_index   (close_index),
        .close_fill    (close_fill),
        .close_room    (close_room),
        .query_line    (query_line),
        .query_blocked (query_blocked),
        .line_valid    (line_valid),
        .line_num      (line_num),
        .line_index    (line_index),
        .line_fill     (line_fill),
        .line_ready    (line_ready),
        .empty         (empty)
    );

    for (genvar k = 0; k < 2; k++) begin : g_seen
        assign line_num_seen[k]   = line_valid[k] ? line_num[k] : 8'd0;
        assign line_index_seen[k] = line_valid[k] ? line_index[k] : 24'd0;
        assign line_fill_seen[k]  = line_valid[k] ? line_fill[k] : 4'd0;
    end

endmodule
