Run 40: root buffers at the clock pins, the views' check, and the ECO revisions made again
==========================================================================================

Working build of commits ad23432 and b1347d9, four threads a tool.

Root buffers
------------

The clock tree stage now moves each clock's root buffer beside its pin
before the macro clock taps and the repairs (``clkbuf_0_core_clk`` from
x 65.4 um to 2.3 um from its pin, ``clkbuf_0_cfg_clk`` from 7.4 um to 3.4 um). The
stages from the tree on ran again:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - flow's final report
     - run 38 (root 65 um in)
     - this run
   * - setup, func, SS / TT / FF (ps)
     - +21.5 / +179.4 / +230.4
     - +45.7 / +177.4 / +230.2
   * - hold, func and shift, SS / TT / FF (ps)
     - +6.9 / +6.2 / +5.2
     - +8.5 / +3.8 / +0.5
   * - shift setup, SS (ps)
     - +3,257.3
     - +3,248.3
   * - routed standard cells, SLVT
     - 54,866, 1.8%
     - 54,876, 1.6%

The hold at FF is thin. The routed stage's repair brought the layout from
-1.6 to +5.1 ps on its old wires, and the 102 nets it routed again read
0.5 ps after the final extraction, on ``fill_kind[23]`` through its HB4xp67
port buffer into ``u_fill_align.kind[23]``. The target is met, since the 8
ps of hold uncertainty are inside that figure. The ECO stages aim a
picosecond over their margin for the same reason; the base's routed stage
does not, and was left so.

The views' timing check
-----------------------

With the root at the pin the models and the flat block agree within
3.4 ps in every port group and corner, but one:

.. code-block:: text

   SS pred in setup: flat 130.8 ps, model 124.4 ps, difference -6.4
   TT pred in setup: flat 237.5 ps, model 234.1 ps, difference -3.4

The model takes ``pred_inval_valid`` rising to ``u_detector.count[12][0]``
with a constraint of 151.5 ps at zero slews. The flat block timed by the
final report's timer (OpenROAD) gives 130.9 ps of slack on that path, and
the same netlist, parasitics and SDC timed by the layout tool's newer
timer, which writes the models, give 124.3 ps, the model's figure. So
the model is faithful to its own timer, and the two timers differ by
6.4 ps on this path. Models written by OpenROAD from the routed DEF were
tried. They lose the supply pins (``supply pins [], not ['VDD', 'VSS']``
in the pin check), so that change was not kept. The miss stands in the
views' timing check, on the pessimistic side for the core.

ECO revisions
-------------

The new tree stage changed the repairs, so the edits were carried again
(``scripts/eco_remap.py`` from run 38's start, 99 names mapped). The
nest stack's issue terms had been restructured by the repair
(``remap6231``, ``remap6807``), and this base's call mark arrives late
(984.8 ps through ``rebuffer2714``). With the marks taken into each lane's
weak term, as in run 38, the issue check into the nest stack read -87.0
ps after the edit, and the repair could not recover it. The edits that
stand test the lanes without the marks (no strong disagreement), and take
the marks into one AO21 with the lane halves: a weak disagreement passes
only on a line that is neither a call nor a return line, or where no lane
disagrees at all. The nest stack's terms are an AND4 of the early issue
term, that test, the marks' AO21 and the end-line term.

.. code-block:: text

   cells added 42, removed 9, resized 60, moved 12; fillers and decaps taken out 1011
   replay pointer loop at slow, estimated wires: slack 323.8 ps before, 322.9 ps after the edit, 322.9 ps after the repair
   issue check into the nest stack at slow, estimated wires: slack 50.4 ps before, -23.4 ps after the edit, 26.4 ps after the repair
   before: hold 5.1 ps at fast
   after repair, on the old wires: hold 6.0 ps at fast
   cells added 40, removed 0, resized 0, moved 0; fillers and decaps taken out 4076

Release 1.2's revision thus adds or resizes 142 cells against its start,
of 150, and moves 12. The four cells of the base's early issue term that
the edits leave without loads are removed.

The capture-leak revision's keep gate was first placed in a window of 92.6%
utilization where detailed placement found no room. The ECO placement now
takes out fillers in a wider window once when that happens. Placed 6 um
away, the one AOI21x1 that drove the line counts and eight call-tracker
pins missed setup by 61.8 ps into ``u_capture.leaf_used[3]``. The call
tracker now has a keep gate of its own: 3 cells added, 7 resized, 7 moved,
worst setup +26.2 ps after repair on estimated wires. Both patches are
proved equal to their revisions' RTL. The start hash is c4addb59.
