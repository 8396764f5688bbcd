diff --git a/doc/interface.rst b/doc/interface.rst
index 1bd0e6f..5b69d79 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -176,7 +176,8 @@ Bits  Name          Reset Access Meaning
 ===== ============= ===== ====== ==============================================
 0     WRITE_THROUGH 0     W      1 writes every store hit through to the L2 and
                                  leaves its dirty bits unchanged
-1     reserved      n/a   none   Kept for a later revision, not stored now
+1     SYSTEM_MISS   0     W      1 makes a system-scope load miss on a way
+                                 whose system-coherent flag is clear
 31:2  reserved      n/a   none   Ignored
 ===== ============= ===== ====== ==============================================
 
@@ -310,15 +311,16 @@ Loads
 ~~~~~
 
 A load line hits when a valid way of its set has its tag and the current
-epoch. The system-coherent flag is ignored in this revision. On a miss the
-block chooses a victim way, which is the way whose tag matches (valid, with
-an older epoch), else the lowest-numbered invalid way, else the tree
-pseudo-LRU choice. If the victim has dirty bytes, they are written back
-first. The block then reads the line from the L2, with l2_req_sys set for a
-system-scope load, writes the fill into the way with the current epoch and
-with the system-coherent flag set only for a system-scope load, clears the
-way's dirty bits and replays the line. At most one read is outstanding at a
-time.
+epoch. While SYSTEM_MISS is 1, a system-scope load also needs the way's
+system-coherent flag, so it misses on a line that a load of narrower scope
+filled. On a miss the block chooses a victim way, which is the way whose tag
+matches (valid, with an older epoch or without the flag), else the
+lowest-numbered invalid way, else the tree pseudo-LRU choice. If the victim
+has dirty bytes, they are written back first. The block then reads the line
+from the L2, with l2_req_sys set for a system-scope load, writes the fill
+into the way with the current epoch and with the system-coherent flag set
+only for a system-scope load, clears the way's dirty bits and replays the
+line. At most one read is outstanding at a time.
 
 The pseudo-LRU state is three bits a set, zero after reset. When every way
 is valid and none matches, the victim is way number bit 1 when bit 0 is 0,
@@ -388,15 +390,16 @@ dirty line is written back once, and all of them before the beat.
 Data seen by loads
 ~~~~~~~~~~~~~~~~~~
 
-When the L2 is written only by this block, every load returns, for each byte,
-the value of the last store to that byte accepted before the load, whatever
-the wave, scope and hit or miss of that store, or else the L2's value. Stores
-lost in a reset do not count. When another agent writes the L2, a load that
-hits returns the L1 copy. The L1 takes a fresh copy from the L2 only on a
-load miss, which comes after an ACQUIRE of agent or system scope, after an
-eviction, or when the line was never present. Because the miss first writes
-back the line's dirty bytes, the fresh copy still carries this block's own
-stores.
+When the L2 is written only by this block, every load returns, for each
+byte, the value of the last store to that byte accepted before the load,
+whatever the wave, scope and hit or miss of that store, or else the L2's
+value. Stores lost in a reset do not count. When another agent writes the
+L2, a load that hits returns the L1 copy. The L1 takes a fresh copy from the
+L2 only on a load miss, which comes after an ACQUIRE of agent or system
+scope, after an eviction, when the line was never present, or for a
+system-scope load under SYSTEM_MISS when a load of narrower scope filled the
+line. Because the miss first writes back the line's dirty bytes, the fresh
+copy still carries this block's own stores.
 
 L2 link
 -------
@@ -569,5 +572,7 @@ WRITE_THROUGH changed in mid-traffic Stores accepted before the CONFIG use the
                                      old mode and later ones the new. Bytes
                                      dirtied before stay dirty until written
                                      back
+SYSTEM_MISS changed in mid-traffic   Loads accepted before the CONFIG use the
+                                     old rule and later ones the new
 Store hit at agent or system scope   Written through, as under Stores
 ==================================== ==========================================
diff --git a/rtl/lsu_config.sv b/rtl/lsu_config.sv
index 86b30b7..587fd35 100644
--- a/rtl/lsu_config.sv
+++ b/rtl/lsu_config.sv
@@ -7,17 +7,19 @@ module lsu_config (
   input  logic squash,
   input  logic cmp_ctrl_write,
   input  logic cmp_ctrl_value,
+  input  logic cmp_ctrl_miss,
 
-  output logic write_through
+  output logic write_through,
+  output logic system_miss
 );
 
-  // Bit 1 of CTRL is reserved for the next revision and is not stored. Its flop
-  // goes beside bit 0, so the later change joins the same clock leaf.
   always_ff @(posedge clk) begin
     if (rst_core) begin
       write_through <= 1'b0;
+      system_miss <= 1'b0;
     end else if (cmp_valid && !squash && cmp_ctrl_write) begin
       write_through <= cmp_ctrl_value;
+      system_miss <= cmp_ctrl_miss;
     end
   end
 
diff --git a/rtl/lsu_issue.sv b/rtl/lsu_issue.sv
index 152a6f1..558cc45 100644
--- a/rtl/lsu_issue.sv
+++ b/rtl/lsu_issue.sv
@@ -48,6 +48,7 @@ module lsu_issue
   output logic          cmp_release,
   output logic          cmp_ctrl_write,
   output logic          cmp_ctrl_value,
+  output logic          cmp_ctrl_miss,
   output logic          cmp_done,
   output logic [1:0]    cmp_scope,
   output logic [4:0]    cmp_wave,
@@ -100,6 +101,7 @@ module lsu_issue
   logic [31:0]   next_lane_mask;
   logic [159:0]  next_lane_word;
   logic          next_data_bit;
