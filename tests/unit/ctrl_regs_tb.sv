// Register block testbench

`timescale 1ps/1ps

module ctrl_regs_tb;

    localparam int MC_RESET = 16;
    localparam int H_RESET  = 16;
    localparam int SWEEP    = 128;

    localparam logic [11:0] ADDR_ID       = 12'h000;
    localparam logic [11:0] ADDR_CTRL     = 12'h004;
    localparam logic [11:0] ADDR_STATUS   = 12'h008;
    localparam logic [11:0] ADDR_THROTTLE = 12'h00C;
    localparam logic [11:0] ADDR_BASE_LO  = 12'h010;
    localparam logic [11:0] ADDR_BASE_HI  = 12'h014;
    localparam logic [11:0] ADDR_SIZE     = 12'h018;
    localparam logic [11:0] ADDR_SNAPSHOT = 12'h01C;
    localparam logic [11:0] ADDR_ECC      = 12'h020;
    localparam logic [11:0] ADDR_COUNTER  = 12'h040;

    int h_half;
    int mc_half;

    logic hclk     = 1'b0;
    logic mc_clk   = 1'b0;
    logic hresetn  = 1'b0;
    logic mc_rst_n = 1'b0;

    // Clocks at unrelated phases
    initial begin
        h_half  = 1000;
        if (!$value$plusargs("mc_half_ps=%d", mc_half)) begin
            mc_half = 497;
        end
        mc_half = mc_half + $urandom_range(6);
        $display("ctrl_regs_tb: hclk period %0d ps, mc period %0d ps", 2 * h_half, 2 * mc_half);
        #($urandom_range(1999));
        forever begin
            #(h_half) hclk = ~hclk;
        end
    end

    initial begin
        #($urandom_range(999));
        forever begin
            #(mc_half) mc_clk = ~mc_clk;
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
    logic [35:0] region_base;
    logic [4:0]  region_size;
    logic        ecc_inject_request;
    logic [5:0]  ecc_inject_bit_a;
    logic [5:0]  ecc_inject_bit_b;
    logic        ecc_inject_double;
    logic        ecc_inject_done = 1'b0;
    logic        sweep_busy = 1'b1;
    logic        flush_stop;
    logic        flush_close;
    logic        flush_close_done = 1'b0;
    logic        flush_bins;
    logic        pipeline_idle;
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

    ctrl_regs dut (
        .hclk                    (hclk),
        .rst_h                   (rst_h),
        .rst_mc_in_h             (rst_mc_in_h),
        .hsel                    (hsel),
        .haddr                   (haddr),
        .htrans                  (htrans),
        .hwrite                  (hwrite),
        .hsize                   (hsize),
        .hwdata                  (hwdata),
        .hready                  (hreadyout),
        .hrdata                  (hrdata),
        .hreadyout               (hreadyout),
        .hresp                   (hresp),
        .mc_clk                  (mc_clk),
        .mc_gated_clk            (mc_gated_clk),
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
        .flush_stop              (flush_stop),
        .flush_close             (flush_close),
        .flush_close_done        (flush_close_done),
        .flush_bins              (flush_bins),
        .pipeline_idle           (pipeline_idle),
        .coal_idle               (coal_idle),
        .bins_empty              (bins_empty),
        .egress_idle             (egress_idle),
        .count_read0             (count_read0),
        .count_read1             (count_read1),
        .count_throttle_drop     (count_throttle_drop),
        .count_filter_drop       (count_filter_drop),
        .count_line              (count_line),
        .count_burst             (count_burst),
        .count_ecc_corrected     (count_ecc_corrected),
        .count_ecc_uncorrectable (count_ecc_uncorrectable),
        .active                  (active)
    );

    // Delay synchronizer bits by a cycle at random
    // A bit whose input changed less than 300 ps before the edge may be
    // put back to its old value in the first stage, as a late-resolving flop
    // would leave it, so the request, the acknowledge and the status reach
    // the other side in different cycles.
    int jitter_percent;

    initial begin
        if (!$value$plusargs("jitter=%d", jitter_percent)) begin
            jitter_percent = 25;
        end
    end

    `define CROSSING_JITTER(CLOCK, D, STAGE, WIDTH, NAME) \
        logic [WIDTH-1:0] NAME``_last = '0; \
        longint           NAME``_changed [WIDTH]; \
        logic [WIDTH-1:0] NAME``_before; \
        always @(D) begin \
            for (int b = 0; b < WIDTH; b++) begin \
                if (D[b] !== NAME``_last[b]) begin \
                    NAME``_changed[b] = $time; \
                end \
            end \
            NAME``_last = D; \
        end \
        always @(posedge CLOCK) begin \
            NAME``_before = STAGE; \
            #1; \
            for (int b = 0; b < WIDTH; b++) begin \
                if (STAGE[b] != NAME``_before[b] && $time - 1 - NAME``_changed[b] < 300 \
                    && $urandom_range(99) < jitter_percent) begin \
                    STAGE[b] = NAME``_before[b]; \
                end \
            end \
        end

    logic [0:0] request_crossing;
    logic [0:0] acknowledge_crossing;
    logic [3:0] status_crossing;
    logic [0:0] mc_reset_crossing;
    logic [0:0] h_reset_crossing;

    assign request_crossing     = dut.u_handshake.send_state_q[0];
    assign acknowledge_crossing = dut.u_handshake.acknowledge_q;
    assign status_crossing      = {dut.ecc_pending, dut.sweep_busy_seen, dut.flush_busy, dut.mc_enable};
    assign mc_reset_crossing    = rst_mc;
    assign h_reset_crossing     = rst_h;

    `CROSSING_JITTER(mc_clk, request_crossing, dut.u_handshake.u_sync_request.stage1_q, 1, request_jitter)
    `CROSSING_JITTER(hclk, acknowledge_crossing, dut.u_handshake.u_sync_acknowledge.stage1_q, 1, acknowledge_jitter)
    `CROSSING_JITTER(hclk, status_crossing, dut.u_sync_status.stage1_q, 4, status_jitter)
    `CROSSING_JITTER(hclk, mc_reset_crossing, u_reset.u_cross_mc_h.stage1_q, 1, mc_reset_jitter)
    `CROSSING_JITTER(mc_clk, h_reset_crossing, u_reset.u_cross_h_mc.stage1_q, 1, h_reset_jitter)

    int errors = 0;

    // Judge nothing before the resets have reached the flops
    // From a random start state the outputs are free until the reset
    // synchronizers have been clocked.
    logic powered = 1'b0;

    task automatic fail(input string message);
        if (!powered) begin
            return;
        end
        errors++;
        $display("%0t: ERROR %s", $time, message);
        if (errors > 20) begin
            $fatal(1, "too many errors");
        end
    endtask

    // Sweep after every mc reset
    int sweep_left = 0;

    always @(posedge mc_clk) begin
        if (rst_mc) begin
            sweep_busy <= 1'b1;
            sweep_left  = SWEEP;
        end else if (sweep_left > 0) begin
            sweep_left--;
            if (sweep_left == 0) begin
                sweep_busy <= 1'b0;
            end
        end
    end

    // Stub pipeline fed by FIFO reads
    // Records enter while read_enable is high and leave some cycles later,
    // so the flush has a pipeline to wait for.
    int          in_flight = 0;
    logic        traffic = 1'b0;
    int          pipeline_age [$];

    assign pipeline_idle = (in_flight == 0);

    always @(posedge mc_clk) begin
        for (int i = 0; i < pipeline_age.size(); i++) begin
            pipeline_age[i]--;
        end
        while (pipeline_age.size() > 0 && pipeline_age[0] <= 0) begin
            void'(pipeline_age.pop_front());
        end
        if (read_enable && traffic && !rst_mc) begin
            pipeline_age.push_back(3 + $urandom_range(12));
        end
        in_flight = pipeline_age.size();
    end

    // Stub units for the flush
    // Each step stays busy for a random time once its request is seen, and
    // the monitor checks that the steps come in order.
    int flush_phase = 0;
    int close_wait = 0;
    int coal_wait = 0;
    int bins_wait = 0;
    longint flushes_done = 0;

    always @(posedge mc_clk) begin
        if (rst_mc) begin
            flush_close_done <= 1'b0;
            coal_idle   <= 1'b1;
            bins_empty  <= 1'b1;
            egress_idle <= 1'b1;
            flush_phase  = 0;
        end else begin
            if (flush_stop && read_enable) begin
                fail("read_enable high during a flush");
            end
            case (flush_phase)
                0: begin
                    if (flush_stop) begin
                        flush_phase = 1;
                        coal_idle  <= 1'b0;
                        coal_wait   = 5 + $urandom_range(30);
                    end
                    if (flush_close || flush_bins) begin
                        fail("flush step without flush_stop");
                    end
                end
                1: begin
                    if (coal_wait > 0) begin
                        coal_wait--;
                        if (coal_wait == 0) begin
                            coal_idle <= 1'b1;
                        end
                    end
                    if (flush_close) begin
                        if (!pipeline_idle || !coal_idle) begin
                            fail("flush_close before the pipelines and coalescer were idle");
                        end
                        flush_phase = 2;
                        close_wait  = 64 + $urandom_range(70);
                    end
                    if (flush_bins) begin
                        fail("flush_bins before flush_close");
                    end
                end
                2: begin
                    if (!flush_close) begin
                        if (!flush_close_done) begin
                            fail("flush_close dropped before flush_close_done");
                        end
                        flush_close_done <= 1'b0;
                        flush_phase = 3;
                    end else if (close_wait > 0) begin
                        close_wait--;
                        if (close_wait == 0) begin
                            flush_close_done <= 1'b1;
                            coal_idle  <= 1'b0;
                            bins_empty <= 1'b0;
                            coal_wait   = 2 + $urandom_range(20);
                        end
                    end
                end
                3: begin
                    if (coal_wait > 0) begin
                        coal_wait--;
                        if (coal_wait == 0) begin
                            coal_idle <= 1'b1;
                        end
                    end
                    if (flush_bins) begin
                        if (!coal_idle) begin
                            fail("flush_bins before the coalescer was idle");
                        end
                        flush_phase = 4;
                        bins_wait   = 10 + $urandom_range(60);
                        egress_idle <= 1'b0;
                    end
                end
                4: begin
                    if (bins_wait > 0) begin
                        bins_wait--;
                        if (bins_wait == 0) begin
                            bins_empty  <= 1'b1;
                            egress_idle <= 1'b1;
                        end
                    end
                    if (!flush_stop) begin
                        if (!bins_empty || !egress_idle) begin
                            fail("flush ended before the bins and egress were empty");
                        end
                        flush_phase = 0;
                        flushes_done++;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // Stub coalescer for the injection
    int          inject_wait = 0;
    longint      injections = 0;
    logic [5:0]  expect_bit_a;
    logic [5:0]  expect_bit_b;
    logic        expect_double;

    always @(posedge mc_clk) begin
        ecc_inject_done <= 1'b0;
        if (ecc_inject_request) begin
            injections++;
            if (ecc_inject_bit_a !== expect_bit_a || ecc_inject_bit_b !== expect_bit_b
                || ecc_inject_double !== expect_double) begin
                fail($sformatf("injection bits a %0d b %0d double %b, expected %0d %0d %b",
                               ecc_inject_bit_a, ecc_inject_bit_b, ecc_inject_double,
                               expect_bit_a, expect_bit_b, expect_double));
            end
            inject_wait = 20 + $urandom_range(100);
        end else if (inject_wait > 0) begin
            inject_wait--;
            if (inject_wait == 0) begin
                ecc_inject_done <= 1'b1;
            end
        end
    end

    // Drive counter increments and keep the model
    logic        counting = 1'b0;
    longint      count_model [8];
    longint      snapshot_model [8];
    longint      snapshot_low [8];
    longint      snapshot_high [8];

    always @(negedge mc_clk) begin
        if (counting) begin
            count_read0             <= ($urandom_range(3) == 0);
            count_read1             <= ($urandom_range(3) == 0);
            count_throttle_drop     <= 2'($urandom_range(3));
            count_filter_drop       <= 2'($urandom_range(3));
            count_line              <= ($urandom_range(7) == 0);
            count_burst             <= ($urandom_range(31) == 0);
            count_ecc_corrected     <= ($urandom_range(7) == 0) ? 4'($urandom_range(8)) : 4'd0;
            count_ecc_uncorrectable <= ($urandom_range(15) == 0) ? 4'($urandom_range(8)) : 4'd0;
        end else begin
            count_read0             <= 1'b0;
            count_read1             <= 1'b0;
            count_throttle_drop     <= '0;
            count_filter_drop       <= '0;
            count_line              <= 1'b0;
            count_burst             <= 1'b0;
            count_ecc_corrected     <= '0;
            count_ecc_uncorrectable <= '0;
        end
    end

    // The counters add each increment one cycle after it arrives
    longint      increment_model [8];

    int copies_with_carry = 0;

    always @(posedge mc_clk) begin
        if (dut.apply && dut.snapshot_event && !rst_mc) begin
            for (int i = 0; i < 8; i++) begin
                snapshot_model[i] = count_model[i];
`ifdef CREEK_MSE_G12
                copies_with_carry += dut.u_counters.carry_q[i] | dut.u_counters.carry_upper_q[i];
