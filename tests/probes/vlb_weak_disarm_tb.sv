// Directed probe of a weak continuation whose entry ends with a taken backward branch.
`timescale 1ns/1ps

module vlb_weak_disarm_tb;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #0.5555 core_clk = ~core_clk;
  always #5.0 cfg_clk = ~cfg_clk;

  // STIMULUS
  logic fill_valid = 1'b0;
  logic [7:0] fill_mask = '0;
  logic [511:0] fill_uop = '0;
  logic [47:0] fill_pc = '0;
  logic [23:0] fill_kind = '0;
  logic replay_ready = 1'b1;
  logic pred_valid = 1'b0;
  logic [47:0] pred_pc = '0;
  logic pred_bwd_valid = 1'b0;
  logic pred_bwd_taken = 1'b0;
  logic [47:0] pred_bwd_pc = '0;
  logic [47:0] pred_target = '0;
  logic [47:0] pred_bwd_next_pc = '0;
  logic [15:0] pred_ctr = '0;
  logic pred_inval_valid = 1'b0;
  logic res_valid = 1'b0;
  logic [47:0] res_pc = '0;
  logic res_taken = 1'b0;
  logic res_mispredict = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;

  // OBSERVED
  wire fill_ready;
  wire replay_valid;
  wire [7:0] replay_mask;
  wire [511:0] replay_uop;
  wire pred_ready;
  wire pred_hold;
  wire pred_redirect;
  wire [47:0] pred_redirect_pc;
  wire pred_inval_ready;
  wire res_ready;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [15:0] scan_out;

  vettore_lb dut (.*);

  // SEGMENTS
  // A segment and the predictor entry that describes it. Lanes sit 4 bytes
  // apart, so a full segment spans 0x20 and ends at PC + 0x1c.
  typedef struct {
    logic [47:0] pc;
    logic [7:0] mask;
    logic [23:0] kind;
    logic [15:0] ctr;
    logic bwd_valid;
    logic bwd_taken;
    logic [47:0] bwd_pc;
    logic [47:0] target;
    logic [47:0] next_pc;
  } segment_t;

  localparam logic [2:0] FORWARD = 3'd1;
  localparam logic [2:0] BACKWARD = 3'd2;

  function automatic segment_t plain(logic [47:0] pc);
    segment_t segment;
    segment.pc = pc;
    segment.mask = 8'hff;
    segment.kind = '0;
    segment.ctr = '0;
    segment.bwd_valid = 1'b0;
    segment.bwd_taken = 1'b0;
    segment.bwd_pc = '0;
    segment.target = '0;
    segment.next_pc = '0;
    return segment;
  endfunction

  // A full segment whose lane 7 holds a branch of KIND; TAKEN sets a strong counter
  function automatic segment_t ending(logic [47:0] pc, logic [2:0] kind, bit taken = 1'b0, logic [47:0] target = '0);
    segment_t segment = plain(pc);
    segment.kind[23:21] = kind;
    if (kind == FORWARD || kind == BACKWARD) segment.ctr[15:14] = taken ? 2'b11 : 2'b00;
    if (kind == BACKWARD) begin
      segment.bwd_valid = 1'b1;
      segment.bwd_taken = taken;
      segment.bwd_pc = pc + 48'h1c;
      segment.target = target;
      segment.next_pc = pc + 48'h20;
    end
    return segment;
  endfunction

  // Bit 63 of a conditional branch is the high bit of its counter.
  function automatic logic [511:0] uops(segment_t segment);
    logic [511:0] word = '0;
    logic [2:0] kind;
    for (int lane = 0; lane < 8; lane++) begin
      kind = segment.kind[3*lane +: 3];
      word[64*lane +: 48] = segment.pc + 48'(4 * lane);
      word[64*lane + 48 +: 8] = 8'(lane);
      word[64*lane + 63] = (kind == FORWARD || kind == BACKWARD) & segment.ctr[2*lane + 1];
    end
    return word;
  endfunction

  // DRIVERS
  // Each task starts and ends at a falling edge of core_clk. Ready outputs come
  // from flops, so a valid raised at a falling edge with ready at 1 transfers
  // at the next rising edge.
  int unsigned timeouts = 0;

  task automatic give_entry(segment_t segment);
    int waited = 0;
    pred_pc = segment.pc;
    pred_bwd_valid = segment.bwd_valid;
    pred_bwd_taken = segment.bwd_taken;
    pred_bwd_pc = segment.bwd_pc;
    pred_target = segment.target;
    pred_bwd_next_pc = segment.next_pc;
    pred_ctr = segment.ctr;
    pred_valid = 1'b1;
    while (pred_ready !== 1'b1 && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 100) timeouts++;
    @(negedge core_clk);
    pred_valid = 1'b0;
  endtask

  task automatic give_segment(segment_t segment);
    int waited = 0;
    fill_pc = segment.pc;
    fill_mask = segment.mask;
    fill_kind = segment.kind;
    fill_uop = uops(segment);
    fill_valid = 1'b1;
    while (fill_ready !== 1'b1 && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 100) timeouts++;
    @(negedge core_clk);
    fill_valid = 1'b0;
  endtask

  // The entry goes at least one cycle ahead of its segment.
  task automatic run(segment_t segment);
    give_entry(segment);
    give_segment(segment);
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] data);
    int waited = 0;
    @(negedge cfg_clk);
    cfg_we = 1'b0;
    cfg_addr = address;
    cfg_req = 1'b1;
    while (cfg_ack !== 1'b1 && waited < 100) begin
      @(negedge cfg_clk);
      waited++;
    end
    data = cfg_rdata;
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0 && waited < 200) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (waited >= 100) timeouts++;
    @(negedge core_clk);
  endtask

  // The front end restarts after a redirect, so nothing is offered at the
  // edge that ends the redirect cycle.
  task automatic wait_redirect(output logic hold, output logic [47:0] pc);
    int waited = 0;
    while (pred_redirect !== 1'b1 && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 100) timeouts++;
    hold = pred_hold;
    pc = pred_redirect_pc;
    @(negedge core_clk);
  endtask

  // HIERARCHICAL READS
  // The effect in question is internal: whether the replaced-entry flag of
  // the detector rises in the read stage (c3) of a weak continuation, and
  // whether capture control is armed or filling at that edge, which the flag
  // would disarm or end. These signals are read inside the block, named here:
  //   dut.u_replay_ptr.read_valid, dut.u_replay_ptr.read_counts_weak
  //   dut.u_detector.armed_replaced, dut.u_detector.round_robin, dut.u_detector.valid
  //   dut.u_capture.armed, dut.u_capture.armed_index, dut.u_capture.state, dut.u_capture.hit_raw
  longint cycle = 0;
  longint hit_cycle = -1;
  logic armed_at_hit;
  logic [3:0] armed_index_at_hit;
  int continuations = 0;
  int affected = 0;
  longint c3_cycle = -1;
  logic c3_replaced;
  logic c3_armed;
  logic [1:0] c3_state;
  logic [3:0] c3_armed_index;
  logic [3:0] c3_round_robin;
  logic [15:0] c3_valid;
  logic c3_after_pending = 1'b0;
  logic c3_armed_after;
  logic [3:0] c3_round_robin_after;
  logic [15:0] c3_valid_after;
  int redirects = 0;
  int hold_redirects = 0;
  logic [47:0] hold_redirect_pc;

  always @(posedge core_clk) begin
    if (core_rst_n) cycle <= cycle + 1;
    if (c3_after_pending) begin
      c3_armed_after = dut.u_capture.armed;
      c3_round_robin_after = dut.u_detector.round_robin;
      c3_valid_after = dut.u_detector.valid;
      c3_after_pending = 1'b0;
    end
    if (dut.u_capture.hit_raw === 1'b1) begin
      hit_cycle = cycle;
      armed_at_hit = dut.u_capture.armed;
      armed_index_at_hit = dut.u_capture.armed_index;
    end
    if (dut.u_replay_ptr.read_valid === 1'b1 && dut.u_replay_ptr.read_counts_weak === 1'b1) begin
      continuations++;
      if (dut.u_detector.armed_replaced === 1'b1 && (dut.u_capture.armed === 1'b1 || dut.u_capture.state === 2'd1)) affected++;
      if (c3_cycle < 0 || dut.u_detector.armed_replaced === 1'b1) begin
        c3_cycle = cycle;
        c3_replaced = dut.u_detector.armed_replaced;
        c3_armed = dut.u_capture.armed;
        c3_state = dut.u_capture.state;
        c3_armed_index = dut.u_capture.armed_index;
        c3_round_robin = dut.u_detector.round_robin;
        c3_valid = dut.u_detector.valid;
        c3_after_pending = 1'b1;
      end
    end
    if (pred_redirect === 1'b1) begin
      redirects++;
      if (pred_hold === 1'b1) begin
        hold_redirects++;
        hold_redirect_pc = pred_redirect_pc;
      end
    end
  end

  // PROGRAM
  // Outer loop B holds inner loop A and, in one iteration, 14 one-segment
  // filler loops. A is 0x1000, 0x1020 and 0x1040 with its loop branch. The
  // segment at 0x1020 ends at lane 3 with a forward branch to 0x1040 that
  // is predicted weakly taken at capture. Its replay entry predicts that
  // branch weakly not taken, so its segment runs on to a taken backward
  // branch at 0x103c, which no detector entry holds. B's middle segment
  // 0x1060 skips the fillers with a forward branch, and B's end 0x1260
  // branches back to 0x1000, so B arms with A's start PC.
  localparam logic [47:0] A_START = 48'h1000;
  localparam logic [47:0] B_MIDDLE = 48'h1060;
  localparam logic [47:0] B_END = 48'h1260;
  localparam int FILLERS = 14;

  function automatic segment_t forward_line();
    segment_t segment = plain(A_START + 48'h20);
    segment.mask = 8'h0f;
    segment.kind[11:9] = FORWARD;
    segment.ctr[7:6] = 2'b10;
    return segment;
  endfunction

  function automatic segment_t forward_entry_weak();
    segment_t segment = plain(A_START + 48'h20);
    segment.kind[11:9] = FORWARD;
    segment.kind[23:21] = BACKWARD;
    segment.ctr[7:6] = 2'b01;
    segment.ctr[15:14] = 2'b11;
    segment.bwd_valid = 1'b1;
    segment.bwd_taken = 1'b1;
    segment.bwd_pc = A_START + 48'h3c;
    segment.target = A_START + 48'h30;
    segment.next_pc = A_START + 48'h40;
    return segment;
  endfunction

  task automatic inner_iteration(bit loop_taken);
    run(plain(A_START));
    run(forward_line());
    run(ending(A_START + 48'h40, BACKWARD, loop_taken, A_START));
  endtask

  // SEQUENCE
  logic hold_first;
  logic [47:0] pc_first;
  logic hold_second;
  logic [47:0] pc_second;
  logic [31:0] captures;
  logic [31:0] hits;
  logic [31:0] weak_exits;
  logic [31:0] exits;
  logic [31:0] redirect_count;

  initial begin
    repeat (8) @(posedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    // The register file waits 31 cycles after reset.
    repeat (40) @(negedge core_clk);

    // B FIRST ITERATION: A once, B's entry allocated first
    inner_iteration(1'b0);
    run(ending(B_MIDDLE, FORWARD, 1'b1));
    run(ending(B_END, BACKWARD, 1'b1, A_START));

    // B SECOND ITERATION: A armed and held, fillers fill the detector, B armed
    inner_iteration(1'b1);
    inner_iteration(1'b1);
    inner_iteration(1'b0);
    run(ending(B_MIDDLE, FORWARD, 1'b0));
    for (int k = 1; k <= FILLERS; k++) begin
      run(ending(B_MIDDLE + 48'(32 * k), BACKWARD, 1'b1, B_MIDDLE + 48'(32 * k)));
      run(ending(B_MIDDLE + 48'(32 * k), BACKWARD, 1'b0, B_MIDDLE + 48'(32 * k)));
    end
    run(ending(B_END, BACKWARD, 1'b1, A_START));

    // B THIRD ITERATION: hit on A, weak continuation at 0x1020, exit at A's end
    run(plain(A_START));
    give_entry(forward_entry_weak());
    wait_redirect(hold_first, pc_first);
    give_entry(ending(A_START + 48'h40, BACKWARD, 1'b0, A_START));
    wait_redirect(hold_second, pc_second);
    run(ending(B_MIDDLE, FORWARD, 1'b1));
    run(ending(B_END, BACKWARD, 1'b0, A_START));
    run(plain(B_END + 48'h20));
    repeat (10) @(negedge core_clk);
    cfg_read(8'h07, captures);
    cfg_read(8'h04, hits);
    cfg_read(8'h0A, weak_exits);
    cfg_read(8'h08, exits);
    cfg_read(8'h09, redirect_count);

    // VERDICT
    $display("probe weak-disarm: hit at cycle %0d with capture armed %b (entry %0d); redirects %b to %h, then %b to %h",
             hit_cycle, armed_at_hit, armed_index_at_hit, hold_first, pc_first, hold_second, pc_second);
    $display("probe weak-disarm: CAPTURES %0d, HITS %0d, WEAK_EXITS %0d, EXITS %0d, REDIRECTS %0d",
             captures, hits, weak_exits, exits, redirect_count);
    $display("probe weak-disarm: continuation c3 at cycle %0d: armed_replaced %b, armed %b, state %0d, armed entry %0d, round robin %0d, valid %h; next cycle armed %b, round robin %0d, valid %h",
             c3_cycle, c3_replaced, c3_armed, c3_state, c3_armed_index, c3_round_robin, c3_valid, c3_armed_after, c3_round_robin_after, c3_valid_after);
    if (timeouts != 0 || hold_first !== 1'b1 || pc_first !== A_START + 48'h40 || hold_redirects != 1 || weak_exits != 32'd1 ||
        continuations != 1 || c3_replaced !== 1'b1) begin
      $display("PROBE UNDECIDED weak-disarm: the stimulus did not reach the case (%0d time-outs, %0d redirects with hold, WEAK_EXITS %0d, %0d continuations, flag %b)",
               timeouts, hold_redirects, weak_exits, continuations, c3_replaced);
      $fatal(1, "probe weak-disarm undecided");
    end else if (affected != 0) begin
      $display("PROBE SHOWN weak-disarm: the continuation's entry raised armed_replaced at cycle %0d with capture armed %b (state %0d), armed %b after",
               c3_cycle, c3_armed, c3_state, c3_armed_after);
      $error("probe weak-disarm: a weak continuation disarms capture");
    end else begin
      $display("PROBE NOT SHOWN weak-disarm: the continuation's entry raised armed_replaced at cycle %0d with capture not armed (armed %b, state %0d); armed %b at the hit at cycle %0d",
               c3_cycle, c3_armed, c3_state, armed_at_hit, hit_cycle);
    end
    $finish;
  end

  initial begin
    #100us;
    $display("PROBE UNDECIDED weak-disarm: time-out");
    $fatal(1, "probe weak-disarm time-out");
  end

endmodule
