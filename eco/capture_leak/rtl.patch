diff -ru a/rtl/vlb_capture.sv b/rtl/vlb_capture.sv
--- a/rtl/vlb_capture.sv
+++ b/rtl/vlb_capture.sv
@@ -485,6 +485,15 @@
 
   assign capture_ends = finish_full | finish_part | abort;
 
+  // LINE RELEASE
+  // A capture that ends in the cycle that replaces its armed detector entry
+  // can hold nothing, so its lines are freed and the call tracker drops its
+  // records, as at an abort. The replacement is too late in the cycle to stop
+  // the capture's other writes, which fall on lines that are now free.
+  logic release_lines;
+
+  assign release_lines = abort | (capture_ends & armed_replaced);
+
   always_comb begin
     if (state == STATE_ACTIVE) begin
       state_next = (flush_now || replay_end) ? STATE_IDLE : STATE_ACTIVE;
@@ -551,7 +560,7 @@
       if (invalidate) begin
         body_used <= '0;
         leaf_used <= '0;
-      end else if (abort) begin
+      end else if (release_lines) begin
         body_used <= start_body_used;
         leaf_used <= start_leaf_used;
       end else begin
@@ -666,7 +675,7 @@
   assign record_valid = do_record & ~flush_now;
   assign record_pc = do_record_pc;
   assign record_first = do_record_first;
-  assign drop_valid = abort;
+  assign drop_valid = release_lines;
   assign drop_below = 7'(LINES) - start_leaf_used;
   assign tracker_clear = array_clear | invalidate;
 
