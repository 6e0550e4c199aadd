Channel fences and route-2
==========================

In ``route-1`` the nets of ``u_stack`` crossed banks 0 and 1 upright, where Metal2 to Metal4 are
blocked, so global routing kept 498 overflowed cells and detailed routing left 721 shorts there.
The incremental placement of the old channel cleanup had done nothing: its log says
``[INFO GPL-0156] Identified all instances as placed. Skipping incremental mode``. The channels
therefore still held the other logic that the first placement had put there.

Counting the nets of the ``route-1`` placement that have pins in more than one channel gave 1,138.
Most of them were ``u_stack`` cells that serve one bank but sat in a neighbour's channel, broadcast
nets with loads in many channels, and scan connections. A Hilbert-curve stitch crosses the column
wherever the curve does.

Fix
---

- **Groups (``flow/fences.py``).** A new step groups each bank's logic. The group starts from the
  slice, then takes every ``u_stack`` cell whose narrow nets (16 pins or fewer, no clocks or
  supplies) reach that one bank's group alone, for four rounds. That gives 1,483 to 1,822 cells a
  bank, 31 to 37% of its channel.
- **Placement.** The placer is not given the groups:
  - Exclusive fence regions made global placement diverge (``GPL-0305``). So did holding the
    groups with the channels blocked, where the overflow stayed at 0.16.
  - The chip is therefore placed whole. Cells that timing-driven placement added and that reach
    only one channel's group join it.
  - Group cells are then moved into their channel. Every other cell in a channel or over a bank
    macro moves east of the column by a sixth of its depth.
  - Each bank channel then becomes an exclusive fence for every later legalization. Cells that
    repair drops over a bank macro join the nearest channel.
- **tmem channel.** This channel is not fenced. With it fenced, ``track`` and ``out_port`` were
  pushed into the strip between the column and ``wmem``. A quick global route of the untimed
  placement then overflowed on 3,187 cells there. Fencing the bank channels only left no overflow.
- **Scan order.** Scan flops are ordered band by band. Each band is a bank macro with its channel
  below it. The order runs west along the lower half of the band and back east along the upper
  half, so a chain enters and leaves each channel at its mouth.
- **Clock tree.** A clock net with more than 8 loads (the SPI root buffer had 16) is split behind
  buffers of its own. The branch balance now estimates parasitics before each measurement. The
  output clock divider's own clock pin stays within 0.9 ns of the register mean, because in scan
  mode it is one more port register.
- **Global routing.**
  - The adjustments on Metal3 and Metal5 drop from 0.5 and 0.15 to 0.35 and 0.10. With the old
    figures the fenced placement overflowed on 210 cells in front of the channel mouths, 196 of
    them horizontal.
  - Repair runs on the global routes (design, then setup and hold), each followed by incremental
    routing.
  - Antenna diodes go in there.
  - The 291 nets that run round the west end of a macro are kept out of the design repair. Their
    buffers would land where the legalizer cannot reach (34 failed once). Closing that gap to
    signal wires instead left 77 extra routing iterations without a clean result.

The quick routing checks (``grt-q1``, ``grt-q2``) used an untimed placement without the clock
tree, legalized with the fences and routed globally with the old adjustments, in
``build/flow4``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global routing overflow
   * - ``route-1``
     - channel cleanup (no effect)
     - 498
   * - ``grt-q1``
     - nine channels fenced, untimed, no tree
     - 3,187 (tmem channel mouth)
   * - ``grt-q2``
     - eight bank channels fenced, untimed, no tree
     - 0
   * - ``route-2`` first try
     - timing driven, tree and repair, 0.5 on Metal3
     - 210 (channel mouths)
   * - ``route-2``
     - 0.35 on Metal3, 0.10 on Metal5
     - 0

route-2
-------

``route-2`` was built with ``make`` into ``build/flow6`` at 8 to 10 threads, from the synthesis
that keeps register arrays and state encodings. Its stages up to the clock tree ran before the
fence step learned to take in cells beside a macro in the west I/O gap. They were not rerun, since
those stages had legalized without a failure. Global routing and every later stage ran with the
committed scripts.

.. code-block:: text

   CHANNEL 729 new cells joined the group of their channel
   CHANNEL 1359 other cells moved east of the column
   FENCES 0 group cells outside their channel, 0 other cells inside a channel
   max displacement           88.6 u          (legalization after placement repair)
   SKEW macro offsets 0.751 to 0.992 ns
   CLOCK FANOUT clknet_0_u_core.spi_sclk_muxed: 16 loads split behind 2 buffers
   Total          3159771        741413           23.46%             0 /  0 /  0
   WEST GAP 291 nets routed through the gap are kept out of the design repair

The placed slack fell from +0.17 ns (``place-4``) to -1.15 ns. The worst path runs from
``u_stack.recent_bank_q`` through the bank-blocking logic to ``u_steer.in_flight_q``, on weak
gates that drive long wires out of a channel (1.47 ns slew on a ``nand3_1``). After the tree and its
repair the flow's own report read -0.66 ns setup and +0.05 ns hold.

Global routing ended with no overflow. Repair on the global routes took setup from -3.56 ns to
-2.52 ns (``u_stack.reads_in_flight_q``). Hold repair there was dropped: its 1,427 endpoints,
mostly output clock captures that only a two-corner session sees, crowded the incremental routing
into ``GRT-0232``. The stage inserted 340 antenna diodes and more in later rounds, and ended at
-4.59 ns setup by its own estimate. In this run the last legalization after the fences were put
back moved cells by up to 47.5 um (1,031 um in all) with no incremental routing after it, so some
pins lay off their guides. The committed stage now reroutes those nets incrementally.

Detailed routing reached 0 violations in its third iteration, and 0 again after the antenna
rounds, with no antenna violation left (37 minutes at 10 threads). The GDS was streamed with the
new fill.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   worst slack max -0.75      (final stage, placement-estimated wires, both corners loaded)
   worst slack min -1.29
   Design area 2108065 um^2 61% utilization.

The worst setup paths run from ``u_steer`` through the bank-blocking logic of ``u_stack``
(``recent_bank_q``, ``rd_ack``) to ``reads_in_flight_q`` and ``in_flight_q``. Weak gates drive wires
that leave a channel (0.26 pF on a ``nand3_1``, 3.6 ns slew), and the gated ``u_steer`` and
``u_mbist_ctrl`` branches arrive 1.6 to 2.7 ns after the free-running registers on the global
routes, although the branch balance measured them within 0.55 ns on placement estimates.

The whole sign-off run and the own scripts of ``make signoff`` on ``route-2`` are recorded in
``signoff-2.rst``. That record also shows that the ``u_stack`` grouping did not leave the shared
control logic outside the channels.
