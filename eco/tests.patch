diff --git a/tests/cases/throttle_phases.svh b/tests/cases/throttle_phases.svh
index 92f15e2..2f9d439 100644
--- a/tests/cases/throttle_phases.svh
+++ b/tests/cases/throttle_phases.svh
@@ -13,3 +13,41 @@ localparam int unsigned THROTTLE_PHASES [THROTTLE_PHASE_COUNT][4] = '{
   '{10, 5, 64, 600},
   '{10, 7, 64, 600}
 };
+
+// Release level phases (release 1.1): level, shift k, hysteresis, occupancy, records per lane,
+// and whether the throttle must be engaged. THROTTLE is written only when a row changes it,
+// while the occupancy of the row before still holds.
+localparam int unsigned RELEASE_PHASE_COUNT = 31;
+localparam int unsigned RELEASE_PHASES [RELEASE_PHASE_COUNT][6] = '{
+  '{40, 2, 20, 10, 150, 0},
+  '{40, 2, 20, 30, 150, 0},
+  '{40, 2, 20, 41, 200, 1},
+  '{40, 2, 20, 40, 200, 1},
+  '{40, 2, 20, 21, 200, 1},
+  '{40, 2, 20, 20, 150, 0},
+  '{40, 2, 20, 35, 150, 0},
+  '{40, 2, 0, 60, 200, 1},
+  '{40, 2, 0, 40, 150, 0},
+  '{20, 3, 20, 90, 200, 1},
+  '{20, 3, 20, 1, 200, 1},
+  '{20, 3, 20, 0, 150, 0},
+  '{20, 3, 100, 50, 200, 1},
+  '{20, 3, 100, 5, 200, 1},
+  '{20, 3, 100, 0, 150, 0},
+  '{127, 3, 127, 127, 150, 0},
+  '{40, 2, 20, 60, 150, 1},
+  '{80, 2, 50, 60, 200, 1},
+  '{80, 2, 50, 31, 200, 1},
+  '{80, 2, 50, 30, 150, 0},
+  '{80, 2, 50, 60, 150, 0},
+  '{40, 2, 20, 60, 150, 1},
+  '{40, 2, 20, 30, 150, 1},
+  '{40, 2, 0, 30, 150, 0},
+  '{40, 0, 20, 60, 150, 0},
+  '{40, 2, 20, 60, 150, 1},
+  '{40, 2, 20, 30, 150, 1},
+  '{40, 0, 20, 30, 150, 0},
+  '{40, 3, 20, 30, 200, 0},
+  '{40, 3, 20, 41, 200, 1},
+  '{40, 3, 20, 30, 200, 1}
+};
diff --git a/tests/unit/ctrl_regs_tb.sv b/tests/unit/ctrl_regs_tb.sv
index ea2c80b..664a567 100644
--- a/tests/unit/ctrl_regs_tb.sv
+++ b/tests/unit/ctrl_regs_tb.sv
@@ -66,6 +66,9 @@ module ctrl_regs_tb;
     logic        read_enable;
     logic [6:0]  throttle_level;
     logic [2:0]  throttle_shift;
+    logic [6:0]  throttle_release;
+    logic        throttle_held;
+    logic        throttle_engaged = 1'b0;
     logic [35:0] region_base;
     logic [4:0]  region_size;
     logic        ecc_inject_request;
@@ -138,6 +141,9 @@ module ctrl_regs_tb;
         .read_enable             (read_enable),
         .throttle_level          (throttle_level),
         .throttle_shift          (throttle_shift),
+        .throttle_release        (throttle_release),
+        .throttle_held           (throttle_held),
+        .throttle_engaged        (throttle_engaged),
         .region_base             (region_base),
         .region_size             (region_size),
         .ecc_inject_request      (ecc_inject_request),
@@ -463,6 +469,31 @@ module ctrl_regs_tb;
         end
     end
 
