route-26: the flow of 87ee1a1 from a clean checkout, and the detailed router's cost of Metal2 at 0.50
=====================================================================================================

``route-26`` is ``make signoff THREADS=8`` from a clean checkout of 5d1a7f3, on a machine that ran
one other job beside it (``route-25v``'s detailed routing at 6 threads, below). It was stopped in
its detailed routing, and the same clone was then brought to 7dea3a7 and ``make signoff
THREADS=8`` resumed in its build folder (``route-26b``), which made global routing and every stage
after it again, since their inputs' content had changed. The build folder stays under
``/var/cache``; the figures below are from its logs and reports.

Synthesis to global routing
---------------------------

The netlist of synthesis, the clock tree database (``6_cts.odb``) and both global routing
databases (``7_1_grt.odb`` and ``7_grt.odb``) are byte for byte those of ``route-25`` and
``route-25v`` (``cmp``): the flow of 87ee1a1 repeats from a clean checkout. Stage times: global
placement 589 s, placement 352 s, the tree 1,515 s (its skew stage 879 s), global routing 914 s,
its hold step 1,022 s.

Stage timing (``flow/stage_timing.tcl``, each corner alone, 400 paths; ``make timing-record``'s
reports, run beside the detailed routing in the same build folder)::

   5_place func slow (placement)        setup +0.620 ns, hold -0.705 ns
   5_place func fast (placement)        setup +3.368 ns, hold -0.296 ns
   6_cts   func slow (placement)        setup +0.947 ns, hold +0.161 ns
   6_cts   func fast (placement)        setup +3.648 ns, hold +0.100 ns
   6_cts   scan slow (placement)        setup +0.201 ns, hold +0.141 ns
   7_grt   func slow (global routing)   setup -0.255 ns (TNS -0.541 ns), hold +0.169 ns, 10 slew, capacitance and fanout
   7_grt   func fast (global routing)   setup +3.639 ns, hold +0.030 ns
   7_grt   scan slow (global routing)   setup -0.115 ns (TNS -0.115 ns), hold +0.169 ns, 10 slew, capacitance and fanout
   7_grt   scan fast (global routing)   setup +5.656 ns, hold +0.030 ns

Setup in scan mode before the tree (-16.8 ns at placement) is the shift path on ideal clocks,
which the tree stage's scan-mode repair closes.

Detailed routing with Metal2 at 0.50
------------------------------------

Global routing with Metal2 at 0.50 and Metal3 at 0.0 had left the detailed router 44,122
violations after its first pass (``route-25v``, 33 minutes at 8 threads). Its further passes were
run on ``route-25v``'s database, which equals ``route-26``'s, at 6 threads, beside ``route-26``:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations at its end
     - Time
   * - first
     - 44,122
     - 32 min
   * - second
     - 21,601
     - 37 min
   * - third
     - 21,564
     - 30 min
   * - fourth
     - 18,884 at half of it
     - stopped

``route-26``'s own detailed routing at 8 threads repeated these counts step for step (44,122 after
the first pass, 27,347 at 90% of the second, as in the trial) and was stopped with the trial,
2 h 20 min after the start. Release 1.5's layout (``route-10``, Metal2 at 0.65) began from 21,726,
and ``route-17``'s first routing ended at 0 violations in 49 minutes. At about 30 minutes a pass
and a third pass that gained almost nothing, the routing would not have ended within the session,
so Metal2 went back to 0.65 with Metal3 left at 0.0 (7dea3a7).

Global routing with Metal2 at 0.65
----------------------------------

Two trials on ``route-26``'s tree, with every net routed again after each repair and congestion
allowed on the way, as in 42ea364. Slack is the slow corner's, with both wire factors of the stage
(its repairs use x1.2):

.. list-table::
   :header-rows: 1

   * - Step
     - Metal2 0.50, Metal3 0.0 (``route-26``)
     - Metal2 0.65, Metal3 0.0 (``route-26b``)
     - Metal2 0.65, Metal3 0.10 (``route-26a``)
   * - first routing (x1.0)
     - -0.96
     - -1.30
     - -1.28
   * - after repair_design (x1.2)
     - -2.13
     - -2.54
     - -2.95
   * - after the second timing repair (x1.2)
     - -0.93, TNS -2.61
     - -1.21, TNS -27.61
     - -2.42, TNS -110.77
   * - overflow after that repair's routing
     - 0
     - 4 edges, one track each
     - not read
   * - after the antennas (x1.2)
     - -1.76, TNS -19.31
     - -1.73, TNS -87.76
     - stopped
   * - after the antennas (x1.0)
     - -0.54, TNS -1.53
     - -0.62, TNS -5.07
     - stopped

``route-26a`` (6 threads, in a clone of its own with Metal3 at 0.10 as before 42ea364) was stopped
after its second repair: Metal3 at 0.0 is worth more than 1 ns there. ``route-26b`` is
``route-26``'s clone brought to 7dea3a7. Its antenna repair stopped on GRT-0232: the routing
inside ``repair_antennas`` does not allow congestion unless told, and the second repair's routing
had left 4 edges one track over, in ``decim`` beside the column's south end (x 1,231 to 1,274 um,
y 317 to 453 um). c1d3e50 gives that repair ``-allow_congestion`` in global routing and in its
hold step. With it, ``make signoff THREADS=8`` was resumed with ``GRT_ALLOW_CONGESTION=1``, since
the last routing left 2 edges one track over in the same place (x 1,267 to 1,274 um, y 331 to
353 um), which the stage's overflow check stops on otherwise. That run is a trial of the detailed
router on Metal2 at 0.65, not a run to release.

