Run 37: release runs of release 2.0
===================================

``signoff run --release`` on run 36's build (the clean checkout of
c6f4572), for the base and the capture-leak revision side by side, each
with ``-j 4``, folders ``build/release_base`` and ``build/release_eco2``.

.. code-block:: text

   SIGNOFF PASS vettore_lb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vettore_lb_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff lock`` in the repository at the release commit:

.. code-block:: text

   pass files: 0 of 5 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

Nothing is on the pending list. Release 2.0 is declared in the README.
