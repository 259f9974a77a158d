diff -ruN a/tb/alvinella_lnc_tb.sv b/tb/alvinella_lnc_tb.sv
--- a/tb/alvinella_lnc_tb.sv
+++ b/tb/alvinella_lnc_tb.sv
@@ -70,7 +70,7 @@
   localparam logic [31:0] STICKY_RAILS      = 32'h60;
 
   // every case file is read from the patched copy
-  localparam string CASES_DIR = "build/eco/hold_on_rail/tests/cases/";
+  localparam string CASES_DIR = "build/eco/restart_mask/tests/cases/";
 
   // Lane A steady at 8 and lane B at zero give r = s = 128 for every sample,
   // so with k = 0 lpr = lps = 16384 after one update and every update adds
@@ -4095,6 +4095,31 @@
       rd(REG_STICKY, data);
       if (data[3] != 1'b0) fail($sformatf("STICKY 0x%02h after clearing bit 3", data));
 
+      // A second overflow of lane A is reported too, since the restart after
+      // the first one clears the overflow flag of its write side.
+      fclk_burst[0] = 16;
+      core_wait(40);
+      rd(REG_STICKY, data);
+      if (data[3] != 1'b1) fail($sformatf("second overflow of lane A: STICKY 0x%02h has no FIFO error", data));
+      wait_aligned("relock after the second FIFO overflow");
+      wr(REG_STICKY, 32'h08);
+      rd(REG_STICKY, data);
+      if (data[3] != 1'b0) fail($sformatf("STICKY 0x%02h after clearing bit 3", data));
+
+      // FIFO overflow of lane B after a reset of lane A alone
+      lane_reset(0, FCLK_RESET_MIN, lane_base[0]);
+      core_wait(FCLK_RESET_MIN + 4);
+      wait_aligned("relock after lane A reset");
+      wr(REG_STICKY, 32'h1F);
+      fclk_burst[1] = 16;
+      core_wait(40);
+      rd(REG_STICKY, data);
+      if (data[4] != 1'b1) fail($sformatf("lane B clock at twice the rate after a lane A reset: STICKY 0x%02h has no FIFO error", data));
+      wait_aligned("relock after FIFO overflow of lane B");
+      wr(REG_STICKY, 32'h10);
+      rd(REG_STICKY, data);
+      if (data[4] != 1'b0) fail($sformatf("STICKY 0x%02h after clearing bit 4", data));
+
       // adapting flag follows both freezes
       wr(REG_CONTROL, 32'h0);
       freeze_level = 1'b0;
