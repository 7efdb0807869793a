// Row batcher and egress unit testbench

// verilator lint_off BLKSEQ

module row_batcher_tb #(
  parameter int NUM_ROW_BINS = 16,
  parameter int READ_LATENCY = 3,
  parameter int RUN_SCALE = 1
);

  localparam int POOL_LINES = 256;
  localparam int STREAMS = 64;
  localparam int MAX_LINES = 1 << 18;
  localparam int WATCHDOG_CYCLES = 6000;

  // Index modes
  localparam int INDEX_COUNTER = 0;
  localparam int INDEX_RANDOM = 1;
  localparam int INDEX_SEVEN_PER_ROW = 2;

  // Ready modes at the write port
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCHES = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // Design ports
  logic [1:0]       line_valid;
  logic [1:0][7:0]  line_num;
  logic [1:0][23:0] line_index;
  logic [1:0][3:0]  line_fill;
  logic             line_ready;
  logic [8:0]       free_count;
  logic [35:0]      region_base;
  logic [4:0]       region_size;
  logic             flush_bins;
  logic             bins_empty;
  logic             drain_valid;
  logic [7:0]       drain_line;
  logic [3:0]       drain_fill;
  logic [39:0]      drain_cmd;
  logic             drain_ready;
  logic             count_burst;
  logic             batch_idle;
  logic             batch_active;

  logic             out_valid;
  logic [511:0]     out_data;
  logic [39:0]      out_cmd;
  logic             egress_room;
  logic             wr_valid;
  logic             wr_ready;
  logic [255:0]     wr_data;
  logic [39:0]      wr_cmd;
  logic             count_line;
  logic             egress_idle;
  logic             egress_active;

  row_batcher #(
    .NUM_ROW_BINS (NUM_ROW_BINS)
  ) u_batch (
    .clk         (clk),
    .rst         (rst),
    .line_valid  (line_valid),
    .line_num    (line_num),
    .line_index  (line_index),
    .line_fill   (line_fill),
    .line_ready  (line_ready),
    .free_count  (free_count),
    .region_base (region_base),
    .region_size (region_size),
    .flush_bins  (flush_bins),
    .bins_empty  (bins_empty),
    .drain_valid (drain_valid),
    .drain_line  (drain_line),
    .drain_fill  (drain_fill),
    .drain_cmd   (drain_cmd),
    .drain_ready (drain_ready),
    .count_burst (count_burst),
    .idle        (batch_idle),
    .active      (batch_active)
  );

  egress u_egress (
    .clk         (clk),
    .rst         (rst),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_cmd     (out_cmd),
    .egress_room (egress_room),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_data     (wr_data),
    .wr_cmd      (wr_cmd),
    .count_line  (count_line),
    .idle        (egress_idle),
    .active      (egress_active)
  );

  // Test knobs, set by the phase sequence
  int  traffic_on = 0;
  int  send_percent = 80;
  int  hot_streams = 8;
  int  cold_percent = 10;
  int  index_mode = INDEX_COUNTER;
  int  ready_mode = READY_ALWAYS;
  int  drain_percent = 100;
  int  squeeze_percent = 0;
  int  random_flush_percent = 0;
  int  flush_request = 0;
  int  close_all_request = 0;

  // Bench state
  int  errors = 0;
  int  cycle = 0;
  int  last_progress = 0;
  int  next_id = 0;
  logic [23:0] index_counter = 24'd0;
  int          hot_lines_opened = 0;
  int          low_free_cycles = 0;
  int          least_free = POOL_LINES;

  // Line records, by id
  int          line_slot_of [MAX_LINES];
  int          line_fill_of [MAX_LINES];
  logic [35:0] line_address_of [MAX_LINES];
  logic [23:0] line_index_of [MAX_LINES];
  int          line_order_of [MAX_LINES];
  bit          line_left [MAX_LINES];

  // Coalescer model
  int pool_id [POOL_LINES];
  int free_list [$];
  int stream_line [2][STREAMS];
  int stream_fill [2][STREAMS];
  int pending_stream [2];
  int close_queue [2][$];
  int present_id [2];
  int accepted_lanes [$];
  int accepted_first [$];
  int accepted_second [$];
  int close_order = 0;

  // Reference bins, by age stamp
  bit          model_valid [NUM_ROW_BINS];
  logic [30:0] model_tag [NUM_ROW_BINS];
  int          model_count [NUM_ROW_BINS];
  int          model_line [NUM_ROW_BINS][8];
  int          model_stamp [NUM_ROW_BINS];
  int          stamp_counter = 0;

  // Reference burst queue, as lines with burst lengths
  int          queue_line [$];
  int          queue_length [$];
  int          drain_position = 0;

  // Drain read pipeline towards the egress
  int          flight_id [$];
  int          flight_due [$];
  logic [39:0] flight_cmd [$];
  int          in_flight = 0;
  logic        room_for_read = 1'b1;
  logic        drain_dice = 1'b1;

  // Write port monitor
  int          port_expect [$];
  logic [39:0] port_expect_cmd [$];
  int          port_beat = 0;
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [255:0] last_data;
  logic [39:0] last_cmd;
  int          ready_stretch = 0;

  // Statistics
  int lines_closed = 0;
  int lines_sent = 0;
  int bursts_sent = 0;
  int full_bursts = 0;
  int short_bursts = 0;
  int evictions = 0;
  int early_moves = 0;
  int same_address_pairs = 0;
  int ready_low_cycles = 0;
  int queue_full_cycles = 0;
  int count_line_pulses = 0;
  int count_burst_pulses = 0;
  int pair_cycles = 0;
  logic hold_before = 1'b0;
  int gated_cycles = 0;
  logic batch_active_before = 1'b1;
  logic egress_active_before = 1'b1;
  logic [255:0] batch_state_before;
  logic [255:0] egress_state_before;
  int last_order_at [logic [35:0]];

  // Flush coverage and the check that bins_empty covers every line inside
  // +bad_flush_reference counts a presented line as inside from the cycle it is
  // offered, before line_ready takes it, and must fail.
  bit bad_flush_reference = 1'b0;
  int flush_cycles_with_sum = 0;
  int flush_cycles_with_record = 0;
  int sum_only_cycles = 0;
  int empty_checks = 0;

  // Make the data of a line from its id
  function automatic logic [511:0] line_data(input int id);
    logic [511:0] data;
    for (int k = 0; k < 16; k++) begin
      data[32*k +: 32] = (32'(id) * 32'h9E37_79B9) ^ (32'(k) * 32'h85EB_CA6B) ^ 32'h5A5A_0000;
    end
    return data;
  endfunction

  // Compute the metadata line address
  function automatic logic [35:0] address_of(input logic [23:0] index);
    logic [23:0] mask;
    mask = (24'd1 << region_size) - 24'd1;
    if (region_size >= 5'd24) begin
      mask = 24'hFF_FFFF;
    end
    return region_base + {12'd0, index & mask};
  endfunction

  // Count and print an error
  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL (too many errors)");
      $fatal(1);
    end
  endtask

  // Move a reference bin to the queue
  function automatic void model_push(input int bin);
    for (int k = 0; k < model_count[bin]; k++) begin
      queue_line.push_back(model_line[bin][k]);
    end
    queue_length.push_back(model_count[bin]);
    if (model_count[bin] == 8) begin
      full_bursts++;
    end else begin
      short_bursts++;
    end
    model_valid[bin] = 1'b0;
  endfunction

  // Find the oldest reference bin
  function automatic int model_oldest();
    int best;
    best = -1;
    for (int i = 0; i < NUM_ROW_BINS; i++) begin
      if (model_valid[i] && (best < 0 || model_stamp[i] < model_stamp[best])) begin
        best = i;
      end
    end
    return best;
  endfunction

  // Place one line in the reference bins, giving 1 when a bin left
  function automatic int model_place(input int id);
    logic [30:0] tag;
    int bin;
    int moved;
    tag = line_address_of[id][35:5];
    moved = 0;
    bin = -1;
    for (int i = 0; i < NUM_ROW_BINS; i++) begin
      if (model_valid[i] && model_tag[i] == tag) begin
        bin = i;
      end
    end
    if (bin < 0) begin
      for (int i = NUM_ROW_BINS - 1; i >= 0; i--) begin
        if (!model_valid[i]) begin
          bin = i;
        end
      end
      if (bin < 0) begin
        bin = model_oldest();
        model_push(bin);
        evictions++;
        moved = 1;
      end
      model_valid[bin] = 1'b1;
      model_tag[bin] = tag;
      model_count[bin] = 0;
      model_stamp[bin] = stamp_counter;
      stamp_counter++;
    end
    model_line[bin][model_count[bin]] = id;
    model_count[bin]++;
    if (model_count[bin] == 8) begin
      model_push(bin);
      moved = 1;
    end
    return moved;
  endfunction

  // Tell whether any reference bin holds a line
  function automatic bit model_has_bins();
    for (int i = 0; i < NUM_ROW_BINS; i++) begin
      if (model_valid[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Open a line for a stream
  function automatic int open_line(input int lane, input int stream);
    int slot;
    int id;
    if (free_list.size() == 0) begin
      return 0;
    end
    slot = free_list.pop_front();
    id = next_id;
    next_id++;
    pool_id[slot] = id;
    line_slot_of[id] = slot;
    case (index_mode)
      INDEX_RANDOM: line_index_of[id] = 24'($urandom);
      INDEX_SEVEN_PER_ROW: begin
        // Hot lines fill every bin to seven lines, cold lines sit alone in far rows
        if (stream < hot_streams) begin
          line_index_of[id] = 24'(32 * ((hot_lines_opened / 7) % NUM_ROW_BINS)
                                  + (hot_lines_opened % 7) + 7 * (hot_lines_opened / (7 * NUM_ROW_BINS)) % 28);
          hot_lines_opened++;
        end else begin
          line_index_of[id] = 24'h80_0000 | 24'($urandom_range(24'h7F_FFFF));
        end
      end
      default: line_index_of[id] = index_counter;
    endcase
    index_counter = index_counter + 24'd1;
    line_address_of[id] = address_of(line_index_of[id]);
    line_left[id] = 1'b0;
    stream_line[lane][stream] = slot;
    stream_fill[lane][stream] = 1;
    return 1;
  endfunction

  // Close a stream's line and queue it for the batcher
  task automatic close_line(input int lane, input int stream);
    int slot;
    slot = stream_line[lane][stream];
    line_fill_of[pool_id[slot]] = stream_fill[lane][stream];
    close_queue[lane].push_back(pool_id[slot]);
    stream_line[lane][stream] = -1;
    lines_closed++;
  endtask

  // Pick a hot or a cold stream
  function automatic int pick_stream();
    if (int'($urandom_range(99)) < cold_percent) begin
      return int'($urandom_range(STREAMS - 1));
    end
    return int'($urandom_range(hot_streams - 1));
  endfunction

  // Tell whether anything must still move
  function automatic bit work_left();
    if (close_queue[0].size() != 0 || close_queue[1].size() != 0 || present_id[0] >= 0 || present_id[1] >= 0) begin
      return 1'b1;
    end
    if (accepted_lanes.size() != 0 || in_flight != 0 || !batch_idle || !egress_idle || count_line || count_burst) begin
      return 1'b1;
    end
    if (traffic_on != 0 && (pending_stream[0] >= 0 || pending_stream[1] >= 0)) begin
      return 1'b1;
    end
    return ~bins_empty & (flush_bins | (free_count < 9'd32));
  endfunction

  // Sample the state that must hold still while a unit reports no activity
  function automatic logic [255:0] batch_state();
    logic [255:0] state;
    state = '0;
    state[NUM_ROW_BINS-1:0] = u_batch.bin_valid_q;
    state[63:32] = {u_batch.queue_head_q, u_batch.queue_tail_q, u_batch.queue_shown_q, u_batch.read_position_q, u_batch.fetch_valid_q,
                    u_batch.drain_valid_q, u_batch.count_burst_q, u_batch.write_enable_q, u_batch.u_intake.occupancy_q,
                    u_batch.u_intake.pair_valid_q, u_batch.place_valid_q, u_batch.head_fresh_q, line_ready};
    state[127:88] = u_batch.drain_cmd_q;
`ifdef CREEK_MSE_G12
    state[87:64] = {u_batch.u_intake.sum_valid_q, u_batch.write_count_q, u_batch.queue_written_q, u_batch.queue_full_q,
                    u_batch.queue_one_left_q, u_batch.fresh_first_q, u_batch.fresh_second_q};
`endif
    for (int i = 0; i < NUM_ROW_BINS; i++) begin
      state[128 + 3*(i % 32) +: 3] ^= u_batch.bin_count_q[i];
    end
    return state;
  endfunction

  function automatic logic [255:0] egress_state();
    return {u_egress.port_data_q[199:0], u_egress.port_cmd_q[39:0], u_egress.held_q, u_egress.port_valid_q,
            u_egress.port_beat_q, u_egress.waiting_q, u_egress.write_slot_q, u_egress.read_slot_q, u_egress.room_q, u_egress.count_line_q,
            u_egress.upper_q[5:0]};
  endfunction

  // Drain handshake gate, following the egress room rule
  assign drain_ready = egress_room & room_for_read & drain_dice;

  // Start with an empty pool and idle lanes
  initial begin
    line_valid = 2'b00;
    line_num = '0;
    line_index = '0;
    line_fill = '0;
    free_count = 9'(POOL_LINES);
    region_base <= 36'h0_0000_0000;
    region_size <= 5'd20;
    flush_bins = 1'b0;
    out_valid = 1'b0;
    out_data = '0;
    out_cmd = '0;
    wr_ready = 1'b1;
    for (int slot = 0; slot < POOL_LINES; slot++) begin
      free_list.push_back(slot);
    end
    for (int lane = 0; lane < 2; lane++) begin
      pending_stream[lane] = -1;
      present_id[lane] = -1;
      for (int s = 0; s < STREAMS; s++) begin
        stream_line[lane][s] = -1;
        stream_fill[lane][s] = 0;
      end
    end
    for (int i = 0; i < NUM_ROW_BINS; i++) begin
      model_valid[i] = 1'b0;
      model_count[i] = 0;
    end
  end

  // Everything below acts at the clock edge on values from before it
  always @(posedge clk) begin
    int processed;
    int lanes;
    int moved;
    logic [511:0] expect_data;
    bit wanted;
    bit expect_early;
    bit had_bins;

    cycle++;

    if (!rst) begin
      // Check that an inactive unit would keep its state
      if (!batch_active_before && batch_state() != batch_state_before) begin
        fail("row batcher changed state while it reported no activity");
      end
      if (!egress_active_before && egress_state() != egress_state_before) begin
        fail("egress changed state while it reported no activity");
      end
      if (!batch_active && !egress_active) begin
        gated_cycles++;
      end
      if ($isunknown({line_ready, drain_valid, bins_empty, batch_idle, batch_active, count_burst,
                      egress_room, wr_valid, egress_idle, egress_active, count_line, u_batch.first_go,
                      u_batch.second_go, u_batch.early_go, u_batch.hold})) begin
        fail("control output unknown");
      end
      batch_active_before = batch_active;
      egress_active_before = egress_active;
      batch_state_before = batch_state();
      egress_state_before = egress_state();

      // Check that bins_empty shows only with no line inside the batcher
      if (bins_empty) begin
        empty_checks++;
        if (accepted_lanes.size() != 0 || model_has_bins() || queue_line.size() != 0
            || (bad_flush_reference && line_valid != 2'b00)) begin
          fail("bins_empty with lines inside the batcher");
        end
      end
`ifdef CREEK_MSE_G12
      if (flush_bins && (|u_batch.u_intake.sum_valid_q)) begin
        flush_cycles_with_sum++;
      end
      if (flush_bins && u_batch.write_count_q != 2'd0) begin
        flush_cycles_with_record++;
      end
      if ((|u_batch.u_intake.sum_valid_q) && u_batch.u_intake.occupancy_q == 2'd0 && u_batch.u_intake.pair_valid_q == 2'b00
          && u_batch.place_valid_q == 2'b00 && ~(|u_batch.bin_valid_q) && u_batch.queue_head_q == u_batch.queue_tail_q) begin
        sum_only_cycles++;
      end
`endif

      // Check the bin decisions against the reference
      processed = {30'd0, u_batch.second_go, u_batch.first_go};
      had_bins = model_has_bins();
      moved = 0;
      if (processed != 0) begin
        pair_cycles++;
        if (accepted_lanes.size() == 0) begin
          fail("batcher handled a pair that was never taken");
        end else begin
          lanes = accepted_lanes.pop_front();
          if (lanes != processed) begin
            fail($sformatf("pair lanes %0d handled as %0d", lanes, processed));
          end
          if (processed[0]) begin
            moved += model_place(accepted_first[0]);
          end
          if (processed[1]) begin
            moved += model_place(accepted_second[0]);
          end
          void'(accepted_first.pop_front());
          void'(accepted_second.pop_front());
        end
      end
      wanted = flush_bins | (free_count < 9'd32);
      expect_early = wanted & had_bins & (moved == 0) & ~u_batch.hold & ~u_batch.queue_full;
      if (expect_early !== u_batch.early_go) begin
        fail($sformatf("early leave %0d, reference expects %0d", u_batch.early_go, expect_early));
      end
      if (u_batch.early_go && had_bins) begin
        model_push(model_oldest());
        early_moves++;
      end
      if (!line_ready) begin
        ready_low_cycles++;
        if (!hold_before) begin
          fail("line_ready low without a held pair");
        end
      end
      hold_before = u_batch.hold;
      if (u_batch.queue_full) begin
        queue_full_cycles++;
      end
      if (free_list.size() < 32) begin
        low_free_cycles++;
      end
      if (free_list.size() < least_free) begin
        least_free = free_list.size();
      end

      // Take presented lines
      if (line_ready && line_valid != 2'b00) begin
        accepted_lanes.push_back(int'(line_valid));
        accepted_first.push_back(present_id[0]);
        accepted_second.push_back(present_id[1]);
        for (int lane = 0; lane < 2; lane++) begin
          if (line_valid[lane]) begin
            line_order_of[present_id[lane]] = close_order;
            close_order++;
            present_id[lane] = -1;
          end
        end
        last_progress = cycle;
      end

      // Check drain lines against the reference queue
      if (drain_valid && drain_ready) begin
        int id;
        int length;
        last_progress = cycle;
        if (queue_line.size() == 0) begin
          fail("drain line with an empty reference queue");
        end else begin
          id = queue_line.pop_front();
          length = queue_length[0];
          if (drain_line !== 8'(line_slot_of[id])) begin
            fail($sformatf("drain line %0d, expected %0d", drain_line, line_slot_of[id]));
          end
          if (drain_fill !== 4'(line_fill_of[id])) begin
            fail($sformatf("drain fill %0d, expected %0d", drain_fill, line_fill_of[id]));
          end
          if (drain_cmd[35:0] !== line_address_of[id]) begin
            fail($sformatf("drain address %h, expected %h", drain_cmd[35:0], line_address_of[id]));
          end
          if (drain_cmd[38:36] !== 3'(drain_position)) begin
            fail($sformatf("drain position %0d, expected %0d", drain_cmd[38:36], drain_position));
          end
          if (drain_cmd[39] !== (drain_position == length - 1)) begin
            fail($sformatf("drain last flag %0d at position %0d of %0d", drain_cmd[39], drain_position, length));
          end
          if (line_left[id]) begin
            fail($sformatf("line id %0d drained twice", id));
          end
          line_left[id] = 1'b1;
          if (drain_position == length - 1) begin
            drain_position = 0;
            void'(queue_length.pop_front());
          end else begin
            drain_position++;
          end
          free_list.push_back(line_slot_of[id]);
          flight_id.push_back(id);
          flight_due.push_back(cycle + READ_LATENCY - 1);
          flight_cmd.push_back(drain_cmd);
          in_flight++;
        end
      end

      // Check beats at the write port
      if (last_valid && !last_ready) begin
        if (wr_valid !== 1'b1 || wr_data !== last_data || wr_cmd !== last_cmd) begin
          fail("write port changed under back-pressure");
        end
      end
      if (wr_valid && wr_ready) begin
        last_progress = cycle;
        if (port_expect.size() == 0) begin
          fail("beat with no line expected");
        end else begin
          int id;
          id = port_expect[0];
          if (wr_cmd !== port_expect_cmd[0]) begin
            fail($sformatf("write command %h, expected %h", wr_cmd, port_expect_cmd[0]));
          end
          expect_data = line_data(id);
          if (wr_data !== expect_data[256*port_beat +: 256]) begin
            fail($sformatf("write data of line id %0d beat %0d wrong", id, port_beat));
          end
          if (port_beat == 1) begin
            if (last_order_at.exists(wr_cmd[35:0])) begin
              same_address_pairs++;
              if (last_order_at[wr_cmd[35:0]] > line_order_of[id]) begin
                fail($sformatf("line id %0d left after a later-closed line with one address", id));
              end
            end
            last_order_at[wr_cmd[35:0]] = line_order_of[id];
            void'(port_expect.pop_front());
            void'(port_expect_cmd.pop_front());
            port_beat = 0;
            lines_sent++;
            if (wr_cmd[39]) begin
              bursts_sent++;
            end
          end else begin
            port_beat = 1;
          end
        end
      end
      last_valid = wr_valid;
      last_ready = wr_ready;
      last_data = wr_data;
      last_cmd = wr_cmd;
      if (count_line) begin
        count_line_pulses++;
      end
      if (count_burst) begin
        count_burst_pulses++;
      end

      // Deliver drain reads to the egress
      if (out_valid) begin
        in_flight--;
      end
      if (flight_id.size() != 0 && flight_due[0] == cycle) begin
        int id;
        id = flight_id.pop_front();
        void'(flight_due.pop_front());
        out_valid <= 1'b1;
        out_data <= line_data(id);
        out_cmd <= flight_cmd[0];
        port_expect.push_back(id);
        port_expect_cmd.push_back(flight_cmd.pop_front());
      end else begin
        out_valid <= 1'b0;
        out_data <= 'x;
        out_cmd <= 'x;
      end
      drain_dice <= int'($urandom_range(99)) < drain_percent;
      room_for_read <= in_flight < 2;

      // Place records on both lanes
      for (int lane = 0; lane < 2; lane++) begin
        if (traffic_on != 0 && pending_stream[lane] < 0 && int'($urandom_range(99)) < send_percent) begin
          pending_stream[lane] = pick_stream();
        end
        if (pending_stream[lane] >= 0) begin
          int stream;
          stream = pending_stream[lane];
          if (stream_line[lane][stream] >= 0) begin
            stream_fill[lane][stream]++;
            if (stream_fill[lane][stream] == 8) begin
              close_line(lane, stream);
            end
            pending_stream[lane] = -1;
            last_progress = cycle;
          end else if (open_line(lane, stream) != 0) begin
            pending_stream[lane] = -1;
            last_progress = cycle;
          end
        end
      end

      // Close every open line as a partial line
      if (close_all_request != 0) begin
        for (int lane = 0; lane < 2; lane++) begin
          pending_stream[lane] = -1;
          for (int s = 0; s < STREAMS; s++) begin
            if (stream_line[lane][s] >= 0) begin
              close_line(lane, s);
            end
          end
        end
        close_all_request = 0;
      end

      // Present closed lines, one per lane
      for (int lane = 0; lane < 2; lane++) begin
        if (present_id[lane] < 0 && close_queue[lane].size() != 0) begin
          present_id[lane] = close_queue[lane].pop_front();
        end
        line_valid[lane] <= present_id[lane] >= 0;
        if (present_id[lane] >= 0) begin
          line_num[lane] <= 8'(line_slot_of[present_id[lane]]);
          line_index[lane] <= line_index_of[present_id[lane]];
          line_fill[lane] <= 4'(line_fill_of[present_id[lane]]);
        end else begin
          line_num[lane] <= 'x;
          line_index[lane] <= 'x;
          line_fill[lane] <= 'x;
        end
      end

      // Report free lines, sometimes squeezed below the early-leave mark
      if (squeeze_percent != 0 && int'($urandom_range(99)) < squeeze_percent) begin
        free_count <= 9'($urandom_range(31));
      end else begin
        free_count <= 9'(free_list.size());
      end
      flush_bins <= (flush_request != 0) | (random_flush_percent != 0 && int'($urandom_range(999)) < random_flush_percent);

      // Drive the write port ready
      case (ready_mode)
        READY_ALWAYS: wr_ready <= 1'b1;
        READY_RANDOM: wr_ready <= $urandom_range(1) == 1;
        default: begin
          if (ready_stretch > 0) begin
            ready_stretch--;
            wr_ready <= 1'b0;
          end else if ($urandom_range(999) < 3) begin
            ready_stretch = int'($urandom_range(1500, 50));
            wr_ready <= 1'b0;
          end else begin
            wr_ready <= $urandom_range(3) != 0;
          end
        end
      endcase

      if (work_left() && cycle - last_progress > WATCHDOG_CYCLES) begin
        fail("no progress: deadlock");
        $display("BENCH FAIL");
        $fatal(1);
      end
    end
  end

  // Apply M0 of the sign-off mutation draws on request: +mutant_index_mask builds mask bit 22
  // from the constant 20, so that regions of 21 and 22 bits keep index bit 22
  initial begin
    if ($test$plusargs("mutant_index_mask")) begin
      $display("row batcher bench: index mask bit 22 kept from a region of 21 bits");
      force u_batch.u_intake.index_mask = ((24'd1 << u_batch.u_intake.region_size) - 24'd1)
                                          | ({23'd0, 5'd20 < u_batch.u_intake.region_size} << 22);
    end
  end

  // Phase tasks
  task automatic set_region(input logic [35:0] base, input logic [4:0] size);
    region_base <= base;
    region_size <= size;
    @(posedge clk);
  endtask

  task automatic run_cycles(input int count);
    repeat (count * RUN_SCALE) @(posedge clk);
  endtask

  task automatic wait_quiet();
    int guard;
    guard = 0;
    while (work_left()) begin
      @(posedge clk);
      guard++;
      if (guard > 200000) begin
        fail("design never went quiet");
        $display("BENCH FAIL");
        $fatal(1);
      end
    end
  endtask

  task automatic flush_everything();
    traffic_on = 0;
    close_all_request = 1;
    @(posedge clk);
    while (close_queue[0].size() != 0 || close_queue[1].size() != 0
           || present_id[0] >= 0 || present_id[1] >= 0 || accepted_lanes.size() != 0) begin
      @(posedge clk);
    end
    flush_request = 1;
    @(posedge clk);
    while (!bins_empty) begin
      @(posedge clk);
    end
    flush_request = 0;
    wait_quiet();
    if (free_list.size() != POOL_LINES || !bins_empty) begin
      fail("lines left after the flush");
    end
  endtask

  // Close every line and start the flush at once, so that lines are still
  // on their way through the intake when it starts
  task automatic flush_behind_lines();
    traffic_on = 0;
    close_all_request = 1;
    flush_request = 1;
    @(posedge clk);
    while (close_queue[0].size() != 0 || close_queue[1].size() != 0 || present_id[0] >= 0 || present_id[1] >= 0
           || accepted_lanes.size() != 0 || !bins_empty) begin
      @(posedge clk);
    end
    flush_request = 0;
    wait_quiet();
    if (free_list.size() != POOL_LINES || !bins_empty) begin
      fail("lines left after a flush behind closing lines");
    end
  endtask

  task automatic report(input string name);
    $display("cycle %0d: %s done, closed %0d sent %0d bursts %0d (full %0d short %0d), evictions %0d, early %0d, errors %0d",
             cycle, name, lines_closed, lines_sent, bursts_sent, full_bursts, short_bursts, evictions, early_moves, errors);
    $display("cycle %0d: fewest free lines %0d, %0d cycles below 32", cycle, least_free, low_free_cycles);
    least_free = POOL_LINES;
    low_free_cycles = 0;
  endtask

  // Phase sequence
  initial begin
    int lines_before;
    int bursts_before;

    $display("row batcher bench: %0d bins, read latency %0d", NUM_ROW_BINS, READ_LATENCY);
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);

    // Consecutive indices, port always ready
    $display("cycle %0d: phase consecutive", cycle);
    set_region(36'h3_2100_0000, 5'd20);
    index_mode = INDEX_COUNTER;
    hot_streams = 16;
    cold_percent = 0;
    send_percent = 100;
    ready_mode = READY_ALWAYS;
    traffic_on = 1;
    run_cycles(20000);
    traffic_on = 0;
    wait_quiet();
    lines_before = lines_sent;
    bursts_before = bursts_sent;
    flush_everything();
    report("consecutive");
    $display("FIGURE mean_burst_lines %0.2f (%0d lines in %0d bursts before the flush)",
             real'(lines_before) / real'(bursts_before), lines_before, bursts_before);
    $display("cycle %0d: line_ready low %0d cycles, queue full %0d cycles", cycle, ready_low_cycles, queue_full_cycles);

    // Random rows in a large region with back-pressure and pool pressure
    $display("cycle %0d: phase random rows, large region", cycle);
    set_region(36'h0_0abc_de40, 5'd20);
    index_mode = INDEX_RANDOM;
    hot_streams = 8;
    cold_percent = 30;
    send_percent = 90;
    ready_mode = READY_STRETCHES;
    drain_percent = 80;
    squeeze_percent = 0;
    traffic_on = 1;
    run_cycles(30000);
    squeeze_percent = 20;
    random_flush_percent = 2;
    run_cycles(20000);
    squeeze_percent = 0;
    random_flush_percent = 0;
    flush_everything();
    report("random rows");

    // Small region, the index wraps and addresses repeat
    $display("cycle %0d: phase small region", cycle);
    set_region(36'h7_ffff_fff0, 5'd6);
    index_mode = INDEX_COUNTER;
    hot_streams = 32;
    cold_percent = 20;
    send_percent = 100;
    ready_mode = READY_RANDOM;
    drain_percent = 70;
    traffic_on = 1;
    run_cycles(30000);
    flush_everything();
    report("small region");

    // Smallest region with random indices and squeezed free count
    $display("cycle %0d: phase smallest region", cycle);
    set_region(36'h0_0000_0020, 5'd5);
    index_mode = INDEX_RANDOM;
    ready_mode = READY_STRETCHES;
    squeeze_percent = 30;
    traffic_on = 1;
    run_cycles(20000);
    squeeze_percent = 0;
    flush_everything();
    report("smallest region");

    // Regions of 21 and 22 bits with random indices, the only sizes where mask bit 22 is cut
    // while bit 20 is kept, so that a mask built from a wrong constant places lines outside
    $display("cycle %0d: phase regions of 21 and 22 bits", cycle);
    for (int size = 21; size <= 22; size++) begin
      set_region(36'h3_0000_0000, 5'(size));
      index_mode = INDEX_RANDOM;
      hot_streams = 8;
      cold_percent = 20;
      send_percent = 100;
      ready_mode = READY_RANDOM;
      drain_percent = 90;
      traffic_on = 1;
      run_cycles(5000);
      flush_everything();
    end
    report("regions of 21 and 22 bits");

    // Hot and cold streams with rows in common, so bins wait for cold lines
    $display("cycle %0d: phase line pool pressure, rows in common", cycle);
    set_region(36'h2_0000_0000, 5'd24);
    index_mode = INDEX_COUNTER;
    hot_streams = 2;
    cold_percent = 40;
    send_percent = 100;
    ready_mode = READY_STRETCHES;
    drain_percent = 100;
    traffic_on = 1;
    run_cycles(40000);
    flush_everything();
    report("line pool pressure, rows in common");

    // Hot and cold streams on scattered rows
    $display("cycle %0d: phase line pool pressure, scattered rows", cycle);
    set_region(36'h1_0000_0000, 5'd24);
    index_mode = INDEX_RANDOM;
    hot_streams = 4;
    cold_percent = 50;
    send_percent = 100;
    ready_mode = READY_STRETCHES;
    drain_percent = 100;
    traffic_on = 1;
    run_cycles(40000);
    flush_everything();
    report("line pool pressure, scattered rows");

    // Cold streams hold lines open while hot lines leave seven in every bin
    $display("cycle %0d: phase seven lines per row", cycle);
    set_region(36'h4_0000_0000, 5'd24);
    index_mode = INDEX_SEVEN_PER_ROW;
    hot_lines_opened = 0;
    hot_streams = 2;
    cold_percent = 100;
    send_percent = 100;
    ready_mode = READY_ALWAYS;
    drain_percent = 100;
    traffic_on = 1;
    run_cycles(300);
    cold_percent = 0;
    run_cycles(20000);
    flush_everything();
    report("seven lines per row");

    // Flushes that start while closed lines are still in the intake
    $display("cycle %0d: phase flush behind closing lines", cycle);
    void'($value$plusargs("bad_flush_reference=%d", bad_flush_reference));
    set_region(36'h5_0000_0fc0, 5'd24);
    index_mode = INDEX_RANDOM;
    hot_streams = 16;
    cold_percent = 20;
    send_percent = 100;
    ready_mode = READY_RANDOM;
    drain_percent = 90;
    for (int round = 0; round < 40; round++) begin
      traffic_on = 1;
      run_cycles(100 + $urandom_range(400));
      flush_behind_lines();
    end
    report("flush behind closing lines");
    $display("cycle %0d: bins_empty checked in %0d cycles, flush requested with a line in the intake-sum stage in %0d cycles, only the intake-sum stage busy in %0d cycles",
             cycle, empty_checks, flush_cycles_with_sum, sum_only_cycles);
    $display("cycle %0d: flush requested with a burst record waiting for its queue slot in %0d cycles", cycle, flush_cycles_with_record);

    // Final checks
    repeat (4) @(posedge clk);
    if (lines_sent != lines_closed) begin
      fail($sformatf("%0d lines closed but %0d sent", lines_closed, lines_sent));
    end
    if (count_line_pulses != lines_sent) begin
      fail($sformatf("%0d line count pulses for %0d lines", count_line_pulses, lines_sent));
    end
    if (count_burst_pulses != bursts_sent) begin
      fail($sformatf("%0d burst count pulses for %0d bursts", count_burst_pulses, bursts_sent));
    end
    if (queue_line.size() != 0) begin
      fail("reference queue not empty at the end");
    end
    for (int i = 0; i < next_id; i++) begin
      if (!line_left[i]) begin
        fail($sformatf("line id %0d never left", i));
        break;
      end
    end
    $display("FIGURE mean_burst_lines_all %0.2f", real'(lines_sent) / real'(bursts_sent));
    $display("cycle %0d: %0d lines, %0d pair cycles, %0d lines behind an earlier one with the same address",
             cycle, lines_sent, pair_cycles, same_address_pairs);
    $display("cycle %0d: line_ready low %0d cycles, queue full %0d cycles, both units inactive %0d cycles",
             cycle, ready_low_cycles, queue_full_cycles, gated_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
