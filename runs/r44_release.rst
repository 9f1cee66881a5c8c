Run 44: release runs of release 2.1.1
=====================================

``signoff run --release`` on run 43's build (the clean checkout of
396d24d), for the base and the capture-leak revision side by side, each
with ``-j 4``, folders ``build/release_base`` and ``build/release_eco2``:
about 45 minutes.

.. code-block:: text

   SIGNOFF PASS vettore_lb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vettore_lb_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both list the same mutant survivors as runs 41 and 42: 5, and 109 in the
base or 110 in the capture-leak revision, the drop of tentative
continuations inverted, which the capture run catches outside the
sign-off's twelve.
