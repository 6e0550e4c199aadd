Design review record
====================

The plan was reviewed twice by reading it against the statement of work, working concrete cases
through it. Each finding below has its failing case, its severity, the fix in the specification (or
the reason for none) and the bench run or flow run that covers it. Bench runs are named by their
``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An SPI reset synchronizer clocked by SCLK releases only during the first frame after
       ``sys_rst_n``, so that frame loses its first bits; a request toggle reset by ``spi_cs_n``
       sends a phantom request at every frame end
     - serious
     - no synchronizer in the spi_sclk domain; frame logic in reset while ``spi_cs_n`` is high;
       four-phase level handshake whose held command and data no frame reset clears
     - ``spi``: a write and a read in the first frame after ``sys_rst_n``, back-to-back frames at
       10 MHz with no duplicate access
   * - 2
     - ``A_BIST_EN`` switched with traffic in flight; the macro allows no access in the cycle
       before or after the change, and the receive path would run on March data
     - serious
     - ``mbist_ctrl`` sequences entry and exit with idle cycles; read-data registers and gates
       forced on in MBIST; no records; one gated clock net for ``A_CLK`` and ``A_BIST_CLK``
     - ``mbist_traffic``: MBIST entered with every bank busy, all macros pass, stacking resumes
   * - 3
     - No SRAM word has a defined start value after power-up, MBIST or an abandoned group
     - serious
     - the first window of a group writes the sample; per-station valid bits with defaults held
       in registers
     - ``mbist_traffic`` (MBIST then groups and passes against the model), gate simulation from
       all-ones memories (sign-off gatesim), the four-state reset simulation
   * - 4
     - Read-and-clear costs two bank cycles per point, so the pass goal fails at 5 or 6 multipliers
     - serious
     - the engine only reads; the pass figure is the start-to-start interval of back-to-back passes
     - ``workload``: ``FIGURE station_pass_cycles`` over eight passes queued back to back; more
       than eight cannot be queued at once, because their windows would all be open together
   * - 5
     - The engine's read races the next group of the same station while it waits in the queue
     - serious
     - ``sched`` opens no window for a station that is queued or in its pass, and counts the
       skipped group
     - ``queue_race``
   * - 6
     - Shift paths are timed in func and mbist, and a synchronizer's first stage can feed another
       flop's scan input
     - serious
     - ``tst_scan_en`` held at 0 in func and mbist by case analysis; a synchronizer's first stage
       shifts into its own second stage
     - sign-off early run on ``place-4`` (lock, sdc, constrained, exceptions pass in all three
       modes), with the scan-in pins reaching ``adc_clk`` flops first and the shift crossings
       bounded; chain order in the scan flow; ``signoff-1`` and ``signoff-2``: crossings 13 of 13
       and constrained 26 of 26 on the routed databases of ``route-1`` and ``route-2``
   * - 7
     - SRAM input hold at the slow corner needs about 0.8 ns on some 2,000 pins
     - serious
     - macro clock pins about 1 ns ahead of their channel registers, built after the tree
     - ``cts-1``: worst SRAM input hold +0.11 ns (slow) and +0.05 ns (fast) with the macro clock
       pins about 1 ns ahead of their registers; ``signoff-2`` on ``route-2``: functional SRAM
       pins +0.139 ns (slow) and +0.058 ns (fast), BIST data pins -1.335 ns (slow) and -0.917 ns
       (fast) at bank 6, which is open
   * - 8
     - Output port launched from sys_clk sees 7.5 ns against an 8 ns setup
     - minor
     - boundary registers on the divided ``out_clk``, launching on its falling edge
     - ``cts-1``: ``out_d`` against ``out_stb`` +3.88 ns setup at the slow corner with one corner
       loaded; ``signoff-2`` on ``route-2``: ``out_d`` against ``out_stb`` +4.27 ns setup and
       +13.65 ns hold at the slow corner, +5.85 ns and +12.96 ns at the fast corner
   * - 9
     - Pulse spacing alone cannot make a short test group
     - minor
     - a pulses-per-group register; the shortest group is one window
     - every model case uses short groups; bench time within 40 s
   * - 10
     - A ninth overlapping window was undefined
     - minor
     - not stacked, group invalid, counted, interrupt
     - ``overlap9``
   * - 11
     - A receive-path reset cut a record on the port
     - minor
     - ``out_port`` finishes the record in flight
     - ``resets``: ``RX_RESET`` during a record
   * - 12
     - At 2.5 ppm a pulse leaves a fixed window in about a minute
     - minor
     - ``track`` moves the window offset by whole samples through the shadow
     - ``drift``
   * - 13
     - The read-path margin, die height and column height were misstated
     - minor
     - corrected in the specification (1.44 ns, column at least 1,580 um)
     - floorplan log and the floorplan check
   * - 14
     - ``steer`` may take 10,000 cells or more with four multipliers
     - minor
     - none in the plan; the multiplier count follows the first synthesis
     - first synthesis cell count by unit
   * - 15
     - MBIST current is not in the sign-off IR check
     - minor
     - an own estimate of the drop during MBIST in the specification
     - not yet run: needs the power grid and the routed database
   * - 16
     - The cell limit of 60,000 looks loose
     - minor
     - none: it is a ceiling at twice the estimate; the planned size is held by the project's count
     - first synthesis cell count

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A configuration write clears the valid bit at once, so the pass of the old group starts
       from defaults and the first group of the new configuration keeps the old weights
     - serious
     - the host-written flag travels with the group that starts at the next boundary
       (``cfg_new``); valid bits are not touched at the write; offset moves by ``track`` set no flag
     - ``cfg_midgroup``
   * - 2
     - A tracked offset crossing the GRI boundary swaps the phase code set, and the stack cancels
     - serious
     - the offset is defined modulo two GRIs; set A opens at the offset and set B one GRI later;
       moves wrap at 2*GRI
     - ``drift`` and the model's wrap test
   * - 3
     - The SPI request cannot fall after SCLK stops, so a reset repeats the last write, and a frame
       sent during reset is executed afterwards
     - serious
     - the request flop clears asynchronously on the registered acknowledge (not in test mode) or
       the sys_clk domain reset
     - ``resets``: a write frame then ``sys_rst_n``, checked for no repeated access; a frame during
       reset is not executed
   * - 4
     - MBIST between two pulses of a group leaves March data in that group's stack
     - serious
     - MBIST entry abandons every group in progress or queued; stations resume at a later group
     - ``mbist_traffic``
   * - 5
     - Unequal read-bus latency mixes the points of two back-to-back passes
     - serious
     - the first read of a pass waits until all read data of the previous pass has arrived
     - ``workload`` with stations of different banks queued back to back
   * - 6
     - A master's ninth window opens 1 ms before the ninth pulse
     - serious
     - a ninth-pulse spacing register with reset value 800 samples
     - ``ninth_pulse``

