  // CAPTURE CONTROL
  // A capture that ends without holding its body must clear the
  // continuations that it wrote into the end lines of held inner loops, and
  // an inner loop may start inside a segment of the body.

  // blocks of the current case
  int nested_call;     // C's first block, with the call
  int nested_first;    // A's first block
  int nested_inner;    // loop I
  int nested_jump;     // A's block that ends with the indirect jump
  int nested_fresh;    // the one-segment loop after that jump
  int inside_outer;    // first block of the outer loop of inner_inside
  int inside_inner;    // the block that holds the inner loop
  int inside_last;     // the block with the outer loop branch

  // Every redirect of the cases goes to a PC of the program.
  bit capture_watch;

  always @(negedge core_clk) begin
    int block;
    int offset;
    if (capture_watch && running && !core_reset && pred_redirect === 1'b1) begin
      check(code.locate(pred_redirect_pc, block, offset), $sformatf("redirect to %h, which the program does not produce", pred_redirect_pc));
    end
  end

  // A block at the next address, in the lanes of its fetch block.
  function automatic int aligned_block(vlb_program code, int size);
    return code.add(size, int'(code.cursor[4:2]));
  endfunction

  // Replayed lines carry the micro-ops of the segment that the capture wrote,
  // so a line whose first micro-op was seen at replay_* before is a replayed one.
  bit line_seen[longint];

  function automatic bit replayed_line(logic [7:0] mask, logic [511:0] uop, output logic [47:0] pc);
    logic [63:0] word;
    longint key;
    bit seen;
    for (int lane = LANES - 1; lane >= 0; lane--) if (mask[lane]) word = lane_word(uop, lane);
    key = longint'(word[62:0]);
    seen = line_seen.exists(key);
    line_seen[key] = 1;
    pc = {16'h0, word[31:0]};
    return seen;
  endfunction

  // NESTED PROGRAM
  // Offsets from the base:
  //   0x0f8        jump to C's loop branch, so that C is armed after one iteration
  //   0x100        C's first segment, a call to the leaf at 0x400
  //   0x108, 0x120 C's body before A
  //   0x140        A's first segment
  //   0x160        loop I, one segment of four trips
  //   0x180, 0x1a0 I's fall-through and A's body after it
  //   0x1c0        A's last held segment, an indirect jump at 0x1d0 to 0x1d4
  //   0x1d4        a loop of one segment, taken only where the case needs it
  //   0x1d8        A's loop branch, four trips
  //   0x1e0        thirteen loops taken once (replace case only)
  //   then         C's loop branch, three executions
  // In the abort case the forward branch at 0x1c8 is taken once, in the
  // iteration that C captures, against a counter that predicts it not taken.
  // In the replace case the loop at 0x1d4 is taken once in that iteration,
  // and its branch replaces C's detector entry.
  function automatic vlb_program nested_program(logic [47:0] base, bit replace);
    vlb_program code = new();
    int enter;
    int a_branch;
    int c_branch;
    int leaf;
    int leaf_last;
    int fillers[$];

    code.start_function(base + 48'h0f8);
    enter = aligned_block(code, 2);
    nested_call = aligned_block(code, 2);
    void'(aligned_block(code, 6));
    void'(aligned_block(code, 8));
    nested_first = aligned_block(code, 8);
    nested_inner = aligned_block(code, 8);
    void'(aligned_block(code, 8));
    void'(aligned_block(code, 8));
    nested_jump = aligned_block(code, 5);
    nested_fresh = aligned_block(code, 1);
    a_branch = aligned_block(code, 2);
    if (replace) for (int index = 0; index < 13; index++) fillers.push_back(aligned_block(code, 2));
    c_branch = aligned_block(code, 2);
    void'(code.add_end());

    code.start_function(base + 48'h400);
    leaf = aligned_block(code, 8);
    void'(aligned_block(code, 8));
    leaf_last = aligned_block(code, 3);
    code.set_return(leaf_last);

    // LOOPS
    code.set_jump(enter, c_branch);
    code.set_call(nested_call, leaf);
    code.set_backward(nested_inner, nested_inner, 4);
    code.set_backward(a_branch, nested_first, 4);
    code.set_backward(c_branch, nested_call, 3);
    code.set_jump(nested_jump, nested_fresh, 1'b1);
    code.set_backward(nested_fresh, nested_fresh, 1);
    foreach (fillers[index]) code.set_backward(fillers[index], fillers[index], 2);
    foreach (code.blocks[index]) if (code.blocks[index].term == TERM_BACKWARD) code.blocks[index].oracle_runs = 1000;

    // A runs four times in each iteration of C, so C's capture meets the
    // fifth execution of the blocks of A.
    if (replace) begin
      code.blocks[nested_fresh].trips = '{1, 1, 1, 1, 2, 1};
    end else begin
      code.set_inner(nested_jump, 2, nested_fresh, 1'b0);
      code.blocks[nested_jump].inner_pattern = '{0, 0, 0, 0, 1, 0};
      code.blocks[nested_jump].pattern_cycle = 0;
      code.blocks[nested_jump].inner_initial_counter = 0;
    end
    return code;
  endfunction

  // Runs the abort or replace case. C's capture links I's continuation to its
  // own line at 0x180 and then ends without holding, after its last line
  // (0x1c0) and before the segment that would complete it: by a
  // misprediction (abort) or by the replacement of its armed detector entry
  // (replace). A is then hit, and its replay must hand back at I's exit.
  task automatic nested_case(string name, logic [47:0] base);
    bit replace = name == "replace";
    logic [31:0] captures_before;
    logic [31:0] captures_after;
    logic [31:0] status;
    logic [47:0] c_start;
    logic [47:0] continuation_pc;
    logic [47:0] line_pc;
    longint begin_cycle;
    longint ended_at = -1;
    longint window_at = -1;
    longint handed_at = -1;
    logic [47:0] handed_pc;
    bit handed_hold;
    bit in_capture = 0;
    bit filled = 0;
    bit linked = 0;
    bit waiting = 0;
    bit met = 0;
    bit replaced = 0;
    int inner_line = -1;
    int inner_lines = 0;
    int stale_lines = 0;

    invalidate();
    start(100, 0, 0, 0);
    frontend.ahead_limit = replace ? 8 : 1;
    frontend.decode_min = replace ? 3 : 6;
    frontend.decode_max = replace ? 5 : 6;
    execute.latency_min = replace ? 4 : 2;
    execute.latency_max = replace ? 9 : 2;
    cfg_read(8'(REG_CAPTURES), captures_before);
    line_seen.delete();
    load(nested_program(base, replace));
    c_start = code.blocks[nested_call].pc;
    continuation_pc = code.blocks[nested_inner + 1].pc;
    capture_watch = 1;

    begin_cycle = cycle;
    while (!finished() && cycle < begin_cycle + 20000) begin
      @(negedge core_clk);

      // C's capture, from the model's state
      if (model.capture == CAPTURE_FILL && model.capture_start == c_start) begin
        int index = model.find_branch(code.blocks[nested_inner].term_pc());
        filled = 1;
        in_capture = 1;
        if (index >= 0 && model.detector_held[index]) inner_line = model.detector_first[index];
        if (inner_line >= 0) begin
          int next = model.line_next[inner_line];
          if (next >= model.capture_body_start && next < model.body_next && model.line_pc[next] == continuation_pc) linked = 1;
        end
        waiting = model.fill == FILL_BODY && model.finish_line >= 0;
        if (waiting && linked && res_valid === 1'b1 && res_ready === 1'b1 && res_mispredict === 1'b1) met = 1;
      end else if (in_capture) begin
        in_capture = 0;
        ended_at = cycle;
        replaced = model.detector_valid[0] && model.detector_branch[0] == code.blocks[nested_fresh].term_pc();
      end

      // A's replay after C's end, up to its first redirect
      if (ended_at >= 0 && window_at < 0 && pred_hold === 1'b1) window_at = cycle + 1;
      if (window_at >= 0 && handed_at < 0) begin
        if (replay_valid === 1'b1 && replay_ready === 1'b1 && replayed_line(replay_mask, replay_uop, line_pc)) begin
          if (line_pc == code.blocks[nested_inner].pc) inner_lines++;
          if (line_pc >= continuation_pc && line_pc <= code.blocks[nested_jump].pc) stale_lines++;
        end
        if (pred_redirect === 1'b1) begin
          handed_at = cycle + 1;
          handed_pc = pred_redirect_pc;
          handed_hold = pred_hold;
        end
      end else if (replay_valid === 1'b1 && replay_ready === 1'b1) begin
        void'(replayed_line(replay_mask, replay_uop, line_pc));
      end
    end
    run_program(1000);
    capture_watch = 0;
    cfg_read(8'(REG_CAPTURES), captures_after);

    $display("capture %s: C captured until cycle %0d, A replayed from cycle %0d with %0d lines of I and %0d of A's continuation, redirect at cycle %0d to %h hold %0d",
             name, ended_at, window_at, inner_lines, stale_lines, handed_at, handed_pc, handed_hold);
    check(filled && linked && waiting, $sformatf("capture %s: C did not link I's continuation and wait after its last line (captured %0d, linked %0d, waiting %0d)",
                                                 name, filled, linked, waiting));
    if (replace) check(replaced, "capture replace: the loop at 0x1d4 did not replace C's armed detector entry as C ended");
    else check(met, "capture abort: no misprediction transferred while C waited after its last line");
    check(captures_after == captures_before + 2, $sformatf("capture %s: CAPTURES rose by %0d, not by two (I and A)", name, captures_after - captures_before));
    check(window_at >= 0 && handed_at >= 0, $sformatf("capture %s: no replay of A after C ended", name));
    check(stale_lines == 0 && inner_lines > 0, $sformatf("capture %s: A's replay after C ended sent %0d lines of I and %0d lines from 0x180 to 0x1c0",
                                                         name, inner_lines, stale_lines));
    check(handed_at >= 0 && handed_pc == continuation_pc && !handed_hold,
          $sformatf("capture %s: A's replay ended with a redirect to %h hold %0d, not a hand-back to I's fall-through PC %h",
                    name, handed_pc, handed_hold, continuation_pc));

    // C's lines are free again after G. The base and release 1.2 keep the
    // lines of a capture that ends as its armed entry is replaced, which the
    // model does not follow, so STATUS is read only after the invalidate.
    if (replace) begin
      invalidate();
    end else begin
      cfg_read(8'(REG_STATUS), status);
      check(status[12:6] == 7'(ARRAY_LINES - 5), $sformatf("capture abort: %0d free lines after C's G, not %0d (I's line and A's four held)",
                                                         status[12:6], ARRAY_LINES - 5));
    end
  endtask

  // INNER LOOP INSIDE A SEGMENT
  // Offsets from the base, eight micro-ops a fetch block:
  //   0x000        code before the loop, whose forward branch at 0x00c is
  //                taken the second time and leaves the program
  //   0x020        the outer loop's first segment
  //   0x040        lanes 0 to 7, with the inner loop's start in lane 3
  //                (0x04c) and its backward branch in lane 7 (0x05c), six
  //                iterations a run
  //   0x060        lanes 0 to 6, with the outer loop branch in lane 6
  //                (0x078), forty iterations a run
  //   0x07c        a jump back to 0x000
  function automatic vlb_program inside_program(logic [47:0] base);
    vlb_program code = new();
    int opening;
    int back;
    int leave;
    code.start_function(base);
    opening = aligned_block(code, 4);
    void'(aligned_block(code, 4));
    inside_outer = aligned_block(code, 8);
    inside_inner = aligned_block(code, 8);
    inside_last = aligned_block(code, 7);
    back = aligned_block(code, 1);
    leave = code.add_end();

    code.set_forward(opening, leave, 1'b0);
    code.blocks[opening].pattern = '{0, 1};
    code.blocks[opening].mode = PREDICT_ORACLE;
    code.set_backward(inside_inner, inside_inner, 6, 3);
    code.blocks[inside_inner].oracle_runs = 1000;
    code.set_backward(inside_last, inside_outer, 40);
    code.blocks[inside_last].oracle_runs = 1000;
    code.set_jump(back, opening);
    return code;
  endfunction

  // The outer body's replay reaches the inner loop through the line at 0x040,
  // where the program has already run the inner loop's first iteration. The
  // case counts the inner lines that replay sends in each iteration of the
  // outer body, and prints the redirects and flushes of the first four.
  task automatic inside_case(logic [47:0] base);
    logic [31:0] captures_before;
    logic [31:0] captures_after;
    logic [47:0] line_pc;
    logic [47:0] outer_pc;
    logic [47:0] middle_pc;
    logic [47:0] inner_pc;
    logic [47:0] last_pc;
    logic [47:0] previous_pc = '0;
    bit previous_replayed = 0;
    bit replayed;
    longint begin_cycle;
    longint first_at = -1;
    longint flush_edge = -1;
    bit filled = 0;
    int outer_hits = 0;
    int hold_in_fill = 0;
    int middle_lines = 0;
    int inner_lines = -1;
    int completed[int];  // outer iterations that reach the line at 0x060, by inner lines
    int flushed[int];    // outer iterations that a flush ends, by inner lines
    string events = "";

    invalidate();
    start(100, 0, 0, 0);
    frontend.ahead_limit = 8;
    frontend.decode_min = 3;
    frontend.decode_max = 5;
    execute.latency_min = 4;
    execute.latency_max = 9;
    cfg_read(8'(REG_CAPTURES), captures_before);
    line_seen.delete();
    load(inside_program(base));
    outer_pc = code.blocks[inside_outer].pc;
    middle_pc = code.blocks[inside_inner].pc;
    inner_pc = code.blocks[inside_inner].lane_pc(3);
    last_pc = code.blocks[inside_last].pc;
    capture_watch = 1;

    begin_cycle = cycle;
    while (!finished() && cycle < begin_cycle + 40000) begin
      @(negedge core_clk);

      // no hit while the outer loop is captured
      if (model.capture == CAPTURE_FILL && model.capture_start == outer_pc) begin
        filled = 1;
        if (pred_hold === 1'b1) hold_in_fill++;
      end

      // A flush ends the iteration. Rename drops the lines at its edge and
      // at the next one.
      if (pred_inval_valid === 1'b1 || (res_valid === 1'b1 && res_ready === 1'b1 && res_mispredict === 1'b1)) begin
        flush_edge = cycle + 1;
        if (inner_lines >= 0) flushed[inner_lines] = flushed.exists(inner_lines) ? flushed[inner_lines] + 1 : 1;
        inner_lines = -1;
        if (first_at >= 0 && middle_lines <= 4) events = {events, $sformatf(" flush by %s of %h at %0d;", pred_inval_valid === 1'b1 ? "invalidate" : "misprediction",
                                                                            res_pc, cycle + 1)};
      end
      if (first_at >= 0 && middle_lines <= 4 && pred_redirect === 1'b1) begin
        events = {events, $sformatf(" redirect to %h hold %0d at %0d;", pred_redirect_pc, pred_hold, cycle + 1)};
      end

      // Replayed lines of the outer body. A hit at 0x020 shows as the line at
      // 0x040 replayed right behind the line at 0x020 from decode.
      if (replay_valid === 1'b1 && replay_ready === 1'b1) begin
        replayed = replayed_line(replay_mask, replay_uop, line_pc);
        if (replayed && line_pc == middle_pc && previous_pc == outer_pc && !previous_replayed) outer_hits++;
        previous_pc = line_pc;
        previous_replayed = replayed;
      end else begin
        replayed = 0;
      end
      if (replayed && cycle + 1 > flush_edge + 1) begin
        if (line_pc == middle_pc) begin
          if (first_at < 0) first_at = cycle + 1;
          middle_lines++;
          inner_lines = 0;
          if (middle_lines <= 4) events = {events, $sformatf(" iteration %0d from %0d;", middle_lines, cycle + 1)};
        end else if (line_pc == inner_pc && inner_lines >= 0) begin
          inner_lines++;
        end else if (line_pc == last_pc && inner_lines >= 0) begin
          completed[inner_lines] = completed.exists(inner_lines) ? completed[inner_lines] + 1 : 1;
          if (middle_lines <= 4) events = {events, $sformatf(" %0d inner lines, 0x060 at %0d;", inner_lines, cycle + 1)};
          inner_lines = -1;
        end
      end
    end
    run_program(1000);
    capture_watch = 0;
    cfg_read(8'(REG_CAPTURES), captures_after);

    $display("capture inner_inside: %0d hits at 0x020, outer body replayed from %0d:%s", outer_hits, first_at, events);
    foreach (completed[lines]) $display("capture inner_inside: %0d replayed outer iterations with %0d inner lines reach 0x060", completed[lines], lines);
    foreach (flushed[lines]) $display("capture inner_inside: %0d replayed outer iterations with %0d inner lines cut by a flush", flushed[lines], lines);

    check(filled, "capture inner_inside: the outer loop was never captured");
    check(hold_in_fill == 0, $sformatf("capture inner_inside: pred_hold high in %0d cycles while the outer loop was captured", hold_in_fill));
    check(captures_after == captures_before + 2, $sformatf("capture inner_inside: CAPTURES rose by %0d, not by two (the inner and the outer loop)",
                                                           captures_after - captures_before));
    check(outer_hits > 0 && middle_lines > 0, $sformatf("capture inner_inside: %0d hits at 0x020 and %0d replayed lines at 0x040", outer_hits, middle_lines));
  endtask

  // +case=NAME runs one case alone.
  task automatic test_capture();
    string only;
    if (!$value$plusargs("case=%s", only)) only = "";
    if (only == "" || only == "abort") nested_case("abort", 48'h10000);
    if (only == "" || only == "replace") nested_case("replace", 48'h12000);
    if (only == "" || only == "inner_inside") inside_case(48'h14000);
    check_registers();
  endtask
