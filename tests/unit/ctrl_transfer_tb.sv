// Register transfer testbench

`timescale 1ps/1ps

// Per-bit transport delay
// With LATE set, each bit takes its own delay, drawn again whenever draw
// changes, up to max_ps. Without it the module is a plain wire.
module transfer_delay #(
    parameter int WIDTH = 1,
    parameter bit LATE  = 1'b1
) (
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q,
    input  int               draw,
    input  int               max_ps
);

    if (LATE) begin : late
        int late_ps [WIDTH];

        always @(draw) begin
            for (int b = 0; b < WIDTH; b++) begin
                late_ps[b] = (max_ps > 0) ? $urandom_range(max_ps) : 0;
            end
        end

        for (genvar b = 0; b < WIDTH; b++) begin : bits
            always begin
                q[b] <= #(late_ps[b]) d[b];
                @(d[b]);
            end
        end
    end else begin : wire_through
        assign q = d;
    end

endmodule

// Transfer units of ctrl_regs with delays into the mc side
// The units are connected by name, as ctrl_regs connects them, so the same
// wrapper takes the sources before and after the region load flags and the
// release 1.1 ports. Each side sits in its own scope, which gives the mc side
// the delayed copies under the port names. The bench compares an instance
// without delays with ctrl_regs at every edge, which catches a wrapper that
// no longer matches ctrl_regs.
module ctrl_transfer_late #(
    parameter bit LATE = 1'b1
) (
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
    input  logic        rst_mc,
    input  logic        rst_h_in_mc,
    input  int          late_draw,
    input  int          late_max_ps,
    input  logic        gate_open,
    output logic        read_enable,
    output logic [6:0]  throttle_level,
    output logic [2:0]  throttle_shift,
    output logic [35:0] region_base,
    output logic [4:0]  region_size,
    output logic        ecc_inject_request,
    output logic [5:0]  ecc_inject_bit_a,
    output logic [5:0]  ecc_inject_bit_b,
    output logic        ecc_inject_double,
    input  logic        ecc_inject_done
);

    localparam int PATHS = 79;

    logic        transfer_idle;
    logic        transfer_launch;
    logic        transfer_taken;
    logic        transfer_done;
    logic        transfer_start;
    logic        apply;
    logic        mc_gated_clk;
    logic        mc_enable;
    logic        sweep_busy_seen;
    logic        ecc_pending;
    logic [3:0]  status_seen;
    logic [47:0] snapshot [8];

    logic        sweep_busy = 1'b0;
    logic        flush_busy = 1'b0;
    logic        throttle_engaged = 1'b0;
    logic [6:0]  throttle_release;
    logic        throttle_held;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            snapshot[i] = '0;
        end
    end

    // Serve the bus on hclk
    if (1) begin : hclk_side
        logic        load_event;
        logic        flush_event;
        logic        ecc_event;
        logic        snapshot_event;
        logic        host_enable;
        logic [6:0]  host_throttle_level;
        logic [2:0]  host_throttle_shift;
        logic [6:0]  host_throttle_hysteresis;
        logic [35:0] host_region_base;
        logic [4:0]  host_region_size;
        logic [2:0]  host_region_load;
        logic [5:0]  host_ecc_bit_a;
        logic [5:0]  host_ecc_bit_b;
        logic        host_ecc_flip_a;
        logic        host_ecc_flip_both;

        ctrl_ahb u_ahb (
            .mc_enable_seen   (status_seen[0]),
            .flush_busy_seen  (status_seen[1]),
            .sweep_busy_seen  (status_seen[2]),
            .ecc_pending_seen (status_seen[3]),
            .*
        );
    end

    // Carry the request
    if (1) begin : handshake_side
        logic start;
        logic abandon;
        logic idle;
        logic launch;
        logic taken;
        logic done;

        assign start   = transfer_start;
        assign abandon = rst_mc_in_h;

        ctrl_handshake u_handshake (.*);
    end

    assign transfer_idle   = handshake_side.idle;
    assign transfer_launch = handshake_side.launch;
    assign transfer_taken  = handshake_side.taken;
    assign transfer_done   = handshake_side.done;

    // Keep the copies behind the routed paths
    if (1) begin : mc_side
        logic        load_event;
        logic        flush_event;
        logic        ecc_event;
        logic        host_enable;
        logic [6:0]  host_throttle_level;
        logic [2:0]  host_throttle_shift;
        logic [6:0]  host_throttle_hysteresis;
        logic [35:0] host_region_base;
        logic [4:0]  host_region_size;
        logic [2:0]  host_region_load;
        logic [5:0]  host_ecc_bit_a;
        logic [5:0]  host_ecc_bit_b;
        logic        host_ecc_flip_a;
        logic        host_ecc_flip_both;

        transfer_delay #(
            .WIDTH (PATHS),
            .LATE  (LATE)
        ) u_paths (
            .d      ({hclk_side.load_event, hclk_side.flush_event, hclk_side.ecc_event, hclk_side.host_enable,
                      hclk_side.host_throttle_level, hclk_side.host_throttle_shift,
                      hclk_side.host_throttle_hysteresis, hclk_side.host_region_base,
                      hclk_side.host_region_size, hclk_side.host_region_load, hclk_side.host_ecc_bit_a,
                      hclk_side.host_ecc_bit_b, hclk_side.host_ecc_flip_a, hclk_side.host_ecc_flip_both}),
            .q      ({load_event, flush_event, ecc_event, host_enable, host_throttle_level, host_throttle_shift,
                      host_throttle_hysteresis, host_region_base, host_region_size, host_region_load,
                      host_ecc_bit_a, host_ecc_bit_b, host_ecc_flip_a, host_ecc_flip_both}),
            .draw   (late_draw),
            .max_ps (late_max_ps)
        );

        ctrl_mc_regs u_mc_regs (
            .flush_start (),
            .enable      (mc_enable),
            .*
        );
    end

    clock_gate u_gate (
        .clk_in      (mc_clk),
        .enable      (apply | rst_mc | gate_open),
        .test_enable (1'b0),
        .clk_out     (mc_gated_clk)
    );

    sync_2ff #(
        .WIDTH (4)
    ) u_sync_status (
        .clk (hclk),
        .d   ({ecc_pending, sweep_busy_seen, flush_busy, mc_enable}),
        .q   (status_seen)
    );

endmodule

module ctrl_transfer_tb;

    localparam int H_RESET = 16;
    localparam int SWEEP_STEPS = 24;

    localparam logic [11:0] ADDR_CTRL     = 12'h004;
    localparam logic [11:0] ADDR_STATUS   = 12'h008;
    localparam logic [11:0] ADDR_THROTTLE = 12'h00C;
    localparam logic [11:0] ADDR_BASE_LO  = 12'h010;
    localparam logic [11:0] ADDR_BASE_HI  = 12'h014;
    localparam logic [11:0] ADDR_SIZE     = 12'h018;
    localparam logic [11:0] ADDR_ECC      = 12'h020;

    int h_half;
    int mc_half;
    int late_max_ps;
    int late_draw = 0;
    int mc_shift = 0;
    int mc_drift = 0;
    int mc_half_low;
    int mc_half_high;

    logic hclk     = 1'b0;
    logic mc_clk   = 1'b0;
    logic hresetn  = 1'b0;
    logic mc_rst_n = 1'b0;

    // Clocks at unrelated phases
    initial begin
        h_half = 1000;
`ifdef CREEK_MSE_G12
        mc_half = 414 + $urandom_range(6);
