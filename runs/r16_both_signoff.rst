Run 16: one make signoff of both revisions from a clean checkout
================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 93d16f2,
with ``build/`` a link to an empty folder: the base from synthesis to GDS
with its views, its whole sign-off and the project's own checks, then the
ECO revision on the base's routed database with its views, its whole
sign-off and own checks, then the trace record. 76 minutes in all (four
threads a tool), exit 0. The figures went to ``runs/signoff.csv``, committed
as 8bd24ca.

What changed since runs 14 and 15
---------------------------------

The base's RTL, scripts and settings are those of run 14, and its layout
came out the same: every figure of the base below equals run 14's.

The ECO revision gained a routed hold repair (``flow/eco_hold.tcl``, ``make
eco-hold``) after the functional ECO stage. Run 15 had left its hold at the
fast corner at +2.0 ps, since the functional ECO repairs setup only. The new
stage extracts the routed ECO as the sign-off does, frees the fillers around
each end under the flow's 5 ps routed margin and around its driver, and pads
those ends at the fast corner alone, as the base's routed repair does:

.. code-block:: text

   before: hold 1.9 ps at fast
   ends under the margin, with their drivers: 2 cells; fillers and decaps taken out around them 94
   after repair, on the old wires: hold 5.0 ps at fast
   cells added 1, removed 0, resized 0, moved 0; fillers and decaps taken out 94
   nets routed again: 2
   router violations: 0

The one end was a scan input in ``u_detector``. The functional ECO stage
itself gave the same patch and layout as in run 15 (two rounds, four
rectification points, 25 cells added, 7 removed, 58 resized, 326 nets
routed again, replay pointer loop 299.3 ps before and 293.4 ps after the
edit at SS on estimated wires).

Sign-off, base
--------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  slack        36 of 36 items passed, 313 s
   PASS  bench        16 of 16 items passed, 814 s
   PASS  ir           2 of 2 items passed, 919 s
   PASS  drc          3 of 3 items passed, 1148 s
   PASS  mutants      2 of 2 items passed, 1341 s
   PASS  clocks       16 of 16 items passed, 1432 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vettore_lb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off, ECO revision
----------------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 132 s
   PASS  slack        36 of 36 items passed, 441 s
   PASS  equiv        6 of 6 items passed, 547 s
   PASS  bench        16 of 16 items passed, 670 s
   PASS  drc          3 of 3 items passed, 1180 s
   PASS  mutants      2 of 2 items passed, 1393 s
   PASS  clocks       16 of 16 items passed, 1636 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vettore_lb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals read ``eco_cells_changed`` 84 (at most 150) and ``cells_moved`` 15
(at most 300). The frozen check kept the clock tree, ports, pins, pin order
and outline with 0 changes, and counted 26 cells added, 7 removed, 58
resized, 15 moved and 454 nets routed again. The stages' own counts say 11
moved: a DEF comparison of the start with the final layout shows 11 cells
moved with their master unchanged and 4 more (``_064059_``, ``_082018_``,
``rebuffer1479``, ``u_detector.valid[5]``) resized and moved by the
legalizer, which the stages count as resized only. The stages count the
nets they strip and route again (326 and 2); the sign-off's 454 also holds
nets whose wires the router changed beside them.

Own checks
----------

On each revision's final layout: the floorplan and scan rules
(``check_floorplan: all checks passed``), the shift through every chain
(``SCAN PASS 16 chains, 1170 shifts at 10.0 ns``), the four-state check
(``XCHECK PASS 3000 cycles, 2215 lines, 2948 cycles on hold, 46 register
accesses``), and the hand-off views of each revision with ``make
views-timing``, every port group within 4.0 ps (SS), 2.7 (TT) and 1.4 (FF)
of the flat block. On the base, the replay traces of the RTL and of the
synthesized and routed netlists matched the first release's in 12 of 12
runs each. The trace record (``make trace-record``) gave 60 rows, 54 equal,
6 explained, none unexplained, and its table is the same, line for line, as
the one in the record of run 12.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off)
     - base
     - ECO revision
   * - setup, func, SS / TT / FF
     - +49.2 / +177.5 / +229.3 ps
     - +30.2 / +177.8 / +229.9 ps
   * - hold, func, SS / TT / FF
     - +12.4 / +9.3 / +5.1 ps
     - +12.2 / +9.6 / +5.1 ps
   * - setup and hold, shift, SS / FF
     - +3,233.4 / +5.1 ps
     - +3,233.4 / +5.1 ps
   * - placed cells (sign-off's count); cell area
     - 56,333; 9,374.2 um2
     - 56,352; 9,375.8 um2
   * - wire length
     - 490,106 um
     - 491,139 um
   * - power at TT on the workload (estimate)
     - 77.78 mW
     - 77.79 mW
   * - static IR drop (estimate)
     - 2.62%
     - 2.62%
   * - port skew and clock skew, core_clk, SS
     - 25.4 ps, 46.2 ps
     - 25.4 ps, 46.2 ps
   * - mutants, all and control; coverage, lines and branches
     - 93.3%, 100%; 96.5%, 96.3%
     - 93.3%, 100%; 96.5%, 96.3%
   * - DRC markers beyond a stock block's; router violations
     - 0; 0
     - 0; 0
   * - ECO: added + resized, moved
     - not applicable
     - 84 of 150, 15 of 300

The flow's last report gave the same slacks as the sign-off in every mode
and corner, for both revisions.

Not covered by this run: ``signoff run --release`` (run 17). DRC ran on 52
of the die's 260 windows in each sign-off. Power and IR drop rest on the
macros' typical-only views and are estimates. Mutant 24 survives in both
revisions, as in run 13.
