Run 32: release runs of the base and the capture-leak revision on run 31's build; release 1.3
==========================================================================================

``signoff run signoff/vettore_lb.toml -j 4 --release --out build/release_base``
and ``signoff run signoff/vettore_lb_eco2.toml -D eco=build/flow_eco2 -j 4
--release --out build/release_eco2``, side by side, on the build of run 31
in its clone brought to commit b859c14 (run records only, so nothing was
rebuilt), 61 minutes. CI of commit 5d6b934 (18 passed, 0 failed) shared the
machine for part of the time. A first start of the two runs at f79bd2f,
before the clone was brought forward, was stopped after a minute and is not
counted.

.. code-block:: text

   SIGNOFF PASS vettore_lb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vettore_lb_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Slack by mode and corner, from the slack check of these runs (ps):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - base
     - capture-leak revision
   * - setup, func, SS / TT / FF
     - +49.2 / +177.5 / +229.3
     - +35.3 / +178.3 / +229.3
   * - hold, func, SS / TT / FF
     - +12.4 / +9.3 / +5.1
     - +11.4 / +9.6 / +5.1
   * - setup, shift, SS / TT / FF
     - +3,233.4 / +3,462.0 / +3,589.8
     - +3,233.4 / +3,462.0 / +3,589.8
   * - hold, shift, SS / TT / FF
     - +12.4 / +9.3 / +5.1
     - +11.4 / +9.6 / +5.1

Release 1.3 is commit b859c14, with this record committed after it.
