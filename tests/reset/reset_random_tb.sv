// Random-start reset testbench

`timescale 1ns / 1ps

module reset_random_tb;
  import creek_mse_model::*;
  import creek_mse_scoreboard::*;
  import creek_mse_tests::*;
  import reset_random_tests::*;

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
  // Handshake state at each reset assertion

  // Name the register transfer phase from both sides of the handshake
  function automatic string transfer_phase();
    logic [1:0] send;
    send = dut.u_regs.u_handshake.send_state_q;
    if (send == 2'b00) return dut.u_regs.u_handshake.acknowledge_seen ? "idle, acknowledge high" : "idle";
    if (send == 2'b01) begin
      if (dut.u_regs.u_handshake.acknowledge_seen) return "request, acknowledge seen";
      if (dut.u_regs.u_handshake.acknowledge_q) return "request, acknowledged";
      if (dut.u_regs.u_handshake.request_seen) return "request seen";
      return "request sent";
    end
    if (dut.u_regs.u_handshake.request_seen) return "release sent";
    if (dut.u_regs.u_handshake.acknowledge_q) return "release seen";
    return "acknowledge falling";
  endfunction

  // Name the FIFO clear phase of one lane from its lane and mc sides
  function automatic string clear_phase(int unsigned lane);
    logic [1:0] lane_state;
    logic [1:0] read_state;
    string lane_names [4];
    string read_names [4];
    lane_names = '{"accept", "release", "request", "cleared"};
    read_names = '{"run", "stop", "unused", "arm"};
    lane_state = lane == 0 ? dut.u_lane0.lane_state_q : dut.u_lane1.lane_state_q;
    read_state = lane == 0 ? dut.u_lane0.read_state_q : dut.u_lane1.read_state_q;
    return {lane_names[lane_state], "/", read_names[read_state]};
  endfunction

  function automatic void note_landing(string pin);
    string phase;
    case (landing_probe)
      "transfer": phase = transfer_phase();
      "clear0": phase = clear_phase(0);
      "clear1": phase = clear_phase(1);
      default: return;
    endcase
    landed[{landing_probe, ": ", pin, " in ", phase}]++;
  endfunction

  always @(negedge bus.mc_rst_n) note_landing("mc_rst_n");
  always @(negedge bus.lane0_rst_n) note_landing("lane0_rst_n");
  always @(negedge bus.lane1_rst_n) note_landing("lane1_rst_n");
  always @(negedge bus.hresetn) note_landing("hresetn");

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
  reset_random_test test;

  // Drive the scheduler inputs a quarter mc_clk period after each edge, as the main testbench does
  always @(posedge bus.mc_clk) begin
    if (board != null) begin
      board.mc_cycle++;
      bus.sched_occupancy <= #(mc_period_ns / 4.0) 7'(bus.occupancy_target);
      board.note_occupancy(bus.occupancy_target);
      if (bus.wr_ready_mode == 2) bus.wr_ready <= #(mc_period_ns / 4.0) board.random.below(100) < bus.wr_ready_percent;
      else bus.wr_ready <= #(mc_period_ns / 4.0) bus.wr_ready_mode == 0;
    end
  end

  // Check the AHB outputs
  always @(posedge bus.hclk) begin
    if (board != null) begin
      if (board.check_outputs && ($isunknown(bus.hreadyout) || $isunknown(bus.hresp))) board.fail("hreadyout or hresp unknown");
      if (bus.ahb_in_reset && (bus.hreadyout !== 1'b1 || bus.hresp !== 1'b0)) board.fail("AHB response during hresetn");
    end
  end

  //--------------------------------------------------------------------
  // Clocks and main sequence

  // Start with every reset pin high, so that the design runs from its random state until a reset asserts
  initial begin
    bus.mc_clk = 1'b0;
    bus.hclk = 1'b0;
    bus.lane0_clk = 1'b0;
    bus.lane1_clk = 1'b0;
    bus.mc_rst_n = 1'b1;
    bus.hresetn = 1'b1;
    bus.lane0_rst_n = 1'b1;
    bus.lane1_rst_n = 1'b1;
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
    bus.ahb_in_reset = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "together";
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 0;
      for (int i = 0; i < test_name.len(); i++) seed = seed * 31 + longint'(test_name[i]);
    end

    // Take each clock's period as the main testbench does
    if (!$value$plusargs("mc_period_ns=%f", mc_period_ns) && !$value$plusargs("period_ns=%f", mc_period_ns)) begin
      mc_period_ns = 1.0;
    end
    if (!$value$plusargs("hclk_period_ns=%f", hclk_period_ns)) hclk_period_ns = 2.0 * mc_period_ns;
    if (!$value$plusargs("lane0_period_ns=%f", lane_period[0])) lane_period[0] = mc_period_ns;
    if (!$value$plusargs("lane1_period_ns=%f", lane_period[1])) lane_period[1] = 0.998 * lane_period[0];
    board = new(seed, mc_period_ns);
    lane_phase[0] = lane_period[0] * board.random.below(1000) / 1000.0;
    lane_phase[1] = lane_period[0] * board.random.below(1000) / 1000.0;
    board.lane_period_ns[0] = lane_period[0];
    board.lane_period_ns[1] = lane_period[1];
    board.lane_noise[0] = 1;
    board.lane_noise[1] = 1;
    $display("%s: seed %0d, mc_clk %0.3f ns, lane clocks %0.3f and %0.3f ns at phases %0.3f and %0.3f ns, hclk %0.3f ns",
             test_name, seed, mc_period_ns, lane_period[0], lane_period[1], lane_phase[0], lane_phase[1], hclk_period_ns);
    clocks_running = 1;

    // Count the watchdog in cycles of the slowest clock, hclk at half its period
    watchdog_ns = 2000000.0 * mc_period_ns;
    if (1000000.0 * hclk_period_ns > watchdog_ns) watchdog_ns = 1000000.0 * hclk_period_ns;
    foreach (lane_period[lane]) if (2000000.0 * lane_period[lane] > watchdog_ns) watchdog_ns = 2000000.0 * lane_period[lane];
    fork
      begin
        #(watchdog_ns);
        board.fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
        $display("RESET FAIL");
        $finish;
      end
    join_none

    test = new(bus, test_name, mc_period_ns, lane_period[0], lane_period[1], hclk_period_ns);
    test.run_random();

    $display("%s: %s", test_name, board.optional_summary());
    $display("%s: %0d records sent, %0d lines and %0d bursts written, %0d mc_clk cycles, %0d errors",
             test_name, board.sent[0] + board.sent[1], board.lines_out, board.bursts_out, board.mc_cycle, board.errors);
    if (board.errors != 0) $display("RESET FAIL");
    else $display("RESET PASS");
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