Floorplan and clock review
--------------------------

A placement blockage over the north-west corner above ``tmem`` and the channel clock sources
(``flow/gpl.tcl``, ``flow/cts.tcl``) were read by a reviewer who had not written them, against the
specification and the logs of the tree stage of ``route-3`` (the run without them). The findings
and what was done with each:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A clock gate moved to its channel's mouth is placed again by the tree builder at the centre
       of its sinks, 400 um deep in the channel, and its clock input then hangs unbuffered on the
       root tree there
     - serious
     - the gate is placed 15 um inside the channel's east end and held (FIRM) while the tree is
       built, and its place is printed after the tree
     - tree stage log of ``route-4``: every bank gate and the ``tmem`` gate at x = 1,119 um
   * - 2
     - The channel buffers take the free-running registers of a channel out of the balanced tree,
       and no later stage balances them again; hold on the read bus between channels, scan port
       skew and hold at the BIST pins depend on it
     - serious
     - the skew stage takes each channel buffer as a branch root, like a clock gate, and hangs it
       or buffers ahead of it until its registers are near the free-running mean
     - skew stage log (one line per channel buffer); sign-off hold and port skew
   * - 3
     - A gated net that clocks a macro could be split by a channel buffer, so that the registers
       at the macro's pins leave the macro's own branch and lose the clock offset
     - serious
     - a net that clocks a macro is never split
     - tree stage log: no channel buffer on a macro's gated net; the SRAM slack script
   * - 4
     - ``-balance_levels`` does not balance the channel trees against the east tree and can pad
       every leaf tree to the latest
     - minor
     - the option is not used
     - tree stage log
   * - 5
     - The blockage takes 0.16 mm2 and raises the density east of the column; the displaced
       ``track`` and ``out_port`` cells land near ``steer``
     - serious
     - the blockage is dropped: a trial run with it (density 0.62) read -4.42 ns setup after the
       tree against -1.88 ns without it, and its global routing had not removed overflow after 13
       extra iterations
     - ``route-4`` (without the blockage) at global routing: 0 overflow
   * - 6
     - ``wmem`` stands 19 um over the column's east end, so a blockage to the column's edge covers
       its seven west pins
     - minor
     - none needed, since the blockage is dropped
     - none
   * - 7
     - The specification does not describe the channel clock sources
     - minor
     - the specification's Clock tree section describes them
     - this record

