# Netlist edits of the ECO revision on the routed base (scripts/eco_edits.py). Base nets go by their names in
# the start netlist, and each is checked against its driver before the edits apply. The points were carried
# from the base of run 34 to the base laid out again with the capture mend by scripts/eco_remap.py and by the
# query of eco/query_signals.txt, and rewritten where the new base's logic takes another form.

# EXIT TERM AND ISSUE CHECK
# Inputs at issue, in the base
expect _018828_ _052984_ AND2x2_ASAP7_75t_L      # no lane disagrees
expect _031668_ _065805_ INVx1_ASAP7_75t_L       # some lane disagrees, the base's exit
expect _048149_ _082283_ AND4x1_ASAP7_75t_L      # no lane disagrees on a strong counter
expect net2714 rebuffer2714 INVx1_ASAP7_75t_L     # not a call line
expect _016699_ _050856_ AND4x1_ASAP7_75t_SL     # not a return line
expect _013689_ u_replay_ptr.entering$_DFFE_PP_ SDFHx2_ASAP7_75t_L     # no inner loop entered
expect net2872 rebuffer2872 BUFx2_ASAP7_75t_L    # nest stack not full
expect _013422_ u_capture.inval_pending$_DFFE_PP_ SDFHx2_ASAP7_75t_L   # no register invalidate waiting
expect _018205_ _052361_ OA331x1_ASAP7_75t_L     # no invalidate, no full nest stack and no end line without a backward branch
expect net3142 rebuffer3142 BUFx6f_ASAP7_75t_L   # not active
expect net999 rebuffer999 BUFx5_ASAP7_75t_L      # active

# The base folds the invalidate and the full nest stack into its check, so the ECO builds their term.
cell eco_no_stop_gate OA21x2_ASAP7_75t_L A1=net2872 A2=_013689_ B=_013422_ Y=eco_no_stop

# Lane disagreements and the head entry's counter bits, as the base's exit term pairs them
expect _018284_ _052440_ AO21x1_ASAP7_75t_L      # lane 0 agrees
expect _018516_ remap6693 AO21x1_ASAP7_75t_L
expect _018360_ _052516_ AO21x1_ASAP7_75t_L
expect _018438_ _052594_ AO21x2_ASAP7_75t_L
expect _018594_ _052750_ AO21x2_ASAP7_75t_L
expect _018672_ _052828_ AO32x1_ASAP7_75t_SL
expect _018748_ _052904_ AO21x1_ASAP7_75t_L
expect _018826_ remap6695 AO21x1_ASAP7_75t_L     # lane 7 agrees
expect _007492_ u_pred_queue.g_slot[0].entry[0]$_DFF_P_ SDFHx1_ASAP7_75t_L
expect _007507_ u_pred_queue.g_slot[0].entry[15]$_DFF_P_ SDFHx1_ASAP7_75t_L

# No lane disagrees on a strong counter, as deep as the base's exit term. The weak counters are early.
cell eco_weak_0_gate XOR2x1_ASAP7_75t_L A=_007492_ B=_007493_ Y=eco_weak_0
cell eco_weak_1_gate XOR2x1_ASAP7_75t_L A=_007494_ B=_007495_ Y=eco_weak_1
cell eco_weak_2_gate XOR2x1_ASAP7_75t_L A=_007496_ B=_007497_ Y=eco_weak_2
cell eco_weak_3_gate XOR2x1_ASAP7_75t_L A=_007498_ B=_007499_ Y=eco_weak_3
cell eco_weak_4_gate XOR2x1_ASAP7_75t_L A=_007500_ B=_007501_ Y=eco_weak_4
cell eco_weak_5_gate XOR2x1_ASAP7_75t_L A=_007502_ B=_007503_ Y=eco_weak_5
cell eco_weak_6_gate XOR2x1_ASAP7_75t_L A=_007504_ B=_007505_ Y=eco_weak_6
cell eco_weak_7_gate XOR2x1_ASAP7_75t_L A=_007506_ B=_007507_ Y=eco_weak_7
cell eco_no_strong_01_gate OA22x2_ASAP7_75t_SL A1=_018284_ A2=eco_weak_0 B1=_018516_ B2=eco_weak_1 Y=eco_no_strong_01
cell eco_no_strong_23_gate OA22x2_ASAP7_75t_SL A1=_018360_ A2=eco_weak_2 B1=_018438_ B2=eco_weak_3 Y=eco_no_strong_23
cell eco_no_strong_45_gate OA22x2_ASAP7_75t_SL A1=_018594_ A2=eco_weak_4 B1=_018672_ B2=eco_weak_5 Y=eco_no_strong_45
cell eco_no_strong_67_gate OA22x2_ASAP7_75t_SL A1=_018748_ A2=eco_weak_6 B1=_018826_ B2=eco_weak_7 Y=eco_no_strong_67
cell eco_no_strong_gate AND4x2_ASAP7_75t_SL A=eco_no_strong_01 B=eco_no_strong_23 C=eco_no_strong_45 D=eco_no_strong_67 Y=eco_no_strong

