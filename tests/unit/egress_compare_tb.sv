// Egress against its released structure

// verilator lint_off BLKSEQ

module egress_compare_tb;

  // Ready patterns at the write port
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_SPARSE = 2;
  localparam int READY_STRETCHES = 3;
  localparam int READY_TOGGLE = 4;
  localparam int READY_NEVER = 5;
  localparam int READY_MODES = 6;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // Shared inputs
  logic         out_valid = 1'b0;
  logic [511:0] out_data = '0;
  logic [39:0]  out_cmd = '0;
  logic         wr_ready = 1'b0;
  logic         grade_ready;

  // Outputs of both structures
  logic         grade_room;
  logic         grade_valid;
  logic [255:0] grade_data;
  logic [39:0]  grade_cmd;
  logic         grade_count_line;
  logic         grade_idle;
  logic         grade_active;
  logic         released_room;
  logic         released_valid;
  logic [255:0] released_data;
  logic [39:0]  released_cmd;
  logic         released_count_line;
  logic         released_idle;
  logic         released_active;

  egress u_grade (
    .clk         (clk),
    .rst         (rst),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_cmd     (out_cmd),
    .egress_room (grade_room),
    .wr_valid    (grade_valid),
    .wr_ready    (grade_ready),
    .wr_data     (grade_data),
    .wr_cmd      (grade_cmd),
    .count_line  (grade_count_line),
    .idle        (grade_idle),
    .active      (grade_active)
  );

  egress_released u_released (
    .clk         (clk),
    .rst         (rst),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_cmd     (out_cmd),
    .egress_room (released_room),
    .wr_valid    (released_valid),
    .wr_ready    (wr_ready),
    .wr_data     (released_data),
    .wr_cmd      (released_cmd),
    .count_line  (released_count_line),
    .idle        (released_idle),
    .active      (released_active)
  );

  // Bench knobs
  // +cycles=N sets the run length. +bad_ready_at=N turns wr_ready over for the
  // grade structure alone in cycle N, a bad input that the compare must catch.
  int cycles = 200000;
  int bad_ready_at = -1;

  int cycle = 0;
  int errors = 0;
  int ready_mode = READY_RANDOM;
  int mode_left = 0;
  int stretch_left = 0;
  int send_percent = 60;
  int line_id = 0;
  int resets = 0;

  // Coverage
  int beats = 0;
  int lines = 0;
  int held_beats = 0;
  int held_second_beats = 0;
  int arrivals_while_held = 0;
  int full_cycles = 0;
  int mode_cycles [READY_MODES];

  assign grade_ready = (cycle == bad_ready_at) ? ~wr_ready : wr_ready;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL (too many errors)");
      $fatal(1);
    end
  endtask

  // Make the data of a line from its number
  function automatic logic [511:0] line_data(input int id);
    logic [511:0] data;
    for (int k = 0; k < 16; k++) begin
      data[32*k +: 32] = (32'(id) * 32'h2545_F491) ^ (32'(k) * 32'h9E37_79B9) ^ 32'hC3A5_0000;
    end
    return data;
  endfunction

  // Compare every output after each edge, then drive the next inputs
  always @(negedge clk) begin
    cycle++;

    if (!rst) begin
      if (grade_valid !== released_valid) begin
        fail($sformatf("wr_valid %b, released %b", grade_valid, released_valid));
      end
      if (grade_data !== released_data) begin
        fail("wr_data differs from the released structure");
      end
      if (grade_cmd !== released_cmd) begin
        fail($sformatf("wr_cmd %h, released %h", grade_cmd, released_cmd));
      end
      if ({grade_room, grade_count_line, grade_idle, grade_active}
          !== {released_room, released_count_line, released_idle, released_active}) begin
        fail($sformatf("room, count, idle, active %b, released %b",
                       {grade_room, grade_count_line, grade_idle, grade_active},
                       {released_room, released_count_line, released_idle, released_active}));
      end

      // Count what the patterns reached
      mode_cycles[ready_mode]++;
      if (released_valid && wr_ready) begin
        beats++;
        if (u_released.port_beat_q) begin
          lines++;
        end
      end
      if (released_valid && !wr_ready) begin
        held_beats++;
        if (u_released.port_beat_q) begin
          held_second_beats++;
        end
        if (out_valid) begin
          arrivals_while_held++;
        end
      end
      if (u_released.held_q == 2'd2) begin
        full_cycles++;
      end
    end

    // Reset now and then
    if (rst) begin
      rst <= $urandom_range(3) == 0;
    end else if ($urandom_range(19999) == 0) begin
      rst <= 1'b1;
      resets++;
    end

    // Offer a line only while the egress has room, as the drain does
    if (!rst && released_room && $urandom_range(99) < send_percent) begin
      out_valid <= 1'b1;
      out_data <= line_data(line_id);
      out_cmd <= {8'($urandom), 32'(line_id)};
      line_id++;
    end else begin
      out_valid <= 1'b0;
      out_data <= $urandom_range(1) == 0 ? '0 : line_data(-1 - cycle);
      out_cmd <= 40'($urandom);
    end

    // Change the ready pattern every few hundred cycles
    if (mode_left == 0) begin
      ready_mode = $urandom_range(READY_MODES - 1);
      mode_left = 50 + $urandom_range(800);
      send_percent = 10 + $urandom_range(90);
    end
    mode_left--;
    case (ready_mode)
      READY_ALWAYS: wr_ready <= 1'b1;
      READY_RANDOM: wr_ready <= $urandom_range(1) == 1;
      READY_SPARSE: wr_ready <= $urandom_range(7) == 0;
      READY_STRETCHES: begin
        if (stretch_left > 0) begin
          stretch_left--;
        end else begin
          wr_ready <= ~wr_ready;
          stretch_left = $urandom_range(40);
        end
      end
      READY_TOGGLE: wr_ready <= ~wr_ready;
      default: wr_ready <= 1'b0;
    endcase
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("bad_ready_at=%d", bad_ready_at));
`ifdef CREEK_MSE_G12
    $display("egress compare: grade structure against the released one, %0d cycles", cycles);
`else
    $display("egress compare: released structure against itself, %0d cycles", cycles);
`endif
    wait (cycle >= cycles);
    @(negedge clk);
    $display("egress compare: %0d beats, %0d lines, %0d beats held back (%0d second beats), %0d lines arriving at a held beat",
             beats, lines, held_beats, held_second_beats, arrivals_while_held);
    $display("egress compare: %0d cycles with two lines held, %0d resets", full_cycles, resets);
    for (int mode = 0; mode < READY_MODES; mode++) begin
      $display("egress compare: ready pattern %0d ran %0d cycles", mode, mode_cycles[mode]);
    end
    if (lines == 0 || held_second_beats == 0 || full_cycles == 0) begin
      fail("the patterns missed a case");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
