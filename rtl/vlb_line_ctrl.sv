// Control flops of the 64 lines, read by a one-hot select.
module vlb_line_ctrl
  import vlb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // READ
  input  logic [LINES-1:0] read_select,
  output line_ctrl_t read_row,

  // NEW LINE
  input  logic write_valid,
  input  line_t write_line,
  input  line_ctrl_t write_row,

  // NEXT POINTER
  input  logic link_valid,
  input  line_t link_line,
  input  line_t link_next,
  input  logic link_start,
  input  logic link_tentative,

  // TENTATIVE CONTINUATIONS
  input  logic tentative_keep,
  input  logic tentative_drop,

  // LAST-HELD MARK
  input  logic last_valid,
  input  line_t last_line,

  // TRIP COPY
  input  logic refresh_valid,
  input  line_t refresh_line,
  input  count_t refresh_trip,
  input  logic refresh_confident
);

  typedef struct packed {
    logic end_mark;
    logic call_mark;
    logic return_mark;
    logic [LANES-1:0] check_mask;
    logic [LANES-1:0] check_taken;
  } marks_t;

  typedef struct packed {
    line_t next;
    logic next_valid;
    logic next_start;
    count_t trip;
    logic confident;
  } pointer_t;

  line_ctrl_t row [LINES];
  logic [LINES-1:0] write_here;
  logic [LINES-1:0] link_here;
  logic [LINES-1:0] last_here;
  logic [LINES-1:0] refresh_here;
  logic [LINES-1:0] tentative;
  logic [LINES-1:0] drop_here;
  logic [LINES-1:0] body_clock;
  logic [LINES-1:0] pointer_clock;

  // ROW DECODE
  always_comb begin
    for (int r = 0; r < LINES; r++) begin
      write_here[r] = write_valid & (write_line == LINE_BITS'(r));
      link_here[r] = link_valid & (link_line == LINE_BITS'(r));
      last_here[r] = last_valid & (last_line == LINE_BITS'(r));
      refresh_here[r] = refresh_valid & (refresh_line == LINE_BITS'(r));
      drop_here[r] = tentative_drop & tentative[r];
    end
  end

  // ROWS
  for (genvar r = 0; r < LINES; r++) begin : g_row
    vlb_clock_gate u_body_gate (
      .clk(clk),
      .enable(write_here[r]),
      .test_enable(scan_en),
      .gclk(body_clock[r])
    );

    vlb_clock_gate u_pointer_gate (
      .clk(clk),
      .enable(write_here[r] | link_here[r] | refresh_here[r] | drop_here[r]),
      .test_enable(scan_en),
      .gclk(pointer_clock[r])
    );

    marks_t row_marks;
    pointer_t row_pointer;
    logic row_last;

    // marks and checked branches
    always_ff @(posedge body_clock[r]) begin
      row_marks.end_mark <= write_row.end_mark;
      row_marks.call_mark <= write_row.call_mark;
      row_marks.return_mark <= write_row.return_mark;
      row_marks.check_mask <= write_row.check_mask;
      row_marks.check_taken <= write_row.check_taken;
    end

    // next pointer and trip copy
    always_ff @(posedge pointer_clock[r]) begin
      if (write_here[r]) begin
        row_pointer.next <= '0;
        row_pointer.next_valid <= 1'b0;
        row_pointer.next_start <= 1'b0;
        row_pointer.trip <= write_row.trip;
        row_pointer.confident <= write_row.confident;
      end else begin
        if (link_here[r]) begin
          row_pointer.next <= link_next;
          row_pointer.next_valid <= 1'b1;
          row_pointer.next_start <= link_start;
        end else if (drop_here[r]) begin
          row_pointer.next_valid <= 1'b0;
        end
        if (refresh_here[r]) begin
          row_pointer.trip <= refresh_trip;
          row_pointer.confident <= refresh_confident;
        end
      end
    end

    // continuation into a capture that has not ended
    always_ff @(posedge clk) begin
      if (rst || tentative_keep || tentative_drop) begin
        tentative[r] <= 1'b0;
      end else if (link_here[r]) begin
        tentative[r] <= link_tentative;
      end
    end

    always_ff @(posedge clk) begin
      if (write_here[r]) begin
        row_last <= write_row.last_held;
      end else if (last_here[r]) begin
        row_last <= 1'b1;
      end
    end

    assign row[r] = '{
      next: row_pointer.next,
      next_valid: row_pointer.next_valid,
      next_start: row_pointer.next_start,
      end_mark: row_marks.end_mark,
      call_mark: row_marks.call_mark,
      return_mark: row_marks.return_mark,
      last_held: row_last,
      check_mask: row_marks.check_mask,
      check_taken: row_marks.check_taken,
      trip: row_pointer.trip,
      confident: row_pointer.confident
    };
  end

  // READ SELECT
  always_comb begin
    read_row = '0;
    for (int r = 0; r < LINES; r++) begin
      read_row |= read_select[r] ? row[r] : '0;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    assert ($isunknown(read_select) || $onehot0(read_select)) else $error("line control read select is not one-hot");
    if (write_valid && link_valid) begin
      assert (write_line != link_line) else $error("line written and linked in one cycle");
    end
  end

endmodule
