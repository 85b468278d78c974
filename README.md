# Louth-BEQ

Louth-BEQ is the blind adaptive equalizer and carrier tracker of a cable and broadcast test
receiver. It captures a burst of up to 2,048 symbols (16- to 256-QAM, two samples per symbol)
into on-chip SRAM, runs one to four sweeps of a decision-feedback equalizer (16 fractionally
spaced forward taps, 8 feedback taps, constant-modulus then decision-directed updates) with a
θ-matching carrier loop over the stored burst, and streams the soft decisions out. Control,
results and tap snapshots sit on AHB-Lite. The block is one flat level, `louth_beq`, in IHP
SG13G2, with a 118 MHz core clock and a 75 MHz AHB clock.

![Routed layout: SRAMs, Metal5 and TopMetal1 grid, clk trunk from the south-west corner (red) and the upper clock tree (yellow)](doc/images/louth_beq_layout.png)

## Present layout

The block as it stands is the design of commit 41184b7, laid out in run route-15. It is not
signed off, because the rule report fails (see the open items). `signoff run` reads SIGNOFF
PASS on its database (signoff-9, 28 checks pass; the lock is not applicable in the build's
clone, which lies outside the project tree, and passes in the checkout). `signoff run
--release` on the same database, from the checkout at 41184b7, reads SIGNOFF PASS with 30
checks, the lock among them (signoff-9r, 15 minutes at 6 threads).
Route-15 was one `make -k signoff NUM_CORES=8` in a clean clone of eebd1d3 with an empty build
folder (80 minutes, 50 of them to the ECO database). The clone was then advanced to 41184b7,
which changes the testbench, the documents, the sign-off configuration, the shift SDC and an
own check but no flow input, and `make -k signoff` ran again on the same build (25 minutes):
the flow stages were up to date, and it ran the routed checks, signoff-9, the views and the own
scripts. Make ended with one error, the rule report. The kit's extra DRC rules (`make
extra-drc`, 4 threads, started once the ECO database stood) had no verdict when this was
written. After an hour the front, back and well decks and five of the seven extra-rule tiles
had finished without a marker, and tiles 0 and 4 were still running, as in the attempt on
release 1.2.

Route-15r rebuilt the same layout from a clean clone (`make eco`, then `make signoff` without
`-k` at 9cb9b56). Every part of `make signoff` ran, the sign-off run read SIGNOFF PASS, and the
rule report was the one failed part. The sign-off figures and the worst timing paths came out
identical to route-15's (`runs/signoff.rst`).

Against release 1.2 (commit 8d46710):

- After a core reset `STATUS.BUSY` is held until `LOST` is set, so a `STATUS` read never
  shows `BUSY` 0 with neither `DONE` nor `LOST` (it did for one `hclk` cycle).
- A window read that a core reset meets ends with ERROR or the stored word, because the window
  data register has no reset. A result read (`MER_SIGNAL`, `MER_ERROR`, `CARRIER`) takes three
  wait states and ends with ERROR when `CORE_RESET` is 1 in one of them, so it never returns a
  word that the reset was clearing.
- The AHB reset reaches the core ends of the start and window handshakes through a two-flop
  synchronizer on `clk`, so job control's decision registers never see them change between
  `clk` edges. `hresetn` therefore has a shortest low time, given in the interface note after
  the port table.
- The shift mode leaves `scan_en` free, so its switch to all 4,805 scan-enable pins is timed:
  +11.703 ns of setup at slow and +0.375 ns of hold at fast (`make scan-enable-timing`).
- The locked limits plan 32,000 cells.
- In the flow, a scan chain whose stripe holds no reset flop ends on the nearest one of a
  neighbouring stripe, and a clock quarter with more than eight tap buffers gets a second
  quarter buffer (`runs/cts.rst`). The rule report reads 14.5 um on 1 of 342 trunk nets
  (`clk_tap_15`), against 27.5 um on 2 of 355.

Each fault has its test in the `core_reset` and `ahb_reset` runs of the testbench, which fails
on the RTL of release 1.2 and passes now (`runs/signoff.rst`). No ECO script or patch of an
earlier layout is left in the tree. Every layout, this one included, is built by the flow,
whose last stage is the ECO on the routed database.

![The clk trunk of route-15 by layer: Metal4 in blue, Metal5 in red, wire below Metal4 in green with a mark (pin access included); root at the south-west corner](doc/images/louth_beq_trunk_layers.png)

![The clk tree of route-15: root at the south-west corner, trunk, centre, quarters and taps in red, tap buffers as white marks, clock gates in green, local trees in yellow](doc/images/louth_beq_clock.png)

## Releases

Release 1.2 is the design of commit 8d46710 (route-14, signoff-8 and signoff-8r, SIGNOFF
PASS). It detailed-routed the clock trunk in a pass of its own on Metal4 and Metal5, limited a
clock head's sinks by span, held the `soft_*` registers at their pins, and buffered logic
drivers near their slew or load limit in the ECO. Its rule report read 27.5 um on 2 of 355
trunk nets. Release 1.1 is the design of commit d2384e8 (signoff-7), whose rule report read
2,568.3 um of clock wire below Metal4 on 200 of 248 trunk nets. Release 1.0 is the design of
commit f8abd37 (signoff-6). No release carries a tag; each is named by its commit.

## Targets and measured results

Every row is from route-15: the flow and the own scripts of that run, signoff-9 for
`signoff run` in full. Release 1.2's figure stands in parentheses where it helps.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 118 MHz (8.474 ns) at slow, 1.08 V, 125 C | setup WNS +0.287 ns over both modes and three corners, extracted parasitics (+0.324 ns) | signoff-9 |
| Hold | met at every corner | +0.0039 ns worst (fast, `u_capture.write_data[21]` to `capture_mem0`'s `A_DIN[21]`) | signoff-9 |
| Shift mode | every path timed at 25 MHz | setup +3.627 ns, hold +0.0039 ns; `scan_en` to 4,805 scan-enable pins +11.703 ns setup (slow), +0.375 ns hold (fast) | signoff-9, route-15 (scan-enable timing) |
| Throughput | 2 x ceil(24/LANES) + 12 cycles a symbol | 60 cycles at LANES = 1 (`FIGURE cycles_per_symbol 60`) on the RTL bench and on the RTL and final netlist of the exit figures | signoff-9, route-15 |
| MER | the netlist's MER equals the reference model's (512-symbol 256-QAM burst, two sweeps) | 26.83 dB on the model, the RTL and the final netlist, accumulators bit-exact (054a6000, 0002cf51) | route-15 |
| Size | about 32,000 cells (the size check allows 48,000 logic cells) | 35,661 logic cells, 44,735 in all after synthesis, 48,019 placed | signoff-9 |
| LANES | 1 to 3, nearest 32,000 cells | 1 (35,661 / 41,817 / 51,397 logic cells at 1 / 2 / 3) | route-15 (`make lanes`) |
| Function | bit-exact with the reference model | 12 of 12 bench runs pass on the RTL; gate-level runs on the final netlist: 24 of 24 items pass; 12 of 12 runs at LANES = 2 and 12 of 12 at LANES = 3, 36 and 28 cycles a symbol | signoff-9, lanes-bench |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20, drawn at LANES = 1 (the sign-off draws none in code that only two or three lanes use) | signoff-9 |
| Coverage | 90% of lines and branches | 98.1% lines, 97.5% branches | signoff-9 |
| Starting utilization | 52% | 51.8% at the floorplan, 58.1% routed | route-15, signoff-9 |
| Outline | 1.6:1, at most 3,107,000 um2 | 2220.96 x 1398.60 um (1.59:1), 3,106,235 um2 | signoff-9 |
| Skew, insertion delay | 0.6 ns, 2.7 ns | 0.311 / 0.132 ns skew at slow / fast over every clk sink, 1.972 ns insertion at slow, on extracted parasitics (clock report passes) | route-15 (clock report) |
| Static IR drop | 3% per rail | 0.14% (VDD, 1.70 mV) at 27.5 mW over the workload | signoff-9 |
| EM | DC current limits of the tech LEF | every segment and via within its limit, worst Metal1 at 0.192 of it | route-15 (em) |
| Global routing | no overflow | 0 | route-15 |
| Detailed routing | no marker | 0; the routing check finds no open or short | route-15, signoff-9 |
| Antennas | no violation | none | signoff-9 |
| Slew, load, fanout | the kit's limits | within their limits at every corner (19 of 19 items); worst slew at slow 0.462 of 0.595 ns | signoff-9 |
| Manufacturability rules | zero trunk wire below Metal4, zero shapes on reserved tracks, padding kept | reserved tracks clean, padding kept; 14.5 um of clock wire below Metal4 outside pin access on 1 of 342 trunk nets (own row in `signoff/pending`) | route-15 (rule report) |
| Scan | every chain shifts | 8 chains (652, 650 and 5 x 651 on clk, 159 on hclk) shift on the final netlist | route-15 (scan shift) |
| Four-state | no control output unknown after reset | 0 unknown on the RTL and on the final netlist | make test, route-15 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, rule report | all views with a manifest; timing-model check within 0.003 ns at slow and fast, abstract check passes | route-15 |
| DRC, LVS, sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass, DRC (main deck) and LVS among them, lock not applicable in the clone; with `--release` from the checkout, 30 pass. The extra DRC rules have no verdict yet (no marker in the parts that finished) | signoff-9, signoff-9r |

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst` and its physical part as built), interface
  (`doc/interface.rst`), review table naming the test or run for each finding
  (`doc/design_review.rst`), bit-accurate model with its vectors and studies.