Clock tree stage review
-----------------------

The clock edits that the ECO rounds had made on routed databases now run in a stage of their own
on placement estimates (``flow/cts_clock.tcl``), with single-corner repair after the tree and new
global routing settings. The stages from the tree to global routing were read by a reviewer who
had not written them, against the specification, the constraints and the logs of a trial run on the
current netlist. The findings and what was done with each:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The skew stage counted every input pin of a register on a clock net as a sink, so the scan
       data pin of the flop that the output clock divider shifts into entered the divider's mean
       arrival and the output port's registers were balanced about 1.8 ns late at the slow corner
     - serious
     - only pins that the Liberty view marks as register clocks count, in the skew stage and in
       the clock stage's register walk
     - skew stage log of the next run: the divider's branch with its 11 registers
   * - 2
     - Every repair left the paths from and to ``out_clk`` and ``out_stb`` out, so nothing
       repaired them before sign-off; the FIFO's read into the output data registers read
       -2.57 ns at the slow corner on the trial's global routes
     - serious
     - both-corner sessions leave only hold on those paths out; two steps after the tree repair
       setup and hold at the slow corner and hold at the fast one, each corner alone
       (``flow/corner_hold.tcl``). The ECO still leaves those paths out entirely, and sign-off is
       the only check of them after routing
     - stage timing of ``6_cts`` and ``7_grt`` at each corner; sign-off
   * - 3
     - MISO's scan-mode output budget read -0.035 ns after the test clock taps, and no stage
       repaired setup in scan mode
     - serious
     - the scan-mode hold step repairs setup too, with 0.1 ns in hand
     - stage timing in scan mode at the slow corner
   * - 4
     - The clock edits are measured on placement estimates and never again before sign-off:
       port skew, MISO, the test clock taps and clock pin slew can move with the routes
     - serious
     - partly: the ECO stage measures register clock pin slew on the extracted wires and buffers
       every pin over 0.18 ns at the slow corner, and the final stage reports the worst; port skew,
       MISO and the test clock taps are measured again only by sign-off's clock checks
     - sign-off (clocks, slack in scan mode)
   * - 5
     - The output clock rebuild stops (FLW 73) when more than eight output registers fall into
       one group, which a placement with the nibble counter by the pads would give
     - minor for this netlist
     - open; the stage stops rather than build a wrong tree
     - clock stage log
   * - 6
     - Scripts selected tree buffers by the builder's names (``clkbuf*``) and the divider by its
       synthesized name
     - minor
     - cells that the tree builder adds carry a property; the divider is found as the register
       that drives the RTL's output clock buffer
     - ``grep`` of the flow scripts for builder names
   * - 7
     - The clock pin slew thresholds (0.2 ns for buffers and leaves, 0.18 ns for pins at the slow
       corner) rest on two different ratios to the typical corner, and leaf buf_4 drivers are never
       sized
     - minor
     - open
     - sign-off clock pin slew
   * - 8
     - The clock stage's before and after slack lines include the output clock's misread paths
     - minor
     - open; the stage timing reports time each corner alone
     - stage timing reports
   * - 9
     - A ``CORNERS`` variable left in the environment would build a layout with one corner
     - minor
     - make passes no ``CORNERS`` to the layout stages; only the timing reports and the
       single-corner steps set it
     - ``flow/flow.mk``
   * - 10
     - The specification's clock tree section no longer matched the scripts
     - minor
     - the section describes the clock stage, the single-corner steps and the ECO
     - this record
