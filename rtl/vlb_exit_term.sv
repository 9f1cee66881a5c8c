// Branch check of the line being issued against its paired entry.
module vlb_exit_term
  import vlb_pkg::*;
(
  input  logic [LANES-1:0] check_mask,
  input  logic [LANES-1:0] check_taken,
  input  logic [2*LANES-1:0] ctr,
  output logic exit,
  output logic exit_weak,
  output logic keep_going
);

  logic [LANES-1:0] disagree;
  logic [LANES-1:0] strong_counter;

  // LANE CHECK
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      disagree[lane] = check_mask[lane] & (check_taken[lane] ^ ctr[2*lane+1]);
      strong_counter[lane] = ~(ctr[2*lane+1] ^ ctr[2*lane]);
    end
  end

  assign exit = |disagree;

  // Ends where every disagreeing counter is weak, counted for the ECO's evaluation
  assign exit_weak = exit & ~|(disagree & strong_counter);

  // Replay never continues past a disagreement in this revision.
  assign keep_going = 1'b0;

endmodule
