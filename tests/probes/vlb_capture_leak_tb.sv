// Directed probes of captures that end in the cycle that replaces their own armed detector entry.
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
  localparam logic [2:0] INDIRECT = 3'd6;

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
  localparam logic [2:0] PHASE_BODY = 3'd0;
  localparam logic [2:0] PHASE_CALLEE = 3'd1;
  localparam logic [2:0] PHASE_FINISH = 3'd5;

  string path = "callee";
  longint cycle = 0;
  int hold_cycles = 0;
  longint start_cycle = -1;
  longint end_cycle = -1;
  logic [47:0] end_pc;
  logic end_replaced;
  logic end_part;
  logic end_full;
  logic end_abort;
  logic end_held;
  logic end_on_path;
  logic [3:0] end_armed_index;

  // Capture would end on PATH in this cycle, were its entry not replaced.
  function automatic logic on_path();
    case (path)
      "callee": return dut.u_capture.phase == PHASE_CALLEE && dut.u_capture.nonleaf;
      "return", "indirect": return dut.u_capture.phase == PHASE_FINISH;
      "no_free": return dut.u_capture.phase == PHASE_BODY && dut.u_capture.free_none && !dut.u_capture.after_end;
      "not_taken": return dut.u_capture.phase == PHASE_BODY && dut.u_capture.after_end && !dut.u_capture.end_taken;
      default: return 1'b0;
    endcase
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n) cycle <= cycle + 1;
    if (pred_hold === 1'b1) hold_cycles++;
    if (dut.u_capture.start === 1'b1) start_cycle = cycle;
    if (dut.u_capture.state === 2'd1 && dut.u_capture.capture_ends === 1'b1) begin
      end_cycle = cycle;
      end_pc = dut.u_capture.segment_pc;
      end_replaced = dut.u_capture.armed_replaced;
      end_part = dut.u_capture.finish_part;
      end_full = dut.u_capture.finish_full;
      end_abort = dut.u_capture.abort;
      end_held = dut.u_capture.hold_valid;
      end_on_path = on_path();
      end_armed_index = dut.u_capture.armed_index;
    end
  end

  // PROGRAM
  // Loop A starts at 0x1000 and ends with its loop branch. In the last
  // iteration of its second visit the capture reaches the end of PATH in the
  // cycle of a segment whose taken backward branch, of a loop not seen
  // before, allocates a detector entry. The fillers at 0x2020 on are
  // one-segment loops that each take a detector entry before, so that this
  // allocation replaces loop A's entry.
  //   callee: 0x1020 calls 0x8000, a loop, so not a leaf (end F)
  //   return, indirect: 0x1020 branches forward to 0x1080, which returns or
  //     jumps to 0x9000, a loop (end F after the FINISH phase)
  //   no_free: a body of 66 segments whose inner loop at 0x1800 finds no
  //     free line (end F)
  //   not_taken: a loop of two segments whose exit falls into the loop at
  //     0x1040 (end E)
  localparam logic [47:0] A_START = 48'h1000;
  localparam logic [47:0] CALLEE = 48'h8000;
  localparam logic [47:0] OUTSIDE = 48'h9000;
  localparam logic [47:0] FILLER_BASE = 48'h2000;
  localparam logic [47:0] INNER = A_START + 48'h800;

  // The segment that replaces the armed entry, and the loop's exit after it
  task automatic new_loop(logic [47:0] pc, bit replace);
    if (replace) run(ending(pc, BACKWARD, 1'b1, pc));
    run(ending(pc, BACKWARD, 1'b0, pc));
  endtask

  task automatic iteration(bit loop_taken, bit replace);
    case (path)
      "callee": begin
        run(plain(A_START));
        run(ending(A_START + 48'h20, CALL));
        new_loop(CALLEE, replace);
        run(ending(CALLEE + 48'h20, RETURN));
        run(ending(A_START + 48'h40, BACKWARD, loop_taken, A_START));
        if (!loop_taken) run(ending(A_START + 48'h60, JUMP));
      end

      "return", "indirect": begin
        run(plain(A_START));
        run(ending(A_START + 48'h20, FORWARD, replace));
        if (replace) begin
          run(ending(A_START + 48'h80, path == "return" ? RETURN : INDIRECT));
          new_loop(OUTSIDE, 1'b1);
          run(ending(OUTSIDE + 48'h20, JUMP));
        end else begin
          run(ending(A_START + 48'h40, BACKWARD, loop_taken, A_START));
          if (!loop_taken) run(ending(A_START + 48'h60, JUMP));
        end
      end

      "no_free": begin
        for (int k = 0; k < 64; k++) run(plain(A_START + 48'(32 * k)));
        new_loop(INNER, replace);
        run(ending(INNER + 48'h20, BACKWARD, loop_taken, A_START));
        if (!loop_taken) run(ending(INNER + 48'h40, JUMP));
      end

      default: begin
        run(plain(A_START));
        run(ending(A_START + 48'h20, BACKWARD, loop_taken, A_START));
        if (!loop_taken) begin
          new_loop(A_START + 48'h40, replace);
          run(ending(A_START + 48'h60, JUMP));
        end
      end
    endcase
  endtask

  function automatic logic [47:0] replacing_pc();
    case (path)
      "callee": return CALLEE;
      "return", "indirect": return OUTSIDE;
      "no_free": return INNER;
      default: return A_START + 48'h40;
    endcase
  endfunction

  // SEQUENCE
  int fillers = 15;
  bit replacing;
  logic [31:0] status_before;
  logic [31:0] status_after;
  logic [31:0] captures_before;
  logic [31:0] captures_after;
  int free_before;
  int free_after;
  int held;
  bit reached;

  initial begin
    void'($value$plusargs("path=%s", path));
    void'($value$plusargs("fillers=%d", fillers));
    if (!(path inside {"callee", "return", "indirect", "no_free", "not_taken"})) begin
      $display("PROBE UNDECIDED capture-leak %s: no such path", path);
      $fatal(1, "probe capture-leak: unknown path %s", path);
    end
    // With fewer than 15 fillers a free detector entry takes the new loop.
    replacing = fillers >= 15;
    repeat (8) @(posedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    // The register file waits 31 cycles after reset.
    repeat (40) @(negedge core_clk);

    // LOOP A ONCE: entry allocated, count cleared
    iteration(1'b1, 1'b0);
    iteration(1'b0, 1'b0);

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
    // iteration, which meets the case
    iteration(1'b1, 1'b0);
    iteration(1'b1, 1'b0);
    iteration(1'b0, 1'b1);
    repeat (10) @(negedge core_clk);
    cfg_read(8'h02, status_after);
    cfg_read(8'h07, captures_after);

    // VERDICT
    free_before = int'(status_before[12:6]);
    free_after = int'(status_after[12:6]);
    held = int'(captures_after - captures_before);
    reached = start_cycle >= 0 && end_cycle > start_cycle && end_pc == replacing_pc() && end_replaced === replacing && end_on_path === 1'b1;
    $display("probe capture-leak %s: %0d fillers, capture started at cycle %0d, ended at cycle %0d on the segment at %h (finish_part %b, finish_full %b, abort %b, on the path %b, armed entry %0d replaced %b, hold %b)",
             path, fillers, start_cycle, end_cycle, end_pc, end_part, end_full, end_abort, end_on_path, end_armed_index, end_replaced, end_held);
    $display("probe capture-leak %s: STATUS %h before, %h after; free lines %0d before, %0d after; CAPTURES %0d before, %0d after",
             path, status_before, status_after, free_before, free_after, captures_before, captures_after);
    if (timeouts != 0 || !reached || hold_cycles != 0 || status_after[1:0] != 2'd0 || $isunknown({status_before, status_after, captures_before, captures_after})) begin
      $display("PROBE UNDECIDED capture-leak %s: the stimulus did not reach the case (%0d time-outs, start %0d, end %0d at %h, on the path %b, replaced %b, %0d cycles on hold, state %0d)",
               path, timeouts, start_cycle, end_cycle, end_pc, end_on_path, end_replaced, hold_cycles, status_after[1:0]);
      $fatal(1, "probe capture-leak %s undecided", path);
    end else if (held == 0 && free_after < free_before) begin
      $display("PROBE SHOWN capture-leak %s: nothing held, free lines %0d before and %0d after the capture (%0d lost) at cycle %0d",
               path, free_before, free_after, free_before - free_after, end_cycle);
      $error("probe capture-leak %s: lines of a capture that held nothing stay allocated", path);
    end else begin
      $display("PROBE NOT SHOWN capture-leak %s: free lines %0d before and %0d after, CAPTURES up by %0d, capture ended at cycle %0d",
               path, free_before, free_after, held, end_cycle);
    end
    $finish;
  end

  initial begin
    #100us;
    $display("PROBE UNDECIDED capture-leak %s: time-out", path);
    $fatal(1, "probe capture-leak %s time-out", path);
  end

endmodule
