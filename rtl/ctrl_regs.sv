// Registers, counters and flush

module ctrl_regs (
    input  logic        hclk,
    input  logic        rst_h,
    input  logic        rst_mc_in_h,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,
    input  logic        mc_clk,
    input  logic        mc_gated_clk,
    input  logic        rst_mc,
    input  logic        rst_h_in_mc,
    output logic        read_enable,
    output logic [6:0]  throttle_level,
    output logic [2:0]  throttle_shift,
    output logic [35:0] region_base,
    output logic [4:0]  region_size,
    output logic        ecc_inject_request,
    output logic [5:0]  ecc_inject_bit_a,
    output logic [5:0]  ecc_inject_bit_b,
    output logic        ecc_inject_double,
    input  logic        ecc_inject_done,
    input  logic        sweep_busy,
    output logic        flush_stop,
    output logic        flush_close,
    input  logic        flush_close_done,
    output logic        flush_bins,
    input  logic        pipeline_idle,
    input  logic        coal_idle,
    input  logic        bins_empty,
    input  logic        egress_idle,
    input  logic        count_read0,
    input  logic        count_read1,
    input  logic [1:0]  count_throttle_drop,
    input  logic [1:0]  count_filter_drop,
    input  logic        count_line,
    input  logic        count_burst,
    input  logic [3:0]  count_ecc_corrected,
    input  logic [3:0]  count_ecc_uncorrectable,
    output logic        active
);

    logic        transfer_idle;
    logic        transfer_launch;
    logic        transfer_taken;
    logic        transfer_done;
    logic        transfer_start;
    logic        apply;

    logic        load_event;
    logic        flush_event;
    logic        ecc_event;
    logic        snapshot_event;
    logic        host_enable;
    logic [6:0]  host_throttle_level;
    logic [2:0]  host_throttle_shift;
    logic [35:0] host_region_base;
    logic [4:0]  host_region_size;
    logic [2:0]  host_region_load;
    logic [5:0]  host_ecc_bit_a;
    logic [5:0]  host_ecc_bit_b;
    logic        host_ecc_flip_a;
    logic        host_ecc_flip_both;

    logic        flush_start;
    logic        flush_busy;
    logic        mc_enable;
    logic        sweep_busy_seen;
    logic        ecc_pending;
    logic [3:0]  status_seen;
    logic [47:0] snapshot [8];
    logic        counting;

    // Serve the bus on hclk
    // The hclk side holds about 140 flops and stays on the ungated hclk.
    ctrl_ahb u_ahb (
        .hclk                (hclk),
        .rst_h               (rst_h),
        .rst_mc_in_h         (rst_mc_in_h),
        .hsel                (hsel),
        .haddr               (haddr),
        .htrans              (htrans),
        .hwrite              (hwrite),
        .hsize               (hsize),
        .hwdata              (hwdata),
        .hready              (hready),
        .hrdata              (hrdata),
        .hreadyout           (hreadyout),
        .hresp               (hresp),
        .transfer_idle       (transfer_idle),
        .transfer_launch     (transfer_launch),
        .transfer_taken      (transfer_taken),
        .transfer_done       (transfer_done),
        .transfer_start      (transfer_start),
        .load_event          (load_event),
        .flush_event         (flush_event),
        .ecc_event           (ecc_event),
        .snapshot_event      (snapshot_event),
        .host_enable         (host_enable),
        .host_throttle_level (host_throttle_level),
        .host_throttle_shift (host_throttle_shift),
        .host_region_base    (host_region_base),
        .host_region_size    (host_region_size),
        .host_region_load    (host_region_load),
        .host_ecc_bit_a      (host_ecc_bit_a),
        .host_ecc_bit_b      (host_ecc_bit_b),
        .host_ecc_flip_a     (host_ecc_flip_a),
        .host_ecc_flip_both  (host_ecc_flip_both),
        .mc_enable_seen      (status_seen[0]),
        .flush_busy_seen     (status_seen[1]),
        .sweep_busy_seen     (status_seen[2]),
        .ecc_pending_seen    (status_seen[3]),
        .snapshot            (snapshot)
    );

    // Carry register writes and snapshots to mc_clk
    ctrl_handshake u_handshake (
        .hclk    (hclk),
        .rst_h   (rst_h),
        .start   (transfer_start),
        .abandon (rst_mc_in_h),
        .idle    (transfer_idle),
        .launch  (transfer_launch),
        .taken   (transfer_taken),
        .done    (transfer_done),
        .mc_clk  (mc_clk),
        .rst_mc  (rst_mc),
        .apply   (apply)
    );

    // Keep the mc side copies
    ctrl_mc_regs u_mc_regs (
        .mc_clk              (mc_clk),
        .mc_gated_clk        (mc_gated_clk),
        .rst_mc              (rst_mc),
        .rst_h_in_mc         (rst_h_in_mc),
        .apply               (apply),
        .load_event          (load_event),
        .flush_event         (flush_event),
        .ecc_event           (ecc_event),
        .host_enable         (host_enable),
        .host_throttle_level (host_throttle_level),
        .host_throttle_shift (host_throttle_shift),
        .host_region_base    (host_region_base),
        .host_region_size    (host_region_size),
        .host_region_load    (host_region_load),
        .host_ecc_bit_a      (host_ecc_bit_a),
        .host_ecc_bit_b      (host_ecc_bit_b),
        .host_ecc_flip_a     (host_ecc_flip_a),
        .host_ecc_flip_both  (host_ecc_flip_both),
        .sweep_busy          (sweep_busy),
        .flush_busy          (flush_busy),
        .ecc_inject_done     (ecc_inject_done),
        .flush_start         (flush_start),
        .enable              (mc_enable),
        .sweep_busy_seen     (sweep_busy_seen),
        .ecc_pending         (ecc_pending),
        .read_enable         (read_enable),
        .throttle_level      (throttle_level),
        .throttle_shift      (throttle_shift),
        .region_base         (region_base),
        .region_size         (region_size),
        .ecc_inject_request  (ecc_inject_request),
        .ecc_inject_bit_a    (ecc_inject_bit_a),
        .ecc_inject_bit_b    (ecc_inject_bit_b),
        .ecc_inject_double   (ecc_inject_double)
    );

    // Run the flush
    ctrl_flush u_flush (
        .clk              (mc_clk),
        .rst              (rst_mc),
        .start            (flush_start),
        .pipeline_idle    (pipeline_idle),
        .coal_idle        (coal_idle),
        .flush_close_done (flush_close_done),
        .bins_empty       (bins_empty),
        .egress_idle      (egress_idle),
        .busy             (flush_busy),
        .flush_close      (flush_close),
        .flush_bins       (flush_bins)
    );

    assign flush_stop = flush_busy;

    // Count on the gated clock
    ctrl_counters u_counters (
        .clk                     (mc_gated_clk),
        .rst                     (rst_mc),
        .count_read0             (count_read0),
        .count_read1             (count_read1),
        .count_throttle_drop     (count_throttle_drop),
        .count_filter_drop       (count_filter_drop),
        .count_line              (count_line),
        .count_burst             (count_burst),
        .count_ecc_corrected     (count_ecc_corrected),
        .count_ecc_uncorrectable (count_ecc_uncorrectable),
        .take_snapshot           (apply & snapshot_event),
        .counting                (counting),
        .snapshot                (snapshot)
    );

    // Report status to hclk
    sync_2ff #(
        .WIDTH (4)
    ) u_sync_status (
        .clk (hclk),
        .d   ({ecc_pending, sweep_busy_seen, flush_busy, mc_enable}),
        .q   (status_seen)
    );

    // Open the gate for a transfer or a count
    assign active = apply | counting;

endmodule
