// Random-start reset runs

`timescale 1ns / 1ps

package reset_random_tests;
  import creek_mse_model::*;
  import creek_mse_scoreboard::*;
  import creek_mse_tests::*;

  typedef enum int unsigned {
    RESET_MC    = 0,
    RESET_LANE0 = 1,
    RESET_LANE1 = 2,
    RESET_AHB   = 3
  } reset_pin_t;

  // Sweep lengths in half cycles of the clock that times them
  localparam int unsigned TRANSFER_STEPS = 56;
  localparam int unsigned CLEAR_STEPS = 80;
  localparam int unsigned CLEAR_TAIL_FIRST = 33;

  // Passes of one sweep at most, each with its steps shifted by a part of a step
  localparam int unsigned SWEEP_PASSES = 8;

  // Handshake phases met by the swept resets, filled by the bench top
  string landing_probe = "";
  int unsigned landed [string];

  class reset_random_test extends creek_mse_test;
    int unsigned throttle_level_set;
    int unsigned throttle_shift_set;
    int unsigned start_cycles;

    function new(virtual creek_mse_tb_if bus_handle, string name, realtime mc_period, realtime lane0_period,
                 realtime lane1_period, realtime hclk_period);
      super.new(bus_handle, name, mc_period, lane0_period, lane1_period, hclk_period);
      throttle_level_set = 0;
      throttle_shift_set = 0;

      // Take a shorter first reset from the plusargs, only to see the runs fail on it
      if (!$value$plusargs("start_cycles=%d", start_cycles)) start_cycles = 0;
    endfunction

    function string pin_name(reset_pin_t pin);
      case (pin)
        RESET_MC: return "mc_rst_n";
        RESET_LANE0: return "lane0_rst_n";
        RESET_LANE1: return "lane1_rst_n";
        default: return "hresetn";
      endcase
    endfunction

    //--------------------------------------------------------------------
    // Reset timing

    // Move a reset assertion 20 ps or more away from its own clock's edges
    // An assertion in the time step of an edge leaves it to the order of events whether that
    // edge is in reset, which the bench's edge counts cannot follow.
    function bit near_edge(reset_pin_t pin);
      return clock_near_edge(pin);
    endfunction

    task off_edges(bit mc, bit lane0, bit lane1, bit ahb);
      while ((mc && near_edge(RESET_MC)) || (lane0 && near_edge(RESET_LANE0)) || (lane1 && near_edge(RESET_LANE1))
             || (ahb && near_edge(RESET_AHB))) #0.005;
    endtask

    task off_edge(reset_pin_t pin);
      off_edges(pin == RESET_MC, pin == RESET_LANE0, pin == RESET_LANE1, pin == RESET_AHB);
    endtask

    // Lengthen a sweep of half mc_clk cycles where the other side is slower than at the default clocks
    // A sweep across a crossing must span the other side's stages too. Give hclk at half its period.
    function int unsigned sweep_steps(int unsigned steps, realtime other_ns);
      if (other_ns <= mc_period_ns) return steps;
      return int'($ceil(steps * other_ns / mc_period_ns));
    endfunction

    //--------------------------------------------------------------------
    // Resets from the random start, outside the scoreboard

    // Check that credits and wr_valid are low from the third mc edge of mc_rst_n
    task watch_mc_quiet();
      int unsigned edges;
      edges = 0;
      while (bus.mc_rst_n === 1'b0) begin
        @(posedge bus.mc_clk);
        edges++;
        if (edges > MC_QUIET_EDGE && bus.mc_rst_n === 1'b0
            && (bus.lane0_credit !== 1'b0 || bus.lane1_credit !== 1'b0 || bus.wr_valid !== 1'b0)) begin
          board.fail($sformatf("credit or wr_valid not low at mc edge %0d of mc_rst_n", edges));
        end
      end
    endtask

    // Check that hreadyout is high and hresp low from the second hclk edge of hresetn
    task watch_ahb_quiet();
      int unsigned edges;
      edges = 0;
      while (bus.hresetn === 1'b0) begin
        @(posedge bus.hclk);
        edges++;
        if (edges > AHB_QUIET_EDGE && bus.hresetn === 1'b0 && (bus.hreadyout !== 1'b1 || bus.hresp !== 1'b0)) begin
          board.fail($sformatf("AHB response at hclk edge %0d of hresetn", edges));
        end
      end
    endtask

    // Assert the chosen resets at one instant and release each after exactly its minimum
    task hold_exact(bit mc, bit lane0, bit lane1, bit ahb);
      realtime phase_ns [4];
      off_edges(mc, lane0, lane1, ahb);
      if (mc) bus.mc_rst_n = 1'b0;
      if (lane0) bus.lane0_rst_n = 1'b0;
      if (lane1) bus.lane1_rst_n = 1'b0;
      if (ahb) bus.hresetn = 1'b0;
      foreach (phase_ns[clock]) phase_ns[clock] = $realtime - last_edge[clock];
      fork
        if (mc) begin
          fork
            watch_mc_quiet();
            begin
              hold_edges(CLOCK_MC, start_cycles != 0 ? start_cycles : MC_RESET_MIN_CYCLES, phase_ns[CLOCK_MC]);
              bus.mc_rst_n = 1'b1;
            end
          join
        end
        if (lane0) begin
          hold_edges(CLOCK_LANE0, start_cycles != 0 ? start_cycles : LANE_RESET_MIN_CYCLES, phase_ns[CLOCK_LANE0]);
          bus.lane0_rst_n = 1'b1;
        end
        if (lane1) begin
          hold_edges(CLOCK_LANE1, start_cycles != 0 ? start_cycles : LANE_RESET_MIN_CYCLES, phase_ns[CLOCK_LANE1]);
          bus.lane1_rst_n = 1'b1;
        end
        if (ahb) begin
          fork
            watch_ahb_quiet();
            begin
              hold_edges(CLOCK_AHB, start_cycles != 0 ? start_cycles : AHB_RESET_MIN_CYCLES, phase_ns[CLOCK_AHB]);
              bus.hresetn = 1'b1;
            end
          join
        end
      join
    endtask

    // Let the design run from its random state for a few cycles, off the clock edges
    task random_run_in();
      int unsigned cycles;
      int unsigned moving;
      cycles = board.random.range(3, 40);
      moving = 0;
      for (int unsigned i = 0; i < cycles; i++) begin
        @(posedge bus.mc_clk);
        if (bus.wr_valid === 1'b1 || bus.lane0_credit === 1'b1 || bus.lane1_credit === 1'b1) moving++;
      end
      progress($sformatf("design ran %0d mc cycles from its random state, wr_valid or a credit high in %0d of them",
                         cycles, moving));
      #(mc_period_ns * board.random.below(100) / 100.0 + 0.013);
    endtask

    // Take the block over once every reset has acted, then program it
    task take_over(logic [35:0] base);
      wait_mc(MC_RESET_RESUME_EDGE + 2);
      board.mc_reset_done();
      board.mc_in_reset = 0;
      board.check_outputs = 1;
      reset_shadow();
      region_base = '0;
      region_size = 24;
      progress("resets done, checking reset values");
      check_registers("reset values");
      check_counters("counters after the first resets");
      throttle_level_set = board.random.range(20, 100);
      throttle_shift_set = board.random.range(0, 3);
      set_throttle(throttle_level_set, throttle_shift_set);
      set_region(base, 24);
      set_enable(1);
      wait_status(2, 0, 400, "sweep");
      board.lane_send_enable[0] = 1;
      board.lane_send_enable[1] = 1;
    endtask

    //--------------------------------------------------------------------
    // Resets in operation, with the scoreboard

    // Hold hresetn for exactly the minimum, then wait for the first allowed transfer
    task ahb_reset_exact();
      realtime phase_ns;
      clear_of_edge(CLOCK_AHB);
      ahb_reset_due = 1;
      bus.hresetn = 1'b0;
      phase_ns = $realtime - last_edge[CLOCK_AHB];
      ahb_drive_idle();
      repeat (AHB_QUIET_EDGE) ahb_edge();
      ahb_drive_delay();
      bus.ahb_in_reset = 1;
      hold_edges(CLOCK_AHB, AHB_RESET_MIN_CYCLES - AHB_QUIET_EDGE, phase_ns);
      bus.ahb_in_reset = 0;
      bus.hresetn = 1'b1;
      repeat (AHB_RESET_RESUME_EDGE - 2) @(posedge bus.hclk);
      reset_shadow();
      ahb_reset_due = 0;
    endtask

    task pulse(reset_pin_t pin);
      off_edge(pin);
      case (pin)
        RESET_MC: mc_reset(MC_RESET_MIN_CYCLES, 1);
        RESET_LANE0: lane_reset(0, LANE_RESET_MIN_CYCLES, 1, 1);
        RESET_LANE1: lane_reset(1, LANE_RESET_MIN_CYCLES, 1, 1);
        default: ahb_reset_exact();
      endcase
    endtask

    // Read back every register the bench has written, or its reset value
    task check_registers(string what);
      reg_expect(ADDRESS_ID, ID_VALUE, what);
      foreach (register_shadow[address]) reg_expect(address, register_shadow[address], what);
    endtask

    // Program the throttle, region and enable again after hresetn
    task restore();
      set_throttle(throttle_level_set, throttle_shift_set);
      set_region(region_base, region_size);
      set_enable(1);
    endtask

    // Wait for the block to come back from a reset and check what it holds
    task recover(reset_pin_t pin, string what);
      case (pin)
        RESET_MC: begin
          wait_status(2, 0, 400, $sformatf("%s: sweep", what));
          wait_status(1, 1, 400, $sformatf("%s: enable replay", what));
          wait_handshake(what);
          check_registers(what);
        end
        RESET_AHB: begin
          check_registers($sformatf("%s: reset values", what));
          wait_status(1, 0, 200, $sformatf("%s: enable cleared", what));
          restore();
        end
        default: wait_handshake(what);
      endcase
    endtask

    // Send 16 records on each lane and wait until all are credited
    task lanes_full_round(string what);
      for (int unsigned i = 0; i < LANE_CREDITS; i++) begin
        void'(board.push_new(0, 48 + i));
        void'(board.push_new(1, 48 + i));
      end
      wait_lanes_idle(4000, what);
    endtask

    // Traffic with a random write port and occupancy, then a drain and the counters
    task traffic(string what);
      bus.wr_ready_mode = 2;
      bus.wr_ready_percent = board.random.range(30, 100);
      bus.occupancy_target = board.random.below(128);
      stream_both(board.random.range(8, 40), 8'hFF, 8'hFF, 0, board.random.below(20));
      wait_mc(board.random.range(600, 1500));
      stop_both();
      wait_lanes_idle(8000, what);
      bus.wr_ready_mode = 0;
      bus.occupancy_target = 0;
      drain(what);
      check_counters(what);
    endtask

    // List the phases of the handshake in which a sweep has not yet asserted its reset
    function string missing_landings(string probe, string pin, string phases []);
      string missing;
      missing = "";
      foreach (phases[i]) begin
        if (!landed.exists({probe, ": ", pin, " in ", phases[i]})) missing = {missing, missing == "" ? "" : ", ", phases[i]};
      end
      return missing;
    endfunction

    // Shift the steps of a pass by 0, 1/2, 1/4, 3/4, 1/8 and so on of a step, each between the shifts before it
    function real pass_offset(int unsigned pass);
      real offset;
      real weight;
      offset = 0.0;
      weight = 0.5;
      for (int unsigned rest = pass; rest != 0; rest = rest >> 1) begin
        if (rest[0]) offset += weight;
        weight /= 2.0;
      end
      return offset;
    endfunction

    // Say why a sweep runs again and by how much its steps move
    function void announce_pass(string probe, string pin, string phases [], int unsigned pass);
      progress($sformatf("%s in %s: pass %0d of at most %0d, steps shifted by %0.3f of a step, not yet met: %s", pin,
                         probe, pass + 1, SWEEP_PASSES, pass_offset(pass), missing_landings(probe, pin, phases)));
    endfunction

    // Fail where a sweep never asserted its reset in a phase of the handshake
    function void check_landings(string probe, string pin, string phases []);
      foreach (phases[i]) begin
        string key;
        key = {probe, ": ", pin, " in ", phases[i]};
        if (!landed.exists(key)) board.fail($sformatf("sweep never asserted %s in %s phase %s", pin, probe, phases[i]));
      end
    endfunction

    function void print_landings();
      foreach (landed[key]) $display("reset: landed %0d times, %s", landed[key], key);
    endfunction

    //--------------------------------------------------------------------
    // Run: all four together

    task run_together();
      random_run_in();
      progress("all four resets together at exactly their minimum lengths");
      hold_exact(1, 1, 1, 1);
      take_over(36'h0_0000_8000);
      traffic("traffic after the first resets");

      progress("all four together again in traffic");
      stream_both(24, 8'hFF, 8'hFF, 0, 5);
      bus.wr_ready_mode = 2;
      bus.wr_ready_percent = 60;
      wait_mc(board.random.range(300, 1200));
      #(mc_period_ns * board.random.below(100) / 100.0);
      off_edges(1, 1, 1, 1);
      fork
        mc_reset(MC_RESET_MIN_CYCLES, 1);
        lane_reset(0, LANE_RESET_MIN_CYCLES, 1, 1);
        lane_reset(1, LANE_RESET_MIN_CYCLES, 1, 1);
        ahb_reset_exact();
      join
      bus.wr_ready_mode = 0;
      recover(RESET_AHB, "together in traffic");
      wait_status(2, 0, 400, "sweep after the resets in traffic");
      wait_mc(600);
      stop_both();
      wait_lanes_idle(8000, "together in traffic");
      drain("together in traffic");
      check_counters("together in traffic");
      traffic("traffic after the resets in traffic");
    endtask

    //--------------------------------------------------------------------
    // Run: each reset alone

    task run_alone();
      reset_pin_t order [4];
      order = '{RESET_MC, RESET_LANE0, RESET_LANE1, RESET_AHB};

      // Draw the order of the first resets
      for (int unsigned i = 3; i > 0; i--) begin
        int unsigned j;
        reset_pin_t swap;
        j = board.random.below(i + 1);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end

      random_run_in();
      foreach (order[i]) begin
        progress($sformatf("%s alone at exactly its minimum length", pin_name(order[i])));
        hold_exact(order[i] == RESET_MC, order[i] == RESET_LANE0, order[i] == RESET_LANE1, order[i] == RESET_AHB);
        wait_mc(board.random.range(30, 80));
        #(mc_period_ns * board.random.below(100) / 100.0 + 0.013);
      end
      take_over(36'h0_0010_0000);
      traffic("traffic after the resets one by one");

      progress("each reset alone in traffic at exactly its minimum length");
      for (int unsigned pin = 0; pin < 4; pin++) begin
        string what;
        what = $sformatf("%s alone in traffic", pin_name(reset_pin_t'(pin)));
        stream_both(16, 8'hFF, 8'hFF);
        wait_mc(board.random.range(300, 900));
        #(mc_period_ns * board.random.below(100) / 100.0);
        off_edge(reset_pin_t'(pin));
        case (pin)
          RESET_MC: begin
            mc_reset_minimum(what);
            check_registers(what);
          end
          RESET_LANE0: lane_reset(0, LANE_RESET_MIN_CYCLES, 1, 1, LANE_CREDITS);
          RESET_LANE1: lane_reset(1, LANE_RESET_MIN_CYCLES, 1, 1, LANE_CREDITS);
          default: begin
            ahb_reset_exact();
            recover(RESET_AHB, what);
          end
        endcase
        wait_mc(400);
        stop_both();
        wait_lanes_idle(8000, what);
        if (pin == RESET_LANE0 || pin == RESET_LANE1) begin
          if (board.credited_since_reset[pin - 1] < LANE_CREDITS) begin
            board.fail($sformatf("%s: %0d credits after the reset", what, board.credited_since_reset[pin - 1]));
          end
        end
        lanes_full_round(what);
        drain(what);
        check_counters(what);
      end
    endtask

    //--------------------------------------------------------------------
    // Run: each reset swept across a register transfer

    // Write REGION_BASE_LO and assert a reset a number of mc half cycles after its address phase
    task transfer_step(reset_pin_t pin, int unsigned step, real offset);
      logic [35:0] base;
      string what;
      what = $sformatf("%s %0.3f half cycles into a transfer", pin_name(pin), step + offset);
      base = {region_base[35:32], 32'h0100_0000 + 32'(pin) * 32'h0100_0000 + 32'(step) * 32'h1_0000};
      wait_lanes_idle(4000, what);
      if (pin != RESET_AHB) begin
        register_shadow[ADDRESS_BASE_LO] = base[31:0];
        region_base = base;
        board.region_changed(region_base, region_size);
      end
      fork
        reg_write(ADDRESS_BASE_LO, base[31:0]);
        begin
          @(posedge bus.hclk iff (bus.hsel === 1'b1 && bus.htrans[1] === 1'b1 && bus.hwrite === 1'b1));
          #((step + offset) * mc_period_ns / 2.0 + 0.013);
          pulse(pin);
        end
      join
      recover(pin, what);
      stream_both(4, 8'hFF, 8'hFF, 16);
      wait_lanes_idle(4000, what);
      flush(what);
    endtask

    task run_transfer();
      string phases [];
      random_run_in();
      hold_exact(1, 1, 1, 1);
      take_over(36'h0_0200_0000);
      phases = '{"idle", "request sent", "request seen", "request, acknowledged", "request, acknowledge seen",
                 "release sent", "release seen", "acknowledge falling"};
      for (int unsigned pin = 0; pin < 4; pin++) begin
        string name;
        name = pin_name(reset_pin_t'(pin));
        progress($sformatf("%s swept across a register transfer", name));

        // Sweep again with shifted steps while a phase is missing
        // Some phases last less than a cycle, and where the clocks are not in a fixed ratio one
        // pass of half-cycle steps can miss them.
        for (int unsigned pass = 0; pass < SWEEP_PASSES && missing_landings("transfer", name, phases) != ""; pass++) begin
          if (pass > 0) announce_pass("transfer", name, phases, pass);
          landing_probe = "transfer";
          for (int unsigned step = 0; step < sweep_steps(TRANSFER_STEPS, hclk_period_ns / 2.0); step++) begin
            transfer_step(reset_pin_t'(pin), step, pass_offset(pass));
          end
          landing_probe = "";
        end
        check_landings("transfer", name, phases);
        drain($sformatf("%s transfer sweep", name));
        check_counters($sformatf("%s transfer sweep", name));
      end
      print_landings();
      traffic("traffic after the transfer sweeps");
    endtask

    //--------------------------------------------------------------------
    // Run: each reset swept across a FIFO clear

    // Reset a lane with records moving and assert a second reset a number of half cycles later
    task clear_step(int unsigned lane, reset_pin_t second, int unsigned step, real offset);
      string what;
      what = $sformatf("%s %0.3f half cycles into a lane %0d clear", pin_name(second), step + offset, lane);
      wait_lanes_idle(4000, what);
      for (int unsigned i = 0; i < 8; i++) void'(board.push_new(lane, 32 + i));
      lane_edges(lane, 3);
      #(lane_period[lane] * board.random.range(10, 90) / 100.0);
      off_edge(lane == 0 ? RESET_LANE0 : RESET_LANE1);
      fork
        lane_reset(lane, LANE_RESET_MIN_CYCLES, 1, 1);
        begin
          #((step + offset) * lane_period[lane] / 2.0 + 0.013);
          landing_probe = lane == 0 ? "clear0" : "clear1";
          pulse(second);
        end
      join
      landing_probe = "";
      recover(second, what);
      lanes_full_round(what);
    endtask

    // Reset mc_clk's domain, whose reset clears both FIFOs, and assert a lane reset a number of half cycles later
    task mc_clear_step(int unsigned lane, int unsigned step, real offset);
      string what;
      what = $sformatf("lane %0d reset %0.3f half cycles into an mc_rst_n clear", lane, step + offset);
      wait_lanes_idle(4000, what);

      // Send every record before mc_rst_n, so that none is in flight when the lane reset lands
      // The scoreboard steps its throttle LFSR for the two oldest records outstanding at a lane
      // reset, which holds only while the mc side is reading, as it is not after mc_rst_n.
      for (int unsigned i = 0; i < 8; i++) void'(board.push_new(lane, 32 + i));
      while (board.queued[lane].size() != 0) lane_edges(lane, 1);
      lane_edges(lane, 2);
      #(mc_period_ns * board.random.range(10, 90) / 100.0);
      off_edge(RESET_MC);
      fork
        mc_reset(MC_RESET_MIN_CYCLES, 1);
        begin
          #((step + offset) * mc_period_ns / 2.0 + 0.013);
          off_edge(lane == 0 ? RESET_LANE0 : RESET_LANE1);
          landing_probe = lane == 0 ? "clear0" : "clear1";
          lane_reset(lane, LANE_RESET_MIN_CYCLES, 1, 1);
        end
      join
      landing_probe = "";
      recover(RESET_MC, what);
      lanes_full_round(what);
    endtask

    // Sweep a second reset across a lane clear from the given step, in more passes while a phase is missing
    task clear_sweep(int unsigned lane, reset_pin_t second, int unsigned first_step, string phases []);
      string probe;
      probe = lane == 0 ? "clear0" : "clear1";
      for (int unsigned pass = 0; pass < SWEEP_PASSES && missing_landings(probe, pin_name(second), phases) != ""; pass++) begin
        if (pass > 0) announce_pass(probe, pin_name(second), phases, pass);
        for (int unsigned step = first_step; step < CLEAR_STEPS; step++) clear_step(lane, second, step, pass_offset(pass));
      end
      check_landings(probe, pin_name(second), phases);
    endtask

    task run_clear();
      string during [];
      string tail [];
      string after_mc [];
      random_run_in();
      hold_exact(1, 1, 1, 1);
      take_over(36'h0_0300_0000);
      during = '{"request/run", "request/stop", "cleared/stop", "release/stop", "release/run", "accept/run"};
      tail = '{"release/stop", "release/run", "accept/run"};
      after_mc = '{"accept/run", "request/arm", "cleared/arm", "cleared/stop", "release/stop", "release/run"};
      for (int unsigned lane = 0; lane < 2; lane++) begin
        reset_pin_t same;
        reset_pin_t other;
        same = lane == 0 ? RESET_LANE0 : RESET_LANE1;
        other = lane == 0 ? RESET_LANE1 : RESET_LANE0;
        progress($sformatf("mc_rst_n, lane %0d's reset again, the other lane's reset and hresetn swept across a lane %0d clear", lane, lane));
        clear_sweep(lane, RESET_MC, 0, during);
        clear_sweep(lane, same, CLEAR_TAIL_FIRST, tail);
        clear_sweep(lane, other, 0, during);
        clear_sweep(lane, RESET_AHB, 0, during);
        drain($sformatf("lane %0d clear sweeps", lane));
        check_counters($sformatf("lane %0d clear sweeps", lane));
      end
      print_landings();
      landed.delete();
      for (int unsigned lane = 0; lane < 2; lane++) begin
        string probe;
        string pin;
        probe = lane == 0 ? "clear0" : "clear1";
        pin = pin_name(lane == 0 ? RESET_LANE0 : RESET_LANE1);
        progress($sformatf("lane %0d's reset swept across the clear that mc_rst_n starts", lane));
        for (int unsigned pass = 0; pass < SWEEP_PASSES && missing_landings(probe, pin, after_mc) != ""; pass++) begin
          if (pass > 0) announce_pass(probe, pin, after_mc, pass);
          for (int unsigned step = 0; step < sweep_steps(CLEAR_STEPS, lane_period[lane]); step++) mc_clear_step(lane, step, pass_offset(pass));
        end
        check_landings(probe, pin, after_mc);
      end
      print_landings();
      traffic("traffic after the clear sweeps");
    endtask

    task run_random();
      board.mc_in_reset = 1;
      track_edges();
      case (test_name)
        "together": run_together();
        "alone": run_alone();
        "transfer": run_transfer();
        "clear": run_clear();
        default: board.fail($sformatf("unknown test %s", test_name));
      endcase
    endtask
  endclass

endpackage