- Full-size RTL at LANES = 1, 2 and 3, with LANES = 1 set from the first synthesis
  (`runs/lanes.rst`). The logic was frozen at commit 74de823, and commit a01d145 mends its
  reset crossings (`STATUS` after a core reset, window and result reads met by a core reset,
  the AHB reset's copy into the core domain). Synthesis of the same RTL repeats byte for byte
  (`runs/synthesis.rst`).
- Testbench of twelve runs, mutants and coverage in CI, and the same twelve runs on the RTL
  built with LANES = 2 and 3, with a planted fault in the three-lane snapshot writer that
  every run catches (`doc/verification.rst`). The `core_reset` and `ahb_reset` runs
  sweep the resets against `STATUS`, window and result reads and the start check, and each of
  those parts fails on the RTL of release 1.2. The surviving mutants are the known five and
  change no output (`doc/verification.rst`).
- Constraints for the modes `func` and `shift`. The shift mode times `scan_en` to every
  scan-enable pin.
- The flow from RTL to GDS on the planned floorplan and an ECO on the routed database, in
  50 minutes at 8 threads: a designed `clk` tree with a tap in every gap of the SRAM columns,
  clock gates cloned per area, and a two-stage local tree below every head of limited span,
  within 0.311 ns of skew at slow on extracted parasitics (`runs/cts.rst`), trunk guides on
  Metal4 and Metal5 after every global route, the trunk detailed-routed first on Metal4 and
  Metal5 and kept through every later pass (`runs/route.rst`), global routing without
  overflow, detailed routing without markers, repair cells kept on their loads' side of each
  SRAM, a route ECO and an ECO that both read the routed parasitics with sign-off's
  capacitance factors, the TopMetal1 grid restored between the macro columns with a rail stack
  at every strap, and the west port strip given back to placement (`runs/placement.rst`).
- Sign-off: SIGNOFF PASS on the ECO database in both modes at three corners (`runs/signoff.rst`),
  with electrical, slack, IR, routing, antenna, DRC and LVS passing and nothing pending in
  sign-off's own checks.
- The clock targets of release 1.1 and 1.2 on route-15's parasitics: skew within 0.5 ns at
  slow and 0.6 ns at fast and insertion within 2.5 ns. The clock stage's estimate is within
  0.05 ns of the extraction at fast (0.022 ns), but see the open items for slow.
- The own scripts on that database: floorplan check, clock report on extracted parasitics,
  EM, scan shift and four-state on the final netlist, `scan_en` timing in the shift mode with
  its planted fault, worst timing paths (`runs/timing_paths.txt`), and the exit-criterion
  figures. The clock arrival by sink group (`make clock-groups`) was not run on route-15.
- The integration drop from route-15's ECO database (`make views`), with its timing-model and
  abstract checks passing (`doc/integration.rst`).

Open:

- The rule report fails on clock-tree wire below Metal4 outside pin access: 14.5 um on
  `clk_tap_15` (route-15). The net breaks the antenna rule after the trunk pass, so the route
  repair gives it diodes and the trunk pass, run again into the routed design, reaches the
  diodes by Metal2 and Metal3 jogs. Repairing release 1.2's two such nets in the trunk stage
  stopped the router on `DRT-1231` at 51 signal pins, and that was not tried again
  (`runs/route.rst`). The item stands in `signoff/pending` as the project's own row, and
  `make signoff` lists `routed-rules` as its failed part and ends with an error status.
- Hold at fast is met by 0.0039 ns on `u_capture.write_data[21]` to `capture_mem0`'s
  `A_DIN[21]`, after the ECO buffered that register's output. The ECO's hold repair to 0.08 ns
  on its own extraction did not take the path up, and it was not worked on further.
- The clock stage's `clk` skew estimate at slow is 0.260 ns against 0.311 ns extracted, 0.051
  ns apart where 0.05 ns is aimed at (`runs/cts.rst`). Which branch moved was not looked into.
- The drain's FIFO registers are still free under channel C's blockage and spread across the
  soft pair. In route-14 one read-mux net ran 1,790 um round `soft_mem1`, and route-15's ECO
  again buffers a logic driver at 2.138 ns of slew (`_63031_`). Holding the drain in channel C
  overflowed global routing (route-13b), so the cause is not removed.
- The route ECO's `move_to_load_side` can move a repair cell across an SRAM to its loads'
  side and lengthen its input net (on a test build, `u_cordic.x[4]` went from +0.606 to
  -0.467 ns). Route-15's route ECO moved five cells so. Their input paths were not measured
  on route-15, and the move still does not weigh the input net.
- The scan chains hold 650 to 652 flops on `clk`, and chain 0 now ends on a flop 547 um from
  its last one.
- The reset-order and level checks of the reset crossings that must reach inside the design
  ran only in a scratch copy of the testbench, which is not kept (`runs/signoff.rst`).
- The requirements' exit criterion on throughput is written for two lanes (one symbol per 36
  cycles). With the one lane that the cell count selects, the slot is 60 cycles, which the
  locked goal accepts through the requirement's formula.
