--- a/rtl/spn_cfg.sv
+++ b/rtl/spn_cfg.sv
@@ -38,6 +38,8 @@
   logic       applied;
   logic       map_write;
   logic       table_write;
+  logic       read_format;
+  logic       read_table;
 
   assign opcode       = beat_header[3:0];
   assign argument     = beat_header[7:4];
@@ -46,6 +48,8 @@
   assign format_write = applied & (opcode == 4'd1);
   assign map_write    = applied & (opcode == 4'd2);
   assign table_write  = applied & (opcode == 4'd3);
+  assign read_format  = opcode == 4'd4;
+  assign read_table   = opcode == 4'd5;
 
   // ==========================================================================
   // Format
@@ -119,17 +123,26 @@
   // ==========================================================================
 
   logic        faulty;
+  logic [5:0]  read_index;
+  logic [7:0]  read_value;
   logic [15:0] config_answer;
+  logic [15:0] read_answer;
   logic [15:0] fault_word;
 
   assign faulty        = fault_early | fault_outside | fault_pattern;
+  assign read_index    = read_table ? beat_header[13:8] : 6'd0;
+  assign read_value    = read_table ? scale_table[8*beat_header[13:8] +: 8] : format;
   assign config_answer = {2'b01, 3'b000, ~known, frame_open, applied, argument, opcode};
+  assign read_answer   = {2'b11, read_index, read_value};
   assign fault_word    = {2'b10, 1'b0, fault_index, 1'b0, fault_pattern, fault_outside, fault_early};
 
   always_ff @(posedge clk) begin
     if (!rst1_n) begin
       st_valid <= 1'b0;
       st_data  <= 16'd0;
+    end else if (beat_config & (read_format | read_table)) begin
+      st_valid <= 1'b1;
+      st_data  <= read_answer;
     end else if (beat_config) begin
       st_valid <= 1'b1;
       st_data  <= config_answer;
