// Lane FIFO power-up testbench

`timescale 1ps/1ps

module lane_power_up_tb;

    localparam int CREDITS     = 16;
    localparam int RESET_EDGES = 16;
    localparam int MC_RESUME   = 24;
    localparam int LANE_RESUME = 20;
    localparam int CREDIT_WAIT = 400;
    localparam int MC_ALONE    = 0;
    localparam int LANE_ALONE  = 1;
    localparam int BOTH        = 2;

    int trials;
    int lane_trials;
    int both_trials;
    int late_percent;
    int nominal_period;
    int lane_period;
    int mc_period;
    int lane_phase;
    int mc_phase;

    logic clocks_on = 1'b0;
    logic lane_clk  = 1'b0;
    logic mc_clk    = 1'b0;
    logic mc_rst_n   = 1'b0;
    logic lane_rst_n = 1'b1;

    logic        rst_lane;
    logic        rst_mc;
    logic        rst_mc_in_lane;
    logic        lane_valid = 1'b0;
    logic [47:0] lane_data  = '0;
    logic        test_mode  = 1'b0;
    logic        credit;
    logic [6:0]  sched_occupancy = '0;
    logic        read_enable = 1'b1;
    logic [6:0]  throttle_level = '0;
    logic [2:0]  throttle_shift = '0;
    logic [6:0]  throttle_release = '0;
    logic        throttle_held = 1'b0;
    logic        throttle_engaged;
    logic        rec_valid;
    logic [47:0] rec_data;
    logic        rec_ready = 1'b1;
    logic        fifo_active;
    logic        count_read;
    logic        count_throttle_drop;

    // Options
    initial begin
        if (!$value$plusargs("trials=%d", trials)) begin
            trials = 2000;
        end
        if (!$value$plusargs("lane_trials=%d", lane_trials)) begin
            lane_trials = 400;
        end
        if (!$value$plusargs("both_trials=%d", both_trials)) begin
            both_trials = 400;
        end
        if (!$value$plusargs("late=%d", late_percent)) begin
            late_percent = 25;
        end
        if (!$value$plusargs("period_ps=%d", nominal_period)) begin
`ifdef CREEK_MSE_G12
            nominal_period = 833;
