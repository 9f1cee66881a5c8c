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

``signoff lock`` in the repository at the release commit, a7965b1:

.. code-block:: text

   pass files: 0 of 1 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

Nothing is on the pending list. CI on a clean clone of a7965b1 with an
empty ``HOME``: 18 passed, 0 failed. Release 2.1.1 is declared in the
README at a7965b1.
