diff -ru a/rtl/vettore_lb.sv b/rtl/vettore_lb.sv
--- a/rtl/vettore_lb.sv	2026-12-22 14:15:35.394471276 +0000
+++ b/rtl/vettore_lb.sv	2026-12-22 14:15:35.408629727 +0000
@@ -217,7 +217,6 @@
   logic ev_capture;
   logic ev_exit;
   logic ev_weak_exit;
-  logic exit_weak;
   logic ev_replay_line;
   logic [3:0] ev_replay_uops;
 
@@ -576,7 +575,6 @@
     .check_taken(row.check_taken),
     .ctr(head.ctr),
     .exit(exit),
-    .exit_weak(exit_weak),
     .keep_going(keep_going)
   );
 
@@ -604,7 +602,6 @@
     .train_entry(read_train_entry),
     .train_taken(read_train_taken),
     .exit(exit),
-    .exit_weak(exit_weak),
     .keep_going(keep_going),
     .top(nest_top),
     .depth(nest_depth),
diff -ru a/rtl/vlb_capture.sv b/rtl/vlb_capture.sv
--- a/rtl/vlb_capture.sv	2026-12-22 14:15:35.394720263 +0000
+++ b/rtl/vlb_capture.sv	2026-12-22 14:15:35.408015283 +0000
@@ -175,9 +175,12 @@
   // line with any other backward branch is never written.
   assign check_mask = lane_forward | (lane_backward & {LANES{~loop_branch}});
 
+  // The loop branch's lane, outside the checked mask, keeps the direction
+  // that the capture followed, so that replay knows which path the end
+  // line's successor word holds.
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
-      check_taken[lane] = check_mask[lane] & head.ctr[2*lane+1];
+      check_taken[lane] = (check_mask[lane] & head.ctr[2*lane+1]) | (lane_backward[lane] & loop_taken);
     end
   end
 
diff -ru a/rtl/vlb_exit_term.sv b/rtl/vlb_exit_term.sv
--- a/rtl/vlb_exit_term.sv	2026-12-22 14:15:35.394890230 +0000
+++ b/rtl/vlb_exit_term.sv	2026-12-22 14:15:35.408136975 +0000
@@ -6,7 +6,6 @@
   input  logic [LANES-1:0] check_taken,
   input  logic [2*LANES-1:0] ctr,
   output logic exit,
-  output logic exit_weak,
   output logic keep_going
 );
 
@@ -21,12 +20,9 @@
     end
   end
 
-  assign exit = |disagree;
-
-  // Ends where every disagreeing counter is weak, counted for the ECO's evaluation
-  assign exit_weak = exit & ~|(disagree & strong_counter);
-
-  // Replay never continues past a disagreement in this revision.
-  assign keep_going = 1'b0;
+  // A strong counter in a disagreeing lane ends replay. Weak ones alone let
+  // replay go on past the line.
+  assign exit = |(disagree & strong_counter);
+  assign keep_going = |disagree & ~exit;
 
 endmodule
diff -ru a/rtl/vlb_replay_ptr.sv b/rtl/vlb_replay_ptr.sv
--- a/rtl/vlb_replay_ptr.sv	2026-12-22 14:15:35.395340342 +0000
+++ b/rtl/vlb_replay_ptr.sv	2026-12-22 14:15:51.309774415 +0000
@@ -34,7 +34,6 @@
 
   // EXIT TERM
   input  logic exit,
-  input  logic exit_weak,
   input  logic keep_going,
 
   // NEST STACK
@@ -82,6 +81,7 @@
   logic read_ends;
   logic read_counts_exit;
   logic read_counts_weak;
+  logic read_continues;
   logic read_bwd_valid;
   logic read_bwd_taken;
   pc_t read_bwd_pc;
@@ -117,6 +117,9 @@
   logic level_exit;
 
   logic end_without_branch;
+  logic captured_taken;
+  (* keep *) logic end_continues;
+  logic weak_end_stays;
   logic check_fail;
   logic entry_fail;
   logic keep_going_redirect;
@@ -208,9 +211,16 @@
 
   // EXIT CHECKS AT ISSUE
   // A register invalidate and an inner loop that finds the nest stack full
-  // end replay before the line, as a failed check does.
+  // end replay before the line, as a failed check does. At an end line a
+  // weak disagreement goes on only where a confident level goes back and the
+  // capture followed the loop branch taken, because only then is the
+  // successor word the start PC. Call and return lines always end.
+  assign captured_taken = |(row.check_taken & ~row.check_mask);
+  assign end_continues = level_confident & replay_taken & captured_taken;
+  assign weak_end_stays = row.end_mark & ~end_continues;
   assign end_without_branch = row.end_mark & ~head.bwd_valid;
-  assign entry_fail = exit | end_without_branch;
+  assign entry_fail = exit | (end_without_branch & ~(keep_going & end_continues))
+                    | (keep_going & (row.call_mark | row.return_mark | weak_end_stays));
   assign check_fail = active & (entry_fail | inval_force | nest_full);
   assign keep_going_redirect = active & keep_going & ~check_fail;
   assign stop = stop_handback | stop_exit | check_fail;
@@ -296,12 +306,10 @@
   always_comb begin
     if (check_fail) begin
       issue_kind = REDIRECT_ENTRY;
-    end else if (stop_handback) begin
+    end else if (stop_handback || keep_going_redirect) begin
       issue_kind = REDIRECT_SUCCESSOR;
     end else if (stop_exit || path_difference) begin
       issue_kind = REDIRECT_ALTERNATE;
-    end else if (keep_going_redirect) begin
-      issue_kind = REDIRECT_SUCCESSOR;
     end else begin
       issue_kind = REDIRECT_NONE;
     end
@@ -323,7 +331,7 @@
       read_kind <= issue_kind;
       read_ends <= stop;
       read_counts_exit <= entry_fail;
-      read_counts_weak <= exit_weak;
+      read_counts_weak <= keep_going;
       read_end_line <= row.end_mark;
       read_taken <= replay_taken;
     end
@@ -354,12 +362,17 @@
   assign redirect_now = read_live & (read_pc_fail | (read_kind != REDIRECT_NONE));
   assign issue_killed = issue & end_now;
   assign ev_exit = read_live & (read_pc_fail | read_counts_exit);
-  assign ev_weak_exit = read_live & ~read_pc_fail & read_counts_weak;
+  // A line with weak disagreements alone that goes on is issued with the
+  // successor redirect, which no failed check gives.
+  assign read_continues = read_counts_weak & (read_kind == REDIRECT_SUCCESSOR);
+  assign ev_weak_exit = read_live & ~read_pc_fail & read_continues;
 
   // DETECTOR OUTCOME
   // Only a line that is sent trains, since the entry of any other comes
   // again after the redirect. An end line trains with replay's direction.
-  assign train_valid = read_live & read_keep & pc_match;
+  // The entry of a weak continuation trains nothing, because its segment left
+  // the line's path at the first disagreeing lane.
+  assign train_valid = read_live & read_keep & pc_match & ~read_continues;
   assign train_taken = read_end_line ? read_taken : read_bwd_taken;
 
   always_comb begin
