Icefisher-ELR interface
=======================

This document gives what is seen at the chip's pins and registers: ports and pads, the SPI frame,
the register map, the TOA record and the output port, MBIST control, and the outcome wherever two
requests can meet on one address or resource. The function behind it is in the Icefisher-ELR
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Pad cell
     - Function
   * - ``adc_clk``
     - in
     - sg13g2_IOPadIn
     - ADC forwarded clock, 4 MHz, DDR
   * - ``adc_d[11:0]``
     - in
     - sg13g2_IOPadIn
     - ADC data, two's complement; NS valid around the rising edge, EW around the falling edge.
       A pair is the NS word of a rising edge and the EW word of the falling edge after it.
       ``adc_d[3:0]`` are the scan inputs while ``tst_mode`` = 1
   * - ``out_d[3:0]``
     - out
     - sg13g2_IOPadOut30mA
     - TOA record nibbles; the scan outputs while ``tst_mode`` = 1
   * - ``out_stb``
     - out
     - sg13g2_IOPadOut30mA
     - forwarded strobe, 33.3 MHz
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - sg13g2_IOPadIn
     - SPI mode 0 slave, up to 10 MHz
   * - ``spi_miso``
     - out
     - sg13g2_IOPadTriOut16mA
     - driven only while ``spi_cs_n`` is low
   * - ``sys_clk``
     - in
     - sg13g2_IOPadIn
     - 133.3 MHz core clock from the oscillator; scan clock in scan mode
   * - ``sys_rst_n``
     - in
     - sg13g2_IOPadIn
     - chip reset, active low, asynchronous assertion
   * - ``sts_pps``
     - out
     - sg13g2_IOPadOut16mA
     - one pulse per ``PPS_PERIOD`` + 1 cycles, high for the first 2^20 cycles
   * - ``sts_irq``
     - out
     - sg13g2_IOPadOut16mA
     - interrupt, high while any enabled ``IRQ_STATUS`` bit is set
   * - ``sts_lock``
     - out
     - sg13g2_IOPadOut16mA
     - every station in ``LOCK_MASK`` locked
   * - ``tst_mode``
     - in
     - sg13g2_IOPadIn
     - scan mode; 0 in application
   * - ``tst_scan_en``
     - in
     - sg13g2_IOPadIn
     - scan shift enable; 0 in application and MBIST

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Requirement at the pins
   * - ADC
     - data valid from 30 ns before to 30 ns after each ``adc_clk`` edge
   * - output port
     - ``out_d`` launched on the falling edge of the internal 30 ns clock, ``out_stb`` rising at
       its rising edge; the board receiver needs 8 ns setup and 2 ns hold at 10 pF
   * - SPI
     - mode 0; MOSI sampled on the SCLK rising edge and allowed to change up to 10 ns after the
       falling edge; ``spi_cs_n`` falls at least half a period before the first rising edge; MISO
       valid 40 ns after SCLK falls
   * - status
     - ``sts_*`` are registered on sys_clk and change within 20 ns of a sys_clk edge; the board
       treats them as asynchronous

Pad list
~~~~~~~~

The south edge keeps the previous part's order. Core supply enters from the west, north and east.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads, in order (south and north west to east, east and west south to north)
   * - south (20)
     - adc_d[0], adc_d[1], adc_d[2], adc_d[3], adc_d[4], adc_d[5], adc_clk, adc_d[6], adc_d[7],
       adc_d[8], adc_d[9], adc_d[10], adc_d[11], IOVDD, IOVSS, out_d[0], out_d[1], out_stb, out_d[2],
       out_d[3]
   * - west (12)
     - VDD, VSS, IOVDD, VDD, VSS, IOVSS, VDD, VSS, IOVDD, VDD, VSS, IOVSS
   * - north (12)
     - VDD, IOVDD, VSS, tst_mode, tst_scan_en, VDD, sys_clk (middle), sys_rst_n, VSS, IOVSS, VDD,
       IOVDD
   * - east (12)
     - sts_pps, sts_irq, sts_lock, IOVDD, VSS, VDD, VSS, IOVSS, spi_miso, spi_mosi, spi_cs_n,
       spi_sclk

The pad table with each bond pad's centre, function, drive, supply domain and board load is
generated from the routed database (Icefisher-ELR pad table), together with the pinout picture.

SPI frames
----------

