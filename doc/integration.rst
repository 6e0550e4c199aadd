Icefisher-ELR integration notes
===============================

Icefisher-ELR is a 2,250 x 2,894 um die with a seal ring and a ring of 56 pads, 29 for signals and
27 for supplies. On the board it needs a 1.2 V core supply, a 3.3 V I/O supply, a 133.3 MHz
oscillator, the ADC with its forwarded clock, an SPI master and a receiver for the 4-bit output
port. We give here what the board and the tester must provide. Ports, pad cells and the timing
required at the pins are in the Icefisher-ELR interface (sections Ports and Port timing), the
register map in its section Register map, and reset lengths and port states in reset in the
Icefisher-ELR specification, section Resets.

Supplies
--------

The core and the SRAMs run from VDD, the pad drivers and input buffers from IOVDD. Sign-off times
the chip at three corners, which bound the supplies that the timing covers:

* slow: VDD 1.08 V, IOVDD 3.0 V, 125 C
* typical: VDD 1.20 V, IOVDD 3.3 V, 25 C
* fast: VDD 1.32 V, IOVDD 3.6 V, -40 C

.. list-table::
   :header-rows: 1

   * - Supply
     - Pad cell
     - Nominal
     - Pads
     - West
     - North
     - East
     - South
   * - VDD
     - sg13g2_IOPadVdd
     - 1.2 V, core
     - 8
     - 4
     - 3
     - 1
     - 0
   * - VSS
     - sg13g2_IOPadVss
     - 0 V, core
     - 8
     - 4
     - 2
     - 2
     - 0
   * - IOVDD
     - sg13g2_IOPadIOVdd
     - 3.3 V, I/O
     - 6
     - 2
     - 2
     - 1
     - 1
   * - IOVSS
     - sg13g2_IOPadIOVss
     - 0 V, I/O
     - 5
     - 2
     - 1
     - 1
     - 1

The four supply rails of the pad ring run through all pads, fillers and corner cells by abutment,
so the pads of one supply are joined on the die. The core grid is a ring on TopMetal1 and TopMetal2
that takes VDD and VSS from the west, north and east edges only. The south edge holds the ADC and
output port pads in the previous part's order, with one IOVDD and IOVSS pair between ``adc_d[11]``
and ``out_d[0]`` and no core supply.

The flow places the other three edges in this order (the south edge is listed in the interface,
section Pad list):

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads, in placed order
   * - west, south to north
     - VDD, VSS, IOVDD, VDD, VSS, IOVSS, VDD, VSS, IOVDD, VDD, VSS, IOVSS
   * - north, west to east
     - VDD, IOVDD, VSS, tst_mode, tst_scan_en, VDD, sys_clk (at the middle of the die), sys_rst_n,
       VSS, IOVSS, VDD, IOVDD
   * - east, south to north
     - sts_pps, sts_irq, sts_lock, IOVDD, VSS, VDD, VSS, IOVSS, spi_miso, spi_mosi, spi_cs_n,
       spi_sclk

The pads stage prints the same order with instance names in its log
(``build/flow/logs/1_2_pads.log``), and the LEF abstract gives the bond pad positions.

Sign-off of ``route-28b`` reports 75.1 mW for the chip in func mode at the typical corner, with the
switching activity of the functional workload, and a static IR drop within 2.5% per rail. An MBIST
run switches all ten macros at 133 MHz at once. The IR check does not see that case, so the core supply and its decoupling should be sized
for it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Edges used
     - Modes
   * - ``sys_clk``
     - ``sys_clk``
     - 133.3 MHz (7.5 ns)
     - rising
     - func, mbist
   * - ``adc_clk``
     - ``adc_clk``
     - 4 MHz (250 ns)
     - both, NS taken on the rising edge and EW on the falling edge
     - func, mbist
   * - ``spi_sclk``
     - ``spi_sclk``
     - up to 10 MHz (100 ns)
     - MOSI sampled on the rising edge, MISO launched on the falling edge
     - func, mbist
   * - ``out_clk``
     - none, ``sys_clk`` / 4
     - 33.3 MHz (30 ns)
     - falling edge launches ``out_d``
     - func, mbist
   * - ``out_stb``
     - ``out_stb``
     - 33.3 MHz (30 ns)
     - rising edge is the receiver's sampling edge
     - func, mbist
   * - ``scan_clk``
     - ``sys_clk``
     - 25 MHz (40 ns)
     - both, since falling-edge flops lead each chain
     - scan

