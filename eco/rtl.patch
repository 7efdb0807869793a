diff --git a/rtl/creek_mse.sv b/rtl/creek_mse.sv
index ab39b40..cbaeef2 100644
--- a/rtl/creek_mse.sv
+++ b/rtl/creek_mse.sv
@@ -157,6 +157,10 @@ module creek_mse #(
     logic        read_enable;
     logic [6:0]  throttle_level;
     logic [2:0]  throttle_shift;
+    logic [6:0]  throttle_release;
+    logic        throttle_held;
+    logic        throttle_engaged;
+    logic        lane1_throttle_engaged;
     logic [35:0] region_base;
     logic [4:0]  region_size;
     logic        ecc_inject_request;
@@ -213,6 +217,9 @@ module creek_mse #(
         .sched_occupancy     (sched_occupancy),
         .throttle_level      (throttle_level),
         .throttle_shift      (throttle_shift),
+        .throttle_release    (throttle_release),
+        .throttle_held       (throttle_held),
+        .throttle_engaged    (throttle_engaged),
         .credit              (lane0_credit),
         .rec_valid           (lane0_rec_valid),
         .rec_data            (lane0_rec_data),
@@ -237,6 +244,9 @@ module creek_mse #(
         .sched_occupancy     (sched_occupancy),
         .throttle_level      (throttle_level),
         .throttle_shift      (throttle_shift),
+        .throttle_release    (throttle_release),
+        .throttle_held       (throttle_held),
+        .throttle_engaged    (lane1_throttle_engaged),
         .credit              (lane1_credit),
         .rec_valid           (lane1_rec_valid),
         .rec_data            (lane1_rec_data),
@@ -479,6 +489,9 @@ module creek_mse #(
         .read_enable             (read_enable),
         .throttle_level          (throttle_level),
         .throttle_shift          (throttle_shift),
+        .throttle_release        (throttle_release),
+        .throttle_held           (throttle_held),
+        .throttle_engaged        (throttle_engaged),
         .region_base             (region_base),
         .region_size             (region_size),
         .ecc_inject_request      (ecc_inject_request),
