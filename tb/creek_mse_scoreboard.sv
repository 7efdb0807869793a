// Creek-MSE testbench scoreboard

`timescale 1ns / 1ps

package creek_mse_scoreboard;
  import creek_mse_model::*;

  localparam int unsigned LANE_CREDITS = 16;
  localparam int unsigned NUM_STREAM_KEYS = NUM_LANES * NUM_STREAMS;

  // Records between a lane's FIFO read and its slot write, with margin
  localparam int unsigned PIPELINE_RECORDS = 12;

  // One record sent on a lane
  class record_entry;
    logic [47:0] value;
    int unsigned lane;
    int unsigned sid;
    longint unsigned serial;
    logic [31:0] predicted_signature;
    logic [31:0] actual_signature;
    realtime capture_ns;
    realtime credit_ns;
    bit latency_probe;
    bit optional;
    int pair;
    bit uncorrectable;
    int unsigned occupancy_near [3];
    int unsigned throttle_level;
    bit corrected;
    int stream_index;
    int read_index;
    bit seen;
  endclass

  // One line seen on the write port
  class line_entry;
    int unsigned stream;
    int first_index;
    int last_index;
    int unsigned fill;
    logic [35:0] address;
    longint unsigned offset;
    longint unsigned region;
    int unsigned region_size;
    realtime out_ns;
  endclass

  // Identical records sent on both lanes, exactly as many kept as the model says
  class pair_entry;
    logic [47:0] value;
    int unsigned order;
    int unsigned expected;
    int unsigned seen;
  endclass

  class scoreboard;
    // Time and configuration
    realtime mc_period_ns;
    longint unsigned mc_cycle;
    int unsigned errors;
    int unsigned error_limit;

    // Model state of the mc side
    throttle_lfsr lfsr [NUM_LANES];
    stream_histories histories [NUM_LANES];
    filter_model filter;
    burst_rules bursts;
    int unsigned throttle_shift;
    int unsigned throttle_level;
    int unsigned occupancy_log [16];
    realtime occupancy_time [16];
    logic [35:0] region_base;
    int unsigned region_size;
    longint unsigned region_first_line;
    longint unsigned region_changes;

    // Counters as the model has them
    longint unsigned records_in [NUM_LANES];
    longint unsigned records_in_unsure [NUM_LANES];
    longint unsigned throttle_drops;
    longint unsigned throttle_drops_unsure;
    longint unsigned filter_drops;
    longint unsigned lines_out;
    longint unsigned bursts_out;
    longint unsigned ecc_corrected;
    longint unsigned ecc_uncorrectable;

    // Lanes
    record_entry waiting [NUM_LANES][$];
    realtime read_ns [NUM_LANES][$];
    int unsigned credits [NUM_LANES];
    bit lane_in_reset [NUM_LANES];
    int unsigned lane_resets [NUM_LANES];
    longint unsigned sent [NUM_LANES];
    longint unsigned credited [NUM_LANES];
    longint unsigned sent_since_reset [NUM_LANES];
    longint unsigned credited_since_reset [NUM_LANES];

    // Expected records
    record_entry streams [NUM_STREAM_KEYS][$];
    record_entry by_value [logic [47:0]][$];
    bit stale [logic [47:0]];
    bit junk [logic [47:0]];
    pair_entry pairs [logic [47:0]];
    line_entry stream_lines [NUM_STREAM_KEYS][$];
    line_entry burst_lines [$];
    line_entry by_address [logic [35:0]];
    int unsigned offsets_seen [longint unsigned];
    int unsigned row_lines [logic [30:0]];
    int unsigned row_bursts [logic [30:0]];
    realtime flush_start_ns [$];
    realtime flush_end_ns [$];
    longint unsigned serial_next;

    // Port and driver controls
    bit lane_send_enable [NUM_LANES];
    bit lane_junk [NUM_LANES];
    bit lane_noise [NUM_LANES];
    realtime lane_period_ns [NUM_LANES];
    int unsigned credit_return_cycles;
    bit latency_probing;
    bit check_outputs;
    bit mc_in_reset;
    bit mc_quiet_ports;
    longint unsigned valid_cycles;
    longint unsigned starved [NUM_LANES];

    // Latency of probe records, pin to credit
    real latency_min;
    real latency_max;
    real latency_sum;
    int unsigned latency_count;
    real latency_limit;

    // Predicted histories and signatures in use
    logic [23:0] predicted_history [NUM_LANES][NUM_STREAMS];
    bit used_signature [logic [31:0]];
    logic [31:0] address_term [12];
    random_source random;
    record_entry queued [NUM_LANES][$];
    int unsigned stream_count [NUM_LANES];
    int unsigned stream_first [NUM_LANES];
    int unsigned stream_next [NUM_LANES];
    logic [7:0] bank_mask [NUM_LANES];
    bit streaming [NUM_LANES];
    longint unsigned stream_limit [NUM_LANES];
    int unsigned gap_percent [NUM_LANES];
    longint unsigned serial_of_stream [NUM_LANES][NUM_STREAMS];
    longint unsigned prediction_misses;
    int unsigned hot_streams [NUM_LANES];
    int unsigned hot_percent [NUM_LANES];

    function new(longint unsigned seed, realtime period_ns);
      mc_period_ns = period_ns;
      random = new(seed);
      filter = new();
      bursts = new();
      for (int unsigned lane = 0; lane < NUM_LANES; lane++) begin
        lfsr[lane] = new(lane);
        histories[lane] = new();
        credits[lane] = LANE_CREDITS;
        bank_mask[lane] = 8'hFF;
        records_in[lane] = 0;
        records_in_unsure[lane] = 0;
        sent[lane] = 0;
        credited[lane] = 0;
        sent_since_reset[lane] = 0;
        credited_since_reset[lane] = 0;
        lane_in_reset[lane] = 0;
        lane_resets[lane] = 0;
        lane_send_enable[lane] = 0;
        lane_junk[lane] = 0;
        lane_noise[lane] = 0;
        lane_period_ns[lane] = period_ns;
        streaming[lane] = 0;
        stream_count[lane] = 1;
        stream_first[lane] = 0;
        stream_next[lane] = 0;
        stream_limit[lane] = 0;
        gap_percent[lane] = 0;
        hot_streams[lane] = 0;
        hot_percent[lane] = 0;
        starved[lane] = 0;
        foreach (serial_of_stream[lane][s]) serial_of_stream[lane][s] = 0;
      end
      foreach (occupancy_log[i]) occupancy_log[i] = 0;
      foreach (occupancy_time[i]) occupancy_time[i] = 0.0;
      mc_cycle = 0;
      throttle_shift = 0;
      throttle_level = 0;
      region_first_line = 0;
      region_changes = 0;
      throttle_drops = 0;
      throttle_drops_unsure = 0;
      filter_drops = 0;
      lines_out = 0;
      bursts_out = 0;
      ecc_corrected = 0;
      ecc_uncorrectable = 0;
      valid_cycles = 0;
      prediction_misses = 0;
      latency_sum = 0.0;
      latency_count = 0;
      latency_probing = 0;
      check_outputs = 0;
      mc_in_reset = 0;
      mc_quiet_ports = 0;
      for (int unsigned j = 0; j < 12; j++) begin
        address_term[j] = signature(6'd0, 42'd1 << j, 24'd0);
      end
      errors = 0;
      error_limit = 40;
      region_base = '0;
      region_size = 24;
      foreach (predicted_history[l, s]) predicted_history[l][s] = '0;
      latency_min = 1.0e9;
      latency_max = 0.0;
      latency_limit = 3.2;
      serial_next = 1;
      credit_return_cycles = 2;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit) $display("[%0t] ERROR %s", $realtime, message);
      if (errors == error_limit) $display("[%0t] further errors are counted, not printed", $realtime);
    endfunction

    // Record the occupancy driven at this mc_clk edge
    function void note_occupancy(int unsigned occupancy);
      for (int i = 15; i > 0; i--) begin
        occupancy_log[i] = occupancy_log[i - 1];
        occupancy_time[i] = occupancy_time[i - 1];
      end
      occupancy_log[0] = occupancy;
      occupancy_time[0] = $realtime;
    endfunction

    // Occupancy that was driven at or before an mc_clk edge
    function int unsigned occupancy_driven_by(realtime edge_ns);
      for (int i = 0; i < 16; i++) begin
        if (occupancy_time[i] <= edge_ns + mc_period_ns / 4.0) return occupancy_log[i];
      end
      return occupancy_log[15];
    endfunction

    //------------------------------------------------------------------
    // Stimulus

    // Build a record of one stream whose signature lands in the allowed banks
    function record_entry make_record(int unsigned lane, int unsigned sid, logic [7:0] banks,
                                      int row_low = -1, int row_high = -1, bit lane_bit = 1'b1);
      record_entry entry;
      logic [41:0] address;
      logic [31:0] base_signature;
      logic [31:0] candidate;
      logic [11:0] search;
      logic [11:0] start;
      bit found;
      serial_of_stream[lane][sid]++;
      address = '0;
      address[41] = lane_bit ? 1'(lane) : 1'b0;
      address[40:35] = 6'(sid);
      address[34:12] = 23'(serial_of_stream[lane][sid]);
      base_signature = signature(6'(sid), address, predicted_history[lane][sid]);
      start = 12'(random.next());
      found = 0;
      candidate = base_signature;
      for (int unsigned step = 0; step < 4096 && !found; step++) begin
        search = start + 12'(step);
        candidate = base_signature;
        for (int unsigned j = 0; j < 12; j++) begin
          if (search[j]) candidate = candidate ^ address_term[j];
        end
        if (banks[candidate[2:0]] && !used_signature.exists(candidate)
            && (row_low < 0 || (int'(candidate[9:3]) >= row_low && int'(candidate[9:3]) <= row_high))) begin
          found = 1;
          address[11:0] = search;
        end
      end
      if (!found) fail($sformatf("stimulus: no address for lane %0d stream %0d", lane, sid));
      entry = new();
      entry.value = {6'(sid), address};
      entry.lane = lane;
      entry.sid = sid;
      entry.predicted_signature = candidate;
      entry.pair = -1;
      entry.stream_index = -1;
      used_signature[candidate] = 1;
      predicted_history[lane][sid] = fold(address);
      return entry;
    endfunction

    // Queue an existing value again, as a repeat
    function record_entry make_copy(int unsigned lane, logic [47:0] value);
      record_entry entry;
      int unsigned sid;
      sid = int'(value[47:42]);
      entry = new();
      entry.value = value;
      entry.lane = lane;
      entry.sid = sid;
      entry.predicted_signature = signature(value[47:42], value[41:0], predicted_history[lane][sid]);
      entry.pair = -1;
      entry.stream_index = -1;
      predicted_history[lane][sid] = fold(value[41:0]);
      return entry;
    endfunction

    // Another address with the same history fold whose signature avoids one bank
    function record_entry make_fold_twin(int unsigned lane, logic [47:0] value, int unsigned avoid_bank);
      record_entry entry;
      logic [47:0] twin;
      int unsigned sid;
      sid = int'(value[47:42]);
      for (int unsigned j = 0; j < 18; j++) begin
        logic [31:0] sig;
        twin = value ^ ((48'd1 << (24 + j)) | (48'd1 << j));
        sig = signature(twin[47:42], twin[41:0], predicted_history[lane][sid]);
        if (sig[2:0] != 3'(avoid_bank) && !used_signature.exists(sig)) begin
          entry = make_copy(lane, twin);
          used_signature[sig] = 1;
          return entry;
        end
      end
      fail("stimulus: no fold twin found");
      return make_copy(lane, twin);
    endfunction

    function void push(int unsigned lane, record_entry entry);
      queued[lane].push_back(entry);
    endfunction

    function record_entry push_new(int unsigned lane, int unsigned sid, logic [7:0] banks = 8'hFF,
                                   int row_low = -1, int row_high = -1);
      record_entry entry;
      entry = make_record(lane, sid, banks, row_low, row_high);
      push(lane, entry);
      return entry;
    endfunction

    // Queue identical records on both lanes
    function void push_pair(int unsigned sid, logic [7:0] banks = 8'hFF);
      record_entry first;
      record_entry second;
      pair_entry pair;
      first = make_record(0, sid, banks, -1, -1, 1'b0);
      second = make_copy(1, first.value);
      pair = new();
      pair.value = first.value;
      pair.order = int'(serial_of_stream[0][sid]);
      pairs[first.value] = pair;
      first.pair = 1;
      second.pair = 1;
      push(0, first);
      push(1, second);
    endfunction

    function void start_streaming(int unsigned lane, int unsigned first, int unsigned count, logic [7:0] banks,
                                  longint unsigned limit = 0, int unsigned gaps = 0);
      stream_first[lane] = first;
      stream_count[lane] = count;
      stream_next[lane] = 0;
      bank_mask[lane] = banks;
      stream_limit[lane] = limit;
      gap_percent[lane] = gaps;
      hot_streams[lane] = 0;
      streaming[lane] = 1;
    endfunction

    function void stop_streaming(int unsigned lane);
      streaming[lane] = 0;
    endfunction

    // Next record for a lane driver, null when the lane has nothing to send
    function record_entry next_to_send(int unsigned lane);
      record_entry entry;
      int unsigned sid;
      if (queued[lane].size() != 0) return queued[lane].pop_front();
      if (!streaming[lane]) return null;
      if (stream_limit[lane] == 1) begin
        streaming[lane] = 0;
      end else if (stream_limit[lane] > 1) begin
        stream_limit[lane]--;
      end
      if (gap_percent[lane] != 0 && random.below(100) < gap_percent[lane]) return null;
      if (hot_streams[lane] != 0 && random.below(100) < hot_percent[lane]) begin
        sid = random.below(hot_streams[lane]);
      end else begin
        sid = stream_first[lane] + stream_next[lane];
        stream_next[lane] = (stream_next[lane] + 1) % stream_count[lane];
      end
      entry = make_record(lane, sid, bank_mask[lane]);
      return entry;
    endfunction

    function bit lane_has_work(int unsigned lane);
      return queued[lane].size() != 0 || streaming[lane];
    endfunction

    //------------------------------------------------------------------
    // Lane events

    function void note_sent(int unsigned lane, record_entry entry, realtime capture_ns, bit probe);
      entry.serial = serial_next++;
      entry.read_index = -1;
      entry.capture_ns = capture_ns;
      entry.latency_probe = probe;
      waiting[lane].push_back(entry);
      sent[lane]++;
      sent_since_reset[lane]++;
      if (credits[lane] == 0) fail($sformatf("lane %0d sent without a credit", lane));
      else credits[lane]--;
    endfunction

    // Junk driven while a reset is asserted must never come out
    function void note_junk(logic [47:0] value);
      junk[value] = 1;
    endfunction

    // Limit of a probe's pin to credit latency in mc_clk cycles
    // The FIFO write takes one lane cycle after the pin edge, and the limit counts mc_clk cycles from there.
    function real latency_bound(int unsigned lane);
      return latency_limit + lane_period_ns[lane] / mc_period_ns;
    endfunction

    // A credit pulse seen on laneN_credit, one record read from the FIFO
    function void note_credit(int unsigned lane, realtime rise_ns);
      record_entry entry;
      realtime latency;
      credited[lane]++;
      credited_since_reset[lane]++;
      if (waiting[lane].size() == 0) begin
        fail($sformatf("lane %0d credit with no record outstanding", lane));
        return;
      end
      entry = waiting[lane].pop_front();
      entry.credit_ns = rise_ns;
      entry.read_index = read_ns[lane].size();
      read_ns[lane].push_back(rise_ns);
      if (entry.latency_probe) begin
        latency = (rise_ns - entry.capture_ns) / mc_period_ns;
        latency_count++;
        latency_sum += latency;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (latency > latency_bound(lane)) begin
          fail($sformatf("lane %0d pin to credit %0.2f cycles, limit %0.2f", lane, latency, latency_bound(lane)));
        end
      end
      process_read(lane, entry, 0);
    endfunction

    // One record read from the FIFO through the throttle, the history and the filter
    function void process_read(int unsigned lane, record_entry entry, bit maybe);
      bit pass;
      bit above_all;
      bit above_any;
      bit unsure;
      bit hit;
      if (maybe) records_in_unsure[lane]++;
      else records_in[lane]++;

      // Decide the throttle on the occupancy driven three cycles before the credit rose (read
      // one cycle before the credit, registered one before that), with a cycle of slack either way
      for (int k = 0; k < 3; k++) entry.occupancy_near[k] = occupancy_driven_by(entry.credit_ns - (2 + k) * mc_period_ns);
      pass = 1;
      unsure = 0;
      if (throttle_shift != 0 && lfsr[lane].low_bits_set(throttle_shift)) begin
        above_all = 1;
        above_any = 0;
        for (int k = 0; k < 3; k++) begin
          if (entry.occupancy_near[k] > throttle_level) above_any = 1;
          else above_all = 0;
        end
        entry.throttle_level = throttle_level;
        pass = !above_any;
        unsure = above_any && !above_all;
      end
      lfsr[lane].advance();
      if (unsure) throttle_drops_unsure++;
      if (!pass && !unsure) begin
        throttle_drops++;
        return;
      end

      // Sign, filter and keep
      entry.actual_signature = histories[lane].pass_record(entry.value);
      used_signature[entry.actual_signature] = 1;
      if (entry.actual_signature != entry.predicted_signature) prediction_misses++;
      hit = filter.lookup_insert(entry.actual_signature);
      if (entry.pair >= 0) begin
        if (!hit) pairs[entry.value].expected++;
        else filter_drops++;
        return;
      end
      if (hit) begin
        filter_drops++;
        return;
      end
      entry.optional = unsure || maybe;
      if (unsure && !entry.optional) entry.optional = 1;
      entry.stream_index = streams[stream_key(lane, entry.sid)].size();
      streams[stream_key(lane, entry.sid)].push_back(entry);
      by_value[entry.value].push_back(entry);
    endfunction

    function int unsigned stream_key(int unsigned lane, int unsigned sid);
      return lane * NUM_STREAMS + sid;
    endfunction

    // Records already read survive a lane reset
    function void lane_reset_asserted(int unsigned lane);
      lane_in_reset[lane] = 1;
    endfunction

    // The FIFO is empty again, records never read are lost. The oldest two may have
    // been read just as the reset arrived, with their credit cleared, so they may still appear.
    function void lane_reset_done(int unsigned lane);
      foreach (waiting[lane][i]) begin
        if (i < 2 && !mc_in_reset) begin
          waiting[lane][i].credit_ns = $realtime;
          process_read(lane, waiting[lane][i], 1);
        end else begin
          stale[waiting[lane][i].value] = 1;
        end
      end
      waiting[lane].delete();
      credits[lane] = LANE_CREDITS;
      lane_in_reset[lane] = 0;
      sent_since_reset[lane] = 0;
      credited_since_reset[lane] = 0;
    endfunction

    // The mc side starts afresh, everything not yet out is lost
    function void mc_reset_asserted();
      foreach (by_value[value]) stale[value] = 1;
      foreach (pairs[value]) stale[value] = 1;
      for (int unsigned lane = 0; lane < NUM_LANES; lane++) begin
        foreach (waiting[lane][i]) stale[waiting[lane][i].value] = 1;
        lane_in_reset[lane] = 1;
      end
    endfunction

    function void mc_reset_done();
      by_value.delete();
      pairs.delete();
      foreach (streams[k]) begin
        streams[k].delete();
        stream_lines[k].delete();
      end
      burst_lines.delete();
      by_address.delete();
      offsets_seen.delete();
      row_lines.delete();
      row_bursts.delete();
      flush_start_ns.delete();
      flush_end_ns.delete();
      used_signature.delete();
      filter.clear();
      bursts.restart();
      for (int unsigned lane = 0; lane < NUM_LANES; lane++) begin
        lfsr[lane].reseed();
        histories[lane].clear();
        records_in[lane] = 0;
        records_in_unsure[lane] = 0;
        foreach (predicted_history[lane][s]) predicted_history[lane][s] = '0;
        lane_reset_done(lane);
      end
      throttle_drops = 0;
      throttle_drops_unsure = 0;
      filter_drops = 0;
      lines_out = 0;
      bursts_out = 0;
      ecc_corrected = 0;
      ecc_uncorrectable = 0;
      region_first_line = 0;
    endfunction

    // Region registers changed while nothing was in flight
    function void region_changed(logic [35:0] base, int unsigned size);
      region_base = base;
      region_size = size;
      region_first_line = lines_out;
      region_changes++;
      offsets_seen.delete();
      by_address.delete();
    endfunction

    function void flush_started(realtime start_ns);
      flush_start_ns.push_back(start_ns);
    endfunction

    // Drop the end of a flush that mc_rst_n cut, because its start went with the reset
    function void flush_ended(realtime end_ns);
      if (flush_end_ns.size() < flush_start_ns.size()) flush_end_ns.push_back(end_ns);
    endfunction

    //------------------------------------------------------------------
    // Write port

    function void check_line(logic [511:0] data, logic [39:0] raw_command);
      line_command_t command;
      logic [63:0] word;
      logic [47:0] value;
      logic [47:0] values [8];
      bit nonzero [8];
      int unsigned fill;
      int unsigned first_slot;
      string problem;
      longint unsigned offset;
      command = line_command_t'(raw_command);
      lines_out++;

      // Check every slot word
      fill = 0;
      first_slot = 8;
      for (int unsigned s = 0; s < SLOTS_PER_LINE; s++) begin
        word = data[64 * s +: 64];
        values[s] = word[47:0];
        nonzero[s] = word != '0;
        if (nonzero[s]) begin
          fill = s + 1;
          if (first_slot == 8) first_slot = s;
          if (word != encode_slot(word[47:0])) begin
            fail($sformatf("line %h slot %0d word %h is not a clean codeword with valid set",
                           command.address, s, word));
          end
        end
      end

      // Check the command against the burst rules and the region
      problem = bursts.add_line(command);
      if (problem != "") fail($sformatf("line %h: %s", command.address, problem));
      if (command.last) bursts_out++;
      count_row(row_tag(command.address), command.last);
      offset = region_offset(command.address);
      if (offset >= (64'd1 << region_size)) begin
        fail($sformatf("line address %h outside the region at %h of 2^%0d lines",
                       command.address, region_base, region_size));
      end
      if (offsets_seen.exists(offset)) offsets_seen[offset]++;
      else offsets_seen[offset] = 1;

      if (command.position == 0) burst_lines.delete();
      if (fill == 0) begin
        fail($sformatf("line %h has no record", command.address));
        return;
      end
      if (first_slot != 0) begin
        fail($sformatf("line %h slot 0 is empty but slot %0d is not", command.address, first_slot));
        return;
      end
      if (pairs.exists(values[0])) begin
        check_pair_line(values, nonzero, fill, command);
        return;
      end
      check_stream_line(values, nonzero, fill, command);
    endfunction

    // Check a line of the streams that get identical records on both lanes
    function void check_pair_line(logic [47:0] values [8], bit nonzero [8], int unsigned fill,
                                  line_command_t command);
      int last_order;
      last_order = -1;
      for (int unsigned s = 0; s < fill; s++) begin
        if (!nonzero[s] || !pairs.exists(values[s])) begin
          fail($sformatf("line %h mixes paired records with slot %0d = %h", command.address, s, values[s]));
          return;
        end
        if (int'(pairs[values[s]].order) <= last_order) begin
          fail($sformatf("line %h paired records out of order", command.address));
        end
        last_order = int'(pairs[values[s]].order);
        pairs[values[s]].seen++;
        if (pairs[values[s]].seen > 1) begin
          fail($sformatf("paired record %h written %0d times", values[s], pairs[values[s]].seen));
        end
      end
    endfunction

    // Whether the records after one in its stream fill the rest of a line
    function bit line_continues(record_entry first, logic [47:0] values [8], bit nonzero [8], int unsigned fill);
      int unsigned key;
      int index;
      key = stream_key(first.lane, first.sid);
      index = first.stream_index;
      for (int unsigned s = 1; s < fill; s++) begin
        int next;
        next = index + 1;
        if (!nonzero[s]) begin
          if (next < streams[key].size() && streams[key][next].uncorrectable) begin
            index = next;
            continue;
          end
          return 0;
        end
        while (next < streams[key].size() && streams[key][next].value != values[s]
               && streams[key][next].optional && !streams[key][next].seen) begin
          next++;
        end
        if (next >= streams[key].size() || streams[key][next].value != values[s] || streams[key][next].seen) return 0;
        index = next;
      end

      // Reject a partial line that the tiling check would fail
      // A short line of a value held twice fits both copies, and only the one read before a flush can end it.
      if (fill < SLOTS_PER_LINE) begin
        int next;
        bit next_exists;
        next = index + 1;
        while (next < streams[key].size() && streams[key][next].optional && !streams[key][next].seen) next++;
        next_exists = next < streams[key].size();
        if (!flush_between(streams[key][index].credit_ns, next_exists ? streams[key][next].credit_ns : 0.0, next_exists)) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Check a line of one stream
    function void check_stream_line(logic [47:0] values [8], bit nonzero [8], int unsigned fill,
                                    line_command_t command);
      record_entry entry;
      record_entry candidates [$];
      int unsigned key;
      int index;
      line_entry line;
      if (!by_value.exists(values[0])) begin
        if (stale.exists(values[0])) fail($sformatf("line %h holds stale record %h", command.address, values[0]));
        else if (junk.exists(values[0])) fail($sformatf("line %h holds a record sent during reset %h", command.address, values[0]));
        else fail($sformatf("line %h holds unknown record %h", command.address, values[0]));
        return;
      end
      // Take the unseen record of that value whose stream goes on with the rest of the line
      // A stream can hold one value twice, and its later line can leave first.
      candidates = by_value[values[0]];
      entry = null;
      foreach (candidates[i]) begin
        if (entry == null && !candidates[i].seen && line_continues(candidates[i], values, nonzero, fill)) begin
          entry = candidates[i];
        end
      end
      foreach (candidates[i]) begin
        if (entry == null && !candidates[i].seen) entry = candidates[i];
      end
      if (entry == null) begin
        fail($sformatf("line %h repeats record %h", command.address, values[0]));
        return;
      end
      key = stream_key(entry.lane, entry.sid);
      line = new();
      line.stream = key;
      line.first_index = entry.stream_index;
      line.address = command.address;
      line.offset = region_offset(command.address);
      line.region = region_changes;
      line.region_size = region_size;
      line.out_ns = $realtime;
      mark_seen(entry);
      index = entry.stream_index;

      // Walk the stream, skipping optional records that never arrived
      for (int unsigned s = 1; s < fill; s++) begin
        int next;
        next = index + 1;
        if (!nonzero[s]) begin
          if (next < streams[key].size() && streams[key][next].uncorrectable) begin
            streams[key][next].seen = 1;
            ecc_uncorrectable++;
            index = next;
            continue;
          end
          fail($sformatf("line %h slot %0d empty inside the line", command.address, s));
          return;
        end
        while (next < streams[key].size() && streams[key][next].value != values[s]
               && streams[key][next].optional && !streams[key][next].seen) begin
          next++;
        end
        if (next >= streams[key].size() || streams[key][next].value != values[s]) begin
          fail($sformatf("line %h slot %0d holds %h, not the next record of lane %0d stream %0d",
                         command.address, s, values[s], entry.lane, entry.sid));
          return;
        end
        if (streams[key][next].seen) begin
          fail($sformatf("line %h slot %0d repeats record %h", command.address, s, values[s]));
          return;
        end
        mark_seen(streams[key][next]);
        index = next;
      end
      line.last_index = index;
      line.fill = fill;
      stream_lines[key].push_back(line);

      // Check the closing order of lines at one address and inside a burst
      if (by_address.exists(command.address)) begin
        line_entry earlier;
        earlier = by_address[command.address];
        if (closes_later(earlier, line)) begin
          fail($sformatf("two lines at %h left out of closing order", command.address));
        end
      end
      by_address[command.address] = line;
      foreach (burst_lines[i]) begin
        if (burst_lines[i].stream == key && burst_lines[i].first_index > line.first_index) begin
          fail($sformatf("burst at %h holds lines of one stream out of order", command.address));
        end
      end
      burst_lines.push_back(line);
    endfunction

    // Count lines and bursts per row
    function void count_row(logic [30:0] tag, bit last);
      if (row_lines.exists(tag)) row_lines[tag]++;
      else row_lines[tag] = 1;
      if (!row_bursts.exists(tag)) row_bursts[tag] = 0;
      if (last) row_bursts[tag]++;
    endfunction

    function longint unsigned region_offset(logic [35:0] address);
      logic [35:0] difference;
      difference = address - region_base;
      return {28'b0, difference};
    endfunction

    function void mark_seen(record_entry entry);
      entry.seen = 1;
      if (entry.corrected) ecc_corrected++;
      if (entry.uncorrectable) fail($sformatf("record %h with a double error was written out", entry.value));
    endfunction

    // Whether line a surely closed after line b
    // Full lines of one lane close in read order, and other pairs are compared by the window in
    // which each can have closed.
    function bit closes_later(line_entry a, line_entry b);
      record_entry last_a;
      record_entry last_b;
      last_a = streams[a.stream][a.last_index];
      last_b = streams[b.stream][b.last_index];
      if (last_a.lane == last_b.lane && a.fill == SLOTS_PER_LINE && b.fill == SLOTS_PER_LINE) begin
        return last_a.serial > last_b.serial;
      end
      return close_earliest(a) > close_latest(b);
    endfunction

    // Find the flush running at a time
    function int closing_flush(realtime ns);
      foreach (flush_start_ns[i]) begin
        realtime end_ns;
        end_ns = (i < flush_end_ns.size()) ? flush_end_ns[i] : $realtime;
        if (ns < end_ns) return i;
      end
      return -1;
    endfunction

    // Bound the close of a line from below
    function realtime close_earliest(line_entry line);
      record_entry last;
      int flush_index;
      last = streams[line.stream][line.last_index];
      flush_index = closing_flush(last.credit_ns);
      if (line.fill < SLOTS_PER_LINE && flush_index >= 0 && flush_start_ns[flush_index] > last.credit_ns) begin
        return flush_start_ns[flush_index];
      end
      return last.credit_ns;
    endfunction

    // Bound the close of a line from above
    function realtime close_latest(line_entry line);
      record_entry last;
      realtime latest;
      int flush_index;
      last = streams[line.stream][line.last_index];
      latest = line.out_ns;
      flush_index = closing_flush(last.credit_ns);
      if (flush_index >= 0 && flush_index < flush_end_ns.size() && flush_end_ns[flush_index] < latest) begin
        latest = flush_end_ns[flush_index];
      end
      if (line.fill == SLOTS_PER_LINE && last.read_index >= 0
          && last.read_index + PIPELINE_RECORDS < read_ns[last.lane].size()
          && read_ns[last.lane][last.read_index + PIPELINE_RECORDS] < latest) begin
        latest = read_ns[last.lane][last.read_index + PIPELINE_RECORDS];
      end
      return latest;
    endfunction

    //------------------------------------------------------------------
    // Checks after a complete drain

    // Every kept record read before a time has been written out
    function void check_written_before(realtime limit_ns, string context_name);
      int unsigned missing;
      missing = 0;
      foreach (streams[k]) begin
        foreach (streams[k][i]) begin
          record_entry entry;
          entry = streams[k][i];
          if (!entry.seen && !entry.optional && !entry.uncorrectable && entry.credit_ns < limit_ns) begin
            missing++;
            if (missing <= 5) begin
              fail($sformatf("%s: record %h of lane %0d stream %0d read at %0t not written out",
                             context_name, entry.value, entry.lane, entry.sid, entry.credit_ns));
            end
          end
        end
      end
      foreach (pairs[value]) begin
        if (pairs[value].seen != pairs[value].expected) begin
          missing++;
          if (missing <= 5) begin
            fail($sformatf("%s: paired record %h written %0d times, expected %0d", context_name, value,
                           pairs[value].seen, pairs[value].expected));
          end
        end
      end
      if (missing > 5) fail($sformatf("%s: %0d records missing in all", context_name, missing));
    endfunction

    // A partial line must end at a flush
    function bit flush_between(realtime last_ns, realtime next_ns, bit next_exists);
      foreach (flush_start_ns[i]) begin
        realtime end_ns;
        end_ns = (i < flush_end_ns.size()) ? flush_end_ns[i] : $realtime;
        if (last_ns < end_ns && (!next_exists || next_ns > flush_start_ns[i])) return 1;
      end
      return 0;
    endfunction

    // Lines of each stream cover its records without gap or overlap
    function void check_tiling(string context_name);
      for (int unsigned k = 0; k < NUM_STREAM_KEYS; k++) begin
        line_entry sorted [$];
        int expected_first;
        sorted = stream_lines[k];
        sorted.sort() with (item.first_index);
        expected_first = 0;
        foreach (sorted[i]) begin
          int next_index;
          record_entry last_entry;
          while (expected_first < sorted[i].first_index
                 && (streams[k][expected_first].optional || streams[k][expected_first].uncorrectable)
                 && !streams[k][expected_first].seen) begin
            expected_first++;
          end
          if (sorted[i].first_index != expected_first) begin
            fail($sformatf("%s: lane %0d stream %0d line at %h starts at record %0d, expected %0d",
                           context_name, k / NUM_STREAMS, k % NUM_STREAMS, sorted[i].address,
                           sorted[i].first_index, expected_first));
            break;
          end
          if (i > 0 && sorted[i].region == sorted[i - 1].region && sorted[i].region_size == 24
              && sorted[i].offset <= sorted[i - 1].offset) begin
            fail($sformatf("%s: lane %0d stream %0d lines at %h then %h, indices not increasing",
                           context_name, k / NUM_STREAMS, k % NUM_STREAMS, sorted[i - 1].address,
                           sorted[i].address));
          end
          last_entry = streams[k][sorted[i].last_index];
          next_index = sorted[i].last_index + 1;
          while (next_index < streams[k].size() && streams[k][next_index].optional && !streams[k][next_index].seen) begin
            next_index++;
          end
          if (sorted[i].fill < SLOTS_PER_LINE) begin
            bit next_exists;
            realtime next_ns;
            next_exists = next_index < streams[k].size();
            next_ns = next_exists ? streams[k][next_index].credit_ns : 0.0;
            if (!flush_between(last_entry.credit_ns, next_ns, next_exists)) begin
              fail($sformatf("%s: lane %0d stream %0d partial line at %h (fill %0d) without a flush",
                             context_name, k / NUM_STREAMS, k % NUM_STREAMS, sorted[i].address,
                             sorted[i].fill));
            end
          end
          expected_first = next_index;
        end
      end
    endfunction

    // Metadata indices since the last region change are consecutive
    function void check_indices(string context_name);
      int unsigned expected [longint unsigned];
      longint unsigned mask;
      int unsigned wrong;
      mask = (64'd1 << region_size) - 1;
      for (longint unsigned index = region_first_line; index < lines_out; index++) begin
        if (expected.exists(index & mask)) expected[index & mask]++;
        else expected[index & mask] = 1;
      end
      wrong = 0;
      foreach (expected[offset]) begin
        if (!offsets_seen.exists(offset) || offsets_seen[offset] != expected[offset]) begin
          wrong++;
          if (wrong <= 3) begin
            fail($sformatf("%s: region offset %0d used %0d times, expected %0d", context_name, offset,
                           offsets_seen.exists(offset) ? offsets_seen[offset] : 0, expected[offset]));
          end
        end
      end
      if (offsets_seen.size() != expected.size()) begin
        fail($sformatf("%s: %0d region offsets in use, expected %0d", context_name, offsets_seen.size(),
                       expected.size()));
      end
    endfunction

    function void check_drained(string context_name);
      check_written_before($realtime, context_name);
      check_tiling(context_name);
      check_indices(context_name);
      if (bursts.in_burst()) fail($sformatf("%s: write port stopped inside a burst", context_name));
      for (int unsigned lane = 0; lane < NUM_LANES; lane++) begin
        if (waiting[lane].size() != 0) begin
          fail($sformatf("%s: lane %0d has %0d records never read", context_name, lane, waiting[lane].size()));
        end
      end
    endfunction

    // Which occupancy offset explains every kept or dropped read near an occupancy change
    function string throttle_timing_summary();
      int unsigned agree [3];
      int unsigned total;
      total = 0;
      foreach (agree[k]) agree[k] = 0;
      foreach (streams[k]) begin
        foreach (streams[k][i]) begin
          record_entry entry;
          entry = streams[k][i];
          if (entry.optional && entry.throttle_level != 0) begin
            total++;
            for (int j = 0; j < 3; j++) begin
              if ((entry.occupancy_near[j] > entry.throttle_level) != entry.seen) agree[j]++;
            end
          end
        end
      end
      return $sformatf("of %0d reads near an occupancy change, the value driven 2, 3 and 4 cycles before the credit explains %0d, %0d and %0d",
                       total, agree[0], agree[1], agree[2]);
    endfunction

    // Records that were allowed to go either way, and how many of them came out
    function string optional_summary();
      int unsigned optional;
      int unsigned written;
      optional = 0;
      written = 0;
      foreach (streams[k]) begin
        foreach (streams[k][i]) begin
          if (streams[k][i].optional) begin
            optional++;
            if (streams[k][i].seen) written++;
          end
        end
      end
      return $sformatf("%0d records could go either way, %0d of them written", optional, written);
    endfunction

    function real mean_burst_length();
      if (bursts_out == 0) return 0.0;
      return real'(lines_out) / real'(bursts_out);
    endfunction
  endclass

  scoreboard board;

endpackage
