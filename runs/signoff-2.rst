signoff-2: whole sign-off run on route-2
========================================

The run was ``make signoff`` (``signoff run signoff/icefisher.toml -j 10``, then the project's own
scripts) on the database of ``route-2``, made by the flow of commit bbaa0c4: ``build/flow/final.odb``, ``final.gds`` (seal ring and the
fill from the free area) and ``build/synth/icefisher.v`` from the synthesis that keeps register
arrays word by word. A second run of the same target on the same database, with ``--record`` at
``-j 8``, wrote ``runs/signoff.csv``; the figures below are those of the first run, and the second
gave the same figures and the same verdict for every check but ``record``. Every failing item
stands in ``signoff/pending`` with its figure. The three rows under which nothing failed any more
(antenna, lvs, rtl) are removed; both runs still read them, hence their verdict line:

.. code-block:: text

   SIGNOFF FAIL icefisher (not signed off): 21 passed; failed: rtl, antenna, lvs; open: mutants,
   routing, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or first failure
   * - lock, design, size, bench, structure, placement, grid, crossings, equiv, coverage,
       parasitics, corners, macros, exceptions, constrained, sdc, power, gatesim, ir, goals
     - pass
     - bench 16 of 16, crossings 13 of 13, constrained 26 of 26, gate-level runs 22 of 22
   * - drc
     - pass
     - 3 of 3; the kit's extra rules not run (over 10,000 cells), 839 markers where a bond pad
       meets its I/O cell not counted
   * - antenna
     - fail (stale pending row only)
     - no net over the rule; the pending row of ``signoff-1`` is removed
   * - lvs
     - fail (stale pending row only)
     - every other item passes; the supply short of ``route-1`` is gone
   * - rtl
     - fail (stale pending row only)
     - every register's next state shown equal to the RTL
   * - routing
     - open
     - 5 of 6; the 29 pad nets named above Metal5 (a fault of the check, see ``signoff/pending``)
   * - mutants
     - open
     - 25 of 30 general mutants (bar 85%), control mutants pass
   * - slack
     - open
     - 41 of 63 items; setup -7.62 ns (slow), hold -2.32 ns (slow), removal -0.31 to -0.64 ns
   * - electrical
     - open
     - 13 of 28 items; 175 slew and 112 capacitance violations at the slow corner
   * - clocks
     - open
     - 28 of 33 items; clock pin slew 434 ps at the typical corner on 22 pins, scan port skew
       2.04 ns (slow)
   * - record
     - error in the first run, n/a in the second
     - ``runs/signoff.csv`` had no row; the second run wrote its 19 figures

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -7.6155 ns (at least 0), u_core.u_steer.rd_station[1]$_DFFE_PN0P_/Q
        to u_core.u_stack.reads_in_flight_q[3]$_DFF_PN0_/D; 458 of 21103 endpoints miss, by 434 ns in all
   fail setup/func/typ_1p20V_25C: -1.2611 ns (at least 0), same path; 15 of 21103 endpoints miss
   fail hold/func/slow_1p08V_125C: -2.3191 ns (at least 0), u_core.u_wmem_slice.rdata[0]$_DFF_P_/Q
        to u_core.u_track.prev_q[13]$_DFFE_PP_/SCD; 558 of 21080 endpoints miss, by 314.3 ns in all
   fail hold/func/fast_1p32V_m40C: -1.3427 ns (at least 0), same path; 766 of 21080 endpoints miss
   fail removal/func/fast_1p32V_m40C: -0.64195 ns (at least 0), u_sys_reset_sync.release_q to
        u_core.u_track.tmem_addr[1]$_DFFE_PN0P_/RESET_B; 84 of 5174 endpoints miss
   fail slew/func/slow_1p08V_125C: 175 pins over; worst u_core.u_stack._15783_/A2 4.257 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 112 pins over; worst place9008/X 859.1 fF (at most 600),
        u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
   fail port_skew/scan/slow_1p08V_125C/scan_clk: 2.0397 ns (at most 1.2), u_core.u_track.pred_q[1]$_DFFE_PP_/CLK
        at 5.7, mean 3.66; 779 of 9798 port registers over

Worst setup path (func, slow corner, from ``timing/func/slow_1p08V_125C/setup.rpt``), cut to its
data part:

