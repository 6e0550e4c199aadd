Test logic on the functional SRAM paths
=======================================

Each macro has two ports, and its own ``A_BIST_EN`` pin selects between them inside the macro. The
collar drives only the BIST pins, from its own registers, so no multiplexer or gate of the collar sits
between a bank slice's functional registers and ``A_ADDR``, ``A_DIN``, ``A_MEN``, ``A_WEN`` and
``A_REN``. The test logic that does sit on a functional SRAM path is the scan multiplexer inside
every read-data register (``sg13g2_sdfrbp_1``), which takes ``A_DOUT`` on its ``D`` pin.

The figures are from ``signoff-2`` on ``route-2`` (the sign-off folder ``signoff-2-ref``: its
timing of the func mode at the slow corner, ``sta.tsv``), read with ``scripts/sram_slack.py``. The
paths behind them were reported again by ``scripts/mbist_sram_paths.tcl``, an OpenSTA session with
the final netlist of ``route-2``, the same slow-corner parasitics and ``constraints/func.sdc`` with
propagated clocks. That session finds the same worst paths with 0.02 to 0.10 ns less slack than
sign-off (tmem's input the most), and the sign-off figures are the ones given.

What the collar and scan cost
-----------------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Test logic on it
     - Cost, slow corner
   * - functional SRAM inputs
     - none in the netlist; the worst path of each bank and of ``wmem`` runs from the slice's
       register through one to three buffers to the pin, and that of ``tmem`` from ``u_track``
       through a NAND, five buffers and a NOR
     - 0 ns from the collar. The macro's Liberty gives ``A_MEN`` and ``A_BIST_MEN`` (and each
       other functional and BIST pair) the same setup tables, so the port selection inside the
       macro costs the functional port nothing over the BIST port. The kit has no macro of this
       size without a BIST port, so what the selection costs against such a macro is unknown.
   * - read data, ``A_DOUT`` to the read-data register
     - the scan multiplexer of ``sg13g2_sdfrbp_1``; no cell between the pin and ``D``
     - setup 0.334 ns (rising data) and 0.362 ns (falling) against 0.205 ns and 0.199 ns for
       ``sg13g2_dfrbp_1`` at the same slews (0.070 ns on ``D``, about 0.04 ns on ``CLK``), so
       0.13 to 0.16 ns

The collar also reads every read-data register, so the register's ``Q`` drives one more
comparator input. That load lies after the register and does not touch the SRAM read path.

Setup slack at sign-off
-----------------------

Target: at least 0.5 ns of setup slack on every functional SRAM input and read-data register in the
func mode at the slow corner. ``sram_slack.py`` reads the slack of every pin from sign-off and
lists, per macro, the worst input and the worst read-data register. ``A_BM`` and ``A_DLY`` are tied
and not timed, and so are seven ``A_DIN`` bits of ``tmem`` (657 pins in all).

.. list-table::
   :header-rows: 1

   * - Macro
     - Timed inputs
     - Worst input (ns)
     - Worst input path
     - Worst read-data register (ns)
   * - bank0
     - 75
     - 2.000
     - ``men_q`` to ``A_MEN``
     - 2.331 (``rdata_q[17]``)
   * - bank1
     - 75
     - 3.381
     - ``men_q`` to ``A_MEN``
     - 2.353 (``rdata_q[62]``)
   * - bank2
     - 75
     - 5.197
     - ``men_q`` to ``A_MEN``
     - 2.302 (``rdata_q[63]``)
   * - bank3
     - 75
     - 3.515
     - ``men_q`` to ``A_MEN``
     - 2.368 (``rdata_q[31]``)
   * - bank4
     - 75
     - 4.615
     - ``wen`` to ``A_WEN``
     - 2.341 (``rdata_q[63]``)
   * - bank5
     - 75
     - 4.676
     - ``men_q`` to ``A_MEN``
     - 2.358 (``rdata_q[63]``)
   * - bank6
     - 75
     - 3.479
     - ``wen`` to ``A_WEN``
     - 2.363 (``rdata_q[39]``)
   * - bank7
     - 75
     - 2.324
     - ``men_q`` to ``A_MEN``
     - 2.367 (``rdata_q[63]``)
   * - tmem
     - 66
     - 2.089
     - ``u_track.tmem_addr`` to ``A_DIN[32]``
     - 2.352 (``rdata[63]``)
   * - wmem
     - 73
     - 3.670
     - ``wmem_write`` to ``A_WEN``
     - 2.283 (``rdata[3]``)