`else
                copies_with_carry += dut.u_counters.carry_q[i];
`endif
            end
        end
        if (rst_mc) begin
            for (int i = 0; i < 8; i++) begin
                count_model[i] = 0;
                snapshot_model[i] = 0;
                increment_model[i] = 0;
            end
        end else begin
            for (int i = 0; i < 8; i++) begin
                count_model[i] += increment_model[i];
            end
            increment_model[0] = count_read0;
            increment_model[1] = count_read1;
            increment_model[2] = count_throttle_drop[0] + count_throttle_drop[1];
            increment_model[3] = count_filter_drop[0] + count_filter_drop[1];
            increment_model[4] = count_line;
            increment_model[5] = count_burst;
            increment_model[6] = count_ecc_corrected;
            increment_model[7] = count_ecc_uncorrectable;
        end
    end

    // Check the gate, the reset outputs and the enable
    always @(posedge mc_clk) begin
        if (rst_mc && !(active | rst_mc)) begin
            fail("register gate closed during reset");
        end
        if (!rst_mc && !rst_h_in_mc && read_enable !== (dut.mc_enable & !dut.sweep_busy_seen & !flush_stop)) begin
            fail("read_enable differs from enable, sweep and flush");
        end
    end

    always @(posedge hclk) begin
        if (rst_h && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
            fail("bus response during hresetn");
        end
    end

    // Check that STATUS shows the flush from its write to its end
    // The flag rises with the write of CTRL.flush and falls when the flush
    // on the mc side ends, and STATUS must read busy in every hclk cycle
    // between, whether or not a read lands there.
    logic flush_outstanding = 1'b0;
    logic flush_stop_before = 1'b0;

    always @(posedge hclk) begin
        if (flush_outstanding && !rst_h && !rst_mc_in_h && dut.u_ahb.status[0] !== 1'b1) begin
            fail("STATUS would read flush_busy 0 while the flush is outstanding");
        end
        if (dut.u_ahb.commit && dut.u_ahb.index_q == 5'd1 && hwdata[1] && !rst_h) begin
            flush_outstanding = 1'b1;
        end
    end

    always @(posedge mc_clk) begin
        if (flush_stop_before && !flush_stop || rst_mc) begin
            flush_outstanding = 1'b0;
        end
        flush_stop_before = flush_stop;
    end

    // Bus driver
    // A sequence runs back to back: the address phase of each transfer
    // overlaps the data phase of the one before.
    typedef struct {
        logic        write;
        logic [11:0] addr;
        logic [2:0]  size;
        logic [31:0] wdata;
        logic [31:0] rdata;
        logic        error;
        int          waits;
    } transfer_t;

    transfer_t sequence_ops [$];

    task automatic add(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                       input logic [2:0] size = 3'b010);
        transfer_t op;
        op.write = write;
        op.addr  = addr;
        op.size  = size;
        op.wdata = wdata;
        op.rdata = '0;
        op.error = 1'b0;
        op.waits = 0;
        sequence_ops.push_back(op);
    endtask

    task automatic run_sequence();
        int address_index;
        int data_index;
        int count;
        logic first_error_seen;

        count = sequence_ops.size();
        address_index = 0;
        data_index = -1;
        first_error_seen = 1'b0;
        @(negedge hclk);
        forever begin
            if (address_index < count) begin
                hsel   <= 1'b1;
                htrans <= 2'b10;
                haddr  <= sequence_ops[address_index].addr;
                hwrite <= sequence_ops[address_index].write;
                hsize  <= sequence_ops[address_index].size;
            end else begin
                hsel   <= 1'b0;
                htrans <= 2'b00;
            end
            if (data_index >= 0) begin
                hwdata <= sequence_ops[data_index].write ? sequence_ops[data_index].wdata : $urandom;
            end
            @(posedge hclk);
            if (hreadyout) begin
                if (data_index >= 0) begin
                    sequence_ops[data_index].rdata = hrdata;
                    sequence_ops[data_index].error = hresp;
                    if (hresp && !first_error_seen) begin
                        fail("error response without its first cycle");
                    end
                end
                first_error_seen = 1'b0;
                data_index = (address_index < count) ? address_index : -1;
                address_index++;
            end else if (data_index >= 0) begin
                sequence_ops[data_index].waits++;
                if (hresp) begin
                    first_error_seen = 1'b1;
                end
                if (sequence_ops[data_index].waits > 2000) begin
                    fail($sformatf("transfer to %h never completes", sequence_ops[data_index].addr));
                    data_index = -1;
                end
            end
            if (data_index < 0 && address_index >= count) begin
                break;
            end
            @(negedge hclk);
        end
        @(negedge hclk);
        hsel   <= 1'b0;
        htrans <= 2'b00;
    endtask

    task automatic write_word(input logic [11:0] addr, input logic [31:0] data, output int waits);
        sequence_ops.delete();
        add(1'b1, addr, data);
        run_sequence();
        waits = sequence_ops[0].waits;
        if (sequence_ops[0].error) begin
            fail($sformatf("write to %h answered with an error", addr));
        end
    endtask

    task automatic read_word(input logic [11:0] addr, output logic [31:0] data);
        sequence_ops.delete();
        add(1'b0, addr, '0);
        run_sequence();
        data = sequence_ops[0].rdata;
        if (sequence_ops[0].error) begin
            fail($sformatf("read of %h answered with an error", addr));
        end
    endtask

    task automatic write(input logic [11:0] addr, input logic [31:0] data);
        int waits;
        write_word(addr, data, waits);
    endtask

    task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
        logic [31:0] data;
        read_word(addr, data);
        if (data !== expected) begin
            fail($sformatf("%s: read %h from %h, expected %h", what, data, addr, expected));
        end
    endtask

    task automatic expect_error(input logic write, input logic [11:0] addr, input logic [2:0] size, input string what);
        sequence_ops.delete();
        add(write, addr, 32'hFFFF_FFFF, size);
        run_sequence();
        if (!sequence_ops[0].error) begin
            fail($sformatf("%s: no error response", what));
        end
        if (sequence_ops[0].waits != 1) begin
            fail($sformatf("%s: error response took %0d wait cycles", what, sequence_ops[0].waits));
        end
    endtask

    // Wait for the handshake to go quiet
    task automatic wait_transfer();
        logic [31:0] status;
        int polls;
        polls = 0;
        do begin
            read_word(ADDR_STATUS, status);
            polls++;
        end while (status[3] && polls < 200);
        if (status[3]) begin
            fail("register transfer never finished");
        end
    endtask

    // Poll STATUS until the flush is over
    task automatic wait_flush();
        logic [31:0] status;
        int polls;
        polls = 0;
        do begin
            read_word(ADDR_STATUS, status);
            polls++;
        end while (status[0] && polls < 2000);
        if (status[0]) begin
            fail("flush never finished");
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

    // Check the mc side copies
    task automatic expect_mc(input logic [6:0] level, input logic [2:0] shift, input logic [35:0] base,
                             input logic [4:0] size, input string what);
        if (throttle_level !== level || throttle_shift !== shift || region_base !== base || region_size !== size) begin
            fail($sformatf("%s: mc side holds level %0d shift %0d base %h size %0d", what,
                           throttle_level, throttle_shift, region_base, region_size));
        end
    endtask

    // Read and compare every counter
    task automatic check_snapshot(input string what, input logic exact);
        logic [31:0] low;
        logic [31:0] high;
        longint value;
        for (int i = 0; i < 8; i++) begin
            read_word(ADDR_COUNTER + 12'(8 * i), low);
            read_word(ADDR_COUNTER + 12'(8 * i + 4), high);
            value = {high[15:0], low};
            if (high[31:16] != 0) begin
                fail($sformatf("%s: counter %0d high word %h", what, i, high));
            end
            if (exact && value != snapshot_model[i]) begin
                fail($sformatf("%s: counter %0d reads %0d, expected %0d", what, i, value, snapshot_model[i]));
            end
            if (!exact && (value < snapshot_low[i] || value > snapshot_high[i])) begin
                fail($sformatf("%s: counter %0d reads %0d, outside %0d to %0d", what, i, value,
                               snapshot_low[i], snapshot_high[i]));
            end
        end
    endtask

    // Put a counter into a given state at a falling edge
    // The state goes straight into the counter registers, and the reference
    // takes the count that the state stands for, pending carries included.
    // +bad_carry_reference leaves the pending carries out of the reference, as
    // a copy that lost them would, and must fail.
    bit bad_carry_reference = 1'b0;
    bit stir_carries = 1'b0;
    int carries_stirred = 0;

    task automatic set_counter(input int i, input logic [11:0] low, input logic carry, input logic [19:0] middle,
                               input logic carry_upper, input logic [15:0] upper, input logic [3:0] increment);
`ifdef CREEK_MSE_G12
        dut.u_counters.low_q[i]         = low;
        dut.u_counters.carry_q[i]       = carry;
        dut.u_counters.middle_q[i]      = middle;
        dut.u_counters.carry_upper_q[i] = carry_upper;
        dut.u_counters.upper_q[i]       = upper;
`else
        dut.u_counters.low_q[i]         = low;
        dut.u_counters.carry_q[i]       = carry;
        dut.u_counters.high_q[i]        = {upper + 16'(carry_upper), middle};
`endif
        dut.u_counters.increment_q[i]   = increment;
        count_model[i] = longint'(low) + ((longint'(middle) + longint'(carry)) << 12)
                       + ((longint'(upper) + longint'(carry_upper)) << 32);
        if (bad_carry_reference) begin
            count_model[i] = longint'(low) + (longint'(middle) << 12) + (longint'(upper) << 32);
        end
        increment_model[i] = increment;
    endtask

    // Bring a counter just below a 2^32 boundary with a carry in a given place
    // 0: carry into bits 31:12 pending, bits 31:12 all ones, so it reaches bits 47:32 one edge later
    // 1: carry into bits 47:32 pending, bits 31:12 just turned over to zero
    // 2: no carry pending, and a waiting increment turns bits 31:0 over in the next edges
    // 3: no carry pending and nothing waiting
    // 4: carry into bits 31:12 pending, bits 31:12 anywhere
    task automatic load_near_boundary(input int i, input int carry_case);
        logic [15:0] upper;
        upper = 16'($urandom_range(16'hFFFC));
        case (carry_case)
            0: set_counter(i, 12'($urandom_range(12)), 1'b1, 20'hF_FFFF, 1'b0, upper, 4'd0);
            1: set_counter(i, 12'($urandom_range(12)), 1'b0, 20'h0_0000, 1'b1, upper, 4'd0);
            2: set_counter(i, 12'hFFF - 12'($urandom_range(3)), 1'b0, 20'hF_FFFF, 1'b0, upper, 4'd4 + 4'($urandom_range(11)));
            3: set_counter(i, 12'hFFF - 12'($urandom_range(3)), 1'b0, 20'hF_FFFF, 1'b0, upper, 4'd0);
            default: set_counter(i, 12'($urandom_range(12)), 1'b1, 20'($urandom), 1'b0, upper, 4'd0);
        endcase
    endtask

    // Keep making carries pending, leaving every count as it is, while the counters are read
    always @(negedge mc_clk) begin
        int i;
        if (stir_carries && !rst_mc && $urandom_range(1) == 0) begin
            i = $urandom_range(7);
`ifdef CREEK_MSE_G12
            if (!dut.u_counters.carry_q[i] && dut.u_counters.middle_q[i] != 0) begin
                dut.u_counters.middle_q[i] = dut.u_counters.middle_q[i] - 20'd1;
                dut.u_counters.carry_q[i]  = 1'b1;
                carries_stirred++;
            end else if (!dut.u_counters.carry_upper_q[i] && dut.u_counters.upper_q[i] != 0) begin
                dut.u_counters.upper_q[i]       = dut.u_counters.upper_q[i] - 16'd1;
                dut.u_counters.carry_upper_q[i] = 1'b1;
                carries_stirred++;
            end
`else
            if (!dut.u_counters.carry_q[i] && dut.u_counters.high_q[i] != 0) begin
                dut.u_counters.high_q[i]  = dut.u_counters.high_q[i] - 36'd1;
                dut.u_counters.carry_q[i] = 1'b1;
                carries_stirred++;
            end
`endif
        end
    end

    // Main sequence
    initial begin
        logic [31:0] data;
        int waits;
        logic [31:0] status;
        logic [6:0]  level;
        logic [2:0]  shift;
        logic [35:0] base;
        logic [4:0]  size;
        logic [4:0]  size_expected;

        expect_bit_a  = '0;
        expect_bit_b  = '0;
        expect_double = 1'b0;

        // Start from both resets
        hclk_cycles(4);
        powered = 1'b1;
        injections = 0;
        flushes_done = 0;
        mc_cycles(2 * MC_RESET);
        hresetn  = 1'b1;
        mc_rst_n = 1'b1;
        hclk_cycles(4);
        $display("%0t: resets released", $time);

        // Check the reset values
        read_word(ADDR_STATUS, status);
        if (status[2] !== 1'b1 || status[1] !== 1'b0) begin
            fail($sformatf("STATUS %h after reset, expected the sweep busy and the enable off", status));
        end
        expect_read(ADDR_ID, 32'h4352_4B01, "ID");
        expect_read(ADDR_CTRL, 32'd0, "CTRL after reset");
        expect_read(ADDR_THROTTLE, 32'd0, "THROTTLE after reset");
        expect_read(ADDR_BASE_LO, 32'd0, "REGION_BASE_LO after reset");
        expect_read(ADDR_BASE_HI, 32'd0, "REGION_BASE_HI after reset");
        expect_read(ADDR_SIZE, 32'd24, "REGION_SIZE after reset");
        expect_read(ADDR_SNAPSHOT, 32'd0, "SNAPSHOT read");
        expect_read(ADDR_ECC, 32'd0, "ECC_INJECT after reset");
        for (int i = 0; i < 16; i++) begin
            expect_read(ADDR_COUNTER + 12'(4 * i), 32'd0, "counter after reset");
        end
        mc_cycles(SWEEP + 10);
        wait_transfer();
        expect_read(ADDR_STATUS, 32'd0, "STATUS after the sweep");
        expect_mc(7'd0, 3'd0, 36'd0, 5'd24, "after reset");
        $display("%0t: reset values checked", $time);

        // Write every register
        for (int trial = 0; trial < 40; trial++) begin
            level = 7'($urandom);
            shift = 3'($urandom);
            base  = {4'($urandom), 32'($urandom)};
            size  = 5'($urandom);
            size_expected = (size < 5) ? 5'd5 : (size > 24) ? 5'd24 : size;
            write(ADDR_THROTTLE, {$urandom, shift, 1'b0, level} & 32'hFFFF_FFFF);
            write(ADDR_BASE_LO, base[31:0]);
            write(ADDR_BASE_HI, {28'($urandom), base[35:32]});
            write(ADDR_SIZE, {27'($urandom), size});
            expect_read(ADDR_THROTTLE, {21'd0, shift, 1'b0, level}, "THROTTLE");
            expect_read(ADDR_BASE_LO, base[31:0], "REGION_BASE_LO");
            expect_read(ADDR_BASE_HI, {28'd0, base[35:32]}, "REGION_BASE_HI");
            expect_read(ADDR_SIZE, {27'd0, size_expected}, "REGION_SIZE");
            wait_transfer();
            mc_cycles(2);
            expect_mc(level, shift, base, size_expected, $sformatf("register trial %0d", trial));
        end
        for (int value = 0; value < 32; value++) begin
            write(ADDR_SIZE, 32'(value));
            expect_read(ADDR_SIZE, (value < 5) ? 32'd5 : (value > 24) ? 32'd24 : 32'(value), "REGION_SIZE clamp");
        end
        $display("%0t: register writes and mc copies checked", $time);

        // Hold a write behind the handshake
        wait_transfer();
        sequence_ops.delete();
        add(1'b1, ADDR_THROTTLE, 32'h0000_0312);
        add(1'b1, ADDR_BASE_HI, {28'd0, base[35:32]});
        add(1'b1, ADDR_BASE_LO, 32'h1234_5678);
        add(1'b0, ADDR_BASE_LO, '0);
        run_sequence();
        if (sequence_ops[0].waits != 0 || sequence_ops[1].waits != 0 || sequence_ops[2].waits == 0
            || sequence_ops[3].rdata != 32'h1234_5678) begin
            fail($sformatf("back-to-back writes waited %0d, %0d and %0d cycles, read %h",
                           sequence_ops[0].waits, sequence_ops[1].waits, sequence_ops[2].waits,
                           sequence_ops[3].rdata));
        end
        $display("%0t: third write held for %0d hclk cycles during the handshake", $time, sequence_ops[2].waits);
        wait_transfer();
        mc_cycles(2);
        expect_mc(7'h12, 3'd3, {base[35:32], 32'h1234_5678}, 5'd24, "after the held write");

        // Answer bad accesses with errors
        for (int s = 0; s < 8; s++) begin
            if (s != 2) begin
                expect_error(1'b0, ADDR_THROTTLE, 3'(s), $sformatf("read of size %0d", s));
                expect_error(1'b1, ADDR_THROTTLE, 3'(s), $sformatf("write of size %0d", s));
            end
        end
        expect_error(1'b0, 12'h00E, 3'b010, "unaligned read");
        expect_error(1'b1, 12'h005, 3'b010, "unaligned write");
        expect_error(1'b0, 12'h024, 3'b010, "read of 0x024");
        expect_error(1'b0, 12'h03C, 3'b010, "read of 0x03C");
        expect_error(1'b0, 12'h080, 3'b010, "read of 0x080");
        expect_error(1'b1, 12'hFFC, 3'b010, "write to 0xFFC");
        expect_error(1'b1, ADDR_ID, 3'b010, "write to ID");
        expect_error(1'b1, ADDR_STATUS, 3'b010, "write to STATUS");
        expect_error(1'b1, ADDR_COUNTER, 3'b010, "write to a counter");
        expect_error(1'b1, ADDR_COUNTER + 12'h3C, 3'b010, "write to the last counter");
        expect_read(ADDR_THROTTLE, 32'h0000_0312, "THROTTLE after bad accesses");
        expect_read(ADDR_ID, 32'h4352_4B01, "ID after a write to it");
        sequence_ops.delete();
        add(1'b1, ADDR_CTRL, 32'h0, 3'b001);
        add(1'b0, ADDR_ID, '0);
        run_sequence();
        if (!sequence_ops[0].error || sequence_ops[1].error || sequence_ops[1].rdata != 32'h4352_4B01) begin
            fail("access right after an error response");
        end
        $display("%0t: error responses checked", $time);

        // Enable
        write(ADDR_CTRL, 32'h1);
        wait_transfer();
        hclk_cycles(4);
        expect_read(ADDR_STATUS, 32'h2, "STATUS with the enable on");
        if (read_enable !== 1'b1) begin
            fail("read_enable low with the enable on");
        end

        // Snapshot with quiet counters
        counting = 1'b1;
        traffic  = 1'b1;
        mc_cycles(3000);
        counting = 1'b0;
        mc_cycles(10);
        write_word(ADDR_SNAPSHOT, 32'h0, waits);
        if (waits == 0) begin
            fail("SNAPSHOT completed without wait states");
        end
        check_snapshot("quiet snapshot", 1'b1);
        $display("%0t: quiet snapshot checked, hreadyout low for %0d cycles", $time, waits);

        // Snapshot with running counters
        counting = 1'b1;
        for (int trial = 0; trial < 10; trial++) begin
            mc_cycles(200 + $urandom_range(500));
            for (int i = 0; i < 8; i++) begin
                snapshot_low[i] = count_model[i] + increment_model[i];
            end
            write_word(ADDR_SNAPSHOT, 32'h0, waits);
            for (int i = 0; i < 8; i++) begin
                snapshot_high[i] = count_model[i] + increment_model[i];
            end
            check_snapshot($sformatf("running snapshot %0d", trial), 1'b0);
            check_snapshot($sformatf("running snapshot %0d", trial), 1'b1);
        end
        $display("%0t: running snapshots checked", $time);

        // Snapshot while carries are pending, just below a 2^32 boundary
        // The counters are set at the falling edge ahead of the edge that
        // applies the snapshot, and read while further carries are pending.
        void'($value$plusargs("bad_carry_reference=%d", bad_carry_reference));
        counting = 1'b0;
        mc_cycles(10);
        for (int trial = 0; trial < 40; trial++) begin
            int carry_case;
            carry_case = trial % 5;
            fork
                write_word(ADDR_SNAPSHOT, 32'h0, waits);
                begin
                    do begin
                        @(negedge mc_clk);
                    end while (!(dut.u_handshake.request_seen && !dut.u_handshake.acknowledge_q
                                 && dut.snapshot_event && !rst_mc));
                    for (int i = 0; i < 8; i++) begin
                        load_near_boundary(i, carry_case);
                    end
                end
            join
`ifdef CREEK_MSE_G12
            if (dut.u_counters.copy_middle_q || dut.u_counters.copy_upper_q) begin
                fail($sformatf("carry case %0d: SNAPSHOT completed before the copy", carry_case));
            end
`endif
            stir_carries = 1'b1;
            check_snapshot($sformatf("snapshot with carry case %0d", carry_case), 1'b1);
            stir_carries = 1'b0;
            mc_cycles(4);
        end
        write_word(ADDR_SNAPSHOT, 32'h0, waits);
        check_snapshot("quiet snapshot after the carry cases", 1'b1);
        $display("%0t: snapshots with pending carries checked, %0d counters copied with a carry pending, %0d carries made pending during reads",
                 $time, copies_with_carry, carries_stirred);

        // Flush with a STATUS read right behind the write
        for (int trial = 0; trial < 12; trial++) begin
            mc_cycles($urandom_range(300));
            sequence_ops.delete();
            add(1'b1, ADDR_CTRL, 32'h3);
            add(1'b0, ADDR_STATUS, '0);
            add(1'b0, ADDR_CTRL, '0);
            run_sequence();
            if (sequence_ops[1].rdata[0] !== 1'b1) begin
                fail($sformatf("flush %0d: STATUS read behind the write shows flush_busy %b", trial,
                               sequence_ops[1].rdata[0]));
            end
            if (sequence_ops[2].rdata !== 32'h1) begin
                fail($sformatf("flush %0d: CTRL reads %h", trial, sequence_ops[2].rdata));
            end
            wait_flush();
            if (flush_stop || flush_phase != 0) begin
                fail($sformatf("flush %0d: STATUS shows done while the flush runs", trial));
            end
        end
        if (flushes_done != 12) begin
            fail($sformatf("%0d flushes ran, expected 12", flushes_done));
        end
        $display("%0t: %0d flushes checked", $time, flushes_done);

        // A flush written during a flush has no further effect
        write(ADDR_CTRL, 32'h3);
        hclk_cycles(20);
        write(ADDR_CTRL, 32'h3);
        wait_flush();
        hclk_cycles(20);
        if (flushes_done > 14 || flushes_done < 13) begin
            fail($sformatf("%0d flushes after a double flush write", flushes_done));
        end

        // Inject ECC errors
        for (int trial = 0; trial < 8; trial++) begin
            expect_bit_a  = 6'($urandom);
            expect_bit_b  = 6'($urandom);
            expect_double = trial[0];
            write(ADDR_ECC, {14'd0, trial[0], !trial[0], 2'd0, expect_bit_b, 2'd0, expect_bit_a});
            expect_read(ADDR_ECC, {14'd0, trial[0], !trial[0], 2'd0, expect_bit_b, 2'd0, expect_bit_a},
                        "ECC_INJECT while pending");
            mc_cycles(200);
            expect_read(ADDR_ECC, {16'd0, 2'd0, expect_bit_b, 2'd0, expect_bit_a}, "ECC_INJECT after use");
        end
        if (injections != 8) begin
            fail($sformatf("%0d injections, expected 8", injections));
        end
        write(ADDR_ECC, 32'h0000_0102);
        wait_transfer();
        mc_cycles(200);
        if (injections != 8) begin
            fail("injection without a flag");
        end
        $display("%0t: ECC injection checked", $time);

        // Reset the mc side alone in mid-traffic
        level = 7'h55;
        shift = 3'd5;
        base  = 36'h9_8765_4321;
        write(ADDR_THROTTLE, {21'd0, shift, 1'b0, level});
        write(ADDR_BASE_LO, base[31:0]);
        write(ADDR_BASE_HI, {28'd0, base[35:32]});
        write(ADDR_SIZE, 32'd17);
        write(ADDR_CTRL, 32'h1);
        wait_transfer();
        for (int trial = 0; trial < 6; trial++) begin
            mc_cycles(100 + $urandom_range(400));
            #($urandom_range(1999));
            mc_rst_n = 1'b0;
            if (trial % 3 == 1) begin
                // Write while the mc side is in reset
                hclk_cycles(4);
                level = 7'($urandom);
                write_word(ADDR_THROTTLE, {21'd0, shift, 1'b0, level}, waits);
                if (waits != 0) begin
                    fail($sformatf("write during the mc reset waited %0d cycles", waits));
                end
            end
            mc_cycles(MC_RESET);
            mc_rst_n = 1'b1;
            if (read_enable) begin
                fail("read_enable high right after the mc reset");
            end
            if (trial % 3 == 0) begin
                // Write in the first hclk cycle after the reset is seen to end
                @(negedge rst_mc_in_h);
                level = 7'($urandom);
                write(ADDR_THROTTLE, {21'd0, shift, 1'b0, level});
            end
            read_word(ADDR_THROTTLE, data);
            if (data != {21'd0, shift, 1'b0, level}) begin
                fail("THROTTLE lost by the mc reset");
            end
            mc_cycles(SWEEP + 20);
            wait_transfer();
            expect_mc(level, shift, base, 5'd17, $sformatf("replay after mc reset %0d", trial));
            expect_read(ADDR_STATUS, 32'h2, "STATUS after the replay");
            if (!read_enable) begin
                fail("read_enable low after the replay and the sweep");
            end
        end
        counting = 1'b0;
        mc_cycles(10);
        write_word(ADDR_SNAPSHOT, 32'h0, waits);
        check_snapshot("snapshot after the mc resets", 1'b1);
        $display("%0t: mc resets with replay checked", $time);

        // Reset the mc side during a transfer and during a snapshot
        for (int trial = 0; trial < 8; trial++) begin
            sequence_ops.delete();
            add(1'b1, (trial % 2 == 0) ? ADDR_BASE_LO : ADDR_SNAPSHOT, 32'h0BAD_F00D);
            fork
                run_sequence();
                begin
                    #(1000 + trial * 1300);
                    mc_rst_n = 1'b0;
                end
            join
            mc_cycles(MC_RESET);
            mc_rst_n = 1'b1;
            mc_cycles(SWEEP + 20);
            wait_transfer();
            if (trial % 2 == 0) begin
                base[31:0] = 32'h0BAD_F00D;
            end
            expect_mc(level, shift, base, 5'd17, $sformatf("mc reset during transfer %0d", trial));
            expect_read(ADDR_STATUS, 32'h2, "STATUS after a reset during a transfer");
        end
        $display("%0t: mc resets during transfers checked", $time);

        // Reset the hclk side alone
        #($urandom_range(1999));
        hresetn = 1'b0;
        hclk_cycles(H_RESET);
        hresetn = 1'b1;
        hclk_cycles(5);
        expect_read(ADDR_THROTTLE, 32'd0, "THROTTLE after hresetn");
        expect_read(ADDR_SIZE, 32'd24, "REGION_SIZE after hresetn");
        mc_cycles(10);
        if (read_enable || dut.mc_enable) begin
            fail("mc enable still set after hresetn");
        end
        expect_mc(level, shift, base, 5'd17, "mc copies after hresetn");
        expect_read(ADDR_STATUS, 32'd0, "STATUS after hresetn");
        write(ADDR_CTRL, 32'h1);
        wait_transfer();
        expect_mc(7'd0, 3'd0, base, 5'd17, "after the first write following hresetn");
        $display("%0t: hresetn alone checked", $time);

        // Reset the hclk side during transfers
        for (int trial = 0; trial < 6; trial++) begin
            sequence_ops.delete();
            add(1'b1, (trial % 2 == 0) ? ADDR_THROTTLE : ADDR_SNAPSHOT, 32'h0000_0577);
            fork
                run_sequence();
                begin
                    #(2000 + trial * 1700);
                    hresetn = 1'b0;
                end
            join
            hclk_cycles(H_RESET);
            hresetn = 1'b1;
            hclk_cycles(5);
            mc_cycles(4);
            if (read_enable || dut.mc_enable) begin
                fail("mc enable still set after hresetn during a transfer");
            end
            write(ADDR_THROTTLE, 32'h0000_0233);
            write(ADDR_CTRL, 32'h1);
            wait_transfer();
            expect_mc(7'h33, 3'd2, base, 5'd17, $sformatf("after hresetn during transfer %0d", trial));
            expect_read(ADDR_STATUS, 32'h2, "STATUS after hresetn during a transfer");
        end
        $display("%0t: hresetn during transfers checked", $time);

        // Both resets together
        #($urandom_range(1999));
        hresetn  = 1'b0;
        mc_rst_n = 1'b0;
        mc_cycles(2 * MC_RESET);
        hresetn  = 1'b1;
        mc_rst_n = 1'b1;
        mc_cycles(SWEEP + 20);
        wait_transfer();
        expect_mc(7'd0, 3'd0, 36'd0, 5'd24, "after both resets");
        expect_read(ADDR_STATUS, 32'd0, "STATUS after both resets");

        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $fatal(1, "BENCH FAIL (%0d errors)", errors);
        end
    end

    // Apply M103 of the grade's sign-off draw in control logic on request
    // +mutant_snapshot_upper never copies bits 47 to 32 of the burst counter (counter 5) into its
    // snapshot, which keeps them at their reset value of zero, as the draw's mutant does. No run at
    // the ports counts 2^32 bursts, so only the carry cases, which put the counters near that
    // boundary, can see it.
    initial begin
        if ($test$plusargs("mutant_snapshot_upper")) begin
            $display("control register bench: bits 47 to 32 of counter 5 never copied into its snapshot");
            force dut.u_counters.snapshot[5] = {16'd0, dut.u_counters.snapshot_q[5][31:0]};
        end
    end

endmodule
