diff -ruN a/tb/vlb_model.sv b/tb/vlb_model.sv
--- a/tb/vlb_model.sv
+++ b/tb/vlb_model.sv
@@ -102,6 +102,7 @@
     longint counter_low[REGISTERS];
     longint counter_high[REGISTERS];
     int strong_ends;  // ends by a strong disagreement, PC check passed
+    int line_releases;  // held ends that a replaced armed entry turned into G
 
     // ECO CASES
     // Lines issued with a disagreement, by what happens there. Index 1 of a
@@ -273,6 +274,7 @@
     function void reset();
       enable = 1;
       strong_ends = 0;
+      line_releases = 0;
       foreach (continuations[index]) begin
         continuations[index] = 0;
         strong_disagreed[index] = 0;
@@ -827,6 +829,17 @@
       if (verbose) $display("%s %0d: capture G", name, now);
     endfunction
 
+    // Whether the segment would end the capture with E or F, tried on a copy
+    // of the model. Where its entry also replaces the armed entry, the block
+    // frees the capture's lines instead, which release 1.2 left allocated.
+    function bit would_hold(segment_t segment, entry_t entry);
+      vlb_model self = this;
+      vlb_model step = new self;
+      step.verbose = 0;
+      void'(step.fill_segment(segment, entry));
+      return step.counter_low[REG_CAPTURES] != counter_low[REG_CAPTURES];
+    endfunction
+
     // Action F: the body is held up to the given line.
     function void hold_part(int last);
       if (last < 0 || last == capture_first) begin
@@ -1144,6 +1157,7 @@
       // detector entry by this segment's own entry wins over the capture
       state_before = capture;
       if (capture == CAPTURE_FILL && replaces_armed(entry)) begin
+        if (would_hold(segment, entry)) line_releases++;
         abort_capture();
       end else if (capture == CAPTURE_FILL) begin
         ends_capture = fill_segment(segment, entry);
diff -ruN a/tb/vlb_tb.sv b/tb/vlb_tb.sv
--- a/tb/vlb_tb.sv
+++ b/tb/vlb_tb.sv
@@ -1322,6 +1322,7 @@
   endtask
 
   `include "vlb_tb_eco.svh"
+  `include "vlb_tb_leak.svh"
 
   // MAIN
 
