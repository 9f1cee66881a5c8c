// Replay pointer: line order, pointer stack, exit decisions and redirects.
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
  output logic train_valid,
  output logic train_taken,
  output logic queue_clear,
  output logic queue_block,

  // EXIT TERM
  input  logic exit,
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
  output logic ev_exit
);

  // POINTER STATE
  line_t current;
  logic [LINES-1:0] current_onehot;
  logic running;
  logic entering;           // current line starts an inner body whose level is not pushed yet
  line_t return_line [STACK_ENTRIES];
  logic [STACK_ENTRIES-1:0] return_valid;

  // READ STAGE STATE
  logic [1:0] read_kind;
  logic read_ends;
  logic read_counts_exit;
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
  logic [2:0] depth_after_push;

  logic take_row_next;
  logic take_return;
  logic stop_handback;
  logic stop_exit;
  logic path_difference;
  logic push_return;
  logic pop_return;
  logic level_loop;
  logic level_exit;

  logic end_without_branch;
  logic check_fail;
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
    return_onehot[return_line[0]] = 1'b1;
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
  assign depth_after_push = hit_mode ? 3'd1 : depth + {2'b0, entering};

  // NEXT LINE
  always_comb begin
    take_row_next = 1'b0;
    take_return = 1'b0;
    stop_handback = 1'b0;
    stop_exit = 1'b0;
    path_difference = 1'b0;
    push_return = 1'b0;
    pop_return = 1'b0;
    level_loop = 1'b0;
    level_exit = 1'b0;

    if (row.last_held) begin
      stop_handback = 1'b1;
    end else if (row.call_mark) begin
      if (return_valid[STACK_ENTRIES-1] || !row.next_valid) begin
        stop_handback = 1'b1;
      end else begin
        push_return = 1'b1;
        take_row_next = 1'b1;
      end
    end else if (row.return_mark) begin
      if (!return_valid[0]) begin
        stop_handback = 1'b1;
      end else begin
        pop_return = 1'b1;
        take_return = 1'b1;
      end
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
      if (!row.next_valid || (row.next_start && (depth_after_push == 3'(NEST_LEVELS)))) begin
        stop_handback = 1'b1;
      end else begin
        take_row_next = 1'b1;
      end
    end
  end

  // EXIT CHECKS AT ISSUE
  assign end_without_branch = row.end_mark & ~head.bwd_valid;
  assign check_fail = active & (exit | end_without_branch | inval_force);
  assign keep_going_redirect = active & keep_going & ~check_fail;
  assign stop = stop_handback | stop_exit | check_fail;
  assign first_step_ends = hit_mode & stop;

  // ISSUE
  assign issue = active & running & head_valid & credit_ok & ~flush_q;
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
      next_line = return_line[0];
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

  // POINTER STACK
  always_ff @(posedge clk) begin
    if (rst || flush_now) begin
      return_valid <= '0;
    end else if (hit) begin
      return_valid <= {{(STACK_ENTRIES-1){1'b0}}, push_return};
    end else if (issue && !stop && push_return) begin
      return_valid <= {return_valid[STACK_ENTRIES-2:0], 1'b1};
    end else if (issue && !stop && pop_return) begin
      return_valid <= {1'b0, return_valid[STACK_ENTRIES-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if ((hit || (issue && !stop)) && push_return) begin
      return_line[0] <= base_line + 1'b1;
      for (int i = 1; i < STACK_ENTRIES; i++) begin
        return_line[i] <= return_line[i-1];
      end
    end else if (issue && !stop && pop_return) begin
      for (int i = 0; i < STACK_ENTRIES - 1; i++) begin
        return_line[i] <= return_line[i+1];
      end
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

  // DETECTOR OUTCOME
  // A line that is not sent does not train, since its entry comes again
  // after the redirect.
  assign train_valid = issue & ~check_fail & ~end_now;
  assign train_taken = (issue & row.end_mark) ? replay_taken : head.bwd_taken;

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
      read_counts_exit <= exit | end_without_branch;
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
    read_alternate_pc <= replay_taken ? head.target : head.next_pc;
  end

  // READ STAGE OUTCOME
  assign read_live = read_valid & ~flush_q;
  assign read_pc_fail = read_live & ~pc_match;
  assign end_now = read_live & (read_pc_fail | read_ends);
  assign redirect_now = read_live & (read_pc_fail | (read_kind != REDIRECT_NONE));
  assign issue_killed = issue & end_now;
  assign ev_exit = read_live & (read_pc_fail | read_counts_exit);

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
      end else if (redirect_now) begin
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
  assign queue_clear = issue_clear | redirect;
  assign queue_block = block | redirect;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(hit && active)) else $error("hit while replaying");
      assert (!(issue && !stop && entering && !level_exit && (depth == 3'(NEST_LEVELS)))) else $error("nest push on a full stack");
      assert ($onehot0(current_onehot) || !active) else $error("current line is not one-hot");
    end
  end

endmodule
