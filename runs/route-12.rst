route-12: the RTL changes through global routing, and a fresh reading of the clock stages
=========================================================================================

``route-12`` ran the working tree with the two RTL changes of ``route-11`` from synthesis to the
skew stage with make (``build/flow21``, 8 threads), then the clock stage, the repair, the scan-mode
step and global routing outside make (8 threads, then 6 for global routing in ``build/flow21b``),
and detailed routing (6 threads).

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - ``5_place``
     - +0.29 ns setup (0.3 ns margin, 10 passes)
   * - ``6_3_clock``
     - port-register spread -0.825 to +0.961 ns in scan mode, clock pin slew 0.165 ns at the slow
       corner; MISO -0.035 ns in scan mode
   * - ``6_4_repair``
     - slow corner alone +0.161 ns setup, hold -0.038 ns; fast corner alone hold -0.089 ns, on the
       output port's ``step_q`` (output clock hold, left out of the repair)
   * - ``7_grt``
     - the incremental routing after the timing repair ended in GRT-0116 although the first
       routing had 0 overflow

The clock stage, the repair and the scan-mode step ran as planned (``6_3_clock`` 170 s, ``6_4_repair``
66 s, scan-mode step 44 s). Global routing did not:

- After the timing repair on global routes (-1.176 ns at ``u_out_port.fifo_q[1][7]`` repaired to
  +0.042 ns against the 0.2 ns margin), the incremental routing ended in GRT-0116, although the
  first routing had 0 overflow at 14.2% use. The repairs now route incrementally with congestion
  allowed, and the stage routes every net again at its end, where congestion still stops it. On
  the same database the stage then finished with 0 overflow (470 s at 6 threads).
- Each corner alone on those routes: func +3.213 ns setup and +0.007 ns hold at the fast corner,
  -2.568 ns setup and +0.080 ns hold at the slow corner. The setup misses were the four output
  data registers, fed from the FIFO's read mux by ``read_ptr_q`` through buf_1 chains (1.2 ns of
  slew); every repair had left paths into the output clock out. Scan mode: MISO -0.186 ns at the
  slow corner.
- Detailed routing with Metal2 at 0.20 converged slowly: 39,963 violations after the first pass
  (23.5 minutes at 6 threads; 17,695 Metal2 shorts and 7,434 Metal2 spacing), 19,857 after the
  second. ``route-10``, with 0.65 on Metal2, had 21,726 and 4,275. The run was stopped there, and
  Metal2 went back to 0.65 (``flow/grt_layers.tcl``).

A reviewer who had not written the clock stages read them against the specification and this
run's logs (``doc/design_review.rst``, clock tree stage review). The skew stage counted the scan
data pin that the output clock divider drives as one of its registers; the repairs left the output
clock's paths out entirely; MISO's scan-mode budget had no setup repair. The single-corner repair
steps after the tree (``flow/corner_hold.tcl``), setup repair in the scan-mode step and the clock
pin test of the skew stage followed.
