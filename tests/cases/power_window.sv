// Power window dump

`timescale 1ns / 1ps

module power_window;
  creek_mse_tb bench ();

  longint from_ns;
  longint to_ns;
  string file;

  // Dump the design's nets between the two times only
  initial begin
    if (!$value$plusargs("dump_from_ns=%d", from_ns) || !$value$plusargs("dump_to_ns=%d", to_ns)
        || !$value$plusargs("dump_file=%s", file) || to_ns <= from_ns) begin
      $display("power window: give +dump_from_ns, +dump_to_ns (later) and +dump_file");
      $display("BENCH FAIL");
      $finish;
    end
    #(from_ns * 1ns);
    $display("power window: dumping from %0d ns", from_ns);
    $dumpfile(file);
    $dumpvars(1, bench.dut);
    #((to_ns - from_ns) * 1ns);
    $dumpoff;
    $dumpflush;
    $display("power window: dump ended at %0d ns", to_ns);
  end
endmodule
