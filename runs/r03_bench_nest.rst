Run 03: first bench runs on the corrected RTL
=============================================

The twelve bench runs were run on the RTL of commit 1ee34e8. Eleven passed.
The nest run failed:

.. code-block:: text

   BENCH FAIL pred_hold low during replay (model REPLAY_RUN, since 8104) (test nest, cycle 8107, 9062000)

Diagnosis: while the outer loop was being captured, capture skipped the
segments of its held 150-trip inner loop. The specification ends a capture
with action G after 256 segments skipped in a row, but the RTL restarted its
count in every cycle without a segment, so decode bubbles kept the capture
alive longer than specified. The model expected the capture to end and the
next inner-loop start to be a hit; the design was still in FILL, and took no
hit.

Fix (commit 454261e): only a segment that is not skipped, or the end of the
capture, restarts the count. All twelve runs then passed, in the sign-off's
build and in the project's simulator. About a tenth of other random seeds
still disagreed on when a part-held capture ends (action F); the
specification now fixes it at the next segment, and the model follows.
