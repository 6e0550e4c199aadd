Runs
====

One row per run that decided something. Timing is the slow corner with wires estimated from
placement, ideal clocks, scan flops in, 5% derates and the specified uncertainty, unless a row says
otherwise. Records of the deciding runs follow the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Mode
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``synth-1``
     - synthesis, four multipliers
     - func
     - -129.8 (reset net unbuffered)
     - n/a
     - -0.77
     - n/a
     - n/a
     - 1,055,077
   * - ``synth-2``
     - synthesis, two multipliers
     - func
     - not timed
     - n/a
     - n/a
     - n/a
     - n/a
     - 947,969
   * - ``place-1``
     - detailed placement
     - func
     - -1.569
     - -38.17
     - -0.743
     - not routed
     - not routed
     - 2,087,514 (design area)
   * - ``place-2``
     - timing-driven global placement, repair, detailed placement
     - func and mbist
     - +0.041
     - 0.000
     - -0.742 (SRAM inputs, before the macro clock offset)
     - not routed
     - not routed
     - 2,108,359 (design area)

   * - ``place-3``
     - ``make ci`` from a clean checkout, two multipliers
     - func (flow's own report)
     - +0.17
     - 0.00
     - not read
     - not routed
     - not routed
     - 1,994,791 (design area)

   * - ``place-4``
     - scan chains stitched into the main flow, chain heads on ``adc_clk`` flops
     - func (flow's own report)
     - +0.17
     - 0.00
     - not read
     - not routed
     - not routed
     - 2,007,907 (design area)

   * - ``cts-1``
     - clock tree, macro offset and branch balance, repair
     - func and mbist, one corner per session
     - +0.05 (slow)
     - 0.00
     - +0.11 (slow), +0.03 (fast); scan mode -0.44
     - not routed
     - not routed
     - 2,085,623 (design area)

   * - ``grt-1`` to ``grt-4``
     - global routing of ``cts-1``
     - n/a
     - not read
     - n/a
     - n/a
     - 3,951 to 6,119
     - not routed
     - n/a

   * - ``grt-5``
     - global routing with the channel cleanup, 30 + 30 iterations
     - n/a
     - not read
     - n/a
     - n/a
     - 775
     - not routed
     - n/a

   * - ``route-1``
     - global routing (15 iterations), detailed routing stopped after 8 iterations
     - func, sign-off (``signoff-1``)
     - -13.29
     - -688.4
     - -0.90 (slow), -0.70 (fast)
     - 498
     - 721 (router)
     - 2,094,969 (design area)

   * - ``route-2``
     - bank channels fenced, repair on global routes, detailed routing to the end
     - func (final stage's own estimate from placement wires, both corners)
     - -0.75
     - not read
     - -1.29 (includes output clock captures seen only with both corners loaded)
     - 0
     - 0 (router)
     - 2,108,065 (design area)

   * - ``signoff-2``
     - whole sign-off of ``route-2``
     - func and mbist, sign-off
     - -7.62 (slow), -1.26 (typical)
     - -434 (slow)
     - -2.32 (slow), -1.34 (fast)
     - 0
     - sign-off DRC passes
     - 1,261,643 (cells, fill left out)

   * - ``route-3``
     - channel members by majority, clock gates fed through the channels' mouths; global routing
     - func (global-route wires, both corners)
     - -1.57
     - -20.03
     - -1.24 (both corners loaded)
     - 0
     - not routed in detail
     - 2,088,677 (design area)
   * - ``route-4``
     - channel clock sources, the kit's wire values; detailed routing and final stage
     - func (extracted wires, both corners)
     - -3.22 (out_d ports), -1.30 (sys_clk)
     - -33.65
     - -2.01 (both corners loaded)
     - 0
     - 0 router violations, 0 antenna nets
     - 2,120,151 (design area)
   * - ``signoff-3``
     - whole sign-off of ``route-4`` (``make signoff``)
     - func, mbist, scan (extracted, one corner a session)
     - -1.30 (slow), +2.25 (typical)
     - -20.08 (slow)
     - -0.50 (slow), -0.41 (fast)
     - 0
     - DRC 3 of 3, LVS 26 of 26
     - 1,273,729 (cells)
   * - ``route-5``
     - ECO on ``route-4``'s routed database: output clock rebuilt, test clock taps, repair on
       extracted wires, every net routed again; final stage
     - func (extracted wires, both corners)
     - -1.85 (sys_clk), -1.70 (out_clk)
     - -66.87
     - -1.74 (both corners loaded)
     - 3 (global routing)
     - 0 router violations, 0 antenna nets
     - 2,137,751 (design area)
   * - ``signoff-4``
     - whole sign-off of ``route-5`` (``make signoff``); not the release
     - func, mbist, scan (extracted, one corner a session)
     - -1.85 (slow), +2.08 (typical)
     - -55.94 (slow)
     - -0.64 (slow), -0.40 (fast)
     - 0
     - DRC 3 of 3, LVS 26 of 26
     - 1,291,328 (cells)
   * - ``route-6``
     - ECO as ``route-7`` without the diodes taken off or the upsizing; stopped in antenna repair
     - func (extracted wires, both corners)
     - -2.61 (sys_clk)
     - n/a
     - -0.30 (sys_clk)
     - 0 (global routing)
     - 0 router violations before antenna repair
     - n/a
   * - ``route-7``
     - ECO on ``route-4``'s routed database: as ``route-5``, with the diodes off their nets in the
       repair, drivers sized up, tap buffers, two clock leaves split, and detailed routing on the
       stored global routes of the unchanged nets; final stage and GDS
     - func (extracted wires, both corners)
     - -0.79 (sys_clk)
     - n/a
     - -0.24 (sys_clk)
     - 1 (global routing)
     - 0 router violations, 0 antenna nets
     - 2,141,119 (design area)
   * - ``signoff-5``
     - whole sign-off of ``route-7`` (``make signoff``); release 1.1
     - func, mbist, scan (extracted, one corner a session)
     - -0.81 (slow), +2.32 (typical)
     - -9.03 (slow)
     - -0.21 (slow), -0.25 (typical), -0.24 (fast)
     - 1
     - DRC 3 of 3, LVS 26 of 26
     - 1,294,700 (cells)
   * - ``route-8``
     - second ECO round on ``route-7``'s database: 22 tree buffers made buf_16, repair of data nets
       on extracted wires, scan-mode hold repair that leaves functional setup nets alone, routing on
       stored global routes, antennas; final stage and GDS
     - func (``9_7_eco2`` extracted, both corners)
     - -0.75 (sys_clk)
     - -1.93
     - +0.03
     - 1 (global routing)
     - 0 router violations, 0 antenna nets
     - 2,150,078 (design area)
   * - ``signoff-6``
     - whole sign-off of ``route-8`` (``make signoff``); release 1.2
     - func, mbist, scan (extracted, one corner a session)
     - -0.75 (slow), +2.46 (typical)
     - -1.91 (slow)
     - +0.30 (slow), +0.12 (typical), +0.03 (fast)
     - 1
     - DRC 3 of 3, LVS 26 of 26
     - 1,303,655 (cells)
   * - ``route-9``
     - third ECO round on ``route-8``'s database: stale diodes removed, a buffer for one slow
       register clock pin, delay buffers on steer's two early channel branches, repair on extracted
       wires with wider margins, scan-mode hold repair, routing on stored global routes, antennas;
       final stage and GDS
     - func (``9_12_eco3`` extracted, both corners)
     - -0.51 (sys_clk)
     - -3.62
     - +0.07
     - 0 (global routing)
     - 0 router violations, 0 antenna nets
     - 2,153,986 (design area)
   * - ``signoff-7``
     - whole sign-off of ``route-9`` (``make signoff``); release 1.3
     - func, mbist, scan (extracted, one corner a session)
     - -0.51 (slow), +2.63 (typical)
     - -3.62 (slow)
     - +0.32 (slow), +0.20 (typical), +0.065 (fast)
     - 0
     - DRC 3 of 3, LVS 26 of 26
     - 1,307,564 (cells)
   * - ``route-10``
     - fourth ECO round on ``route-9``'s database: repair without pin swaps with the wireless nets
       timed on their estimates, electrical and hold repair in scan mode, global routes for the
       changed nets with lower layer adjustments timed before detailed routing, routing on the
       stored guides, antennas; final stage and GDS
     - func (``9_16_eco4`` extracted, both corners)
     - +0.06 (sys_clk)
     - 0
     - +0.11
     - 0 (global routing)
     - 0 router violations, 0 antenna nets
     - 2,156,301 (design area)
   * - ``signoff-8``
     - whole sign-off of ``route-10`` (``make signoff``)
     - func, mbist, scan (extracted, one corner a session)
     - +0.039 (slow), +2.80 (typical)
     - 0
     - +0.33 (slow), +0.20 (typical), +0.107 (fast)
     - 0
     - DRC 3 of 3, LVS 26 of 26
     - 1,309,879 (cells)
   * - ``signoff-9``
     - ``make signoff`` from a clean checkout of 6f21c3b: the whole layout from the committed
       netlist (equal to ``route-10`` stage for stage), then the whole sign-off
     - func, mbist, scan (extracted, one corner a session)
     - +0.039 (slow), +2.80 (typical)
     - 0
     - +0.33 (slow), +0.20 (typical), +0.107 (fast)
     - 0
     - DRC 3 of 3, LVS 26 of 26
     - 1,309,879 (cells)
   * - ``route-11``
     - repeatable synthesis of the RTL as frozen, placement to global routing of the new flow
       (trial, working tree)
     - func (one corner a session)
     - -0.43 placed; -0.801 on global routes (slow)
     - -4.03 placed; -12.98 on global routes
     - +0.010 (fast, global routes)
     - 0
     - not routed
     - not recorded
   * - ``route-12``
     - the two RTL changes through global routing and two passes of detailed routing (trial,
       working tree)
     - func and scan (one corner a session)
     - +0.29 placed; -2.568 on global routes (slow, output data registers)
     - -6.53 on global routes
     - +0.007 (fast, global routes)
     - 0
     - 19,857 after two passes (stopped)
     - 2,088,430 (design area)
   * - ``route-13``
     - ``make signoff`` from a clean checkout (resumed at later commits before the stages that
       they changed), through global routing and detailed routing
     - func and scan (one corner a session)
     - +0.314 after the tree; -1.538 on global routes (slow)
     - -42.21 on global routes
     - +0.042 (fast, global routes)
     - 0
     - 0 router violations; stage failed (7 antenna nets, 4 diodes past their fence)
     - 2,101,305 (design area, 7_grt)
   * - ``route-14``
     - ``route-13``'s tree through global routing with incremental routing of every repair, both-
       corner hold step, detailed routing, the ECO stage and sign-off (stages run one by one)
     - func and scan
     - -0.848 on global routes (slow); -1.437 extracted before the ECO; -0.920 at sign-off (slow, func), +0.152 (slow, scan)
     - -24.6 on global routes
     - +0.082 at sign-off (fast)
     - 0
     - 0 router violations; sign-off DRC, LVS and antenna pass
     - 2,114,401 (design area, final)
   * - ``route-15a``
     - new ``decim`` RTL, flow of 5e57f23, ``make grt``
     - func and scan (one corner a session)
     - +0.318 after the tree; -0.173 on global routes (slow)
     - -1.59 on global routes
     - +0.011 (fast, global routes)
     - 0
     - not routed
     - 2,109,214 (design area, 7_grt)
   * - ``route-15b``
     - as ``route-15a``, setup repair on placement estimates with signal wires at 1.5 times
     - func and scan (one corner a session)
     - +0.973 after the tree; -0.259 on global routes (slow)
     - -0.26 on global routes
     - +0.094 (fast, global routes)
     - 0
     - not routed
     - 2,119,277 (design area, 7_grt)
   * - ``route-15g``
     - ``route-15b``'s tree, global routing of 0443108 (second repair, diodes last)
     - func (slow corner alone)
     - +0.19 on global routes, before the hold step
     - 0.00
     - not read
     - 0
     - not routed
     - not read
   * - ``route-16a``
     - ``route-15b``'s tree, global routing of 12f9a88 (setup and electrical repair on wires at 1.2
       times)
     - func and scan (one corner a session)
     - +0.158 on global routes (slow; steer's clock gate enable), +0.28 at the end of ``7_1_grt``
     - 0.00
     - +0.100 (fast, global routes)
     - 0
     - not routed
     - 2,121,214 (design area, 7_grt)
   * - ``route-16``
     - clean-checkout ``make signoff`` of 12f9a88 (``route-16a``'s global routing, byte for byte),
       detailed routing, the ECO stage
     - func, both corners (extraction before the ECO)
     - +0.013 extracted after detailed routing (slow; bank 0's clock gate enable)
     - 0.00
     - -0.026 extracted (fast; ``wmem``'s write data pins)
     - 0
     - sign-off DRC 3 of 3, LVS 26 of 26, antenna pass; setup +0.051, hold +0.077 at sign-off
     - 2,130,680 (design area, final)
   * - ``route-16e``
     - ``route-16a``'s ``7_1_grt``, hold step of 619ec84 (setup margin 0.3 ns, SRAM pins 0.1 ns more)
     - func and scan (one corner a session)
     - +0.280 on global routes (slow, ``decim``)
     - 0.00
     - +0.100 (fast, global routes)
     - 0
     - not routed
     - 2,123,909 (design area, 7_grt)
   * - ``route-17``
     - clean-checkout ``make signoff`` of 8c8166c, quiet machine; stopped at the ECO's detailed
       routing (3 h 11 min)
     - func, extracted after detailed routing (both corners)
     - -0.016 (bank 0's clock gate enable)
     - n/a
     - +0.004
     - 0
     - 0 router violations, 0 antenna nets after three rounds
     - 2,123,909 (design area, 7_grt)
   * - ``route-17a``
     - ``route-17``'s ``6_cts``, second global routing repair at 0.3 ns
     - func, wires x1.2, after the antennas
     - -0.46 (``decim``)
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
   * - ``route-17b``
     - ``route-17``'s ``8_route``, ECO with the extraction in a session of its own and the wires
       kept
     - func and scan (ECO stage)
     - +0.171 on the changed nets' global routes
     - n/a
     - +0.119
     - n/a
     - 0 violations after the ECO's detailed routing (1,134 s)
     - n/a
   * - ``route-17c``
     - ``route-17``'s ``7_1_grt``, antenna repair after the hold step
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 48 antenna nets on global routes after the hold step, 0 after the repair; 81 after the
       first detailed routing (95 in ``route-17``)
     - n/a
   * - ``route-17d``
     - ``route-17``'s ``6_cts``, clock gate enables 0.3 ns more setup, antenna repair after the
       hold step
     - func and scan (one corner a session, 7_grt)
     - +0.191 (slow, ``decim``); gate enables +0.446 at wires x1.2
     - 0.00
     - +0.138 (slow)
     - 0
     - not routed
     - n/a
   * - ``route-18``
     - clean checkout of d982896 (repaired schedule and steering engine), to ``7_1_grt``
     - func
     - +0.56 placed; -0.90 after the tree; -2.57 at wires x1.2 (steer start)
     - n/a
     - n/a
     - 0
     - not routed
     - n/a
   * - ``route-19``
     - clean checkout of c3d9c29 (tracker and MBIST marks too), to ``7_1_grt``
     - func
     - +0.19 placed; -0.22 after the tree; -3.62 at wires x1.2 (steer point buffer)
     - n/a
     - n/a
     - 0
     - not routed
     - n/a
   * - ``route-20``
     - clean checkout of 95ecae5 (steer start without the write-back), to ``6_4_repair``
     - func
     - -0.605 placed (weight update, 115 endpoints)
     - -29.41
     - n/a
     - n/a
     - not routed
     - n/a
   * - ``route-21``
     - clean checkout of bd28509 (update step registered), to ``6_7_scan_hold``
     - func
     - +0.434 placed; -0.432 after the tree's repair (one corner, tracker ``offset_q`` behind 45 rebuffers)
     - 0.00 placed
     - n/a
     - n/a
     - not routed
     - n/a
   * - ``route-21a``
     - ``route-21``'s ``6_4_repair``, chained rebuffers taken out (160)
     - func
     - +0.22 (sys_clk group, slow and fast corners loaded)
     - n/a
     - unchanged
     - n/a
     - not routed
     - n/a
   * - ``route-22``
     - clean checkout of 007cf61 (weight registered with the step)
     - func
     - +0.64 placed; +0.04 after the tree (slow hold step); global routing stopped on congestion (GRT-0116); let through (``route-22a``): -3.77 at wires x1.2
     - n/a
     - n/a
     - 4 (first global routing)
     - not routed
     - n/a
   * - ``route-23``
     - clean checkout of d5fbbfc (``remove_rebuffer_chains`` in the flow)
     - func
     - +0.64 placed; +0.53 after the tree; global routing stopped on congestion; let through (``route-23a``): -2.68 at wires x1.2
     - n/a
     - n/a
     - 1 (first global routing)
     - not routed
     - n/a
   * - ``route-24``
     - clean checkout of 6f8db27 (``tmem`` 60 um below ``wmem``, corner above it blocked)
     - func
     - +0.94 placed; -2.74 on global routes at placement; +0.18 after the tree; -8.09 after global
       routing's first timing repair was routed (x1.2); stopped
     - n/a
     - n/a
     - 0 (first global routing)
     - not routed
     - n/a
   * - ``route-24r``
     - ``route-24`` with routability-driven global placement
     - func
     - placer stopped with signal 8 (its global-router mode); with its own estimate, the same
       placement as ``route-24``
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
   * - ``route-25t``
     - 7b51e51 with the ``tmem`` channel's other cells moved to the corner above ``tmem``, 4 threads
     - func
     - +0.62 placed; -0.99 on global routes at placement
     - -2.25 (global routes)
     - n/a
     - 0
     - not routed
     - n/a
   * - ``route-25``
     - clean checkout of 965b7c4 (that step in the flow)
     - func
     - +0.62 placed; -0.80 on global routes at placement; +0.54 after the tree; -1.28 on the first
       global routes (x1.0); -2.57 after global routing's second repair (x1.2); stopped on GRT-0232
       after the antenna repair
     - -42.97 (x1.2)
     - n/a
     - 0 (first global routing); GRT-0232 at the end
     - not routed
     - n/a
   * - ``route-25f``
     - ``route-25``'s tree, every repair routed again in full
     - func
     - -1.24 after the second repair (x1.2); stopped on GRT-0232 after the antenna repair
     - -24.96 (x1.2)
     - n/a
     - GRT-0232 at the end
     - not routed
     - n/a
   * - ``route-25b``
     - no cells within 60 um east of the column beside the banks
     - func
     - -0.82 placed; the tree stage stopped on DPL-0036
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
   * - ``route-25m``
     - ``route-25``'s tree, Metal2 and Metal3 adjustments 0.50 and 0.0
     - func
     - -0.96 on the first global routes (x1.0); repair_design stopped on GRT-0232
     - n/a
     - n/a
     - 0 (first global routing)
     - not routed
     - n/a
   * - ``route-25mfa``
     - ``route-25``'s tree, both adjustments and every repair routed again in full, congestion
       allowed
     - func
     - -0.93 after the second repair (x1.2); -0.54 at the stage's end (x1.0)
     - -1.53 (x1.0)
     - n/a
     - 0 at the end
     - not routed
     - n/a
   * - ``route-25v``
     - ``route-25``'s tree, global routing of 42ea364 and the hold step of 87ee1a1
     - func
     - -0.255 on the global routing database (7_grt, slow corner alone; ``decim``)
     - -0.541
     - +0.169 (slow); +0.03 in the hold step (fast, both corners loaded)
     - 0
     - not routed
     - 2,199,941 (design area, 7_grt)
   * - ``route-26``
     - clean checkout of 5d1a7f3 (``make signoff THREADS=8``); netlist, tree and both global
       routing databases byte for byte ``route-25``'s and ``route-25v``'s
     - func
     - +0.620 placed; +0.947 after the tree; -0.255 on the global routing database (slow corner
       alone); detailed routing: 44,122 violations after the first pass, stopped in the second
     - -0.541 (7_grt)
     - +0.169 (slow), +0.030 (fast), 7_grt
     - 0
     - 44,122 after the first pass; on the same database at 6 threads 21,601 and 21,564 after the
       second and third passes (10,579 of the 15,530 markers on Metal2)
     - 2,199,941 (design area, 7_grt)
   * - ``route-26a``
     - ``route-26``'s tree, Metal2 0.65 and Metal3 0.10, 6 threads
     - func
     - -1.28 on the first global routes (x1.0); -2.42 after the second repair (x1.2); stopped
     - -110.77 (x1.2)
     - n/a
     - not read
     - not routed
     - n/a
   * - ``route-26b``
     - ``route-26``'s clone at 7dea3a7 and c1d3e50 (Metal2 0.65, Metal3 0.0), resumed with
       ``GRT_ALLOW_CONGESTION=1``
     - func
     - -1.21 after the second repair (x1.2); -0.62 at global routing's end (x1.0); -1.889 on the
       global routing database (slow corner alone; ``sched`` ``move_pending_q[31]``)
     - -44.860 (7_grt)
     - +0.059 (slow), -0.000 (fast), 7_grt
     - 2 edges after global routing, 17 after its hold step
     - 39,814 after the first pass (32 minutes at 8 threads), 19,194 after the second
     - 2,204,597 (design area, 7_grt)
   * - ``route-27``
     - clean checkout of f1d0c4b (``make build/flow/7_1_grt.odb THREADS=8``), stopped in the tree
       stage; cells leaving the column moved east of their mouth by a sixth of their depth
     - func
     - +0.62 placed
     - 0.00
     - n/a
     - not routed
     - not routed
     - 2,105,293 (design area, 5_place); legalization moved cells up to 179.1 um
   * - ``route-27a``
     - ``route-27``'s floorplan; leaving cells to the nearest room east of the column below 0.60,
       nearest the mouth first
     - func
     - stopped in placement (DPL-0036, two buffers on ``adc_d[0]`` and ``adc_d[1]`` below the core)
     - n/a
     - n/a
     - not routed
     - not routed
     - n/a
   * - ``route-27c``
     - ``route-27``'s floorplan; tie cells inserted before global placement
     - func
     - stopped in scan stitching (SCAN-0001, placeholder nets not found)
     - n/a
     - n/a
     - not routed
     - not routed
     - n/a
   * - ``route-27b``
     - ``route-27``'s floorplan; leaving cells to the nearest room east of the column below 0.60,
       the deepest first (b9283c5; ``make signoff THREADS=8``)
     - func
     - +0.62 placed; +0.449 on the global routing database (slow corner alone); scan +0.175
     - 0.000 (7_grt)
     - +0.248 (slow), +0.027 (fast), 7_grt
     - 0 after global routing and after its hold step
     - 27,650 after the first routing (6.5 minutes), 0 after the fifth iteration
     - 2,197,379 (design area, 7_grt)
   * - ``signoff-10``
     - whole sign-off of ``route-27b`` (``make signoff THREADS=8`` of b9283c5, after its ECO stage,
       final stage and GDS): SIGNOFF FAIL on clock pin slew, two ``tmem`` write data pins' slew and
       die area; mutants open
     - func, mbist, scan (extracted, one corner a session)
     - +0.194 (slow), +2.848 (typical)
     - 0
     - +0.261 (slow), +0.209 (typical), +0.115 (fast)
     - 0
     - 0 router violations, DRC 3 of 3, LVS 27 of 27
     - 1,363,358 (cells)
   * - ``synth-area``
     - synthesis of the repaired RTL, ABC mapping for a 4 ns delay target with no buffering or
       sizing (f0be3f0; 1,009,746 um2 with the delay script before)
     - func
     - n/a (trials taken to placement: +0.69 placed, against +0.62 for ``route-27b``)
     - n/a
     - n/a
     - n/a
     - n/a
     - 921,039 (standard cells, ``stat.txt``); die 2,250 x 2,894 um
   * - ``route-28``
     - ``make signoff THREADS=8`` of f0be3f0 and 21e3104 in the working tree, from a copy of the
       trial build up to placement; stopped in sign-off after the clocks check failed
     - func
     - +0.688 placed; +0.326 on the global routing database (slow corner alone); scan +0.137;
       -0.331 extracted after detailed routing; -0.1185 in sign-off (``all_idle_q``)
     - 0.000 (7_grt)
     - +0.183 (slow), +0.018 (fast), 7_grt; +0.042 (fast) in sign-off
     - 0 after global routing and after its hold step
     - 27,920 after the first routing, 0 after the sixth iteration; 43 minutes with the antenna
       rounds
     - clock pin slew 0.306 ns (slow, extracted) at ``u_out_port.fifo_q[2][39]``; clocks 30 of 33
   * - ``route-28b``
     - ``route-28`` resumed from the ECO stage with a buffer for slow register clock pins and for
       gates that drive their nets at over 0.6 ns on short paths (d51911e)
     - func
     - +0.487 on the ECO's global routes (changed nets); +0.332 in sign-off
     - 0
     - +0.010 on the ECO's global routes (fast); +0.025 in sign-off
     - 0
     - 0 router violations
     - 1,335,970 (cells); 2,250 x 2,894 um
   * - ``signoff-11``
     - whole sign-off of ``route-28b`` (``make signoff THREADS=8``): SIGNOFF OPEN, mutants open;
       every project step passes
     - func, mbist, scan (extracted, one corner a session)
     - +0.332 (slow), +2.976 (typical)
     - 0
     - +0.165 (slow), +0.077 (typical), +0.025 (fast)
     - 0
     - 0 router violations, DRC 3 of 3, LVS 27 of 27
     - 1,335,970 (cells); clock pin slew 92.0 ps (typical)

Figures that rest on placement are estimates. The records of ``cts-1``, the global routing runs and
``route-1`` are in ``clock-tree-and-routing.rst``; the first whole sign-off run is in
``signoff-1.rst``. The record of ``route-2`` is in ``channel-fences-and-route-2.rst``, and its
whole sign-off run in ``signoff-2.rst``. ``route-3.rst`` records the flow that follows from it,
up to global routing, and ``route-4.rst`` the next flow, routed, with the runs that did not
become it; its whole sign-off run is in ``signoff-3.rst``. ``route-5.rst`` records an ECO on
``route-4``'s routed database and its sign-off run ``signoff-4``, which came out worse than
``signoff-3`` on setup, hold and slew, so release 1.0 stays on ``route-4``. ``route-7.rst``
records the ECO that keeps the unchanged nets' global routes, with ``route-6`` on the way, and its
sign-off run ``signoff-5``, on which release 1.1 rests. ``route-8.rst`` records the second ECO
round on ``route-7``'s database, its trial run, its sign-off run ``signoff-6``, on which release
1.2 rests, and a clean-checkout build of release 1.1 that stopped at global routing.
``route-9.rst`` records the third ECO round, its trial, its sign-off run ``signoff-7``, on which
release 1.3 rests, the netlist of record and the clean-checkout rebuild of ``route-4`` from it.
``route-10.rst`` records the fourth ECO round, which times its changed nets on their global routes
before detailed routing, its sign-off run ``signoff-8``, on which release 1.4 rests, and
``signoff-9``, the whole ``make signoff`` from a clean checkout, which rebuilt the same layout and
on which release 1.5 rests. ``synthesis-repeat.rst`` records why synthesis did not repeat and the
fix. ``route-11.rst`` and ``route-12.rst`` record the trials of the flow that builds from the RTL
and closes before detailed routing, ``route-13.rst`` its first clean-checkout run, ``route-14.rst``
the first run of the new flow through the ECO stage to sign-off, ``route-15.rst`` the runs of
``decim``'s read stage, placement repair on longer wires and global routing's order, and
``route-16.rst`` the gap between global routes and extraction path by path, global routing's
repair on longer wires, the clean-checkout run of that flow and the hold step's trials, and
``route-17.rst`` the next clean-checkout run and the trials on its databases, among them the ECO
stage that keeps the router's wires. ``route-18.rst`` records the layouts of the repaired schedule,
steering engine and tracker, from ``route-18`` to ``route-23``, and the rows of setup repair's
buffers that the flow now takes out. ``route-24.rst`` records the loss between the clock tree and global routing
that those runs showed, the runs ``route-24`` and ``route-25`` and the trials on ``route-25``'s
databases. ``route-26.rst`` records the flow of 87ee1a1 from a clean checkout, the detailed
router's violations with Metal2 at 0.50 and where they stand, and the trials with Metal2 at 0.65. ``route-27.rst`` records where the cells that leave the bank column go, the runs that
changed it, the flow of b9283c5 and its sign-off run ``signoff-10``. ``route-28.rst`` records
the synthesis for area below a 4 ns target, the tie cells at constant pins, the clock leaves split
by register group, the ECO's clock pin and slow driver buffers, and the sign-off run ``signoff-11``,
on which release 1.6 rests.
``mbist.rst``, ``scan.rst`` and ``test-logic.rst`` record MBIST, the scan shift and the
cost of the test logic on the final netlist. ``signoff.csv`` is written by ``signoff run --record``
(``make signoff``), not by hand; sign-off's ``record`` check compares each later run with it.

``place-1`` and ``place-2`` placed the netlist of the first synthesis (four multipliers). In
``place-1`` the worst path ran from ``sched``'s ring turn through the station read mux into
``regs``' SPI read data (-1.569 ns), with unbuffered fanout on the read mux select. The RTL now
registers the ring position a cycle ahead and answers SPI reads a cycle later. ``place-2`` used
timing-driven global placement (866 s against 51 s) and reached +0.041 ns in func and mbist.

.. code-block:: text

   mode func, slow corner, build/flow/5_place.odb, wires estimated from placement
   setup WNS 0.041 ns, TNS 0.000 ns
   hold WNS -0.742 ns, TNS -455.857 ns

Hold misses are at the SRAM data inputs, which the plan meets by clocking the macro pins about
1 ns early after the clock tree; the tree is not built yet.
