Run 31: one make signoff of the base and the capture-leak revision from a clean checkout
======================================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit f79bd2f,
with ``build/`` a link to an empty folder: the base from synthesis to GDS,
then its views, whole sign-off and own checks beside the capture-leak
revision, which rebuilt release 1.2's ECO revision to its routed database,
checked its hash and went on to its own layout, views, sign-off and own
checks; then the trace record. 89 minutes in all (four threads a tool,
two sign-offs side by side), exit 0. CI of the same commit (18 passed, 0
failed) and the last hour of run 30's routed trial shared the machine.

What changed since run 28
-------------------------

The capture-leak revision and its targets, the bench (the model's writes at
a flush edge, the backpressure top-up, the line view, the extra runs as own
checks) and the documents. The base's sources, constraints, scripts and
settings are release 1.2's. Its routed DEF is byte for byte release 1.2's
(sha1 c3f431c0), its picture equals ``doc/layout.png``, and its figures in
``runs/signoff.csv`` came out unchanged, coverage and mutants included:
the bench change moved none of them. Release 1.2's ECO revision was rebuilt
equal:

.. code-block:: text

   cells added 29, removed 3, resized 22, moved 0; fillers and decaps taken out 550
   eco-start-check: start DEF c164aa6d29f5f4c9ec7046e349cd3a387dc9ad1b, release 1.2's routed DEF of the ECO revision c164aa6d29f5f4c9ec7046e349cd3a387dc9ad1b

The capture-leak revision's routed DEF (sha1 e0fb7168) is byte for byte
that of run 30's trial, and its picture is now ``doc/layout_eco2.png``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS vettore_lb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vettore_lb_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       5 of 5 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 5 (all): .../flow_eco2/rtl/vlb_replay_align.sv:135: flush_q stuck at 0 in '~flush_q', in the logic of u_replay_align.write_pass

The own checks passed on both: final checks, the shift through all 16
chains (``SCAN PASS 16 chains, 1170 shifts at 10.0 ns``), the four-state
check (``XCHECK PASS 3000 cycles``), the base's traces on RTL and both
netlists (12 of 12 each), and the extra bench runs on each revision:

.. code-block:: text

   bench-runs: +test=random +seed=12 passes
   bench-runs: +test=random +seed=9 passes
   bench-runs: +test=backpressure +seed=4 passes
   bench-runs: +test=inval +line_view passes
   eco-bench-runs: (the same four on the capture-leak revision) pass
   def_changes: cells added 31, cells removed 3, cells resized 22, cells moved 0

The last line is the whole change from the base's final DEF to the
revision's: release 1.2's 29 added, 22 resized and 3 removed with this
revision's 2 added. The script gives release 1.2's own change as 29, 3, 22
and 0, as its stage and the sign-off count it.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - base (unchanged)
     - capture-leak revision (release 1.2's revision, run 28)
   * - ECO change against its start
     - 
     - 2 added, 0 resized, 0 removed, 0 moved (29, 22, 3, 0)
   * - setup, func, SS / TT / FF (ps)
     - +49.2 / +177.5 / +229.3
     - +35.3 / +178.3 / +229.3 (+35.3 / +178.0 / +230.2)
   * - hold, func, SS / TT / FF (ps)
     - +12.4 / +9.3 / +5.1
     - +11.4 / +9.6 / +5.1 (+12.0 / +9.6 / +5.1)
   * - setup, shift, SS / TT / FF (ps)
     - +3,233.4 / +3,462.0 / +3,589.8
     - +3,233.4 / +3,462.0 / +3,589.8
   * - issue check into the nest stack, replay pointer loop, before routing
     - 
     - +12.1 and +298.4 ps before and after the edit (SS, estimated wires)
   * - cells placed, cell area
     - 56,333, 9,374.2 um2
     - 56,361, 9,377.8 um2 (56,359, 9,377.6)
   * - synthesized cells
     - 47,996
     - 48,104 (48,164)
   * - power on the workload, TT
     - 77.8 mW
     - 77.80 mW (77.79)
   * - coverage, lines and branches
     - 96.5% and 96.3%
     - 97.3% and 96.5%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

No mutant of the sign-off's default draw falls on the new term. The probe's
self-test on a copy of the revision without it (``make
probe-capture-leak-eco2-selftest``) and the weak run on release 1.2's RTL,
which fails its leak cases at cycle 28911, stand for it.

Trace record
------------

60 rows: 54 equal, 6 explained, 0 unexplained. The six are the same three
runs on the revision's RTL and routed netlist, each first differing after a
continuation, as in release 1.2's revision:

.. code-block:: text

   backpressure_seed_3  different (827 against 802)    transfer 571, cycle 1338 earlier 10   continuation at 1333  agrees
   random_seed_11       different (7775 against 5589)  transfer 181, cycle 360 earlier 8     continuation at 354   agrees
   weak                 different (10618 against 150)  transfer 37, cycle 48 earlier 597     continuation at 39    agrees

Only the weak run releases lines (5 releases, the first at cycle 28834, in
its leak cases), after its first difference.