+  logic          next_miss_bit;
   logic          next_load;
   logic          next_store;
   logic          next_nonzero;
@@ -128,6 +130,7 @@ module lsu_issue
       next_lane_mask = held_lane_mask;
       next_lane_word = held_lane_word;
       next_data_bit = 1'b0;
+      next_miss_bit = 1'b0;
     end else if (replay_pending) begin
       next_op = replay_op;
       next_scope = replay_scope;
@@ -137,6 +140,7 @@ module lsu_issue
       next_lane_mask = replay_lane_mask;
       next_lane_word = replay_lane_word;
       next_data_bit = replay_lane_data[0];
+      next_miss_bit = replay_lane_data[1];
     end else begin
       next_op = line_op;
       next_scope = line_scope;
@@ -146,6 +150,7 @@ module lsu_issue
       next_lane_mask = line_lane_mask;
       next_lane_word = line_lane_word;
       next_data_bit = line_lane_data[0];
+      next_miss_bit = line_lane_data[1];
     end
   end
 
@@ -232,6 +237,12 @@ module lsu_issue
     cmp_lane_word <= next_lane_word;
   end
 
+  // The flop of CTRL bit 1 is a spare on the free-running clock, so it takes
+  // the bit at every edge. Only a line issued at the edge before reads it.
+  always_ff @(posedge clk) begin
+    cmp_ctrl_miss <= next_miss_bit;
+  end
+
   // copy each line that may stop at tag compare
   assign held_capture = cmp_valid && cmp_may_hold && !squash;
 
diff --git a/rtl/lsu_tag_stage.sv b/rtl/lsu_tag_stage.sv
index 1efcce8..8431034 100644
--- a/rtl/lsu_tag_stage.sv
+++ b/rtl/lsu_tag_stage.sv
@@ -20,11 +20,13 @@ module lsu_tag_stage
   input  logic          cmp_release,
   input  logic          cmp_done,
   input  logic          cmp_agent,
+  input  logic          cmp_system,
   input  logic [4:0]    cmp_wave,
   input  logic [40:0]   cmp_addr,
   input  logic          line_full,
   input  logic [31:0]   wave_busy,
   input  logic          write_through,
+  input  logic          system_miss,
   input  logic          no_room,
 
   // miss unit access to the tag macro
@@ -72,6 +74,8 @@ module lsu_tag_stage
   logic [63:0]  fill_entry;
 
   logic [5:0]   way_epoch [4];
+  logic [3:0]   way_sys;
+  logic         system_load;
   logic [3:0]   match;
   logic [3:0]   fresh;
   logic         load_hit;
@@ -134,15 +138,18 @@ module lsu_tag_stage
     for (int w = 0; w < WAYS; w++) begin
       way_tag[TAG_W*w +: TAG_W] = tag_row[64*w +: TAG_W];
       way_valid[w] = tag_row[64*w + VALID_BIT];
+      way_sys[w] = tag_row[64*w + SYS_BIT];
       way_epoch[w] = tag_row[64*w + EPOCH_LSB +: EPOCH_W];
     end
   end
 
   // compare all four ways
+  assign system_load = system_miss && cmp_system;
+
   always_comb begin
     for (int w = 0; w < WAYS; w++) begin
       match[w] = way_valid[w] && (way_tag[TAG_W*w +: TAG_W] == cmp_addr[40:6]);
-      fresh[w] = match[w] && (way_epoch[w] == epoch);
+      fresh[w] = match[w] && (way_epoch[w] == epoch) && (way_sys[w] || !system_load);
     end
   end
 
diff --git a/rtl/mahimahi_lsu.sv b/rtl/mahimahi_lsu.sv
index c9877f1..b161442 100644
--- a/rtl/mahimahi_lsu.sv
+++ b/rtl/mahimahi_lsu.sv
@@ -157,6 +157,7 @@ module mahimahi_lsu #(
   logic          cmp_release;
   logic          cmp_ctrl_write;
   logic          cmp_ctrl_value;
+  logic          cmp_ctrl_miss;
   logic          cmp_done;
   logic [1:0]    cmp_scope;
   logic [4:0]    cmp_wave;
@@ -209,6 +210,7 @@ module mahimahi_lsu #(
     .cmp_release(cmp_release),
     .cmp_ctrl_write(cmp_ctrl_write),
     .cmp_ctrl_value(cmp_ctrl_value),
+    .cmp_ctrl_miss(cmp_ctrl_miss),
     .cmp_done(cmp_done),
     .cmp_scope(cmp_scope),
     .cmp_wave(cmp_wave),
@@ -243,6 +245,7 @@ module mahimahi_lsu #(
 
   // configuration
   logic write_through;
+  logic system_miss;
 
   lsu_config u_config (
     .clk(clk_core),
@@ -251,7 +254,9 @@ module mahimahi_lsu #(
     .squash(squash),
     .cmp_ctrl_write(cmp_ctrl_write),
     .cmp_ctrl_value(cmp_ctrl_value),
-    .write_through(write_through)
+    .cmp_ctrl_miss(cmp_ctrl_miss),
+    .write_through(write_through),
+    .system_miss(system_miss)
   );
 
   // tag stage
@@ -292,11 +297,13 @@ module mahimahi_lsu #(
     .cmp_release(cmp_release),
     .cmp_done(cmp_done),
     .cmp_agent(cmp_scope[1]),
+    .cmp_system(cmp_scope == lsu_pkg::SCOPE_SYSTEM),
     .cmp_wave(cmp_wave),
     .cmp_addr(cmp_addr),
     .line_full(line_full),
     .wave_busy(wave_busy),
     .write_through(write_through),
+    .system_miss(system_miss),
     .no_room(no_room),
     .fill_read(miss_tag_read),
     .fill_write(miss_tag_fill),
