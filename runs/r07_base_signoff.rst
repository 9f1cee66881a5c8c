Run 07: whole sign-off of the frozen RTL
========================================

``signoff run signoff/vettore_lb.toml --record`` on the layout of the frozen
RTL (commit d115d1d) with the grid of commit 7fff2a8 and the frozen outline,
at commit a72d8df: both modes, the SS, TT and FF corners, six cores, 49
minutes. The layout was rebuilt from synthesis (``make gds``, 3 minutes).

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  crossings    5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vettore_lb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - run 06
     - run 07
   * - setup slack, func, SS / TT / FF
     - +64.1 / +185.7 / +240.0 ps
     - +48.8 / +178.3 / +233.2 ps
   * - hold slack, func, SS / TT / FF
     - +12.9 / +9.5 / +3.5 ps
     - +6.2 / +5.3 / +0.4 ps
   * - setup slack, shift, SS
     - +3.09 ns
     - +3.23 ns
   * - clock latency, skew, port skew, slew
     - 228, 27.8, 15.5, 29.6 ps
     - 229, 43.9, 24.0, 32.0 ps
   * - power (TT, workload), of which macros
     - 78.4, 61.8 mW
     - 77.9, 61.8 mW
   * - static IR drop
     - 2.57%
     - 2.62%
   * - DRC markers beyond a stock block's
     - 391 in 3 rules
     - 0
   * - structure, crossings
     - fail, fail
     - pass, pass
   * - mutants (all, control)
     - 50%, 65%
     - 90%, 95%
   * - coverage (lines, branches)
     - 95.6%, 95.3%
     - 96.5%, 96.3%
   * - cells synthesized, placed in the end, cell area
     - 47,808, 61,067, 9,747 um2
     - 47,996, 60,622, 9,686 um2
   * - die
     - 193.75 x 122.85 um
     - 194.13 x 123.12 um (23,901 um2)

The fixes since run 06: the ``WEAK_EXITS`` counter keeps the strength bits
(structure), the shift-mode crossing entry is gone (crossings), the via
stacks and rail vias of the grid (DRC), and the bench's directed checks
(mutants).

What this run does not cover: the ECO revision; the hand-off timing views,
which count the clock tree twice; DRC on the windows not drawn (52 of 260);
the power and IR figures rest on the macros' typical-only views and 1.2 mW
each, and are estimates. The hold slack at the fast corner is 0.4 ps, so
any change near the inputs must be timed again.
