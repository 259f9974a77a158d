--- a/rtl/lane_align.sv
+++ b/rtl/lane_align.sv
@@ -7,6 +7,7 @@
   input  logic        clk,
   input  logic        rst,
   output logic        rst_state,
+  output logic        read_restart,
 
   input  logic        rst_fclk_a_n,
   input  logic [4:0]  wr_gray_a,
@@ -78,6 +79,7 @@
   logic [LANES-1:0]     idle_wait;
   logic                 read_reset;
   logic                 restart;
+  logic [1:0]           restart_last;
 
   logic [20:0]          rd_data [LANES];
   logic [4:0]           wr_bin_sync [LANES];
@@ -187,6 +189,19 @@
   assign restart    = read_reset | (|events);
 
   // ==========================================================================
+  // Restart indication for the write sides
+  // ==========================================================================
+
+  // A restart moves each Gray read pointer by several codes in one cycle, so
+  // the write sides ignore their full compare while this is high. It stays
+  // high for three cycles after the last restart, which covers the pointer
+  // synchronizer and the registered compare of either lane.
+  always_ff @(posedge clk) begin
+    restart_last <= {restart_last[0], restart};
+    read_restart <= restart | (|restart_last);
+  end
+
+  // ==========================================================================
   // Read pointers and pops
   // ==========================================================================
 
--- a/rtl/lane_capture.sv
+++ b/rtl/lane_capture.sv
@@ -12,6 +12,7 @@
   input  logic        adc_frame,
   input  logic [4:0]  rd_gray,
   input  logic [3:0]  rd_addr,
+  input  logic        read_restart,
   output logic [4:0]  wr_gray,
   output logic        wr_idle,
   output logic        overflow,
@@ -28,6 +29,8 @@
   logic        core_rst_sync;
   logic        rst_leaf;
   logic        full;
+  logic        full_seen;
+  logic        read_restart_sync;
 
   // ==========================================================================
   // Capture at the pins
@@ -104,13 +107,29 @@
     .q   (rd_gray_sync)
   );
 
+  sync_2ff #(
+    .WIDTH (1)
+  ) restart_sync (
+    .clk (fclk),
+    .d   (read_restart),
+    .q   (read_restart_sync)
+  );
+
   // Full when the pointers differ only in their two top Gray bits
   assign full = (wr_gray == {~rd_gray_sync[4:3], rd_gray_sync[2:0]});
 
+  // The compare is registered once more, so that the synchronized restart
+  // is high whenever the compare used a read pointer taken in mid-jump.
+  always_ff @(posedge fclk) begin
+    full_seen <= full;
+  end
+
   always_ff @(posedge fclk) begin
     if (rst_leaf) begin
       overflow <= 1'b0;
-    end else if (full) begin
+    end else if (read_restart_sync) begin
+      overflow <= 1'b0;
+    end else if (full_seen) begin
       overflow <= 1'b1;
     end
   end
--- a/rtl/alvinella_lnc.sv
+++ b/rtl/alvinella_lnc.sv
@@ -157,6 +157,7 @@
     // ------------------------------------------------------------------------
 
     logic        lane_rst_state;
+    logic        read_restart;
 
     logic [4:0]  wr_gray_a;
     logic        wr_idle_a;
@@ -203,39 +204,42 @@
     logic [335:0] errors_b;
 
     lane_capture u_lane_capture_a (
-        .fclk      (fclk_a),
-        .rst       (fclk_a_rst),
-        .core_rst  (lane_rst_state),
-        .scan_en   (scan_en),
-        .adc_data  (adc_a_data),
-        .adc_frame (adc_a_frame),
-        .rd_gray   (rd_gray_a),
-        .rd_addr   (rd_addr_a),
-        .wr_gray   (wr_gray_a),
-        .wr_idle   (wr_idle_a),
-        .overflow  (overflow_a),
-        .rd_data   (rd_data_a)
+        .fclk         (fclk_a),
+        .rst          (fclk_a_rst),
+        .core_rst     (lane_rst_state),
+        .scan_en      (scan_en),
+        .adc_data     (adc_a_data),
+        .adc_frame    (adc_a_frame),
+        .rd_gray      (rd_gray_a),
+        .rd_addr      (rd_addr_a),
+        .read_restart (read_restart),
+        .wr_gray      (wr_gray_a),
+        .wr_idle      (wr_idle_a),
+        .overflow     (overflow_a),
+        .rd_data      (rd_data_a)
     );
 
     lane_capture u_lane_capture_b (
-        .fclk      (fclk_b),
-        .rst       (fclk_b_rst),
-        .core_rst  (lane_rst_state),
-        .scan_en   (scan_en),
-        .adc_data  (adc_b_data),
-        .adc_frame (adc_b_frame),
-        .rd_gray   (rd_gray_b),
-        .rd_addr   (rd_addr_b),
-        .wr_gray   (wr_gray_b),
-        .wr_idle   (wr_idle_b),
-        .overflow  (overflow_b),
-        .rd_data   (rd_data_b)
+        .fclk         (fclk_b),
+        .rst          (fclk_b_rst),
+        .core_rst     (lane_rst_state),
+        .scan_en      (scan_en),
+        .adc_data     (adc_b_data),
+        .adc_frame    (adc_b_frame),
+        .rd_gray      (rd_gray_b),
+        .rd_addr      (rd_addr_b),
+        .read_restart (read_restart),
+        .wr_gray      (wr_gray_b),
+        .wr_idle      (wr_idle_b),
+        .overflow     (overflow_b),
+        .rd_data      (rd_data_b)
     );
 
     lane_align u_lane_align (
         .clk            (clk_core),
         .rst            (core_rst),
         .rst_state      (lane_rst_state),
+        .read_restart   (read_restart),
 
         .rst_fclk_a_n   (rst_fclk_a_n),
         .wr_gray_a      (wr_gray_a),
