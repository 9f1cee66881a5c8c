// PC check, lane unpacking and the output queue towards rename.
module vlb_replay_align
  import vlb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic flush_now,
  input  logic flush_q,

  // PASS-THROUGH
  input  logic pass_load,
  input  logic [LANES-1:0] pass_mask_in,
  input  logic [LANES*UOP_WIDTH-1:0] pass_uop_in,

  // READ STAGE
  input  logic read_valid,
  input  logic read_keep,
  input  logic read_end_line,
  input  logic read_taken,
  input  pc_t read_entry_pc,
  input  logic [LANES*UOP_WIDTH-1:0] bank_data,
  input  logic [63:0] pc_word,
  output logic pc_match,

  // CREDITS
  input  logic fill_take,
  input  logic issue_take,
  input  logic segment_drop,
  input  logic issue_killed,
  output logic credit_ok,
  output logic credit_ok_next,

  // RENAME PORT
  input  logic replay_ready,
  output logic replay_valid,
  output logic [LANES-1:0] replay_mask,
  output logic [LANES*UOP_WIDTH-1:0] replay_uop,

  // EVENTS
  output logic ev_replay_line,
  output logic [3:0] ev_replay_uops
);

  typedef struct packed {
    logic replayed;
    logic [LANES-1:0] mask;
    logic [LANES*UOP_WIDTH-1:0] uop;
  } out_entry_t;

  // PASS-THROUGH STAGE
  logic pass_valid;
  logic [LANES-1:0] pass_mask;
  logic [LANES*UOP_WIDTH-1:0] pass_uop;
  logic pass_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= pass_load & ~flush_now;
    end
  end

  vlb_clock_gate u_pass_gate (
    .clk(clk),
    .enable(pass_load),
    .test_enable(scan_en),
    .gclk(pass_clock)
  );

  always_ff @(posedge pass_clock) begin
    pass_mask <= pass_mask_in;
    pass_uop <= pass_uop_in;
  end

  // PC CHECK
  logic [LANES-1:0] line_mask;

  assign line_mask = pc_word[PC_WIDTH +: LANES];
  assign pc_match = pc_word[PC_WIDTH-1:0] == read_entry_pc;

  // LANE UNPACK
  logic [3:0] rank [LANES];
  logic [LANES-1:0] last_lane;
  logic [UOP_WIDTH-1:0] lane_uop [LANES];
  logic [LANES*UOP_WIDTH-1:0] line_uop;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rank[lane] = '0;
      for (int below = 0; below < lane; below++) begin
        rank[lane] += {3'b0, line_mask[below]};
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      last_lane[lane] = line_mask[lane];
      for (int above = lane + 1; above < LANES; above++) begin
        last_lane[lane] &= ~line_mask[above];
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      lane_uop[lane] = '0;
      for (int bank = 0; bank <= lane; bank++) begin
        lane_uop[lane] |= (rank[lane] == 4'(bank)) ? bank_data[bank*UOP_WIDTH +: UOP_WIDTH] : '0;
      end
      if (read_end_line && last_lane[lane]) begin
        lane_uop[lane][UOP_WIDTH-1] = read_taken;
      end
      line_uop[lane*UOP_WIDTH +: UOP_WIDTH] = lane_uop[lane];
    end
  end

  // OUTPUT QUEUE
  out_entry_t slot [OUT_ENTRIES];
  logic [OUT_ENTRIES-1:0] valid;
  logic [OUT_ENTRIES-1:0] shifted_valid;
  logic [OUT_ENTRIES-1:0] write_here;
  logic [OUT_ENTRIES-1:0] slot_enable;
  logic [OUT_ENTRIES-1:0] slot_clock;
  logic write_pass;
  logic write_read;
  logic write;
  logic pop;
  out_entry_t write_entry;

  assign write_pass = pass_valid & ~flush_q;
  assign write_read = read_valid & ~flush_q & read_keep & pc_match;
  assign write = write_pass | write_read;
  assign pop = valid[0] & replay_ready;

  always_comb begin
    if (write_pass) begin
      write_entry.replayed = 1'b0;
      write_entry.mask = pass_mask;
      write_entry.uop = pass_uop;
    end else begin
      write_entry.replayed = 1'b1;
      write_entry.mask = line_mask;
      write_entry.uop = line_uop;
    end
  end

  always_comb begin
    for (int i = 0; i < OUT_ENTRIES; i++) begin
      if (i == OUT_ENTRIES - 1) begin
        shifted_valid[i] = pop ? 1'b0 : valid[i];
      end else begin
        shifted_valid[i] = pop ? valid[i+1] : valid[i];
      end
    end
    for (int i = 0; i < OUT_ENTRIES; i++) begin
      if (i == 0) begin
        write_here[i] = write & ~shifted_valid[i];
      end else begin
        write_here[i] = write & ~shifted_valid[i] & shifted_valid[i-1];
      end
      slot_enable[i] = pop | write_here[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush_now) begin
      valid <= '0;
    end else begin
      valid <= shifted_valid | write_here;
    end
  end

  for (genvar i = 0; i < OUT_ENTRIES; i++) begin : g_slot
    vlb_clock_gate u_gate (
      .clk(clk),
      .enable(slot_enable[i]),
      .test_enable(scan_en),
      .gclk(slot_clock[i])
    );

    out_entry_t entry;
    out_entry_t entry_next;

    if (i == OUT_ENTRIES - 1) begin : g_last
      assign entry_next = write_entry;
    end else begin : g_inner
      assign entry_next = write_here[i] ? write_entry : slot[i+1];
    end

    always_ff @(posedge slot_clock[i]) begin
      entry <= entry_next;
    end

    assign slot[i] = entry;
  end

  assign replay_valid = valid[0];
  assign replay_mask = slot[0].mask;
  assign replay_uop = slot[0].uop;

  // CREDITS
  // One credit per output slot. A segment takes one when it is accepted and
  // a replayed line when it is issued, so the pointer never sees replay_ready.
  logic [2:0] credits;
  logic [2:0] credits_next;
  logic [2:0] returned;
  logic read_dropped;

  assign read_dropped = read_valid & ~flush_q & ~(read_keep & pc_match);

  always_comb begin
    returned = {2'b0, pop} + {2'b0, read_dropped} + {2'b0, issue_killed & ~flush_q} + {2'b0, segment_drop & ~flush_q};
    if (flush_now) begin
      credits_next = 3'(OUT_ENTRIES);
    end else begin
      credits_next = credits - {2'b0, fill_take | issue_take} + returned;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 3'(OUT_ENTRIES);
    end else begin
      credits <= credits_next;
    end
  end

  assign credit_ok = credits != '0;
  assign credit_ok_next = credits_next != '0;

  // EVENTS
  logic [3:0] sent_uops;

  always_comb begin
    sent_uops = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      sent_uops += {3'b0, slot[0].mask[lane]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_replay_line <= 1'b0;
      ev_replay_uops <= '0;
    end else begin
      ev_replay_line <= pop & slot[0].replayed;
      ev_replay_uops <= (pop & slot[0].replayed) ? sent_uops : '0;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write_pass && write_read)) else $error("pass-through and replay write the output queue together");
      assert (!(write && (&shifted_valid))) else $error("output queue overflow");
      assert (!(fill_take && issue_take)) else $error("two credits taken in one cycle");
      assert (credits <= 3'(OUT_ENTRIES)) else $error("credit count out of range");
    end
  end

endmodule
