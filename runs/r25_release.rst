Run 25: release runs of both revisions on run 24's build
========================================================

``signoff run signoff/vettore_lb.toml -j 4 --release`` and ``signoff run
signoff/vettore_lb_eco.toml -D eco=build/flow_eco -j 4 --release``, side by
side, on the build of run 24 in its clone brought to commit de179ea (run 23's
records; no input of a stage changed, so nothing was rebuilt), about 26
minutes:

.. code-block:: text

   SIGNOFF PASS vettore_lb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vettore_lb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Slack by mode and corner, from the slack check of these runs (ps):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - base
     - ECO revision (release 1.1's)
   * - setup, func, SS / TT / FF
     - +49.2 / +177.5 / +229.3
     - +30.2 / +177.8 / +229.9
   * - hold, func, SS / TT / FF
     - +12.4 / +9.3 / +5.1
     - +12.2 / +9.6 / +5.1
   * - setup, shift, SS / TT / FF
     - +3,233.4 / +3,462.0 / +3,589.8
     - +3,233.4 / +3,462.0 / +3,589.8
   * - hold, shift, SS / TT / FF
     - +12.4 / +9.3 / +5.1
     - +12.2 / +9.6 / +5.1
   * - output setup, func, SS
     - +127.0
     - +95.9

Worst setup at SS, func: base ``u_regs.counter[3][0]`` to
``u_regs.counter[3][30]/D``; ECO revision ``u_replay_ptr.redirect`` to
``u_regs.counter[5][30]/D``. Worst hold at FF: ``u_call_tracker.g_entry[9].start[32]``
to ``u_capture.callee_pc[21]/SI`` in both.

A CI run (``.ci/run`` on a clean clone of a980de0 with an empty HOME) gave
``13 passed, 0 failed``.
