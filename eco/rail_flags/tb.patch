diff -ruN a/tb/alvinella_lnc_tb.sv b/tb/alvinella_lnc_tb.sv
--- a/tb/alvinella_lnc_tb.sv
+++ b/tb/alvinella_lnc_tb.sv
@@ -62,6 +62,14 @@
   localparam logic [31:0] LMS_CFG_RESET = 32'h000C0C04;
   localparam logic [31:0] ACC_RESET     = 32'h00400000;
   localparam logic [31:0] DELAY_MAX     = 32'h0087FFFF;
+  localparam logic [7:0]  REVISION      = 8'd1;
+
+  localparam logic [31:0] STICKY_GAIN_RAIL  = 32'h20;
+  localparam logic [31:0] STICKY_DELAY_RAIL = 32'h40;
+  localparam logic [31:0] STICKY_RAILS      = 32'h60;
+
+  // every case file is read from the patched copy
+  localparam string CASES_DIR = "build/eco/rail_flags/tests/cases/";
 
   localparam int CORE_RESET_MIN = 16;
   localparam int CFG_RESET_MIN  = 8;
@@ -224,6 +232,12 @@
   // east inputs
   longint strobe_at = NEVER;
   bit     freeze_level = 1'b0;
+  longint freeze_gap_at = NEVER;
+
+  // rail flag reads against the model
+  int     rail_side = 0;
+  longint rail_word_zero = 0;
+  bit     rail_watch_done = 1'b1;
 
   // case data
   logic [31:0]  params [0:15];
@@ -256,6 +270,7 @@
   longint last_wr_edge = 0;
   longint last_rd_edge = 0;
   int     write_accept_wait = 0;
+  int     read_accept_wait = 0;
   int          wr_request = 0;
   int          wr_done = 0;
   logic [11:0] wr_request_address = '0;
@@ -426,7 +441,7 @@
     next_edge = core_cycle + 1;
     rst_core_n = !(next_edge >= core_low_start && next_edge < core_low_end);
     east_frame_strobe = (next_edge == strobe_at);
-    east_lms_freeze = freeze_level;
+    east_lms_freeze = freeze_level && next_edge != freeze_gap_at;
   end
 
   // cfg reset, set for the next cfg edge
@@ -965,6 +980,7 @@
       end
       hs_edge = cfg_cycle;
       last_rd_edge = cfg_cycle;
+      read_accept_wait = waited - 1;
       s_axi_arvalid = 1'b0;
       s_axi_rready = (rready_delay == 0);
       taken = 1'b0;
@@ -1085,6 +1101,14 @@
       end
     endtask
 
+    // issued so that the handshake falls on cfg edge target if nothing else is in flight
+    static task automatic read_at(input logic [11:0] address, input longint target, output int result,
+                                  output logic [31:0] data, output longint hs_edge);
+      cfg_wait(1);
+      while (cfg_cycle + 1 + read_accept_wait < target) cfg_wait(1);
+      axi_read_h(address, result, data, hs_edge);
+    endtask
+
     static task automatic read_status(output logic [31:0] status);
       rd(REG_STATUS, status);
     endtask
@@ -1112,9 +1136,12 @@
         fail($sformatf("PARAMS 0x%08h: N_TAPS %0d outside 6 to 10", value, n_taps));
         n_taps = 8;
       end
-      if (coef_width != ((128 / n_taps) > 16 ? 16 : (128 / n_taps)) || value[31:16] != 0) begin
+      if (coef_width != ((128 / n_taps) > 16 ? 16 : (128 / n_taps))) begin
         fail($sformatf("PARAMS 0x%08h: CW does not match N_TAPS %0d", value, n_taps));
       end
