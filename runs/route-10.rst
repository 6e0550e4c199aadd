route-10: a fourth ECO round on route-9, timed on its global routes before detailed routing
==========================================================================================

``route-10`` is the fourth ECO round (``flow/eco4.tcl``, ``flow/eco4_scan.tcl``,
``flow/eco4_grt.tcl``, ``flow/eco4_route.tcl``, ``flow/eco4_antenna.tcl``; stages ``9_13_eco4``
to ``9_17_eco4``) run by make on ``route-9``'s antenna-repaired database (``9_12_eco3``, in
``build/flow16``, a copy of ``build/flow15``), followed by the final stage, the GDS and
``make signoff``. The repair stages and the global routing stage ran with 6 threads, detailed
routing and antennas with 8, the final stage with 8 (all pinned in ``flow/flow.mk``). The earlier
rounds' scripts are unchanged, and make, which now rebuilds by content, took the round from
``9_12_eco3``.

Why a fourth round
------------------

``signoff-7`` left setup -0.505 ns at the slow corner in func and MBIST mode on 12 endpoints, 11 of
them in ``u_decim`` (worst ``product_slot_q[0]`` to ``sum_q[121]``), and two capacitance pins in
scan mode (``fanout16244/X`` 303.7 fF, ``fanout16166/X`` 303.0 fF against 300).

Three probes on route-9's databases in sessions of the flow's own (build/flow15, not kept) found
the causes:

- The recorded ``9_11_eco3`` (routed, before antennas), extracted: -0.505 ns at ``sum_q[121]``, as
  ``9_12_eco3`` and sign-off. On the worst path ``u_decim._1595_`` (driven by the a21oi_2
  ``_4002_``) carries 109 fF of wire for a 133 um box: 553 um routed. ``route-9.rst`` has the
  correction of its earlier figure for this database.
