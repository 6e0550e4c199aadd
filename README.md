# Icefisher-ELR

Icefisher-ELR is a dual-loop eLoran H-field receiver chip in IHP SG13G2. It decimates the
north-south and east-west loop samples of an external 12-bit ADC from 4 MSPS to 400 kSPS, removes
each station's phase code, stacks 128-point windows for up to 16 stations in eight SRAM banks,
steers the two loops onto one signal per station by constrained LMS, tracks the standard zero
crossing and sends a time-of-arrival record per station and group on a 4-bit port. The core runs
at 133 MHz. The chip is one flat level with 56 pads and ten single-port SRAMs.

**Status: not signed off.** The design is placed; clock tree, routing, GDS and the full sign-off
run are not done yet. Open items are in `signoff/pending`.

![Placed layout](doc/img/placed.png)

The picture is the placed database of the run `place-2` (see `runs/`), with the bank column and
`tmem` on the west, `wmem` in the north-east corner and the pad ring. That run placed the netlist of
the first synthesis at four multipliers; the committed RTL uses two and is placed by `make place`.

## Targets and results

| Target (statement of work) | Limit | Measured | Run |
|---|---|---|---|
| MBIST March of all ten macros | at most 4,000 cycles | 2,584 cycles | bench `+test=mbist` |
| per-macro MBIST pass and fail over SPI | each macro | inject on each of the 10 macros sets exactly its fail bit | bench `+test=mbist` |
| MBIST mode at 133 MHz | closes | +0.041 ns setup at placement (ideal clocks, four multipliers) | `place-2` |
| functional SRAM inputs and read-data registers | at least 0.5 ns setup slack | 1.69 ns worst read-data register before placement; not yet measured after the tree | `synth-1` |
| scan chain lengths | within 2% | 0.04% on a development placement; not yet stitched in the main flow | scan stitch run |
| engine pass, scaled to four multipliers | at most 352 cycles | 648 x 2 / 4 = 324 | bench `+test=workload` |
| stack updates of one sample | at most 333 cycles | 38 | bench `+test=workload` |
| setup and hold in every mode, slow and fast corners | no violation | not run (needs the clock tree and routing) | |
| static IR drop | 2.5% per rail | not run | |
| DRC and LVS | clean | not run | |

Die 2,250 x 2,928 um, core 1,549.92 x 2,226.42 um, 51.96% starting utilization
(standard cells 946,513 um2 plus macros 846,423 um2 over the core rows), from the floorplan log of
`place-3`, the clean-checkout run of `make ci` on the committed RTL at two multipliers; its
placement ended with +0.17 ns worst setup slack by the flow's own estimate. Synthesis gives
53,576 cells there (the planned size was 30,000; see `runs/synthesis-multipliers.rst`).

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout, Python 3
with pytest, and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow platform files in
`$FLOW_HOME/platforms/ihp-sg13g2`. The flow stages are the project's own OpenROAD scripts; the
platform folder only supplies the kit's views.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants`, the four-state reset check, synthesis and the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make synth` | synthesis to `build/synth/icefisher.v` |
| `make place picture` | floorplan, scan replacement, power grid, placement and the layout picture under `build/flow/` |
| `make scan-stitch scan-check scan-sim` | four scan chains, their trace check and a shift simulation |
| `make reset-x` | Icarus four-state simulation: no control output unknown after reset |
| `make timing-place sram-slack` | placed timing per mode and the SRAM slack check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make signoff` | the whole sign-off run |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.

## Documents

- `doc/plan.rst`: the specification with floorplan, clocking, resets and budgets.
- `doc/interface.rst`: ports, pad list, SPI frames, registers, record and port protocol, MBIST.
- `doc/design_review.rst`: review findings and the test or run that covers each.
- `runs/`: the table of runs and their records.

## Checks that stand open or in for sign-off

- Mutants: 24 of 30 general mutants are caught by the bench, against a bar of 26; the survivors are
  listed in `signoff/pending`.
- The status outputs carry a three-cycle path that expresses their 20 ns budget to an asynchronous
  board input; sign-off notes it as needing the project's own argument, which is in the
  specification's port timing.
- Scan shift through every chain, chain balance, the four-state reset run and the SRAM slack
  target are project scripts, because sign-off does not measure them.
