// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 10.0;

  logic clock;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire lane0_credit;
  wire lane1_credit;
  wire wr_valid;
  wire [255:0] wr_data;
  wire [39:0] wr_cmd;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;

  // Hold every reset inactive and shift on all four clocks
  creek_mse dut (
    .lane0_clk       (clock),
    .lane1_clk       (clock),
    .lane0_rst_n     (1'b1),
    .lane1_rst_n     (1'b1),
    .lane0_valid     (1'b0),
    .lane1_valid     (1'b0),
    .lane0_data      (48'd0),
    .lane1_data      (48'd0),
    .lane0_credit    (lane0_credit),
    .lane1_credit    (lane1_credit),
    .mc_clk          (clock),
    .mc_rst_n        (1'b1),
    .wr_valid        (wr_valid),
    .wr_ready        (1'b1),
    .wr_data         (wr_data),
    .wr_cmd          (wr_cmd),
    .sched_occupancy (7'd0),
    .hclk            (clock),
    .hresetn         (1'b1),
    .hsel            (1'b0),
    .hwrite          (1'b0),
    .hready          (1'b1),
    .haddr           (12'd0),
    .htrans          (2'd0),
    .hsize           (3'd2),
    .hwdata          (32'd0),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  int length [CHAINS];
  int extra;
  int longest;
  logic [15:0] pattern [CHAINS];
  logic sent [CHAINS][$];
  logic seen [CHAINS][$];
  int failures;

  // Run all four clocks from one 100 MHz source
  initial begin
    clock = 1'b0;
    forever #(PERIOD_NS / 2.0) clock = ~clock;
  end

  // Read the chain lengths
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("scan: no length given for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      pattern[chain] = 16'hACE1 ^ 16'(chain * 16'h1F35);
    end
    if (!$value$plusargs("extra=%d", extra)) extra = 256;
    $display("scan: shifting %0d cycles of %0.1f ns, %0d bits past the longest chain", longest + extra, PERIOD_NS, extra);
  end

  // Drive a known pseudo-random pattern after each falling edge
  // Sampling before the next rising edge keeps the bench clear of the tree's zero-delay ordering.
  initial begin
    scan_in = '0;
    @(negedge clock);
    for (int cycle = 0; cycle < longest + extra; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][0];
        sent[chain].push_back(pattern[chain][0]);
        pattern[chain] = {pattern[chain][0] ^ pattern[chain][2] ^ pattern[chain][3] ^ pattern[chain][5], pattern[chain][15:1]};
      end
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain].push_back(scan_out[chain]);
    end
    judge();
    $finish;
  end

  // Count the bits that match at a given delay and polarity
  function automatic int agreeing_bits(int chain, int delay, logic invert, output int unknown);
    int count = 0;
    unknown = 0;
    for (int cycle = length[chain]; cycle < longest + extra; cycle++) begin
      if ($isunknown(seen[chain][cycle])) unknown++;
      else if (seen[chain][cycle] === (sent[chain][cycle - delay + 1] ^ invert)) count++;
    end
    return count;
  endfunction

  // Find the delay at which a failing chain's output best follows its input
  task automatic report_best_delay(int chain);
    int best = 0;
    int best_delay = 0;
    logic best_invert = 0;
    int unknown;
    for (int delay = 1; delay <= length[chain]; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        int count = 0;
        for (int cycle = length[chain]; cycle < longest + extra; cycle++) begin
          if (seen[chain][cycle] === (sent[chain][cycle - delay + 1] ^ 1'(invert))) count++;
        end
        if (count > best) begin
          best = count;
          best_delay = delay;
          best_invert = 1'(invert);
        end
      end
    end
    $display("scan: chain %0d follows its input best at %0d cycles, %s, %0d of %0d bits", chain, best_delay,
             best_invert ? "inverted" : "not inverted", best, longest + extra - length[chain]);
  endtask

  // Judge each chain at its length and one bit either side
  // The scan flops shift through QN, so a chain of odd length inverts its input.
  task automatic judge();
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int bits = longest + extra - length[chain];
      logic expected_invert = length[chain] % 2;
      int unknown;
      int exact = agreeing_bits(chain, length[chain], expected_invert, unknown);
      int other_unknown;
      int opposite = agreeing_bits(chain, length[chain], !expected_invert, other_unknown);
      int shorter = agreeing_bits(chain, length[chain] - 1, expected_invert, other_unknown);
      int longer = length[chain] + 1 <= longest + extra ? agreeing_bits(chain, length[chain] + 1, expected_invert, other_unknown) : 0;
      bit ok = exact == bits && unknown == 0 && shorter < bits && longer < bits;
      $display("scan: chain %0d length %0d, %s expected, %0d of %0d bits match (%0d with the other polarity, %0d one cycle early, %0d one late, %0d unknown) %s",
               chain, length[chain], expected_invert ? "inverting" : "non-inverting", exact, bits, opposite, shorter,
               longer, unknown, ok ? "ok" : "MISS");
      if (!ok) begin
        failures++;
        report_best_delay(chain);
      end
    end
    $display("scan: %0d of %0d chains shift their length", CHAINS - failures, CHAINS);
    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
  endtask
endmodule
