Run 02: sizing the trip predictor
=================================

After the RTL took the corrected specification (commit 1ee34e8), synthesis
gave 54,239 cells with 64 trip-predictor entries: the fifth output slot, the
read-stage training registers and the armed branch PC had added about 3,800.
The same RTL was synthesized with 32 entries.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``TRIP_ENTRIES``
     - synthesized cells
     - registers
   * - 64
     - 54,239
     - 14,904
   * - 32
     - 47,818
     - 13,687

An entry costs about 200 cells. Placement adds about 8% (repair buffers and
the scan enable tree), so 32 entries give about 52,000 cells as placed, the
count nearest 50,000 that the accepted range of 32 to 80 allows. The first
RTL release (commit 4519a00) sets 32. The placed count of that RTL, 52,990
(run 05), is 6% above the planned size, which the specification records.
