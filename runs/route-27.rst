route-27: where the cells that leave the bank column go
======================================================

``make signoff`` from a clean checkout of f1d0c4b stopped in global routing: the last routing,
after the antenna repair, left 2 congested edges, and the stage's overflow check stopped it
(FLW-0157), as in ``route-26b``. The runs below found the cause in placement and changed it
(b9283c5). Every run was made at the flow's 8 layout threads, in a clone of its own with its build
folder under ``/var/cache``; the figures are from their logs and databases. The cell counts by
square were made by hand in OpenROAD Python sessions that are not part of the project.

route-27: the flow of f1d0c4b
-----------------------------

``make build/flow/7_1_grt.odb THREADS=8`` from a clean checkout of f1d0c4b, stopped in the tree's
skew stage to free the machine once its placement had been read. Global placement took 411 s.

Global placement leaves cells in the channels and over the bank macros, since it does not see the
fences. The sorting step after it moved the 1,911 cells that were not in a channel's group out of
the column, each east of its mouth by a sixth of its depth, at its own height. Cell area east of
the column in strips of 8 rows (30.24 um), over the first 100 um beside the column and over the
whole width (``4_gpl.odb``, after that step)::

   strip (y, um)   first 100 um   whole width
   351.5 (channel 0)    1.86          0.68
   381.8                1.55          0.62
   412.0                1.09          0.61
   472.5 (bank 0)       0.42          0.52
   593.5 (channel 1)    2.05          0.66
   623.7                1.45          0.63
   835.4 (channel 2)    2.44          0.78

Placement's first legalization then moved cells up to 179.1 um. After placement
(``5_place.odb``), the squares of 50 um from x 1,150 to 1,200 um, beside the column, held 88 to
107% of their area from y 351 to 851 um, and the square x 1,200 to 1,300 um, y 400 to 500 um held 644
cells at 68% (483 of them ``decim``, mostly ``nand2_1``, ``inv_1``, ``nand3_1`` and ``buf_1``):
the same count as ``route-26b``'s placement. Setup after placement read +0.62 ns.

route-27a: the nearest room, nearest the mouth first
----------------------------------------------------

The sorting step moved each leaving cell to the nearest bin east of the column (20 um by 8 rows)
that still had room below global placement's density of 0.60, after the cells that global
placement had put there; cells nearest the mouth went first. Placement stopped in its second
legalization on DPL-0036 for two buffers that repair had put on the nets from ``adc_d[0]`` and
``adc_d[1]`` (``sg13g2_buf_8``, at y 321 and 325 um, below the core, which begins at
351.54 um, under bank 0's channel): ``adc_if``'s input registers, which global placement had put
deep in channel 0 near the ADC pads, had gone last and stood 320 to 520 um east of the column.
No row outside a fence lies within the legalizer's reach of that point.

route-27c: tie cells before global placement
--------------------------------------------

Inserting the 6,369 tie cells before global placement, so that it would count their area, stopped
the scan stitching: ``[ERROR SCAN-0001] scan_out placeholder nets 0 to 3 not found``. Each
placeholder is a tied net that the stitcher finds by name, and the tie repair gives each load a
net of its own. Not pursued; placement inserts the tie cells, as before.

route-27b: the nearest room, the deepest first (b9283c5)
--------------------------------------------------------

As ``route-27a``, with the deepest cells first: a cell deep in a channel is held there by nets to
the west or south, so it gets the room nearest the mouth. ``adc_if``'s cells stand at x 1,137 to
1,297 um (10th to 90th percentile; 1,190 to 1,207 um in ``route-27``). The farthest cell moved
601 um from its mouth.

Its clone began from a copy of ``route-27``'s build folder up to the fences (synthesis, floorplan,
scan replacement and power grid of f1d0c4b, whose inputs b9283c5 leaves as they were), with the
new ``flow/gpl.tcl`` in the working tree, and ``make build/flow/7_1_grt.odb THREADS=8`` made the
stages from global placement to global routing. The committed script differs from that working
copy in comments only: a run of its global placement in a clone of its own gave a database equal
to ``route-27b``'s byte for byte (``cmp``), and once the clone was brought to b9283c5, ``make
signoff THREADS=8`` made global placement again, found the same database and went on from the
hold step after global routing.

