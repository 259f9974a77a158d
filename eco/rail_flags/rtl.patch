diff -ru a/rtl/alvinella_lnc.sv b/rtl/alvinella_lnc.sv
--- a/rtl/alvinella_lnc.sv
+++ b/rtl/alvinella_lnc.sv
@@ -185,6 +185,7 @@
     logic        aligned;
     logic [2:0]  skew;
     logic [4:0]  sticky;
+    logic [1:0]  railed;
 
     logic [19:0] pw_word_a;
     logic        pw_frame_a;
@@ -452,7 +453,8 @@
         .dint         (dint),
         .gain_acc     (gain_acc),
         .delay_acc    (delay_acc),
-        .adapting     (adapting)
+        .adapting     (adapting),
+        .railed       (railed)
     );
 
     // ------------------------------------------------------------------------
@@ -631,7 +633,7 @@
         .snap_armed     (snap_armed),
         .snap_capturing (snap_capturing),
         .snap_complete  (snap_complete),
-        .sticky         (sticky),
+        .sticky         ({railed, sticky}),
         .gain_acc       (gain_acc),
         .delay_acc      (delay_acc),
         .errors_a       (errors_a),
diff -ru a/rtl/cfg.sv b/rtl/cfg.sv
--- a/rtl/cfg.sv
+++ b/rtl/cfg.sv
@@ -71,7 +71,7 @@
     input  logic           snap_armed,
     input  logic           snap_capturing,
     input  logic           snap_complete,
-    input  logic [4:0]     sticky,
+    input  logic [6:0]     sticky,
     input  logic [23:0]    gain_acc,
     input  logic [23:0]    delay_acc,
     input  logic [335:0]   errors_a,
@@ -83,6 +83,7 @@
     // ------------------------------------------------------------------------
 
     localparam logic [9:0] WORD_ID            = 10'h000;
+    localparam logic [7:0] REVISION           = 8'd1;
     localparam logic [9:0] WORD_PARAMS        = 10'h001;
     localparam logic [9:0] WORD_CONTROL       = 10'h002;
     localparam logic [9:0] WORD_LMS_CFG       = 10'h003;
@@ -543,7 +544,7 @@
         read_value = '0;
         case (read_word)
             WORD_ID:            read_value = BLOCK_ID;
-            WORD_PARAMS:        read_value = {16'd0, 8'(CW), 8'(N_TAPS)};
+            WORD_PARAMS:        read_value = {8'd0, REVISION, 8'(CW), 8'(N_TAPS)};
             WORD_CONTROL:       read_value = {28'd0, control};
             WORD_LMS_CFG:       read_value = {11'd0, lms_cfg};
             WORD_NCO_FCW:       read_value = nco_fcw;
@@ -552,7 +553,7 @@
             WORD_SCRATCH:       read_value = scratch;
             WORD_STATUS:        read_value = {20'd0, skew, snap_complete, snap_capturing, snap_armed,
                                               swap_pending, active_set, adapting, aligned, lock_b, lock_a};
-            WORD_STICKY:        read_value = {27'd0, sticky};
+            WORD_STICKY:        read_value = {25'd0, sticky};
             WORD_GAIN:          read_value = {8'd0, gain_acc};
             WORD_DELAY:         read_value = {8'd0, delay_acc};
             WORD_COEF_DATA0:    read_value = staging_load ? coef_rdata[31:0] : staging[31:0];
diff -ru a/rtl/lms.sv b/rtl/lms.sv
--- a/rtl/lms.sv
+++ b/rtl/lms.sv
@@ -24,7 +24,8 @@
   output logic [4:0]         dint,
   output logic [23:0]        gain_acc,
   output logic [23:0]        delay_acc,
-  output logic               adapting
+  output logic               adapting,
+  output logic [1:0]         railed
 );
 
   // ==========================================================================
@@ -33,6 +34,7 @@
 
   localparam logic [3:0]  OP_LOAD_GAIN  = 4'd6;
   localparam logic [3:0]  OP_LOAD_DELAY = 4'd7;
+  localparam logic [3:0]  OP_STICKY_CLEAR = 4'd8;
   localparam logic [4:0]  FLUSH_CYCLES  = 5'd24;
   localparam logic [23:0] ACC_RESET     = 24'h400000;
   localparam logic [23:0] DMAX          = 24'h87FFFF;
@@ -264,10 +266,20 @@
   assign gain_sum = $signed({2'b00, gain_acc}) + 26'(step_g);
   assign delay_sum = $signed({2'b00, delay_acc}) - 26'(step_d);
 
+  logic gain_low;
+  logic gain_high;
+  logic delay_low;
+  logic delay_high;
+
+  assign gain_low = gain_sum[25];
+  assign gain_high = gain_sum[24];
+  assign delay_low = delay_sum[25];
+  assign delay_high = delay_above(delay_sum[24:19]);
+
   always_comb begin
-    if (gain_sum[25]) begin
+    if (gain_low) begin
       gain_next = 24'h000000;
-    end else if (gain_sum[24]) begin
+    end else if (gain_high) begin
       gain_next = 24'hFFFFFF;
     end else begin
       gain_next = gain_sum[23:0];
@@ -275,9 +287,9 @@
   end
 
   always_comb begin
-    if (delay_sum[25]) begin
+    if (delay_low) begin
       delay_next = 24'h000000;
-    end else if (delay_above(delay_sum[24:19])) begin
+    end else if (delay_high) begin
       delay_next = DMAX;
     end else begin
       delay_next = delay_sum[23:0];
@@ -304,6 +316,28 @@
     end
   end
 
+  // ==========================================================================
+  // Rail flags
+  // ==========================================================================
+  // Each flag records an update that the saturation or the clamp limited.
+  // A load replaces the update, so it sets nothing. A set wins over a clear
+  // in the same cycle.
+
+  logic [1:0] rail_events;
+  logic [1:0] rail_clear;
+
+  assign rail_events = {adapt && !load_delay && (delay_low || delay_high),
+                        adapt && !load_gain && (gain_low || gain_high)};
+  assign rail_clear = (req_valid && req_op == OP_STICKY_CLEAR) ? req_wdata[6:5] : 2'b00;
+
+  always_ff @(posedge clk) begin
+    if (rst_leaf) begin
+      railed <= '0;
+    end else begin
+      railed <= (railed & ~rail_clear) | rail_events;
+    end
+  end
+
   // ==========================================================================
   // Integer register and phase address
   // ==========================================================================
