# Icefisher-ELR

Icefisher-ELR is a dual-loop eLoran H-field receiver chip in IHP SG13G2. It decimates the
north-south and east-west loop samples of an external 12-bit ADC from 4 MSPS to 400 kSPS, removes
each station's phase code, stacks 128-point windows for up to 16 stations in eight SRAM banks,
steers the two loops onto one signal per station by constrained LMS, tracks the standard zero
crossing and sends a time-of-arrival record per station and group on a 4-bit port. The core runs
at 133 MHz. The chip is one flat level with 56 pads and ten single-port SRAMs.

**Status: not signed off.** The last whole sign-off run is `signoff-2` on `route-2`
(`runs/signoff-2.rst`): SIGNOFF FAIL. DRC, LVS, antennas, the RTL equivalence, IR drop, the bench,
coverage, crossings and constraints pass; LVS, antennas and the RTL equivalence failed only on their
pending rows of `signoff-1`, under which nothing failed any more, and those rows are removed. Timing (setup -7.62 ns and hold -2.32 ns at the slow
corner), electrical limits, clock slew and scan port skew, and the mutant bar stay open, each in
`signoff/pending` with its figure and cause. The project's own scripts all pass on `route-2`.
`route-2` is the flow of commit bbaa0c4. The flow now carries the two fixes that `signoff-2` called
for (channel members by majority, clock gates fed through the channels' mouths): `route-3`
reaches global routing with -1.57 ns setup on global-route wires and no overflow
(`runs/route-3.rst`), and is not yet routed in detail or signed off.

RTL freeze: the RTL of commit bede74c is frozen. Later RTL changes need a reason from a report, a
review or a failing test.

![Routed layout](doc/img/routed.png)

The picture is the routed database of `route-2`: the bank column and `tmem` on the west, `wmem` in
the north-east corner, the pad ring, and the channel wiring (Metal3 and Metal5, in yellow) running
east from each macro's pins. The placed database of `place-4` is in `doc/img/placed.png`.

## Targets and results

| Target (statement of work) | Limit | Measured | Run |
|---|---|---|---|
| MBIST March of all ten macros | at most 4,000 cycles | 2,584 cycles | bench `+test=mbist` |
| per-macro MBIST pass and fail over SPI | each macro | inject on each of the 10 macros sets exactly its fail bit | bench `+test=mbist` |
| MBIST mode at 133 MHz | closes | +0.05 ns setup after the clock tree, slow corner, wires estimated | `cts-1` |
| functional SRAM inputs and read-data registers | at least 0.5 ns setup slack | inputs 2.00 ns or more (bank 0 A_MEN), read-data registers 2.28 ns or more | `signoff-2`, `scripts/sram_slack.py` |
| SRAM input hold with the macro clock offset | met at slow and fast, no padding at the pins | functional pins +0.139 ns (slow), +0.058 ns (fast); BIST data pins -1.335 ns (slow), -0.917 ns (fast) | `signoff-2` |
| scan chain lengths | within 2% | 2,447 to 2,451 flops | `signoff-2`, `scripts/scan_chains.py` |
| engine pass, scaled to four multipliers | at most 352 cycles | 648 x 2 / 4 = 324 | bench `+test=workload` |
| stack updates of one sample | at most 333 cycles | 38 | bench `+test=workload` |
| setup and hold in every mode, slow and fast corners | no violation | setup -7.62 ns (slow), -1.26 ns (typical); hold -2.32 ns (slow), -1.34 ns (fast), in func and mbist | `signoff-2` |
| global routing | no overflow | 0 overflowed cells; detailed routing 0 violations | `route-2` |
| static IR drop | 2.5% per rail | within the limit (sign-off `ir` passes) | `signoff-2` |
| DRC and LVS | clean | DRC 3 of 3 items pass (the kit's extra rules not run, over 10,000 cells); LVS every item passes | `signoff-2` |
| scan shift through every chain | every bit out as shifted in | 0 mismatches on 4 chains of the final netlist | `signoff-2` |
| DC current density | within the LEF limits | 53.6% of the limit at most | `signoff-2` |

Die 2,250 x 2,928 um, core 1,549.92 x 2,226.42 um, 51.96% starting utilization
(standard cells 946,513 um2 plus macros 846,423 um2 over the core rows), from the floorplan log of
`place-4`; its placement ended with +0.17 ns worst setup slack by the flow's own estimate.
Synthesis gives 53,576 cells (the planned size was 30,000; see `runs/synthesis-multipliers.rst`).

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout, Python 3
with pytest, and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow platform files in
`$FLOW_HOME/platforms/ihp-sg13g2`. The flow stages are the project's own OpenROAD scripts; the
platform folder only supplies the kit's views.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the own scripts' tests on good and bad inputs, the four-state reset check, synthesis and the flow through placement with scan chains, `signoff run --early` on the placed database, and the floorplan check |
| `make synth` | synthesis to `build/synth/icefisher.v` |
| `make place picture` | floorplan, scan replacement, power grid, placement, scan stitching and the layout picture under `build/flow/` |
| `make cts grt route final` | clock tree with the macro offset and repair, global routing, fill cells and detailed routing, the final database |
| `make build/flow/final.gds` | the GDS with seal ring and fill |
| `make scan-check scan-sim` | the chain trace check and a shift simulation through every chain |
| `make reset-x` | Icarus four-state simulation: no control output unknown after reset |
| `make script-tests` | each own sign-off script on a good sample and on bad inputs |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make signoff` | rebuilds everything, runs the whole `signoff run --record` (which writes its figures to `runs/signoff.csv`) and then the own scripts (scan chains and shift, reset-x, SRAM slack, utilization, current density, MBIST record) |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.

## Documents

- `doc/plan.rst`: the specification with floorplan, clocking, resets and budgets.
- `doc/interface.rst`: ports, pad list, SPI frames, registers, record and port protocol, MBIST.
- `doc/design_review.rst`: review findings and the test or run that covers each.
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
  abutment. The item stays open in `signoff/pending` as a fault of the check (seen on `route-1`
  and again on `route-2`); the final stage's own check that every other signal net has wires
  stands in for it.
- The MISO pad (IOPadTriOut16mA, as the architecture names it) is characterised up to 10 pF. With
  the constraints' 10 pF board load on every output, its pin carries 10.25 pF and the capacitance
  item fails; the statement of work gives the 10 pF load for the output port only.
