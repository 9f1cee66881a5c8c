Run 05: first pass to GDS
=========================

The RTL of the first release (commit 4519a00) went from synthesis to GDS with
the flow of commit 39c8838, four threads, followed by a partial sign-off
(``--only slack,electrical`` and ``--only clocks``).

.. list-table::
   :header-rows: 1
   :widths: 28 14 12 23 23

   * - stage
     - cells
     - utilization
     - setup slow, WNS / TNS
     - hold fast, WNS / TNS
   * - synthesis
     - 47,818
     -
     -
     -
   * - placement (ideal clocks)
     - 52,990
     - 47.9% at floorplan
     - +5.6 / 0 ps
     -
   * - clock tree
     - 60,182
     - 53.9%
     - +36.7 / 0 ps
     - +4.4 / 0 ps
   * - global route, before repair
     -
     -
     - -2.6 / -2.6 ps
     - -13.4 / -61.7 ps
   * - routed, extracted
     - 61,067
     - 54.4%
     - +54.5 / 0 ps
     - +3.5 / 0 ps

Global routing had no overflow; the fullest spot is bank 5's pin edge. The
router left 0 violations, with 449,396 um of wire and 642,517 vias. SLVT is
0.9% of the cells. The core_clk tree has 235 to 258 ps of insertion and
22.9 ps of skew, and the macro clock pins arrive 17 to 46 ps before the mean.

The first partial sign-off failed two items:

.. code-block:: text

   port_buffers: 193 ports met logic directly
   shift, SS: core_rst_n to pred_ready -431 ps

Diagnosis and fix: placement had no port buffers, so ``buffer_ports`` now
runs before the design-rule repair. In ``shift`` the reset comes from its pin
and reaches the ready outputs through their reset gate, with no bound: the
shift SDC now bounds it like the other reset paths (8 ns pin to pin, of
which the output budget takes 4 ns). The second partial run passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   setup_slack_func_SS_ns 0.064   hold_slack_func_FF_ns 0.0035
   PASS  clocks       16 of 16 items passed   (skew 27.8 ps, port skew 15.5 ps)

Still open after this run: about 7,500 hold buffers (12% of the cells), from
input ports whose minimum delay is 0, scan paths, and 5% OCV on a 240 ps
tree; hold has only 3.5 ps of margin at the fast corner; the constraint audit
of the sign-off takes over half an hour a mode. DRC, LVS, power and IR were
not run in this pass.
