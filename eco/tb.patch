--- a/tb/vlb_tb.sv
+++ b/tb/vlb_tb.sv
@@ -1295,6 +1295,8 @@
     cfg_read(8'h0B, value);
   endtask
 
+  `include "vlb_tb_eco.svh"
+
   // MAIN
 
   initial begin
@@ -1304,7 +1306,7 @@
     programs = new();
     frontend = new(random);
     execute = new(random);
-    model = new(eco);
+    model = new(1'b1);
     model.verbose = $test$plusargs("verbose");
     model.name = "model";
     ready_percent = 100;
@@ -1334,7 +1336,10 @@
       "lanes": test_lanes();
       "backpressure": test_backpressure();
       "exits": test_exits(1'b0);
-      "weak": test_exits(1'b1);
+      "weak": begin
+        test_exits(1'b1);
+        test_eco();
+      end
       "calls": test_calls();
       "reset_core": test_reset_core();
       "reset_cfg": test_reset_cfg();
--- /dev/null
+++ b/tb/vlb_tb_eco.svh
@@ -0,0 +1,388 @@
+  // ECO REVISION
+  // Directed cases of the weak continuation, run after the weak program. Most
+  // forward branches here take their counters from a list indexed by
+  // execution (oracle), so each iteration's case is fixed. The real outcome
+  // then follows the counter, and execute finds a continued line
+  // mispredicted some cycles after the lines behind it have gone out.
+
+  int continuation_flushes;  // flushes in the cycle of a continuation's redirect
+  logic [47:0] continuation_pc;  // redirect PC of the continuations being watched
+
+  always @(negedge core_clk) begin
+    if (running && !core_reset && pred_redirect === 1'b1 && pred_hold === 1'b1 && pred_redirect_pc == continuation_pc &&
+        (pred_inval_valid === 1'b1 || (res_valid === 1'b1 && res_mispredict === 1'b1))) begin
+      continuation_flushes++;
+    end
+  end
+
+  // continuation cycles under +trace
+  int continuations_printed;
+
+  always @(negedge core_clk) begin
+    if (trace && model != null) begin
+      if (model.continuations[0] + model.continuations[1] > continuations_printed) $display("CONTINUATION %0d", cycle);
+      continuations_printed = model.continuations[0] + model.continuations[1];
+    end
+  end
+
+  // A top-level loop of five lines. Line "one" has forward branches in lanes
+  // 2 and 6, both recorded not taken, and line "two" one in lane 3. A weak
+  // counter in lane 2 ends the entry's segment there, so lane 6 is compared
+  // with a counter past that end, which the bench draws at random.
+  function automatic vlb_program eco_top(int trip);
+    vlb_program code = new();
+    int first;
+    int one;
+    int two;
+    int three;
+    int last;
+    int wanted[int];
+    int executions = 0;
+    code.start_function(48'h1000);
+    void'(code.add(3));
+    first = code.add(4);
+    one = code.add(6, 1);
+    two = code.add(5);
+    three = code.add(4);
+    last = code.add(6);
+    code.set_inner(one, 1, three, 1'b0);
+    code.set_forward(one, three, 1'b0);
+    code.set_inner(two, 2, last, 1'b0);
+    code.set_backward(last, first, trip);
+    code.blocks[last].oracle_runs = 1000;
+    code.blocks[one].inner_mode = PREDICT_ORACLE;
+    code.blocks[two].inner_mode = PREDICT_ORACLE;
+
+    // Line one by iteration: weak, then strong, then weak again (flips each
+    // way), then weak every second iteration. Line two takes its counter by
+    // its own executions, which a continued line one skips; the entry after a
+    // continued line one uses the counter of line two's next execution.
+    for (int iteration = 0; iteration < trip; iteration++) begin
+      int counter = 0;
+      if (iteration == 4 || iteration == 6 || (iteration >= 8 && iteration % 2 == 0)) counter = 2;
+      if (iteration == 5) counter = 3;
+      code.blocks[one].inner_ctr_pattern.push_back(counter);
+    end
+    wanted[5] = 3;  // strong right behind a continuation, and alone at iteration 9
+    wanted[6] = 2;  // weak right behind a continuation, and alone at iteration 11
+    for (int iteration = 0; iteration < trip; iteration++) begin
+      if (code.blocks[one].inner_ctr_pattern[iteration] >= 2) continue;
+      code.blocks[two].inner_ctr_pattern.push_back(wanted.exists(executions) ? wanted[executions] : 0);
+      executions++;
+    end
+    void'(code.add_end());
+    return code;
+  endfunction
+
+  // A line inside an inner loop of six trips in a ten-trip outer loop. Its
+  // executions 7 to 10 come in top-level replays of the inner loop, and from
+  // 24 on in replays of the whole nest (the outer loop is captured in
+  // executions 12 to 17, which must not mispredict). A weak counter in 24 or
+  // 36 is followed by a strong one in the execution after it, which the
+  // continued line's wrong path replays before execute finds it.
+  function automatic vlb_program eco_nest();
+    vlb_program code = new();
+    int outer;
+    int first;
+    int middle;
+    int line;
+    int last;
+    code.start_function(48'h4000);
+    void'(code.add(2));
+    outer = code.add(3);
+    first = code.add(4);
+    line = code.add(6);
+    middle = code.add(3);
+    last = code.add(5);
+    code.set_inner(line, 2, last, 1'b0);
+    code.blocks[line].inner_mode = PREDICT_ORACLE;
+    for (int execution = 0; execution < 60; execution++) begin
+      int counter = 0;
+      if (execution == 7 || execution == 9 || execution == 24 || execution == 36 || execution == 48) counter = 2;
+      if (execution == 8 || execution == 10 || execution == 25 || execution == 30 || execution == 37 || execution == 42) counter = 3;
+      code.blocks[line].inner_ctr_pattern.push_back(counter);
+    end
+    code.set_backward(last, first, 6);
+    code.blocks[last].oracle_runs = 1000;
+    void'(code.add(3));
+    last = code.add(4);
+    code.set_backward(last, outer, 10);
+    code.blocks[last].oracle_runs = 1000;
+    void'(code.add_end());
+    return code;
+  endfunction
+
+  // Weak counters at the lines where replay still ends: a call line, the
+  // return line of a leaf and an end line. The end line's branch leaves the
+  // loop, so the loop sits in an outer loop that is never held.
+  function automatic vlb_program eco_marks();
+    vlb_program code = new();
+    int outer;
+    int skip;
+    int first;
+    int call;
+    int after;
+    int middle;
+    int last;
+    int leave;
+    int leaf;
+    int tail;
+    int executions = 0;
+    code.start_function(48'h1000);
+    outer = code.add(2);
+    skip = code.add(2);
+    code.set_backward(skip, skip, 1);
+    code.blocks[skip].oracle_runs = 1000;
+    first = code.add(4);
+    call = code.add(5);
+    after = code.add(3);
+    middle = code.add(4);
+    last = code.add(6);
+    leave = code.add(2);
+    code.set_inner(call, 1, middle, 1'b0);
+    code.set_inner(last, 2, leave, 1'b0);
+    code.set_backward(last, first, 8);
+    code.blocks[last].oracle_runs = 1000;
+    code.blocks[call].inner_mode = PREDICT_ORACLE;
+    code.blocks[last].inner_mode = PREDICT_ORACLE;
+    tail = code.add(3);
+    code.set_backward(tail, outer, 6);
+    code.blocks[tail].oracle_runs = 1000;
+    void'(code.add_end());
+
+    code.start_function(48'h3000);
+    leaf = code.add(5);
+    tail = code.add(2);
+    code.set_inner(leaf, 1, tail, 1'b0);
+    code.set_return(leaf);
+    code.set_return(tail);
+    code.blocks[leaf].inner_mode = PREDICT_ORACLE;
+    code.set_call(call, leaf);
+
+    // by execution: the call line weak in 5, 13 and 21, the leaf's return
+    // line in the executions of iterations 8, 17 and 29, and the end line in
+    // 10 and 26, which leave the loop early
+    for (int iteration = 0; iteration < 40; iteration++) begin
+      bit call_weak = iteration == 5 || iteration == 13 || iteration == 21;
+      code.blocks[call].inner_ctr_pattern.push_back(call_weak ? 2 : 0);
+      code.blocks[last].inner_ctr_pattern.push_back(iteration == 10 || iteration == 26 ? 2 : 0);
+      if (!call_weak) code.blocks[leaf].inner_ctr_pattern.push_back(iteration == 8 || iteration == 17 || iteration == 29 ? 2 : 0);
+    end
+    return code;
+  endfunction
+
+  // A line that ends with a forward branch recorded taken, whose block goes
+  // on to a loop branch of its own on the other path. In execution 5 the
+  // counter is weakly not taken, so the entry's segment runs past the line
+  // to that branch, which it must not train; the core then runs the loop on
+  // the not-taken path, and the detector arms it after two taken outcomes.
+  function automatic vlb_program eco_train();
+    vlb_program code = new();
+    int first;
+    int line;
+    int after;
+    int last;
+    code.start_function(48'h2000);
+    void'(code.add(2));
+    first = code.add(4);
+    line = code.add(6);
+    after = code.add(3);
+    last = code.add(4);
+    code.set_inner(line, 2, after, 1'b1);
+    code.blocks[line].inner_mode = PREDICT_ORACLE;
+    code.blocks[line].inner_ctr_pattern = '{3, 3, 3, 3, 3, 1, 0, 0, 0, 3};
+    code.set_backward(line, line, 4);
+    code.blocks[line].oracle_runs = 1000;
+    code.set_backward(last, first, 10);
+    code.blocks[last].oracle_runs = 1000;
+    void'(code.add_end());
+    return code;
+  endfunction
+
+  // A body longer than the array, whose last held line (line 63) has a
+  // forward branch: weak in iteration 4, strong in iteration 6.
+  function automatic vlb_program eco_held();
+    vlb_program code = new();
+    int first;
+    int held;
+    int last;
+    code.start_function(48'h8000);
+    void'(code.add(2));
+    first = code.add(4);
+    for (int index = 0; index < 62; index++) void'(code.add(2));
+    held = code.add(6);
+    void'(code.add(3));
+    void'(code.add(3));
+    last = code.add(3);
+    code.set_inner(held, 2, held + 1, 1'b0);
+    code.blocks[held].inner_mode = PREDICT_ORACLE;
+    code.blocks[held].inner_ctr_pattern = '{0, 0, 0, 0, 2, 0, 3, 0};
+    code.set_backward(last, first, 8);
+    code.blocks[last].oracle_runs = 1000;
+    void'(code.add_end());
+    return code;
+  endfunction
+
+  // A loop of four full lines whose second line's forward branch is predicted
+  // weakly taken from its fifth prediction on, while it is never taken, so
+  // that replay continues in every iteration without a misprediction.
+  function automatic vlb_program eco_steady(int trip, output int line);
+    vlb_program code = new();
+    int first;
+    int last;
+    code.start_function(48'h6000);
+    void'(code.add(4));
+    first = code.add(8);
+    line = code.add(8);
+    void'(code.add(8));
+    last = code.add(8);
+    code.set_inner(line, 3, line + 1, 1'b0);
+    code.blocks[line].inner_mode = PREDICT_FORCED;
+    code.blocks[line].inner_forced = '{0, 0, 0, 0, 2};
+    code.set_backward(last, first, trip);
+    code.blocks[last].oracle_runs = 1000;
+    void'(code.add_end());
+    return code;
+  endfunction
+
+  // Lines per cycle over the longest replay episode of a loop.
+  function automatic real line_rate(logic [47:0] loop_pc, output int lines);
+    int best = -1;
+    lines = 0;
+    foreach (episode_lines[episode]) begin
+      if (episode_loop[episode] == loop_pc && episode_lines[episode] > lines) begin
+        best = episode;
+        lines = episode_lines[episode];
+      end
+    end
+    if (best < 0 || episode_last[best] == episode_first[best]) return 0.0;
+    return real'(lines - 1) / real'(episode_last[best] - episode_first[best]);
+  endfunction
+
+  // An invalidate transferred at the edge that ends c4, c3, c2 or c1 of a
+  // continued line. The steady loop continues once per iteration of four
+  // lines, and the bench's front end transfers its first entry at the edge
+  // that ends c6, so the loop takes the four lines, c3 to c5 and one more
+  // cycle: eight cycles from one continuation's redirect to the next.
+  task automatic continuation_flush(int lead);
+    int line;
+    longint seen[$];
+    longint target;
+    int count = inval_count;
+    int met = continuation_flushes;
+    invalidate();
+    load(eco_steady(30, line));
+    start(100, 0, 0, 0);
+    continuation_pc = code.blocks[line + 1].pc;
+    while (seen.size() < 3) begin
+      @(negedge core_clk);
+      if (pred_redirect === 1'b1 && pred_hold === 1'b1 && pred_redirect_pc == continuation_pc) seen.push_back(cycle);
+      if (finished()) break;
+    end
+    check(seen.size() == 3, "steady loop gave no three continuations");
+    if (seen.size() == 3) begin
+      check(seen[1] - seen[0] == 8 && seen[2] - seen[1] == 8,
+            $sformatf("continuations %0d and %0d cycles apart, not 8", seen[1] - seen[0], seen[2] - seen[1]));
+      target = seen[2] + 8 - lead;
+      while (cycle < target - 1) @(negedge core_clk);
+      count = inval_count;
+      inval_request = 1;
+      while (inval_count == count) @(posedge core_clk);
+      check((continuation_flushes > met) == (lead == 0), $sformatf("invalidate %0d cycles before a continuation's redirect %s it", lead,
+                                                                 lead == 0 ? "missed" : "met"));
+    end
+    run_program(20000);
+  endtask
+
+  task automatic test_eco();
+    int line;
+    int lines;
+    real rate;
+    int top_continued;
+    int top_strong;
+
+    // top level, with the resolutions late enough that the lines behind a
+    // continued line reach rename first
+    invalidate();
+    load(eco_top(30));
+    start(100, 0, 0, 0);
+    execute.latency_min = 12;
+    execute.latency_max = 12;
+    run_program(20000);
+    check_registers();
+    top_continued = model.continuations[0];
+    top_strong = model.strong_disagreed[0];
+
+    // the same with resolutions that meet the next lines, and under rename
+    // backpressure
+    for (int latency = 1; latency <= 4; latency++) begin
+      invalidate();
+      load(eco_top(30));
+      execute.latency_min = latency;
+      execute.latency_max = latency;
+      run_program(20000);
+    end
+    invalidate();
+    load(eco_top(30));
+    start(50, 20, 20, 20);
+    execute.latency_min = 3;
+    execute.latency_max = 10;
+    run_program(40000);
+    check_registers();
+
+    // in a nest
+    invalidate();
+    load(eco_nest());
+    start(100, 0, 0, 0);
+    execute.latency_min = 12;
+    execute.latency_max = 12;
+    run_program(40000);
+    check_registers();
+
+    // a continued line's entry trains nothing
+    invalidate();
+    load(eco_train());
+    run_program(20000);
+    check_registers();
+
+    // ends that stay, and a hand-back
+    invalidate();
+    load(eco_marks());
+    run_program(40000);
+    invalidate();
+    load(eco_held());
+    run_program(40000);
+    check_registers();
+
+    // steady continuations: four lines in a loop, one continued each iteration
+    invalidate();
+    load(eco_steady(60, line));
+    execute.latency_min = 4;
+    execute.latency_max = 9;
+    run_program(20000);
+    rate = line_rate(code.blocks[line - 1].pc, lines);
+    $display("FIGURE continuation_lines_per_cycle %0.3f", rate);
+    check(lines >= 100, $sformatf("steady loop replayed only %0d lines in one episode", lines));
+    check(rate > 0.49 && rate < 0.51, $sformatf("steady loop at %0.3f lines per cycle, not four lines in eight cycles", rate));
+    check_registers();
+
+    // flushes at the edges of a continued line
+    for (int lead = 0; lead < 4; lead++) continuation_flush(lead);
+    check_registers();
+
+    $display("eco: continued %0d at top level and %0d in a nest, %0d at a hand-back; strong ends %0d and %0d",
+             model.continuations[0], model.continuations[1], model.continued_held, model.strong_disagreed[0], model.strong_disagreed[1]);
+    $display("eco: flips weak to strong %0d and %0d, strong to weak %0d and %0d; weak and strong in one line %0d",
+             model.weak_to_strong[0], model.weak_to_strong[1], model.strong_to_weak[0], model.strong_to_weak[1], model.weak_and_strong);
+    $display("eco: behind a continuation %0d weak and %0d strong; weak ends kept at end, call and return lines %0d %0d %0d; flushes at a continuation's redirect %0d",
+             model.weak_after_weak, model.strong_after_weak, model.weak_stays[0], model.weak_stays[1], model.weak_stays[2], continuation_flushes);
+    check(top_continued > 0 && top_strong > 0, "top-level loop without both a continuation and a strong end");
+    check(model.continuations[1] > 0 && model.strong_disagreed[1] > 0, "nest without both a continuation and a strong end");
+    check(model.weak_to_strong[0] > 0 && model.strong_to_weak[0] > 0, "no flip of a top-level line's counter each way");
+    check(model.weak_to_strong[1] > 0 && model.strong_to_weak[1] > 0, "no flip of a nested line's counter each way");
+    check(model.weak_and_strong > 0, "no line with weak and strong disagreements");
+    check(model.weak_after_weak > 0 && model.strong_after_weak > 0, "no weak and no strong line right behind a continuation");
+    check(model.weak_stays[0] > 0 && model.weak_stays[1] > 0 && model.weak_stays[2] > 0, "a weak end at an end, call or return line is missing");
+    check(model.continued_held > 0, "no continuation at a last-held line");
+    check(continuation_flushes > 0, "no flush met a continuation's redirect");
+  endtask
--- a/tb/vlb_tb_pkg.sv
+++ b/tb/vlb_tb_pkg.sv
@@ -640,10 +640,25 @@
         RESTART_AFTER: code.advance(from, prediction.inner_taken, prediction.term_taken);
         RESTART_TAKEN: code.advance(from, prediction.inner_taken, 1'b1);
         RESTART_NOT_TAKEN: code.advance(from, prediction.inner_taken, 1'b0);
+        // A weak continuation: the entry's segment is taken along the line's
+        // recorded directions, which lead to the redirect PC, so that the
+        // call stack and the branch counts follow the path of replay.
         RESTART_PC: begin
-          if (!code.locate(pc, block, offset)) return 0;
-          from.block = block;
-          from.offset = offset;
+          vlb_walker trial;
+          bit found = 0;
+          for (int choice = 0; choice < 4 && !found; choice++) begin
+            trial = prediction.prior.copy();
+            code.advance(trial, prediction.inner_taken ^ (choice < 2), prediction.term_taken ^ (choice % 2 == 0));
+            if (code.pc_of(trial) == pc) begin
+              from = trial;
+              found = 1;
+            end
+          end
+          if (!found) begin
+            if (!code.locate(pc, block, offset)) return 0;
+            from.block = block;
+            from.offset = offset;
+          end
         end
         default: ;
       endcase
