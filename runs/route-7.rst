route-7: the ECO on stored global routes
========================================

``route-7`` is ``make eco`` with the flow of this record's commit, run with 14 threads on the
routed database of ``route-4`` (``build/flow13``, a copy of ``build/flow10``), followed by the
final stage and the GDS by ``make``. The four ECO stages ran one after another with the commands
of ``flow/flow.mk`` but outside make, because the copy's file dates would have made make build the
whole flow again. In that run the routing session went on into antenna repair, which stopped with
``DRT-0352`` after the routed database had been saved; the antenna stage then ran from that
database, and the committed ``flow/eco_route.tcl`` ends where it was saved. Its whole sign-off run
is ``signoff-5``. It signed off better
than ``route-4`` on setup, hold, slew, capacitance, clock pin slew, scan-mode port skew and MISO's
scan-mode output, and worse on removal (-0.03 ns on 3 endpoints at the fast corner), so the final
stage now reads the ECO's database and release 1.1 rests on it.

Changes against route-5
-----------------------

- Routing (``flow/eco_route.tcl``). Every signal net is routed in detail again, and each net that
  the ECO left unchanged (its wire still there and its stored global route reaching every pin)
  keeps its stored global route: global routing gives the changed nets their routes, and the
  unchanged nets then get their stored guides back. ``route-5`` took new global routes for every
  net, which moved the unchanged nets too.
- Antenna diodes during repair (``flow/eco_lib.tcl``, ``flow/eco.tcl``). The routing stage's
  diodes count as loads in the fanout check, so the repair read 53 nets of ``route-4`` with more
  than eight loads, where sign-off reads none, and split them with buf_1 fanout buffers. The
  diodes now leave their nets for the repair and come back after it.
- Drivers over a limit (``flow/eco_lib.tcl``). repair_design leaves nets with extracted wires over
  their slew and capacitance limits; the driver of each such net is sized up one step of its
  family, for up to three rounds.
- Test clock taps (``flow/eco_lib.tcl``, ``flow/eco.tcl``, ``flow/eco_scan.tcl``). A tap is a
  buf_8 beside the tapped net's driver followed by the repeaters, so the tree net takes one pin's
  load. The tap is chosen with 0.3 ns a stage, a figure from ``route-5``'s extracted wires, and
  the scan-mode stage measures the taps in scan mode and moves one up the tree where a candidate
  would do better by over 0.2 ns.
- Long clock leaves (``flow/eco_lib.tcl``). A leaf net with a register over 0.2 ns of slew at the
  slow corner gives its loads beyond 250 um a buf_8 of their own beside the driver (two ADC clock
  leaves in ``route-4``).
- Antenna repair and fill run in a session of their own (``flow/eco_antenna.tcl``, up to three
  rounds), and a diode that reaches past its channel's fence leaves the fence's group.
