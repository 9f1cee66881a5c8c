Run 36: make signoff of release 2.0's sources from a clean checkout
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit c6f4572,
with ``build/`` a link to an empty folder. 116 minutes (four threads a
tool, two sign-offs side by side), exit 0. Against run 35 only the ECO
hold stages changed: they aim at 6 ps, a picosecond over the base's routed
margin.

.. code-block:: text

   SIGNOFF PASS vettore_lb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vettore_lb_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco-start-check: start DEF 02fd249b5be55530b3172f7ef5fe7107a4d7177c, routed DEF of release 1.2's ECO revision in eco/capture_leak/start.sha1 02fd249b5be55530b3172f7ef5fe7107a4d7177c
   def_changes: cells added 75, cells removed 3, cells resized 12, cells moved 2
   trace record: 60 rows, 54 equal, 6 explained, 0 unexplained, 0 failed, 0 not run yet

The base is byte for byte run 34's and 35's (routed DEF sha1 b6cbd35b), and
its sign-off figures equal run 35's. Release 1.2's ECO revision, the
capture-leak revision's start, now has a hold stage that pads the ends
under 6 ps:

.. code-block:: text

   before: hold 5.1 ps at fast
   ends under the margin, with their drivers: 81 cells; fillers and decaps taken out around them 4955
   after repair, on the old wires: hold 6.0 ps at fast
   cells added 44, removed 0, resized 0, moved 2; fillers and decaps taken out 4975
   nets routed again: 95
   router violations: 0

With its functional stage (29 added, 3 removed, 12 resized) that is 85
cells added or resized and 2 moved, against 150 and 300. The capture-leak
revision's own stage adds its 2 cells and nothing to repair (hold 6.0 ps
at FF by the stage's reading).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - sign-off figure
     - base
     - capture-leak revision, run 35
     - capture-leak revision
   * - setup, func, SS / TT / FF (ps)
     - +73.3 / +197.2 / +249.1
     - +47.8 / +197.5 / +247.8
     - +47.8 / +196.9 / +247.8
   * - hold, func and shift, SS / TT / FF (ps)
     - +16.2 / +8.1 / +5.1
     - +13.7 / +8.5 / +4.7
     - +13.7 / +10.2 / +5.5
   * - shift setup, SS (ns)
     - +3.22
     - +3.22
     - +3.22
   * - port skew, SS / TT / FF (ps)
     - 23.6 / 16.0 / 10.8
     - 23.6
     - 23.6
   * - IR drop (%)
     - 2.61
     - 2.61
     - 2.61
   * - power at TT (mW)
     - 76.96
     - 76.98
     - 76.98
   * - routed cells, cell area (um2)
     - 54,121, 9,228.0
     - 54,149, 9,231.8
     - 54,193, 9,234.4
   * - coverage, mutants
     - 96.5 / 96.3%, 29 of 30 and 20 of 20
     - 97.3 / 96.5%, the same
     - 97.3 / 96.5%, 29 of 30 and 20 of 20

The hold at FF of the capture-leak revision now reads
``res_pc[31]`` to ``forget_pc[31]``, +5.5 ps. Both revisions' own checks
passed: final checks, ``SCAN PASS 16 chains, 1170 shifts at 10.0 ns``
with the damaged copy failing as it must, ``XCHECK PASS 3000 cycles``, the
base's traces 12 of 12 on RTL and both netlists, and the four extra bench
runs on each. The hand-off views were timed against the flat block within
3.3 ps at SS, 4.2 at TT and 2.8 at FF (base) and 3.5, 4.5 and 2.8 ps
(capture-leak revision). ``runs/signoff.csv`` is this run's.

Power by group (``make power-groups`` on this run's table) equals run 34's
(specification, Power): 64.962 mW in the table, 76.962 mW with the macros'
stated power, 0.818 mW under release 1.3.
