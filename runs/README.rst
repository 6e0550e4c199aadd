Runs
====

One row per run that decided something. Timing is the slow corner with wires estimated from
placement, ideal clocks, scan flops in, 5% derates and the specified uncertainty, unless a row says
otherwise. Records of the deciding runs follow the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Mode
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``synth-1``
     - synthesis, four multipliers
     - func
     - -129.8 (reset net unbuffered)
     - n/a
     - -0.77
     - n/a
     - n/a
     - 1,055,077
   * - ``synth-2``
     - synthesis, two multipliers
     - func
     - not timed
     - n/a
     - n/a
     - n/a
     - n/a
     - 947,969
   * - ``place-1``
     - detailed placement
     - func
     - -1.569
     - -38.17
     - -0.743
     - not routed
     - not routed
     - 2,087,514 (design area)
   * - ``place-2``
     - detailed placement
     - func
     - see record
     - see record
     - see record
     - not routed
     - not routed
     - 2,108,359 (design area)

Figures that rest on placement with ideal clocks are estimates. No run has reached clock tree
synthesis or routing yet.
