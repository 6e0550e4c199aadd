Clock tree and global routing of the two-multiplier chip
========================================================

These runs start from ``place-4``: the committed RTL, scan chains stitched by placement and the
chain heads on ``adc_clk`` falling-edge flops. Each was run stage by stage with 8 threads
(``make cts grt FLOW_DIR=...``). Timing figures are from OpenROAD with wires estimated from
placement, one corner loaded per session, the mode's SDC read after the tree and clocks propagated.

place-4
-------

The first placement with the chains stitched ahead of repair showed two kinds of shift path that
the timer checks whatever ``tst_scan_en`` holds. The scan input on ``adc_d`` reached a ``sys_clk``
flop at the head of a chain (-90.04 ns against the one-period crossing bound), and shift paths
crossed between ``adc_clk``, ``spi_sclk``, ``sys_clk`` and ``out_clk`` at the lockup latches with no
bound. A full false path from ``adc_d`` would have left those paths without the bound that sign-off
requires for crossings, so the chain stitcher now starts every chain on an ``adc_clk`` falling-edge
flop, and the ADC constraints bound the shift crossings by one ``sys_clk`` period. The early
sign-off run then passed lock, sdc, constrained and exceptions in every mode.

.. code-block:: text

   9801 scan flops, lengths 2448 to 2451 (0.12% apart)
   worst slack max 0.17
   SIGNOFF PARTIAL icefisher (not signed off): 4 passed; not applicable: placement

cts-1
-----

The tree builder puts the clock gates and the ``out_clk`` divider on a separate tree of their own.
Before the scripted balancing the gated registers came out from -1.20 ns to +0.24 ns from the
free-running mean of 3.53 ns, and the macros 0.40 to 0.79 ns ahead of their own registers. The
falling-edge registers of the output port had no tree at all: the builder took their clock
inverter as one sink, and clock-net repair put two long-wire buffers behind it, with 1.58 ns of
clock-to-output on ``out_d``. With several corners in one session, the ``out_clk`` paths also mixed
the slow latency up to the divider with fast delays after it (-3.57 ns of hold that is not there
with one corner loaded).

The stage after the tree now measures each change on the tree. It put 2 to 5 buffers between each
macro's gate and the gate's registers, hung the gates and the divider on earlier nets or behind
buffers (57 buffers in all), and gave the inverted ``out_clk`` net its own tree.

.. code-block:: text

   SKEW u_core.u_tmem_slice.u_gate.u_icg macro 0.403 ns ahead of its registers, 1.052 ns after 5 buffers
   SKEW u_core.u_mbist_ctrl.u_gate.u_icg 50 registers -1.200 ns, -0.053 ns after 9 steps
   SKEW macro offsets 0.454 to 0.963 ns      (against the free-running mean, parasitics estimated)

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Worst SRAM input hold (ns)
   * - func, slow
     - +0.05
     - -0.87 (+0.11 with the delay cell)
     - +0.11 (``wmem`` A_DIN)
   * - func, fast
     - +3.56
     - -0.38 (+0.03 with the delay cell)
     - +0.05 (bank 3 A_BIST_DIN)
   * - mbist, slow
     - +0.05
     - -0.87
     - as func
   * - mbist, fast
     - +3.56
     - -0.38
     - as func

Scan mode first missed setup by 12.74 ns: the tester drove its inputs 10 to 30 ns after the
rising edge, so ``tst_scan_en`` and ``sys_rst_n`` changed after the falling edge at 20 ns that the
chain heads and the output port's registers take. The tester now drives its inputs 5 to 12 ns after
the rising edge. Scan mode on the same database then gave -0.20 ns setup on ``spi_miso`` (slow
corner, 10 pF) and -0.44 ns (slow) and -0.21 ns (fast) of hold on capture paths from ``spi_sclk``
registers into ``sys_clk`` ones, which func mode does not time and which no repair has seen yet.
Hold repair in scan mode is the next step of the flow.

In func and mbist the only hold miss left was one shift path: the divider, now clocked early, feeds the next flop of
its scan chain, and repair leaves clock nets alone (``RSZ-0064``). The stage now puts a delay cell on
that load so that repair can reach it. With that change (the committed stage) func and mbist
came out at +0.05 ns setup and +0.11 ns (slow) and +0.03 ns (fast) hold, with one corner loaded. The balancing measures
arrivals without the new nets' parasitics, so the gated registers ended 0.10 to 0.52 ns late once
parasitics were estimated, which the repair then absorbed.

grt-1 to grt-4
--------------

Global routing of ``cts-1`` overflowed with every layer adjustment tried, at low overall usage.

