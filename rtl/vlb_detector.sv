// Taken backward branches that arm capture, and the held bodies they start.
module vlb_detector
  import vlb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // START MATCH
  input  logic fill_load,
  input  pc_t fill_pc,
  output logic held_match,       // segment in c1 starts a held body
  output logic held_complete,
  output line_t held_first,
  output line_t held_end,
  output pc_t held_fall,
  output count_t held_count,

  // TRAINING
  input  logic train_valid,
  input  logic train_early,        // superset of train_valid, known early
  input  logic train_drop,
  input  pred_entry_t train_entry,
  input  logic train_taken,
  output logic arm_valid,
  output pc_t arm_target,
  output logic [3:0] arm_index,
  output pc_t arm_branch,

  // ARMED ENTRY
  input  logic [3:0] armed_index,
  output count_t armed_count,
  output logic armed_replaced,

  // MISPREDICTED LOOP EXIT
  input  logic forget_valid,
  input  pc_t forget_pc,

  // HOLD AND CLEAR
  input  logic hold_valid,
  input  line_t hold_first,
  input  line_t hold_end,
  input  logic hold_complete,
  input  logic clear_held,
  input  logic invalidate
);

  localparam int N = DETECTOR_ENTRIES;

  pc_t branch_pc [N];
  pc_t target_pc [N];
  pc_t fall_pc [N];
  count_t count [N];
  line_t first [N];
  line_t end_line [N];
  logic [N-1:0] valid;
  logic [N-1:0] held;
  logic [N-1:0] complete;
  logic [3:0] round_robin;

  logic [N-1:0] start_equal;
  logic [N-1:0] start_match;
  logic [N-1:0] held_hits;
  logic [N-1:0] held_select;

  logic [N-1:0] train_equal;
  logic [N-1:0] train_select;
  logic train_hit;
  logic [N-1:0] free_entries;
  logic [N-1:0] first_free;
  logic [N-1:0] victim;
  logic allocate;
  logic [N-1:0] allocate_select;
  logic [N-1:0] entry_clock;
  logic [N-1:0] forget_select;

  // START PC COMPARE IN C0
  // The fill port PC is compared before the port register so that the hit
  // and its first line are known early in c1.
  always_comb begin
    for (int i = 0; i < N; i++) begin
      start_equal[i] = valid[i] & (fill_pc == target_pc[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_match <= '0;
    end else if (fill_load) begin
      start_match <= start_equal;
    end
  end

  // HELD BODY SELECT
  // Held bodies have distinct start PCs, since a segment that starts a held
  // body is a hit and never starts a capture.
  assign held_hits = start_match & valid & held;
  assign held_select = held_hits;

  always_comb begin
    held_complete = 1'b0;
    held_first = '0;
    held_end = '0;
    held_fall = '0;
    held_count = '0;
    for (int i = 0; i < N; i++) begin
      held_complete |= held_select[i] & complete[i];
      held_first |= held_select[i] ? first[i] : '0;
      held_end |= held_select[i] ? end_line[i] : '0;
      held_fall |= held_select[i] ? fall_pc[i] : '0;
      held_count |= held_select[i] ? count[i] : '0;
    end
  end

  assign held_match = |held_hits;

  // TRAINING LOOKUP
  always_comb begin
    for (int i = 0; i < N; i++) begin
      train_equal[i] = valid[i] & (train_entry.bwd_pc == branch_pc[i]);
    end
  end

  // Entries are allocated on a miss only, so branch PCs are distinct.
  assign train_select = train_equal;

  assign train_hit = train_valid & ~train_drop & train_entry.bwd_valid & (|train_equal);

  // VICTIM
  always_comb begin
    free_entries = ~valid;
    first_free = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (free_entries[i]) begin
        first_free = '0;
        first_free[i] = 1'b1;
      end
    end
    victim = '0;
    if (|free_entries) begin
      victim = first_free;
    end else begin
      victim[round_robin] = 1'b1;
    end
  end

  // A loop branch that was predicted taken but resolved not taken ends the
  // run that the detector counted.
  always_comb begin
    for (int i = 0; i < N; i++) begin
      forget_select[i] = forget_valid & valid[i] & (forget_pc == branch_pc[i]);
    end
  end

  assign allocate = train_valid & ~train_drop & train_entry.bwd_valid & train_taken & ~(|train_equal);
  assign allocate_select = allocate ? victim : '0;

  // ARMING
  always_comb begin
    arm_valid = 1'b0;
    arm_index = '0;
    for (int i = 0; i < N; i++) begin
      if (train_select[i] & train_hit & train_taken & ~held[i] & (count[i] != '0)) begin
        arm_valid = 1'b1;
        arm_index = 4'(i);
      end
    end
  end

  assign arm_target = train_entry.target;
  assign arm_branch = train_entry.bwd_pc;

  // ARMED ENTRY
  assign armed_count = count[armed_index];
  // Capture control reads this before the late valid of a replayed line is
  // known, so it takes the early one.
  assign armed_replaced = train_early & train_entry.bwd_valid & train_taken & ~(|train_equal) & victim[armed_index];

  // ENTRY PCS
  for (genvar i = 0; i < N; i++) begin : g_entry
    vlb_clock_gate u_gate (
      .clk(clk),
      .enable(allocate_select[i]),
      .test_enable(scan_en),
      .gclk(entry_clock[i])
    );

    pc_t branch;
    pc_t target;
    pc_t fall;

    always_ff @(posedge entry_clock[i]) begin
      branch <= train_entry.bwd_pc;
      target <= train_entry.target;
      fall <= train_entry.next_pc;
    end

    assign branch_pc[i] = branch;
    assign target_pc[i] = target;
    assign fall_pc[i] = fall;
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (rst || invalidate) begin
      valid <= '0;
      held <= '0;
      complete <= '0;
      round_robin <= '0;
    end else begin
      if (allocate && (&valid)) begin
        round_robin <= round_robin + 4'd1;
      end
      for (int i = 0; i < N; i++) begin
        if (allocate_select[i]) begin
          valid[i] <= 1'b1;
          held[i] <= 1'b0;
          complete[i] <= 1'b0;
        end else if (hold_valid && (armed_index == 4'(i))) begin
          held[i] <= 1'b1;
          complete[i] <= hold_complete;
        end else if (clear_held) begin
          held[i] <= 1'b0;
        end
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ($onehot0(held_hits)) else $error("two held bodies start at one PC");
      assert ($onehot0(train_equal)) else $error("two detector entries for one branch");
    end
  end

  // COUNTS AND LINES
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (allocate_select[i]) begin
        count[i] <= 8'd1;
      end else if (forget_select[i]) begin
        count[i] <= '0;
      end else if (train_hit && train_select[i]) begin
        if (!train_taken) begin
          count[i] <= '0;
        end else if (count[i] != 8'hff) begin
          count[i] <= count[i] + 8'd1;
        end
      end
      if (hold_valid && (armed_index == 4'(i))) begin
        first[i] <= hold_first;
        end_line[i] <= hold_end;
      end
    end
  end

endmodule
