Integration notes
=================

These notes are for the core team that places ``vettore_lb`` inside the core
macro. The ports and their rules are in :doc:`interface`, the behaviour in
:doc:`spec`.

Placement in the core
---------------------

* The block sits between decode and rename. Decode's line output connects to
  ``fill_*`` on the north edge, rename's input to ``replay_*`` on the south
  edge. The predictor stream, the fetch controls and branch resolution enter
  on the west edge, the register port and scan on the east edge.
* Every line from decode passes through the block. With ``CTRL.ENABLE``
  cleared the block is a three-cycle pipeline between decode and rename.
* Signal routing uses M1 to M7. A third of the M7 tracks over the block is
  left free, as north-south blockages spread evenly, for the core's redirect
  and L2 request buses. M8 and M9 carry power only, and the block's supply
  pins are its M9 straps.

Front end
---------

The front end must keep the stream rules of :doc:`interface`. The points that
differ from a plain decode-to-rename connection are these.

* ``pred_hold`` stops fetch, but the predictor must keep giving entries,
  since every replayed line is checked against one.
* ``pred_redirect`` is a flush. In its cycle fetch, decode and the predictor
  discard everything in flight and restart at ``pred_redirect_pc``.
* A misprediction reported on ``res_*`` flushes the block's contents,
  including lines not yet taken by rename, so rename must flush in the same
  cycle.
* An address-space switch or a code change must pass an invalidate on
  ``pred_inval_valid``, or write ``INVAL``, before the new code is fetched.

Clocks and resets
-----------------

``core_clk`` and ``cfg_clk`` are asynchronous. Each reset pin is synchronized
inside the block, so either pin may change at any time. A core reset
discards every held loop. Neither reset disturbs the other domain. In
``test_mode`` the resets come straight from their pins.

The block's clock tree puts the macro clock pins early against the register
tree by design, for the macros' hold. Every port budget counts from the clock
arrival at one register of the block (see Views), so the core's tree must
bring its own port registers to that arrival.

Since release 2.0 most data inputs (793 of the 917 input pins, run 34)
enter through the kit's delay buffer HB4xp67 rather than a BUFx2, which
meets the minimum input delay of 0 inside the block. Its pin loads the
core's driver with 0.76 fF at TT against 0.55 fF for a BUFx2, and the
timing models carry it.

Power
-----

The static IR-drop limit of the block is 3% per rail, with 1.2 mW for each
macro in the analysis. That share is the block's own: the core's grid above
it takes the rest of the core's budget, since the drops add.

Views
-----

``make views`` builds the hand-off views of one revision into the ``views/``
folder of its build: ``build/flow/views/`` for the base. The ECO revision's
targets build the same views in their own folder (``build/flow_eco/views/``,
and ``build/flow_eco2/views/`` for the capture-leak revision with
``ECO_REVISION=eco2``), and ``make views VIEWS_BUILD=FOLDER`` does so for any
routed build. Every
view is read back and checked before the target passes.

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - view
     - file
     - use at the core
   * - layout
     - ``final/vettore_lb.gds``
     - merged into the core's GDS (``make gds``). The macros are empty cells
       in it, because the kit ships no layout for them.
   * - abstract
     - ``vettore_lb.lef``
     - placement and routing. Signal pins lie on M4 (east and west) and M5
       (north and south), the supply pins on the M9 straps. Every layer is
       blocked except the M7 stripes left for the core's buses.
   * - timing models
     - ``vettore_lb_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing of the core in functional mode, one corner a session
   * - netlists
     - ``vettore_lb.v``, ``vettore_lb_pg.v``
     - flat timing and simulation (``.v``), LVS (``_pg.v``, with supplies).
       Taps, fillers and decaps are left out of both.
   * - parasitics
     - ``vettore_lb.spef``
     - with ``vettore_lb.v`` for flat timing. ASAP7 has one RC set, so the
       file serves every corner.
   * - constraints
     - ``vettore_lb_func.sdc``, ``vettore_lb_shift.sdc``
     - the block's constraints in each mode, for flat timing with the netlist
       and as the record of its port budgets

Constraints
~~~~~~~~~~~

The mode SDCs are generated from the sign-off constraints on the routed
block (``flow/views_sdc.tcl``) and say so in their first line. They stand
alone. Every number is written out, and nothing is sourced, defined or read
from a variable. They hold the clocks, the mode's case analysis, the input
drivers and output loads that the budgets assume, the port budgets and the
exceptions with their reasons.

Each port budget counts from the clock arrival at one register of the block,
named with ``-reference_pin``. That register is the one nearest the mean
arrival at all three corners together, while the sign-off picks one for each
corner, so port slacks through the two can differ by a picosecond or so. On
the layout of run 10 the worst scan input hold at the slow corner reads
+5.0 ps through the hand-off SDC and +4.4 ps at sign-off.

The SDCs carry no clock uncertainty and no derates, since the core applies
its own. The block was signed off with these:

* 35 ps of setup and 8 ps of hold uncertainty;
* 5% early and late derates on cells and nets;
* 10% on the macros both ways, and 10% more on their setup checks, because
  the macros have a typical view only.

