// Creek-MSE lane sender

`timescale 1ns / 1ps

module creek_mse_lane_driver #(
  parameter int unsigned LANE = 0
) (
  input  logic        lane_clk,
  input  logic        mc_clk,
  input  logic        credit,
  output logic        valid,
  output logic [47:0] data
);
  import creek_mse_model::*;
  import creek_mse_scoreboard::*;

  int unsigned idle_cycles;
  longint unsigned credit_due [$];
  int unsigned credits_returned;
  realtime credits_returned_ns = -1.0;

  initial begin
    valid = 1'b0;
    data = '0;
    idle_cycles = 0;
  end

  // Send on the lane clock, driving a quarter lane period after the edge
  always @(posedge lane_clk) begin
    record_entry entry;
    logic [47:0] noise;
    realtime drive_delay_ns;
    int unsigned usable;
    entry = null;
    drive_delay_ns = board == null ? 0.0 : board.lane_period_ns[LANE] / 4.0;
    if (board == null) begin
      valid <= #(drive_delay_ns) 1'b0;
    end else if (board.lane_junk[LANE]) begin
      noise = {board.random.next(), board.random.next()};
      board.note_junk(noise);
      valid <= #(drive_delay_ns) 1'b1;
      data <= #(drive_delay_ns) noise;
    end else begin
      // Leave out the credits handed back in this time step
      // The credit process can run before or after the sender when an mc_clk edge meets a lane edge,
      // and the builds order them differently, so such a credit is used from the next lane edge.
      usable = board.credits[LANE];
      if (credits_returned_ns == $realtime) usable = usable > credits_returned ? usable - credits_returned : 0;
      if (board.lane_send_enable[LANE] && usable == 0 && board.lane_has_work(LANE)) board.starved[LANE]++;
      if (board.lane_send_enable[LANE] && usable != 0) entry = board.next_to_send(LANE);
      if (entry != null) begin
        board.note_sent(LANE, entry, $realtime + board.lane_period_ns[LANE],
                        board.latency_probing && idle_cycles >= 24 && board.waiting[LANE].size() == 0);
        valid <= #(drive_delay_ns) 1'b1;
        data <= #(drive_delay_ns) entry.value;
        idle_cycles = 0;
      end else begin
        valid <= #(drive_delay_ns) 1'b0;
        if (board.lane_noise[LANE]) data <= #(drive_delay_ns) {board.random.next(), board.random.next()};
        if (idle_cycles < 1000) idle_cycles++;
      end
    end
  end

  // Count credits and hand them back to the sender after its return delay
  always @(posedge mc_clk) begin
    if (board != null && board.check_outputs) begin
      if (board.check_outputs && $isunknown(credit)) board.fail($sformatf("lane%0d_credit unknown", LANE));
      if (credit === 1'b1) begin
        if (board.mc_quiet_ports) board.fail($sformatf("lane%0d_credit high during mc reset", LANE));
        board.note_credit(LANE, $realtime - board.mc_period_ns);
        if (!board.lane_in_reset[LANE]) credit_due.push_back(board.mc_cycle + board.credit_return_cycles);
      end
      if (board.lane_in_reset[LANE]) credit_due.delete();
      while (credit_due.size() != 0 && credit_due[0] <= board.mc_cycle) begin
        void'(credit_due.pop_front());
        board.credits[LANE]++;
        if (credits_returned_ns != $realtime) credits_returned = 0;
        credits_returned_ns = $realtime;
        credits_returned++;
        if (board.credits[LANE] > LANE_CREDITS) begin
          board.fail($sformatf("lane %0d holds %0d credits, more than %0d", LANE, board.credits[LANE], LANE_CREDITS));
          board.credits[LANE] = LANE_CREDITS;
        end
      end
    end
  end

endmodule