+      if (value[31:16] != {8'd0, REVISION}) begin
+        fail($sformatf("PARAMS 0x%08h: revision field is not %0d", value, REVISION));
+      end
       coef_width = (128 / n_taps) > 16 ? 16 : (128 / n_taps);
       coef_frac = coef_width - 2;
     endtask
@@ -1386,7 +1413,7 @@
       logic [31:0] value;
       rd_check(REG_ID, ID_VALUE, 32'hFFFFFFFF, what);
       rd(REG_PARAMS, value);
-      if (value != {16'd0, 8'(coef_width), 8'(n_taps)}) begin
+      if (value != {8'd0, REVISION, 8'(coef_width), 8'(n_taps)}) begin
         fail($sformatf("%s: PARAMS 0x%08h", what, value));
       end
       rd_check(REG_CONTROL, 32'h0, 32'hFFFFFFFF, what);
@@ -1546,7 +1573,7 @@
 
     static task automatic load_case(input string name, output bit ok);
       string dir;
-      dir = {"tests/cases/", name, "/"};
+      dir = {CASES_DIR, name, "/"};
       ok = 1'b0;
       if (!file_exists({dir, "params.hex"})) begin
         fail($sformatf("case %s is missing (%sparams.hex)", name, dir));
@@ -1584,7 +1611,7 @@
       best_frame = -1;
       best_mismatches = outputs + 1;
       for (int k = int'(params[9]); k <= int'(params[10]); k++) begin
-        file = $sformatf("tests/cases/%s/expected_f%0d.hex", name, k);
+        file = $sformatf("%s%s/expected_f%0d.hex", CASES_DIR, name, k);
         if (!file_exists(file)) begin
           fail($sformatf("case %s: %s missing", name, file));
           continue;
@@ -1609,7 +1636,7 @@
       fail($sformatf("case %s: no candidate frame matches; best is frame %0d with %0d of %0d outputs wrong", name,
                      best_frame, best_mismatches, outputs));
       if (best_frame < 0) return;
-      $readmemh($sformatf("tests/cases/%s/expected_f%0d.hex", name, best_frame), expected_mem, 0, outputs - 1);
+      $readmemh($sformatf("%s%s/expected_f%0d.hex", CASES_DIR, name, best_frame), expected_mem, 0, outputs - 1);
       first_bad = 0;
       for (int v = 0; v < outputs && first_bad < 6; v++) begin
         if (observed[v] !== expected_mem[v]) begin
@@ -1633,7 +1660,78 @@
       return sum / real'(count);
     endfunction
 
-    static task automatic run_case(input string name, input bit lms_checks, input bit throughput);
+    // STICKY reads placed against the model's first rail flag edges. A read
+    // accepted at core edge h answers with the state after one of the edges
+    // h - 1 to h + 7, so a flag that the model sets at edge N must be missing
+    // from every read accepted at or before edge N - 8 and present in every
+    // read accepted at or after edge N + 1. Side 1 places a read on the last
+    // cfg edge that must miss each flag, side 2 on the first that must see it.
+    // The last read still lies inside the model's run, whatever the frame.
+    static task automatic rail_watch();
+      longint set_edge [0:1];
+      longint target [0:2];
+      int     order [0:2];
+      string  flag_name [0:1];
+      longint last_edge;
+      longint hs_edge;
+      longint h;
+      int swap;
+      int k;
+      int result;
+      logic [31:0] data;
+      flag_name[0] = "gain";
+      flag_name[1] = "delay";
+      for (int i = 0; i < 2; i++) begin
+        set_edge[i] = (params[14 + i] == 32'hFFFFFFFF) ? NEVER : rail_word_zero + longint'(params[14 + i]);
+        target[i] = NEVER;
+        if (set_edge[i] != NEVER && rail_side == 1) target[i] = (set_edge[i] - 7) / 2;
+        if (set_edge[i] != NEVER && rail_side == 2) target[i] = (set_edge[i] + 3) / 2;
+      end
+      last_edge = rail_word_zero + longint'(params[8]) + 9 + 8 * longint'(params[9]);
+      target[2] = (last_edge - 7) / 2;
+      order = '{0, 1, 2};
+      for (int i = 0; i < 2; i++) begin
+        for (int j = 0; j < 2 - i; j++) begin
+          if (target[order[j]] > target[order[j + 1]]) begin
+            swap = order[j];
+            order[j] = order[j + 1];
+            order[j + 1] = swap;
+          end
+        end
+      end
+
+      for (int n = 0; n < 3; n++) begin
+        k = order[n];
+        if (target[k] == NEVER) continue;
+        read_at(REG_STICKY, target[k], result, data, hs_edge);
+        h = 2 * hs_edge - 1;
+        if (result != OKAY) begin
+          fail($sformatf("rail flags: STICKY read answered %s", resp_name(result)));
+          continue;
+        end
+        for (int i = 0; i < 2; i++) begin
+          if (h + 7 < set_edge[i] && data[5 + i]) begin
+            fail($sformatf("%s rail flag seen by the STICKY read accepted at core edge %0d, model sets it at edge %0d",
+                           flag_name[i], h, set_edge[i]));
+          end
+          if (h - 1 >= set_edge[i] && !data[5 + i]) begin
+            fail($sformatf("%s rail flag missing from the STICKY read accepted at core edge %0d, model sets it at edge %0d",
+                           flag_name[i], h, set_edge[i]));
+          end
+        end
+        if (k < 2) begin
+          if (hs_edge != target[k]) begin
+            fail($sformatf("bench timing: STICKY read for the %s rail flag accepted at cfg edge %0d, planned %0d",
+                           flag_name[k], hs_edge, target[k]));
+          end
+          note($sformatf("%s rail flag: model edge %0d, STICKY read accepted at core edge %0d (%0d) reads %0d",
+                         flag_name[k], set_edge[k], h, h - set_edge[k], data[5 + k]));
+        end
+      end
+      rail_watch_done = 1'b1;
+    endtask
+
+    static task automatic run_case(input string name, input bit lms_checks, input bit throughput, input int side);
       bit ok;
       int frame;
       int outputs;
@@ -1675,6 +1773,15 @@
       freeze_level = 1'b0;
       capture_on = 1'b1;
       lanes_restart(LANE_FILE, LANE_FILE, int'($signed(params[7])), 2);
+
+      // Lane A word j is captured after core edge lane_base + j and, lane A
+      // not held, is in the alignment output register 9 edges later.
+      rail_side = side;
+      rail_word_zero = lane_base[0] + 9;
+      rail_watch_done = 1'b0;
+      fork
+        rail_watch();
+      join_none
       wait_limit = core_cycle + 400 + 2 * longint'(outputs) + 8 * longint'(params[10]);
       while (capture_count < outputs && core_cycle < wait_limit) begin
         core_wait(64);
@@ -1686,6 +1793,7 @@
         end
       end
       capture_on = 1'b0;
+      wait (rail_watch_done);
       if (capture_count < outputs) begin
         fail($sformatf("case %s: %0d of %0d outputs by cycle %0d", name, capture_count, outputs, core_cycle));
         return;
@@ -1775,12 +1883,17 @@
       lanes_restart(LANE_RAMP, LANE_RAMP, 0, 20);
       lane_xor[1] = 10'h155;
       wait_aligned("first alignment");
+      rail_both_flags("ahead of the core reset");
+      lane_kind[0] = LANE_RAMP;
+      lane_kind[1] = LANE_RAMP;
+      wr(REG_GAIN, ACC_RESET);
       wr(REG_LMS_CFG, 32'h00050607);
       traffic_start();
       cfg_wait(40);
 
       // ---------------------------------------------------------------- core reset alone
       traffic_hold();
+      rd_check(REG_STICKY, STICKY_RAILS, STICKY_RAILS, "rail flags before the core reset");
       wr(REG_COMMAND, CMD_SWAP);
       wait_status(32'h10, 32'h10, 10, "swap before core reset");
       coef_write(0, 0, 5, word_set0, OKAY);
@@ -1830,6 +1943,9 @@
 
       // ---------------------------------------------------------------- cfg reset alone, no replay
       traffic_hold();
+      rail_both_flags("ahead of the cfg reset");
+      lane_kind[0] = LANE_RAMP;
+      lane_kind[1] = LANE_RAMP;
       wr(REG_CONTROL, CTL_NCO_STROBE);
       wr(REG_NCO_FCW, 32'h12345678);
       wr(REG_PATTERN_CFG, 32'h00000011);
@@ -1866,7 +1982,7 @@
       if (status[ST_SET] != 1'b1) fail("swap issued before cfg reset was replayed (active set back to 0)");
       if (status[2:0] != 3'b111) fail("lanes lost alignment through a cfg reset alone");
       if (valid_falls != falls_before) fail("east_iq_valid fell during a cfg reset alone");
-      rd_check(REG_STICKY, 32'h0, 32'h7, "STICKY through cfg reset");
+      rd_check(REG_STICKY, STICKY_RAILS, STICKY_RAILS | 32'h7, "STICKY through cfg reset");
       traffic_resume();
       cfg_wait(20);
 
@@ -2262,6 +2378,197 @@
       delta = read_edge - write_edge;
     endtask
 
+    // With lane B at zero, r and s both follow lane A. With mu_g = mu_d = 0 a
+    // steady lane A of 400 gives step_g = sat_25(12800 x 12800) = 0xFFFFFF and
+    // no delay step. A step of lane A between 0 and 400 gives delay steps
+    // beyond DMAX for about 30 cycles from about 24 edges after the lanes
+    // change, downwards on the rise and upwards on the fall.
+    static task automatic rail_both_flags(input string what);
+      lane_kind[0] = LANE_FIXED;
+      lane_kind[1] = LANE_FIXED;
+      lane_fixed[0] = '0;
+      lane_fixed[1] = '0;
+      wr(REG_LMS_CFG, 32'h00000004);
+      wr(REG_GAIN, 32'h00800000);
+      wr(REG_DELAY, ACC_RESET);
+      core_wait(200);
+      freeze_level = 1'b0;
+      core_wait(20);
+      lane_fixed[0] = {10'd400, 10'd400};
+      core_wait(150);
+      freeze_level = 1'b1;
+      core_wait(4);
+      rd_check(REG_STICKY, STICKY_RAILS, STICKY_RAILS, {what, ": both rail flags after a rise of lane A"});
+    endtask
+
+    // One update at a core edge that a write acts on, offset by shift. With
+    // kind 0 the write goes to SCRATCH, 1 loads GAIN, 2 loads DELAY and 3
+    // clears the delay flag. Lane A steps about 40 edges ahead of the update.
+    static task automatic delay_rail_point(input bit rising, input int kind, input int shift, input int load_offset);
+      logic [31:0] sticky;
+      logic [31:0] gain;
+      logic [31:0] delay;
+      logic [31:0] delay_load;
+      logic [31:0] expected_gain;
+      logic [31:0] expected_delay;
+      logic [1:0]  expected_flags;
+      longint predicted;
+      longint update_edge;
+      longint hs_edge;
+      longint offset;
+      int result;
+      string what;
+      what = $sformatf("%s of lane A, %s at update %0d", rising ? "rise" : "fall",
+                       kind == 1 ? "GAIN load" : kind == 2 ? "DELAY load" : kind == 3 ? "delay flag clear" : "no load",
+                       shift);
+      lane_fixed[0] = rising ? 20'h0 : {10'd400, 10'd400};
+      core_wait(300);
+      wr(REG_GAIN, 32'h00800000);
+      wr(REG_DELAY, ACC_RESET);
+      wr(REG_STICKY, STICKY_RAILS);
+      lane_fixed[0] = rising ? {10'd400, 10'd400} : 20'h0;
+      cfg_wait(10);
+      predicted = cfg_cycle + 8 + write_accept_wait;
+      update_edge = 2 * predicted - 1 + load_offset - shift;
+      freeze_gap_at = update_edge - 1;
+      cfg_wait(7);
+      delay_load = rising ? 32'hFFFFFFFF : ACC_RESET;
+      case (kind)
+        1: axi_write_h(REG_GAIN, 32'h00800000, result, hs_edge);
+        2: axi_write_h(REG_DELAY, delay_load, result, hs_edge);
+        3: axi_write_h(REG_STICKY, STICKY_DELAY_RAIL, result, hs_edge);
+        default: axi_write_h(REG_SCRATCH, 32'h0, result, hs_edge);
+      endcase
+      core_wait(40);
+      rd(REG_STICKY, sticky);
+      rd(REG_GAIN, gain);
+      rd(REG_DELAY, delay);
+      offset = (2 * hs_edge - 1) + load_offset - update_edge;
+      if (result != OKAY || offset != shift) begin
+        fail($sformatf("%s: write answered %s and acted %0d edges after the update, planned %0d", what,
+                       resp_name(result), offset, shift));
+        return;
+      end
+      expected_flags[0] = (kind != 1);
+      expected_flags[1] = (kind == 0 || kind == 1 || (kind == 3 && shift == 0));
+      expected_gain = (kind == 1) ? 32'h00800000 : 32'h00FFFFFF;
+      expected_delay = (kind == 2) ? (rising ? DELAY_MAX : ACC_RESET) : (rising ? 32'h0 : DELAY_MAX);
+      if (sticky[6:5] != expected_flags || gain != expected_gain || delay != expected_delay) begin
+        fail($sformatf("%s: STICKY 0x%02h GAIN 0x%06h DELAY 0x%06h, expected rail flags %b, GAIN 0x%06h, DELAY 0x%06h",
+                       what, sticky, gain, delay, {expected_flags[1], expected_flags[0]}, expected_gain, expected_delay));
+      end
+    endtask
+
+    // The update must come in exactly one cycle between the write's
+    // handshake and the load taking effect, so the update edge is swept over
+    // the load. Loaded to 0 first, GAIN takes exactly 0xFFFFFF from the
+    // update, which is no rail.
+    static task automatic rail_collisions();
+      logic [31:0] sticky;
+      logic [31:0] gain;
+      longint predicted;
+      longint update_edge;
+      longint hs_edge;
+      longint offset;
+      int result;
+      int kind;
+      int last_kind;
+      int load_offset;
+      string outcomes;
+      wr(REG_LMS_CFG, 32'h00000004);
+      lane_kind[0] = LANE_FIXED;
+      lane_kind[1] = LANE_FIXED;
+      lane_fixed[0] = {10'd400, 10'd400};
+      lane_fixed[1] = '0;
+      core_wait(300);
+
+      // GAIN load swept over one railing update
+      load_offset = -100;
+      last_kind = 1;
+      outcomes = "";
+      for (int shift = -2; shift <= 14; shift++) begin
+        wr(REG_GAIN, 32'h00800000);
+        wr(REG_STICKY, STICKY_RAILS);
+        predicted = cfg_cycle + 8 + write_accept_wait;
+        update_edge = 2 * predicted - 1 + shift;
+        freeze_gap_at = update_edge - 1;
+        cfg_wait(7);
+        axi_write_h(REG_GAIN, 32'h0, result, hs_edge);
+        core_wait(30);
+        rd(REG_STICKY, sticky);
+        rd(REG_GAIN, gain);
+        offset = update_edge - (2 * hs_edge - 1);
+        if (sticky[6:5] == 2'b01 && gain == 32'h0) begin
+          kind = 1;
+        end else if (sticky[6:5] == 2'b00 && gain == 32'h0) begin
+          kind = 2;
+          if (load_offset != -100) fail($sformatf("GAIN load against a railing update: discarded at two offsets, %0d and %0d",
+                                                  load_offset, offset));
+          load_offset = int'(offset);
+        end else if (sticky[6:5] == 2'b00 && gain == 32'h00FFFFFF) begin
+          kind = 3;
+        end else begin
+          kind = 0;
+          fail($sformatf("GAIN load of 0 and an update at %0d edges after its handshake: STICKY 0x%02h GAIN 0x%06h",
+                         offset, sticky, gain));
+        end
+        if (kind != 0 && kind < last_kind) begin
+          fail($sformatf("GAIN load against a railing update: outcome %0d after outcome %0d at offset %0d", kind,
+                         last_kind, offset));
+        end
+        if (kind != 0) last_kind = kind;
+        outcomes = {outcomes, $sformatf(" %0d:%s", offset, kind == 1 ? "U" : kind == 2 ? "L" : kind == 3 ? "E" : "?")};
+      end
+      note($sformatf("GAIN load against a railing update (U railed then loaded, L load alone, E update to 0xFFFFFF after the load):%s",
+                     outcomes));
+      if (load_offset == -100) begin
+        fail("GAIN load against a railing update: no offset at which the load discarded the update");
+        return;
+      end
+
+      // gain flag clear against a set in the same cycle
+      for (int shift = -2; shift <= 1; shift++) begin
+        wr(REG_GAIN, 32'h00800000);
+        wr(REG_STICKY, STICKY_RAILS);
+        predicted = cfg_cycle + 8 + write_accept_wait;
+        update_edge = 2 * predicted - 1 + load_offset + shift;
+        freeze_gap_at = update_edge - 1;
+        cfg_wait(7);
+        axi_write_h(REG_STICKY, STICKY_GAIN_RAIL, result, hs_edge);
+        core_wait(30);
+        rd(REG_STICKY, sticky);
+        rd(REG_GAIN, gain);
+        offset = update_edge - (2 * hs_edge - 1) - load_offset;
+        if (result != OKAY || offset != shift) begin
+          fail($sformatf("gain flag clear: answered %s, update %0d edges after the clear, planned %0d", resp_name(result),
+                         offset, shift));
+        end else if (sticky[6:5] != {1'b0, shift >= 0} || gain != 32'h00FFFFFF) begin
+          fail($sformatf("gain flag clear %0d edges before a railing update: STICKY 0x%02h GAIN 0x%06h", shift, sticky,
+                         gain));
+        end
+      end
+
+      // delay flag on both sides, against each load and a clear
+      for (int rising = 1; rising >= 0; rising--) begin
+        delay_rail_point(rising, 0, 0, load_offset);
+        delay_rail_point(rising, 1, 0, load_offset);
+        delay_rail_point(rising, 2, 0, load_offset);
+        delay_rail_point(rising, 3, 0, load_offset);
+        delay_rail_point(rising, 3, 1, load_offset);
+      end
+
+      // gain update below 0
+      lane_fixed[0] = '0;
+      lane_fixed[1] = {10'd400, 10'd400};
+      wr(REG_GAIN, ACC_RESET);
+      wr(REG_STICKY, STICKY_RAILS);
+      core_wait(300);
+      freeze_gap_at = core_cycle + 4;
+      core_wait(40);
+      rd_check(REG_STICKY, STICKY_GAIN_RAIL, STICKY_RAILS, "gain update below 0");
+      rd_check(REG_GAIN, 32'h0, 32'hFFFFFFFF, "GAIN update below 0");
+    endtask
+
     static task automatic test_collisions();
       logic [127:0] word37;
       logic [127:0] word38;
@@ -2478,6 +2785,8 @@
       same_cycle_write_read(REG_COMMAND, CMD_CLEAR_A, REG_ERRORS_A + 12'd20, 0, write_result, read_result, data, delta);
       if (delta == 0 && data > 16) fail($sformatf("lane A counter 5 read %0d with its clear, %0d before", data, value));
       wr(REG_PATTERN_CFG, 32'h0);
+
+      rail_collisions();
     endtask
 
     // ==========================================================================
@@ -2507,11 +2816,11 @@
       longint reference;
       string what [1:31];
       for (int i = 0; i < 32; i++) scenario[i] = 32'hFFFFFFFF;
-      if (!file_exists("tests/cases/lock_timing/timing.hex")) begin
-        fail("case lock_timing is missing (tests/cases/lock_timing/timing.hex)");
+      if (!file_exists({CASES_DIR, "lock_timing/timing.hex"})) begin
+        fail({"case lock_timing is missing (", CASES_DIR, "lock_timing/timing.hex)"});
         return;
       end
-      $readmemh("tests/cases/lock_timing/timing.hex", scenario);
+      $readmemh({CASES_DIR, "lock_timing/timing.hex"}, scenario);
       count = int'(scenario[0]);
       if (count < 2 || count > 31) begin
         fail($sformatf("case lock_timing: %0d scenarios", count));
@@ -2918,7 +3227,7 @@
       load_case("snapshot", ok);
       if (!ok) return;
       for (int n = 0; n < 2 * file_words; n++) snap_table[n] = 'x;
-      $readmemh("tests/cases/snapshot/snapshot_expected.hex", snap_table);
+      $readmemh({CASES_DIR, "snapshot/snapshot_expected.hex"}, snap_table);
       outputs = int'(params[8]);
       power_up();
 
@@ -3035,6 +3344,7 @@
       tap_check(1, taps, 24'h040000, 6, "rounding point");
       lane_kind[1] = LANE_RANDOM;
       integer_sweep(0, "integer delay sweep");
+      rd_check(REG_STICKY, 32'h0, STICKY_RAILS, "no rail flag from the loads of a frozen LMS");
 
       // A refused read leaves SNAP_DATA as it was. After a cfg reset it no
       // longer holds the word last read, so a refused read that loaded
@@ -3113,6 +3423,9 @@
       rd_check(REG_DELAY, DELAY_MAX, 32'hFFFFFFFF, "DELAY load just above DMAX");
       wr(REG_DELAY, 32'hFFFFFFFF);
       rd_check(REG_DELAY, DELAY_MAX, 32'hFFFFFFFF, "DELAY load of all ones");
+      wr(REG_GAIN, 32'h0);
+      wr(REG_DELAY, 32'h0);
+      rd_check(REG_STICKY, 32'h0, 32'hFFFFFFFF, "no rail flag from GAIN and DELAY loads at and beyond the limits");
       ro_check(REG_ID, "ID");
       ro_check(REG_PARAMS, "PARAMS");
       ro_check(REG_STATUS, "STATUS");
@@ -3326,6 +3639,37 @@
       wait_status(32'h8, 32'h8, 20, "adapting again");
       freeze_level = 1'b1;
 
+      // Rail flags held through both freezes and cleared bit by bit. Lane A
+      // stays at 400 and GAIN at 0xFFFFFF, so every update would rail.
+      rail_both_flags("registers");
+      wr(REG_CONTROL, CTL_FREEZE);
+      freeze_level = 1'b0;
+      core_wait(100);
+      rd_check(REG_STICKY, STICKY_RAILS, STICKY_RAILS, "rail flags held while frozen by CONTROL");
+      wr(REG_STICKY, 32'h1F);
+      rd_check(REG_STICKY, STICKY_RAILS, STICKY_RAILS, "rail flags after a clear of the lane bits");
+      wr(REG_STICKY, STICKY_GAIN_RAIL);
+      rd_check(REG_STICKY, STICKY_DELAY_RAIL, STICKY_RAILS, "gain rail flag cleared alone");
+      core_wait(100);
+      rd_check(REG_STICKY, STICKY_DELAY_RAIL, STICKY_RAILS, "no rail flag set while frozen by CONTROL");
+      wr(REG_STICKY, STICKY_DELAY_RAIL);
+      rd_check(REG_STICKY, 32'h0, STICKY_RAILS, "delay rail flag cleared alone");
+      freeze_level = 1'b1;
+      wr(REG_CONTROL, 32'h0);
+      core_wait(100);
+      rd_check(REG_STICKY, 32'h0, STICKY_RAILS, "no rail flag set while east_lms_freeze is high");
+      freeze_level = 1'b0;
+      core_wait(30);
+      freeze_level = 1'b1;
+      rd_check(REG_STICKY, STICKY_GAIN_RAIL, STICKY_RAILS, "gain rail flag alone from a steady lane A");
+      core_wait(100);
+      rd_check(REG_STICKY, STICKY_GAIN_RAIL, STICKY_RAILS, "gain rail flag held while east_lms_freeze is high");
+      wr(REG_STICKY, STICKY_RAILS);
+      wr(REG_LMS_CFG, LMS_CFG_RESET);
+      lane_fixed[0] = 20'h5A5A5;
+      lane_fixed[1] = 20'h5A5A5;
+      core_wait(30);
+
       // saturation of a counter in fixed mode
       wr(REG_PATTERN_FIXED, 32'h0005A5A1);
       wr(REG_PATTERN_CFG, 32'h00000002);
@@ -3334,6 +3678,32 @@
       for (int b = 0; b < 21; b++) expected[b] = 0;
       expected[2] = 16'hFFFF;
       check_counters(0, expected, either, "saturation");
+
+      // Lane B two words late, so only lane A is held and lane B pops
+      // without a gap from its lock on. Its checker must start on the word
+      // after the lock all the same.
+      wr(REG_PATTERN_CFG, 32'h0);
+      lane_kind[0] = LANE_RAMP;
+      lane_kind[1] = LANE_RAMP;
+      lanes_restart(LANE_RAMP, LANE_RAMP, 2, 20);
+      core_wait(24);
+      wait_aligned("ramp lanes, lane B late");
+      wr(REG_PATTERN_CFG, 32'h00000011);
+      core_wait(40);
+      wr(REG_COMMAND, CMD_CLEAR_A | CMD_CLEAR_B);
+      word_index = lane_a_word_at(core_cycle + 40);
+      word_index = word_index - (word_index % 8) + 8;
+      inject(1, word_index, 2, 16, 21'h10 << 10);
+      core_wait(200);
+      for (int b = 0; b < 21; b++) begin
+        expected[b] = 0;
+        either[b] = 1'b0;
+      end
+      expected[14] = 2;
+      expected[4] = 2;
+      either[4] = 1'b1;
+      check_counters(1, expected, either, "lane B late with two errors");
+      wr(REG_PATTERN_CFG, 32'h0);
     endtask
 
   endclass
@@ -3418,13 +3788,19 @@
     endcase
     clocks_ready = 1'b1;
     case (test_name)
-      "workload":      Bench::run_case("workload", 1'b0, 1'b1);
-      "lms_late":      Bench::run_case("lms_late", 1'b1, 1'b0);
-      "lms_early":     Bench::run_case("lms_early", 1'b1, 1'b0);
+      "workload":      Bench::run_case("workload", 1'b0, 1'b1, 0);
+      "lms_late": begin
+        Bench::run_case("lms_late", 1'b1, 1'b0, 0);
+        Bench::run_case("rails", 1'b0, 1'b0, 2);
+      end
+      "lms_early": begin
+        Bench::run_case("lms_early", 1'b1, 1'b0, 0);
+        Bench::run_case("rails", 1'b0, 1'b0, 1);
+      end
       "resets_alone":  Bench::test_resets_alone();
       "resets_min":    Bench::test_resets_min();
       "fclk_stopped":  Bench::test_fclk_stopped();
-      "delay_step":    Bench::run_case("delay_step", 1'b0, 1'b0);
+      "delay_step":    Bench::run_case("delay_step", 1'b0, 1'b0, 0);
       "toggles":       Bench::test_toggles();
       "collisions":    Bench::test_collisions();
       "lane_skew":     Bench::test_lane_skew();