# A weak disagreement passes only on a line that is neither a call nor a return line. The base's call and
# return marks come late, so they enter beside the lane halves, one gate ahead of the last.
expect _018517_ _052673_ AND4x2_ASAP7_75t_SL     # lanes 0 to 3 agree
expect _018827_ _052983_ AND4x2_ASAP7_75t_SL     # lanes 4 to 7 agree
cell eco_plain_gate AND2x2_ASAP7_75t_L A=net2714 B=_016699_ Y=eco_plain
cell eco_plain_or_agree_gate AO21x2_ASAP7_75t_SL A1=_018517_ A2=_018827_ B=eco_plain Y=eco_plain_or_agree
cell eco_lanes_pass_gate AND2x2_ASAP7_75t_SL A=eco_no_strong B=eco_plain_or_agree Y=eco_lanes_pass

# An end line whose entry has no backward branch passes only with a disagreement, which makes it a
# continuation for the read stage to decide. The base's lane halves enter the last gate.
cell eco_end_no_branch_gate NOR2x1_ASAP7_75t_L A=net938 B=_016778_ Y=eco_end_no_branch
cell eco_end_ok_gate NAND3x1_ASAP7_75t_SL A=_018517_ B=_018827_ C=eco_end_no_branch Y=eco_end_ok

# A continuation for the redirect kind and the read stage: weak disagreements alone on a line that may go on
cell eco_may_go_gate AND4x1_ASAP7_75t_L A=eco_no_stop B=net2714 C=_016699_ D=net999 Y=eco_may_go
cell eco_redirect_gate AND3x1_ASAP7_75t_L A=eco_no_strong B=_031668_ C=eco_may_go Y=eco_redirect
cell eco_redirect_n_gate NAND3x1_ASAP7_75t_L A=eco_no_strong B=_031668_ C=eco_may_go Y=eco_redirect_n
cell eco_weak_line_gate AND4x1_ASAP7_75t_L A=_031668_ B=_048149_ C=net2714 D=_016699_ Y=eco_weak_line

# The check passes on a continuation. The stop, the read stage's keep flop, the redirect kind and the front
# end's block read this net.
expect _018829_ _052985_ AO21x2_ASAP7_75t_L      # check passes
remove _052985_
cell eco_check_pass_gate AO31x2_ASAP7_75t_SL A1=eco_no_stop A2=eco_lanes_pass A3=eco_end_ok B=net3142 Y=_018829_

# The nest stack's push, pop and loop-back take the line's issue without a stop from the base's lane terms,
# with the lane halves ANDed in last. They take the issue and the new check instead.
expect _016908_ _051064_ INVx1_ASAP7_75t_L       # issue
expect _016833_ remap6227 AOI21x1_ASAP7_75t_SL   # no hand-back or exit stop
cell eco_issue_ready_gate AND3x2_ASAP7_75t_SL A=_016908_ B=eco_no_stop C=_016833_ Y=eco_issue_ready
expect _024557_ remap6231 AND3x4_ASAP7_75t_SL    # issue without a stop
remove remap6231
cell eco_issue_go_gate AND4x2_ASAP7_75t_SL A=eco_issue_ready B=eco_no_strong C=eco_plain_or_agree D=eco_end_ok Y=_024557_
expect net6462 remap6807 AND3x1_ASAP7_75t_SL     # issue without a stop
remove remap6807
cell eco_issue_go_copy_gate AND4x1_ASAP7_75t_SL A=eco_issue_ready B=eco_no_strong C=eco_plain_or_agree D=eco_end_ok Y=net6462

# The base's early part of those terms reads nothing else.
expect net6128 remap6710 AOI21x1_ASAP7_75t_SL
remove remap6710
remove remap6972
remove remap6971
remove remap6708

