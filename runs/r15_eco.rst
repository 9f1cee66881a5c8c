Run 15: the functional ECO on the routed base, and its sign-off
===============================================================

The ECO revision (specification, ECO revision) was built with ``make eco-gds
ECO_BUILD=build/flow_eco`` on the base's routed database of run 14, at commit
d61e717 with the RTL patch of that commit, and signed off with ``signoff run
signoff/vettore_lb_eco.toml -D eco=build/flow_eco --record`` in the working
build, not from a clean checkout. The ECO stage took 5.5 minutes.

Logic patch
-----------

The patched RTL synthesizes to 47,808 cells with the base's script. The
analysis (``scripts/eco_patch.py``) matched its nets to the routed base by
simulated signatures and proved every match it used. A first round left
the nest stack's level registers different, which the equivalence check
found, and the second round converged at four rectification points:

.. code-block:: text

   rectification point: base nets _030347_ take new net _030941_ (6 gates copied), which mends 105 sinks
   rectification point: base nets _023133_ take new net _017406_ (1 gates copied), which mends 14 sinks
   rectification point: base nets _047628_ take new net _047434_ (13 gates copied), which mends 1 sinks
   rectification point: base nets _048035_ take new net _047820_ (1 gates copied), which mends 1 sinks
   cells added: 25, cells removed: 7, pins reconnected: 6
   eco-patch: round 2, the patched base equals the resynthesized netlist

The first point carries the new end of replay (a weak disagreement goes on
except at an end, call or return line) into the issue stage's outcome and
the nest stack's commands, the second holds off the detector's training for
a continued line, the third is the pointer's issue block and the fourth the
``WEAK_EXITS`` count.

Layout
------

.. code-block:: text

   cells added 25, removed 7, resized 58, moved 11; fillers and decaps taken out 831
   nets routed again: 326
   replay pointer loop at slow, estimated wires: slack 299.3 ps before, 293.8 ps after the edit, 293.4 ps after the repair
   setup at slow, estimated wires: worst slack 24.3 ps before, -56.2 ps after the edit
   setup repair at slow, estimated wires: worst slack 30.0 ps after the repair
   router violations: 0

The exit term feeds the one-cycle replay pointer loop, which drives the read
address of every macro. Timed before routing, the loop (``current_onehot``
back to ``current_onehot`` through the line control and the next-line
select) lost 5.5 ps of its 299.3 ps. The edit broke setup elsewhere: the new
gate in front of the nest stack's commands lengthened the path from the
detector's valid bits to ``u_nest_stack.level[0][17]`` by 80 ps, and the
repair of the failing paths resized 58 cells, without moving any. The ECO's
own targets are 25 + 58 = 83 cells added or resized of at most 150, and 11
moved of at most 300. No flop was added, so the clock tree and the scan
chains are the base's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (flow's last report)
     - base, run 14
     - ECO, run 15
   * - setup, func, SS / TT / FF
     - +49.2 / +177.5 / +229.3 ps
     - +30.2 / +177.8 / +229.9 ps
   * - hold, func, SS / TT / FF
     - +12.4 / +9.3 / +5.1 ps
     - +12.2 / +8.9 / +2.0 ps
   * - setup and hold, shift, SS
     - +3,233.4 / +12.4 ps
     - +3,233.4 / +12.2 ps
   * - routed cells
     - 56,333
     - 56,351

Hold at the fast corner fell to 2.0 ps: the ECO stage repairs setup only,
and no hold repair with the flow's margin follows it, as the base's routed
repair does. It is above zero, which the sign-off requires, but under the
flow's 4 ps margin.

Sign-off
--------

``signoff run signoff/vettore_lb_eco.toml -D eco=build/flow_eco -j 4
--record``, 48 minutes:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 216 s
   PASS  equiv        6 of 6 items passed, 319 s
   PASS  rtl          6 of 6 items passed, 735 s
   PASS  slack        36 of 36 items passed, 746 s
   PASS  ir           2 of 2 items passed, 1223 s
   PASS  bench        16 of 16 items passed, 1272 s
   PASS  drc          3 of 3 items passed, 1775 s
   PASS  gatesim      24 of 24 items passed, 1785 s
   PASS  mutants      2 of 2 items passed, 2057 s
   PASS  clocks       16 of 16 items passed, 2643 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vettore_lb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The sign-off's figures equal the flow's last report: setup +30.2 ps at SS
(``u_replay_ptr.redirect`` to ``u_regs.counter[5][30]``; the ECO added loads
on the redirect flop), hold +2.0 ps at FF (``u_detector.valid[9]`` to a scan
input). The ECO goal reads ``eco_cells_changed`` 83 of at most 150. The
bench is the ECO's (7.201 micro-ops/ns on full lines, 0.502 lines a cycle in
a loop that continues on every iteration), and coverage, mutants (28 of 30,
20 of 20) and gate simulation ran on the patched RTL and its netlist. IR
drop 2.62% (VSS) and power 77.8 mW are estimates, as for the base.

The project's own checks on the revision passed: the floorplan and scan
rules on its final DEF, the shift through all 16 chains
(``SCAN PASS 16 chains, 1170 shifts at 10.0 ns``), the four-state check on
the patched RTL, the hand-off views with every port group within 4.0 ps
(SS), 2.7 (TT) and 1.4 (FF) of the flat block, and the trace record of
run 12 on its routed netlist.

Not covered: this run was made in the working build, after run 14, and not
as part of one clean ``make signoff`` of both revisions; ``signoff run
--release`` has not been run.