``4_gpl.odb``: over the first 100 um beside the column the strips above now hold 0.61, 0.64, 0.59,
0.54, 0.60, 0.68 and 0.61, and no strip from y 351 to 866 um holds more than 0.68.

Placement: the legalizations moved cells at most 36.8 and 38.3 um (179.1 um in ``route-27``).
No square of 50 um beside the column from y 351 to 851 um holds more than 79% of its area; the
square x 1,200 to 1,300 um, y 400 to 500 um holds 488 cells at 61%. Setup after placement reads
+0.62 ns, as in ``route-27``.

The tree stage took 12 minutes (its skew stage 397 s; 879 s in ``route-26``).

Global routing (``7_1_grt``, 460 s; 914 s in ``route-26``):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
   * - first routing (x1.0)
     - -0.76
   * - after repair_design (x1.2)
     - -1.87
   * - after the timing repair (x1.2)
     - -0.14
   * - after the fences came back (x1.2)
     - -0.13
   * - after the second timing repair (x1.2)
     - +0.07
   * - after the antennas (x1.2)
     - +0.14
   * - stage end (x1.0)
     - +0.43, hold +0.13

The first routing and the last left no overflow (0 congested edges after the antenna repair), so
the stage's overflow check passed without ``GRT_ALLOW_CONGESTION``.

Stage timing (``flow/stage_timing.tcl``, each corner alone; the reports of the global routing
database were made by a second ``make`` in the same build folder while detailed routing ran, and
``make signoff`` then found them up to date). After placement the slow corner read +0.617 ns of
setup in func, after the tree +0.726 ns (func) and +0.337 ns (scan), hold +0.074 ns at the fast
corner. On the global routing database::

   7_grt   func slow (global routing)   setup +0.449 ns (TNS 0.000 ns), hold +0.248 ns, 7 slew, capacitance and fanout
   7_grt   func fast (global routing)   setup +3.529 ns, hold +0.027 ns
   7_grt   scan slow (global routing)   setup +0.175 ns (TNS 0.000 ns), hold +0.248 ns, 7 slew, capacitance and fanout
   7_grt   scan fast (global routing)   setup +5.780 ns, hold +0.027 ns

The hold step (479 s) put in 270 hold buffers for 271 endpoints, and its last routing left no
overflow either. ``route-26`` read -0.255 ns at the slow corner on its global routing database,
``route-26b`` -1.889 ns.

Detailed routing (``8_route``): the first routing left 27,650 violations in 6.5 minutes (44,122 in
``route-26``, 39,814 in ``route-26b``, after about 30 minutes), and the optimization iterations
7,120, 6,345, 195, 1 and 0. The stage's antenna rounds then found 412, 83, 13 and 2 nets over the
rule and put in 820, 146, 29 and 2 diodes, each round routed again to 0 violations, and left 0
nets over the rule after the fourth. The stage took 67 minutes (4,038 s); the first
detailed routing reached 0 violations about 30 minutes into it.

ECO, final stage and GDS
------------------------

Extracted after detailed routing, the ECO stage read setup +0.312 ns, hold -0.050 ns and 7 slew,
capacitance or fanout violations. Repair in functional mode changed 846 nets and added 326 cells
(setup +0.34 ns, hold +0.12 ns after it), scan mode 78 nets and 33 cells; the changed nets' global
routes read setup +0.347 ns and hold +0.120 ns; detailed routing of the changed nets went from
1,357 violations to 0, and the ECO's antenna rounds from 20 nets over the rule to 0. Stage times:
256, 213, 73, 342 and 1,118 s. The final stage (71 s) and the GDS (97 s) followed.

After the ECO's detailed routing, seven of ``tmem``'s write data pins read 1.04 to 1.22 ns of slew
against 0.5952 ns (``reports/eco_routed_electrical.rpt``); the antenna rounds rerouted some of
them, and the final stage's extraction read two still over: ``A_DIN[21]`` 0.74 ns and
``A_DIN[17]`` 0.61 ns (``reports/final_electrical.rpt``). No step after the ECO's detailed routing
repairs slew.