Its hold step took 2,704 s (1,022 s in ``route-26``): 510 endpoints with hold misses against 366,
507 hold buffers against 372, antenna repair in four rounds, and 17 edges one track over after its
last routing. On the global routing database (``flow/stage_timing.tcl``, each corner alone)::

   7_grt func slow   setup -1.889 ns (TNS -44.860 ns), hold +0.059 ns, 12 slew, capacitance and fanout
   7_grt func fast   setup +3.640 ns, hold -0.000 ns
   7_grt scan slow   setup -0.225 ns (TNS -0.225 ns), hold +0.059 ns, 13 slew, capacitance and fanout
   7_grt scan fast   setup +5.584 ns, hold -0.000 ns

20 of the 400 reported endpoints miss, 19 of them in ``decim`` (``sum_q`` bits, -1.25 to -0.89 ns).
The worst runs from ``u_track.state_q[0]`` to ``u_sched.move_pending_q[31]``: its launch clock
arrives at 4.359 ns and its capture clock at 3.400 ns, and an ``o21ai_1`` in ``sched`` drives
0.132 pF at a slew of 1.985 ns (1.80 ns of delay). Its detailed routing's first pass left 39,814
violations in 32 minutes (44,122 with Metal2 at 0.50), with the counts at each tenth of the pass
close to those of ``route-26``, and its second pass 19,194 in 28 minutes (21,601 with Metal2 at 0.50, in 37
minutes). Metal2's adjustment is therefore not what holds the router back;
the square below is.

Where the detailed router's violations stand (Metal2 at 0.50)
-------------------------------------------------------------

``route-25v``'s global routing database (equal to ``route-26``'s) was routed again at 6 threads
with ``DRT_END_ITER=1 ANTENNA_ROUNDS=0``, so that the router wrote its report after two passes
(44,122 and then 21,601 violations, as before). The report holds 15,530 markers (the router's
count of 21,601 counts them differently); tallied by type and layer, and by 200 um square:

.. code-block:: text

   5,842 Short, Metal2            4,555 x 1,200-1,400 um, y 400-600 um
   4,737 Metal Spacing, Metal2      877 x 1,200-1,400 um, y 200-400 um
   2,135 Short, Metal3              796 x 1,000-1,200 um, y 400-600 um
   1,167 Short, Metal4              771 x 1,200-1,400 um, y 600-800 um
     856 Short, Metal5              569 x 1,000-1,200 um, y 1,600-1,800 um
     424 Metal Spacing, Metal4      (the rest in the band x 1,000 to 1,400 um, up the column)
     211 Metal Spacing, Metal3
     146 Metal Spacing, Metal5
       9 Cut Short, Via2 to Via4

Two thirds are on Metal2, where global routing had kept only half the tracks in hand. More than a
quarter lie in one 100 um square, x 1,200 to 1,300 um and y 400 to 500 um: ``decim`` just east of
the column's south end, where bank 0's channel nets leave eastwards, and the same place where the
global routing with Metal2 at 0.65 left its overflow. Among the markers' sources a ``decim`` net
is named 7,703 times, a ``stack`` net 2,844 and a ``steer`` net 2,002. The report and the tally were made by hand
on the trial's build folder; the tally script is not part of the project.

How the square fills
--------------------

Counted by hand on ``route-26b``'s databases (cells whose centre lies in x 1,200 to 1,300 um,
y 400 to 500 um, filler cells left out; an OpenROAD Python session, not part of the project):

.. list-table::
   :header-rows: 1

   * - Database
     - Cells
     - Of them ``decim``
     - Cell area in the square
   * - ``4_gpl`` (global placement)
     - 423
     - 348
     - 58%
   * - ``5_place`` (placement)
     - 644
     - 483
     - 68%
   * - ``6_cts`` (clock tree)
     - 733
     - 535
     - 79%
   * - ``7_grt`` (global routing, Metal2 0.65)
     - 760
     - 535
     - 81%

Other squares of 100 um along the column's east side hold 300 to 330 cells at a like area; this
one holds more than twice as many, mostly small logic cells of ``decim``. Of the 733 cells there
after the tree, 118 are new (buffers and tie cells), 311 stand within 25 um of their global
placement, and about 300 came 25 to 300 um, nearly all from x 1,100 to 1,200 um and y 300 to
500 um: the column's east edge beside bank 0's channel. Placement inserts 6,361 tie cells for the
flops without a reset and 2,544 repair buffers, its legalization moved cells up to 179 and 201 um,
and the fenced channels take their own cells in first (2,741 and 799 added cells joined their
channel's group). That reads as the rows at the mouth of bank 0's channel filling up and the
cells beside them being pushed east into this square; the moves were counted by origin, not traced
step by step. Either way, global placement's density of 0.60 does not hold there, and the
square's pins are more than Metal2 can serve.
