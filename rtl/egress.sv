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
`ifndef CREEK_MSE_G12
  logic         port_frees;
  logic         load_from_wait;
  logic         load_from_input;
`endif
  logic [1:0]   held_q;
`ifndef CREEK_MSE_G12
  logic [1:0]   held_next;
`endif
  logic         room_q;
  logic         count_line_q;

`ifdef CREEK_MSE_G12
  logic [1:0]                   step_from_wait;
  logic [1:0]                   step_from_input;
  (* keep *) logic [1:0]        next_port_valid;
  (* keep *) logic [1:0]        next_port_beat;
  (* keep *) logic [1:0]        next_read_slot;
  (* keep *) logic [1:0][1:0]   next_waiting;
  (* keep *) logic [1:0][1:0]   next_held;
  (* keep *) logic [1:0]        next_room;
  (* keep *) logic [1:0]        next_count_line;
  (* keep *) logic [255:0]      moved_port_data;
  (* keep *) logic [255:0]      moved_upper;
  (* keep *) logic [39:0]       moved_port_cmd;

  // Form the next state for a beat that moves and for a beat held back
  // wr_ready arrives late in the cycle, so it only picks between the two at each register. The
  // kept nets stop synthesis from folding that choice back into the logic ahead of them.
  for (genvar ready = 0; ready < 2; ready++) begin : g_next
    logic       moves;
    logic       ends_line;
    logic       frees;
    logic       from_wait;
    logic       from_input;
    logic [1:0] held;

    assign moves = port_valid_q & (ready != 0);
    assign ends_line = moves & port_beat_q;
    assign frees = ~port_valid_q | ends_line;
    assign from_wait = frees & (waiting_q != 2'd0);
    assign from_input = frees & (waiting_q == 2'd0) & out_valid;
    assign held = held_q + {1'b0, out_valid} - {1'b0, ends_line};
    assign step_from_wait[ready] = from_wait;
    assign step_from_input[ready] = from_input;

    // Step the port through both beats
    always_comb begin
      next_port_valid[ready] = port_valid_q;
      next_port_beat[ready] = port_beat_q;
      if (rst) begin
        next_port_valid[ready] = 1'b0;
        next_port_beat[ready] = 1'b0;
      end else if (moves && !port_beat_q) begin
        next_port_beat[ready] = 1'b1;
      end else if (from_wait || from_input) begin
        next_port_valid[ready] = 1'b1;
        next_port_beat[ready] = 1'b0;
      end else if (frees) begin
        next_port_valid[ready] = 1'b0;
      end
    end

    // Count the lines held and offer room while at most one is held
    always_comb begin
      if (rst) begin
        next_read_slot[ready] = 1'b0;
        next_waiting[ready] = 2'd0;
        next_held[ready] = 2'd0;
        next_room[ready] = 1'b1;
        next_count_line[ready] = 1'b0;
      end else begin
        next_read_slot[ready] = read_slot_q ^ (from_wait | from_input);
        next_waiting[ready] = waiting_q + {1'b0, out_valid} - {1'b0, from_wait | from_input};
        next_held[ready] = held;
        next_room[ready] = held <= 2'd1;
        next_count_line[ready] = ends_line;
      end
    end
  end

  // Load the line registers as a moved beat would
  // A held beat leaves them as they are while the port holds a line, and loads
  // them as a moved beat would while the port is empty.
  always_comb begin
    moved_port_data = port_data_q;
    moved_upper = upper_q;
    moved_port_cmd = port_cmd_q;
    if (port_valid_q && !port_beat_q) begin
      moved_port_data = upper_q;
    end else if (step_from_wait[1]) begin
      moved_port_data = slot_data_q[read_slot_q][255:0];
      moved_upper = slot_data_q[read_slot_q][511:256];
      moved_port_cmd = slot_cmd_q[read_slot_q];
    end else if (step_from_input[1]) begin
      moved_port_data = out_data[255:0];
      moved_upper = out_data[511:256];
      moved_port_cmd = out_cmd;
    end
  end

  // Pick the next state with wr_ready
  always_ff @(posedge clk) begin
    port_valid_q <= wr_ready ? next_port_valid[1] : next_port_valid[0];
    port_beat_q <= wr_ready ? next_port_beat[1] : next_port_beat[0];
    read_slot_q <= wr_ready ? next_read_slot[1] : next_read_slot[0];
    waiting_q <= wr_ready ? next_waiting[1] : next_waiting[0];
    held_q <= wr_ready ? next_held[1] : next_held[0];
    room_q <= wr_ready ? next_room[1] : next_room[0];
    count_line_q <= wr_ready ? next_count_line[1] : next_count_line[0];
  end

  always_ff @(posedge clk) begin
    port_data_q <= wr_ready ? moved_port_data : (port_valid_q ? port_data_q : moved_port_data);
    upper_q <= wr_ready ? moved_upper : (port_valid_q ? upper_q : moved_upper);
    port_cmd_q <= wr_ready ? moved_port_cmd : (port_valid_q ? port_cmd_q : moved_port_cmd);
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
    end else if (out_valid) begin
      write_slot_q <= ~write_slot_q;
    end
  end

  // Keep the moved beat for the room check
  assign beat_sent = port_valid_q & wr_ready;
  assign line_sent = beat_sent & port_beat_q;
`else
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
`endif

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
