--- a/rtl/pac_slice_table.sv
+++ b/rtl/pac_slice_table.sv
@@ -1,7 +1,8 @@
 // In-flight table: atomics that were accepted but could not issue, kept with their whole request.
 // Entries of one write-buffer slot leave in arrival order. Each entry records which older entries share its
 // slot, and it may replay once all of them have left and either its line is present or it may start a fill.
-// The hit bit of every entry on a slot is recomputed when a fill lands there.
+// The hit bit of every entry on a slot is recomputed when a fill lands there. Replays take turns: the search
+// for the next one starts at the entry after the last one that was given the fill engine.
 module pac_slice_table
   import pac_pkg::*;
 #(
@@ -55,6 +56,8 @@
   output logic [OPERAND_WIDTH-1:0] read_operand
 );
 
+  localparam int TURN_WIDTH = $clog2(FWD_DEPTH);
+
   logic [FWD_DEPTH-1:0]     valid;
   logic [FWD_DEPTH-1:0]     hit;
   logic [FWD_DEPTH-1:0]     owner;
@@ -63,6 +66,8 @@
   logic [FWD_DEPTH-1:0]     blocked;
   logic [FWD_DEPTH-1:0]     eligible;
   logic [FWD_DEPTH-1:0]     allocate_select;
+  logic [FWD_DEPTH-1:0]     eligible_ahead;
+  logic [TURN_WIDTH-1:0]    turn;
 
   logic [LINE_WIDTH-1:0]    entry_line    [FWD_DEPTH];
   logic [WORD_WIDTH-1:0]    entry_word    [FWD_DEPTH];
@@ -96,6 +101,7 @@
     // replays of the closed epoch that the flush waits for.
     assign eligible[index] = valid[index] && !blocked[index]
                           && (hit[index] ? !(held_full && (epoch[index] == current_epoch)) : (!owner[index] && engine_free));
+    assign eligible_ahead[index] = eligible[index] && (index >= turn);
 
     // request payload, written once when the entry is allocated
     pac_clock_gate u_gate (
@@ -171,7 +177,20 @@
     end
   end
 
-  // replay choice: lowest eligible entry
+  // the entry after the last one given the fill engine goes first
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      turn <= '0;
+    end else if (own_entry) begin
+      for (int index = 0; index < FWD_DEPTH; index++) begin
+        if (entry_select[index]) begin
+          turn <= TURN_WIDTH'(index + 1);
+        end
+      end
+    end
+  end
+
+  // replay choice: first eligible entry from the turn on, else the lowest eligible one
   always_comb begin
     pick = '0;
     for (int index = FWD_DEPTH - 1; index >= 0; index--) begin
@@ -180,6 +199,15 @@
         pick[index] = 1'b1;
       end
     end
+    if (|eligible_ahead) begin
+      pick = '0;
+      for (int index = FWD_DEPTH - 1; index >= 0; index--) begin
+        if (eligible_ahead[index]) begin
+          pick = '0;
+          pick[index] = 1'b1;
+        end
+      end
+    end
   end
 
   assign pick_found = |eligible;
--- a/rtl/pac_slice_issue.sv
+++ b/rtl/pac_slice_issue.sv
@@ -68,6 +68,7 @@
 
   input  logic                     out_space,
   input  logic                     held_space,
+  input  logic                     held_freed,
   input  logic                     held_busy,
   output logic                     reserve_out,
   output logic                     reserve_held,
@@ -146,13 +147,21 @@
   // because that atomic still writes the slot in the next odd cycle.
   assign skip_next = engine_wants_skip && !(stage_atomic && (stage_slot == engine_slot));
 
+  // The ingress head is a candidate only while the held queue has a free place, counting one that a
+  // rebuild frees in this odd cycle. With none, every request at the head is held-bound and could only
+  // park, and a marker waits for an empty held queue; a parked hit then takes the next free place ahead
+  // of the head, because the table shrinks while the queue is full.
+  logic head_open;
+
+  assign head_open = held_space || held_freed;
+
   // candidate for the next even cycle
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       candidate_valid <= 1'b0;
       skip <= 1'b0;
     end else begin
-      candidate_valid <= !even && (pick_found || head_valid);
+      candidate_valid <= !even && (pick_found || (head_valid && head_open));
       skip <= !even && skip_next;
     end
   end
--- a/rtl/pac_slice.sv
+++ b/rtl/pac_slice.sv
@@ -236,7 +236,9 @@
     .scan_en         (scan_en),
     .current_epoch   (current_epoch),
     .engine_free     (engine_free),
-    .held_full       (!held_space),
+    // A held place that a rebuild frees in this odd cycle counts as free for the replay choice, so
+    // that a parked hit takes it ahead of the ingress head in the even cycle.
+    .held_full       (!held_space && !rebuild_grant),
     .head_slot       (head_line[SLOT_WIDTH-1:0]),
     .same_slot       (same_slot),
     .full            (table_full),
@@ -354,6 +356,7 @@
     .take_marker        (take_marker),
     .out_space          (out_space),
     .held_space         (held_space),
+    .held_freed         (rebuild_grant),
     .held_busy          (held_busy),
     .reserve_out        (reserve_out),
     .reserve_held       (reserve_held),