@@ -1366,6 +1367,7 @@
       "weak": begin
         test_exits(1'b1);
         test_eco();
+        test_capture_leak();
       end
       "calls": test_calls();
       "reset_core": test_reset_core();
diff -ruN a/tb/vlb_tb_leak.svh b/tb/vlb_tb_leak.svh
--- /dev/null
+++ b/tb/vlb_tb_leak.svh
@@ -0,0 +1,170 @@
+  // CAPTURE LEAK
+  // A capture that reaches its end in the cycle in which its own armed
+  // detector entry is replaced holds nothing, and must give its lines back.
+  // Each case starts from an empty detector. A first program takes loop A's
+  // entry (entry 0) and fills the other fifteen with loops taken once. The
+  // second arms loop A and captures its third iteration, where a loop that
+  // has never run, at the end that the case names, allocates entry 0.
+
+  int leak_start;  // loop A's first block
+  int leak_fresh;  // the loop that replaces the armed entry
+
+  // line releases under +trace
+  int releases_printed;
+
+  always @(negedge core_clk) begin
+    if (trace && model != null) begin
+      if (model.line_releases > releases_printed) $display("RELEASE %0d", cycle);
+      releases_printed = model.line_releases;
+    end
+  end
+
+  // Cases: "callee" (a call to a function with a loop, end F), "return" and
+  // "indirect" (F after the FINISH phase), "no_free" (F on a body of 64
+  // lines) and "not_taken" (E after the loop branch not taken).
+  function automatic vlb_program leak_program(string path, bit capture);
+    vlb_program code = new();
+    int loop_trips = capture ? 3 : 2;
+    int fresh_trips[$];
+    int call_site;
+    int turn;
+    int leave;
+    int last;
+
+    // the fresh loop runs once per iteration of A, or once after A
+    if (path inside {"callee", "no_free"}) fresh_trips = capture ? '{1, 1, 2} : '{1};
+    else fresh_trips = capture ? '{2} : '{1};
+
+    code.start_function(48'h4000);
+    case (path)
+      "callee": begin
+        leak_start = code.add(8);
+        call_site = code.add(8);
+        last = code.add(8);
+        code.set_backward(last, leak_start, loop_trips);
+        code.blocks[last].oracle_runs = 1000;
+      end
+
+      "return", "indirect": begin
+        call_site = code.add(8);
+        leak_fresh = code.add(8);
+      end
+
+      "no_free": begin
+        leak_start = code.add(8);
+        for (int index = 1; index < 64; index++) void'(code.add(8));
+        leak_fresh = code.add(8);
+        last = code.add(8);
+        code.set_backward(last, leak_start, loop_trips);
+        code.blocks[last].oracle_runs = 1000;
+      end
+
+      default: begin
+        leak_start = code.add(8);
+        last = code.add(8);
+        code.set_backward(last, leak_start, loop_trips);
+        code.blocks[last].oracle_runs = 1000;
+        leak_fresh = code.add(8);
+      end
+    endcase
+
+    // FILLERS
+    if (!capture) begin
+      for (int index = 0; index < 15; index++) begin
+        int filler = code.add(2);
+        code.set_backward(filler, filler, 2);
+        code.blocks[filler].oracle_runs = 1000;
+      end
+    end
+    void'(code.add_end());
+
+    // CALLED FUNCTIONS
+    code.start_function(48'h4800);
+    if (path == "callee") begin
+      leak_fresh = code.add(8);
+      leave = code.add(8);
+      code.set_return(leave);
+      code.set_call(call_site, leak_fresh);
+    end else if (path inside {"return", "indirect"}) begin
+      // A leaves through its forward branch in the third iteration.
+      leak_start = code.add(8);
+      turn = code.add(8);
+      last = code.add(8);
+      code.set_backward(last, leak_start, loop_trips);
+      code.blocks[last].oracle_runs = 1000;
+      leave = code.add(8);
+      if (path == "return") code.set_return(leave);
+      else code.set_jump(leave, leak_fresh, 1'b1);
+      code.set_forward(turn, leave, 1'b0);
+      code.blocks[turn].pattern = capture ? '{0, 0, 1} : '{0};
+      code.blocks[turn].mode = PREDICT_ORACLE;
+      code.set_call(call_site, leak_start);
+    end
+
+    code.set_backward(leak_fresh, leak_fresh, 1);
+    code.blocks[leak_fresh].trips = fresh_trips;
+    code.blocks[leak_fresh].oracle_runs = 1000;
+    return code;
+  endfunction
+
+  task automatic capture_leak(string path);
+    logic [31:0] status_before;
+    logic [31:0] status_after;
+    logic [31:0] captures_before;
+    logic [31:0] captures_after;
+    longint begin_cycle;
+    bit filled = 0;
+    bit reached;
+    fill_e fill;
+    int finish_line;
+    bit exit_branch;
+    int free;
+    int releases;
+
+    invalidate();
+    start(100, 0, 0, 0);
+    load(leak_program(path, 1'b0));
+    run_program(20000);
+    cfg_read(8'(REG_STATUS), status_before);
+    cfg_read(8'(REG_CAPTURES), captures_before);
+
+    // The model's capture state before the segment that ends it tells the case.
+    releases = model.line_releases;
+    load(leak_program(path, 1'b1));
+    begin_cycle = cycle;
+    while (!finished() && cycle < begin_cycle + 20000) begin
+      @(posedge core_clk);
+      if (model.capture == CAPTURE_FILL && model.capture_start == code.blocks[leak_start].pc) begin
+        filled = 1;
+        fill = model.fill;
+        finish_line = model.finish_line;
+        exit_branch = model.last_exit_branch;
+        free = model.free_lines();
+      end
+    end
+    run_program(1000);
+    cfg_read(8'(REG_STATUS), status_after);
+    cfg_read(8'(REG_CAPTURES), captures_after);
+
+    case (path)
+      "callee": reached = fill == FILL_CALLEE;
+      "return", "indirect": reached = fill == FILL_BODY && finish_line >= 0;
+      "no_free": reached = fill == FILL_BODY && free == 0;
+      default: reached = fill == FILL_BODY && exit_branch;
+    endcase
+    check(filled && reached, $sformatf("capture leak, %s: the capture of loop A did not reach the case (captured %0d, %s, free lines %0d)",
+                                       path, filled, fill.name(), free));
+    check(model.detector_valid[0] && model.detector_branch[0] == code.blocks[leak_fresh].term_pc(),
+          $sformatf("capture leak, %s: the fresh loop did not replace the armed detector entry", path));
+    check(model.line_releases == releases + 1, $sformatf("capture leak, %s: the model found %0d held ends turned into G, not one",
+                                                         path, model.line_releases - releases));
+    check(captures_after == captures_before && status_before[12:6] == 7'd64 && status_after[12:6] == 7'd64,
+          $sformatf("capture leak, %s: free lines %0d before and %0d after, CAPTURES %0d before and %0d after, not 64 and unchanged",
+                    path, status_before[12:6], status_after[12:6], captures_before, captures_after));
+  endtask
+
+  task automatic test_capture_leak();
+    string paths[5] = '{"callee", "return", "indirect", "no_free", "not_taken"};
+    foreach (paths[index]) capture_leak(paths[index]);
+    check_registers();
+  endtask