.. code-block:: text

   Fanout       Cap      Slew     Delay      Time   Description
        2   11.0854    0.0624    0.4371    4.9823 ^ u_core.u_steer.rd_station[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbp_2)
        2   11.7494    0.0546    0.1422    5.1246 ^ place8346/X (sg13g2_buf_2)
        1  214.8243    2.7357    2.0920    7.2166 ^ u_core.u_stack._15772_/Y (sg13g2_xnor2_1)
        1  305.2472    4.2477    4.3547   11.5713 v u_core.u_stack._15773_/Y (sg13g2_nand3_1)
        1   14.7893    0.5838    0.8413   12.4126 ^ u_core.u_stack._15783_/Y (sg13g2_a21oi_2)
        2  274.7799    0.1943    0.3666   12.7792 ^ rebuffer17607/X (sg13g2_buf_8)
        1  166.2113    3.0422    2.7083   15.4875 v u_core.u_stack._18873_/Y (sg13g2_nand4_1)
        ...
        1  271.3552    1.7642    1.2881   17.4922 ^ u_core.u_stack._18884_/Y (sg13g2_a21oi_2)
                                          17.7056   data arrival time
                                          10.0901   data required time
                                          -7.6156   slack (VIOLATED)

Worst hold path (func, slow corner), clock part:

.. code-block:: text

   launch  clkbuf_0_core_sys_clk -> u_wmem_slice.u_gate.u_icg -> skew buffers -> rdata[0]/CLK   2.852
   capture clkbuf_1_1_1_core_sys_clk (7 loads, 1126 fF)
           -> clkbuf_leaf_0_core_sys_clk (546.8 fF, 2.039 ns) -> u_track.u_gate.u_icg -> prev_q[13]/CLK   5.899
   slack -2.3191 ns

Diagnosis
---------

Setup. The two gates of ``u_stack`` that carry the 4.4 and 2.7 ns stages (``_15773_`` and
``_18873_``) are members of ``channel_6``: they stand at (1,114, 1,784) and (1,078, 1,739) um, while
the rest of the path lies east of the column near y = 1,270 to 1,410 um. Each one drives a wire of
about 1 mm out of the channel and back. They joined the channel because the grouping in
``flow/fences.py`` let a cell in on a single member among its neighbours; about 1,100 cells of
``u_stack`` joined each bank channel that way. A trial of the grouping on the same power-grid
database, with members required to make up at least half of a cell's neighbours, let only about
ten cells join each channel beyond the slice itself (479 to 511 cells a channel, 19 to 22% full).

Hold, scan port skew and part of the setup. The clock tree above the clock gates is unbuffered
over long wires. On the routed database ``clknet_1_1_1_core_sys_clk`` has 5,360 um of wire to
the gates of banks 3 to 7 and ``tmem``, each deep in its own channel, ``clknet_leaf_0_core_sys_clk``
2,800 um, and the root drives the ``wmem`` gate 1.8 mm away. The placement estimate that balanced
the gated branches sees straight lines, so those branches arrive 1.2 to 2.5 ns late at the slow
corner. The tree builder also moves clock gates towards their registers: ``u_track``'s gate went
from (1,177, 2,226) into ``channel_7``.

The flow's own final figure (-0.75 ns) was an estimate from placement. Extracted with the kit's
rules in OpenROAD, the same database gives -6.27 ns setup and -2.07 ns hold with both corners
loaded, near sign-off's figures.

Own scripts (``make signoff``)
------------------------------

.. code-block:: text

   scan-chains    PASS  lengths 2447 to 2451, within 2%
   scan-shift     PASS  chain 3: length 2450, 2450 bits compared, 0 mismatches
   reset-x        PASS  254 checks in reset, 4398 after it from sys_clk rising edge 2 after release, 0 failures
   sram-slack     PASS  worst input 2.000 ns, worst read-data register 2.283 ns, 657 inputs tied, target 0.5 ns
   utilization    PASS  starting 51.95%, final 61.09%
   em             PASS  highest use 53.6% of the LEF limit, Metal1 at VDD Metal1 (376.335, 1134.000)
   mbist          PASS  14 runs, every macro passes clean and reports its injected fault; runs/mbist.rst updated

The SRAM inputs' worst setup slack is 1.9997 ns, at bank 0's A_MEN. SRAM input hold at the
functional pins is +0.139 ns (slow) and +0.058 ns (fast). The BIST data pins miss hold, by
-1.335 ns (slow) and -0.917 ns (fast) at bank 6's A_BIST_DIN[54]. ``out_d`` against ``out_stb``
has +4.27 ns setup and +13.65 ns hold at the slow corner, and +5.85 and +12.96 ns at the fast
corner.

Next
----

Channel members by majority, and buffers, no more than 300 um apart, that feed the clock gates
through the channels' mouths: ``route-3.rst``.
