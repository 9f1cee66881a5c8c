# Netlist edits of the ECO revision on the routed base (scripts/eco_edits.py). Base nets go by their names in
# the start netlist, and each is checked against its driver before the edits apply. The drivers' masters are
# those of the base of run 34, whose repairs sized eight of them apart from release 1.2's base.

# EXIT TERM AND ISSUE CHECK
# Inputs at issue, in the base
expect _030347_ _064350_ AND5x1_ASAP7_75t_SL     # no lane disagrees
expect _048033_ _082019_ INVx1_ASAP7_75t_L       # some lane disagrees, the base's exit
expect _048032_ _082018_ AND4x1_ASAP7_75t_L      # no lane disagrees on a strong counter
expect _028293_ _062296_ AND2x4_ASAP7_75t_L      # not a call line
expect _028087_ _062091_ AND2x4_ASAP7_75t_L      # not a return line
expect _030349_ _064352_ OA21x2_ASAP7_75t_L      # no register invalidate and no full nest stack, while active
expect net6192 remap6303 OA21x2_ASAP7_75t_L      # that, and no end line without a backward branch
expect net5967 rebuffer5967 INVx13_ASAP7_75t_L   # not active
expect net3629 rebuffer3629 BUFx6f_ASAP7_75t_L   # active

# Lane disagreements and the head entry's counter bits, as the base's exit term pairs them
expect _029922_ _063925_ AO21x2_ASAP7_75t_L      # lane 0 agrees
expect _030036_ _064039_ AO21x1_ASAP7_75t_SL
expect _029805_ _063808_ AO21x1_ASAP7_75t_L
expect _029999_ _064002_ AO21x2_ASAP7_75t_L
expect _030346_ _064349_ AO21x1_ASAP7_75t_SL
expect _030232_ _064235_ AO21x1_ASAP7_75t_L
expect _030117_ _064120_ AO21x1_ASAP7_75t_L
expect _030309_ _064312_ AO21x1_ASAP7_75t_SL     # lane 7 agrees
expect _007620_ u_pred_queue.g_slot[0].entry[0]$_DFF_P_ SDFHx4_ASAP7_75t_L
expect _007635_ u_pred_queue.g_slot[0].entry[15]$_DFF_P_ SDFHx2_ASAP7_75t_L

# Weak counters, one a lane
cell eco_weak_0_gate XOR2x1_ASAP7_75t_L A=_007620_ B=_007621_ Y=eco_weak_0
cell eco_weak_1_gate XOR2x1_ASAP7_75t_L A=_007622_ B=_007623_ Y=eco_weak_1
cell eco_weak_2_gate XOR2x1_ASAP7_75t_L A=_007624_ B=_007625_ Y=eco_weak_2
cell eco_weak_3_gate XOR2x1_ASAP7_75t_L A=_007626_ B=_007627_ Y=eco_weak_3
cell eco_weak_4_gate XOR2x1_ASAP7_75t_L A=_007628_ B=_007629_ Y=eco_weak_4
cell eco_weak_5_gate XOR2x1_ASAP7_75t_L A=_007630_ B=_007631_ Y=eco_weak_5
cell eco_weak_6_gate XOR2x1_ASAP7_75t_L A=_007632_ B=_007633_ Y=eco_weak_6
cell eco_weak_7_gate XOR2x1_ASAP7_75t_L A=_007634_ B=_007635_ Y=eco_weak_7

# No strong disagreement, as deep as the base's exit term. The base's own net for it is two gates later.
cell eco_no_strong_01_gate OA22x2_ASAP7_75t_SL A1=_029922_ A2=eco_weak_0 B1=_030036_ B2=eco_weak_1 Y=eco_no_strong_01
cell eco_no_strong_23_gate OA22x2_ASAP7_75t_SL A1=_029805_ A2=eco_weak_2 B1=_029999_ B2=eco_weak_3 Y=eco_no_strong_23
cell eco_no_strong_45_gate OA22x2_ASAP7_75t_SL A1=_030346_ A2=eco_weak_4 B1=_030232_ B2=eco_weak_5 Y=eco_no_strong_45
cell eco_no_strong_67_gate OA22x2_ASAP7_75t_SL A1=_030117_ A2=eco_weak_6 B1=_030309_ B2=eco_weak_7 Y=eco_no_strong_67
cell eco_no_strong_gate AND4x2_ASAP7_75t_SL A=eco_no_strong_01 B=eco_no_strong_23 C=eco_no_strong_45 D=eco_no_strong_67 Y=eco_no_strong

# A disagreement on a line that may go on: neither a call nor a return line, no invalidate, room in the nest
# stack. The early terms come first, so the disagreement enters one gate ahead of the check.
cell eco_may_go_n_gate NAND3x1_ASAP7_75t_L A=_030349_ B=_028293_ C=_028087_ Y=eco_may_go_n
cell eco_exit_may_go_gate NOR2x1_ASAP7_75t_SL A=_030347_ B=eco_may_go_n Y=eco_exit_may_go

