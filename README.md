# Icefisher-ELR

Icefisher-ELR is a dual-loop eLoran H-field receiver chip in IHP SG13G2. It decimates the
north-south and east-west loop samples of an external 12-bit ADC from 4 MSPS to 400 kSPS, removes
each station's phase code, stacks 128-point windows for up to 16 stations in eight SRAM banks,
steers the two loops onto one signal per station by constrained LMS, tracks the standard zero
crossing and sends a time-of-arrival record per station and group on a 4-bit port. The core runs
at 133 MHz. The chip is one flat level with 56 pads and ten single-port SRAMs, with memory BIST
over SPI and four scan chains.

![Routed layout](doc/img/routed.png)

The picture is the routed database of `route-28b`, the layout of the RTL on the main branch: the
bank column and `tmem` on the west, `wmem` in the north-east corner, the pad ring, and the channel
wiring (Metal3 and Metal5, in yellow) running east from each macro's pins. It was drawn by
`flow/picture.py` from `build/flow/final.def`. The placed database of the same run is in
`doc/img/placed.png`, and the pinout in `doc/img/pinout.png`.

**Status: SIGNOFF OPEN on mutants alone; not signed off.** Release 1.6 (git tag `v1.6`) rests on
`signoff-11`, the sign-off of `route-28b` (`runs/route-28.rst`). Every item of the sign-off passes
but mutants, which catch 25 of 30 against a bar of 26, the same five survivors as in every
sign-off since `signoff-5` (`signoff/pending`). Setup, hold, recovery and removal, slew,
capacitance and fanout, clock pin slew, the scan-mode port skew, the die area, DRC, LVS, antennas,
the RTL equivalence, gate-level simulation, IR drop, power, crossings, constraints, the bench and
coverage pass, and so does every project step of `make signoff`, which therefore ends with an error
for the sign-off's verdict alone.

The layout carries the three functional repairs of the RTL: the schedule applies a tracker move as
soon as the tracker ends and makes the start test again after a copy of the shadow at a group
boundary; the steering engine keeps 14 fraction bits per weight, rounds its update and puts the
gain back on the constraint at the end of every pass; the tracker keeps the nominal pos on a pass
that starts from defaults. Release 1.5 (tag `v1.5`, `signoff-9` of `route-10`) and every earlier
release were built from RTL without them.

`route-28b` was built by `make signoff THREADS=8` in the working tree at d51911e. Its build folder
began as a copy of a trial's build whose synthesis and placement inputs were the same as the
commit's; make then redid global placement onwards from the content stamps, and the run was resumed
from the ECO stage after the two ECO changes of 87b4453 and d51911e (`runs/route-28.rst`). The
hand-off views (`make views`), the pad list (`make pad-list`) and the scan shift with extracted
delays (`make scan-record`) were made from its final database. A whole `make signoff` of d51911e
from a clean checkout has not been run.

The main branch builds the chip from its RTL: synthesis gives one netlist for one commit
(`runs/synthesis-repeat.rst`), and one flow takes it through placement, the clock tree, global
routing, detailed routing and one ECO stage. Release 1.5 was built from a netlist committed at its
tag, through four ECO rounds on routed databases, and stays buildable from tag `v1.5`. The runs
that led from that flow to this one are listed in `runs/README.rst` with their records.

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

Figures are from `signoff-11`, the sign-off of `route-28b` (`runs/signoff.csv` holds its figures),
unless the run column says otherwise.

