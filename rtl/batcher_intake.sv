// Row batcher intake

module batcher_intake (
  input  logic             clk,
  input  logic             rst,

  input  logic [1:0]       line_valid,
  input  logic [1:0][7:0]  line_num,
  input  logic [1:0][23:0] line_index,
  input  logic [1:0][3:0]  line_fill,
  output logic             line_ready,

  input  logic [35:0]      region_base,
  input  logic [4:0]       region_size,

  input  logic             advance,
  output logic [1:0]       pair_valid,
  output logic [1:0][30:0] pair_tag,
  output logic [1:0][15:0] pair_word,

  output logic             busy
);

  localparam int ENTRY_BITS = 74;

  logic [ENTRY_BITS-1:0] entry_q [2];
  logic [1:0]            occupancy_q;
  logic [ENTRY_BITS-1:0] incoming;
  logic [23:0]           index_mask;
  logic [1:0][23:0]      masked_index;
  logic                  push;
  logic                  pop;
  logic                  pair_take;
  logic [1:0]            occupancy_next;

  logic [1:0]            head_valid;
  logic [1:0][7:0]       head_num;
  logic [1:0][23:0]      head_index;
  logic [1:0][3:0]       head_fill;
  logic [35:0]           region_base_q;
`ifdef CREEK_MSE_G12
  logic [1:0][24:0]      low_sum;
`else
  logic [1:0][35:0]      line_address;
`endif
  logic [1:0][15:0]      head_word;

  logic                  line_ready_q;
  logic [1:0]            pair_valid_q;
  logic [1:0][30:0]      pair_tag_q;
  logic [1:0][15:0]      pair_word_q;
`ifdef CREEK_MSE_G12
  logic                  sum_take;
  logic [1:0]            sum_valid_q;
  logic [1:0][19:0]      sum_tag_q;
  logic [1:0][15:0]      sum_word_q;
`endif

  // Cut the index to the region on entry
  always_comb begin
    for (int k = 0; k < 24; k++) begin
      index_mask[k] = 5'(k) < region_size;
    end
  end

  assign masked_index[0] = line_index[0] & index_mask;
  assign masked_index[1] = line_index[1] & index_mask;

  // Buffer up to two pairs
  assign incoming = {line_valid, line_fill, masked_index, line_num};
  assign push = line_ready_q & (|line_valid);
  assign pair_take = ~(|pair_valid_q) | advance;
`ifdef CREEK_MSE_G12
  assign sum_take = ~(|sum_valid_q) | pair_take;
  assign pop = (occupancy_q != 2'd0) & sum_take;
`else
  assign pop = (occupancy_q != 2'd0) & pair_take;
`endif
  assign occupancy_next = occupancy_q + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy_q <= 2'd0;
    end else begin
      occupancy_q <= occupancy_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (occupancy_q == 2'd2) begin
        entry_q[0] <= entry_q[1];
      end else begin
        entry_q[0] <= incoming;
      end
    end else if (push && occupancy_q == 2'd0) begin
      entry_q[0] <= incoming;
    end
    if (push && occupancy_next == 2'd2) begin
      entry_q[1] <= incoming;
    end
  end

  // Ready when a further pair fits even if nothing leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      line_ready_q <= 1'b1;
    end else begin
      line_ready_q <= occupancy_next != 2'd2;
    end
  end

  assign line_ready = line_ready_q;

  // Copy the region base, static while lines flow, so that the adder starts at a register
  always_ff @(posedge clk) begin
    region_base_q <= region_base;
  end

  // Add the region base
  assign {head_valid, head_fill, head_index, head_num} = entry_q[0];

`ifdef CREEK_MSE_G12
  // Register the sum of the index and the base's low 24 bits, with its carry, ahead of the pair
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      low_sum[lane] = {1'b0, region_base_q[23:0]} + {1'b0, head_index[lane]};
      head_word[lane] = {head_num[lane], low_sum[lane][4:0], 3'(head_fill[lane] - 4'd1)};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid_q <= 2'b00;
    end else if (sum_take) begin
      sum_valid_q <= (occupancy_q != 2'd0) ? head_valid : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      for (int lane = 0; lane < 2; lane++) begin
        sum_tag_q[lane] <= low_sum[lane][24:5];
        sum_word_q[lane] <= head_word[lane];
      end
    end
  end

  // Carry into the base's upper 12 bits and register the pair ahead of the tag compare
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid_q <= 2'b00;
    end else if (pair_take) begin
      pair_valid_q <= sum_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_take && (|sum_valid_q)) begin
      for (int lane = 0; lane < 2; lane++) begin
        pair_tag_q[lane] <= {region_base_q[35:24] + 12'(sum_tag_q[lane][19]), sum_tag_q[lane][18:0]};
        pair_word_q[lane] <= sum_word_q[lane];
      end
    end
  end

  assign pair_valid = pair_valid_q;
  assign pair_tag = pair_tag_q;
  assign pair_word = pair_word_q;
  assign busy = (occupancy_q != 2'd0) | (|sum_valid_q) | (|pair_valid_q);
`else
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      line_address[lane] = region_base_q + {12'd0, head_index[lane]};
      head_word[lane] = {head_num[lane], line_address[lane][4:0], 3'(head_fill[lane] - 4'd1)};
    end
  end

  // Register the pair ahead of the tag compare
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid_q <= 2'b00;
    end else if (pair_take) begin
      pair_valid_q <= (occupancy_q != 2'd0) ? head_valid : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      for (int lane = 0; lane < 2; lane++) begin
        pair_tag_q[lane] <= line_address[lane][35:5];
        pair_word_q[lane] <= head_word[lane];
      end
    end
  end

  assign pair_valid = pair_valid_q;
  assign pair_tag = pair_tag_q;
  assign pair_word = pair_word_q;
  assign busy = (occupancy_q != 2'd0) | (|pair_valid_q);
`endif

  // Check the ready promise
  // The check waits for eight edges in reset, because a random start can hold
  // rst low, or high for up to four edges, while the registers are random.
`ifndef SYNTHESIS
  logic [7:0] reset_history = 8'd0;
  logic       reset_acted = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[6:0], rst};
    reset_acted   <= reset_acted | (&reset_history);
    if (!rst && reset_acted) begin
      assert (!(push && occupancy_q == 2'd2 && !pop))
        else $error("batcher_intake: pair taken with both entries full");
    end
  end
`endif

endmodule