* ``sys_clk``, ``adc_clk`` and ``spi_sclk`` are asynchronous to each other. The board need not
  relate their frequencies or phases. The crossings are bounded by one ``sys_clk`` period in the
  constraints (specification, section Clocks).
* Every clock is defined with the default waveform, a 50% duty cycle. The only allowance for
  source jitter is the clock uncertainty of 0.2 ns for setup and 0.05 ns for hold, applied to all
  clocks. The constraints carry no separate jitter or board clock latency.
* The ADC budget is written from the launching edge (input delay 30 ns minimum and 95 ns maximum,
  from both edges), which takes a 125 ns half period of ``adc_clk``.
* The SPI budget also takes a 50 ns half period at 10 MHz: MOSI and ``spi_cs_n`` may change up to
  10 ns after a falling SCLK edge, and MISO must be valid 10 ns before the host samples it on the
  next rising edge. A slower SCLK only adds margin. SCLK idles low (mode 0).
* ``sys_clk`` is used on its rising edge only in func and mbist, and ``out_clk`` comes from a
  divider register, so it has a 50% duty cycle whatever the oscillator's. The duty cycle of the
  clock on the ``sys_clk`` pin matters in scan, where the falling edge clocks the chain heads.
* ``out_stb`` is ``out_clk`` forwarded through its pad. It runs whenever ``sys_clk`` runs and the
  chip is out of reset, is low in reset, and carries ``scan_clk`` in scan mode. ``out_d`` changes
  on its falling edge, so the data is centred on the rising edge with 15 ns either side.

Reset
-----

* ``sys_rst_n`` is active low. It asserts asynchronously in the ``sys_clk`` and ``adc_clk``
  domains and is released through one two-flop synchronizer per domain (``u_sys_reset_sync`` and
  ``u_adc_reset_sync`` in ``clocks_resets``). The ``sys_clk`` domain leaves reset on the second
  rising ``sys_clk`` edge after ``sys_rst_n`` rises, and the ``adc_clk`` domain on the second
  rising ``adc_clk`` edge. ADC samples are ignored until then.
* Hold ``sys_rst_n`` low for at least 1 us, with ``sys_clk`` and ``adc_clk`` running, after both
  supplies are up. Release it with ``spi_cs_n`` high.
* The pad path into the synchronizers is constrained to 7.5 ns with no hold check, so
  ``sys_rst_n`` may be released at any time relative to either clock.
* The SPI frame logic has no synchronizer. It is held in reset while ``spi_cs_n`` is high and leaves
  it when ``spi_cs_n`` falls, so ``spi_cs_n`` must fall at least half an SCLK period before the
  first rising edge and stay high for at least 100 ns between frames. A frame may start in the first
  ``sys_clk`` cycle after the release, which the bench covers with a write and with a read.
* ``tst_mode`` and ``tst_scan_en`` must be held at 0 on the board. The ``sg13g2_IOPadIn`` cell has
  no pull resistor, so they must not be left open.
* In scan mode the synchronizers are bypassed and ``sys_rst_n`` drives all resets directly,
  including that of the SPI frame logic.

Entering and leaving MBIST
--------------------------

MBIST runs on ``sys_clk``, timed at 133.3 MHz, and is controlled over SPI with ``sys_rst_n``
released and ``tst_mode`` = ``tst_scan_en`` = 0. A write frame is a 16-bit header (bit 15 = 0,
address in bits 7:0) and 32 data bits, and a read frame has bit 15 = 1, 8 dummy cycles and 32 data
bits on MISO (interface, section SPI frames).

#. To be told by interrupt, write 0x00000008 to ``IRQ_ENABLE`` (0x06), which enables
   ``MBIST_DONE``.
#. Write 0x00000001 to ``MBIST_CTRL`` (0x03). The run starts when the frame's 48th rising SCLK edge
   has passed the handshake into ``sys_clk``. Entry is sequenced on the chip: new windows stop,
   open and queued groups are abandoned without records, the stack and engine drain, and the
   collars switch to the BIST ports between idle cycles.
