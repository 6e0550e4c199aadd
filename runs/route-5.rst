route-5: an ECO on the routed database of route-4
=================================================

``route-5`` is ``make eco`` with the flow of this record's commit, run with 14 threads on the
routed database of ``route-4`` (``build/flow11``, a copy of ``build/flow10``), followed by the
final stage and the GDS on its result. Its whole sign-off run is ``signoff-4``. It signed off
worse than ``route-4`` on setup, hold, recovery and slew, and better on the clock items and MISO,
so the final stage still reads the routing stage's database and release 1.0 stays on ``route-4``.

Stages
------

- ``9_1_eco`` (``flow/eco.tcl``), func mode, both corners, wires extracted as sign-off extracts
  them, nets changed by the stage estimated from placement:

  - the output port's clock below its inverter is built again, with one buf_8 beside each of
    its two register groups (the data registers by the pads, the nibble counter and acknowledge
    1.8 mm north), fed through repeaters at most 1 mm apart with three stages to each group;
  - three delay cells on the output clock mux's functional input keep about 2 ns of the old
    tree's latency in func mode;
  - each test clock mux takes ``scan_clk`` from the register-tree net whose arrival puts its
    registers nearest the free-running mean (ADC from ``cts_wire_net_5``, output port from
    ``clknet_0_core_sys_clk``, SPI from ``clknet_1_0_0_core_sys_clk``), with repeaters, and the
    tree buffers left without load are removed;
  - repair of slew, capacitance, setup (0.2 ns margin) and hold (0.1 ns margin), with paths from
    and to ``out_clk`` and ``out_stb`` left out, because with both corners loaded the divided clock
    takes the other corner's latency up to its divider.
- ``9_2_eco`` (``flow/eco_scan.tcl``): hold repair in scan mode.
- ``9_eco`` (``flow/eco_route.tcl``): the wires of all 71,906 signal nets removed, global routing
  from scratch, diodes on the global routes, detailed routing, two rounds of diodes after it.
- ``9_4_eco`` (``flow/eco_antenna.tcl``): one more round of diodes for the last net.

What the stages gave
--------------------

Flow figures, both corners loaded. Before routing, the nets that the ECO changed are estimated
from placement.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Notes
   * - route-4 extracted, after the clock changes
     - -1.53
     - -1.61
     - includes the output clock's two-corner figures
   * - after func repair
     - +0.14
     - +0.10
     - 104 design buffers, 602 hold buffers, 887 cells in all
   * - after scan-mode hold repair
     - +0.69 (scan)
     - +0.10 (scan)
     - MISO's scan-mode output +0.69 ns; 6 hold buffers
   * - routed again, extracted (final stage)
     - -1.85 (sys_clk), -1.70 (out_clk)
     - -1.74
     - 0 router violations, 0 antenna nets after ``9_4_eco``

Against route-4
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff-3`` (``route-4``)
     - ``signoff-4`` (``route-5``)
   * - setup, slow corner
     - -1.30 ns, 64 endpoints
     - -1.85 ns, 131 endpoints (``track.rate_q``)
   * - hold, slow / typical / fast
     - -0.50 / -0.42 / -0.41 ns
     - -0.64 / -0.48 / -0.40 ns
   * - recovery and removal
     - pass
     - recovery -0.16 ns (slow), removal -0.03 ns (fast)
   * - slew and capacitance, slow corner
     - 39 and 18 pins
     - 77 and 27 pins
   * - clock pin slew, typical corner
     - 965 ps on 22 pins
     - 261 ps on 15 pins (``scan_lockup_1_2``)
   * - scan-mode port skew, slow / typical
     - 4.44 / 2.85 ns
     - 1.98 / 1.32 ns (``out_port.step_q[3]``)
   * - ``spi_miso`` scan-mode output setup
     - -1.24 ns
     - -0.23 ns
   * - DRC, LVS, antennas, IR, power
     - pass, 72.1 mW
     - pass, 72.2 mW

Diagnosis
---------

- Routing every net again replaced the wires that the repair had measured. The func-mode setup
  that the repair left at +0.14 ns on route-4's wires came out at -1.85 ns on the new ones, and
  the hold buffers were placed for delays that no longer exist.
