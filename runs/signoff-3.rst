signoff-3: whole sign-off of route-4
====================================

``signoff-3`` is ``make signoff THREADS=10`` on the routed, filled database of ``route-4``
(``build/flow10``, flow of commit 0fa9e6e), with the netlist of the same synthesis. The layout was
built in the working tree, not rebuilt from a clean checkout for this run. The verdict is
SIGNOFF OPEN: 24 checks pass, and slack, clocks, electrical limits, the mutant bar and the tool row
``routing:top_layer`` stay open in ``signoff/pending``.

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  lvs          26 of 26 items passed
   PASS  antenna      1 of 1 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  crossings    13 of 13 items passed
   OPEN  electrical   16 of 28 items passed
   OPEN  slack        51 of 63 items passed
   OPEN  clocks       27 of 33 items passed
   OPEN  routing      5 of 6 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN icefisher (not signed off): 24 passed; open: mutants, routing, slack, clocks, electrical

Against signoff-2
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff-2`` (``route-2``)
     - ``signoff-3`` (``route-4``)
   * - setup, slow corner
     - -7.62 ns, 458 endpoints
     - -1.30 ns, 64 endpoints (20.08 ns in all)
   * - setup, typical corner
     - -1.26 ns
     - +2.25 ns
   * - hold, slow / typical / fast
     - -2.32 / -1.73 / -1.34 ns
     - -0.50 / -0.42 / -0.41 ns
   * - recovery and removal
     - removal down to -0.64 ns, recovery -0.009 ns
     - pass at every corner (removal +0.008 ns fast, recovery +0.097 ns slow)
   * - slew and capacitance, slow corner
     - 175 and 112 pins
     - 39 and 18 pins
   * - MISO pad load
     - 10.25 pF against tables to 10 pF
     - inside its tables (8 pF board load)
   * - clock pin slew, typical corner
     - 434 ps on 22 pins
     - 965 ps on 22 pins
   * - scan-mode port skew, slow corner
     - 2.04 ns
     - 4.44 ns (127 registers over)
   * - power
     - 75.9 mW
     - 72.1 mW
   * - IR drop
     - pass
     - 0.59% (7.1 mV)
   * - mutants
     - 25 of 30
     - 25 of 30

The own scripts all pass: scan chains 2,447 to 2,451 flops, scan shift without delays through all
four chains, the four-state reset run, SRAM slack (worst functional input 2.301 ns, worst read-data
register 2.291 ns), utilization 51.95% at start and 61.44% final, current density at most 45.5% of
the LEF limit, and the MBIST record on the final netlist.

Worst paths by mode
-------------------

The worst path of each check at the slow and fast corners, as sign-off names them
(``timing/MODE/CORNER`` of the run):

.. code-block:: text

   setup/func/slow_1p08V_125C       -1.2955 ns, u_core.u_stack.g_bank[0].u_bank_slice.sample_ns[0]$_DFFE_PP_/Q to u_core.u_stack.g_bank[6].u_bank_slice.operand_ns_q[0]$_DFF_P_/D
   output_setup/func/slow_1p08V_125C 1.5963 ns, u_core.u_out_port.out_d[0]$_DFF_NN0_/Q to out_d[0]
   hold/func/slow_1p08V_125C        -0.49596 ns, u_core.u_steer.constraint_q[35]$_DFFE_PP_/Q to u_core.u_steer.y[7]$_DFFE_PP_/SCD
   setup/func/fast_1p32V_m40C       3.5486 ns, u_core.u_stack.g_bank[0].u_bank_slice.rdata_q[62]$_DFF_P_/Q to scan_lockup_0_1/D
   output_setup/func/fast_1p32V_m40C 4.7084 ns, u_core.u_out_port.out_d[0]$_DFF_NN0_/Q to out_d[0]
   hold/func/fast_1p32V_m40C        -0.40785 ns, u_core.u_steer.wmem_wdata[63]$_DFFE_PP_/Q to u_core.u_wmem_slice.u_sram.u_macro/A_DIN[63]
   setup/mbist/slow_1p08V_125C      -1.2955 ns, u_core.u_stack.g_bank[0].u_bank_slice.sample_ns[0]$_DFFE_PP_/Q to u_core.u_stack.g_bank[6].u_bank_slice.operand_ns_q[0]$_DFF_P_/D
   output_setup/mbist/slow_1p08V_125C 1.5963 ns, u_core.u_out_port.out_d[0]$_DFF_NN0_/Q to out_d[0]
   hold/mbist/slow_1p08V_125C       -0.49596 ns, u_core.u_steer.constraint_q[35]$_DFFE_PP_/Q to u_core.u_steer.y[7]$_DFFE_PP_/SCD
   setup/mbist/fast_1p32V_m40C      3.5486 ns, u_core.u_stack.g_bank[0].u_bank_slice.rdata_q[62]$_DFF_P_/Q to scan_lockup_0_1/D
   output_setup/mbist/fast_1p32V_m40C 4.7084 ns, u_core.u_out_port.out_d[0]$_DFF_NN0_/Q to out_d[0]
   hold/mbist/fast_1p32V_m40C       -0.40785 ns, u_core.u_steer.wmem_wdata[63]$_DFFE_PP_/Q to u_core.u_wmem_slice.u_sram.u_macro/A_DIN[63]
   output_setup/scan/slow_1p08V_125C -1.236 ns, u_core.u_spi_slave.spi_miso$_DFF_NN0_/Q to spi_miso
   setup/scan/slow_1p08V_125C       4.7715 ns, tst_scan_en to u_core.u_adc_if.pair_ew_q[7]$_DFF_N_/SCE
   hold/scan/slow_1p08V_125C        -0.49596 ns, u_core.u_steer.constraint_q[35]$_DFFE_PP_/Q to u_core.u_steer.y[7]$_DFFE_PP_/SCD
   output_setup/scan/fast_1p32V_m40C 5.1655 ns, u_core.u_spi_slave.spi_miso$_DFF_NN0_/Q to spi_miso
   setup/scan/fast_1p32V_m40C       7.0313 ns, tst_scan_en to u_core.u_adc_if.pair_ew_q[7]$_DFF_N_/SCE
   hold/scan/fast_1p32V_m40C        -0.40785 ns, u_core.u_steer.wmem_wdata[63]$_DFFE_PP_/Q to u_core.u_wmem_slice.u_sram.u_macro/A_DIN[63]

The hold misses at ``wmem``'s ``A_DIN`` are on functional SRAM pins, which the own SRAM script
(setup only) does not judge. In the final stage's branch report the ``wmem`` clock pin leads its
own registers by 1.02 ns but ``steer``'s registers, which drive ``A_DIN``, by only 0.10 ns at the
slow corner, against the macro's hold requirement of up to about 1 ns.

Diagnosis
---------

Setup is now limited by wire: the worst paths run from one bank channel's registers over the
column's east side into another channel, and those routes go round the macros further than the
global router estimates. Hold and the scan-mode port skew come from the clock: the skew stage
balances branch means on placement estimates, and on extracted wires those means spread from
1.1 ns before to 1.6 ns after the free-running registers. The worst clock pins are the output
port's falling-edge registers behind the inverted ``out_clk`` net, which also set the 965 ps clock
slew. The next fixes are the skew stage on global-route parasitics, a tree of its own for the
inverted output clock with the kit's slew limit, and repair of the channel-crossing nets on
extracted wires, which needs an ECO routing stage that finishes (``runs/route-4.rst``).
