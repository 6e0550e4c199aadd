Scan shift on the final netlist
===============================

Every flop of the chip is a scan flop on one of four chains, stitched on the placed database. The record below shifts random data
through all four chains of the final netlist at 25 MHz, with no delays and with the delays of the
sign-off extraction at the slow and the fast corner. The method and the comparison with sign-off's
scan-mode hold misses below were worked out on ``route-2`` (``build/flow6/final.v``, judged by
``signoff-2``); the result block is that of ``route-28b`` (``build/flow/final.v``, judged by ``signoff-11``).

Chains
------

Lengths, heads and tails are those of ``route-28b``'s ``build/flow/reports/scan_chains.json``,
written at stitching; ``scripts/scan_chains.py`` traced the same four chains on its ``final.odb`` in
``make signoff`` (lengths 2,564 to 2,567, within 2%).

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Length
     - Falling-edge flops
     - Lockup latches
     - Head
     - Tail
   * - 0
     - ``adc_d[0]``
     - ``out_d[0]``
     - 2,564
     - 22
     - 2
     - ``u_adc_if.pair_ew_q[9]``
     - ``u_regs.constraint_flat[793]``
   * - 1
     - ``adc_d[1]``
     - ``out_d[1]``
     - 2,567
     - 35
     - 4
     - ``u_adc_if.pair_ns_q[7]``
     - ``u_stack.bus_data[256]``
   * - 2
     - ``adc_d[2]``
     - ``out_d[2]``
     - 2,567
     - 1
     - 0
     - ``u_adc_if.pair_ew_q[3]``
     - ``u_sched.decide_record[34]``
   * - 3
     - ``adc_d[3]``
     - ``out_d[3]``
     - 2,567
     - 9
     - 1
     - ``u_adc_if.pair_ns_q[3]``
     - ``u_wmem_slice.rdata[62]``

The 10,265 flops are 10,164 ``sg13g2_sdfrbp_1`` and 101 ``sg13g2_sdfrbp_2``; the seven lockup
latches are ``sg13g2_dllrq_1``.

Test-mode entry and shift
-------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Pins
     - Effect
   * - 1
     - ``tst_mode`` = 1
     - the test clock multiplexers put every flop on ``sys_clk``; the reset synchronizers and the
       SPI frame reset follow ``sys_rst_n``; ``out_d[3:0]`` carry the chain ends
   * - 2
     - ``sys_rst_n`` = 1, ``adc_clk`` = 0, ``spi_sclk`` = 0, ``spi_cs_n`` = 1
     - no flop in reset; the functional clock pins held still
   * - 3
     - ``tst_scan_en`` = 1
     - every flop takes ``SCD``, and every clock gate is held open
   * - 4
     - ``sys_clk`` at 40 ns (25 MHz)
     - one bit per chain per rising edge; the falling-edge flops at the heads take it on the falling
       edge before
   * - 5
     - ``adc_d[3:0]`` driven 25 ns after each rising edge, ``out_d[3:0]`` strobed 30 ns after it
     - scan data in after the falling edge; scan data out 10 ns before the next rising edge

The testbench (``tests/scan/scan_shift_tb.sv``) holds these levels from time 0, shifts twice the
longest chain (4,902 cycles) of xorshift data (seed 1) and compares each chain's output with the bit
shifted in its own length earlier, over one whole chain length. A chain passes with every bit
compared and none wrong.

How the runs are made
---------------------

``scripts/scan_shift.sh NETLIST CHAINS_JSON WORK [CORNER=SPEF ...]`` runs all of them:

- Zero delay: Verilator, with the kit's standard cells and pads from their Liberty functions, the
  clock gate's own model (``tests/scan/sg13g2_slgcp_1.sv``) and empty macros.
- One run per corner with delays: OpenSTA (``scripts/scan_sdf.tcl``) loads that corner's kit
  libraries alone, the netlist and sign-off's SPEF of the corner, and writes an SDF with
  ``write_sdf``. ``scripts/scan_delays.py`` builds the SDF's delays into a copy of the netlist, and
  Icarus 13 runs that copy with the kit's Verilog cell models. The slow corner takes the late
  values of the SDF, the fast corner the early ones. The fast corner's SRAM views are those at
  -55 C, the only fast ones in the kit; the macros are empty in this simulation in any case.