.. list-table::
   :header-rows: 1

   * - Run
     - Adjustment Metal2 / Metal3 / Metal4 / Metal5
     - Iterations
     - Overflow (Metal4)
     - Usage
   * - ``grt-1``
     - 0.65 / 0.5 / 0.15 / 0.15
     - stopped at 45 of 100 after 40 minutes, not converging
     - not reported
     - not reported
   * - ``grt-2``
     - 0.65 / 0.5 / 0.15 / 0.15
     - 3
     - 6,119 (5,242)
     - 20.8%
   * - ``grt-3``
     - 0.1 / 0.1 / 0.05 / 0.05
     - 3
     - 3,951 (3,801)
     - 13.9%
   * - ``grt-4``
     - 0.3 / 0.25 / 0.1 / 0.1
     - 3
     - 4,632 (4,283)
     - 16.1%

In ``grt-2``, 4,966 of the 5,207 overflowed cells have a capacity of zero, and they lie inside the
macro column (x from 352 to 418 um and from 1,029 to 1,094 um, over the full height of the banks):
318 nets were routed upright across SRAMs, where Metal2 to Metal4 are blocked and Metal5 runs
across. The nets with most such cells are the per-macro MBIST inject lines and stack nets. The global
placer put logic of other units into the channels below the macros: ``mbist_ctrl``'s inject
registers stand in bank 4's channel at x 690 um, y 1,285 um, and their nets run straight across
the column to the collars of bank 0 (y 401 um) and bank 7 (y 2,000 um). Stack control cells at
y 1,334 um drive operand registers of bank 7 the same way.

Keeping each channel to its own slice
-------------------------------------

Four ways of keeping foreign logic out of the channels were tried on the same netlist, each judged
by a short global route (5 iterations, same adjustments as ``grt-2``) of the legalized placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Result
   * - ``gpl-fence``
     - exclusive fence regions over the channels in global placement
     - diverged both times (``GPL-0305`` at density 0.60, ``GPL-0307`` at 0.78); the fenced regions'
       overflow stayed at 0.98 to 1.09 from the first iteration
   * - ``gpl-soft``, ``gpl-band``
     - soft blockages over the channels, or hard blockages leaving a 40 um band at the macro pins
       (placement not timing driven, density 0.70)
     - 11,845 and 9,678 overflowed cells; slices pushed out of their channels
   * - ``dpl-fence``
     - fences added after placement, legalization with 1,200 um of displacement
     - the legalizer had not finished after 20 minutes and was stopped
   * - ``gpl-clean``
     - after placement, each slice's stray cells (65 to 109 per slice) moved into their own
       channel and held, the channels blocked, incremental placement, blockages removed, legalization
     - 966 overflowed cells (Metal4 575), 58 nets in cells of zero capacity, most of them stack
       nets with loads in every channel

``gpl-clean`` is now the last step of the global placement stage. The incremental placement did
not empty the channels, though: after it, each channel still held 1,150 to 1,510 cells of other
modules (15,000 to 22,000 um2, about the slice's own area), 9,094 of them in ``u_stack`` (the read
bus stages and command logic of each bank, which sit outside the slice module) and 177 in
``mbist_ctrl``, whose inject registers stayed in bank 4's channel.

grt-5
-----

The full flow with ``gpl-clean`` (``make final`` with congestion allowed) overflowed on 775 cells
after 30 extra iterations, a further 30 with the clock nets' non-default rules dropped, against
6,119 in ``grt-2``: Metal2 94, Metal3 217, Metal4 346, Metal5 118. The overflow lies around banks
0 and 1 (y 500 to 700 um) and on nets of ``u_stack``, ``mbist_ctrl`` and hold buffers that join the
first two channels. (The figures above come from the stage's own log.) Antenna repair then reran the congested incremental routing for about 15
minutes a round and was stopped in its second round; repair now waits for detailed routing, and
the global routing stage runs 15 iterations.

route-1 and signoff-1
---------------------

With 15 iterations global routing ended at 498 overflowed cells. Detailed routing was stopped after
8 iterations for this first pass (``DRT_END_ITER=8 ANTENNA_ROUNDS=0``), which took 36 minutes on 14
threads and left 721 violations, all on Metal4, Via4 and Metal5 around banks 0 and 1.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 721.
   Viol/Layer      Metal4   Via4 Metal5
   Cut Spacing          0     26      0
   Metal Spacing       74      0     36
   Short              571      0     14

The shorts are signal wires of ``u_stack`` (the read bus stages between bank 0 and bank 1) against
the macros' Metal4 supply pins and the Metal5 straps over them: these nets still cross a macro,
because their cells sit in the neighbouring channel. The GDS (seal ring, own fill) was written from
this database and the whole sign-off was run on it; its summary is in ``signoff-1.rst``.
