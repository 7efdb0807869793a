// Creek-MSE top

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

    // Scan outputs until stitching
    assign scan_out = '0;

    // Resets
    logic rst_mc;
    logic rst_lane0;
    logic rst_lane1;
    logic rst_h;
    logic rst_mc_in_lane0;
    logic rst_mc_in_lane1;
    logic rst_mc_in_h;
    logic rst_h_in_mc;

    reset_block u_reset (
        .mc_clk      (mc_clk),
        .mc_rst_n    (mc_rst_n),
        .lane0_clk   (lane0_clk),
        .lane0_rst_n (lane0_rst_n),
        .lane1_clk   (lane1_clk),
        .lane1_rst_n (lane1_rst_n),
        .hclk        (hclk),
        .hresetn     (hresetn),
        .rst_mc      (rst_mc),
        .rst_lane0   (rst_lane0),
        .rst_lane1   (rst_lane1),
        .rst_h           (rst_h),
        .rst_mc_in_lane0 (rst_mc_in_lane0),
        .rst_mc_in_lane1 (rst_mc_in_lane1),
        .rst_mc_in_h     (rst_mc_in_h),
        .rst_h_in_mc     (rst_h_in_mc)
    );

    // Unit activity for the clock gates
    logic stream0_active;
    logic stream1_active;
    logic filter_active;
    logic coal_active;
    logic batch_active;
    logic egress_active;
    logic regs_active;

    logic filter_sweep_busy;
    logic stream0_sweep_busy;
    logic stream1_sweep_busy;
    logic sweep_busy;

    assign sweep_busy = filter_sweep_busy | stream0_sweep_busy | stream1_sweep_busy;

    // Gate enables, forced open in reset
    logic [6:0] gate_enable;

    // Gated mc_clk branches
    logic clk_stream0;
    logic clk_stream1;
    logic clk_filter;
    logic clk_coal;
    logic clk_batch;
    logic clk_egress;
    logic clk_regs;

    clock_gate u_cg_stream0 (
        .clk_in      (mc_clk),
        .enable      (gate_enable[0]),
        .test_enable (test_mode),
        .clk_out     (clk_stream0)
    );

    clock_gate u_cg_stream1 (
        .clk_in      (mc_clk),
        .enable      (gate_enable[1]),
        .test_enable (test_mode),
        .clk_out     (clk_stream1)
    );

    clock_gate u_cg_filter (
        .clk_in      (mc_clk),
        .enable      (gate_enable[2]),
        .test_enable (test_mode),
        .clk_out     (clk_filter)
    );

    clock_gate u_cg_coal (
        .clk_in      (mc_clk),
        .enable      (gate_enable[3]),
        .test_enable (test_mode),
        .clk_out     (clk_coal)
    );

    clock_gate u_cg_batch (
        .clk_in      (mc_clk),
        .enable      (gate_enable[4]),
        .test_enable (test_mode),
        .clk_out     (clk_batch)
    );

    clock_gate u_cg_egress (
        .clk_in      (mc_clk),
        .enable      (gate_enable[5]),
        .test_enable (test_mode),
        .clk_out     (clk_egress)
    );

    clock_gate u_cg_regs (
        .clk_in      (mc_clk),
        .enable      (gate_enable[6]),
        .test_enable (test_mode),
        .clk_out     (clk_regs)
    );

    // Register copies on the mc side
    logic        read_enable;
    logic [6:0]  throttle_level;
    logic [2:0]  throttle_shift;
    logic [35:0] region_base;
    logic [4:0]  region_size;
    logic        ecc_inject_request;
    logic [5:0]  ecc_inject_bit_a;
    logic [5:0]  ecc_inject_bit_b;
    logic        ecc_inject_double;
    logic        ecc_inject_done;

    // Flush sequencing
    logic flush_close;
    logic flush_bins;
    logic stream0_flush_done;
    logic stream1_flush_done;
    logic stream0_idle;
    logic stream1_idle;
    logic lane0_fifo_active;
    logic lane1_fifo_active;
    logic coal_idle;
    logic bins_empty;
    logic egress_idle;

    // Counter increments
    logic       lane0_count_read;
    logic       lane1_count_read;
    logic       lane0_count_throttle;
    logic       lane1_count_throttle;
    logic       stream0_count_drop;
    logic       stream1_count_drop;
    logic       count_line;
    logic       count_burst;
    logic [3:0] count_ecc_corrected;
    logic [3:0] count_ecc_uncorrectable;

    // Lane records into the stream pipelines
    logic        lane0_rec_valid;
    logic [47:0] lane0_rec_data;
    logic        lane0_rec_ready;
    logic        lane1_rec_valid;
    logic [47:0] lane1_rec_data;
    logic        lane1_rec_ready;

    lane_ingress #(
        .LANE (0)
    ) u_lane0 (
        .lane_clk            (lane0_clk),
        .rst_lane            (rst_lane0),
        .rst_mc_in_lane      (rst_mc_in_lane0),
        .lane_valid          (lane0_valid),
        .lane_data           (lane0_data),
        .mc_clk              (mc_clk),
        .rst_mc              (rst_mc),
        .test_mode           (test_mode),
        .read_enable         (read_enable),
        .sched_occupancy     (sched_occupancy),
        .throttle_level      (throttle_level),
        .throttle_shift      (throttle_shift),
        .credit              (lane0_credit),
        .rec_valid           (lane0_rec_valid),
        .rec_data            (lane0_rec_data),
        .rec_ready           (lane0_rec_ready),
        .fifo_active         (lane0_fifo_active),
        .count_read          (lane0_count_read),
        .count_throttle_drop (lane0_count_throttle)
    );

    lane_ingress #(
        .LANE (1)
    ) u_lane1 (
        .lane_clk            (lane1_clk),
        .rst_lane            (rst_lane1),
        .rst_mc_in_lane      (rst_mc_in_lane1),
        .lane_valid          (lane1_valid),
        .lane_data           (lane1_data),
        .mc_clk              (mc_clk),
        .rst_mc              (rst_mc),
        .test_mode           (test_mode),
        .read_enable         (read_enable),
        .sched_occupancy     (sched_occupancy),
        .throttle_level      (throttle_level),
        .throttle_shift      (throttle_shift),
        .credit              (lane1_credit),
        .rec_valid           (lane1_rec_valid),
        .rec_data            (lane1_rec_data),
        .rec_ready           (lane1_rec_ready),
        .fifo_active         (lane1_fifo_active),
        .count_read          (lane1_count_read),
        .count_throttle_drop (lane1_count_throttle)
    );

    // Signatures between the stream pipelines and the filter
    logic [1:0]  sig_valid;
    logic [31:0] sig0;
    logic [31:0] sig1;
    logic [1:0]  sig_grant;
    logic [1:0]  dec_valid;
    logic [1:0]  dec_hit;

    // Allocation, slots and closes into the coalescer
    logic [1:0]       alloc_req;
    logic [1:0]       alloc_grant;
    logic [1:0][7:0]  alloc_line;
    logic [1:0][23:0] alloc_index;
    logic [1:0]       slot_valid;
    logic [1:0][7:0]  slot_line;
    logic [1:0][2:0]  slot_num;
    logic [1:0][47:0] slot_record;
    logic [1:0]       slot_ready;
    logic [1:0]       close_valid;
    logic [1:0][7:0]  close_line;
    logic [1:0][23:0] close_index;
    logic [1:0][3:0]  close_fill;

    stream_state #(
        .LANE (0)
    ) u_stream0 (
        .clk               (clk_stream0),
        .rst               (rst_mc),
        .rec_valid         (lane0_rec_valid),
        .rec_data          (lane0_rec_data),
        .rec_ready         (lane0_rec_ready),
        .sig_valid         (sig_valid[0]),
        .sig               (sig0),
        .sig_grant         (sig_grant[0]),
        .dec_valid         (dec_valid[0]),
        .dec_hit           (dec_hit[0]),
        .alloc_req         (alloc_req[0]),
        .alloc_grant       (alloc_grant[0]),
        .alloc_line        (alloc_line[0]),
        .alloc_index       (alloc_index[0]),
        .slot_valid        (slot_valid[0]),
        .slot_line         (slot_line[0]),
        .slot_num          (slot_num[0]),
        .slot_record       (slot_record[0]),
        .slot_ready        (slot_ready[0]),
        .close_valid       (close_valid[0]),
        .close_line        (close_line[0]),
        .close_index       (close_index[0]),
        .close_fill        (close_fill[0]),
        .flush_close       (flush_close),
        .flush_close_done  (stream0_flush_done),
        .idle              (stream0_idle),
        .count_filter_drop (stream0_count_drop),
        .sweep_busy        (stream0_sweep_busy),
        .active            (stream0_active)
    );

    stream_state #(
        .LANE (1)
    ) u_stream1 (
        .clk               (clk_stream1),
        .rst               (rst_mc),
        .rec_valid         (lane1_rec_valid),
        .rec_data          (lane1_rec_data),
        .rec_ready         (lane1_rec_ready),
        .sig_valid         (sig_valid[1]),
        .sig               (sig1),
        .sig_grant         (sig_grant[1]),
        .dec_valid         (dec_valid[1]),
        .dec_hit           (dec_hit[1]),
        .alloc_req         (alloc_req[1]),
        .alloc_grant       (alloc_grant[1]),
        .alloc_line        (alloc_line[1]),
        .alloc_index       (alloc_index[1]),
        .slot_valid        (slot_valid[1]),
        .slot_line         (slot_line[1]),
        .slot_num          (slot_num[1]),
        .slot_record       (slot_record[1]),
        .slot_ready        (slot_ready[1]),
        .close_valid       (close_valid[1]),
        .close_line        (close_line[1]),
        .close_index       (close_index[1]),
        .close_fill        (close_fill[1]),
        .flush_close       (flush_close),
        .flush_close_done  (stream1_flush_done),
        .idle              (stream1_idle),
        .count_filter_drop (stream1_count_drop),
        .sweep_busy        (stream1_sweep_busy),
        .active            (stream1_active)
    );

    dedup_filter u_filter (
        .clk        (clk_filter),
        .rst        (rst_mc),
        .sig_valid  (sig_valid),
        .sig0       (sig0),
        .sig1       (sig1),
        .sig_grant  (sig_grant),
        .dec_valid  (dec_valid),
        .dec_hit    (dec_hit),
        .sweep_busy (filter_sweep_busy),
        .active     (filter_active)
    );

    // Closed lines into the batcher, drains back
    logic [1:0]       line_valid;
    logic [1:0][7:0]  line_num;
    logic [1:0][23:0] line_index;
    logic [1:0][3:0]  line_fill;
    logic             line_ready;
    logic [8:0]       free_count;
    logic             drain_valid;
    logic [7:0]       drain_line;
    logic [3:0]       drain_fill;
    logic [39:0]      drain_cmd;
    logic             drain_ready;
