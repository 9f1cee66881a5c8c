// Loop levels of the replay in progress, innermost in level 0.
module vlb_nest_stack
  import vlb_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic clear,
  input  logic load,               // hit: the body becomes the only level
  input  logic push,
  input  nest_level_t new_level,   // for load and push
  input  logic pop,
  input  logic loop_back,          // top level goes round once more

  output nest_level_t top,
  output logic [2:0] depth
);

  nest_level_t level [NEST_LEVELS];
  logic [NEST_LEVELS-1:0] valid;
  count_t count_plus_one;
  logic [COUNT_BITS:0] count_plus_two;
  logic last_after_loop;

  // NEXT ITERATION
  assign count_plus_one = (level[0].count == 8'hff) ? 8'hff : level[0].count + 8'd1;
  assign count_plus_two = {1'b0, level[0].count} + 9'd2;
  assign last_after_loop = count_plus_two >= {1'b0, level[0].trip};

  // LEVEL VALID
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      valid <= '0;
    end else if (load) begin
      valid <= 4'b0001;
    end else if (push) begin
      valid <= {valid[NEST_LEVELS-2:0], 1'b1};
    end else if (pop) begin
      valid <= {1'b0, valid[NEST_LEVELS-1:1]};
    end
  end

  // LEVELS
  always_ff @(posedge clk) begin
    if (load) begin
      level[0] <= new_level;
    end else if (push) begin
      level[0] <= new_level;
      for (int i = 1; i < NEST_LEVELS; i++) begin
        level[i] <= level[i-1];
      end
    end else if (pop) begin
      for (int i = 0; i < NEST_LEVELS - 1; i++) begin
        level[i] <= level[i+1];
      end
    end else if (loop_back) begin
      level[0].count <= count_plus_one;
      level[0].last <= last_after_loop;
    end
  end

  assign top = level[0];

  always_comb begin
    depth = '0;
    for (int i = 0; i < NEST_LEVELS; i++) begin
      depth += {2'b0, valid[i]};
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && valid[NEST_LEVELS-1])) else $error("nest stack overflow");
      assert (!(pop && !valid[0])) else $error("nest stack underflow");
      assert ($onehot0({load, push, pop, loop_back})) else $error("nest stack commands collide");
    end
  end

endmodule
