// Close output held with a release pending

`timescale 1ns / 1ps

// Build it with tests/mutants/creek_mse_lockstep.sv in place of the design's top: the ports are
// driven by the RTL's credits alone, so only the first difference in a mutant is a legal one.
module close_hold_tb;

    real mc_period_ns = 0.833;
    real hclk_period_ns = 2.0;
    int  streams = 16;
    int  rounds = 48;
    int  lane1_delay = 1;
    int  quiet_cycles = 200;
    int  ready_percent = 100;
    int  limit_cycles = 20000;

    logic         lane0_clk = 1'b0, lane1_clk = 1'b0, mc_clk = 1'b0, hclk = 1'b0;
    logic         lane0_rst_n = 1'b0, lane1_rst_n = 1'b0, mc_rst_n = 1'b0, hresetn = 1'b0;
    logic [1:0]   lane_valid = 2'b00;
    logic [47:0]  lane_data [2] = '{48'd0, 48'd0};
    logic [1:0]   lane_credit;
    logic         wr_valid;
    logic         wr_ready = 1'b1;
    logic [255:0] wr_data;
    logic [39:0]  wr_cmd;
    logic         hsel = 1'b0, hwrite = 1'b0;
    logic [11:0]  haddr = '0;
    logic [1:0]   htrans = 2'b00;
    logic [2:0]   hsize = 3'd2;
    logic [31:0]  hwdata = '0;
    logic [31:0]  hrdata;
    logic         hreadyout, hresp;
    logic [7:0]   scan_out;

    creek_mse dut (
        .lane0_clk, .lane0_rst_n, .lane0_valid (lane_valid[0]), .lane0_data (lane_data[0]),
        .lane0_credit (lane_credit[0]),
        .lane1_clk, .lane1_rst_n, .lane1_valid (lane_valid[1]), .lane1_data (lane_data[1]),
        .lane1_credit (lane_credit[1]),
        .mc_clk, .mc_rst_n, .wr_valid, .wr_ready, .wr_data, .wr_cmd,
        .sched_occupancy (7'd0),
        .hclk, .hresetn, .hsel, .haddr, .htrans, .hwrite, .hsize, .hwdata, .hready (hreadyout),
        .hrdata, .hreadyout, .hresp,
        .scan_en (1'b0), .test_mode (1'b0), .scan_in (8'd0), .scan_out
    );

    // Clocks, the lanes at the mc_clk period with their own phases
    initial begin
        void'($value$plusargs("mc_period_ns=%f", mc_period_ns));
        void'($value$plusargs("hclk_period_ns=%f", hclk_period_ns));
        void'($value$plusargs("streams=%d", streams));
        void'($value$plusargs("rounds=%d", rounds));
        void'($value$plusargs("lane1_delay=%d", lane1_delay));
        void'($value$plusargs("quiet_cycles=%d", quiet_cycles));
        void'($value$plusargs("ready_percent=%d", ready_percent));
        void'($value$plusargs("limit_cycles=%d", limit_cycles));
        fork
            forever #(mc_period_ns / 2.0) mc_clk = ~mc_clk;
            begin #0.31; forever #(mc_period_ns / 2.0) lane0_clk = ~lane0_clk; end
            begin #0.17; forever #(mc_period_ns / 2.0) lane1_clk = ~lane1_clk; end
            forever #(hclk_period_ns / 2.0) hclk = ~hclk;
        join_none
    end

    // Count mc_clk cycles, credits and written slots
    longint cycle = 0;
    int     credits [2] = '{16, 16};
    longint last_credit = 0;
    longint released = -1;
    longint first_credit [2] = '{-1, -1};
    int     beats = 0;
    int     slots = 0;
    int     bursts = 0;

    always @(posedge mc_clk) begin
        cycle++;
        if (!mc_rst_n) begin
            credits = '{16, 16};
            beats = 0;
            slots = 0;
            bursts = 0;
        end else begin
            for (int lane = 0; lane < 2; lane++) begin
                if (lane_credit[lane] === 1'b1) begin
                    credits[lane]++;
                    last_credit = cycle;
                    if (released >= 0 && first_credit[lane] < 0) first_credit[lane] = cycle - released;
                end
            end
            if (wr_valid === 1'b1 && wr_ready) begin
                beats++;
                for (int slot = 0; slot < 4; slot++) slots += wr_data[64 * slot + 48];
                if (beats % 2 == 0 && wr_cmd[39]) bursts++;
            end
        end
    end

    task automatic wait_mc(int count);
        repeat (count) @(posedge mc_clk);
    endtask

    // AHB transfers of one word, with no other transfer in flight
    task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read);
        @(posedge hclk);
        hsel <= 1'b1;
        htrans <= 2'b10;
        hwrite <= write;
        haddr <= address;
        hsize <= 3'd2;
        do @(posedge hclk); while (hreadyout !== 1'b1);
        hsel <= 1'b0;
        htrans <= 2'b00;
        hwdata <= data;
        do @(posedge hclk); while (hreadyout !== 1'b1);
        read = hrdata;
    endtask

    task automatic reg_write(logic [11:0] address, logic [31:0] data);
        logic [31:0] unused;
        ahb_transfer(1'b1, address, data, unused);
    endtask

    task automatic reg_read(logic [11:0] address, output logic [31:0] data);
        ahb_transfer(1'b0, address, 32'd0, data);
    endtask

    // Send one record at a lane edge once a credit is held, each to its own address
    int sent [2] = '{0, 0};

    task automatic send(int lane, logic [5:0] stream);
        while (credits[lane] == 0) @(posedge mc_clk);
        if (lane == 0) @(posedge lane0_clk);
        else @(posedge lane1_clk);
        credits[lane]--;
        sent[lane]++;
        lane_valid[lane] <= 1'b1;
        lane_data[lane] <= {stream, 42'(lane) << 40 | 42'(sent[lane])};
        if (lane == 0) @(posedge lane0_clk);
        else @(posedge lane1_clk);
        lane_valid[lane] <= 1'b0;
    endtask

    // Send rounds of one record to each stream of one lane
    task automatic fill(int lane);
        for (int round = 0; round < rounds; round++) begin
            for (int stream = 0; stream < streams; stream++) send(lane, 6'(stream));
        end
    endtask

    logic [31:0] status;
    int          failures = 0;

    // Stop a run that does not end
    initial begin
        #1;
        wait_mc(limit_cycles);
        $error("close hold: no end after %0d cycles", limit_cycles);
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        // Reset every side for at least 24 cycles of its clock
        wait_mc(60);
        {mc_rst_n, lane0_rst_n, lane1_rst_n, hresetn} <= 4'b1111;
        $display("[%0d] close hold: resets released", cycle);

        // Wait for the filter sweep, then enable
        do begin
            wait_mc(50);
            reg_read(12'h008, status);
        end while (status[2] !== 1'b0);
        reg_write(12'h004, 32'd1);
        wait_mc(40);
        $display("[%0d] close hold: enabled", cycle);

        // Fill lines on both lanes behind the held port, and release it once the credits stop
        fork
            begin
                fork
                    fill(0);
                    begin
                        wait_mc(lane1_delay);
                        fill(1);
                    end
                join
            end
            begin
                wr_ready <= 1'b0;
                last_credit = cycle;
                while (cycle - last_credit < quiet_cycles) wait_mc(1);
                $display("[%0d] close hold: credits stopped with %0d and %0d records sent, write port released", cycle,
                         sent[0], sent[1]);
                released = cycle;
                while (1) begin
                    wr_ready <= $urandom_range(99) < ready_percent;
                    wait_mc(1);
                end
            end
        join_any
        disable fork;
        wr_ready <= 1'b1;
        $display("[%0d] close hold: %0d and %0d records sent, first credits %0d and %0d cycles after the port release",
                 cycle, sent[0], sent[1], first_credit[0], first_credit[1]);
        wait_mc(400);

        // Flush the partial lines and wait for the flush to finish
        reg_write(12'h004, 32'd3);
        for (int tries = 0; tries < 100; tries++) begin
            wait_mc(40);
            reg_read(12'h008, status);
            if (status[0] === 1'b0) break;
        end
        wait_mc(40);

        // Check that every record left, each in a valid slot
        if (status[0] !== 1'b0) begin
            $error("close hold: flush still busy, STATUS %h", status);
            failures++;
        end
        if (slots != sent[0] + sent[1]) begin
            $error("close hold: %0d records written, %0d sent", slots, sent[0] + sent[1]);
            failures++;
        end
        $display("[%0d] close hold: %0d records in %0d lines and %0d bursts", cycle, slots, beats / 2, bursts);
        if (failures == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

endmodule
