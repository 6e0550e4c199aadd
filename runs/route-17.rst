route-17: the clean-checkout run of 8c8166c, and the ECO stage's time
=====================================================================

``route-17``: ``make signoff`` from a clean checkout
----------------------------------------------------

``make signoff THREADS=8`` in a fresh clone of 8c8166c (``build`` a link to an empty folder under
``/var/cache``), started at 00:10 with no other run on the machine. It was stopped by hand at
03:21, 3 h 11 min after the start, when the ECO stage began its detailed routing of every signal
net (below): with that routing (65 minutes in ``route-16``), its antenna rounds (34 minutes), the
stage timing reports and the sign-off still to come, the run would have ended about 6 h 15 min
after the start, past the 5-hour target. So this run is not a release run either.

What it repeated:

- Synthesis wrote ``build/synth/icefisher.v`` byte for byte equal to ``route-16``'s (a clean clone
  of 12f9a88; the RTL and the synthesis script are the same in both commits).
- ``7_1_grt.odb`` equals ``route-16``'s byte for byte, and ``7_grt.odb`` equals ``route-16e``'s
  (sha1), so the layout repeats at the pinned thread count, stage for stage.

Stage times, as the databases were written (seconds after the start):

.. list-table::
   :header-rows: 1

   * - Stage ends
     - Time after the start
     - Stage time
   * - synthesis
     - 58 s
     - 58 s
   * - constraints checks to placement (``5_place``)
     - 801 s
     - 743 s
   * - clock tree (``6_cts``; the skew stage 792 s)
     - 2,034 s
     - 1,233 s
   * - global routing (``7_1_grt`` 627 s, ``7_2_grt_hold`` 740 s)
     - 3,401 s
     - 1,367 s
   * - detailed routing (``8_route``)
     - 10,515 s
     - 7,118 s
   * - ECO stage, up to its global routing (``9_1`` 412 s, ``9_2`` 337 s, ``9_3`` 261 s)
     - 11,530 s
     - 1,010 s

Detailed routing took 49 minutes for the first routing, then three antenna rounds of 24, 11 and
8 minutes (each with 5 minutes of pin access): 95 nets broke the antenna rule after the first
routing, 12 after the first round, 1 after the second, none after the third. ``route-16`` had
11 after its first routing and took 80 minutes in all.

Extraction of the routed database (``9_1_eco``, both corners loaded, the output clocks' paths left
out)::

    ECO routed: setup -0.016 ns, hold 0.004 ns, 0 slew, capacitance or fanout violations

The one setup miss is bank 0's clock gate enable, from ``u_mbist_ctrl.mb_bist_en``, the endpoint
that read +0.013 ns in ``route-16``. Its path, slow corner, extracted::

    4.309   clock network delay (propagated) at mb_bist_en
    0.757   mb_bist_en/Q       sg13g2_sdfrbp_1  fanout 9  121 fF  slew 0.621
    0.968   _11977_/Y          sg13g2_inv_1     fanout 6  126 fF  slew 0.830
    1.551   _12008_/Y          sg13g2_nand3_1   fanout 1  108 fF  slew 1.488
    0.555   wire15981/X        sg13g2_buf_8
    0.300   wire15980/X        sg13g2_buf_8
    8.475   arrival at u_gate.u_icg/GATE
    1.075   clock network delay (propagated) at the gate's CLK
   -0.016   slack

The gate takes its clock 3.2 ns before the register that launches the enable, and three small
cells drive 108 to 126 fF each. The same path, timed on ``7_grt``'s global routes: +0.702 ns on
the plain wire values, +0.078 ns with wires at 1.2 times; on ``7_1_grt``'s, +0.664 and +0.032 ns.
Global routing's second repair had ended at +0.20 ns (wires at 1.2 times, every endpoint); the
antenna repair and its routing that follow it are not timed at 1.2 times in the stage, and this
path left them at +0.032 ns. Hold: ``wmem``'s read-data register ``rdata[27]``'s scan input
+0.004 ns (the hold step had left it at its 0.1 ns margin on the plain values).

The setup miss made the ECO stage do its work: in functional mode 613 nets changed and 274 cells
added; in scan mode (setup +0.271 ns, hold +0.001 ns before repair) 97 nets and 49 cells. Its
global routing then read setup +0.340 ns and hold +0.119 ns with the changed nets on their global
routes, and removed the wires of all 72,549 signal nets for a detailed route on guides, as the
flow does.

