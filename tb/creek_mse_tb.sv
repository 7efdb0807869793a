// Creek-MSE top-level testbench

`timescale 1ns / 1ps

module creek_mse_tb;
  import creek_mse_model::*;
  import creek_mse_scoreboard::*;
  import creek_mse_tests::*;

  creek_mse_tb_if bus ();

  assign bus.hready = bus.hreadyout;

  creek_mse dut (
    .lane0_clk       (bus.lane0_clk),
    .lane1_clk       (bus.lane1_clk),
    .lane0_rst_n     (bus.lane0_rst_n),
    .lane1_rst_n     (bus.lane1_rst_n),
    .lane0_valid     (bus.lane0_valid),
    .lane1_valid     (bus.lane1_valid),
    .lane0_data      (bus.lane0_data),
    .lane1_data      (bus.lane1_data),
    .lane0_credit    (bus.lane0_credit),
    .lane1_credit    (bus.lane1_credit),
    .mc_clk          (bus.mc_clk),
    .mc_rst_n        (bus.mc_rst_n),
    .wr_valid        (bus.wr_valid),
    .wr_ready        (bus.wr_ready),
    .wr_data         (bus.wr_data),
    .wr_cmd          (bus.wr_cmd),
    .sched_occupancy (bus.sched_occupancy),
    .hclk            (bus.hclk),
    .hresetn         (bus.hresetn),
    .hsel            (bus.hsel),
    .hwrite          (bus.hwrite),
    .hready          (bus.hready),
    .haddr           (bus.haddr),
    .htrans          (bus.htrans),
    .hsize           (bus.hsize),
    .hwdata          (bus.hwdata),
    .hrdata          (bus.hrdata),
    .hreadyout       (bus.hreadyout),
    .hresp           (bus.hresp),
    .scan_en         (bus.scan_en),
    .test_mode       (bus.test_mode),
    .scan_in         (bus.scan_in),
    .scan_out        (bus.scan_out)
  );

  creek_mse_lane_driver #(.LANE(0)) u_lane0_driver (
    .lane_clk (bus.lane0_clk),
    .mc_clk   (bus.mc_clk),
    .credit   (bus.lane0_credit),
    .valid    (bus.lane0_valid),
    .data     (bus.lane0_data)
  );

  creek_mse_lane_driver #(.LANE(1)) u_lane1_driver (
    .lane_clk (bus.lane1_clk),
    .mc_clk   (bus.mc_clk),
    .credit   (bus.lane1_credit),
    .valid    (bus.lane1_valid),
    .data     (bus.lane1_data)
  );

  creek_mse_write_monitor u_write_monitor (
    .mc_clk   (bus.mc_clk),
    .wr_valid (bus.wr_valid),
    .wr_ready (bus.wr_ready),
    .wr_data  (bus.wr_data),
    .wr_cmd   (bus.wr_cmd)
  );

  //--------------------------------------------------------------------
  // Run control

  string test_name;
  longint unsigned seed;
  realtime mc_period_ns;
  realtime hclk_period_ns;
  realtime lane_period [NUM_LANES];
  realtime lane_phase [NUM_LANES];
  realtime watchdog_ns;
  bit clocks_running = 1'b0;
  bit stretch_high = 1'b0;
  int unsigned stretch_left = 0;
  creek_mse_test test;

  function automatic realtime slowest_cycle_ns();
    realtime slowest;
    slowest = mc_period_ns;
    if (hclk_period_ns / 2.0 > slowest) slowest = hclk_period_ns / 2.0;
    foreach (lane_period[lane]) if (lane_period[lane] > slowest) slowest = lane_period[lane];
    return slowest;
  endfunction

  // Drive the scheduler inputs a quarter mc_clk period after each edge
  // The settings are read and the draws taken at that point too, because the runs change the
  // settings and draw from the same generator in the time step of an edge. The delay is rounded
  // down to the picosecond, because the scoreboard takes an occupancy noted up to a quarter
  // period after an edge as driven by that edge (0.834 ns would give 209 ps).
  always @(posedge bus.mc_clk) begin
    if (board != null) begin
      board.mc_cycle++;
      #($floor(mc_period_ns * 250.0 + 0.000001) / 1000.0);
      bus.sched_occupancy <= 7'(bus.occupancy_target);
      board.note_occupancy(bus.occupancy_target);
      case (bus.wr_ready_mode)
        0: bus.wr_ready <= 1'b1;
        1: bus.wr_ready <= 1'b0;
        2: bus.wr_ready <= board.random.below(100) < bus.wr_ready_percent;
        default: begin
          if (stretch_left == 0) begin
            stretch_high = !stretch_high;
            stretch_left = stretch_high ? board.random.range(40, 300) : board.random.range(200, 900);
          end
          stretch_left--;
          bus.wr_ready <= stretch_high;
        end
      endcase
    end
  end

  // Check the AHB outputs
  always @(posedge bus.hclk) begin
    if (board != null) begin
      if (board.check_outputs && ($isunknown(bus.hreadyout) || $isunknown(bus.hresp))) board.fail("hreadyout or hresp unknown");
      if (bus.ahb_in_reset && (bus.hreadyout !== 1'b1 || bus.hresp !== 1'b0)) board.fail("AHB response during hresetn");
    end
  end

  // Note the last port activity for the clock gate check
  always @(posedge bus.lane0_clk) if (bus.lane0_valid === 1'b1) creek_mse_gates::last_lane_ns[0] = $realtime;
  always @(posedge bus.lane1_clk) if (bus.lane1_valid === 1'b1) creek_mse_gates::last_lane_ns[1] = $realtime;

  always @(posedge bus.mc_clk) begin
    if (bus.lane0_credit === 1'b1 || bus.lane1_credit === 1'b1) creek_mse_gates::last_credit_ns = $realtime;
    if (bus.wr_valid === 1'b1) creek_mse_gates::last_beat_ns = $realtime;
  end

  always @(posedge bus.hclk) begin
    if ((bus.hsel === 1'b1 && bus.htrans[1] === 1'b1) || bus.hreadyout !== 1'b1) creek_mse_gates::last_ahb_ns = $realtime;
  end

  //--------------------------------------------------------------------
  // Clocks and main sequence

  initial begin
    bus.mc_clk = 1'b0;
    bus.hclk = 1'b0;
    bus.lane0_clk = 1'b0;
    bus.lane1_clk = 1'b0;
    bus.mc_rst_n = 1'b0;
    bus.hresetn = 1'b0;
    bus.lane0_rst_n = 1'b0;
    bus.lane1_rst_n = 1'b0;
    bus.wr_ready = 1'b1;
    bus.sched_occupancy = '0;
    bus.hsel = 1'b0;
    bus.hwrite = 1'b0;
    bus.haddr = '0;
    bus.htrans = 2'b00;
    bus.hsize = 3'd2;
    bus.hwdata = '0;
    bus.scan_en = 1'b0;
    bus.test_mode = 1'b0;
    bus.scan_in = '0;
    bus.occupancy_target = 0;
    bus.wr_ready_mode = 0;
    bus.wr_ready_percent = 100;
    stretch_high = 1'b0;
    stretch_left = 0;
    bus.ahb_in_reset = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 0;
      for (int i = 0; i < test_name.len(); i++) seed = seed * 31 + longint'(test_name[i]);
    end

    // Take each clock's period, mc_clk's from +period_ns unless +mc_period_ns is given
    // The sign-off command appends +period_ns to every run, so +mc_period_ns must win over it.
    if (!$value$plusargs("mc_period_ns=%f", mc_period_ns) && !$value$plusargs("period_ns=%f", mc_period_ns)) begin
      mc_period_ns = 1.0;
    end
    if (!$value$plusargs("hclk_period_ns=%f", hclk_period_ns)) hclk_period_ns = 2.0 * mc_period_ns;
    if (!$value$plusargs("lane0_period_ns=%f", lane_period[0])) lane_period[0] = mc_period_ns;
    if (!$value$plusargs("lane1_period_ns=%f", lane_period[1])) begin
      lane_period[1] = (test_name == "workload" || test_name == "idle") ? lane_period[0] : 0.998 * lane_period[0];
    end

    // Start both lanes at random phases within one lane 0 cycle
    board = new(seed, mc_period_ns);
    lane_phase[0] = lane_period[0] * board.random.below(1000) / 1000.0;
    lane_phase[1] = lane_period[0] * board.random.below(1000) / 1000.0;
    board.lane_period_ns[0] = lane_period[0];
    board.lane_period_ns[1] = lane_period[1];
    board.lane_noise[0] = test_name != "workload" && test_name != "idle";
    board.lane_noise[1] = board.lane_noise[0];
    $display("%s: seed %0d, mc_clk %0.3f ns, lane clocks %0.3f and %0.3f ns at phases %0.3f and %0.3f ns, hclk %0.3f ns",
             test_name, seed, mc_period_ns, lane_period[0], lane_period[1], lane_phase[0], lane_phase[1], hclk_period_ns);
    clocks_running = 1;

    // Count the watchdog in cycles of the slowest clock, hclk at half its period
    case (test_name)
      "workload": watchdog_ns = 60000.0;
      "pool": watchdog_ns = 120000.0;
      default: watchdog_ns = 80000.0;
    endcase
    watchdog_ns = watchdog_ns * slowest_cycle_ns();
    fork
      begin
        #(watchdog_ns);
        board.fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    test = new(bus, test_name, mc_period_ns, lane_period[0], lane_period[1], hclk_period_ns);
    test.run();

    if (board.latency_count != 0) begin
      $display("pin to credit latency: min %0.2f, mean %0.2f, max %0.2f mc_clk cycles over %0d probes (limit %0.1f and %0.1f)",
               board.latency_min, board.latency_sum / board.latency_count, board.latency_max, board.latency_count,
               board.latency_bound(0), board.latency_bound(1));
    end
    $display("%s: %s", test_name, board.optional_summary());
    $display("%s: %0d records sent, %0d lines and %0d bursts written, %0d mc_clk cycles, %0d errors",
             test_name, board.sent[0] + board.sent[1], board.lines_out, board.bursts_out, board.mc_cycle, board.errors);
    if (board.errors != 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  end

  initial begin
    wait (clocks_running);
    forever #(mc_period_ns / 2.0) bus.mc_clk = ~bus.mc_clk;
  end

  initial begin
    wait (clocks_running);
    forever #(hclk_period_ns / 2.0) bus.hclk = ~bus.hclk;
  end

  initial begin
    wait (clocks_running);
    #(lane_phase[0]);
    forever #(lane_period[0] / 2.0) bus.lane0_clk = ~bus.lane0_clk;
  end

  initial begin
    wait (clocks_running);
    #(lane_phase[1]);
    forever #(lane_period[1] / 2.0) bus.lane1_clk = ~bus.lane1_clk;
  end

endmodule