`else
            nominal_period = 1000;
`endif
        end
    end

    // Clocks, stopped low between power-ups
    always begin
        wait (clocks_on);
        #(lane_phase);
        while (clocks_on) begin
            lane_clk = 1'b1;
            #(lane_period / 2);
            lane_clk = 1'b0;
            #(lane_period - lane_period / 2);
        end
    end

    always begin
        wait (clocks_on);
        #(mc_phase);
        while (clocks_on) begin
            mc_clk = 1'b1;
            #(mc_period / 2);
            mc_clk = 1'b0;
            #(mc_period - mc_period / 2);
        end
    end

    // Device, with the reset synchronizers of the chip
    reset_block u_reset (
        .mc_clk          (mc_clk),
        .lane0_clk       (lane_clk),
        .lane1_clk       (lane_clk),
        .hclk            (mc_clk),
        .mc_rst_n        (mc_rst_n),
        .lane0_rst_n     (lane_rst_n),
        .lane1_rst_n     (1'b1),
        .hresetn         (mc_rst_n),
        .rst_mc          (rst_mc),
        .rst_lane0       (rst_lane),
        .rst_lane1       (),
        .rst_h           (),
        .rst_mc_in_lane0 (rst_mc_in_lane),
        .rst_mc_in_lane1 (),
        .rst_mc_in_h     (),
        .rst_h_in_mc     ()
    );

    // Release 1.1 adds the throttle release ports, which connect by name
    // when present and are left over otherwise.
    lane_ingress #(
        .LANE (0)
    ) dut (
        .*
    );

    // Let a late-changing synchronizer input resolve either way
    // A first-stage bit whose input changed less than 300 ps before the edge
    // is put back to its old value at random, so the bits of one crossing can
    // arrive a cycle apart.
    `define LATE_RESOLVE(CLOCK, SOURCE, STAGE, WIDTH, NAME) \
        logic [WIDTH-1:0] NAME``_source = '0; \
        longint           NAME``_changed [WIDTH]; \
        logic [WIDTH-1:0] NAME``_old; \
        always @(SOURCE) begin \
            for (int b = 0; b < WIDTH; b++) begin \
                if (SOURCE[b] !== NAME``_source[b]) begin \
                    NAME``_changed[b] = $time; \
                end \
            end \
            NAME``_source = SOURCE; \
        end \
        always @(posedge CLOCK) begin \
            NAME``_old = STAGE; \
            #1; \
            for (int b = 0; b < WIDTH; b++) begin \
                if (STAGE[b] !== NAME``_old[b] && $time - 1 - NAME``_changed[b] < 300 \
                    && $urandom_range(99) < late_percent) begin \
                    STAGE[b] = NAME``_old[b]; \
                end \
            end \
        end

    logic [0:0] request_source;
    logic [0:0] stop_source;
    logic [0:0] reset_source;

    assign request_source = dut.lane_state_q[1];
    assign stop_source    = dut.read_state_q[0];
    assign reset_source   = rst_mc;

    `LATE_RESOLVE(mc_clk, dut.write_gray_q, dut.u_sync_write_pointer.stage1_q, 5, pointer_late)
    `LATE_RESOLVE(mc_clk, request_source, dut.u_sync_request.stage1_q, 1, request_late)
    `LATE_RESOLVE(lane_clk, stop_source, dut.u_sync_stop.stage1_q, 1, stop_late)
    `LATE_RESOLVE(lane_clk, reset_source, u_reset.u_cross_mc_lane0.stage1_q, 1, reset_late)

    // Trial state
    int          trial = 0;
    int          errors = 0;
    int          trial_errors = 0;
    int          failed_trials = 0;
    int          failed_cleared = 0;
    int          credits_back = 0;
    int          records_sent = 0;
    int          records_out = 0;
    longint      records_total = 0;
    logic        judging = 1'b0;
    logic [47:0] expect_out [$];
    string       start_text;

    task automatic fail(input string message);
        errors++;
        trial_errors++;
        if (errors <= 200) begin
            $display("%0t: ERROR trial %0d: %s [start %s]", $time, trial, message, start_text);
        end
    endtask

    // Check credits and records
    always @(posedge mc_clk) begin
        if (judging && credit) begin
            credits_back++;
            if (credits_back > records_sent) begin
                fail($sformatf("credit %0d with %0d records sent", credits_back, records_sent));
            end
        end
        if (judging && count_throttle_drop) begin
            fail("throttle drop with the throttle off");
        end
        if (judging && rec_valid && rec_ready) begin
            records_out++;
            if (expect_out.size() == 0) begin
                fail($sformatf("record %h was never sent", rec_data));
            end else if (rec_data !== expect_out[0]) begin
                fail($sformatf("record %h, expected %h", rec_data, expect_out[0]));
                void'(expect_out.pop_front());
            end else begin
                void'(expect_out.pop_front());
            end
        end
    end

    // Drive the mc side inputs
    always @(negedge mc_clk) begin
        rec_ready       <= ($urandom_range(99) < 85);
        sched_occupancy <= 7'($urandom_range(127));
    end

    // Put a power-up value into every register of the lane FIFO
    // The clocks are parked low, so nothing samples the values until the
    // next power-up starts them again.
    task automatic scramble();
        logic [1:0] value;

        dut.capture_valid_q = 1'($urandom);
        dut.capture_data_q  = {$urandom, 16'($urandom)};
        value = 2'($urandom);
        dut.lane_state_q[1:0] = value;
        dut.write_bin_q  = 5'($urandom);
        dut.write_gray_q = 5'($urandom);
        dut.u_sync_stop.stage1_q = 1'($urandom);
        dut.u_sync_stop.stage2_q = 1'($urandom);

        dut.u_sync_request.stage1_q = 1'($urandom);
        dut.u_sync_request.stage2_q = 1'($urandom);
        dut.u_sync_write_pointer.stage1_q = 5'($urandom);
        dut.u_sync_write_pointer.stage2_q = 5'($urandom);
        value = 2'($urandom);
        dut.read_state_q[1:0] = value;
        dut.read_bin_q  = 5'($urandom);
        dut.read_gray_q = 5'($urandom);
        dut.occupancy_q = 7'($urandom);
        dut.lfsr_q      = 16'($urandom);
        dut.rec_valid_q = 1'($urandom);
        dut.rec_data_q  = {$urandom, 16'($urandom)};
        dut.credit_q    = 1'($urandom);
        dut.drop_q      = 1'($urandom);

        {u_reset.u_sync_mc.release1_q, u_reset.u_sync_mc.release2_q} = 2'($urandom);
        {u_reset.u_sync_mc.hold1_q, u_reset.u_sync_mc.hold2_q}       = 2'($urandom);
        {u_reset.u_sync_lane0.release1_q, u_reset.u_sync_lane0.release2_q} = 2'($urandom);
        {u_reset.u_sync_lane0.hold1_q, u_reset.u_sync_lane0.hold2_q}       = 2'($urandom);
        {u_reset.u_cross_mc_lane0.stage1_q, u_reset.u_cross_mc_lane0.stage2_q} = 2'($urandom);
        {u_reset.u_sync_h.release1_q, u_reset.u_sync_h.release2_q} = 2'($urandom);
        {u_reset.u_sync_h.hold1_q, u_reset.u_sync_h.hold2_q}       = 2'($urandom);

        // Hold the release flops of a low pin cleared, as its asynchronous clear does from power-up
        if (!mc_rst_n) begin
            {u_reset.u_sync_mc.release1_q, u_reset.u_sync_mc.release2_q} = 2'b00;
            {u_reset.u_sync_h.release1_q, u_reset.u_sync_h.release2_q}   = 2'b00;
        end
        if (!lane_rst_n) begin
            {u_reset.u_sync_lane0.release1_q, u_reset.u_sync_lane0.release2_q} = 2'b00;
        end

        // Restart the device's own checks, which wait for a full reset
        dut.lane_reset_history = '0;
        dut.lane_reset_acted   = 1'b0;
        dut.mc_reset_history   = '0;
        dut.mc_reset_acted     = 1'b0;
    endtask

    logic scramble_entries = 1'b0;

    for (genvar i = 0; i < 16; i++) begin : g_scramble
        always @(posedge scramble_entries) begin
            dut.g_entry[i].data_q = {$urandom, 16'($urandom)};
        end
    end

    // Start in a lane state and write pointer that could keep the lane dead
    // The lane reset synchronizer is released, and the mc reset is already
    // asserted and held in the lane-domain crossing, so the clear trigger is
    // high from the first lane edge on.
    task automatic hold_clear_trigger(input logic [1:0] lane_state, input logic [4:0] pointer);
        dut.lane_state_q[1:0] = lane_state;
        dut.write_bin_q  = pointer;
        dut.write_gray_q = pointer ^ (pointer >> 1);
        {u_reset.u_sync_lane0.release1_q, u_reset.u_sync_lane0.release2_q} = 2'b11;
        {u_reset.u_sync_lane0.hold1_q, u_reset.u_sync_lane0.hold2_q}       = 2'b00;
        {u_reset.u_sync_mc.hold1_q, u_reset.u_sync_mc.hold2_q}             = 2'b11;
        {u_reset.u_cross_mc_lane0.stage1_q, u_reset.u_cross_mc_lane0.stage2_q} = 2'b11;
    endtask

    function automatic string describe();
        return $sformatf("lane state %b, write %0d/gray %b, stop sync %b%b, read state %b, read %0d, request sync %b%b, pointer sync %b/%b, lane reset sync %b%b%b%b, mc-in-lane %b%b",
                         dut.lane_state_q, dut.write_bin_q, dut.write_gray_q,
                         dut.u_sync_stop.stage1_q, dut.u_sync_stop.stage2_q,
                         dut.read_state_q, dut.read_bin_q,
                         dut.u_sync_request.stage1_q, dut.u_sync_request.stage2_q,
                         dut.u_sync_write_pointer.stage1_q, dut.u_sync_write_pointer.stage2_q,
                         u_reset.u_sync_lane0.release1_q, u_reset.u_sync_lane0.release2_q,
                         u_reset.u_sync_lane0.hold1_q, u_reset.u_sync_lane0.hold2_q,
                         u_reset.u_cross_mc_lane0.stage1_q, u_reset.u_cross_mc_lane0.stage2_q);
    endfunction

    // Hold a reset pin low for its minimum or longer, then release it off the edge
    task automatic mc_pin_cycle(input int extra);
        repeat (RESET_EDGES + extra) @(posedge mc_clk);
        #($urandom_range(mc_period - 1));
        mc_rst_n = 1'b1;
        repeat (MC_RESUME - 1) @(posedge lane_clk);
    endtask

    task automatic lane_pin_cycle(input int extra);
        repeat (RESET_EDGES + extra) @(posedge lane_clk);
        #($urandom_range(lane_period - 1));
        lane_rst_n = 1'b1;
        repeat (LANE_RESUME - 1) @(posedge lane_clk);
    endtask

    // Check the empty FIFO after the resume edge
    task automatic check_resume();
        if (dut.lane_state_q != 2'b00) begin
            fail($sformatf("lane side in state %b, not accepting, after the resume edge", dut.lane_state_q));
        end
        if (dut.read_state_q != 2'b00 || dut.write_gray_q != 0 || dut.write_bin_q != 0
            || dut.read_bin_q != 0 || dut.not_empty) begin
            fail($sformatf("FIFO not empty after the resume edge (read state %b, write %0d, read %0d)",
                           dut.read_state_q, dut.write_bin_q, dut.read_bin_q));
        end
        if (credits_back != 0 || records_out != 0) begin
            fail("credit or record before the first record was sent");
        end
    endtask

    // Send a batch against the credits and wait for them all
    // The first record of batch 0 is on the pins for the resume edge.
    task automatic send_batch(input int batch);
        int waited;
        int target;

        target = records_sent + CREDITS;
        @(negedge lane_clk);
        for (int n = 0; n < CREDITS; n++) begin
            lane_valid = 1'b1;
            lane_data  = {16'(trial), 8'(batch), 24'(records_sent)};
            expect_out.push_back(lane_data);
            records_sent++;
            @(negedge lane_clk);
            if (batch == 0 && n == 0) begin
                check_resume();
            end
        end
        lane_valid = 1'b0;
        lane_data  = {$urandom, 16'($urandom)};

        waited = 0;
        while (credits_back < target && waited < CREDIT_WAIT) begin
            @(negedge mc_clk);
            waited++;
        end
        repeat (20) @(negedge mc_clk);
        if (credits_back != target) begin
            fail($sformatf("batch %0d: %0d of %0d credits returned", batch,
                           CREDITS - (target - credits_back), CREDITS));
        end
        if (expect_out.size() != 0) begin
            fail($sformatf("batch %0d: %0d records not read", batch, expect_out.size()));
        end
    endtask

    // Run one power-up
    // The clocks start at random phases and periods, with every register at
    // the value given by scramble and the chosen start, and the pins low as
    // the kind of trial says.
    task automatic power_up(input int kind, input int start);
        int   mc_extra;
        int   lane_extra;

        clocks_on = 1'b0;
        judging   = 1'b0;
        #(4 * nominal_period);

        // Assert the pins before the state appears
        mc_rst_n   = (kind == LANE_ALONE);
        lane_rst_n = (kind == MC_ALONE);
        lane_valid = 1'b0;
        scramble();
        scramble_entries = 1'b1;
        #1;
        scramble_entries = 1'b0;
        if (start >= 0) begin
            hold_clear_trigger(2'(start / 32), 5'(start % 32));
        end
        start_text = describe();

        lane_period = nominal_period - 8 + $urandom_range(16);
        mc_period   = nominal_period - 8 + $urandom_range(16);
        lane_phase  = $urandom_range(nominal_period);
        mc_phase    = $urandom_range(nominal_period);
        trial_errors = 0;
        credits_back = 0;
        records_sent = 0;
        records_out  = 0;
        expect_out.delete();
        mc_extra   = ($urandom_range(3) == 0) ? $urandom_range(20) : 0;
        lane_extra = ($urandom_range(3) == 0) ? $urandom_range(20) : 0;
        #1;
        clocks_on = 1'b1;

        // Judge outputs from the third mc edge of the mc reset, or from the lane pin's release
        fork
            if (kind != LANE_ALONE) begin
                repeat (3) @(posedge mc_clk);
                #1;
                judging = 1'b1;
            end
            if (kind != LANE_ALONE) begin
                mc_pin_cycle(mc_extra);
            end
            if (kind != MC_ALONE) begin
                lane_pin_cycle(lane_extra);
                judging = 1'b1;
            end
        join

        send_batch(0);
        if (trial_errors == 0) begin
            send_batch(1);
        end
        if (trial_errors == 0 && dut.write_gray_q != dut.read_gray_q) begin
            fail("pointers differ after the drain");
        end

        records_total += records_out;
        if (trial_errors != 0) begin
            failed_trials++;
            if (start >= 0 && start / 32 == 3) begin
                failed_cleared++;
            end
        end
    endtask

    // Main sequence
    initial begin
        int total;
        int start;
        int kind;

        #1;
        total = 128 + trials + lane_trials + both_trials;
        $display("lane_power_up_tb: %0d ps nominal, %0d power-ups (128 chosen starts, %0d random with the mc reset alone, %0d with the lane reset alone, %0d with both), late resolution %0d%%",
                 nominal_period, total, trials, lane_trials, both_trials, late_percent);

        for (trial = 0; trial < total; trial++) begin
            if (trial < 128) begin
                start = trial;
                kind  = MC_ALONE;
            end else begin
                start = -1;
                if (trial < 128 + trials) begin
                    kind = MC_ALONE;
                end else if (trial < 128 + trials + lane_trials) begin
                    kind = LANE_ALONE;
                end else begin
                    kind = BOTH;
                end
            end
            power_up(kind, start);
            if (trial % 50 == 49 || trial == 127 || trial == total - 1) begin
                $display("%0t: %0d power-ups done, %0d failed", $time, trial + 1, failed_trials);
            end
        end

        $display("records delivered %0d", records_total);
        $display("failed power-ups: %0d of %0d, %0d of them from the chosen starts in the cleared state",
                 failed_trials, total, failed_cleared);
        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $fatal(1, "BENCH FAIL (%0d errors in %0d power-ups)", errors, failed_trials);
        end
    end

endmodule
