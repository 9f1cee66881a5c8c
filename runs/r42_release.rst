Run 42: release runs of release 2.1
===================================

``signoff run --release`` on run 41's build (the clean checkout of
b1347d9), for the base and the capture-leak revision side by side, each
with ``-j 4``, folders ``build/release_base`` and ``build/release_eco2``.

.. code-block:: text

   SIGNOFF PASS vettore_lb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vettore_lb_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both list the same mutant survivors as run 41: 5, and 109 in the base or
110 in the capture-leak revision, the drop of tentative continuations
inverted, which the capture run catches outside the sign-off's twelve.

``signoff lock`` in the repository at the release commit:

.. code-block:: text

   pass files: 0 of 1 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

Nothing is on the pending list. CI on a clean clone of cecdfcb with an
empty ``HOME``: 18 passed, 0 failed. Release 2.1 is declared in the README,
and is not signed off, since run 41's views' timing check missed (run 43
meets it for release 2.1.1).
