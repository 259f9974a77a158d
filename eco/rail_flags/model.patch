diff -ruN a/model/lnc_model.py b/model/lnc_model.py
--- a/model/lnc_model.py
+++ b/model/lnc_model.py
@@ -208,6 +208,8 @@
         self.dint = []
         self.step_g = []
         self.step_d = []
+        self.gain_railed = []
+        self.delay_railed = []
 
 
 def run_core(a, b, valid, coef_even, coef_odd, n_taps=N_TAPS_DEFAULT,
@@ -218,6 +220,8 @@
     a, b hold two samples per cycle (even first), valid the aligned flag.
     freeze_from is the first cycle at which east_lms_freeze is high, or None.
     Every list in the result holds the register value after each edge.
+    Firmware loads are not modelled beyond g_init and d_init, and STICKY is
+    never written, so the rail flags only rise.
     """
     cycles = len(valid)
     fraction = coef_fraction(n_taps)
@@ -260,6 +264,8 @@
     dint = (d_acc >> 19) & 0x1F
     flush = 0
     freeze_q = 0
+    gain_railed = 0
+    delay_railed = 0
 
     result = CoreResult()
     for n in range(cycles):
@@ -267,8 +273,16 @@
         # accumulators (e+10)
         adapt = flush >= flush_cycles and not freeze_bit and not freeze_q
         if adapt:
-            new_g_acc = sat_u(g_acc + step_g, 24)
-            new_d_acc = max(0, min(DMAX, d_acc - step_d))
+            gain_sum = g_acc + step_g
+            delay_difference = d_acc - step_d
+            new_g_acc = sat_u(gain_sum, 24)
+            new_d_acc = max(0, min(DMAX, delay_difference))
+
+            # rail flags, set only when the limit acted
+            if gain_sum != new_g_acc:
+                gain_railed = 1
+            if delay_difference != new_d_acc:
+                delay_railed = 1
         else:
             new_g_acc = g_acc
             new_d_acc = d_acc
@@ -356,6 +370,8 @@
         result.dint.append(dint)
         result.step_g.append(step_g)
         result.step_d.append(step_d)
+        result.gain_railed.append(gain_railed)
+        result.delay_railed.append(delay_railed)
     result.valid = valid_list
     return result
 
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -171,6 +171,19 @@
               "raw A in [9:0], raw B in [19:10], r sign-extended in [43:20], zero above.\n"
               "Raw A repeats only after 1024 samples, so raw A and raw B of a captured word\n"
               "locate it in the table. The table is the same for every candidate frame."),
+    # Gain 0.2 puts the optimum at 5.0, above the 4.0 that g_acc can hold, and
+    # B late by 8.4 samples puts the delay optimum below DELAY = 0.
+    dict(name="rails", outputs=2000, offset=-2, fcw=fcw_for(140.0),
+         lms=(LMS_K, LMS_MU_G, LMS_MU_D), gain=model.ACC_RESET, delay=model.delay_word(-7.5), control=0,
+         freeze=None, seed=61, noise_rms=90, noise_high=60.0,
+         tones=[(0.35, 140.0)], gain_mismatch=0.2, delay_mismatch=8.4,
+         bursts=[(DATA_START, None)], rails=True,
+         text="B at 0.2 of A and late by 8.4 samples, DELAY starting at -7.5 samples. The delay\n"
+              "accumulator is clamped at 0 early in the burst and the gain accumulator saturates at\n"
+              "0xFFFFFF on its way to 5.0, so both STICKY rail flags rise. Words 14 and 15 of\n"
+              "params.hex give the core edge of the first gain and delay rail flag set, counted from\n"
+              "the edge after which lane A word 0 and its partner would be in the alignment output\n"
+              "register (ffffffff: never set). Lane B leads, so lane A is never held."),
 ]
 
 # ============================================================================
@@ -283,6 +296,19 @@
         assert len(finals) == 1, "%s final accumulators depend on the frame" % name
         final_gain, final_delay = finals.pop()
 
+    # first rail flag edges, counted from the edge of lane A word 0
+    firsts = set()
+    for frame, (iq, core, r_even, r_odd) in results.items():
+        word_zero = model.LEAD_CYCLES - 8 * frame
+        edges = []
+        for flags in (core.gain_railed, core.delay_railed):
+            edges.append(next((n - word_zero for n, flag in enumerate(flags) if flag), NEVER))
+        firsts.add(tuple(edges))
+    assert len(firsts) == 1, "%s rail flag edges depend on the frame" % name
+    gain_rail, delay_rail = firsts.pop()
+    print("  first rail flag edges from word 0: gain %s, delay %s"
+          % tuple("never" if edge == NEVER else str(edge) for edge in (gain_rail, delay_rail)))
+
     iq, core, r_even, r_odd = results[FIRST_FRAME]
     data_pair = 8 * (ZERO_FRAMES - FIRST_FRAME) + 8
     ok = True
@@ -307,6 +333,8 @@
               % (freeze_output, final_gain, final_gain / 2**22, final_delay, final_delay / 2**19 - 8))
         print("  ideal gain %.5f, delay %+.4f" % (1 / case["gain_mismatch"], -case["delay_mismatch"]))
         ok = drop >= REQUIRED_DROP_DB and max(frozen) < converged + 3.0
+    elif case.get("rails"):
+        ok = NEVER not in (gain_rail, delay_rail) and abs(gain_rail - delay_rail) >= 64
     elif not case.get("counting"):
         figures = residual_windows(r_even, r_odd, data_pair, outputs)
         print("  residual power first %.1f dB, last %.1f dB re 1 LSB^2" % (figures[0], figures[-1]))
@@ -327,7 +355,7 @@
         os.remove(os.path.join(folder, stale))
     params = [words, ZERO_FRAMES, case["fcw"], model.lms_cfg_word(k, mu_g, mu_d), case["gain"], case["delay"],
               case["control"], case["offset"] & 0xFFFFFFFF, outputs, FIRST_FRAME, LAST_FRAME, freeze_output,
-              final_gain, final_delay, 0, 0]
+              final_gain, final_delay, gain_rail, delay_rail]
     write_lines(os.path.join(folder, "params.hex"), params, 8)
     write_lines(os.path.join(folder, "lane_a.hex"), model.lane_words(samples_a), 6)
     write_lines(os.path.join(folder, "lane_b.hex"), model.lane_words(samples_b), 6)
