// Replay pointer: line order, return register, exit decisions and redirects.
module vlb_replay_ptr
  import vlb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // REPLAY STATE
  input  logic active,
  input  logic hit,
  input  line_t hit_first,
  input  count_t hit_count,
  input  logic inval_force,
  input  logic flush_now,
  input  logic flush_q,
  output logic first_step_ends,
  output logic replay_end,

  // LINE CONTROL
  output logic [LINES-1:0] read_select,
  input  line_ctrl_t row,

  // PREDICTOR QUEUE
  input  pred_entry_t head,
  input  logic head_valid,
  output logic issue,
  output logic queue_clear,

  // DETECTOR TRAINING IN C3
  output logic train_valid,
  output pred_entry_t train_entry,
  output logic train_taken,

  // EXIT TERM
  input  logic exit,
  input  logic exit_weak,
  input  logic keep_going,

  // NEST STACK
  input  nest_level_t top,
  input  logic [2:0] depth,
  output logic nest_clear,
  output logic nest_load,
  output logic nest_push,
  output logic nest_pop,
  output logic nest_loop_back,
  output nest_level_t nest_level,

  // MACRO READ
  output logic rd_en,
  output line_t rd_addr,

  // READ STAGE
  input  logic credit_ok,
  input  logic pc_match,
  input  pc_t successor_pc,
  output logic read_valid,
  output logic read_keep,
  output logic read_end_line,
  output logic read_taken,
  output pc_t read_entry_pc,
  output logic issue_killed,

  // FRONT END
  output logic pred_hold,
  output logic pred_redirect,
  output pc_t pred_redirect_pc,
  output logic ev_exit,
  output logic ev_weak_exit
);

  // POINTER STATE
  line_t current;
  logic [LINES-1:0] current_onehot;
  logic running;
  logic entering;           // current line starts an inner body whose level is not pushed yet
  line_t return_line;

  // READ STAGE STATE
  logic [1:0] read_kind;
  logic read_ends;
  logic read_counts_exit;
  logic read_counts_weak;
  logic read_bwd_valid;
  logic read_bwd_taken;
  pc_t read_bwd_pc;
  pc_t read_target;
  pc_t read_next_pc;
  pc_t read_alternate_pc;

  logic hold;
  logic redirect;
  logic block;

  logic hit_mode;
  logic [LINES-1:0] first_onehot;
  logic [LINES-1:0] top_onehot;
  logic [LINES-1:0] return_onehot;
  logic [LINES-1:0] row_next_onehot;
  line_t base_line;

  logic level_confident;
  logic level_last;
  logic predictor_taken;
  logic replay_taken;
  logic exit_empties;
  logic nest_full;

  logic take_row_next;
  logic take_return;
  logic stop_handback;
  logic stop_exit;
  logic path_difference;
  logic push_return;
  logic level_loop;
  logic level_exit;

  logic end_without_branch;
  logic check_fail;
  logic entry_fail;
  logic keep_going_redirect;
  logic stop;
  logic load_pointer;

  line_t loop_line;
  logic [LINES-1:0] loop_onehot;
  line_t next_line;
  logic [LINES-1:0] next_onehot;
  count_t level_count;
  count_t level_count_base;

  logic [1:0] issue_kind;
  logic issue_clear;
  logic read_live;
  logic read_pc_fail;
  logic end_now;
  logic redirect_now;
  pc_t redirect_target;
  logic read_clock;
  logic redirect_clock;

  assign hit_mode = ~active;

  // DECODES
  always_comb begin
    first_onehot = '0;
    first_onehot[hit_first] = 1'b1;
    top_onehot = '0;
    top_onehot[top.start] = 1'b1;
    return_onehot = '0;
    return_onehot[return_line] = 1'b1;
    row_next_onehot = '0;
    row_next_onehot[row.next] = 1'b1;
  end

  // LINE CONTROL READ
  // Before a hit the row of the body's first line is read, so that the
  // pointer holds the line after the hit segment in the next cycle.
  assign read_select = active ? current_onehot : first_onehot;
  assign base_line = active ? current : hit_first;

  // LEVEL OF THE CURRENT LINE
  // The hit segment came from decode with the predictor's direction, so the
  // step after it follows the predictor.
  assign level_confident = ~hit_mode & (entering ? row.confident : top.confident);
  assign level_last = entering ? (row.trip[COUNT_BITS-1:1] == '0) : top.last;
  assign predictor_taken = head.bwd_valid & head.bwd_taken;
  assign replay_taken = level_confident ? ~level_last : predictor_taken;
  assign exit_empties = hit_mode | (~entering & (depth == 3'd1));
  assign nest_full = entering & (depth == 3'(NEST_LEVELS));

  // NEXT LINE
  always_comb begin
    take_row_next = 1'b0;
    take_return = 1'b0;
    stop_handback = 1'b0;
    stop_exit = 1'b0;
    path_difference = 1'b0;
    push_return = 1'b0;
    level_loop = 1'b0;
    level_exit = 1'b0;

    if (row.last_held) begin
      stop_handback = 1'b1;
    end else if (row.call_mark) begin
      push_return = 1'b1;
      take_row_next = 1'b1;
    end else if (row.return_mark) begin
      take_return = 1'b1;
    end else if (row.end_mark) begin
      if (replay_taken) begin
        level_loop = 1'b1;
        path_difference = level_confident & ~predictor_taken;
      end else begin
        level_exit = 1'b1;
        if (exit_empties || !row.next_valid) begin
          stop_exit = 1'b1;
        end else begin
          take_row_next = 1'b1;
          path_difference = level_confident & predictor_taken;
        end
      end
    end else begin
      take_row_next = 1'b1;
    end
  end

  // EXIT CHECKS AT ISSUE
  // A register invalidate and an inner loop that finds the nest stack full
  // end replay before the line, as a failed check does.
  assign end_without_branch = row.end_mark & ~head.bwd_valid;
  assign entry_fail = exit | end_without_branch;
  assign check_fail = active & (entry_fail | inval_force | nest_full);
  assign keep_going_redirect = active & keep_going & ~check_fail;
  assign stop = stop_handback | stop_exit | check_fail;
  assign first_step_ends = hit_mode & stop;

  // ISSUE
  assign issue = active & running & ~block & head_valid & credit_ok & ~flush_q;
  assign load_pointer = hit | issue;
  assign rd_en = issue;
  assign rd_addr = current;

  always_comb begin
    if (hit_mode) begin
      loop_line = hit_first;
      loop_onehot = first_onehot;
    end else if (entering) begin
      loop_line = current;
      loop_onehot = current_onehot;
    end else begin
      loop_line = top.start;
      loop_onehot = top_onehot;
    end

    if (take_row_next) begin
      next_line = row.next;
      next_onehot = row_next_onehot;
    end else if (take_return) begin
      next_line = return_line;
      next_onehot = return_onehot;
    end else begin
      next_line = loop_line;
      next_onehot = loop_onehot;
    end
  end

  always_ff @(posedge clk) begin
    if (load_pointer) begin
      current <= next_line;
      current_onehot <= next_onehot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush_now || end_now) begin
      running <= 1'b0;
      entering <= 1'b0;
    end else if (hit) begin
      running <= 1'b1;
      entering <= take_row_next & row.next_start;
    end else if (issue) begin
      running <= ~stop;
      entering <= take_row_next & row.next_start;
    end
  end

  // RETURN REGISTER
  // A leaf region holds no call, so one return line is enough.
  always_ff @(posedge clk) begin
    if ((hit || (issue && !stop)) && push_return) begin
      return_line <= base_line + 1'b1;
    end
  end

  // NEST COMMANDS
  assign level_count_base = hit_mode ? hit_count : '0;
  assign level_count = (level_loop && (level_count_base != 8'hff)) ? level_count_base + 8'd1 : level_count_base;

  always_comb begin
    nest_level.start = base_line;
    nest_level.count = level_count;
    nest_level.trip = row.trip;
    nest_level.confident = row.confident;
    nest_level.last = ({1'b0, level_count} + 9'd1) >= {1'b0, row.trip};
  end

  assign nest_clear = flush_now | replay_end;
  assign nest_load = hit;
  assign nest_push = issue & ~stop & entering & ~level_exit;
  assign nest_pop = issue & ~stop & ~entering & level_exit;
  assign nest_loop_back = issue & ~stop & ~entering & level_loop;

  // READ STAGE
  always_comb begin
    if (check_fail) begin
      issue_kind = REDIRECT_ENTRY;
    end else if (stop_handback) begin
      issue_kind = REDIRECT_SUCCESSOR;
    end else if (stop_exit || path_difference) begin
      issue_kind = REDIRECT_ALTERNATE;
    end else if (keep_going_redirect) begin
      issue_kind = REDIRECT_SUCCESSOR;
    end else begin
      issue_kind = REDIRECT_NONE;
    end
  end

  assign issue_clear = issue & ~stop & (path_difference | keep_going_redirect) & ~end_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue & ~end_now & ~flush_now;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_keep <= ~check_fail;
      read_kind <= issue_kind;
      read_ends <= stop;
      read_counts_exit <= entry_fail;
      read_counts_weak <= exit_weak;
      read_end_line <= row.end_mark;
      read_taken <= replay_taken;
    end
  end

  vlb_clock_gate u_read_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gclk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_entry_pc <= head.pc;
    read_bwd_valid <= head.bwd_valid;
    read_bwd_taken <= head.bwd_taken;
    read_bwd_pc <= head.bwd_pc;
    read_target <= head.target;
    read_next_pc <= head.next_pc;
  end

  assign read_alternate_pc = read_taken ? read_target : read_next_pc;

  // READ STAGE OUTCOME
  assign read_live = read_valid & ~flush_q;
  assign read_pc_fail = read_live & ~pc_match;
  assign end_now = read_live & (read_pc_fail | read_ends);
  assign redirect_now = read_live & (read_pc_fail | (read_kind != REDIRECT_NONE));
  assign issue_killed = issue & end_now;
  assign ev_exit = read_live & (read_pc_fail | read_counts_exit);
  assign ev_weak_exit = read_live & ~read_pc_fail & read_counts_weak;

  // DETECTOR OUTCOME
  // Only a line that is sent trains, since the entry of any other comes
  // again after the redirect. An end line trains with replay's direction.
  assign train_valid = read_live & read_keep & pc_match;
  assign train_taken = read_end_line ? read_taken : read_bwd_taken;

  always_comb begin
    train_entry = '0;
    train_entry.pc = read_entry_pc;
    train_entry.bwd_valid = read_bwd_valid;
    train_entry.bwd_pc = read_bwd_pc;
    train_entry.target = read_target;
    train_entry.next_pc = read_next_pc;
  end

  always_comb begin
    if (read_pc_fail || (read_kind == REDIRECT_ENTRY)) begin
      redirect_target = read_entry_pc;
    end else if (read_kind == REDIRECT_SUCCESSOR) begin
      redirect_target = successor_pc;
    end else begin
      redirect_target = read_alternate_pc;
    end
  end

  // FRONT END
  always_ff @(posedge clk) begin
    if (rst || flush_now) begin
      hold <= 1'b0;
      redirect <= 1'b0;
      block <= 1'b0;
    end else begin
      redirect <= redirect_now;
      if (hit) begin
        hold <= 1'b1;
      end else if (redirect_now && end_now) begin
        hold <= 1'b0;
      end
      if (end_now || replay_end) begin
        block <= 1'b0;
      end else if (issue_clear) begin
        block <= 1'b1;
      end else if (redirect) begin
        block <= 1'b0;
      end
    end
  end

  vlb_clock_gate u_redirect_gate (
    .clk(clk),
    .enable(redirect_now),
    .test_enable(scan_en),
    .gclk(redirect_clock)
  );

  always_ff @(posedge redirect_clock) begin
    pred_redirect_pc <= redirect_target;
  end

  assign pred_hold = hold;
  assign pred_redirect = redirect;
  assign replay_end = redirect & ~hold;
  // Every redirect empties the predictor queue at its own edge. After a path
  // difference the pointer waits for that, so that the next line pairs with
  // the first entry of the new path.
  assign queue_clear = redirect;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(hit && active)) else $error("hit while replaying");
      assert (!(nest_push && (depth == 3'(NEST_LEVELS)))) else $error("nest push on a full stack");
      assert ($onehot0(current_onehot) || !active) else $error("current line is not one-hot");
    end
  end

endmodule
