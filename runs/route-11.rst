route-11: the first layout from repeatable synthesis, and what the new flow's stages showed
==========================================================================================

``route-11`` ran the flow of the working tree from a repeatable synthesis of the RTL as it was
(``build/flow20``, 8 threads to the skew stage), and then, on copies of its databases, placement
repair with a margin (``probe20``) and the new clock stage, repair and global routing with 4
threads (``probe20d``). It decided the RTL changes and the single-corner timing of the flow.

Placement
---------

``5_place`` read -0.43 ns (TNS -4.03 ns), every miss in ``u_decim`` (flow's own report, ideal
clocks). The worst path runs from ``product_channel_q`` through six buffer levels to the 248
partial-sum mux bits (2.8 ns) and a 31-bit adder::

    u_core.u_decim.product_channel_q$_DFF_P_/Q   0.494
    place10000/X (sg13g2_buf_2) ... place9986/X (sg13g2_buf_1)   2.811
    u_core.u_decim._3598_/X (sg13g2_mux2_1)        3.147
    u_core.u_decim.sum_q[212]$_DFFE_PN0P_/D        7.376    slack -0.428

With 0.3 ns of setup margin and 10 passes the repair read +0.283 ns, and -0.08 ns after
legalization, still on that path; gain-based buffering (``repair_design -buffer_gain``) is
deprecated in this OpenROAD and stopped with EST-0104. The select is now a one-hot register
decoded a stage early (``rtl/decim.sv``). The same report showed the bank slices' operand
registers fed through the negation mux, placed between the stack's sample register and the
banks, with ``data_negate_q`` fanned out over 64 bits on buf_1 chains (1.3 ns on one net); the
bank slice now takes the sample as it comes and inverts it at the adder (``rtl/bank_slice.sv``).
Both changes were run on the unit benches (13 of 13) and on the sign-off's bench, coverage and
mutants (``build/so_rtl21``: bench 16 of 16, coverage 3 of 3, mutants 25 of 30 with the same five
survivors).

Two corners in one session
--------------------------

After the clock stage and the repair, the session with both corners loaded read -0.66 ns at the
output port and -1.23 ns of hold into the output clock domain. The capture side of the port path
took fast-corner delays in the slow corner's report (strobe pad 1.717 ns against 4.671 ns on the
launch side). With the slow corner alone the same database read +4.050 ns at ``out_d[2]``, and with
the fast corner alone no setup or hold miss at all; only ``u_steer.buffer_q[*][21]`` missed
(-0.09 ns) at the slow corner. ``flow/setup.tcl`` now takes ``CORNERS`` for sessions of one
corner, ``flow/stage_timing.tcl`` times each stage that way, and the repair sessions leave the
output clocks' hold out.

Global routing
--------------

With the layer adjustments of ``flow/grt_layers.tcl`` (Metal2 0.20, Metal3 0.10, Metal4 and
Metal5 0) global routing ended with 0 overflow after its extra iterations::

    Metal2          852526        232535           27.28%             0 /  0 /  0
    Metal3         1122631        268315           23.90%             0 /  0 /  0
    Metal4         1092577         75783            6.94%             0 /  0 /  0
    Metal5         1263063         91072            7.21%             0 /  0 /  0

Timing on the global routes, each corner alone (old RTL): func -0.801 ns at the slow corner, all
in ``u_decim``, and +0.010 ns of hold at the fast corner (``wmem`` ``A_DIN``).

Estimates against extraction
----------------------------

``flow/correlate.tcl`` was written and first run on ``route-10``'s stages (``build/flow16``) against
its ``8_route``: placement and clock tree estimates gave the large nets about half their extracted
capacitance (total ratio 0.66 and 0.68; ``net8792`` 255 fF against 548 fF), global routes 0.95.
The bank slices' operand paths read +1.3 to +2.4 ns after the tree and -0.2 to -1.3 ns extracted.
Those were both-corner sessions, so the output port's figures in them are the misreading above.