diff --git a/rtl/ctrl_ahb.sv b/rtl/ctrl_ahb.sv
index 3b88974..b90dcdd 100644
--- a/rtl/ctrl_ahb.sv
+++ b/rtl/ctrl_ahb.sv
@@ -26,6 +26,7 @@ module ctrl_ahb (
     output logic        host_enable,
     output logic [6:0]  host_throttle_level,
     output logic [2:0]  host_throttle_shift,
+    output logic [6:0]  host_throttle_hysteresis,
     output logic [35:0] host_region_base,
     output logic [4:0]  host_region_size,
     output logic [2:0]  host_region_load,
@@ -78,6 +79,7 @@ module ctrl_ahb (
     logic        ecc_written_q;
     logic [6:0]  throttle_level_q;
     logic [2:0]  throttle_shift_q;
+    logic [6:0]  throttle_hysteresis_q;
     logic [35:0] region_base_q;
     logic [4:0]  region_size_q;
     logic [5:0]  ecc_bit_a_q;
@@ -113,6 +115,7 @@ module ctrl_ahb (
     logic        enable_read;
     logic [6:0]  throttle_level_read;
     logic [2:0]  throttle_shift_read;
+    logic [6:0]  throttle_hysteresis_read;
     logic [35:0] region_base_read;
     logic [4:0]  region_size_read;
     logic [5:0]  ecc_bit_a_read;
@@ -178,6 +181,7 @@ module ctrl_ahb (
                 INDEX_THROTTLE: begin
                     throttle_level_q <= hwdata[6:0];
                     throttle_shift_q <= hwdata[10:8];
+                    throttle_hysteresis_q <= hwdata[22:16];
                 end
                 INDEX_BASE_LO: begin
                     region_base_q[31:0] <= hwdata;
@@ -347,6 +351,7 @@ module ctrl_ahb (
     assign enable_read         = ctrl_written_q & enable_q;
     assign throttle_level_read = throttle_written_q ? throttle_level_q : 7'd0;
     assign throttle_shift_read = throttle_written_q ? throttle_shift_q : 3'd0;
+    assign throttle_hysteresis_read = throttle_written_q ? throttle_hysteresis_q : 7'd0;
     assign region_base_read    = {region_written_q[1] ? region_base_q[35:32] : 4'd0,
                                   region_written_q[0] ? region_base_q[31:0] : 32'd0};
     assign region_size_read    = region_written_q[2] ? region_size_q : 5'd24;
@@ -360,7 +365,7 @@ module ctrl_ahb (
             INDEX_ID:         hrdata = ID_VALUE;
             INDEX_CTRL:       hrdata = {31'd0, enable_read};
             INDEX_STATUS:     hrdata = status;
-            INDEX_THROTTLE:   hrdata = {21'd0, throttle_shift_read, 1'b0, throttle_level_read};
+            INDEX_THROTTLE:   hrdata = {9'd0, throttle_hysteresis_read, 5'd0, throttle_shift_read, 1'b0, throttle_level_read};
             INDEX_BASE_LO:    hrdata = region_base_read[31:0];
             INDEX_BASE_HI:    hrdata = {28'd0, region_base_read[35:32]};
             INDEX_SIZE:       hrdata = {27'd0, region_size_read};
@@ -386,6 +391,7 @@ module ctrl_ahb (
     assign host_enable         = sent_ctrl_q & enable_q;
     assign host_throttle_level = sent_throttle_q ? throttle_level_q : 7'd0;
     assign host_throttle_shift = sent_throttle_q ? throttle_shift_q : 3'd0;
+    assign host_throttle_hysteresis = sent_throttle_q ? throttle_hysteresis_q : 7'd0;
     assign host_region_base    = region_base_q;
     assign host_region_size    = region_size_q;
     assign host_region_load    = sent_region_q;
diff --git a/rtl/ctrl_mc_regs.sv b/rtl/ctrl_mc_regs.sv
index aa9a736..d691656 100644
--- a/rtl/ctrl_mc_regs.sv
+++ b/rtl/ctrl_mc_regs.sv
@@ -12,6 +12,7 @@ module ctrl_mc_regs (
     input  logic        host_enable,
     input  logic [6:0]  host_throttle_level,
     input  logic [2:0]  host_throttle_shift,
+    input  logic [6:0]  host_throttle_hysteresis,
     input  logic [35:0] host_region_base,
     input  logic [4:0]  host_region_size,
     input  logic [2:0]  host_region_load,
@@ -22,6 +23,7 @@ module ctrl_mc_regs (
     input  logic        sweep_busy,
     input  logic        flush_busy,
     input  logic        ecc_inject_done,
+    input  logic        throttle_engaged,
     output logic        flush_start,
     output logic        enable,
     output logic        sweep_busy_seen,
@@ -29,6 +31,8 @@ module ctrl_mc_regs (
     output logic        read_enable,
     output logic [6:0]  throttle_level,
     output logic [2:0]  throttle_shift,
+    output logic [6:0]  throttle_release,
+    output logic        throttle_held,
     output logic [35:0] region_base,
     output logic [4:0]  region_size,
     output logic        ecc_inject_request,
@@ -45,6 +49,9 @@ module ctrl_mc_regs (
     logic        ecc_pending_q;
     logic [6:0]  throttle_level_q;
     logic [2:0]  throttle_shift_q;
+    logic [6:0]  release_next;
+    logic [6:0]  throttle_release_q;
+    logic        throttle_held_q;
     logic [35:0] region_base_q;
     logic [4:0]  region_size_q;
     logic [5:0]  ecc_bit_a_q;
@@ -88,6 +95,11 @@ module ctrl_mc_regs (
     end
 
     // Load the copies
+    // The release level is worked out from the hclk side's level and
+    // hysteresis, which the transfer holds steady, so that the lanes compare
+    // the occupancy with a register rather than with a subtraction.
+    assign release_next = (host_throttle_hysteresis < host_throttle_level) ? host_throttle_level - host_throttle_hysteresis : 7'd0;
+
     // Each region register loads only when the hclk side has it as written
     // since hresetn, so lines that leave after an hresetn keep the region
     // that software wrote before it until software writes it again.
@@ -95,11 +107,13 @@ module ctrl_mc_regs (
         if (rst_mc) begin
             throttle_level_q <= '0;
             throttle_shift_q <= '0;
+            throttle_release_q <= '0;
             region_base_q    <= '0;
             region_size_q    <= 5'd24;
         end else if (load) begin
             throttle_level_q <= host_throttle_level;
             throttle_shift_q <= host_throttle_shift;
+            throttle_release_q <= release_next;
             if (host_region_load[0]) begin
                 region_base_q[31:0] <= host_region_base[31:0];
             end
@@ -120,12 +134,24 @@ module ctrl_mc_regs (
         end
     end
 
+    // Hold the throttle's engaged state
+    // Lane 0 decides it, from its own copy of the occupancy, for both lanes.
+    always_ff @(posedge mc_clk) begin
+        if (rst_mc) begin
+            throttle_held_q <= 1'b0;
+        end else begin
+            throttle_held_q <= throttle_engaged;
+        end
+    end
+
     assign enable             = enable_q;
     assign sweep_busy_seen    = sweep_busy_q;
     assign ecc_pending        = ecc_pending_q;
     assign read_enable        = enable_q & !sweep_busy_q & !flush_busy;
     assign throttle_level     = throttle_level_q;
     assign throttle_shift     = throttle_shift_q;
+    assign throttle_release   = throttle_release_q;
+    assign throttle_held      = throttle_held_q;
     assign region_base        = region_base_q;
     assign region_size        = region_size_q;
     assign ecc_inject_request = ecc_request_q;
diff --git a/rtl/ctrl_regs.sv b/rtl/ctrl_regs.sv
index b98b16c..2978f04 100644
--- a/rtl/ctrl_regs.sv
+++ b/rtl/ctrl_regs.sv
@@ -21,6 +21,9 @@ module ctrl_regs (
     output logic        read_enable,
     output logic [6:0]  throttle_level,
     output logic [2:0]  throttle_shift,
+    output logic [6:0]  throttle_release,
+    output logic        throttle_held,
+    input  logic        throttle_engaged,
     output logic [35:0] region_base,
     output logic [4:0]  region_size,
     output logic        ecc_inject_request,
@@ -62,6 +65,7 @@ module ctrl_regs (
     logic        host_enable;
     logic [6:0]  host_throttle_level;
     logic [2:0]  host_throttle_shift;
+    logic [6:0]  host_throttle_hysteresis;
     logic [35:0] host_region_base;
     logic [4:0]  host_region_size;
     logic [2:0]  host_region_load;
@@ -107,6 +111,7 @@ module ctrl_regs (
         .host_enable         (host_enable),
         .host_throttle_level (host_throttle_level),
         .host_throttle_shift (host_throttle_shift),
+        .host_throttle_hysteresis (host_throttle_hysteresis),
         .host_region_base    (host_region_base),
         .host_region_size    (host_region_size),
         .host_region_load    (host_region_load),
@@ -149,6 +154,7 @@ module ctrl_regs (
         .host_enable         (host_enable),
         .host_throttle_level (host_throttle_level),
         .host_throttle_shift (host_throttle_shift),
+        .host_throttle_hysteresis (host_throttle_hysteresis),
         .host_region_base    (host_region_base),
         .host_region_size    (host_region_size),
         .host_region_load    (host_region_load),
@@ -166,6 +172,9 @@ module ctrl_regs (
         .read_enable         (read_enable),
         .throttle_level      (throttle_level),
         .throttle_shift      (throttle_shift),
+        .throttle_release    (throttle_release),
+        .throttle_held       (throttle_held),
+        .throttle_engaged    (throttle_engaged),
         .region_base         (region_base),
         .region_size         (region_size),
         .ecc_inject_request  (ecc_inject_request),
diff --git a/rtl/lane_ingress.sv b/rtl/lane_ingress.sv
index e2c74ca..ca91171 100644
--- a/rtl/lane_ingress.sv
+++ b/rtl/lane_ingress.sv
@@ -16,6 +16,9 @@ module lane_ingress #(
     input  logic        read_enable,
     input  logic [6:0]  throttle_level,
     input  logic [2:0]  throttle_shift,
+    input  logic [6:0]  throttle_release,
+    input  logic        throttle_held,
+    output logic        throttle_engaged,
     output logic        rec_valid,
     output logic [47:0] rec_data,
     input  logic        rec_ready,
@@ -67,6 +70,7 @@ module lane_ingress #(
     logic        not_empty;
     logic        read;
     logic        drop;
+    logic        engaged;
     logic [6:0]  occupancy_q;
     logic [6:0]  shift_mask;
     logic [15:0] lfsr_q;
@@ -237,9 +241,16 @@ module lane_ingress #(
         occupancy_q <= sched_occupancy;
     end
 
+    // Engage above the level, release at or below the release level
+    // A shift of 0 turns the throttle off, so it also releases the engaged
+    // state, and a reset's zero copies never leave it engaged for the replay.
+    assign engaged          = (throttle_shift != 3'd0)
+                            & ((occupancy_q > throttle_level) | (throttle_held & (occupancy_q > throttle_release)));
+    assign throttle_engaged = engaged;
+
     // Throttle on the LFSR
     assign shift_mask    = 7'((8'd1 << throttle_shift) - 8'd1);
-    assign drop          = (throttle_shift != 3'd0) & (occupancy_q > throttle_level) & ((lfsr_q[6:0] & shift_mask) != 7'd0);
+    assign drop          = engaged & ((lfsr_q[6:0] & shift_mask) != 7'd0);
     assign lfsr_feedback = lfsr_q[15] ^ lfsr_q[13] ^ lfsr_q[12] ^ lfsr_q[10];
 
     always_ff @(posedge mc_clk) begin
