// Micro-op array of eight packed banks.

module vlb_uop_array (
  input  logic         clk,
  input  logic         rd_en,
  input  logic [5:0]   rd_addr,
  output logic [511:0] rd_data,
  input  logic [5:0]   wr_addr,
  input  logic [7:0]   wr_bank_en,
  input  logic [511:0] wr_data
);

  // BANKS
  for (genvar b = 0; b < 8; b++) begin : g_bank
    vlb_sram_64x64 u_bank (
      .clk     (clk),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (rd_data[64*b +: 64]),
      .wr_en   (wr_bank_en[b]),
      .wr_addr (wr_addr),
      .wr_data (wr_data[64*b +: 64])
    );
  end

endmodule
