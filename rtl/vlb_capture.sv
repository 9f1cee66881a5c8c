// Capture control: IDLE, FILL and ACTIVE, line allocation and hits.
module vlb_capture
  import vlb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic enable,

  // SEGMENT IN C1
  input  logic segment_valid,
  input  logic [LANES-1:0] segment_mask,
  input  pc_t segment_pc,
  input  logic [3*LANES-1:0] segment_kind,
  input  logic [3:0] segment_count,
  input  pred_entry_t head,
  input  logic head_valid,

  // DETECTOR
  input  logic held_match,
  input  logic held_complete,
  input  line_t held_first,
  input  line_t held_end,
  input  pc_t held_fall,
  input  count_t held_count,
  input  logic arm_valid,
  input  pc_t arm_target,
  input  logic [3:0] arm_index,
  input  pc_t arm_branch,
  output logic [3:0] armed_index,
  input  count_t armed_count,
  input  logic armed_replaced,
  output logic hold_valid,
  output line_t hold_first,
  output line_t hold_end,
  output logic hold_complete,
  output logic clear_held,
  output logic invalidate,

  // CALL TRACKER
  input  logic tracker_hit,
  input  line_t tracker_first,
  output logic record_valid,
  output pc_t record_pc,
  output line_t record_first,
  output logic drop_valid,
  output logic [LINE_BITS:0] drop_below,
  output logic tracker_clear,

  // TRIP PREDICTOR
  output logic [TRIP_TAG_BITS-1:0] lookup_tag,
  input  count_t lookup_trip,
  input  logic lookup_confident,
  output logic learn_valid,
  output line_t learn_first,
  output logic unlink,

  // REPLAY
  input  logic first_step_ends,
  input  logic replay_end,
  input  logic flush_now,
  input  logic flush_q,
  input  logic inval_pulse,
  input  logic inval_q,
  output logic hit,
  output line_t hit_first,
  output count_t hit_count,
  output logic active,
  output logic active_next,
  output logic inval_force,

  // ARRAY WRITES
  output logic line_write,
  output line_t write_line,
  output logic [LANES-1:0] bank_enable,
  output logic result_write,
  output line_t result_line,
  output logic [63:0] result_data,

  // LINE CONTROL WRITES
  output line_ctrl_t write_row,
  output logic link_valid,
  output line_t link_line,
  output line_t link_next,
  output logic link_start,
  output logic link_tentative,
  output logic tentative_keep,
  output logic tentative_drop,
  output logic last_valid,
  output line_t last_line,

  // STATUS AND EVENTS
  output logic [1:0] status_state,
  output logic [6:0] status_free,
  output logic ev_hit,
  output logic ev_capture
);

  localparam logic [2:0] PHASE_BODY = 3'd0;
  localparam logic [2:0] PHASE_CALLEE = 3'd1;
  localparam logic [2:0] PHASE_LEAF = 3'd2;
  localparam logic [2:0] PHASE_SKIP_LEAF = 3'd3;
  localparam logic [2:0] PHASE_SKIP_INNER = 3'd4;
  localparam logic [2:0] PHASE_FINISH = 3'd5;

  // STATE
  logic [1:0] state;
  logic [2:0] phase;
  logic armed;
  pc_t armed_start;
  pc_t armed_branch;
  logic armed_lost;
  line_t first_line;
  logic [6:0] body_used;
  logic [6:0] leaf_used;
  logic [6:0] start_body_used;
  logic [6:0] start_leaf_used;
  logic [6:0] callee_leaf_used;
  logic linked;                 // a line waits for its next pointer
  line_t linked_line;
  logic result_pending;
  line_t pending_line;
  logic [2*LANES-1:0] pending_codes;
  line_t last_body;
  logic after_end;
  logic end_taken;
  logic [COUNT_BITS-1:0] skip_count;
  pc_t callee_pc;
  pc_t inner_fall;
  line_t inner_end;
  logic inner_due;              // the next segment must start a held inner loop
  logic inval_pending;

  // SEGMENT CLASS
  logic [2:0] lane_kind [LANES];
  logic [LANES-1:0] lane_forward;
  logic [LANES-1:0] lane_backward;
  logic [LANES-1:0] lane_call;
  logic [LANES-1:0] lane_return;
  logic [LANES-1:0] lane_indirect;
  logic [2*LANES-1:0] codes;
  logic [LANES-1:0] check_mask;
  logic [LANES-1:0] check_taken;
  logic has_backward;
  logic has_call;
  logic has_return;
  logic has_indirect;
  logic loop_branch;
  logic loop_taken;
  logic start_match;
  logic fall_match;
  logic inner;
  logic nonleaf;
  logic free_none;
  logic free_short;
  logic [6:0] free_lines;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_kind[lane] = segment_kind[3*lane +: 3];
      lane_forward[lane] = segment_mask[lane] & (lane_kind[lane] == KIND_FORWARD);
      lane_backward[lane] = segment_mask[lane] & (lane_kind[lane] == KIND_BACKWARD);
      lane_call[lane] = segment_mask[lane] & (lane_kind[lane] == KIND_CALL);
      lane_return[lane] = segment_mask[lane] & (lane_kind[lane] == KIND_RETURN);
      lane_indirect[lane] = segment_mask[lane] & ((lane_kind[lane] == KIND_INDIRECT) | (lane_kind[lane] == KIND_RESERVED));
      if (!segment_mask[lane] || (lane_kind[lane] == KIND_NONE)) begin
        codes[2*lane +: 2] = CODE_NONE;
      end else if (lane_kind[lane] == KIND_FORWARD) begin
        codes[2*lane +: 2] = CODE_FORWARD;
      end else if (lane_kind[lane] == KIND_BACKWARD) begin
        codes[2*lane +: 2] = CODE_BACKWARD;
      end else begin
        codes[2*lane +: 2] = CODE_OTHER;
      end
    end
  end

  // CHECKED BRANCHES
  // The loop branch of the end line is left out, since replay decides it.
  assign check_mask = lane_forward | (lane_backward & {LANES{~loop_branch}});

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      check_taken[lane] = check_mask[lane] & head.ctr[2*lane+1];
    end
  end

  assign has_backward = |lane_backward;
  assign has_call = |lane_call;
  assign has_return = |lane_return;
  assign has_indirect = |lane_indirect;
  assign loop_branch = has_backward & head.bwd_valid & (head.bwd_pc == armed_branch);
  assign loop_taken = loop_branch & head.bwd_taken;
  assign start_match = segment_pc == armed_start;
  assign fall_match = segment_pc == inner_fall;
  assign inner = held_match & held_complete;
  assign nonleaf = held_match | has_backward | has_call | has_indirect;
  assign free_lines = 7'(LINES) - body_used - leaf_used;
  assign free_none = free_lines == '0;
  assign free_short = free_lines < 7'(CAPTURE_CLEAR_BELOW);

  // INVALIDATE
  // A register invalidate during replay forces the next issued line to end
  // replay, and the tables are cleared once replay is over.
  assign invalidate = inval_q | ((inval_pulse | inval_pending) & ~active);
  assign inval_force = inval_pending & active;

  always_ff @(posedge clk) begin
    if (rst) begin
      inval_pending <= 1'b0;
    end else if (!active) begin
      inval_pending <= 1'b0;
    end else if (inval_pulse) begin
      inval_pending <= 1'b1;
    end
  end

  // STEP DECISION
  logic step;
  logic blocked;
  logic hit_raw;
  logic start;
  logic array_clear;
  logic write_body;
  logic write_leaf;
  logic mark_end;
  logic mark_call;
  logic mark_return;
  logic mark_last;
  logic do_link;
  line_t do_link_line;
  line_t do_link_next;
  logic do_link_start;
  logic finish_full;
  logic finish_part;
  logic part_mark;
  line_t part_line;
  logic abort;
  logic free_callee;
  logic do_record;
  pc_t do_record_pc;
  line_t do_record_first;
  logic enter_inner;
  logic inner_due_next;
  logic disarm;
  logic [2:0] phase_next;
  logic linked_next;
  line_t linked_line_next;

  logic body_context;
  logic skip_step;
  logic can_link;
  line_t link_from;

  logic [6:0] body_base;
  logic [6:0] leaf_base;
  line_t new_body_line;
  line_t new_leaf_line;
  line_t new_line;

  assign blocked = ~enable | inval_pulse | inval_pending | invalidate;
  assign step = segment_valid & (state != STATE_ACTIVE);

  assign body_base = array_clear ? 7'd0 : body_used;
  assign leaf_base = array_clear ? 7'd0 : leaf_used;
  assign new_body_line = body_base[LINE_BITS-1:0];
  assign new_leaf_line = ~leaf_base[LINE_BITS-1:0];
  assign new_line = write_leaf ? new_leaf_line : new_body_line;

  // The segment after an inner loop is handled as a body segment linked
  // from the inner body's end line.
  assign body_context = (phase == PHASE_BODY) | ((phase == PHASE_SKIP_INNER) & fall_match & ~inner);
  assign skip_step = step & (state == STATE_FILL) & ~body_context & ((phase == PHASE_SKIP_LEAF) | (phase == PHASE_SKIP_INNER));
  assign can_link = (phase == PHASE_BODY) ? linked : 1'b1;
  assign link_from = (phase == PHASE_BODY) ? linked_line : inner_end;

  // IDLE: hit or capture start
  logic idle_step;
  logic unfit_start;

  assign idle_step = (state == STATE_IDLE) & step & ~blocked & head_valid;
  assign unfit_start = has_return | has_indirect | (has_backward & ~loop_branch);
  assign hit_raw = idle_step & held_match;
  assign start = idle_step & ~held_match & armed & start_match & ~unfit_start;
  assign disarm = idle_step & ~held_match & armed & start_match & unfit_start;
  assign array_clear = start & free_short;

  // FILL: one segment of the body, a leaf or a skip
  always_comb begin
    write_body = 1'b0;
    write_leaf = 1'b0;
    mark_end = 1'b0;
    mark_call = 1'b0;
    mark_return = 1'b0;
    mark_last = 1'b0;
    do_link = 1'b0;
    do_link_line = link_from;
    do_link_next = new_body_line;
    do_link_start = 1'b0;
    finish_full = 1'b0;
    finish_part = 1'b0;
    part_mark = 1'b0;
    part_line = last_body;
    abort = 1'b0;
    free_callee = 1'b0;
    do_record = 1'b0;
    do_record_pc = callee_pc;
    do_record_first = ~callee_leaf_used[LINE_BITS-1:0];
    enter_inner = 1'b0;
    inner_due_next = 1'b0;
    phase_next = phase;
    linked_next = linked;
    linked_line_next = linked_line;

    if (start) begin
      write_body = 1'b1;
      mark_end = loop_branch;
      mark_call = has_call;
      phase_next = has_call ? PHASE_CALLEE : PHASE_BODY;
      linked_next = 1'b1;
      linked_line_next = new_body_line;
    end else if (state == STATE_FILL) begin
      if (flush_q || blocked || armed_lost || (step && !head_valid)) begin
        abort = 1'b1;
      end else if (step && body_context) begin
        // BODY
        if (after_end) begin
          if (start_match || !end_taken) begin
            finish_full = 1'b1;
          end else begin
            abort = 1'b1;
          end
        end else if (start_match) begin
          abort = 1'b1;
        end else if (inner) begin
          if (can_link) begin
            do_link = 1'b1;
            do_link_next = held_first;
            do_link_start = 1'b1;
            enter_inner = 1'b1;
            phase_next = PHASE_SKIP_INNER;
            linked_next = 1'b1;
            linked_line_next = held_end;
          end else begin
            finish_part = 1'b1;
            part_mark = 1'b1;
          end
        end else if (inner_due) begin
          abort = 1'b1;
        end else if (free_none) begin
          finish_part = 1'b1;
          part_mark = 1'b1;
        end else if (has_backward) begin
          if (loop_branch) begin
            write_body = 1'b1;
            mark_end = 1'b1;
            phase_next = PHASE_BODY;
          end else if (head.bwd_valid && head.bwd_taken) begin
            // An inner loop may start inside this segment. The line is kept
            // only if its target, the next segment, starts a complete held body.
            write_body = 1'b1;
            inner_due_next = 1'b1;
            phase_next = PHASE_BODY;
          end else begin
            abort = 1'b1;
          end
        end else if (has_return || has_indirect) begin
          write_body = 1'b1;
          mark_last = 1'b1;
          phase_next = PHASE_FINISH;
        end else begin
          write_body = 1'b1;
          mark_call = has_call;
          phase_next = has_call ? PHASE_CALLEE : PHASE_BODY;
        end
        if (write_body) begin
          do_link = can_link;
          linked_next = 1'b1;
          linked_line_next = new_body_line;
        end
      end else if (step && start_match && (phase != PHASE_FINISH)) begin
        abort = 1'b1;
      end else if (step) begin
        case (phase)
          PHASE_CALLEE: begin
            if (nonleaf || (!tracker_hit && free_none)) begin
              finish_part = 1'b1;
              part_mark = 1'b1;
            end else if (tracker_hit) begin
              do_link = 1'b1;
              do_link_line = linked_line;
              do_link_next = tracker_first;
              phase_next = has_return ? PHASE_BODY : PHASE_SKIP_LEAF;
              linked_next = 1'b0;
            end else begin
              write_leaf = 1'b1;
              mark_return = has_return;
              do_link = 1'b1;
              do_link_line = linked_line;
              do_link_next = new_leaf_line;
              do_record = has_return;
              do_record_pc = segment_pc;
              do_record_first = new_leaf_line;
              phase_next = has_return ? PHASE_BODY : PHASE_LEAF;
              linked_next = ~has_return;
              linked_line_next = new_leaf_line;
            end
          end

          PHASE_LEAF: begin
            if (nonleaf || free_none) begin
              finish_part = 1'b1;
              part_mark = 1'b1;
              free_callee = 1'b1;
            end else begin
              write_leaf = 1'b1;
              mark_return = has_return;
              do_link = 1'b1;
              do_link_line = linked_line;
              do_link_next = new_leaf_line;
              do_record = has_return;
              phase_next = has_return ? PHASE_BODY : PHASE_LEAF;
              linked_next = ~has_return;
              linked_line_next = new_leaf_line;
            end
          end

          PHASE_SKIP_LEAF: begin
            if (nonleaf) begin
              finish_part = 1'b1;
              part_mark = 1'b1;
            end else if (has_return) begin
              phase_next = PHASE_BODY;
            end
          end

          PHASE_SKIP_INNER: begin
            if (fall_match) begin
              // another held inner loop follows at once
              do_link = 1'b1;
              do_link_line = inner_end;
              do_link_next = held_first;
              do_link_start = 1'b1;
              enter_inner = 1'b1;
              linked_next = 1'b1;
              linked_line_next = held_end;
            end else if (loop_branch) begin
              abort = 1'b1;
            end
          end

          default: begin
            // FINISH: the line before already carries its last-held mark
            finish_part = 1'b1;
          end
        endcase
      end

      // A long skip means the inner loop or the callee never came back.
      if (skip_step && (skip_count == '1) && !finish_part && !abort) begin
        abort = 1'b1;
        do_link = 1'b0;
        enter_inner = 1'b0;
      end

      // A part-held body must keep at least one line to replay.
      if (part_mark && (part_line == first_line)) begin
        finish_part = 1'b0;
        part_mark = 1'b0;
        abort = 1'b1;
      end
    end
  end

  // HITS
  assign hit = (hit_raw | (finish_full & end_taken & head_valid)) & ~first_step_ends;
  assign hit_first = (state == STATE_IDLE) ? held_first : first_line;
  assign hit_count = (state == STATE_IDLE) ? held_count : armed_count;

  // CAPTURE STATE
  // A flush during FILL keeps the state one more cycle, so that the
  // registered flush frees the lines written so far.
  logic capture_ends;
  logic [1:0] state_next;

  assign capture_ends = finish_full | finish_part | abort;

  always_comb begin
    if (state == STATE_ACTIVE) begin
      state_next = (flush_now || replay_end) ? STATE_IDLE : STATE_ACTIVE;
    end else if (hit && !flush_now) begin
      state_next = STATE_ACTIVE;
    end else if (state == STATE_IDLE) begin
      state_next = start ? STATE_FILL : STATE_IDLE;
    end else if (flush_now) begin
      state_next = STATE_FILL;
    end else begin
      state_next = capture_ends ? STATE_IDLE : STATE_FILL;
    end
  end

  assign active_next = state_next == STATE_ACTIVE;

  logic arm_load;
  assign arm_load = (state == STATE_IDLE) & arm_valid & enable & ~invalidate & ~hit_raw & ~start;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      phase <= PHASE_BODY;
      armed <= 1'b0;
      body_used <= '0;
      leaf_used <= '0;
      linked <= 1'b0;
      result_pending <= 1'b0;
      after_end <= 1'b0;
      inner_due <= 1'b0;
      skip_count <= '0;
      armed_lost <= 1'b0;
    end else begin
      armed_lost <= armed_replaced;
      state <= state_next;
      phase <= phase_next;
      linked <= linked_next;

      if (write_body) begin
        after_end <= mark_end;
      end else if (start || capture_ends) begin
        after_end <= 1'b0;
      end

      if (capture_ends) begin
        inner_due <= 1'b0;
      end else if (step) begin
        inner_due <= inner_due_next;
      end

      // A cycle without a segment keeps the count: only segments break a run of skips.
      if (skip_step && !capture_ends) begin
        skip_count <= skip_count + 1'b1;
      end else if (step || capture_ends || (state != STATE_FILL)) begin
        skip_count <= '0;
      end

      if (arm_load) begin
        armed <= 1'b1;
      end else if (invalidate || armed_replaced || start || hit_raw || disarm) begin
        armed <= 1'b0;
      end

      if (invalidate) begin
        body_used <= '0;
        leaf_used <= '0;
      end else if (abort) begin
        body_used <= start_body_used;
        leaf_used <= start_leaf_used;
      end else begin
        if (write_body) begin
          body_used <= body_base + 7'd1;
        end
        if (free_callee) begin
          leaf_used <= callee_leaf_used;
        end else if (write_leaf) begin
          leaf_used <= leaf_base + 7'd1;
        end else if (array_clear) begin
          leaf_used <= '0;
        end
      end

      if (write_body || write_leaf) begin
        result_pending <= 1'b1;
      end else if (step || capture_ends || invalidate) begin
        result_pending <= 1'b0;
      end
    end
  end

  // CAPTURE REGISTERS
  always_ff @(posedge clk) begin
    if (arm_load) begin
      armed_start <= arm_target;
      armed_index <= arm_index;
      armed_branch <= arm_branch;
    end
    if (start) begin
      first_line <= new_body_line;
      start_body_used <= body_base;
      start_leaf_used <= leaf_base;
    end
    if (write_body) begin
      last_body <= new_body_line;
      end_taken <= loop_taken;
    end
    if (write_body || write_leaf) begin
      pending_line <= new_line;
      pending_codes <= codes;
    end
    if (write_leaf && (phase == PHASE_CALLEE)) begin
      callee_pc <= segment_pc;
      callee_leaf_used <= leaf_used;
    end
    if (enter_inner) begin
      inner_fall <= held_fall;
      inner_end <= held_end;
    end
    linked_line <= linked_line_next;
  end

  // ARRAY WRITES
  assign line_write = write_body | write_leaf;
  assign write_line = new_line;

  always_comb begin
    for (int bank = 0; bank < LANES; bank++) begin
      bank_enable[bank] = line_write & (segment_count > 4'(bank));
    end
  end

  assign result_write = result_pending & step & (state == STATE_FILL) & ~abort;
  assign result_line = pending_line;
  assign result_data = {pending_codes, segment_pc};

  // LINE CONTROL WRITES
  always_comb begin
    write_row = '0;
    write_row.end_mark = mark_end;
    write_row.call_mark = mark_call;
    write_row.return_mark = mark_return;
    write_row.last_held = mark_last;
    write_row.check_mask = check_mask;
    write_row.check_taken = check_taken;
    write_row.trip = start ? lookup_trip : '0;
    write_row.confident = start & lookup_confident;
  end

  assign link_valid = do_link;
  assign link_line = do_link_line;
  assign link_next = do_link_next;
  assign link_start = do_link_start;

  // The continuation that a skipped inner loop's end line gets points into
  // this capture's lines. It stays tentative until the body is held, and a
  // capture that ends without holding clears it, so that no held body leads
  // into lines that no held body owns.
  assign link_tentative = do_link & (phase == PHASE_SKIP_INNER) & write_body;
  assign tentative_keep = hold_valid;
  assign tentative_drop = capture_ends & ~hold_valid;
  assign last_valid = part_mark;
  assign last_line = part_line;

  // DETECTOR, TRACKER AND TRIP PREDICTOR
  // Nothing is held, recorded or learnt in a cycle that a flush or an
  // invalidate also claims.
  logic hold_allowed;

  assign hold_allowed = ~flush_now & ~inval_pulse & ~invalidate & ~armed_replaced;
  assign hold_valid = (finish_full | finish_part) & hold_allowed;
  assign hold_first = first_line;
  assign hold_end = last_body;
  assign hold_complete = finish_full;
  assign clear_held = array_clear;

  assign record_valid = do_record & ~flush_now;
  assign record_pc = do_record_pc;
  assign record_first = do_record_first;
  assign drop_valid = abort;
  assign drop_below = 7'(LINES) - start_leaf_used;
  assign tracker_clear = array_clear | invalidate;

  assign lookup_tag = armed_branch[TRIP_TAG_LOW +: TRIP_TAG_BITS];
  assign learn_valid = finish_full & hold_allowed;
  assign learn_first = first_line;
  assign unlink = array_clear | invalidate;

  // STATUS AND EVENTS
  assign active = state == STATE_ACTIVE;
  assign status_state = state;
  assign status_free = free_lines;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_hit <= 1'b0;
      ev_capture <= 1'b0;
    end else begin
      ev_hit <= hit & ~flush_now & ~active;
      ev_capture <= hold_valid;
    end
  end

endmodule
