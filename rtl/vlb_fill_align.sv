// Fill port register and micro-op packing crossbar.

module vlb_fill_align (
  input  logic         clk,
  input  logic         load,
  input  logic         scan_en,
  input  logic [7:0]   mask_in,
  input  logic [511:0] uop_in,
  input  logic [47:0]  pc_in,
  input  logic [23:0]  kind_in,
  output logic [7:0]   mask,
  output logic [511:0] uop,
  output logic [47:0]  pc,
  output logic [23:0]  kind,
  output logic [511:0] packed_uop,
  output logic [3:0]   count
);

  logic       fill_clk;
  logic [2:0] source_next [8];  // lane that feeds each bank
  logic [3:0] count_next;
  logic [2:0] source [8];

  // CLOCK GATE
  vlb_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (fill_clk)
  );

  // BANK SOURCE DECODE
  // The lane of each bank is decoded from the port mask ahead of the
  // register, so that c1 holds only the 8:1 mux in front of the macro
  // write data.
  always_comb begin
    count_next = '0;
    for (int b = 0; b < 8; b++) begin
      source_next[b] = '0;
    end
    for (int l = 0; l < 8; l++) begin
      if (mask_in[l]) begin
        source_next[count_next[2:0]] = 3'(l);
        count_next = count_next + 4'd1;
      end
    end
  end

  // FILL PORT REGISTER
  always_ff @(posedge fill_clk) begin
    mask <= mask_in;
    uop <= uop_in;
    pc <= pc_in;
    kind <= kind_in;
    count <= count_next;
    source <= source_next;
  end

  // PACKING CROSSBAR
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (4'(b) < count) begin
        packed_uop[64*b +: 64] = uop[64*source[b] +: 64];
      end else begin
        packed_uop[64*b +: 64] = '0;
      end
    end
  end

endmodule
