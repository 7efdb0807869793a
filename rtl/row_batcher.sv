// Row batcher

module row_batcher #(
  parameter int NUM_ROW_BINS = 16
) (
  input  logic             clk,
  input  logic             rst,

  input  logic [1:0]       line_valid,
  input  logic [1:0][7:0]  line_num,
  input  logic [1:0][23:0] line_index,
  input  logic [1:0][3:0]  line_fill,
  output logic             line_ready,
  input  logic [8:0]       free_count,

  input  logic [35:0]      region_base,
  input  logic [4:0]       region_size,
  input  logic             flush_bins,
  output logic             bins_empty,

  output logic             drain_valid,
  output logic [7:0]       drain_line,
  output logic [3:0]       drain_fill,
  output logic [39:0]      drain_cmd,
  input  logic             drain_ready,

  output logic             count_burst,
  output logic             idle,
  output logic             active
);

  localparam int QUEUE_DEPTH = 16;
  localparam int NUM_BUFFERS = NUM_ROW_BINS + QUEUE_DEPTH;
  localparam int BUFFER_BITS = $clog2(NUM_BUFFERS);
  localparam int RECORD_BITS = 31 + 3 + BUFFER_BITS;
  localparam int LOW_FREE_LINES = 32;

  typedef logic [NUM_ROW_BINS-1:0] bin_set_t;

  // Line pair at the tag compare
  logic [1:0]             pair_valid;
  logic [1:0][30:0]       pair_tag;
  logic [1:0][15:0]       pair_word;
  logic                   intake_busy;
  bin_set_t               compare0;
  bin_set_t               compare1;
  logic [3:0]             pair_equal;

  // Line pair being placed, with compare results from one cycle earlier
  logic [1:0]             place_valid_q;
  logic [1:0][30:0]       place_tag_q;
  logic [1:0][15:0]       place_word_q;
  bin_set_t               place_match0_q;
  bin_set_t               place_match1_q;
  bin_set_t               place_changed_q;
  bin_set_t               place_opened0_q;
  bin_set_t               place_opened1_q;
  logic [3:0]             place_equal_q;
  logic                   place_same_q;
  logic                   place_take;
  logic                   hold;

  // Bins
  bin_set_t               bin_valid_q;
  logic [30:0]            bin_tag_q [NUM_ROW_BINS];
  logic [2:0]             bin_count_q [NUM_ROW_BINS];
  logic [BUFFER_BITS-1:0] bin_buffer_q [NUM_ROW_BINS];
  bin_set_t               oldest_first;
  bin_set_t               oldest_second;

  // Burst queue, a ring whose free slots hold the spare buffers
  logic [30:0]            queue_tag_q [QUEUE_DEPTH];
  logic [2:0]             queue_last_q [QUEUE_DEPTH];
  logic [BUFFER_BITS-1:0] queue_buffer_q [QUEUE_DEPTH];
  logic [4:0]             queue_head_q;
  logic [4:0]             queue_tail_q;
  logic [4:0]             queue_shown_q;
  logic [4:0]             queue_used;
  logic                   queue_full;
  logic [3:0]             tail_slot;
`ifndef CREEK_MSE_G12
  logic [3:0]             tail_next_slot;
`endif
  logic [BUFFER_BITS-1:0] fresh_first;
  logic [BUFFER_BITS-1:0] fresh_second;
