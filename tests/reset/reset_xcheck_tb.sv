// Reset X check bench

`timescale 1ns / 1ps

module reset_xcheck_tb;
  localparam int RESET_CYCLES = 16;

  logic mc_clk;
  logic lane0_clk;
  logic lane1_clk;
  logic hclk;
  logic mc_rst_n;
  logic lane0_rst_n;
  logic lane1_rst_n;
  logic hresetn;
  logic [47:0] lane0_data;
  logic [47:0] lane1_data;
  logic [11:0] haddr;
  logic [31:0] hwdata;
  logic [2:0] hsize;
  logic hwrite;
  logic [7:0] scan_in;
  wire lane0_credit;
  wire lane1_credit;
  wire wr_valid;
  wire [255:0] wr_data;
  wire [39:0] wr_cmd;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire [7:0] scan_out;

  // Keep every control input known and leave data, address and scan inputs unknown
  creek_mse dut (
    .lane0_clk       (lane0_clk),
    .lane1_clk       (lane1_clk),
    .lane0_rst_n     (lane0_rst_n),
    .lane1_rst_n     (lane1_rst_n),
    .lane0_valid     (1'b0),
    .lane1_valid     (1'b0),
    .lane0_data      (lane0_data),
    .lane1_data      (lane1_data),
    .lane0_credit    (lane0_credit),
    .lane1_credit    (lane1_credit),
    .mc_clk          (mc_clk),
    .mc_rst_n        (mc_rst_n),
    .wr_valid        (wr_valid),
    .wr_ready        (1'b1),
    .wr_data         (wr_data),
    .wr_cmd          (wr_cmd),
    .sched_occupancy (7'd0),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (1'b0),
    .hwrite          (hwrite),
    .hready          (1'b1),
    .haddr           (haddr),
    .htrans          (2'd0),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  string case_name;
  string forced;
  int idle_cycles;
  int seed;
  bit mc_checking;
  bit ahb_checking;
  int samples;
  int unknown [string];
  realtime first_unknown [string];
  realtime fell_at [string];
  realtime mc_period_ns;
  realtime lane0_period_ns;
  realtime lane1_period_ns;
  realtime hclk_period_ns;
  realtime release_ns;
  bit clocks_known;

  // Run the four clocks at their periods and unrelated phases
  // Both lane phases are fractions of a lane 0 cycle, as in the sign-off testbench.
  initial begin
    mc_clk = 1'b0;
    wait (clocks_known);
    forever #(mc_period_ns / 2.0) mc_clk = ~mc_clk;
  end

  initial begin
    lane0_clk = 1'b0;
    wait (clocks_known);
    #(0.27 * lane0_period_ns);
    forever #(lane0_period_ns / 2.0) lane0_clk = ~lane0_clk;
  end

  initial begin
    lane1_clk = 1'b0;
    wait (clocks_known);
    #(0.61 * lane0_period_ns);
    forever #(lane1_period_ns / 2.0) lane1_clk = ~lane1_clk;
  end

  initial begin
    hclk = 1'b0;
    wait (clocks_known);
    #(0.065 * hclk_period_ns);
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  // Note each control output that is not 0 or 1
  function automatic void sample(string name, logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown[name]++;
    end
  endfunction

  // Sample the mc_clk outputs at both edges
  always @(posedge mc_clk or negedge mc_clk) begin
    if (mc_checking) begin
      samples++;
      sample("wr_valid", wr_valid);
      sample("lane0_credit", lane0_credit);
      sample("lane1_credit", lane1_credit);
      for (int chain = 0; chain < 8; chain++) sample($sformatf("scan_out[%0d]", chain), scan_out[chain]);
    end
  end

  // Sample the AHB outputs at both edges
  always @(posedge hclk or negedge hclk) begin
    if (ahb_checking) begin
      sample("hreadyout", hreadyout);
      sample("hresp", hresp);
    end
  end

  // Assert all four resets, release each after its own minimum length
  // The start must be unknown, or the check would show nothing.
  task automatic full_reset();
    mc_rst_n = 1'b0;
    lane0_rst_n = 1'b0;
    lane1_rst_n = 1'b0;
    hresetn = 1'b0;
    fell_at["mc_rst_n"] = $realtime;
    fell_at["lane0_rst_n"] = $realtime;
    fell_at["lane1_rst_n"] = $realtime;
    fell_at["hresetn"] = $realtime;
    #(mc_period_ns / 5.0);
    if (wr_valid !== 1'bx || hreadyout !== 1'bx) begin
      $display("reset: wr_valid %b and hreadyout %b at the start, so the state did not start unknown", wr_valid, hreadyout);
      $display("RESET FAIL");
      $finish;
    end
    $display("[%0t] reset: all four resets asserted from an unknown state", $realtime);
    fork
      begin
        pulse_reset(mc_rst_n, mc_clk, "mc_rst_n");
        mc_checking = 1;
      end
      pulse_reset(lane0_rst_n, lane0_clk, "lane0_rst_n");
      pulse_reset(lane1_rst_n, lane1_clk, "lane1_rst_n");
      begin
        pulse_reset(hresetn, hclk, "hresetn");
        ahb_checking = 1;
      end
    join
  endtask

  // Hold a reset pin low for its minimum length in its own clock's cycles
  task automatic pulse_reset(ref logic reset_n, ref logic clock, input string name);
    if (reset_n !== 1'b0) fell_at[name] = $realtime;
    reset_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clock);
    #(release_ns);
    reset_n = 1'b1;
    $display("[%0t] reset: %s released after %0d cycles, low for %0.3f ns", $realtime, name, RESET_CYCLES,
             $realtime - fell_at[name]);
  endtask

  initial begin
    lane0_data = 'x;
    lane1_data = 'x;
    haddr = 'x;
    hwdata = 'x;
    hsize = 'x;
    hwrite = 1'bx;
    scan_in = 'x;
    mc_checking = 0;
    ahb_checking = 0;
    samples = 0;
    if (!$value$plusargs("case=%s", case_name)) case_name = "all";
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 400;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    // Take each clock's period with the plusargs and defaults of the sign-off testbench
    if (!$value$plusargs("mc_period_ns=%f", mc_period_ns) && !$value$plusargs("period_ns=%f", mc_period_ns)) begin
      mc_period_ns = 1.0;
    end
    if (!$value$plusargs("lane0_period_ns=%f", lane0_period_ns)) lane0_period_ns = mc_period_ns;
    if (!$value$plusargs("lane1_period_ns=%f", lane1_period_ns)) lane1_period_ns = 0.998 * lane0_period_ns;
    if (!$value$plusargs("hclk_period_ns=%f", hclk_period_ns)) hclk_period_ns = 2.0 * mc_period_ns;

    // Release and assert off the edges by fixed fractions of an mc_clk cycle, so that every period keeps them clear
    release_ns = mc_period_ns / 20.0;
    $display("reset: clocks mc_clk %0.3f ns, lane0_clk %0.3f ns, lane1_clk %0.3f ns, hclk %0.3f ns",
             mc_period_ns, lane0_period_ns, lane1_period_ns, hclk_period_ns);
    clocks_known = 1;

    case (case_name)
      // Assert all four resets from an unknown start, release each after its minimum length
      "all", "mc_after_all": begin
        full_reset();
        if (case_name == "mc_after_all") begin
          repeat (seed * 7919 % 300) @(posedge mc_clk);
          #(0.21 * mc_period_ns);
          $display("[%0t] reset: mc_rst_n asserted alone, %0d cycles after the full reset", $realtime, seed * 7919 % 300);
          pulse_reset(mc_rst_n, mc_clk, "mc_rst_n");
        end
      end

      // Pulse mc_rst_n alone from the start state the simulator drew, the other resets never asserted
      "mc_from_start": begin
        mc_rst_n = 1'b1;
        lane0_rst_n = 1'b1;
        lane1_rst_n = 1'b1;
        hresetn = 1'b1;
        ahb_checking = 1;
        repeat (20 + seed % 37) @(posedge mc_clk);
        #(0.21 * mc_period_ns);
        $display("[%0t] reset: mc_rst_n asserted alone", $realtime);
        pulse_reset(mc_rst_n, mc_clk, "mc_rst_n");
        mc_checking = 1;
      end

      default: begin
        $display("reset: unknown case %s", case_name);
        $display("RESET FAIL");
        $finish;
      end
    endcase

    // Force an output unknown where asked, to show that the check sees it
    if ($value$plusargs("force_unknown=%s", forced)) begin
      $display("[%0t] reset: forcing %s unknown", $realtime, forced);
      case (forced)
        "wr_valid": force wr_valid = 1'bx;
        "lane0_credit": force lane0_credit = 1'bx;
        "hreadyout": force hreadyout = 1'bx;
        default: $display("reset: no output %s to force", forced);
      endcase
    end

    // Idle and watch the control outputs
    repeat (idle_cycles) @(posedge mc_clk);
    $display("[%0t] reset: %0d samples of the mc_clk outputs over %0d idle cycles", $realtime, samples, idle_cycles);
    if (unknown.size() == 0) begin
      $display("reset: case %s, no control output unknown after reset", case_name);
      $display("RESET PASS");
    end
    else begin
      foreach (unknown[name]) begin
        $display("reset: case %s, %s unknown in %0d samples, first at %0t", case_name, name, unknown[name], first_unknown[name]);
      end
      $display("RESET FAIL");
    end
    $finish;
  end
endmodule
