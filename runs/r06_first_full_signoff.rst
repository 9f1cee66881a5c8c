Run 06: first whole sign-off
============================

``signoff run signoff/vettore_lb.toml`` on the routed layout of run 05
(commit 7d916af, the RTL of the first release), both modes, the SS, TT and FF
corners, six cores, 41 minutes. Verdict: SIGNOFF FAIL, 24 checks passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  structure    5 of 6 items passed
           fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": pred_ctr[0], pred_ctr[10], pred_ctr[12], pred_ctr[14], pred_ctr[2] and 3 more
   FAIL  crossings    5 of 6 items passed
           fail other/core_rst_n: cfg_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  drc          3 of 6 items passed
           fail rule/M6.W.2: 225 of 'Max. vertical width of M6 : 640nm' ...; stock blocks have none
           fail rule/V1.S.3: 94 of 'Min. corner-to-corner spacing between two V1 instances ...'; stock blocks have none
           fail rule/V7.M7.EN.1: 72 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'; stock blocks have none
   FAIL  mutants      0 of 2 items passed
           fail all: 50 % (at least 85), 15 of 30 caught (2 others proved equivalent)
           fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for vettore_lb

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +64.1 / +185.7 / +240.0 ps
   * - hold slack, func, SS / TT / FF
     - +12.9 / +9.5 / +3.5 ps
   * - setup slack, shift, SS
     - +3.09 ns
   * - clock latency, skew, port skew, clock slew
     - 228 ps, 27.8 ps, 15.5 ps, 29.6 ps
   * - power on the workload (TT)
     - 78.4 mW, of which 61.8 mW in the macros (estimate: typical-only views)
   * - static IR drop
     - 2.57% (limit 3%), 18.0 mV
   * - placed cells, cell area, utilization
     - 61,067, 9,747 um2, 54.4%
   * - die
     - 193.75 x 122.85 um (23,802 um2)
   * - coverage
     - 95.6% of lines, 95.3% of branches
   * - router violations, wire length
     - 0, 449,396 um
   * - bench figures
     - 7.201 micro-ops/ns, hit to replay 4 cycles

Diagnosis and next steps:

* structure: the counters' strength bits (the even bits of ``pred_ctr``)
  reach nothing in the base, so synthesis dropped their predictor-queue flops
  (1,616 of 1,680 kept), which the ECO needs. Fix: the base counts the ends
  that the ECO would turn into continuations (``WEAK_EXITS``), which reads
  those bits.
* crossings: shift mode is not searched for crossings, so the shift-mode
  reset entry matched nothing. It was removed (commit b43bff4).
* drc: the markers sit in the power grid's stacked vias from M5 to M8 and at
  V1; the grid is being reworked.
* mutants: this run used the first bench; its second pass with directed
  checks for each survivor follows.
* record: the figures are written by a run with ``--record`` once the other
  checks pass.

The constraint audit of the timing checks took 40 of the 41 minutes.
