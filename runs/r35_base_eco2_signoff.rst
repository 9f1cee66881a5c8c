Run 35: make signoff of run 34's base and the capture-leak revision from a clean checkout
===========================================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 1a2ab26,
with ``build/`` a link to an empty folder. 120 minutes (four threads a
tool, two sign-offs side by side), exit 0; CI of commit 8167803 (18
passed, 0 failed) shared the machine for its first 12 minutes.

Both revisions pass:

.. code-block:: text

   SIGNOFF PASS vettore_lb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vettore_lb_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco-start-check: start DEF 7ab0c95577092850d939ee572651ac2f29c6f018, routed DEF of release 1.2's ECO revision in eco/capture_leak/start.sha1 7ab0c95577092850d939ee572651ac2f29c6f018
   def_changes: cells added 31, cells removed 3, cells resized 12, cells moved 0
   trace record: 60 rows, 54 equal, 6 explained, 0 unexplained, 0 failed, 0 not run yet

The base's routed DEF is byte for byte run 34's (sha1 b6cbd35b), and the
base's own checks passed (final checks, ``SCAN PASS 16 chains, 1170
shifts at 10.0 ns`` with the damaged copy failing as it must, ``XCHECK
PASS 3000 cycles``, traces 12 of 12 on RTL and both netlists, the four
extra bench runs). So did the capture-leak revision's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - sign-off figure
     - release 1.3 base (run 31)
     - base
     - capture-leak revision
   * - setup, func, SS / TT / FF (ps)
     - +49.2 / +177.5 / +229.3
     - +73.3 / +197.2 / +249.1
     - +47.8 / +197.5 / +247.8
   * - hold, func and shift, SS / TT / FF (ps)
     - +12.4 / +9.3 / +5.1
     - +16.2 / +8.1 / +5.1
     - +13.7 / +8.5 / **+4.7**
   * - port skew at SS (ps)
     - 25.4
     - 23.6
     - 23.6
   * - IR drop (%)
     - 2.62
     - 2.61
     - 2.61
   * - power at TT (mW)
     - 77.78
     - 76.96
     - 76.98
   * - routed cells, cell area (um2)
     - 56,333, 9,374.2
     - 54,121, 9,228.0
     - 54,149, 9,231.8
   * - coverage, mutants
     - 96.5 / 96.3%, 29 of 30 and 20 of 20
     - the same
     - 97.3 / 96.5%, 29 of 30 and 20 of 20

The capture-leak revision's hold at FF, +4.7 ps, is under the +5 ps that
the block keeps at SS and FF:

.. code-block:: text

   hold/func/FF 0.004745 ns (at least 0), fill_mask[1] to u_fill_align.source[1][1]$_DFF_P_/D

Its hold stage had read 5.1 ps on its own extraction of the same layout and
passed it on, since 5.1 is over the routed margin of 5 ps. Release 1.2's
ECO revision read the same 5.1 ps. Run 36 gives the ECO hold stages a
margin of 6 ps; the base's own routed repair keeps 5 ps, where sign-off
reads its 5.1 ps as 5.06.

Because of that, ``runs/signoff.csv`` was not renewed from this run.