`else
        mc_half = 497 + $urandom_range(6);
`endif
        late_max_ps = 2 * mc_half * 9 / 10;
        $display("ctrl_transfer_tb: hclk period %0d ps, mc period %0d ps, paths into the mc side up to %0d ps",
                 2 * h_half, 2 * mc_half, late_max_ps);
        #($urandom_range(1999));
        forever begin
            #(h_half) hclk = ~hclk;
        end
    end

    // Stretch one half cycle by mc_shift, and walk the period by mc_drift
    // per cycle between its bounds
    initial begin
        #($urandom_range(999));
        forever begin
            #(mc_half + mc_shift) mc_clk = ~mc_clk;
            mc_shift = 0;
            if (mc_drift != 0 && mc_clk) begin
                mc_half += mc_drift;
                if (mc_half <= mc_half_low || mc_half >= mc_half_high) begin
                    mc_drift = -mc_drift;
                end
            end
        end
    end

    // Bus
    logic        hsel   = 1'b0;
    logic [11:0] haddr  = '0;
    logic [1:0]  htrans = 2'b00;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize  = 3'b010;
    logic [31:0] hwdata = '0;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;

    // Units around the block
    logic        rst_mc;
    logic        rst_h;
    logic        rst_mc_in_h;
    logic        rst_h_in_mc;
    logic        mc_gated_clk;
    logic        active;
    logic        read_enable;
    logic [6:0]  throttle_level;
    logic [2:0]  throttle_shift;
    logic [6:0]  throttle_release;
    logic        throttle_held;
    logic        throttle_engaged = 1'b0;
    logic [35:0] region_base;
    logic [4:0]  region_size;
    logic        ecc_inject_request;
    logic [5:0]  ecc_inject_bit_a;
    logic [5:0]  ecc_inject_bit_b;
    logic        ecc_inject_double;
    logic        ecc_inject_done = 1'b0;
    logic        sweep_busy = 1'b0;
    logic        flush_stop;
    logic        flush_close;
    logic        flush_close_done = 1'b0;
    logic        flush_bins;
    logic        pipeline_idle = 1'b1;
    logic        coal_idle = 1'b1;
    logic        bins_empty = 1'b1;
    logic        egress_idle = 1'b1;
    logic        count_read0 = 1'b0;
    logic        count_read1 = 1'b0;
    logic [1:0]  count_throttle_drop = '0;
    logic [1:0]  count_filter_drop = '0;
    logic        count_line = 1'b0;
    logic        count_burst = 1'b0;
    logic [3:0]  count_ecc_corrected = '0;
    logic [3:0]  count_ecc_uncorrectable = '0;

    reset_block u_reset (
        .mc_clk          (mc_clk),
        .lane0_clk       (mc_clk),
        .lane1_clk       (mc_clk),
        .hclk            (hclk),
        .mc_rst_n        (mc_rst_n),
        .lane0_rst_n     (1'b1),
        .lane1_rst_n     (1'b1),
        .hresetn         (hresetn),
        .rst_mc          (rst_mc),
        .rst_lane0       (),
        .rst_lane1       (),
        .rst_h           (rst_h),
        .rst_mc_in_lane0 (),
        .rst_mc_in_lane1 (),
        .rst_mc_in_h     (rst_mc_in_h),
        .rst_h_in_mc     (rst_h_in_mc)
    );

    clock_gate u_cg_regs (
        .clk_in      (mc_clk),
        .enable      (active | rst_mc),
        .test_enable (1'b0),
        .clk_out     (mc_gated_clk)
    );

    // The block as built, which drives the bus
    ctrl_regs dut (
        .hready (hreadyout),
        .*
    );

    // The transfer units with and without delays on the paths into the mc side
    logic [31:0] plain_hrdata;
    logic        plain_hreadyout;
    logic        plain_hresp;
    logic        plain_read_enable;
    logic [6:0]  plain_throttle_level;
    logic [2:0]  plain_throttle_shift;
    logic [35:0] plain_region_base;
    logic [4:0]  plain_region_size;
    logic        plain_ecc_request;
    logic [5:0]  plain_ecc_bit_a;
    logic [5:0]  plain_ecc_bit_b;
    logic        plain_ecc_double;

    ctrl_transfer_late #(
        .LATE (1'b0)
    ) u_plain (
        .hclk           (hclk),
        .rst_h          (rst_h),
        .rst_mc_in_h    (rst_mc_in_h),
        .hsel           (hsel),
        .haddr          (haddr),
        .htrans         (htrans),
        .hwrite         (hwrite),
        .hsize          (hsize),
        .hwdata         (hwdata),
        .hready         (hreadyout),
        .hrdata         (plain_hrdata),
        .hreadyout      (plain_hreadyout),
        .hresp          (plain_hresp),
        .mc_clk         (mc_clk),
        .rst_mc         (rst_mc),
        .rst_h_in_mc    (rst_h_in_mc),
        .late_draw          (0),
        .late_max_ps        (0),
        .gate_open          (active),
        .read_enable        (plain_read_enable),
        .throttle_level     (plain_throttle_level),
        .throttle_shift     (plain_throttle_shift),
        .region_base        (plain_region_base),
        .region_size        (plain_region_size),
        .ecc_inject_request (plain_ecc_request),
        .ecc_inject_bit_a   (plain_ecc_bit_a),
        .ecc_inject_bit_b   (plain_ecc_bit_b),
        .ecc_inject_double  (plain_ecc_double),
        .ecc_inject_done    (ecc_inject_done)
    );

    logic        late_hreadyout;
    logic        late_hresp;
    logic [6:0]  late_throttle_level;
    logic [2:0]  late_throttle_shift;
    logic [35:0] late_region_base;
    logic [4:0]  late_region_size;
    logic        late_ecc_request;
    logic [5:0]  late_ecc_bit_a;
    logic [5:0]  late_ecc_bit_b;
    logic        late_ecc_double;

    ctrl_transfer_late #(
        .LATE (1'b1)
    ) u_late (
        .hclk           (hclk),
        .rst_h          (rst_h),
        .rst_mc_in_h    (rst_mc_in_h),
        .hsel           (hsel),
        .haddr          (haddr),
        .htrans         (htrans),
        .hwrite         (hwrite),
        .hsize          (hsize),
        .hwdata         (hwdata),
        .hready         (hreadyout),
        .hrdata         (),
        .hreadyout      (late_hreadyout),
        .hresp          (late_hresp),
        .mc_clk         (mc_clk),
        .rst_mc         (rst_mc),
        .rst_h_in_mc    (rst_h_in_mc),
        .late_draw          (late_draw),
        .late_max_ps        (late_max_ps),
        .gate_open          (active),
        .read_enable        (),
        .throttle_level     (late_throttle_level),
        .throttle_shift     (late_throttle_shift),
        .region_base        (late_region_base),
        .region_size        (late_region_size),
        .ecc_inject_request (late_ecc_request),
        .ecc_inject_bit_a   (late_ecc_bit_a),
        .ecc_inject_bit_b   (late_ecc_bit_b),
        .ecc_inject_double  (late_ecc_double),
        .ecc_inject_done    (ecc_inject_done)
    );

    // Count and print errors
    // Print the first 40 errors and the first 10 of each kind of cut write,
    // so that a flood of other errors does not hide those of the cuts.
    int errors = 0;
    int cut_errors [3];
    logic powered = 1'b0;
    int cutting = 0;

    task automatic fail(input string message);
        errors++;
        cut_errors[cutting]++;
        if (errors <= 40 || (cutting > 0 && cut_errors[cutting] <= 10)) begin
            $display("ERROR at %0t ps: %s", $time, message);
        end else if (errors == 41) begin
            $display("further errors are counted, and printed only for the first 10 of each kind of cut write");
        end
    endtask

    // Compare the wrapper without delays with ctrl_regs
    always @(posedge mc_clk) begin
        #1;
        if (powered && (plain_region_base !== region_base || plain_region_size !== region_size
                        || plain_throttle_level !== throttle_level || plain_throttle_shift !== throttle_shift
                        || plain_read_enable !== read_enable)) begin
            fail($sformatf("wrapper without delays differs from ctrl_regs on the mc side: base %h size %0d throttle %h/%h enable %b, ctrl_regs base %h size %0d throttle %h/%h enable %b",
                           plain_region_base, plain_region_size, plain_throttle_shift, plain_throttle_level,
                           plain_read_enable, region_base, region_size, throttle_shift, throttle_level, read_enable));
        end
    end

    always @(posedge hclk) begin
        #1;
        if (powered && (plain_hrdata !== hrdata || plain_hreadyout !== hreadyout || plain_hresp !== hresp
                        || late_hreadyout !== hreadyout || late_hresp !== hresp)) begin
            fail($sformatf("wrapper differs from ctrl_regs on the bus: hrdata %h/%h hreadyout %b/%b/%b hresp %b/%b/%b",
                           plain_hrdata, hrdata, plain_hreadyout, late_hreadyout, hreadyout,
                           plain_hresp, late_hresp, hresp));
        end
    end

    // Track the copies that the mc side may hold
    // Index 0 is ctrl_regs, index 1 the units with delays. A region packs
    // {base, size} and a throttle {shift, level}. Between two checkpoints a
    // copy may hold its last value or the value of the write on its way.
    string       instance_name [2] = '{"ctrl_regs", "delayed paths"};
    logic [40:0] region_now [2];
    logic [40:0] region_next [2];
    logic [9:0]  throttle_now [2];
    logic [9:0]  throttle_next [2];
    logic        watching = 1'b0;
    bit          reported [2];
    bit          faulty [2];
    string       stage = "";

    function automatic logic [40:0] region_of(input int i);
        return (i == 0) ? {region_base, region_size} : {late_region_base, late_region_size};
    endfunction

    function automatic logic [9:0] throttle_of(input int i);
        return (i == 0) ? {throttle_shift, throttle_level} : {late_throttle_shift, late_throttle_level};
    endfunction

    function automatic string region_text(input logic [40:0] region);
        return $sformatf("base %h size %0d", region[40:5], region[4:0]);
    endfunction

    always @(posedge mc_clk) begin
        logic [40:0] region;
        logic [9:0]  throttle;
        #1;
        for (int i = 0; i < 2 && watching; i++) begin
            region   = region_of(i);
            throttle = throttle_of(i);
            if (region !== region_now[i] && region !== region_next[i] && !reported[i]) begin
                reported[i] = 1'b1;
                faulty[i]   = 1'b1;
                fail($sformatf("%s, %s: mc region copy %s, expected %s%s", stage, instance_name[i],
                               region_text(region), region_text(region_now[i]),
                               (region_next[i] !== region_now[i]) ? {" or ", region_text(region_next[i])} : ""));
            end
            if (throttle !== throttle_now[i] && throttle !== throttle_next[i] && !reported[i]) begin
                reported[i] = 1'b1;
                faulty[i]   = 1'b1;
                fail($sformatf("%s, %s: mc throttle copy %h, expected %h%s", stage, instance_name[i], throttle,
                               throttle_now[i],
                               (throttle_next[i] !== throttle_now[i]) ? $sformatf(" or %h", throttle_next[i]) : ""));
            end
        end
    end

    // Let a copy change only where a transfer applies
    // The apply and the resets are sampled before the edge, the copies just
    // after it. An hresetn also clears the enable.
    string       copy_name [5] = '{"region base", "region size", "throttle", "enable", "release level"};
    logic [35:0] copy_seen [2][5];
    bit          copies_known = 1'b0;

    function automatic logic [35:0] copy_of(input int i, input int c);
        case (c)
            0:       return (i == 0) ? region_base : late_region_base;
            1:       return (i == 0) ? region_size : late_region_size;
            2:       return (i == 0) ? {throttle_shift, throttle_level} : {late_throttle_shift, late_throttle_level};
            3:       return (i == 0) ? dut.mc_enable : u_late.mc_enable;
            default: return (i == 0) ? throttle_release : u_late.throttle_release;
        endcase
    endfunction

    always @(posedge mc_clk) begin
        bit applied [2];
        bit mc_reset;
        bit h_reset;
        applied[0] = (dut.apply === 1'b1);
        applied[1] = (u_late.apply === 1'b1);
        mc_reset   = (rst_mc !== 1'b0);
        h_reset    = (rst_h_in_mc !== 1'b0);
        #1;
        for (int i = 0; i < 2; i++) begin
            for (int c = 0; c < 5; c++) begin
                if (copies_known && copy_of(i, c) !== copy_seen[i][c] && !applied[i] && !mc_reset
                    && !(c == 3 && h_reset)) begin
                    fail($sformatf("%s, %s: mc %s copy changed without a transfer, %0h to %0h", stage,
                                   instance_name[i], copy_name[c], copy_seen[i][c], copy_of(i, c)));
                end
                copy_seen[i][c] = copy_of(i, c);
            end
        end
        copies_known = powered;
    end

    // Match each injection request with an ECC_INJECT write
    // Entries hold {double, bit b, bit a} of the writes with a flag set.
    logic [12:0] ecc_expected [2][$];
    int          ecc_requests [2];

    always @(posedge mc_clk) begin
        logic        request;
        logic [12:0] seen;
        logic [12:0] expected;
        #1;
        if (powered && {plain_ecc_request, plain_ecc_double, plain_ecc_bit_b, plain_ecc_bit_a}
                       !== {ecc_inject_request, ecc_inject_double, ecc_inject_bit_b, ecc_inject_bit_a}) begin
            fail($sformatf("wrapper without delays differs from ctrl_regs in the injection: request %b/%b",
                           plain_ecc_request, ecc_inject_request));
        end
        for (int i = 0; i < 2 && powered; i++) begin
            request = (i == 0) ? ecc_inject_request : late_ecc_request;
            seen    = (i == 0) ? {ecc_inject_double, ecc_inject_bit_b, ecc_inject_bit_a}
                               : {late_ecc_double, late_ecc_bit_b, late_ecc_bit_a};
            if (request !== 1'b0) begin
                ecc_requests[i]++;
                if (ecc_expected[i].size() == 0) begin
                    fail($sformatf("%s, %s: ecc_inject_request %b with no ECC_INJECT write asking for it, bit a %0d bit b %0d double %b",
                                   stage, instance_name[i], request, seen[5:0], seen[11:6], seen[12]));
                end else begin
                    expected = ecc_expected[i].pop_front();
                    if (seen !== expected) begin
                        fail($sformatf("%s, %s: injection of bit a %0d bit b %0d double %b, expected bit a %0d bit b %0d double %b",
                                       stage, instance_name[i], seen[5:0], seen[11:6], seen[12],
                                       expected[5:0], expected[11:6], expected[12]));
                    end
                end
            end
        end
    end

    // Finish each injection as the coalescer would
    // done_after counts the mc cycles from the request to the done pulse, and
    // 0 leaves the injection waiting for its slot.
    int done_after = 1;

    always @(posedge mc_clk) begin
        #1;
        if (ecc_inject_request === 1'b1 && done_after > 0) begin
            repeat (done_after - 1) @(posedge mc_clk);
            @(negedge mc_clk);
            ecc_inject_done = 1'b1;
            @(negedge mc_clk);
            ecc_inject_done = 1'b0;
        end
    end

    // Count the hclk edges from a launch to its apply
    // ecc_parity[0] counts the even numbers, ecc_parity[1] the odd ones.
    int launch_edges = 0;
    int ecc_parity [2];
    bit ecc_launched = 1'b0;

    always @(posedge hclk) begin
        logic was_idle;
        was_idle = dut.transfer_idle;
        launch_edges++;
        #1;
        if (was_idle === 1'b1 && dut.transfer_idle === 1'b0) begin
            launch_edges = 0;
        end
    end

    always @(posedge mc_clk) begin
        if (ecc_launched && dut.apply === 1'b1) begin
            ecc_parity[launch_edges % 2]++;
            ecc_launched = 1'b0;
        end
    end

    // Drive one bus transfer at a time
    task automatic bus_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata);
        int waits;
        @(negedge hclk);
        hsel   <= 1'b1;
        htrans <= 2'b10;
        haddr  <= addr;
        hwrite <= write;
        do begin
            @(posedge hclk);
        end while (!hreadyout);
        @(negedge hclk);
        hsel   <= 1'b0;
        htrans <= 2'b00;
        hwdata <= write ? wdata : $urandom;
        waits = 0;
        do begin
            @(posedge hclk);
            waits++;
        end while (!hreadyout && waits < 2000);
        rdata = hrdata;
        if (!hreadyout || hresp) begin
            fail($sformatf("%s of %h did not complete with OKAY", write ? "write" : "read", addr));
        end
    endtask

    task automatic write(input logic [11:0] addr, input logic [31:0] data);
        logic [31:0] rdata;
        bus_transfer(1'b1, addr, data, rdata);
    endtask

    task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
        logic [31:0] data;
        bus_transfer(1'b0, addr, '0, data);
        if (data !== expected) begin
            fail($sformatf("%s: read %h from %h, expected %h", what, data, addr, expected));
        end
    endtask

    task automatic hclk_cycles(input int count);
        repeat (count) @(posedge hclk);
        @(negedge hclk);
    endtask

    task automatic mc_cycles(input int count);
        repeat (count) @(posedge mc_clk);
        @(negedge mc_clk);
    endtask

    // Wait for the handshake to go quiet
    task automatic wait_transfer();
        logic [31:0] status;
        int polls = 0;
        do begin
            bus_transfer(1'b0, ADDR_STATUS, '0, status);
            polls++;
        end while (status[3] && polls < 200);
        if (status[3]) begin
            fail("register transfer never finished");
        end
        mc_cycles(4);
    endtask

    // Model what the hclk side reads
    logic [9:0] throttle_read = '0;

    function automatic logic [4:0] clamp_size(input logic [4:0] size);
        return (size < 5'd5) ? 5'd5 : (size > 5'd24) ? 5'd24 : size;
    endfunction

    function automatic logic [40:0] region_after(input logic [40:0] region, input logic [11:0] addr,
                                                 input logic [31:0] data);
        case (addr)
            ADDR_BASE_LO: region[36:5]  = data;
            ADDR_BASE_HI: region[40:37] = data[3:0];
            ADDR_SIZE:    region[4:0]   = clamp_size(data[4:0]);
            default: begin
            end
        endcase
        return region;
    endfunction

    // Open a window for one write
    // The region copy may take the written field and the throttle copy the
    // value THROTTLE reads once the write is in.
    task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input string what);
        stage = what;
        if (addr == ADDR_THROTTLE) begin
            throttle_read = {data[10:8], data[6:0]};
        end
        for (int i = 0; i < 2; i++) begin
            region_next[i]   = region_after(region_now[i], addr, data);
            throttle_next[i] = throttle_read;
            reported[i]      = 1'b0;
            faulty[i]        = 1'b0;
        end
    endtask

    // Close the window on what each copy holds
    // A write that was not cut must have landed.
    task automatic settle(input bit must_land, output bit landed [2]);
        for (int i = 0; i < 2; i++) begin
            landed[i] = (region_of(i) === region_next[i] && throttle_of(i) === throttle_next[i]);
            if (must_land && !landed[i] && !faulty[i]) begin
                fail($sformatf("%s, %s: the write did not reach the mc side, region %s throttle %h, expected %s throttle %h",
                               stage, instance_name[i], region_text(region_of(i)), throttle_of(i),
                               region_text(region_next[i]), throttle_next[i]));
            end
            region_now[i]    = region_of(i);
            region_next[i]   = region_now[i];
            throttle_now[i]  = throttle_of(i);
            throttle_next[i] = throttle_now[i];
        end
    endtask

    task automatic checked_write(input logic [11:0] addr, input logic [31:0] data, input string what);
        bit landed [2];
        expect_write(addr, data, what);
        write(addr, data);
        wait_transfer();
        settle(1'b1, landed);
    endtask

    // Pulse hresetn with no transfer in flight
    task automatic pulse_hresetn();
        #($urandom_range(1999));
        hresetn = 1'b0;
        hclk_cycles(H_RESET);
        hresetn = 1'b1;
        throttle_read = '0;
        hclk_cycles(5);
    endtask

    // Cut a write with hresetn
    // hresetn falls delay ps after the edge that takes the address phase:
    // before it while the address is driven, in the data phase up to 2000 ps
    // and while the request is out beyond.
    task automatic cut_write(input logic [11:0] addr, input logic [31:0] data, input int delay);
        @(negedge hclk);
        hsel   <= 1'b1;
        htrans <= 2'b10;
        haddr  <= addr;
        hwrite <= 1'b1;
        fork
            begin
                #(h_half + delay);
                hresetn = 1'b0;
            end
            begin
                @(posedge hclk);
                if (!hreadyout) begin
                    fail("address phase of the cut write not taken");
                end
                @(negedge hclk);
                hsel   <= 1'b0;
                htrans <= 2'b00;
                hwdata <= data;
            end
        join
        hclk_cycles(H_RESET);
        hresetn = 1'b1;
        throttle_read = '0;
        hclk_cycles(5);
        mc_cycles(8);
    endtask

    // Inject at drifting clock ratios
    // The mc period walks between 0.7 and 1.1 times its nominal value and
    // each write starts at a new phase, so that a request applies both an
    // odd and an even number of hclk edges after its launch. The delays into
    // the mc side are drawn again below the shortest period. A register
    // write follows most injections, mostly while the counters keep the gated
    // clock running.
    task automatic inject_writes(input int count);
        string       kind_name [4] = '{"no flag", "bit 16", "bit 17", "bits 16 and 17"};
        logic [11:0] target [5] = '{ADDR_BASE_LO, ADDR_BASE_HI, ADDR_SIZE, ADDR_THROTTLE, ADDR_CTRL};
        string       target_name [5] = '{"REGION_BASE_LO", "REGION_BASE_HI", "REGION_SIZE", "THROTTLE", "CTRL"};
        logic [31:0] data;
        logic [1:0]  kind;
        bit          landed [2];
        int          flagged = 0;
        int          gated_writes = 0;

        mc_half_low  = mc_half * 7 / 10;
        mc_half_high = mc_half * 11 / 10;
        late_max_ps  = 2 * mc_half_low * 9 / 10;
        late_draw++;
        mc_drift     = 1;
        $display("%0t: ECC injection, mc period walking from %0d to %0d ps, paths into the mc side up to %0d ps",
                 $time, 2 * mc_half_low, 2 * mc_half_high, late_max_ps);

        checked_write(ADDR_BASE_LO, $urandom, "before the injections, REGION_BASE_LO");
        checked_write(ADDR_BASE_HI, 32'(1 + $urandom_range(14)), "before the injections, REGION_BASE_HI");
        checked_write(ADDR_SIZE, 32'(5 + $urandom_range(19)), "before the injections, REGION_SIZE");
        checked_write(ADDR_THROTTLE, {21'd0, 3'($urandom), 1'b0, 7'(1 + $urandom_range(126))},
                      "before the injections, THROTTLE");
        checked_write(ADDR_CTRL, 32'h1, "before the injections, CTRL");

        for (int n = 0; n < count; n++) begin
            int          pick;
            logic [31:0] rdata;

            // Shift the phase and choose when the injection is done
            mc_shift   = $urandom_range(2 * mc_half);
            done_after = ($urandom_range(3) == 0) ? 0 : 1 + $urandom_range(3);
            kind       = 2'($urandom);
            data       = {14'd0, kind, 2'd0, 6'($urandom), 2'd0, 6'($urandom)};
            @(negedge mc_clk);
            count_line = ($urandom_range(3) != 0);

            // Write ECC_INJECT and wait for its request
            expect_write(ADDR_ECC, data, $sformatf("ECC injection %0d, ECC_INJECT %h (%s)%s", n, data,
                                                   kind_name[kind], (done_after == 0) ? ", done held" : ""));
            if (kind != 2'd0) begin
                flagged++;
                ecc_launched = 1'b1;
                for (int i = 0; i < 2; i++) begin
                    ecc_expected[i].push_back({kind[1], data[13:8], data[5:0]});
                end
            end
            write(ADDR_ECC, data);
            wait_transfer();
            settle(1'b1, landed);
            for (int i = 0; i < 2; i++) begin
                if (ecc_expected[i].size() != 0) begin
                    fail($sformatf("%s, %s: the write raised no ecc_inject_request", stage, instance_name[i]));
                    ecc_expected[i].delete();
                end
            end

            // Read the flags back, cleared once the injection is done
            hclk_cycles(4);
            rdata = data;
            if (done_after != 0) begin
                rdata[17:16] = 2'd0;
            end
            expect_read(ADDR_ECC, rdata, $sformatf("%s, ECC_INJECT read back", stage));

            // Write a register with a copy
            pick = $urandom_range(5);
            if (pick < 5) begin
                case (target[pick])
                    ADDR_THROTTLE: data = {21'd0, 3'($urandom), 1'b0, 7'(1 + $urandom_range(126))};
                    ADDR_BASE_HI:  data = 32'($urandom_range(15));
                    ADDR_SIZE:     data = 32'(5 + $urandom_range(19));
                    ADDR_CTRL:     data = 32'h1;
                    default:       data = $urandom;
                endcase
                gated_writes += count_line;
                checked_write(target[pick], data, $sformatf("after ECC injection %0d, %s with the gated clock %s",
                                                            n, target_name[pick], count_line ? "running" : "stopped"));
            end
        end

        // Finish a held injection
        @(negedge mc_clk);
        count_line      = 1'b0;
        ecc_inject_done = 1'b1;
        @(negedge mc_clk);
        ecc_inject_done = 1'b0;
        mc_drift        = 0;
        done_after      = 1;
        mc_cycles(4);

        $display("%0t: ECC injection: %0d writes, %0d with a flag, requests %0d and %0d (ctrl_regs, delayed paths), %0d register writes with the gated clock running",
                 $time, count, flagged, ecc_requests[0], ecc_requests[1], gated_writes);
        $display("%0t: ECC injection: %0d requests applied an odd and %0d an even number of hclk edges after the launch",
                 $time, ecc_parity[1], ecc_parity[0]);
        if (ecc_parity[0] == 0 || ecc_parity[1] == 0) begin
            fail("ECC injection: the requests did not apply after both an odd and an even number of hclk edges");
        end
    endtask

    // Run the sequence
    int draws;
    int injections;
    int cut_count [2][2];
    int cut_new [2][2];
    int cut_faulty [2][2];

    initial begin
        logic [40:0] region;
        logic [11:0] target [5];
        string       target_name [5];
        bit          landed [2];

        target      = '{ADDR_THROTTLE, ADDR_BASE_LO, ADDR_BASE_HI, ADDR_SIZE, ADDR_CTRL};
        target_name = '{"THROTTLE", "REGION_BASE_LO", "REGION_BASE_HI", "REGION_SIZE", "CTRL"};
        if (!$value$plusargs("draws=%d", draws)) begin
            draws = 4;
        end
        if (!$value$plusargs("injections=%d", injections)) begin
            injections = 200;
        end

        // Start from both resets
        hclk_cycles(4);
        late_draw = 1;
        mc_cycles(32);
        hresetn  = 1'b1;
        mc_rst_n = 1'b1;
        hclk_cycles(6);
        powered = 1'b1;
        wait_transfer();
        for (int i = 0; i < 2; i++) begin
            region_now[i]    = {36'd0, 5'd24};
            throttle_now[i]  = '0;
        end
        expect_write(ADDR_STATUS, '0, "after both resets");
        settle(1'b1, landed);
        watching = 1'b1;
        $display("%0t: resets released, mc copies at their reset values", $time);

        // Write REGION_BASE_LO alone after hresetn
        checked_write(ADDR_BASE_LO, 32'hD71C_C0E0, "programming REGION_BASE_LO");
        checked_write(ADDR_BASE_HI, 32'h0000_000C, "programming REGION_BASE_HI");
        checked_write(ADDR_SIZE, 32'd16, "programming REGION_SIZE");
        checked_write(ADDR_THROTTLE, 32'h0000_0312, "programming THROTTLE");
        checked_write(ADDR_CTRL, 32'h1, "programming CTRL");
        stage = "hresetn alone after programming the region";
        pulse_hresetn();
        expect_read(ADDR_BASE_LO, 32'd0, "REGION_BASE_LO after hresetn");
        expect_read(ADDR_BASE_HI, 32'd0, "REGION_BASE_HI after hresetn");
        expect_read(ADDR_SIZE, 32'd24, "REGION_SIZE after hresetn");
        expect_read(ADDR_THROTTLE, 32'd0, "THROTTLE after hresetn");
        expect_read(ADDR_CTRL, 32'd0, "CTRL after hresetn");
        checked_write(ADDR_BASE_LO, 32'hD71C_C0E0, "first write after hresetn, REGION_BASE_LO alone");
        expect_read(ADDR_BASE_HI, 32'd0, "REGION_BASE_HI after REGION_BASE_LO alone");
        expect_read(ADDR_SIZE, 32'd24, "REGION_SIZE after REGION_BASE_LO alone");
        mc_cycles(60);
        checked_write(ADDR_BASE_HI, 32'h0000_000C, "first writes after hresetn, REGION_BASE_HI");
        checked_write(ADDR_SIZE, 32'd16, "first writes after hresetn, REGION_SIZE");
        checked_write(ADDR_THROTTLE, 32'h0000_0000, "first writes after hresetn, THROTTLE");
        checked_write(ADDR_CTRL, 32'h1, "first writes after hresetn, CTRL");
        $display("%0t: first writes after hresetn checked, region %s kept through hresetn and the writes after it",
                 $time, region_text(region_now[0]));

        // Write a new low word and size alone after hresetn
        pulse_hresetn();
        checked_write(ADDR_BASE_LO, 32'h0123_4560, "first write after hresetn, new REGION_BASE_LO alone");
        checked_write(ADDR_SIZE, 32'd9, "first writes after hresetn, new REGION_SIZE alone");
        mc_cycles(60);
        checked_write(ADDR_THROTTLE, 32'h0000_0244, "first writes after hresetn, THROTTLE after the region");
        $display("%0t: the new low word and size alone reached the copies, region %s", $time,
                 region_text(region_now[0]));

        // Cut writes with hresetn
        // Every other cut finds all registers written again since the last
        // hresetn, the rest find none written.
        for (int draw = 0; draw < draws; draw++) begin
            late_draw++;
            #1;
            for (int t = 0; t < 5; t++) begin
                int before_faulty [2][2];
                before_faulty = cut_faulty;
                for (int step = 0; step < 2 * SWEEP_STEPS; step++) begin
                    int          delay;
                    int          mode;
                    logic [31:0] data;
                    mode  = step % 2;
                    delay = -900 + 200 * (step / 2) + $urandom_range(100) - 50;
                    if (mode == 0) begin
                        checked_write(ADDR_BASE_LO, $urandom, "rewriting REGION_BASE_LO");
                        checked_write(ADDR_BASE_HI, $urandom, "rewriting REGION_BASE_HI");
                        checked_write(ADDR_SIZE, 5 + $urandom_range(19), "rewriting REGION_SIZE");
                        checked_write(ADDR_THROTTLE, {21'd0, 3'($urandom), 1'b0, 7'(1 + $urandom_range(126))},
                                      "rewriting THROTTLE");
                        checked_write(ADDR_CTRL, 32'h1, "rewriting CTRL");
                    end
                    case (target[t])
                        ADDR_THROTTLE: data = {21'd0, 3'($urandom), 1'b0, 7'(1 + $urandom_range(126))};
                        ADDR_BASE_LO:  data = $urandom;
                        ADDR_BASE_HI:  data = 32'(1 + $urandom_range(14));
                        ADDR_SIZE:     data = 32'(5 + $urandom_range(19));
                        default:       data = 32'h1;
                    endcase
                    // Keep a region write distinguishable from the copy it replaces
                    region = region_after(region_now[1], target[t], data);
                    if (target[t] != ADDR_THROTTLE && target[t] != ADDR_CTRL && region == region_now[1]) begin
                        data = data ^ 32'h1;
                    end
                    expect_write(target[t], data, $sformatf("cut write, draw %0d, %s with hresetn falling %0d ps after its address edge, %s",
                                                            draw, target_name[t], delay,
                                                            mode ? "nothing written since hresetn" : "all written since hresetn"));
                    cutting = 1 + mode;
                    cut_write(target[t], data, delay);
                    cutting = 0;
                    for (int i = 0; i < 2; i++) begin
                        cut_count[mode][i]++;
                        if (faulty[i]) begin
                            cut_faulty[mode][i]++;
                        end else if (region_of(i) !== region_now[i] || throttle_of(i) !== throttle_now[i]) begin
                            cut_new[mode][i]++;
                        end
                    end
                    settle(1'b0, landed);
                end
                $display("%0t: cut writes, draw %0d, %s: %0d cuts, %0d and %0d with faults (ctrl_regs, delayed paths)",
                         $time, draw, target_name[t], 2 * SWEEP_STEPS,
                         cut_faulty[0][0] + cut_faulty[1][0] - before_faulty[0][0] - before_faulty[1][0],
                         cut_faulty[0][1] + cut_faulty[1][1] - before_faulty[0][1] - before_faulty[1][1]);
            end
        end
        for (int mode = 0; mode < 2; mode++) begin
            for (int i = 0; i < 2; i++) begin
                $display("cut writes, %s, %s: %0d cuts, %0d left the new values, %0d the old ones, %0d a fault",
                         mode ? "nothing written since hresetn" : "all written since hresetn", instance_name[i],
                         cut_count[mode][i], cut_new[mode][i],
                         cut_count[mode][i] - cut_new[mode][i] - cut_faulty[mode][i], cut_faulty[mode][i]);
            end
        end

        inject_writes(injections);

        watching = 1'b0;
        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
            $fatal(1);
        end
    end

endmodule
