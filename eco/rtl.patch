diff -ru a/rtl/vettore_lb.sv b/rtl/vettore_lb.sv
--- a/rtl/vettore_lb.sv
+++ b/rtl/vettore_lb.sv
@@ -195,6 +195,9 @@
   logic issue_killed;
   logic read_valid;
   logic read_keep;
+  logic read_weak_end;
+  logic read_weak_end_stays;
+  logic write_loop_taken;
   logic read_end_line;
   logic read_taken;
   pc_t read_entry_pc;
@@ -220,7 +223,6 @@
   logic ev_capture;
   logic ev_exit;
   logic ev_weak_exit;
-  logic exit_weak;
   logic ev_replay_line;
   logic [3:0] ev_replay_uops;
 
@@ -475,6 +477,7 @@
     .active_next(active_next),
     .inval_force(inval_force),
     .line_write(line_write),
+    .write_loop_taken(write_loop_taken),
     .write_line(write_line),
     .bank_enable(bank_enable),
     .result_write(result_write),
@@ -533,7 +536,7 @@
     .rd_addr(rd_addr),
     .pc_wr_en(line_write),
     .pc_wr_addr(write_line),
-    .pc_wr_data({8'b0, segment_mask, segment_pc}),
+    .pc_wr_data({7'b0, write_loop_taken, segment_mask, segment_pc}),
     .res_wr_en(result_write),
     .res_wr_addr(result_line),
     .res_wr_data(result_data),
@@ -586,7 +589,6 @@
     .check_taken(row.check_taken),
     .ctr(head.ctr),
     .exit(exit),
-    .exit_weak(exit_weak),
     .keep_going(keep_going)
   );
 
@@ -614,7 +616,6 @@
     .train_entry(read_train_entry),
     .train_taken(read_train_taken),
     .exit(exit),
-    .exit_weak(exit_weak),
     .keep_going(keep_going),
     .top(nest_top),
     .depth(nest_depth),
@@ -633,6 +634,8 @@
     .read_keep(read_keep),
     .read_end_line(read_end_line),
     .read_taken(read_taken),
+    .read_weak_end(read_weak_end),
+    .read_weak_end_stays(read_weak_end_stays),
     .read_entry_pc(read_entry_pc),
     .issue_killed(issue_killed),
     .pred_hold(pred_hold_q),
@@ -659,6 +662,8 @@
     .read_keep(read_keep),
     .read_end_line(read_end_line),
     .read_taken(read_taken),
+    .read_weak_end(read_weak_end),
+    .read_weak_end_stays(read_weak_end_stays),
     .read_entry_pc(read_entry_pc),
     .bank_data(bank_data),
     .pc_word(pc_word),
diff -ru a/rtl/vlb_capture.sv b/rtl/vlb_capture.sv
--- a/rtl/vlb_capture.sv
+++ b/rtl/vlb_capture.sv
@@ -70,6 +70,7 @@
 
   // ARRAY WRITES
   output logic line_write,
+  output logic write_loop_taken,
   output line_t write_line,
   output logic [LANES-1:0] bank_enable,
   output logic result_write,
@@ -607,6 +608,9 @@
 
   // ARRAY WRITES
   assign line_write = write_body | write_leaf;
+  // The PC word of the end line keeps the direction that the capture followed
+  // at the loop branch.
+  assign write_loop_taken = loop_taken;
   assign write_line = new_line;
 
   always_comb begin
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
diff -ru a/rtl/vlb_replay_align.sv b/rtl/vlb_replay_align.sv
--- a/rtl/vlb_replay_align.sv
+++ b/rtl/vlb_replay_align.sv
@@ -18,6 +18,8 @@
   input  logic read_keep,
   input  logic read_end_line,
   input  logic read_taken,
+  input  logic read_weak_end,
+  input  logic read_weak_end_stays,
   input  pc_t read_entry_pc,
   input  logic [LANES*UOP_WIDTH-1:0] bank_data,
   input  logic [63:0] pc_word,
@@ -78,7 +80,11 @@
   logic [LANES-1:0] line_mask;
 
   assign line_mask = pc_word[PC_WIDTH +: LANES];
-  assign pc_match = pc_word[PC_WIDTH-1:0] == read_entry_pc;
+  // A weak end line that stays fails the PC check (specification, ECO
+  // revision). Bit 56 of the PC word is 1 at an end line whose capture
+  // followed the loop branch taken.
+  assign pc_match = (pc_word[PC_WIDTH-1:0] == read_entry_pc)
+                  & ~read_weak_end_stays & ~(read_weak_end & ~pc_word[PC_WIDTH+LANES]);
 
   // LANE UNPACK
   logic [3:0] rank [LANES];
diff -ru a/rtl/vlb_replay_ptr.sv b/rtl/vlb_replay_ptr.sv
--- a/rtl/vlb_replay_ptr.sv
+++ b/rtl/vlb_replay_ptr.sv
@@ -34,7 +34,6 @@
 
   // EXIT TERM
   input  logic exit,
-  input  logic exit_weak,
   input  logic keep_going,
 
   // NEST STACK
@@ -59,6 +58,8 @@
   output logic read_keep,
   output logic read_end_line,
   output logic read_taken,
+  output logic read_weak_end,
+  output logic read_weak_end_stays,
   output pc_t read_entry_pc,
   output logic issue_killed,
 
@@ -208,11 +209,18 @@
 
   // EXIT CHECKS AT ISSUE
   // A register invalidate and an inner loop that finds the nest stack full
-  // end replay before the line, as a failed check does.
+  // end replay before the line, as a failed check does. A weak disagreement
+  // still ends replay at a call or return line, because no PC known in time
+  // there restarts the front end on replay's path. An end line with weak
+  // disagreements alone is issued as a continuation and decided in the read
+  // stage (END LINES IN THE READ STAGE).
   assign end_without_branch = row.end_mark & ~head.bwd_valid;
-  assign entry_fail = exit | end_without_branch;
+  assign entry_fail = exit | (end_without_branch & ~keep_going)
+                    | (keep_going & (row.call_mark | row.return_mark));
   assign check_fail = active & (entry_fail | inval_force | nest_full);
-  assign keep_going_redirect = active & keep_going & ~check_fail;
+  // The same as keep_going without check_fail, written without the exit
+  // term's other outputs, which arrive late.
+  assign keep_going_redirect = active & keep_going & ~row.call_mark & ~row.return_mark & ~inval_force & ~nest_full;
   assign stop = stop_handback | stop_exit | check_fail;
   assign first_step_ends = hit_mode & stop;
 
@@ -296,12 +304,10 @@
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
@@ -323,7 +329,7 @@
       read_kind <= issue_kind;
       read_ends <= stop;
       read_counts_exit <= entry_fail;
-      read_counts_weak <= exit_weak;
+      read_counts_weak <= keep_going_redirect;
       read_end_line <= row.end_mark;
       read_taken <= replay_taken;
     end
@@ -347,6 +353,17 @@
 
   assign read_alternate_pc = read_taken ? read_target : read_next_pc;
 
+  // END LINES IN THE READ STAGE
+  // An end line issued as a weak continuation goes on when its entry had no
+  // backward branch, replay went back to the start line and the capture
+  // followed the loop branch taken, which the line's PC word holds (the read
+  // stage looks at it). Without a backward branch in the entry, replay goes
+  // back only at a confident level whose last-iteration flag is clear. Any
+  // other such line ends replay here as a line whose PC check fails: it is
+  // not sent, trains nothing, and its redirect goes to the entry's PC.
+  assign read_weak_end = read_end_line & read_counts_weak & ~read_bwd_valid & read_taken;
+  assign read_weak_end_stays = read_end_line & read_counts_weak & ~(~read_bwd_valid & read_taken);
+
   // READ STAGE OUTCOME
   assign read_live = read_valid & ~flush_q;
   assign read_pc_fail = read_live & ~pc_match;
@@ -359,7 +376,9 @@
   // DETECTOR OUTCOME
   // Only a line that is sent trains, since the entry of any other comes
   // again after the redirect. An end line trains with replay's direction.
-  assign train_valid = read_live & read_keep & pc_match;
+  // The entry of a weak continuation trains nothing, because its segment left
+  // the line's path at the first disagreeing lane.
+  assign train_valid = read_live & read_keep & pc_match & ~read_counts_weak;
   assign train_taken = read_end_line ? read_taken : read_bwd_taken;
 
   always_comb begin