Sign-off (signoff-10)
---------------------

``make signoff THREADS=8`` went on from the build folder above to the sign-off and the project's
steps. ``signoff run --record`` gave SIGNOFF FAIL: 24 checks passed; clocks, electrical and goals
failed; mutants open; lock, frozen, rebuilt, levels, faults and record not applicable (the clone
has no locked limits beside it, and ``--record`` wrote 19 figures to ``runs/signoff.csv``). The
failed items:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
         slew/{func,mbist,scan}/slow_1p08V_125C: 2 pins over; worst
         u_core.u_tmem_slice.u_sram.u_macro/A_DIN[21] 0.7361 ns (at most 0.5952),
         u_core.u_tmem_slice.u_sram.u_macro/A_DIN[17] 0.6103 ns (at most 0.5952)
   FAIL  clocks       30 of 33 items passed
         slew/{func,mbist,scan}/typ_1p20V_25C: 220.52 ps (at most 150),
         u_core.u_clocks_resets.u_adc_reset_sync.meta_q$_DFF_PN0_/CLK; 6 of 10276 pins over
   FAIL  goals        3 of 4 items passed
         die_area_um2: 6.759e+06 (at most 6.588e+06)
   OPEN  mutants      1 of 2 items passed (25 of 30 caught, the same five survivors)

Setup passes at +0.194 ns (slow corner, ``out_port`` FIFO to ``out_d[2]``), hold at +0.115 ns
(fast corner), and slack passes in all 63 items of every mode and corner. DRC (3 of 3), LVS (27 of
27), antennas, routing, the RTL equivalence, gate-level simulation, IR drop (0.632% on VDD),
power (74.98 mW, func, typical), crossings, constraints, the bench and coverage pass. The project's
steps all passed: scan chains 2,564 to 2,567 flops, the shift without delays, the four-state reset
run, SRAM slack (inputs 1.701 ns, read-data registers 2.165 ns), utilization (52.02% starting,
61.93% final), current density (50.9% of the LEF limit at most), signal layers (0 shapes outside
Metal1 to Metal5) and the MBIST record (every macro passes clean and reports its injected fault; 16
records after MBIST in traffic equal the model). ``make signoff`` therefore exits with an error:
1 of its 9 steps, the sign-off, failed.

The six clock pins over 150 ps at the typical corner are all on adc_clk: both flops of the adc_clk
reset synchronizer (220.52 and 157.18 ps), ``adc_if``'s ``rise_ns_q[2]`` and ``rise_ns_q[3]``, and
the lockup latches ``scan_lockup_0_1`` and ``scan_lockup_2_5``. The synchronizer stands at
(1,196, 1,482) um, about 1.1 mm north of ``adc_if``; its first flop hangs on the leaf net
``clknet_2_3_0_u_core.adc_clk_muxed`` from a ``buf_8`` at (1,170, 665) um, whose other loads are
``adc_if`` registers and a lockup latch at y 352 to 382 um: 1,340 um of wire with 16 antenna
diodes. The tree stage buffers long clock wires only on the nets that feed clock gates. The scan
stitcher's list of lockup latches names this flop too (``chain 2: ... ->
u_core.u_clocks_resets.u_adc_reset_sync.meta_q$_DFF_PN0_``): chain 2 passes there from a sys_clk
register to the adc_clk synchronizer, and a lockup latch sits between them, as between any two
clock trees of a chain.

Die area: the floorplan sets the core height for 52% utilization of the synthesized cell area
(``flow/floorplan.tcl``), and the repaired RTL's 1,008,645 um2 of standard cells give a core
2,302.02 um and a die 3,004 um high (2,928 um in release 1.5).

The estimates against the routed database's extraction (``flow/correlate.tcl``): the worst
extracted setup before the ECO was +0.312 ns (``stack`` ``rd_data[62]``) against +0.666 ns
estimated on the global routing database, and the worst extracted hold -0.050 ns (``track``
``rec_data[50]``), which the ECO stage repaired.

The three misses stand; none was repaired in this run.