Mode 0: MOSI is sampled on SCLK rising edges and MISO changes after falling edges, most significant
bit first. The header is 16 bits: bit 15 is 1 for a read and 0 for a write, bits 14:8 are ignored and
bits 7:0 are the register address.

.. list-table::
   :header-rows: 1

   * - Frame
     - SCLK cycles
     - Content
   * - write
     - 48
     - header, then 32 data bits; the write is requested at the 48th rising edge
   * - read
     - 56
     - header, 8 dummy cycles, then 32 data bits on MISO; the first data bit is on MISO after the
       falling edge that follows the 24th rising edge; the read is requested at the 16th rising edge

A write frame that ends before its last bit does nothing. A read frame that ends after the 16th
rising edge has made its read, which has no side effect. SCLK cycles after a frame's last bit are
ignored until ``spi_cs_n`` rises. Frames may follow each other with ``spi_cs_n``
high for one SCLK period.

Register map
------------

All registers are 32 bits. Unused bits read 0, writes to read-only registers are ignored, and an
address that is not listed reads 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x00
     - ``ID``
     - RO
     - 0x1CEF0001
   * - 0x01
     - ``CTRL``
     - RW
     - [0] RX_ENABLE (0), [1] RX_RESET (0), [7:4] STACK_SHIFT (3), [11:8] MU_SHIFT (6),
       [22:16] TRACK_POINT (12)
   * - 0x02
     - ``STATUS``
     - RO
     - [0] MBIST_BUSY, [1] MBIST_DONE, [2] MBIST_PASS, [3] LOCK, [4] RX_ACTIVE (RX_ENABLE set and
       the receive path neither in reset nor held by MBIST), [31:16] STATION_VALID
   * - 0x03
     - ``MBIST_CTRL``
     - RW
     - [0] START (reads 0), [1] INJECT (0), [7:4] MBIST_SEL (0)
   * - 0x04
     - ``MBIST_FAIL``
     - RO
     - [7:0] bank0 to bank7, [8] wmem, [9] tmem
   * - 0x05
     - ``IRQ_STATUS``
     - W1C
     - [0] OVERFLOW, [1] SKIP, [2] RECORD_DROP, [3] MBIST_DONE, [4] LOCK_CHANGE
   * - 0x06
     - ``IRQ_ENABLE``
     - RW
     - same bits (0)
   * - 0x07
     - ``OVERFLOW_COUNT``
     - RO
     - [15:0] ninth-window events, saturating
   * - 0x08
     - ``SKIP_COUNT``
     - RO
     - [15:0] skipped groups, saturating
   * - 0x09
     - ``DROP_COUNT``
     - RO
     - [15:0] records dropped at a full FIFO, saturating
   * - 0x0A
     - ``PPS_PERIOD``
     - RW
     - [27:0] 1PPS period in sys_clk cycles minus 1 (133333332). A value at or below
       ``PPS_COUNT`` starts a new period at once, and a value below 2^20 keeps ``sts_pps`` high
   * - 0x0B
     - ``LOCK_MASK``
     - RW
     - [15:0] stations that ``sts_lock`` requires (0)
   * - 0x0C
     - ``STACK_CYCLES``
     - RO
     - [15:0] largest number of cycles from a decimated sample to the last bank write of its updates
   * - 0x0D
     - ``PPS_COUNT``
     - RO
     - [27:0] 1PPS counter
   * - 0x80 + 8s
     - ``ST_CFG``
     - RW, shadowed
     - [0] ENABLE (0), [1] MASTER (0), [7:4] PULSES (8; 0 is stored as 1, above 9 as 9)
   * - 0x81 + 8s
     - ``ST_GRI``
     - RW, shadowed
     - [15:0] GRI in decimated samples, 1 or more (39840)
   * - 0x82 + 8s
     - ``ST_OFFSET``
     - RW, shadowed
     - [16:0] window offset in samples, 0 to 2*GRI-1 (0); reads the active offset
   * - 0x83 + 8s
     - ``ST_SPACING``
     - RW, shadowed
     - [15:0] SPACING (400), [31:16] NINTH_SPACING (800); values below 128 are stored as 128
   * - 0x84 + 8s
     - ``ST_CONSTRAINT_NS``
     - RW
     - [15:0] C0 (16384), [31:16] C1 (0)
   * - 0x85 + 8s
     - ``ST_CONSTRAINT_EW``
     - RW
     - [15:0] C2 (0), [31:16] C3 (0)

