// Line PC and resolution word store.

module vlb_line_store (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] pc_rd_data,
  output logic [63:0] res_rd_data,
  input  logic        pc_wr_en,
  input  logic [5:0]  pc_wr_addr,
  input  logic [63:0] pc_wr_data,
  input  logic        res_wr_en,
  input  logic [5:0]  res_wr_addr,
  input  logic [63:0] res_wr_data
);

  // LINE PC AND FILL MASK
  vlb_sram_64x64 u_pc_store (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (pc_rd_data),
    .wr_en   (pc_wr_en),
    .wr_addr (pc_wr_addr),
    .wr_data (pc_wr_data)
  );

  // RESOLUTION WORD
  vlb_sram_64x64 u_res_store (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (res_rd_data),
    .wr_en   (res_wr_en),
    .wr_addr (res_wr_addr),
    .wr_data (res_wr_data)
  );

endmodule
