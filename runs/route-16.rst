route-16: wires at 1.2 times for global routing's repair, and the release run
==============================================================================

Global routes against extraction, path by path
----------------------------------------------

``route-14``'s global routes had read setup 0.69 ns above its extraction (``runs/route-14.rst``).
``flow/path_gap.tcl`` took the worst path of each of the 60 worst endpoint registers of
``route-14``'s extraction (``8_route``, slow corner, functional constraints) and timed the same
paths, through the same pins, on ``route-14``'s ``7_grt`` global routes; ``flow/path_gap.py``
compared them::

    wires x1.0
    60 paths: slack on estimates minus extracted slack, mean 0.671 ns, min 0.428, max 0.854
    cell arcs 998: extracted minus estimated delay, mean 37.2 ps, median 31.1 ps
    net arcs 1058: mean 2.9 ps
    wire capacitance of nets over 5 fF, estimated over extracted: median 0.857, mean 0.877, 904 nets
    wires x1.2
    60 paths: slack on estimates minus extracted slack, mean -0.229 ns, min -0.593, max -0.047
    cell arcs 998: extracted minus estimated delay, mean -13.6 ps, median -7.5 ps
    net arcs 1058: mean 1.7 ps
    wire capacitance of nets over 5 fF, estimated over extracted: median 1.028, mean 1.053, 904 nets

The gap is in the cells' delays, from their loads: on ``route-14``'s worst path (``decim``,
-1.437 ns extracted, -0.707 ns on global routes) the nets of 10 to 80 fF carried 1.3 to 1.45
times their estimated wire capacitance, and the slews grew with them (``_3698_``, an ``a21oi``
driving 97 fF: 1.98 ns of slew extracted, 1.76 ns estimated). Nets under 5 fF were estimated high
(median ratio 1.30) and the longest nets (over 80 fF) at 0.88. With every layer's wire values at
1.4 times the estimate read the same paths 1.131 ns worse than extracted (mean; ``WIRE_FACTOR=1.4``).

Commit 12f9a88 therefore runs global routing's repair_design and both setup repairs on wires at
1.2 times (``set_grt_wire_factor``, ``flow/setup.tcl``) and the hold repairs on the plain values.
12f9a88's comment in ``flow/grt.tcl`` said that hold read 0.12 ns pessimistic on them;
``route-14``'s correlation gave the opposite sign (hold 0.118 ns better on global routes than
extracted), which is what the hold step's margin of 0.1 ns has to cover, and the comment now says
so. It also gives each endpoint that the hold
step's repair leaves below its 0.1 ns margin one delay cell, where its setup slack is 1.0 ns or
more (``mend_hold``): on ``route-15g``'s ``7_grt``, in a session that was not saved, that took
bank 2's ``cmd_select`` from -0.043 ns to +0.224 ns (a ``dlygate4sd3_1``) and two endpoints at
+0.094 ns above the margin.

``route-16a``: the new global routing on ``route-15b``'s tree
-------------------------------------------------------------

``flow/grt.tcl`` and ``flow/grt_hold.tcl`` of 12f9a88 on ``route-15b``'s ``6_cts.odb`` (the netlist
and tree of ``route-15g``), 8 threads, with ``route-15g``'s detailed routing on the machine:

.. list-table::
   :header-rows: 1

   * - Step, slow corner
     - ``route-15g`` (plain wires)
     - ``route-16a`` (x1.2 for repair)
   * - first global routing (plain wires)
     - -1.34 ns
     - -1.34 ns
   * - after repair_design
     - -1.25 ns
     - -1.07 ns (x1.2)
   * - after the first timing repair's routing
     - +0.11 ns
     - +0.04 ns (x1.2)
   * - after the second timing repair
     - +0.20 ns
     - +0.20 ns (x1.2), TNS 0
   * - end of ``7_1_grt`` (plain wires)
     - +0.19 ns
     - +0.28 ns
   * - ``7_1_grt`` run time
     - 339 s
     - 559 s

The hold step found 313 endpoints, put in 335 hold buffers and ended at +0.10 ns in its
both-corner session; it mended no endpoint. Stage timing of ``7_grt``, each corner alone:

