--- a/tb/ilv_model_pkg.sv
+++ b/tb/ilv_model_pkg.sv
@@ -275,6 +275,7 @@
     // Status words due
     int           status_cycle [$];
     logic [15:0]  status_word [$];
+    logic [15:0]  status_defined [$];
     int           status_known_from;
 
     // Counts for the bench
@@ -283,6 +284,7 @@
     int           beats_discarded;
     int           fault_words;
     int           config_words;
+    int           read_words;
     int           phase_beats [2];
     int           last_beat_cycle [$];
 
@@ -295,6 +297,7 @@
       beats_discarded   = 0;
       fault_words       = 0;
       config_words      = 0;
+      read_words        = 0;
       scramble();
     endfunction
 
@@ -302,6 +305,7 @@
       status_known_from = NEVER;
       status_cycle.delete();
       status_word.delete();
+      status_defined.delete();
       foreach (table_known[i])
         table_known[i] = 0;
       open     = 0;
@@ -315,9 +319,10 @@
       return phase ? int'(format[7:4]) + 1 : int'(format[3:0]) + 1;
     endfunction
 
-    function void push_status(int cycle, logic [15:0] word);
+    function void push_status(int cycle, logic [15:0] word, logic [15:0] defined = 16'hffff);
       status_cycle.push_back(cycle + STATUS_DELAY);
       status_word.push_back(word);
+      status_defined.push_back(defined);
     endfunction
 
     // Pattern check of one data beat; returns the fault flag
@@ -367,6 +372,19 @@
         data_beat(cycle, sof, phase, noise, llr);
     endfunction
 
+    // An entry not written since power-up or the last scan shift reads as
+    // unknown. Only the type and index of its word are defined, and the mask
+    // says so, because a two-state simulator turns the X into a value.
+    function void read_back(int cycle, bit table_read, logic [5:0] index);
+      if (!table_read)
+        push_status(cycle, {2'b11, 6'd0, format});
+      else if (table_known[index])
+        push_status(cycle, {2'b11, index, scale_table[index]});
+      else
+        push_status(cycle, {2'b11, index, 8'bx}, 16'hff00);
+      read_words++;
+    endfunction
+
     function void config_beat(int cycle, logic [767:0] llr);
       logic [3:0] opcode;
       logic [3:0] argument;
@@ -374,6 +392,13 @@
       bit         applied;
       opcode   = llr[3:0];
       argument = llr[7:4];
+
+      // Reads change nothing, open frame or not
+      if (opcode inside {4'd4, 4'd5}) begin
+        read_back(cycle, opcode == 4'd5, llr[13:8]);
+        return;
+      end
+
       unknown  = !(opcode inside {4'd1, 4'd2, 4'd3});
       applied  = !unknown && !open;
       if (applied) begin
@@ -455,18 +480,22 @@
       end
     endfunction
 
-    // Status port in a cycle
-    function void expect_status(int cycle, output bit judged, output bit valid, output logic [15:0] word);
-      judged = cycle >= status_known_from;
-      valid  = 0;
-      word   = '0;
+    // Status port in a cycle; bits of word outside defined are not judged
+    function void expect_status(int cycle, output bit judged, output bit valid, output logic [15:0] word,
+                                output logic [15:0] defined);
+      judged  = cycle >= status_known_from;
+      valid   = 0;
+      word    = '0;
+      defined = '1;
       while (status_cycle.size() > 0 && status_cycle[0] < cycle) begin
         void'(status_cycle.pop_front());
         void'(status_word.pop_front());
+        void'(status_defined.pop_front());
       end
       if (status_cycle.size() > 0 && status_cycle[0] == cycle) begin
-        valid = 1;
-        word  = status_word[0];
+        valid   = 1;
+        word    = status_word[0];
+        defined = status_defined[0];
       end
     endfunction
 
--- a/tb/ruyigi_ilv_tb.sv
+++ b/tb/ruyigi_ilv_tb.sv
@@ -180,12 +180,15 @@
     int           gen_run;
     int           frame_phases [2];
 
-    // Scale table as written
+    // Registers as written
     logic [7:0]   table_copy [64];
+    bit           table_written [64];
+    logic [7:0]   format_copy;
 
     // Status words expected by the test itself
-    int           hand_cycle [$];
-    logic [15:0]  hand_word  [$];
+    int           hand_cycle   [$];
+    logic [15:0]  hand_word    [$];
+    logic [15:0]  hand_defined [$];
     int           hand_words;
     int           frames_expected;
 
@@ -231,19 +234,22 @@
       bit           valid;
       bit           sop;
       logic [15:0]  word;
+      logic [15:0]  defined;
       logic [127:0] llr;
 
       // Status stream
-      model.expect_status(at, judged, valid, word);
-      if (judged && (ports.st_valid !== valid || ports.st_data !== word))
-        fail($sformatf("st_valid/st_data expected %0b/%04h seen %0b/%04h", valid, word, ports.st_valid,
-                       ports.st_data));
+      model.expect_status(at, judged, valid, word, defined);
+      if (judged && (ports.st_valid !== valid || (ports.st_data & defined) !== (word & defined)))
+        fail($sformatf("st_valid/st_data expected %0b/%04h (bits %04h) seen %0b/%04h", valid, word, defined,
+                       ports.st_valid, ports.st_data));
       while (hand_cycle.size() > 0 && hand_cycle[0] <= at) begin
-        if (hand_cycle[0] == at && (ports.st_valid !== 1'b1 || ports.st_data !== hand_word[0]))
-          fail($sformatf("st_data expected by the test %04h seen %0b/%04h", hand_word[0], ports.st_valid,
-                         ports.st_data));
+        if (hand_cycle[0] == at &&
+            (ports.st_valid !== 1'b1 || (ports.st_data & hand_defined[0]) !== (hand_word[0] & hand_defined[0])))
+          fail($sformatf("st_data expected by the test %04h (bits %04h) seen %0b/%04h", hand_word[0],
+                         hand_defined[0], ports.st_valid, ports.st_data));
         void'(hand_cycle.pop_front());
         void'(hand_word.pop_front());
+        void'(hand_defined.pop_front());
       end
 
       // Decoder ports
@@ -284,22 +290,36 @@
     function void expect_fault(int index, bit pattern, bit outside, bit early);
       hand_cycle.push_back(cycle + 2);
       hand_word.push_back({2'b10, 1'b0, 9'(index), 1'b0, pattern, outside, early});
+      hand_defined.push_back('1);
       hand_words++;
     endfunction
 
     function void expect_answer(bit unknown, bit rejected, bit applied, logic [7:0] opcode_field);
       hand_cycle.push_back(cycle + 2);
       hand_word.push_back({2'b01, 3'b000, unknown, rejected, applied, opcode_field});
+      hand_defined.push_back('1);
+      hand_words++;
+    endfunction
+
+    // The value of a table entry not written since power-up or a scan shift
+    // is undefined
+    function void expect_read(logic [5:0] index, logic [7:0] value, bit value_defined = 1);
+      hand_cycle.push_back(cycle + 2);
+      hand_word.push_back({2'b11, index, value});
+      hand_defined.push_back(value_defined ? 16'hffff : 16'hff00);
       hand_words++;
     endfunction
 
     // One cycle: the model sees the inputs as driven
     task tick();
-      if (ports.scan_en)
+      if (ports.scan_en) begin
         model.scramble();
-      else
+        foreach (table_written[i])
+          table_written[i] = 0;
+      end else begin
         model.step(cycle, ports.rst_n, ports.dm_valid, ports.dm_cfg, ports.dm_sof, ports.dm_phase,
                    ports.dm_noise, ports.dm_llr);
+      end
       @(posedge ports.clk);
       #(period_ns / 4.0);
       cycle++;
@@ -343,6 +363,13 @@
       tick();
     endtask
 
+    function void after_reset();
+      gen_len[0]  = 4;
+      gen_len[1]  = 6;
+      gen_run     = 0;
+      format_copy = FORMAT_RESET;
+    endfunction
+
     // Reset with random beats, which must have no effect
     task reset_block(int cycles);
       repeat (cycles) begin
@@ -351,9 +378,18 @@
         ports.dm_valid = 1'($urandom);
         tick();
       end
-      gen_len[0] = 4;
-      gen_len[1] = 6;
-      gen_run    = 0;
+      after_reset();
+    endtask
+
+    // One reset cycle with a configuration beat, which must have no effect
+    task reset_config(logic [767:0] payload);
+      drive_gap();
+      ports.rst_n    = 1'b0;
+      ports.dm_valid = 1'b1;
+      ports.dm_cfg   = 1'b1;
+      ports.dm_llr   = payload;
+      tick();
+      after_reset();
     endtask
 
     // =========================================================================
@@ -396,9 +432,10 @@
       applied      = !model.open;
       send_config(value);
       if (applied) begin
-        gen_len[0] = len0;
-        gen_len[1] = len1;
-        gen_run    = 0;
+        gen_len[0]  = len0;
+        gen_len[1]  = len1;
+        gen_run     = 0;
+        format_copy = value[15:8];
       end
     endtask
 
@@ -414,8 +451,10 @@
       value          = random_value::payload(3, 4 * $urandom_range(3) + block);
       value[191:64]  = entries;
       if (!model.open)
-        for (int e = 0; e < 16; e++)
-          table_copy[16 * block + e] = entries[8 * e +: 8];
+        for (int e = 0; e < 16; e++) begin
+          table_copy[16 * block + e]    = entries[8 * e +: 8];
+          table_written[16 * block + e] = 1;
+        end
       send_config(value);
     endtask
 
@@ -426,6 +465,20 @@
         write_lanemap(g, random_value::map());
     endtask
 
+    // Reads with every bit that the opcode does not name at random
+    task read_format();
+      expect_read(6'd0, format_copy);
+      send_config(random_value::payload(4, $urandom));
+    endtask
+
+    task read_table(int index);
+      logic [767:0] value;
+      value       = random_value::payload(5, $urandom);
+      value[13:8] = 6'(index);
+      expect_read(6'(index), table_copy[index], table_written[index]);
+      send_config(value);
+    endtask
+
     // =========================================================================
     // Frames
     // =========================================================================
@@ -461,9 +514,9 @@
       for (int p = 0; p < 4; p++)
         if (frames_expected >= 0 && sop_count[p] != 2 * frames_expected)
           fail($sformatf("dec%0d gave %0d codewords, %0d frames expected", p, sop_count[p], frames_expected));
-      $display("RUN %s: %0d cycles, %0d frames out, %0d abandoned, %0d fault words, %0d answers, %0d by hand",
+      $display("RUN %s: %0d cycles, %0d frames out, %0d abandoned, %0d fault words, %0d answers, %0d reads, %0d by hand",
                test, cycle, model.part[0].frames_out, model.frames_abandoned, model.fault_words,
-               model.config_words, hand_words);
+               model.config_words, model.read_words, hand_words);
       if (failures == 0)
         $display("BENCH PASS");
       else
@@ -585,7 +638,7 @@
       expect_fault(0, 1, 1, 0);
       send_data(0, 1, 0, random_value::bits());
 
-      // Applied writes and unknown opcodes between frames
+      // Applied writes, reads and unknown opcodes between frames
       argument = $urandom_range(15);
       expect_answer(0, 0, 1, {4'(argument), 4'd1});
       value        = random_value::payload(1, argument);
@@ -594,11 +647,16 @@
       foreach (gen_len[i])
         gen_len[i] = i ? 6 : 4;
       for (int opcode = 0; opcode < 16; opcode++) begin
-        if (opcode inside {1, 2, 3})
-          continue;
         argument = $urandom_range(15);
-        expect_answer(1, 0, 0, {4'(argument), 4'(opcode)});
-        send_config(random_value::payload(opcode, argument));
+        case (opcode)
+          1, 2, 3: ;
+          4:       read_format();
+          5:       read_table($urandom_range(63));
+          default: begin
+            expect_answer(1, 0, 0, {4'(argument), 4'(opcode)});
+            send_config(random_value::payload(opcode, argument));
+          end
+        endcase
       end
       expect_answer(0, 0, 1, 8'h32);
       write_lanemap(3, random_value::map());
@@ -619,6 +677,8 @@
         expect_answer(opcode == 0, 1, 0, {4'(argument), 4'(opcode)});
         send_config(random_value::payload(opcode, argument));
       end
+      read_format();
+      read_table($urandom_range(63));
       expect_answer(1, 1, 0, 8'h9c);
       send_config(random_value::payload(12, 9));
       send_data(0, 0, 0, random_value::bits());
@@ -666,8 +726,10 @@
       value        = random_value::payload(1, 0);
       value[15:8]  = 8'h21;
       send_config(value);
-      gen_len[0] = 2;
-      gen_len[1] = 3;
+      gen_len[0]  = 2;
+      gen_len[1]  = 3;
+      format_copy = 8'h21;
+      read_format();
       expect_answer(1, 0, 0, 8'h5f);
       send_config(random_value::payload(15, 5));
       expect_fault(0, 0, 1, 0);
@@ -807,6 +869,8 @@
       ports.scan_in = '0;
       gap(6);
       reset_block(2);
+      read_format();
+      read_table($urandom_range(63));
       write_all_config();
       send_frame(random_value::noise());
       gap(TOP_LATENCY + 20);
@@ -1012,6 +1076,147 @@
       end
     endtask
 
+    // Read-back of FORMAT and TABLE beside writes, frames, faults and resets
+    task run_readback();
+      logic [127:0] blocks [4];
+      logic [767:0] value;
+      int           index;
+      frames_expected = 6;
+      reset_block(8);
+
+      // FORMAT in the first cycle after reset, entries never written, then
+      // every bit of every register read at both values
+      read_format();
+      read_table(0);
+      read_table(63);
+      read_table($urandom_range(63));
+      for (int b = 0; b < 4; b++) begin
+        blocks[b] = random_value::block();
+        write_table(b, blocks[b]);
+      end
+      for (int i = 0; i < 64; i++)
+        read_table(i);
+      for (int b = 0; b < 4; b++)
+        write_table(b, ~blocks[b]);
+      for (int i = 63; i >= 0; i--)
+        read_table(i);
+      write_format(13, 11);
+      read_format();
+      write_format(4, 6);
+      read_format();
+
+      // TABLE[0] equal to FORMAT gives the same word
+      blocks[0]      = ~blocks[0];
+      blocks[0][7:0] = format_copy;
+      write_table(0, blocks[0]);
+      read_table(0);
+      read_format();
+
+      // Read in the cycle after each kind of applied write
+      for (int g = 0; g < 16; g++) begin
+        write_lanemap(g, random_value::map());
+        if (g % 2 == 0)
+          read_format();
+        else
+          read_table($urandom_range(63));
+      end
+      for (int b = 0; b < 4; b++) begin
+        write_table(b, random_value::block());
+        read_table(16 * b + $urandom_range(15));
+      end
+      write_format(3, 5);
+      read_format();
+      write_format(4, 6);
+      read_table($urandom_range(63));
+
+      // Back-to-back frames at full rate, reads inside and between them.
+      // Frame 1 holds rejected writes, and frame 2 opens in the cycle after
+      // a table write and its read.
+      for (int f = 0; f < 4; f++) begin
+        logic [95:0] noise;
+        noise = random_value::noise();
+        if (f == 2) begin
+          write_table(1, random_value::block());
+          read_table(16 + $urandom_range(15));
+          for (int c = 0; c < 16; c++)
+            noise[6 * c +: 6] = 6'(16 + $urandom_range(15));
+        end
+        for (int n = 0; n < FRAME_BEATS; n++) begin
+          if (n == 1 || n == FRAME_BEATS - 1 || n % 97 == 2 * f) begin
+            if ($urandom_range(1))
+              read_format();
+            else
+              read_table($urandom_range(63));
+          end
+          if (f == 1 && n == 200) begin
+            index = $urandom_range(3);
+            write_table(index, random_value::block());
+            read_table(16 * index + $urandom_range(15));
+            write_format(1, 1);
+            read_format();
+            write_lanemap($urandom_range(15), random_value::map());
+            read_table($urandom_range(63));
+          end
+          if (n == FRAME_BEATS - 1)
+            beat511_cycle.push_back(cycle);
+          send_data(n == 0, next_phase(), noise, random_value::bits());
+        end
+        if (f % 2 == 1)
+          read_format();
+      end
+
+      // Reads beside each kind of data-fault word
+      read_table($urandom_range(63));
+      expect_fault(0, 0, 1, 0);
+      send_data(0, next_phase(), 0, random_value::bits());
+      read_format();
+      expect_fault(0, 1, 1, 0);
+      send_data(0, break_phase(), 0, random_value::bits());
+      read_table($urandom_range(63));
+      send_frame(random_value::noise(), 100);
+      read_format();
+      expect_fault(100, 1, 0, 0);
+      send_data(0, break_phase(), 0, random_value::bits());
+      read_table($urandom_range(63));
+      for (int n = 101; n < 300; n++)
+        send_data(0, next_phase(), 0, random_value::bits());
+      read_format();
+      expect_fault(0, 0, 0, 1);
+      send_data(1, next_phase(), random_value::noise(), random_value::bits());
+      read_table($urandom_range(63));
+      for (int n = 1; n < FRAME_BEATS; n++) begin
+        if (n == FRAME_BEATS - 1)
+          beat511_cycle.push_back(cycle);
+        send_data(0, next_phase(), 0, random_value::bits());
+      end
+
+      // Reset in mid-traffic, past the second codeword of the frame being
+      // output. The read before the reset is still answered. The reads and
+      // writes in reset cycles give no word and change nothing.
+      write_format(2, 3);
+      read_format();
+      send_frame(random_value::noise(), 300);
+      read_table($urandom_range(63));
+      reset_config(random_value::payload(5, $urandom));
+      reset_config(random_value::payload(3, 2));
+      value       = random_value::payload(1, $urandom);
+      value[15:8] = 8'h00;
+      reset_config(value);
+      reset_config(random_value::payload(4, $urandom));
+
+      // FORMAT back to 0x53 in the first cycle after reset and until the
+      // next format write, TABLE kept
+      read_format();
+      for (int i = 32; i < 48; i++)
+        read_table(i);
+      read_format();
+      write_format(8, 12);
+      read_format();
+      read_table($urandom_range(63));
+      send_frame(random_value::noise());
+      read_format();
+    endtask
+
 
     task run();
       cycle       = 0;
@@ -1033,8 +1238,11 @@
       end
       foreach (mix_count[f, p, q, v])
         mix_count[f][p][q][v] = 0;
-      foreach (table_copy[i])
-        table_copy[i] = '0;
+      foreach (table_copy[i]) begin
+        table_copy[i]    = '0;
+        table_written[i] = 0;
+      end
+      format_copy = FORMAT_RESET;
       ports.rst_n    = 1'b0;
       ports.scan_en  = 1'b0;
       ports.scan_in  = '0;
@@ -1066,6 +1274,7 @@
         "mix":         run_mix();
         "gaps":        run_gaps();
         "lookup":      run_lookup();
+        "readback":    run_readback();
         default: begin
           $display("BENCH FAIL unknown test %s", test);
           $finish;
