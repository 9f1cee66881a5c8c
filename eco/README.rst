ECO patches
===========

The functional ECO changes the frozen RTL and testbench only through the
patches in this folder, so that ``rtl/`` and ``tb/`` stay those of the base
revision. ``make eco-sources`` copies ``rtl/`` and ``tb/`` into the ECO's build
folder (``ECO_BUILD``, by default ``build/flow_eco``), applies every patch here
in name order with ``patch -p1``, and writes that folder's ``design.json``,
which names the patched copies for synthesis, the bench and the sign-off.
The netlist change on the routed base is a list of directed edits, which
``make eco-patch`` checks against the start netlist and proves equal to the
resynthesized RTL of the revision.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - file
     - content
   * - ``rtl.patch``
     - the exit term, replay pointer, read stage and capture of the ECO
       revision (specification, ECO revision): weak disagreements alone let
       replay go on, at an end line too where the read stage finds the loop
       going back to its start line
   * - ``tb.patch``
     - the testbench of the ECO revision: the model runs in that revision,
       the weak run adds the directed cases of ``tb/vlb_tb_eco.svh`` (one-line
       and multi-line loops, the exit iteration, a level that is not
       confident, an inner loop's end line in a nest, each with weak and
       strong counters) and the end-line replay-rate figures, the front end
       restarts after a continuation along the line's recorded directions.
       The model's writes at a flush edge and the backpressure top-up come
       from the base's bench
   * - ``netlist_edits.txt``
     - the netlist edits on the routed base, read by ``scripts/eco_edits.py``:
       each base net that it reads or rewrites is checked against its driver
       first (run 27 has the list with its functions). The points are those
       of the base laid out with the capture mend (run 38)
   * - ``query_signals.txt``
     - the signals of the base that ``make eco-query`` keeps and finds in the
       start netlist
   * - ``bench_runs.txt``
     - bench runs of the ECO revision beyond the sign-off's twelve, run by
       ``make eco-bench-runs`` as one of the revision's own checks

``capture_leak/`` holds the second revision, ``vettore_lb_eco2``
(specification, Capture-leak revision), made on release 1.2's ECO revision
routed on the base, with ``make ... ECO_REVISION=eco2``. Its patches apply after those
of this folder.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - file
     - content
   * - ``rtl.patch``
     - capture frees its lines and call-tracker entries when it ends in the
       cycle that replaces its armed detector entry
   * - ``tb.patch``
     - the model's line releases, printed as ``RELEASE`` lines with
       ``+trace``, and the directed cases of ``tb/vlb_tb_leak.svh`` in the
       weak run (the five ends that can meet the replacement)
   * - ``query_signals.txt``
     - the signals of the start revision that ``make eco-query`` keeps and
       finds in the start netlist
   * - ``netlist_edits.txt``
     - the netlist edits on release 1.2's routed ECO revision
   * - ``start.sha1``
     - the hash of the routed DEF of release 1.2's ECO revision on the base
       laid out with the capture mend, which the start must equal (``make
       eco-start-check``)
   * - ``bench_runs.txt``
     - bench runs beyond the sign-off's twelve

``second_attempt/`` holds the second attempt at weak end lines, which is
not delivered and which no make target applies: ``rtl.patch`` and
``tb.patch`` (run 23), ``rtl_read_stage.patch``, the form that decides the
end line in the read stage and which release 1.2 delivers with a reworded
comment, and ``eco_patch_run26.diff``, the changes to the analysis script
with which run 26 made its patches ("ECO revision, second attempt" and the
records of runs 23 and 26). Release 1.1's ECO revision was made by that
analysis script (``scripts/eco_patch.py``) from its own ``rtl.patch``, which
is in git at release 1.1.1.

``release_2_0/`` holds the netlist edits of both revisions and the start
hash of release 2.0, whose base was laid out before the capture mend. No
make target or CI step reads them. They apply to that base, which commit
a9baac6 builds with ``make signoff``. Run 38 carried them to the new base:
``scripts/eco_remap.py`` looks up each net, cell and pin that an edits file
names on an old start by its values on random patterns of the shared
registers, and the query of ``query_signals.txt`` finds the rest. Where the
new base computes a term in another form, the edits were rewritten, and the
patch check proves each revision equal to its RTL.
