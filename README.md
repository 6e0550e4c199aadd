# Icefisher-ELR

Icefisher-ELR is a dual-loop eLoran H-field receiver chip in IHP SG13G2. It decimates the
north-south and east-west loop samples of an external 12-bit ADC from 4 MSPS to 400 kSPS, removes
each station's phase code, stacks 128-point windows for up to 16 stations in eight SRAM banks,
steers the two loops onto one signal per station by constrained LMS, tracks the standard zero
crossing and sends a time-of-arrival record per station and group on a 4-bit port. The core runs
at 133 MHz. The chip is one flat level with 56 pads and ten single-port SRAMs, with memory BIST
over SPI and four scan chains.

![Routed layout](doc/img/routed.png)

The picture is the routed database of `route-8`: the bank column and `tmem` on the west, `wmem` in
the north-east corner, the pad ring, and the channel wiring (Metal3 and Metal5, in yellow) running
east from each macro's pins. The placed database is in `doc/img/placed.png` and the pinout in
`doc/img/pinout.png`.

**Status: not signed off.** Release 1.2 (git tag `v1.2`) rests on `signoff-6`, the whole sign-off
of `route-8` (`runs/route-8.rst`): the routing stage's database of `route-4` with both ECO rounds
(`make eco`) on it, signed off with `make signoff`: SIGNOFF OPEN. DRC, LVS, antennas, the RTL
equivalence, gate-level simulation, IR drop, power, crossings, constraints, the bench and coverage
pass, hold, recovery and removal pass in every mode and corner, and every project script passes.
These stay open, each in `signoff/pending` with its figure and cause:

- setup -0.75 ns at the slow corner in func and MBIST mode (7 endpoints, 1.91 ns in all), on
  nets that the second ECO round changed and that routed longer than estimated; typical and fast
  pass;
- 2 slew and 4 capacitance violations at the slow corner (6 capacitance in scan mode), on the
  same kind of nets;
