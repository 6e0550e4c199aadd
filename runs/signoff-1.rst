signoff-1: first whole sign-off run
===================================

The run was ``signoff run signoff/icefisher.toml -j 12 --record`` on the database of ``route-1``
(``build/flow/final.odb``, ``final.gds`` and ``build/synth/icefisher.v``), from the commit that adds
this record's flow, with the configuration as it stood before the lockup-latch entry was added.
Every failing item stands in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or first failure
   * - lock, design, size, placement, bench, coverage, grid, equiv, macros, parasitics, crossings,
       corners, constrained, exceptions, sdc, gatesim, power, ir
     - pass
     - bench 16 of 16, crossings 13 of 13, gate-level runs 22 of 22, IR drop within its limit
   * - mutants
     - open
     - 25 of 30 general mutants (bar 26), 17 of 20 control (bar 14)
   * - structure
     - fail
     - 11 lockup latches not listed; the configuration now lists them under ``[[allow]]``
   * - antenna
     - fail
     - 231 nets, worst ratio 644 against 200 (no antenna repair in this pass)
   * - electrical
     - fail
     - 1,134 slew and 225 capacitance violations at the slow corner, one clock fanout of 16
   * - slack
     - fail
     - func and mbist setup -13.29 ns, recovery -7.31 ns, hold -0.90 ns (slow) and -0.70 ns (fast)
   * - clocks
     - fail
     - clock pin slew 489.5 ps at the typical corner, scan port skew 1.94 ns
   * - routing
     - fail
     - 721 router violations; 29 pad nets named above Metal5 (a fault of the check, see pending)
   * - rtl
     - fail
     - 271 of 9,179 registers not shown equal to the RTL
   * - lvs
     - fail
     - one supply short from the routing shorts; 25 of 26 items pass
   * - drc
     - no verdict yet
     - the DRC run had not ended after 60 minutes when this record was written

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -13.292 ns (at least 0), u_core.u_stack.g_bank[0].u_bank_slice.data_engine_q$_DFF_PN0_/Q
        to u_core.u_stack.g_bank[0].u_bank_slice.u_gate.u_icg/GATE; 697 of 21102 endpoints miss, by 688.4 ns in all
   fail hold/func/slow_1p08V_125C: -0.90422 ns (at least 0), u_core.u_stack.g_bank[2].u_bank_slice.u_collar.bist_addr[0]$_DFF_P_/Q
        to u_core.u_stack.g_bank[2].u_bank_slice.u_sram.u_macro/A_BIST_ADDR[0]; 372 of 21085 endpoints miss
   fail shorts: 1 shorts: VDD [_10_/VDD (1852.80, 376.11)] with VSS [_10_/VSS (1852.80, 376.11)] with
        u_core.u_stack.g_bank[0].u_bank_slice.sample_ew[8] [u_core.u_stack._18288_/A (452.40, 591.57)]

The project's own checks were run by hand on the same database, each command as ``make signoff``
runs it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan chains (``scripts/scan_chains.py``)
     - pass: lengths 2,448 to 2,451
   * - scan shift through every chain (``scripts/scan_shift.sh``)
     - pass: 2,448 to 2,451 bits a chain, 0 mismatches, on a netlist written without the physical
       cells (the final stage first wrote bond pads and pad fillers into ``final.v``, which stopped
       the simulation; the stage now leaves them out)
   * - four-state reset (``make reset-x``)
     - pass: 254 checks in reset, 4,398 after it, 0 failures
   * - SRAM slack (``scripts/sram_slack.py``)
     - fail: bank 7 A_WEN -0.982 ns, A_MEN -0.348 ns; read-data registers 2.27 ns or more
   * - utilization (``scripts/utilization.py``)
     - pass: 51.99% at the start, 60.71% final without fill
   * - current density (``scripts/em_check.py``)
     - pass: highest use 53.4% of the LEF limit, on Metal1 of VSS

The causes are those of ``route-1``: nets still crossing macros near banks 0 and 1, no timing or
electrical repair after global routing, and a detailed routing stopped after 8 iterations. The next
pass keeps the per-bank logic of ``u_stack`` in its channel, repairs timing at global routing and
lets the router and the antenna repair run to the end.
