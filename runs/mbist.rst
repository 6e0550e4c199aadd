MBIST
=====

The March C- run of all ten macros and its results over SPI are taken from two bench tests,
``mbist`` and ``mbist_traffic``, run on the final netlist. During ``make signoff``,
``scripts/mbist_record.py --netlist`` builds the bench with Verilator around that netlist, with the
kit's SRAM models (``FUNCTIONAL``) and the kit's standard cells and pads from their Liberty
functions, runs both tests at the sys_clk period of the design with no delays, and rewrites the result block below.
Without ``--netlist`` it runs the same tests on the RTL. A monitor bound into the bench
(``scripts/mbist_readout.sv``) watches only the chip's pins. It decodes every SPI frame, notes each
``MBIST_CTRL`` write with START, counts sys_clk cycles from the last SCLK edge of that frame to the
rise of ``sts_irq``, keeps every ``MBIST_FAIL`` word that the chip shifts out on MISO, and decodes
every record on ``out_d`` with the ADC pair at which it ends.

The ``mbist`` test runs a clean March, one with the interrupt masked, one with INJECT on each macro
in a random order, one with INJECT on ``MBIST_SEL`` 15 (no macro) and one with a second START while
busy. A macro passes when every clean run reads its ``MBIST_FAIL`` bit as 0 and the run with INJECT
on that macro reads exactly its own bit. The record fails when a macro has no injected run, when a
fault is reported on another macro or not at all, when a run is longer than 4,000 cycles, or when
the first clean run's length at the pins differs from the bench's ``FIGURE mbist_cycles`` by more
than two cycles.

The ``mbist_traffic`` test plays ``tests/cases/workload`` and writes START while windows of every
bank are open. The chip abandons the open groups, drains, runs the March and lets every station
start again from defaults at its next group. The record runs the reference model
(``scripts/mbist_traffic.py`` on ``model/icefisher_model.py``) over the same ADC stream with no
window opened from the decimated sample of START to that of ``MBIST_DONE``, the valid bits cleared
after it, and every group that starts later stacked and steered from defaults. Every record that
leaves after ``MBIST_DONE`` must equal the model's record of that group, bit for bit, in order and
in number. The stacked windows of both channels reach the record through the steered output, its
zero crossing (``toa``) and its energy (``quality``), so this compares the stacks after MBIST. The
record also fails when the run takes more than 4,000 cycles, when ``MBIST_FAIL`` is not 0, or when a
group starts within one sample of the entry or the exit, where the model cannot tell whether the
chip opens it. The bench's own checks of that test (records before START equal to the run without
MBIST, ``STATION_VALID`` cleared, each station's first record from defaults) must pass as well.

Netlist and run
---------------

The block below comes from the final netlist of ``route-2`` (``build/flow6/final.v``, written with
the routed database that ``signoff-2`` judged) and is written by:

.. code-block:: text

   scripts/mbist_record.py --netlist build/flow6/final.v --work build/mbist-dev/netlist \
     --record runs/mbist.rst --threads 2

The same script on the RTL gave every ``MBIST READOUT`` line of both tests unchanged: the same
cycle counts, fail words, START and done positions and all 30 records (8 in the replay that ends the ``mbist`` test, 22 in ``mbist_traffic``).

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL
     - Final netlist of ``route-2``
   * - March C- of all ten macros, START frame to ``MBIST_DONE``
     - 2,584 cycles
     - 2,584 cycles
   * - MBIST in mid-traffic, START frame to ``MBIST_DONE`` (with the drain)
     - 3,707 cycles
     - 3,707 cycles
   * - each macro, clean and with INJECT
     - pass, its own bit only
     - pass, its own bit only
   * - records after MBIST equal to the model
     - 16 of 16
     - 16 of 16
   * - simulation time of both tests
     - about 3 s
     - about 20 s

The result block at the end is written again by the own MBIST step of each ``make signoff``; the
last such run is that of ``signoff-10``, on the final netlist of ``route-27b``, the first layout of
the repaired schedule, steering engine and tracker (``runs/route-27.rst``). Every macro passed clean
and reported its injected fault, and the 16 records after MBIST in traffic equalled the model;
``MBIST_DONE`` in traffic came at ADC pair 1557, 3,761 cycles after START (1555 and 3,707 on the
netlists before the repairs). ``signoff-9``, in a clean checkout, on the final netlist that it
rebuilt (byte for byte ``route-10``'s), and ``signoff-8``, on the final netlist of ``route-10``
(``build/flow/final.v`` with ``build/flow`` linked to ``build/flow16``), gave the same results as
the table above.

The mid-traffic run takes 3,761 of the 4,000 cycles on the netlist of ``route-27b`` (3,707 before
the repairs), because entry waits for the engine to finish its pass. The 4,000-cycle goal of the statement of work is for the March of all ten macros, which
takes 2,584.

Not checked
-----------

- The netlist runs with no delays. Sign-off's own gate-level simulation repeats every bench test on
  the final netlist and keeps no per-macro result. No MBIST run with back-annotated delays was made;
  MBIST mode timing at 133 MHz stands on sign-off's static timing of the mbist mode.
- The length of the masked run is not measured at the pins, because ``sts_irq`` stays low until the
  interrupt is enabled.
- Only one START position in traffic is simulated (the bench's choice, sample 144 of the workload).

Results
-------

.. BEGIN MBIST RESULT

Bench runs ``+test=mbist`` and ``+test=mbist_traffic`` simulated on the netlist ``build/flow/final.v`` with no delays.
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

MBIST in mid-traffic (``tests/cases/workload``):

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - START, end of frame
     - ADC pair 1444 (decimated sample 144)
   * - MBIST_DONE
     - ADC pair 1557, 3761 cycles after START
   * - MBIST_FAIL
     - 0x000
   * - records before START, during the run
     - 5, 1
   * - records after MBIST_DONE
     - 16 from stations 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15
   * - equal to the model with MBIST
     - 16 of 16
   * - first record after MBIST_DONE
     - station 0 set 1 group 1 toa 0x0009e6 quality 0x0bcd found

.. END MBIST RESULT
