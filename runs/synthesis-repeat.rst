synthesis-repeat: why two syntheses of one commit differed
===========================================================

Two runs of ``flow/synth.tcl`` on one commit gave netlists with the same cell counts and a
different structure (``route-8``: 154,502 differing lines between two 1-thread runs, most in
``steer`` and ``sched``), so the layout had started from a committed netlist since ``route-9``. We
tested the likely causes one at a time on commit 8b0024f, each as two or more runs into folders of
their own under ``build/``, and compared the netlists and the intermediate designs byte for byte.

.. list-table::
   :header-rows: 1

   * - Test
     - Runs
     - Result
   * - as committed
     - 2 runs, 4 threads
     - netlists differ (247,529 ``diff`` lines)
   * - address-space randomization off (``setarch -R``)
     - 2 runs, 4 threads
     - netlists differ (237,155 lines), and differ from the runs above
   * - front end and coarse synthesis, one thread (``write_rtlil`` after ``hierarchy``,
       ``memory``, ``synth -run :fine`` and ``techmap`` of the latches)
     - 2 runs, 1 thread
     - every checkpoint identical
   * - the same, on to the flop mapping
     - 2 runs, 1 thread, with and without ``setarch -R``
     - first difference right after the first ``splitnets``; the four checkpoints from there on
       hold the same lines in another order (sorted, the files are equal)

So the parallel front end and ABC are not the cause, and no name differs. ``splitnets`` keeps the
wires that it splits in a map keyed by their memory addresses and makes the new single-bit wires in
that map's order, so their order in the module follows the heap. Yosys no longer sorts a design by
itself (``write_rtlil -sort`` is described as "sort design in-place (used to be default)"), and ABC
reads the logic in the module's order, so from the first ``splitnets`` on every run maps
differently. Switching address randomization off did not make the heap repeat.

Fix
---

``flow/synth.tcl`` now sorts the design in place after each ``splitnets`` and before the cells
are numbered (``write_rtlil -sort`` into a checkpoint in the build folder). Runs of one commit then
gave one netlist:

- the working tree, 1 thread once and 4 threads twice: byte-identical ``icefisher.v``;
- two clean clones of 2a0c126 at other paths, ``make synth THREADS=4``: byte-identical to each
  other and to the working-tree runs (md5 ``2b62c4de8f569cccddb9a5169c2db8ce``).

The cell counts of the sorted synthesis (53,529 cells and 3,867 ABC buffers) differ slightly from
the last unsorted run's (53,533 and 3,958), as any two unsorted runs did. With synthesis repeating,
the committed netlist ``flow/netlist/icefisher.v.gz`` and ``make netlist-record`` are gone, and the
layout reads ``build/synth/icefisher.v``.
