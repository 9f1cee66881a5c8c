Run 29: release runs of both revisions on run 28's build; release 1.2
====================================================================

``signoff run signoff/vettore_lb.toml -j 4 --release --out build/release_base``
and ``signoff run signoff/vettore_lb_eco.toml -D eco=build/flow_eco -j 4
--release --out build/release_eco``, side by side, on the build of run 28 in
its clone brought to commit 50087b8 (run records only, so nothing was
rebuilt), about 68 minutes. CI of commit 7b545e9 (14 passed, 0 failed)
shared the machine for part of the time.

.. code-block:: text

   SIGNOFF PASS vettore_lb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vettore_lb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Slack by mode and corner, from the slack check of these runs (ps):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - base
     - ECO revision (release 1.2's)
   * - setup, func, SS / TT / FF
     - +49.2 / +177.5 / +229.3
     - +35.3 / +178.0 / +230.2
   * - hold, func, SS / TT / FF
     - +12.4 / +9.3 / +5.1
     - +12.0 / +9.6 / +5.1
   * - setup, shift, SS / TT / FF
     - +3,233.4 / +3,462.0 / +3,589.8
     - +3,233.4 / +3,462.0 / +3,589.8
   * - hold, shift, SS / TT / FF
     - +12.4 / +9.3 / +5.1
     - +12.0 / +9.6 / +5.1

Release 1.2 is commit 50087b8, with this record committed after it.
