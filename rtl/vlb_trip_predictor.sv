// Trip counts of captured loops, trained by branch resolution.
module vlb_trip_predictor
  import vlb_pkg::*;
#(
  parameter int ENTRIES = TRIP_ENTRIES
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // ARMED LOOP
  input  logic [TRIP_TAG_BITS-1:0] lookup_tag,
  output count_t lookup_trip,
  output logic lookup_confident,

  // ACTION E
  input  logic learn_valid,
  input  line_t learn_first,
  input  logic unlink,

  // RESOLUTION
  input  logic resolve_valid,
  input  logic [TRIP_TAG_BITS-1:0] resolve_tag,
  input  logic resolve_taken,

  // TRIP COPY REFRESH
  output logic refresh_valid,
  output line_t refresh_line,
  output count_t refresh_trip,
  output logic refresh_confident
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic [TRIP_TAG_BITS-1:0] tag [ENTRIES];
  count_t last_trip [ENTRIES];
  logic [1:0] confidence [ENTRIES];
  count_t running [ENTRIES];
  line_t first [ENTRIES];
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] linked;
  logic [INDEX_BITS-1:0] round_robin;

  logic learn_pending;
  line_t pending_first;

  logic [ENTRIES-1:0] resolve_equal;
  logic [ENTRIES-1:0] resolve_select;
  logic [ENTRIES-1:0] lookup_equal;
  logic [ENTRIES-1:0] learn_select;
  logic lookup_hit;
  logic [ENTRIES-1:0] allocate_select;
  logic [ENTRIES-1:0] entry_write;
  logic [ENTRIES-1:0] entry_clock;

  count_t hit_running;
  count_t hit_last;
  logic [1:0] hit_confidence;
  line_t hit_first;
  logic hit_linked;
  logic hit_learnt;
  count_t new_trip;
  logic [1:0] new_confidence;
  logic resolve_hit;
  logic resolve_refresh;

  count_t lookup_last;
  logic [1:0] lookup_confidence;

  // RESOLUTION LOOKUP
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      resolve_equal[i] = valid[i] & (tag[i] == resolve_tag);
    end
  end

  // A loop is allocated on a lookup miss only, so tags are distinct. An
  // allocation drops a resolution of the entry that it replaces.
  assign resolve_select = resolve_valid ? (resolve_equal & ~allocate_select) : '0;

  always_comb begin
    hit_running = '0;
    hit_last = '0;
    hit_confidence = '0;
    hit_first = '0;
    hit_linked = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      hit_running |= resolve_select[i] ? running[i] : '0;
      hit_last |= resolve_select[i] ? last_trip[i] : '0;
      hit_confidence |= resolve_select[i] ? confidence[i] : '0;
      hit_first |= resolve_select[i] ? first[i] : '0;
      hit_linked |= resolve_select[i] & linked[i];
    end
  end

  assign resolve_hit = |resolve_select;
  assign hit_learnt = |(resolve_select & learn_select);

  // TRIP AT LOOP EXIT
  always_comb begin
    new_trip = (hit_running == 8'hff) ? 8'hff : hit_running + 8'd1;
    if (new_trip == hit_last) begin
      new_confidence = (hit_confidence == 2'd3) ? 2'd3 : hit_confidence + 2'd1;
    end else begin
      new_confidence = 2'd0;
    end
  end

  assign resolve_refresh = resolve_hit & ~resolve_taken & (hit_linked | hit_learnt);

  // ARMED LOOP LOOKUP
  // The armed tag is stable from arming to the cycle after action E, so one
  // lookup gives the trip copy of the first line and the entry that E learns.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      lookup_equal[i] = valid[i] & (tag[i] == lookup_tag);
    end
  end

  always_comb begin
    lookup_last = '0;
    lookup_confidence = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      lookup_last |= lookup_equal[i] ? last_trip[i] : '0;
      lookup_confidence |= lookup_equal[i] ? confidence[i] : '0;
    end
  end

  assign lookup_hit = |lookup_equal;
  assign lookup_trip = lookup_last;
  assign lookup_confident = lookup_confidence[1] & (lookup_last != 8'hff);
  assign learn_select = learn_pending ? lookup_equal : '0;

  always_comb begin
    allocate_select = '0;
    if (learn_pending && !lookup_hit) begin
      allocate_select[round_robin] = 1'b1;
    end
  end

  // ENTRY DATA
  assign entry_write = allocate_select | learn_select | resolve_select;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    vlb_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write[i]),
      .test_enable(scan_en),
      .gclk(entry_clock[i])
    );

    logic [TRIP_TAG_BITS-1:0] entry_tag;
    count_t entry_last;
    logic [1:0] entry_confidence;
    count_t entry_running;
    line_t entry_first;

    always_ff @(posedge entry_clock[i]) begin
      if (allocate_select[i]) begin
        entry_tag <= lookup_tag;
        entry_last <= '0;
        entry_confidence <= '0;
        entry_running <= '0;
        entry_first <= pending_first;
      end else begin
        if (learn_select[i]) begin
          entry_first <= pending_first;
        end
        if (resolve_select[i]) begin
          if (resolve_taken) begin
            entry_running <= (entry_running == 8'hff) ? 8'hff : entry_running + 8'd1;
          end else begin
            entry_running <= '0;
            entry_last <= new_trip;
            entry_confidence <= new_confidence;
          end
        end
      end
    end

    assign tag[i] = entry_tag;
    assign last_trip[i] = entry_last;
    assign confidence[i] = entry_confidence;
    assign running[i] = entry_running;
    assign first[i] = entry_first;
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      linked <= '0;
      round_robin <= '0;
    end else begin
      if (|allocate_select) begin
        if (round_robin == INDEX_BITS'(ENTRIES - 1)) begin
          round_robin <= '0;
        end else begin
          round_robin <= round_robin + 1'b1;
        end
      end
      for (int i = 0; i < ENTRIES; i++) begin
        if (unlink) begin
          linked[i] <= 1'b0;
        end else if (allocate_select[i] || learn_select[i]) begin
          linked[i] <= 1'b1;
        end
        if (allocate_select[i]) begin
          valid[i] <= 1'b1;
        end
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ($onehot0(resolve_equal)) else $error("two trip entries with one tag");
    end
  end

  // PENDING ACTION E
  always_ff @(posedge clk) begin
    if (rst || unlink) begin
      learn_pending <= 1'b0;
    end else begin
      learn_pending <= learn_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (learn_valid) begin
      pending_first <= learn_first;
    end
  end

  // REFRESH PORT
  always_ff @(posedge clk) begin
    if (rst || unlink) begin
      refresh_valid <= 1'b0;
    end else begin
      refresh_valid <= resolve_refresh;
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_refresh) begin
      refresh_line <= hit_learnt ? pending_first : hit_first;
      refresh_trip <= new_trip;
      refresh_confident <= new_confidence[1] & (new_trip != 8'hff);
    end
  end

endmodule
