// Creek-MSE reference model

`timescale 1ns / 1ps

package creek_mse_model;

  localparam int unsigned NUM_LANES = 2;
  localparam int unsigned NUM_STREAMS = 64;
  localparam int unsigned NUM_BANKS = 8;
  localparam int unsigned ROWS_PER_BANK = 128;
  localparam int unsigned SLOTS_PER_LINE = 8;
  localparam logic [31:0] CRC_POLYNOMIAL = 32'h04C1_1DB7;
  localparam logic [15:0] LFSR_SEED [NUM_LANES] = '{16'hACE1, 16'h5A3C};

  // Record fields
  function automatic logic [5:0] record_sid(logic [47:0] record);
    return record[47:42];
  endfunction

  // History fold of one address
  function automatic logic [23:0] fold(logic [41:0] address);
    return address[23:0] ^ {6'b0, address[41:24]};
  endfunction

  // CRC-32 over {sid, address, history}, first bit sent is bit 71
  function automatic logic [31:0] signature(logic [5:0] sid, logic [41:0] address, logic [23:0] history);
    logic [71:0] message;
    logic [31:0] crc;
    logic feedback;
    message = {sid, address, history};
    crc = '0;
    for (int i = 71; i >= 0; i--) begin
      feedback = crc[31] ^ message[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ CRC_POLYNOMIAL;
    end
    return crc;
  endfunction

  function automatic int unsigned signature_bank(logic [31:0] sig);
    return int'(sig[2:0]);
  endfunction

  function automatic int unsigned signature_row(logic [31:0] sig);
    return int'(sig[9:3]);
  endfunction

  // Data bits under each Hamming check bit, from the codeword positions
  function automatic logic [5:0][48:0] hamming_masks();
    logic [5:0][48:0] masks;
    int unsigned d;
    masks = '0;
    d = 0;
    for (int unsigned position = 1; position <= 55; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int unsigned i = 0; i < 6; i++) begin
          if (position[i]) masks[i][d] = 1'b1;
        end
        d++;
      end
    end
    return masks;
  endfunction

  localparam logic [5:0][48:0] HAMMING_MASKS = hamming_masks();

  // Codeword position of each data bit, for the syndrome
  function automatic int unsigned data_position(int unsigned data_bit);
    int unsigned position;
    position = 0;
    for (int unsigned i = 0; i < 6; i++) begin
      if (HAMMING_MASKS[i][data_bit]) position = position | (1 << i);
    end
    return position;
  endfunction

  // Encode 49 data bits into a slot word
  function automatic logic [63:0] encode_word(logic [48:0] data);
    logic [5:0] check;
    logic parity;
    for (int unsigned i = 0; i < 6; i++) begin
      check[i] = ^(data & HAMMING_MASKS[i]);
    end
    parity = ^{data, check};
    return {8'b0, parity, check, data};
  endfunction

  function automatic logic [63:0] encode_slot(logic [47:0] record);
    return encode_word({1'b1, record});
  endfunction

  // Decode a stored slot, giving 0 when clean, 1 when corrected and 2 when uncorrectable
  function automatic int unsigned decode_slot(logic [63:0] word, output logic [63:0] corrected);
    logic [48:0] data;
    logic [5:0] syndrome;
    logic overall;
    int unsigned result;
    data = word[48:0];
    for (int unsigned i = 0; i < 6; i++) begin
      syndrome[i] = word[49 + i] ^ (^(data & HAMMING_MASKS[i]));
    end
    overall = ^word[55:0];
    if (syndrome == 0 && overall == 0) begin
      result = 0;
    end else if (overall == 1 && syndrome <= 55) begin
      result = 1;
      for (int unsigned d = 0; d < 49; d++) begin
        if (data_position(d) == syndrome) data[d] = ~data[d];
      end
    end else begin
      result = 2;
    end
    if (result == 2) corrected = '0;
    else corrected = encode_word(data);
    return result;
  endfunction

  // Metadata line address of an index
  function automatic logic [35:0] metadata_address(logic [35:0] base, int unsigned size_log2, logic [23:0] index);
    logic [35:0] offset;
    offset = 36'(index) & ((36'd1 << size_log2) - 36'd1);
    return base + offset;
  endfunction

  function automatic logic [30:0] row_tag(logic [35:0] line_address);
    return line_address[35:5];
  endfunction

  // Stored REGION_SIZE after the clamp
  function automatic int unsigned clamp_region_size(logic [4:0] written);
    if (written < 5) return 5;
    if (written > 24) return 24;
    return int'(written);
  endfunction

  // Command fields of one line
  typedef struct packed {
    logic last;
    logic [2:0] position;
    logic [35:0] address;
  } line_command_t;

  // Position, last flag and row rules of the bursts on the write port
  class burst_rules;
    int unsigned next_position;
    logic [30:0] tag;

    function new();
      restart();
    endfunction

    function void restart();
      next_position = 0;
      tag = '0;
    endfunction

    // Take one line's command, return an empty string when it is legal
    function string add_line(line_command_t command);
      string problem;
      problem = "";
      if (command.position != 3'(next_position)) begin
        problem = $sformatf("line position %0d, expected %0d", command.position, next_position);
      end else if (next_position != 0 && row_tag(command.address) != tag) begin
        problem = $sformatf("burst crosses DRAM rows (tag %h after %h)", row_tag(command.address), tag);
      end
      if (next_position == 0) tag = row_tag(command.address);
      if (command.last) begin
        next_position = 0;
      end else begin
        next_position = (next_position + 1) % SLOTS_PER_LINE;
        if (next_position == 0 && problem == "") problem = "burst of more than eight lines";
      end
      return problem;
    endfunction

    function bit in_burst();
      return next_position != 0;
    endfunction
  endclass

  // Per-lane throttle LFSR
  class throttle_lfsr;
    logic [15:0] state;
    int unsigned lane;

    function new(int unsigned lane_index);
      lane = lane_index;
      state = LFSR_SEED[lane_index];
    endfunction

    function void reseed();
      state = LFSR_SEED[lane];
    endfunction

    // Whether a read now would be dropped when the occupancy is above the level
    function bit low_bits_set(int unsigned shift);
      return (state & 16'((32'd1 << shift) - 1)) != 0;
    endfunction

    function void advance();
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    endfunction

    // Decide one record read, then advance
    function bit read_passes(int unsigned shift, int unsigned level, int unsigned occupancy);
      bit pass;
      pass = !(shift != 0 && occupancy > level && low_bits_set(shift));
      advance();
      return pass;
    endfunction
  endclass

  // Dedup filter banks with two-slot rows
  class filter_model;
    logic [63:0] rows [NUM_BANKS][ROWS_PER_BANK];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (rows[b, r]) rows[b][r] = '0;
    endfunction

    function bit contains(logic [31:0] sig);
      logic [63:0] row;
      row = rows[signature_bank(sig)][signature_row(sig)];
      return (row[32] && row[63:42] == sig[31:10]) || (row[0] && row[31:10] == sig[31:10]);
    endfunction

    // Look up, insert on a miss, return 1 on a hit
    function bit lookup_insert(logic [31:0] sig);
      int unsigned bank;
      int unsigned row;
      bank = signature_bank(sig);
      row = signature_row(sig);
      if (contains(sig)) return 1;
      rows[bank][row] = {sig[31:10], 9'b0, 1'b1, rows[bank][row][63:32]};
      return 0;
    endfunction
  endclass

  // Stream histories of one lane
  class stream_histories;
    logic [23:0] history [NUM_STREAMS];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (history[s]) history[s] = '0;
    endfunction

    // Return the signature of a record that passed the throttle and update the history
    function logic [31:0] pass_record(logic [47:0] record);
      logic [31:0] sig;
      int unsigned sid;
      sid = record_sid(record);
      sig = signature(record[47:42], record[41:0], history[sid]);
      history[sid] = fold(record[41:0]);
      return sig;
    endfunction
  endclass

  // Small deterministic generator, the same in every simulator
  class random_source;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0) state = 1;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) return 0;
      return next() % limit;
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction
  endclass

endpackage
