Run 19: the release runs again, with the bench of run 18
========================================================

``signoff run signoff/vettore_lb.toml -j 4 --release`` and ``signoff run
signoff/vettore_lb_eco.toml -D eco=build/flow_eco -j 4 --release``, one after
the other, in the clone of runs 16 and 17 brought to commit 987df01. The
layouts and views are run 16's, since the commits since then change only
the bench, its reference trace of the inval run, probes and documents. The
ECO revision's patched sources were made again with ``make eco-sources``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 385 s
   PASS  coverage     3 of 3 items passed, 656 s
   PASS  bench        16 of 16 items passed, 1151 s
   PASS  drc          3 of 3 items passed, 1257 s
   PASS  gatesim      24 of 24 items passed, 1272 s
   PASS  mutants      2 of 2 items passed, 1451 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vettore_lb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 161 s
   PASS  slack        36 of 36 items passed, 465 s
   PASS  coverage     3 of 3 items passed, 812 s
   PASS  bench        16 of 16 items passed, 1033 s
   PASS  gatesim      24 of 24 items passed, 1343 s
   PASS  mutants      2 of 2 items passed, 1564 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vettore_lb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

26 and 27 minutes. The default draw of mutants is caught as before (28 of
30, 20 of 20, on both revisions), and every recorded figure is within the
record. Release 1.0 stays commit 8bd24ca. These runs show that the later
bench also passes the release bars on the same layouts, but they were not
part of a clean ``make signoff``.
