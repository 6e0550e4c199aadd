route-18 to route-23: layouts of the repaired schedule, steering engine and tracker
===================================================================================

These runs build the layout from RTL that carries three functional repairs: the schedule applies a
tracker move as soon as the tracker ends and tests the start again after a copy at a boundary, the
steering engine keeps 14 fraction bits per weight, rounds its update and restores the gain on the
constraint at the end of every pass, and the tracker keeps the nominal pos on a pass from defaults.
Each run is ``make signoff THREADS=8`` in a fresh clone (``build`` a link to an empty folder under
``/var/cache``). None reached detailed routing, so none was signed off. Each was stopped by hand
once its result was read, and the next one carried the fix. Timing is func mode as the stage logs
print it (``worst slack max``): the slow corner alone, except in ``6_4_repair``, which times the slow
and fast corners in one session, where the generated output clock reads about 0.8 ns worse than
with each corner alone (``out_d[1]`` -0.81 ns in ``route-21``).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Placement
     - Clock tree (``6_4_repair``, ``6_6_hold_slow``)
     - Global routing (wires x1.2, after the fences came back)
     - Stopped at
   * - ``route-18``
     - d982896
     - +0.56
     - -0.92, -0.90
     - -2.57
     - ``7_1_grt``
   * - ``route-19``
     - c3d9c29
     - +0.19
     - -0.87, -0.22
     - -3.62
     - ``7_1_grt``
   * - ``route-20``
     - 95ecae5
     - -0.61
     - -0.90
     - not reached
     - ``6_4_repair``
   * - ``route-21``
     - bd28509
     - +0.43
     - -0.81, -1.09
     - not reached
     - ``6_7_scan_hold``
   * - ``route-22``
     - 007cf61
     - +0.64
     - -0.74, +0.04
     - stopped on congestion; -3.77 when let through
     - ``7_1_grt``
   * - ``route-23``
     - d5fbbfc
     - +0.64
     - -0.74, +0.53
     - stopped on congestion; -2.68 when let through
     - ``7_1_grt``

Synthesis counted 57,774 cells in ``route-18``, 58,489 in ``route-21`` and 58,037 in ``route-22``
and ``route-23`` (57,456 before the repairs).

Causes and fixes
----------------

- ``route-18``: after the clock tree the worst paths ran from the tracker's ``y_ready`` through the
  steering engine's start into the point buffer counters (``reserved_q``, ``count_q``), the
  engine's sequencer and the engine clock gate's enable (-0.90 ns). The start waited for the
  write-back of the new fraction word, and the engine's end-of-updates and finish terms each took
  the start again. Fix (95ecae5): the fraction word is captured when the weights are written and
  written back from that register, so the start is the same term as before the repair, and the
  two terms drop the start, which cannot be high while the engine is busy (an assertion checks it).
- ``route-19`` carried the tracker and MBIST repairs but not that fix. Its global routing ended at
  -3.62 ns, with 289 endpoints still failing, the worst in the steering engine's point buffer.
- ``route-20``: placement read -0.605 ns with ideal clocks, and all 115 failing endpoints were
  weight and fraction registers. The path ran from ``MU_SHIFT`` through the barrel shift and the
  34-bit rounded subtraction in one cycle, and setup repair had put two rows of about 15
  ``sg13g2_buf_1`` (``rebuffer*``) into it, 3.2 ns of the 7.5 ns. Fix (bd28509): at two multipliers
  the shifted step is registered before the subtraction, so an update lands after 11 engine cycles
  (the loop allows 12).
- ``route-21``: placement +0.434 ns, the weight and fraction registers still first, now from the
  landing tag's component field through the 4:1 weight select. Fix (007cf61): the selected weight
  is registered beside the step, a cycle before the update lands (updates of one weight land eight
  cycles apart at two multipliers, and an assertion checks that the registered weight is current).
  After the clock tree's repair (``6_4_repair``) the worst paths were the tracker's ``offset_q`` and
  ``moved_q`` (-0.432 ns, each corner alone), again behind a row of 45 ``rebuffer*`` buffers on the
  inverted ``y_ready`` (4.5 ns).
- Trial on ``route-21``'s ``6_4_repair.odb``, with the slow and fast corners loaded as the flow
  loads them: taking out the 160 ``rebuffer*`` buffers that another ``rebuffer*`` drives moved the
  sys_clk group from -0.43 ns to +0.22 ns, with the hold buffers (``hold*``, 710) left alone. The
  output port ``out_d[1]`` read -0.81 ns in that session before and after; this is the two-corner
  reading of the generated output clock, and the stage timing with the slow corner alone (-0.432 ns
  at ``offset_q``) does not show it. Fix (d5fbbfc): ``remove_rebuffer_chains`` in ``flow/setup.tcl``, called
  after every setup repair before detailed routing.

.. code-block:: text

   route-21, 6_4_repair, func, slow corner, wires estimated from placement
   before:  u_core.u_track.offset_q[15]  -0.432   (y_ready_q, inv, rebuffer20126 ... rebuffer20082, ...)
   after the chains are taken out:
            u_core.u_steer.reserved_q[3]  +0.22
            u_core.u_steer.rd_req         +0.28
            u_core.u_steer.u_engine_gate.u_icg/GATE  +0.41

Global routing of ``route-22`` and ``route-23``
-----------------------------------------------

Both met the clock tree stage: after the slow corner's hold step func read +0.04 ns (``route-22``)
and +0.53 ns (``route-23``), and scan +0.27 and +0.28 ns. ``route-23`` took out 56 chained buffers
after placement's repair and 43 and 83 after the tree's two setup repairs. Their first global
routing then stopped on congestion (GRT-0116), which no earlier run of the flow had met: 4 edges
over by one track in ``route-22`` and 1 in ``route-23``, all at x 1,150 to 1,275 um, y 330 to 490 um,
among nets of ``decim``, ``adc_if`` and the stack. Let through with ``GRT_ALLOW_CONGESTION=1`` on the
same databases (``route-22a``, ``route-23a``), the stage read:

.. code-block:: text

                                               route-22a   route-23a
   after repair_design (wires x1.2)              -4.20       -3.13
   after the first timing repair's routing       -5.58       -3.01
   after the fences came back                    -5.60       -3.01
   after the second timing repair                -3.77       -2.68

A probe of ``route-22``'s tree on its global routes, before any repair, failed in ``out_port``
(-4.65 ns, gates driving 0.23 to 0.35 pF), ``mbist_ctrl`` (-2.00 ns), ``steer`` (-0.71 ns), ``track``
(-0.64 ns) and ``decim`` (-0.57 ns). What costs 3 to 4 ns between the clock tree and global routing
in these runs, where ``route-17`` lost about 0.3 ns, was not found. In ``route-23`` the chained
buffers removed at global routing were 42 and 78 by name, and ``remove_buffers`` reported 44 and 79
removed; the difference was not examined.

Not done
--------

- No detailed routing, ECO stage, final stage, GDS or sign-off of the repaired RTL.
- The stage timing record (``make timing-record``) was not run on any of them.
