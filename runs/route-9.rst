route-9: a third ECO round on route-8, and the netlist of record
===============================================================

``route-9`` is the third ECO round (``flow/eco2.tcl`` and ``flow/eco2_scan.tcl`` with
``ECO_ROUND=3``, then ``flow/eco_route.tcl`` and ``flow/eco_antenna.tcl`` with ``ECO_ROUND=3``)
run by make on ``route-8``'s antenna-repaired database (``9_8_eco2``, in ``build/flow15``, a copy
of ``build/flow14``), followed by the final stage, the GDS and ``make signoff``. The repair stages
ran with 6 threads, routing and antennas with 8, the final stage with 8 (all pinned in
``flow/flow.mk``) and the sign-off with ``make signoff THREADS=10``. The earlier databases of the
copy were dated after the changed scripts, whose earlier rounds behave as before, so that make
took the third round from ``9_8_eco2``.

Beside the round, the synthesized netlist that every recorded layout since ``route-4`` descends
from was committed, and ``route-4``'s databases were rebuilt with it from a clean checkout (last
section).

Why a third round
-----------------

``signoff-6`` left setup -0.754 ns at the slow corner on 7 endpoints, 2 slew and 4 capacitance
pins, and two clock figures:

- setup, slew and capacitance: on nets that the second round had buffered and estimated from
  placement, whose routes came out much longer than their bounding boxes (``place8806``'s net
  3.0 mm for a 1.5 mm box, two-pin nets of ``u_stack`` 1.45 to 1.8 times theirs);
- clock pin slew 184.5 ps (typical) at ``u_out_port.fifo_q[4][60]``, a register on a tree net
  that also drives six leaf buffers across 500 um (0.230 ns at the slow corner);
