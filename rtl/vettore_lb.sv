// Vettore-LB loop replay buffer between decode and rename.
module vettore_lb
  import vlb_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic cfg_clk,
  input  logic cfg_rst_n,

  // FILL FROM DECODE
  input  logic fill_valid,
  output logic fill_ready,
  input  logic [7:0] fill_mask,
  input  logic [511:0] fill_uop,
  input  logic [47:0] fill_pc,
  input  logic [23:0] fill_kind,

  // REPLAY TO RENAME
  output logic replay_valid,
  input  logic replay_ready,
  output logic [7:0] replay_mask,
  output logic [511:0] replay_uop,

  // FETCH AND PREDICTOR
  input  logic pred_valid,
  output logic pred_ready,
  input  logic [47:0] pred_pc,
  input  logic pred_bwd_valid,
  input  logic pred_bwd_taken,
  input  logic [47:0] pred_bwd_pc,
  input  logic [47:0] pred_target,
  input  logic [47:0] pred_bwd_next_pc,
  input  logic [15:0] pred_ctr,
  output logic pred_hold,
  output logic pred_redirect,
  output logic [47:0] pred_redirect_pc,
  input  logic pred_inval_valid,
  output logic pred_inval_ready,

  // BRANCH RESOLUTION
  input  logic res_valid,
  output logic res_ready,
  input  logic [47:0] res_pc,
  input  logic res_taken,
  input  logic res_mispredict,

  // REGISTER PORT
  input  logic cfg_req,
  input  logic cfg_we,
  input  logic [7:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  // SCAN AND TEST
  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESETS
  // Test mode takes each reset straight from its pin.
  logic core_rst_n_sync;
  logic cfg_rst_n_sync;
  logic rst;
  logic cfg_rst;

  vlb_sync #(.WIDTH(1)) u_core_rst_sync (
    .clk(core_clk),
    .d(core_rst_n),
    .q(core_rst_n_sync)
  );

  vlb_sync #(.WIDTH(1)) u_cfg_rst_sync (
    .clk(cfg_clk),
    .d(cfg_rst_n),
    .q(cfg_rst_n_sync)
  );

  assign rst = test_mode ? ~core_rst_n : ~core_rst_n_sync;
  assign cfg_rst = test_mode ? ~cfg_rst_n : ~cfg_rst_n_sync;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // WIRES
  logic active;
  logic active_next;
  logic hit;
  line_t hit_first;
  count_t hit_count;
  logic first_step_ends;
  logic replay_end;
  logic inval_force;

  logic [LANES-1:0] segment_mask;
  logic [LANES*UOP_WIDTH-1:0] segment_uop;
  pc_t segment_pc;
  logic [3*LANES-1:0] segment_kind;
  logic [LANES*UOP_WIDTH-1:0] segment_packed;
  logic [3:0] segment_count;

  pred_entry_t push_entry;
  pred_entry_t head;
  logic head_valid;
  logic queue_ready;
  logic [1:0] queue_fill_next;
  logic queue_clear;

  logic held_match;
  logic held_complete;
  line_t held_first;
  line_t held_end;
  pc_t held_fall;
  count_t held_count;
  logic arm_valid;
  pc_t arm_target;
  logic [3:0] arm_index;
  pc_t arm_branch;
  logic [3:0] armed_index;
  count_t armed_count;
  logic armed_replaced;
  logic hold_valid;
  line_t hold_first;
  line_t hold_end;
  logic hold_complete;
  logic clear_held;
  logic invalidate;
  logic train_valid;
  pred_entry_t train_entry;
  logic train_taken;
  logic read_train_valid;
  pred_entry_t read_train_entry;
  logic read_train_taken;

  logic tracker_hit;
  line_t tracker_first;
  logic record_valid;
  pc_t record_pc;
  line_t record_first;
  logic drop_valid;
  logic [LINE_BITS:0] drop_below;
  logic tracker_clear;

  logic [TRIP_TAG_BITS-1:0] lookup_tag;
  count_t lookup_trip;
  logic lookup_confident;
  logic learn_valid;
  line_t learn_first;
  logic unlink;
  logic refresh_valid;
  line_t refresh_line;
  count_t refresh_trip;
  logic refresh_confident;

  logic line_write;
  line_t write_line;
  logic [LANES-1:0] bank_enable;
  logic result_write;
  line_t result_line;
  logic [63:0] result_data;
  line_ctrl_t write_row;
  logic link_valid;
  line_t link_line;
  line_t link_next;
  logic link_start;
  logic link_tentative;
  logic tentative_keep;
  logic tentative_drop;
  logic last_valid;
  line_t last_line;
  logic [LINES-1:0] read_select;
  line_ctrl_t row;

  nest_level_t nest_top;
  logic [2:0] nest_depth;
  logic nest_clear;
  logic nest_load;
  logic nest_push;
  logic nest_pop;
  logic nest_loop_back;
  nest_level_t nest_level;

  logic exit;
  logic keep_going;

  logic rd_en;
  line_t rd_addr;
  logic [LANES*UOP_WIDTH-1:0] bank_data;
  logic [63:0] pc_word;
  logic [63:0] result_word;

  logic issue;
  logic issue_killed;
  logic read_valid;
  logic read_keep;
  logic read_end_line;
  logic read_taken;
  pc_t read_entry_pc;
  logic pc_match;
  logic credit_ok;
  logic credit_ok_next;

  logic pred_hold_q;
  logic pred_redirect_q;
  logic replay_valid_q;

  logic ctrl_enable;
  logic inval_pulse;
  logic ack_level;
  logic [31:0] rdata_held;
  logic req_level;
  logic we_held;
  logic [7:0] addr_held;
  logic [31:0] wdata_held;
  logic [1:0] status_state;
  logic [6:0] status_free;
  logic ev_hit;
  logic ev_capture;
  logic ev_exit;
  logic ev_weak_exit;
  logic exit_weak;
  logic ev_replay_line;
  logic [3:0] ev_replay_uops;

  // FLUSHES
  // A misprediction or an invalidate clears the queues at the edge of its
  // transfer, since rename is flushed in that cycle. The registered copy
  // kills what is still in the pipeline.
  logic flush_now;
  logic flush_q;
  logic inval_now;
  logic inval_q;

  assign res_ready = ~rst;
  assign pred_inval_ready = ~rst;
  assign inval_now = pred_inval_valid & ~rst;
  assign flush_now = (res_valid & res_mispredict & ~rst) | inval_now;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      flush_q <= 1'b0;
      inval_q <= 1'b0;
    end else begin
      flush_q <= flush_now;
      inval_q <= inval_now;
    end
  end

  // RESOLUTION PORT REGISTER
  logic resolve_valid;
  logic [TRIP_TAG_BITS-1:0] resolve_tag;
  logic resolve_taken;
  logic forget_valid;
  pc_t forget_pc;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      resolve_valid <= 1'b0;
      forget_valid <= 1'b0;
    end else begin
      resolve_valid <= res_valid;
      forget_valid <= res_valid & res_mispredict & ~res_taken;
    end
  end

  always_ff @(posedge core_clk) begin
    if (res_valid) begin
      forget_pc <= res_pc;
    end
  end

  always_ff @(posedge core_clk) begin
    if (res_valid) begin
      resolve_tag <= res_pc[TRIP_TAG_LOW +: TRIP_TAG_BITS];
      resolve_taken <= res_taken;
    end
  end

  // FILL PORT (C0)
  // Segments that arrive during replay or in a redirect cycle are taken and
  // dropped. The others take an output credit.
  logic fill_ready_q;
  logic fill_load;
  logic fill_keep;
  logic segment_q;
  logic segment_live;
  logic segment_pop;
  logic segment_drop;
  logic fill_ready_next;

  assign fill_ready = fill_ready_q & ~rst;
  assign fill_load = fill_valid & fill_ready;
  assign fill_keep = fill_load & ~active & ~pred_redirect_q & ~flush_now;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      segment_q <= 1'b0;
    end else begin
      segment_q <= fill_keep;
    end
  end

  assign fill_ready_next = active_next | (credit_ok_next & (fill_keep ? queue_fill_next[1] : queue_fill_next[0]));

  always_ff @(posedge core_clk) begin
    if (rst) begin
      fill_ready_q <= 1'b0;
    end else begin
      fill_ready_q <= fill_ready_next;
    end
  end

  vlb_fill_align u_fill_align (
    .clk(core_clk),
    .load(fill_load),
    .scan_en(scan_en),
    .mask_in(fill_mask),
    .uop_in(fill_uop),
    .pc_in(fill_pc),
    .kind_in(fill_kind),
    .mask(segment_mask),
    .uop(segment_uop),
    .pc(segment_pc),
    .kind(segment_kind),
    .packed_uop(segment_packed),
    .count(segment_count)
  );

  // SEGMENT IN C1
  assign segment_live = segment_q & ~flush_q;
  assign segment_pop = segment_live & ~active & head_valid;
  assign segment_drop = segment_q & active;

  // PREDICTOR QUEUE
  assign pred_ready = queue_ready & ~rst;

  always_comb begin
    push_entry.pc = pred_pc;
    push_entry.bwd_valid = pred_bwd_valid;
    push_entry.bwd_taken = pred_bwd_taken;
    push_entry.bwd_pc = pred_bwd_pc;
    push_entry.target = pred_target;
    push_entry.next_pc = pred_bwd_next_pc;
    push_entry.ctr = pred_ctr;
  end

  vlb_pred_queue u_pred_queue (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(pred_valid & pred_ready),
    .push_entry(push_entry),
    .pop(segment_pop | issue),
    .clear(flush_now | queue_clear),
    .head(head),
    .head_valid(head_valid),
    .ready(queue_ready),
    .fill_next(queue_fill_next)
  );

  // DETECTOR
  // A segment from decode trains in c1 and a replayed line in c3. The two
  // never meet, since segments pair only outside replay.
  assign train_valid = segment_pop | read_train_valid;
  assign train_entry = read_valid ? read_train_entry : head;
  assign train_taken = read_valid ? read_train_taken : head.bwd_taken;

  vlb_detector u_detector (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .fill_load(fill_load),
    .fill_pc(fill_pc),
    .held_match(held_match),
    .held_complete(held_complete),
    .held_first(held_first),
    .held_end(held_end),
    .held_fall(held_fall),
    .held_count(held_count),
    .train_valid(train_valid),
    .train_early(segment_pop | read_valid),
    .train_drop(flush_now),
    .train_entry(train_entry),
    .train_taken(train_taken),
    .arm_valid(arm_valid),
    .arm_target(arm_target),
    .arm_index(arm_index),
    .arm_branch(arm_branch),
    .armed_index(armed_index),
    .armed_count(armed_count),
    .armed_replaced(armed_replaced),
    .forget_valid(forget_valid),
    .forget_pc(forget_pc),
    .hold_valid(hold_valid),
    .hold_first(hold_first),
    .hold_end(hold_end),
    .hold_complete(hold_complete),
    .clear_held(clear_held),
    .invalidate(invalidate)
  );

  // CALL TRACKER
  vlb_call_tracker u_call_tracker (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .lookup_pc(segment_pc),
    .lookup_hit(tracker_hit),
    .lookup_first(tracker_first),
    .record_valid(record_valid),
    .record_pc(record_pc),
    .record_first(record_first),
    .drop_valid(drop_valid),
    .drop_below(drop_below),
    .clear(tracker_clear)
  );

  // CAPTURE CONTROL
  vlb_capture u_capture (
    .clk(core_clk),
    .rst(rst),
    .enable(ctrl_enable),
    .segment_valid(segment_live),
    .segment_mask(segment_mask),
    .segment_pc(segment_pc),
    .segment_kind(segment_kind),
    .segment_count(segment_count),
    .head(head),
    .head_valid(head_valid),
    .held_match(held_match),
    .held_complete(held_complete),
    .held_first(held_first),
    .held_end(held_end),
    .held_fall(held_fall),
    .held_count(held_count),
    .arm_valid(arm_valid),
    .arm_target(arm_target),
    .arm_index(arm_index),
    .arm_branch(arm_branch),
    .armed_index(armed_index),
    .armed_count(armed_count),
    .armed_replaced(armed_replaced),
    .hold_valid(hold_valid),
    .hold_first(hold_first),
    .hold_end(hold_end),
    .hold_complete(hold_complete),
    .clear_held(clear_held),
    .invalidate(invalidate),
    .tracker_hit(tracker_hit),
    .tracker_first(tracker_first),
    .record_valid(record_valid),
    .record_pc(record_pc),
    .record_first(record_first),
    .drop_valid(drop_valid),
    .drop_below(drop_below),
    .tracker_clear(tracker_clear),
    .lookup_tag(lookup_tag),
    .lookup_trip(lookup_trip),
    .lookup_confident(lookup_confident),
    .learn_valid(learn_valid),
    .learn_first(learn_first),
    .unlink(unlink),
    .first_step_ends(first_step_ends),
    .replay_end(replay_end),
    .flush_now(flush_now),
    .flush_q(flush_q),
    .inval_pulse(inval_pulse),
    .inval_q(inval_q),
    .hit(hit),
    .hit_first(hit_first),
    .hit_count(hit_count),
    .active(active),
    .active_next(active_next),
    .inval_force(inval_force),
    .line_write(line_write),
    .write_line(write_line),
    .bank_enable(bank_enable),
    .result_write(result_write),
    .result_line(result_line),
    .result_data(result_data),
    .write_row(write_row),
    .link_valid(link_valid),
    .link_line(link_line),
    .link_next(link_next),
    .link_start(link_start),
    .link_tentative(link_tentative),
    .tentative_keep(tentative_keep),
    .tentative_drop(tentative_drop),
    .last_valid(last_valid),
    .last_line(last_line),
    .status_state(status_state),
    .status_free(status_free),
    .ev_hit(ev_hit),
    .ev_capture(ev_capture)
  );

  // TRIP PREDICTOR
  vlb_trip_predictor u_trip_predictor (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .lookup_tag(lookup_tag),
    .lookup_trip(lookup_trip),
    .lookup_confident(lookup_confident),
    .learn_valid(learn_valid),
    .learn_first(learn_first),
    .unlink(unlink),
    .resolve_valid(resolve_valid),
    .resolve_tag(resolve_tag),
    .resolve_taken(resolve_taken),
    .refresh_valid(refresh_valid),
    .refresh_line(refresh_line),
    .refresh_trip(refresh_trip),
    .refresh_confident(refresh_confident)
  );

  // MICRO-OP ARRAY AND LINE STORE
  vlb_uop_array u_uop_array (
    .clk(core_clk),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .wr_addr(write_line),
    .wr_bank_en(bank_enable),
    .wr_data(segment_packed),
    .rd_data(bank_data)
  );

  vlb_line_store u_line_store (
    .clk(core_clk),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .pc_wr_en(line_write),
    .pc_wr_addr(write_line),
    .pc_wr_data({8'b0, segment_mask, segment_pc}),
    .res_wr_en(result_write),
    .res_wr_addr(result_line),
    .res_wr_data(result_data),
    .pc_rd_data(pc_word),
    .res_rd_data(result_word)
  );

  // LINE CONTROL
  vlb_line_ctrl u_line_ctrl (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .read_select(read_select),
    .read_row(row),
    .write_valid(line_write),
    .write_line(write_line),
    .write_row(write_row),
    .link_valid(link_valid),
    .link_line(link_line),
    .link_next(link_next),
    .link_start(link_start),
    .link_tentative(link_tentative),
    .tentative_keep(tentative_keep),
    .tentative_drop(tentative_drop),
    .last_valid(last_valid),
    .last_line(last_line),
    .refresh_valid(refresh_valid),
    .refresh_line(refresh_line),
    .refresh_trip(refresh_trip),
    .refresh_confident(refresh_confident)
  );

  // NEST STACK
  vlb_nest_stack u_nest_stack (
    .clk(core_clk),
    .rst(rst),
    .clear(nest_clear),
    .load(nest_load),
    .push(nest_push),
    .new_level(nest_level),
    .pop(nest_pop),
    .loop_back(nest_loop_back),
    .top(nest_top),
    .depth(nest_depth)
  );

  // EXIT TERM
  vlb_exit_term u_exit_term (
    .check_mask(row.check_mask),
    .check_taken(row.check_taken),
    .ctr(head.ctr),
    .exit(exit),
    .exit_weak(exit_weak),
    .keep_going(keep_going)
  );

  // REPLAY POINTER
  vlb_replay_ptr u_replay_ptr (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .active(active),
    .hit(hit),
    .hit_first(hit_first),
    .hit_count(hit_count),
    .inval_force(inval_force),
    .flush_now(flush_now),
    .flush_q(flush_q),
    .first_step_ends(first_step_ends),
    .replay_end(replay_end),
    .read_select(read_select),
    .row(row),
    .head(head),
    .head_valid(head_valid),
    .issue(issue),
    .queue_clear(queue_clear),
    .train_valid(read_train_valid),
    .train_entry(read_train_entry),
    .train_taken(read_train_taken),
    .exit(exit),
    .exit_weak(exit_weak),
    .keep_going(keep_going),
    .top(nest_top),
    .depth(nest_depth),
    .nest_clear(nest_clear),
    .nest_load(nest_load),
    .nest_push(nest_push),
    .nest_pop(nest_pop),
    .nest_loop_back(nest_loop_back),
    .nest_level(nest_level),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .credit_ok(credit_ok),
    .pc_match(pc_match),
    .successor_pc(result_word[PC_WIDTH-1:0]),
    .read_valid(read_valid),
    .read_keep(read_keep),
    .read_end_line(read_end_line),
    .read_taken(read_taken),
    .read_entry_pc(read_entry_pc),
    .issue_killed(issue_killed),
    .pred_hold(pred_hold_q),
    .pred_redirect(pred_redirect_q),
    .pred_redirect_pc(pred_redirect_pc),
    .ev_exit(ev_exit),
    .ev_weak_exit(ev_weak_exit)
  );

  assign pred_hold = pred_hold_q & ~rst;
  assign pred_redirect = pred_redirect_q & ~rst;

  // REPLAY ALIGNMENT
  vlb_replay_align u_replay_align (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .flush_now(flush_now),
    .flush_q(flush_q),
    .pass_load(segment_live & ~active),
    .pass_mask_in(segment_mask),
    .pass_uop_in(segment_uop),
    .read_valid(read_valid),
    .read_keep(read_keep),
    .read_end_line(read_end_line),
    .read_taken(read_taken),
    .read_entry_pc(read_entry_pc),
    .bank_data(bank_data),
    .pc_word(pc_word),
    .pc_match(pc_match),
    .fill_take(fill_keep),
    .issue_take(issue),
    .segment_drop(segment_drop),
    .issue_killed(issue_killed),
    .credit_ok(credit_ok),
    .credit_ok_next(credit_ok_next),
    .replay_ready(replay_ready),
    .replay_valid(replay_valid_q),
    .replay_mask(replay_mask),
    .replay_uop(replay_uop),
    .ev_replay_line(ev_replay_line),
    .ev_replay_uops(ev_replay_uops)
  );

  assign replay_valid = replay_valid_q & ~rst;

  // REGISTER PORT
  vlb_cfg_port u_cfg_port (
    .cfg_clk(cfg_clk),
    .cfg_rst(cfg_rst),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .ack_async(ack_level),
    .rdata_async(rdata_held),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .req_level(req_level),
    .we_held(we_held),
    .addr_held(addr_held),
    .wdata_held(wdata_held)
  );

  vlb_regs u_regs (
    .clk(core_clk),
    .rst(rst),
    .req_async(req_level),
    .we_held(we_held),
    .addr_held(addr_held),
    .wdata_held(wdata_held),
    .ev_hit(ev_hit),
    .ev_replay_line(ev_replay_line),
    .ev_replay_uops(ev_replay_uops),
    .ev_capture(ev_capture),
    .ev_exit(ev_exit),
    .ev_weak_exit(ev_weak_exit),
    .ev_redirect(pred_redirect_q),
    .status_state(status_state),
    .status_depth(nest_depth),
    .status_free(status_free),
    .ack_level(ack_level),
    .rdata_held(rdata_held),
    .ctrl_enable(ctrl_enable),
    .inval_pulse(inval_pulse)
  );

endmodule