A core that times the block's netlist flat must apply the macro derates
itself.

Timing models
~~~~~~~~~~~~~

Each model is written with only its own corner loaded, in functional mode,
with propagated clocks and the routed parasitics. Its constraints are the
functional SDC without the input drivers, so the core's own drivers and the
model's pin loads set the slew, and without uncertainty. The models must be
read with propagated clocks, which is how we check them.

* The arcs run from the block's clock pins, so the block's tree is inside
  every check and every clock-to-output arc. The core's tree ends at the
  block's pin.
* The models also carry the tree's insertion as clock tree path arcs, for the
  core's tree builder. For ``core_clk`` at the slow corner these run from 177
  to 214 ps (min) and from 255 to 293 ps (max) over the range of clock pin
  slew (base, run 16).
* With ideal clocks the reader takes that insertion off every arc. The port
  delays must then count from the ideal edge. A reading with ideal clocks and
  the block's latency left in the port delays counts the tree twice. At the
  slow corner the ``core_clk`` inputs then read about 270 ps too good on hold
  and about 190 ps too bad on setup (run 10 layout).
* The checks carry the block's derates. The clock-to-output arcs are written
  without them, so the core's own cell derate must apply to the block's
  instance, as a global derate does. Without it the outputs read 9 to 34 ps
  too good at the slow corner (run 10 layout).
* The minimum period of ``core_clk`` at the slow corner, without
  uncertainty, is 1027.3 ps in the base and was 1046.3 ps in release 1.1's
  ECO revision (run 16). Release 1.2's ECO revision has 5.1 ps more setup
  slack at that corner than release 1.1's (run 28). Its minimum period was
  not reported on its own.

The core's port registers should see the clock when the reference registers
do. Their arrivals in the base, with the SDC's ``BUFx4`` driving each clock
pin, are (run 16):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - reference register clock pin, early / late (ps)
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 207.9 / 248.3
     - 157.8 / 187.0
     - 129.8 / 153.0
   * - ``cfg_clk``
     - 51.0 / 61.3
     - 38.0 / 45.3
     - 30.9 / 36.4

Release 2.1's base puts each clock's root buffer beside its pin after the
tree is built (run 40); release 2.0's built its tree as release 1.3's did.
The insertion, minimum period and arrivals above are release 1.0's and were
not read out again on the later layouts.

In release 1.1's ECO revision the same ``core_clk`` register's clock
arrived 0.7 to 1.0 ps later at each corner (SS 208.7 / 249.3 ps), and
``cfg_clk``'s was unchanged (run 16). For release 1.2's ECO revision these
arrivals were not read out. Its hand-off views were timed against the flat
block within the same margins as the base's (run 28).

``make views-timing`` times every port group through each model in a wrapper
with the block's own ports and through the flat routed block with its SPEF.
Both sides use the functional SDC, the sign-off's margins and the drivers
above. In the wrapper the reference register's arrival from the flat block is
added to each budget. The check fails where a group's worst setup or hold
slack differs by more than 5 ps. In run 16 the largest difference was 4.0 ps
at SS (setup of the ``pred`` and ``res`` inputs), 2.7 ps at TT and 1.4 ps at FF, in both
revisions. On release 2.0's layouts (run 36) it is 3.3 ps at SS, 4.2 ps at
TT and 2.8 ps at FF in the base, each on the hold of the ``scan`` inputs,
and 3.5, 4.5 and 2.8 ps in the capture-leak revision, on the hold of the
``fill`` and ``scan`` inputs. The models read these holds better than the
flat block. On release 2.1.1's layouts (run 43) it is 2.7 ps at SS, 2.7 ps
at TT and 2.5 ps at FF in the base, and 2.7, 2.8 and 2.5 ps in the
capture-leak revision, each on the hold of the ``scan`` inputs, which the
models read better than the flat block; where a model reads less slack, it
is by 0.7 ps at most. The models time the inputs of a gate that carry one
signal one by one, as the flat block's timer and the sign-off do.
``make views-timing-selftest`` writes a slow model with the clock network's
delays doubled, and every group fails on it.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Paths inside the block. Its register-to-register and macro paths are
  signed off with the block (run 07) and appear only through the minimum
  period.
* Scan shift. The models hold functional mode alone. Shift is timed with the
  netlist, the SPEF and ``vettore_lb_shift.sdc``.
* Crosstalk. The SPEF holds the coupling capacitance, but the models carry
  no noise or delta delay, and neither does the block's sign-off. The core
  must cover its aggressors near the block's pins with its own margin.
* The macros' corners. The macros have a typical view at every corner, with
  the derates above inside the models. Figures that rest on them are
  estimates.
* Exceptions named with ``-through`` or ``-to``. The model writer leaves them
  out, which can only make a model tighter. The block's are the register
  port's clock crossings, and the ``cfg`` group, whose paths lie nearest
  them, matched the flat block within 1.1 ps.
* The reset pins. Their bounds (``set_max_delay -ignore_clock_latency``) are
  not compared by ``make views-timing``.
* On-chip variation beyond flat derates, and any common path pessimism
  between the core's tree and the block's.
