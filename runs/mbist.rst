MBIST
=====

The March C- run of all ten macros is taken from the bench's ``mbist`` test. During ``make signoff``,
``scripts/mbist_record.py`` builds the bench with Verilator on the RTL and the kit's SRAM and pad
models, runs ``+test=mbist`` at the sys_clk period of the design and rewrites the result block
below. A monitor bound into the bench (``scripts/mbist_readout.sv``) decodes every SPI frame at the
chip's pins. It notes each ``MBIST_CTRL`` write with START, counts sys_clk cycles from the last SCLK
edge of that frame to the rise of ``sts_irq``, and keeps every ``MBIST_FAIL`` word that the chip
shifts out on MISO.

The test runs a clean March, one with the interrupt masked, one with INJECT on each macro in a
random order, one with INJECT on ``MBIST_SEL`` 15 (no macro) and one with a second START while
busy. A macro passes when every clean run reads its ``MBIST_FAIL`` bit as 0 and the run with INJECT
on that macro reads exactly its own bit. The record fails when a macro has no injected run, when a
fault is reported on another macro or not at all, when a run is longer than 4,000 cycles, or when
the first clean run's length at the pins differs from the bench's ``FIGURE mbist_cycles`` by more
than two cycles.

The run is on the RTL with the kit's SRAM models and no delays. The final netlist runs the same
test in sign-off's gate-level simulation, which checks that the bench passes but keeps no
per-macro result. The length of the masked run is not measured at the pins, because ``sts_irq``
stays low until the interrupt is enabled.

Results
-------

.. BEGIN MBIST RESULT

Bench run ``+test=mbist`` simulated on the RTL.
March C- length in the bench: 2584 cycles, limit 4000.

.. list-table::
   :header-rows: 1

   * - Macro
     - MBIST_FAIL bit
     - Clean runs
     - MBIST_FAIL with INJECT
     - Result
   * - bank0
     - 0
     - pass
     - 0x001
     - pass
   * - bank1
     - 1
     - pass
     - 0x002
     - pass
   * - bank2
     - 2
     - pass
     - 0x004
     - pass
   * - bank3
     - 3
     - pass
     - 0x008
     - pass
   * - bank4
     - 4
     - pass
     - 0x010
     - pass
   * - bank5
     - 5
     - pass
     - 0x020
     - pass
   * - bank6
     - 6
     - pass
     - 0x040
     - pass
   * - bank7
     - 7
     - pass
     - 0x080
     - pass
   * - wmem
     - 8
     - pass
     - 0x100
     - pass
   * - tmem
     - 9
     - pass
     - 0x200
     - pass

.. list-table::
   :header-rows: 1

   * - Run
     - MBIST_CTRL
     - Kind
     - Cycles to MBIST_DONE
     - MBIST_FAIL reads
   * - 1
     - 0x01
     - clean
     - 2584
     - 0x000
   * - 2
     - 0x01
     - clean
     - not measured (interrupt masked)
     - 0x000
   * - 3
     - 0x33
     - INJECT on bank3
     - 2584
     - 0x008
   * - 4
     - 0x43
     - INJECT on bank4
     - 2584
     - 0x010
   * - 5
     - 0x93
     - INJECT on tmem
     - 2584
     - 0x200
   * - 6
     - 0x83
     - INJECT on wmem
     - 2584
     - 0x100
   * - 7
     - 0x03
     - INJECT on bank0
     - 2584
     - 0x001
   * - 8
     - 0x13
     - INJECT on bank1
     - 2584
     - 0x002
   * - 9
     - 0x73
     - INJECT on bank7
     - 2584
     - 0x080
   * - 10
     - 0x23
     - INJECT on bank2
     - 2584
     - 0x004
   * - 11
     - 0x53
     - INJECT on bank5
     - 2584
     - 0x020
   * - 12
     - 0x63
     - INJECT on bank6
     - 2584
     - 0x040
   * - 13
     - 0xf3
     - INJECT, MBIST_SEL 15 (no macro)
     - 2584
     - 0x000
   * - 14
     - 0x01
     - clean, second START while busy
     - 2584
     - 0x000, 0x000

.. END MBIST RESULT
