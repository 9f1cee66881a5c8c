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

``second_attempt/`` holds the second attempt at weak end lines, which is
not delivered and which no make target applies: ``rtl.patch`` and
``tb.patch`` (run 23), ``rtl_read_stage.patch``, the form that decides the
end line in the read stage, and ``eco_patch_run26.diff``, the changes to
the analysis script with which run 26 made its patches ("ECO revision,
second attempt" and the records of runs 23 and 26).
