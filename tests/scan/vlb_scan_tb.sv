// Scan shift through every chain of the vettore_lb netlist.
`timescale 1ns/1ps

module vlb_scan_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_BITS = 256;      // bits checked at scan_out beyond the longest chain
  localparam real SHIFT_HALF_NS = 5.0;

  // CLOCKS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #(SHIFT_HALF_NS) core_clk = ~core_clk;
  always #(SHIFT_HALF_NS) cfg_clk = ~cfg_clk;

  // PORTS
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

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

  vettore_lb dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .fill_valid       (1'b0),
    .fill_ready       (fill_ready),
    .fill_mask        (8'h00),
    .fill_uop         (512'h0),
    .fill_pc          (48'h0),
    .fill_kind        (24'h0),
    .replay_valid     (replay_valid),
    .replay_ready     (1'b0),
    .replay_mask      (replay_mask),
    .replay_uop       (replay_uop),
    .pred_valid       (1'b0),
    .pred_ready       (pred_ready),
    .pred_pc          (48'h0),
    .pred_bwd_valid   (1'b0),
    .pred_bwd_taken   (1'b0),
    .pred_bwd_pc      (48'h0),
    .pred_target      (48'h0),
    .pred_bwd_next_pc (48'h0),
    .pred_ctr         (16'h0),
    .pred_hold        (pred_hold),
    .pred_redirect    (pred_redirect),
    .pred_redirect_pc (pred_redirect_pc),
    .pred_inval_valid (1'b0),
    .pred_inval_ready (pred_inval_ready),
    .res_valid        (1'b0),
    .res_ready        (res_ready),
    .res_pc           (48'h0),
    .res_taken        (1'b0),
    .res_mispredict   (1'b0),
    .cfg_req          (1'b0),
    .cfg_we           (1'b0),
    .cfg_addr         (8'h00),
    .cfg_wdata        (32'h0),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // CHAIN TABLE
  // One line a chain: number, flops, inverting stages from scan_in to scan_out.
  int length [CHAINS];
  bit inverted [CHAINS];
  bit listed [CHAINS];

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int flops;
    int stages;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "SCAN FAIL no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN FAIL cannot read %s", path);
    while ($fscanf(file, "%d %d %d", chain, flops, stages) == 3) begin
      if (chain < 0 || chain >= CHAINS || flops < 1) $fatal(1, "SCAN FAIL bad line for chain %0d in %s", chain, path);
      length[chain] = flops;
      inverted[chain] = stages % 2;
      listed[chain] = 1'b1;
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++) begin
      if (!listed[i]) $fatal(1, "SCAN FAIL chain %0d missing from %s", i, path);
    end
  endtask

  // SHIFT AND CHECK
  // scan_in changes on the falling edge, and scan_out is sampled there before it does. A bit driven
  // before rising edge k leaves the last flop of a chain of length L after edge k + L - 1.
  logic [15:0] driven [$];
  int matched [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int seed;

  initial begin
    int cycles;
    int longest;
    int failed;
    logic expected;

    read_chains();
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    longest = 0;
    for (int i = 0; i < CHAINS; i++) longest = length[i] > longest ? length[i] : longest;
    cycles = longest + EXTRA_BITS;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i]) begin
          expected = driven[cycle - length[i]][i] ^ inverted[i];
          if (scan_out[i] === expected) begin
            matched[i]++;
          end else begin
            if (errors[i] == 0) first_error[i] = cycle;
            errors[i]++;
          end
        end
      end
      driven.push_back(16'($urandom()));
      scan_in = driven[cycle];
    end

    // REPORT
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (errors[i] == 0 && matched[i] > 0) begin
        $display("SCAN chain %2d: %4d flops, %s, %0d bits out as shifted in", i, length[i],
                 inverted[i] ? "inverting" : "non-inverting", matched[i]);
      end else begin
        $display("SCAN FAIL chain %2d: %4d flops, %s, %0d of %0d bits wrong, first at shift %0d", i, length[i],
                 inverted[i] ? "inverting" : "non-inverting", errors[i], errors[i] + matched[i], first_error[i]);
        failed++;
      end
    end
    if (failed == 0) $display("SCAN PASS %0d chains, %0d shifts at %0.1f ns", CHAINS, cycles, 2.0 * SHIFT_HALF_NS);
    else $error("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
