route-8: a second ECO round on route-7
======================================

``route-8`` is the second ECO round (``flow/eco2.tcl``, ``flow/eco2_scan.tcl``, then
``flow/eco_route.tcl`` and ``flow/eco_antenna.tcl`` with ``ECO_ROUND=2``) run on ``route-7``'s
antenna-repaired database (``9_4_eco``, in ``build/flow14``, a copy of ``build/flow13``), followed
by the final stage, the GDS and ``make signoff``. The functional and scan-mode stages ran with 6
threads, routing and antennas with 8, the final stage, GDS and sign-off with 8 (final stage, pinned) and 10 (``make signoff THREADS=10``). The
four round-2 stages ran one after another with the commands of ``flow/flow.mk`` but outside make,
as for ``route-7``; the round-1 databases of the copy were then dated after the changed scripts so
that make took the final stage from ``9_8_eco2``.

Why a second round
------------------

Extracted with the kit's rules in a session of the flow's own (``read_extracted``), ``route-7``'s
routed database gave sign-off's figures to the picosecond: setup -0.811 ns at the slow corner,
hold -0.238 ns at the fast corner at wmem's ``A_BIST_ADDR[2]`` (sign-off: -0.811 and -0.242 ns).
Its first-round ECO had read +0.07 ns setup and +0.10 ns hold before routing. The difference is in
the clock, not in the data wires:

.. list-table::
   :header-rows: 1

   * - Point (slow corner)
     - ``9_1_eco``, changed nets estimated
     - ``9_4_eco``, routed and extracted
     - ``8_route``, extracted
   * - wmem ``A_BIST_CLK`` arrival
     - 2.459 ns
     - 3.323 ns
     -
   * - bank 7 ``bus_out_valid`` clock
     - 4.147 ns
     - 4.801 ns
     -
   * - ``clkbuf_0_core_sys_clk`` output
     -
     - 2.466 ns
     - 2.464 ns
   * - ``cts_wire_5`` output
     -
     - 1.910 ns
     - 1.943 ns

The first round put test clock taps on three trunk nets of the macro and clock gate tree
(``cts_wire_net_8``, 1.3 mm; ``cts_wire_net_7``; ``clknet_0_core_sys_clk``, 1.6 mm). Those nets
lost their wires and were estimated from placement for the rest of the round, about 0.4 ns (fast)
to 0.86 ns (slow) faster down to the macro tree's registers than their routes. Routed, the trunk
came back to ``8_route``'s delays, so every register and SRAM clock pin below it came later than
the repair had assumed. That gave the setup miss into steer, the hold misses at wmem's BIST pins,
the removal miss at ``mbist_ctrl`` and most of the scan-mode port skew of ``signoff-5``.

Changes against route-7
-----------------------

- ``flow/eco2.tcl``: starts from the routed and extracted database and changes no clock net's
  wires.

  - Clock drivers: a buf_8 of the tree whose output or any of whose sinks has more than 0.2 ns of
    slew at the slow corner becomes a buf_16 (22 in ``route-7``: the macro tree's trunk
    ``cts_wire_8``, ``cts_wire_6``, ``cts_wire_5`` and ``clkbuf_0_core_sys_clk``, 10 register-tree
    leaves among them the output port FIFO's, steer's, the ADC's, two output clock buffers, four
    test clock taps and one split buffer). The nets keep their wires and stored global routes, the
    cells within 10 um are free to move so that the wider cell keeps its place, and the wires are
    extracted again before the repair (a resized driver otherwise stops repair_design with
    ``EST-0104``).
  - Repair as in the first round, and a buf_8 beside each driver that is still over a slew or
    capacitance limit and has no larger size (6 in ``route-7``: ``o21ai_1``, ``nor3_2``,
    ``nor2_2`` in ``u_stack``).
  - Hold margin 0.12 ns (the session has no typical corner, where the SRAMs' hold time is 0.45 ns
    against 0.29 ns at the fast corner).
  - It lists the nets of every functional path with less than 0.5 ns of setup slack for the
    scan-mode stage.
- ``flow/eco2_scan.tcl``: scan-mode hold repair, leaving the listed nets alone, and an error if
  the repair changed one of them.
- ``flow/eco_route.tcl``, ``flow/eco_antenna.tcl``: ``ECO_ROUND`` selects the stage databases and
  report names; round 1 is unchanged.
- ``flow/eco_lib.tcl``: ``buffer_violators``; ``legalize_changed`` takes cells to leave free;
  ``drop_touched_wires`` takes nets to keep.
- ``flow/flow.mk``: stages ``9_5_eco2`` to ``9_8_eco2``; the final stage reads ``9_8_eco2``.

Trial that did not become route-8
---------------------------------

The first run of the round (``build/flow14/v1``) had no list of functional setup nets and held no
cell near a resized clock buffer free.

- The functional stage read +0.13 ns setup and +0.12 ns hold after repair (both corners, changed
  nets estimated), with 486 delay cells added for 525 hold endpoints, most of them made by the
  faster macro tree.
