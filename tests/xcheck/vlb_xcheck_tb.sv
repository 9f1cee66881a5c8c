// Four-state check that no control output of vettore_lb is unknown after reset.
`timescale 1ns/1ps

module vlb_xcheck_tb;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #0.5555 core_clk = ~core_clk;
  always #5.0 cfg_clk = ~cfg_clk;

  // STIMULUS
  logic fill_valid;
  logic [7:0] fill_mask;
  logic [511:0] fill_uop;
  logic [47:0] fill_pc;
  logic [23:0] fill_kind;
  logic replay_ready;
  logic pred_valid;
  logic [47:0] pred_pc;
  logic pred_bwd_valid;
  logic pred_bwd_taken;
  logic [47:0] pred_bwd_pc;
  logic [47:0] pred_target;
  logic [47:0] pred_bwd_next_pc;
  logic [15:0] pred_ctr;
  logic pred_inval_valid;
  logic res_valid;
  logic [47:0] res_pc;
  logic res_taken;
  logic res_mispredict;
  logic cfg_req;
  logic cfg_we;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;

  // OBSERVED
  wire fill_ready;
  wire replay_valid;
  wire [7:0] replay_mask;
  wire [511:0] replay_uop;
  wire pred_ready;
  wire pred_hold;
  wire pred_redirect;
  wire [47:0] pred_redirect_pc;
  wire pred_inval_ready;
  wire res_ready;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [15:0] scan_out;

  vettore_lb dut (.*);

  // LEGAL TRAFFIC
  // A four-segment loop whose branch is always taken: the predictor runs
  // ahead, decode follows it, and both restart at a redirect.
  int unsigned seed = 1;
  int unsigned predicted = 0;
  int unsigned decoded = 0;
  int unsigned errors = 0;
  int unsigned cycles = 0;
  int unsigned lines = 0;
  int unsigned held = 0;
  int unsigned accesses = 0;
  logic checking = 1'b0;

  function automatic logic [47:0] loop_pc(int unsigned index);
    return 48'h4000 + 48'(index % 4) * 48'h20;
  endfunction

  function automatic int unsigned index_of(logic [47:0] pc);
    return int'((pc - 48'h4000) / 48'h20) % 4;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      predicted <= 0;
      decoded <= 0;
    end else if (pred_redirect) begin
      predicted <= index_of(pred_redirect_pc);
      decoded <= index_of(pred_redirect_pc);
    end else begin
      if (pred_valid && pred_ready) begin
        predicted <= predicted + 1;
      end
      if (fill_valid && fill_ready) begin
        decoded <= decoded + 1;
      end
    end
  end

  always @(negedge core_clk) begin
    pred_valid <= core_rst_n && ($urandom % 4 != 0);
    pred_pc <= loop_pc(predicted);
    pred_bwd_valid <= (predicted % 4 == 3);
    pred_bwd_taken <= 1'b1;
    pred_bwd_pc <= loop_pc(3) + 48'h1c;
    pred_target <= loop_pc(0);
    pred_bwd_next_pc <= loop_pc(3) + 48'h20;
    pred_ctr <= 16'hffff;
    fill_valid <= core_rst_n && !pred_hold && (decoded + 1 < predicted) && ($urandom % 3 != 0);
    fill_mask <= 8'hff;
    fill_uop <= {16{32'(decoded)}};
    fill_pc <= loop_pc(decoded);
    fill_kind <= (decoded % 4 == 3) ? 24'o20000000 : 24'o0;
    replay_ready <= ($urandom % 5 != 0);
    res_valid <= ($urandom % 7 == 0);
    res_pc <= loop_pc(3) + 48'h1c;
    res_taken <= 1'b1;
    res_mispredict <= 1'b0;
    pred_inval_valid <= 1'b0;
  end

  // REGISTER PORT
  always @(negedge cfg_clk) begin
    if (!cfg_req && !cfg_ack && cfg_rst_n && ($urandom % 2 == 0)) begin
      cfg_req <= 1'b1;
      cfg_we <= $urandom % 2;
      cfg_addr <= 8'($urandom % 12);
      cfg_wdata <= $urandom;
    end else if (cfg_req && cfg_ack) begin
      cfg_req <= 1'b0;
      accesses <= accesses + checking;
    end
  end

  // CONTROL OUTPUTS
  function automatic bit unknown(logic [511:0] value);
    return $isunknown(value);
  endfunction

  always @(posedge core_clk) begin
    if (checking) begin
      cycles <= cycles + 1;
      lines <= lines + (replay_valid === 1'b1 && replay_ready === 1'b1);
      held <= held + (pred_hold === 1'b1);
      if (unknown({fill_ready, replay_valid, pred_ready, pred_hold, pred_redirect, pred_inval_ready, res_ready, scan_out})) begin
        errors <= errors + 1;
        $error("XCHECK unknown core control output at %0t: fill_ready=%b replay_valid=%b pred_ready=%b pred_hold=%b pred_redirect=%b pred_inval_ready=%b res_ready=%b",
               $time, fill_ready, replay_valid, pred_ready, pred_hold, pred_redirect, pred_inval_ready, res_ready);
      end
      if (replay_valid === 1'b1 && unknown(replay_mask)) begin
        errors <= errors + 1;
        $error("XCHECK unknown replay_mask with replay_valid at %0t", $time);
      end
      if (pred_redirect === 1'b1 && unknown(pred_redirect_pc)) begin
        errors <= errors + 1;
        $error("XCHECK unknown pred_redirect_pc with pred_redirect at %0t", $time);
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (checking && unknown(cfg_ack)) begin
      errors <= errors + 1;
      $error("XCHECK unknown cfg_ack at %0t", $time);
    end
    if (checking && cfg_ack === 1'b1 && unknown(cfg_rdata)) begin
      errors <= errors + 1;
      $error("XCHECK unknown cfg_rdata with cfg_ack at %0t", $time);
    end
  end

  // SEQUENCE
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    repeat (8) @(posedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    // Outputs are judged from the fourth core_clk edge after release: two
    // synchronizer stages and the first registered output.
    repeat (4) @(posedge core_clk);
    checking = 1'b1;
    repeat (3000) @(posedge core_clk);
    // The run must have replayed and used the register port, or it proves nothing.
    if (errors == 0 && cycles > 2900 && lines > 500 && held > 100 && accesses > 10) begin
      $display("XCHECK PASS %0d cycles, %0d lines, %0d cycles on hold, %0d register accesses", cycles, lines, held, accesses);
    end else begin
      $error("XCHECK FAIL %0d unknown outputs in %0d cycles, %0d lines, %0d cycles on hold, %0d register accesses", errors, cycles, lines, held, accesses);
    end
    $finish;
  end

endmodule
