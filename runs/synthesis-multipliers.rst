First synthesis and the multiplier count
========================================

The whole chip was synthesized with ``flow/synth.tcl`` (slow corner library, delay-oriented ABC,
units kept apart until mapping) at each multiplier count. Cells leave out pads, macros and the
buffers that ABC adds.

.. list-table::
   :header-rows: 1

   * - ``STEER_MULTIPLIERS``
     - Chip cells
     - ``steer`` cells
   * - 2
     - 53,331
     - 12,841
   * - 3
     - 55,368
     - 14,641
   * - 4
     - 60,144
     - 19,461
   * - 6
     - 62,036
     - 21,503

Two multipliers come nearest the planned 30,000 cells, so the package sets 2. The pass then takes
647 cycles start to start, 324 scaled to four multipliers against the goal of 352. At 3, 5 and 6
the pass misses the goal, because ceil(16/M) cycles per late point leave no room. A synthesis at
two multipliers on the committed RTL gave 53,509 cells (``stat.txt``):

.. code-block:: text

   sched                    1     10373         716       240838
   stack                    1     11076         625       201810
   steer                    1     12748        1272       184403
   regs                     1      6538         673       117641
   total                          53509        3981       947969

The chip is 1.8 times the planned size. The excess is in ``sched`` (3,300 flops of shadow and
active configuration for 16 stations), ``stack`` (eight 64-bit read, write and bus registers with
their adders) and ``regs``. An area-oriented ABC script gave 41,440 cells but left ``steer`` with
1.7 ns of slack before wires, so the delay script stays. The count is within the specification's
ceiling of 60,000.