- The routing stage's global routing, run again on ``9_10_eco3`` with the same layer adjustments
  (Metal2 0.65, Metal3 0.35, Metal4 0.15, Metal5 0.10), gave the 521 changed nets guides that
  cover 1.36 times their boxes (the 178 of 100 um or more), 58 of them over 1.5 times;
  ``_1595_``'s guides covered 569 um. With 0.40, 0.20, 0.05 and 0.05 the figure was 1.17 (24 over
  1.5 times), with 0.20, 0.10, 0 and 0 it was 1.12 (18 over 1.5 times, ``_1595_`` 137 um). With
  all nets routed every layer stays under a third of its tracks (Metal2 43% with the routing
  stage's adjustments); the detours come from the held-back tracks at the bank column's east
  edge, where the changed nets are.
- OpenSTA's ``read_spef`` drops the parasitics of every net that its file does not name. The ECO
  stages estimate all nets and then read the extraction of the nets that still have wires, so
  the nets without wires were timed with no wire at all: ``_1595_`` read 24 fF estimated and 0 fF
  after the extraction was read, on ``9_10_eco3``. Nets that a repair changes afterwards are
  estimated again by the repair itself, so the functional repair saw its own changes with wire;
  but the scan-mode stages of rounds 1 to 3 timed every net that their functional stage had
  changed as a bare pin, and the third round's clock edits were measured so too.

Changes against route-9
-----------------------

- ``flow/eco4.tcl`` (``9_13_eco4``): repair of data nets on the extracted wires of ``9_12_eco3``,
  as in round 3 (diodes off, stale diodes removed, changed nets estimated with 1.3 times the
  per-length values, 20% slew and capacitance margin, 0.3 ns setup margin, 0.12 ns hold margin),
  without pin swaps (``repair_timing -skip_pin_swap``: a swap reroutes two nets) and without clock
  edits (clock pin slew and port skew pass in ``signoff-7``). The nets without wires keep their
  estimates: the extraction and the estimate are merged into one SPEF per corner before they are
  read (``flow/eco4_lib.tcl``, ``flow/spef_merge.py``).
- ``flow/eco4_scan.tcl`` (``9_14_eco4``): scan mode, with the merged SPEF, so that the functional
  stage's changed nets are timed with their estimates; ``repair_design`` with 20% margins and the
  sizing of drivers still over a limit, where the scan enable switches (the two pins of
  ``signoff-7``), then the hold repair; the functional setup nets stay untouched as before.
- ``flow/eco4_grt.tcl`` (``9_15_eco4``): new. Every wire goes; the kept nets (wire and stored
  guides reaching every pin, as before) keep their guides; global routing with Metal2 0.20,
  Metal3 0.10, Metal4 and Metal5 0 gives the changed nets their routes; a report of each changed
  net's route against its box (``reports/eco4_detours.rpt``); timing with the changed nets on
  their global routes' estimates and the kept nets on their extraction, merged as above; a repair
  on those values if setup falls under 0.1 ns or hold under 0.05 ns; the kept nets' stored guides
  back. The repair branch (with its rewrite of the guides through ``write_guides`` and
  ``read_guides``) did not run in ``route-10``, since the timing stayed above both thresholds, and
  has not been exercised.
- ``flow/eco4_route.tcl`` (``9_16_eco4``): detailed routing on the stored guides of every net, with
  no global routing in the session.
- ``flow/eco4_antenna.tcl`` (``9_17_eco4``): the antenna stage and fill of the earlier rounds.
- ``flow/final.tcl`` reads ``9_17_eco4``.
- Make rebuilds by content (``Makefile``, content stamps), so the round's new scripts left the
  earlier stages alone.

Global routes against detailed routes
-------------------------------------

Before the round, the timing on global routes was tried on route-9's own third round
(``9_10_eco3``, with the merged SPEF; probe, not kept): with the routing stage's adjustments it read
+0.045 ns at ``sum_q[121]``, where the routed database reads -0.505 ns. The global route of
``_1595_`` was estimated at 46 fF; its guides covered 569 um, and the detailed router, free inside
them, routed 553 um (109 fF). The global routes' estimate is therefore not a bound on the routed
result when the guides are wide. With the adjustments of this round the same net's guides cover
137 um, and the probe read +0.23 ns.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - What it did
     - Run time
   * - ``9_13_eco4``
     - 659 diodes taken off, 12 more than 20 um outside their nets' pins removed with their nets'
       wires (7 nets then timed on their estimates); extracted: -0.50 ns setup, +0.07 ns hold,
       -3.59 ns TNS (both corners); repair_design (18 slew and 48 capacitance violations with the
       margins: 16 buffers, 3 resized; then 9 and 33 with case analysis, none left), no driver
       over a limit; setup repair of 41 endpoints (12 buffers, 16 resized, no pin swap; 2
       endpoints left under the 0.3 ns margin), 2 hold buffers; 3 diodes of changed nets
       removed; 262 nets changed, 92 cells added; +0.19 ns setup and +0.12 ns hold with the
       changed nets estimated; 675 nets listed on functional paths under 0.5 ns of slack
     - 338 s
   * - ``9_14_eco4``
     - scan mode on the merged SPEF (74,833 nets extracted, 261 estimated): +0.35 ns setup,
       +0.09 ns hold; repair_design with 20% margins (8 slew and 35 capacitance violations),
       ``fanout16244`` sized up, 4 hold buffers; the 675 functional nets unchanged; 13 cells
       added; +0.12 ns hold
     - 219 s
   * - ``9_15_eco4``
     - wires of 74,818 signal nets removed; 74,813 nets keep their 639,564 stored guides, 296
       take new ones; 58 diodes renamed; global routing with 0 overflow (Metal2 28%, Metal3 25%,
       Metal4 and Metal5 7% of their tracks); the changed nets of 100 um or more 1.17 times
       their boxes; timed on the global routes: +0.230 ns setup, +0.114 ns hold, so no repair
     - 158 s
   * - ``9_16_eco4``
     - detailed routing: 23,490 violations after the first pass, then 4,623, and 0 at the end
     - 2,837 s
   * - ``9_17_eco4``
     - 26 antenna nets, 0 after one round of diodes; 2 diodes left their fence's group; fill
     - 895 s
   * - ``final``, ``gds``
     - GDS with seal ring and fill
     - 87 s, 145 s

Over the 237 nets that the round changed and routed (81 with a box of 100 um or more), routed
length was 1.03 times the box at the median and 1.12 on average, 1.15 weighted by length, at most
2.80 (``net22513``, a hold buffer's net whose guides already ran 2.76 times its box). In route-9:
1.04, 1.28, 1.30 and 4.16.

Extracted in a session of the flow's own (both corners, func mode; probe, not kept): ``9_16_eco4``
+0.06 ns setup (bank 6's ``operand_ew_q[10]``; ``u_decim.sum_q[121]`` +0.10 ns) and +0.11 ns hold,
against +0.23 ns and +0.11 ns on the global routes. The global routes' estimate was still
0.17 ns optimistic on setup, against 0.55 ns with the routing stage's adjustments.

signoff-8
---------

``make signoff THREADS=10`` on ``route-10`` (final stage and GDS by make from ``9_17_eco4``):
SIGNOFF FAIL, only because the pending rows of slack and electrical had no failure left to cover
(both rows are now removed). The mutants (25 of 30) and the routing check's top layer stay open.
Every project script passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-7`` (``route-9``)
     - ``signoff-8`` (``route-10``)
   * - setup, slow corner, func and MBIST
     - -0.505 ns, 12 endpoints, -3.62 ns TNS
     - +0.039 ns (bank 0's ``sample_ew[10]`` to bank 6's ``operand_ew_q[10]``)
   * - setup, typical / fast
     - +2.63 / +3.57 ns
     - +2.80 / +3.57 ns
   * - setup, scan mode (slow)
     - pass
     - +2.57 ns; scan-out port +0.40 ns
   * - hold, slow / typical / fast
     - +0.32 / +0.20 / +0.065 ns
     - +0.33 / +0.20 / +0.107 ns
   * - slew and capacitance
     - 2 capacitance pins in scan mode (303.7 and 303.0 fF against 300)
     - none in any mode or corner
   * - clock pin slew (typical), scan-mode port skew
     - 136 ps, 1.068 ns
     - 131.5 ps, 1.048 ns
   * - DRC, LVS, antenna, router violations
     - pass
     - DRC 3 of 3, LVS 26 of 26, antenna pass, 0
   * - IR drop, power
     - 0.59%, 72.6 mW
     - 0.59%, 72.6 mW
   * - mutants
     - 25 of 30
     - 25 of 30 (the same five survivors)
   * - cells (all levels), cell area
     - 1,307,564 um2
     - 52,075 logic cells, 1,309,879 um2
   * - own steps
     - 7 of 7
     - 7 of 7: chains 2,447 to 2,451, SRAM inputs 2.346 ns and read-data registers 2.311 ns,
       utilization 62.49%, current density 46.2% of the limit, reset-x, MBIST record

The routing check named the same 29 pad nets above Metal5. On reading the check's description
again (ports count too), these are the chip's ports, the bond pads on TopMetal2; the pending row
now says that the limit misstates the requirement for a chip with pads, and no longer calls it a
fault of the check.

The mutants check was run again alone with ``patience`` raised from 4 to 30
(``signoff run --only mutants``, build/mutants-p30, not kept): the same 25 of 30, and each
survivor's equivalence proof ran under the same limit of 20 s of CPU time, so the setting does not
reach it. ``patience`` is back at 4.

Worst paths by mode
-------------------

Sign-off's worst path of each timing item at the slow and fast corners in ``signoff-8`` (from its
``report.json``):

.. code-block:: text

   recovery/func/slow_1p08V_125C        0.46917 ns, u_core.u_clocks_resets.u_sys_reset_sync.release_q$_DFF_PN0_/Q to u_core.u_stack.g_bank[4].u_bank_slice.add_update_q$_DFF_PN0_/RESET_B
   setup/func/slow_1p08V_125C           0.039224 ns, u_core.u_stack.g_bank[0].u_bank_slice.sample_ew[10]$_DFFE_PP_/Q to u_core.u_stack.g_bank[6].u_bank_slice.operand_ew_q[10]$_DFF_P_/D
   output_setup/func/slow_1p08V_125C    4.0835 ns, u_core.u_out_port.out_d[0]$_DFF_NN0_/Q to out_d[0]
   removal/func/slow_1p08V_125C         0.9439 ns, spi_cs_n to u_core.u_spi_slave.miso_shift_q[15]$_DFF_NN0_/RESET_B
   hold/func/slow_1p08V_125C            0.32999 ns, u_core.u_regs.constraint_flat[459]$_DFFE_PN0P_/Q to u_core.u_steer.next_mu_q[1]$_DFFE_PP_/SCD
   recovery/func/fast_1p32V_m40C        4.9552 ns, u_core.u_clocks_resets.u_sys_reset_sync.release_q$_DFF_PN0_/Q to u_core.u_steer.in_flight_q[4]$_DFF_PN0_/RESET_B
   setup/func/fast_1p32V_m40C           3.5678 ns, u_core.u_stack.g_bank[0].u_bank_slice.rdata_q[62]$_DFF_P_/Q to scan_lockup_0_1/D
   output_setup/func/fast_1p32V_m40C    5.7824 ns, u_core.u_out_port.out_d[0]$_DFF_NN0_/Q to out_d[0]
   removal/func/fast_1p32V_m40C         0.23464 ns, spi_cs_n to u_core.u_spi_slave.miso_shift_q[15]$_DFF_NN0_/RESET_B
   hold/func/fast_1p32V_m40C            0.10727 ns, u_core.u_tmem_slice.u_collar.odd_q$_DFF_P_/Q to u_core.u_tmem_slice.rdata[63]$_DFF_P_/SCD
   recovery/mbist/slow_1p08V_125C       0.46917 ns, u_core.u_clocks_resets.u_sys_reset_sync.release_q$_DFF_PN0_/Q to u_core.u_stack.g_bank[4].u_bank_slice.add_update_q$_DFF_PN0_/RESET_B
   setup/mbist/slow_1p08V_125C          0.039224 ns, u_core.u_stack.g_bank[0].u_bank_slice.sample_ew[10]$_DFFE_PP_/Q to u_core.u_stack.g_bank[6].u_bank_slice.operand_ew_q[10]$_DFF_P_/D
   output_setup/mbist/slow_1p08V_125C   4.0835 ns, u_core.u_out_port.out_d[0]$_DFF_NN0_/Q to out_d[0]
   removal/mbist/slow_1p08V_125C        0.9439 ns, spi_cs_n to u_core.u_spi_slave.miso_shift_q[15]$_DFF_NN0_/RESET_B
   hold/mbist/slow_1p08V_125C           0.32999 ns, u_core.u_regs.constraint_flat[459]$_DFFE_PN0P_/Q to u_core.u_steer.next_mu_q[1]$_DFFE_PP_/SCD
   recovery/mbist/fast_1p32V_m40C       4.9552 ns, u_core.u_clocks_resets.u_sys_reset_sync.release_q$_DFF_PN0_/Q to u_core.u_steer.in_flight_q[4]$_DFF_PN0_/RESET_B
   setup/mbist/fast_1p32V_m40C          3.5678 ns, u_core.u_stack.g_bank[0].u_bank_slice.rdata_q[62]$_DFF_P_/Q to scan_lockup_0_1/D
   output_setup/mbist/fast_1p32V_m40C   5.7824 ns, u_core.u_out_port.out_d[0]$_DFF_NN0_/Q to out_d[0]
   removal/mbist/fast_1p32V_m40C        0.23464 ns, spi_cs_n to u_core.u_spi_slave.miso_shift_q[15]$_DFF_NN0_/RESET_B
   hold/mbist/fast_1p32V_m40C           0.10727 ns, u_core.u_tmem_slice.u_collar.odd_q$_DFF_P_/Q to u_core.u_tmem_slice.rdata[63]$_DFF_P_/SCD
   recovery/scan/slow_1p08V_125C        5.3582 ns, sys_rst_n to u_core.u_out_port.out_d[3]$_DFF_NN0_/RESET_B
   output_setup/scan/slow_1p08V_125C    0.40383 ns, u_core.u_spi_slave.spi_miso$_DFF_NN0_/Q to spi_miso
   setup/scan/slow_1p08V_125C           2.5725 ns, tst_scan_en to u_core.u_adc_if.pair_ew_q[7]$_DFF_N_/SCE
   removal/scan/slow_1p08V_125C         2.6089 ns, sys_rst_n to u_core.u_clocks_resets.u_sys_reset_sync.release_q$_DFF_PN0_/RESET_B
   hold/scan/slow_1p08V_125C            0.30076 ns, u_core.u_spi_slave.wdata[2]$_DFFE_PP_/Q to u_core.u_regs.cfg_data[2]$_DFFE_PP_/D
   recovery/scan/fast_1p32V_m40C        7.1462 ns, sys_rst_n to u_core.u_out_port.out_d[2]$_DFF_NN0_/RESET_B
   output_setup/scan/fast_1p32V_m40C    5.7655 ns, u_core.u_spi_slave.spi_miso$_DFF_NN0_/Q to spi_miso
   setup/scan/fast_1p32V_m40C           6.177 ns, tst_scan_en to u_core.u_adc_if.pair_ew_q[7]$_DFF_N_/SCE
   removal/scan/fast_1p32V_m40C         4.0001 ns, sys_rst_n to u_core.u_clocks_resets.u_sys_reset_sync.release_q$_DFF_PN0_/RESET_B
   hold/scan/fast_1p32V_m40C            0.10727 ns, u_core.u_tmem_slice.u_collar.odd_q$_DFF_P_/Q to u_core.u_tmem_slice.rdata[63]$_DFF_P_/SCD

Hand-off on route-10
--------------------

- ``make views THREADS=2`` on ``route-10``'s final database: 13 views written and checked, VIEWS
  PASS (SPEF of 75,109 nets at each corner).
- ``make pad-list``: the pad table and the pinout came out as committed; the pads did not move.
- ``make signoff``'s MBIST step rewrote the result block of ``runs/mbist.rst`` on ``route-10``'s
  netlist with the same results.
- ``make scan-record THREADS=4`` on ``route-10``: every bit of every chain shifts with the
  extracted delays at the slow and the fast corner, and without delays (``runs/scan.rst``).

Clean-checkout build and sign-off (signoff-9)
---------------------------------------------

A clean clone (``/var/cache/icefisher/release``, pinned thread counts) built the whole chain from
the committed netlist of record to the GDS and ran ``make signoff THREADS=10`` on it: ``signoff-9``.
It was started at 4e61609 with ``make eco`` and updated to 6f21c3b, the commit that release 1.5
names, while it ran; between the two commits no input of the stages that it had built changed.
Round 2's detailed routing (``9_7_eco2``) was cut off by the end of a session, and ``make signoff``
at 6f21c3b, which rebuilds by content, ran it again and everything after it. The commits after
6f21c3b change records only. The run was stopped (SIGSTOP) at times while other runs used the
cores, so some logged times, ``8_route``'s among them, include those pauses. The
stages' logged times add up to 7.8 hours (detailed routing 2.0, the four ECO rounds 4.5); the
sign-off and the project's steps took 37 minutes more.

Each stage was compared with the recorded one in ``build/flow16`` (instances with master, place
and orientation; nets with their pins; for routed stages every net's routed length):

.. list-table::
   :header-rows: 1

   * - Stage
     - Against ``build/flow16``
   * - ``8_route``
     - identical: 201,934 instances, 82,242 nets, 5,252,917 um routed
   * - ``9_1_eco``, ``9_2_eco``
     - identical instances and nets
   * - ``9_eco`` (round 1 routed)
     - identical: 5,273,235 um routed
   * - ``9_4_eco``
     - identical: 202,209 instances, 5,267,994 um routed
   * - ``9_5_eco2``, ``9_6_eco2``
     - identical instances and nets
   * - ``9_7_eco2``, ``9_8_eco2`` (round 2 routed, antennas)
     - identical: 5,278,485 um and 5,273,853 um routed; 202,276 instances after antennas
   * - ``9_9_eco3``, ``9_10_eco3``
     - identical instances and nets
   * - ``9_11_eco3``, ``9_12_eco3`` (round 3 routed, antennas)
     - identical: 5,278,581 um and 5,274,056 um routed; 202,298 instances after antennas
   * - ``9_13_eco4`` to ``9_15_eco4``
     - identical instances and nets
   * - ``9_16_eco4`` (round 4 routed)
     - identical: 5,273,077 um routed
   * - ``9_17_eco4``, ``final``
     - identical: 202,334 instances, 84,300 nets, 5,272,080 um routed
   * - ``final.v``, ``final.def``
     - byte for byte the same
   * - ``final.spef``, ``final_slow.spef``, ``final_fast.spef``
     - the same but for the ``*DATE`` line
   * - ``final.gds``
     - the same (``strmcmp``, exit status 0); the files differ only in their time stamps

``signoff-9`` gave SIGNOFF OPEN: 26 checks pass, and mutants (25 of 30) and the routing check's
top layer fail, both under their rows in ``signoff/pending``. Every item's status and text equals
``signoff-8``'s (report paths aside), and so does every figure but the RTL simulation's run time;
the 19 figures that ``--record`` wrote to ``runs/signoff.csv`` are the committed ones. Two checks
read differently, for reasons outside the design: ``lock`` is N/A in the clone, which has no
locked limits beside it (``signoff lock`` in the working tree gave LOCK PASS, with the same
``signoff`` files), and the slack and electrical pending rows that ``signoff-8`` flagged as empty
are gone. The project's seven steps pass with ``signoff-8``'s figures (scan chains 2,447 to
2,451, scan shift, reset-x 254 and 4,398 checks, SRAM slack 2.346 / 2.311 ns, utilization
62.49%, EM 46.2%, MBIST 14 runs); the ``make signoff`` target ends in error because its first
step is PASS only on SIGNOFF PASS.