# The entry's exit count leaves such a line out. The base computes the entry's pass inside the count's own
# gate, from the lanes and the end line's backward branch.
expect net938 rebuffer938 INVx4_ASAP7_75t_L      # the entry has a backward branch
expect _016778_ _050935_ AND4x2_ASAP7_75t_SL     # not an end line
cell eco_entry_base_gate OA21x2_ASAP7_75t_L A1=net938 A2=_016778_ B=_018828_ Y=eco_entry_base
cell eco_entry_pass_gate OR2x2_ASAP7_75t_L A=eco_entry_base B=eco_weak_line Y=eco_entry_pass
expect _031391_ _065528_ OA332x1_ASAP7_75t_L     # the count's gate, at issue
connect _065528_ A2 eco_entry_pass
connect _065528_ A3 eco_entry_pass
connect _065528_ B2 eco_entry_pass
connect _065528_ B3 eco_entry_pass

# Redirect kind: the continuation redirects to the successor, ahead of the alternate
expect _030035_ _064172_ AO21x1_ASAP7_75t_L      # kind bit 0 cleared where the check passes
cell eco_kind_successor_n_gate AND2x2_ASAP7_75t_L A=_018829_ B=eco_redirect_n Y=eco_kind_successor_n
connect _064172_ A2 eco_kind_successor_n
expect _046283_ _080417_ INVx2_ASAP7_75t_L       # kind bit 1
cell eco_kind_alternate_gate AND2x2_ASAP7_75t_L A=_046283_ B=eco_redirect_n Y=eco_kind_alternate
connect _080418_ A2 eco_kind_alternate
connect _080418_ A3 eco_kind_alternate

# The weak count takes the continuation.
expect _048150_ _082284_ AO32x1_ASAP7_75t_L      # next read_counts_weak
connect _082284_ A1 eco_redirect
connect _082284_ A2 eco_redirect

# The front end blocks after a continuation as after a path difference.
expect _018833_ remap6996 AND3x2_ASAP7_75t_L     # path difference
cell eco_clear_block_gate OR2x2_ASAP7_75t_L A=_018833_ B=eco_redirect Y=eco_clear_block
connect _081652_ A eco_clear_block

# END LINES IN THE READ STAGE
# A weak continuation at an end line goes on only with no backward branch in its entry, replay's direction
# taken and bit 56 of the PC word set. Otherwise its PC check fails.
expect _013417_ u_replay_ptr.read_end_line$_DFFE_PP_ SDFHx1_ASAP7_75t_L      # not an end line
expect _013778_ u_replay_ptr.read_counts_weak$_DFFE_PP_ SDFHx1_ASAP7_75t_L   # no continuation
expect _013693_ u_replay_ptr.read_bwd_valid$_DFF_P_ SDFHx1_ASAP7_75t_L       # no backward branch
expect _025131_ _059273_ INVx1_ASAP7_75t_L                                   # replay's direction taken
cell eco_end_back_gate AND3x1_ASAP7_75t_L A=_013693_ B=_025131_ C=_013970_ Y=eco_end_back
cell eco_end_pass_gate OR3x1_ASAP7_75t_L A=_013417_ B=_013778_ C=eco_end_back Y=eco_end_pass
expect _019805_ _053961_ AND4x1_ASAP7_75t_SL     # part of the PC compare
remove _053961_
cell eco_pc_match_gate AND5x1_ASAP7_75t_SL A=_019789_ B=_019794_ C=_019799_ D=_019804_ E=eco_end_pass Y=_019805_

# A continuation's entry trains nothing. The base's term for a line that is sent, ahead of the PC compare
expect _021912_ _056064_ AND2x2_ASAP7_75t_L      # a live line that is kept
expect _023857_ _058009_ AO32x2_ASAP7_75t_L      # detector trains
cell eco_train_gate AND2x2_ASAP7_75t_L A=_021912_ B=_013778_ Y=eco_train
connect _058009_ B2 eco_train

# CAPTURE
# Bit 56 of the PC word keeps the direction that capture followed at the loop branch.
expect _015810_ remap6892 AND3x4_ASAP7_75t_SL     # loop branch
expect _015622_ _049784_ INVx1_ASAP7_75t_L       # the entry's backward branch taken
expect _013970_ u_line_store.u_pc_store.u_macro fakeregfile_64x64
cell eco_loop_taken_gate AND2x2_ASAP7_75t_L A=_015810_ B=_015622_ Y=eco_loop_taken
connect u_line_store.u_pc_store.u_macro wdata_in[56] eco_loop_taken
remove u_line_store.u_pc_store.u_macro_5201      # the tie-low cell that bit 56 had
