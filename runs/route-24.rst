route-24 and route-25: out_port and track on one side of tmem
===============================================================

These runs find and remove the loss of 3 to 4 ns of setup between the clock tree and global
routing that ``route-22`` and ``route-23`` showed (``route-18.rst``). Every figure is func mode at
the slow corner. "On global routes at placement" means a probe that routes the placed database
(``5_place``) globally with the flow's layer adjustments, ``-allow_congestion`` and ideal clocks,
and times it on the global routes at the plain per-length wire values; the flow's own stage logs
print the other figures.

Cause
-----

The same probe on ``route-23``'s clock tree database (propagated clocks) read -5.61 ns, at
``u_core.u_out_port.out_d[3]``: the FIFO read mux behind ``read_ptr_q`` had ``nand3_1`` gates driving
0.19 to 0.21 pF, 2.1 to 2.3 ns each. The guides of these nets were 1.3 to 1.5 mm long for two pins
170 to 190 um apart, for example ``u_core.u_out_port._2317_`` from (763, 2307) to (759, 2489) um.
The placer had put ``out_port`` and ``track`` on both sides of ``tmem``:

.. code-block:: text

   route-23, 6_cts: cells by place (tmem from y 2,373.8 to 2,438.2 um, x 350.4 to 1,134.9 um)
                  corner above tmem   tmem channel   east of the column
   out_port            2,554               748                  7
   track               1,621               896                607

Nothing crosses a macro upright (Metal2 to Metal4 are blocked over it), so a net between the
corner and the channel goes round ``tmem``'s east end. The placement's estimate does not see that
(+0.64 ns); on global routes at placement ``route-23`` read -4.00 ns, TNS -117 ns, with
``out_port`` first (-4.00 ns), and then ``decim`` (-0.47 ns).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placement
     - On global routes at placement
     - Flow's later stages
   * - ``route-24``
     - clean checkout of 6f8db27: ``tmem`` stands 60 um below ``wmem`` (channel 210 um) and the
       corner above it is blocked
     - +0.94; ``out_port`` 2,563 cells in the ``tmem`` channel; ``track`` 658 there and 2,154
       east of the column
     - -2.74, TNS -21.2 (``track.rec_data``, ``track.track_move``, ``stack.since_sample_q``)
     - +0.18 after the tree's slow hold step (scan +0.27); global routing: -2.83 on its routes,
       -4.45 after repair_design at wires x1.2, -2.90 after repair_timing, -8.09 once the
       repair was routed; stopped there by hand, 1 h 29 min after its start
   * - ``route-24r``
     - ``route-24`` with routability-driven global placement
     - with the global router inside the placer: stopped with signal 8 in the placer's timing
       repair (``dpl::Opendp::pointOffMacro``); with its own estimate: the same placement as
       ``route-24`` (HPWL 2.851 against 2.856 m, the same split of ``track``); stopped there
     - not probed
     - none
   * - ``route-25t``
     - trial at 4 threads: 7b51e51 (``tmem`` one channel above bank 7, corner open) with every
       cell in the ``tmem`` channel but ``tmem``'s slice moved to the corner above ``tmem``
     - +0.62; ``out_port`` 3,302 cells above ``tmem``, ``track`` 2,518 above it and 605 east of
       the column; 1,617 cells moved
     - -0.99, TNS -2.25 (``steer.buffer_q``, ``tmem`` collar ``fail`` -0.71, ``decim`` -0.45)
     - none

In ``route-24`` the ``tmem`` channel took ``out_port``, but ``track`` then stood mostly in the band
east of bank 7 and channel 7, where every channel's nets turn north or south; a map of the global
routes' use showed that band over its capacity along the whole column. Its nets there ran three
to five times their pin boxes (``u_core.u_track._686_``: pins 140 um apart, 676 um of guides). The
blocked corner also raised the placer's minimum density from 0.59 to 0.61. Commit 0abb5a0 undoes
6f8db27, and 965b7c4 makes ``route-25t``'s step part of the flow (``flow/gpl.tcl``, TMEM CHANNEL).

``route-25``
------------

Clean checkout of 965b7c4, ``make signoff THREADS=8``. Its placement equals ``route-25t``'s in
where the units stand (1,617 cells moved out of the ``tmem`` channel; ``out_port`` 3,302 cells
and ``track`` 2,518 above ``tmem``).

.. code-block:: text

   route-25, func, slow corner                                  worst slack (ns)
   placement (5_place, placement estimate)                          +0.62
   on global routes at placement (probe, ideal clocks)              -0.80  tmem collar fail; decim -0.64
   clock tree, after the slow hold step (6_6_hold_slow)             +0.54  (scan +0.20 after 6_7)
   global routing stage (7_1_grt):
     first global routing, wires x1.0, before any repair            -1.28  no overflow
     after repair_design and its incremental routing, x1.2          -6.90  overflow left
     after the timing repair's incremental routing, x1.2            -5.17
     after the fences came back, x1.2                               -5.23
     after the second timing repair, x1.2                           -2.57  TNS -42.97