#. Poll ``STATUS`` (0x02), or wait for ``sts_irq``. ``MBIST_BUSY`` (bit 0) reads 1 during entry,
   March and exit, and ``RX_ACTIVE`` (bit 4) reads 0. The run ends with ``MBIST_BUSY`` = 0 and
   ``MBIST_DONE`` (bit 1) = 1, at most 4,000 ``sys_clk`` cycles (30 us) after the START frame.
   The bench measures 2,584 cycles.
#. Read ``STATUS.MBIST_PASS`` (bit 2) and ``MBIST_FAIL`` (0x04). A set bit of ``MBIST_FAIL`` names
   a failing macro: bits 7:0 are ``bank0`` to ``bank7``, bit 8 ``wmem`` and bit 9 ``tmem``. The
   bits are sticky for the run and cleared by the next START. After a clean run ``STATUS`` bits
   2:0 read 110 and ``MBIST_FAIL`` reads 0.
#. Clear the interrupt by writing 0x00000008 to ``IRQ_STATUS`` (0x05).

Leaving MBIST needs no host action. The chip runs the entry steps in reverse and releases the
receive path. Each station then resumes at a later group from defaults, so its first record after
the run is not locked. ``MBIST_DONE`` and ``MBIST_PASS`` keep their values until the next START.
SPI accesses are served during a run, and a START written while ``MBIST_BUSY`` is 1 is ignored.

To check the compare path of one collar, write ``MBIST_CTRL`` with START, INJECT (bit 1) and
``MBIST_SEL`` = k in bits 7:4, for example 0x00000053 for ``bank5``. The run must then report
exactly bit k of ``MBIST_FAIL`` and ``MBIST_PASS`` = 0. INJECT and ``MBIST_SEL`` stay as written,
so the next clean run is started with 0x00000001 again. The bench runs this for each macro, with
results in the run record MBIST.

Entering and leaving scan
-------------------------

Scan mode is set by the pins alone. Scan flops replace all flops of the core, and the flow
stitches them into four chains from ``adc_d[3:0]`` to ``out_d[3:0]``. The SRAM macros are not on
the chains, since MBIST covers them.

.. list-table::
   :header-rows: 1

   * - Pin
     - In scan mode
   * - ``tst_mode``
     - 1 for the whole session, which puts all flops on the ``sys_clk`` pin through the test
       clock muxes and bypasses the reset synchronizers
   * - ``tst_scan_en``
     - 1 to shift, 0 to capture. It also holds the clock gates open during shift
   * - ``sys_clk``
     - ``scan_clk``, 40 ns, 50% duty cycle
   * - ``adc_d[3:0]``
     - scan in of chains 0 to 3
   * - ``out_d[3:0]``
     - scan out of chains 0 to 3
   * - ``adc_clk``, ``spi_sclk``
     - held at 0
   * - ``sys_rst_n``
     - held at 1 during shift, because it drives the flop resets directly
   * - ``spi_cs_n``
     - held at 1 during shift, which keeps ``spi_miso`` at high impedance
   * - ``out_stb``
     - carries ``scan_clk``

Switch ``tst_mode`` only while ``sys_clk``, ``adc_clk`` and ``spi_sclk`` are stopped low, because
the test clock muxes are plain ``sg13g2_mux2_2`` cells and pass a glitch when switched under a
running clock. Then set ``tst_scan_en`` and run ``scan_clk`` on the ``sys_clk`` pin. To leave scan
mode, stop the clock, set both test pins to 0 and reset the chip with ``sys_rst_n`` as after
power-up, because the state after scan is whatever the last pattern left.

The scan constraints time the tester's inputs (``adc_d``, ``spi_cs_n``, ``spi_mosi``,
``sys_rst_n`` and ``tst_scan_en``) from 5 ns to 12 ns after the rising ``scan_clk`` edge, and strobe
the outputs 10 ns before the next rising edge, into 10 pF each.

The chains of ``route-4`` and of each ECO round up to ``route-10`` (the ECO rounds add no flop), from the flow's chain list
``build/flow/reports/scan_chains.json`` (which also gives the flop order of each chain for pattern
generation):

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Flops
     - Lockup latches
   * - 0
     - ``adc_d[0]``
     - ``out_d[0]``
     - 2,447
     - 3
   * - 1
     - ``adc_d[1]``
     - ``out_d[1]``
     - 2,450
     - 5
   * - 2
     - ``adc_d[2]``
     - ``out_d[2]``
     - 2,451
     - 1
   * - 3
     - ``adc_d[3]``
     - ``out_d[3]``
     - 2,450
     - 1

