// Predictor entries that run ahead of decode, with the head in slot 0.
module vlb_pred_queue
  import vlb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic push,
  input  pred_entry_t push_entry,
  input  logic pop,
  input  logic clear,

  output pred_entry_t head,
  output logic head_valid,
  output logic ready,            // not full, before the reset gate
  output logic [1:0] fill_next   // at least one and two entries next cycle
);

  pred_entry_t slot [PRED_ENTRIES];
  logic [PRED_ENTRIES-1:0] valid;
  logic [PRED_ENTRIES-1:0] shifted_valid;
  logic [PRED_ENTRIES-1:0] write_here;
  logic [PRED_ENTRIES-1:0] valid_next;
  logic [PRED_ENTRIES-1:0] slot_enable;
  logic [PRED_ENTRIES-1:0] slot_clock;

  // SHIFT AND WRITE
  always_comb begin
    for (int i = 0; i < PRED_ENTRIES; i++) begin
      if (i == PRED_ENTRIES - 1) begin
        shifted_valid[i] = pop ? 1'b0 : valid[i];
      end else begin
        shifted_valid[i] = pop ? valid[i+1] : valid[i];
      end
    end

    for (int i = 0; i < PRED_ENTRIES; i++) begin
      if (i == 0) begin
        write_here[i] = push & ~shifted_valid[i];
      end else begin
        write_here[i] = push & ~shifted_valid[i] & shifted_valid[i-1];
      end
    end

    for (int i = 0; i < PRED_ENTRIES; i++) begin
      valid_next[i] = ~clear & (shifted_valid[i] | write_here[i]);
      slot_enable[i] = pop | write_here[i];
    end
  end

  // VALID FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      ready <= 1'b1;
    end else begin
      valid <= valid_next;
      ready <= ~valid_next[PRED_ENTRIES-1];
    end
  end

  // ENTRY DATA
  for (genvar i = 0; i < PRED_ENTRIES; i++) begin : g_slot
    vlb_clock_gate u_gate (
      .clk(clk),
      .enable(slot_enable[i]),
      .test_enable(scan_en),
      .gclk(slot_clock[i])
    );

    pred_entry_t entry;
    pred_entry_t entry_next;

    if (i == PRED_ENTRIES - 1) begin : g_last
      assign entry_next = push_entry;
    end else begin : g_inner
      assign entry_next = write_here[i] ? push_entry : slot[i+1];
    end

    always_ff @(posedge slot_clock[i]) begin
      entry <= entry_next;
    end

    assign slot[i] = entry;
  end

  assign head = slot[0];
  assign head_valid = valid[0];
  assign fill_next = valid_next[1:0];

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && valid[PRED_ENTRIES-1] && !pop)) else $error("predictor queue overflow");
      assert (!(pop && !valid[0])) else $error("predictor queue underflow");
    end
  end

endmodule
