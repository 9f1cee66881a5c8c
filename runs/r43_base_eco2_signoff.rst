Run 43: make signoff with the timing models timed one input at a time
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 396d24d,
with ``build/`` a link to an empty folder: 64 minutes (four threads a
tool, two sign-offs side by side), exit 0. Both revisions are signed off,
and every own check passed on both, the views' timing check among them.

.. code-block:: text

   SIGNOFF PASS vettore_lb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vettore_lb_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco-start-check: start DEF c4addb59190e6e9d7d9665309055371308274ddb, routed DEF of release 1.2's ECO revision in eco/capture_leak/start.sha1 c4addb59190e6e9d7d9665309055371308274ddb
   def_changes: cells added 87, cells removed 9, cells resized 67, cells moved 19
   trace record: 60 rows, 54 equal, 6 explained, 0 unexplained, 0 failed, 0 not run yet

What changed against run 41: the timing models of each corner are written
with the layout tool's setting for the models (``tools/model_options.tcl``,
commit d505cef; ``flow/views.tcl``, commit 396d24d), which times the inputs
of a gate that carry one signal one by one. Nothing else in the sources of
the design, the constraints or the layout stages changed.

Cause of run 41's miss. In run 41's SS view, the worst ``pred`` input path
through the model ran from ``pred_inval_valid`` to
``u_detector.count[12][0]``. Timed flat in both tools on the same netlist,
SPEF and constraints, each stage agrees within 0.1 ps but one:
``_074072_`` (AO332x1), whose ``A1`` and ``B1`` are one net. OpenROAD's
timer gives its ``A1`` fall arc 45.87 ps, the largest of the nineteen
conditional arcs (43.68 ps in the table, times the 1.05 late derate); the
layout tool gives 52.44 ps, since by default it times inputs of a gate
that carry one signal as switching together. The model, which the layout
tool writes, carried that 6.6 ps; the flat check and the sign-off time in
OpenROAD, one input at a time. Written with the setting, run 41's models
of both revisions met the check at every corner before this run.

Both layouts rebuilt byte for byte as in run 41 (final DEF sha1 7d2f6824
for the base and d9b8fa55 for the capture-leak revision, the start hash
equal, the layout pictures equal), and every sign-off figure is run 41's:
``runs/signoff.csv`` is unchanged, and the two sign-off reports differ
only in the bench's run times.

Views' timing check, worst slack by port group, in ps (flat block and
model; the largest difference at each corner, and the group that missed in
run 41):

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - group
     - base
     - capture-leak revision
     - run 41's models
   * - ``pred`` in, setup, SS
     - 130.8 / 130.9 (+0.1)
     - 129.8 / 129.9 (+0.1)
     - -6.4 / -5.3
   * - ``pred`` in, setup, TT
     - 237.5 / 237.6 (+0.2)
     - 236.8 / 237.0 (+0.2)
     - -3.4 in the base
   * - largest difference, SS / TT / FF
     - 2.7 / 2.7 / 2.5
     - 2.7 / 2.8 / 2.5
     - 6.4 / 3.4 / 2.5 in the base
   * - where
     - ``scan`` in, hold
     - ``scan`` in, hold
     -

The largest differences are on the ``scan`` inputs' hold, which the models
read better than the flat block, as in run 41. Where a model reads less
slack than the flat block, it is by 0.7 ps at most (``scan`` outputs'
setup, SS). The replay inputs' hold at SS, which run 41's model read 2.7 ps
low, and the ``res`` inputs' setup (2.5 ps low) now agree within 0.3 ps.

The other own checks passed on both revisions: the floorplan and scan
rules, the shift through all 16 chains, the four-state check, the replay
traces of RTL, synthesized and routed netlists, and the bench runs beyond
the twelve, the capture run among them. The scan self-test's damaged
netlist failed on chain 7, as it must. The views' timing self-test is not
part of ``make signoff``; ``make views-timing-selftest``, run after it on
this build, failed every port group on the model with the tree counted
twice.