That is 9,798 scan flops, and a full shift takes 2,451 cycles (98 us). Each chain starts with the
falling-edge flops of ``adc_if``, and lockup latches join the parts of a chain on different clock
branches. Each synchronizer's first stage shifts into its own second stage.

Note that the shift simulation (``make scan-sim``, and in ``make signoff`` on the final netlist)
drives the scan inputs 25 ns after the rising edge, after the falling edge where the chain heads
capture, and finds each bit at ``out_d`` one chain length of cycles later. A tester that drives
inside the timed window of 5 ns to 12 ns has the heads capture in the same cycle, so it should see
each bit one cycle earlier. That case has not been simulated.

Board loads
-----------

The constraints model each input as driven by an ``sg13g2_buf_4``. The outputs see these loads:

.. list-table::
   :header-rows: 1

   * - Output
     - Pad cell
     - Load
     - Check in func and mbist
   * - ``out_d[3:0]``
     - sg13g2_IOPadOut30mA
     - 10 pF
     - 8 ns setup and 2 ns hold against the rising edge of ``out_stb``
   * - ``out_stb``
     - sg13g2_IOPadOut30mA
     - 10 pF
     - forwarded clock, the reference of ``out_d``
   * - ``spi_miso``
     - sg13g2_IOPadTriOut16mA
     - 8 pF
     - valid 10 ns before the rising SCLK edge that follows its launch
   * - ``sts_pps``, ``sts_irq``, ``sts_lock``
     - sg13g2_IOPadOut16mA
     - 10 pF
     - settled 20 ns after the launching ``sys_clk`` edge (2.5 ns output delay at the third edge)

The statement of work gives 10 pF for the output port only (interface, section Port timing). The
constraints apply it to every output but MISO, which carries 8 pF, one SPI master input of up to
5 pF plus about 3 pF of board trace. No tri-state pad of the kit is characterised beyond 10 pF, and
the MISO pad's own net adds 0.25 pF. The output pads' Liberty max_capacitance is 2.1 to 2.6 pF,
below all board loads here, while their delay tables reach 30 pF (IOPadOut30mA), 15 pF
(IOPadOut16mA) and 10 pF (IOPadTriOut16mA). A board that loads a pin beyond its figure
above is outside the timed case.

In ``signoff-2``, ``out_d`` had +4.27 ns setup and +13.65 ns hold against ``out_stb`` at the slow
corner, and +5.85 ns and +12.96 ns at the fast corner.

Views
-----

``make views`` writes the hand-off views of the final database to ``build/flow/views/``. None of
them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Use it for
   * - GDS, with seal ring and fill
     - tape-out, and the bond pad coordinates for the bonding diagram
   * - LEF abstract
     - die outline and bond pads, for package and board planning around the die
   * - Liberty, slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
     - timing of the chip as one cell, at its pins, in a board or module timing run
   * - Verilog netlist without supplies
     - gate-level simulation, and pattern generation together with the chain list
   * - Verilog netlist with supplies
     - LVS against the GDS and simulation with supply pins
   * - SPEF, one per corner
     - repeating the chip's timing with its extracted wires, for example under other board loads
   * - SDC, one per mode (func, mbist, scan)
     - the constraints that go with the netlist and SPEF, with the tester timing in the scan SDC

Views built from a database that has not passed sign-off carry the open items below.

Not signed off
--------------

The views are written from ``route-28b``, the layout of the RTL on the main branch, signed off as
``signoff-11`` (release 1.6). It ends with SIGNOFF OPEN: every item passes but mutants, which stays
under a row in ``signoff/pending``. Setup, hold, recovery, removal, slew, capacitance, fanout, clock
pin slew and the scan-mode port skew pass in every mode and corner (setup +0.332 ns at the slow
corner, hold +0.025 ns at the fast one at worst), and DRC, LVS, antennas, IR drop and the die area
pass. The open item, with its figure from that run:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure in ``signoff-11``
   * - mutants
     - 25 of 30 caught (83%, bar 85%)

``runs/scan.rst`` gives the scan shift with the extracted delays of ``route-28b``, and
``runs/route-28.rst`` records how that layout was made.
