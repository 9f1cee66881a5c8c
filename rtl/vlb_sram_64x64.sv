// Two-port 64x64 register file macro wrapper.

module vlb_sram_64x64 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data
);

  // MACRO
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

  // ASSERTIONS
  // The macro returns an unknown word when both ports meet on one line.
  assert property (@(posedge clk) rd_en && wr_en |-> rd_addr != wr_addr)
    else $error("vlb_sram_64x64: read and write of line %0d in one cycle", rd_addr);

endmodule
