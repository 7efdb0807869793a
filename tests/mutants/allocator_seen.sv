// Line allocator seen as its users see it
//
// The stream units read a granted line only with its grant (stream state, slot_valid and
// slot_line), so alloc_line[k] is shown only while alloc_grant[k] is set. Every other output is
// shown as it is. An equivalence check of two allocators behind this wrapper compares what the
// rest of the design can act on.
module allocator_seen (
    input  logic             clk,
    input  logic             rst,
    input  logic [1:0]       alloc_req,
    output logic [1:0]       alloc_grant,
    output logic [1:0][7:0]  alloc_line_seen,
    output logic [1:0][23:0] alloc_index,
    input  logic             release_valid,
    input  logic [7:0]       release_line,
    output logic [8:0]       free_count,
    output logic             busy
);

    logic [1:0][7:0] alloc_line;

    line_allocator u_allocator (
        .clk           (clk),
        .rst           (rst),
        .alloc_req     (alloc_req),
        .alloc_grant   (alloc_grant),
        .alloc_line    (alloc_line),
        .alloc_index   (alloc_index),
        .release_valid (release_valid),
        .release_line  (release_line),
        .free_count    (free_count),
        .busy          (busy)
    );

    assign alloc_line_seen[0] = alloc_grant[0] ? alloc_line[0] : 8'd0;
    assign alloc_line_seen[1] = alloc_grant[1] ? alloc_line[1] : 8'd0;

endmodule
