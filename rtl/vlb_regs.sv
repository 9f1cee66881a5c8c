// Register file, event counters and core_clk side of the register port.

module vlb_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        req_async,
  input  logic        we_held,
  input  logic [7:0]  addr_held,
  input  logic [31:0] wdata_held,
  input  logic        ev_hit,
  input  logic        ev_replay_line,
  input  logic [3:0]  ev_replay_uops,
  input  logic        ev_capture,
  input  logic        ev_exit,
  input  logic        ev_weak_exit,
  input  logic        ev_redirect,
  input  logic [1:0]  status_state,
  input  logic [2:0]  status_depth,
  input  logic [6:0]  status_free,
  output logic        ack_level,
  output logic [31:0] rdata_held,
  output logic        ctrl_enable,
  output logic        inval_pulse
);

  localparam logic [7:0]  ADDR_ID = 8'h00;
  localparam logic [7:0]  ADDR_CTRL = 8'h01;
  localparam logic [7:0]  ADDR_STATUS = 8'h02;
  localparam logic [7:0]  ADDR_INVAL = 8'h03;
  localparam logic [7:0]  ADDR_HITS = 8'h04;
  localparam logic [7:0]  ADDR_REPLAY_LINES = 8'h05;
  localparam logic [7:0]  ADDR_REPLAY_UOPS = 8'h06;
  localparam logic [7:0]  ADDR_CAPTURES = 8'h07;
  localparam logic [7:0]  ADDR_EXITS = 8'h08;
  localparam logic [7:0]  ADDR_REDIRECTS = 8'h09;
  localparam logic [7:0]  ADDR_WEAK_EXITS = 8'h0A;
  localparam logic [31:0] ID_VALUE = 32'h564C_4201;
  localparam int          COUNTERS = 7;

  logic        request;
  logic [4:0]  settle_count;
  logic        settled;
  logic        access;
  logic        write;
  logic [31:0] read_data;
  logic [31:0] amount [COUNTERS];  // counter increments, HITS first
  logic [31:0] counter [COUNTERS];

  // REQUEST SYNCHRONIZER
  vlb_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req_async),
    .q   (request)
  );

  // RESET SETTLE
  // After reset the next access waits 31 cycles. The acknowledge then stays
  // low long enough for cfg_clk to see it fall, and a word that the cfg side
  // is still sampling from before the reset cannot change under it.
  assign settled = &settle_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  // ACCESS
  assign access = request && !ack_level && settled;
  assign write = access && we_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_level <= 1'b0;
    end else if (access) begin
      ack_level <= 1'b1;
    end else if (!request) begin
      ack_level <= 1'b0;
    end
  end

  // CONTROL AND INVALIDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_enable <= 1'b1;
    end else if (write && addr_held == ADDR_CTRL) begin
      ctrl_enable <= wdata_held[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inval_pulse <= 1'b0;
    end else begin
      inval_pulse <= write && addr_held == ADDR_INVAL && wdata_held[0];
    end
  end

  // EVENT COUNTERS
  assign amount[0] = {31'd0, ev_hit};
  assign amount[1] = {31'd0, ev_replay_line};
  assign amount[2] = {28'd0, ev_replay_uops};
  assign amount[3] = {31'd0, ev_capture};
  assign amount[4] = {31'd0, ev_exit};
  assign amount[5] = {31'd0, ev_redirect};
  assign amount[6] = {31'd0, ev_weak_exit};

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst) begin
        counter[c] <= '0;
      end else if (write && addr_held == ADDR_HITS + 8'(c)) begin
        counter[c] <= wdata_held;
      end else if (amount[c] != '0) begin
        counter[c] <= counter[c] + amount[c];
      end
    end
  end

  // READ DATA
  always_comb begin
    case (addr_held)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CTRL: read_data = {31'd0, ctrl_enable};
      ADDR_STATUS: read_data = {19'd0, status_free, 1'b0, status_depth, status_state};
      ADDR_HITS: read_data = counter[0];
      ADDR_REPLAY_LINES: read_data = counter[1];
      ADDR_REPLAY_UOPS: read_data = counter[2];
      ADDR_CAPTURES: read_data = counter[3];
      ADDR_EXITS: read_data = counter[4];
      ADDR_REDIRECTS: read_data = counter[5];
      ADDR_WEAK_EXITS: read_data = counter[6];
      default: read_data = '0;
    endcase
  end

  // The word has no reset, so that a core reset cannot change it while the
  // cfg side samples it.
  always_ff @(posedge clk) begin
    if (access) begin
      rdata_held <= read_data;
    end
  end

endmodule
