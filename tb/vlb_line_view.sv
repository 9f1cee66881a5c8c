// Line view: reads the block's line store, banks and line control for the bench.
module vlb_line_view;

  import vlb_tb_pkg::*;

  // WRITES OF THE LAST EDGE
  // Sampled at the edge, where the write ports still show what that edge writes.
  line_writes_t last_writes;

  always @(posedge dut.core_clk) begin
    last_writes.line <= dut.line_write === 1'b1 ? int'(dut.write_line) : -1;
    last_writes.banks <= dut.line_write === 1'b1 ? dut.bank_enable : 8'h00;
    last_writes.result_line <= dut.result_write === 1'b1 ? int'(dut.result_line) : -1;
    last_writes.link_line <= dut.link_valid === 1'b1 ? int'(dut.link_line) : -1;
    last_writes.last_line <= dut.last_valid === 1'b1 ? int'(dut.last_line) : -1;
  end

  // READER
  class view_reader extends vlb_line_reader;

    virtual function void read(int line, output line_state_t state);
      state.pc_word = dut.u_line_store.u_pc_store.u_macro.memory[line];
      state.successor = dut.u_line_store.u_res_store.u_macro.memory[line][47:0];
      state.successor_known = 1;
      state.bank[0] = dut.u_uop_array.g_bank[0].u_bank.u_macro.memory[line];
      state.bank[1] = dut.u_uop_array.g_bank[1].u_bank.u_macro.memory[line];
      state.bank[2] = dut.u_uop_array.g_bank[2].u_bank.u_macro.memory[line];
      state.bank[3] = dut.u_uop_array.g_bank[3].u_bank.u_macro.memory[line];
      state.bank[4] = dut.u_uop_array.g_bank[4].u_bank.u_macro.memory[line];
      state.bank[5] = dut.u_uop_array.g_bank[5].u_bank.u_macro.memory[line];
      state.bank[6] = dut.u_uop_array.g_bank[6].u_bank.u_macro.memory[line];
      state.bank[7] = dut.u_uop_array.g_bank[7].u_bank.u_macro.memory[line];
      foreach (state.bank_known[bank]) state.bank_known[bank] = 1;
      state.next = dut.u_line_ctrl.row[line].next_valid === 1'b1 ? int'(dut.u_line_ctrl.row[line].next) : -1;
      state.next_start = dut.u_line_ctrl.row[line].next_start;
      state.end_mark = dut.u_line_ctrl.row[line].end_mark;
      state.call_mark = dut.u_line_ctrl.row[line].call_mark;
      state.return_mark = dut.u_line_ctrl.row[line].return_mark;
      state.last_held = dut.u_line_ctrl.row[line].last_held;
      state.check_mask = dut.u_line_ctrl.row[line].check_mask;
      state.check_taken = dut.u_line_ctrl.row[line].check_taken;
      state.trips = '{int'(dut.u_line_ctrl.row[line].trip)};
      state.confident = '{dut.u_line_ctrl.row[line].confident};
    endfunction

    virtual function void writes(output line_writes_t seen);
      seen = last_writes;
    endfunction

  endclass

  initial begin
    view_reader reader;
    reader = new();
    line_reader = reader;
  end

endmodule

bind vlb_tb vlb_line_view u_line_view ();
