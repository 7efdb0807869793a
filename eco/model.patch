diff --git a/model/creek_mse_model.sv b/model/creek_mse_model.sv
index 495a88f..40e1d09 100644
--- a/model/creek_mse_model.sv
+++ b/model/creek_mse_model.sv
@@ -178,6 +178,132 @@ package creek_mse_model;
     endfunction
   endclass
 
+  // THROTTLE fields: level [6:0], shift [10:8], hysteresis [22:16]
+  localparam logic [31:0] THROTTLE_FIELDS = 32'h007F_077F;
+
+  function automatic logic [31:0] throttle_word(int unsigned level, int unsigned shift, int unsigned hysteresis);
+    return {9'b0, 7'(hysteresis), 5'b0, 3'(shift), 1'b0, 7'(level)};
+  endfunction
+
+  // Release level, 0 when the hysteresis reaches the level
+  function automatic int unsigned release_level(int unsigned level, int unsigned hysteresis);
+    return hysteresis < level ? level - hysteresis : 0;
+  endfunction
+
+  // Engaged state after one mc_clk edge, from the registered occupancy and the state before it
+  // A shift of 0 releases the throttle, so a later shift engages it only above the level.
+  function automatic bit throttle_engaged(bit engaged, int unsigned occupancy, int unsigned level,
+                                          int unsigned shift, int unsigned hysteresis);
+    return shift != 0 && (occupancy > level || (engaged && occupancy > release_level(level, hysteresis)));
+  endfunction
+
+  // Settings carried by one THROTTLE transfer
+  typedef struct packed {
+    logic [6:0] level;
+    logic [2:0] shift;
+    logic [6:0] hysteresis;
+  } throttle_setting_t;
+
+  function automatic throttle_setting_t throttle_setting(int unsigned level, int unsigned shift,
+                                                         int unsigned hysteresis);
+    throttle_setting_t setting;
+    setting.level = 7'(level);
+    setting.shift = 3'(shift);
+    setting.hysteresis = 7'(hysteresis);
+    return setting;
+  endfunction
+
+  // Edges after the mc_rst_n pin rises in which the engaged flop may still be held in reset
+  localparam int unsigned ENGAGED_RESET_EDGES = 6;
+
+  // Engaged state of the throttle, one for both lanes
+  // The bench knows the mc-side copies only up to a transfer in flight, and the engaged flop only up
+  // to its reset release, so the model keeps every setting the copies may hold and both states
+  // wherever either is possible. A read is certain only where all of them agree.
+  class throttle_engage;
+    throttle_setting_t settings [$];
+    throttle_setting_t programmed;
+    bit may_engaged;
+    bit may_released;
+    bit in_reset;
+    bit replay_pending;
+    int unsigned reset_edges;
+
+    function new();
+      programmed = throttle_setting(0, 0, 0);
+      reset_asserted();
+    endfunction
+
+    // Step one mc_clk edge with the registered occupancy
+    function void step(int unsigned occupancy);
+      bit engaged_next;
+      bit released_next;
+      if (in_reset) begin
+        may_engaged = 0;
+        may_released = 1;
+        return;
+      end
+      engaged_next = 0;
+      released_next = reset_edges != 0;
+      foreach (settings[i]) begin
+        for (int state = 0; state < 2; state++) begin
+          if ((state == 0 && may_released) || (state == 1 && may_engaged)) begin
+            if (throttle_engaged(1'(state), occupancy, settings[i].level, settings[i].shift,
+                                 settings[i].hysteresis)) engaged_next = 1;
+            else released_next = 1;
+          end
+        end
+      end
+      may_engaged = engaged_next;
+      may_released = released_next;
+      if (reset_edges != 0) reset_edges--;
+    endfunction
+
+    // Shifts the mc-side copies may hold, one bit per value
+    function logic [7:0] shift_mask();
+      logic [7:0] mask;
+      mask = '0;
+      foreach (settings[i]) mask[settings[i].shift] = 1'b1;
+      return mask;
+    endfunction
+
+    // A THROTTLE write on its way to the mc side
+    function void write(throttle_setting_t setting);
+      programmed = setting;
+      settings.push_back(setting);
+    endfunction
+
+    // The write has reached the mc side, behind any replay before it
+    function void settle();
+      settings = {programmed};
+      replay_pending = 0;
+    endfunction
+
+    // mc_rst_n clears the state and the copies until the replay
+    function void reset_asserted();
+      in_reset = 1;
+      replay_pending = 0;
+      reset_edges = 0;
+      may_engaged = 0;
+      may_released = 1;
+      settings = {throttle_setting(0, 0, 0)};
+    endfunction
+
+    function void reset_released(throttle_setting_t replayed);
+      programmed = replayed;
+      settings = {throttle_setting(0, 0, 0), replayed};
+      in_reset = 0;
+      replay_pending = 1;
+      reset_edges = ENGAGED_RESET_EDGES;
+    endfunction
+
+    // The replay has landed, seen by the replayed enable or a read, since both cross with THROTTLE
+    function void replayed();
+      if (replay_pending && settings.size() > 1) void'(settings.pop_front());
+      replay_pending = 0;
+    endfunction
+  endclass
+
   // Per-lane throttle LFSR
   class throttle_lfsr;
     logic [15:0] state;
@@ -192,7 +318,7 @@ package creek_mse_model;
       state = LFSR_SEED[lane];
     endfunction
 
-    // Whether a read now would be dropped when the occupancy is above the level
+    // Whether a read now would be dropped while the throttle is engaged
     function bit low_bits_set(int unsigned shift);
       return (state & 16'((32'd1 << shift) - 1)) != 0;
     endfunction
@@ -201,10 +327,10 @@ package creek_mse_model;
       state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
     endfunction
 
-    // Decide one record read, then advance
-    function bit read_passes(int unsigned shift, int unsigned level, int unsigned occupancy);
+    // Decide one record read at an edge where the throttle is engaged or not, then advance
+    function bit read_passes(int unsigned shift, bit engaged);
       bit pass;
-      pass = !(shift != 0 && occupancy > level && low_bits_set(shift));
+      pass = !(shift != 0 && engaged && low_bits_set(shift));
       advance();
       return pass;
     endfunction
