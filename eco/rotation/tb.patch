--- a/tb/ilv_model_pkg.sv
+++ b/tb/ilv_model_pkg.sv
@@ -24,9 +24,16 @@
   localparam logic [7:0]  FORMAT_RESET   = 8'h53;
 
   // ===========================================================================
-  // Scaling and codeword order
+  // Rotation, scaling and codeword order
   // ===========================================================================
 
+  // Count of earlier beats of the phase, mod 16, with its four bits reversed
+  function automatic int rotation_of(int count);
+    logic [3:0] low;
+    low = 4'(count % 16);
+    return int'({low[0], low[1], low[2], low[3]});
+  endfunction
+
   function automatic int scale_llr(int x, int s);
     int magnitude;
     magnitude = x < 0 ? -x : x;
@@ -46,12 +53,19 @@
     return (k / depth) % 16;
   endfunction
 
-  // Worked values of the scaling and codeword order sections
+  // Worked values of the rotation, scaling and codeword order sections
   function automatic int self_check();
     int errors;
+    int order [16];
     int worked [10][3];
     int examples [3][3];
     errors = 0;
+    order = '{0, 8, 4, 12, 2, 10, 6, 14, 1, 9, 5, 13, 3, 11, 7, 15};
+    for (int count = 0; count < 32; count++)
+      if (rotation_of(count) != order[count % 16]) begin
+        $display("MODEL rotation_of(%0d) = %0d, expected %0d", count, rotation_of(count), order[count % 16]);
+        errors++;
+      end
     worked = '{'{4, 64, 1}, '{2, 64, 1}, '{-2, 64, -1}, '{1, 64, 0}, '{31, 255, 7},
                '{-32, 255, -7}, '{-32, 56, -7}, '{7, 0, 0}, '{13, 128, 7}, '{-13, 128, -7}};
     foreach (worked[i])
@@ -454,7 +468,7 @@
       if (open) begin
         int rotation;
         index    = count;
-        rotation = phase_count[phase] % 16;
+        rotation = rotation_of(phase_count[phase]);
         phase_count[phase]++;
         for (int p = 0; p < 4; p++) begin
           logic [191:0] slots;
--- a/tb/ruyigi_ilv_tb.sv
+++ b/tb/ruyigi_ilv_tb.sv
@@ -199,8 +199,12 @@
     int           sop_count     [4];
     int           first_out;
     int           last_out;
+
+    // Value counts of the mix run
+    localparam int MIX_CASES  = 7;
+    localparam int MIX_FRAMES = 3 * MIX_CASES;
     bit           count_mix;
-    int           mix_count [3][4][2][16];
+    int           mix_count [MIX_FRAMES][4][2][16];
 
     function new(virtual ruyigi_ilv_ports ports, real period_ns);
       this.ports     = ports;
@@ -280,7 +284,7 @@
       int q;
       frame = beat_count / FRAME_BEATS;
       q     = (beat_count % FRAME_BEATS) / CODEWORD_BEATS;
-      if (frame > 2)
+      if (frame >= MIX_FRAMES)
         return;
       for (int j = 0; j < 32; j++)
         mix_count[frame][p][q][llr[4 * j +: 4]]++;
@@ -881,12 +885,18 @@
       send_frame(random_value::noise());
     endtask
 
-    // Lane groups and slot types spread evenly over the codewords
+    // Lane groups and slot types spread evenly over the codewords. Each case
+    // is a format and a start in its run pattern, sent as three frames that
+    // tag groups 0 to 6, 7 to 13 and 14 to 15.
     task run_mix();
       logic [95:0] noise;
-      int          formats [3][2];
-      int          phases  [3][2];
-      frames_expected = 3;
+      int          cases    [MIX_CASES][5];
+      int          phases   [MIX_FRAMES][2];
+      int          largest  [MIX_CASES][2];
+      int          over     [MIX_CASES];
+      string       misses   [$];
+      int          checks;
+      frames_expected = MIX_FRAMES;
       reset_block(8);
       write_all_config();
 
@@ -900,18 +910,35 @@
       for (int c = 0; c < 16; c++)
         noise[6 * c +: 6] = 6'(c);
 
-      formats = '{'{4, 6}, '{2, 3}, '{7, 9}};
+      // LEN0, LEN1, phase of the first run, beats of that run sent ahead of
+      // the frame, and the frame's N_0. In the reset format the frames open
+      // at the head of a 16QAM run, at the head of a 64QAM run and on the
+      // last 64QAM beat, for N_0 of 206, 204 and 205.
+      cases = '{'{4, 6, 0, 0, 206}, '{4, 6, 1, 0, 204}, '{4, 6, 1, 5, 205}, '{2, 3, 0, 0, 206},
+                '{1, 2, 1, 0, 170}, '{5, 6, 0, 0, 235}, '{7, 9, 0, 0, 224}};
       count_mix = 1;
-      for (int f = 0; f < 3; f++) begin
-        write_format(formats[f][0], formats[f][1]);
+      for (int f = 0; f < MIX_FRAMES; f++) begin
+        int c;
+        int part;
+        c    = f / 3;
+        part = f % 3;
+
+        // Format, tags and the start of the frame in its run
+        write_format(cases[c][0], cases[c][1]);
         for (int g = 0; g < 16; g++) begin
           logic [63:0] map;
           int          tag;
-          tag = (g / 7 == f) ? g % 7 + 1 : 0;
+          tag = (g / 7 == part) ? g % 7 + 1 : 0;
           for (int l = 0; l < 8; l++)
             map[8 * l +: 8] = {4'(tag), 4'(tag)};
           write_lanemap(g, map);
         end