`ifdef CREEK_MSE_G12
  logic                   head_step;
  logic                   queue_full_q;
  logic                   queue_one_left_q;
  logic                   queue_full_next;
  logic                   queue_one_left_next;
  (* keep *) logic [4:0]  tail_plus_one;
  (* keep *) logic [4:0]  tail_plus_two;
  logic [BUFFER_BITS-1:0] spare [4];
  logic [BUFFER_BITS-1:0] fresh_first_q;
  logic [BUFFER_BITS-1:0] fresh_second_q;
  logic [4:0]             queue_written_q;
  logic [1:0]             write_count_q;
  logic [RECORD_BITS-1:0] first_record_q;
  logic [RECORD_BITS-1:0] second_record_q;
  logic [3:0]             written_slot;
  logic [3:0]             written_next_slot;
`endif

  // Compare and choice
  bin_set_t               match0;
  bin_set_t               match1_all;
  bin_set_t               match1;
  bin_set_t               count_seven;
  bin_set_t               count_six;
  bin_set_t               bin_free;
  bin_set_t               free_low;
  bin_set_t               free_high;
  bin_set_t               free_reversed;
  bin_set_t               free_reversed_low;
  logic                   has_free;
  logic                   has_two_free;

  logic                   commit;
  logic                   first_go;
  logic                   second_go;
  logic                   lane0_hit;
  logic                   lane0_full;
  logic                   lane0_takes_free;
  logic                   lane0_evicts;
  logic                   lane0_moves;
  logic                   same_row;
  logic                   lane1_other;
  logic                   lane1_hit;
  logic                   lane1_full_other;
  logic                   lane1_new;
  logic                   lane1_takes_free;
  logic                   lane1_takes_vacated;
  logic                   lane1_evicts;
  logic                   lane1_joins_lane0;
  logic                   lane1_reopens;
  logic                   lane1_full_same;
  logic                   lane1_moves;
  logic                   early_wanted;
  logic                   early_go;
  logic [1:0]             move_count;

  bin_set_t               lane0_target;
  bin_set_t               lane0_open;
  bin_set_t               lane0_join;
  bin_set_t               lane0_leave;
  bin_set_t               lane1_free_pick;
  bin_set_t               lane1_evict_pick;
  bin_set_t               lane1_open;
  bin_set_t               lane1_join;
  bin_set_t               lane1_leave;
  bin_set_t               early_leave;
  bin_set_t               first_leave;
  bin_set_t               second_leave;
  logic                   lane0_on_oldest;
  logic                   lane1_on_oldest;

  // Fields of chosen bins
  logic [BUFFER_BITS-1:0] match0_buffer;
  logic [2:0]             match0_count;
  logic [BUFFER_BITS-1:0] match1_buffer;
  logic [2:0]             match1_count;
  logic [BUFFER_BITS-1:0] free_low_buffer;
  logic [BUFFER_BITS-1:0] free_high_buffer;
  logic [30:0]            oldest_first_tag;
  logic [2:0]             oldest_first_count;
  logic [BUFFER_BITS-1:0] oldest_first_buffer;
  logic [30:0]            oldest_second_tag;
  logic [2:0]             oldest_second_count;
  logic [BUFFER_BITS-1:0] oldest_second_buffer;

  logic [RECORD_BITS-1:0] lane0_record;
  logic [RECORD_BITS-1:0] lane1_record;
  logic [RECORD_BITS-1:0] early_record;
  logic [RECORD_BITS-1:0] first_record;
  logic [BUFFER_BITS-1:0] lane0_buffer;
  logic [2:0]             lane0_entry;
  logic [BUFFER_BITS-1:0] lane1_buffer;
  logic [2:0]             lane1_entry;

  // Line writes, one cycle behind the bin update
  logic [1:0]                  write_enable_q;
  logic [1:0][BUFFER_BITS-1:0] write_buffer_q;
  logic [1:0][2:0]             write_entry_q;
  logic [1:0][15:0]            write_word_q;

  // Drain, reading a registered copy of the head record
  logic                   queue_visible;
  logic [3:0]             head_slot;
  logic [30:0]            head_tag_q;
  logic [2:0]             head_last_q;
`ifdef CREEK_MSE_G12
  logic [NUM_BUFFERS-1:0] head_select_q;
`else
  logic [BUFFER_BITS-1:0] head_buffer_q;