- The final stage reads ``9_4_eco`` (``flow/final.tcl``, ``flow/flow.mk``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - What it did
     - Run time
   * - ``9_1_eco``
     - output clock tree and taps as in ``route-5``, 2 clock leaves split; 515 diodes off their nets;
       repair_design (12 buffers, 9 resized), 14 drivers sized up (7 more have no larger size:
       ``o21ai_1`` and ``nor3_2``), setup repair (4 buffers, 41 resized), hold repair; 1,172 cells
       added in all, 1,136 of them delay cells; 2,548 nets changed
     - 344 s
   * - ``9_2_eco``
     - scan-mode taps measured (no tap moved), hold repair in scan mode: 80 delay cells
     - 118 s
   * - ``9_eco``
     - wires of 71,602 signal nets removed; 71,602 nets keep their 613,124 stored guides, 2,688 take
       new ones; global routing ends with 1 overflowed cell on Metal3; detailed routing: 22,517
       violations after the first pass, 0 after the stubborn-tile passes
     - 2,162 s
   * - ``9_4_eco``
     - 40 antenna nets, three rounds of diodes, 0 left; 1 diode left its fence's group; fill
     - 1,703 s
   * - ``final``, ``gds``
     - design area 2,141,119 um2, 62% utilization; GDS with seal ring and fill
     - 130 s, 179 s

Flow figures, both corners loaded, before routing with the changed nets estimated from placement:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - ``route-4`` extracted, after the clock changes
     - -1.58
     - -1.61
   * - after func repair
     - +0.07
     - +0.10
   * - after scan-mode hold repair (scan mode)
     - +0.64
     - +0.10
   * - routed, extracted (``9_eco``, sys_clk paths)
     - -0.79
     - -0.24

Scan-mode taps as the scan-mode stage measured them (placement estimates on the taps' nets, then
restated with 0.3 ns a stage): the ADC registers -0.895 ns from the free-running mean, -0.091 ns
restated; the output port -1.240 and -0.432 ns; SPI -0.750 and -0.572 ns. The candidates lie up
the tree from each tap's present source, so an early branch cannot move later: the output port
and SPI stayed early on this model.

signoff-5
---------

``make signoff THREADS=14`` on ``route-7``'s final database and GDS, with the flow of this record's
commit (the final stage and the GDS were made by that ``make`` from ``9_4_eco``). SIGNOFF OPEN,
with the same open checks as ``signoff-3``:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  lvs          26 of 26 items passed
   PASS  antenna      1 of 1 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  crossings    13 of 13 items passed
   OPEN  electrical   19 of 28 items passed
   OPEN  slack        50 of 63 items passed
   OPEN  clocks       29 of 33 items passed
   OPEN  routing      5 of 6 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN icefisher (not signed off): 24 passed; open: mutants, routing, slack, clocks, electrical

The routing item above Metal5 was tried again with signoff 1.6d and read as before (29 nets from
the pad cells to their bond pads). The own scripts all passed on it: chains of 2,447 to 2,451
flops, the zero-delay shift, the four-state reset run, SRAM slack (worst functional input
2.244 ns, worst read-data register 2.303 ns), utilization 62.05% final, current density 46.4% of
the LEF limit at most, and the MBIST record on its netlist. ``make scan-record`` on its netlist (6 threads) shifted
every bit of every chain at the slow corner, and lost 3 flops of chain 3 at the fast corner
(``runs/scan.rst``); ``route-4``'s chains failed at both corners. Its ``--record`` figures are in
``runs/signoff.csv``.

Worst paths by mode
-------------------

Sign-off's worst path of each timing item at the slow and fast corners in ``signoff-5``:

.. code-block:: text

   setup/func/slow_1p08V_125C           -0.8111 ns, u_core.u_stack.g_bank[7].u_bank_slice.bus_out_valid$_DFF_PN0_/Q to u_core.u_steer.in_flight_q[4]$_DFF_PN0_/D
   output_setup/func/slow_1p08V_125C    4.2368 ns, u_core.u_out_port.out_d[0]$_DFF_NN0_/Q to out_d[0]
   removal/func/slow_1p08V_125C         0.32761 ns, u_core.u_clocks_resets.u_sys_reset_sync.release_q$_DFF_PN0_/Q to u_core.u_mbist_ctrl.state_q[1]$_DFFE_PN0P_/RESET_B
   hold/func/slow_1p08V_125C            -0.20584 ns, u_core.u_wmem_slice.u_collar.bist_addr[2]$_DFF_P_/Q to u_core.u_wmem_slice.u_sram.u_macro/A_BIST_ADDR[2]
   setup/func/fast_1p32V_m40C           3.5533 ns, u_core.u_stack.g_bank[0].u_bank_slice.rdata_q[62]$_DFF_P_/Q to scan_lockup_0_1/D
   output_setup/func/fast_1p32V_m40C    5.8399 ns, u_core.u_out_port.out_d[0]$_DFF_NN0_/Q to out_d[0]
   removal/func/fast_1p32V_m40C         -0.029741 ns, u_core.u_clocks_resets.u_sys_reset_sync.release_q$_DFF_PN0_/Q to u_core.u_mbist_ctrl.state_q[1]$_DFFE_PN0P_/RESET_B
   hold/func/fast_1p32V_m40C            -0.24196 ns, u_core.u_wmem_slice.u_collar.bist_addr[4]$_DFF_P_/Q to u_core.u_wmem_slice.u_sram.u_macro/A_BIST_ADDR[4]
   setup/mbist/slow_1p08V_125C          -0.8111 ns, u_core.u_stack.g_bank[7].u_bank_slice.bus_out_valid$_DFF_PN0_/Q to u_core.u_steer.in_flight_q[4]$_DFF_PN0_/D
   output_setup/mbist/slow_1p08V_125C   4.2368 ns, u_core.u_out_port.out_d[0]$_DFF_NN0_/Q to out_d[0]
   removal/mbist/slow_1p08V_125C        0.32761 ns, u_core.u_clocks_resets.u_sys_reset_sync.release_q$_DFF_PN0_/Q to u_core.u_mbist_ctrl.state_q[1]$_DFFE_PN0P_/RESET_B
   hold/mbist/slow_1p08V_125C           -0.20584 ns, u_core.u_wmem_slice.u_collar.bist_addr[2]$_DFF_P_/Q to u_core.u_wmem_slice.u_sram.u_macro/A_BIST_ADDR[2]
   setup/mbist/fast_1p32V_m40C          3.5533 ns, u_core.u_stack.g_bank[0].u_bank_slice.rdata_q[62]$_DFF_P_/Q to scan_lockup_0_1/D
   output_setup/mbist/fast_1p32V_m40C   5.8399 ns, u_core.u_out_port.out_d[0]$_DFF_NN0_/Q to out_d[0]
   removal/mbist/fast_1p32V_m40C        -0.029741 ns, u_core.u_clocks_resets.u_sys_reset_sync.release_q$_DFF_PN0_/Q to u_core.u_mbist_ctrl.state_q[1]$_DFFE_PN0P_/RESET_B
   hold/mbist/fast_1p32V_m40C           -0.24196 ns, u_core.u_wmem_slice.u_collar.bist_addr[4]$_DFF_P_/Q to u_core.u_wmem_slice.u_sram.u_macro/A_BIST_ADDR[4]
   output_setup/scan/slow_1p08V_125C    0.078762 ns, u_core.u_spi_slave.spi_miso$_DFF_NN0_/Q to spi_miso
   setup/scan/slow_1p08V_125C           2.8176 ns, tst_scan_en to u_core.u_adc_if.pair_ew_q[7]$_DFF_N_/SCE
   removal/scan/slow_1p08V_125C         2.5662 ns, sys_rst_n to u_core.u_clocks_resets.u_adc_reset_sync.release_q$_DFF_PN0_/RESET_B
   hold/scan/slow_1p08V_125C            -0.20584 ns, u_core.u_wmem_slice.u_collar.bist_addr[2]$_DFF_P_/Q to u_core.u_wmem_slice.u_sram.u_macro/A_BIST_ADDR[2]
   output_setup/scan/fast_1p32V_m40C    5.7288 ns, u_core.u_spi_slave.spi_miso$_DFF_NN0_/Q to spi_miso
   setup/scan/fast_1p32V_m40C           6.2117 ns, tst_scan_en to u_core.u_adc_if.pair_ew_q[7]$_DFF_N_/SCE
   removal/scan/fast_1p32V_m40C         3.9354 ns, sys_rst_n to u_core.u_mbist_ctrl.state_q[1]$_DFFE_PN0P_/RESET_B
   hold/scan/fast_1p32V_m40C            -0.24196 ns, u_core.u_wmem_slice.u_collar.bist_addr[4]$_DFF_P_/Q to u_core.u_wmem_slice.u_sram.u_macro/A_BIST_ADDR[4]

Against route-4
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff-3`` (``route-4``)
     - ``signoff-4`` (``route-5``)
     - ``signoff-5`` (``route-7``)
   * - setup, slow corner
     - -1.30 ns, 64 endpoints
     - -1.85 ns, 131 endpoints
     - -0.81 ns, 33 endpoints (9.03 ns in all)
   * - setup, typical / fast
     - +2.25 / +3.55 ns
     - +2.08 ns typical
     - +2.32 / +3.55 ns
   * - hold, slow / typical / fast
     - -0.50 / -0.42 / -0.41 ns
     - -0.64 / -0.48 / -0.40 ns
     - -0.21 / -0.25 / -0.24 ns (21 / 61 / 119 endpoints)
   * - recovery and removal
     - pass
     - recovery -0.16 ns, removal -0.03 ns
     - removal -0.03 ns (fast, 3 endpoints); recovery passes
   * - slew and capacitance, slow corner
     - 39 and 18 pins
     - 77 and 27 pins
     - 10 and 5 pins (1 capacitance pin at the typical corner)
   * - clock pin slew, typical corner
     - 965 ps on 22 pins
     - 261 ps on 15 pins
     - 228 ps on 5 pins (``u_out_port.fifo_q[4][60]``)
   * - scan-mode port skew, slow / typical / fast
     - 4.44 / 2.85 / 1.91 ns
     - 1.98 / 1.32 ns / pass
     - 1.34 / 0.86 / 0.59 ns (``mbist_ctrl.mb_inject[4]``)
   * - ``spi_miso`` scan-mode output setup
     - -1.24 ns
     - -0.23 ns
     - +0.08 ns
   * - DRC, LVS, antennas, IR, power
     - pass, 72.1 mW
     - pass, 72.2 mW
     - pass, IR 0.59%, 72.3 mW
   * - cell area (sign-off's record)
     - 1,273,729 um2
     - 1,291,328 um2
     - 1,294,700 um2

Diagnosis
---------

- Keeping the stored global routes of unchanged nets kept their wires close to the ones that the
  repair measured: the worst sys_clk setup went from +0.07 ns before routing to -0.81 ns at
  sign-off, against -1.85 ns in ``route-5``.
- The worst setup path now runs from bank 7's ``bus_out_valid`` into ``steer.in_flight_q[4]``:
  5.3 ns of logic, launched at 4.78 ns on bank 7's gated branch and captured at 2.20 ns on
  steer's branch (slow corner). The branches' spread, not the wires, sets it.
- The hold misses that remain are at wmem's BIST address pins, from its collar's ``bist_addr``
  registers: the macro's clock pin comes later than the registers that drive it.
- The 10 slew misses are on nets driven by ``o21ai_1`` and ``nor3_2`` cells in ``u_stack``,
  which have no larger size in the kit; a buffer beside each driver would take them.

Runs that did not become route-7
--------------------------------

- ``route-6`` (14 threads, ``build/flow12``): the same routing on stored guides, without the
  diodes taken off and without the upsizing. Detailed routing went from 22,983 violations after the
  first pass to 0 in 20 minutes. Extracted at ``9_3_routed`` (both corners loaded), sys_clk setup
  read -2.61 ns, through ``fanout20407``, a buf_1 that the repair had put on a net of 8 loads
  1.9 mm wide (0.574 pF, 3.6 ns slew). Its nets were estimated at about 300 fF and routed at up to
  2.9 mm: of the nets that the repair made, those wider than 100 um routed at 1.06 times their
  half-perimeter (median) and 1.99 times (90th percentile), against 1.07 and 1.51 for the kept
  nets. The cause was the 53 fanout misses, all from diodes counted as loads (``place9292``: five
  gates and four diodes). The run was stopped during antenna repair. Its test clock taps measured
  0.22 to 0.34 ns a buf_8 stage routed and extracted, against about 0.1 ns on placement
  estimates, and ``spi_miso``'s scan-mode output read +0.08 ns.
- Splitting clock nets first took the root and trunk nets as well (``clknet_0_core_sys_clk``,
  ``cts_wire_net_5``), whose slews were read after the taps had changed them; the split now takes
  only leaf nets, on the extracted figures before the taps. With only registers counted as leaf
  loads, the tree builder's dummy loads (``clkload*``) kept every net out; they count now.
- Taking the diodes off after the parasitics were read stopped repair_design with ``EST-0104``
  (inconsistent parasitics state); they now come off before.
- Antenna repair in the routing session stopped detailed routing with ``DRT-0352`` (input route
  guides are congested), after global routing had ended with one overflowed cell; antenna repair
  now runs in a session of its own.
- After three rounds of diodes the placement check failed on ``ANTENNA_83``, which the repair had
  put at a fence's edge and which reached past it once it had joined the fence's group.