- clock pin slew 184.5 ps on 1 pin (typical corner), and scan-mode port skew 1.27 ns at the slow
  corner on the early side (steer's registers); typical and fast pass;
- mutants 25 of 30 against a bar of 26;
- the routing check above Metal5, a fault of the check (below).

Against release 1.1 (`route-7`, `signoff-5`, tag `v1.1`): setup went from -0.81 ns on 33 endpoints
to -0.75 ns on 7, hold from -0.25 ns to a pass, removal from -0.03 ns to a pass, slew and
capacitance from 10 and 5 pins to 2 and 4, clock pin slew from 228 ps on 5 pins to 184.5 ps on 1,
scan-mode port skew from 1.34 to 1.27 ns, and the scan shift with extracted delays from a loss of
3 flops at the fast corner to a pass. Release 1.0 is `route-4` (`signoff-3`, tag `v1.0`).

The second ECO round and the final stage of `route-8` ran on a copy of `route-7`'s database in the
working tree, from the committed flow. The layout is not rebuilt from a clean checkout: a clean
checkout of release 1.1 stopped at global routing's repair with `GRT-0232` (congestion) at 12 and
at 4 threads; with the congestion let through, as the flow now does, it routed in detail to 0
violations, and the ECO rounds and sign-off were not run on it. Synthesis does not repeat run to
run (runs of the same commit gave different netlists with the same cell counts), so no checkout
rebuilds `route-4` cell for cell (`runs/route-8.rst`). `make ci` was run from a clean checkout
with an empty HOME.

RTL freeze: the RTL of commit bede74c is frozen. Later RTL changes need a reason from a report, a
review or a failing test.

## Targets and results

Figures are from `signoff-6` on `route-8` unless the run column says otherwise.

| Target (statement of work) | Limit | Measured | Run |
|---|---|---|---|
| MBIST March of all ten macros | at most 4,000 cycles | 2,584 cycles on the final netlist | `runs/mbist.rst` |
| per-macro MBIST pass and fail over SPI | each macro | inject on each of the 10 macros sets exactly its fail bit | `runs/mbist.rst` |
| MBIST entered in mid-traffic | stacking resumes | every record after MBIST equals the reference model (16 of 16) | `runs/mbist.rst` |
| MBIST mode at 133 MHz | closes | setup -0.75 ns (slow), +2.46 ns (typical), as func; hold passes | `signoff-6` |
| functional SRAM inputs and read-data registers | at least 0.5 ns setup slack | inputs 2.239 ns, read-data registers 2.294 ns | `signoff-6`, `scripts/sram_slack.py` |
| setup and hold in every mode, slow and fast corners | no violation | setup -0.75 ns (slow, 7 endpoints); hold passes, +0.03 ns (fast) at worst | `signoff-6` |
| recovery and removal | no violation | pass | `signoff-6` |
| scan chain lengths | within 2% | 2,447 to 2,451 flops | `signoff-6`, `scripts/scan_chains.py` |
| scan shift through every chain | every bit out as shifted in | 0 mismatches without delays and with the extracted delays at the slow and the fast corner | `runs/scan.rst` |
| engine pass, scaled to four multipliers | at most 352 cycles | 648 x 2 / 4 = 324 | bench `+test=workload` |
| stack updates of one sample | at most 333 cycles | 38 | bench `+test=workload` |
| die area | at most 6,588,000 um2 | 2,250 x 2,928 um | `signoff-6` |
| routing | no overflow, no violation | 1 global cell over in the second ECO round's global routing (cleared in detailed routing), 0 router violations, 0 antenna nets | `route-8` |
| static IR drop | 2.5% per rail | 0.59% (VDD), 0.48% (VSS) | `signoff-6` |
| DRC and LVS | clean | DRC 3 of 3, LVS 26 of 26 | `signoff-6` |
| DC current density | within the LEF limits | 46.2% of the limit at most | `signoff-6` |

Core 1,549.92 x 2,226.42 um, 51.95% starting and 62.31% final utilization. Sign-off counts
57,456 synthesized cells and 74,662 placed cells (the planned size was 30,000; see
`runs/synthesis-multipliers.rst`). Power is 72.6 mW in func mode at the typical corner.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout, Python 3
with pytest, and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow platform files in
`$FLOW_HOME/platforms/ihp-sg13g2`. The flow stages are the project's own OpenROAD scripts; the
platform folder only supplies the kit's views.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the own scripts' tests on good and bad inputs, the four-state reset check, the unit benches, synthesis and the flow through placement with scan chains, `signoff run --early` on the placed database, and the floorplan check |
| `make synth` | synthesis to `build/synth/icefisher.v` |
| `make place picture` | floorplan, scan replacement, power grid, placement, scan stitching and the layout picture under `build/flow/` |
| `make cts grt route eco final` | clock tree with the channel clock sources, the macro offset and repair, global routing, detailed routing with antenna repair and fill cells, the ECO stages, and the final database with its extracted report |
| `make build/flow/final.gds` | the GDS with seal ring and fill |
| `make eco` | the two ECO rounds on the routed database, ending in `build/flow/9_8_eco2.odb`, which the final stage reads. Round 1: output clock tree, test clock taps, long clock leaves, repair on extracted wires in func and scan mode, detailed routing again on the stored global routes of the unchanged nets, antenna repair and fill. Round 2, on round 1's routed database: tree buffers with over 0.2 ns of slew made buf_16, repair of data nets only on extracted wires, scan-mode hold repair that leaves the functional setup paths alone, routing and antennas as in round 1 |
| `make scan-check scan-sim` | the chain trace check and a shift simulation through every chain |
| `make reset-x` | Icarus four-state simulation: no control output unknown after reset |
| `make script-tests` | each own sign-off script on a good sample and on bad inputs |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make views` | the hand-off views of the routed database in `build/flow/views/`: the GDS with seal ring and fill, a LEF abstract, Liberty models and SPEF at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, the netlist with and without supply pins, and a flat SDC per mode, each checked as it is written |
| `make pad-list` | the pad table `doc/pads.rst` and the pinout `doc/img/pinout.png` from the routed database, held to the pad list and Ports table of `doc/interface.rst` |
| `make unit` | the ten unit benches, with assertions on |
| `make mbist-record scan-record` | MBIST on the final netlist into `runs/mbist.rst`, and the shift through every chain with the extracted delays at the slow and fast corners into `runs/scan.rst` (about an hour) |
| `make signoff` | rebuilds everything, runs the whole `signoff run --record` (which writes its figures to `runs/signoff.csv`) and then the own scripts (scan chains and shift, reset-x, SRAM slack, utilization, current density, MBIST record) |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.

## Documents

- `doc/plan.rst`: the specification with floorplan, clocking, resets and budgets.
- `doc/interface.rst`: ports, pad list, SPI frames, registers, record and port protocol, MBIST.
- `doc/design_review.rst`: review findings and the test or run that covers each.
- `doc/integration.rst`: supplies, clocks, resets, MBIST and scan sequences, board loads, views and what is not signed off, for board and test.
- `doc/pads.rst`: the generated pad table, with the pinout in `doc/img/pinout.png`.
- `runs/`: the table of runs and their records.

## Checks that stand open or in for sign-off

- Mutants: 25 of 30 general mutants are caught by the bench, against a bar of 26; the survivors
  and the reasons they cannot reach an output are listed in `signoff/pending`.
- The status outputs carry a three-cycle path that expresses their 20 ns budget to an asynchronous
  board input; sign-off notes it as needing the project's own argument, which is in the
  specification's section on status outputs.
- Scan shift through every chain, chain balance, the four-state reset run, the SRAM slack target,
  utilization, DC current density and the MBIST record are project scripts (`make signoff`),
  because sign-off does not measure them. Each is run on bad inputs by `make script-tests`.
- Routing, top layer: sign-off names the 29 nets from the pad cells to their bond pads as routed
  above Metal5, though they have no wire and the pad pin meets the bond pad on TopMetal2 by
  abutment. The item stays open in `signoff/pending` as a fault of the check (seen on `route-1`,
  `route-2`, `route-4`, `route-7` and `route-8`, signoff 1.6d); the final stage's own check that
  every other signal net has wires stands in for it.
- MISO carries an 8 pF board load in the constraints, the other outputs 10 pF. The statement of
  work gives 10 pF for the output port only, and no tri-state pad of the kit is characterised
  beyond 10 pF, which MISO's pad with its own net would pass.
- The Liberty models give `out_d[3:0]` and `out_stb` no arcs: the output port runs on a clock
  divided inside the chip, which the model writer cannot relate to a pin, so its timing against
  `out_stb` stays in the chip's SDC.
- The ECO stage (`make eco`) routes every signal net in detail again: the nets that it leaves
  unchanged keep their stored global routes, and only the changed nets get new ones. Routing only
  the changed nets with the other wires kept did not work (`runs/route-5.rst`): the kept wires on
  macro and pad pins are read back as non-orthogonal segments (`DRT-1010`), and new cells under
  kept wires gave hundreds of thousands of violations. In round 1 the repair before routing read
  +0.07 ns setup and +0.10 ns hold, with the trunk nets of the macro tree that took test clock taps
  estimated from placement; routed, that tree was up to 0.86 ns later and sign-off read -0.81 and
  -0.25 ns. Round 2 changes no clock wire and repaired to +0.13 and +0.12 ns; routed, its changed
  data nets came out longer than estimated, and sign-off read -0.75 ns setup with hold passing.
- The scan shift with extracted delays (`make scan-record`, `runs/scan.rst`) shifts every bit of
  every chain of `route-8`'s netlist at the slow and at the fast corner (on `route-7`, chain 3
  lost 3 flops at the fast corner).