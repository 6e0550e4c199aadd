route-15: decim's read stage, placement repair on longer wires, global routing's order
=======================================================================================

``route-15`` is a set of runs on the RTL of 0a313e7, where ``decim`` reads the partial sum a stage
ahead, beside the multiply. Each ran ``make grt THREADS=8`` in a clone (``build`` a link to a
folder under ``/var/cache``), then the stage timing of ``6_cts`` and ``7_grt`` at each corner
alone, with two to four other runs on the machine, so run times are not those of a quiet machine.

- ``route-15a``: the flow of 5e57f23 (the skew stage with estimates of the changed nets only).
- ``route-15b``: the same with the setup repair of placement and of the steps after the tree on
  signal wires at 1.5 times their per-length values (commit 0443108).
- ``route-15c`` to ``route-15g``: global routing alone (``7_1_grt``) on ``route-15b``'s
  ``6_cts.odb``, in five stage orders.

Both synthesized the same netlist from the new RTL (md5 8b14145e…). The skew stage took 1,133 s and 1,092 s with
three other runs on the machine; on ``route-13``'s ``6_1_cts`` alone it wrote the same SKEW lines
and a byte-identical ``6_2_skew.odb`` in 732 s, against 2,406 s in ``route-13``.

Placement and the clock tree
----------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - ``5_place`` setup (flow report)
     - Repair at placement
     - ``6_cts`` func slow setup, each corner alone
     - ``6_cts`` scan slow setup
     - ``6_cts`` hold (fast, func and scan)
   * - ``route-15a``
     - +0.36 ns
     - 1,891 buffers in 179 nets, 70 resized
     - +0.318 ns
     - +0.117 ns
     - +0.100, +0.051 ns
   * - ``route-15b``
     - +0.93 ns (plain estimates)
     - 2,262 buffers in 593 nets, 477 resized
     - +0.973 ns
     - +0.362 ns
     - +0.096, +0.052 ns

Global routing, stage order of b4d72cd
--------------------------------------

One timing repair, routed incrementally, then diodes and jumpers with a legalization, then the
hold step with both corners loaded:

.. list-table::
   :header-rows: 1

   * - Run
     - First routing
     - After the repair (its estimate)
     - ``7_1_grt``
     - ``7_grt`` func slow setup
     - ``7_grt`` hold fast
     - ``7_grt`` scan slow setup
   * - ``route-15a``
     - -1.95 ns
     - +0.200 ns
     - -0.67 ns (TNS -2.43)
     - -0.173 ns (TNS -1.59)
     - +0.011 ns
     - -0.163 ns
   * - ``route-15b``
     - -1.34 ns
     - +0.107 ns (``out_d[1]``)
     - -0.28 ns (one endpoint)
     - -0.259 ns (one endpoint)
     - +0.094 ns
     - +0.065 ns

``route-15b``'s one endpoint is bank 0's clock gate enable: ``access_engine_q`` drives 0.232 pF at
1.19 ns of slew and a ``nand3_1`` 0.139 pF at 1.89 ns, into a gate that the macro offset clocks
2.4 ns ahead of the registers.

Global routing, stage orders
----------------------------

On ``route-15b``'s ``6_cts.odb``, slow corner alone, with the worst setup slack after each step:

.. list-table::
   :header-rows: 1

   * - Run
     - Order
     - Result
   * - ``route-15c``
     - repair, routing, diodes and jumpers with fences back and a legalization
     - +0.11 ns after the repair's routing, -0.28 ns at the end
   * - ``route-15d``
     - repair_design, diodes, then the timing repair
     - stopped: EST-0104 (inconsistent parasitics state) in repair_timing
   * - ``route-15e``
     - as ``route-15c``, then a second timing repair
     - stopped: EST-0104 in the second repair_timing
   * - ``route-15f``
     - repair, routing, fences back with a legalization, second repair, diodes with the fences
       in place
     - +0.11 ns after the fences came back, +0.20 ns after the second repair; stopped with
       DPL-0036 (diodes not legalized with the fences in place)
   * - ``route-15g``
     - as ``route-15f``, diodes and jumpers with the fences lifted and no legalization after them
     - +0.19 ns at the end (TNS 0); 46 diodes reaching past their fence left their group
   * - ``route-15g`` with ``-diode_only``
     - as ``route-15g``, diodes alone
     - +0.06 ns at the end (1,265 diodes)
   * - ``route-15g`` with a setup margin of 0.6 ns
     - as ``route-15g``
     - the repair stopped at ``out_d[1]`` (+0.362 ns); -0.08 ns at the end

Commit 0443108 takes ``route-15b``'s placement repair and ``route-15g``'s order with a setup
margin of 0.2 ns. ``route-15g`` then went on through the hold step (both corners, 320
endpoints, 334 hold buffers; the session still read -0.04 ns after it) and into detailed routing:

.. list-table::
   :header-rows: 1

   * - ``7_grt`` of ``route-15g``, each corner alone
     - Setup
     - Hold
     - Slew, capacitance, fanout
   * - func, slow corner
     - +0.158 ns
     - +0.167 ns
     - 1 violation beyond the pads' board pins
   * - func, fast corner
     - +3.270 ns
     - -0.043 ns
     - none
   * - scan, slow corner
     - +0.065 ns
     - +0.167 ns
     - 1
   * - scan, fast corner
     - +5.671 ns
     - -0.043 ns
     - none

The hold miss is ``u_sched.upd_station[1]`` into bank 2's ``cmd_select`` (fast corner, 0.58 ns of
clock skew against a 0.42 ns data path), which the both-corner hold step left. So the stage
target (setup +0.2 ns, hold +0.05 ns) is missed by 0.04 ns of setup in func mode, 0.14 ns in scan
mode and 0.09 ns of hold. Detailed routing of ``route-15g`` was started at 16:38 and had not ended
when this record was written.

What failed or went unchecked
-----------------------------

- Global routing's target is +0.2 ns; ``route-15g`` reached +0.19 ns at the slow corner before
  the hold step. The target asks for the measured gap between global routes and extraction, which
  was 0.59 ns in ``route-14`` on the earlier RTL; the margin that would cover it was not reached.
- None of these runs has been routed in detail, extracted or signed off, except as stated above.
- The runs shared the machine, so their run times are not the flow's.
