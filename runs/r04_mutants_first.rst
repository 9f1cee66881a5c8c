Run 04: first mutant run
========================

``signoff run --only lock,design,bench,mutants`` on the RTL before the first
release (``TRIP_ENTRIES`` = 64). Lock, design and bench passed (16 of 16
items). Mutants failed both bars:

.. code-block:: text

   FAIL  mutants      0 of 2 items passed, 312 s
           fail all: 63.333 % (at least 85), 19 of 30 caught (3 others proved equivalent)
           fail control: 55 % (at least 70), 11 of 20 caught (1 others proved equivalent)

The survivors change behaviour that no run reached: a forward branch in lane
7 of a replayed line, a hit in the middle of a run below 32 iterations,
call-tracker replacement past eight leaf functions, leaf regions of more than
four lines, trip-predictor entries past the twentieth, trips of 128 and more,
a trip refresh after an invalidate, late lines of a part-held body, a
misprediction with pass-through traffic in the flush cycle, and two reset
corner cases of the register port and of ``pred_redirect``.

Next: each survivor gets a directed check in the bench.