+    // Drive the lanes' engaged decision and check that the engaged state follows it
+    // The state takes the decision at every mc_clk edge, is cleared by the mc reset alone, and
+    // goes on following through hresetn and a closed register gate.
+    logic held_model = 1'b0;
+    logic rst_mc_before = 1'b1;
+    longint held_edges = 0;
+
+    always @(negedge mc_clk) begin
+        throttle_engaged <= ($urandom_range(3) != 0) ? throttle_engaged : !throttle_engaged;
+    end
+
+    always @(posedge mc_clk) begin
+        if (!rst_mc && !rst_mc_before && throttle_held !== held_model) begin
+            fail($sformatf("engaged state %b, expected %b", throttle_held, held_model));
+        end
+        if (rst_mc && rst_mc_before && throttle_held !== 1'b0) begin
+            fail("engaged state set during the mc reset");
+        end
+        if (throttle_held === 1'b1) begin
+            held_edges++;
+        end
+        held_model    = rst_mc ? 1'b0 : throttle_engaged;
+        rst_mc_before = rst_mc;
+    end
+
     // Check the gate, the reset outputs and the enable
     always @(posedge mc_clk) begin
         if (rst_mc && !(active | rst_mc)) begin
@@ -670,12 +701,24 @@ module ctrl_regs_tb;
         @(negedge mc_clk);
     endtask
 
+    // THROTTLE word and the release level that the mc side must hold for it
+    function automatic logic [31:0] throttle_word(input logic [6:0] level, input logic [2:0] shift,
+                                                  input logic [6:0] hysteresis);
+        return {9'd0, hysteresis, 5'd0, shift, 1'b0, level};
+    endfunction
+
+    function automatic logic [6:0] release_level(input logic [6:0] level, input logic [6:0] hysteresis);
+        return (hysteresis < level) ? level - hysteresis : 7'd0;
+    endfunction
+
     // Check the mc side copies
-    task automatic expect_mc(input logic [6:0] level, input logic [2:0] shift, input logic [35:0] base,
-                             input logic [4:0] size, input string what);
-        if (throttle_level !== level || throttle_shift !== shift || region_base !== base || region_size !== size) begin
-            fail($sformatf("%s: mc side holds level %0d shift %0d base %h size %0d", what,
-                           throttle_level, throttle_shift, region_base, region_size));
+    task automatic expect_mc(input logic [6:0] level, input logic [2:0] shift, input logic [6:0] hysteresis,
+                             input logic [35:0] base, input logic [4:0] size, input string what);
+        if (throttle_level !== level || throttle_shift !== shift || throttle_release !== release_level(level, hysteresis)
+            || region_base !== base || region_size !== size) begin
+            fail($sformatf("%s: mc side holds level %0d shift %0d release %0d base %h size %0d, expected release %0d",
+                           what, throttle_level, throttle_shift, throttle_release, region_base, region_size,
+                           release_level(level, hysteresis)));
         end
     endtask
 
@@ -708,6 +751,7 @@ module ctrl_regs_tb;
         logic [31:0] status;
         logic [6:0]  level;
         logic [2:0]  shift;
+        logic [6:0]  hysteresis;
         logic [35:0] base;
         logic [4:0]  size;
         logic [4:0]  size_expected;
@@ -746,27 +790,28 @@ module ctrl_regs_tb;
         mc_cycles(SWEEP + 10);
         wait_transfer();
         expect_read(ADDR_STATUS, 32'd0, "STATUS after the sweep");
-        expect_mc(7'd0, 3'd0, 36'd0, 5'd24, "after reset");
+        expect_mc(7'd0, 3'd0, 7'd0, 36'd0, 5'd24, "after reset");
         $display("%0t: reset values checked", $time);
 
         // Write every register
         for (int trial = 0; trial < 40; trial++) begin
             level = 7'($urandom);
             shift = 3'($urandom);
+            hysteresis = (trial % 4 == 0) ? 7'd0 : 7'($urandom);
             base  = {4'($urandom), 32'($urandom)};
             size  = 5'($urandom);
             size_expected = (size < 5) ? 5'd5 : (size > 24) ? 5'd24 : size;
-            write(ADDR_THROTTLE, {$urandom, shift, 1'b0, level} & 32'hFFFF_FFFF);
+            write(ADDR_THROTTLE, {$urandom, shift, 1'b0, level} & 32'hFF80_F8FF | throttle_word(level, shift, hysteresis));
             write(ADDR_BASE_LO, base[31:0]);
             write(ADDR_BASE_HI, {28'($urandom), base[35:32]});
             write(ADDR_SIZE, {27'($urandom), size});
-            expect_read(ADDR_THROTTLE, {21'd0, shift, 1'b0, level}, "THROTTLE");
+            expect_read(ADDR_THROTTLE, throttle_word(level, shift, hysteresis), "THROTTLE");
             expect_read(ADDR_BASE_LO, base[31:0], "REGION_BASE_LO");
             expect_read(ADDR_BASE_HI, {28'd0, base[35:32]}, "REGION_BASE_HI");
             expect_read(ADDR_SIZE, {27'd0, size_expected}, "REGION_SIZE");
             wait_transfer();
             mc_cycles(2);
-            expect_mc(level, shift, base, size_expected, $sformatf("register trial %0d", trial));
+            expect_mc(level, shift, hysteresis, base, size_expected, $sformatf("register trial %0d", trial));
         end
         for (int value = 0; value < 32; value++) begin
             write(ADDR_SIZE, 32'(value));
@@ -777,7 +822,7 @@ module ctrl_regs_tb;
         // Hold a write behind the handshake
         wait_transfer();
         sequence_ops.delete();
-        add(1'b1, ADDR_THROTTLE, 32'h0000_0312);
+        add(1'b1, ADDR_THROTTLE, 32'h0005_0312);
         add(1'b1, ADDR_BASE_HI, {28'd0, base[35:32]});
         add(1'b1, ADDR_BASE_LO, 32'h1234_5678);
         add(1'b0, ADDR_BASE_LO, '0);
@@ -791,7 +836,7 @@ module ctrl_regs_tb;
         $display("%0t: third write held for %0d hclk cycles during the handshake", $time, sequence_ops[2].waits);
         wait_transfer();
         mc_cycles(2);
-        expect_mc(7'h12, 3'd3, {base[35:32], 32'h1234_5678}, 5'd24, "after the held write");
+        expect_mc(7'h12, 3'd3, 7'd5, {base[35:32], 32'h1234_5678}, 5'd24, "after the held write");
 
         // Answer bad accesses with errors
         for (int s = 0; s < 8; s++) begin
@@ -810,7 +855,7 @@ module ctrl_regs_tb;
         expect_error(1'b1, ADDR_STATUS, 3'b010, "write to STATUS");
         expect_error(1'b1, ADDR_COUNTER, 3'b010, "write to a counter");
         expect_error(1'b1, ADDR_COUNTER + 12'h3C, 3'b010, "write to the last counter");
-        expect_read(ADDR_THROTTLE, 32'h0000_0312, "THROTTLE after bad accesses");
+        expect_read(ADDR_THROTTLE, 32'h0005_0312, "THROTTLE after bad accesses");
         expect_read(ADDR_ID, 32'h4352_4B01, "ID after a write to it");
         sequence_ops.delete();
         add(1'b1, ADDR_CTRL, 32'h0, 3'b001);
@@ -919,8 +964,9 @@ module ctrl_regs_tb;
         // Reset the mc side alone in mid-traffic
         level = 7'h55;
         shift = 3'd5;
+        hysteresis = 7'd30;
         base  = 36'h9_8765_4321;
-        write(ADDR_THROTTLE, {21'd0, shift, 1'b0, level});
+        write(ADDR_THROTTLE, throttle_word(level, shift, hysteresis));
         write(ADDR_BASE_LO, base[31:0]);
         write(ADDR_BASE_HI, {28'd0, base[35:32]});
         write(ADDR_SIZE, 32'd17);
@@ -934,7 +980,7 @@ module ctrl_regs_tb;
                 // Write while the mc side is in reset
                 hclk_cycles(4);
                 level = 7'($urandom);
-                write_word(ADDR_THROTTLE, {21'd0, shift, 1'b0, level}, waits);
+                write_word(ADDR_THROTTLE, throttle_word(level, shift, hysteresis), waits);
                 if (waits != 0) begin
                     fail($sformatf("write during the mc reset waited %0d cycles", waits));
                 end
@@ -948,15 +994,15 @@ module ctrl_regs_tb;
                 // Write in the first hclk cycle after the reset is seen to end
                 @(negedge rst_mc_in_h);
                 level = 7'($urandom);
-                write(ADDR_THROTTLE, {21'd0, shift, 1'b0, level});
+                write(ADDR_THROTTLE, throttle_word(level, shift, hysteresis));
             end
             read_word(ADDR_THROTTLE, data);
-            if (data != {21'd0, shift, 1'b0, level}) begin
+            if (data != throttle_word(level, shift, hysteresis)) begin
                 fail("THROTTLE lost by the mc reset");
             end
             mc_cycles(SWEEP + 20);
             wait_transfer();
-            expect_mc(level, shift, base, 5'd17, $sformatf("replay after mc reset %0d", trial));
+            expect_mc(level, shift, hysteresis, base, 5'd17, $sformatf("replay after mc reset %0d", trial));
             expect_read(ADDR_STATUS, 32'h2, "STATUS after the replay");
             if (!read_enable) begin
                 fail("read_enable low after the replay and the sweep");
@@ -986,7 +1032,7 @@ module ctrl_regs_tb;
             if (trial % 2 == 0) begin
                 base[31:0] = 32'h0BAD_F00D;
             end
-            expect_mc(level, shift, base, 5'd17, $sformatf("mc reset during transfer %0d", trial));
+            expect_mc(level, shift, hysteresis, base, 5'd17, $sformatf("mc reset during transfer %0d", trial));
             expect_read(ADDR_STATUS, 32'h2, "STATUS after a reset during a transfer");
         end
         $display("%0t: mc resets during transfers checked", $time);
@@ -1003,17 +1049,17 @@ module ctrl_regs_tb;
         if (read_enable || dut.mc_enable) begin
             fail("mc enable still set after hresetn");
         end
-        expect_mc(level, shift, base, 5'd17, "mc copies after hresetn");
+        expect_mc(level, shift, hysteresis, base, 5'd17, "mc copies after hresetn");
         expect_read(ADDR_STATUS, 32'd0, "STATUS after hresetn");
         write(ADDR_CTRL, 32'h1);
         wait_transfer();
-        expect_mc(7'd0, 3'd0, base, 5'd17, "after the first write following hresetn");
+        expect_mc(7'd0, 3'd0, 7'd0, base, 5'd17, "after the first write following hresetn");
         $display("%0t: hresetn alone checked", $time);
 
         // Reset the hclk side during transfers
         for (int trial = 0; trial < 6; trial++) begin
             sequence_ops.delete();
-            add(1'b1, (trial % 2 == 0) ? ADDR_THROTTLE : ADDR_SNAPSHOT, 32'h0000_0577);
+            add(1'b1, (trial % 2 == 0) ? ADDR_THROTTLE : ADDR_SNAPSHOT, 32'h0044_0577);
             fork
                 run_sequence();
                 begin
@@ -1028,10 +1074,10 @@ module ctrl_regs_tb;
             if (read_enable || dut.mc_enable) begin
                 fail("mc enable still set after hresetn during a transfer");
             end
-            write(ADDR_THROTTLE, 32'h0000_0233);
+            write(ADDR_THROTTLE, 32'h0040_0233);
             write(ADDR_CTRL, 32'h1);
             wait_transfer();
-            expect_mc(7'h33, 3'd2, base, 5'd17, $sformatf("after hresetn during transfer %0d", trial));
+            expect_mc(7'h33, 3'd2, 7'h40, base, 5'd17, $sformatf("after hresetn during transfer %0d", trial));
             expect_read(ADDR_STATUS, 32'h2, "STATUS after hresetn during a transfer");
         end
         $display("%0t: hresetn during transfers checked", $time);
@@ -1045,9 +1091,10 @@ module ctrl_regs_tb;
         mc_rst_n = 1'b1;
         mc_cycles(SWEEP + 20);
         wait_transfer();
-        expect_mc(7'd0, 3'd0, 36'd0, 5'd24, "after both resets");
+        expect_mc(7'd0, 3'd0, 7'd0, 36'd0, 5'd24, "after both resets");
         expect_read(ADDR_STATUS, 32'd0, "STATUS after both resets");
 
+        $display("%0t: engaged state followed the decision, set at %0d edges", $time, held_edges);
         if (errors == 0) begin
             $display("BENCH PASS");
             $finish;
diff --git a/tests/unit/lane_ingress_tb.sv b/tests/unit/lane_ingress_tb.sv
index bae29ab..a51cf31 100644
--- a/tests/unit/lane_ingress_tb.sv
+++ b/tests/unit/lane_ingress_tb.sv
@@ -29,12 +29,15 @@ module lane_ingress_tb #(
     logic        read_enable = 1'b0;
     logic [6:0]  throttle_level = '0;
     logic [2:0]  throttle_shift = '0;
+    logic [6:0]  throttle_release = '0;
+    logic        throttle_held = 1'b0;
     logic        rec_ready = 1'b0;
 
     logic        rst_mc;
     logic        rst_lane;
     logic        rst_mc_in_lane;
     logic        lane_credit;
+    logic        throttle_engaged;
     logic        rec_valid;
     logic [47:0] rec_data;
     logic        fifo_active;
@@ -105,6 +108,9 @@ module lane_ingress_tb #(
         .read_enable         (read_enable),
         .throttle_level      (throttle_level),
         .throttle_shift      (throttle_shift),
+        .throttle_release    (throttle_release),
+        .throttle_held       (throttle_held),
+        .throttle_engaged    (throttle_engaged),
         .rec_valid           (rec_valid),
         .rec_data            (rec_data),
         .rec_ready           (rec_ready),
@@ -113,6 +119,11 @@ module lane_ingress_tb #(
         .count_throttle_drop (count_throttle_drop)
     );
 
+    // Hold the engaged state as the register block does
+    always @(posedge mc_clk) begin
+        throttle_held <= rst_mc ? 1'b0 : throttle_engaged;
+    end
+
     // Delay synchronizer bits by a cycle at random
     // A bit whose input changed less than 300 ps before the edge may be
     // put back to its old value in the first stage, as a late-resolving flop
@@ -170,6 +181,12 @@ module lane_ingress_tb #(
     logic [6:0]  occupancy_seen [2];
     logic [6:0]  level_seen;
     logic [2:0]  shift_seen;
+    logic [6:0]  release_seen;
+    logic        held_model = 1'b0;
+    logic        engaged_model;
+    logic        engaged_seen = 1'b0;
+    int          occupancy_fixed = -1;
+    longint      engaged_edges = 0;
     longint      records_sent = 0;
     longint      records_out = 0;
     longint      drops_seen = 0;
@@ -221,7 +238,7 @@ module lane_ingress_tb #(
 
     always @(negedge mc_clk) begin
         rec_ready       <= ($urandom_range(99) < 85);
-        sched_occupancy <= 7'($urandom_range(127));
+        sched_occupancy <= (occupancy_fixed >= 0) ? 7'(occupancy_fixed) : 7'($urandom_range(127));
         if (enable_hold > 0) begin
             enable_hold--;
         end else if ($urandom_range(999) < 8) begin
@@ -233,8 +250,23 @@ module lane_ingress_tb #(
     // Check credits, throttle and records
     always @(posedge mc_clk) begin
         logic        drop_model;
+        logic        drop_release_1_0;
         logic [6:0]  mask;
         logic [47:0] head;
+
+        // Decide this edge from the values before it
+        // The occupancy register has no reset, so the decision is checked in every reset too.
+        engaged_model = (throttle_shift != 0)
+                        && (occupancy_seen[0] > throttle_level
+                            || (held_model && occupancy_seen[0] > throttle_release));
+        if (throttle_engaged !== engaged_model) begin
+            fail($sformatf("engaged %b, model %b (occupancy %0d, level %0d, release %0d, held %b, shift %0d)",
+                           throttle_engaged, engaged_model, occupancy_seen[0], throttle_level,
+                           throttle_release, held_model, throttle_shift));
+        end
+        if (engaged_model) begin
+            engaged_edges++;
+        end
         if (lane_credit) begin
             credits_seen++;
             if (fifo_model.size() == 0) begin
@@ -242,8 +274,13 @@ module lane_ingress_tb #(
             end else begin
                 head = fifo_model.pop_front();
                 mask = 7'((8'd1 << shift_seen) - 8'd1);
-                drop_model = (shift_seen != 0) && (occupancy_seen[1] > level_seen)
-                             && ((lfsr_model[6:0] & mask) != 0);
+                drop_model = engaged_seen && ((lfsr_model[6:0] & mask) != 0);
+                drop_release_1_0 = (shift_seen != 0) && (occupancy_seen[1] > level_seen)
+                                   && ((lfsr_model[6:0] & mask) != 0);
+                if (release_seen == level_seen && drop_model != drop_release_1_0) begin
+                    fail($sformatf("release level equal to the level, but the drop %b differs from release 1.0's %b",
+                                   drop_model, drop_release_1_0));
+                end
                 lfsr_model = {lfsr_model[14:0], lfsr_model[15] ^ lfsr_model[13] ^ lfsr_model[12] ^ lfsr_model[10]};
                 if (count_throttle_drop !== drop_model) begin
                     fail($sformatf("throttle drop %b, model %b", count_throttle_drop, drop_model));
@@ -303,6 +340,9 @@ module lane_ingress_tb #(
         occupancy_seen[0] = sched_occupancy;
         level_seen = throttle_level;
         shift_seen = throttle_shift;
+        release_seen = throttle_release;
+        engaged_seen = engaged_model;
+        held_model = rst_mc ? 1'b0 : engaged_model;
     end
 
     // Measure the clear
@@ -460,6 +500,36 @@ module lane_ingress_tb #(
         enable_hold = 0;
     endtask
 
+    // Step the occupancy through the release level cases
+    typedef struct {
+        int   occupancy;
+        int   shift;
+        logic engaged;
+    } engage_step_t;
+
+    task automatic engage_sequence();
+        engage_step_t steps [$];
+        steps = '{'{10, 3, 1'b0}, '{50, 3, 1'b1}, '{40, 3, 1'b1}, '{21, 3, 1'b1}, '{20, 3, 1'b0},
+                  '{30, 3, 1'b0}, '{41, 3, 1'b1}, '{35, 3, 1'b1}, '{35, 0, 1'b0}, '{35, 3, 1'b0},
+                  '{90, 0, 1'b0}, '{90, 2, 1'b1}, '{0, 2, 1'b0}};
+        throttle_level   = 7'd40;
+        throttle_release = 7'd20;
+        foreach (steps[i]) begin
+            occupancy_fixed = steps[i].occupancy;
+            throttle_shift  = 3'(steps[i].shift);
+            mc_cycles(4);
+            for (int edge_count = 0; edge_count < 20; edge_count++) begin
+                if (throttle_engaged !== steps[i].engaged) begin
+                    fail($sformatf("level 40, release 20, shift %0d, occupancy %0d: engaged %b, expected %b",
+                                   steps[i].shift, steps[i].occupancy, throttle_engaged, steps[i].engaged));
+                    break;
+                end
+                mc_cycles(1);
+            end
+        end
+        occupancy_fixed = -1;
+    endtask
+
     // Main sequence
     initial begin
         int kind;
@@ -484,23 +554,32 @@ module lane_ingress_tb #(
         $display("%0t: reset done, traffic starts", $time);
 
         // Check records and throttle without resets
-        throttle_level = 7'd40;
-        throttle_shift = 3'd0;
+        // A release level equal to the level is hysteresis 0, which must drop as release 1.0.
+        throttle_level   = 7'd40;
+        throttle_release = 7'd40;
+        throttle_shift   = 3'd0;
         mc_cycles(2000);
         throttle_shift = 3'd2;
         mc_cycles(3000);
-        throttle_shift = 3'd7;
-        throttle_level = 7'd100;
+        throttle_release = 7'd20;
+        mc_cycles(3000);
+        throttle_shift   = 3'd7;
+        throttle_level   = 7'd100;
+        throttle_release = 7'd100;
+        mc_cycles(3000);
+        throttle_release = 7'd0;
         mc_cycles(3000);
+        engage_sequence();
         drain("traffic");
-        $display("%0t: traffic done, %0d records sent, %0d out, %0d dropped by the throttle",
-                 $time, records_sent, records_out, drops_seen);
+        $display("%0t: traffic done, %0d records sent, %0d out, %0d dropped by the throttle, engaged at %0d edges",
+                 $time, records_sent, records_out, drops_seen, engaged_edges);
 
         // Reset in mid-traffic at swept offsets
         for (int trial = 0; trial < trials; trial++) begin
             kind = trial % 3;
             throttle_shift = 3'($urandom_range(7));
             throttle_level = 7'($urandom_range(127));
+            throttle_release = (trial % 4 == 0) ? throttle_level : 7'($urandom_range(throttle_level));
             send_percent = 50 + $urandom_range(50);
             mc_cycles(20 + $urandom_range(300));
             reset_trial(trial, kind);