| Target (statement of work) | Limit | Measured | Run |
|---|---|---|---|
| setup and hold in every mode, slow and fast corners | no violation | setup +0.332 ns (slow), hold +0.025 ns (fast) at worst | `signoff-11` |
| MBIST mode at 133 MHz | closes | setup +0.332 ns (slow), +2.976 ns (typical), as func; hold passes | `signoff-11` |
| recovery and removal | no violation | pass | `signoff-11` |
| slew, capacitance and fanout | the pins' and cells' limits | no violation in any mode or corner | `signoff-11` |
| clock pin slew (typical) and scan-mode port skew | at most 150 ps and 1.2 ns | 92.0 ps and 1.048 ns | `signoff-11` |
| functional SRAM inputs and read-data registers | at least 0.5 ns setup slack | inputs 1.723 ns, read-data registers 2.238 ns | `signoff-11`, `scripts/sram_slack.py` |
| die area | at most 6,588,000 um2 | 6,511,500 um2 (2,250 x 2,894 um) | `signoff-11` |
| engine pass, scaled to four multipliers | at most 352 cycles | 657 x 2 / 4 = 328.5 | `signoff-11` (bench) |
| stack updates of one sample | at most 333 cycles | 38 | `signoff-11` (bench) |
| MBIST March of all ten macros | at most 4,000 cycles | 2,584 cycles on the final netlist | `runs/mbist.rst` |
| per-macro MBIST pass and fail over SPI | each macro | inject on each of the 10 macros sets exactly its fail bit | `runs/mbist.rst` |
| MBIST entered in mid-traffic | stacking resumes | every record after MBIST equals the reference model (16 of 16) | `runs/mbist.rst` |
| scan chain lengths | within 2% | 2,564 to 2,567 flops | `signoff-11`, `scripts/scan_chains.py` |
| scan shift through every chain | every bit out as shifted in | 0 mismatches without delays and with the extracted delays at the slow and the fast corner | `runs/scan.rst` |
| routing | no overflow, no violation | 0 overflow after global routing and its hold step, 0 router violations, 0 antenna nets | `route-28b` |
| static IR drop | 2.5% per rail | 0.630% | `signoff-11` |
| DRC and LVS | clean | DRC 3 of 3, LVS 27 of 27 | `signoff-11` |
| DC current density | within the LEF limits | 51.8% of the limit at most | `signoff-11`, `scripts/em_check.py` |
| signal and clock routing layers | Metal1 to Metal5 | 74,485 routed signal and clock nets, 1,811,883 wire and via shapes, none above Metal5 | `signoff-11`, `scripts/signal_layers.py` |

Core 1,549.92 x 2,192.40 um, 52.01% starting and 64.22% final utilization. Sign-off counts
53,389 synthesized cells and 75,016 placed cells (the planned size was 30,000; see
`runs/synthesis-multipliers.rst`). Synthesis maps for a 4 ns delay target and recovers area below
it, which gives 921,039 um2 of standard cells (`runs/route-28.rst`). Power is 75.1 mW in func mode
at the typical corner.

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

- A whole `make signoff` of the main branch from a clean checkout: `route-28b` was built in the
  working tree from a copied build folder and resumed from the ECO stage (above), so that run
  remains to be made.
- Weaknesses of the flow seen in `route-28` (`runs/route-28.rst`): the clock stage's estimates of
  clock pin slew read up to 1.8 times low against the extraction (0.166 against 0.306 ns at the slow
  corner), and the ECO stage's timing repair could not buffer a path through `stack`'s idle tree,
  where area-mapped 4-input gates drove long wires (RSZ-0075); the ECO stage now buffers such pins
  and gates itself. Its global-route repair runs without buffer removal, which stopped the tool
  with a segmentation fault on `route-28`'s routes.
- The overflow check after global routing's last routing stands; `GRT_ALLOW_CONGESTION=1` lets
  overflow through for a trial.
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
- The clock edits (output clock tree, test clock taps, clock pin slew) are made on placement
  estimates. The ECO stage measures register clock pin slew again on the extracted wires and
  buffers every pin over 0.18 ns at the slow corner; port skew, MISO and the test clock taps are
  measured again only by sign-off (`doc/design_review.rst`, clock tree stage review).
- The ECO stage (`make eco`) now routes only the changed nets in detail and keeps the other
  nets' wires, since its extraction runs on a copy of the database (`runs/route-17.rst`). Until
  then it routed every signal net again, because keeping the wires had stopped the router
  (`runs/route-5.rst`; the cause was the extraction's re-encoding of the wires). The kept-wire
  ECO ran on `route-17`'s routed database (`route-17b`), on `route-27b` and on `route-28b`. Release
  1.5 needed four full-routing rounds (`runs/route-7.rst` to `runs/route-10.rst`).
- The scan shift with extracted delays (`make scan-record`, `runs/scan.rst`) shifts every bit of
  every chain of `route-28b`'s netlist at the slow and at the fast corner, as on `route-10`,
  `route-9` and `route-8` (on `route-7`, chain 3 lost 3 flops at the fast corner).