// Directed probe of a capture that replaces its own armed detector entry in its last segment.
`timescale 1ns/1ps

module vlb_capture_leak_tb;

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
    logic [47:0] target;
  } segment_t;

  localparam logic [2:0] FORWARD = 3'd1;
  localparam logic [2:0] BACKWARD = 3'd2;
  localparam logic [2:0] CALL = 3'd3;
  localparam logic [2:0] RETURN = 3'd4;
  localparam logic [2:0] JUMP = 3'd5;

  function automatic segment_t plain(logic [47:0] pc);
    segment_t segment;
    segment.pc = pc;
    segment.mask = 8'hff;
    segment.kind = '0;
    segment.ctr = '0;
    segment.bwd_valid = 1'b0;
    segment.bwd_taken = 1'b0;
    segment.target = '0;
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
      segment.target = target;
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
    pred_bwd_pc = segment.bwd_valid ? segment.pc + 48'h1c : '0;
    pred_target = segment.target;
    pred_bwd_next_pc = segment.bwd_valid ? segment.pc + 48'h20 : '0;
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

  // HIERARCHICAL READS
  // These read capture control inside the block only to confirm that the
  // stimulus reached the case; the verdict comes from the register port.
  longint cycle = 0;
  int hold_cycles = 0;
  longint start_cycle = -1;
  longint end_cycle = -1;
  logic [47:0] end_pc;
  logic end_replaced;
  logic end_part;
  logic end_abort;
  logic end_held;
  logic [3:0] end_armed_index;

  always @(posedge core_clk) begin
    if (core_rst_n) cycle <= cycle + 1;
    if (pred_hold === 1'b1) hold_cycles++;
    if (dut.u_capture.start === 1'b1) start_cycle = cycle;
    if (dut.u_capture.state === 2'd1 && dut.u_capture.capture_ends === 1'b1) begin
      end_cycle = cycle;
      end_pc = dut.u_capture.segment_pc;
      end_replaced = dut.u_capture.armed_replaced;
      end_part = dut.u_capture.finish_part;
      end_abort = dut.u_capture.abort;
      end_held = dut.u_capture.hold_valid;
      end_armed_index = dut.u_capture.armed_index;
    end
  end

  // PROGRAM
  // Loop A runs 0x1000, 0x1020 (call), the callee 0x8000 (a loop, so not a
  // leaf) and 0x8020 (return), and 0x1040 with the loop branch. The fillers
  // at 0x2020 on are one-segment loops that each allocate a detector entry.
  localparam logic [47:0] A_START = 48'h1000;
  localparam logic [47:0] CALLEE = 48'h8000;
  localparam logic [47:0] FILLER_BASE = 48'h2000;

  task automatic iteration(bit loop_taken, bit callee_taken);
    run(plain(A_START));
    run(ending(A_START + 48'h20, CALL));
    if (callee_taken) run(ending(CALLEE, BACKWARD, 1'b1, CALLEE));
    run(ending(CALLEE, BACKWARD, 1'b0, CALLEE));
    run(ending(CALLEE + 48'h20, RETURN));
    run(ending(A_START + 48'h40, BACKWARD, loop_taken, A_START));
  endtask

  // SEQUENCE
  int fillers = 15;
  logic [31:0] status_before;
  logic [31:0] status_after;
  logic [31:0] captures_before;
  logic [31:0] captures_after;
  int free_before;
  int free_after;
  int held;

  initial begin
    void'($value$plusargs("fillers=%d", fillers));
    repeat (8) @(posedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    // The register file waits 31 cycles after reset.
    repeat (40) @(negedge core_clk);

    // LOOP A ONCE: entry allocated, count cleared
    iteration(1'b1, 1'b0);
    iteration(1'b0, 1'b0);
    run(ending(A_START + 48'h60, JUMP));

    // FILLERS
    for (int k = 1; k <= fillers; k++) begin
      run(ending(FILLER_BASE + 48'(32 * k), BACKWARD, 1'b1, FILLER_BASE + 48'(32 * k)));
      run(ending(FILLER_BASE + 48'(32 * k), BACKWARD, 1'b0, FILLER_BASE + 48'(32 * k)));
    end
    run(ending(FILLER_BASE + 48'(32 * (fillers + 1)), JUMP));
    repeat (10) @(negedge core_clk);
    cfg_read(8'h02, status_before);
    cfg_read(8'h07, captures_before);

    // LOOP A AGAIN: armed by the second taken branch, captured in the third
    // iteration, whose callee loop allocates a new detector entry
    iteration(1'b1, 1'b0);
    iteration(1'b1, 1'b0);
    iteration(1'b0, 1'b1);
    run(ending(A_START + 48'h60, JUMP));
    repeat (10) @(negedge core_clk);
    cfg_read(8'h02, status_after);
    cfg_read(8'h07, captures_after);

    // VERDICT
    free_before = int'(status_before[12:6]);
    free_after = int'(status_after[12:6]);
    held = int'(captures_after - captures_before);
    $display("probe capture-leak: %0d fillers, capture started at cycle %0d, ended at cycle %0d on the segment at %h (finish_part %b, abort %b, armed entry %0d replaced %b, hold %b)",
             fillers, start_cycle, end_cycle, end_pc, end_part, end_abort, end_armed_index, end_replaced, end_held);
    $display("probe capture-leak: STATUS %h before, %h after; free lines %0d before, %0d after; CAPTURES %0d before, %0d after",
             status_before, status_after, free_before, free_after, captures_before, captures_after);
    if (timeouts != 0 || start_cycle < 0 || end_cycle < 0 || hold_cycles != 0 || status_after[1:0] != 2'd0 || $isunknown({status_before, status_after, captures_before, captures_after})) begin
      $display("PROBE UNDECIDED capture-leak: the stimulus did not reach the case (%0d time-outs, start %0d, end %0d, %0d cycles on hold, state %0d)",
               timeouts, start_cycle, end_cycle, hold_cycles, status_after[1:0]);
      $fatal(1, "probe capture-leak undecided");
    end else if (held == 0 && free_after < free_before) begin
      $display("PROBE SHOWN capture-leak: nothing held, free lines %0d before and %0d after the capture (%0d lost) at cycle %0d",
               free_before, free_after, free_before - free_after, end_cycle);
      $error("probe capture-leak: lines of a capture that held nothing stay allocated");
    end else begin
      $display("PROBE NOT SHOWN capture-leak: free lines %0d before and %0d after, CAPTURES up by %0d, capture ended at cycle %0d",
               free_before, free_after, held, end_cycle);
    end
    $finish;
  end

  initial begin
    #100us;
    $display("PROBE UNDECIDED capture-leak: time-out");
    $fatal(1, "probe capture-leak time-out");
  end

endmodule