.. code-block:: text

   worst input 2.000 ns, worst read-data register 2.283 ns, 657 inputs tied, target 0.5 ns
   SRAM SLACK PASS

Every path keeps at least 1.78 ns above the target. A read-data register built without scan would
gain the 0.13 to 0.16 ns of its multiplexer. The worst read path of bank0 at the slow corner:

.. code-block:: text

   3.173   clock network delay (propagated)
   5.492    8.665 ^ ...g_bank[0].u_bank_slice.u_sram.u_macro/A_DOUT[17]
   0.003    8.668 ^ ...g_bank[0].u_bank_slice.rdata_q[17]$_DFF_P_/D (sg13g2_sdfrbp_1)
   3.660   11.160   clock network delay (propagated)
  -0.200   10.960   clock uncertainty
   0.356   11.316   clock reconvergence pessimism
  -0.334   10.982   library setup time
           2.314   slack (MET)

The macro clock arrives 0.49 ns ahead of its read-data register's clock here, part of the
planned 1 ns offset.

Not checked
-----------

- The slack of the functional inputs in the mbist mode and at the fast corner is not part of this
  target and is not listed.
- ``tmem``'s ``A_DIN[32]`` is reached with a 0.665 ns transition, above the macro's 0.595 ns
  limit, so its setup is extrapolated from the Liberty table (sign-off's ``electrical`` check counts
  such pins).
- The cost of the port selection inside the macro cannot be measured with the kit's views.
- ``route-3`` is not routed in detail, so these figures are those of ``route-2`` only.

Releases 1.4 and 1.5 (``route-10``, ``signoff-8`` and ``signoff-9``)
-------------------------------------------------------------------

``signoff-9``, the clean-checkout sign-off of the same layout (release 1.5), gave the same
figures in its SRAM slack step (worst input 2.346 ns, worst read-data register 2.311 ns).

The project's SRAM slack step of ``make signoff`` (``scripts/sram_slack.py``) on ``signoff-8``'s
slow-corner timing in func mode, with the final netlist's constants (copied from its log,
``build/own-checks/sram-slack.log``):

.. code-block:: text

   macro   timed  tied  inputs  worst input  reads  worst read  worst read endpoint
   bank0      75    65     140        2.690     64       2.366  ...g_bank[0].u_bank_slice.rdata_q[60]
   bank1      75    65     140        3.000     64       2.409  ...g_bank[1].u_bank_slice.rdata_q[32]
   bank2      75    65     140        4.937     64       2.368  ...g_bank[2].u_bank_slice.rdata_q[63]
   bank3      75    65     140        4.570     64       2.331  ...g_bank[3].u_bank_slice.rdata_q[63]
   bank4      75    65     140        4.369     64       2.356  ...g_bank[4].u_bank_slice.rdata_q[62]
   bank5      75    65     140        4.480     64       2.384  ...g_bank[5].u_bank_slice.rdata_q[31]
   bank6      75    65     140        2.346     64       2.452  ...g_bank[6].u_bank_slice.rdata_q[62]
   bank7      75    65     140        2.984     64       2.429  ...g_bank[7].u_bank_slice.rdata_q[63]
   tmem       66    72     138        3.696     64       2.311  u_core.u_tmem_slice.rdata[63]
   wmem       73    65     138        4.008     64       2.314  u_core.u_wmem_slice.rdata[3]
   worst input 2.346 ns, worst read-data register 2.311 ns, 657 inputs tied, target 0.5 ns
   SRAM SLACK PASS

Every timed functional SRAM input and read-data register keeps more than 2.3 ns against the
0.5 ns target. The collar's delay and the scan muxes were measured on ``route-2`` only (above); the
later layouts keep the same collar and scan cells.