+        gen_phase = 1'(cases[c][2]);
+        gen_run   = 0;
+        repeat (cases[c][3])
+          send_data(0, next_phase(), 0, random_value::bits());
+
+        // Frame
         frame_phases[0] = 0;
         frame_phases[1] = 0;
         for (int n = 0; n < FRAME_BEATS; n++) begin
@@ -921,39 +948,89 @@
           frame_phases[phase]++;
           value = random_value::bits();
           for (int i = 0; i < 128; i++)
-            if (i / 8 / 7 == f)
+            if (i / 8 / 7 == part)
               value[6 * i +: 6] = phase ? 6'h20 : 6'h1f;
           send_data(n == 0, phase, noise, value);
         end
         phases[f] = frame_phases;
+        if (frame_phases[0] != cases[c][4])
+          fail($sformatf("frame %0d has %0d 16QAM beats, the case needs %0d", f, frame_phases[0], cases[c][4]));
       end
       while (!model.idle())
         gap();
 
-      // Count of each group and slot type in each codeword
-      for (int f = 0; f < 3; f++)
-        for (int g = 7 * f; g < 7 * f + 7 && g < 16; g++)
+      // Within one input beat (8 LLRs) of each lane group in each slot type,
+      // for every codeword and every partition against every other
+      checks = 0;
+      foreach (largest[c, k])
+        largest[c][k] = 0;
+      foreach (over[c])
+        over[c] = 0;
+      for (int f = 0; f < MIX_FRAMES; f++)
+        for (int g = 7 * (f % 3); g < 7 * (f % 3) + 7 && g < 16; g++)
           for (int phase = 0; phase < 2; phase++) begin
-            int value;
-            int low;
-            int high;
-            int total;
+            string name;
+            int    value;
+            int    total;
+            int    codeword  [$];
+            int    partition [$];
+            int    lowest;
+            int    highest;
+            int    size_before;
+            size_before = misses.size();
+            name  = $sformatf("frame %0d group %0d %s", f, g, phase ? "64QAM" : "16QAM");
             value = phase ? 16 - (g % 7 + 1) : g % 7 + 1;
-            low   = 16 * (phases[f][phase] / 16);
-            high  = 16 * ((phases[f][phase] + 15) / 16);
-            total = 0;
-            for (int p = 0; p < 4; p++)
-              for (int q = 0; q < 2; q++) begin
-                total += mix_count[f][p][q][value];
-                if (mix_count[f][p][q][value] < low || mix_count[f][p][q][value] > high)
-                  fail($sformatf("frame %0d group %0d phase %0d: dec%0d codeword %0d has %0d LLRs, %0d to %0d expected",
-                                 f, g, phase, p, q, mix_count[f][p][q][value], low, high));
-              end
+            for (int p = 0; p < 4; p++) begin
+              codeword.push_back(mix_count[f][p][0][value]);
+              codeword.push_back(mix_count[f][p][1][value]);
+              partition.push_back(mix_count[f][p][0][value] + mix_count[f][p][1][value]);
+            end
+            total = partition.sum();
+
+            extremes(codeword, lowest, highest);
+            if (codeword[highest] - codeword[lowest] > largest[f / 3][0])
+              largest[f / 3][0] = codeword[highest] - codeword[lowest];
+            if (codeword[highest] - codeword[lowest] > 8)
+              misses.push_back($sformatf("%s: dec%0d codeword %0d has %0d LLRs, dec%0d codeword %0d has %0d",
+                                         name, lowest / 2, lowest % 2, codeword[lowest],
+                                         highest / 2, highest % 2, codeword[highest]));
+
+            extremes(partition, lowest, highest);
+            if (partition[highest] - partition[lowest] > largest[f / 3][1])
+              largest[f / 3][1] = partition[highest] - partition[lowest];
+            if (partition[highest] - partition[lowest] > 8)
+              misses.push_back($sformatf("%s: dec%0d has %0d LLRs, dec%0d has %0d", name, lowest,
+                                         partition[lowest], highest, partition[highest]));
+
             if (total != 8 * phases[f][phase])
-              fail($sformatf("frame %0d group %0d phase %0d: %0d LLRs out, %0d in", f, g, phase, total,
-                             8 * phases[f][phase]));
+              misses.push_back($sformatf("%s: %0d LLRs out, %0d in", name, total, 8 * phases[f][phase]));
+            checks += 2;
+            over[f / 3] += misses.size() - size_before;
           end
-    endtask
+
+      for (int c = 0; c < MIX_CASES; c++)
+        $display("RUN mix case %0d: format %0d/%0d, N_0 %0d, N_1 %0d, spread %0d LLRs over codewords, %0d over partitions, %0d misses",
+                 c, cases[c][0], cases[c][1], phases[3 * c][0], phases[3 * c][1], largest[c][0], largest[c][1],
+                 over[c]);
+      $display("RUN mix: %0d misses in %0d spreads", misses.size(), checks);
+
+      // fail() ends the run at its tenth mismatch, but $finish takes effect
+      // only at the end of the time step, so the loop stops there itself
+      for (int i = 0; i < misses.size() && failures < 10; i++)
+        fail(misses[i]);
+    endtask
+
+    // Positions of the smallest and the largest count
+    function void extremes(int counts [$], output int lowest, output int highest);
+      lowest  = 0;
+      highest = 0;
+      foreach (counts[k]) begin
+        if (counts[k] < counts[lowest])
+          lowest = k;
+        if (counts[k] > counts[highest])
+          highest = k;
+      end
+    endfunction
 
     // Each class looks up each table entry twice, the second time from the
     // complemented table, so every bit of every lookup is seen at both values.
