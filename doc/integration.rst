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
tree by design, for the macros' hold. The timing model gives the port
registers' latency, and the core's tree must balance to it.

Power
-----

The static IR-drop limit of the block is 3% per rail, with 1.2 mW for each
macro in the analysis. That share is the block's own: the core's grid above
it takes the rest of the core's budget, since the drops add.

Views
-----

``make views`` writes the hand-off views into ``build/flow/views/``: the
abstract (``vettore_lb.lef``, supply pins on M9, the M7 bus stripes left
free), one timing model per corner (``vettore_lb_SS.lib``, ``_TT.lib``,
``_FF.lib``), the netlist with and without supplies, the SPEF (ASAP7 has one
RC set) and the SDC of each mode. A base and an ECO revision are to be
delivered; only the base exists so far.

Known limits of the views as they stand:

* The timing models count the block's clock tree twice when OpenROAD reads
  them: against the flat routed block, hold at ``fill_valid`` reads about
  250 ps too good and setup about 140 ps too bad. They must not be used for
  sign-off of the core until this is mended.
* The models carry the block's own 5% derates and its 35 ps and 8 ps of
  uncertainty, so a top that applies its own counts them twice.
* Without the input drivers of the specification, func-mode hold misses by
  12 ps at the slow corner at ``scan_in[7]`` (and 3 ps at typical). The core
  must drive the inputs as the specification's budgets assume.
* Both mode SDCs source ``vettore_lb_common.sdc`` and the sign-off's port
  budget procedures, so both must be at hand where the views are read.
