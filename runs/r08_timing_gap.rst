Run 08: the flow's last timing against sign-off's
=================================================

On the routed layout of run 07 (commit 7284cb3), the flow's last report read
setup at the slow corner 4.8 ps worse and hold at the fast corner 3.8 ps
better than sign-off. We timed the same layout in several ways and compared
the worst endpoints of ``signoff run --only slack,clocks`` (folder
``build/so_slack07``) one by one.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - session
     - setup SS
     - hold FF
   * - sign-off (OpenSTA, one corner a session, OpenRCX)
     - +48.8 ps
     - +0.4 ps
   * - flow's final stage (both corners, the layout tool's extraction)
     - +44.0 ps
     - +4.2 ps
   * - both corners, sign-off's SPEF
     - +48.6 ps
     - +4.8 ps
   * - one corner, sign-off's SPEF, the layout tool's timer
     - +48.6 ps
     - -0.9 ps
   * - one corner, the layout tool's extraction
     - +44.0 ps
     - -2.8 ps
   * - one corner, OpenRCX with the via resistances, OpenSTA
     - +48.8 ps
     - +0.4 ps

Two causes account for the gap.

- With both corners in one session, the port budgets count from the register
  whose clock arrival is nearest the mean at both corners. At the fast corner
  that register's arrival was 135.4 ps against 130.1 ps for the one chosen
  with the fast corner alone, so every input's hold read 5 to 6 ps better
  than sign-off's. Register-to-register paths were not affected.
- The layout tool's extraction differs from OpenRCX: on the worst 300 setup
  endpoints it read 3 to 21 ps worse (median 11 ps), and on hold between
  3.8 ps worse and 1.4 ps better. Setting the via resistances did not change
  its result.

The layout tool's own timer, with the fast corner alone and sign-off's SPEF,
reads input paths 1.3 ps worse than sign-off, because its version of the
port budget helper chooses another reference register. That error is on the
safe side, and the flow's last report no longer uses that timer.

Fix
---

The final layout is extracted by OpenRCX with the platform's via resistances
(``flow/extract.tcl``) and timed in OpenROAD, one corner and one mode a
session (``flow/timing.tcl``). The hold repair on the routed layout
(``flow/eco.tcl``) runs with the fast corner alone, on the same extraction of
the routed DEF. The result is run 09.
