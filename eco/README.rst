ECO patches
===========

The functional ECO changes the frozen RTL and testbench only through the
patches in this folder, so that ``rtl/`` and ``tb/`` stay those of the base
revision. ``make eco-sources`` copies ``rtl/`` and ``tb/`` into the ECO's build
folder (``ECO_BUILD``, by default ``build/flow_eco``), applies every patch here
in name order with ``patch -p1``, and writes that folder's ``design.json``,
which names the patched copies for synthesis, the bench and the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - patch
     - content
   * - ``rtl.patch``
     - the exit term and replay pointer of the ECO revision
       (specification, ECO revision)
   * - ``tb.patch``
     - the testbench of the ECO revision: the model runs in that revision,
       the weak run adds the directed cases of ``tb/vlb_tb_eco.svh``, and the
       front end restarts after a continuation along the line's recorded
       directions
