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

The same session committed the synthesized netlist that every recorded layout since ``route-4``
descends from, and rebuilt ``route-4``'s databases from a clean checkout with it (last section).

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
``make signoff`` takes about seven hours on this machine (placement to routing 2.5 hours, the three
ECO rounds 3.7 hours, final stage, GDS and sign-off 50 minutes), longer than one session's
landing window, so ``route-9`` was built in the working tree from ``route-8``'s databases, as the
releases before it.
