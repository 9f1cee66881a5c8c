Run 17: the release runs of both revisions
==========================================

``signoff run signoff/vettore_lb.toml -j 4 --release`` and ``signoff run
signoff/vettore_lb_eco.toml -D eco=build/flow_eco -j 4 --release``, one
after the other, in the clone of run 16 after it was brought to commit
8bd24ca, so on the layouts, views and build of run 16 and against the
figures that run recorded. A release run applies the release bars, under
which an open item fails, and compares every figure with
``runs/signoff.csv``. ``signoff/pending`` is empty, so nothing was open.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 670 s
   PASS  bench        16 of 16 items passed, 688 s
   PASS  drc          3 of 3 items passed, 1108 s
   PASS  mutants      2 of 2 items passed, 1300 s
   PASS  clocks       16 of 16 items passed, 1767 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vettore_lb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 137 s
   PASS  slack        36 of 36 items passed, 444 s
   PASS  bench        16 of 16 items passed, 817 s
   PASS  drc          3 of 3 items passed, 1167 s
   PASS  mutants      2 of 2 items passed, 1359 s
   PASS  clocks       16 of 16 items passed, 1452 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vettore_lb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base took 30 minutes and the ECO revision 24. Each gave every figure of
run 16 again within the record's tolerance, and no bar failed, so nothing
went into ``signoff/pending``. Release 1.0 is commit 8bd24ca.

Not covered: the release runs draw the same DRC windows and mutants as the
sign-off (52 of the die's 260 windows). Other draws are in the review of
run 18.