`ifdef CREEK_MSE_G12
    logic             coal_lines_open;
`endif

    // Decoded lines into the egress
    logic         out_valid;
    logic [511:0] out_data;
    logic [39:0]  out_cmd;
    logic         egress_room;

    coalescer u_coal (
        .clk                     (clk_coal),
        .rst                     (rst_mc),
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
        .lines_open              (coal_lines_open),
`endif
        .idle                    (coal_idle),
        .active                  (coal_active)
    );

    row_batcher #(
        .NUM_ROW_BINS (NUM_ROW_BINS)
    ) u_batch (
        .clk         (clk_batch),
        .rst         (rst_mc),
        .line_valid  (line_valid),
        .line_num    (line_num),
        .line_index  (line_index),
        .line_fill   (line_fill),
        .line_ready  (line_ready),
        .free_count  (free_count),
        .region_base (region_base),
        .region_size (region_size),
        .flush_bins  (flush_bins),
        .bins_empty  (bins_empty),
        .drain_valid (drain_valid),
        .drain_line  (drain_line),
        .drain_fill  (drain_fill),
        .drain_cmd   (drain_cmd),
        .drain_ready (drain_ready),
        .count_burst (count_burst),
        .idle        (),
        .active      (batch_active)
    );

    egress u_egress (
        .clk         (clk_egress),
        .rst         (rst_mc),
        .out_valid   (out_valid),
        .out_data    (out_data),
        .out_cmd     (out_cmd),
        .egress_room (egress_room),
        .wr_valid    (wr_valid),
        .wr_ready    (wr_ready),
        .wr_data     (wr_data),
        .wr_cmd      (wr_cmd),
        .count_line  (count_line),
        .idle        (egress_idle),
        .active      (egress_active)
    );

    ctrl_regs u_regs (
        .hclk                    (hclk),
        .rst_h                   (rst_h),
        .rst_mc_in_h             (rst_mc_in_h),
        .hsel                    (hsel),
        .haddr                   (haddr),
        .htrans                  (htrans),
        .hwrite                  (hwrite),
        .hsize                   (hsize),
        .hwdata                  (hwdata),
        .hready                  (hready),
        .hrdata                  (hrdata),
        .hreadyout               (hreadyout),
        .hresp                   (hresp),
        .mc_clk                  (mc_clk),
        .mc_gated_clk            (clk_regs),
        .rst_mc                  (rst_mc),
        .rst_h_in_mc             (rst_h_in_mc),
        .read_enable             (read_enable),
        .throttle_level          (throttle_level),
        .throttle_shift          (throttle_shift),
        .region_base             (region_base),
        .region_size             (region_size),
        .ecc_inject_request      (ecc_inject_request),
        .ecc_inject_bit_a        (ecc_inject_bit_a),
        .ecc_inject_bit_b        (ecc_inject_bit_b),
        .ecc_inject_double       (ecc_inject_double),
        .ecc_inject_done         (ecc_inject_done),
        .sweep_busy              (sweep_busy),
        .flush_stop              (),
        .flush_close             (flush_close),
        .flush_bins              (flush_bins),
        .flush_close_done        (stream0_flush_done & stream1_flush_done),
        .pipeline_idle           (stream0_idle & stream1_idle & ~lane0_rec_valid & ~lane1_rec_valid),
        .coal_idle               (coal_idle),
        .bins_empty              (bins_empty),
        .egress_idle             (egress_idle),
        .count_read0             (lane0_count_read),
        .count_read1             (lane1_count_read),
        .count_throttle_drop     ({lane1_count_throttle, lane0_count_throttle}),
        .count_filter_drop       ({stream1_count_drop, stream0_count_drop}),
        .count_line              (count_line),
        .count_burst             (count_burst),
        .count_ecc_corrected     (count_ecc_corrected),
        .count_ecc_uncorrectable (count_ecc_uncorrectable),
        .active                  (regs_active)
    );

`ifdef CREEK_MSE_G12
    // Register the coalescer gate's enable a cycle ahead
    // A record held in a stream pipeline, a busy batcher and a flush's close step with a line
    // open each come at least a cycle before their work reaches the coalescer. The injection
    // request is a register of its own and still opens the gate directly.
    logic coal_gate_q;

    always_ff @(posedge mc_clk) begin
        coal_gate_q <= coal_active | ~stream0_idle | ~stream1_idle | (flush_close & coal_lines_open)
                     | batch_active | rst_mc;
    end

`endif
    // Open the gates for work, the sweep and reset
    assign gate_enable[0] = stream0_active | lane0_fifo_active | rst_mc | sweep_busy;
    assign gate_enable[1] = stream1_active | lane1_fifo_active | rst_mc | sweep_busy;
    assign gate_enable[2] = filter_active | rst_mc | sweep_busy;
`ifdef CREEK_MSE_G12
    assign gate_enable[3] = coal_gate_q | ecc_inject_request | rst_mc;
`else
    assign gate_enable[3] = coal_active | ecc_inject_request | rst_mc;
`endif
    assign gate_enable[4] = batch_active | rst_mc;
    assign gate_enable[5] = egress_active | rst_mc;
    assign gate_enable[6] = regs_active | rst_mc;

    // Check every gate open throughout reset
    // As with the unit checks, this one waits for eight edges in reset, so
    // that nothing is judged on a random start.
`ifndef SYNTHESIS
    logic [7:0] reset_history = 8'd0;
    logic       reset_acted = 1'b0;

    always_ff @(posedge mc_clk) begin
        reset_history <= {reset_history[6:0], rst_mc};
        reset_acted   <= reset_acted | (&reset_history);
        if (rst_mc && reset_acted) begin
            assert (&gate_enable);
        end
`ifdef CREEK_MSE_G12
        // Check the coalescer gate open in every cycle of coalescer work
        if (!rst_mc && reset_acted) begin
            assert (!coal_active || gate_enable[3])
                else $error("coalescer clock gate closed while the coalescer works");
        end
`endif
    end
`endif

endmodule
