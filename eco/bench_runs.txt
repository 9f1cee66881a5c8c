# Bench runs of release 1.2's ECO revision beyond the sign-off's twelve (make eco-bench-runs), the same as the
# base's. Random seeds 12 and 9 take the model through capture writes at a flush edge, backpressure seed 4
# needs the top-up of its disagreements, and the inval run with +line_view compares every write of a flushed
# capture step with the block's own lines. The capture run holds the directed cases of the capture rules
# (specification, Capture), which the first release fails, so it has no reference trace.
+test=random +seed=12
+test=random +seed=9
+test=backpressure +seed=4
+test=inval +line_view
+test=capture
