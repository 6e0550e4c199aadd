route-14: global routing routed incrementally, through the ECO stage to sign-off
==============================================================================

``route-14`` took ``route-13``'s clock tree (its ``6_cts.odb``, the RTL of 22d089e) through the flow
of b4d72cd: global routing with every repair routed incrementally and no last routing of every
net, the hold step with both corners loaded and the output clocks' hold left out, detailed routing
with antenna rounds of one repair iteration, then the ECO stage, the final stage, the GDS and the
sign-off. The stages ran one by one with the commands of ``flow/flow.mk`` at 8 threads, in a clone
whose ``build`` held ``route-13``'s databases, with up to three other runs on the machine.

A clean-checkout ``make signoff THREADS=8`` of 752c5f6 was started beside it. It rebuilt
``5_place.def`` and ``6_cts.odb`` byte-identical to ``route-13``'s and ``7_1_grt.odb``
byte-identical to ``route-14``'s, so it would have repeated ``route-14``; it was stopped during
the hold step after global routing. Its skew stage took 2,861 s with ``route-14``'s routing beside
it.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Step (slow corner alone, then both corners for hold)
     - Setup WNS (ns)
     - Note
   * - first global routing
     - -4.81
     - 0 overflow, Metal2 to Metal5 16.4% of the adjusted capacity
   * - repair on the global routes, estimate of the changed nets
     - -0.404
     - 41 resized, 110 buffers (repair_design); 135 resized, 34 buffers (repair_timing)
   * - changed nets and diodes routed incrementally
     - -0.848 (TNS -24.6)
     - 297 + 62 + 32 + 6 + 13 diodes, 504 jumpers; the last incremental routing without
       ``-allow_congestion`` ended without overflow
   * - hold step, both corners, incremental routing
     - -0.848
     - 184 hold buffers; 759 s
   * - ``7_grt``, each corner alone
     - func -0.848 (slow), scan -0.017 (slow)
     - hold +0.101 ns (fast), +0.254 ns (slow); 10 slew and capacitance violations at the slow
       corner beyond the pads' board pins

Against ``route-13`` (-0.926 ns after the last routing of every net, -1.538 ns after the
fast-corner hold step with a routing of every net), the hold step no longer costs setup. The
stage target (+0.2 ns) is still missed, in ``u_decim``: the partial-sum select and
``rx_clear`` into ``sum_q``, through an ``a221oi_1`` whose net the incremental routing made
0.088 pF where ``route-13``'s routing of every net had made it 0.045 pF.

Two trials of a data slew limit for the repair steps were made and dropped (commit 752c5f6):
with the limit set on the clocks' data paths, repair_design's counts did not change (41 resized,
110 buffers, as in ``route-13``); set on the design (0.75 ns, the pad nets left out), global
routing's repair inserted 1,758 buffers and resized 1,476 cells, took 36 minutes, and ended at
-2.07 ns with chains of up to eight ``rebuffer`` buf_8 and buf_16 cells on the select path; at
placement it took 31 minutes for the same +0.29 ns, with two other runs on the machine.

Detailed routing
----------------

``8_route`` took 5,982 s. The first routing reached 0 violations in 44 minutes (23,339, 6,186,
4,941, 337, 111, 27, 25, 25, 0). The antenna rounds found 84 nets (141 diodes), then 15 (44),
then 3 (19), then none; each round's routing reached 0 violations. No diode reached past its
fence (``FENCES 0 cells reaching past their fence left their group``).

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Run time
     - Result
   * - ``9_1_eco`` (both corners, output clocks left out)
     - 373 s
     - on the extraction: setup -1.437 ns (TNS -119.8), hold -0.019 ns, 48 slew, capacitance or
       fanout violations; after the repair, on estimates for 1,522 changed nets: -0.317 ns
       (TNS -12.3), hold +0.120 ns
   * - ``9_2_eco_scan``
     - 260 s
     - scan mode setup +0.135 ns, hold +0.039 ns before; 55 nets changed
   * - ``9_3_eco_grt``
     - 507 s
     - changed nets on global routes: -0.559 ns, after its repair -0.236 ns, hold +0.042 ns
   * - ``9_4_eco_route``
     - 2,662 s
     - every signal net routed in detail again: 24,058 violations after the first pass, 0 at the
       end
   * - ``9_5_eco_antenna``
     - 2,057 s
     - 77, 5 and 1 nets in three rounds

