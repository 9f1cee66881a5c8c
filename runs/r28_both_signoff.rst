Run 28: one make signoff of both revisions from a clean checkout, with release 1.2's ECO revision
================================================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit c3abe49,
with ``build/`` a link to an empty folder: the base from synthesis to GDS
with its views, its whole sign-off and the project's own checks, then the
ECO revision of run 27 (the read-stage form, its netlist edits and its
bench) on the base's routed database with its views, its whole sign-off
and own checks, then the trace record. 188 minutes in all (four threads a
tool; the routed trial of run 27 shared the machine for the first hour),
exit 0.

What changed since run 24
-------------------------

The ECO revision's RTL and bench patches, its netlist edits in place of the
patch analysis, the ECO bench runs (``make eco-bench-runs``) and the
documents. The base's sources, constraints, scripts and settings are those
of release 1.1.1. Its routed DEF is byte for byte that of the working
build of release 1.1.1's sources (commit 76b6092) used by runs 26 and 27,
its layout picture equals ``doc/layout.png``, and its figures in
``runs/signoff.csv`` came out unchanged. The ECO revision's final DEF and
picture are byte for byte those of run 27's routed trial, and the picture
is now ``doc/layout_eco.png``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS vettore_lb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       5 of 5 items passed, 331 s
   PASS  equiv        6 of 6 items passed, 409 s
   PASS  slack        36 of 36 items passed, 1470 s
   PASS  coverage     3 of 3 items passed, 1937 s
   PASS  bench        16 of 16 items passed, 2193 s
   PASS  gatesim      24 of 24 items passed, 2791 s
   PASS  mutants      2 of 2 items passed, 3223 s
           note: survivor 5 (all): .../flow_eco/rtl/vlb_replay_align.sv:135: flush_q stuck at 0 in '~flush_q', in the logic of u_replay_align.write_pass
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vettore_lb_eco

The project's own checks passed on both revisions: the final checks, the
scan shift through all 16 chains (``SCAN PASS 16 chains, 1170 shifts at
10.0 ns``), the four-state check (``XCHECK PASS 3000 cycles``), and on the
ECO revision its extra bench runs:

.. code-block:: text

   eco-bench-runs: +test=random +seed=9 passes
   eco-bench-runs: +test=backpressure +seed=4 passes

ECO stage
---------

.. code-block:: text

   cells added: 29, cells removed: 3, pins reconnected: 9
   eco-patch: the patched base equals the resynthesized netlist
   cells added 29, removed 3, resized 22, moved 0; fillers and decaps taken out 550
   nets routed again: 144
   replay pointer loop at slow, estimated wires: slack 299.3 ps before, 298.4 ps after the edit, 298.4 ps after the repair
   setup at slow, estimated wires: worst slack 24.3 ps before, -16.5 ps after the edit
   setup repair at slow, estimated wires: worst slack 12.1 ps after the repair
   router violations: 0
   before: hold 5.1 ps at fast
   nothing to repair, the routed database is passed on

The sign-off counts the same: 29 added, 22 resized (51 of 150), 3
removed, 0 moved (``eco_cells_changed`` 51, against release 1.1's 84).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - base (unchanged)
     - ECO revision, release 1.2 (release 1.1's)
   * - setup, func, SS / TT / FF (ps)
     - +49.2 / +177.5 / +229.3
     - +35.3 / +178.0 / +230.2 (+30.2 / +177.8 / +229.9)
   * - hold, func, SS / TT / FF (ps)
     - +12.4 / +9.3 / +5.1
     - +12.0 / +9.6 / +5.1 (+12.2 / +9.6 / +5.1)
   * - setup, shift, SS / TT / FF (ps)
     - +3,233.4 / +3,462.0 / +3,589.8
     - +3,233.4 / +3,462.0 / +3,589.8
   * - cells placed, cell area
     - 56,333, 9,374.2 um2
     - 56,359, 9,377.6 um2 (56,352, 9,375.8)
   * - synthesized cells
     - 47,996
     - 48,164 (47,798)
   * - power on the workload, TT
     - 77.8 mW
     - 77.79 mW (77.79)
   * - coverage, lines and branches
     - 96.5% and 96.3%
     - 97.3% and 96.5%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - end-line replay rate, one weak disagreement at the end line in
       every iteration (micro-ops per cycle), one-line and four-line loop
     - not measured (base bench)
     - 1.600 and 4.000 (release 1.1's: 0.399 and 0.992, run 23)
   * - hand-off views against the flat block
     - within 4.0 / 2.7 / 1.4 ps
     - within 4.0 / 2.7 / 1.4 ps

Trace record
------------

.. code-block:: text

   eco  final backpressure_seed_3    different (827 against 802) transfer 571, cycle 1338 earlier 10, first at 1333 continuation at 1333 agrees
   eco  final random_seed_11         different (7775 against 5589) transfer 181, cycle 360 earlier 8, first at 326 continuation at 354 agrees
   eco  final weak                   different (10056 against 150) transfer 37, cycle 48 earlier 597, first at 39 continuation at 39 agrees
   trace record: 60 rows, 54 equal, 6 explained, 0 unexplained, 0 failed, 0 not run yet

Each of the six differences (these three runs on the ECO's RTL and on its
routed netlist) comes at the first weak continuation of its run or after
it, and the ECO's model agrees with the trace. The first differing cycles
are those of release 1.1's revision (run 24); the weak run is longer, since
it now holds the end-line cases (3,715 transfers in run 24).

The figures come from the two sign-off reports of this run.

Not checked
-----------

The DEFs were not compared with the build of run 24, whose folder is not
kept; the comparison above is with the working build of the same sources.
