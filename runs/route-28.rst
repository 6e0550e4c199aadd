route-28: the layout of the repaired RTL within the die area
============================================================

``route-27b`` (``signoff-10``) missed three targets: clock pin slew on adc_clk, slew on two of
``tmem``'s write data pins and die area. The runs below found each cause and changed synthesis,
placement, the clock stage and the ECO stage (f0be3f0 to d51911e). Every layout run was made at the
flow's 8 layout threads, in a folder of its own under ``/var/cache``; the trials on ``route-27b``'s
databases ran a changed stage script on a copy of the stage's input database. The figures are from
the logs, the reports and ``signoff``'s output.

Die area: synthesis
-------------------

The repairs in ``sched``, ``steer`` and ``steer_engine`` took the synthesized standard-cell area
from 947,778 um2 (the RTL before them) to 1,009,746 um2 (``stat.txt``), and a core sized for 52%
starting utilization then made the die 3,004 um high. The die area target allows 2,928 um, that
is at most about 948,000 um2 of standard cells beside the 846,423 um2 of macros. ABC mapped every
unit for minimum delay and then buffered and upsized against a flat load of 6 fF, which placement
repair redoes on real wires. Synthesis alone, on the same RTL:

.. list-table::
   :header-rows: 1

   * - ABC script
     - Standard cells (um2)
   * - delay map, buffering and sizing (before)
     - 1,009,746
   * - delay map, no buffering or sizing
     - 956,363
   * - area map
     - 918,572
   * - delay target 2.0 / 3.0 / 3.3 / 3.6 / 4.0 ns, no buffering or sizing
     - 955,999 / 950,496 / 941,604 / 930,788 / 921,039
   * - delay map for ``steer`` and ``decim``, 4.0 ns target elsewhere
     - 934,171

Only ``steer`` and ``decim`` change between the 3 and 4 ns targets; every other unit maps the same
as for area. The two candidates that fit were taken to placement in clones of their own (P1 and
P2): the 4 ns target read +0.69 ns of setup after placement repair and the split mapping
+0.07 ns, against +0.62 ns for ``route-27b``'s script. Synthesis now maps for the 4 ns target
(f0be3f0): 921,039 um2, a core of 2,192.40 um and a die 2,894 um high.

Slew on ``tmem``'s write data pins: constants through buffers
------------------------------------------------------------

