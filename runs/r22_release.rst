Run 22: release runs of both revisions, release 1.1
===================================================

``signoff run signoff/vettore_lb.toml -j 4 --release`` and ``signoff run
signoff/vettore_lb_eco.toml -D eco=build/flow_eco -j 4 --release``, side by
side, in the clone of run 21 brought to commit 11b73c1, on run 21's build
(the ECO revision's patched sources as run 21 made them; the bench has not
changed since). The committed ``runs/signoff.csv`` is run 16's, which run 21
wrote again unchanged.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 525 s
   PASS  bench        16 of 16 items passed, 771 s
   PASS  ir           2 of 2 items passed, 904 s
   PASS  gatesim      24 of 24 items passed, 1288 s
   PASS  drc          3 of 3 items passed, 1291 s
   PASS  mutants      2 of 2 items passed, 1487 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vettore_lb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 176 s
   PASS  slack        36 of 36 items passed, 521 s
   PASS  bench        16 of 16 items passed, 672 s
   PASS  drc          3 of 3 items passed, 1320 s
   PASS  gatesim      24 of 24 items passed, 1353 s
   PASS  mutants      2 of 2 items passed, 1558 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vettore_lb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

25 and 26 minutes. IR drop on the base: VDD 2.47% (17.3 mV at bank 1's
macro), VSS 2.62% (18.3 mV at bank 3's macro). Mutants of the default draw:
29 of 30 and 20 of 20 on both, mutant 5 the one survivor. Every recorded
figure is within the record. Release 1.1 is commit 11b73c1.