- The new test clock taps hang wires of 170 to 360 um, and a repeater or the mux's own pin, on
  nets near the root of the register tree. One of them loads only half of the tree
  (``clknet_1_0_0_core_sys_clk``), which moves that half against the other.
- The output port's north group still came 2 ns after the mean in scan mode (``step_q[3]`` at
  5.73 ns against 3.75 ns), where the tap, chosen on placement estimates of the new clock nets,
  was to bring the group's mean near the free-running registers.

The next round must route only the nets that it changes. That needs the nets on macro and pad
pins routed again as well, since their kept wires are read back as non-orthogonal segments
(``DRT-1010``), and a buffer right at each tapped driver.

Runs that did not become route-5
--------------------------------

- Without the delay cells, the paths from the FIFO to the nibble registers missed by 1.25 ns at
  the slow corner, timed with one corner loaded.
- The tree buffers that the taps left without load stopped detailed routing with ``DRT-0222``
  (a pin that no guide visits). They are removed now.
- Antenna repair stopped with a segmentation fault in its diode placement, on global routes and
  on detailed ones. It names a new diode by the count of diodes in the block, and that name was
  taken once the ECO had removed one diode. The routing stage's diodes are renamed first now.
- Global routing from scratch ended with 3 overflowed global cells at the column's east edge
  (``GRT-0116``). It runs with ``-allow_congestion``, and detailed routing cleared them.
- A second repair on ``route-5``'s own routes (8 threads), which kept the wires of unchanged
  nets:

  - incremental global routing stopped the repair with ``GRT-0703`` (no segment reaches a pin);
  - with placement estimates for the changed nets and whole global routing for fresh guides,
    detailed routing stopped with ``DRT-1010`` on nets of pad pins (``core_out_d[0]``) and of
    macro pins;
  - with those nets' wires removed too (4,071 nets in all), the first pass of detailed routing
    stood at 581,031 violations at 80% after 10 minutes and was stopped. Before routing, the repair
    had taken setup from -1.85 to +0.09 ns and hold from -0.64 to +0.10 ns on ``route-5``'s
    extracted wires, with 929 new cells, most of them hold buffers (44 were for slew and
    capacitance, 12 for setup). The script was not kept.
- A probe on ``route-5``'s database (8 threads), with fill cells removed and only the 2,971 nets
  on pad and macro pins stripped of their wires, kept the guides stored with the database: the
  first pass of detailed routing read the other wires back without ``DRT-1010`` and ended at
  565 violations, as a first pass does.
- The same repair once more (14 threads), with the 618,247 stored guides of the 69,982 kept nets
  put back after whole global routing, so that only the 5,040 changed, pad and macro nets had new
  guides: the first pass of detailed routing ended at 760,736 violations and the run was stopped.
  The stored guides therefore do not help; what the two failed runs share with each other and not
  with the probe is the repair's 929 new cells, legalized under kept wires. The next round must
  also remove the wires of every net that crosses a new or moved cell.

signoff-4
---------

``make signoff THREADS=10`` on ``route-5``'s final database and GDS, flow of this record's commit
with the final stage reading ``9_4_eco``. SIGNOFF OPEN, with the same open checks as ``signoff-3``:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  lvs          26 of 26 items passed
   PASS  antenna      1 of 1 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  crossings    13 of 13 items passed
   OPEN  electrical   16 of 28 items passed
   OPEN  slack        47 of 63 items passed
   OPEN  clocks       28 of 33 items passed
   OPEN  routing      5 of 6 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN icefisher (not signed off): 24 passed; open: mutants, routing, slack, clocks, electrical

The own scripts all passed on it: chains of 2,447 to 2,451 flops, the zero-delay shift, the
four-state reset run, SRAM slack (worst functional input 1.872 ns, worst read-data register
2.238 ns), utilization 61.95% final, current density 46.2% of the LEF limit at most, and the MBIST
record on its netlist.

Its ``--record`` figures went to ``runs/signoff.csv`` and were put back to ``signoff-3``'s, since
the release stays on ``route-4``.
