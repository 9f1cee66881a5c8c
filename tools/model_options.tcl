# The layout tool's own setting for the timing models, which flow/views.tcl sources after the constraints.

# Inputs of a gate that carry one signal are timed one by one, as the sign-off's timer and the flat block's
# timing times them. The tool's default times them as switching together, which makes an arc through a gate
# with one net on two of its pins later in the model than in the flat block.
set_joint_inputs 0