Trials on ``route-17``'s databases
----------------------------------

Each ran in a worktree of its own on copies of ``route-17``'s databases, beside the others.

``route-17a``: global routing's second repair to 0.3 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/grt.tcl`` with the second timing repair's setup margin at 0.3 ns in place of 0.2 ns (wires
at 1.2 times), on ``route-17``'s ``6_cts.odb``, 6 threads. The repair itself reached +0.267 ns
(24 cells resized, 7 buffers), but the legalization and routing after it (cells moved up to 46 um
as they joined their fences) left setup at -0.53 ns at 1.2 times, and -0.46 ns after the antenna
step, all in ``decim``'s ``sum_q``; the stage ended at +0.24 ns on the plain values. A larger
margin on the last repair does not carry through the legalization that follows it, and the
change was dropped.

``route-17b``: the ECO stage with the router's wires kept
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco_grt.tcl`` changed to remove only the changed nets' wires, so that detailed routing
routes those and keeps the rest. First, on ``route-17``'s ``9_2_eco.odb``: detailed routing
stopped in its first iteration with DRT-1010 (``Unsupported non-orthogonal wire``) on 20 nets
that the ECO had not changed (``net6499``, ``core_out_d[0]`` and others). ``net6499``'s wire in
``8_route.odb`` has four paths; in ``9_1_eco.odb`` it is one ordered path with an extended end
point. An OpenROAD session that read ``8_route.odb``, ran only ``extract_parasitics`` and wrote the
database gave the same re-encoded wire, so the extraction re-encodes the wires and the router does
not read them back. This, and not new cells under kept wires, is the likely cause of the stops
that made the ECO stage route every net again since ``route-5``.

``read_extracted`` (``flow/setup.tcl``) now writes the database to a scratch file and extracts it
in a session of its own (``flow/extract.tcl``), which writes the SPEF that the session reads; the
session's own database keeps the router's wires. Run again from ``route-17``'s ``8_route.odb``,
8 threads:

- ``9_1_eco``: the same extraction (setup -0.016 ns, hold +0.004 ns); the repair changed 609 nets
  and added 288 cells (613 and 274 in ``route-17``: the repair did not come out the same, for a
  reason not looked into).
- ``9_2_eco_scan``: setup +0.271 ns, hold +0.001 ns before repair; 100 nets, 51 cells.
- ``9_3_eco_grt``: no wire removed but the changed nets'; 72,550 nets keep their wires and global
  routes, 706 take new ones; setup +0.171 ns, hold +0.119 ns on the changed nets' global routes.
- ``9_4_eco_route``: detailed routing of the changed nets with the rest in place, 0 violations,
  1,134 s in all (``route-16``: 3,901 s for every net).
- ``9_5_eco_antenna``: 7 nets over the antenna rule after the ECO's routing, none after one
  round; 1,019 s.