- The legalizer moved five resized clock buffers by 10 to 50 um away from their kept wires. The
  scan-mode stage, extracting those wires again, read hold misses that the routed database did
  not have (wmem ``A_ADDR[5]`` -0.046 ns; +0.09 ns at worst once routed), and its hold repair put
  ``hold22247``, a 0.9 ns delay cell at the slow corner, on ``u_regs.rx_clear``'s output, which
  also feeds steer's paths with 0.13 ns of setup slack.
- Routed (``9_7_eco2``, 8 threads, 0 violations after 45 minutes) and extracted in a session of
  the flow's own: hold +0.09 ns at worst in func mode, setup -0.81 ns with 40 ns in all, from
  ``rx_clear`` through ``hold22247`` into ``steer.in_flight_q[4]``. The run was stopped during
  antenna repair.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - What it did
     - Run time
   * - ``9_5_eco2``
     - extracted as sign-off: -0.81 ns setup, -0.24 ns hold, -8.75 ns TNS (both corners); 22
       tree buffers made buf_16 (moved 5.8 um at most): -0.45 / -0.15 / -3.94 ns; 598 diodes off
       their nets; repair_design (3 resized), 4 drivers sized up, 6 buf_8 beside drivers with no
       larger size, setup repair (4 buffers, 19 resized), hold repair (525 endpoints); 481 cells
       added in all, most of them delay cells; 1,266 nets changed; +0.13 ns setup and +0.12 ns hold
       with the changed nets estimated; 838 nets listed on functional paths under 0.5 ns of slack
     - 376 s
   * - ``9_6_eco2``
     - scan mode: -0.08 ns hold on 51 endpoints, repaired to +0.12 ns with the 838 nets left alone
       (none changed); 18 cells added
     - 138 s
   * - ``9_7_eco2``
     - wires of 73,510 signal nets removed; 73,504 keep their 627,058 stored guides, 1,285 take new
       ones; global routing ends with 1 overflowed cell; detailed routing: 22,800 violations after
       the first pass, 0 at the end
     - 2,533 s
   * - ``9_8_eco2``
     - 29 antenna nets, one round of diodes, 0 left; 1 diode left its fence's group; fill
     - 1,116 s
   * - ``final``, ``gds``
     - design area 2,150,078 um2, 62% utilization; GDS with seal ring and fill
     - 132 s, 206 s

Extracted in a session of the flow's own on ``9_7_eco2`` (both corners, func mode): setup
-0.75 ns (5 endpoints, -1.93 ns in all), hold +0.03 ns.

signoff-6
---------

``make signoff THREADS=10`` on ``route-8``'s final database and GDS, with the flow of this record's
commit (the final stage and the GDS were made by ``make build/flow/final.gds`` from
``9_8_eco2``). SIGNOFF OPEN, with the same open checks as ``signoff-5``:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  lvs          26 of 26 items passed
   PASS  antenna      1 of 1 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  crossings    13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  power        5 of 5 items passed
   OPEN  electrical   22 of 28 items passed
   OPEN  slack        61 of 63 items passed
   OPEN  clocks       29 of 33 items passed
   OPEN  routing      5 of 6 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN icefisher (not signed off): 24 passed; open: mutants, routing, slack, clocks, electrical

Sign-off's own lines for the open items:

.. code-block:: text

   setup/func/slow_1p08V_125C   -0.75392 ns (at least 0), u_core.u_stack.g_bank[0].u_bank_slice.sample_ns[13]$_DFFE_PP_/Q
                                to u_core.u_stack.g_bank[0].u_bank_slice.operand_ns_q[13]$_DFF_P_/D; 7 of 21097 endpoints miss, by 1.914 ns in all
   slew/func/typ_1p20V_25C      184.52 ps (at most 150), u_core.u_out_port.fifo_q[4][60]$_DFFE_PP_/CLK; 1 of 9810 pins over
   port_skew/scan/slow_1p08V_125C/scan_clk
                                1.2739 ns (at most 1.2), u_core.u_steer.in_flight_q[4]$_DFF_PN0_/CLK at 2.302, mean 3.576; 5 of 9798 port registers over
   slew/func/slow_1p08V_125C    2 pins over; worst u_core.u_stack.g_bank[5].u_bank_slice.cmd_select$_DFF_PN0_/D 2.588 ns (at most 2.507)
   capacitance/func/slow_1p08V_125C
                                4 pins over; worst place8806/X 664.6 fF (at most 600), u_core.u_stack._20470_/Y 322.4 fF (at most 300)
   capacitance/scan/slow_1p08V_125C
                                6 pins over (also fanout16166/X and fanout16244/X)
   mutants/all                  83.333 % (at least 85), 25 of 30 caught

The routing item above Metal5 read as before with signoff 1.6d. The own scripts all passed: chains
of 2,447 to 2,451 flops, the zero-delay shift, the four-state reset run, SRAM slack (worst
functional input 2.239 ns, worst read-data register 2.294 ns), utilization 62.31% final, current
density 46.2% of the LEF limit at most, and the MBIST record on its netlist. Its ``--record``
figures are in ``runs/signoff.csv``. ``make views`` (2 threads) wrote and checked the 13 hand-off
views of its final database. ``make scan-record THREADS=6`` on its netlist shifted every bit of
every chain with the extracted delays at the slow and at the fast corner (``runs/scan.rst``); on
``route-7`` chain 3 had lost 3 flops at the fast corner.