- 256-QAM does not converge blind on the strong late echoes of the first review's case
  (`runs/model_study.rst`). The backward-sweep benefit is shown on 16- and 64-QAM.

## Running it

The test command is

    make test

It runs the model's self-test, the sign-off command's function checks (lock, design, the
twelve bench runs, mutants and coverage), the four-state reset simulation with its planted
fault, and the twelve bench runs on the RTL built with LANES = 2 and 3 with theirs
(`make lanes-bench`). The sign-off's checks build the RTL at its LANES = 1 only, so the code
that two or three lanes switch on is run by that last part alone. CI (`.ci/run`) runs it and then `make ci-place`: the flow through placement, the
floorplan check, the manufacturability rule script, the rail-feed check, their planted faults
and `signoff run --early` on the placed database.

`make signoff` rebuilds every level from a clean checkout to GDS and the ECO database, and
stops there if that fails. It then runs the checks on the routed database, runs `signoff run`
in full (both modes, three corners, with `--record`), writes the hand-off views from the
sign-off run's parasitics and checks them, and runs the own scripts on the run's output: clock
report, EM, scan shift, four-state, the worst timing paths, the `scan_en` timing, the
exit-criterion figures and the layout pictures. Each of these parts runs in its own make,
whatever the ones before it gave, so a failed check stops neither the sign-off run nor the
views. The last lines list every part as `pass` or `FAIL` (kept in
`build/louth_beq/signoff_parts.txt`), with the rule report's failures and the sign-off verdict,
and `make signoff` fails if any part did. While the rule report's miss stands (see the open
items), it therefore ends with `routed-rules` failed and an error status after SIGNOFF PASS.
Route-15 took 80 minutes at 8 threads (`NUM_CORES=8`, the default), 50 of them to the ECO
database.

