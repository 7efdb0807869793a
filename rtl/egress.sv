// Write port egress

module egress (
  input  logic         clk,
  input  logic         rst,

  input  logic         out_valid,
  input  logic [511:0] out_data,
  input  logic [39:0]  out_cmd,
  output logic         egress_room,

  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [255:0] wr_data,
  output logic [39:0]  wr_cmd,

  output logic         count_line,
  output logic         idle,
  output logic         active
);

  // Line at the port
  logic         port_valid_q;
  logic         port_beat_q;
  logic [255:0] port_data_q;
  logic [39:0]  port_cmd_q;
  logic [255:0] upper_q;

  // Lines waiting behind it, in a ring of two slots
  logic [511:0] slot_data_q [2];
  logic [39:0]  slot_cmd_q [2];
  logic         write_slot_q;
  logic         read_slot_q;
  logic [1:0]   waiting_q;

  logic         beat_sent;
  logic         line_sent;
  logic         port_frees;
  logic         load_from_wait;
  logic         load_from_input;
  logic [1:0]   held_q;
  logic [1:0]   held_next;
  logic         room_q;
  logic         count_line_q;

  // Let wr_ready, which arrives late in the cycle, only steer register enables
  assign beat_sent = port_valid_q & wr_ready;
  assign line_sent = beat_sent & port_beat_q;
  assign port_frees = ~port_valid_q | line_sent;
  assign load_from_wait = port_frees & (waiting_q != 2'd0);
  assign load_from_input = port_frees & (waiting_q == 2'd0) & out_valid;

  // Step the port through both beats
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid_q <= 1'b0;
      port_beat_q <= 1'b0;
    end else if (beat_sent && !port_beat_q) begin
      port_beat_q <= 1'b1;
    end else if (load_from_wait || load_from_input) begin
      port_valid_q <= 1'b1;
      port_beat_q <= 1'b0;
    end else if (port_frees) begin
      port_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_sent && !port_beat_q) begin
      port_data_q <= upper_q;
    end else if (load_from_wait) begin
      port_data_q <= slot_data_q[read_slot_q][255:0];
      upper_q <= slot_data_q[read_slot_q][511:256];
      port_cmd_q <= slot_cmd_q[read_slot_q];
    end else if (load_from_input) begin
      port_data_q <= out_data[255:0];
      upper_q <= out_data[511:256];
      port_cmd_q <= out_cmd;
    end
  end

  // Write every arriving line into the ring, and pass over it when it went straight to the port
  always_ff @(posedge clk) begin
    if (out_valid) begin
      slot_data_q[write_slot_q] <= out_data;
      slot_cmd_q[write_slot_q] <= out_cmd;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot_q <= 1'b0;
      read_slot_q <= 1'b0;
      waiting_q <= 2'd0;
    end else begin
      if (out_valid) begin
        write_slot_q <= ~write_slot_q;
      end
      if (load_from_wait || load_from_input) begin
        read_slot_q <= ~read_slot_q;
      end
      waiting_q <= waiting_q + {1'b0, out_valid} - {1'b0, load_from_wait | load_from_input};
    end
  end

  // Offer room while at most one line is held
  assign held_next = held_q + {1'b0, out_valid} - {1'b0, line_sent};

  always_ff @(posedge clk) begin
    if (rst) begin
      held_q <= 2'd0;
      room_q <= 1'b1;
      count_line_q <= 1'b0;
    end else begin
      held_q <= held_next;
      room_q <= held_next <= 2'd1;
      count_line_q <= line_sent;
    end
  end

  assign egress_room = room_q;
  assign wr_valid = port_valid_q;
  assign wr_data = port_data_q;
  assign wr_cmd = port_cmd_q;
  assign count_line = count_line_q;
  assign idle = held_q == 2'd0;
  assign active = (held_q != 2'd0) | out_valid | count_line_q;

  // Check the room rule
  // The check waits for eight edges in reset, because a random start can hold
  // rst low, or high for up to four edges, while the registers are random.
`ifndef SYNTHESIS
  logic [7:0] reset_history = 8'd0;
  logic       reset_acted = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[6:0], rst};
    reset_acted   <= reset_acted | (&reset_history);
    if (!rst && reset_acted) begin
      assert (!(out_valid && held_q == 2'd3 && !line_sent))
        else $error("egress: line arrived with every buffer full");
    end
  end
`endif

endmodule
