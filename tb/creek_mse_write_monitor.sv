// Creek-MSE write port monitor

`timescale 1ns / 1ps

module creek_mse_write_monitor (
  input logic         mc_clk,
  input logic         wr_valid,
  input logic         wr_ready,
  input logic [255:0] wr_data,
  input logic [39:0]  wr_cmd
);
  import creek_mse_scoreboard::*;

  logic         stalled;
  logic [255:0] stalled_data;
  logic [39:0]  stalled_command;
  logic         second_beat;
  logic [255:0] first_data;
  logic [39:0]  first_command;

  initial begin
    stalled = 1'b0;
    second_beat = 1'b0;
  end

  always @(posedge mc_clk) begin
    if (board != null) begin
      // Check control and quiet rules
      if (board.check_outputs && $isunknown(wr_valid)) board.fail("wr_valid unknown");
      if (board.mc_quiet_ports && wr_valid === 1'b1) board.fail("wr_valid high during mc reset");
      if (board.mc_in_reset) begin
        stalled = 1'b0;
        second_beat = 1'b0;
      end

      // Hold data and command while stalled
      if (stalled) begin
        if (wr_valid !== 1'b1) board.fail("wr_valid dropped while wr_ready was low");
        else if (wr_data !== stalled_data || wr_cmd !== stalled_command) board.fail("wr_data or wr_cmd changed while stalled");
      end
      stalled = wr_valid === 1'b1 && wr_ready !== 1'b1 && !board.mc_in_reset;
      stalled_data = wr_data;
      stalled_command = wr_cmd;
      if (wr_valid === 1'b1) board.valid_cycles++;

      // Collect beats into lines
      if (wr_valid === 1'b1 && wr_ready === 1'b1 && !board.mc_in_reset) begin
        if ($isunknown(wr_data) || $isunknown(wr_cmd)) board.fail("unknown bits in a moving beat");
        if (!second_beat) begin
          first_data = wr_data;
          first_command = wr_cmd;
          second_beat = 1'b1;
        end else begin
          if (wr_cmd !== first_command) board.fail($sformatf("wr_cmd %h changed to %h between the beats of a line", first_command, wr_cmd));
          board.check_line({wr_data, first_data}, first_command);
          second_beat = 1'b0;
        end
      end
    end
  end

endmodule
