--- a/rtl/spn_in.sv
+++ b/rtl/spn_in.sv
@@ -139,11 +139,12 @@
   // Rotation counters
   // ==========================================================================
 
-  // beat_rotation is a register: rotation_next is the value that the former
-  // decode (zero on a frame's first beat, else the count of the beat's slot
-  // type) takes one cycle later, computed from the next values of in_sof,
-  // beat_phase and the counters. The rotator keeps copies of it, so that its
-  // multiplexer selects come straight from registers.
+  // beat_rotation is a register that holds the beat's count C_p mod 16 of
+  // its slot type (zero on a frame's first beat): rotation_next is the value
+  // that it takes one cycle later, computed from the next values of in_sof,
+  // beat_phase and the counters. The rotator reverses the count's bits into
+  // the rotation, and keeps copies of it, so that its multiplexer selects
+  // come straight from registers.
   logic [3:0] count_16qam;
   logic [3:0] count_64qam;
   logic [3:0] count_16qam_next;
--- a/rtl/spn_rot.sv
+++ b/rtl/spn_rot.sv
@@ -30,12 +30,22 @@
   // Rotator
   // ==========================================================================
 
+  // beat_rotation and rotation_next carry the beat's count C_p mod 16 of
+  // its phase (spn_in). The rotation r is that count with its four bits
+  // reversed, so that any first R beats of a phase meet each lane group at
+  // most once in every slot, every aligned slot pair and every aligned group
+  // of four slots (interface specification section 2.4).
+  logic [3:0] rotation_reversed_next;
+  logic [3:0] rotation_reversed;
+
+  assign rotation_reversed_next = {rotation_next[0], rotation_next[1], rotation_next[2], rotation_next[3]};
+  assign rotation_reversed      = {beat_rotation[0], beat_rotation[1], beat_rotation[2], beat_rotation[3]};
+
   // Level j turns the beat by 2^j lane groups of 48 bits when rotation bit j
-  // is set, so output slot k takes group (k + rotation) mod 16. Each output
-  // slot has its own copy of the rotation register (beat_rotation's value),
-  // so that a select register drives the 48 multiplexers of one slot at one
-  // level and is placed beside them; keep stops synthesis from merging the
-  // copies.
+  // is set, so output slot k takes group (k + r) mod 16. Each output slot has
+  // its own copy of the rotation register, so that a select register drives
+  // the 48 multiplexers of one slot at one level and is placed beside them;
+  // keep stops synthesis from merging the copies.
   logic [15:0][3:0]  slot_rotation;
   logic [4:0][767:0] stage;
 
@@ -44,7 +54,7 @@
 
     (* keep *)
     always_ff @(posedge clk) begin
-      copy <= rotation_next;
+      copy <= rotation_reversed_next;
     end
 
     assign slot_rotation[slot] = copy;
@@ -111,7 +121,7 @@
       rot_valid    <= beat_accept;
       rot_sof      <= beat_sof;
       rot_phase    <= beat_phase;
-      rot_rotation <= beat_rotation;
+      rot_rotation <= rotation_reversed;
     end
   end
 