``A_DIN[16]`` to ``A_DIN[22]`` are constant zero. Synthesis put an ``sg13g2_buf_1`` between the tie
cell and ``track``'s output port for each, and placement left those buffers with ``track`` above
``tmem``, so each drove 120 fF of wire round ``tmem``'s east end. repair_design leaves constant
nets alone. On ``route-27b``'s tree database, a second repair_design after global routing's fences
came back found 4 slew and 7 capacitance violations elsewhere and left the seven pins at 0.85 to
1.04 ns, since their nets are constant. Placement now takes out every buffer that a tie cell drives
(648, mostly the collars' ``A_BIST_BM``) before each load gets a tie cell of its own; the three pins
checked then had their tie cell 12 um away. The repair_design trial was not kept.

Clock pin slew on adc_clk: leaves that mix register groups
----------------------------------------------------------

In ``route-27b`` the tree's adc_clk leaves each mixed ``adc_if`` registers by the ADC pads with
one flop of the ADC reset synchronizer, which placement had put with the system reset synchronizer
1.1 mm north. The clock stage split a leaf only when it had loads both near and beyond 250 um from
its driver and a clock pin over 0.2 ns on the estimate; one leaf had no near load and the other
read 0.199 ns. A leaf with a register clock pin over 0.15 ns whose registers lie in groups more than
250 um apart now gives each group a buf_8 among its registers. On ``route-27b``'s skew database
both leaves were split and the worst estimated clock pin slew went from 0.199 to 0.163 ns. In
``route-28``'s own placement the synchronizer stood 300 um from ``adc_if`` and no leaf was split.

route-28: make signoff of f0be3f0 and 21e3104
---------------------------------------------

``make signoff THREADS=8`` in the working tree. The build folder began as a copy of P1's, whose
netlist and databases up to placement come from the same synthesis script and RTL as f0be3f0.
Global placement ran again for the new comment in its script (104 s), and placement onwards for
the tie buffers. Figures from ``stage_timing.txt`` (each corner alone):

.. code-block:: text

   TIMING 5_place func slow (placement): setup 0.688 ns (TNS 0.000 ns), hold -0.708 ns
   TIMING 6_cts func slow (placement): setup 0.410 ns (TNS 0.000 ns), hold 0.181 ns
   TIMING 7_grt func slow (global_routing): setup 0.326 ns (TNS 0.000 ns), hold 0.183 ns
   TIMING 7_grt func fast (global_routing): setup 3.585 ns (TNS 0.000 ns), hold 0.018 ns
   TIMING 7_grt scan slow (global_routing): setup 0.137 ns (TNS 0.000 ns), hold 0.183 ns

Global routing and its hold step left no overflow. Detailed routing went from 27,920 violations
after its first routing to 0 after the sixth iteration, 43 minutes with its antenna rounds. The routed extraction read setup -0.331 ns (``mbist_ctrl``'s ``all_idle_q``), hold
-0.007 ns and no slew or capacitance violation, ``tmem`` included.

The ECO's global-route repair then stopped with a segmentation fault in
``rsz::Resizer::stitchTrees`` under buffer removal (``UnbufferMove``), after RSZ-0075 for bank 0's
``add_engine_q``. That repair now runs with ``-skip_buffer_removal`` (the run went on as
``route-28``, from the ECO's global routing on). The final stage's extracted clock pin slew read 0.306 ns at the slow
corner at ``u_out_port.fifo_q[2][39]``, a register that the tree hangs on a net of five leaf
buffers and a dummy load spread from (803, 2260) to (465, 2438) um; the clock stage had read
0.166 ns there on the estimate, and no other register clock pin was over 0.17 ns. Sign-off was
stopped after these items:

.. code-block:: text

   FAIL  clocks       30 of 33 items passed, 333 s

with setup -0.1185 ns at the slow corner in func and mbist mode (``sta.tsv``; scan +0.337 ns) and
hold +0.042 ns at the fast corner. The setup path runs from bank 0's ``add_engine_q`` through
``stack``'s idle tree into ``mbist_ctrl``'s ``all_idle_q``; on it a ``nor4_2`` and a ``nand4_1``
drove 91 and 58 fF at 1.23 and 1.08 ns of slew. The ECO's timing repair had stopped at -0.071 ns on
its estimates (RSZ-0075, RSZ-0062).

The ECO stage now gives a buf_4 to every register clock pin over 0.18 ns on the extracted wires,
and to every gate that drives its net at over 0.6 ns on a path still under the setup margin after
its repair. A trial on ``route-28``'s routed database buffered the register and the two gates and
read +0.49 ns on the ECO's estimates.

route-28b and signoff-11
------------------------

``route-28`` resumed from the ECO stage at d51911e (``make signoff THREADS=8``; make redid the ECO
stage, the final stage and the GDS from their content stamps, and the stage timing reports stood).
The ECO stage gave ``fifo_q[2][39]`` its buffer and buffered the two gates of the idle tree:

.. code-block:: text

   ECO clock pins: u_core.u_out_port.fifo_q\[2\]\[39\]$_DFFE_PP_/CLK at 0.309 ns on clknet_7_87_0_core_sys_clk_regs, given eco_clock_pin_1
   ECO slow drivers: a buf_4 beside u_core.u_stack._10354_/Y (sg13g2_nor4_2), 1.243 ns
   ECO slow drivers: a buf_4 beside u_core.u_stack._10360_/Y (sg13g2_nand4_1), 1.077 ns
   ECO GRT: setup 0.487 ns, hold 0.012 ns with the changed nets on their global routes
   FINAL extracted: clock pin slew 0.138 ns at registers (u_core.u_wmem_slice.u_collar.compare_odd_q$_DFF_P_/CLK)

Its sign-off, ``signoff-11``:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1360 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN icefisher (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff-10`` (``route-27b``)
     - ``signoff-11`` (``route-28b``)
   * - clock pin slew (typical, at most 150 ps)
     - 220.52 ps, 6 pins over
     - 92.0 ps
   * - slew (slow corner)
     - ``tmem`` ``A_DIN[21]`` 0.736 ns, ``A_DIN[17]`` 0.610 ns (at most 0.5952 ns)
     - no violation
   * - die area (at most 6,588,000 um2)
     - 6,759,000 um2 (2,250 x 3,004 um)
     - 6,511,500 um2 (2,250 x 2,894 um)
   * - setup (slow) and hold (fast), worst over the modes
     - +0.194 ns, +0.115 ns
     - +0.332 ns, +0.025 ns
   * - scan-mode port skew (at most 1.2 ns)
     - 0.822 ns
     - 1.048 ns
   * - IR drop, power (func, typical)
     - 0.632%, 74.98 mW
     - 0.630%, 75.07 mW
   * - final utilization, placed cells
     - 61.93%
     - 64.22%, 75,016
   * - mutants
     - 25 of 30
     - 25 of 30, the same five survivors

Every project step of ``make signoff`` passed (scan chains 2,564 to 2,567 flops, the shift without
delays, reset-x, SRAM slack 1.723 and 2.238 ns, utilization, current density 51.8%, signal layers,
MBIST record). The views, the pad list and the scan shift with the extracted delays were then made
from its final database (``make views``, ``make pad-list``, ``make scan-record``).

What was not done: ``route-28b`` is not a build from a clean checkout, since its build folder began
as a copy of P1's and the run was resumed twice; a whole ``make signoff`` of d51911e from a clean
checkout has not been run. The hold margin at the fast corner is smaller than ``route-27b``'s
(+0.025 against +0.115 ns).
