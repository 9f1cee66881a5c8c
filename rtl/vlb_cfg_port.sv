// cfg_clk side of the four-phase register port.

module vlb_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        ack_async,
  input  logic [31:0] rdata_async,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        req_level,
  output logic        we_held,
  output logic [7:0]  addr_held,
  output logic [31:0] wdata_held
);

  logic       acknowledge;
  logic [1:0] settle;
  logic       start;
  logic       withdrawn;     // requester has lowered cfg_req for this request
  logic       ack_register;
  logic       ack_next;

  // ACKNOWLEDGE SYNCHRONIZER
  vlb_sync #(.WIDTH(1)) u_ack_sync (
    .clk (cfg_clk),
    .d   (ack_async),
    .q   (acknowledge)
  );

  // RESET SETTLE
  // A request cut off by reset may still be acknowledged, and that
  // acknowledge can leave the synchronizer up to two cycles after the reset
  // edge. No request starts before then.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // REQUEST
  assign start = cfg_req && !req_level && !acknowledge && settle[1];

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      req_level <= 1'b0;
    end else if (start) begin
      req_level <= 1'b1;
    end else if ((withdrawn || !cfg_req) && acknowledge) begin
      req_level <= 1'b0;
    end
  end

  // Once the requester has lowered cfg_req, a second acknowledge after a
  // core reset only completes the request inside and never reaches cfg_ack.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      withdrawn <= 1'b0;
    end else if (start) begin
      withdrawn <= 1'b0;
    end else if (req_level && !cfg_req) begin
      withdrawn <= 1'b1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (start) begin
      we_held <= cfg_we;
      addr_held <= cfg_addr;
      wdata_held <= cfg_wdata;
    end
  end

  // ACKNOWLEDGE AND READ DATA
  assign ack_next = req_level && !withdrawn && cfg_req && acknowledge;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      ack_register <= 1'b0;
    end else begin
      ack_register <= ack_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_rdata <= '0;
    end else if (ack_next && !ack_register) begin
      cfg_rdata <= rdata_async;
    end
  end

  // Forced low in the first cycle of reset, as the other handshake outputs are.
  assign cfg_ack = ack_register && !cfg_rst;

endmodule
