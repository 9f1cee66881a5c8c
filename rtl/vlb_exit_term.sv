// Forward-branch exit term of the line being issued.
module vlb_exit_term
  import vlb_pkg::*;
(
  input  logic [LANES-1:0] forward_mask,
  input  logic [LANES-1:0] forward_taken,
  input  logic [2*LANES-1:0] ctr,
  output logic exit,
  output logic keep_going
);

  logic [LANES-1:0] disagree;

  // LANE CHECK
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      disagree[lane] = forward_mask[lane] & (forward_taken[lane] ^ ctr[2*lane+1]);
    end
  end

  assign exit = |disagree;

  // Replay never continues past a disagreement in this revision.
  assign keep_going = 1'b0;

endmodule
