--- a/tb/polonaise_agc_tb.sv
+++ b/tb/polonaise_agc_tb.sv
@@ -2281,15 +2281,36 @@
     return offset < 0 ? 0 : offset;
   endfunction
 
+  // start word of a qualifying bin, between it and its larger neighbour
+  function automatic int start_word(input longint power_table [256], input int bin);
+    int neighbour;
+    int gap;
+    neighbour = table_power(power_table, bin + 1) > table_power(power_table, bin - 1) ? bin + 1 : bin - 1;
+    gap = int'(power_table[bin] - table_power(power_table, neighbour));
+    if (gap > 63) gap = 63;
+    return (bin * 32768 + (neighbour > bin ? 1 : -1) * offset_entry(gap) * 256) & 32'h00FF_FFFF;
+  endfunction
+
+  // Peaks within three bins are one tone unless their start words lie 3.75 bins (480 << 8) or more apart, which
+  // only peaks exactly three bins apart can reach. Start words are compared modulo 2^24.
+  function automatic bit near_peak(input int bin, input int word, input int other_bin, input int other_word);
+    int distance;
+    if (bin - other_bin > 3 || other_bin - bin > 3) return 0;
+    distance = (word - other_word) & 32'h00FF_FFFF;
+    if (distance > 32'h0080_0000) distance = 32'h0100_0000 - distance;
+    return distance < (480 << 8);
+  endfunction
+
   // takes the assignment before the search from expected_peak and expected_start
   task automatic expected_assignment(input longint power_table [256], input int threshold);
     int threshold_code;
     bit kept [3];
     bit given [3];
     int candidate [$];
+    int candidate_word [$];
     int picked [$];
-    int neighbour;
-    int gap;
+    int picked_word [$];
+    int word;
     int place;
     bit near;
     threshold_code = power_code(4 * longint'(threshold));
@@ -2302,9 +2323,10 @@
     for (int bin = 0; bin < 256; bin++) begin
       if (!(power_table[bin] > longint'(threshold_code) && power_table[bin] > table_power(power_table, bin - 1)
             && power_table[bin] >= table_power(power_table, bin + 1))) continue;
+      word = start_word(power_table, bin);
       near = 0;
       for (int k = 0; k < CANCELLERS; k++)
-        if (expected_peak[k] >= 0 && bin - expected_peak[k] <= 3 && expected_peak[k] - bin <= 3) begin
+        if (expected_peak[k] >= 0 && near_peak(bin, word, expected_peak[k], expected_start[k])) begin
           kept[k] = 1;
           near = 1;
         end
@@ -2313,7 +2335,11 @@
       for (int c = candidate.size() - 1; c >= 0; c--)
         if (power_table[bin] > power_table[candidate[c]]) place = c;
       candidate.insert(place, bin);
-      if (candidate.size() > 3 * CANCELLERS - 2) void'(candidate.pop_back());
+      candidate_word.insert(place, word);
+      if (candidate.size() > 3 * CANCELLERS - 2) begin
+        void'(candidate.pop_back());
+        void'(candidate_word.pop_back());
+      end
     end
 
     // walk from the strongest candidate
@@ -2321,19 +2347,17 @@
       int free;
       near = 0;
       foreach (picked[p])
-        if (candidate[c] - picked[p] <= 3 && picked[p] - candidate[c] <= 3) near = 1;
+        if (near_peak(candidate[c], candidate_word[c], picked[p], picked_word[p])) near = 1;
       if (near) continue;
       free = -1;
       for (int k = CANCELLERS - 1; k >= 0; k--)
         if (!kept[k] && !given[k]) free = k;
       if (free < 0) break;
       picked.push_back(candidate[c]);
+      picked_word.push_back(candidate_word[c]);
       given[free] = 1;
       expected_peak[free] = candidate[c];
-      neighbour = table_power(power_table, candidate[c] + 1) > table_power(power_table, candidate[c] - 1) ? candidate[c] + 1 : candidate[c] - 1;
-      gap = int'(power_table[candidate[c]] - table_power(power_table, neighbour));
-      if (gap > 63) gap = 63;
-      expected_start[free] = (candidate[c] * 32768 + (neighbour > candidate[c] ? 1 : -1) * offset_entry(gap) * 256) & 32'h00FF_FFFF;
+      expected_start[free] = candidate_word[c];
     end
     for (int k = 0; k < 3; k++)
       if (k >= CANCELLERS || (!kept[k] && !given[k])) begin