# The same continuation for the redirect kind and the read stage, from the base's slower exit net, which
# keeps load off the check's path
cell eco_may_go_gate AND4x1_ASAP7_75t_L A=_030349_ B=_028293_ C=_028087_ D=net3629 Y=eco_may_go
cell eco_redirect_gate AND3x1_ASAP7_75t_L A=eco_no_strong B=_048033_ C=eco_may_go Y=eco_redirect
cell eco_redirect_n_gate NAND3x1_ASAP7_75t_L A=eco_no_strong B=_048033_ C=eco_may_go Y=eco_redirect_n
cell eco_weak_line_gate AND4x1_ASAP7_75t_L A=_048033_ B=_048032_ C=_028293_ D=_028087_ Y=eco_weak_line

# The check passes on a continuation. Every user of the check (the stop, the pointer, the nest stack, the
# front end's block and the read stage's flops) reads this one net. Weak disagreements alone pass where the
# line may go on. With no disagreement the base's terms hold.
expect _030350_ remap6304 AO21x2_ASAP7_75t_SL    # check passes
remove remap6304
cell eco_check_pass_gate AO221x2_ASAP7_75t_SL A1=_030347_ A2=net6192 B1=eco_no_strong B2=eco_exit_may_go C=net5967 Y=_030350_

# The entry's exit count leaves such a line out.
expect _030348_ _064351_ OA21x2_ASAP7_75t_L      # entry passes
cell eco_entry_pass_gate OR2x2_ASAP7_75t_L A=_030348_ B=eco_weak_line Y=eco_entry_pass
connect _081997_ A eco_entry_pass

# Redirect kind: the continuation redirects to the successor, ahead of the alternate
expect _046386_ _080378_ INVx1_ASAP7_75t_L       # check fails
expect _046391_ _080383_ AO221x2_ASAP7_75t_L     # kind bit 1
cell eco_kind_successor_gate OR2x2_ASAP7_75t_L A=_046386_ B=eco_redirect Y=eco_kind_successor
connect _080379_ B2 eco_kind_successor
connect _080379_ B3 eco_kind_successor
cell eco_kind_alternate_gate AND2x2_ASAP7_75t_L A=_046391_ B=eco_redirect_n Y=eco_kind_alternate
connect _080384_ A1 eco_kind_alternate

# The weak count takes the continuation.
expect _048035_ _082021_ AO32x1_ASAP7_75t_L      # next read_counts_weak
connect _082021_ A1 eco_redirect
connect _082021_ A2 eco_redirect

# The front end blocks after a continuation as after a path difference.
expect _046390_ _080382_ AO32x1_ASAP7_75t_L      # path difference
cell eco_clear_block_gate OR2x2_ASAP7_75t_L A=_046390_ B=eco_redirect Y=eco_clear_block
connect _081619_ B eco_clear_block

# END LINES IN THE READ STAGE
# A weak continuation at an end line goes on only with no backward branch in its entry, replay's direction
# taken and bit 56 of the PC word set. Otherwise its PC check fails.
expect _013545_ u_replay_ptr.read_end_line$_DFFE_PP_ SDFHx1_ASAP7_75t_L      # not an end line
expect _013777_ u_replay_ptr.read_counts_weak$_DFFE_PP_ SDFHx2_ASAP7_75t_L   # no continuation
expect _013692_ u_replay_ptr.read_bwd_valid$_DFF_P_ SDFHx1_ASAP7_75t_L       # no backward branch
expect net618 rebuffer618 INVx1_ASAP7_75t_L                                  # replay's direction taken
cell eco_end_back_gate AND3x1_ASAP7_75t_L A=_013692_ B=net618 C=_013905_ Y=eco_end_back
cell eco_end_pass_gate OR3x1_ASAP7_75t_L A=_013545_ B=_013777_ C=eco_end_back Y=eco_end_pass
expect _020495_ _054503_ AND3x1_ASAP7_75t_SL     # part of the PC compare
remove _054503_
cell eco_pc_match_gate AND4x1_ASAP7_75t_SL A=_020454_ B=_020444_ C=_020475_ D=eco_end_pass Y=_020495_

# A continuation's entry trains nothing. The base's net for a line that is sent also trains the detector.
expect _020497_ _054505_ AND3x2_ASAP7_75t_L      # line sent
expect _023133_ _057141_ AO21x2_ASAP7_75t_L      # detector trains
cell eco_train_gate AND2x2_ASAP7_75t_L A=_020497_ B=_013777_ Y=eco_train
connect _057141_ B eco_train

# CAPTURE
# Bit 56 of the PC word keeps the direction that capture followed at the loop branch.
expect _014837_ remap6111 AND2x4_ASAP7_75t_L     # loop branch
expect net899 rebuffer899 INVx2_ASAP7_75t_L      # the entry's backward branch taken
expect _013905_ u_line_store.u_pc_store.u_macro fakeregfile_64x64
cell eco_loop_taken_gate AND2x2_ASAP7_75t_L A=_014837_ B=net899 Y=eco_loop_taken
connect u_line_store.u_pc_store.u_macro wdata_in[56] eco_loop_taken
remove u_line_store.u_pc_store.u_macro_5273      # the tie-low cell that bit 56 had
