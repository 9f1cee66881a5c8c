// Self-checking top-level testbench of the Vettore-LB loop replay buffer.
module vlb_tb;

  import vlb_tb_pkg::*;
  import vlb_model_pkg::*;

  // CLOCKS AND RESETS

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  real period_ns = 1.111;
  real core_high_ns;
  real core_low_ns;
  localparam real CFG_HALF_NS = 5.0;

  // PORTS

  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [7:0]   fill_mask = '0;
  logic [511:0] fill_uop = '0;
  logic [47:0]  fill_pc = '0;
  logic [23:0]  fill_kind = '0;
  logic         replay_valid;
  logic         replay_ready = 1'b0;
  logic [7:0]   replay_mask;
  logic [511:0] replay_uop;
  logic         pred_valid = 1'b0;
  logic         pred_ready;
  logic [47:0]  pred_pc = '0;
  logic         pred_bwd_valid = 1'b0;
  logic         pred_bwd_taken = 1'b0;
  logic [47:0]  pred_bwd_pc = '0;
  logic [47:0]  pred_target = '0;
  logic [47:0]  pred_bwd_next_pc = '0;
  logic [15:0]  pred_ctr = '0;
  logic         pred_hold;
  logic         pred_redirect;
  logic [47:0]  pred_redirect_pc;
  logic         pred_inval_valid = 1'b0;
  logic         pred_inval_ready;
  logic         res_valid = 1'b0;
  logic         res_ready;
  logic [47:0]  res_pc = '0;
  logic         res_taken = 1'b0;
  logic         res_mispredict = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  vettore_lb dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_mask        (fill_mask),
    .fill_uop         (fill_uop),
    .fill_pc          (fill_pc),
    .fill_kind        (fill_kind),
    .replay_valid     (replay_valid),
    .replay_ready     (replay_ready),
    .replay_mask      (replay_mask),
    .replay_uop       (replay_uop),
    .pred_valid       (pred_valid),
    .pred_ready       (pred_ready),
    .pred_pc          (pred_pc),
    .pred_bwd_valid   (pred_bwd_valid),
    .pred_bwd_taken   (pred_bwd_taken),
    .pred_bwd_pc      (pred_bwd_pc),
    .pred_target      (pred_target),
    .pred_bwd_next_pc (pred_bwd_next_pc),
    .pred_ctr         (pred_ctr),
    .pred_hold        (pred_hold),
    .pred_redirect    (pred_redirect),
    .pred_redirect_pc (pred_redirect_pc),
    .pred_inval_valid (pred_inval_valid),
    .pred_inval_ready (pred_inval_ready),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_pc           (res_pc),
    .res_taken        (res_taken),
    .res_mispredict   (res_mispredict),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // BENCH STATE

  vlb_random random;
  vlb_program code;
  vlb_programs programs;
  vlb_frontend frontend;
  vlb_execute execute;
  vlb_model model;

  string test;
  int seed;
  bit trace;
  bit debug;
  bit eco;
  int max_failures;
  int failures;
  bit running;
  longint cycle;

  // knobs of the core around the block
  int ready_percent;
  bit inval_request;
  bit garbage_in_reset;

  // core reset
  realtime core_fall_time;
  realtime core_rise_time;
  int spanning_accesses;
  bit core_reset;
  bit core_reset_seen;
  int core_reset_edges;
  int core_release_edges;
  bit garbage_edge;

  // cfg reset
  bit cfg_reset;
  bit cfg_reset_seen;
  int cfg_reset_edges;
  int cfg_release_edges;

  // handshake history
  bit last_replay_valid;
  bit last_replay_taken;
  logic [7:0] last_replay_mask;
  logic [511:0] last_replay_uop;
  bit last_flush;
  bit last_redirect;
  bit last_hold;
  longint ready_low_at;
  longint replay_end_at;
  longint flush_at;
  longint redirect_at;
  vlb_expect previous_item;
  longint previous_out;

  // figures
  int worst_hit;
  int hits_counted;
  longint episode_first[int];
  longint episode_last[int];
  longint episode_uops[int];
  int episode_lines[int];
  logic [47:0] episode_loop[int];
  int mispredicts_seen;
  int ends_seen;
  int inval_count;
  int invalid_lane_changes;

  // next values of the inputs
  bit next_fill_valid;
  segment_t next_segment;
  bit next_pred_valid;
  entry_t next_entry;
  bit next_res_valid;
  logic [47:0] next_res_pc;
  bit next_res_taken;
  bit next_res_mispredict;
  bit next_inval;
  bit next_ready;
  segment_t driven_segment;
  entry_t driven_entry;
  bit pending_valid;
  segment_t pending_segment;
  longint pending_cycle;

  // directed flush at a capture step
  int flush_step;  // 1 first segment, 2 second
  longint flush_step_at;
  line_state_t flush_expected[ARRAY_LINES];

  // CHECKS

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d, %0t)", reason, test, cycle, $time);
    failures++;
    if (failures >= max_failures) $finish;
  endfunction

  function automatic void check(bit condition, string reason);
    if (!condition) fail(reason);
  endfunction

  // PLUSARGS AND CLOCKS

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    if (!$value$plusargs("max_fail=%d", max_failures)) max_failures = 1;
    trace = $test$plusargs("trace");
    debug = $test$plusargs("debug");
    eco = $test$plusargs("eco");
    core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
  end

  initial begin
    #0.25;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    #0.4;
    forever begin
      #(CFG_HALF_NS) cfg_clk = 1'b1;
      #(CFG_HALF_NS) cfg_clk = 1'b0;
    end
  end

  // CORE EDGE

  // Everything seen at one rising edge of core_clk, in the order the block
  // acts on it: outputs, redirect, resolutions, flushes, then new transfers.
  function automatic void core_edge();
    bit fill_taken = fill_valid && fill_ready;
    bit pred_taken = pred_valid && pred_ready;
    bit res_taken_now = res_valid && res_ready;
    bit inval_taken = pred_inval_valid && pred_inval_ready;
    bit replay_taken = replay_valid && replay_ready;
    bit redirect = pred_redirect;
    bit hold = pred_hold;
    bit mispredict = res_taken_now && res_mispredict;
    bit flush = mispredict || inval_taken;
    string message;
    restart_e kind;
    int id;
    vlb_expect item;

    cycle++;
    unknown_check();

    // reset of the core domain
    if (core_reset) begin
      if (!core_reset_edge(fill_taken, pred_taken, res_taken_now, inval_taken)) return;
      if (garbage_edge) begin
        model.on_resolution(cycle, res_pc, res_taken);
        model.on_flush(cycle, 1'b1, 1'b0, res_pc, res_taken);
        frontend.restart(execute.walker);
        inval_count++;
        finish_edge(1'b0);
        return;
      end
    end

    protocol_check(fill_taken, pred_taken, replay_taken, redirect, hold);

    if (replay_taken && trace) $display("TRACE %0d %02h %016h", cycle, replay_mask, uop_digest(replay_mask, replay_uop));

    frontend.taken(cycle, hold, pred_taken, fill_taken);
    execute.taken(res_taken_now);

    // lines to rename; the line offered in the cycle after a flush is the
    // old path's, and rename drops it
    if (replay_taken && last_flush) begin
      message = model.on_stale_output(replay_mask, replay_uop);
      if (message != "") fail(message);
    end else if (replay_taken) begin
      message = model.on_output(cycle, replay_mask, replay_uop, item);
      if (message != "") fail(message);
      if (item != null) line_figures(item);
      if (!flush) begin
        message = execute.take_line(cycle, replay_mask, replay_uop);
        if (message != "") fail(message);
      end
    end

    if (debug && redirect) $display("debug %0d: redirect to %h hold %0d", cycle, pred_redirect_pc, hold);
    if (debug && hold != last_hold) $display("debug %0d: pred_hold %0d", cycle, hold);
    last_hold = hold;
    if (debug && res_taken_now && res_mispredict) $display("debug %0d: misprediction at %h taken %0d", cycle, res_pc, res_taken);
    if (debug && inval_taken) $display("debug %0d: invalidate", cycle);
    if (debug && fill_taken && !flush && !redirect && !model.replaying()) $display("debug %0d: segment %h", cycle, driven_segment.pc);
    if (debug && replay_taken) $display("debug %0d: line mask %h lane %0d at %h", cycle, replay_mask, last_lane(replay_mask), lane_word(replay_uop, last_lane(replay_mask)) & 64'hFFFFFFFF);

    // the segment of the edge before reaches its pairing cycle (c1) here,
    // unless a flush at this edge cancels it
    if (pending_valid && !flush) segment_c1(pending_segment, pending_cycle);

    // redirect from the block
    if (redirect) begin
      redirect_at = cycle;
      message = model.on_redirect(cycle, pred_redirect_pc, hold, kind, id);
      if (message != "") fail(message);
      if (!hold) begin
        replay_end_at = cycle;
        ends_seen++;
        nest_window_check("replay ended");
      end
    end

    // flushes; a misprediction wins over a redirect in the same cycle, and
    // over the pairing cycle of the segment taken at the edge before
    if (flush) begin
      if (pending_valid) model.on_flushed_segment(pending_segment);
      if (pending_valid && cycle == flush_step_at) foreach (flush_expected[line]) model.line_expected(line, flush_expected[line]);
      pending_valid = 0;
      if (res_taken_now) model.on_resolution(cycle, res_pc, res_taken);
      model.on_flush(cycle, inval_taken, mispredict, res_pc, res_taken);
      if (res_taken_now) frontend.train(res_pc, res_taken);
      if (mispredict) begin
        execute.flush();
        mispredicts_seen++;
        nest_window_check("misprediction");
      end
      if (inval_taken) inval_count++;
      frontend.restart(execute.walker);
      replay_end_at = cycle;
      flush_at = cycle;
    end else begin
      if (redirect) begin
        if (id == 0 && model.deferred) begin
          if (!frontend.restart_search(pred_redirect_pc)) fail($sformatf("front end cannot restart at redirect PC %h", pred_redirect_pc));
        end else if (!frontend.restart_entry(kind, id, pred_redirect_pc)) fail($sformatf("front end cannot restart at redirect PC %h", pred_redirect_pc));
      end else begin
        if (pred_taken) model.on_entry(cycle, driven_entry);
      end

      // a resolution of the edge trains after the segment, since an
      // allocation in the same cycle wins
      if (res_taken_now) begin
        model.on_resolution(cycle, res_pc, res_taken);
        frontend.train(res_pc, res_taken);
      end
    end
    if (model.error != "") fail(model.error);

    // a segment taken here is paired, matched and written at the next edge
    if (fill_taken && !flush && !redirect) begin
      stream_check(driven_segment);
      pending_segment = driven_segment;
      pending_cycle = cycle;
      pending_valid = 1;
      if (flush_step > 0 && flush_pairing(driven_segment)) begin
        inval_request = 1;
        flush_step_at = cycle + 1;
      end
    end

    last_flush = flush;
    last_redirect = redirect;
    finish_edge(hold);
  endfunction

  function automatic void segment_c1(segment_t segment, longint accepted);
    int episode_before = model.episode;
    int capture_before = int'(model.capture);
    pending_valid = 0;
    if (debug) $display("debug %0d: c1 of segment %h taken at %0d, capture %s %s armed %h free %0d", cycle, segment.pc, accepted, model.capture.name(), model.fill.name(), model.armed_pc, model.free_lines());
    model.on_segment(accepted, segment);
    if (debug && model.episode != episode_before) $display("debug %0d: hit at %h, episode %0d", cycle, segment.pc, model.episode);
    if (debug && int'(model.capture) != capture_before) $display("debug %0d: capture state %0d at %h", cycle, model.capture, segment.pc);
  endfunction

  // Values for the next cycle.
  function automatic void finish_edge(bit hold);
    frontend.drive(cycle, hold);
    execute.drive(cycle);

    next_pred_valid = frontend.pred_valid;
    next_entry = frontend.pred_entry;
    next_fill_valid = frontend.fill_valid;
    next_segment = frontend.fill_segment;
    next_res_valid = execute.res_valid;
    if (execute.res_valid) begin
      next_res_pc = execute.offer.pc;
      next_res_taken = execute.offer.taken;
      next_res_mispredict = execute.offer.mispredict;
    end else begin
      next_res_pc = 48'(random.next64());
      next_res_taken = random.chance(50);
      next_res_mispredict = random.chance(50);
    end
    next_inval = inval_request && !execute.wrong_path;
    if (next_inval) inval_request = 0;
    next_ready = ready_percent >= 100 || random.chance(ready_percent);

    if (!next_pred_valid) begin
      next_entry.pc = 48'(random.next64());
      next_entry.bwd_valid = random.chance(50);
      next_entry.bwd_taken = random.chance(50);
      next_entry.bwd_pc = 48'(random.next64());
      next_entry.target = 48'(random.next64());
      next_entry.next_pc = 48'(random.next64());
      next_entry.ctr = 16'(random.next32());
    end
    if (!next_fill_valid) begin
      next_segment.pc = 48'(random.next64());
      next_segment.mask = 8'(random.next32());
      next_segment.uop = random.bits512();
      next_segment.kind = 24'(random.next32());
    end
  endfunction

  // Drive during core reset: valid high on every input, or idle.
  function automatic void reset_drive();
    finish_edge(1'b0);
    next_pred_valid = garbage_in_reset;
    next_fill_valid = garbage_in_reset;
    next_res_valid = garbage_in_reset;
    next_res_mispredict = 1'b0;
    next_inval = garbage_in_reset;
    next_ready = 1'b1;
  endfunction

  always @(posedge core_clk) begin
    if (running) begin
      core_edge();
      fill_valid <= next_fill_valid;
      fill_pc <= next_segment.pc;
      fill_mask <= next_segment.mask;
      fill_uop <= next_segment.uop;
      fill_kind <= next_segment.kind;
      driven_segment <= next_segment;
      pred_valid <= next_pred_valid;
      pred_pc <= next_entry.pc;
      pred_bwd_valid <= next_entry.bwd_valid;
      pred_bwd_taken <= next_entry.bwd_taken;
      pred_bwd_pc <= next_entry.bwd_pc;
      pred_target <= next_entry.target;
      pred_bwd_next_pc <= next_entry.next_pc;
      pred_ctr <= next_entry.ctr;
      driven_entry <= next_entry;
      res_valid <= next_res_valid;
      res_pc <= next_res_pc;
      res_taken <= next_res_taken;
      res_mispredict <= next_res_mispredict;
      pred_inval_valid <= next_inval;
      replay_ready <= next_ready;
    end
  end

  // CORE RESET

  // Called at each edge while the core reset pin is low or its release has
  // not been seen; returns 1 at the release edge, whose transfers go on.
  function automatic bit core_reset_edge(bit fill_taken, bit pred_taken, bit res_taken_now, bit inval_taken);
    bit any_ready = fill_ready || pred_ready || res_ready || pred_inval_ready;
    garbage_edge = 0;
    pending_valid = 0;
    last_replay_valid = 0;
    last_redirect = 0;
    last_flush = 0;
    if (!core_rst_n) begin
      core_reset_edges++;
      if (debug) $display("debug %0d: core reset edge %0d, pred_redirect %b", cycle, core_reset_edges, pred_redirect);
      core_release_edges = 0;
      if (core_reset_edges >= 3) begin
        check(!any_ready && !replay_valid && !pred_hold && !pred_redirect,
              $sformatf("core domain in reset but fill_ready %b pred_ready %b res_ready %b pred_inval_ready %b replay_valid %b pred_hold %b pred_redirect %b",
                        fill_ready, pred_ready, res_ready, pred_inval_ready, replay_valid, pred_hold, pred_redirect));
      end
      reset_drive();
      return 0;
    end

    core_release_edges++;
    if (!any_ready) begin
      check(!replay_valid && !pred_hold && !pred_redirect, "core domain outputs active before its reset ends");
      if (core_release_edges > 4) fail("core reset not released within four edges of the pin");
      reset_drive();
      return 0;
    end

    // first edge out of reset
    check(pred_ready && res_ready && pred_inval_ready, $sformatf("readies rise apart after core reset: pred %b res %b inval %b", pred_ready, res_ready, pred_inval_ready));
    check(!fill_ready, "fill_ready in the first cycle after reset, with no predictor entry in the block");
    check(!replay_valid && !pred_hold && !pred_redirect, "replay or redirect in the first cycle after reset");
    if (garbage_in_reset) check(pred_taken && res_taken_now && inval_taken, "an input interface took no transfer in the first cycle after reset");
    core_reset = 0;
    core_reset_seen = 1;
    garbage_edge = garbage_in_reset && inval_taken;
    return 1;
  endfunction

  // Asserts core_rst_n at a phase that is not aligned to the clock.
  task automatic core_reset_pulse(int cycles, int fall_percent = -1);
    #(period_ns * real'(fall_percent < 0 ? random.range(5, 95) : fall_percent) / 100.0);
    core_rst_n = 1'b0;
    core_fall_time = $realtime;
    core_reset = 1;
    core_reset_edges = 0;
    model.reset();
    execute.reset();
    frontend.restart(execute.walker);
    repeat (cycles) @(posedge core_clk);
    #(period_ns * real'(random.range(5, 95)) / 100.0);
    core_rst_n = 1'b1;
    core_rise_time = $realtime;
  endtask

  // PROTOCOL

  function automatic void unknown_check();
    if (!core_reset_seen) return;
    if ($isunknown({fill_ready, pred_ready, res_ready, pred_inval_ready, replay_valid, pred_hold, pred_redirect})) begin
      fail("unknown value on a core control output");
    end
    if (replay_valid === 1'b1 && $isunknown(replay_mask)) fail("unknown replay_mask");
    if (replay_valid === 1'b1 && $isunknown(replay_uop & expand(replay_mask))) fail("unknown micro-op in a valid lane");
    if (pred_redirect === 1'b1 && $isunknown(pred_redirect_pc)) fail("unknown pred_redirect_pc");
  endfunction

  function automatic logic [511:0] expand(logic [7:0] mask);
    logic [511:0] value;
    for (int lane = 0; lane < LANES; lane++) value[64*lane +: 64] = {64{mask[lane]}};
    return value;
  endfunction

  function automatic void protocol_check(bit fill_taken, bit pred_taken, bit replay_taken, bit redirect, bit hold);
    // replay_valid held until the transfer, with stable contents
    if (last_replay_valid && !last_replay_taken && cycle > flush_at + 2) begin
      check(replay_valid, "replay_valid fell without a transfer");
      check(replay_mask === last_replay_mask && (replay_uop & expand(replay_mask)) === (last_replay_uop & expand(replay_mask)),
            "replay line changed while waiting");
      if (replay_uop !== last_replay_uop) invalid_lane_changes++;
    end
    last_replay_valid = replay_valid;
    last_replay_taken = replay_taken;
    last_replay_mask = replay_mask;
    last_replay_uop = replay_uop;
    if (!replay_ready) ready_low_at = cycle;

    check(res_ready && pred_inval_ready, "res_ready or pred_inval_ready low out of reset");
    check(!(redirect && last_redirect), "pred_redirect high for two cycles");

    // in replay, fetch holds and decode segments are taken and dropped
    if (!redirect && !model.deferred && model.replaying() && model.replay_since <= cycle - 3 && !(model.replay == REPLAY_REDIRECT && model.expected.ends)) begin
      check(hold, $sformatf("pred_hold low during replay (model %s, since %0d)", model.replay.name(), model.replay_since));
      check(fill_ready, "fill_ready low during replay");
    end
    if (!model.deferred && !model.replaying() && replay_end_at <= cycle - 3 && model.replay_since <= cycle - 3) begin
      check(!hold, "pred_hold high outside replay");
    end
  endfunction

  // Stream rules that the front end keeps, checked on the bench's own stimulus.
  function automatic void stream_check(segment_t segment);
    int last = last_lane(segment.mask);
    check(segment.mask != 8'h00, "stimulus: segment with an empty mask");
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] kind = segment.kind[3*lane +: 3];
      if (!segment.mask[lane] || kind == KIND_NONE || kind == KIND_FORWARD) continue;
      check(lane == last, "stimulus: control transfer not in the last valid lane");
    end
    if (!model.deferred && !model.replaying() && model.entries.size() > 0) begin
      entry_t entry = model.entries[0];
      check(entry.pc == segment.pc, "stimulus: segment and predictor entry differ in PC");
      for (int lane = 0; lane < LANES; lane++) begin
        logic [2:0] kind = segment.kind[3*lane +: 3];
        if (segment.mask[lane] && (kind == KIND_FORWARD || kind == KIND_BACKWARD)) begin
          check(segment.uop[64*lane + 63] == entry.ctr[2*lane + 1], "stimulus: bit 63 differs from the counter's high bit");
        end
      end
    end
  endfunction

  // FIGURES

  function automatic void line_figures(vlb_expect item);
    int delay;
    if (!item.replayed) begin
      // pass-through latency with an empty output queue
      if (item.alone && ready_low_at < item.accepted) begin
        check(cycle == item.accepted + 3, $sformatf("segment accepted at %0d reached rename at %0d, not three cycles later", item.accepted, cycle));
      end
    end else begin
      if (item.first_of_episode) begin
        delay = int'(cycle - item.hit_cycle);
        if (ready_low_at < item.hit_cycle - 8 && item.entry_cycle <= item.hit_cycle && previous_item != null &&
            !previous_item.replayed && previous_item.accepted == item.hit_cycle && previous_out == item.hit_cycle + 3) begin
          hits_counted++;
          if (delay > worst_hit) worst_hit = delay;
          check(delay == 4, $sformatf("first replayed line %0d cycles after the hit segment, not 4", delay));
        end
      end
      if (!episode_lines.exists(item.episode)) begin
        episode_first[item.episode] = cycle;
        episode_uops[item.episode] = 0;
        episode_lines[item.episode] = 0;
        episode_loop[item.episode] = item.loop_pc;
      end else begin
        episode_uops[item.episode] += count_lanes(item.mask);
      end
      episode_last[item.episode] = cycle;
      episode_lines[item.episode]++;
    end
    previous_item = item;
    previous_out = cycle;
  endfunction

  // Micro-ops per ns over the longest replay episode of one loop.
  function automatic real loop_rate(logic [47:0] loop_pc, output int lines);
    int best = -1;
    lines = 0;
    foreach (episode_lines[episode]) begin
      if (episode_loop[episode] == loop_pc && episode_lines[episode] > lines) begin
        best = episode;
        lines = episode_lines[episode];
      end
    end
    if (best < 0 || episode_last[best] == episode_first[best]) return 0.0;
    return real'(episode_uops[best]) / (real'(episode_last[best] - episode_first[best]) * period_ns);
  endfunction

  // In the nest run the 100-trip outer loop must replay without an end once
  // its inner loops are trained.
  function automatic void nest_window_check(string what);
    int taken;
    if (test != "nest" || programs == null) return;
    taken = code.taken_count(execute.walker, programs.outer_block);
    if (code.run_count(execute.walker, programs.outer_block) == 0 && taken >= 12 && taken <= 98) begin
      fail($sformatf("%s in iteration %0d of the trained nest", what, taken + 1));
    end
  endfunction

  // CFG SIDE

  bit cfg_busy;
  logic last_cfg_ack;
  logic last_cfg_req;
  logic [31:0] last_cfg_rdata;
  bit cfg_reading;
  realtime cfg_request_time;  // edge that first saw the current request

  always @(posedge cfg_clk) begin
    if (running) cfg_edge();
  end

  function automatic void cfg_edge();
    if (cfg_reset) begin
      if (!cfg_rst_n) begin
        cfg_reset_edges++;
        cfg_release_edges = 0;
        if (cfg_reset_edges >= 3) check(cfg_ack === 1'b0, "cfg_ack not 0 while the register port is in reset");
      end else begin
        cfg_release_edges++;
        if (cfg_release_edges >= 4) begin
          cfg_reset = 0;
          cfg_reset_seen = 1;
        end
      end
    end
    if (cfg_reset_seen && $isunknown(cfg_ack)) fail("unknown cfg_ack");
    if (cfg_reset_seen && cfg_ack === 1'b1 && $isunknown(cfg_rdata) && cfg_reading) fail("unknown cfg_rdata with cfg_ack");
    if (cfg_ack === 1'b1 && last_cfg_ack !== 1'b1 && !last_cfg_req && !cfg_reset) fail("cfg_ack rose without a request");

    // cfg_ack stays up until the requester lowers cfg_req. Only a core reset
    // that falls inside the handshake may take it down earlier.
    if (cfg_req === 1'b1 && last_cfg_req !== 1'b1) cfg_request_time = $realtime;
    if (cfg_ack === 1'b0 && last_cfg_ack === 1'b1 && last_cfg_req === 1'b1 && !cfg_reset &&
        core_fall_time <= cfg_request_time - 2.0 * CFG_HALF_NS) begin
      fail("cfg_ack fell while cfg_req was 1");
    end
    if (cfg_ack === 1'b1 && last_cfg_ack === 1'b1 && cfg_reading && cfg_rdata !== last_cfg_rdata) fail("cfg_rdata changed while cfg_ack was 1");
    last_cfg_ack = cfg_ack;
    last_cfg_req = cfg_req;
    last_cfg_rdata = cfg_rdata;
  endfunction

  // Tasks act 1 ns after a cfg_clk edge, clear of the edge's own updates.
  task automatic cfg_step();
    @(posedge cfg_clk);
    #1;
  endtask

  // One four-phase access; checks a read against the model's range.
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data);
    longint low_at_request[REGISTERS];
    longint high_at_request[REGISTERS];
    logic [31:0] status_at_request;
    longint low;
    longint high;
    int waited;
    realtime request_time;

    while (cfg_busy) cfg_step();
    cfg_busy = 1;
    cfg_step();
    low_at_request = model.counter_low;
    high_at_request = model.counter_high;
    status_at_request = model.status();
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_reading = !write;
    request_time = $realtime;

    waited = 0;
    do begin
      cfg_step();
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 3000);
    if (cfg_ack !== 1'b1) fail($sformatf("no cfg_ack for the access to %h", address));
    read_data = cfg_rdata;
    if (core_fall_time > request_time) spanning_accesses++;

    if (write) begin
      if (address < REGISTERS) model.write(int'(address), data, model.counter_high[address] - high_at_request[address]);
    end else begin
      model.read_range(int'(address), low, high);
      if (address >= REG_HITS && address <= REG_WEAK_EXITS) low = low_at_request[address] & 64'hFFFFFFFF;
      if (address == REG_STATUS) begin
        check(read_data == status_at_request || read_data == model.status(),
              $sformatf("STATUS read %h, expected %h", read_data, model.status()));
      end else begin
        check(longint'(read_data) >= low && longint'(read_data) <= high,
              $sformatf("register %h read %h, expected %h to %h", address, read_data, low, high));
      end
    end

    cfg_req = 1'b0;
    waited = 0;
    do begin
      cfg_step();
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 3000);
    if (cfg_ack !== 1'b0) fail("cfg_ack did not fall after the request");
    cfg_reading = 0;
    cfg_busy = 0;
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  // Counters and ID against the model. A check with more replay to follow
  // stops at REDIRECTS, since one more access would move the run's reference
  // trace, which the first release wrote without WEAK_EXITS.
  task automatic check_registers(int last = REG_WEAK_EXITS);
    logic [31:0] value;
    cfg_read(8'h00, value);
    for (int address = REG_CTRL; address <= last; address++) cfg_read(8'(address), value);
  endtask

  // RUN CONTROL

  task automatic load(vlb_program next);
    code = next;
    frontend.load(code);
    execute.load(code);
  endtask

  function automatic bit finished();
    return execute.done() && frontend.idle() && model.quiet() && replay_valid !== 1'b1;
  endfunction

  task automatic run_program(longint limit);
    longint start = cycle;
    while (!finished()) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("program not finished after %0d cycles", limit));
        break;
      end
    end
    repeat (20) @(posedge core_clk);
    check(model.quiet(), "lines still expected after the program ended");
  endtask

  task automatic start(int ready, int pred_bubble, int fill_bubble, int res_bubble);
    ready_percent = ready;
    frontend.pred_bubble = pred_bubble;
    frontend.fill_bubble = fill_bubble;
    execute.bubble = res_bubble;
  endtask

  // TESTS

  task automatic test_workload();
    int lines;
    real rate;
    load(programs.workload());
    start(100, 0, 0, 0);
    run_program(20000);
    rate = loop_rate(code.blocks[programs.full_start].pc, lines);
    $display("FIGURE replay_uops_per_ns %0.3f", rate);
    check(lines >= 200, $sformatf("loop of full lines replayed only %0d lines in one episode", lines));
    check(rate >= 7.2, $sformatf("replay of full lines at %0.3f micro-ops per ns, below one line per cycle", rate));
    rate = loop_rate(code.blocks[programs.short_start].pc, lines);
    $display("FIGURE short_loop_uops_per_ns %0.3f", rate);
    check(lines >= 20, "short loop not replayed");
    check_registers();
  endtask

  task automatic test_nest();
    load(programs.nest());
    start(100, 0, 0, 0);
    frontend.ahead_limit = 8;
    run_program(40000);
    check(ends_seen > 0 && mispredicts_seen > 0, "nest run saw no training");
    armed_entry_replaced();
    check_registers();
  endtask

  // The armed detector entry is replaced while the capture skips a held inner
  // loop. The capture must end with G, so the program replays nothing.
  task automatic armed_entry_replaced();
    int episodes = model.episode;
    bit filled = 0;
    longint begin_cycle;
    invalidate();
    start(100, 0, 0, 0);
    load(programs.armed_loss());
    begin_cycle = cycle;
    while (!finished() && cycle < begin_cycle + 5000) begin
      @(posedge core_clk);
      if (model.capture == CAPTURE_FILL && model.armed_pc == code.blocks[programs.outer_start].pc) filled = 1;
    end
    run_program(1000);
    check(filled, "the outer loop of the armed-entry program was never captured");
    check(model.detector_valid[0] && model.detector_branch[0] == code.blocks[programs.fresh_block].term_pc(),
          "the fresh loop did not replace the armed detector entry");
    check(model.episode == episodes, "a body was replayed after its armed detector entry was replaced");
  endtask

  // The second program is captured with at most one predictor entry queued,
  // and replayed while rename stalls, so that entries queue up behind the head.
  task automatic test_lanes();
    load(programs.lanes());
    start(100, 10, 10, 0);
    run_program(20000);
    start(50, 0, 0, 0);
    frontend.ahead_limit = 1;
    load(programs.edge_lanes());
    run_program(10000);
    check_registers();
  endtask

  task automatic test_backpressure();
    load(programs.backpressure(random));
    start(60, 30, 30, 30);
    frontend.ahead_limit = 3;
    frontend.decode_min = 2;
    frontend.decode_max = 6;
    execute.latency_min = 3;
    execute.latency_max = 12;
    run_program(60000);

    // The program leaves its two forward branches at weak counters, so the
    // seed's timing decides whether a capture records a direction that a
    // later counter disagrees with, weakly or strongly. A missing strength
    // is made up with the exits programs, and seeds that have both keep
    // their trace.
    if (model.strong_ends == 0) begin
      invalidate();
      load(programs.exits(1'b0));
      run_program(30000);
    end
    if (model.counter_low[REG_WEAK_EXITS] == 0) begin
      invalidate();
      load(programs.exits(1'b1));
      run_program(30000);
    end
    check(model.counter_low[REG_WEAK_EXITS] > 0 && model.strong_ends > 0,
          $sformatf("replay ended on %0d weak and %0d strong disagreements, needs both", model.counter_low[REG_WEAK_EXITS], model.strong_ends));
    check_registers();
  endtask

  // Run twice with an invalidate between, so that each loop is captured
  // again with its trip count already learnt.
  task automatic test_exits(bit weak_counters);
    load(programs.exits(weak_counters));
    start(weak_counters ? 100 : 70, 0, 0, 0);
    run_program(30000);
    if (!weak_counters) begin
      invalidate();
      load(code);
      run_program(30000);
    end
    check(model.counter_low[REG_EXITS] > 0, "no replay ended by an exit check");
    check(weak_counters ? model.counter_low[REG_WEAK_EXITS] > 0 : model.strong_ends > 0,
          $sformatf("no replay ended on a %s disagreement", weak_counters ? "weak" : "strong"));
    check(model.counter_low[REG_EXITS] > model.counter_low[REG_WEAK_EXITS] + model.strong_ends, "no replay ended by a PC check");
    if (!weak_counters) begin
      invalidate();
      load(programs.trips(0));
      run_program(60000);
      invalidate();
      load(programs.trips(1));
      run_program(30000);
      load(programs.trips(2));
      run_program(30000);
      invalidate();
      load(programs.trips(3));
      run_program(30000);
    end
    check_registers();
  endtask

  task automatic test_calls();
    load(programs.calls());
    start(80, 10, 0, 10);
    run_program(20000);
    invalidate();
    load(programs.leaves());
    run_program(20000);
    check_registers();
  endtask

  // Three random programs; the core invalidates between them, since the code
  // at their addresses changes.
  task automatic test_random();
    for (int round = 0; round < 3; round++) begin
      vlb_generator generator = new();
      load(generator.build(random, 3000, 9000));
      start(random.range(40, 100), random.range(0, 40), random.range(0, 40), random.range(0, 40));
      frontend.ahead_limit = random.range(2, 8);
      frontend.decode_min = random.range(1, 3);
      frontend.decode_max = frontend.decode_min + random.range(0, 4);
      execute.latency_min = random.range(2, 6);
      execute.latency_max = execute.latency_min + random.range(0, 10);
      $display("random program %0d of %0d blocks, replay_ready %0d%%", round, code.blocks.size(), ready_percent);
      if (debug) code.print();
      run_program(100000);
      invalidate();
    end
    check_registers();
  endtask

  task automatic invalidate();
    int count = inval_count;
    inval_request = 1;
    while (inval_count == count) @(posedge core_clk);
    repeat (4) @(posedge core_clk);
  endtask

  task automatic test_inval();
    int fired_replay = 0;
    int fired_capture = 0;
    load(programs.mixed(8));
    start(90, 10, 10, 10);
    while (!finished()) begin
      @(posedge core_clk);
      if (inval_request || execute.wrong_path) continue;
      if (fired_replay < 3 && model.replaying() && model.replay == REPLAY_RUN && cycle > model.replay_since + 10 + 7 * fired_replay) begin
        inval_request = 1;
        fired_replay++;
      end else if (fired_capture < 3 && fired_capture < fired_replay && model.capture == CAPTURE_FILL && model.last_written >= 1) begin
        inval_request = 1;
        fired_capture++;
      end
    end
    repeat (20) @(posedge core_clk);
    check(fired_replay == 3 && fired_capture == 3, $sformatf("invalidates in replay %0d, in capture %0d", fired_replay, fired_capture));
    check_registers();
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    load(programs.mixed(6));
    start(80, 10, 10, 10);
    fork
      begin
        for (int pulse = 0; pulse < 2; pulse++) begin
          while (!(model.replaying() && cycle > model.replay_since + 6)) begin
            @(posedge core_clk);
            if (finished()) load(code);
          end
          repeat (random.range(0, 5)) @(posedge core_clk);
          while (!(cfg_req === 1'b1 && cfg_ack !== 1'b1)) @(posedge core_clk);
          garbage_in_reset = 1;
          core_reset_pulse(random.range(4, 9));
          while (core_reset) @(posedge core_clk);
          garbage_in_reset = 0;
          repeat (random.range(100, 400)) @(posedge core_clk);
        end
      end
      begin
        // register traffic across both resets
        repeat (40) begin
          cfg_read(8'h00, value);
          cfg_read(8'h01, value);
        end
      end
    join
    check(spanning_accesses > 0, "no register access spanned a core reset");
    run_program(40000);
    check_registers(REG_REDIRECTS);
    reset_on_redirect();
    core_release_accesses();
  endtask

  // A run without random timing gives its first redirect at a fixed cycle
  // after a core reset. The first pass finds that cycle. In the second the
  // pin falls so that the synchronized reset is asserted at the edge that
  // loads the redirect, and the reset checks must see pred_redirect low.
  task automatic reset_on_redirect();
    longint loaded;
    longint offset;
    start(100, 0, 0, 0);
    frontend.ahead_limit = 8;
    frontend.decode_min = 3;
    frontend.decode_max = 3;
    execute.latency_min = 6;
    execute.latency_max = 6;
    for (int pass = 0; pass < 2; pass++) begin
      load(empty_program());
      core_reset_pulse(4);
      while (core_reset) @(posedge core_clk);
      repeat (10) @(posedge core_clk);
      load(programs.single(3, 12, 48'h6000));
      loaded = cycle;
      if (pass == 0) begin
        while (redirect_at <= loaded) @(posedge core_clk);
        offset = redirect_at - loaded;
        if (debug) $display("debug %0d: first redirect %0d cycles after the load", cycle, offset);
        run_program(5000);
      end else begin
        while (cycle < loaded + offset - 4) @(posedge core_clk);
        core_reset_pulse(4, 50);
        while (core_reset) @(posedge core_clk);
      end
    end
    run_program(5000);
  endtask

  task automatic test_reset_cfg();
    logic [31:0] value;
    load(programs.mixed(8));
    start(80, 10, 10, 10);
    for (int pulse = 0; pulse < 3; pulse++) begin
      repeat (random.range(5, 30)) cfg_step();
      cfg_read(8'h00, value);
      while (cfg_busy) cfg_step();
      cfg_busy = 1;
      // a read of ID that the reset cuts off
      cfg_step();
      cfg_req = 1'b1;
      cfg_we = 1'b0;
      cfg_addr = 8'h00;
      cfg_reading = 1;
      repeat (random.range(0, 4)) cfg_step();
      #(CFG_HALF_NS * real'(random.range(5, 195)) / 100.0);
      cfg_rst_n = 1'b0;
      cfg_reset = 1;
      cfg_reset_edges = 0;
      repeat (random.range(3, 6)) cfg_step();
      #(CFG_HALF_NS * real'(random.range(5, 195)) / 100.0);
      cfg_rst_n = 1'b1;
      // the request held through reset is served after it
      begin
        int waited = 0;
        while (cfg_ack !== 1'b1 && waited < 3000) begin
          cfg_step();
          waited++;
        end
        check(cfg_ack === 1'b1, "request held through the register port reset not served");
        check(cfg_rdata == BLOCK_ID, $sformatf("ID read %h after the register port reset", cfg_rdata));
        cfg_req = 1'b0;
        while (cfg_ack === 1'b1) cfg_step();
      end
      cfg_reading = 0;
      cfg_busy = 0;
      cfg_read(8'h01, value);
    end
    run_program(40000);
    check_registers();
    cfg_reset_at_request();
  endtask

  // A register port reset of one cycle, from the edge that starts a request.
  // The core side still acknowledges the access that the reset cut off, and
  // that acknowledge reaches the cfg side only after the reset. The request
  // held through the reset must get an acknowledge of its own, which stays up
  // while the requester keeps cfg_req high.
  task automatic cfg_reset_at_request();
    int waited = 0;
    while (cfg_busy) cfg_step();
    cfg_busy = 1;
    repeat (4) cfg_step();
    cfg_rst_n = 1'b0;
    cfg_reset = 1;
    cfg_reset_edges = 0;
    cfg_step();
    cfg_rst_n = 1'b1;
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = 8'h00;
    cfg_reading = 1;

    while (cfg_ack !== 1'b1 && waited < 3000) begin
      cfg_step();
      waited++;
    end
    check(cfg_ack === 1'b1, "request held through a one-cycle register port reset not served");
    check(cfg_rdata == BLOCK_ID, $sformatf("ID read %h after a one-cycle register port reset", cfg_rdata));
    repeat (4) begin
      cfg_step();
      check(cfg_ack === 1'b1 && cfg_rdata == BLOCK_ID,
            $sformatf("cfg_ack %b, cfg_rdata %h while cfg_req was held after a one-cycle register port reset", cfg_ack, cfg_rdata));
    end

    cfg_req = 1'b0;
    while (cfg_ack === 1'b1) cfg_step();
    cfg_reading = 0;
    cfg_busy = 0;
  endtask

  // Held leaf regions, skips across two inner loops, trip entries past the
  // fifteenth, a hit in a last iteration, arming between sparse entries and
  // the register address across a core reset.
  task automatic test_review();
    int captures;
    int episodes;
    int strong_ends;
    logic [31:0] value;
    start(100, 0, 0, 0);

    // second call to a held leaf
    invalidate();
    captures = int'(model.counter_low[REG_CAPTURES]);
    load(programs.repeat_call());
    run_program(10000);
    check(int'(model.counter_low[REG_CAPTURES]) == captures + 1 && model.free_lines() == 64 - 6 - 3,
          $sformatf("repeated call: %0d captures, %0d free lines", int'(model.counter_low[REG_CAPTURES]) - captures,
                    model.free_lines()));
    check_registers();

    // two skipped inner loops in one capture
    invalidate();
    captures = int'(model.counter_low[REG_CAPTURES]);
    load(programs.two_skips());
    run_program(20000);
    check(int'(model.counter_low[REG_CAPTURES]) == captures + 3, "the outer loop around two skipped inner loops was not held");
    check_registers();

    // Trip entries 4 to 18, learnt again after an invalidate, then 19 to 29.
    // The second pass finds each loop's entry confident at capture.
    invalidate();
    strong_ends = model.strong_ends;
    load(programs.trip_entries(0));
    run_program(60000);
    invalidate();
    load(code);
    run_program(60000);
    invalidate();
    load(programs.trip_entries(1));
    run_program(60000);
    check(model.strong_ends == strong_ends, "a trip-entry program ended replay on a forward branch");
    check_registers();

    // a hit in the last iteration of a confident loop of 130 trips
    invalidate();
    strong_ends = model.strong_ends;
    load(programs.late_hit());
    run_program(20000);
    check(model.strong_ends == strong_ends + 1, $sformatf("the 130-trip loop ended replay on %0d forward branches, not once",
                                                        model.strong_ends - strong_ends));
    check_registers();

    // One-line loops fed one predictor entry at a time and late, so that
    // cycles without a segment, and with an older entry at the queue head,
    // follow the arming. Each capture must still start at the third
    // iteration.
    invalidate();
    captures = int'(model.counter_low[REG_CAPTURES]);
    episodes = model.episode;
    start(100, 80, 0, 0);
    frontend.ahead_limit = 1;
    load(programs.one_line_loops());
    run_program(10000);
    start(100, 0, 0, 0);
    frontend.ahead_limit = 8;
    check(int'(model.counter_low[REG_CAPTURES]) == captures + 6 && model.episode == episodes + 6,
          $sformatf("six one-line loops fed one entry at a time gave %0d captures and %0d replays",
                    int'(model.counter_low[REG_CAPTURES]) - captures, model.episode - episodes));
    check_registers();

    address_after_acknowledge();
    cfg_read(8'h01, value);
    check(value == 32'h1, $sformatf("CTRL %h after the core reset", value));
  endtask

  // The requester may change the address once cfg_ack is up. A core reset
  // before cfg_req falls may make the read of ID again, and every acknowledge
  // of it must still give ID, the address held at the request.
  task automatic address_after_acknowledge();
    int waited = 0;
    load(empty_program());
    while (cfg_busy) cfg_step();
    cfg_busy = 1;
    cfg_step();
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = 8'h00;
    cfg_reading = 1;
    while (cfg_ack !== 1'b1 && waited < 3000) begin
      cfg_step();
      waited++;
    end
    check(cfg_ack === 1'b1 && cfg_rdata == BLOCK_ID, $sformatf("ID read %h before the core reset", cfg_rdata));
    cfg_addr = 8'h01;
    cfg_wdata = 32'h0;
    cfg_step();
    core_reset_pulse(6);
    while (core_reset) @(posedge core_clk);

    repeat (40) begin
      cfg_step();
      if (cfg_ack === 1'b1) check(cfg_rdata == BLOCK_ID, $sformatf("read of ID gave %h after the core reset, with the address changed after cfg_ack", cfg_rdata));
    end
    check(cfg_ack === 1'b1, "no cfg_ack 40 cycles after the core reset, with cfg_req held");
    cfg_req = 1'b0;
    while (cfg_ack === 1'b1) cfg_step();
    cfg_reading = 0;
    cfg_busy = 0;
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [7:0] unmapped[3] = '{8'h10, 8'h7F, 8'hFF};

    // reset values
    cfg_read(8'h00, value);
    cfg_read(8'h01, value);
    cfg_read(8'h02, value);
    check(value == 32'h00001000, $sformatf("STATUS %h after reset", value));
    for (int address = REG_INVAL; address <= REG_REDIRECTS; address++) cfg_read(8'(address), value);

    // read-only, write-only and unmapped addresses
    cfg_write(8'h00, 32'hFFFFFFFF);
    cfg_read(8'h00, value);
    cfg_write(8'h02, 32'hFFFFFFFF);
    cfg_read(8'h02, value);
    cfg_write(8'h03, 32'h00000000);
    cfg_read(8'h03, value);
    cfg_read(8'(REG_WEAK_EXITS), value);
    check(value == 32'h0, $sformatf("WEAK_EXITS %h after reset", value));
    cfg_write(8'(REG_WEAK_EXITS), 32'hDEADBEEF);
    foreach (unmapped[index]) begin
      cfg_write(unmapped[index], 32'hDEADBEEF);
      cfg_read(unmapped[index], value);
    end

    // counters and CTRL read back what was written
    for (int address = REG_HITS; address <= REG_REDIRECTS; address++) begin
      cfg_write(8'(address), 32'hA5A50000 + 32'(address));
      cfg_read(8'(address), value);
      cfg_write(8'(address), 32'h0);
      cfg_read(8'(address), value);
    end
    cfg_write(8'h01, 32'h0);
    cfg_read(8'h01, value);

    // ENABLE clear: no capture and no hit
    load(programs.single(3, 40));
    start(100, 0, 0, 0);
    run_program(5000);
    check(model.counter_low[REG_HITS] == 0, "model counted hits with capture disabled");
    check_registers(REG_REDIRECTS);

    // ENABLE set: capture, hits and a write that meets counter events. Only
    // REPLAY_LINES and REPLAY_UOPS meet theirs, since these programs have no
    // forward branch and so no weak end. A program with one would change the
    // reference trace, which the first release cannot write again.
    cfg_write(8'h01, 32'h1);
    cfg_read(8'h01, value);
    load(programs.single(2, 400, 48'h2000));
    fork
      run_program(20000);
      begin
        while (!(model.replaying() && cycle > model.replay_since + 40)) @(posedge core_clk);
        cfg_read(8'h02, value);
        check(value[1:0] == 2'd2 && value[4:2] == 3'd1, $sformatf("STATUS %h during replay", value));
        cfg_write(8'(REG_REPLAY_LINES), 32'h10000000);
        cfg_write(8'(REG_REPLAY_UOPS), 32'h20000000);
      end
    join
    check_registers(REG_REDIRECTS);
    cfg_read(8'h02, value);

    // INVAL: held bodies go, and the loop is captured again
    cfg_write(8'h03, 32'h1);
    cfg_read(8'h02, value);
    check(value == 32'h00001000, $sformatf("STATUS %h after INVAL", value));
    load(programs.single(2, 40, 48'h3000));
    run_program(10000);
    check_registers();

    // WEAK_EXITS has kept its write through three programs without weak ends
    check(model.counter_low[REG_WEAK_EXITS] == 32'hDEADBEEF, "model lost the WEAK_EXITS write");
    cfg_write(8'(REG_WEAK_EXITS), 32'hA5A5000A);
    cfg_read(8'(REG_WEAK_EXITS), value);
    cfg_write(8'(REG_WEAK_EXITS), 32'h0);
    cfg_read(8'(REG_WEAK_EXITS), value);
    cfg_write(8'h0B, 32'hDEADBEEF);
    cfg_read(8'h0B, value);
  endtask

  // MAIN

  initial begin
    longint limit_ns;

    random = new(longint'(seed) * 7919 + 17);
    programs = new();
    frontend = new(random);
    execute = new(random);
    model = new(eco);
    model.verbose = $test$plusargs("verbose");
    model.name = "model";
    ready_percent = 100;
    worst_hit = 0;
    replay_end_at = 0;
    ready_low_at = 0;
    max_failures = max_failures < 1 ? 1 : max_failures;
    code = empty_program();
    frontend.load(code);
    execute.load(code);

    // both domains in reset, released at arbitrary phases
    core_reset = 1;
    cfg_reset = 1;
    running = 1;
    #(period_ns * 8.37);
    core_rst_n = 1'b1;
    #(13.3);
    cfg_rst_n = 1'b1;
    while (core_reset) @(posedge core_clk);
    repeat (4) @(posedge cfg_clk);
    cycle = 0;

    case (test)
      "workload": test_workload();
      "nest": test_nest();
      "lanes": test_lanes();
      "backpressure": test_backpressure();
      "exits": test_exits(1'b0);
      "weak": test_exits(1'b1);
      "calls": test_calls();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "regs": test_regs();
      "inval": begin
        test_inval();
        test_review();
        test_stale_banks();
        if ($test$plusargs("line_view")) test_flush_writes();
      end
      "random": test_random();
      "capture": test_capture();
      default: fail($sformatf("unknown test %s", test));
    endcase

    if (hits_counted > 0) $display("FIGURE hit_to_replay_cycles %0d", worst_hit);
    $display("test %s: %0d cycles, %0d lines to rename, %0d mispredictions, %0d hits counted for latency, %0d waits with other invalid lanes",
             test, cycle, execute.lines, mispredicts_seen, hits_counted, invalid_lane_changes);
    $display("test %s: %0d ends by an exit check, %0d weak and %0d strong (since the last write or reset)",
             test, model.counter_low[REG_EXITS], model.counter_low[REG_WEAK_EXITS], model.strong_ends);
    $display("test %s: %0d lanes outside replay_mask checked against the array's banks", test, model.outside_checked);
    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

  // STALE BANKS
  // A capture that ends in a cycle that blocks it must write nothing to the
  // array. Such a write would go to the top leaf line, and would show only in
  // the lanes outside replay_mask of a later, shorter segment there. Line 63
  // first holds a leaf of eight micro-ops, an invalidate in the capture of a
  // loop of long segments then ends that capture, and a leaf of four
  // micro-ops in lanes 0 to 3 is then held at line 63 and replayed: its lanes
  // 4 to 7 must carry the first leaf's micro-op of lane 4.
  task automatic test_stale_banks();
    int episodes;
    int checked;
    bit fired = 0;
    longint begin_cycle;
    start(100, 0, 0, 0);

    invalidate();
    episodes = model.episode;
    load(programs.leaf_loop(48'hF000, 8));
    run_program(10000);
    check(model.episode > episodes && model.line_bank_known[63][7], "the leaf of eight micro-ops was not held at line 63");

    invalidate();
    load(programs.single(4, 20, 48'hF800));
    begin_cycle = cycle;
    while (!finished() && cycle < begin_cycle + 10000) begin
      @(posedge core_clk);
      if (!fired && !inval_request && !execute.wrong_path && model.capture == CAPTURE_FILL && model.last_written >= 1) begin
        inval_request = 1;
        fired = 1;
      end
    end
    run_program(10000);
    check(fired, "no invalidate during the capture of the loop of long segments");

    episodes = model.episode;
    checked = model.outside_checked;
    load(programs.leaf_loop(48'hE800, 4));
    run_program(10000);
    check(model.episode > episodes && model.line_mask[63] == 8'h0F && model.outside_checked > checked,
          $sformatf("the leaf of four micro-ops at line 63 was not replayed with its lanes 4 to 7 checked (mask %h)", model.line_mask[63]));
    check_registers();
  endtask

  // WRITES AT A FLUSH EDGE
  // An invalidate is transferred at the edge that ends the pairing cycle of
  // a capture's first segment, and later at that of its second, in a loop
  // of three lines whose middle line has a forward branch. Capture takes the
  // segment at that edge before G frees its lines: the new line gets its
  // line store, banks and line control, and at the second segment the first
  // line gets its link and successor word. The line view, which only a
  // bench built with it has, compares every write of that edge with the
  // model's line (run with +line_view).
  function automatic bit flush_pairing(segment_t segment);
    if (inval_request || execute.wrong_path) return 0;
    if (flush_step == 1) return model.capture == CAPTURE_ARMED && segment.pc == model.armed_pc;
    return model.capture == CAPTURE_FILL && model.capture_first >= 0 && model.last_written == model.capture_first &&
           segment.pc != model.capture_start;
  endfunction

  task automatic test_flush_writes();
    vlb_program loop = new();
    int first;
    int middle;
    int last;
    int episodes;
    check(line_reader != null, "the bench was built without the line view, so the writes at a flush edge cannot be compared");
    if (line_reader == null) return;

    loop.start_function(48'h9000);
    void'(loop.add(3));
    first = loop.add(8);
    middle = loop.add(6);
    last = loop.add(5);
    loop.set_inner(middle, 2, last, 1'b0);
    loop.blocks[middle].inner_mode = PREDICT_ORACLE;
    loop.set_backward(last, first, 20);
    loop.blocks[last].oracle_runs = 1000;
    void'(loop.add_end());

    start(100, 0, 0, 0);
    invalidate();
    episodes = model.episode;
    load(loop);
    for (int segment = 1; segment <= 2; segment++) begin
      int count = inval_count;
      flush_step = segment;
      flush_step_at = -1;
      while (inval_count == count && !finished()) @(negedge core_clk);
      flush_step = 0;
      check(inval_count > count && flush_step_at == cycle, $sformatf("no flush at the pairing cycle of segment %0d of a capture", segment));
      if (inval_count > count && flush_step_at == cycle) flush_writes_check(segment);
    end
    run_program(10000);
    check(model.episode > episodes, "the loop was not replayed after the flushed captures");
    check_registers();
  endtask

  function automatic void flush_writes_check(int segment);
    line_writes_t writes;
    line_state_t seen;
    line_state_t want;
    string differences = "";
    line_reader.writes(writes);
    $display("flush at segment %0d of a capture, cycle %0d: line %0d banks %b, successor word of line %0d, link of line %0d, last-held mark of line %0d",
             segment, cycle, writes.line, writes.banks, writes.result_line, writes.link_line, writes.last_line);
    check(writes.line >= 0, $sformatf("no line written at the flush at segment %0d of a capture", segment));
    check(segment == 1 || (writes.result_line >= 0 && writes.link_line >= 0),
          "no successor word or link of the first line written at the flush at the second segment of a capture");

    // new line
    if (writes.line >= 0) begin
      line_reader.read(writes.line, seen);
      want = flush_expected[writes.line];
      if ($isunknown(want.pc_word) || want.pc_word !== seen.pc_word) differences = {differences, $sformatf(" PC word %h, model %h;", seen.pc_word, want.pc_word)};
      foreach (seen.bank[bank]) begin
        if (!writes.banks[bank]) continue;
        if (!want.bank_known[bank] || want.bank[bank] !== seen.bank[bank]) differences = {differences, $sformatf(" bank %0d %h, model %h;", bank, seen.bank[bank], want.bank[bank])};
      end
      if (seen.next != want.next || seen.next_start != want.next_start) differences = {differences, $sformatf(" next %0d, model %0d;", seen.next, want.next)};
      if ({seen.end_mark, seen.call_mark, seen.return_mark, seen.last_held} != {want.end_mark, want.call_mark, want.return_mark, want.last_held}) begin
        differences = {differences, $sformatf(" end, call, return and last-held marks %b, model %b;", {seen.end_mark, seen.call_mark, seen.return_mark, seen.last_held},
                                              {want.end_mark, want.call_mark, want.return_mark, want.last_held})};
      end
      if (seen.check_mask !== want.check_mask || seen.check_taken !== want.check_taken) begin
        differences = {differences, $sformatf(" checked branches %b taken %b, model %b taken %b;", seen.check_mask, seen.check_taken, want.check_mask, want.check_taken)};
      end
      if (!trip_allowed(seen.trips[0], seen.confident[0], want)) differences = {differences, $sformatf(" trip copy %0d confident %0d, model %p;", seen.trips[0], seen.confident[0], want.trips)};
      check(differences == "", $sformatf("line %0d written at a flush edge:%s", writes.line, differences));
    end

    // successor word and link of the line before
    if (writes.result_line >= 0) begin
      line_reader.read(writes.result_line, seen);
      want = flush_expected[writes.result_line];
      check(want.successor_known && seen.successor === want.successor,
            $sformatf("successor word of line %0d written at a flush edge holds %h, model %s", writes.result_line, seen.successor,
                      want.successor_known ? $sformatf("%h", want.successor) : "unknown"));
    end
    if (writes.link_line >= 0) begin
      line_reader.read(writes.link_line, seen);
      want = flush_expected[writes.link_line];
      check(seen.next == want.next && seen.next_start == want.next_start,
            $sformatf("link of line %0d written at a flush edge is %0d, model %0d", writes.link_line, seen.next, want.next));
    end
    if (writes.last_line >= 0) begin
      line_reader.read(writes.last_line, seen);
      want = flush_expected[writes.last_line];
      check(seen.last_held == want.last_held, $sformatf("last-held mark of line %0d written at a flush edge, model %0d", writes.last_line, want.last_held));
    end
  endfunction

  function automatic bit trip_allowed(int trip, bit confident, line_state_t want);
    foreach (want.trips[index]) if (want.trips[index] == trip && want.confident[index] == confident) return 1;
    return 0;
  endfunction

  // ACCESS AT THE END OF A CORE RESET

  task automatic core_release_accesses();
    logic [31:0] value;
    check_registers();
    access_at_core_release(1'b1);
    cfg_read(8'h01, value);
    access_at_core_release(1'b0);
    inval_at_arming();
  endtask

  // With waiting set, a write of CTRL 0 is raised while the core domain is
  // in reset. Otherwise a read of CTRL is raised in the first core_clk cycle
  // after the reset ends.
  task automatic access_at_core_release(bit waiting);
    core_reset_request(waiting, 8'h01, 32'h0);
    if (!waiting) begin
      cfg_req = 1'b1;
      cfg_we = 1'b0;
      cfg_addr = 8'h01;
      cfg_reading = 1;
    end
    release_ack_check(waiting ? "write of CTRL held through a core reset" : "read of CTRL raised in the first cycle after a core reset");
    if (!waiting) check(cfg_rdata == 32'h1, $sformatf("CTRL read %h in the first cycle after the core reset", cfg_rdata));
    release_request_end();
    if (waiting) model.write(REG_CTRL, 32'h0, 0);
  endtask

  // An INVAL write held through a core reset is made at edge 32. The second
  // taken branch of a loop is transferred at the same edge, so that the loop
  // would be armed in the cycle of the invalidate, which must win. A first
  // pass without the write finds the edge of that transfer after the program
  // is loaded. The loop ahead, taken once, keeps the first detector entry,
  // because a loop learnt again into the entry it was armed in would drop a
  // stale arming by itself.
  task automatic inval_at_arming();
    vlb_program loops = new();
    int first;
    int last;
    int offset = 0;
    int edge_number;
    int seen;
    int arm_edge;

    loops.start_function(48'h7000);
    void'(loops.add(4));
    first = loops.add(8);
    last = loops.add(7);
    loops.set_backward(last, first, 2);
    loops.blocks[last].oracle_runs = 1000;
    first = loops.add(8);
    last = loops.add(7);
    loops.set_backward(last, first, 4);
    loops.blocks[last].oracle_runs = 1000;
    void'(loops.add_end());

    start(100, 0, 0, 0);
    frontend.ahead_limit = 8;
    frontend.decode_min = 3;
    frontend.decode_max = 3;
    execute.latency_min = 6;
    execute.latency_max = 6;
    for (int pass = 0; pass < 2; pass++) begin
      core_reset_request(pass == 1, 8'h03, 32'h1);
      edge_number = 0;
      seen = 0;
      arm_edge = -1;
      fork
        if (pass == 1) release_ack_check("INVAL write held through a core reset");
        begin
          while (pass == 1 && edge_number < 32 - offset) begin
            @(posedge core_clk);
            #(core_high_ns / 2.0);
            edge_number++;
          end
          load(loops);

          // fill transfers are seen in the middle of the cycle before their edge
          while (edge_number < 34) begin
            if (fill_valid === 1'b1 && fill_ready === 1'b1 && fill_pc == loops.blocks[last].pc) begin
              seen++;
              if (seen == 2) arm_edge = edge_number + 1;
            end
            @(posedge core_clk);
            #(core_high_ns / 2.0);
            edge_number++;
            if (pass == 1 && edge_number == 33) model.write(REG_INVAL, 32'h1, 0);
          end
        end
      join
      if (pass == 0) offset = arm_edge;
      release_request_end();
    end
    check(arm_edge == 32, $sformatf("the loop's second taken branch was transferred at edge %0d after the core reset, not with the INVAL write at 32", arm_edge));
    run_program(5000);
    check_registers();
  endtask

  // Raises a write of data to address while the core domain is in reset,
  // when write is set, and returns in the first cycle after the reset ends.
  task automatic core_reset_request(bit write, logic [7:0] address, logic [31:0] data);
    load(empty_program());
    while (cfg_busy) cfg_step();
    cfg_busy = 1;
    repeat (4) cfg_step();
    fork
      core_reset_pulse(write ? 30 : random.range(4, 9));
      if (write) begin
        wait (core_rst_n === 1'b0);
        cfg_step();
        cfg_req = 1'b1;
        cfg_we = 1'b1;
        cfg_addr = address;
        cfg_wdata = data;
      end
    join

    // The readies are sampled in the middle of each cycle, clear of the edges.
    do begin
      @(posedge core_clk);
      #(core_high_ns / 2.0);
    end while (res_ready !== 1'b1);
  endtask

  // From the first cycle after a core reset: the access is made at the 32nd
  // core_clk edge, and cfg_ack rises at the third cfg_clk edge after it.
  task automatic release_ack_check(string access);
    realtime access_edge;
    realtime ack_edge;
    int waited = 0;
    fork
      begin
        repeat (32) @(posedge core_clk);
        access_edge = $realtime;
      end
      begin
        while (cfg_ack !== 1'b1 && waited < 100) begin
          cfg_step();
          waited++;
        end
        ack_edge = $realtime - 1.0;
      end
    join
    if (debug) $display("debug %0d: core_clk edge 32 after the core reset at %0.3f ns, cfg_ack at %0.3f ns", cycle, access_edge, ack_edge);
    check(cfg_ack === 1'b1, $sformatf("no cfg_ack for the %s", access));
    check(ack_edge > access_edge + 4.0 * CFG_HALF_NS - 0.001 && ack_edge < access_edge + 6.0 * CFG_HALF_NS + 0.001,
          $sformatf("cfg_ack of the %s rose at %0.3f ns, not at the third cfg_clk edge after core_clk edge 32 of the release (%0.3f ns)",
                    access, ack_edge, access_edge));
  endtask

  task automatic release_request_end();
    cfg_req = 1'b0;
    while (cfg_ack === 1'b1) cfg_step();
    cfg_reading = 0;
    cfg_busy = 0;
  endtask

  `include "vlb_tb_capture.svh"

  // WATCHDOG

  initial begin
    #(400000.0);
    $display("BENCH FAIL watchdog: test %s still running at %0t", test, $time);
    $finish;
  end

endmodule
