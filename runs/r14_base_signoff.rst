Run 14: whole sign-off of the base from a clean checkout
========================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit b830a4d,
with an empty ``build/``: synthesis, every stage to GDS, the flow's timing
in each mode and corner, the hand-off views with their checks, the whole
sign-off with the locked limits (the outline goal included), then the
project's own checks. 62 minutes on four threads per run, of which 45 in the
sign-off.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 535 s
   PASS  slack        36 of 36 items passed, 856 s
   PASS  ir           2 of 2 items passed, 1095 s
   PASS  bench        16 of 16 items passed, 1353 s
   PASS  gatesim      24 of 24 items passed, 1542 s
   PASS  drc          3 of 3 items passed, 1563 s
   PASS  mutants      2 of 2 items passed, 1839 s
   PASS  clocks       16 of 16 items passed, 2720 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vettore_lb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout all passed: the floorplan and
scan rules on the final DEF (``check_floorplan: all checks passed``), the
shift through every chain (``SCAN PASS 16 chains, 1170 shifts at 10.0 ns``)
and its self-test, the four-state check (``XCHECK PASS 3000 cycles``), and the
replay traces of the RTL and of the synthesized and routed netlists, 12 of 12
runs each equal to the first release's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 07
     - run 14
   * - setup, func, SS / TT / FF
     - +48.8 / +178.3 / +233.2 ps
     - +49.2 / +177.5 / +229.3 ps
   * - hold, func, SS / TT / FF
     - +6.2 / +5.3 / +0.4 ps
     - +12.4 / +9.3 / +5.1 ps
   * - setup and hold, shift, SS
     - +3.23 ns / not recorded
     - +3.23 ns / +12.4 ps
   * - port skew at SS, core_clk
     - 24.0 ps
     - 25.4 ps
   * - static IR drop, VSS / VDD
     - 2.62% / not recorded
     - 2.62% / 2.47%
   * - power at TT on the workload
     - 77.9 mW
     - 77.8 mW
   * - cells synthesized, routed; hold buffers
     - 47,996, 60,622; 6,723
     - 47,996, 56,333; 2,484
   * - cell area, wire length
     - 9,686 um2, 463,430 um
     - 9,374 um2, 490,110 um
   * - mutants, all and control
     - 90%, 95%
     - 93.3%, 100%
   * - hand-off views against the flat block, largest gap SS / TT / FF
     - not checked
     - 4.0 / 2.7 / 1.4 ps
   * - die
     - 194.13 x 123.12 um
     - 194.13 x 123.12 um (23,901 um2 of at most 23,902)

The flow's last report equals sign-off's at the worst endpoints of every
mode and corner, as in run 11. Hold at the fast corner keeps 5.1 ps above
the uncertainty, more than the flow's 4 ps margin, and setup at the slow
corner kept its margin. The wire length grew 5.8% with the scan chains in
order by clock leaf, so a whole run on the same layout without
``--record``, made before this one, failed only the record check against
run 07's figures (cell area 9,686 um2 and wire length 463,430 um, outside
their tolerances). This run rewrote ``runs/signoff.csv``.

Not covered by this run: the ECO revision, and DRC outside the 52 windows
of 260 that the sign-off draws. Power and IR drop rest on the macros'
typical-only views and 1.2 mW each, and are estimates.
