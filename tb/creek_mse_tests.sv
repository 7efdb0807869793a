// Creek-MSE testbench runs

`timescale 1ns / 1ps

package creek_mse_tests;
  import creek_mse_model::*;
  import creek_mse_scoreboard::*;
  import creek_mse_gates::*;

  // Reset lengths and resume edges from the specification
  localparam int unsigned MC_RESET_MIN_CYCLES = 16;
  localparam int unsigned LANE_RESET_MIN_CYCLES = 16;
  localparam int unsigned AHB_RESET_MIN_CYCLES = 16;
  localparam int unsigned LANE_RESET_RESUME_EDGE = 20;
  localparam int unsigned MC_RESET_RESUME_EDGE = 24;
  localparam int unsigned AHB_RESET_RESUME_EDGE = 6;
  localparam int unsigned AHB_QUIET_EDGE = 2;
  localparam int unsigned MC_QUIET_EDGE = 3;
  localparam int unsigned RESET_ASSERT_CYCLES = 4;
  localparam int unsigned MC_RESET_RELEASE_CYCLES = 6;
  localparam real CREDIT_LATENCY_LIMIT = 3.2;
  localparam int unsigned UNIT_GATES = 7;
  localparam int unsigned LANE_ENTRIES = 16;

  // Clocks as the reset tasks number them
  localparam int unsigned CLOCK_MC = 0;
  localparam int unsigned CLOCK_LANE0 = 1;
  localparam int unsigned CLOCK_LANE1 = 2;
  localparam int unsigned CLOCK_AHB = 3;
  localparam real EDGE_GUARD_NS = 0.02;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_THROTTLE = 12'h00C;
  localparam logic [11:0] ADDRESS_BASE_LO = 12'h010;
  localparam logic [11:0] ADDRESS_BASE_HI = 12'h014;
  localparam logic [11:0] ADDRESS_REGION_SIZE = 12'h018;
  localparam logic [11:0] ADDRESS_SNAPSHOT = 12'h01C;
  localparam logic [11:0] ADDRESS_ECC_INJECT = 12'h020;
  localparam logic [11:0] ADDRESS_COUNTERS = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h4352_4B01;
  localparam int unsigned AHB_WAIT_LIMIT = 2000;

  // Test tables
  `include "throttle_phases.svh"
  `include "ecc_cases.svh"

  // Counter numbers
  localparam int unsigned COUNTER_RECORDS_IN0 = 0;
  localparam int unsigned COUNTER_RECORDS_IN1 = 1;
  localparam int unsigned COUNTER_THROTTLE_DROPS = 2;
  localparam int unsigned COUNTER_FILTER_DROPS = 3;
  localparam int unsigned COUNTER_LINES_OUT = 4;
  localparam int unsigned COUNTER_BURSTS_OUT = 5;
  localparam int unsigned COUNTER_ECC_CORRECTED = 6;
  localparam int unsigned COUNTER_ECC_UNCORRECTABLE = 7;

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0] size;
    bit select;
    logic [1:0] trans;
    logic [31:0] read_data;
    bit error;
    bit error_first;
    int unsigned waits;
    bit done;
    realtime address_ns;
  } ahb_op_t;

  class creek_mse_test;
    virtual creek_mse_tb_if bus;
    string test_name;
    realtime mc_period_ns;
    realtime hclk_period_ns;
    realtime lane_period [NUM_LANES];
    logic [35:0] region_base;
    int unsigned region_size;
    logic [31:0] register_shadow [logic [11:0]];
    longint unsigned counter_values [8];
    ahb_op_t ahb_ops [$];
    bit ahb_reset_due;
    realtime last_edge [4];

    function new(virtual creek_mse_tb_if bus_handle, string name, realtime mc_period, realtime lane0_period,
                 realtime lane1_period, realtime hclk_period);
      bus = bus_handle;
      test_name = name;
      mc_period_ns = mc_period;
      hclk_period_ns = hclk_period;
      lane_period[0] = lane0_period;
      lane_period[1] = lane1_period;
      region_base = '0;
      region_size = 24;
      ahb_reset_due = 0;
    endfunction

    function string counter_name(int unsigned counter);
      case (counter)
        COUNTER_RECORDS_IN0: return "RECORDS_IN0";
        COUNTER_RECORDS_IN1: return "RECORDS_IN1";
        COUNTER_THROTTLE_DROPS: return "THROTTLE_DROPS";
        COUNTER_FILTER_DROPS: return "FILTER_DROPS";
        COUNTER_LINES_OUT: return "LINES_OUT";
        COUNTER_BURSTS_OUT: return "BURSTS_OUT";
        COUNTER_ECC_CORRECTED: return "ECC_CORRECTED";
        default: return "ECC_UNCORRECTABLE";
      endcase
    endfunction

    function void progress(string message);
      $display("[%0t] %s: %s", $realtime, test_name, message);
    endfunction

    //--------------------------------------------------------------------
    // AHB-Lite manager

    function ahb_op_t ahb_op(bit write, logic [11:0] address, logic [31:0] data = '0,
                             logic [2:0] size = 3'd2, bit select = 1'b1, logic [1:0] trans = 2'b10);
      ahb_op_t op;
      op.write = write;
      op.address = address;
      op.data = data;
      op.size = size;
      op.select = select;
      op.trans = trans;
      op.read_data = '0;
      op.error = 0;
      op.error_first = 0;
      op.waits = 0;
      op.done = 0;
      op.address_ns = 0.0;
      return op;
    endfunction

    task ahb_drive_address(int index);
      bus.hsel = ahb_ops[index].select;
      bus.haddr = ahb_ops[index].address;
      bus.htrans = ahb_ops[index].trans;
      bus.hwrite = ahb_ops[index].write;
      bus.hsize = ahb_ops[index].size;
      ahb_ops[index].address_ns = $realtime;
    endtask

    task ahb_drive_idle();
      bus.hsel = 1'b0;
      bus.htrans = 2'b00;
      bus.hwrite = 1'b0;
    endtask

    task ahb_edge();
      step_past_edge(CLOCK_AHB);
      @(posedge bus.hclk);
    endtask

    // Drive a quarter period after the edge, as a clocking block would, because a
    // nonblocking write from a task races the design's flops in some simulators
    task ahb_drive_delay();
      #(hclk_period_ns / 4.0);
      step_past_lane_edges();
    endtask

    // Start no transfer while a reset is due or under way, and resume at the first allowed edge
    task ahb_wait_reset();
      if (!ahb_reset_due) return;
      wait (!ahb_reset_due);
      ahb_edge();
      ahb_drive_delay();
    endtask

    // Run the queued transfers back to back
    // A reset ends the run at the next drive point. The data of a write whose address phase was
    // taken at the edge before still goes out, because the transfer started before the reset.
    task ahb_run();
      int address_phase;
      int data_phase;
      int next;
      int unsigned guard;
      bit ready;
      bit in_reset;
      address_phase = -1;
      data_phase = -1;
      next = 0;
      guard = 0;
      ahb_edge();
      ahb_drive_delay();
      ahb_wait_reset();
      if (ahb_ops.size() != 0) begin
        ahb_drive_address(0);
        address_phase = 0;
        next = 1;
      end
      while (address_phase >= 0 || data_phase >= 0) begin
        ahb_edge();
        ready = bus.hreadyout === 1'b1;
        in_reset = bus.hresetn !== 1'b1;
        guard++;
        if (guard > AHB_WAIT_LIMIT) begin
          board.fail($sformatf("AHB transfer to %h not answered in %0d cycles", ahb_ops[data_phase >= 0 ? data_phase : 0].address, AHB_WAIT_LIMIT));
          ahb_drive_delay();
          ahb_drive_idle();
          return;
        end
        if (data_phase >= 0 && !in_reset) begin
          if (!ready) begin
            ahb_ops[data_phase].waits++;
            if (bus.hresp === 1'b1) ahb_ops[data_phase].error_first = 1;
          end else begin
            ahb_ops[data_phase].read_data = bus.hrdata;
            ahb_ops[data_phase].error = bus.hresp === 1'b1;
            ahb_ops[data_phase].done = 1;
            if (ahb_ops[data_phase].error && (ahb_ops[data_phase].waits != 1 || !ahb_ops[data_phase].error_first)) begin
              board.fail($sformatf("ERROR response to %h not two cycles", ahb_ops[data_phase].address));
            end
            if (!ahb_ops[data_phase].write && !ahb_ops[data_phase].error && $isunknown(bus.hrdata)) begin
              board.fail($sformatf("hrdata unknown reading %h", ahb_ops[data_phase].address));
            end
            data_phase = -1;
          end
        end
        ahb_drive_delay();
        if (ahb_reset_due) begin
          if (ready && !in_reset && address_phase >= 0) bus.hwdata = ahb_ops[address_phase].data;
          ahb_drive_idle();
          return;
        end
        if (ready) begin
          if (address_phase >= 0) begin
            data_phase = address_phase;
            bus.hwdata = ahb_ops[address_phase].data;
          end
          if (next < ahb_ops.size()) begin
            ahb_drive_address(next);
            address_phase = next;
            next++;
          end else begin
            ahb_drive_idle();
            address_phase = -1;
          end
        end
      end
    endtask

    task ahb_single(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size,
                    output logic [31:0] read_data, output bit error, output int unsigned waits);
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(write, address, data, size));
      ahb_run();
      read_data = ahb_ops[0].read_data;
      error = ahb_ops[0].error;
      waits = ahb_ops[0].waits;
    endtask

    task reg_write(logic [11:0] address, logic [31:0] data);
      logic [31:0] unused;
      bit error;
      int unsigned waits;
      ahb_single(1, address, data, 3'd2, unused, error, waits);
      if (error) board.fail($sformatf("write to %h answered ERROR", address));
    endtask

    task reg_read(logic [11:0] address, output logic [31:0] data);
      bit error;
      int unsigned waits;
      ahb_single(0, address, '0, 3'd2, data, error, waits);
      if (error) board.fail($sformatf("read of %h answered ERROR", address));
      if (waits != 0) board.fail($sformatf("read of %h took %0d wait states", address, waits));
    endtask

    task reg_expect(logic [11:0] address, logic [31:0] expected, string what);
      logic [31:0] value;
      reg_read(address, value);
      if (value !== expected) board.fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    endtask

    // Poll STATUS until a bit reaches a value
    task wait_status(int unsigned bit_index, bit value, int unsigned limit, string what);
      logic [31:0] status;
      int unsigned polls;
      polls = 0;
      forever begin
        reg_read(ADDRESS_STATUS, status);
        if (status[bit_index] == value) break;
        polls++;
        if (polls >= limit) begin
          board.fail($sformatf("%s: STATUS bit %0d stayed %0d", what, bit_index, !value));
          break;
        end
        repeat (4) ahb_edge();
      end
    endtask

    task wait_handshake(string what);
      wait_status(3, 0, 200, what);
    endtask

    // Program an mc-side register and wait until the mc side has it
    task reg_write_mc(logic [11:0] address, logic [31:0] data);
      reg_write(address, data);
      register_shadow[address] = data;
      wait_handshake($sformatf("write of %h", address));
    endtask

    task set_throttle(int unsigned level, int unsigned shift);
      reg_write_mc(ADDRESS_THROTTLE, {21'b0, 3'(shift), 1'b0, 7'(level)});
      board.throttle_level = level;
      board.throttle_shift = shift;
    endtask

    // Program the region; the model restarts its index check only on a real change
    task set_region(logic [35:0] base, int unsigned size);
      reg_write_mc(ADDRESS_BASE_LO, base[31:0]);
      reg_write_mc(ADDRESS_BASE_HI, {28'b0, base[35:32]});
      reg_write_mc(ADDRESS_REGION_SIZE, size);
      if (base != board.region_base || clamp_region_size(5'(size)) != board.region_size) begin
        board.region_changed(base, clamp_region_size(5'(size)));
      end
      region_base = base;
      region_size = clamp_region_size(5'(size));
    endtask

    task set_enable(bit enable);
      reg_write(ADDRESS_CTRL, {31'b0, enable});
      register_shadow[ADDRESS_CTRL] = {31'b0, enable};
      wait_status(1, enable, 200, "mc enable");
    endtask

    // Take a snapshot and read every counter
    task read_counters(output int unsigned snapshot_waits);
      logic [31:0] unused;
      logic [31:0] low;
      logic [31:0] high;
      bit error;
      ahb_single(1, ADDRESS_SNAPSHOT, 32'h1, 3'd2, unused, error, snapshot_waits);
      if (error) board.fail("SNAPSHOT write answered ERROR");
      for (int unsigned i = 0; i < 8; i++) begin
        reg_read(ADDRESS_COUNTERS + 12'(8 * i), low);
        reg_read(ADDRESS_COUNTERS + 12'(8 * i + 4), high);
        if (high[31:16] != 0) board.fail($sformatf("%s HI has bits above 47 set: %h", counter_name(i), high));
        counter_values[i] = {high[15:0], low};
      end
    endtask

    // Compare every counter with the model while nothing moves
    task check_counters(string what);
      longint unsigned expected [8];
      int unsigned waits;
      read_counters(waits);
      if (waits == 0) board.fail("SNAPSHOT write took no wait state");
      expected[COUNTER_RECORDS_IN0] = board.records_in[0];
      expected[COUNTER_RECORDS_IN1] = board.records_in[1];
      expected[COUNTER_THROTTLE_DROPS] = board.throttle_drops;
      expected[COUNTER_FILTER_DROPS] = board.filter_drops;
      expected[COUNTER_LINES_OUT] = board.lines_out;
      expected[COUNTER_BURSTS_OUT] = board.bursts_out;
      expected[COUNTER_ECC_CORRECTED] = board.ecc_corrected;
      expected[COUNTER_ECC_UNCORRECTABLE] = board.ecc_uncorrectable;
      for (int unsigned i = 0; i < 8; i++) begin
        bit good;
        good = counter_values[i] == expected[i];
        if (i == COUNTER_THROTTLE_DROPS) begin
          good = counter_values[i] >= expected[i] && counter_values[i] <= expected[i] + board.throttle_drops_unsure;
        end
        if (i == COUNTER_RECORDS_IN0 || i == COUNTER_RECORDS_IN1) begin
          good = counter_values[i] >= expected[i] && counter_values[i] <= expected[i] + board.records_in_unsure[i];
        end
        if (!good) begin
          board.fail($sformatf("%s: counter %s is %0d, expected %0d", what, counter_name(i), counter_values[i], expected[i]));
        end
      end
      progress($sformatf("%s: counters in %0d/%0d, throttled %0d, filtered %0d, lines %0d, bursts %0d, ecc %0d/%0d",
                         what, counter_values[0], counter_values[1], counter_values[2], counter_values[3],
                         counter_values[4], counter_values[5], counter_values[6], counter_values[7]));
    endtask

    //--------------------------------------------------------------------
    // Lane and flush tasks

    task wait_mc(int unsigned cycles);
      if (cycles == 0) return;
      step_past_edge(CLOCK_MC);
      repeat (cycles) @(posedge bus.mc_clk);
      step_past_lane_edges();
    endtask

    // Stretch a bound in mc_clk cycles on lane traffic to as many cycles of a slower lane clock
    function int unsigned lane_bound(int unsigned cycles);
      realtime slowest;
      slowest = lane_period[0] > lane_period[1] ? lane_period[0] : lane_period[1];
      if (slowest <= mc_period_ns) return cycles;
      return int'($ceil(cycles * slowest / mc_period_ns));
    endfunction

    // Wait until every lane has sent and been credited everything
    task wait_lanes_idle(int unsigned limit, string what);
      int unsigned cycles;
      cycles = 0;
      limit = lane_bound(limit);
      forever begin
        mc_edge_settled();
        if (!board.lane_has_work(0) && !board.lane_has_work(1)
            && board.waiting[0].size() == 0 && board.waiting[1].size() == 0) break;
        cycles++;
        if (cycles >= limit) begin
          board.fail($sformatf("%s: lanes not idle after %0d cycles (%0d and %0d records unread)", what, limit,
                               board.waiting[0].size(), board.waiting[1].size()));
          break;
        end
      end
      wait_mc(24);
    endtask

    // Start a flush, checking STATUS right behind the write
    task flush_start(string what, output realtime start_ns);
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(1, ADDRESS_CTRL, {30'b0, 1'b1, register_shadow[ADDRESS_CTRL][0]}));
      ahb_ops.push_back(ahb_op(0, ADDRESS_STATUS));
      ahb_run();
      start_ns = ahb_ops[0].address_ns;
      if (ahb_ops[0].error || ahb_ops[1].error) board.fail($sformatf("%s: flush write or STATUS read answered ERROR", what));
      if (ahb_ops[1].done && !ahb_ops[1].read_data[0]) begin
        board.fail($sformatf("%s: STATUS right after the flush write shows flush_busy 0", what));
      end
      board.flush_started(start_ns);
    endtask

    task flush_finish(string what, realtime start_ns, bit check_written);
      wait_status(0, 0, 4000, $sformatf("%s flush", what));
      board.flush_ended($realtime);
      if (check_written) board.check_written_before(start_ns, what);
    endtask

    task flush(string what, bit check_written = 1);
      realtime start_ns;
      flush_start(what, start_ns);
      flush_finish(what, start_ns, check_written);
    endtask

    task drain(string what);
      wait_lanes_idle(20000, what);
      flush(what);
      wait_mc(20);
      board.check_drained(what);
    endtask

    function void stream_both(int unsigned count, logic [7:0] banks0, logic [7:0] banks1,
                              longint unsigned limit = 0, int unsigned gaps = 0);
      board.start_streaming(0, 0, count, banks0, limit, gaps);
      board.start_streaming(1, 0, count, banks1, limit, gaps);
    endfunction

    function void stop_both();
      board.stop_streaming(0);
      board.stop_streaming(1);
    endfunction

    // Queue round-robin records on one lane
    function void queue_rounds(int unsigned lane, int unsigned first, int unsigned count, int unsigned rounds,
                               int row_low = -1, int row_high = -1);
      for (int unsigned round = 0; round < rounds; round++) begin
        for (int unsigned sid = first; sid < first + count; sid++) begin
          void'(board.push_new(lane, sid, 8'hFF, row_low, row_high));
        end
      end
    endfunction

    // Wait for the credits to stop
    task wait_credits_stop(int unsigned quiet, int unsigned limit, string what);
      longint unsigned last;
      int unsigned still;
      int unsigned cycles;
      last = board.credited[0] + board.credited[1];
      still = 0;
      cycles = 0;
      limit = lane_bound(limit);
      while (still < quiet) begin
        mc_edge_settled();
        cycles++;
        if (board.credited[0] + board.credited[1] != last) begin
          last = board.credited[0] + board.credited[1];
          still = 0;
        end else begin
          still++;
        end
        if (cycles >= limit) begin
          board.fail($sformatf("%s: credits still flowing after %0d cycles", what, limit));
          break;
        end
      end
      progress($sformatf("%s: credits stopped with %0d and %0d records unread", what, board.waiting[0].size(),
                         board.waiting[1].size()));
    endtask

    // Wait for lines to leave
    task wait_lines_out(longint unsigned lines, int unsigned limit, string what);
      int unsigned cycles;
      cycles = 0;
      while (board.lines_out < lines) begin
        mc_edge_settled();
        cycles++;
        if (cycles >= limit) begin
          board.fail($sformatf("%s: %0d lines out after %0d cycles, expected %0d", what, board.lines_out, limit, lines));
          break;
        end
      end
    endtask

    // Align the next index to a DRAM row
    function logic [35:0] row_aligned_base(logic [35:0] base);
      return base - 36'(board.lines_out % 32);
    endfunction

    //--------------------------------------------------------------------
    // Resets

    // Note the last rising edge of each clock
    task track_edges();
      fork
        forever @(posedge bus.mc_clk) last_edge[CLOCK_MC] = $realtime;
        forever @(posedge bus.lane0_clk) last_edge[CLOCK_LANE0] = $realtime;
        forever @(posedge bus.lane1_clk) last_edge[CLOCK_LANE1] = $realtime;
        forever @(posedge bus.hclk) last_edge[CLOCK_AHB] = $realtime;
      join_none
    endtask

    function realtime clock_period(int unsigned clock);
      case (clock)
        CLOCK_MC: return mc_period_ns;
        CLOCK_LANE0: return lane_period[0];
        CLOCK_LANE1: return lane_period[1];
        default: return hclk_period_ns;
      endcase
    endfunction

    function logic clock_level(int unsigned clock);
      case (clock)
        CLOCK_MC: return bus.mc_clk;
        CLOCK_LANE0: return bus.lane0_clk;
        CLOCK_LANE1: return bus.lane1_clk;
        default: return bus.hclk;
      endcase
    endfunction

    task clock_edge(int unsigned clock);
      step_past_edge(clock);
      case (clock)
        CLOCK_MC: @(posedge bus.mc_clk);
        CLOCK_LANE0: @(posedge bus.lane0_clk);
        CLOCK_LANE1: @(posedge bus.lane1_clk);
        default: @(posedge bus.hclk);
      endcase
    endtask

    function bit clock_near_edge(int unsigned clock);
      realtime since;
      since = $realtime - last_edge[clock];
      return since < EDGE_GUARD_NS || clock_period(clock) - since < EDGE_GUARD_NS;
    endfunction

    // Step 1 ps past an edge of the clock that falls in this time step
    // An edge wait started in the time step of an edge may or may not see it, by the order of
    // events, so such an edge is left out and the wait counts from the next one.
    task step_past_edge(int unsigned clock);
      realtime since;
      since = $realtime - last_edge[clock];
      if (since < 0.0005 || clock_period(clock) - since < 0.0005) #0.001;
    endtask

    // Step past a lane edge in this time step before touching what the senders read
    // The senders also draw from the board's generator, so a draw of the runs must not share their time step.
    task step_past_lane_edges();
      step_past_edge(CLOCK_LANE0);
      step_past_edge(CLOCK_LANE1);
    endtask

    // Move a reset change off the edges of the clock that samples it
    // A change in the time step of an edge races the flops, and Verilator's builds can order it either
    // way. A change due at an edge waits a quarter period, and one within 20 ps of an edge moves 20 ps
    // past it, so that swept steps keep their places. An edge not yet noted shows as the clock high.
    task clear_of_edge(int unsigned clock);
      realtime since;
      since = $realtime - last_edge[clock];
      if (since == 0.0 || (clock_level(clock) === 1'b1 && since > clock_period(clock) / 2.0)) begin
        #(clock_period(clock) / 4.0);
        return;
      end
      while (clock_near_edge(clock)) #0.005;
    endtask

    // Wait out an exact hold, releasing at the assertion's phase after its last edge
    // Counting the edges keeps the release as far from an edge as the assertion was, where the
    // simulators round each half period to the picosecond.
    task hold_edges(int unsigned clock, int unsigned edges, realtime phase_ns);
      repeat (edges) clock_edge(clock);
      #(phase_ns);
    endtask

    // Step off the edges of both lane clocks before changing what the senders read there
    // A change at a lane edge that follows an mc_clk edge or a wait on that lane clock could be
    // taken at that edge or at the next one, by the order of events.
    task clear_of_lane_edges();
      while (clock_near_edge(CLOCK_LANE0) || clock_near_edge(CLOCK_LANE1)) #0.005;
    endtask

    // Wait for an mc_clk edge and read the board 20 ps after it
    // The monitors update the board at the edge, and the builds order them differently against the runs.
    task mc_edge_settled();
      step_past_edge(CLOCK_MC);
      @(posedge bus.mc_clk);
      #(EDGE_GUARD_NS);
      clear_of_lane_edges();
    endtask

    // Wait for a lane edge and read the board 1 ps after it, once the sender has taken its record
    task lane_edge_settled(int unsigned lane);
      lane_edges(lane, 1);
      #0.001;
    endtask

    task lane_edges(int unsigned lane, int unsigned count);
      if (count != 0) step_past_edge(lane == 0 ? CLOCK_LANE0 : CLOCK_LANE1);
      for (int unsigned i = 0; i < count; i++) begin
        if (lane == 0) @(posedge bus.lane0_clk);
        else @(posedge bus.lane1_clk);
      end
    endtask

    // Let a lane send once every reset of its FIFO has completed, its first record
    // captured at the given edge after the release
    task lane_resume(int unsigned lane, int unsigned capture_edge);
      lane_edges(lane, capture_edge - 2);
      #(lane_period[lane] / 10.0);
      step_past_edge(CLOCK_MC);
      board.lane_resets[lane]--;
      if (board.lane_resets[lane] == 0) begin
        board.lane_reset_done(lane);
        board.lane_send_enable[lane] = 1;
      end
    endtask

    // Hold mc_rst_n, then queue a burst for the first allowed edge
    task mc_reset(int unsigned cycles, bit exact = 0, int unsigned resume_burst = 0);
      realtime phase_ns;
      clear_of_edge(CLOCK_MC);
      step_past_lane_edges();
      board.lane_send_enable[0] = 0;
      board.lane_send_enable[1] = 0;
      board.mc_in_reset = 1;
      board.mc_reset_asserted();
      board.lane_resets[0]++;
      board.lane_resets[1]++;
      bus.mc_rst_n = 1'b0;
      phase_ns = $realtime - last_edge[CLOCK_MC];

      // Check the ports from the third edge after the fall
      // The check samples at the edges, so the flag is raised off the third edge, and the fourth
      // edge is the first to see the credits and wr_valid that the third edge set.
      wait_mc(MC_QUIET_EDGE);
      #(mc_period_ns / 4.0);
      board.mc_quiet_ports = 1;

      // Release an exact hold at the assertion's phase, a longer one a quarter to three quarters of a period after an edge
      if (exact) begin
        hold_edges(CLOCK_MC, cycles - MC_QUIET_EDGE, phase_ns);
      end else begin
        wait_mc(cycles > MC_QUIET_EDGE ? cycles - MC_QUIET_EDGE : 0);
        #(mc_period_ns * (25 + board.random.below(50)) / 100.0);
      end
      bus.mc_rst_n = 1'b1;
      board.mc_reset_done();
      board.throttle_level = register_shadow[ADDRESS_THROTTLE][6:0];
      board.throttle_shift = register_shadow[ADDRESS_THROTTLE][10:8];
      board.region_changed(region_base, region_size);
      for (int unsigned i = 0; i < resume_burst; i++) begin
        void'(board.push_new(0, 48 + i % 16));
        void'(board.push_new(1, 48 + i % 16));
      end
      fork
        begin
          wait_mc(MC_RESET_RELEASE_CYCLES);
          board.mc_quiet_ports = 0;
          board.mc_in_reset = 0;
        end
        lane_resume(0, MC_RESET_RESUME_EDGE);
        lane_resume(1, MC_RESET_RESUME_EDGE);
      join
    endtask

    // Hold a lane reset as mc_reset does
    // Junk is first sampled at the third lane edge, because records sent in the first two cycles of
    // a lane reset may still be delivered. The sender takes the flag at the second edge.
    task lane_reset(int unsigned lane, int unsigned cycles, bit junk, bit exact = 0, int unsigned resume_burst = 0);
      int unsigned clock;
      realtime phase_ns;
      clock = lane == 0 ? CLOCK_LANE0 : CLOCK_LANE1;
      clear_of_edge(clock);
      step_past_edge(CLOCK_MC);
      board.lane_send_enable[lane] = 0;
      board.lane_reset_asserted(lane);
      board.lane_resets[lane]++;
      if (lane == 0) bus.lane0_rst_n = 1'b0;
      else bus.lane1_rst_n = 1'b0;
      phase_ns = $realtime - last_edge[clock];
      lane_edges(lane, 1);
      #(lane_period[lane] / 4.0);
      board.lane_junk[lane] = junk;
      if (exact) begin
        hold_edges(clock, cycles - 1, phase_ns);
      end else begin
        lane_edges(lane, cycles - 1);
        #(lane_period[lane] * (25 + board.random.below(50)) / 100.0);
      end
      board.lane_junk[lane] = 0;
      if (lane == 0) bus.lane0_rst_n = 1'b1;
      else bus.lane1_rst_n = 1'b1;
      for (int unsigned i = 0; i < resume_burst; i++) void'(board.push_new(lane, 48 + i % 16));
      lane_resume(lane, LANE_RESET_RESUME_EDGE);
    endtask

    // Hold hresetn from a quarter period after the next hclk edge, for the given cycles and part of one more
    // The reset is due from that edge on, so the manager starts nothing at the fall.
    task ahb_reset(int unsigned cycles);
      ahb_edge();
      ahb_reset_due = 1;
      ahb_drive_delay();
      bus.hresetn = 1'b0;
      ahb_drive_idle();

      // Check the response from the second edge after the fall
      // The check samples at the edges, so the flag is raised off the second edge, and the third
      // edge is the first to see the response that the second edge set.
      repeat (AHB_QUIET_EDGE) ahb_edge();
      ahb_drive_delay();
      bus.ahb_in_reset = 1;
      repeat (cycles > AHB_QUIET_EDGE ? cycles - AHB_QUIET_EDGE : 0) ahb_edge();

      // Release between a quarter and three quarters of a period after an edge
      #(hclk_period_ns * (25 + board.random.below(50)) / 100.0);
      bus.ahb_in_reset = 0;
      bus.hresetn = 1'b1;
      repeat (AHB_RESET_RESUME_EDGE - 2) ahb_edge();
      reset_shadow();
      ahb_reset_due = 0;
    endtask

    function void reset_shadow();
      register_shadow[ADDRESS_CTRL] = 32'h0;
      register_shadow[ADDRESS_THROTTLE] = 32'h0;
      register_shadow[ADDRESS_BASE_LO] = 32'h0;
      register_shadow[ADDRESS_BASE_HI] = 32'h0;
      register_shadow[ADDRESS_REGION_SIZE] = 32'd24;
      register_shadow[ADDRESS_ECC_INJECT] = 32'h0;
    endfunction

    // Bring the block up from power-on with every reset asserted
    task start_up(logic [35:0] base, int unsigned size, bit configure = 1);
      int unsigned longest;
      realtime longest_ns;
      realtime delays [4];
      bus.mc_rst_n = 1'b0;
      bus.hresetn = 1'b0;
      bus.lane0_rst_n = 1'b0;
      bus.lane1_rst_n = 1'b0;
      board.mc_in_reset = 1;

      // Hold every reset for its minimum in its own clock, counted in mc_clk cycles
      longest_ns = MC_RESET_MIN_CYCLES * mc_period_ns;
      if (LANE_RESET_MIN_CYCLES * lane_period[0] > longest_ns) longest_ns = LANE_RESET_MIN_CYCLES * lane_period[0];
      if (LANE_RESET_MIN_CYCLES * lane_period[1] > longest_ns) longest_ns = LANE_RESET_MIN_CYCLES * lane_period[1];
      if (AHB_RESET_MIN_CYCLES * hclk_period_ns > longest_ns) longest_ns = AHB_RESET_MIN_CYCLES * hclk_period_ns;
      longest = int'($ceil(longest_ns / mc_period_ns));

      // Check the ports once the eighth mc_clk edge and the fourth hclk edge have passed
      fork
        wait_mc(2 * RESET_ASSERT_CYCLES);
        repeat (RESET_ASSERT_CYCLES) @(posedge bus.hclk);
      join
      #(mc_period_ns / 4.0);
      board.check_outputs = 1;
      board.mc_quiet_ports = 1;
      bus.ahb_in_reset = 1;
      wait_mc(longest + 2 - 2 * RESET_ASSERT_CYCLES);

      // Release in random order, each off its own clock's edges
      delays[0] = mc_period_ns * board.random.below(300) / 100.0;
      delays[1] = mc_period_ns * board.random.below(300) / 100.0;
      delays[2] = mc_period_ns * board.random.below(300) / 100.0;
      delays[3] = mc_period_ns * board.random.below(300) / 100.0;
      fork
        begin
          #(delays[0]);
          clear_of_edge(CLOCK_MC);
          board.mc_quiet_ports = 0;
          bus.mc_rst_n = 1'b1;
        end
        begin
          #(delays[1]);
          clear_of_edge(CLOCK_AHB);
          bus.ahb_in_reset = 0;
          bus.hresetn = 1'b1;
        end
        begin
          #(delays[2]);
          clear_of_edge(CLOCK_LANE0);
          bus.lane0_rst_n = 1'b1;
        end
        begin
          #(delays[3]);
          clear_of_edge(CLOCK_LANE1);
          bus.lane1_rst_n = 1'b1;
        end
      join
      wait_mc(MC_RESET_RESUME_EDGE + 2);
      board.mc_in_reset = 0;
      board.latency_limit = CREDIT_LATENCY_LIMIT;
      board.mc_reset_done();
      reset_shadow();
      progress("resets released");
      reg_expect(ADDRESS_ID, ID_VALUE, "ID");
      if (configure) begin
        set_throttle(0, 0);
        set_region(base, size);
        set_enable(1);
        wait_status(2, 0, 200, "sweep");
        board.lane_send_enable[0] = 1;
        board.lane_send_enable[1] = 1;
      end
    endtask

    //--------------------------------------------------------------------
    // Run: sustained workload

    task measure_window(int unsigned cycles, output real per_kcycle, output longint unsigned lines,
                        output longint unsigned bursts);
      longint unsigned first;
      longint unsigned first_lines;
      longint unsigned first_bursts;
      longint unsigned first_starved [2];
      first = board.credited[0] + board.credited[1];
      first_starved[0] = board.starved[0];
      first_starved[1] = board.starved[1];
      first_lines = board.lines_out;
      first_bursts = board.bursts_out;
      wait_mc(cycles);
      per_kcycle = 1000.0 * real'(board.credited[0] + board.credited[1] - first) / real'(cycles);
      lines = board.lines_out - first_lines;
      bursts = board.bursts_out - first_bursts;
      progress($sformatf("senders held without credit in %0d and %0d lane cycles of the window",
                         board.starved[0] - first_starved[0], board.starved[1] - first_starved[1]));
    endtask

    task probe_latency(int unsigned rounds);
      board.latency_probing = 1;
      for (int unsigned round = 0; round < rounds; round++) begin
        void'(board.push_new(0, 62));
        void'(board.push_new(1, 62));
        wait_lanes_idle(500, "latency probe");
        wait_mc(board.random.range(20, 60));
      end
      board.latency_probing = 0;
    endtask

    task run_workload();
      real window_a;
      real window_b;
      real window_low;
      longint unsigned lines_a;
      longint unsigned lines_b;
      longint unsigned bursts_a;
      longint unsigned bursts_b;
      realtime start_ns;
      start_up(36'h1_2345_6700, 24);
      probe_latency(4);

      progress("64 streams per lane, lane 0 in banks 0-3, lane 1 in banks 4-7");
      stream_both(64, 8'h0F, 8'hF0);
      wait_mc(2500);
      start_ns = $realtime;
      measure_window(10000, window_a, lines_a, bursts_a);
      progress($sformatf("window 1, 64 streams: %0.1f records per 1000 cycles", window_a));

      progress("8 streams per lane, lane 0 in banks 4-7, lane 1 in banks 0-3");
      stream_both(8, 8'hF0, 8'h0F);
      wait_mc(1000);
      measure_window(10000, window_b, lines_b, bursts_b);
      progress($sformatf("window 2, 8 streams: %0.1f records per 1000 cycles", window_b));
      $display("FIGURE workload_start_ns %0d", longint'(start_ns));
      $display("FIGURE workload_end_ns %0d", longint'($realtime));

      stop_both();
      drain("workload");
      check_counters("workload");
      window_low = window_a < window_b ? window_a : window_b;
      $display("records_per_kcycle window 1 (64 streams): %0.1f", window_a);
      $display("records_per_kcycle window 2 (8 streams): %0.1f", window_b);
      $display("mean burst length in the windows: %0.2f lines (%0d lines, %0d bursts)",
               real'(lines_a + lines_b) / real'((bursts_a + bursts_b) == 0 ? 1 : bursts_a + bursts_b),
               lines_a + lines_b, bursts_a + bursts_b);
      $display("FIGURE records_per_kcycle %0d", int'($floor(window_low)));
      if (window_low < 1995.0) board.fail($sformatf("sustained rate %0.1f records per 1000 cycles, goal 1995", window_low));
      if (board.prediction_misses != 0) board.fail($sformatf("%0d signatures differ from the stimulus prediction", board.prediction_misses));
    endtask

    //--------------------------------------------------------------------
    // Run: idle

    // Check the clock gates across an idle window
    // Each gate's last edge may follow its own last work at the ports by at
    // most the cycles of the specification's gate table, and no gate may
    // pulse in the window.
    function void check_gates_closed(longint unsigned edges_at_start [$]);
      string label;
      string reference;
      realtime reference_ns;
      realtime period_ns;
      int unsigned allowed;
      int unsigned open_gates;
      int unsigned expected;
      if (!$value$plusargs("clock_gates=%d", expected)) begin
        progress("clock gates not watched in this bench, gate check not run");
        return;
      end
      if (expected != UNIT_GATES + 2 * LANE_ENTRIES || gate_names.size() != expected) begin
        board.fail($sformatf("%0d clock gates found, expected %0d", gate_names.size(), UNIT_GATES + 2 * LANE_ENTRIES));
      end
      open_gates = 0;
      foreach (gate_names[i]) begin
        label = gate_label(i);
        period_ns = mc_period_ns;
        allowed = 0;
        if (label_has(label, "u_lane0.") || label_has(label, "u_lane1.")) begin
          reference = "the last record on its lane";
          reference_ns = last_lane_ns[label_has(label, "u_lane1.")];
          period_ns = lane_period[label_has(label, "u_lane1.")];
          allowed = 1;
        end else if (label_has(label, "u_cg_stream")) begin
          reference = "the end of the flush";
          reference_ns = board.flush_end_ns[board.flush_end_ns.size() - 1];
        end else if (label_has(label, "u_cg_filter")) begin
          reference = "the last credit";
          reference_ns = last_credit_ns;
          allowed = 5;
        end else if (label_has(label, "u_cg_egress")) begin
          reference = "the last write beat";
          reference_ns = last_beat_ns;
          allowed = 1;
        end else if (label_has(label, "u_cg_regs")) begin
          // Take the latest of the count and transfer limits
          reference = "the last write beat";
          reference_ns = last_beat_ns;
          allowed = 3;
          if (last_credit_ns + 7 * mc_period_ns > reference_ns + allowed * mc_period_ns) begin
            reference = "the last credit";
            reference_ns = last_credit_ns;
            allowed = 7;
          end
          if (last_ahb_ns + 7 * mc_period_ns > reference_ns + allowed * mc_period_ns) begin
            reference = "the last AHB transfer";
            reference_ns = last_ahb_ns;
            allowed = 7;
          end
        end else begin
          reference = "the last write beat";
          reference_ns = last_beat_ns;
        end
        if (gate_edges[i] != edges_at_start[i]) begin
          board.fail($sformatf("%s: %0d gated clock edges in the idle window, the last at %0.1f ns", label,
                               gate_edges[i] - edges_at_start[i], gate_last_ns[i]));
          open_gates++;
        end else if (gate_last_ns[i] > reference_ns + allowed * period_ns + 0.01) begin
          board.fail($sformatf("%s: last gated clock edge %0.1f cycles after %s, limit %0d", label,
                               (gate_last_ns[i] - reference_ns) / period_ns, reference, allowed));
        end
        if (!label_has(label, "g_entry")) begin
          progress($sformatf("%s: last edge %0.1f cycles after %s (limit %0d)", label,
                             (gate_last_ns[i] - reference_ns) / period_ns, reference, allowed));
        end
      end
      progress($sformatf("%0d clock gates watched, %0d pulsed in the idle window", gate_names.size(), open_gates));
    endfunction

    task run_idle();
      longint unsigned credits_before;
      longint unsigned valid_before;
      longint unsigned edges_at_start [$];
      start_up(36'h0_0040_0000, 20);
      progress("traffic before the idle window");
      stream_both(16, 8'hFF, 8'hFF, 1500);
      drain("idle traffic");
      check_counters("idle traffic");
      wait_mc(200);

      progress("idle window");
      credits_before = board.credited[0] + board.credited[1];
      valid_before = board.valid_cycles;
      $display("FIGURE idle_start_ns %0d", longint'($realtime));
      edges_at_start = gate_edges;
      wait_mc(5000);
      $display("FIGURE idle_end_ns %0d", longint'($realtime));
      check_gates_closed(edges_at_start);
      if (board.credited[0] + board.credited[1] != credits_before) board.fail("credits returned in the idle window");
      if (board.valid_cycles != valid_before) board.fail("wr_valid high in the idle window");

      progress("first records after idle");
      probe_latency(6);
      stream_both(8, 8'hFF, 8'hFF, 200);
      drain("after idle");
      check_counters("after idle");
    endtask

    //--------------------------------------------------------------------
    // Run: contention

    // Two records of lane 0 into one filter row, d records apart, then repeats
    task row_inserts_one_lane(int unsigned distance, int unsigned bank, int unsigned row, output int unsigned spacing);
      record_entry prefix_a;
      record_entry record_a;
      record_entry prefix_b;
      record_entry record_b;
      record_entry record_c;
      int unsigned sid_a;
      int unsigned sid_b;
      longint unsigned hits_before;
      hits_before = board.filter_drops;
      sid_a = 10 + 3 * distance;
      sid_b = sid_a + 1;
      prefix_a = board.make_record(0, sid_a, ~(8'd1 << bank));
      prefix_b = board.make_record(0, sid_b, ~(8'd1 << bank));
      record_a = board.make_record(0, sid_a, 8'd1 << bank, int'(row), int'(row));
      record_b = board.make_record(0, sid_b, 8'd1 << bank, int'(row), int'(row));
      board.push(0, prefix_a);
      board.push(0, prefix_b);
      board.push(0, record_a);
      for (int unsigned i = 1; i < distance; i++) void'(board.push_new(0, 40 + i, ~(8'd1 << bank)));
      board.push(0, record_b);
      wait_lanes_idle(500, "row inserts");
      spacing = decision_spacing(record_a, record_b);
      progress($sformatf("one lane, %0d records apart: decisions %0d edges apart", distance, spacing));

      // Repeat both, still in the row
      board.push(0, board.make_fold_twin(0, prefix_a.value, bank));
      board.push(0, board.make_copy(0, record_a.value));
      board.push(0, board.make_fold_twin(0, prefix_b.value, bank));
      board.push(0, board.make_copy(0, record_b.value));
      wait_lanes_idle(500, "row repeats");

      // Insert a third, which evicts the older one only
      record_c = board.make_record(0, sid_a + 2, 8'd1 << bank, int'(row), int'(row));
      board.push(0, record_c);
      board.push(0, board.make_fold_twin(0, prefix_b.value, bank));
      board.push(0, board.make_copy(0, record_b.value));
      board.push(0, board.make_fold_twin(0, prefix_a.value, bank));
      board.push(0, board.make_copy(0, record_a.value));
      wait_lanes_idle(500, "row eviction");
      expect_model_hits(hits_before, 3, "one-lane row inserts");
    endtask

    // The stimulus must give the hits that a run is built around
    function void expect_model_hits(longint unsigned hits_then, int unsigned hits, string what);
      if (board.filter_drops - hits_then != hits) begin
        board.fail($sformatf("stimulus: %s gave %0d hits in the model, built for %0d", what, board.filter_drops - hits_then, hits));
      end
    endfunction

    // Count edges between two decisions in one bank
    // Reads at one edge are decided one after the other.
    function int unsigned decision_spacing(record_entry first, record_entry second);
      real reads;
      reads = (second.credit_ns - first.credit_ns) / mc_period_ns;
      if (reads < 0.0) reads = -reads;
      if (reads < 0.5) return 1;
      return int'(reads);
    endfunction

    // One record from each lane into one row, lane 1 a few of its cycles later
    task row_inserts_two_lanes(int unsigned delay, int unsigned bank, int unsigned row, output int unsigned spacing);
      record_entry prefix [2];
      record_entry record [2];
      int unsigned sid;
      longint unsigned hits_before;
      hits_before = board.filter_drops;
      sid = 50 + delay;
      for (int unsigned lane = 0; lane < 2; lane++) begin
        prefix[lane] = board.make_record(lane, sid, ~(8'd1 << bank));
        record[lane] = board.make_record(lane, sid, 8'd1 << bank, int'(row), int'(row));
      end
      board.lane_send_enable[1] = 0;
      board.push(0, prefix[0]);
      board.push(0, record[0]);
      board.push(1, prefix[1]);
      board.push(1, record[1]);
      lane_edges(1, delay);
      clear_of_lane_edges();
      board.lane_send_enable[1] = 1;
      wait_lanes_idle(500, "row inserts from both lanes");
      spacing = decision_spacing(record[0], record[1]);
      progress($sformatf("both lanes, lane 1 %0d cycles later: decisions %0d edges apart", delay, spacing));

      // Repeat both, kept in the row whatever the grant order
      for (int unsigned lane = 0; lane < 2; lane++) begin
        board.push(lane, board.make_fold_twin(lane, prefix[lane].value, bank));
        board.push(lane, board.make_copy(lane, record[lane].value));
      end
      wait_lanes_idle(500, "repeats from both lanes");

      // Refill the row from lane 0 to leave it in a known state
      void'(board.push_new(0, 60, 8'd1 << bank, int'(row), int'(row)));
      void'(board.push_new(0, 61, 8'd1 << bank, int'(row), int'(row)));
      wait_lanes_idle(500, "row refill");
      expect_model_hits(hits_before, 2, "two-lane row inserts");
    endtask

    // Check the decision spacings
    function void expect_spacings(bit spacings [int unsigned], string what);
      if (!spacings.exists(1) || !spacings.exists(2)) begin
        board.fail($sformatf("stimulus: %s row inserts were not decided both 1 and 2 edges apart", what));
      end
    endfunction

    // Send one stream every distance records, lane 1 in the same banks
    // Each lane keeps to its own filter rows, so that the grant order between the lanes
    // changes no decision.
    task stream_at_distance(int unsigned distance, int unsigned sid);
      record_entry entry;
      record_entry pair [2];
      logic [23:0] saved;
      logic [31:0] third;
      bit found;
      board.lane_send_enable[0] = 0;
      board.lane_send_enable[1] = 0;

      // Keep the alternating pair in lane 0's rows
      pair[0] = board.make_record(0, sid, 8'hFF, 0, 95);
      found = 0;
      for (int unsigned attempt = 0; attempt < 64 && !found; attempt++) begin
        saved = board.predicted_history[0][sid];
        pair[1] = board.make_record(0, sid, 8'hFF, 0, 95);
        third = signature(6'(sid), pair[0].value[41:0], fold(pair[1].value[41:0]));
        found = int'(third[9:3]) <= 95 && !board.used_signature.exists(third);
        if (!found) board.predicted_history[0][sid] = saved;
      end
      if (!found) board.fail("stimulus: no alternating pair in lane 0's rows");
      board.used_signature[third] = 1;

      // Queue the stream, fillers and rivals
      for (int unsigned i = 0; i < 36; i++) begin
        if (i < 16) entry = board.make_record(0, sid, 8'hFF, 0, 95);
        else if (i < 18) entry = pair[i - 16];
        else entry = board.make_copy(0, pair[i % 2].value);
        board.push(0, entry);
        void'(board.push_new(1, sid, 8'd1 << entry.predicted_signature[2:0], 96, 127));
        for (int unsigned f = 1; f < distance; f++) begin
          entry = board.make_record(0, sid + f, 8'hFF, 0, 95);
          board.push(0, entry);
          void'(board.push_new(1, sid + f, 8'd1 << entry.predicted_signature[2:0], 96, 127));
        end
      end
      board.lane_send_enable[0] = 1;
      board.lane_send_enable[1] = 1;
    endtask

    // Repeat eight inserts of one bank on consecutive edges, each of which must hit
    task repeats_back_to_back(int unsigned bank);
      record_entry prefix [8];
      record_entry record [8];
      longint unsigned hits_before;
      hits_before = board.filter_drops;
      for (int unsigned i = 0; i < 8; i++) prefix[i] = board.make_record(0, 32 + i, ~(8'd1 << bank));
      // Give each insert rows of its own, because a third insert into a row evicts the first
      for (int unsigned i = 0; i < 8; i++) record[i] = board.make_record(0, 32 + i, 8'd1 << bank, 16 * i, 16 * i + 15);
      foreach (prefix[i]) board.push(0, prefix[i]);
      foreach (record[i]) board.push(0, record[i]);
      wait_lanes_idle(500, "inserts back to back");

      // Restore each history, then repeat the inserts one a cycle
      foreach (prefix[i]) board.push(0, board.make_fold_twin(0, prefix[i].value, bank));
      foreach (record[i]) board.push(0, board.make_copy(0, record[i].value));
      wait_lanes_idle(500, "repeats back to back");
      expect_model_hits(hits_before, 8, $sformatf("repeats back to back in bank %0d", bank));
    endtask

    // One stream holding one value twice, with its later line leaving first
    // The line that starts with the first copy is the only line of the last bin of its DRAM row, so it
    // waits for the next flush, while the eight lines behind it fill a bin of the next row and leave.
    task repeated_value_out_of_order();
      record_entry entry;
      record_entry first;
      record_entry again;
      int unsigned fillers;
      int unsigned key;
      longint unsigned lines_before;
      realtime first_out_ns;
      realtime again_out_ns;

      // Bring the next index to the last line of a row
      flush("before the repeated value");
      fillers = 31 - int'(board.lines_out % 32);
      for (int unsigned sid = 0; sid < fillers; sid++) void'(board.push_new(1, sid));
      wait_lanes_idle(500, "row fillers");
      flush("row fillers");
      progress($sformatf("%0d one-record lines put the next index at %0d", fillers, board.lines_out % 32));

      // Send nine lines of one stream, the second starting with the value of the first
      lines_before = board.lines_out;
      for (int unsigned i = 0; i < 72; i++) begin
        if (i == 8) begin
          entry = board.make_copy(0, first.value);
          if (board.used_signature.exists(entry.predicted_signature)) begin
            board.fail("stimulus: the repeated value would hit in the filter");
          end
          board.used_signature[entry.predicted_signature] = 1;
          board.push(0, entry);
          again = entry;
        end else begin
          entry = board.push_new(0, 47);
          if (i == 0) first = entry;
        end
      end
      wait_lanes_idle(1000, "repeated value");
      wait_lines_out(lines_before + 8, 2000, "repeated value");

      // The first line must still wait, and leave with the flush
      key = board.stream_key(0, 47);
      first_out_ns = -1.0;
      again_out_ns = -1.0;
      foreach (board.stream_lines[key][i]) begin
        if (board.stream_lines[key][i].first_index == first.stream_index) first_out_ns = board.stream_lines[key][i].out_ns;
      end
      if (first_out_ns >= 0.0 || first.stream_index < 0) board.fail("stimulus: the line of the first copy did not wait");
      flush("repeated value");
      foreach (board.stream_lines[key][i]) begin
        if (board.stream_lines[key][i].first_index == first.stream_index) first_out_ns = board.stream_lines[key][i].out_ns;
        if (board.stream_lines[key][i].first_index == again.stream_index) again_out_ns = board.stream_lines[key][i].out_ns;
      end
      if (first.stream_index < 0 || again.stream_index < 0 || first_out_ns < 0.0 || again_out_ns < 0.0
          || again_out_ns >= first_out_ns) begin
        board.fail("stimulus: the line of the repeated value did not leave before the line of the first copy");
      end
      progress($sformatf("lines of the two copies left at %0.1f and %0.1f ns", again_out_ns, first_out_ns));
    endtask

    task run_contention();
      record_entry stream_records [$];
      bit spacings [int unsigned];
      int unsigned spacing;
      start_up(36'h0_8000_0000, 24);

      progress("identical records on both lanes at once");
      for (int unsigned round = 0; round < 4; round++) begin
        board.lane_send_enable[0] = 0;
        board.lane_send_enable[1] = 0;
        for (int unsigned i = 0; i < 24; i++) board.push_pair(i % 6, 8'hFF);
        board.lane_send_enable[0] = 1;
        lane_edges(1, round);
        clear_of_lane_edges();
        board.lane_send_enable[1] = 1;
        wait_lanes_idle(2000, "pairs");
      end
      flush("pairs");
      board.check_written_before($realtime, "pairs");

      progress("identical records into one bank from both lanes");
      board.lane_send_enable[0] = 0;
      board.lane_send_enable[1] = 0;
      for (int unsigned i = 0; i < 32; i++) board.push_pair(6 + i % 2, 8'h10);
      board.lane_send_enable[0] = 1;
      board.lane_send_enable[1] = 1;
      wait_lanes_idle(2000, "pairs in one bank");

      // Close the lines of the pairs before streams 6 and 7 carry other records
      // Either lane may keep each pair, so a lane can be left with a partial line of pairs, which the
      // next records of its stream would fill.
      flush("pairs in one bank");

      progress("repeats on consecutive edges in every bank");
      for (int unsigned bank = 0; bank < 8; bank++) repeats_back_to_back(bank);

      progress("inserts into one row from one lane, 1, 2 and 3 records apart");
      spacings.delete();
      for (int unsigned distance = 1; distance <= 3; distance++) begin
        row_inserts_one_lane(distance, distance + 2, 17 + distance, spacing);
        spacings[spacing] = 1;
      end

      // Repeat the inserts one and two records apart until both spacings are seen
      // Records of a lane slower than mc_clk are read more than one edge apart, by as many edges as the phases give.
      for (int unsigned round = 0; round < 24 && !(spacings.exists(1) && spacings.exists(2)); round++) begin
        row_inserts_one_lane(1 + round % 2, 3 + round % 2, 18 + round % 2, spacing);
        spacings[spacing] = 1;
      end
      expect_spacings(spacings, "one lane");

      progress("inserts into one row from both lanes, 0 to 5 cycles apart");
      spacings.delete();
      for (int unsigned delay = 0; delay <= 5; delay++) begin
        row_inserts_two_lanes(delay, 5, 40 + delay, spacing);
        spacings[spacing] = 1;
      end

      // Repeat lane 1 two and three cycles later until both spacings are seen
      // Which spacing a delay gives depends on the clock phases, and lane 1 drifts against mc_clk.
      for (int unsigned round = 0; round < 24 && !(spacings.exists(1) && spacings.exists(2)); round++) begin
        row_inserts_two_lanes(2 + round % 2, 5, 42 + round % 2, spacing);
        spacings[spacing] = 1;
      end
      expect_spacings(spacings, "both lanes");

      progress("back-to-back records of one stream against the other lane in the same banks");
      board.lane_send_enable[0] = 0;
      board.lane_send_enable[1] = 0;
      stream_records.delete();
      for (int unsigned i = 0; i < 40; i++) begin
        record_entry entry;
        entry = board.make_record(0, 20, 8'hFF, 0, 95);
        stream_records.push_back(entry);
        board.push(0, entry);
        void'(board.push_new(1, 20, 8'd1 << entry.predicted_signature[2:0], 96, 127));
      end
      board.lane_send_enable[0] = 1;
      board.lane_send_enable[1] = 1;
      wait_lanes_idle(2000, "one stream back to back");
      foreach (stream_records[i]) board.push(0, board.make_copy(0, stream_records[i].value));
      wait_lanes_idle(2000, "one stream repeated");

      progress("one stream at distances 1, 2 and 3 with alternating addresses, lane 1 in the same banks");
      for (int unsigned distance = 1; distance <= 3; distance++) begin
        stream_at_distance(distance, 22);
        wait_lanes_idle(4000, "one stream at a distance");
      end

      progress("the same behind a stalled write port");
      bus.wr_ready_mode = 1;
      queue_rounds(0, 0, 16, 80, 0, 95);
      queue_rounds(1, 0, 16, 80, 96, 127);
      wait_credits_stop(200, 20000, "write port stalled");
      for (int unsigned distance = 1; distance <= 3; distance++) stream_at_distance(distance, 26);
      bus.wr_ready_mode = 2;
      bus.wr_ready_percent = 30;
      wait_lanes_idle(40000, "one stream at a distance, stalled");
      bus.wr_ready_mode = 0;

      progress("alternating pair of addresses in one stream");
      begin
        record_entry first;
        record_entry second;
        first = board.make_record(0, 21, 8'hFF);
        second = board.make_record(0, 21, 8'hFF);
        board.push(0, first);
        board.push(0, second);
        for (int unsigned i = 0; i < 6; i++) begin
          board.push(0, board.make_copy(0, first.value));
          board.push(0, board.make_copy(0, second.value));
        end
      end
      wait_lanes_idle(2000, "alternating pair");

      progress("one stream holding one value twice, its later line leaving first");
      repeated_value_out_of_order();

      progress("random traffic in shared banks");
      stream_both(32, 8'hFF, 8'hFF, 3000);
      drain("contention");
      check_counters("contention");
    endtask

    //--------------------------------------------------------------------
    // Run: throttle

    task throttle_phase(int unsigned level, int unsigned shift, int unsigned occupancy, int unsigned records);
      wait_lanes_idle(5000, "throttle phase");
      set_throttle(level, shift);
      bus.occupancy_target = occupancy;
      wait_mc(8);
      progress($sformatf("level %0d, shift %0d, occupancy %0d", level, shift, occupancy));
      stream_both(16, 8'hFF, 8'hFF, records);
    endtask

    task run_throttle();
      longint unsigned drops_before;
      start_up(36'h0_0000_0100, 24);
      for (int unsigned i = 0; i < THROTTLE_PHASE_COUNT; i++) begin
        throttle_phase(THROTTLE_PHASES[i][0], THROTTLE_PHASES[i][1], THROTTLE_PHASES[i][2], THROTTLE_PHASES[i][3]);
      end
      wait_lanes_idle(5000, "throttle phases");
      check_counters("throttle phases");

      progress("occupancy moving across the level in mid-traffic, shift 2");
      set_throttle(50, 2);
      drops_before = board.throttle_drops;
      stream_both(16, 8'hFF, 8'hFF, 2500);
      while (board.lane_has_work(0) || board.lane_has_work(1)) begin
        bus.occupancy_target = bus.occupancy_target > 50 ? board.random.range(0, 50) : board.random.range(51, 127);
        wait_mc(board.random.range(8, 40));
      end
      bus.occupancy_target = 0;
      wait_lanes_idle(5000, "moving occupancy");
      progress($sformatf("moving occupancy: %0d drops certain, %0d reads near a change",
                         board.throttle_drops - drops_before, board.throttle_drops_unsure));
      set_throttle(0, 0);
      drain("throttle");
      progress(board.throttle_timing_summary());
      check_counters("throttle");
    endtask

    //--------------------------------------------------------------------
    // Run: flush

    // Flush with a record waiting for a line and two partial bins
    task flush_with_pool_empty();
      logic [35:0] base;
      logic [31:0] status;
      realtime start_ns;
      progress("flush while a record waits for a free line and two bins are partial");
      base = row_aligned_base(36'h0_0400_0000);
      set_region(base, 24);
      bus.wr_ready_mode = 1;

      // Close three lines in each of two rows
      queue_rounds(0, 0, 3, 8);
      wait_lanes_idle(2000, "first row");
      queue_rounds(0, 3, 29, 1);
      wait_lanes_idle(2000, "first row open");
      queue_rounds(1, 0, 3, 8);
      wait_lanes_idle(2000, "second row");
      queue_rounds(1, 3, 29, 1);
      wait_lanes_idle(2000, "second row open");

      // Fill the burst queue
      queue_rounds(1, 32, 32, 32);
      wait_lanes_idle(5000, "burst queue filled");
      wait_mc(200);

      // Ask 70 streams for a line with at most 67 free
      queue_rounds(0, 0, 3, 1);
      queue_rounds(0, 32, 32, 1);
      queue_rounds(1, 0, 3, 1);
      queue_rounds(1, 32, 32, 1);
      queue_rounds(0, 3, 29, 2);
      queue_rounds(1, 3, 29, 2);
      wait_credits_stop(300, 5000, "pool empty");
      if (board.waiting[0].size() + board.waiting[1].size() == 0) board.fail("stimulus: no record waits behind an empty pool");

      // Flush behind the held port
      flush_start("pool empty", start_ns);
      wait_mc(400);
      reg_read(ADDRESS_STATUS, status);
      if (!status[0]) board.fail("flush_busy cleared while records wait for a free line");
      bus.wr_ready_mode = 0;
      flush_finish("pool empty", start_ns, 1);
      wait_lanes_idle(5000, "pool empty");
    endtask

    task run_flush();
      logic [31:0] status;
      realtime start_ns;
      start_up(36'h0_0000_2000, 24);

      // Flush sixteen one-record lines right after reset
      // Each bank's buffer then takes about two writes, all written back
      // long before the flush closes their lines, so a close look-up that
      // took a written-back entry for a pending one would hold a line for
      // ever.
      progress("sixteen one-record lines after reset, then a flush");
      queue_rounds(0, 0, 16, 1);
      wait_lanes_idle(2000, "one-record lines");
      flush("one-record lines");

      progress("flush in mid-traffic on both lanes");
      stream_both(64, 8'hFF, 8'hFF, 0, 10);
      for (int unsigned i = 0; i < 4; i++) begin
        wait_mc(board.random.range(800, 2500));
        flush($sformatf("flush %0d in traffic", i));
      end
      stop_both();
      wait_lanes_idle(5000, "flush traffic");

      progress("flush after lines were reused, three records per stream");
      stream_both(64, 8'hFF, 8'hFF, 3 * 64);
      wait_lanes_idle(5000, "short lines");
      flush("short lines");
      stream_both(64, 8'hFF, 8'hFF, 5 * 64 + 17);
      wait_lanes_idle(5000, "uneven lines");
      flush("uneven lines");

      progress("flush with nothing open");
      flush("empty flush");

      progress("second flush write during a flush");
      stream_both(64, 8'hFF, 8'hFF, 600);
      wait_mc(300);
      flush_start("first of two flushes", start_ns);
      reg_write(ADDRESS_CTRL, {30'b0, 1'b1, register_shadow[ADDRESS_CTRL][0]});
      flush_finish("second of two flushes", start_ns, 1);
      wait_lanes_idle(5000, "two flushes");

      progress("flush held by wr_ready low");
      stream_both(20, 8'hFF, 8'hFF, 400);
      wait_lanes_idle(5000, "held flush traffic");
      bus.wr_ready_mode = 1;
      flush_start("held flush", start_ns);
      wait_mc(600);
      reg_read(ADDRESS_STATUS, status);
      if (!status[0]) board.fail("flush_busy cleared while lines were held by wr_ready");
      bus.wr_ready_mode = 0;
      flush_finish("held flush", start_ns, 1);

      flush_with_pool_empty();

      progress("single lane flush");
      board.start_streaming(1, 0, 64, 8'hFF, 900);
      wait_mc(400);
      flush("lane 1 flush");
      drain("flush");
      check_counters("flush");
    endtask

    //--------------------------------------------------------------------
    // Run: error injection

    // Inject into one slot of a fresh line of lane 0 stream 5, the outcome from the model's decoder
    task ecc_case(int unsigned bit_a, int unsigned bit_b, int unsigned request, int unsigned slot);
      logic [31:0] value;
      logic [63:0] word;
      logic [63:0] corrected;
      record_entry entry;
      for (int unsigned s = 0; s < slot; s++) void'(board.push_new(0, 5));
      wait_lanes_idle(500, "ecc first records");
      reg_write_mc(ADDRESS_ECC_INJECT, {14'b0, request == 2, request == 1, 2'b0, 6'(bit_b), 2'b0, 6'(bit_a)});
      entry = board.make_record(0, 5, 8'hFF);
      word = encode_slot(entry.value);
      word[bit_a] = ~word[bit_a];
      if (request == 2) word[bit_b] = ~word[bit_b];
      word[63:56] = '0;
      case (decode_slot(word, corrected))
        1: entry.corrected = 1;
        2: entry.uncorrectable = 1;
        default: ;
      endcase
      board.push(0, entry);
      for (int unsigned s = slot + 1; s < SLOTS_PER_LINE; s++) void'(board.push_new(0, 5));
      wait_lanes_idle(500, "ecc records");
      reg_read(ADDRESS_ECC_INJECT, value);
      if (value[17:16] != 0) board.fail($sformatf("ECC_INJECT still requests a flip after use: %h", value));
    endtask

    task run_ecc();
      start_up(36'h0_0300_0000, 24);
      board.lane_noise[1] = 0;
      for (int unsigned i = 0; i < ECC_CASE_COUNT; i++) begin
        progress($sformatf("inject request %0d, bits %0d and %0d, slot %0d", ECC_CASES[i][2], ECC_CASES[i][0],
                           ECC_CASES[i][1], ECC_CASES[i][3]));
        ecc_case(ECC_CASES[i][0], ECC_CASES[i][1], ECC_CASES[i][2], ECC_CASES[i][3]);
      end
      flush("error cases");
      check_counters("error cases");

      progress("error in a partial line");
      void'(board.push_new(0, 5));
      wait_lanes_idle(500, "partial ecc");
      reg_write_mc(ADDRESS_ECC_INJECT, {14'b0, 2'b01, 2'b0, 6'd0, 2'b0, 6'd30});
      begin
        record_entry entry;
        entry = board.make_record(0, 5, 8'hFF);
        entry.corrected = 1;
        board.push(0, entry);
      end
      wait_lanes_idle(500, "partial ecc");
      drain("ecc");
      check_counters("ecc");
    endtask

    //--------------------------------------------------------------------
    // Run: line pool pressure

    // Hold closed lines back in a 32-line region
    task wrapped_lines_held();
      realtime start_ns;
      progress("32-line region: closed lines held back while more than 32 lines are open");
      set_region(36'h0_0777_7760, 5);
      bus.wr_ready_mode = 1;

      // Open forty lines
      queue_rounds(0, 0, 40, 1);
      wait_lanes_idle(2000, "forty open lines");

      // Close the later eight first
      queue_rounds(0, 32, 8, 7);
      wait_lanes_idle(2000, "later lines closed");

      // Fill the batcher from lane 1
      queue_rounds(1, 0, 16, 96);
      wait_credits_stop(200, 20000, "batcher full");

      // Close the earlier eight and flush
      queue_rounds(0, 0, 8, 7);
      wait_mc(300);
      flush_start("held wrapped lines", start_ns);
      wait_mc(300);
      bus.wr_ready_mode = 0;
      flush_finish("held wrapped lines", start_ns, 1);
      wait_lanes_idle(20000, "held wrapped lines");
      drain("held wrapped lines");
    endtask

    // Complete a bin while the burst queue is full
    task bin_completed_on_full_queue();
      logic [35:0] base;
      logic [30:0] first_row;
      longint unsigned lines_before;
      progress("line completing a bin while the burst queue is full");
      base = row_aligned_base(36'h0_0200_0000);
      set_region(base, 24);
      first_row = row_tag(base + 36'(board.lines_out));
      bus.wr_ready_mode = 1;
      lines_before = board.lines_out;

      // Close seven lines of the first row
      queue_rounds(0, 0, 8, 1);
      wait_lanes_idle(2000, "first row opened");
      queue_rounds(0, 0, 7, 7);
      wait_lanes_idle(2000, "seven lines closed");
      queue_rounds(0, 8, 24, 1);
      wait_lanes_idle(2000, "first row held open");

      // Fill the burst queue with later rows
      queue_rounds(1, 0, 32, 32);
      wait_lanes_idle(5000, "burst queue filled");
      wait_mc(200);

      // Complete the bin, then release the port
      queue_rounds(0, 7, 1, 7);
      wait_lanes_idle(2000, "bin completed");
      wait_mc(300);
      if (board.row_lines.exists(first_row)) board.fail("first row left while the burst queue was full");
      bus.wr_ready_mode = 0;
      wait_lines_out(lines_before + 136, 5000, "full queue drained");
      if (!board.row_lines.exists(first_row) || board.row_lines[first_row] != 8 || board.row_bursts[first_row] != 1) begin
        board.fail($sformatf("first row left as %0d lines in %0d bursts, expected one burst of 8",
                             board.row_lines.exists(first_row) ? board.row_lines[first_row] : 0,
                             board.row_bursts.exists(first_row) ? board.row_bursts[first_row] : 0));
      end
      drain("bin completed on a full queue");
    endtask

    // Close partial lines of more rows than bins
    task lines_over_many_rows();
      progress("partial lines over more rows than bins, closed together by both lanes");
      board.start_streaming(1, 0, 8, 8'hFF);
      for (int unsigned step = 0; step < 32; step++) begin
        void'(board.push_new(0, step));
        void'(board.push_new(1, 32 + step));
        wait_mc(200);
      end
      board.stop_streaming(1);
      wait_lanes_idle(5000, "lines over many rows");
      queue_rounds(0, 0, 32, 7);
      queue_rounds(1, 32, 32, 7);
      wait_lanes_idle(5000, "lines over many rows closed");
      drain("lines over many rows");
    endtask

    // Flush with bin 3 older than a reopened bin 0
    // The region starts nine lines before a row boundary. The first row
    // leaves one full line in bin 0 and holds eight lines open, the next two
    // rows leave seven full lines each in bins 1 and 2 and hold one line
    // open, and one full line of the fourth row opens bin 3. The flush then
    // closes the held lines in stream order: bins 1 and 2 fill and leave, bin
    // 0 fills and leaves, and the last held line of the first row opens bin 0
    // again, behind bin 3, so that the bin moves of the flush must take bin 3
    // first.
    task bin_three_before_zero();
      logic [35:0] base;
      progress("flush with the fourth row's bin 3 older than a reopened bin 0");
      base = row_aligned_base(36'h0_0300_0000) + 36'd23;
      set_region(base, 24);
      queue_rounds(0, 50, 1, 8);
      queue_rounds(0, 40, 8, 1);
      queue_rounds(0, 33, 1, 1);
      queue_rounds(0, 0, 31, 8);
      queue_rounds(0, 34, 1, 1);
      queue_rounds(0, 0, 31, 8);
      queue_rounds(0, 0, 1, 8);
      wait_lanes_idle(5000, "bin 3 before bin 0");
      drain("bin 3 before bin 0");
    endtask

    task run_pool();
      longint unsigned lines_before;
      longint unsigned bursts_before;
      real mean;
      start_up(36'h0_0100_0013, 24);

      progress("cold streams hold lines while hot streams run, wr_ready in long stretches");
      stream_both(64, 8'hFF, 8'hFF, 2 * 64);
      wait_lanes_idle(5000, "cold lines");
      bus.wr_ready_mode = 3;
      for (int unsigned lane = 0; lane < 2; lane++) begin
        board.start_streaming(lane, 4, 60, 8'hFF, 4000);
        board.hot_streams[lane] = 4;
        board.hot_percent[lane] = 95;
      end
      wait_lanes_idle(40000, "hot streams");
      bus.wr_ready_mode = 0;
      drain("hot and cold");
      progress($sformatf("hot and cold: mean burst length %0.2f lines", board.mean_burst_length()));

      progress("64 streams per lane in step, wr_ready toggling every cycle");
      bus.wr_ready_mode = 2;
      bus.wr_ready_percent = 50;
      stream_both(64, 8'hFF, 8'hFF, 64 * 8 * 3);
      wait_lanes_idle(40000, "in step");
      bus.wr_ready_mode = 3;
      stream_both(64, 8'hFF, 8'hFF, 64 * 8 * 2);
      wait_lanes_idle(40000, "in step, long stalls");
      bus.wr_ready_mode = 0;
      drain("in step");
      check_counters("in step");

      progress("small region: indices wrap, lines share metadata addresses");
      reg_write(ADDRESS_REGION_SIZE, 3);
      reg_expect(ADDRESS_REGION_SIZE, 5, "REGION_SIZE clamp");
      set_region(36'h0_0777_7760, 5);
      stream_both(4, 8'hFF, 8'hFF, 8 * 50);
      wait_lanes_idle(20000, "small region");
      drain("small region");

      wrapped_lines_held();
      bin_completed_on_full_queue();
      lines_over_many_rows();
      bin_three_before_zero();

      progress("large region: mean burst length with 64 streams per lane");
      set_region(36'hF_FF00_0000, 24);
      stream_both(64, 8'h0F, 8'hF0, 64 * 8 * 4);
      wait_mc(1500);
      lines_before = board.lines_out;
      bursts_before = board.bursts_out;
      wait_lanes_idle(20000, "large region");
      mean = real'(board.lines_out - lines_before) / real'(board.bursts_out == bursts_before ? 1 : board.bursts_out - bursts_before);
      $display("mean burst length in a large region: %0.2f lines", mean);
      if (mean < 7.5) board.fail($sformatf("mean burst length %0.2f in a large region, expected near 8", mean));
      drain("pool");
      check_counters("pool");
    endtask

    //--------------------------------------------------------------------
    // Run: registers

    task expect_error(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size, string what);
      logic [31:0] unused;
      bit error;
      int unsigned waits;
      ahb_single(write, address, data, size, unused, error, waits);
      if (!error) board.fail($sformatf("%s: %s of %h size %0d answered OKAY", what, write ? "write" : "read", address, size));
    endtask

    task run_ahb();
      logic [31:0] value;
      logic [31:0] first;
      int unsigned waits;
      bit error;
      int unsigned size_values [8] = '{0, 4, 5, 17, 24, 25, 31, 39};
      logic [11:0] unmapped [7] = '{12'h024, 12'h03C, 12'h080, 12'h0C0, 12'h100, 12'h800, 12'hFFC};
      start_up(36'h0, 24, 0);

      progress("reset values");
      reg_expect(ADDRESS_ID, ID_VALUE, "reset");
      reg_expect(ADDRESS_CTRL, 32'h0, "reset");
      reg_read(ADDRESS_STATUS, value);
      if (value[31:4] != 0 || value[1] || value[0]) board.fail($sformatf("STATUS after reset %h", value));
      reg_expect(ADDRESS_THROTTLE, 32'h0, "reset");
      reg_expect(ADDRESS_BASE_LO, 32'h0, "reset");
      reg_expect(ADDRESS_BASE_HI, 32'h0, "reset");
      reg_expect(ADDRESS_REGION_SIZE, 32'd24, "reset");
      reg_expect(ADDRESS_ECC_INJECT, 32'h0, "reset");
      for (int unsigned i = 0; i < 16; i++) reg_expect(ADDRESS_COUNTERS + 12'(4 * i), 32'h0, "counter reset");
      wait_status(2, 0, 200, "sweep");

      progress("field widths and clamps");
      reg_write_mc(ADDRESS_THROTTLE, 32'hFFFF_FFFF);
      reg_expect(ADDRESS_THROTTLE, 32'h0000_077F, "THROTTLE fields");
      reg_write_mc(ADDRESS_BASE_LO, 32'hA5A5_5A5A);
      reg_expect(ADDRESS_BASE_LO, 32'hA5A5_5A5A, "REGION_BASE_LO");
      reg_write_mc(ADDRESS_BASE_HI, 32'hFFFF_FFFF);
      reg_expect(ADDRESS_BASE_HI, 32'h0000_000F, "REGION_BASE_HI fields");
      foreach (size_values[i]) begin
        int unsigned written;
        written = size_values[i];
        reg_write_mc(ADDRESS_REGION_SIZE, written);
        reg_expect(ADDRESS_REGION_SIZE, clamp_region_size(5'(written)), $sformatf("REGION_SIZE written %0d", written));
      end
      reg_write_mc(ADDRESS_REGION_SIZE, 24);
      reg_write_mc(ADDRESS_ECC_INJECT, 32'hFFFC_3F3F);
      reg_expect(ADDRESS_ECC_INJECT, 32'h0000_3F3F, "ECC_INJECT fields");
      reg_write_mc(ADDRESS_ECC_INJECT, 32'h0);
      reg_write(ADDRESS_CTRL, 32'hFFFF_FFFD);
      reg_expect(ADDRESS_CTRL, 32'h1, "CTRL fields");
      reg_write(ADDRESS_CTRL, 32'h0);
      wait_status(1, 0, 200, "disable");

      progress("errors: sub-word, unmapped, read-only");
      reg_write_mc(ADDRESS_THROTTLE, 32'h0000_0305);
      expect_error(1, ADDRESS_THROTTLE, 32'h0000_0000, 3'd0, "byte write");
      expect_error(1, ADDRESS_THROTTLE + 12'd1, 32'h0000_0000, 3'd0, "byte write");
      expect_error(1, ADDRESS_THROTTLE, 32'h0000_0000, 3'd1, "halfword write");
      expect_error(1, ADDRESS_THROTTLE, 32'h0000_0000, 3'd3, "doubleword write");
      expect_error(0, ADDRESS_ID, 32'h0, 3'd0, "byte read");
      expect_error(0, ADDRESS_ID + 12'd2, 32'h0, 3'd1, "halfword read");
      reg_expect(ADDRESS_THROTTLE, 32'h0000_0305, "THROTTLE after refused writes");
      foreach (unmapped[i]) begin
        logic [11:0] address;
        address = unmapped[i];
        expect_error(0, address, 32'h0, 3'd2, "unmapped read");
        expect_error(1, address, 32'h1, 3'd2, "unmapped write");
      end
      expect_error(1, ADDRESS_ID, 32'h0, 3'd2, "write to ID");
      expect_error(1, ADDRESS_STATUS, 32'hF, 3'd2, "write to STATUS");
      expect_error(1, ADDRESS_COUNTERS, 32'h1, 3'd2, "write to a counter");
      expect_error(1, ADDRESS_COUNTERS + 12'h3C, 32'h1, 3'd2, "write to a counter");
      reg_expect(ADDRESS_ID, ID_VALUE, "ID after refused write");
      reg_expect(ADDRESS_COUNTERS, 32'h0, "counter after refused write");

      progress("idle, busy and unselected transfers");
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(1, ADDRESS_THROTTLE, 32'h0000_0101, 3'd2, 1'b1, 2'b00));
      ahb_ops.push_back(ahb_op(1, ADDRESS_THROTTLE, 32'h0000_0102, 3'd2, 1'b1, 2'b01));
      ahb_ops.push_back(ahb_op(1, ADDRESS_THROTTLE, 32'h0000_0103, 3'd2, 1'b0, 2'b10));
      ahb_ops.push_back(ahb_op(0, ADDRESS_THROTTLE));
      ahb_run();
      foreach (ahb_ops[i]) begin
        if (ahb_ops[i].error || ahb_ops[i].waits != 0) board.fail($sformatf("transfer %0d of the idle set was not a zero-wait OKAY", i));
      end
      if (ahb_ops[3].read_data != 32'h0000_0305) board.fail($sformatf("idle or unselected transfer changed THROTTLE to %h", ahb_ops[3].read_data));

      progress("back-to-back accesses");
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(1, ADDRESS_THROTTLE, 32'h0000_0211));
      ahb_ops.push_back(ahb_op(0, ADDRESS_THROTTLE));
      ahb_ops.push_back(ahb_op(0, ADDRESS_ID));
      ahb_ops.push_back(ahb_op(1, ADDRESS_BASE_LO, 32'h0001_2340));
      ahb_ops.push_back(ahb_op(1, ADDRESS_BASE_HI, 32'h0000_0002));
      ahb_ops.push_back(ahb_op(0, ADDRESS_BASE_LO));
      ahb_ops.push_back(ahb_op(0, ADDRESS_BASE_HI));
      ahb_ops.push_back(ahb_op(0, ADDRESS_COUNTERS + 12'h14, 32'h0, 3'd0));
      ahb_ops.push_back(ahb_op(0, ADDRESS_THROTTLE));
      ahb_run();
      if (ahb_ops[1].read_data != 32'h0000_0211) board.fail($sformatf("read right after a write gives %h", ahb_ops[1].read_data));
      if (ahb_ops[1].waits != 0 || ahb_ops[2].waits != 0) board.fail("read during a register handshake took wait states");
      if (ahb_ops[2].read_data != ID_VALUE) board.fail("ID read in a back-to-back set");
      progress($sformatf("wait states in the set: %0d %0d %0d %0d %0d %0d %0d %0d %0d", ahb_ops[0].waits, ahb_ops[1].waits,
                         ahb_ops[2].waits, ahb_ops[3].waits, ahb_ops[4].waits, ahb_ops[5].waits, ahb_ops[6].waits,
                         ahb_ops[7].waits, ahb_ops[8].waits));
      foreach (ahb_ops[i]) begin
        if (ahb_ops[i].waits > 12) board.fail($sformatf("transfer %0d of the back-to-back set held for %0d cycles", i, ahb_ops[i].waits));
      end
      if (ahb_ops[5].read_data != 32'h0001_2340 || ahb_ops[6].read_data != 32'h0000_0002) board.fail("back-to-back base writes lost");
      if (!ahb_ops[7].error) board.fail("byte read of a counter in a back-to-back set answered OKAY");
      if (ahb_ops[8].error || ahb_ops[8].read_data != 32'h0000_0211) board.fail("transfer after an ERROR in a set");
      wait_handshake("back-to-back");

      progress("snapshot of counters in traffic, base from the back-to-back writes");
      register_shadow[ADDRESS_THROTTLE] = 32'h0;
      set_throttle(0, 0);
      region_base = 36'h2_0001_2340;
      region_size = 24;
      board.region_changed(region_base, region_size);
      set_enable(1);
      board.lane_send_enable[0] = 1;
      board.lane_send_enable[1] = 1;
      stream_both(32, 8'hFF, 8'hFF, 3000);
      wait_mc(1500);
      begin
        longint unsigned low_bound [2];
        longint unsigned high_bound [2];
        low_bound[0] = board.credited[0];
        low_bound[1] = board.credited[1];
        ahb_single(1, ADDRESS_SNAPSHOT, 32'h0, 3'd2, value, error, waits);
        high_bound[0] = board.credited[0];
        high_bound[1] = board.credited[1];
        if (waits == 0) board.fail("SNAPSHOT in traffic took no wait state");
        for (int unsigned lane = 0; lane < 2; lane++) begin
          reg_read(ADDRESS_COUNTERS + 12'(8 * lane), first);
          if (first + 4 < low_bound[lane] || first > high_bound[lane] + 4) begin
            board.fail($sformatf("RECORDS_IN%0d snapshot %0d outside %0d..%0d", lane, first, low_bound[lane], high_bound[lane]));
          end
          wait_mc(200);
          reg_read(ADDRESS_COUNTERS + 12'(8 * lane), value);
          if (value != first) board.fail("snapshot changed without a SNAPSHOT write");
          reg_expect(ADDRESS_COUNTERS + 12'(8 * lane + 4), 32'h0, "counter HI");
        end
      end
      drain("ahb");
      check_counters("ahb");
    endtask

    //--------------------------------------------------------------------
    // Runs: resets

    // Send one record on a lane and reset the lane a number of half cycles after it
    task lane_reset_sweep(int unsigned lane);
      for (int unsigned step = 0; step < 16; step++) begin
        wait_lanes_idle(2000, "lane reset sweep");
        void'(board.push_new(lane, 30 + step % 4));
        while (board.queued[lane].size() != 0) begin
          lane_edge_settled(lane);
        end
        #(lane_period[lane] * 0.5 * step + 0.01);
        lane_reset(lane, LANE_RESET_MIN_CYCLES, 0);
        wait_mc(40);
        if (board.credited_since_reset[lane] != 0) board.fail($sformatf("lane %0d credit after reset with nothing sent", lane));
        for (int unsigned i = 0; i < LANE_CREDITS; i++) void'(board.push_new(lane, 30 + i % 4));
      end
      wait_lanes_idle(2000, "lane reset sweep");
    endtask

    // Reset a lane while it reads a burst, from a full FIFO when asked
    task lane_reset_while_reading(int unsigned lane, int unsigned delay, bit full);
      longint unsigned credited_then;
      int unsigned cycles;
      wait_lanes_idle(2000, "reset while reading");
      if (full) set_enable(0);
      board.lane_send_enable[lane] = 0;
      for (int unsigned i = 0; i < LANE_CREDITS; i++) void'(board.push_new(lane, 16 + i));
      credited_then = board.credited[lane];
      board.lane_send_enable[lane] = 1;

      // Fill the FIFO, then let the reads start
      if (full) begin
        while (board.queued[lane].size() != 0) mc_edge_settled();
        wait_mc(10);
        reg_write(ADDRESS_CTRL, 32'h1);
        register_shadow[ADDRESS_CTRL] = 32'h1;
      end

      // Reset a number of cycles after the first credit
      cycles = 0;
      while (board.credited[lane] == credited_then && cycles < 400) begin
        mc_edge_settled();
        cycles++;
      end
      wait_mc(delay);
      progress($sformatf("lane %0d reset %0d cycles into the reads, %0d records unread", lane, delay,
                         board.waiting[lane].size()));
      if (board.waiting[lane].size() == 0) board.fail("stimulus: no record waits as the lane reset asserts");
      lane_reset(lane, LANE_RESET_MIN_CYCLES, 1, 1);
      if (full) wait_status(1, 1, 200, "mc enable");
      wait_mc(40);
      for (int unsigned i = 0; i < LANE_CREDITS; i++) void'(board.push_new(lane, 16 + i));
    endtask

    // Reset a lane for exactly the minimum
    task lane_reset_minimum(int unsigned lane, string what);
      lane_reset(lane, LANE_RESET_MIN_CYCLES, 1, 1, LANE_CREDITS);
      wait_lanes_idle(4000, what);
      if (board.credited_since_reset[lane] < LANE_CREDITS) begin
        board.fail($sformatf("%s: %0d credits after the reset for %0d records sent", what,
                             board.credited_since_reset[lane], board.sent_since_reset[lane]));
      end
    endtask

    task run_reset_lane();
      start_up(36'h0_0000_4000, 24);
      board.lane_noise[0] = 1;
      board.lane_noise[1] = 1;

      progress("lane 0 reset in mid-traffic");
      stream_both(16, 8'hFF, 8'hFF);
      wait_mc(1200);
      lane_reset(0, LANE_RESET_MIN_CYCLES, 1);
      wait_mc(800);
      progress("lane 1 reset in mid-traffic");
      lane_reset(1, LANE_RESET_MIN_CYCLES, 1);
      wait_mc(800);
      stop_both();
      drain("lane resets in traffic");

      progress("lane reset with a full FIFO and reads stopped");
      set_enable(0);
      for (int unsigned i = 0; i < LANE_CREDITS; i++) void'(board.push_new(0, i));
      wait_mc(100);
      lane_reset(0, LANE_RESET_MIN_CYCLES, 0);
      set_enable(1);
      wait_mc(100);
      if (board.credited_since_reset[0] != 0) board.fail("credit for a record lost in a lane reset");
      for (int unsigned i = 0; i < LANE_CREDITS; i++) void'(board.push_new(0, i));
      wait_lanes_idle(2000, "full FIFO reset");

      progress("lane reset swept across a FIFO transfer");
      lane_reset_sweep(0);
      lane_reset_sweep(1);

      progress("lane reset while the mc side reads, junk on the pins");
      for (int unsigned step = 0; step < 12; step++) lane_reset_while_reading(step % 2, step % 6, step >= 6);
      wait_lanes_idle(2000, "reset while reading");

      progress("lane resets of exactly the minimum length, idle and in traffic");
      for (int unsigned lane = 0; lane < 2; lane++) begin
        lane_reset_minimum(lane, "minimum lane reset, idle");
        stream_both(16, 8'hFF, 8'hFF);
        wait_mc(500);
        lane_reset(lane, LANE_RESET_MIN_CYCLES, 1, 1, LANE_CREDITS);
        wait_mc(500);
        stop_both();
        wait_lanes_idle(4000, "minimum lane reset in traffic");
      end

      progress("both lane resets together in traffic");
      stream_both(16, 8'hFF, 8'hFF);
      wait_mc(700);
      fork
        lane_reset(0, LANE_RESET_MIN_CYCLES, 1);
        lane_reset(1, LANE_RESET_MIN_CYCLES + 3, 1);
      join
      wait_mc(600);
      stop_both();
      drain("reset_lane");
      check_counters("reset_lane");
    endtask

    // mc reset at a number of mc cycles after a register write
    task mc_reset_during_handshake(int unsigned step);
      logic [35:0] base;
      base = {region_base[35:32], 32'h0100_0000 + 32'(step) * 32'h1_0000};
      wait_lanes_idle(4000, "handshake sweep");
      reg_write(ADDRESS_BASE_LO, base[31:0]);
      register_shadow[ADDRESS_BASE_LO] = base[31:0];
      region_base = base;
      wait_mc(step);
      mc_reset(MC_RESET_MIN_CYCLES);
      wait_status(2, 0, 400, "sweep after mc reset");
      wait_status(1, 1, 400, "enable replay");
      wait_handshake("replay");
      stream_both(4, 8'hFF, 8'hFF, 16);
      wait_lanes_idle(4000, "handshake sweep traffic");
      flush("handshake sweep");
    endtask

    // Write a flush outside the model's flush record
    task flush_write_only(string what);
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(1, ADDRESS_CTRL, {30'b0, 1'b1, register_shadow[ADDRESS_CTRL][0]}));
      ahb_ops.push_back(ahb_op(0, ADDRESS_STATUS));
      ahb_run();
      if (ahb_ops[0].error || ahb_ops[1].error) board.fail($sformatf("%s: flush write or STATUS read answered ERROR", what));
      if (ahb_ops[1].done && !ahb_ops[1].read_data[0]) board.fail($sformatf("%s: STATUS right after the flush write shows flush_busy 0", what));
    endtask

    // Check flush_busy and flush again after a cut flush
    task after_flush_reset(string what);
      logic [31:0] status;
      wait_status(2, 0, 400, $sformatf("%s: sweep", what));
      wait_status(1, 1, 400, $sformatf("%s: enable replay", what));
      wait_handshake(what);
      reg_read(ADDRESS_STATUS, status);
      if (status[0]) board.fail($sformatf("%s: flush_busy reads 1 after the replay", what));
      stream_both(8, 8'hFF, 8'hFF, 8 * 11);
      wait_lanes_idle(4000, what);
      flush(what);
    endtask

    // Open lane 0 lines a few to a row
    task open_scattered_lines();
      board.start_streaming(1, 0, 8, 8'hFF);
      for (int unsigned sid = 0; sid < 64; sid++) begin
        void'(board.push_new(0, sid));
        wait_mc(40);
      end
      board.stop_streaming(1);
      wait_lanes_idle(4000, "scattered lines");
    endtask

    // Cut a flush in each phase
    task mc_reset_in_flush();
      realtime start_ns;
      logic [31:0] status;
      longint unsigned credits_then;
      longint unsigned lines_then;

      progress("mc reset in a flush whose reads stopped behind a held write port");
      bus.wr_ready_mode = 1;
      stream_both(16, 8'hFF, 8'hFF, 16 * 8 * 2);
      wait_lanes_idle(5000, "lines before the held flush");
      flush_start("flush with reads stopped", start_ns);
      wait_mc(100);
      credits_then = board.credited[0] + board.credited[1];
      void'(board.push_new(0, 1));
      void'(board.push_new(1, 1));
      wait_mc(100);
      if (board.credited[0] + board.credited[1] != credits_then) board.fail("FIFO read while a flush waits");
      reg_read(ADDRESS_STATUS, status);
      if (!status[0]) board.fail("flush_busy 0 while the flush waits for the write port");
      mc_reset(MC_RESET_MIN_CYCLES);
      bus.wr_ready_mode = 0;
      after_flush_reset("reset with flush reads stopped");

      progress("mc reset in the close sweep of a flush");
      open_scattered_lines();
      flush_start("flush cut in its close sweep", start_ns);
      wait_mc(60);
      mc_reset(MC_RESET_MIN_CYCLES);
      after_flush_reset("reset in the close sweep");

      progress("mc reset while a flush moves its bins out");
      open_scattered_lines();
      lines_then = board.lines_out;
      flush_start("flush cut while bins leave", start_ns);
      wait_lines_out(lines_then + 12, 4000, "bins leaving");
      mc_reset(MC_RESET_MIN_CYCLES);
      after_flush_reset("reset while bins leave");

      progress("mc reset while a flush drains into a held write port");
      open_scattered_lines();
      lines_then = board.lines_out;
      flush_start("flush cut while draining", start_ns);
      wait_lines_out(lines_then + 12, 4000, "draining");
      bus.wr_ready_mode = 1;
      wait_mc(200);
      reg_read(ADDRESS_STATUS, status);
      if (!status[0]) board.fail("flush_busy 0 while lines wait for the write port");
      mc_reset(MC_RESET_MIN_CYCLES);
      bus.wr_ready_mode = 0;
      after_flush_reset("reset while draining");

      progress("flush written during mc_rst_n");
      fork
        mc_reset(MC_RESET_MIN_CYCLES);
        begin
          wait (bus.mc_rst_n === 1'b0);
          wait_mc(10);
          flush_write_only("flush during mc_rst_n");
        end
      join
      wait_status(0, 0, 400, "flush written during mc_rst_n");
      after_flush_reset("flush written during mc_rst_n");

      progress("flush written during the sweep");
      mc_reset(MC_RESET_MIN_CYCLES);
      flush_write_only("flush during the sweep");
      wait_status(0, 0, 400, "flush written during the sweep");
      after_flush_reset("flush written during the sweep");
    endtask

    // Assert mc_rst_n a few lane cycles after a lane reset ends, while the FIFO clear finishes
    task mc_reset_after_lane_reset(int unsigned lane, int unsigned delay);
      fork
        lane_reset(lane, LANE_RESET_MIN_CYCLES, 0);
        begin
          if (lane == 0) wait (bus.lane0_rst_n === 1'b0);
          else wait (bus.lane1_rst_n === 1'b0);
          if (lane == 0) wait (bus.lane0_rst_n === 1'b1);
          else wait (bus.lane1_rst_n === 1'b1);
          lane_edges(lane, delay);
          mc_reset(MC_RESET_MIN_CYCLES);
        end
      join
      wait_status(2, 0, 400, "sweep after lane and mc resets");
      wait_status(1, 1, 400, "enable replay after lane and mc resets");
      for (int unsigned i = 0; i < LANE_CREDITS; i++) void'(board.push_new(lane, 48 + i));
      wait_lanes_idle(4000, "mc reset after a lane reset");
    endtask

    // Reset the mc side for exactly the minimum
    task mc_reset_minimum(string what);
      mc_reset(MC_RESET_MIN_CYCLES, 1, LANE_CREDITS);
      wait_status(2, 0, 400, $sformatf("%s: sweep", what));
      wait_status(1, 1, 400, $sformatf("%s: enable replay", what));
      for (int unsigned cycles = 0; cycles < 4000; cycles++) begin
        if (board.credited_since_reset[0] >= LANE_CREDITS && board.credited_since_reset[1] >= LANE_CREDITS) break;
        mc_edge_settled();
      end
      for (int unsigned lane = 0; lane < 2; lane++) begin
        if (board.credited_since_reset[lane] < LANE_CREDITS) begin
          board.fail($sformatf("%s: %0d credits on lane %0d after the reset", what, board.credited_since_reset[lane], lane));
        end
      end
    endtask

    task run_reset_mc();
      record_entry first_records [4];
      int unsigned waits;
      logic [31:0] unused;
      bit error;
      start_up(36'h3_0000_0040, 24);

      progress("records whose signatures must not hit after the reset");
      for (int unsigned i = 0; i < 4; i++) begin
        first_records[i] = board.push_new(i % 2, 40 + i);
      end
      wait_lanes_idle(2000, "first records");
      set_throttle(10, 2);
      bus.occupancy_target = 100;

      progress("mc reset in mid-traffic");
      stream_both(32, 8'hFF, 8'hFF);
      wait_mc(1500);
      stop_both();
      bus.occupancy_target = 0;
      mc_reset(MC_RESET_MIN_CYCLES);
      for (int unsigned i = 0; i < 4; i++) board.push(i % 2, board.make_copy(i % 2, first_records[i].value));
      progress("records sent during the sweep");
      wait_status(2, 0, 400, "sweep after mc reset");
      wait_status(1, 1, 400, "enable replay");
      wait_lanes_idle(2000, "records sent during the sweep");
      progress("throttle and region replayed");
      bus.occupancy_target = 100;
      wait_mc(8);
      stream_both(32, 8'hFF, 8'hFF, 1500);
      wait_lanes_idle(8000, "after mc reset");
      bus.occupancy_target = 0;
      drain("mc reset in traffic");
      check_counters("mc reset in traffic");

      progress("register write in the first hclk cycle after mc reset");
      stream_both(16, 8'hFF, 8'hFF);
      wait_mc(500);
      stop_both();
      fork
        mc_reset(MC_RESET_MIN_CYCLES);
        begin
          wait (bus.mc_rst_n === 1'b0);
          wait (bus.mc_rst_n === 1'b1);
          reg_write(ADDRESS_THROTTLE, {21'b0, 3'd3, 1'b0, 7'd20});
          register_shadow[ADDRESS_THROTTLE] = {21'b0, 3'd3, 1'b0, 7'd20};
          board.throttle_level = 20;
          board.throttle_shift = 3;
        end
      join
      wait_handshake("write after mc reset");
      bus.occupancy_target = 90;
      wait_status(2, 0, 400, "sweep after mc reset");
      wait_status(1, 1, 400, "enable replay");
      stream_both(16, 8'hFF, 8'hFF, 800);
      wait_lanes_idle(8000, "throttle after mc reset");
      bus.occupancy_target = 0;
      drain("write after mc reset");
      check_counters("write after mc reset");

      progress("mc reset swept across a register handshake");
      set_throttle(0, 0);
      for (int unsigned step = 0; step < 12; step++) mc_reset_during_handshake(step);

      progress("mc reset swept across a snapshot");
      for (int unsigned step = 0; step < 10; step++) begin
        fork
          ahb_single(1, ADDRESS_SNAPSHOT, 32'h0, 3'd2, unused, error, waits);
          begin
            wait_mc(2 + step);
            mc_reset(MC_RESET_MIN_CYCLES);
          end
        join
        wait_status(2, 0, 400, "sweep after mc reset");
        wait_status(1, 1, 400, "enable replay");
      end
      wait_handshake("after snapshot sweep");
      check_counters("after snapshot sweep");

      progress("mc reset swept across a FIFO transfer");
      for (int unsigned step = 0; step < 12; step++) begin
        void'(board.push_new(step % 2, 50));
        while (board.queued[step % 2].size() != 0) begin
          lane_edge_settled(step % 2);
        end
        #(mc_period_ns * 0.5 * step + 0.01);
        mc_reset(MC_RESET_MIN_CYCLES);
        wait_status(2, 0, 400, "sweep after mc reset");
        wait_mc(40);
        if (board.credited_since_reset[0] != 0 || board.credited_since_reset[1] != 0) board.fail("credit after mc reset with nothing sent");
        for (int unsigned i = 0; i < LANE_CREDITS; i++) void'(board.push_new(step % 2, i));
        wait_lanes_idle(4000, "FIFO transfer sweep");
      end
      progress("mc resets of exactly the minimum length, idle and in traffic");
      mc_reset_minimum("minimum mc reset, idle");
      stream_both(16, 8'hFF, 8'hFF);
      wait_mc(600);
      mc_reset_minimum("minimum mc reset in traffic");
      wait_mc(600);
      stop_both();
      wait_lanes_idle(4000, "minimum mc reset in traffic");
      drain("minimum mc resets");

      mc_reset_in_flush();

      progress("mc reset 2 to 9 lane cycles after a lane reset ends");
      for (int unsigned delay = 2; delay < 10; delay++) mc_reset_after_lane_reset(delay % 2, delay);
      drain("reset_mc");
      check_counters("reset_mc");
    endtask

    task reprogram();
      set_throttle(register_shadow[ADDRESS_THROTTLE][6:0], register_shadow[ADDRESS_THROTTLE][10:8]);
      set_region(region_base, region_size);
      set_enable(1);
    endtask

    task run_reset_ahb();
      logic [31:0] value;
      logic [31:0] unused;
      bit error;
      int unsigned waits;
      logic [31:0] saved_throttle;
      start_up(36'h0_0020_0000, 22);

      progress("hresetn in mid-traffic");
      stream_both(16, 8'hFF, 8'hFF);
      wait_mc(1500);
      saved_throttle = register_shadow[ADDRESS_THROTTLE];
      ahb_reset(AHB_RESET_MIN_CYCLES);
      reg_expect(ADDRESS_CTRL, 32'h0, "CTRL right after hresetn");
      reg_expect(ADDRESS_REGION_SIZE, 32'd24, "REGION_SIZE after hresetn");
      reg_expect(ADDRESS_BASE_LO, 32'h0, "REGION_BASE_LO after hresetn");
      wait_status(1, 0, 200, "enable cleared by hresetn");
      wait_mc(300);
      begin
        longint unsigned credits_then;
        credits_then = board.credited[0] + board.credited[1];
        wait_mc(300);
        if (board.credited[0] + board.credited[1] != credits_then) board.fail("credits returned with the mc enable cleared");
      end
      register_shadow[ADDRESS_THROTTLE] = saved_throttle;
      reprogram();
      wait_mc(1000);
      stop_both();
      drain("hresetn in traffic");
      check_counters("hresetn in traffic");

      // Let hresetn fall 0 to 9 cycles after the write would drive its address phase
      // At step 0 the reset is due before the address phase, so the manager holds the write until it ends.
      progress("hresetn swept across a register handshake");
      for (int unsigned step = 0; step < 10; step++) begin
        fork
          reg_write(ADDRESS_THROTTLE, {21'b0, 3'd0, 1'b0, 7'(step)});
          begin
            repeat (step) @(posedge bus.hclk);
            ahb_reset(AHB_RESET_MIN_CYCLES);
          end
        join
        reg_write(ADDRESS_THROTTLE, 32'h0000_0033);
        reg_expect(ADDRESS_THROTTLE, 32'h0000_0033, "THROTTLE after hresetn sweep");
        wait_handshake("hresetn sweep");
        register_shadow[ADDRESS_THROTTLE] = 32'h0;
        reprogram();
        stream_both(4, 8'hFF, 8'hFF, 24);
        wait_lanes_idle(4000, "hresetn sweep traffic");
      end

      progress("hresetn swept across a snapshot");
      for (int unsigned step = 0; step < 8; step++) begin
        fork
          ahb_single(1, ADDRESS_SNAPSHOT, 32'h0, 3'd2, unused, error, waits);
          begin
            repeat (step) @(posedge bus.hclk);
            ahb_reset(AHB_RESET_MIN_CYCLES);
          end
        join
        reprogram();
      end
      drain("reset_ahb");
      check_counters("reset_ahb");
    endtask

    task all_resets(int unsigned extra);
      board.lane_send_enable[0] = 0;
      board.lane_send_enable[1] = 0;
      fork
        mc_reset(MC_RESET_MIN_CYCLES + extra);
        lane_reset(0, LANE_RESET_MIN_CYCLES, 1);
        lane_reset(1, LANE_RESET_MIN_CYCLES + extra, 1);
        ahb_reset(AHB_RESET_MIN_CYCLES);
      join
    endtask

    task run_reset_all();
      start_up(36'h0_0000_8000, 24);
      for (int unsigned round = 0; round < 4; round++) begin
        progress($sformatf("round %0d: traffic from a random state, then every reset at its minimum", round));
        bus.wr_ready_mode = 2;
        bus.wr_ready_percent = 30 + 20 * round;
        bus.occupancy_target = board.random.below(128);
        stream_both(8 + 16 * round, 8'hFF, 8'hFF, 0, 5 * round);
        wait_mc(board.random.range(300, 2500));
        if (round == 2) begin
          fork
            flush("flush before the resets", 0);
            begin
              wait_mc(board.random.range(5, 60));
              all_resets(round);
            end
          join
        end else begin
          all_resets(round);
        end
        bus.wr_ready_mode = 0;
        bus.occupancy_target = 0;
        register_shadow[ADDRESS_THROTTLE] = 32'h0;
        reprogram();
        wait_status(2, 0, 400, "sweep");
        wait_mc(1000);
        stop_both();
        drain($sformatf("reset round %0d", round));
        check_counters($sformatf("reset round %0d", round));
      end

      progress("mc and lane 0 reset together");
      stream_both(16, 8'hFF, 8'hFF);
      wait_mc(900);
      fork
        mc_reset(MC_RESET_MIN_CYCLES);
        lane_reset(0, LANE_RESET_MIN_CYCLES, 0);
      join
      wait_status(2, 0, 400, "sweep");
      wait_mc(800);
      stop_both();
      drain("reset_all");
      check_counters("reset_all");
    endtask

    task run();
      track_edges();
      case (test_name)
        "workload": run_workload();
        "idle": run_idle();
        "contention": run_contention();
        "throttle": run_throttle();
        "flush": run_flush();
        "ecc": run_ecc();
        "pool": run_pool();
        "ahb": run_ahb();
        "reset_lane": run_reset_lane();
        "reset_mc": run_reset_mc();
        "reset_ahb": run_reset_ahb();
        "reset_all": run_reset_all();
        default: board.fail($sformatf("unknown test %s", test_name));
      endcase
    endtask
  endclass

endpackage
