// Row batcher bin age order

module batcher_age #(
  parameter int NUM_ROW_BINS = 16
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic [NUM_ROW_BINS-1:0] bin_valid,
  input  logic [NUM_ROW_BINS-1:0] open_first,
  input  logic [NUM_ROW_BINS-1:0] open_second,

  output logic [NUM_ROW_BINS-1:0] oldest_first,
  output logic [NUM_ROW_BINS-1:0] oldest_second
);

  localparam int PAIRS = NUM_ROW_BINS * (NUM_ROW_BINS - 1) / 2;

  // One flag per pair i < j, set when bin i was opened before bin j
  logic [PAIRS-1:0]        older_q;
  logic [NUM_ROW_BINS-1:0] opened;
  logic [NUM_ROW_BINS-1:0] ahead [NUM_ROW_BINS];

  function automatic int pair(input int i, input int j);
    return i * NUM_ROW_BINS - i * (i + 1) / 2 + j - i - 1;
  endfunction

  assign opened = open_first | open_second;

  // Record opening order
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_ROW_BINS; i++) begin
      for (int j = i + 1; j < NUM_ROW_BINS; j++) begin
        if (rst) begin
          older_q[pair(i, j)] <= 1'b0;
        end else if (opened[i] && opened[j]) begin
          older_q[pair(i, j)] <= open_first[i];
        end else if (opened[i]) begin
          older_q[pair(i, j)] <= 1'b0;
        end else if (opened[j]) begin
          older_q[pair(i, j)] <= 1'b1;
        end
      end
    end
  end

  // Mark valid bins opened before each bin
  always_comb begin
    for (int i = 0; i < NUM_ROW_BINS; i++) begin
      for (int j = 0; j < NUM_ROW_BINS; j++) begin
        if (j < i) begin
          ahead[i][j] = bin_valid[j] & older_q[pair(j, i)];
        end else if (j > i) begin
          ahead[i][j] = bin_valid[j] & ~older_q[pair(i, j)];
        end else begin
          ahead[i][j] = 1'b0;
        end
      end
    end
  end

  // Pick the oldest and the second oldest
  always_comb begin
    for (int i = 0; i < NUM_ROW_BINS; i++) begin
      oldest_first[i] = bin_valid[i] & ~(|ahead[i]);
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_ROW_BINS; i++) begin
      oldest_second[i] = bin_valid[i] & ~oldest_first[i] & ~(|(ahead[i] & ~oldest_first));
    end
  end

endmodule