`endif
  logic                   head_fresh_q;
  logic                   fetch_take;
  logic                   drain_load;
  logic                   at_last;
  logic [15:0]            read_word;
  logic [2:0]             read_position_q;
  logic                   fetch_valid_q;
  logic [15:0]            fetch_word_q;
  logic [30:0]            fetch_tag_q;
  logic [2:0]             fetch_position_q;
  logic                   fetch_last_q;
  logic                   drain_valid_q;
  logic [7:0]             drain_line_q;
  logic [3:0]             drain_fill_q;
  logic [39:0]            drain_cmd_q;
  logic                   count_burst_q;

  batcher_intake u_intake (
    .clk         (clk),
    .rst         (rst),
    .line_valid  (line_valid),
    .line_num    (line_num),
    .line_index  (line_index),
    .line_fill   (line_fill),
    .line_ready  (line_ready),
    .region_base (region_base),
    .region_size (region_size),
    .advance     (place_take),
    .pair_valid  (pair_valid),
    .pair_tag    (pair_tag),
    .pair_word   (pair_word),
    .busy        (intake_busy)
  );

  batcher_age #(
    .NUM_ROW_BINS (NUM_ROW_BINS)
  ) u_age (
    .clk           (clk),
    .rst           (rst),
    .bin_valid     (bin_valid_q),
    .open_first    (lane0_open),
    .open_second   (lane1_open),
    .oldest_first  (oldest_first),
    .oldest_second (oldest_second)
  );

  batcher_store #(
    .NUM_BUFFERS (NUM_BUFFERS),
    .BUFFER_BITS (BUFFER_BITS)
  ) u_store (
    .clk          (clk),
    .write_enable (write_enable_q),
    .write_buffer (write_buffer_q),
    .write_entry  (write_entry_q),
    .write_word   (write_word_q),
`ifdef CREEK_MSE_G12
    .read_select  (head_select_q),
`else
    .read_buffer  (head_buffer_q),
`endif
    .read_entry   (read_position_q),
    .read_word    (read_word)
  );

  // Compare both lines with every bin and with the pair being placed
  always_comb begin
    for (int i = 0; i < NUM_ROW_BINS; i++) begin
      compare0[i] = bin_valid_q[i] & (bin_tag_q[i] == pair_tag[0]);
      compare1[i] = bin_valid_q[i] & (bin_tag_q[i] == pair_tag[1]);
    end
  end

  assign pair_equal[0] = pair_tag[0] == place_tag_q[0];
  assign pair_equal[1] = pair_tag[0] == place_tag_q[1];
  assign pair_equal[2] = pair_tag[1] == place_tag_q[0];
  assign pair_equal[3] = pair_tag[1] == place_tag_q[1];

  // Hold the pair while the queue may lack room for its bursts
  assign queue_used = queue_tail_q - queue_head_q;