- ``9_final`` (147 s), extraction with both corners loaded: sys_clk setup +0.29 ns at worst (bank
  0's clock gate enable), hold +0.11 ns at worst in sys_clk; design area 2,130,756 um2 (62%).

The ECO stage took 3,059 s (``9_1`` 368 s, ``9_2`` 397 s, ``9_3`` 141 s, ``9_4`` 1,134 s, ``9_5``
1,019 s), against 6,774 s in ``route-16``, with another layout run and a CI check on the machine.

``route-17d``: clock gate enables with 0.3 ns more setup before routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 14 clock gates' clock pins took a setup uncertainty of 0.5 ns in place of 0.2 ns during
global routing's repairs and the hold step's repair (``gate_setup_margin``, ``flow/setup.tcl``),
with the hold step's antenna repair of ``route-17c``, on ``route-17``'s ``6_cts.odb``, 8 threads.
Bank 0's gate enable on ``7_grt``'s global routes: +1.120 ns on the plain values and +0.446 ns at
1.2 times (``route-17``: +0.702 and +0.078 ns); every other bank's gate enable +0.46 ns or more at
1.2 times. Stage timing of ``7_grt``, slow corner, one mode a session::

    TIMING 7_grt func slow (global_routing): setup 0.191 ns (TNS 0.000 ns), hold 0.138 ns, 0 slew, capacitance and fanout violations (18 more on pad board pins)
    TIMING 7_grt scan slow (global_routing): setup 0.044 ns (TNS 0.000 ns), hold 0.138 ns, 0 slew, capacitance and fanout violations (18 more on pad board pins)

The func figure is ``decim``'s ``sum_q[60]`` (+0.28 ns in ``route-16e``), the scan figure the
``spi_miso`` output port (+0.065 ns in ``route-16e``; sign-off read scan setup +0.263 ns on
``route-16``). Both miss the stage target of +0.2 ns, by 0.009 and 0.156 ns. The fast corner's
stage timing was not run. ``route-17d`` was not routed.

``route-17c``: antenna repair after the hold step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/grt_hold.tcl`` with a second antenna repair (5 iterations, ratio margin 10%, as in global
routing) after the hold buffers' routing, on ``route-17``'s ``7_1_grt.odb``, 6 threads. The hold
step left 48 nets over the rule on the global routes, where global routing had left none; the
repair took them to 0 (48, 3, 2, 1, 0 over its iterations). Detailed routing (``8_route``, with
two other runs and a CI check on the machine) then found 81 nets over the rule after its first
routing, against 95 in ``route-17``. The repair stays in the flow, but it is not what fills the
routing's antenna rounds; what does was not found. The run was stopped there.

Sign-off of ``route-17b``'s layout
----------------------------------

``signoff run signoff/icefisher.toml -j 8`` (without ``--record``) on ``route-17b``'s final
database and GDS (GDS written by ``flow/gds.py`` by hand, as ``make gds`` runs it), with other
runs on the machine. It is not a release run: the layout comes from ``route-17``'s routed
database with the ECO stage of 6d81435, not from one clean-checkout ``make signoff``.

- pass: design, size, structure, bench (16 of 16), equiv (6 of 6), placement, coverage,
  crossings (13 of 13), grid, antenna, parasitics, electrical (28 of 28: slew and capacitance in
  every mode and corner), corners, slack (63 of 63), macros, exceptions, constrained, clocks
  (33 of 33: clock pin slew and the scan-mode port skew), sdc, gatesim (22 of 22), power,
  routing, ir, drc (3 of 3), rtl, lvs (26 of 26);
- open: mutants, 25 of 30 (the same five survivors, ``signoff/pending``);
- fail: record, 18 of 21 items, on a run without ``--record``, against ``runs/signoff.csv``
  (``signoff-9``'s figures): excepted endpoints 492 against 488, setup slack 0.258 ns against
  0.039 ns, wire length 4.7047e+06 um against 5.2361e+06.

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
     - +0.294 / +0.223 ns
     - +3.000 / +0.165 ns
     - +3.343 / +0.111 ns
   * - mbist
     - +0.294 / +0.223 ns
     - +3.000 / +0.165 ns
     - +3.343 / +0.111 ns
   * - scan
     - +0.258 / +0.223 ns
     - +3.850 / +0.165 ns
     - +5.728 / +0.111 ns

Against ``route-10`` and ``signoff-9`` (release 1.5) and ``route-16``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-9`` (``route-10``)
     - ``route-16``
     - ``route-17b``
   * - built from
     - a committed netlist, four ECO rounds
     - the RTL, one ECO stage routing every net
     - the RTL, one ECO stage routing the changed nets
   * - setup, slow corner
     - +0.039 ns
     - +0.051 ns
     - +0.294 ns
   * - hold, fast corner
     - +0.107 ns
     - +0.077 ns
     - +0.111 ns
   * - ECO stage time
     - four rounds
     - 6,774 s
     - 3,059 s

What failed or went unchecked
-----------------------------

- No clean-checkout ``make signoff`` ran through: ``route-17`` was stopped in its ECO stage. The
  5-hour target, the release and the hand-off items stay open.
- ``route-17b``'s layout was signed off by hand, without ``--record`` (so ``record`` failed), and
  the project's own steps were not run on it.
- The three flow changes of 6d81435 (kept wires in the ECO, the clock gates' setup margin, the
  hold step's antenna repair) have not run together: ``route-17b`` had the first only,
  ``route-17d`` the second and third up to global routing, ``route-17c`` the third up to detailed
  routing.
- Why ``route-17b``'s functional repair changed 609 nets where ``route-17``'s changed 613, from the
  same extraction, was not looked into.
- ``route-17d`` misses the global routing stage target (+0.2 ns) by 9 ps in func mode and 156 ps
  in scan mode (the ``spi_miso`` output port, mostly pad delay).
- The routing's antenna nets (81 to 95 after the first routing) come mostly from elsewhere than
  the hold step; the cause is not known.
