// Row batcher line store

module batcher_store #(
  parameter int NUM_BUFFERS = 32,
  parameter int BUFFER_BITS = 6
) (
  input  logic                       clk,

  input  logic [1:0]                 write_enable,
  input  logic [1:0][BUFFER_BITS-1:0] write_buffer,
  input  logic [1:0][2:0]            write_entry,
  input  logic [1:0][15:0]           write_word,

`ifdef CREEK_MSE_G12
  input  logic [NUM_BUFFERS-1:0]     read_select,
`else
  input  logic [BUFFER_BITS-1:0]     read_buffer,
`endif
  input  logic [2:0]                 read_entry,
  output logic [15:0]                read_word
);

  localparam int NUM_WORDS = NUM_BUFFERS * 8;

  logic [15:0] word_q [NUM_WORDS];
  logic [1:0]  write_here [NUM_WORDS];

  // Decode the two write ports
  always_comb begin
    for (int k = 0; k < NUM_WORDS; k++) begin
      for (int port = 0; port < 2; port++) begin
        write_here[k][port] = write_enable[port] & ({write_buffer[port], write_entry[port]} == (BUFFER_BITS + 3)'(k));
      end
    end
  end

  // Write lane 0 and lane 1 lines
  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_WORDS; k++) begin
      if (write_here[k][0]) begin
        word_q[k] <= write_word[0];
      end else if (write_here[k][1]) begin
        word_q[k] <= write_word[1];
      end
    end
  end

`ifdef CREEK_MSE_G12
  // Read the entry of the selected buffer
  // The buffer comes decoded from a register, so that the read starts at a register.
  always_comb begin
    read_word = '0;
    for (int b = 0; b < NUM_BUFFERS; b++) begin
      read_word |= word_q[8 * b + int'(read_entry)] & {16{read_select[b]}};
    end
  end
`else
  // Read the addressed word
  // Addresses past the last buffer never occur, but the read gives zero there so that no value is left open.
  logic [BUFFER_BITS+2:0] read_index;

  assign read_index = {read_buffer, read_entry};
  assign read_word = (int'(read_index) < NUM_WORDS) ? word_q[read_index] : '0;
`endif

endmodule