`ifdef CREEK_MSE_G12
  assign queue_full = queue_full_q;
  assign hold = (|place_valid_q) & (queue_full_q | (queue_one_left_q & (&place_valid_q)));
`else
  assign queue_full = queue_used == 5'(QUEUE_DEPTH);
  assign hold = (|place_valid_q) & (queue_full | ((queue_used == 5'(QUEUE_DEPTH - 1)) & (&place_valid_q)));
`endif
  assign place_take = ~(|place_valid_q) | ~hold;

  // Move the compared pair on, with the bin changes made at the same edge
  always_ff @(posedge clk) begin
    if (rst) begin
      place_valid_q <= 2'b00;
    end else if (place_take) begin
      place_valid_q <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (place_take) begin
      place_tag_q <= pair_tag;
      place_word_q <= pair_word;
      place_match0_q <= compare0;
      place_match1_q <= compare1;
      place_changed_q <= lane0_open | lane1_open | first_leave | second_leave;
      place_opened0_q <= lane0_open;
      place_opened1_q <= lane1_open;
      place_equal_q <= pair_equal;
      place_same_q <= pair_tag[0] == pair_tag[1];
    end
  end

  // Decide as if the pair goes ahead, and let the hold gate only the updates
  assign commit = ~hold;
  assign first_go = place_valid_q[0] & commit;
  assign second_go = place_valid_q[1] & commit;

  // Bring the compare up to date with the last bin changes
  assign match0 = (place_match0_q & ~place_changed_q)
                | (place_opened0_q & {NUM_ROW_BINS{place_equal_q[0]}})
                | (place_opened1_q & {NUM_ROW_BINS{place_equal_q[1]}});
  assign match1_all = (place_match1_q & ~place_changed_q)
                    | (place_opened0_q & {NUM_ROW_BINS{place_equal_q[2]}})
                    | (place_opened1_q & {NUM_ROW_BINS{place_equal_q[3]}});

  always_comb begin
    for (int i = 0; i < NUM_ROW_BINS; i++) begin
      count_seven[i] = bin_count_q[i] == 3'd7;
      count_six[i] = bin_count_q[i] == 3'd6;
    end
  end

  // Find free bins from both ends
  assign bin_free = ~bin_valid_q;
  assign free_low = bin_free & (~bin_free + bin_set_t'(1));
  assign free_reversed = {<<{bin_free}};
  assign free_reversed_low = free_reversed & (~free_reversed + bin_set_t'(1));
  assign free_high = {<<{free_reversed_low}};
  assign has_free = |bin_free;
  assign has_two_free = |(bin_free & ~free_low);

  // Place the lane 0 line
  assign lane0_hit = place_valid_q[0] & (|match0);
  assign lane0_full = place_valid_q[0] & (|(match0 & count_seven));
  assign lane0_takes_free = place_valid_q[0] & ~(|match0) & has_free;
  assign lane0_evicts = place_valid_q[0] & ~(|match0) & ~has_free;
  assign lane0_moves = lane0_full | lane0_evicts;

  // Place the lane 1 line after it
  assign same_row = (&place_valid_q) & place_same_q;
  assign match1 = match1_all & ~(oldest_first & {NUM_ROW_BINS{lane0_evicts}});
  assign lane1_other = place_valid_q[1] & ~same_row;
  assign lane1_hit = lane1_other & (|match1);
  assign lane1_full_other = lane1_hit & (|(match1 & count_seven));
  assign lane1_new = lane1_other & ~(|match1);
  assign lane1_takes_free = lane1_new & (lane0_takes_free ? has_two_free : has_free);
  assign lane1_takes_vacated = lane1_new & ~lane1_takes_free & lane0_full;
  assign lane1_evicts = lane1_new & ~lane1_takes_free & ~lane0_full;
  assign lane1_joins_lane0 = same_row & ~lane0_full;
  assign lane1_reopens = same_row & lane0_full;
  assign lane1_full_same = same_row & lane0_hit & ~lane0_full & (|(match0 & count_six));
  assign lane1_moves = lane1_full_same | lane1_full_other | lane1_evicts;

  // Let the oldest bin leave early when lines run short or on flush
  assign early_wanted = flush_bins | (free_count < 9'(LOW_FREE_LINES));
  assign early_go = early_wanted & (|bin_valid_q) & ~hold & ~queue_full & ~lane0_moves & ~lane1_moves;
  assign move_count = {1'b0, lane0_moves & commit} + {1'b0, lane1_moves & commit} + {1'b0, early_go};

  // Build the bin sets of this cycle
  assign lane0_target = lane0_hit ? match0 : (lane0_takes_free ? free_low : (lane0_evicts ? oldest_first : '0));
  assign lane0_open = (lane0_takes_free & commit ? free_low : '0) | (lane0_evicts & commit ? oldest_first : '0);
  assign lane0_join = lane0_hit & commit ? match0 : '0;
  assign lane0_leave = (lane0_full ? match0 : '0) | (lane0_evicts ? oldest_first : '0);
  assign lane1_free_pick = lane0_takes_free ? free_high : free_low;
  assign lane1_evict_pick = lane0_evicts ? oldest_second : oldest_first;
  assign lane1_open = {NUM_ROW_BINS{commit}}
                    & (((lane1_reopens | lane1_takes_vacated) ? match0 : '0)
                    | (lane1_takes_free ? lane1_free_pick : '0)
                    | (lane1_evicts ? lane1_evict_pick : '0));
  assign lane1_join = {NUM_ROW_BINS{commit}} & ((lane1_joins_lane0 ? lane0_target : '0) | (lane1_hit ? match1 : '0));
  assign lane1_leave = (lane1_full_same ? match0 : '0)
                     | (lane1_full_other ? match1 : '0)
                     | (lane1_evicts ? lane1_evict_pick : '0);
  assign early_leave = early_go ? oldest_first : '0;
  assign first_leave = (lane0_moves & commit) ? lane0_leave : ((lane1_moves & commit) ? lane1_leave : early_leave);
  assign second_leave = (lane0_moves & lane1_moves & commit) ? lane1_leave : '0;
  assign lane0_on_oldest = |(lane0_join & oldest_first);
  assign lane1_on_oldest = |(lane1_join & oldest_first);

  // Read the fields of the chosen bins
  always_comb begin
    match0_buffer = '0;
    match0_count = '0;
    match1_buffer = '0;
    match1_count = '0;
    free_low_buffer = '0;
    free_high_buffer = '0;
    oldest_first_tag = '0;
    oldest_first_count = '0;
    oldest_first_buffer = '0;
    oldest_second_tag = '0;
    oldest_second_count = '0;
    oldest_second_buffer = '0;
    for (int i = 0; i < NUM_ROW_BINS; i++) begin
      match0_buffer |= bin_buffer_q[i] & {BUFFER_BITS{match0[i]}};
      match0_count |= bin_count_q[i] & {3{match0[i]}};
      match1_buffer |= bin_buffer_q[i] & {BUFFER_BITS{match1[i]}};
      match1_count |= bin_count_q[i] & {3{match1[i]}};
      free_low_buffer |= bin_buffer_q[i] & {BUFFER_BITS{free_low[i]}};
      free_high_buffer |= bin_buffer_q[i] & {BUFFER_BITS{free_high[i]}};
      oldest_first_tag |= bin_tag_q[i] & {31{oldest_first[i]}};
      oldest_first_count |= bin_count_q[i] & {3{oldest_first[i]}};
      oldest_first_buffer |= bin_buffer_q[i] & {BUFFER_BITS{oldest_first[i]}};
      oldest_second_tag |= bin_tag_q[i] & {31{oldest_second[i]}};
      oldest_second_count |= bin_count_q[i] & {3{oldest_second[i]}};
      oldest_second_buffer |= bin_buffer_q[i] & {BUFFER_BITS{oldest_second[i]}};
    end
  end

  // Take the spare buffers at the queue tail
  assign tail_slot = queue_tail_q[3:0];
`ifdef CREEK_MSE_G12
  assign fresh_first = fresh_first_q;
  assign fresh_second = fresh_second_q;
`else
  assign tail_next_slot = tail_slot + 4'd1;
  assign fresh_first = queue_buffer_q[tail_slot];
  assign fresh_second = queue_buffer_q[tail_next_slot];
`endif

  // Form queue records as row tag, last position and buffer
  assign lane0_record = lane0_full
                      ? {place_tag_q[0], 3'd7, match0_buffer}
                      : {oldest_first_tag, oldest_first_count - 3'd1, oldest_first_buffer};

  always_comb begin
    if (lane1_full_same) begin
      lane1_record = {place_tag_q[0], 3'd7, match0_buffer};
    end else if (lane1_full_other) begin
      lane1_record = {place_tag_q[1], 3'd7, match1_buffer};
    end else if (lane0_evicts) begin
      lane1_record = {oldest_second_tag, oldest_second_count - 3'd1, oldest_second_buffer};
    end else begin
      lane1_record = {oldest_first_tag, oldest_first_count - 3'd1 + 3'(lane0_on_oldest), oldest_first_buffer};
    end
  end

  assign early_record = {oldest_first_tag,
                         oldest_first_count - 3'd1 + 3'(lane0_on_oldest) + 3'(lane1_on_oldest),
                         oldest_first_buffer};
  assign first_record = lane0_moves ? lane0_record : (lane1_moves ? lane1_record : early_record);

  // Choose the buffer and entry of each line
  assign lane0_buffer = lane0_hit ? match0_buffer : (lane0_takes_free ? free_low_buffer : fresh_first);
  assign lane0_entry = lane0_hit ? match0_count : 3'd0;

  always_comb begin
    if (lane1_joins_lane0) begin
      lane1_buffer = lane0_buffer;
      lane1_entry = lane0_entry + 3'd1;
    end else if (lane1_hit) begin
      lane1_buffer = match1_buffer;
      lane1_entry = match1_count;
    end else if (lane1_takes_free) begin
      lane1_buffer = lane0_takes_free ? free_high_buffer : free_low_buffer;
      lane1_entry = 3'd0;
    end else if (lane1_evicts && lane0_evicts) begin
      lane1_buffer = fresh_second;
      lane1_entry = 3'd0;
    end else begin
      lane1_buffer = fresh_first;
      lane1_entry = 3'd0;
    end
  end

  // Update bin state
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_ROW_BINS; i++) begin
      if (rst) begin
        bin_valid_q[i] <= 1'b0;
        bin_count_q[i] <= 3'd0;
        bin_buffer_q[i] <= BUFFER_BITS'(i);
      end else begin
        if (first_leave[i]) begin
          bin_buffer_q[i] <= fresh_first;
        end else if (second_leave[i]) begin
          bin_buffer_q[i] <= fresh_second;
        end
        if (lane0_open[i]) begin
          bin_valid_q[i] <= 1'b1;
          bin_count_q[i] <= lane1_joins_lane0 ? 3'd2 : 3'd1;
        end else if (lane1_open[i]) begin
          bin_valid_q[i] <= 1'b1;
          bin_count_q[i] <= 3'd1;
        end else if (first_leave[i] || second_leave[i]) begin
          bin_valid_q[i] <= 1'b0;
          bin_count_q[i] <= 3'd0;
        end else begin
          bin_count_q[i] <= bin_count_q[i] + 3'(lane0_join[i]) + 3'(lane1_join[i]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_ROW_BINS; i++) begin
      if (lane0_open[i]) begin
        bin_tag_q[i] <= place_tag_q[0];
      end else if (lane1_open[i]) begin
        bin_tag_q[i] <= place_tag_q[1];
      end
    end
  end

`ifdef CREEK_MSE_G12
  // Register the records of leaving bins, and write them into the queue one edge later
  always_ff @(posedge clk) begin
    if (rst) begin
      write_count_q <= 2'd0;
      queue_written_q <= 5'd0;
    end else begin
      write_count_q <= move_count;
      queue_written_q <= queue_tail_q;
    end
  end

  always_ff @(posedge clk) begin
    if (move_count != 2'd0) begin
      first_record_q <= first_record;
      second_record_q <= lane1_record;
    end
  end

  assign written_slot = queue_written_q[3:0];
  assign written_next_slot = written_slot + 4'd1;

  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (rst) begin
        queue_buffer_q[k] <= BUFFER_BITS'(NUM_ROW_BINS + k);
      end else if (write_count_q != 2'd0 && written_slot == 4'(k)) begin
        queue_buffer_q[k] <= first_record_q[BUFFER_BITS-1:0];
      end else if (write_count_q == 2'd2 && written_next_slot == 4'(k)) begin
        queue_buffer_q[k] <= second_record_q[BUFFER_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (write_count_q != 2'd0 && written_slot == 4'(k)) begin
        {queue_tag_q[k], queue_last_q[k]} <= first_record_q[RECORD_BITS-1:BUFFER_BITS];
      end else if (write_count_q == 2'd2 && written_next_slot == 4'(k)) begin
        {queue_tag_q[k], queue_last_q[k]} <= second_record_q[RECORD_BITS-1:BUFFER_BITS];
      end
    end
  end

  // Move the tail by the bursts formed, with the count as the last choice
  assign tail_plus_one = queue_tail_q + 5'd1;
  assign tail_plus_two = queue_tail_q + 5'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_tail_q <= 5'd0;
    end else begin
      case (move_count)
        2'd0: queue_tail_q <= queue_tail_q;
        2'd1: queue_tail_q <= tail_plus_one;
        default: queue_tail_q <= tail_plus_two;
      endcase
    end
  end

  // Show new bursts to the drain once their records and lines are written
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_shown_q <= 5'd0;
    end else begin
      queue_shown_q <= queue_written_q;
    end
  end

  // Keep the queue room of the next cycle
  assign head_step = fetch_take & at_last;

  always_comb begin
    logic [4:0] used_after [3];
    for (int count = 0; count < 3; count++) begin
      used_after[count] = queue_used + 5'(count) - 5'(head_step);
    end
    case (move_count)
      2'd0: begin
        queue_full_next = used_after[0] == 5'(QUEUE_DEPTH);
        queue_one_left_next = used_after[0] == 5'(QUEUE_DEPTH - 1);
      end
      2'd1: begin
        queue_full_next = used_after[1] == 5'(QUEUE_DEPTH);
        queue_one_left_next = used_after[1] == 5'(QUEUE_DEPTH - 1);
      end
      default: begin
        queue_full_next = used_after[2] == 5'(QUEUE_DEPTH);
        queue_one_left_next = used_after[2] == 5'(QUEUE_DEPTH - 1);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_full_q <= 1'b0;
      queue_one_left_q <= 1'b0;
    end else begin
      queue_full_q <= queue_full_next;
      queue_one_left_q <= queue_one_left_next;
    end
  end

  // Keep the spare buffers at the next tail
  // The records of this cycle land one edge later in the slots behind that tail, never in these.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      spare[k] = queue_buffer_q[tail_slot + 4'(k)];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_first_q <= BUFFER_BITS'(NUM_ROW_BINS);
      fresh_second_q <= BUFFER_BITS'(NUM_ROW_BINS + 1);
    end else begin
      case (move_count)
        2'd0: begin
          fresh_first_q <= spare[0];
          fresh_second_q <= spare[1];
        end
        2'd1: begin
          fresh_first_q <= spare[1];
          fresh_second_q <= spare[2];
        end
        default: begin
          fresh_first_q <= spare[2];
          fresh_second_q <= spare[3];
        end
      endcase
    end
  end
`else
  // Push leaving bins into the queue, swapping in spare buffers
  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (rst) begin
        queue_buffer_q[k] <= BUFFER_BITS'(NUM_ROW_BINS + k);
      end else if (move_count != 2'd0 && tail_slot == 4'(k)) begin
        queue_buffer_q[k] <= first_record[BUFFER_BITS-1:0];
      end else if (move_count == 2'd2 && tail_next_slot == 4'(k)) begin
        queue_buffer_q[k] <= lane1_record[BUFFER_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (move_count != 2'd0 && tail_slot == 4'(k)) begin
        {queue_tag_q[k], queue_last_q[k]} <= first_record[RECORD_BITS-1:BUFFER_BITS];
      end else if (move_count == 2'd2 && tail_next_slot == 4'(k)) begin
        {queue_tag_q[k], queue_last_q[k]} <= lane1_record[RECORD_BITS-1:BUFFER_BITS];
      end
    end
  end

  // Show new bursts to the drain once their lines are written
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_tail_q <= 5'd0;
      queue_shown_q <= 5'd0;
    end else begin
      queue_tail_q <= queue_tail_q + 5'(move_count);
      queue_shown_q <= queue_tail_q;
    end
  end
`endif

  // Register the line writes
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable_q <= 2'b00;
    end else begin
      write_enable_q <= {second_go, first_go};
    end
  end

  always_ff @(posedge clk) begin
    if (first_go) begin
      write_buffer_q[0] <= lane0_buffer;
      write_entry_q[0] <= lane0_entry;
      write_word_q[0] <= place_word_q[0];
    end
    if (second_go) begin
      write_buffer_q[1] <= lane1_buffer;
      write_entry_q[1] <= lane1_entry;
      write_word_q[1] <= place_word_q[1];
    end
  end

  // Copy the head record every cycle
  assign head_slot = queue_head_q[3:0];

  always_ff @(posedge clk) begin
    head_tag_q <= queue_tag_q[head_slot];
    head_last_q <= queue_last_q[head_slot];
`ifdef CREEK_MSE_G12
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      head_select_q[b] <= queue_buffer_q[head_slot] == BUFFER_BITS'(b);
    end
`else
    head_buffer_q <= queue_buffer_q[head_slot];
`endif
  end

  // Fetch the head burst line by line, skipping the cycle after the head moves
  assign queue_visible = queue_head_q != queue_shown_q;
  assign drain_load = fetch_valid_q & (~drain_valid_q | drain_ready);
  assign fetch_take = queue_visible & head_fresh_q & (~fetch_valid_q | drain_load);
  assign at_last = read_position_q == head_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid_q <= 1'b0;
      read_position_q <= 3'd0;
      queue_head_q <= 5'd0;
      head_fresh_q <= 1'b0;
    end else begin
      if (fetch_take) begin
        fetch_valid_q <= 1'b1;
        read_position_q <= at_last ? 3'd0 : read_position_q + 3'd1;
        queue_head_q <= queue_head_q + 5'(at_last);
      end else if (drain_load) begin
        fetch_valid_q <= 1'b0;
      end
      head_fresh_q <= ~(fetch_take & at_last);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_take) begin
      fetch_word_q <= read_word;
      fetch_tag_q <= head_tag_q;
      fetch_position_q <= read_position_q;
      fetch_last_q <= at_last;
    end
  end

  // Offer the fetched line to the coalescer
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid_q <= 1'b0;
    end else if (drain_load) begin
      drain_valid_q <= 1'b1;
    end else if (drain_ready) begin
      drain_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_load) begin
      drain_line_q <= fetch_word_q[15:8];
      drain_fill_q <= {1'b0, fetch_word_q[2:0]} + 4'd1;
      drain_cmd_q <= {fetch_last_q, fetch_position_q, fetch_tag_q, fetch_word_q[7:3]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_burst_q <= 1'b0;
    end else begin
      count_burst_q <= drain_valid_q & drain_ready & drain_cmd_q[39];
    end
  end

  assign drain_valid = drain_valid_q;
  assign drain_line = drain_line_q;
  assign drain_fill = drain_fill_q;
  assign drain_cmd = drain_cmd_q;
  assign count_burst = count_burst_q;

  // Report status to the flush sequencer and the clock gate
  assign idle = ~intake_busy
              & ~(|place_valid_q)
              & ~(|write_enable_q)
              & (queue_head_q == queue_tail_q)
              & ~fetch_valid_q
              & ~drain_valid_q;
  assign bins_empty = idle & ~(|bin_valid_q);
  assign active = ((|line_valid) & line_ready)
                | intake_busy
                | (|place_valid_q)
                | ~head_fresh_q
                | (|write_enable_q)
                | (queue_head_q != queue_tail_q)
                | fetch_valid_q
                | drain_valid_q
                | count_burst_q
                | ((|bin_valid_q) & early_wanted);

  // Check queue room and bin order
  // The checks wait for eight edges in reset, because a random start can hold
  // rst low, or high for up to four edges, while the registers are random.
`ifndef SYNTHESIS
  logic [7:0] reset_history = 8'd0;
  logic       reset_acted = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[6:0], rst};
    reset_acted   <= reset_acted | (&reset_history);
    if (!rst && reset_acted) begin
      assert ({1'b0, queue_used} + 6'(move_count) <= 6'(QUEUE_DEPTH))
        else $error("row_batcher: burst queue overrun");
      assert (~(|bin_valid_q) || ((|oldest_first) && ((oldest_first & (oldest_first - bin_set_t'(1))) == '0)))
        else $error("row_batcher: no single oldest bin");
    end
  end
`endif

endmodule
