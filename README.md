# Icefisher-ELR

Icefisher-ELR is a dual-loop eLoran H-field receiver chip in IHP SG13G2. It decimates the
north-south and east-west loop samples of an external 12-bit ADC from 4 MSPS to 400 kSPS, removes
each station's phase code, stacks 128-point windows for up to 16 stations in eight SRAM banks,
steers the two loops onto one signal per station by constrained LMS, tracks the standard zero
crossing and sends a time-of-arrival record per station and group on a 4-bit port. The core runs
at 133 MHz. The chip is one flat level with 56 pads and ten single-port SRAMs, with memory BIST
over SPI and four scan chains.

![Routed layout](doc/img/routed.png)

The picture is the routed database of `route-27b`, the layout of the repaired RTL on the main
branch: the bank column and `tmem` on the west, `wmem` in the north-east corner, the pad ring, and
the channel wiring (Metal3 and Metal5, in yellow) running east from each macro's pins. It was
drawn by `flow/picture.py` from `build/flow/final.def`. The placed database of the same run is in
`doc/img/placed.png`, and the pinout in `doc/img/pinout.png`.

**Status: not signed off.** The RTL on the main branch carries three functional repairs, and no
layout of them has yet passed sign-off. The schedule applies a tracker move as soon as the
tracker ends and makes the start test again after a copy of the shadow at a group boundary. The
steering engine keeps 14 fraction bits per weight, rounds its update and puts the gain back on the
constraint at the end of every pass. The tracker keeps the nominal pos on a pass that starts from
defaults. Release 1.5 and every layout before it were built from RTL without them, so the chip of
record still carries those defects: a group can open at the old offset after a write of
`ST_OFFSET` or `ST_GRI` and carry the new offset in its record, a tracker move is lost when the
host writes another station register before the next group, and the LMS weights drift off unit
gain over hundreds of passes (the gain `C.W/|C|^2` rose from 1.00 to 1.8 in 300 passes at the
unit bench's steady groundwave). `route-27b` (`runs/route-27.rst`), a `make signoff THREADS=8`
of b9283c5, is the first layout of the repaired RTL built to the end and signed off: SIGNOFF FAIL
(`signoff-10`), on three targets, each listed under the targets table with its figure:

- clock pin slew at the typical corner: 220.52 ps against at most 150 ps at the adc_clk reset
  synchronizer's first flop (`u_core.u_clocks_resets.u_adc_reset_sync.meta_q`), 6 of 10,276 clock
  pins over, all on adc_clk, in func, mbist and scan mode;
- slew at the slow corner on two write data pins of `tmem`: `A_DIN[21]` 0.736 ns and `A_DIN[17]`
  0.610 ns against at most 0.5952 ns, in every mode;
- die area: 6,759,000 um2 (2,250 x 3,004 um) against at most 6,588,000 um2.

Mutants stay open (25 of 30, as in every sign-off since `signoff-5`). Setup (+0.194 ns at the slow
corner), hold (+0.115 ns at the fast corner), recovery and removal, DRC, LVS, antennas, the RTL
equivalence, gate-level simulation, IR drop, power, crossings, constraints, the bench and coverage
pass, and so does every project step of `make signoff`, which therefore ends with an error for the
sign-off's verdict alone. No release rests on that layout.

Release 1.5 (git tag `v1.5`) rests on `signoff-9`: `make signoff
THREADS=10` run once from a clean checkout of 6f21c3b, which built the layout from the committed
netlist through the four ECO rounds (`make eco`), the final stage and the GDS, and then signed it
off: SIGNOFF OPEN (`runs/route-10.rst`). The commits after 6f21c3b change records only. That build
equals `route-10`, the layout of record, stage for stage (instances, nets and every net's routed
length; the final netlist and DEF byte for byte, the GDS by `strmcmp`), and every item of
`signoff-9`, and every figure but the RTL simulation's run time, equals `signoff-8`'s, the sign-off
of `route-10` in the working tree. Setup, hold, recovery and removal pass in every mode and corner
(setup +0.039 ns at the slow corner, hold +0.107 ns at the fast one); slew and capacitance pass in
every mode and corner; clock pin slew and the scan-mode port skew pass; DRC, LVS, antennas, the RTL
equivalence, gate-level simulation, IR drop, power, crossings, constraints, the bench and coverage
pass; every project script passes. Two items stayed open: mutants 25 of 30 against a bar of 26 (the
same five survivors since `signoff-5`), still in `signoff/pending`, and the routing check's top
layer, which counted the bond-pad ports on TopMetal2. The locked limits no longer set a top
routing layer; the project's signal-layer step checks the requirement on the final database
instead (below), and found no signal wire above Metal5 in `route-10`.

The clean clone has no locked limits beside it, so `lock` was N/A in `signoff-9`; `signoff lock` in
the working tree, with the same `signoff` files, gave LOCK PASS. In the whole `make signoff` from a
clean checkout the stages' logged times add up to 7.8 hours on this machine, some with pauses in
them, and the sign-off with the project's steps took 37 minutes more. `make ci` was run from a clean
checkout with an empty HOME.

Against release 1.3 (`route-9`, `signoff-7`, tag `v1.3`): setup went from -0.51 ns on 12 endpoints
(3.62 ns in all) to +0.039 ns, the two scan-mode capacitance pins to none, and the fast-corner hold
from +0.065 to +0.107 ns. Release 1.4 is the same layout (`route-10`, `signoff-8`, tag `v1.4`),
before its clean-checkout run. Release 1.2 is `route-8` (`signoff-6`, tag `v1.2`), release 1.1
`route-7` (`signoff-5`, tag `v1.1`), release 1.0 `route-4` (`signoff-3`, tag `v1.0`).

The main branch builds the chip from its RTL: synthesis gives one netlist for one commit
(`runs/synthesis-repeat.rst`), and one flow takes it through placement, the clock tree, global
routing, detailed routing and one ECO stage. Release 1.5 was built from a netlist committed at
its tag, through four ECO rounds on routed databases, and stays buildable from tag `v1.5`. No
release rests on the new flow yet:

- `route-13` (`runs/route-13.rst`), its first clean-checkout run, met the clock tree stage's
  target and missed global routing's (-1.538 ns of setup at the slow corner), and its detailed
  routing stage failed at its end (7 antenna nets, 4 diodes past their fence).
- `route-14` (`runs/route-14.rst`) took `route-13`'s tree through global routing with every
  repair routed incrementally (-0.848 ns), detailed routing with one-iteration antenna rounds
  (0 violations, 0 antenna nets), the ECO stage and sign-off: SIGNOFF FAIL, on setup in
  `u_decim` at the slow corner in func and mbist mode (-0.920 ns, 134 endpoints) and on 6 slew
  and 1 capacitance pins; DRC, LVS, antennas, IR drop, equivalence, gate-level simulation, clock
  pin slew, the scan-mode port skew and hold (+0.082 ns at the fast corner) passed, with one ECO
  stage where release 1.5 took four rounds.
- `route-15` (`runs/route-15.rst`) ran the RTL change in `decim` below, placement repair on
  longer signal wires and a new order of global routing's steps. After global routing and its
  hold step, each corner alone, setup read +0.158 ns (func) and +0.065 ns (scan) at the slow
  corner and hold -0.043 ns at the fast one, against the stage target of +0.2 ns and +0.05 ns.
  It was routed in detail (`route-15g`); its extraction read setup -0.019 ns (a clock gate
  enable behind three hold delay cells), hold -0.065 ns and 4 slew pins, and it went no further.
- `route-16` (`runs/route-16.rst`) is a clean-checkout `make signoff` of 12f9a88, whose global
  routing repairs setup, slew and capacitance on wires at 1.2 times their per-length values
  (`route-14`'s worst paths read 0.67 ns better on global routes than extracted, and 0.23 ns worse
  at 1.2 times; `flow/path_gap.tcl`). Its extraction after detailed routing read setup +0.013 ns,
  hold -0.026 ns (the write data pins of `wmem`) and no slew or capacitance violation, so the ECO
  stage did its work. Sign-off of its layout, run by hand on its build folder once the GDS was
  written (4 h 25 min after the start, on a shared machine): every item passed but mutants (open)
  and record (no `--record` run), with setup +0.051 ns at the slow corner, hold +0.077 ns at the
  fast one, DRC, LVS, antennas, IR, equivalence and gate-level simulation, and the own steps
  passed. The make did not reach its own sign-off, so no release rests on it.
- `route-17` (`runs/route-17.rst`) is a clean-checkout `make signoff` of 8c8166c on a quiet
  machine. Synthesis and global routing repeated `route-16`'s byte for byte. Detailed routing
  took 119 minutes, 43 of them in three antenna rounds, since the hold step's buffers had left 95
  nets over the antenna rule. Its extraction read setup -0.016 ns (bank 0's clock gate enable) and
  hold +0.004 ns, so the ECO stage began a detailed route of every net, and the run was stopped
  3 h 11 min after the start, since it could not have ended within 5 hours. Trials on its
  databases found why the ECO stage had to route every net again: the extraction re-encodes the
  wires and the router then stops on them (DRT-1010). With the extraction in a session of its own
  the ECO's changes routed in 19 minutes with the rest kept (`route-17b`, ECO stage 51 minutes
  against 113). Sign-off of that layout, by hand without `--record`: every item passed but
  mutants (open) and record (no `--record` run), with setup +0.294 ns at the slow corner, hold
  +0.111 ns at the fast one, DRC and LVS; the own steps were not run on it. The flow now does
  that, gives the clock gates' enables 0.3 ns more setup in global routing's repairs, and repairs
  the antennas of the hold step's buffers; these have not yet run together from a clean checkout.
- `route-18` to `route-23` (`runs/route-18.rst`) are clean-checkout runs of the repaired RTL,
  each stopped once its placement, clock tree or global routing had been read. The repairs first
  cost setup in the steering engine: the start waited for the new fraction word's write-back
  (-0.90 ns after the clock tree in `route-18`), and the
  rounded 34-bit update with its barrel shift took one cycle (-0.605 ns at placement in
  `route-20`). The fraction word is now written from a capture register, and at two multipliers
  the update's step and the weight it changes are registered a cycle before the update lands (11
  of the loop's 12 engine cycles). In these runs setup repair had also strung rows of 15 to 45
  single buffers (`rebuffer*`) on side paths, which then held the worst paths; taking them out on
  `route-21`'s clock tree database moved functional setup from -0.43 to +0.22 ns, and the flow now
  does that after every setup repair before detailed routing (`remove_rebuffer_chains`).
  `route-22` and `route-23` then met the clock tree stage (+0.04 and +0.53 ns after the hold
  step), but their first global routing stopped on congestion (GRT-0116, 4 and 1 edges over by one
  track beside `decim` and `adc_if`), which no earlier run had met, and let through it ended at
  -3.77 and -2.68 ns at wires x1.2.
- `route-24` and `route-25` (`runs/route-24.rst`) found that loss. The placer had put `out_port`
  and `track` on both sides of `tmem`, and nets between the halves went round `tmem`'s east end
  (1.3 to 1.5 mm of global route for pins 170 to 190 um apart). The flow now moves every cell in
  the `tmem` channel but `tmem`'s slice to the corner above `tmem` after global placement. In
  `route-25` (clean checkout of 965b7c4) setup read +0.62 ns placed and +0.54 ns after the tree,
  and its first global routing -1.28 ns with no overflow. Global routing's repairs then lost it
  again: their incremental routings left overflow and routed the nets of logic standing in the
  band east of the column, where every channel's nets turn north or south, three to six times
  their pin boxes (`mbist_ctrl` -6.90 ns after repair_design, -2.57 ns after the second repair),
  and the stage stopped on congestion after the antenna repair (GRT-0232).
- `route-26` (`runs/route-26.rst`) is a clean-checkout `make signoff` of 5d1a7f3, the flow of
  42ea364 and 87ee1a1. Its netlist, tree and global routing databases equal `route-25`'s and
  `route-25v`'s byte for byte; the global routing database read -0.255 ns of setup at the slow
  corner alone, hold +0.169 ns and +0.030 ns, with no overflow. The detailed router then met
  44,122 violations after its first pass and still 21,564 after its third (30 to 37 minutes a
  pass); two thirds were on Metal2, where global routing had kept only half the tracks in hand,
  and over a quarter in one 100 um square of `decim` east of the column's south end, where bank
  0's channel nets leave. The run was stopped there. With Metal2 at 0.65 and Metal3 at 0.0
  (`route-26b`, 7dea3a7 and c1d3e50) global routing left 2 edges one track over in that square,
  its hold step 17, and the global routing database read -1.889 ns (`sched`, on a path from
  `track` whose launch clock arrives 0.96 ns after the capture clock); with Metal3 at 0.10 as well (`route-26a`)
  the second repair ended at -2.42 ns at wires x1.2. The detailed router's first pass on
  `route-26b` still left 39,814 violations. The square holds 760 cells at 81% of its area, more
  than twice the cells of its neighbours, about 300 of them pushed there by 25 to 300 um after
  global placement from beside bank 0's channel. No layer setting tried gives both timing and a
  detailed routing that ends within a session; the crowding of that square has to come down
  first.
- `route-27` (`runs/route-27.rst`, a clean checkout of f1d0c4b) showed where that crowding comes
  from: the cells that global placement leaves in a channel or over a bank macro were moved east of
  their mouth by a sixth of their depth, at their own height, into a band 130 um wide along the
  whole column (up to 2.4 times the density in 30 um strips at the channels' heights), which
  legalization filled to 95 to 105% of its area and spilled into `decim`. They now go to the
  nearest room east of the column below global placement's density, the deepest first (b9283c5).
  In `route-27b` legalization moved cells at most 38 um (179 um before), global routing and its
  hold step left no overflow, the global routing database read +0.449 ns of setup at the slow
  corner (func; +0.175 ns in scan) and hold +0.027 ns at the fast corner, and detailed routing
  went from 27,650 violations after its first routing to 0 after five iterations (67 minutes with
  four antenna rounds). The ECO stage, the final stage, the GDS and the sign-off followed
  (`signoff-10`, above).

Release 1.5 stays the release of record until a layout of the repaired RTL signs off.

RTL freeze: the RTL of commit bede74c is frozen. Later RTL changes need a reason from a report, a
review or a failing test. Since the freeze, three changes were made for timing, each with a
timing report as its reason: `decim` selects its partial sum by a one-hot register decoded a
stage early, and each bank slice takes the stack's sample into its operand register as it comes
and inverts it at the adder (the placement report); `decim` reads the partial sum a stage ahead,
beside the multiply, and takes the value written in the same cycle when the accumulate stage
writes that slot, so that the accumulate stage holds only the add (the routed extraction of
`route-14`, where the select-read-add path missed by 1.437 ns). Two functional changes followed,
each with tests that failed before it: `sched` applies a tracker move when the tracker ends and
makes the start test again after a copy at a boundary (unit runs `+test=boundary`, `move`,
`move_write`, `move_clear` and the bench's `offset_boundary`), and the steering engine keeps 14
fraction bits per weight, rounds its update and puts the gain back on the constraint at the end of
every pass (unit runs `+test=unit_gain` and `skywave`, and the model's tests of the same).

## Targets and results

Figures are from `signoff-9`, the clean-checkout sign-off of `route-10`'s layout, unless the run
column says otherwise; `signoff-8` gave the same. That layout was built from RTL before the
schedule, steering engine and tracker repairs above.

| Target (statement of work) | Limit | Measured | Run |
|---|---|---|---|
| MBIST March of all ten macros | at most 4,000 cycles | 2,584 cycles on the final netlist | `runs/mbist.rst` |
| per-macro MBIST pass and fail over SPI | each macro | inject on each of the 10 macros sets exactly its fail bit | `runs/mbist.rst` |
| MBIST entered in mid-traffic | stacking resumes | every record after MBIST equals the reference model (16 of 16) | `runs/mbist.rst` |
| MBIST mode at 133 MHz | closes | setup +0.039 ns (slow), +2.80 ns (typical), as func; hold passes | `signoff-9` |
| functional SRAM inputs and read-data registers | at least 0.5 ns setup slack | inputs 2.346 ns, read-data registers 2.311 ns | `signoff-9`, `scripts/sram_slack.py` |
| setup and hold in every mode, slow and fast corners | no violation | setup +0.039 ns (slow) at worst; hold +0.107 ns (fast) at worst | `signoff-9` |
| recovery and removal | no violation | pass | `signoff-9` |
| clock pin slew (typical) and scan-mode port skew | at most 150 ps and 1.2 ns | 131.5 ps and 1.05 ns | `signoff-9` |
| scan chain lengths | within 2% | 2,447 to 2,451 flops | `signoff-9`, `scripts/scan_chains.py` |
| scan shift through every chain | every bit out as shifted in | 0 mismatches without delays and with the extracted delays at the slow and the fast corner | `runs/scan.rst` |
| engine pass, scaled to four multipliers | at most 352 cycles | 648 x 2 / 4 = 324; the repaired RTL 657 x 2 / 4 = 329 (bench on 007cf61) | bench `+test=workload` |
| stack updates of one sample | at most 333 cycles | 38 | bench `+test=workload` |
| die area | at most 6,588,000 um2 | 2,250 x 2,928 um | `signoff-9` |
| routing | no overflow, no violation | 0 overflow in the fourth ECO round's global routing, 0 router violations, 0 antenna nets | `route-10` |
| static IR drop | 2.5% per rail | 0.59% | `signoff-9` |
| DRC and LVS | clean | DRC 3 of 3, LVS 26 of 26 | `signoff-9` |
| DC current density | within the LEF limits | 46.2% of the limit at most | `signoff-9` |
| signal and clock routing layers | Metal1 to Metal5 | 75,109 routed signal and clock nets, 1,763,387 wire and via shapes, none above Metal5 | `scripts/signal_layers.py` on `route-10`'s final database |

Core 1,549.92 x 2,226.42 um, 51.95% starting and 62.49% final utilization. Sign-off counts
57,456 synthesized cells and 75,027 placed cells (the planned size was 30,000; see
`runs/synthesis-multipliers.rst`). Power is 72.6 mW in func mode at the typical corner.

The layout of the repaired RTL on the main branch, `route-27b`, signed off as `signoff-10`
(`make signoff THREADS=8` of b9283c5, `runs/route-27.rst`; `runs/signoff.csv` holds its figures):

| Target (statement of work) | Limit | `signoff-10` | Verdict |
|---|---|---|---|
| setup and hold in every mode, slow and fast corners | no violation | setup +0.194 ns (slow), hold +0.115 ns (fast) at worst | pass |
| clock pin slew (typical) | at most 150 ps | 220.52 ps at `u_adc_reset_sync.meta_q`, 6 of 10,276 pins over (adc_clk) | **miss** |
| slew (slow corner) | the pins' limits | `tmem` `A_DIN[21]` 0.736 ns and `A_DIN[17]` 0.610 ns, at most 0.5952 ns | **miss** |
| scan-mode port skew | at most 1.2 ns | 0.822 ns (slow) | pass |
| die area | at most 6,588,000 um2 | 6,759,000 um2 (2,250 x 3,004 um) | **miss** |
| functional SRAM inputs and read-data registers | at least 0.5 ns setup slack | inputs 1.701 ns, read-data registers 2.165 ns | pass |
| engine pass, scaled to four multipliers | at most 352 cycles | 657 x 2 / 4 = 328.5 | pass |
| MBIST March of all ten macros | at most 4,000 cycles | 2,584 cycles on the final netlist | pass |
| routing, DRC, LVS, antennas | clean | 0 router violations, DRC 3 of 3, LVS 27 of 27, 0 antenna nets | pass |
| static IR drop | 2.5% per rail | 0.632% (VDD) | pass |
| DC current density | within the LEF limits | 50.9% of the limit at most | pass |
| scan chain lengths and shift | within 2%; every bit out as shifted in | 2,564 to 2,567 flops; 0 mismatches without delays | pass |

Mutants stay open (25 of 30, bar 26). Power is 75.0 mW in func mode at the typical corner; final
utilization 61.93%. The shift with extracted delays (`make scan-record`), the hand-off views and
the pad list were not made from this layout.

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
| `make place picture` | synthesis, floorplan, scan replacement, power grid, placement, scan stitching and the layout picture under `build/flow/` |
| `make cts grt route eco final` | the clock tree with the channel clock sources, the macro offset, the clock edits and repair (both corners, then each corner alone, then scan mode), global routing with repair, detailed routing with antenna repair and fill cells, the ECO stage, and the final database with its extracted report |
| `make build/flow/final.gds` | the GDS with seal ring and fill |
| `make eco` | one ECO stage on the routed database: repair on extracted wires in func and scan mode, global routes for the changed nets timed before detailed routing, detailed routing of the changed nets with the other wires kept, antennas and fill. A routed database with nothing to repair passes through it unchanged |
| `make timing-record` | each corner alone in func and scan mode after placement, the clock tree and global routing (`flow/stage_timing.tcl`), and the estimates of those stages against the routed database's extraction (`flow/correlate.tcl`), into `build/flow/reports/stage_timing.txt` |
| `make scan-check scan-sim` | the chain trace check and a shift simulation through every chain |
| `make reset-x` | Icarus four-state simulation: no control output unknown after reset |
| `make script-tests` | each own sign-off script on a good sample and on bad inputs |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make views` | the hand-off views of the routed database in `build/flow/views/`: the GDS with seal ring and fill, a LEF abstract, Liberty models and SPEF at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, the netlist with and without supply pins, and a flat SDC per mode, each checked as it is written |
| `make pad-list` | the pad table `doc/pads.rst` and the pinout `doc/img/pinout.png` from the routed database, held to the pad list and Ports table of `doc/interface.rst` |
| `make unit` | the ten unit benches, with assertions on |
| `make mbist-record scan-record` | MBIST on the final netlist into `runs/mbist.rst`, and the shift through every chain with the extracted delays at the slow and fast corners into `runs/scan.rst` (about an hour) |
| `make signoff` | rebuilds everything with the stage timing record, runs the whole `signoff run --record` (which writes its figures to `runs/signoff.csv`) and then the own scripts (scan chains and shift, reset-x, SRAM slack, utilization, current density, signal layers, MBIST record) |

Make rebuilds a result when the content of one of its inputs changes, not its date: each rule names
its inputs through hash stamps under `build/stamps` (`Makefile`, content stamps). A checkout or a
copy that leaves the files as they were rebuilds nothing. Since every stamp is checked on each call,
`make -n` lists every stage whose inputs exist; `make --trace` shows what a real run does and why.

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.

## Documents

- `doc/plan.rst`: the specification with floorplan, clocking, resets and budgets.
- `doc/interface.rst`: ports, pad list, SPI frames, registers, record and port protocol, MBIST.
- `doc/design_review.rst`: review findings and the test or run that covers each.
- `doc/integration.rst`: supplies, clocks, resets, MBIST and scan sequences, board loads, views and what is not signed off, for board and test.
- `doc/pads.rst`: the generated pad table, with the pinout in `doc/img/pinout.png`.
- `runs/`: the table of runs and their records.

## Checks that stand open or in for sign-off

- Layout of the repaired RTL: `route-27b` signed off with SIGNOFF FAIL (`signoff-10`,
  `runs/route-27.rst`) on clock pin slew, the slew of two `tmem` write data pins and die area
  (figures above and under the targets table). The causes, as read from the final database:
  - the adc_clk reset synchronizer stands at y 1,482 um, about 1.1 mm north of the rest of its
    clock domain (`adc_if`, by the ADC pads), so its leaf net from the tree's buffer at y 665 um
    runs 1,340 um with 16 antenna diodes; the tree stage buffers long clock wires only on nets that
    feed clock gates;
  - `track`'s buffers in the corner above `tmem` drive `tmem`'s write data pins on its south edge
    round `tmem`'s east end (545 and 645 um of wire for `A_DIN[17]` and `A_DIN[21]`); the ECO
    stage sizes drivers before its detailed routing, which rerouted these nets longer (7 of the
    pins read 1.04 to 1.22 ns after it), and nothing repairs slew after that routing;
  - the floorplan sets the core height for 52% utilization of the synthesized cell area, and the
    repaired RTL's 1,008,645 um2 make the die 3,004 um high (2,928 um for release 1.5).

  None of these has been repaired; each needs a change of the flow and a new layout.
  Every figure in the targets table is of release 1.5's layout.
- Global routing of the repaired RTL: the cells that leave the bank column had been packed into a
  band along the column's east edge, in front of the mouths that every channel's nets leave by,
  and global routing's repairs then met detours and overflow there (`route-25`, `route-26`). Since
  b9283c5 they go to the nearest room below global placement's density, and `route-27b` passed
  global routing and its hold step with no overflow and +0.449 ns of setup, and routed in detail to
  0 violations (`runs/route-27.rst`). The overflow check after global routing's last routing
  stands; `GRT_ALLOW_CONGESTION=1` lets overflow through for a trial.
- Mutants: 25 of 30 general mutants are caught by the bench, against a bar of 26; the survivors
  and the reasons they cannot reach an output are listed in `signoff/pending`.
- The status outputs carry a three-cycle path that expresses their 20 ns budget to an asynchronous
  board input; sign-off notes it as needing the project's own argument, which is in the
  specification's section on status outputs.
- Scan shift through every chain, chain balance, the four-state reset run, the SRAM slack target,
  utilization, DC current density, the signal layers and the MBIST record are project scripts (`make signoff`),
  because sign-off does not measure them. Each is run on bad inputs by `make script-tests`.
- Signal layers: the statement of work keeps signal and clock routing on Metal1 to Metal5. The
  sign-off's routing check counts ports, and every signal port of the chip is its bond pad on
  TopMetal2, so the locked limits set no top layer. `scripts/signal_layers.py`, a step of
  `make signoff`, reads every wire and via of every signal and clock net in the final database and
  the database's routing layer settings; it fails on a database with a signal wire on TopMetal1,
  on one without routed nets and on a missing file (`make script-tests`).
- MISO carries an 8 pF board load in the constraints, the other outputs 10 pF. The statement of
  work gives 10 pF for the output port only, and no tri-state pad of the kit is characterised
  beyond 10 pF, which MISO's pad with its own net would pass.
- The Liberty models give `out_d[3:0]` and `out_stb` no arcs: the output port runs on a clock
  divided inside the chip, which the model writer cannot relate to a pin, so its timing against
  `out_stb` stays in the chip's SDC.
- Timing with both corners in one OpenSTA session reads the paths from and to the generated
  output clocks (`out_clk`, `out_stb`) wrong: the fast corner takes the slow corner's latency up
  to their divider. In a trial of this flow after the tree the output port read -0.66 ns with both
  corners loaded and +4.05 ns with the slow corner alone; release 1.5's flow read its -1.88 ns
  after the tree and -3.61 ns at global routing on the output port in both-corner sessions. The
  flow therefore repairs after the tree with both corners loaded but hold on those paths left
  out, then at each corner alone; global routing times the slow corner alone, and the hold step
  after it loads both corners with the output clocks' hold left out, so that its buffers keep off
  slow-corner setup paths; the stage timing reports time each corner alone. The ECO still loads
  both corners and leaves those paths out entirely, so that after routing only sign-off times
  them.
- Placement and clock tree estimates gave large nets about two thirds of their extracted
  capacitance (`flow/correlate.tcl` on `route-10`), so setup repair on placement estimates takes
  signal wires at 1.5 times their per-length values; hold repair and clock wires keep the plain
  ones. Global routing repairs, routes every net again (since 42ea364; incrementally before),
  brings the fences back, repairs again, and puts diodes and jumpers in last: in this OpenROAD a timing repair after
  `repair_antennas` stops with EST-0104 (`runs/route-15.rst`). Global routing's setup and
  electrical repairs take wires at 1.2 times their per-length values, from `route-14`'s paths
  (`runs/route-16.rst`); in `route-16` the extraction then read setup +0.013 ns after the stage
  had read +0.158 ns on the plain values. Hold on the SRAMs' data pins reads 0.11 to 0.13 ns worse
  extracted than on global routes, more than the hold step's margin of 0.1 ns covers.
- The clock edits (output clock tree, test clock taps, clock pin slew) are measured on placement
  estimates; no stage measures them again before sign-off (`doc/design_review.rst`, clock tree
  stage review).
- The ECO stage (`make eco`) now routes only the changed nets in detail and keeps the other
  nets' wires, since its extraction runs on a copy of the database (`runs/route-17.rst`). Until
  then it routed every signal net again, because keeping the wires had stopped the router
  (`runs/route-5.rst`; the cause was the extraction's re-encoding of the wires). The kept-wire
  ECO has run once, on `route-17`'s routed database (`route-17b`); it has not yet run from a clean
  checkout. Release 1.5 needed four full-routing rounds (`runs/route-7.rst` to
  `runs/route-10.rst`).
- The scan shift with extracted delays (`make scan-record`, `runs/scan.rst`) shifts every bit of
  every chain of `route-10`'s netlist at the slow and at the fast corner, as on `route-9` and `route-8` (on `route-7`, chain 3
  lost 3 flops at the fast corner).