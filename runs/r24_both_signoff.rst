Run 24: one make signoff of both revisions from a clean checkout, with the bench of commit 733a9da
=================================================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 9c1ea88,
with ``build/`` a link to an empty folder: the base from synthesis to GDS
with its views, its whole sign-off and the project's own checks, then the
delivered ECO revision (release 1.1's patches) on the base's routed database
with its views, its whole sign-off and own checks, then the trace record.
About 118 minutes in all (four threads a tool; the second attempt's bench
runs shared the machine for part of it), exit 0.

What changed since run 21
-------------------------

The bench (a register access at the end of a core reset and an ``INVAL``
write at an arming, commit 733a9da, with the reset_core reference trace of
371f9a1), the patch analysis's opt-in use of the previous round's netlist
(off here), documents and run records. RTL, constraints, layout scripts,
settings and ECO patches are those of release 1.1. ``runs/signoff.csv``
came out unchanged, so every recorded figure equals run 21's, and both
layout pictures are byte for byte the committed ones (``doc/layout.png``,
``doc/layout_eco.png``). The DEFs were not compared with release 1.1's,
whose build is not kept.

Sign-off, base
--------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 369 s
   PASS  bench        16 of 16 items passed, 814 s
   PASS  coverage     3 of 3 items passed, 862 s
   PASS  gatesim      24 of 24 items passed, 1147 s
   PASS  drc          3 of 3 items passed, 1156 s
   PASS  mutants      2 of 2 items passed, 1301 s
           note: survivor 5 (all): rtl/vlb_replay_align.sv:129: flush_q stuck at 0 in '~flush_q', in the logic of u_replay_align.write_pass
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vettore_lb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off, ECO revision
----------------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 164 s
   PASS  slack        36 of 36 items passed, 486 s
   PASS  bench        16 of 16 items passed, 706 s
   PASS  gatesim      24 of 24 items passed, 1260 s
   PASS  drc          3 of 3 items passed, 1274 s
   PASS  mutants      2 of 2 items passed, 1431 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vettore_lb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO stage of the delivered revision, from this build's log:

.. code-block:: text

   cells added: 25, cells removed: 7, pins reconnected: 6
   eco-patch: round 2, the patched base equals the resynthesized netlist
   cells added 25, removed 7, resized 58, moved 11; fillers and decaps taken out 831
   replay pointer loop at slow, estimated wires: slack 299.3 ps before, 293.8 ps after the edit, 293.4 ps after the repair
   cells added 1, removed 0, resized 0, moved 0; fillers and decaps taken out 94   (routed hold repair)

``eco_cells_changed`` is 84 of 150 in ``runs/signoff.csv``.

Figures (sign-off, ``runs/signoff.csv``, equal to run 21)
---------------------------------------------------------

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
   * - mutants, default draw
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The values at TT and FF, and the worst setup at SS and hold at FF that the
csv holds, are those that the release runs (run 25) read again on this
build; they equal run 21's.

The project's own checks
------------------------

On each revision: ``check_floorplan: all checks passed`` (outline 194.130 x
123.120 um, 23,901.3 um2), ``SCAN PASS 16 chains, 1170 shifts at 10.0 ns``,
``XCHECK PASS 3000 cycles``, and the trace record:

.. code-block:: text

   eco  final backpressure_seed_3    different (827 against 802) transfer 571, cycle 1338 earlier 10, first at 1333 continuation at 1333 agrees
   eco  final random_seed_11         different (7775 against 5589) transfer 181, cycle 360 earlier 8, first at 326 continuation at 354 agrees
   eco  final weak                   different (3715 against 150) transfer 37, cycle 48 earlier 155, first at 39 continuation at 39 agrees
   trace record: 60 rows, 54 equal, 6 explained, 0 unexplained, 0 failed, 0 not run yet

The reset_core rows count 790 transfers, equal on every source.