Other targets, in flow order: `make synth`, `floorplan`, `place`, `place-report`, `cts`,
`scan-shift`, `global-route`, `detail-route`, `route-repair`, `route-eco` (`route` runs all four),
`finish`, `eco`, `routed-checks`, `signoff-run`, `views`, `views-checks`, `own-checks`,
`timing-paths`, `scan-enable-timing`, `exit-figures`, `pictures` and `lanes` (synthesis at LANES 1 to 3 for the cell
counts); `lanes-bench` is part of `make test`. Each stage reruns when the content of its inputs changes. Results go to
`build/louth_beq/`, or to the folder that `BUILD=` names.

The project needs these installed tools:

- `signoff`, the sign-off command of this machine. Only its `SIGNOFF PASS` is a sign-off.
- OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`
- Verilator 5 and Icarus Verilog 12 or later
- KLayout, Python 3 with NumPy
- the IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`, with its SRAM macros

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `louth_beq.sv` (top), `core/` (equalizer core), `periph/` (AHB slave, job control, crossings, capture, drain, memory ports), `lib/` (SRAM, clock-gate and synchronizer wrappers) |
| `tb/` | Self-checking testbench, twelve runs |
| `model/` | Bit-accurate Python model, vector generator, studies |
| `tests/` | Generated vectors (`cases/`), four-state and scan benches, planted faults |
| `doc/` | Specification, interface, design review, verification, physical design |
| `flow/` | Constraints by mode, the flow's Tcl setup, floorplan, grid, scan and report scripts |
| `scripts/` | Own checks: floorplan, rule report, rail feeds, four-state, scan shift, EM, clock report, timing model and abstract of the views, exit-criterion figures, timing paths, `scan_en` timing, layout pictures |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Table of runs and the records of deciding runs |
