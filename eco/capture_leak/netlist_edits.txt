# Netlist edits of the capture-leak revision on release 1.2's routed ECO revision (scripts/eco_edits.py). Start
# nets go by their names in the start netlist, and each is checked against its driver before the edits apply.

# LINE RELEASE
# The abort's restore of the line counts and the call tracker's drop also take a capture end in the cycle that
# replaces the armed entry. The abort itself, and the rest of the capture's end, stay as they are.
expect _023944_ _058096_ AND2x2_ASAP7_75t_L      # armed entry replaced in this cycle
expect net5962 rebuffer5962 INVx2_ASAP7_75t_SL   # capture ends
expect _047395_ _081529_ INVx1_ASAP7_75t_L       # abort
expect net1967 rebuffer1967 BUFx2_ASAP7_75t_L    # no abort
cell eco_leak_release_gate AO21x2_ASAP7_75t_L A1=net5962 A2=_023944_ B=_047395_ Y=eco_leak_release
cell eco_leak_keep_gate AOI21x1_ASAP7_75t_L A1=net5962 A2=_023944_ B=_047395_ Y=eco_leak_keep
cell eco_leak_keep_tracker_gate AOI21x1_ASAP7_75t_L A1=net5962 A2=_023944_ B=_047395_ Y=eco_leak_keep_tracker

# Line counts, where the start reads no abort
connect _063696_ A eco_leak_keep
connect _063702_ C eco_leak_keep
connect _063704_ A eco_leak_keep

# Call tracker's drop, one entry a pin: eight entries read the abort, eight its complement, which a gate of
# its own gives, apart from the line counts' critical one
connect _081544_ B eco_leak_release
connect _081553_ B eco_leak_release
connect _081577_ B eco_leak_release
connect _081587_ B eco_leak_release
connect _081595_ A2 eco_leak_release
connect _081603_ B eco_leak_release
connect _081622_ B eco_leak_release
connect _081638_ A2 eco_leak_release
connect _081537_ B3 eco_leak_keep_tracker
connect _081562_ B3 eco_leak_keep_tracker
connect _081570_ B3 eco_leak_keep_tracker
connect _081580_ B3 eco_leak_keep_tracker
connect _081607_ B3 eco_leak_keep_tracker
connect _081615_ B2 eco_leak_keep_tracker
connect _081631_ B2 eco_leak_keep_tracker
connect _081640_ B2 eco_leak_keep_tracker
