Run 39: make signoff of the capture mend stops at the views' timing check
=========================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 95f32c3
(run 38's sources), four threads a tool. The base's layout was byte for
byte run 38's (flow's setup at SS +21.5 ps, hold at FF +5.2 ps). Both
revisions then stopped at the views' timing check, before their
sign-off, because the sign-off targets depended on it:

.. code-block:: text

   FAIL SS replay in hold: flat 53.1 ps, model 44.6 ps, difference -8.5
   check_view_timing: 1 port group slacks at SS differ from the flat block by more than 5.0 ps
   signoff: the base failed
   FAIL SS replay in hold: flat 54.7 ps, model 45.9 ps, difference -8.8      (capture-leak revision)

The worst path from ``replay_ready`` is the same in the flat block and in the
model's characterization (``u_replay_align.valid[1]``), and clock
reconvergence takes nothing off it. The model's hold constraint at
(data 11.8 ps, clock 47 ps) reads 151.3 ps, while the flat block gives 136.7 ps
at the same pins. The difference sits in the clock: ``clkbuf_0_core_clk``
was placed 65 um from the ``core_clk`` pin (x 65.4 um, pin at the west
edge), where release 2.0's layout had it 2 um away. With the hand-off
SDC's ``BUFx4`` driver, the flat timer folds that wire into the driver's
delay (23.6 ps, then 30.4 ps through the root buffer). The model is
characterized with a ramp at the pin, which puts the wire's delay and
degraded slew into the tree (6.3 ps of wire, 38.6 ps through the root
buffer at 47 ps). In the wrapper the driver's delay is counted again.

The base's sign-off was started by hand on this build to see the rest. It
passed lock, grid, placement, size, structure, design, LVS, crossings and
macros before it was stopped, since the fix below changes the layout.

Fix (run 40): the clock tree stage puts each root buffer beside its clock
pin. The views' timing check becomes one of the sign-off targets' own
checks and runs through every corner, so that a miss there is reported
beside the sign-off's verdict rather than in its place.