The first global routing had no overflow, and the loss came with the incremental routings after
the repairs. After repair_design (151 buffers in 150 nets, 32 cells resized) the incremental
routing ended with overflow (GRT-0115, with the router's hint to lower Metal3's adjustment of
10%), and the worst path was then ``u_core.u_mbist_ctrl.address_q[3]`` at -6.90 ns: its gates stand
at x 1,136 to 1,190 um, beside bank 4 and channel 5, and four of its nets with pins 80 to 170 um
apart had global routes of 710 to 860 um (``u_core.u_mbist_ctrl._72_``: (1,146, 1,544) to
(1,143, 1,461) um, 712 um). A probe on ``route-25``'s ``6_cts`` that ran the stage's first part but
routed every net again after repair_design, in place of the incremental routing, read -3.39 ns
there (``mbist_ctrl`` again, then the ``tmem`` collar's ``fail`` -1.77 and ``steer.buffer_q``
-1.47). So the band east of the column costs setup wherever the placer puts logic with upright
nets into it: ``decim`` in ``route-23``, ``track`` in ``route-24``, ``mbist_ctrl`` in ``route-25``.

``route-25`` went on to the antenna repair at the end of the stage, and its last incremental
routing, made without ``-allow_congestion``, stopped the stage: GRT-0232 (routing congestion too
high). The run ended there, 1 h 20 min after its start (the stage took 40 min).

Trials on ``route-25``'s databases
----------------------------------

Each trial is a clone of 965b7c4 with its changes. ``route-25f``, ``route-25m``, ``route-25ma`` and
``route-25mfa`` were given a copy of ``route-25``'s build folder, so that make redid only global
routing (8 threads, ``route-25ma`` 6);
``route-25b`` changes the floorplan and ran from synthesis in a build folder of its own (6 threads).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result (func, slow corner, wires x1.2 unless said)
   * - ``route-25f``
     - every incremental routing of global routing's stage replaced by a routing of every net
       (``global_route -congestion_iterations 15``)
     - first routing -1.28 (x1.0); after repair_design -3.39; after the timing repair -2.49;
       fences back -2.24; after the second repair -1.24, TNS -24.96; the routing after the
       antenna repair stopped on GRT-0232
   * - ``route-25b``
     - no cells within 60 um east of the column beside the banks (a placement blockage from
       ``core_ly`` to bank 7's top), evicted cells moved east of it; from synthesis
     - placement -0.82 (against +0.62); the tree stage stopped on DPL-0036 (clock buffers of the
       channel clock sources and bank gates could not be legalized)
   * - ``route-25m``
     - layer adjustments Metal2 0.50 and Metal3 0.0 (from 0.65 and 0.10)
     - first routing -0.96 (x1.0), no overflow; repair_design's own routing then stopped on
       GRT-0232
   * - ``route-25ma``
     - ``route-25m`` with ``GRT_ALLOW_CONGESTION=1`` (6 threads)
     - after the second repair -3.20, TNS -192.62; after the antennas -2.62; at the stage's end
       on the plain wire values -1.38, TNS -46.38
   * - ``route-25mfa``
     - ``route-25m`` and ``route-25f`` together, with ``GRT_ALLOW_CONGESTION=1``
     - first routing -0.96 (x1.0); after repair_design -2.13; after the timing repair's routing
       -0.47; fences back -0.37; after the second repair -0.93, TNS -2.61; after the antennas -1.76, TNS -19.31; at the stage's end on the plain wire values
       -0.54, TNS -1.53, no overflow; the stage took 12.7 min (``route-25``'s 40 min)

At the end of ``route-25mfa``'s stage, on the plain wire values, seven endpoints failed:
``mbist_ctrl``'s ``element_q[0]`` (-0.54 ns) and ``address_q`` bits (-0.53 to -0.05 ns), and ``decim``'s
``operand_byte_q[0]`` (-0.12 ns) and ``sum_q[181]`` (-0.01 ns). Commit 42ea364 makes its global routing
the flow's (every routing allows congestion on the way, and overflow left by the last one stops the
stage).

``route-25v``: the flow of 87ee1a1 on ``route-25``'s tree
--------------------------------------------------------------

A clone of 42ea364 given a copy of ``route-25``'s build folder ran global routing at 6 threads and
repeated ``route-25mfa``'s figures exactly (-0.93 ns after the second repair, 0 congested edges
after the last routing, -1.76 ns after the antennas at wires x1.2, -0.54 ns at the stage's end).
The hold step as it stood then stopped on GRT-0116 in ``route-25mfa``: with no spare Metal3, the
incremental routing after the antenna repair of its buffers' nets left overflow. With 87ee1a1's
hold step (congestion allowed on the way, every net routed again after that antenna repair, the
overflow checked):

.. code-block:: text

   route-25v, 7_2_grt_hold (both corners loaded, output clocks' hold left out)
     GRT overflow left by the last routing: 0 congested edges
     worst slack min 0.03 (fast corner), design area 2,199,941 um2 (62%)
   route-25v, 7_grt, func, slow corner alone, on global routes (flow/stage_timing.tcl, 400 paths)
     setup -0.255 ns (TNS -0.541 ns), hold +0.169 ns, 10 slew, capacitance and fanout violations
     u_core.u_decim.operand_byte_q[7]   -0.25
     u_core.u_decim.operand_byte_q[0]   -0.18
     u_core.u_decim.sum_q[181]          -0.10

Its detailed routing, started at 8 threads, ended its first pass with 44,122 violations (route-10,
with Metal2 at 0.65, had 21,726) and was stopped in the first optimization iteration, 46 minutes
after the hold step had ended.
