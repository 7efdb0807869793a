// Lane pin to filter decision latency

module stream_state_latency (
    input logic       mc_clk,
    input logic       rst_mc,
    input logic [1:0] lane_clk,
    input logic [1:0] lane_rst,
    input logic [1:0] lane_valid,
    input logic [1:0] credit,
    input logic [1:0] drop,
    input logic [1:0] dec_valid
);

    typedef struct {
        realtime pin;
        realtime read;
    } passed_t;

    realtime pin_time [2][$];
    passed_t passed [2][$];
    realtime last_edge = 0;
    realtime period = 0;
    real     limit = 9.0;
    logic    every_record = 1'b0;
    int      early = 0;
    int      decided [2] = '{0, 0};
    int      held [2] = '{0, 0};
    int      unmatched = 0;
    real     longest [2] = '{0.0, 0.0};
    real     longest_unheld [2] = '{0.0, 0.0};
    real     shortest_unheld [2] = '{1.0e9, 1.0e9};
    real     total_unheld [2] = '{0.0, 0.0};

    initial begin
        void'($value$plusargs("latency_limit=%f", limit));
        every_record = $test$plusargs("latency_every_record");
    end

    // Note the pin edge of every record the capture registers take
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        always @(posedge lane_clk[lane]) begin
            if (lane_rst[lane] || rst_mc) begin
                pin_time[lane].delete();
            end else if (lane_valid[lane]) begin
                pin_time[lane].push_back($realtime);
            end
        end
    end

    // Follow each record from its FIFO read to its decision
    // The credit and drop registers show a read one edge after it, and dec_valid shows the
    // decision registered at the edge before, so both are dated to the last edge.
    always @(posedge mc_clk) begin
        if (last_edge > 0) begin
            period = $realtime - last_edge;
        end
        if (rst_mc) begin
            for (int lane = 0; lane < 2; lane++) begin
                passed[lane].delete();
            end
        end else begin
            for (int lane = 0; lane < 2; lane++) begin
                if (credit[lane]) begin
                    if (pin_time[lane].size() == 0) begin
                        unmatched++;
                    end else if (drop[lane]) begin
                        void'(pin_time[lane].pop_front());
                    end else begin
                        passed[lane].push_back('{pin_time[lane].pop_front(), last_edge});
                    end
                end
                if (dec_valid[lane]) begin
                    if (passed[lane].size() == 0) begin
                        unmatched++;
                    end else begin
                        note(lane, passed[lane].pop_front());
                    end
                end
            end
        end
        last_edge = $realtime;
    end

    // Count a decided record, apart when the pipeline held it past the four cycles from its read
    // The FIFO read register is S0, and the decision is registered four edges later.
    function automatic void note(input int lane, input passed_t record);
        real from_pin;
        real from_read;
        from_pin = (last_edge - record.pin) / period;
        from_read = (last_edge - record.read) / period;
        decided[lane]++;
        if (from_pin > longest[lane]) begin
            longest[lane] = from_pin;
        end
        if (from_read < 3.99) begin
            early++;
        end
        if (from_read > 4.01) begin
            held[lane]++;
        end else begin
            total_unheld[lane] += from_pin;
            if (from_pin > longest_unheld[lane]) begin
                longest_unheld[lane] = from_pin;
            end
            if (from_pin < shortest_unheld[lane]) begin
                shortest_unheld[lane] = from_pin;
            end
        end
    endfunction

    // Report each lane and judge the records that nothing held
    final begin
        int failed;
        failed = 0;
        for (int lane = 0; lane < 2; lane++) begin
            if (decided[lane] == held[lane]) begin
                $display("LATENCY lane %0d: no record decided without a hold", lane);
                failed++;
                continue;
            end
            $display("LATENCY lane %0d: %0d records decided, %0d held; pin to decision of the others min %.2f, mean %.2f, max %.2f mc_clk cycles (limit %.2f); longest of all %.2f",
                     lane, decided[lane], held[lane], shortest_unheld[lane],
                     total_unheld[lane] / (decided[lane] - held[lane]), longest_unheld[lane], limit, longest[lane]);
            if (longest_unheld[lane] > limit) begin
                failed++;
            end
            if (every_record && longest[lane] > limit) begin
                $display("LATENCY lane %0d: a record took %.2f cycles, over the limit, in a run where every record counts",
                         lane, longest[lane]);
                failed++;
            end
        end
        if (early != 0) begin
            $display("LATENCY %0d records decided less than four cycles after their read", early);
            failed++;
        end
        if (unmatched != 0) begin
            $display("LATENCY %0d credits or decisions without a record", unmatched);
            failed++;
        end
        $display("LATENCY %s", failed == 0 ? "PASS" : "FAIL");
    end

endmodule

bind creek_mse stream_state_latency u_stream_state_latency (
    .mc_clk     (mc_clk),
    .rst_mc     (rst_mc),
    .lane_clk   ({lane1_clk, lane0_clk}),
    .lane_rst   ({rst_lane1, rst_lane0}),
    .lane_valid ({lane1_valid, lane0_valid}),
    .credit     ({lane1_credit, lane0_credit}),
    .drop       ({lane1_count_throttle, lane0_count_throttle}),
    .dec_valid  (dec_valid)
);
