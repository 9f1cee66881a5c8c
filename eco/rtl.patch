diff -ru a/rtl/vettore_lb.sv b/rtl/vettore_lb.sv
--- a/rtl/vettore_lb.sv
+++ b/rtl/vettore_lb.sv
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
diff -ru a/rtl/vlb_exit_term.sv b/rtl/vlb_exit_term.sv
--- a/rtl/vlb_exit_term.sv
+++ b/rtl/vlb_exit_term.sv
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
--- a/rtl/vlb_replay_ptr.sv
+++ b/rtl/vlb_replay_ptr.sv
@@ -34,7 +34,6 @@
 
   // EXIT TERM
   input  logic exit,
-  input  logic exit_weak,
   input  logic keep_going,
 
   // NEST STACK
@@ -117,6 +116,7 @@
   logic level_exit;
 
   logic end_without_branch;
+  logic marked_row;
   logic check_fail;
   logic entry_fail;
   logic keep_going_redirect;
@@ -208,9 +208,12 @@
 
   // EXIT CHECKS AT ISSUE
   // A register invalidate and an inner loop that finds the nest stack full
-  // end replay before the line, as a failed check does.
+  // end replay before the line, as a failed check does. A weak disagreement
+  // still ends replay at an end, call or return line, because no PC known in
+  // time there restarts the front end on replay's path.
   assign end_without_branch = row.end_mark & ~head.bwd_valid;
-  assign entry_fail = exit | end_without_branch;
+  assign marked_row = row.end_mark | row.call_mark | row.return_mark;
+  assign entry_fail = exit | end_without_branch | (keep_going & marked_row);
   assign check_fail = active & (entry_fail | inval_force | nest_full);
   assign keep_going_redirect = active & keep_going & ~check_fail;
   assign stop = stop_handback | stop_exit | check_fail;
@@ -323,7 +326,7 @@
       read_kind <= issue_kind;
       read_ends <= stop;
       read_counts_exit <= entry_fail;
-      read_counts_weak <= exit_weak;
+      read_counts_weak <= keep_going_redirect;
       read_end_line <= row.end_mark;
       read_taken <= replay_taken;
     end
@@ -359,7 +362,9 @@
   // DETECTOR OUTCOME
   // Only a line that is sent trains, since the entry of any other comes
   // again after the redirect. An end line trains with replay's direction.
-  assign train_valid = read_live & read_keep & pc_match;
+  // The entry of a weak continuation trains nothing, because its segment left
+  // the line's path at the first disagreeing lane.
+  assign train_valid = read_live & read_keep & pc_match & ~read_counts_weak;
   assign train_taken = read_end_line ? read_taken : read_bwd_taken;
 
   always_comb begin
