route-13: the first clean-checkout run of the flow from RTL
===========================================================

``route-13`` is ``make signoff THREADS=8`` in a clean clone (``build`` a link to a folder under
``/var/cache``), started at 339dd87. It was stopped twice and resumed by make, which rebuilds by
content, each time after the clone was brought to a later commit that changed only the inputs of
stages that had not run yet or had to run again:

- at 35f4c6e during the skew stage (single-corner repair after the tree, global routing's final
  routing, the shared electrical count);
- at 3e262f2 during global routing, which then ran again (Metal2 back to 0.65);
- at 0766883 and 9835f7c after the clock tree stages, with global routing split into a slow-corner
  stage and a fast-corner hold step. Its first global routing, with both corners loaded, had spent
  its timing repair on a misread -2.1 ns at the output data registers.

Every layout stage ran with 8 threads. The synthesized netlist was byte-identical to the working
tree's run of the same RTL (md5 ``313c08c1f021f9f6379f3bba32400068``), and ``4_gpl.odb`` and
``5_place.def`` were byte-identical to ``route-12``'s, built with make in the working tree.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - synthesis
     - 92 s
     - 53,663 cells, 3,710 ABC buffers
   * - checks, floorplan, scan replacement, power grid, fences
     - 75 s
     -
   * - ``4_gpl``
     - 455 s
     -
   * - ``5_place``
     - 178 s
     - +0.29 ns setup (flow's report, ideal clocks)
   * - ``6_1_cts``, ``6_2_skew``
     - 73 s, 2,406 s
     - the divider's branch counted with its 11 registers: +2.590 ns, +1.806 ns after 7 steps
   * - ``6_3_clock``
     - 160 s
     - clock pin slew 0.475 to 0.165 ns (slow corner); scan-mode port registers -0.825 to
       +0.961 ns from their mean; output clock in two groups behind 2 buffers each, 0 delay cells
   * - ``6_4_repair``, ``6_5_hold_fast``, ``6_6_hold_slow``, ``6_7_scan_hold``
     - 71 s, 37 s, 39 s, 62 s
     -
   * - ``6_cts``, each corner alone
     -
     - func: setup +0.314 ns (slow), hold +0.151 ns (slow) and +0.099 ns (fast); scan: setup
       +0.200 ns, hold +0.099 ns; no slew, capacitance or fanout violation beyond the pads'
       board pins. The stage target (+0.3 ns) is met.
   * - ``7_1_grt`` (slow corner alone)
     - 568 s
     - 0 overflow (Metal2 to Metal5 16.5% of the adjusted capacity); -4.81 ns before repair,
       -0.404 ns after it on the incremental routes, -0.926 ns (TNS -21.26 ns) after every net was
       routed again
   * - ``7_2_grt_hold`` (fast corner alone)
     - 700 s
     - hold -0.05 ns repaired with 0.1 ns in hand; 0 overflow
   * - ``7_grt``, each corner alone
     -
     - func: setup -1.538 ns (TNS -42.21 ns, 21 endpoints) at the slow corner, hold +0.042 ns at
       the fast one and +0.178 ns at the slow one; scan: setup -0.030 ns (MISO), hold +0.042 ns;
       12 slew and capacitance violations beyond the pads' board pins. The stage target
       (setup +0.2 ns, hold +0.05 ns, no violation) is missed.

Why global routing missed
-------------------------

The clock tree stages left +0.314 ns on placement estimates; the global routes took it to
-0.926 ns at the slow corner, and the fast corner's hold step (151 hold buffers, then every net
routed again) to -1.538 ns. The worst paths are in ``u_decim`` and do not run through the adder::

    u_core.u_regs.rx_clear$_DFF_PN1_/Q_N          4.194
    place9531/X (sg13g2_buf_1)  fanout 8          4.680
    place9530/X (sg13g2_buf_1)  0.194 pF, 1.0 ns slew   5.637
    u_core.u_decim._4017_/Y (sg13g2_inv_1)        6.356
    place9134/X (sg13g2_buf_1)  0.142 pF          7.225
    ...
    u_core.u_decim.sum_q[173]$_DFFE_PN0P_/D      11.284    slack -0.926 (7_1_grt)

``rx_clear`` clears the 248 partial-sum registers, and placement's repair buffers it, like
``decim``'s select and the bank slices' negate before the RTL changes, as a chain of buf_1 with
1 ns slews, which the global routes' wire makes worse. Three causes stand out, none yet fixed:

- the fan-out buffering of control nets by buf_1 chains in placement repair;
- the stage's last routing of every net, which cost 0.52 ns against the incremental routes that the
  repair had timed (a second trial with ``-critical_nets_percentage 10`` gave the same routes and
  the same -0.926 ns);
- the fast corner's hold repair, which does not see setup at the slow corner, and cost 0.61 ns.

Detailed routing went on from this ``7_grt``, as make does not stop on a stage target.

Detailed routing
----------------

With Metal2 at 0.65 the detailed router converged as in ``route-10``: 4,805 violations after the
second pass, then 4,197, 211, 15, 5, 3, 3 and 0, in 44 minutes at 8 threads (``route-12``, with
Metal2 at 0.20: 39,963 and 19,857 after two passes). The first antenna round found 285
violations; its diodes (``repair_antennas -iterations 5``, which warns GRT-0121 that one
iteration is meant on detailed routes) made the next routing start from 15,360 violations, and it
took 36 minutes to reach 0. The second antenna round (29 violations) routed to 0 violations too
(2,782, 487, 47, 0), but the stage then failed, after 6,629 s::

    [INFO ANT-0002] Found 7 net violations.
    [WARNING DPL-0008] Region placement check failed (4).
     ANTENNA_1024
     ANTENNA_1183
     ANTENNA_411
     ANTENNA_421
    [ERROR DPL-0033] detailed placement checks failed.

Seven antenna nets were left after the two rounds that ``flow/route.tcl`` allows, and four diodes
that the repair put at a channel's edge reached past their fence. Release 1.5's ECO antenna stage
released such diodes from their group (``route-7``); ``flow/route.tcl`` never had to, since the
earlier flow's global routing stage had placed the diodes before detailed routing. So the ECO
stage, the final stage, the stage timing record and the sign-off did not run, and no routed figure
is recorded.

What failed or went unchecked
-----------------------------

- Global routing's stage target was missed by 1.7 ns of setup; nothing stopped the run there.
- The ECO stage has not run on any database, so neither its repair branch nor its pass-through has
  been exercised.
- The estimates of ``5_place``, ``6_cts`` and ``7_grt`` have not been held against this run's
  extraction (``make timing-record`` needs ``8_route``).
- The run time from synthesis to the end of global routing was 82 minutes; detailed routing with
  its two antenna rounds 110 minutes more, and it failed at its placement check.
