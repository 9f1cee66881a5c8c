# Netlist edits of the capture-leak revision on release 1.2's routed ECO revision (scripts/eco_edits.py). Start
# nets go by their names in the start netlist, and each is checked against its driver before the edits apply.

# LINE RELEASE
# The abort's restore of the line counts and the call tracker's drop also take a capture end in the cycle that
# replaces the armed entry. The abort itself, and the rest of the capture's end, stay as they are.
expect _031664_ _065667_ OA211x2_ASAP7_75t_L      # armed entry replaced in this cycle
expect _038684_ _072685_ OR2x2_ASAP7_75t_L        # capture ends
expect _020525_ _054533_ INVx2_ASAP7_75t_L        # abort
expect _020400_ _054408_ AO32x1_ASAP7_75t_L       # no abort
cell eco_leak_release_gate AO21x1_ASAP7_75t_L A1=_038684_ A2=_031664_ B=_020525_ Y=eco_leak_release
cell eco_leak_keep_gate AOI21x1_ASAP7_75t_L A1=_038684_ A2=_031664_ B=_020525_ Y=eco_leak_keep

# Line counts, where the start reads no abort
connect _061912_ A eco_leak_keep
connect _061916_ B eco_leak_keep

# Call tracker's drop, one entry a pin
connect _054534_ B eco_leak_release
connect _081496_ B eco_leak_release
connect _081504_ B1 eco_leak_release
connect _081513_ B1 eco_leak_release
connect _081522_ B1 eco_leak_release
connect _081531_ B eco_leak_release
connect _081539_ B1 eco_leak_release
connect _081548_ B eco_leak_release
connect _081556_ B eco_leak_release
connect _081564_ B eco_leak_release
connect _081572_ B eco_leak_release
connect _081580_ B eco_leak_release
connect _081588_ B eco_leak_release
connect _081596_ B eco_leak_release
connect _081604_ B eco_leak_release
connect _081613_ B eco_leak_release
