# Bench runs of the ECO revision beyond the sign-off's twelve (make eco-bench-runs). Random seed 9
# takes the model through a write at a flush edge, and backpressure seed 4 needs the top-up of its
# disagreements.
+test=random +seed=9
+test=backpressure +seed=4
