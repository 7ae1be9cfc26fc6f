--- a/tb/polonaise_agc_tb.sv
+++ b/tb/polonaise_agc_tb.sv
@@ -1340,6 +1340,7 @@
     longint c2 [2] = '{0, 0};
     longint weight [2] = '{0, 0};
     longint lead [2] = '{0, 0};
+    longint smooth [2] = '{0, 0};
     int c4_exponent = 0;
     longint c4 [4] = '{0, 0, 0, 0};
     int exponent = 0;
@@ -1625,10 +1626,13 @@
       if (clear_weights) begin
         weight = '{0, 0};
         lead = '{0, 0};
+        smooth = '{0, 0};
       end else if (weight_update) begin
         weight_index = c2_index;
-        lead[0] = clamp(weight[0] + 5 * c2[0], 25);
-        lead[1] = clamp(weight[1] + 5 * c2[1], 25);
+        for (int i = 0; i < 2; i++) begin
+          lead[i] = clamp(weight[i] + 4 * c2[i] + (smooth[i] >>> 1), 25);
+          smooth[i] = smooth[i] + c2[i] - (smooth[i] >>> 3);
+        end
         weight = next_weight;
       end
       p2 = p2_next;
@@ -1881,8 +1885,12 @@
 
   task automatic check_never_above(input real applied [4], input realtime from, input realtime to, input string where);
     real peak;
+    bit free;
     for (int t = 0; t < tone_count; t++) begin
       peak = peak_level(t, from, to);
+      free = 1;
+      for (int k = 0; k < CANCELLERS; k++) if (assigned_tone[k] == t) free = 0;
+      if (free) $display("CANCEL %s free tone %0d: highest %0.2f dB over its level, limit 0.20 dB", where, t, db(peak / applied[t]));
       if (db(peak / applied[t]) > 0.2)
         fail($sformatf("%s: tone %0d reaches %0.2f dB over its uncancelled level", where, t, db(peak / applied[t])));
     end
@@ -2196,9 +2204,9 @@
     current_case = "";
   endtask
 
-  // second order of the crowded case, from a new bring-up with the levels reversed
-  task automatic crowded_reversed(input real bin_list [4], input real limits [4], input real from [4]);
-    real amplitudes [4] = '{164.0, 168.0, 172.0, 0.0};
+  // a further order of the crowded case from a new bring-up, with the levels chosen to leave free_tone unassigned
+  task automatic crowded_order(input real bin_list [4], input real amplitudes [4], input int free_tone, input real limits [4],
+                               input real from [4], input string where);
     real applied [4];
     realtime start;
     realtime settled;
@@ -2211,7 +2219,7 @@
     for (int t = 0; t < 3; t++) begin
       real level;
       level = peak_level(t, start + 50000.0, start + 200000.0);
-      $display("CANCEL reversed levels, tone %0d at bin %0.2f: applied %0.1f, measured %0.1f before assignment", t, bin_list[t], applied[t], level);
+      $display("CANCEL %s, tone %0d at bin %0.2f: applied %0.1f, measured %0.1f before assignment", where, t, bin_list[t], applied[t], level);
       if (magnitude(db(level / applied[t])) > 0.5) fail($sformatf("tone %0d measures %0.1f before assignment, applied %0.1f", t, level, applied[t]));
     end
 
@@ -2221,7 +2229,8 @@
     for (int k = 0; k < CANCELLERS; k++) begin
       if (assigned_tone[k] < 0) continue;
       if (assign_time[k] > settled) settled = assign_time[k];
-      if (CANCELLERS == 2 && assigned_tone[k] == 0) fail($sformatf("canceller %0d took tone 0, which the reversed levels leave free", k));
+      if (CANCELLERS == 2 && assigned_tone[k] == free_tone)
+        fail($sformatf("%s: canceller %0d took tone %0d, which must stay free", where, k, free_tone));
     end
     #(settled + 60000.0 - $realtime);
     for (int k = 0; k < CANCELLERS; k++) check_frequency(k, 160.0);
@@ -2229,22 +2238,26 @@
     for (int k = 0; k < CANCELLERS; k++) begin
       check_frequency(k, 160.0);
       if (assigned_tone[k] >= 0)
-        check_canceller(k, applied, limits[assigned_tone[k]], from[assigned_tone[k]], 150000.0, "levels reversed");
+        check_canceller(k, applied, limits[assigned_tone[k]], from[assigned_tone[k]], 150000.0, where);
     end
-    check_never_above(applied, start, $realtime, "levels reversed");
+    check_never_above(applied, start, $realtime, where);
   endtask
 
-  // three tones four bins apart whatever the canceller count, the strongest first at 60.5 and then at 68.5 bins
+  // three tones four bins apart whatever the canceller count, the strongest first at 60.5, then at 68.5 bins,
+  // then the weakest in the middle
   task automatic run_canceller_crowded();
     real bin_list [4] = '{60.5, 64.5, 68.5, 0.0};
     real amplitudes [4] = '{172.0, 168.0, 164.0, 0.0};
     real limits [4] = '{-50.0, -50.0, -50.0, 0.0};
     real from [4] = '{60000.0, 60000.0, 60000.0, 0.0};
-    // two bring-ups do not fit the watchdog of the run selection, which is
+    // three bring-ups do not fit the watchdog of the run selection, which is
     // read after the first nanosecond, so the run sets its own before that
-    watchdog_ns = 2600000.0;
+    watchdog_ns = 3400000.0;
     canceller_case(bin_list, amplitudes, 3, limits, from, 0, 1);
-    crowded_reversed(bin_list, limits, from);
+    crowded_order(bin_list, '{164.0, 168.0, 172.0, 0.0}, 0, limits, from, "levels reversed");
+    // The middle tone is set 0.6 dB below the weaker outer tone, because a power code can be 0.26 dB off and a
+    // step of 0.2 dB can let the monitor give the middle tone a canceller.
+    crowded_order(bin_list, '{172.0, 156.0, 168.0, 0.0}, 1, limits, from, "outer pair");
   endtask
 
   // peak search and interpolation applied to the model's completed table