Icarus cannot take this SDF through ``$sdf_annotate`` in reasonable time:

- It reads a backslash-escaped dot in an SDF path as a hierarchy step, and the flat netlist's names
  carry the RTL hierarchy (``u_core.u_stack...``). With the names rewritten, it inserted wire
  (``INTERCONNECT``) delays at about 8,000 a minute, slowing down as it went, for 163,803 wires,
  and with the wires moved out of the SDF it had read less than a tenth of the cell delays after
  18 minutes.
- It cannot parse the macros' bus pins in an ``IOPATH`` and then drops the rest of the file.

So every delay becomes an inertial continuous assignment in the netlist copy. Each cell output is
driven from its cell through ``assign #(rise, fall)`` with the SDF's delay of that output, and each
load pin with a wire delay reads the net through a second one. A cell output with several arcs
takes the largest of them at the slow corner and the smallest at the fast corner. That is exact for
the cells on the shift and clock paths, which have one arc per output (flops from ``CLK``, buffers,
inverters, clock gates), except the lockup latches (``D`` and ``GATE_N``) and the test clock
multiplexers, whose select is held. Arcs from ``RESET_B`` are left out, since the reset is held
inactive. 74,849 cell outputs and 161,082 wire delays are built in; 2,712 wires to the macros' bus
pins are left out, since the macros are empty and no shift path reaches them. Icarus checks no
timing (``$setuphold`` is ignored), so a setup or hold violation shows only where the delays
reorder a clock edge and a data change at a flop, which is what a hold failure on a shift path does.

Results
-------

The block below was written by ``make scan-record THREADS=4`` on ``route-28b``, with the final
stage's SPEF of each corner, which is extracted and scaled as sign-off's:

.. code-block:: text

   SCAN_RECORD=runs/scan.rst THREADS=4 scripts/scan_shift.sh build/flow/final.v \
     build/flow/reports/scan_chains.json build/scan/record \
     slow_1p08V_125C=build/flow/final_slow.spef fast_1p32V_m40C=build/flow/final_fast.spef

On ``route-28b``, as on ``route-10``, ``route-9`` and ``route-8``, every chain shifts every bit at
the slow and at the fast corner; sign-off's scan mode has no hold miss (``signoff-11``: +0.025 ns at
the fast corner at worst; ``signoff-8``: +0.107 ns; ``signoff-7``: +0.065 ns; ``signoff-6``:
+0.03 ns). On ``route-7`` the
same run shifted every bit at the slow corner, and at the fast corner chain 3 came out as a chain
of 2,447 flops in place of 2,450, three of its shift paths racing their capture clock
(``signoff-5``: scan-mode hold -0.24 ns, 119 endpoints). On ``route-4`` (``signoff-3``, hold -0.50 ns at the slow corner at scan inputs of
``steer``) and ``route-2`` the same run failed at both corners; the analysis below is theirs.

.. BEGIN SCAN RESULT

Netlist ``build/flow/final.v``, 25 MHz, seed 1, written by ``scripts/scan_shift.sh``.

.. list-table::
   :header-rows: 1

   * - Run
     - Delays
     - Chain 0
     - Chain 1
     - Chain 2
     - Chain 3
     - Last out_d change after the edge
     - Result
   * - zero delay
     - none
     - 2,564 of 2,564 bits, 0 wrong
     - 2,567 of 2,567 bits, 0 wrong
     - 2,567 of 2,567 bits, 0 wrong
     - 2,567 of 2,567 bits, 0 wrong
     - 0.000 ns
     - pass
   * - slow_1p08V_125C
     - late values, 77,036 cell outputs, 167,423 wires
     - 2,564 of 2,564 bits, 0 wrong
     - 2,567 of 2,567 bits, 0 wrong
     - 2,567 of 2,567 bits, 0 wrong
     - 2,567 of 2,567 bits, 0 wrong
     - 8.812 ns
     - pass
   * - fast_1p32V_m40C
     - early values, 77,036 cell outputs, 167,423 wires
     - 2,564 of 2,564 bits, 0 wrong
     - 2,567 of 2,567 bits, 0 wrong
     - 2,567 of 2,567 bits, 0 wrong
     - 2,567 of 2,567 bits, 0 wrong
     - 3.710 ns
     - pass

