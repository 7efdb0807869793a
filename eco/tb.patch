diff --git a/tb/README.rst b/tb/README.rst
index 406b75a..5169fa6 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -16,8 +16,8 @@ Structure
    * - File
      - Contents
    * - ``model/creek_mse_model.sv``
-     - signature, history fold, filter rows, throttle LFSR, SEC-DED, metadata
-       address and burst rules
+     - signature, history fold, filter rows, throttle LFSR, release level and
+       engaged state, SEC-DED, metadata address and burst rules
    * - ``tb/creek_mse_scoreboard.sv``
      - record generator, expected records per stream, line and counter checks
    * - ``tb/creek_mse_tb_if.sv``
@@ -35,7 +35,7 @@ Structure
    * - ``tb/creek_mse_tb.sv``
      - clocks, the design, the scheduler inputs and the watchdog
    * - ``tests/cases/*.svh``
-     - throttle phases and ECC injection cases
+     - throttle phases, release level phases and ECC injection cases
    * - ``tests/reset/reset_random_tests.sv``
      - the random-start reset runs, as a class that extends the runs above
    * - ``tests/reset/reset_random_tb.sv``
@@ -59,7 +59,22 @@ What is checked
 
 The scoreboard takes a record as read when its credit arrives, runs it through
 the throttle, the history and the filter in the model, and adds every kept
-record to its stream's expected list. Every line on the write port must hold
+record to its stream's expected list.
+
+The bench is written for release 1.1, whose throttle drops only while it is
+engaged (see the interface page, section *Throttle*). The model steps one
+engaged state for both lanes at every mc_clk edge from the occupancy that the
+top drove, and a read is decided by the state of the edge that read it. Where
+the bench cannot know the mc-side copies of ``THROTTLE`` exactly, that is while
+a write is in flight and between mc_rst_n and the replay, the model keeps every
+setting they may hold and both states wherever either is possible. A read is
+certain only when all of them and the cycle of slack around the read agree,
+and any other read may go either way. The throttle engages only with a shift
+other than 0, so the copies that read 0 between mc_rst_n and the replay keep
+it released, and after the replay it engages only once the occupancy exceeds
+the replayed level. With hysteresis 0 the model decides every read as the
+release 1.0 rule does, and the throttle run gives the same drops as the 1.0
+bench. Every line on the write port must hold
 the next records of one stream from slot 0, with each slot a clean codeword,
 and every slot at or above the fill count 64 zeros. A line shorter than eight
 records is accepted only where a flush lies between its last record and the
@@ -156,7 +171,20 @@ Runs
        level, shifts 0 to 7), each checked record by record against the LFSR,
        then the occupancy crossing the level every 8 to 40 cycles in traffic.
        Checks ``THROTTLE_DROPS`` and that every dropped record returns its
-       credit.
+       credit. Then 31 release level phases (release 1.1) from
+       ``tests/cases/throttle_phases.svh``: the occupancy rising above the
+       level, falling to between the release level and the level, falling to
+       the release level and rising again below the level, hysteresis 0,
+       hysteresis equal to and above the level, level 127, ``THROTTLE``
+       rewritten while engaged (level raised above the occupancy, hysteresis
+       written as 0), and shift 0, written above the level and between the
+       levels, which releases the throttle. After shift 3 is written between
+       the levels the throttle must stay released, and it must engage once the
+       occupancy reaches 41. Each phase is checked as in
+       the table below. Then the occupancy jumping between above the level,
+       between the levels and below the release level every 8 to 40 cycles in
+       traffic, with ``THROTTLE`` rewritten three times while records are
+       read.
    * - ``+test=flush``
      - Sixteen one-record lines flushed right after reset, so that every
        close waits on buffer entries that were written back long before.
@@ -196,7 +224,9 @@ Runs
        2 and 0 fill and leave and bin 0 opens again behind bin 3, which must
        then leave first.
    * - ``+test=ahb``
-     - Reset values, field widths, the REGION_SIZE clamp, ERROR responses
+     - Reset values, field widths (``THROTTLE`` with its hysteresis field of
+       release 1.1, all bits, the unused bits alone and the field alone), the
+       REGION_SIZE clamp, ERROR responses
        (two cycles, no effect) to sub-word, unmapped and read-only accesses,
        idle, busy and unselected transfers, back-to-back accesses including a
        read right after a write and a second mc-side write in flight (held
@@ -212,7 +242,12 @@ Runs
        of 16 records, so that records wait and reads run, with junk on the
        pins. Lane resets held exactly 16 cycles, idle and in traffic, each
        followed by 16 records from the first allowed edge, all of which must be
-       credited and written. Both lane resets together.
+       credited and written. Both lane resets together. First of all, while
+       the model still knows both LFSRs (release 1.1): the throttle engaged at
+       level 40, hysteresis 20 and occupancy 30, both lane resets while idle,
+       lane 0's reset while lane 1 streams, in which lane 1 must drop at least
+       3/8 of the records read (half of the expected 3/4), and lane 0's reset
+       in traffic, after which each lane alone must still be throttled.
    * - ``+test=reset_mc``
      - mc_rst_n in traffic with the throttle and a region programmed: the
        replayed throttle is checked record by record and the replayed region
@@ -230,23 +265,148 @@ Runs
        STATUS reads flush busy 0 once the replay is over and a new flush
        completes. mc_rst_n asserted 2 to 9 lane cycles after a lane reset
        ends, while the two sides of that FIFO finish their clear, followed by
-       16 records on the lane.
+       16 records on the lane. Then mc_rst_n while the throttle is engaged
+       (release 1.1, level 40, hysteresis 20). With the occupancy lowered to
+       0 in the reset, the throttle must be released at occupancy 30 after the
+       replay, engaged above 40 and still engaged at 21, and ``THROTTLE``
+       must read its written value. With the occupancy at 21 through a second
+       reset and the replay, it must stay released. Then the throttle engaged
+       at level 40, hysteresis 8 and shift 3, and mc_rst_n with the occupancy
+       held at 35 between the levels and 16 records queued on each lane for
+       the first allowed edge. These records are read as the replay lands, and
+       all 32 must pass with ``THROTTLE_DROPS`` at 0.
    * - ``+test=reset_ahb``
      - hresetn in traffic. The registers read their reset values in the
        first access after it, reads and credits stop, lines drain and the
        counters survive. Then hresetn swept across a register handshake and
-       across a SNAPSHOT.
+       across a SNAPSHOT. Then hresetn while the throttle is engaged at
+       occupancy 30 (release 1.1, level 40, hysteresis 20). ``THROTTLE`` must
+       read 0 right after it, and once the same value is written again the
+       throttle must still be engaged at occupancy 30.
    * - ``+test=reset_all``
      - All four resets at their minimum lengths together, four times from
        random traffic states (random occupancy, ``wr_ready`` and gaps, once
        during a flush), then mc_rst_n and lane 0's reset together.
 
+Each release level phase waits for the lanes to go idle, writes ``THROTTLE``
+only if the phase changes it (so the occupancy of the phase before still
+holds during the write), sets the occupancy and then sends a burst of records
+on both lanes, or on one lane where the table above says so. It reads the
+counters before and after the burst and checks the following.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Phase
+     - Checks
+   * - engaged, shift not 0
+     - Each lane's drops in the model are at least half of the expected
+       fraction (1 - 2^-k) of its records and fewer than all of them, and
+       ``THROTTLE_DROPS`` rose by at least the sum of those minimums.
+   * - released, or shift 0
+     - No drop in the model and ``THROTTLE_DROPS`` unchanged.
+   * - every phase
+     - The model decides every read, ``THROTTLE_DROPS`` equals its drops, the
+       two ``RECORDS_IN`` counters match, each lane gets one credit for every
+       record, and every kept record is written at the next drain.
+
 Every reset is held for the minimum length of the interface page, most of
 them for part of a cycle more and those named above for exactly 16 cycles, and
 the senders and the AHB manager resume at the first edge that page allows: the
 20th lane clock edge after a lane reset, the 24th after mc_rst_n, and the 6th
 hclk edge after hresetn. A watchdog ends each run.
 
+Release level results
+---------------------
+
+On the release 1.1 RTL all twelve runs pass, ``FIGURE records_per_kcycle``
+stays at 2000, and the twelve runs take 3.5 s in Verilator one after
+another on one CPU. The release level runs (throttle, ahb, reset_lane,
+reset_mc, reset_ahb, reset_all) also pass at seeds 1 to 5. The lines below
+show the cases that the rule with the shift term decides.
+
+.. code-block:: text
+
+   level 40, shift 3, hysteresis 20, occupancy 30: 0 of 400 records dropped, 0 in the model, 0 reads near a change
+   level 40, shift 3, hysteresis 20, occupancy 41: 344 of 400 records dropped, 344 in the model, 0 reads near a change
+   first records after the mc reset at occupancy 35: 0 dropped of 32
+   lane 0 reset while engaged: lane 1 dropped 31 of 34 records read during it
+
+The release level checks were seen to fail on three bad inputs, none of which
+is committed: the release 1.0 RTL, a model whose release level is always the
+level (hysteresis ignored) and a model that engages also with shift 0.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Input
+     - Runs that fail
+     - Example lines
+   * - release 1.0 RTL
+     - throttle, ahb, reset_lane, reset_mc, reset_ahb
+     - ``before mc reset: occupancy 30, between the levels: engaged, but
+       THROTTLE_DROPS rose by 0 for 200 records``, ``THROTTLE fields:
+       register 00c reads 0000077f, expected 007f077f``
+   * - hysteresis ignored in the model
+     - throttle, reset_lane, reset_mc, reset_ahb
+     - ``level 40, shift 2, hysteresis 20, occupancy 40: counter
+       THROTTLE_DROPS is 7274, expected 6808``, ``engaged, but the model drops
+       0 of 200 records of lane 0``
+   * - engaged with shift 0 in the model
+     - throttle, reset_mc
+     - ``level 40, shift 3, hysteresis 20, occupancy 30: 0 of 400 records
+       dropped, 355 in the model`` with the records that the model dropped
+       found on the write port, ``first records after the mc reset at
+       occupancy 35: the model cannot decide 31 reads``
+
+The last input passed ``reset_mc`` until a phase was made to fail on any read
+that the model cannot decide. That model could not rule out the engaged
+state after mc_rst_n, so it took every read there as one that may go either
+way. In every phase the levels and the occupancy have settled before the
+records are sent, so the model must decide each read.
+
+Unit benches
+------------
+
+The benches in ``tests/unit/`` test one unit each, with its own file list.
+They may look inside the unit. Build and run one from the project root:
+
+.. code-block:: sh
+
+   verilator --binary --timing -Wno-fatal -j 3 --top-module lane_ingress_tb \
+     -Mdir build/unit/lane_ingress -o sim -f tests/unit/lane_ingress_tb.f
+   build/unit/lane_ingress/sim
+
+Each ends with ``BENCH PASS`` or ``BENCH FAIL``. Two of them cover release
+1.1.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Bench
+     - Release 1.1 checks
+   * - ``lane_ingress_tb``
+     - The lane's engaged decision at every mc_clk edge against the rule of
+       the interface page, with the bench holding the engaged flop as the
+       register block does, in traffic and through every reset. With the
+       release level equal to the level every drop must equal release 1.0's.
+       A directed sequence at level 40 and release level 20 steps the
+       occupancy above the level, between the levels and to the release
+       level, and writes shift 0 and then 3 between the levels. ``-GLANE=0``
+       tests lane 0.
+   * - ``ctrl_regs_tb``
+     - ``THROTTLE`` read back with its hysteresis field and the unused bits
+       written at random, the mc side's release level after every write and
+       replay (hysteresis 0, below, equal to and above the level), and the
+       engaged state taking the lanes' decision at every edge, cleared by the
+       mc reset and kept through hresetn.
+
+Both passed on the release 1.1 RTL. ``lane_ingress_tb`` failed with the
+bench's engaged flop held at 0 (``ERROR engaged 0, model 1 (occupancy 35,
+level 40, release 20, held 1, shift 2)``), and ``ctrl_regs_tb`` failed with
+a release level taken as the level (``register trial 1: mc side holds level
+106 shift 1 release 0 ..., expected release 106``).
+
 Running
 -------
 
@@ -346,6 +506,17 @@ cycles are enough but cannot show that fewer are too few.
 Not checked
 -----------
 
+- Reads while a ``THROTTLE`` write is in flight, and the first reads after
+  mc_rst_n, are checked only where every setting that the copies may hold
+  gives the same decision.
+- That mc_rst_n itself clears the engaged state. The copies read 0 until the
+  replay, so the throttle is released at the first edge after the reset
+  whatever the reset left in the state, and no port shows the difference.
+- The credit count of each lane in the release level phases was not seen to
+  fail, because a missing credit stops the idle wait before it and an extra
+  one fails the lane monitor. ``THROTTLE`` reading 0 right after hresetn was
+  not seen to fail either, because both releases clear it.
+
 - Which lane keeps one of two identical records, and the grant order of the
   two lanes at one bank, which the specification leaves free. The
   ``NUM_ROW_BINS`` setting is not varied inside the bench, because a run
diff --git a/tb/creek_mse_scoreboard.sv b/tb/creek_mse_scoreboard.sv
index ee06c1f..730f1e7 100644
--- a/tb/creek_mse_scoreboard.sv
+++ b/tb/creek_mse_scoreboard.sv
@@ -26,7 +26,8 @@ package creek_mse_scoreboard;
     int pair;
     bit uncorrectable;
     int unsigned occupancy_near [3];
-    int unsigned throttle_level;
+    int unsigned drop_near [3];
+    bit throttle_unsure;
     bit corrected;
     int stream_index;
     int read_index;
@@ -66,10 +67,12 @@ package creek_mse_scoreboard;
     stream_histories histories [NUM_LANES];
     filter_model filter;
     burst_rules bursts;
-    int unsigned throttle_shift;
-    int unsigned throttle_level;
+    throttle_engage throttle;
     int unsigned occupancy_log [16];
     realtime occupancy_time [16];
+    bit engaged_log [16];
+    bit released_log [16];
+    logic [7:0] shift_log [16];
     logic [35:0] region_base;
     int unsigned region_size;
     longint unsigned region_first_line;
@@ -80,6 +83,7 @@ package creek_mse_scoreboard;
     longint unsigned records_in_unsure [NUM_LANES];
     longint unsigned throttle_drops;
     longint unsigned throttle_drops_unsure;
+    longint unsigned throttle_lane_drops [NUM_LANES];
     longint unsigned filter_drops;
     longint unsigned lines_out;
     longint unsigned bursts_out;
@@ -156,6 +160,7 @@ package creek_mse_scoreboard;
       random = new(seed);
       filter = new();
       bursts = new();
+      throttle = new();
       for (int unsigned lane = 0; lane < NUM_LANES; lane++) begin
         lfsr[lane] = new(lane);
         histories[lane] = new();
@@ -163,6 +168,7 @@ package creek_mse_scoreboard;
         bank_mask[lane] = 8'hFF;
         records_in[lane] = 0;
         records_in_unsure[lane] = 0;
+        throttle_lane_drops[lane] = 0;
         sent[lane] = 0;
         credited[lane] = 0;
         sent_since_reset[lane] = 0;
@@ -186,9 +192,10 @@ package creek_mse_scoreboard;
       end
       foreach (occupancy_log[i]) occupancy_log[i] = 0;
       foreach (occupancy_time[i]) occupancy_time[i] = 0.0;
+      foreach (engaged_log[i]) engaged_log[i] = 0;
+      foreach (released_log[i]) released_log[i] = 1;
+      foreach (shift_log[i]) shift_log[i] = 8'h01;
       mc_cycle = 0;
-      throttle_shift = 0;
-      throttle_level = 0;
       region_first_line = 0;
       region_changes = 0;
       throttle_drops = 0;
@@ -227,22 +234,44 @@ package creek_mse_scoreboard;
       if (errors == error_limit) $display("[%0t] further errors are counted, not printed", $realtime);
     endfunction
 
-    // Record the occupancy driven at this mc_clk edge
+    // Record the occupancy driven at this mc_clk edge and the engaged state it leads to
+    // The state is logged against the edge that drives the occupancy, two edges before the
+    // read that it decides.
     function void note_occupancy(int unsigned occupancy);
       for (int i = 15; i > 0; i--) begin
         occupancy_log[i] = occupancy_log[i - 1];
         occupancy_time[i] = occupancy_time[i - 1];
+        engaged_log[i] = engaged_log[i - 1];
+        released_log[i] = released_log[i - 1];
+        shift_log[i] = shift_log[i - 1];
       end
+      throttle.step(occupancy);
       occupancy_log[0] = occupancy;
       occupancy_time[0] = $realtime;
+      engaged_log[0] = throttle.may_engaged;
+      released_log[0] = throttle.may_released;
+      shift_log[0] = throttle.shift_mask();
     endfunction
 
-    // Occupancy that was driven at or before an mc_clk edge
-    function int unsigned occupancy_driven_by(realtime edge_ns);
+    // Log entry of the occupancy that was driven at or before an mc_clk edge
+    function int edge_driven_by(realtime edge_ns);
       for (int i = 0; i < 16; i++) begin
-        if (occupancy_time[i] <= edge_ns + mc_period_ns / 4.0) return occupancy_log[i];
+        if (occupancy_time[i] <= edge_ns + mc_period_ns / 4.0) return i;
       end
-      return occupancy_log[15];
+      return 15;
+    endfunction
+
+    function int unsigned occupancy_driven_by(realtime edge_ns);
+      return occupancy_log[edge_driven_by(edge_ns)];
+    endfunction
+
+    // Program THROTTLE as written on the AHB side, settled once the transfer is seen to end
+    function void throttle_program(int unsigned level, int unsigned shift, int unsigned hysteresis);
+      throttle.write(throttle_setting(level, shift, hysteresis));
+    endfunction
+
+    function void throttle_settle();
+      throttle.settle();
     endfunction
 
     //------------------------------------------------------------------
@@ -450,33 +479,45 @@ package creek_mse_scoreboard;
     // One record read from the FIFO through the throttle, the history and the filter
     function void process_read(int unsigned lane, record_entry entry, bit maybe);
       bit pass;
-      bit above_all;
-      bit above_any;
+      bit drop_any;
+      bit pass_any;
       bit unsure;
       bit hit;
       if (maybe) records_in_unsure[lane]++;
       else records_in[lane]++;
 
-      // Decide the throttle on the occupancy driven three cycles before the credit rose (read
-      // one cycle before the credit, registered one before that), with a cycle of slack either way
-      for (int k = 0; k < 3; k++) entry.occupancy_near[k] = occupancy_driven_by(entry.credit_ns - (2 + k) * mc_period_ns);
-      pass = 1;
-      unsure = 0;
-      if (throttle_shift != 0 && lfsr[lane].low_bits_set(throttle_shift)) begin
-        above_all = 1;
-        above_any = 0;
-        for (int k = 0; k < 3; k++) begin
-          if (entry.occupancy_near[k] > throttle_level) above_any = 1;
-          else above_all = 0;
+      // Decide the throttle on the engaged state of the occupancy driven three cycles before the
+      // credit rose (read one cycle before the credit, registered one before that), with a cycle of
+      // slack either way
+      if (!maybe) throttle.replayed();
+      drop_any = 0;
+      pass_any = 0;
+      for (int k = 0; k < 3; k++) begin
+        int index;
+        bit drop_here;
+        bit pass_here;
+        index = edge_driven_by(entry.credit_ns - (2 + k) * mc_period_ns);
+        entry.occupancy_near[k] = occupancy_log[index];
+        drop_here = 0;
+        pass_here = released_log[index];
+        for (int unsigned shift = 0; shift < 8; shift++) begin
+          if (shift_log[index][shift]) begin
+            if (shift != 0 && lfsr[lane].low_bits_set(shift)) drop_here = drop_here || engaged_log[index];
+            else pass_here = 1;
+          end
         end
-        entry.throttle_level = throttle_level;
-        pass = !above_any;
-        unsure = above_any && !above_all;
+        entry.drop_near[k] = (drop_here && pass_here) ? 2 : drop_here;
+        drop_any = drop_any || drop_here;
+        pass_any = pass_any || pass_here;
       end
       lfsr[lane].advance();
+      pass = pass_any;
+      unsure = drop_any && pass_any;
+      entry.throttle_unsure = unsure;
       if (unsure) throttle_drops_unsure++;
-      if (!pass && !unsure) begin
+      if (!pass) begin
         throttle_drops++;
+        throttle_lane_drops[lane]++;
         return;
       end
 
@@ -530,6 +571,7 @@ package creek_mse_scoreboard;
 
     // The mc side starts afresh, everything not yet out is lost
     function void mc_reset_asserted();
+      throttle.reset_asserted();
       foreach (by_value[value]) stale[value] = 1;
       foreach (pairs[value]) stale[value] = 1;
       for (int unsigned lane = 0; lane < NUM_LANES; lane++) begin
@@ -565,12 +607,15 @@ package creek_mse_scoreboard;
       end
       throttle_drops = 0;
       throttle_drops_unsure = 0;
+      throttle_lane_drops[0] = 0;
+      throttle_lane_drops[1] = 0;
       filter_drops = 0;
       lines_out = 0;
       bursts_out = 0;
       ecc_corrected = 0;
       ecc_uncorrectable = 0;
       region_first_line = 0;
+      throttle.reset_released(throttle.programmed);
     endfunction
 
     // Region registers changed while nothing was in flight
@@ -964,7 +1009,7 @@ package creek_mse_scoreboard;
       end
     endfunction
 
-    // Which occupancy offset explains every kept or dropped read near an occupancy change
+    // Which occupancy offset explains every kept or dropped read near a change of the engaged state
     function string throttle_timing_summary();
       int unsigned agree [3];
       int unsigned total;
@@ -974,10 +1019,10 @@ package creek_mse_scoreboard;
         foreach (streams[k][i]) begin
           record_entry entry;
           entry = streams[k][i];
-          if (entry.optional && entry.throttle_level != 0) begin
+          if (entry.optional && entry.throttle_unsure) begin
             total++;
             for (int j = 0; j < 3; j++) begin
-              if ((entry.occupancy_near[j] > entry.throttle_level) != entry.seen) agree[j]++;
+              if (entry.drop_near[j] != 2 && (entry.drop_near[j] == 1) != entry.seen) agree[j]++;
             end
           end
         end
diff --git a/tb/creek_mse_tests.sv b/tb/creek_mse_tests.sv
index c786956..5127046 100644
--- a/tb/creek_mse_tests.sv
+++ b/tb/creek_mse_tests.sv
@@ -280,10 +280,10 @@ package creek_mse_tests;
       wait_handshake($sformatf("write of %h", address));
     endtask
 
-    task set_throttle(int unsigned level, int unsigned shift);
-      reg_write_mc(ADDRESS_THROTTLE, {21'b0, 3'(shift), 1'b0, 7'(level)});
-      board.throttle_level = level;
-      board.throttle_shift = shift;
+    task set_throttle(int unsigned level, int unsigned shift, int unsigned hysteresis = 0);
+      board.throttle_program(level, shift, hysteresis);
+      reg_write_mc(ADDRESS_THROTTLE, throttle_word(level, shift, hysteresis));
+      board.throttle_settle();
     endtask
 
     // Program the region; the model restarts its index check only on a real change
@@ -320,8 +320,9 @@ package creek_mse_tests;
       end
     endtask
 
-    // Compare every counter with the model while nothing moves
-    task check_counters(string what);
+    // Compare every counter with the model while nothing moves, or only the read side's
+    // counters while lines may still be leaving
+    task check_counters(string what, bit lines_settled = 1);
       longint unsigned expected [8];
       int unsigned waits;
       read_counters(waits);
@@ -343,6 +344,7 @@ package creek_mse_tests;
         if (i == COUNTER_RECORDS_IN0 || i == COUNTER_RECORDS_IN1) begin
           good = counter_values[i] >= expected[i] && counter_values[i] <= expected[i] + board.records_in_unsure[i];
         end
+        if (!lines_settled && i > COUNTER_FILTER_DROPS) good = 1;
         if (!good) begin
           board.fail($sformatf("%s: counter %s is %0d, expected %0d", what, counter_name(i), counter_values[i], expected[i]));
         end
@@ -518,9 +520,10 @@ package creek_mse_tests;
         #(mc_period_ns * (25 + board.random.below(50)) / 100.0);
       end
       bus.mc_rst_n = 1'b1;
+      board.throttle.programmed = throttle_setting(register_shadow[ADDRESS_THROTTLE][6:0],
+                                                   register_shadow[ADDRESS_THROTTLE][10:8],
+                                                   register_shadow[ADDRESS_THROTTLE][22:16]);
       board.mc_reset_done();
-      board.throttle_level = register_shadow[ADDRESS_THROTTLE][6:0];
-      board.throttle_shift = register_shadow[ADDRESS_THROTTLE][10:8];
       board.region_changed(region_base, region_size);
       for (int unsigned i = 0; i < resume_burst; i++) begin
         void'(board.push_new(0, 48 + i % 16));
@@ -1104,6 +1107,127 @@ package creek_mse_tests;
       stream_both(16, 8'hFF, 8'hFF, records);
     endtask
 
+    // Send records on the given lanes at the present occupancy and check the engaged or released
+    // throttle through the drop counter, the model's drops of each lane and the credits
+    task throttle_burst(string what, int unsigned records, bit engaged, logic [1:0] lanes = 2'b11);
+      longint unsigned counted_then;
+      longint unsigned counted;
+      longint unsigned model_then;
+      longint unsigned unsure_then;
+      longint unsigned lane_drops_then [NUM_LANES];
+      longint unsigned credited_then [NUM_LANES];
+      int unsigned waits;
+      int unsigned shift;
+      longint unsigned least;
+      int unsigned sending;
+      wait_lanes_idle(5000, what);
+      read_counters(waits);
+      counted_then = counter_values[COUNTER_THROTTLE_DROPS];
+      model_then = board.throttle_drops;
+      unsure_then = board.throttle_drops_unsure;
+      for (int unsigned lane = 0; lane < NUM_LANES; lane++) begin
+        lane_drops_then[lane] = board.throttle_lane_drops[lane];
+        credited_then[lane] = board.credited[lane];
+      end
+
+      // Send and wait for every credit
+      sending = 0;
+      for (int unsigned lane = 0; lane < NUM_LANES; lane++) begin
+        if (lanes[lane]) begin
+          board.start_streaming(lane, 0, 16, 8'hFF, records);
+          sending++;
+        end
+      end
+      wait_lanes_idle(5000, what);
+      check_counters(what, 0);
+      counted = counter_values[COUNTER_THROTTLE_DROPS] - counted_then;
+
+      // Check the phase at the ports and in the model
+      shift = board.throttle.programmed.shift;
+      least = shift == 0 ? 0 : records * ((1 << shift) - 1) / (1 << shift) / 2;
+      for (int unsigned lane = 0; lane < NUM_LANES; lane++) begin
+        longint unsigned dropped;
+        dropped = board.throttle_lane_drops[lane] - lane_drops_then[lane];
+        if (board.credited[lane] - credited_then[lane] != (lanes[lane] ? records : 0)) begin
+          board.fail($sformatf("%s: lane %0d got %0d credits for %0d records", what, lane,
+                               board.credited[lane] - credited_then[lane], lanes[lane] ? records : 0));
+        end
+        if (!lanes[lane]) continue;
+        if (engaged && shift != 0 && (dropped < least || dropped >= records)) begin
+          board.fail($sformatf("%s: engaged, but the model drops %0d of %0d records of lane %0d", what, dropped,
+                               records, lane));
+        end
+        if ((!engaged || shift == 0) && dropped != 0) begin
+          board.fail($sformatf("%s: %s, but the model drops %0d records of lane %0d", what,
+                               engaged ? "shift 0" : "released", dropped, lane));
+        end
+      end
+      if (engaged && shift != 0 && counted < sending * least) begin
+        board.fail($sformatf("%s: engaged, but THROTTLE_DROPS rose by %0d for %0d records", what, counted,
+                             sending * records));
+      end
+      if ((!engaged || shift == 0) && counted != 0) begin
+        board.fail($sformatf("%s: %s, but THROTTLE_DROPS rose by %0d", what, engaged ? "shift 0" : "released", counted));
+      end
+
+      // Settled levels and occupancy leave the model no read that may go either way
+      if (board.throttle_drops_unsure != unsure_then) begin
+        board.fail($sformatf("%s: the model cannot decide %0d reads", what, board.throttle_drops_unsure - unsure_then));
+      end
+      progress($sformatf("%s: %0d of %0d records dropped, %0d in the model, %0d reads near a change", what, counted,
+                         sending * records, board.throttle_drops - model_then, board.throttle_drops_unsure - unsure_then));
+    endtask
+
+    // One row of the release level table
+    task release_phase(int unsigned level, int unsigned shift, int unsigned hysteresis, int unsigned occupancy,
+                       int unsigned records, bit engaged);
+      wait_lanes_idle(5000, "release level phase");
+      if (register_shadow[ADDRESS_THROTTLE] != throttle_word(level, shift, hysteresis)) begin
+        set_throttle(level, shift, hysteresis);
+      end
+      bus.occupancy_target = occupancy;
+      wait_mc(8);
+      throttle_burst($sformatf("level %0d, shift %0d, hysteresis %0d, occupancy %0d", level, shift, hysteresis,
+                               occupancy), records, engaged);
+    endtask
+
+    // The occupancy moving above the level, between the levels and to the release level in
+    // traffic, with THROTTLE rewritten while records are read
+    task release_in_traffic();
+      longint unsigned drops_before;
+      longint unsigned unsure_before;
+      bit writing;
+      progress("occupancy moving across both levels in mid-traffic, level 50, hysteresis 20, shift 2");
+      set_throttle(50, 2, 20);
+      drops_before = board.throttle_drops;
+      unsure_before = board.throttle_drops_unsure;
+      writing = 1;
+      stream_both(16, 8'hFF, 8'hFF, 3000);
+      fork
+        while (writing || board.lane_has_work(0) || board.lane_has_work(1)) begin
+          case (board.random.below(3))
+            0: bus.occupancy_target = board.random.range(51, 127);
+            1: bus.occupancy_target = board.random.range(31, 50);
+            default: bus.occupancy_target = board.random.range(0, 30);
+          endcase
+          wait_mc(board.random.range(8, 40));
+        end
+        begin
+          wait_mc(800);
+          set_throttle(60, 3, 40);
+          wait_mc(800);
+          set_throttle(50, 2, 0);
+          wait_mc(800);
+          set_throttle(50, 2, 20);
+          writing = 0;
+        end
+      join
+      bus.occupancy_target = 0;
+      wait_lanes_idle(5000, "moving occupancy with a release level");
+      progress($sformatf("moving occupancy with a release level: %0d drops certain, %0d reads near a change",
+                         board.throttle_drops - drops_before, board.throttle_drops_unsure - unsure_before));
+    endtask
+
     task run_throttle();
       longint unsigned drops_before;
       start_up(36'h0_0000_0100, 24);
@@ -1125,6 +1249,14 @@ package creek_mse_tests;
       wait_lanes_idle(5000, "moving occupancy");
       progress($sformatf("moving occupancy: %0d drops certain, %0d reads near a change",
                          board.throttle_drops - drops_before, board.throttle_drops_unsure));
+      check_counters("moving occupancy", 0);
+
+      progress("release level phases");
+      for (int unsigned i = 0; i < RELEASE_PHASE_COUNT; i++) begin
+        release_phase(RELEASE_PHASES[i][0], RELEASE_PHASES[i][1], RELEASE_PHASES[i][2], RELEASE_PHASES[i][3],
+                      RELEASE_PHASES[i][4], RELEASE_PHASES[i][5]);
+      end
+      release_in_traffic();
       set_throttle(0, 0);
       drain("throttle");
       progress(board.throttle_timing_summary());
@@ -1507,7 +1639,11 @@ package creek_mse_tests;
 
       progress("field widths and clamps");
       reg_write_mc(ADDRESS_THROTTLE, 32'hFFFF_FFFF);
-      reg_expect(ADDRESS_THROTTLE, 32'h0000_077F, "THROTTLE fields");
+      reg_expect(ADDRESS_THROTTLE, THROTTLE_FIELDS, "THROTTLE fields");
+      reg_write_mc(ADDRESS_THROTTLE, ~THROTTLE_FIELDS);
+      reg_expect(ADDRESS_THROTTLE, 32'h0, "THROTTLE unused bits");
+      reg_write_mc(ADDRESS_THROTTLE, 32'h0055_0000);
+      reg_expect(ADDRESS_THROTTLE, 32'h0055_0000, "THROTTLE hysteresis alone");
       reg_write_mc(ADDRESS_BASE_LO, 32'hA5A5_5A5A);
       reg_expect(ADDRESS_BASE_LO, 32'hA5A5_5A5A, "REGION_BASE_LO");
       reg_write_mc(ADDRESS_BASE_HI, 32'hFFFF_FFFF);
@@ -1528,14 +1664,14 @@ package creek_mse_tests;
       wait_status(1, 0, 200, "disable");
 
       progress("errors: sub-word, unmapped, read-only");
-      reg_write_mc(ADDRESS_THROTTLE, 32'h0000_0305);
+      reg_write_mc(ADDRESS_THROTTLE, 32'h0041_0305);
       expect_error(1, ADDRESS_THROTTLE, 32'h0000_0000, 3'd0, "byte write");
       expect_error(1, ADDRESS_THROTTLE + 12'd1, 32'h0000_0000, 3'd0, "byte write");
       expect_error(1, ADDRESS_THROTTLE, 32'h0000_0000, 3'd1, "halfword write");
       expect_error(1, ADDRESS_THROTTLE, 32'h0000_0000, 3'd3, "doubleword write");
       expect_error(0, ADDRESS_ID, 32'h0, 3'd0, "byte read");
       expect_error(0, ADDRESS_ID + 12'd2, 32'h0, 3'd1, "halfword read");
-      reg_expect(ADDRESS_THROTTLE, 32'h0000_0305, "THROTTLE after refused writes");
+      reg_expect(ADDRESS_THROTTLE, 32'h0041_0305, "THROTTLE after refused writes");
       foreach (unmapped[i]) begin
         logic [11:0] address;
         address = unmapped[i];
@@ -1559,11 +1695,11 @@ package creek_mse_tests;
       foreach (ahb_ops[i]) begin
         if (ahb_ops[i].error || ahb_ops[i].waits != 0) board.fail($sformatf("transfer %0d of the idle set was not a zero-wait OKAY", i));
       end
-      if (ahb_ops[3].read_data != 32'h0000_0305) board.fail($sformatf("idle or unselected transfer changed THROTTLE to %h", ahb_ops[3].read_data));
+      if (ahb_ops[3].read_data != 32'h0041_0305) board.fail($sformatf("idle or unselected transfer changed THROTTLE to %h", ahb_ops[3].read_data));
 
       progress("back-to-back accesses");
       ahb_ops.delete();
-      ahb_ops.push_back(ahb_op(1, ADDRESS_THROTTLE, 32'h0000_0211));
+      ahb_ops.push_back(ahb_op(1, ADDRESS_THROTTLE, 32'h0013_0211));
       ahb_ops.push_back(ahb_op(0, ADDRESS_THROTTLE));
       ahb_ops.push_back(ahb_op(0, ADDRESS_ID));
       ahb_ops.push_back(ahb_op(1, ADDRESS_BASE_LO, 32'h0001_2340));
@@ -1573,7 +1709,7 @@ package creek_mse_tests;
       ahb_ops.push_back(ahb_op(0, ADDRESS_COUNTERS + 12'h14, 32'h0, 3'd0));
       ahb_ops.push_back(ahb_op(0, ADDRESS_THROTTLE));
       ahb_run();
-      if (ahb_ops[1].read_data != 32'h0000_0211) board.fail($sformatf("read right after a write gives %h", ahb_ops[1].read_data));
+      if (ahb_ops[1].read_data != 32'h0013_0211) board.fail($sformatf("read right after a write gives %h", ahb_ops[1].read_data));
       if (ahb_ops[1].waits != 0 || ahb_ops[2].waits != 0) board.fail("read during a register handshake took wait states");
       if (ahb_ops[2].read_data != ID_VALUE) board.fail("ID read in a back-to-back set");
       progress($sformatf("wait states in the set: %0d %0d %0d %0d %0d %0d %0d %0d %0d", ahb_ops[0].waits, ahb_ops[1].waits,
@@ -1584,7 +1720,7 @@ package creek_mse_tests;
       end
       if (ahb_ops[5].read_data != 32'h0001_2340 || ahb_ops[6].read_data != 32'h0000_0002) board.fail("back-to-back base writes lost");
       if (!ahb_ops[7].error) board.fail("byte read of a counter in a back-to-back set answered OKAY");
-      if (ahb_ops[8].error || ahb_ops[8].read_data != 32'h0000_0211) board.fail("transfer after an ERROR in a set");
+      if (ahb_ops[8].error || ahb_ops[8].read_data != 32'h0013_0211) board.fail("transfer after an ERROR in a set");
       wait_handshake("back-to-back");
 
       progress("snapshot of counters in traffic, base from the back-to-back writes");
@@ -1688,11 +1824,79 @@ package creek_mse_tests;
       end
     endtask
 
+    // Engage the throttle and leave the occupancy between the release level and the level
+    task engage_between_levels(string what);
+      set_throttle(40, 2, 20);
+      bus.occupancy_target = 60;
+      wait_mc(8);
+      throttle_burst($sformatf("%s: occupancy 60, above the level", what), 100, 1);
+      bus.occupancy_target = 30;
+      wait_mc(8);
+      throttle_burst($sformatf("%s: occupancy 30, between the levels", what), 100, 1);
+    endtask
+
+    task release_and_clear(string what);
+      bus.occupancy_target = 20;
+      wait_mc(8);
+      throttle_burst($sformatf("%s: occupancy 20, at the release level", what), 100, 0);
+      set_throttle(0, 0);
+      bus.occupancy_target = 0;
+    endtask
+
+    // Stream lane 1 while lane 0 is reset, and count lane 1's drops inside the reset
+    task lane1_across_lane0_reset();
+      longint unsigned reads_then;
+      longint unsigned drops_then;
+      longint unsigned reads;
+      longint unsigned drops;
+      wait_lanes_idle(4000, "before lane 1 streams across a lane 0 reset");
+      board.start_streaming(1, 0, 16, 8'hFF, 400);
+      wait_mc(100);
+      reads_then = board.records_in[1];
+      drops_then = board.throttle_lane_drops[1];
+      lane_reset(0, LANE_RESET_MIN_CYCLES, 1);
+      reads = board.records_in[1] - reads_then;
+      drops = board.throttle_lane_drops[1] - drops_then;
+      if (reads < 16 || drops < reads * 3 / 8) begin
+        board.fail($sformatf("lane 0 reset while engaged: lane 1 read %0d records and dropped %0d during it", reads,
+                             drops));
+      end
+      progress($sformatf("lane 0 reset while engaged: lane 1 dropped %0d of %0d records read during it", drops, reads));
+      wait_lanes_idle(4000, "lane 1 across a lane 0 reset");
+      check_counters("lane 1 across a lane 0 reset", 0);
+    endtask
+
+    // Lane resets keep the engaged state of both lanes
+    task engaged_through_lane_reset();
+      progress("lane resets while engaged, level 40, hysteresis 20, shift 2");
+      wait_lanes_idle(4000, "before the engaged lane resets");
+      engage_between_levels("before lane resets");
+      lane_reset(0, LANE_RESET_MIN_CYCLES, 0);
+      lane_reset(1, LANE_RESET_MIN_CYCLES, 0);
+      throttle_burst("after both lane resets, occupancy 30", 100, 1);
+      lane1_across_lane0_reset();
+
+      // Reset lane 0 in traffic, then send on each lane alone
+      stream_both(16, 8'hFF, 8'hFF);
+      wait_mc(300);
+      lane_reset(0, LANE_RESET_MIN_CYCLES, 1);
+      wait_mc(300);
+      stop_both();
+      wait_lanes_idle(4000, "engaged lane reset in traffic");
+      check_counters("engaged lane reset in traffic", 0);
+      throttle_burst("after a lane 0 reset in traffic: lane 0 alone", 100, 1, 2'b01);
+      throttle_burst("after a lane 0 reset in traffic: lane 1 alone", 100, 1, 2'b10);
+      release_and_clear("after lane resets");
+    endtask
+
     task run_reset_lane();
       start_up(36'h0_0000_4000, 24);
       board.lane_noise[0] = 1;
       board.lane_noise[1] = 1;
 
+      // Before any lane reset with records outstanding, while the model knows both LFSRs
+      engaged_through_lane_reset();
+
       progress("lane 0 reset in mid-traffic");
       stream_both(16, 8'hFF, 8'hFF);
       wait_mc(1200);
@@ -1905,6 +2109,85 @@ package creek_mse_tests;
       end
     endtask
 
+    // mc_rst_n releases the throttle, and the replayed levels apply afresh
+    task engaged_through_mc_reset();
+      progress("mc reset while engaged, level 40, hysteresis 20, shift 2");
+      wait_lanes_idle(4000, "before the engaged mc reset");
+      engage_between_levels("before mc reset");
+
+      // Lower the occupancy only once the pin is low, so that the reset finds the throttle engaged
+      fork
+        mc_reset(MC_RESET_MIN_CYCLES);
+        begin
+          wait_mc(2);
+          bus.occupancy_target = 0;
+        end
+      join
+      wait_status(2, 0, 400, "sweep after the engaged mc reset");
+      wait_status(1, 1, 400, "enable replay after the engaged mc reset");
+      board.throttle.replayed();
+      reg_expect(ADDRESS_THROTTLE, throttle_word(40, 2, 20), "THROTTLE after mc reset");
+      bus.occupancy_target = 30;
+      wait_mc(8);
+      throttle_burst("after mc reset: occupancy 30, between the replayed levels", 100, 0);
+      bus.occupancy_target = 41;
+      wait_mc(8);
+      throttle_burst("after mc reset: occupancy 41, above the replayed level", 100, 1);
+      bus.occupancy_target = 21;
+      wait_mc(8);
+      throttle_burst("after mc reset: occupancy 21, above the replayed release level", 100, 1);
+
+      // Keep the occupancy between the levels through the reset and the replay. The copies read 0
+      // until the replay, which releases the throttle, and it engages again only above the replayed level.
+      mc_reset(MC_RESET_MIN_CYCLES);
+      wait_status(2, 0, 400, "sweep after the second engaged mc reset");
+      wait_status(1, 1, 400, "enable replay after the second engaged mc reset");
+      board.throttle.replayed();
+      throttle_burst("after mc reset: occupancy 21 throughout, between the replayed levels", 100, 0);
+      release_and_clear("after mc reset");
+      first_records_after_mc_reset();
+    endtask
+
+    // Engage at level 40, hysteresis 8 and shift 3, keep the occupancy at 35 through mc_rst_n,
+    // and check that the first records of both lanes, read right at the replay, all pass
+    task first_records_after_mc_reset();
+      progress("mc reset while engaged, level 40, hysteresis 8, shift 3, occupancy 35 throughout");
+      set_throttle(40, 3, 8);
+      bus.occupancy_target = 60;
+      wait_mc(8);
+      throttle_burst("level 40, hysteresis 8, shift 3: occupancy 60", 100, 1);
+      bus.occupancy_target = 35;
+      wait_mc(8);
+      throttle_burst("level 40, hysteresis 8, shift 3: occupancy 35, between the levels", 100, 1);
+
+      // Queue a full FIFO on each lane behind the reset, read once the replay lands
+      mc_reset(MC_RESET_MIN_CYCLES, 0, LANE_CREDITS);
+      wait_status(2, 0, 400, "sweep after the mc reset at occupancy 35");
+      wait_status(1, 1, 400, "enable replay after the mc reset at occupancy 35");
+      board.throttle.replayed();
+      wait_lanes_idle(4000, "first records after the mc reset at occupancy 35");
+      check_counters("first records after the mc reset at occupancy 35", 0);
+      for (int unsigned lane = 0; lane < NUM_LANES; lane++) begin
+        if (board.credited_since_reset[lane] != LANE_CREDITS || board.throttle_lane_drops[lane] != 0) begin
+          board.fail($sformatf("first records after the mc reset at occupancy 35: lane %0d got %0d credits, the model drops %0d",
+                               lane, board.credited_since_reset[lane], board.throttle_lane_drops[lane]));
+        end
+      end
+      if (counter_values[COUNTER_THROTTLE_DROPS] != 0) begin
+        board.fail($sformatf("first records after the mc reset at occupancy 35: released, but THROTTLE_DROPS is %0d",
+                             counter_values[COUNTER_THROTTLE_DROPS]));
+      end
+      if (board.throttle_drops_unsure != 0) begin
+        board.fail($sformatf("first records after the mc reset at occupancy 35: the model cannot decide %0d reads",
+                             board.throttle_drops_unsure));
+      end
+      progress($sformatf("first records after the mc reset at occupancy 35: %0d dropped of %0d",
+                         counter_values[COUNTER_THROTTLE_DROPS], 2 * LANE_CREDITS));
+      throttle_burst("after mc reset: occupancy 35 throughout, between the replayed levels", 100, 0);
+      set_throttle(0, 0);
+      bus.occupancy_target = 0;
+    endtask
+
     task run_reset_mc();
       record_entry first_records [4];
       int unsigned waits;
@@ -1949,13 +2232,13 @@ package creek_mse_tests;
         begin
           wait (bus.mc_rst_n === 1'b0);
           wait (bus.mc_rst_n === 1'b1);
-          reg_write(ADDRESS_THROTTLE, {21'b0, 3'd3, 1'b0, 7'd20});
-          register_shadow[ADDRESS_THROTTLE] = {21'b0, 3'd3, 1'b0, 7'd20};
-          board.throttle_level = 20;
-          board.throttle_shift = 3;
+          board.throttle_program(20, 3, 0);
+          reg_write(ADDRESS_THROTTLE, throttle_word(20, 3, 0));
+          register_shadow[ADDRESS_THROTTLE] = throttle_word(20, 3, 0);
         end
       join
       wait_handshake("write after mc reset");
+      board.throttle_settle();
       bus.occupancy_target = 90;
       wait_status(2, 0, 400, "sweep after mc reset");
       wait_status(1, 1, 400, "enable replay");
@@ -2013,16 +2296,34 @@ package creek_mse_tests;
 
       progress("mc reset 2 to 9 lane cycles after a lane reset ends");
       for (int unsigned delay = 2; delay < 10; delay++) mc_reset_after_lane_reset(delay % 2, delay);
+      engaged_through_mc_reset();
       drain("reset_mc");
       check_counters("reset_mc");
     endtask
 
     task reprogram();
-      set_throttle(register_shadow[ADDRESS_THROTTLE][6:0], register_shadow[ADDRESS_THROTTLE][10:8]);
+      set_throttle(register_shadow[ADDRESS_THROTTLE][6:0], register_shadow[ADDRESS_THROTTLE][10:8],
+                   register_shadow[ADDRESS_THROTTLE][22:16]);
       set_region(region_base, region_size);
       set_enable(1);
     endtask
 
+    // hresetn keeps the engaged state and the mc-side copies
+    task engaged_through_ahb_reset();
+      progress("hresetn while engaged, level 40, hysteresis 20, shift 2");
+      wait_lanes_idle(4000, "before the engaged hresetn");
+      engage_between_levels("before hresetn");
+      ahb_reset(AHB_RESET_MIN_CYCLES);
+      reg_expect(ADDRESS_THROTTLE, 32'h0, "THROTTLE right after hresetn");
+      wait_status(1, 0, 200, "enable cleared by the engaged hresetn");
+
+      // Write the same THROTTLE again, because the first mc-side write carries every register
+      register_shadow[ADDRESS_THROTTLE] = throttle_word(40, 2, 20);
+      reprogram();
+      throttle_burst("after hresetn: occupancy 30, between the levels", 100, 1);
+      release_and_clear("after hresetn");
+    endtask
+
     task run_reset_ahb();
       logic [31:0] value;
       logic [31:0] unused;
@@ -2083,6 +2384,7 @@ package creek_mse_tests;
         join
         reprogram();
       end
+      engaged_through_ahb_reset();
       drain("reset_ahb");
       check_counters("reset_ahb");
     endtask
