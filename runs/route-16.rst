route-16: wires at 1.2 times for global routing's repair, and the release run
==============================================================================

Global routes against extraction, path by path
----------------------------------------------

``route-14``'s global routes had read setup 0.69 ns above its extraction (``runs/route-14.rst``).
``flow/path_gap.tcl`` took the worst path of each of the 60 worst endpoint registers of
``route-14``'s extraction (``8_route``, slow corner, functional constraints) and timed the same
paths, through the same pins, on ``route-14``'s ``7_grt`` global routes; ``flow/path_gap.py``
compared them::

    wires x1.0
    60 paths: slack on estimates minus extracted slack, mean 0.671 ns, min 0.428, max 0.854
    cell arcs 998: extracted minus estimated delay, mean 37.2 ps, median 31.1 ps
    net arcs 1058: mean 2.9 ps
    wire capacitance of nets over 5 fF, estimated over extracted: median 0.857, mean 0.877, 904 nets
    wires x1.2
    60 paths: slack on estimates minus extracted slack, mean -0.229 ns, min -0.593, max -0.047
    cell arcs 998: extracted minus estimated delay, mean -13.6 ps, median -7.5 ps
    net arcs 1058: mean 1.7 ps
    wire capacitance of nets over 5 fF, estimated over extracted: median 1.028, mean 1.053, 904 nets

The gap is in the cells' delays, from their loads: on ``route-14``'s worst path (``decim``,
-1.437 ns extracted, -0.707 ns on global routes) the nets of 10 to 80 fF carried 1.3 to 1.45
times their estimated wire capacitance, and the slews grew with them (``_3698_``, an ``a21oi``
driving 97 fF: 1.98 ns of slew extracted, 1.76 ns estimated). Nets under 5 fF were estimated high
(median ratio 1.30) and the longest nets (over 80 fF) at 0.88. With every layer's wire values at
1.4 times the estimate read the same paths 1.131 ns worse than extracted (mean; ``WIRE_FACTOR=1.4``).

Commit 12f9a88 therefore runs global routing's repair_design and both setup repairs on wires at
1.2 times (``set_grt_wire_factor``, ``flow/setup.tcl``) and the hold repairs on the plain values.
The comment in ``flow/grt.tcl`` says that hold read 0.12 ns pessimistic on them; ``route-14``'s
correlation gave the opposite sign (hold 0.118 ns better on global routes than extracted), which is
what the hold step's margin of 0.1 ns has to cover. It also gives each endpoint that the hold
step's repair leaves below its 0.1 ns margin one delay cell, where its setup slack is 1.0 ns or
more (``mend_hold``): on ``route-15g``'s ``7_grt``, in a session that was not saved, that took
bank 2's ``cmd_select`` from -0.043 ns to +0.224 ns (a ``dlygate4sd3_1``) and two endpoints at
+0.094 ns above the margin.

``route-16a``: the new global routing on ``route-15b``'s tree
-------------------------------------------------------------

``flow/grt.tcl`` and ``flow/grt_hold.tcl`` of 12f9a88 on ``route-15b``'s ``6_cts.odb`` (the netlist
and tree of ``route-15g``), 8 threads, with ``route-15g``'s detailed routing on the machine:

.. list-table::
   :header-rows: 1

   * - Step, slow corner
     - ``route-15g`` (plain wires)
     - ``route-16a`` (x1.2 for repair)
   * - first global routing (plain wires)
     - -1.34 ns
     - -1.34 ns
   * - after repair_design
     - -1.25 ns
     - -1.07 ns (x1.2)
   * - after the first timing repair's routing
     - +0.11 ns
     - +0.04 ns (x1.2)
   * - after the second timing repair
     - +0.20 ns
     - +0.20 ns (x1.2), TNS 0
   * - end of ``7_1_grt`` (plain wires)
     - +0.19 ns
     - +0.28 ns
   * - ``7_1_grt`` run time
     - 339 s
     - 559 s

The hold step found 313 endpoints, put in 335 hold buffers and ended at +0.10 ns in its
both-corner session; it mended no endpoint. Stage timing of ``7_grt``, each corner alone:

.. list-table::
   :header-rows: 1

   * - ``7_grt``
     - Setup
     - Hold
     - Slew, capacitance, fanout (beyond the pads' board pins)
   * - func, slow corner
     - +0.158 ns (steer's clock gate enable), then ``decim`` at +0.28 ns
     - +0.167 ns
     - 0
   * - func, fast corner
     - +3.270 ns
     - +0.100 ns
     - 0
   * - scan, slow corner
     - +0.065 ns (the ``spi_miso`` output port)
     - +0.167 ns
     - 0
   * - scan, fast corner
     - +5.671 ns
     - +0.100 ns
     - 0

The two worst setup endpoints are those of ``route-15g``, to the picosecond: a clock gate's
enable, timed against a gate that its branch clocks early, and an output port, whose path is
mostly the pad; the wire factor does not move them. Against the stage target (setup at least the
measured gap, at least +0.2 ns, and hold +0.05 ns), hold is met, ``decim`` is met with the factor,
and setup misses by 0.042 ns in func mode and 0.135 ns in scan mode on those two endpoints. The
run went no further: the same flow runs from a clean checkout below.
