Run 21: one make signoff of both revisions from a clean checkout, with the bench of run 20
=========================================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 90c666b,
with ``build/`` a link to an empty folder: the base from synthesis to GDS
with its views, its whole sign-off and the project's own checks, then the
ECO revision on the base's routed database with its views, its whole
sign-off and own checks, then the trace record. 92 minutes in all (four
threads a tool; a mutant proof and a CI run shared the machine for part of
it), exit 0.

What changed since run 16
-------------------------

Only the bench, its reference trace of the inval run, documents and run
records (runs 18 to 20). The RTL, constraints, scripts and settings are
those of run 16, and the layouts came out the same: the routed DEF of the
base and of the ECO revision are byte for byte those of run 16 (the GDS
files differ only in their time stamps' bytes, the pictures are equal), and
the figures written to ``runs/signoff.csv`` equal run 16's, so the file is
unchanged. What the new bench changes shows in the mutants check: the
default draw now catches 29 of 30 (96.7%) on both revisions, where run 16
caught 28 of 30.

Sign-off, base
--------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 211 s
   PASS  slack        36 of 36 items passed, 664 s
   PASS  bench        16 of 16 items passed, 860 s
   PASS  coverage     3 of 3 items passed, 895 s
   PASS  gatesim      24 of 24 items passed, 1350 s
   PASS  drc          3 of 3 items passed, 1357 s
   PASS  mutants      2 of 2 items passed, 1539 s
           note: survivor 5 (all): rtl/vlb_replay_align.sv:129: flush_q stuck at 0 in '~flush_q', in the logic of u_replay_align.write_pass
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vettore_lb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off, ECO revision
----------------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 176 s
   PASS  slack        36 of 36 items passed, 358 s
   PASS  bench        16 of 16 items passed, 928 s
   PASS  drc          3 of 3 items passed, 1467 s
   PASS  gatesim      24 of 24 items passed, 1480 s
   PASS  mutants      2 of 2 items passed, 1660 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vettore_lb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures (sign-off)
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base
     - ECO revision
   * - setup, func, SS / TT / FF
     - +49.2 / +177.5 / +229.3 ps
     - +30.2 / +177.8 / +229.9 ps
   * - hold, func, SS / TT / FF
     - +12.4 / +9.3 / +5.1 ps
     - +12.2 / +9.6 / +5.1 ps
   * - setup and hold, shift
     - +3,233.4 ps (SS), +5.1 ps (FF)
     - +3,233.4 ps (SS), +5.1 ps (FF)
   * - cells placed (routed), cell area
     - 56,333, 9,374.2 um2
     - 56,352, 9,375.8 um2
   * - power at TT on the workload, IR drop
     - 77.78 mW, 2.62% (estimates)
     - 77.79 mW, 2.62% (estimates)
   * - mutants, default draw
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - coverage, lines and branches
     - 96.5%, 96.3%
     - 96.5%, 96.3%

Worst hold at the fast corner, base: ``u_call_tracker.g_entry[9].start[32]``
to ``u_capture.callee_pc[21]/SI`` (+5.08 ps); worst setup at the slow
corner, base: ``u_regs.counter[3][0]`` to ``u_regs.counter[3][30]/D``
(+49.2 ps).

The project's own checks
------------------------

On each revision: floorplan and scan rules (outline 194.130 x 123.120 um,
23,901.3 um2; SLVT 1.4% base, 1.5% ECO; 16 chains, 0 faults), ``SCAN PASS 16
chains, 1170 shifts at 10.0 ns`` on the routed netlist, ``XCHECK PASS 3000
cycles``, the replay traces of the base's RTL equal to the reference on all
12 runs, and the views timed against the flat block (every port group within
4.0 ps at SS, 2.7 at TT and 1.4 at FF, as in run 16). The trace record:

.. code-block:: text

   eco  final backpressure_seed_3    different (827 against 802) transfer 571, cycle 1338 earlier 10, first at 1333 continuation at 1333 agrees
   eco  final random_seed_11         different (7775 against 5589) transfer 181, cycle 360 earlier 8, first at 326 continuation at 354 agrees
   eco  final weak                   different (3715 against 150) transfer 37, cycle 48 earlier 155, first at 39 continuation at 39 agrees
   trace record: 60 rows, 54 equal, 6 explained, 0 unexplained, 0 failed, 0 not run yet

The inval rows now count 10,764 transfers, equal on every source.

Hold buffers by class (``make hold-classes`` on this build, fast corner),
equal to run 11's: after the tree 2,344 (input 2,149, scan 187, register to
register 0, macro 8, synchronizer 0), routed 2,484 (input 2,176, scan 298,
register to register 1, macro 9, synchronizer 0).

Run 22's release runs went to the same report folders, so this run's
sign-off reports were replaced there; the lines above are from its log.
