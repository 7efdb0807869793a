// Lane ingress testbench

`timescale 1ps/1ps

module lane_ingress_tb #(
    parameter int LANE = 1
);

    localparam logic [15:0] SEED = (LANE == 0) ? 16'hACE1 : 16'h5A3C;
    localparam int CREDITS       = 16;
    localparam int LANE_RESET    = 16;
    localparam int MC_RESET      = 16;
    localparam int LANE_RESUME   = 20;
    localparam int MC_RESUME     = 24;

    int trials;
    int lane_half;
    int mc_half;
    int jitter_percent;

    logic lane_clk = 1'b0;
    logic mc_clk   = 1'b0;
    logic lane_rst_n = 1'b0;
    logic mc_rst_n   = 1'b0;

    logic        lane_valid = 1'b0;
    logic [47:0] lane_data  = '0;
    logic [6:0]  sched_occupancy = '0;
    logic        read_enable = 1'b0;
    logic [6:0]  throttle_level = '0;
    logic [2:0]  throttle_shift = '0;
    logic        rec_ready = 1'b0;

    logic        rst_mc;
    logic        rst_lane;
    logic        rst_mc_in_lane;
    logic        lane_credit;
    logic        rec_valid;
    logic [47:0] rec_data;
    logic        fifo_active;
    logic        count_read;
    logic        count_throttle_drop;

    // Clocks at unrelated phases
    initial begin
        if (!$value$plusargs("trials=%d", trials)) begin
            trials = 240;
        end
        if (!$value$plusargs("jitter=%d", jitter_percent)) begin
            jitter_percent = 25;
        end
        lane_half = 497 + $urandom_range(6);
        mc_half   = 500;
        $display("lane_ingress_tb: lane %0d, lane period %0d ps, mc period %0d ps, %0d trials, jitter %0d%%",
                 LANE, 2 * lane_half, 2 * mc_half, trials, jitter_percent);
    end

    initial begin
        #($urandom_range(999));
        forever begin
            #(lane_half) lane_clk = ~lane_clk;
        end
    end

    initial begin
        #($urandom_range(999));
        forever begin
            #(mc_half) mc_clk = ~mc_clk;
        end
    end

    // Device
    reset_block u_reset (
        .mc_clk          (mc_clk),
        .lane0_clk       (lane_clk),
        .lane1_clk       (lane_clk),
        .hclk            (mc_clk),
        .mc_rst_n        (mc_rst_n),
        .lane0_rst_n     (1'b1),
        .lane1_rst_n     (lane_rst_n),
        .hresetn         (1'b1),
        .rst_mc          (rst_mc),
        .rst_lane0       (),
        .rst_lane1       (rst_lane),
        .rst_h           (),
        .rst_mc_in_lane0 (),
        .rst_mc_in_lane1 (rst_mc_in_lane),
        .rst_mc_in_h     (),
        .rst_h_in_mc     ()
    );

    lane_ingress #(
        .LANE (LANE)
    ) dut (
        .lane_clk            (lane_clk),
        .rst_lane            (rst_lane),
        .rst_mc_in_lane      (rst_mc_in_lane),
        .lane_valid          (lane_valid),
        .lane_data           (lane_data),
        .mc_clk              (mc_clk),
        .rst_mc              (rst_mc),
        .test_mode           (1'b0),
        .credit              (lane_credit),
        .sched_occupancy     (sched_occupancy),
        .read_enable         (read_enable),
        .throttle_level      (throttle_level),
        .throttle_shift      (throttle_shift),
        .rec_valid           (rec_valid),
        .rec_data            (rec_data),
        .rec_ready           (rec_ready),
        .fifo_active         (fifo_active),
        .count_read          (count_read),
        .count_throttle_drop (count_throttle_drop)
    );

    // Delay synchronizer bits by a cycle at random
    // A bit whose input changed less than 300 ps before the edge may be
    // put back to its old value in the first stage, as a late-resolving flop
    // would leave it. So the bits of one pointer, the request and the stop
    // reach the other side in different cycles.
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
    logic [0:0] stop_crossing;
    logic [0:0] reset_crossing;

    assign request_crossing = dut.lane_state_q[1];
    assign stop_crossing    = dut.read_state_q[0];
    assign reset_crossing   = rst_mc;

    `CROSSING_JITTER(mc_clk, dut.write_gray_q, dut.u_sync_write_pointer.stage1_q, 5, pointer_jitter)
    `CROSSING_JITTER(mc_clk, request_crossing, dut.u_sync_request.stage1_q, 1, request_jitter)
    `CROSSING_JITTER(lane_clk, stop_crossing, dut.u_sync_stop.stage1_q, 1, stop_jitter)
    `CROSSING_JITTER(lane_clk, reset_crossing, u_reset.u_cross_mc_lane1.stage1_q, 1, reset_jitter)

    // Sender and reference state
    int          credits = 0;
    logic        sending = 1'b0;
    int          send_percent = 90;
    int          serial = 0;
    int          epoch = 0;
    logic        in_window = 1'b0;
    logic        reset_pin_low = 1'b1;
    logic        mc_reset_seen = 1'b0;
    int          errors = 0;
    logic [47:0] fifo_model [$];
    logic [47:0] expect_out [$];
    logic [15:0] lfsr_model = SEED;
    logic [6:0]  occupancy_seen [2];
    logic [6:0]  level_seen;
    logic [2:0]  shift_seen;
    longint      records_sent = 0;
    longint      records_out = 0;
    longint      drops_seen = 0;
    longint      credits_seen = 0;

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

    // Send records against credits
    // While a reset pin is low the sender goes on with the credits it has
    // left. Those records may be lost, so they never count as sent, but they
    // must never come out after the reset has completed. Between the release
    // and the resume edge the sender stays quiet.
    always @(negedge lane_clk) begin
        if (sending && credits > 0 && $urandom_range(99) < send_percent) begin
            lane_valid <= 1'b1;
            lane_data  <= {8'(epoch), 40'(serial)};
            fifo_model.push_back({8'(epoch), 40'(serial)});
            serial++;
            records_sent++;
            credits--;
        end else if (reset_pin_low && credits > 0 && $urandom_range(1) == 0) begin
            lane_valid <= 1'b1;
            lane_data  <= {8'hEE, 40'(serial)};
            fifo_model.push_back({8'hEE, 40'(serial)});
            serial++;
            credits--;
        end else begin
            lane_valid <= 1'b0;
            lane_data  <= {$urandom, 16'($urandom)};
        end
    end

    // Drive the mc side inputs
    int enable_hold = 0;

    always @(negedge mc_clk) begin
        rec_ready       <= ($urandom_range(99) < 85);
        sched_occupancy <= 7'($urandom_range(127));
        if (enable_hold > 0) begin
            enable_hold--;
        end else if ($urandom_range(999) < 8) begin
            read_enable <= !read_enable || ($urandom_range(3) == 0);
            enable_hold  = read_enable ? $urandom_range(60) : $urandom_range(400);
        end
    end

    // Check credits, throttle and records
    always @(posedge mc_clk) begin
        logic        drop_model;
        logic [6:0]  mask;
        logic [47:0] head;
        if (lane_credit) begin
            credits_seen++;
            if (fifo_model.size() == 0) begin
                fail("credit without a record in the FIFO");
            end else begin
                head = fifo_model.pop_front();
                mask = 7'((8'd1 << shift_seen) - 8'd1);
                drop_model = (shift_seen != 0) && (occupancy_seen[1] > level_seen)
                             && ((lfsr_model[6:0] & mask) != 0);
                lfsr_model = {lfsr_model[14:0], lfsr_model[15] ^ lfsr_model[13] ^ lfsr_model[12] ^ lfsr_model[10]};
                if (count_throttle_drop !== drop_model) begin
                    fail($sformatf("throttle drop %b, model %b", count_throttle_drop, drop_model));
                end
                if (drop_model) begin
                    drops_seen++;
                end else begin
                    expect_out.push_back(head);
                end
            end
            if (!in_window) begin
                credits++;
                if (credits > CREDITS) begin
                    fail("more credits returned than records read");
                end
            end
        end else if (count_throttle_drop) begin
            fail("throttle drop without a read");
        end
        if (count_read !== lane_credit) begin
            fail("read count differs from the credit");
        end

        // Nothing leaves between an mc reset and the next epoch
        if (mc_reset_seen && in_window && (lane_credit || rec_valid)) begin
            fail("credit or record after the mc reset and before the resume edge");
        end
        if (rst_mc && in_window) begin
            mc_reset_seen = 1'b1;
        end
        if (!in_window) begin
            mc_reset_seen = 1'b0;
        end

        if (rec_valid && rec_ready) begin
            records_out++;
            if (in_window) begin
                while (expect_out.size() > 0 && expect_out[0] != rec_data) begin
                    void'(expect_out.pop_front());
                end
            end
            if (expect_out.size() == 0) begin
                fail($sformatf("record %h was never sent or is stale", rec_data));
            end else if (expect_out[0] != rec_data) begin
                fail($sformatf("record %h, expected %h", rec_data, expect_out[0]));
                void'(expect_out.pop_front());
            end else begin
                void'(expect_out.pop_front());
            end
        end

        if (!rst_mc && !fifo_active && (rec_valid || dut.running && dut.not_empty)) begin
            fail("fifo_active low with a record waiting");
        end

        occupancy_seen[1] = occupancy_seen[0];
        occupancy_seen[0] = sched_occupancy;
        level_seen = throttle_level;
        shift_seen = throttle_shift;
    end

    // Measure the clear
    int lane_edges_since_release = 0;
    int release_kind = 0;
    int worst_lane_resume = 0;
    int worst_mc_resume = 0;

    always @(posedge lane_clk) begin
        if (release_kind != 0) begin
            lane_edges_since_release++;
            if (dut.lane_state_q == 2'b00 && !rst_lane && !rst_mc_in_lane && !rst_mc) begin
                if (release_kind == 1 && lane_edges_since_release > worst_lane_resume) begin
                    worst_lane_resume = lane_edges_since_release;
                end
                if (release_kind == 2 && lane_edges_since_release > worst_mc_resume) begin
                    worst_mc_resume = lane_edges_since_release;
                end
                release_kind = 0;
            end
        end
    end

    // Wait for clock edges
    // Both waits end on a falling edge, so that inputs changed after them
    // never race the rising edge that samples them.
    task automatic lane_cycles(input int count);
        repeat (count) @(posedge lane_clk);
        @(negedge lane_clk);
    endtask

    task automatic mc_cycles(input int count);
        repeat (count) @(posedge mc_clk);
        @(negedge mc_clk);
    endtask

    // Check that the FIFO is empty on both sides
    task automatic check_empty(input string when);
        if (dut.lane_state_q != 2'b00) begin
            fail($sformatf("%s: lane side not accepting", when));
        end
        if (dut.write_bin_q != 0 || dut.write_gray_q != 0) begin
            fail($sformatf("%s: write pointer %0d not cleared", when, dut.write_bin_q));
        end
        if (dut.read_state_q != 2'b00 || dut.read_bin_q != 0 || dut.not_empty) begin
            fail($sformatf("%s: read side not empty and running", when));
        end
    endtask

    // Run one reset in mid-traffic
    // kind 0 is the lane reset, 1 the mc reset, 2 both with an offset.
    task automatic reset_trial(input int trial, input int kind);
        int lane_length;
        int mc_length;
        int offset;
        int extra;

        int lane_resume;
        int mc_resume;

        // Use the minimum length, longer ones, and pulses below the minimum
        // Below the minimum the clear must still be clean, but it may end
        // later than the resume figure, so the sender waits longer.
        lane_length = (trial % 4 == 0) ? LANE_RESET : LANE_RESET + $urandom_range(40);
        mc_length   = (trial % 4 == 0) ? MC_RESET : MC_RESET + $urandom_range(40);
        lane_resume = LANE_RESUME;
        mc_resume   = MC_RESUME;
        if (trial % 4 == 3) begin
            lane_length = 1 + $urandom_range(LANE_RESET - 2);
            mc_length   = 1 + $urandom_range(MC_RESET - 2);
            lane_resume = 3 * LANE_RESUME;
            mc_resume   = 3 * MC_RESUME;
        end
        offset = (trial * 97) % 1000;

        @(posedge lane_clk);
        #(offset);
        sending   = 1'b0;
        in_window = 1'b1;
        reset_pin_low = 1'b1;
        if (kind == 0 || kind == 2) begin
            lane_rst_n = 1'b0;
        end
        if (kind == 1) begin
            mc_rst_n = 1'b0;
        end
        if (kind == 2) begin
            extra = $urandom_range(8);
            #(extra * 331);
            mc_rst_n = 1'b0;
        end

        if (kind == 0) begin
            lane_cycles(lane_length);
            lane_rst_n = 1'b1;
            reset_pin_low = 1'b0;
            release_kind = (trial % 4 == 3) ? 3 : 1;
            lane_edges_since_release = 0;
            lane_cycles(lane_resume);
        end else if (kind == 1) begin
            mc_cycles(mc_length);
            mc_rst_n = 1'b1;
            reset_pin_low = 1'b0;
            release_kind = (trial % 4 == 3) ? 3 : 2;
            lane_edges_since_release = 0;
            lane_cycles(mc_resume);
        end else begin
            lane_cycles(lane_length);
            lane_rst_n = 1'b1;
            #($urandom_range(3000));
            mc_cycles(mc_length);
            mc_rst_n = 1'b1;
            reset_pin_low = 1'b0;
            release_kind = (trial % 4 == 3) ? 3 : 2;
            lane_edges_since_release = 0;
            lane_cycles(mc_resume);
        end

        if (release_kind != 0) begin
            fail($sformatf("trial %0d: lane side not accepting %0d lane edges after the release",
                           trial, kind == 0 ? lane_resume : mc_resume));
            release_kind = 0;
        end

        // Start the next epoch at the first allowed edge
        // After an mc reset the read register and everything past it are
        // gone, and the LFSR starts again from its seed.
        @(negedge lane_clk);
        check_empty($sformatf("trial %0d", trial));
        fifo_model.delete();
        if (kind != 0) begin
            expect_out.delete();
            lfsr_model = SEED;
        end
        epoch++;
        credits   = CREDITS;
        in_window = 1'b0;
        sending   = 1'b1;
        send_percent = 100;
    endtask

    // Drain and compare at the end
    task automatic drain(input string when);
        sending = 1'b0;
        enable_hold = 100000;
        read_enable = 1'b1;
        mc_cycles(200);
        if (fifo_model.size() != 0 || expect_out.size() != 0) begin
            fail($sformatf("%s: %0d records left in the FIFO, %0d not delivered", when,
                           fifo_model.size(), expect_out.size()));
        end
        if (credits != CREDITS) begin
            fail($sformatf("%s: sender holds %0d credits after the drain", when, credits));
        end
        enable_hold = 0;
    endtask

    // Main sequence
    initial begin
        int kind;

        lane_rst_n = 1'b0;
        mc_rst_n   = 1'b0;
        in_window  = 1'b1;
        mc_cycles(4);
        powered = 1'b1;
        mc_cycles(MC_RESET);
        lane_rst_n = 1'b1;
        mc_rst_n   = 1'b1;
        reset_pin_low = 1'b0;
        lane_cycles(MC_RESUME);
        check_empty("power-up");
        fifo_model.delete();
        expect_out.delete();
        in_window = 1'b0;
        credits   = CREDITS;
        sending   = 1'b1;
        read_enable = 1'b1;
        $display("%0t: reset done, traffic starts", $time);

        // Check records and throttle without resets
        throttle_level = 7'd40;
        throttle_shift = 3'd0;
        mc_cycles(2000);
        throttle_shift = 3'd2;
        mc_cycles(3000);
        throttle_shift = 3'd7;
        throttle_level = 7'd100;
        mc_cycles(3000);
        drain("traffic");
        $display("%0t: traffic done, %0d records sent, %0d out, %0d dropped by the throttle",
                 $time, records_sent, records_out, drops_seen);

        // Reset in mid-traffic at swept offsets
        for (int trial = 0; trial < trials; trial++) begin
            kind = trial % 3;
            throttle_shift = 3'($urandom_range(7));
            throttle_level = 7'($urandom_range(127));
            send_percent = 50 + $urandom_range(50);
            mc_cycles(20 + $urandom_range(300));
            reset_trial(trial, kind);
            mc_cycles(40 + $urandom_range(200));
            send_percent = 90;
            if (trial % 10 == 9) begin
                drain($sformatf("trial %0d", trial));
                $display("%0t: %0d reset trials done, %0d errors, worst resume %0d lane edges after a lane reset, %0d after an mc reset",
                         $time, trial + 1, errors, worst_lane_resume, worst_mc_resume);
            end
        end

        drain("end");
        $display("records sent %0d, delivered %0d, throttle drops %0d, credits %0d",
                 records_sent, records_out, drops_seen, credits_seen);
        $display("worst resume: %0d lane edges after a lane reset, %0d after an mc reset",
                 worst_lane_resume, worst_mc_resume);
        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $fatal(1, "BENCH FAIL (%0d errors)", errors);
        end
    end

endmodule
