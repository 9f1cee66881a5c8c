# Signals of the start revision that the edits read or replace, as FILE SIGNAL
vlb_replay_ptr.sv check_fail
vlb_replay_ptr.sv entry_fail
vlb_replay_ptr.sv stop
vlb_replay_ptr.sv path_difference
vlb_replay_ptr.sv issue
vlb_replay_ptr.sv issue_clear
vlb_replay_ptr.sv read_pc_fail
vlb_replay_ptr.sv train_valid
vlb_replay_ptr.sv nest_full
vlb_replay_ptr.sv end_without_branch
vlb_exit_term.sv exit
vlb_exit_term.sv exit_weak
vlb_capture.sv loop_taken
vettore_lb.sv pc_match