.. list-table::
   :header-rows: 1

   * - ``7_grt``
     - Setup
     - Hold
     - Slew, capacitance, fanout (beyond the pads' board pins)
   * - func, slow corner
     - +0.158 ns (steer's clock gate enable), then ``decim`` at +0.28 ns
     - +0.167 ns
     - 0
   * - func, fast corner
     - +3.270 ns
     - +0.100 ns
     - 0
   * - scan, slow corner
     - +0.065 ns (the ``spi_miso`` output port)
     - +0.167 ns
     - 0
   * - scan, fast corner
     - +5.671 ns
     - +0.100 ns
     - 0

The two worst setup endpoints are those of ``route-15g``, to the picosecond: a clock gate's
enable, timed against a gate that its branch clocks early, and an output port, whose path is
mostly the pad; the wire factor does not move them. Against the stage target (setup at least the
measured gap, at least +0.2 ns, and hold +0.05 ns), hold is met, ``decim`` is met with the factor,
and setup misses by 0.042 ns in func mode and 0.135 ns in scan mode on those two endpoints. The
run went no further: the same flow runs from a clean checkout below.

``route-16``: the clean-checkout run of 12f9a88
-----------------------------------------------

``make signoff THREADS=8`` in a fresh clone of 12f9a88 (``build`` a link to an empty folder under
``/var/cache``), started at 18:39. It rebuilt ``route-15``'s ``6_cts.odb`` and ``route-16a``'s
``7_1_grt.odb`` and ``7_grt.odb`` byte for byte (sha1), so its global routing is ``route-16a``'s.
Other runs shared the machine with it (``route-15g``'s detailed routing and the trials below, at
8 threads, one of them at a lower priority), so its run times are not those of a quiet machine.

Stage times from the flow's logs:

.. list-table::
   :header-rows: 1

   * - Steps
     - Time
   * - synthesis (its outputs written 77 s after the start)
     - 77 s
   * - constraints checks to placement (``0_sdc`` to ``5_place``)
     - 978 s
   * - clock tree (``6_1_cts`` to ``6_7_scan_hold``; the skew stage 965 s)
     - 1,502 s
   * - global routing (``7_1_grt`` 664 s, ``7_2_grt_hold`` 774 s)
     - 1,438 s
   * - detailed routing (``8_route``)
     - 4,781 s
   * - ECO stage (``9_1`` 305 s, ``9_2`` 324 s, ``9_3`` 230 s, ``9_4`` 3,901 s, ``9_5`` 2,014 s)
     - 6,774 s
   * - final stage and GDS (``9_final`` 142 s, ``10_gds`` 197 s)
     - 339 s

The GDS was written at 23:04, 4 h 25 min after the start. The make then began the stage timing
reports and the correlation, which come before the sign-off run in ``make signoff``.

Extraction of the routed database (``9_1_eco``, both corners loaded, the output clocks' paths left
out)::

    ECO routed: setup 0.013 ns, hold -0.026 ns, 0 slew, capacitance or fanout violations

Setup: bank 0's clock gate enable from ``u_mbist_ctrl.mb_bist_en`` (+0.013 ns; +0.702 ns on the
plain global routes), then ``decim`` at +0.179 ns. Hold: ``wmem``'s ``A_DIN[50]``, ``[47]``,
``[37]``, ``[53]`` and ``[57]``, -0.026 to -0.014 ns, each about +0.10 ns on the global routes. So
``route-15g``'s extracted setup miss (-0.019 ns, a clock gate enable after three hold buffers) and
its four slew pins are gone; the write data into ``wmem`` still reads 0.11 to 0.13 ns worse
extracted than on the global routes, in both runs. The hold miss made the ECO stage do its work:
912 nets changed and 415 cells added in functional mode, 58 nets and 29 cells in scan mode; on the
changed nets' global routes setup read +0.320 ns and hold +0.064 ns.

Sign-off of ``route-16``'s layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run was over 4 hours at the GDS, and its stage timing reports and correlation were still to
come before its sign-off, so the make was stopped there and ``signoff run signoff/icefisher.toml
-j 12`` (without ``--record``) was run on its build folder, beside the project's own steps on the
same files. It is therefore not a release run: the clean-checkout ``make signoff`` of 12f9a88 did
not run through, and it would have taken over 5 hours on this machine as it was shared.

The sign-off items:

- pass: design, size, placement, bench (16 of 16), structure, antenna, grid, coverage, crossings
  (13 of 13), equiv, parasitics, electrical (28 of 28: slew and capacitance in every mode and
  corner), slack (63 of 63), corners, macros, constrained, exceptions, clocks (33 of 33: clock pin
  slew and the scan-mode port skew), sdc, gatesim (22 of 22), power, routing, ir, rtl, drc
  (3 of 3), lvs (26 of 26);
- open: mutants, 25 of 30 (the same five survivors, ``signoff/pending``);
- fail: record, 19 of 21 items, on a run without ``--record``, against ``runs/signoff.csv``
  (``signoff-9``'s figures): wire length 4.7009e+06 um against 5.2361e+06, excepted endpoints 492
  against 488.

``SIGNOFF FAIL icefisher (not signed off): 27 passed; failed: record; open: mutants; not
applicable: lock, frozen, rebuilt, levels, faults``. Power 73.4 mW, 57,312 synthesized cells.

Worst slack per mode and corner (sign-off's ``sta.tsv``, ``worst`` lines):

.. list-table::
   :header-rows: 1

   * - Mode
     - slow_1p08V_125C setup / hold
     - typ_1p20V_25C setup / hold
     - fast_1p32V_m40C setup / hold
   * - func
     - +0.051 / +0.232 ns
     - +3.022 / +0.171 ns
     - +3.343 / +0.077 ns
   * - mbist
     - +0.051 / +0.232 ns
     - +3.022 / +0.171 ns
     - +3.343 / +0.077 ns
   * - scan
     - +0.263 / +0.232 ns
     - +3.853 / +0.171 ns
     - +5.731 / +0.077 ns

The worst setup endpoint is ``u_mbist_ctrl.address_q[4]`` (slow corner), the worst hold endpoint
``u_regs.constraint_flat[378]``'s scan input (fast corner).

Own steps on the same files (``build/own16``): scan chains 2,456 to 2,460 flops (within 2%), scan
shift through every chain without delays, reset-x, utilization (51.99% starting, 61.75% final),
signal layers (73,221 routed signal and clock nets, 1,710,819 shapes, none above Metal5) and the
MBIST record passed, with ``runs/mbist.rst`` written unchanged (2,584 cycles); SRAM slack
(worst input 2.355 ns, worst read-data register 2.122 ns, target 0.5 ns) and current density
(47.0% of the LEF limit at most) passed on the sign-off's folder.

Against ``route-10`` and ``signoff-9`` (release 1.5):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-9`` (``route-10``)
     - ``route-16``
   * - built from
     - a committed netlist, four ECO rounds
     - the RTL, one ECO stage
   * - setup, slow corner
     - +0.039 ns
     - +0.051 ns
   * - hold, fast corner
     - +0.107 ns
     - +0.077 ns
   * - scan chains
     - 2,447 to 2,451 flops
     - 2,456 to 2,460 flops
   * - final utilization
     - 62.49%
     - 61.75%
   * - run time from a clean checkout to the GDS
     - 7.8 hours of stage times
     - 4 h 25 min (shared machine)

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The clean-checkout ``make signoff`` was stopped before its stage timing record, its own
  ``signoff run --record`` and its own steps; the sign-off and the own steps above ran on its
  files by hand, so ``record`` was not run and ``runs/signoff.csv`` is unchanged.
- The run shared the machine with up to two other 8-thread runs; its times are not those of a
  quiet machine, and it would not have met the 5-hour target.
- The extraction after detailed routing missed hold on ``wmem``'s write data pins by up to
  0.026 ns, so the ECO stage did its full work (a detailed route of every signal net and two
  antenna rounds, 109 minutes of the run). Commit 619ec84's hold step repairs those pins to 0.1 ns
  more; it has been run up to global routing only (``route-16e``).
- The scan shift with extracted delays (``make scan-record``), ``make views`` and ``make
  pad-list`` were not run on this layout.

Trials after ``route-16``: the hold step
----------------------------------------

On ``route-16a``'s ``7_1_grt.odb``, with ``route-16`` on the machine. ``route-16a``'s hold step
had put three ``dlygate4sd3_1`` cells (2 ns at the slow corner) on the path from ``u_steer``'s
``reserved_q[3]`` that feeds both ``u_mbist_ctrl.all_idle_q`` (hold -0.041 ns) and steer's clock
gate enable, before the two paths part, and so took that enable from +0.81 ns to +0.158 ns, the
stage's worst setup.

- ``route-16b``: the hold step's margin at 0.2 ns, with ``-setup_margin 0.3``. The repair found
  10,943 endpoints under the margin and had inserted a few hundred cells in 27 minutes; it was
  stopped. A uniform margin that covers the 0.12 ns gap is out of reach.
- ``route-16c``: margin 0.1 ns with ``-setup_margin 0.3``, then ``mend_hold`` with 0.2 ns on
  macro pins. It gave 109 pins a delay cell (all SRAM data pins, from +0.100 ns up), and the stage
  then stopped with signal 11 in global routing's callback (``GlobalRouter::addDirtyNet``), first
  in ``join_fences`` (cells placed on the macro pins) and, with the cells placed on their nets'
  drivers, in ``detailed_placement``. A session that ran only the mend, without the repair before
  it, ran through (1,177 cells at 0.2 ns); with ``repair_timing -hold`` before it, signal 11 came
  again, with or without a new estimate in between. So in 12f9a88 the mend after the repair stops
  the stage whenever it acts; in ``route-16`` it had no endpoint to act on.
- ``route-16d``: the mend on macro pins first (106 pins), then the repair with
  ``-setup_margin 0.3``: the repair stopped with EST-0104 (inconsistent parasitics state), also
  with the new cells routed incrementally and estimated again before it. So cells made in the
  database before a repair stop it, as the diodes did in ``route-15d``.
- ``route-16e``: no mend. The repair runs with ``-setup_margin 0.3``, and the SRAMs' clock pins
  take a hold uncertainty of 0.15 ns in place of 0.05 ns for its duration only, so that their
  input pins are repaired to 0.1 ns more than the rest. The repair found 486 endpoints and put in
  500 hold buffers; the session read hold +0.10 ns after it. ``wmem``'s ``A_DIN[47]``, ``[50]``,
  ``[37]``, ``[53]`` and ``[57]`` read +0.307 to +0.345 ns of hold on the plain values (+0.101 ns
  in ``route-16a``), and both clock gate enables +0.70 ns of setup. Stage timing of ``7_grt``, each
  corner alone: func slow setup +0.280 ns (``decim``), scan slow +0.065 ns (``spi_miso``), hold
  +0.100 ns at the fast corner in both modes, no slew, capacitance or fanout violation; design
  area 2,123,909 um2 (62%). Commit 619ec84 takes this step into
  ``flow/grt_hold.tcl`` and drops ``mend_hold``. It has not been routed.