- scan-mode port skew 1.274 ns: the registers of steer's two channel branches (``channel_clock_10``
  and ``11``: ``in_flight_q``, ``in_data_q``) hang on the first level of steer's gated tree and
  come 1.34 ns (this flow's count, slow corner) before the mean of the system clock's registers.

Changes against route-8
-----------------------

- ``flow/eco2.tcl`` with ``ECO_ROUND=3`` (rounds 2 and 3 share the script; round 2 is unchanged):

  - diodes: the round takes every antenna diode off its net as before; a diode more than 20 um
    outside the box of its net's other pins goes, with its net's wire (19 on ``route-8``), and a
    diode whose net the round changes does not come back (24). The antenna stage after the
    round's routing places the diodes that the new routes need.
  - the nets that the round changes are estimated with 1.3 times the per-length wire values (the
    mean ratio of routed length to bounding box of the 6 long two-pin nets that round 2 buffered
    was 1.38);
  - a register clock pin with over 0.18 ns of slew at the slow corner on a net that also drives
    leaf buffers gets a buf_4 of its own beside it (``fifo_q[4][60]``);
  - a channel mouth buffer whose earliest register lies more than 1.0 ns before the mean of the
    system clock's registers gets buf_4 cells after it, one at a time, until it lies within
    1.0 ns (three on each of ``channel_clock_10`` and ``11``);
  - repair as in round 2 with 20% slew and capacitance margins and 0.3 ns of setup margin (10% and
    0.2 ns in round 2).
- ``flow/eco2_scan.tcl`` with ``ECO_ROUND=3``: the scan-mode hold repair as in round 2, with the
  diode rule above.
- ``flow/eco_route.tcl``: from round 3 on, the diodes of the earlier antenna stage are renamed with
  the round's own prefix (``route3_``); round 2's antenna stage had taken the numbers of the first
  round's renamed diodes again (117 names), and a taken name stops antenna repair.
- ``flow/flow.mk``: stages ``9_9_eco3`` to ``9_12_eco3``; the final stage reads ``9_12_eco3``.

Trial that did not become route-9
---------------------------------

The first run of the round had neither diode rule (databases and logs in
``build/flow15/trial3``).

- Functional stage: +0.13 ns setup and +0.12 ns hold after repair with the changed nets
  estimated (465 nets changed, 181 cells added: 97 delay cells for hold, most of them on paths
  into the delayed steer registers, 71 repair_design buffers, 6 delay-chain buffers); scan-mode
  stage +0.40 ns setup and +0.12 ns hold.
- The port skew with this flow's count in scan mode fell from 1.338 ns (early side) to 1.107 ns
  (late side, ``u_out_port.step_q``); the FIFO register's clock pin slew fell from 0.230 to
  0.034 ns at the slow corner.
- Routed (``9_11_eco3``, 0 violations after 41 minutes) and extracted in a session of the flow's
  own: setup -0.849 ns on one endpoint (bank 0's ``sample_ns[6]``), hold +0.08 ns, 3 slew pins
  (on one net) and 1 capacitance pin.
- Cause: the worst path ran through ``u_stack._19974_`` (an o21ai_1, 3.28 ns of slew, 2.66 ns
  of delay), whose net now ended at the new repeater ``wire22289`` 120 um away but still held
  ``route_ANTENNA_85`` 400 um away beside the register, where the routing stage had put it for the
  old net: 926 um routed for a 149 um box. The capacitance miss was ``mb_inject[2]``: pins within
  175 um, 1,517 um routed, to two diodes 500 um away. Counted over the databases, the diodes more
  than 20 um outside their nets' pins grew with each round:

  .. list-table::
     :header-rows: 1

     * - Database
       - Diodes
       - More than 20 um outside
       - Distance in all
     * - ``8_route``
       - 525
       - 4
       - 53 um
     * - ``9_4_eco`` (round 1)
       - 598
       - 16
       - 1,852 um
     * - ``9_8_eco2`` (round 2)
       - 632
       - 19
       - 2,579 um
     * - ``9_11_eco3`` (trial, before antennas)
       - 632
       - 36
       - 13,501 um

  Over all 408 nets that the trial changed and routed (180 with a box of 100 um or more), routed
  length was 1.06 times the box at the median and 1.45 on average, up to 8.7. The trial was
  stopped during antenna repair, and the two diode rules went into the round.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - What it did
     - Run time
   * - ``9_9_eco3``
     - extracted as sign-off: -0.74 ns setup, +0.01 ns hold, -1.79 ns TNS (both corners, 19 stale
       diodes removed with their nets' wires first); no tree buf_8 over 0.2 ns; ``fifo_q[4][60]``
       given ``eco3_pin_buffer_1``; three buf_4 after each of ``channel_clock_10`` (1.341 ns before
       the mean, then 1.220, 1.094) and ``channel_clock_11`` (1.262, 1.140, 1.013); repair_design
       (51 slew and 80 capacitance violations: 71 buffers, 12 resized), 1 driver sized up, setup
       repair (6 buffers, 17 resized, 9 pin swaps; 3 endpoints left under the 0.3 ns margin), hold
       repair; 24 diodes of changed nets removed; 473 nets changed, 137 cells added; +0.11 ns setup
       and +0.12 ns hold with the changed nets estimated; 580 nets listed on functional paths under
       0.5 ns of slack
     - 741 s
   * - ``9_10_eco3``
     - scan mode: -0.03 ns hold, repaired to +0.12 ns with the 580 nets left alone (none changed);
       18 cells added
     - 149 s
   * - ``9_11_eco3``
     - wires of 74,479 signal nets removed; 74,466 keep their 634,963 stored guides, 521 take new
       ones; 106 diodes of the earlier antenna stage renamed; global routing with 0 overflow;
       detailed routing to 0 violations
     - 3,016 s
   * - ``9_12_eco3``
     - 34 antenna nets, then 3, then 0 after two rounds of diodes; 1 diode left its fence's group;
       fill
     - 1,880 s
   * - ``final``, ``gds``
     - design area 2,153,986 um2, 62% utilization; GDS with seal ring and fill
     - 117 s, 173 s

After the routing the diode counts show the rules at work: no diode stood more than 20 um outside
its net's pins in ``9_11_eco3`` (36 in the trial), and the antenna stage's new diodes stand at
most 18 um outside (12 of 659). Over the 180 changed nets of 100 um or more, routed length was
1.04 times the bounding box at the median and 1.28 on average (1.45 in the trial), but up to 4.2
times at the bank column's east edge, where the changed nets' fresh global routes run beside the
stored ones of the others.

Extracted in a session of the flow's own (both corners, func mode): ``9_12_eco3`` -0.51 ns setup
(-3.62 ns TNS) and +0.07 ns hold, as sign-off. This record first gave ``9_11_eco3`` -0.30 ns setup
and put 0.2 ns of the loss on the antenna stage; that extraction was of an earlier database of the
routing stage, which the run of the record replaced (its SPEF names hold buffers that the recorded
``9_11_eco3`` does not have). Extracted again in the same way, the recorded ``9_11_eco3`` reads
-0.505 ns at ``u_decim.sum_q[121]``, as ``9_12_eco3`` and sign-off: the antenna stage cost nothing
measurable, and the whole loss lies in the routes of the changed nets (``u_decim._1595_``, 109 fF of
wire extracted). Scan mode
on ``9_11_eco3`` with this flow's count: port skew 0.993 ns on the early side
(``u_out_clk_buf.clk_in``; steer's registers at 0.913 ns) and 1.104 ns on the late side
(``mbist_ctrl``); ``fifo_q[4][60]``'s clock pin 0.045 ns of slew at the slow corner.

signoff-7
---------

``make signoff THREADS=10`` on ``route-9`` (final stage and GDS by make from ``9_12_eco3``):
SIGNOFF FAIL at ``icefisher``, with 24 checks passing; open: slack, electrical, mutants, routing;
failed: clocks, only because the pending row of the clock figures no longer had a failure to
cover (the row is removed).

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff-6`` (``route-8``)
     - ``signoff-7`` (``route-9``)
   * - setup, slow corner, func and MBIST
     - -0.754 ns, 7 endpoints, 1.91 ns in all
     - -0.505 ns, 12 endpoints, 3.62 ns in all (11 in ``u_decim``, and bank 0's ``sample_ns[12]``)
   * - setup, typical and fast
     - +2.46, +3.57 ns
     - +2.63, +3.57 ns
   * - hold, slow / typical / fast
     - +0.30 / +0.12 / +0.03 ns
     - +0.32 / +0.20 / +0.065 ns
   * - recovery and removal
     - pass
     - pass
   * - slew and capacitance, func and MBIST
     - 2 slew, 4 capacitance pins
     - none
   * - capacitance, scan mode
     - 6 pins
     - 2 pins (``fanout16244`` 303.7 fF, ``fanout16166`` 303.0 fF, at most 300)
   * - clock pin slew (typical)
     - 184.5 ps on 1 pin
     - 136.0 ps at most (pass)
   * - scan-mode port skew
     - 1.274 ns
     - 1.068 ns (pass)
   * - DRC, LVS, antennas, IR, power
     - pass; 0.59%, 72.6 mW
     - pass; 0.59%, 72.6 mW
   * - mutants
     - 25 of 30
     - 25 of 30
   * - routing above Metal5 (the check's fault)
     - 29 nets
     - 29 nets

The own steps of ``make signoff`` pass: scan chains 2,447 to 2,451 flops, the zero-delay shift,
the four-state reset run, SRAM slack (inputs 2.368 ns, read-data registers 2.312 ns, target
0.5 ns), utilization 62.42%, current density 46.2% of the LEF limit, and the MBIST record
(``runs/mbist.rst``). ``make views THREADS=2`` on ``route-9``'s final database wrote and checked
the 13 hand-off views (``VIEWS PASS``), and ``make scan-record THREADS=6`` shifted every bit of
every chain of its netlist with the final stage's extracted delays at the slow and at the fast
corner (``runs/scan.rst``).

The two scan-mode capacitance pins are buf_1 cells of placement's repair that each drive 8 scan
flops over 1.2 mm of wire. Their nets carry a constant in func and MBIST mode, where every ECO
round sizes drivers over a limit, so no round sized them up; a repair in the scan-mode stage with
the scan enable switching is the next step. The setup misses come from the changed nets' routes at
the column's east edge; the next step is to keep the wires of nets whose cells were only resized
in place, so that fewer nets are routed anew there.

Netlist of record and a clean-checkout rebuild
----------------------------------------------

Synthesis does not repeat run to run (``route-8.rst``), so no checkout rebuilt a recorded layout.
The flow now starts from ``flow/netlist/icefisher.v.gz``, ``route-4``'s synthesized netlist as
OpenROAD wrote it from ``route-4``'s first floorplan database (``1_1_die``, which holds the
netlist as read, before any layout change): ``make netlist-record
NETLIST_SOURCE=build/flow10/1_1_die.odb``. Every recorded layout since ``route-4`` descends from
that netlist, and the sign-off proves the final netlist equal to the RTL.

A clean clone of 527caf1 in ``/var/cache/icefisher/repro``, with ``NETLIST`` set to that netlist,
ran ``make build/flow/8_route.odb`` with the pinned thread counts (4 up to global routing, 10 for
routing). Each stage database was compared with ``route-4``'s (``build/flow10``), instance by
instance (name, cell, place, orientation) and net by net (pins), and the routed database also net
by net in routed length:

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - Nets
     - Result
   * - ``4_gpl``
     - 59,190
     - 69,436
     - identical
   * - ``5_place``
     - 67,155
     - 77,401
     - identical
   * - ``6_1_cts``, ``6_2_skew``, ``6_3_repair``, ``6_cts``
     - 69,921 to 72,208
     - 79,626 to 81,913
     - identical
   * - ``7_grt``, ``GRT_ALLOW_CONGESTION=1`` (527caf1's default)
     - 72,892 against 72,966
     -
     - 3,381 cells placed otherwise, 124 and 50 cells only in one of the two
   * - ``7_grt``, ``GRT_ALLOW_CONGESTION=0``
     - 72,966
     - 82,242
     - identical
   * - ``8_route``
     - 201,934
     - 82,242
     - identical, every net's routed length too (5,252,917 um in all)

With ``-allow_congestion``, global routing gave the same first routes and slack (-5.65 ns) but
repair_design then ran without the detailed placements that it ran between its moves in
``route-4``, so the option is off again by default (``flow/grt.tcl``). The ECO rounds, the final
stage and the sign-off were not run in the clean clone: at the pinned thread counts the whole
``make signoff`` takes about seven hours on this machine (placement to routing 2.1 hours in the clean
clone, the three ECO rounds 4.0 hours in the working tree, final stage, GDS and sign-off about 55
minutes). It was not started beside the round's runs, so ``route-9`` was built in the working tree
from ``route-8``'s databases, as the releases before it.
