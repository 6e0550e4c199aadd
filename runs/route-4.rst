route-4: channel clock sources and the kit's wire values
=========================================================

``route-4`` is the flow of this record's commit, run from the synthesized netlist into
``build/flow10`` with 4 threads up to global routing, 10 for detailed routing and 8 for the final
stage and the GDS. It carries three changes against ``route-3``. Its whole sign-off run is
``signoff-3``.

Changes
-------

- Wire values (``flow/setup.tcl``). Every estimate before routing now takes per-length values fitted
  by ``scripts/wire_fit.py`` to the 20,702 routed nets of ``route-2`` that are 50 um or longer,
  against sign-off's typical SPEF: 0.44 ohm/um on Metal2 to Metal5, 20 ohm a via, and 0.144,
  0.170, 0.170 and 0.191 fF/um on Metal2 to Metal5, scaled by 1.12 at the slow corner and 0.88 at
  the fast one. The platform's table took five times that resistance.
- Channel clock sources (``flow/cts.tcl``, ``flow/skew.tcl``). Each clock gate whose sinks lie in
  one channel stands 15 um inside its east end and is held there while the tree is built. The
  sinks that a channel shares with the rest of a net go behind a buffer at its mouth, and the skew
  stage balances those buffers like gates. A net that clocks a macro is never split.
- Placement repairs on legal places (``flow/place.tcl``). The cells that global placement leaves
  in the column stood in a pile east of it until legalization, and repair on that pile overrated a
  trial placement by 7.6 ns.
- Reports (``flow/grt.tcl``, ``flow/final.tcl``, ``flow/clock_report.tcl``). Global routing and the
  final stage write the twenty worst endpoints of each path group and the five worst paths in full,
  and the final stage reads the routed wires as sign-off extracts them (per corner) and reports
  each clock branch.

What the stages gave
--------------------

Setup and hold are the flow's own figures with both corners loaded. Hold into the output port's
clock reads worse there than in sign-off's one-corner sessions.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wires
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - placement
     - estimate
     - -0.27
     - -1.37
     - not timed (ideal clocks)
   * - tree and repair
     - estimate
     - -1.88
     - -23.22
     - -1.44
   * - scan-mode hold repair
     - estimate
     - -0.79
     - not reported
     - +0.05 (scan mode)
   * - global routing
     - global routes
     - -3.61 (out_d ports), -0.52 (sys_clk)
     - -22.95
     - -2.15
   * - final
     - extracted
     - -3.22 (out_d ports), -1.30 (sys_clk)
     - -33.65
     - -2.01

Global routing ended with 0 overflow (Metal2 43%, Metal3 33%, Metal4 18%, Metal5 13%) after 12
extra iterations. Detailed routing ended with 0 violations, and after two antenna rounds no net
breaks an antenna rule. Design area is 2,120,151 um2 (61%).

The tree stage placed 9 clock gates at their channels' east ends and 13 channel buffers. Of the
register-tree nets, 2 still have loads in two channels (14 in ``route-3``); 31 buffers went on long
clock wires above the gates (34 in ``route-3``). The skew stage added 61 buffers and left the macro
clock pins 0.14 to 1.00 ns ahead of the free-running registers on placement estimates.

Estimates against extracted wires
---------------------------------

The same database's endpoints, on global routes and after routing on extracted wires, both
corners loaded:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoint
     - Global routes (ns)
     - Extracted (ns)
   * - wire into a bank channel
     - ``g_bank[6].u_bank_slice.operand_ns_q[0]/D``
     - -0.37
     - -1.30
   * - wire into a bank channel
     - ``g_bank[0].u_bank_slice.operand_ns_q[10]/D``
     - -0.42
     - -1.23
   * - logic depth in ``steer``
     - ``u_steer.in_flight_q[4]/D``
     - -0.52
     - -0.92
   * - output port register (``out_clk``)
     - ``u_out_port.out_d[1]/D``
     - -1.59
     - -1.14
   * - output port (``out_stb``)
     - ``out_d[0]``
     - -3.61
     - -3.22
   * - hold, output port register
     - ``u_out_port.out_d[2]/D``
     - -2.15
     - -2.01

In ``route-2`` the placement estimate gave -0.75 ns where the extracted wires gave -6.27 ns on the
same database. With the kit's wire values the global routes come within 0.4 to 0.9 ns of the
extracted figure, and are still optimistic for nets that leave a bank channel, whose routes go
round the macros more than the global router's. Ideas are judged at global routing from here, the
final stage's extracted figures decide.

Clock branches
--------------

From ``reports/clock_branches.rpt`` of the final stage (extracted wires, arrival in ns at the
register clock pins, latest over the corners and earliest):

.. code-block:: text

   branch                                regs   max: min  mean   max   min: min  mean   max   macro clock pin
   free                                  5890   2.785  3.611  3.860   1.017  1.332  1.449
   channel_clock_0                        122   4.585  4.599  4.618   1.705  1.711  1.718
   channel_clock_9                         18   5.156  5.184  5.223   1.939  1.948  1.962
   u_core.u_stack.g_bank[0] gate          184   3.715  3.728  3.739   1.406  1.412  1.416   2.701
   u_core.u_stack.g_bank[3] gate          183   4.633  4.642  4.665   1.710  1.714  1.721   3.653
   u_core.u_stack.g_bank[7] gate          183   4.706  4.725  4.739   1.803  1.809  1.815   3.644
   u_core.u_steer.u_gate gate             686   3.315  3.468  3.745   1.166  1.223  1.341
   u_core.u_tmem_slice.u_gate gate         64   4.697  4.718  4.739   1.811  1.819  1.826   3.706
   u_core.u_wmem_slice.u_gate gate         64   4.379  4.386  4.395   1.747  1.749  1.751   3.366

Each macro's clock pin leads its own registers by 0.99 to 1.10 ns at the slow corner, as the plan
asks. The branches are balanced against each other on placement estimates only: on extracted wires
the branch means lie between 1.1 ns before (``channel_clock_10``) and 1.6 ns after
(``channel_clock_9``) the free-running registers' mean.
That spread is the cause of most hold misses and of the port skew in scan mode, and is the next
fix: the skew stage must measure on global-route parasitics, not on placement estimates.

Runs that did not become route-4
--------------------------------

- ``route-3`` run again from the netlist with the flow of ``c8d3eba`` (``build/flow8``): global
  routing stopped in the antenna repair with ``GRT-0183`` (heap underflow during 3D maze routing on
  net15928). Its tree stage gave -1.10 ns and its repair -0.34 ns on the platform's wire values.
- A trial with a placement blockage over the north-west corner above ``tmem`` (``build/flow9``):
  after the repairs behind the tree it read -4.42 ns, with a chain of 35 ``buf_1`` rebuffer cells
  (5.7 ns) on a ``steer`` path, and its global routing had not cleared overflow after 13 extra
  iterations. The blockage was dropped (design review, floorplan and clock review, finding 5).
- A scripted ECO stage on the routed database of ``route-2`` (repair on extracted wires, then
  routing): repair took the extracted setup from -7.62 to -6.85 ns and inserted 1,430 hold buffers,
  but detailed routing that kept the other nets' wires stopped with ``DRT-1010`` (non-orthogonal
  wires read back on 52 nets), and with every signal wire removed the incremental global routing
  had not ended after 45 minutes. The flow has no ECO stage; the last violations stay open.
