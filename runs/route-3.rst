route-3: channel members by majority and the clock gates fed through the channels' mouths
=========================================================================================

``route-3`` is the flow of this record's commit, run from the netlist of ``route-2`` into
``build/flow7`` with 4 threads up to the clock tree and 8 after it. It carries the two fixes that
``signoff-2`` called for. It has reached global routing; its detailed routing and sign-off are
not recorded here.

Changes
-------

- ``flow/fences.py``: a ``u_stack`` cell joins a bank channel only when the members among its
  neighbours on narrow nets all belong to that bank and make up at least half of its neighbours.
  In ``route-2`` one member among many other neighbours was enough, and about 1,100 shared cells
  joined each channel, among them the bank-blocking gates on the worst setup path of
  ``signoff-2``.
- ``flow/setup.tcl`` (``buffer_long_clock_wires``), called from ``flow/cts.tcl`` after the tree:
  on the clock nets above the clock gates, a gate of no channel that the tree builder moved into
  the column, and a tree buffer in the column that drives anything outside its own channel, move to
  the column's east edge; the loads in a channel get a buffer of their own at its mouth; and chains
  of ``sg13g2_buf_8``, no more than 300 um apart, bring every load within reach of its driver.
- ``flow/final.tcl``: the final stage reports slack on wires extracted with the kit's rules
  (``extract_parasitics`` with ``IHP_rcx_patterns.rules``, written to ``final.spef``), in place of
  the placement estimate. On ``route-2`` this gave -6.27 ns setup and -2.07 ns hold with both
  corners loaded, where sign-off read -7.62 ns (slow) and the placement estimate -0.75 ns.

What the stages gave
--------------------

.. code-block:: text

   3_fences   GROUP channel_0 ...: 519 cells, 21.8% of the channel
              GROUP channel_1 to channel_7: 488 to 490 cells, 18.9% of the channel
   5_place    worst slack max -0.04, tns max -0.04                  (placement estimate)
   6_1_cts    CLOCK WIRES 10 clock gates and tree buffers moved out of the column,
              33 buffers on long clock wires
   7_grt      Metal2 43.21%, Metal3 32.91%, Metal4 18.26%, Metal5 13.19%; total overflow 0
              worst slack max -1.57, worst slack min -1.24, tns max -20.03   (global-route wires)
              Design area 2088677 um^2 61% utilization.

Against ``route-2`` at the same stage (-4.59 ns, TNS -143.55 ns, 0 overflow), setup at global
routing is 3.0 ns better and its total 7 times smaller. The worst hold figure is read with both
corners loaded, which includes the output clock captures that a one-corner session does not see.
After the antenna repair on the global routes, 37 nets still break an antenna rule there; the
routing stage repairs the rest.

Still to be judged on this run: detailed routing, the extracted figures of the final stage, and a
whole sign-off run.
