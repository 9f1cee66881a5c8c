Run 01: first synthesis and placement of the full RTL
=====================================================

The first complete RTL (commit 70187b4, ``TRIP_ENTRIES`` = 64) went through
synthesis, floorplan, power grid, scan and placement at 1.111 ns, to fix the
outline and to count cells.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - synthesized cells
     - 50,478 (14,223 registers)
   * - placed standard cells (taps aside)
     - 54,434, of them 8.5% SLVT
   * - die, core
     - 197.37 x 125.01 um, 193.05 x 120.69 um
   * - utilization at floorplan
     - 48.0% (scan flops and macros over the core)
   * - setup WNS, TNS at the slow corner, ideal clocks
     - +43.0 ps, 0
   * - replay pointer loop slack
     - +241 ps (``read_entry_pc`` to ``current_onehot``)

The worst path ran from one trip-predictor entry's tag through the hit match
into another entry's confidence. The pointer loop had 241 ps to spare, against
the 431 ps margin of the specification's budget, which counts no wire.

Decision: the floorplan of the specification holds (two rows of five macros,
channels of 26 um of rows), and the outline follows the synthesized area. The
synthesized count was already above the planned 50,000 cells with 64 trip
entries, so run 02 sized ``TRIP_ENTRIES``.
