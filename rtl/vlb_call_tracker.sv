// Callee start PCs of the leaf regions held in the array.
module vlb_call_tracker
  import vlb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // LOOKUP
  input  pc_t lookup_pc,
  output logic lookup_hit,
  output line_t lookup_first,

  // RECORD
  input  logic record_valid,
  input  pc_t record_pc,
  input  line_t record_first,

  // FREE
  input  logic drop_valid,
  input  logic [LINE_BITS:0] drop_below,   // drop regions that start below this line
  input  logic clear
);

  localparam int N = TRACKER_ENTRIES;

  pc_t start_pc [N];
  line_t first [N];
  logic [N-1:0] valid;
  logic [3:0] round_robin;

  logic [N-1:0] equal;
  logic [N-1:0] first_free;
  logic [N-1:0] victim;
  logic [N-1:0] record_select;
  logic [N-1:0] drop;
  logic [N-1:0] entry_clock;

  // LOOKUP
  always_comb begin
    for (int i = 0; i < N; i++) begin
      equal[i] = valid[i] & (lookup_pc == start_pc[i]);
    end
    lookup_first = '0;
    for (int i = 0; i < N; i++) begin
      lookup_first |= equal[i] ? first[i] : '0;
    end
  end

  assign lookup_hit = |equal;

  // VICTIM
  always_comb begin
    first_free = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        first_free = '0;
        first_free[i] = 1'b1;
      end
    end
    victim = '0;
    if (!(&valid)) begin
      victim = first_free;
    end else begin
      victim[round_robin] = 1'b1;
    end
    record_select = record_valid ? victim : '0;
  end

  // DROP
  always_comb begin
    for (int i = 0; i < N; i++) begin
      drop[i] = drop_valid & valid[i] & ({1'b0, first[i]} < drop_below);
    end
  end

  // ENTRY DATA
  for (genvar i = 0; i < N; i++) begin : g_entry
    vlb_clock_gate u_gate (
      .clk(clk),
      .enable(record_select[i]),
      .test_enable(scan_en),
      .gclk(entry_clock[i])
    );

    pc_t start;
    line_t region;

    always_ff @(posedge entry_clock[i]) begin
      start <= record_pc;
      region <= record_first;
    end

    assign start_pc[i] = start;
    assign first[i] = region;
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      valid <= '0;
      round_robin <= '0;
    end else begin
      if (record_valid && (&valid)) begin
        round_robin <= round_robin + 4'd1;
      end
      for (int i = 0; i < N; i++) begin
        if (record_select[i]) begin
          valid[i] <= 1'b1;
        end else if (drop[i]) begin
          valid[i] <= 1'b0;
        end
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ($onehot0(equal)) else $error("call tracker holds one callee twice");
    end
  end

endmodule
