Run 41: make signoff of the capture mend with the root buffers at the clock pins
================================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit b1347d9,
with ``build/`` a link to an empty folder: 67 minutes (four threads a
tool, two sign-offs side by side), exit 1. The sign-off gave SIGNOFF PASS
for both revisions, but the views' timing check, one of the project's own
checks, missed on both, so neither revision is signed off by this run
(run 43 meets the check on the same layouts).

.. code-block:: text

   SIGNOFF PASS vettore_lb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vettore_lb_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   FAIL SS pred in setup: flat 130.8 ps, model 124.4 ps, difference -6.4
   views-timing: missed at SS (table in build/flow/views/views_timing.rpt.missed)
   FAIL SS pred in setup: flat 129.8 ps, model 124.5 ps, difference -5.3      (capture-leak revision)
   eco-start-check: start DEF c4addb59190e6e9d7d9665309055371308274ddb, routed DEF of release 1.2's ECO revision in eco/capture_leak/start.sha1 c4addb59190e6e9d7d9665309055371308274ddb
   def_changes: cells added 87, cells removed 9, cells resized 67, cells moved 19
   trace record: 60 rows, 54 equal, 6 explained, 0 unexplained, 0 failed, 0 not run yet

The base and release 1.2's ECO revision rebuilt byte for byte as in run 40
(flow's final report and the start hash equal). Every other own check
passed on both revisions: the floorplan and scan rules, the shift through
all 16 chains, the four-state check, the replay traces of RTL, synthesized
and routed netlists, and the bench runs beyond the twelve, the capture run
among them. The scan self-test's damaged netlist failed on chain 7, as it
must.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - sign-off figure
     - release 2.0 base (run 36)
     - base
     - capture-leak revision
   * - setup, func, SS / TT / FF (ps)
     - +73.3 / +197.2 / +249.1
     - +45.7 / +177.4 / +230.2
     - +37.5 / +175.1 / +231.8
   * - hold, func, SS / TT / FF (ps)
     - +16.2 / +8.1 / +5.1
     - +8.5 / +3.8 / +0.5
     - +6.5 / +2.2 / +2.3
   * - shift setup, SS (ns)
     - +3.22
     - +3.25
     - +3.25
   * - port skew, SS / TT / FF (ps)
     - 23.6 / 16.0 / 10.8
     - 16.6 / 13.8 / 12.9
     - 16.6 at SS
   * - IR drop, VSS / VDD (estimate)
     - 2.61% / 2.47%
     - 2.63% / 2.46%
     - 2.63% / 2.46%
   * - coverage, lines / branches
     - 96.5% / 96.3%
     - 96.3% / 96.1%
     - 97.2% / 96.4%
   * - mutants, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - cell area (um2), power at TT (mW)
     - 9,228, 76.96
     - 9,303.8, 76.90
     - 9,310.7, 76.93
   * - cells changed against the start (sign-off)
     -
     -
     - 12 of 150

The capture-leak revision's stage: 3 cells added, 7 resized and 7 moved
before routing, and 2 hold cells. Release 1.2's revision, its start: 42
added, 60 resized, 9 removed, 12 moved, and 40 hold cells (142 added or
resized of 150). The whole change against the base is 87 added, 67
resized, 9 removed and 19 moved (``make eco-base-changes``).

The mutant that survives in control logic is 109 of the new draw, the drop
of tentative continuations inverted; the sign-off's twelve runs do not
reach the drop, and its coverage lists the same line
(``rtl/vlb_line_ctrl.sv:119``). The capture run catches it (run 38). The
other survivor, 5, is the read stage's flush term that ``make
mutant-proofs`` proves equal to the design; the proofs ran again on the
mended RTL, 3 passed.

The views' timing check misses on the ``pred`` inputs' setup at SS, in
both revisions: the models come from the layout tool's timer, which times
that path 6.4 ps (base) and 5.3 ps (capture-leak revision) worse than the
final report's timer (run 40). Without that group the largest difference
is 2.7 ps at SS, 3.4 at TT and 2.5 at FF in the base, and 2.7, 2.8 and 2.5
ps in the capture-leak revision. The models are pessimistic there, not
optimistic.

Power at TT on the workload by group (``make power-groups`` on this
build): clock network 3.927 mW, clock gates 0.319, registers 7.736, macros
49.817, hold cells 0.048, combinational 3.055; table 64.903, sign-off
76.90. Routed hold cells (``make hold-classes``, run 40's layout): 788, of
them 23 on inputs, 427 scan, 326 register to register and 12 macro,
against 326 in release 2.0. The register-to-register class comes from
about 50 ps between gated and plain leaves, for instance from the
detector's ``fall`` registers into ``u_capture.inner_fall``; release 2.0
had none.
