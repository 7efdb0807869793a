// Mutant lockstep top

// This module stands in for the design's top in a build of the testbench. The
// testbench sees only the unmutated copy, so its stimulus stays legal whatever
// the mutant does, and the probe judges nothing itself.
module creek_mse #(
    parameter int NUM_ROW_BINS = 8
) (
    input  logic         lane0_clk,
    input  logic         lane0_rst_n,
    input  logic         lane0_valid,
    input  logic [47:0]  lane0_data,
    output logic         lane0_credit,

    input  logic         lane1_clk,
    input  logic         lane1_rst_n,
    input  logic         lane1_valid,
    input  logic [47:0]  lane1_data,
    output logic         lane1_credit,

    input  logic         mc_clk,
    input  logic         mc_rst_n,

    output logic         wr_valid,
    input  logic         wr_ready,
    output logic [255:0] wr_data,
    output logic [39:0]  wr_cmd,

    input  logic [6:0]   sched_occupancy,

    input  logic         hclk,
    input  logic         hresetn,
    input  logic         hsel,
    input  logic [11:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic [31:0]  hrdata,
    output logic         hreadyout,
    output logic         hresp,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    localparam int PORTS = 9;

    logic [366:0] ref_out;
    logic [366:0] mut_out;

    // Delay every input but the clocks by 1 ps
    // The testbench drives hresetn and the idle bus in the time step of an
    // hclk edge, and a simulator may order that write between the flops of one
    // copy and those of the other. Delayed, the change reaches both copies at
    // the next edge, as it would reach a flop with a hold time.
    logic         late_lane0_rst_n, late_lane0_valid, late_lane1_rst_n, late_lane1_valid;
    logic [47:0]  late_lane0_data, late_lane1_data;
    logic         late_mc_rst_n, late_wr_ready;
    logic [6:0]   late_sched_occupancy;
    logic         late_hresetn, late_hsel, late_hwrite, late_hready;
    logic [11:0]  late_haddr;
    logic [1:0]   late_htrans;
    logic [2:0]   late_hsize;
    logic [31:0]  late_hwdata;
    logic         late_scan_en, late_test_mode;
    logic [7:0]   late_scan_in;

    assign #0.001 {late_lane0_rst_n, late_lane0_valid, late_lane0_data, late_lane1_rst_n, late_lane1_valid,
                   late_lane1_data, late_mc_rst_n, late_wr_ready, late_sched_occupancy, late_hresetn, late_hsel,
                   late_haddr, late_htrans, late_hwrite, late_hsize, late_hwdata, late_hready, late_scan_en,
                   late_test_mode, late_scan_in}
                = {lane0_rst_n, lane0_valid, lane0_data, lane1_rst_n, lane1_valid, lane1_data, mc_rst_n, wr_ready,
                   sched_occupancy, hresetn, hsel, haddr, htrans, hwrite, hsize, hwdata, hready, scan_en, test_mode,
                   scan_in};

    creek_mse_ref #(.NUM_ROW_BINS(NUM_ROW_BINS)) u_ref (
        .lane0_clk, .lane0_rst_n (late_lane0_rst_n), .lane0_valid (late_lane0_valid), .lane0_data (late_lane0_data),
        .lane0_credit (ref_out[0]),
        .lane1_clk, .lane1_rst_n (late_lane1_rst_n), .lane1_valid (late_lane1_valid), .lane1_data (late_lane1_data),
        .lane1_credit (ref_out[1]),
        .mc_clk, .mc_rst_n (late_mc_rst_n),
        .wr_valid (ref_out[2]), .wr_ready (late_wr_ready), .wr_data (ref_out[258:3]), .wr_cmd (ref_out[298:259]),
        .sched_occupancy (late_sched_occupancy),
        .hclk, .hresetn (late_hresetn), .hsel (late_hsel), .haddr (late_haddr), .htrans (late_htrans),
        .hwrite (late_hwrite), .hsize (late_hsize), .hwdata (late_hwdata), .hready (late_hready),
        .hrdata (ref_out[330:299]), .hreadyout (ref_out[331]), .hresp (ref_out[332]),
        .scan_en (late_scan_en), .test_mode (late_test_mode), .scan_in (late_scan_in), .scan_out (ref_out[340:333])
    );

    creek_mse_mut u_mut (
        .lane0_clk, .lane0_rst_n (late_lane0_rst_n), .lane0_valid (late_lane0_valid), .lane0_data (late_lane0_data),
        .lane0_credit (mut_out[0]),
        .lane1_clk, .lane1_rst_n (late_lane1_rst_n), .lane1_valid (late_lane1_valid), .lane1_data (late_lane1_data),
        .lane1_credit (mut_out[1]),
        .mc_clk, .mc_rst_n (late_mc_rst_n),
        .wr_valid (mut_out[2]), .wr_ready (late_wr_ready), .wr_data (mut_out[258:3]), .wr_cmd (mut_out[298:259]),
        .sched_occupancy (late_sched_occupancy),
        .hclk, .hresetn (late_hresetn), .hsel (late_hsel), .haddr (late_haddr), .htrans (late_htrans),
        .hwrite (late_hwrite), .hsize (late_hsize), .hwdata (late_hwdata), .hready (late_hready),
        .hrdata (mut_out[330:299]), .hreadyout (mut_out[331]), .hresp (mut_out[332]),
        .scan_en (late_scan_en), .test_mode (late_test_mode), .scan_in (late_scan_in), .scan_out (mut_out[340:333])
    );

    assign ref_out[366:341] = '0;
    assign mut_out[366:341] = '0;

    assign lane0_credit = ref_out[0];
    assign lane1_credit = ref_out[1];
    assign wr_valid     = ref_out[2];
    assign wr_data      = ref_out[258:3];
    assign wr_cmd       = ref_out[298:259];
    assign hrdata       = ref_out[330:299];
    assign hreadyout    = ref_out[331];
    assign hresp        = ref_out[332];
    assign scan_out     = ref_out[340:333];

    // Port fields

    string port_name [PORTS] = '{"lane0_credit", "lane1_credit", "wr_valid", "wr_data", "wr_cmd", "hrdata",
                                 "hreadyout", "hresp", "scan_out"};
    int    port_low  [PORTS] = '{0, 1, 2, 3, 259, 299, 331, 332, 333};
    int    port_width[PORTS] = '{1, 1, 1, 256, 40, 32, 1, 1, 8};

    // Judge only after every reset has been asserted and released once. The
    // levels are sampled at the clock edges, so a reset that starts low counts.
    logic [3:0] resets;
    logic [3:0] reset_seen = '0;
    logic [3:0] reset_done = '0;
    assign resets = {lane1_rst_n, lane0_rst_n, hresetn, mc_rst_n};
    time        reset_changed = 0;
    always @(posedge mc_rst_n or negedge mc_rst_n or posedge hresetn or negedge hresetn or posedge lane0_rst_n
           or negedge lane0_rst_n or posedge lane1_rst_n or negedge lane1_rst_n) reset_changed = $time;

    logic [PORTS-1:0] differed = '0;
    int               edges = 0;
    int               count [PORTS];
    initial for (int p = 0; p < PORTS; p++) count[p] = 0;

    // Count the gated clock edges of both copies
    // An extra edge in the mutant is the change that a held-open enable makes inside the design.
    int gate_edges_ref [7];
    int gate_edges_mut [7];
    string gate_name [7] = '{"u_cg_stream0", "u_cg_stream1", "u_cg_filter", "u_cg_coal", "u_cg_batch", "u_cg_egress", "u_cg_regs"};
    initial for (int g = 0; g < 7; g++) begin
        gate_edges_ref[g] = 0;
        gate_edges_mut[g] = 0;
    end
    always @(posedge u_ref.u_cg_stream0.clk_out) if (&reset_done) gate_edges_ref[0]++;
    always @(posedge u_mut.\u_cg_stream0.u_cell .GCLK) if (&reset_done) gate_edges_mut[0]++;
    always @(posedge u_ref.u_cg_stream1.clk_out) if (&reset_done) gate_edges_ref[1]++;
    always @(posedge u_mut.\u_cg_stream1.u_cell .GCLK) if (&reset_done) gate_edges_mut[1]++;
    always @(posedge u_ref.u_cg_filter.clk_out) if (&reset_done) gate_edges_ref[2]++;
    always @(posedge u_mut.\u_cg_filter.u_cell .GCLK) if (&reset_done) gate_edges_mut[2]++;
    always @(posedge u_ref.u_cg_coal.clk_out) if (&reset_done) gate_edges_ref[3]++;
    always @(posedge u_mut.\u_cg_coal.u_cell .GCLK) if (&reset_done) gate_edges_mut[3]++;
    always @(posedge u_ref.u_cg_batch.clk_out) if (&reset_done) gate_edges_ref[4]++;
    always @(posedge u_mut.\u_cg_batch.u_cell .GCLK) if (&reset_done) gate_edges_mut[4]++;
    always @(posedge u_ref.u_cg_egress.clk_out) if (&reset_done) gate_edges_ref[5]++;
    always @(posedge u_mut.\u_cg_egress.u_cell .GCLK) if (&reset_done) gate_edges_mut[5]++;
    always @(posedge u_ref.u_cg_regs.clk_out) if (&reset_done) gate_edges_ref[6]++;
    always @(posedge u_mut.\u_cg_regs.u_cell .GCLK) if (&reset_done) gate_edges_mut[6]++;

    // Edges at which the cells of the entry-write mutants would change an entry, counted on the reference
    // M93 (M91 of 1.0 and 1.1) writes entry 7 of the allocator's ready list when nothing is appended and
    // seven entries are kept; M96 (M95) writes entry 4 of the close queue when lane 1 takes no close and
    // the kept entries and lane 0's close make four. Neither entry is counted then.
    int entry7_writes = 0;
    int entry4_writes = 0;
    always @(posedge u_ref.u_coal.u_allocator.clk)
        if (&reset_done && !u_ref.u_coal.u_allocator.rst && u_ref.u_coal.u_allocator.kept == 4'd7
            && u_ref.u_coal.u_allocator.append == 2'b00)
            entry7_writes++;
    always @(posedge u_ref.u_coal.u_closes.clk)
        if (&reset_done && !u_ref.u_coal.u_closes.rst && !u_ref.u_coal.u_closes.close_take[1]
            && u_ref.u_coal.u_closes.kept + 4'(u_ref.u_coal.u_closes.close_take[0]) == 4'd4)
            entry4_writes++;

    // Each edge is judged 10 ps after it, once both copies have settled: an
    // asynchronous reset that changes on an edge is then seen the same in both.
    task automatic compare(input string clock);
        #0.01;
        for (int i = 0; i < 4; i++) begin
            if (!resets[i]) reset_seen[i] = 1'b1;
            else if (reset_seen[i]) reset_done[i] = 1'b1;
        end
        if (&reset_done) begin
            edges++;
            for (int p = 0; p < PORTS; p++) begin
                logic [255:0] r, m;
                r = 256'(ref_out >> port_low[p]) & ((256'd1 << port_width[p]) - 256'd1);
                m = 256'(mut_out >> port_low[p]) & ((256'd1 << port_width[p]) - 256'd1);
                if (port_width[p] == 256) begin
                    r = ref_out[258:3];
                    m = mut_out[258:3];
                end
                if (r !== m) begin
                    count[p]++;
                    if (!differed[p]) begin
                        differed[p] = 1'b1;
                        $display("LOCKSTEP DIFF %s at %0t ps on %s: ref %0h mut %0h (wr_valid %b, hsel %b, htrans %b, resets %b since %0t ps)",
                                 port_name[p], $time, clock, r, m, ref_out[2], hsel, htrans, resets, reset_changed);
                    end
                end
            end
        end
    endtask

    always @(posedge mc_clk)    compare("mc_clk");
    always @(posedge hclk)      compare("hclk");
    always @(posedge lane0_clk) compare("lane0_clk");
    always @(posedge lane1_clk) compare("lane1_clk");

    final begin
        int n = 0;
        for (int p = 0; p < PORTS; p++) if (differed[p]) n++;
        $display("LOCKSTEP SUMMARY %0d of %0d ports differed over %0d judged edges%s", n, PORTS, edges,
                 (&reset_done) ? "" : " (the resets never all acted: nothing judged)");
        for (int p = 0; p < PORTS; p++) if (differed[p])
            $display("LOCKSTEP PORT %s differed at %0d edges", port_name[p], count[p]);
        $display("LOCKSTEP ENTRY WRITES allocator entry 7 at %0d edges, close queue entry 4 at %0d edges",
                 entry7_writes, entry4_writes);
        for (int g = 0; g < 7; g++) if (gate_edges_ref[g] != gate_edges_mut[g])
            $display("LOCKSTEP GATE %s gave %0d edges, %0d in the reference", gate_name[g], gate_edges_mut[g],
                     gate_edges_ref[g]);
    end

endmodule