Against route-7
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff-5`` (``route-7``)
     - ``signoff-6`` (``route-8``)
   * - setup, slow corner
     - -0.81 ns, 33 endpoints (9.03 ns in all)
     - -0.75 ns, 7 endpoints (1.91 ns in all)
   * - setup, typical / fast
     - +2.32 / +3.55 ns
     - +2.46 / +3.57 ns
   * - hold, slow / typical / fast
     - -0.21 / -0.25 / -0.24 ns
     - +0.30 / +0.12 / +0.03 ns
   * - recovery and removal
     - removal -0.03 ns (fast, 3 endpoints)
     - pass
   * - slew and capacitance, slow corner
     - 10 and 5 pins (1 capacitance pin at the typical corner)
     - 2 and 4 pins (6 capacitance pins in scan mode)
   * - clock pin slew, typical corner
     - 228 ps on 5 pins
     - 184.5 ps on 1 pin (``u_out_port.fifo_q[4][60]``)
   * - scan-mode port skew, slow corner
     - 1.34 ns (late: ``mbist_ctrl.mb_inject[4]``)
     - 1.27 ns (early: ``steer.in_flight_q[4]``)
   * - ``spi_miso`` scan-mode output setup
     - +0.08 ns
     - +0.39 ns
   * - IR drop, power
     - 0.59%, 72.3 mW
     - 0.59%, 72.6 mW
   * - cell area (sign-off's record)
     - 1,294,700 um2
     - 1,303,655 um2

Diagnosis
---------

- With no clock wire changed, the repair's view held for the clock: hold passes everywhere, and
  the macro tree's faster trunk took the removal miss and the late side of the port skew.
- The setup, slew and capacitance misses are on data nets that this round changed or moved
  (``place8806``, a buf_2 on 665 fF; ``u_stack._18622_``, an ``o21ai_1`` with 2.8 ns of delay).
  They were estimated from placement before routing and routed longer. A further round of the same
  kind on ``route-8``'s database would see them extracted; it is not run.
- Scan-mode port skew is now set by steer's registers, whose clock gate hangs on the first trunk
  net of the macro tree (2.30 ns against a mean of 3.58 ns). Delaying steer's branch is bounded
  by steer's own outgoing setup paths (+0.09 ns into ``track`` in the trial's routed database).
- The one clock pin over 150 ps is the far register of a 380 um leaf net; the buf_16 at its
  driver took it from 228 to 184.5 ps.

The layout from a clean checkout
--------------------------------

``make signoff THREADS=12`` was started on a clean clone of commit d35eab5 (release 1.1) in a
folder of its own, to rebuild release 1.1's layout from committed files.

- Synthesis, floorplan, pads, macros, scan insertion, the grid, fences, global placement,
  scan stitching, detailed placement and the tree ran. The run was stopped once by a stray kill
  during ``6_2_skew`` and continued by make from ``6_1_cts``.
- ``7_grt`` stopped with ``GRT-0232`` (routing congestion too high) in the incremental global
  routing after repair_design. Its first global routing had no overflow and read -4.68 ns setup
  (``route-4``'s read -5.65 ns there and went through).
- Its synthesized netlist differed from ``route-4``'s, with the same cell counts. Four more runs
  of the committed synthesis (``flow/synth.tcl``, 1, 1, 4 and 4 threads) gave four different
  netlists, again with the same cell counts per unit: the names and the structure of the cells
  differ (154,502 differing lines between the two 1-thread runs, most in ``steer`` and ``sched``).
  Synthesis does not repeat run to run, so no clean checkout rebuilds ``route-4``'s layout, and
  with it ``route-7``'s and ``route-8``'s, cell for cell.
- The layout stages now run with pinned thread counts (``flow/flow.mk``), those that built the
  recorded databases, whatever ``THREADS`` is given.
- The same clone, with the placement stages again from ``4_gpl`` with 4 threads, stopped at
  ``7_grt`` with ``GRT-0232`` as well (first global routing without overflow, -4.24 ns). With
  ``GRT_ALLOW_CONGESTION=1`` the stage ended (-4.50 ns setup after repair, against ``route-4``'s
  -3.61 ns). Its detailed routing (``8_route``, 10 threads, 66 minutes) ended with 0 router
  violations and 1 antenna net after the stage's two rounds of diodes (48 nets before them), which
  the first ECO round's antenna stage would take. The ECO rounds, the final stage and sign-off
  were not run on it in this session. ``flow/grt.tcl`` now lets a congested global routing through
  by default (``GRT_ALLOW_CONGESTION=0`` stops on it as before); the overflow stays in the log and
  the congestion reports, and a database without overflow, such as ``route-4``'s, is routed the
  same way as before.