Counters and ``STACK_CYCLES`` clear on ``sys_rst_n``; ``STACK_CYCLES`` also clears while the
receive path is in reset (``RX_RESET`` = 1 or ``RX_ENABLE`` = 0).
``IRQ_STATUS`` bits set on their events and clear when 1 is written to them; an event in the same
cycle as the clearing write leaves the bit set. ``LOCK_CHANGE`` sets when ``STATUS.LOCK`` changes,
also by a ``LOCK_MASK`` write. ``sts_irq`` = OR of (``IRQ_STATUS`` and ``IRQ_ENABLE``).

TOA record
----------

One 64-bit record per station and pulse group:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - station
   * - 59
     - code set (0 = A, 1 = B)
   * - 58
     - locked
   * - 57
     - crossing found
   * - 56
     - 0
   * - 55:40
     - group count of the station (16-bit, wraps; 1 for the first group after defaults)
   * - 39:16
     - TOA = (offset * 128 + pos) mod 2^24, in 1/128 decimated sample (19.5 ns), where offset is
       the set A offset at which the group started, for set B groups too
   * - 15:0
     - quality: abs(y[n-1]) + abs(y[n]) at the crossing, saturated; 0 if not found

Output port protocol
~~~~~~~~~~~~~~~~~~~~

Each record is sent as a start nibble 0xA followed by its 16 nibbles, most significant first, one
nibble per ``out_stb`` rising edge, then at least one idle nibble 0x0. The port idles at 0x0. A
record takes 18 strobe periods (540 ns), far less than an engine pass, so the FIFO does not fill in
operation, and ``DROP_COUNT`` and ``IRQ_STATUS.RECORD_DROP`` stay 0.

MBIST control
-------------

Write ``MBIST_CTRL.START`` = 1 to run the March test on all ten macros. ``STATUS.MBIST_BUSY`` is 1
during entry, March and exit; ``MBIST_DONE`` sets at the end and ``IRQ_STATUS.MBIST_DONE`` with it.
``MBIST_FAIL`` holds a sticky fail bit per macro, cleared at the start of a run, and
``STATUS.MBIST_PASS`` is 1 when a finished run found no fail. ``MBIST_CTRL.INJECT`` with
``MBIST_SEL`` = k (0 to 9; 10 to 15 select no macro) inverts bit 0 of the expected word of macro k, which must then report a
fail; it checks the compare path of each collar. INJECT and ``MBIST_SEL`` written during a run act
on the rest of that run. A run takes at most 4,000 sys_clk cycles from the end of the START frame to
``MBIST_DONE``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - stack update and engine read on one bank in one cycle
     - the update goes first; the engine read waits, and its pipeline stalls as a whole
   * - two updates to one bank within one sample
     - serialized; both sums land
   * - stack update and engine read of one address
     - cannot occur: a station opens no window while it is queued or before its pass's tracker
       update has ended, and a window opened later writes each point after the engine has read it
   * - SPI write to a station's configuration while it is stacked or in its pass
     - the write reads back at once (``ST_OFFSET`` reads the active offset until the boundary) and
       takes effect at the next group boundary that falls neither while the station is busy nor
       during an MBIST run (see the specification); that group's pass starts from defaults; the
       group in progress and its pass use the old configuration (the constraint registers are not
       shadowed, as the specification describes)
   * - two SPI writes to one station register before its boundary
     - the last one takes effect
   * - tracker offset move and SPI write of ``ST_OFFSET`` at one boundary
     - the host value wins and the move is discarded
   * - SPI write to ``IRQ_STATUS`` in the cycle of a new event on that bit
     - the bit stays set
   * - ``MBIST_CTRL.START`` during traffic
     - new windows stop, open and queued groups are abandoned without records, the stack and
       engine drain, then the March runs; afterwards stations resume at a later group and start
       from defaults
   * - ``MBIST_CTRL.START`` while a run is busy
     - the start is ignored, and INJECT and ``MBIST_SEL`` written during a run act on the rest of
       that run
   * - SPI access during an MBIST run
     - served normally
   * - engine queue
     - holds all 16 stations, so it is never full; a station's next group that starts while it is
       queued is skipped and counted
   * - ninth overlapping window
     - not stacked; its group gets no pass and no record; counted
   * - record FIFO full
     - the new record is dropped and counted
   * - ``RX_RESET`` = 1 or ``RX_ENABLE`` = 0 during a record on the pins
     - the record finishes; the FIFO's other records are discarded