The extraction after detailed routing read setup 0.59 ns worse than the global routes
(-1.437 ns against -0.848 ns). All of the misses were in ``u_decim``'s select, read and add
stage, which the RTL change of 0a313e7 splits (``route-15``).

Final stage and sign-off
------------------------

``9_final`` and the GDS took 86 s and 130 s. ``signoff run signoff/icefisher.toml -j 8`` on the
final database (without ``--record``; 37 minutes) gave SIGNOFF FAIL::

    FAIL  electrical   22 of 28 items passed
          fail slew/func/slow_1p08V_125C: 6 pins over; worst u_core.u_stack.bus_data[152]$_DFF_P_/D
               2.589 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
               u_core.u_stack.g_bank[0].u_bank_slice.sample_ns[0]$_DFFE_PP_/Q 319.6 fF (at most 300)
          (the same in mbist and scan mode)
    FAIL  slack        61 of 63 items passed
          fail setup/func/slow_1p08V_125C: -0.92008 ns (at least 0),
               u_core.u_decim.product_select_q[1]$_SDFF_PP0_/Q to u_core.u_decim.sum_q[244]$_DFFE_PN0P_/D;
               134 of 21109 endpoints miss, by 66.96 ns in all
          fail setup/mbist/slow_1p08V_125C: the same path
    SIGNOFF FAIL icefisher (not signed off): 25 passed; failed: slack, electrical, record; open: mutants

``record`` failed because the run was not a ``--record`` run of ``make signoff``. Every other item
passed, among them DRC, LVS, antenna, IR drop, equivalence, gate-level simulation, crossings,
routing, clock pin slew and the scan-mode port skew (``clocks``, 33 of 33).

.. list-table::
   :header-rows: 1

   * - Sign-off slack (ns)
     - func and mbist
     - scan
   * - setup, slow corner
     - -0.920
     - +0.152
   * - setup, typical corner
     - +2.420
     - +3.828
   * - setup, fast corner
     - +3.365
     - +5.749
   * - hold, slow / typical / fast corner
     - +0.253 / +0.171 / +0.082
     - +0.253 / +0.171 / +0.082

Against ``route-10`` and ``signoff-9`` (release 1.5, four ECO rounds from a committed netlist):
setup -0.920 ns against +0.039 ns, hold +0.082 ns against +0.107 ns at the fast corner, DRC, LVS
and antennas clean in both; ``route-14`` took one ECO stage where ``route-10`` took four.

``make timing-record``'s correlation step (``flow/correlate.tcl``) failed in four runs on this
layout (one of them at one thread) with ``list element in braces followed by "]" instead of
space``, and its estimate pass ran through once when sourced from another script: OpenSTA looks for the file
and line of an exception among the calling frames, and read the script's own frames as a list.
The output clocks' exceptions are now read from a file of their own
(``flow/output_clock_paths.sdc``). With that change it ran through in 7 minutes.
Its figures, ``7_grt``'s global routes against ``8_route``'s extraction, functional constraints::

    setup gap over 50 endpoints: mean 0.689, mean absolute 0.689, max 0.831, min 0.428
    setup data delay gap: mean -0.641, max -0.457, min -0.814
    hold gap over 20 endpoints: mean 0.118, mean absolute 0.118, max 0.133, min 0.086
    nets with unchanged pins: 73 (12 under 5 fF); ratio median 0.873, min 0.665, max 3.525;
      total wire estimated 2379.2 fF, extracted 2650.1 fF, ratio 0.898

So the global routes' estimate was 0.69 ns hopeful on setup and 0.12 ns on hold, almost all of
it in data delay: the nets of the worst paths took 0.90 of their extracted wire capacitance in
all (median 0.87), against 0.95 for ``route-10``'s global routes. Global routing's margins (0.2 ns of setup,
0.1 ns of hold in the hold step) cover neither gap; the stage target asks for the gap itself.

What failed or went unchecked
-----------------------------

- The global routing stage target was missed (-0.848 ns against +0.2 ns); detailed routing was
  started anyway, as a trial of the later stages.
- One ECO stage did not close the 1.437 ns of setup that the extraction found.
- The figures after the tree rest on ``route-13``'s run of the same stages.