.. END SCAN RESULT

On ``route-2`` and ``route-4``, with no delays every chain shifted every bit. With the sign-off
delays no corner passed: every chain failed at the slow corner, and chains 1 to 3 at the fast one. Where a chain still passes
the bits on in order, it does so as a shorter chain, because shift paths that race their capture
clock carry a bit through two flops in one cycle. The count of lost flops follows the hold
violations on scan data pins (``SCD``) that sign-off's own timing of the scan mode reports on
``route-2`` (``timing/scan/*/sta.tsv``), counted per chain from the flop lists of the chain report:

.. list-table::
   :header-rows: 1

   * - Chain
     - Slow: flops lost in the simulation
     - Slow: ``SCD`` hold violations, worst slack
     - Fast: flops lost in the simulation
     - Fast: ``SCD`` hold violations, worst slack
   * - 0
     - garbled (best fit 2 flops lost, 621 bits still wrong)
     - 16, -0.184 ns
     - none, passes
     - 16, -0.094 ns
   * - 1
     - 2
     - 8, -0.215 ns
     - garbled (best fit 8 lost, 932 wrong)
     - 18, -0.217 ns
   * - 2
     - 46
     - 49, -1.269 ns
     - 53
     - 57, -0.988 ns
   * - 3
     - garbled, or more than 64 lost
     - 100, -2.319 ns
     - garbled, or more than 64 lost
     - 105, -1.343 ns

A garbled chain most likely races on one edge of the data only at some of its links (a short rise
or fall delay), so no single length fits it. The effective length is searched from 64 flops below the chain length to 8 above, so
chain 3, with 100 violations in sign-off, may simply lie outside that window. The simulation checks
no hold time and sign-off adds 50 ps of hold uncertainty, which is why chain 0 at the fast corner
still shifts with 16 small violations.

The failures agree with sign-off, where hold in the scan mode is open (``signoff-2``, scan mode:
hold -2.32 ns at the slow corner on 560 endpoints, the worst ``u_wmem_slice.rdata[0]`` to
``u_track.prev_q[13]/SCD``, and a scan port skew of 2.04 ns). The
shift paths that cross between the bank channels and ``track`` and ``steer`` need hold repair in
scan mode before the chains shift at either corner. The scan outputs settle 9.07 ns (slow) and
3.65 ns (fast) after the ``sys_clk`` edge, well inside the 30 ns strobe.

A broken chain
--------------

To see the check fail, a copy of the final netlist had one flop of chain 2 cut out: the ``SCD`` of
``u_regs.constraint_flat[607]`` was tied to the net that feeds ``u_regs.constraint_flat[733]``
instead of that flop's output. The zero-delay run of the same script fails:

.. code-block:: text

   zero delay: chain 2 cycle 2451: out_d = 0, expected 1
   zero delay: chain 0: length 2447, 2447 bits compared, 0 mismatches
   zero delay: chain 1: length 2450, 2450 bits compared, 0 mismatches
   zero delay: chain 2: length 2451, 2451 bits compared, 1221 mismatches
   zero delay: SCAN SHIFT FAIL

``tests/scan/chains_broken.v`` keeps the same fault on a small four-chain netlist
(``tests/scan/chains_good.v`` is its good twin, ``tests/scan/chains.json`` their lengths) for the
script tests.

Not checked
-----------

- Only shifting is simulated: no capture cycle with ``tst_scan_en`` = 0 and no pattern from an ATPG
  tool.
- The testbench drives scan data 25 ns after the rising edge, not in the 5 to 12 ns window that the
  tester constraints allow, and only seed 1 is run.
- The typical corner is not simulated, and Icarus checks no setup or hold time.
- The per-chain comparison with sign-off's hold misses is that of ``route-2``; it was not repeated
  for ``route-4``, whose result block failed at both corners in the same way, nor for ``route-7``,
  whose chain 3 failed at the fast corner.
