# Louth-BEQ

Louth-BEQ is the blind adaptive equalizer and carrier tracker of a cable and broadcast test
receiver. It captures a burst of up to 2,048 symbols (16- to 256-QAM, two samples per symbol)
into on-chip SRAM, runs one to four sweeps of a decision-feedback equalizer (16 fractionally
spaced forward taps, 8 feedback taps, constant-modulus then decision-directed updates) with a
θ-matching carrier loop over the stored burst, and streams the soft decisions out. Control,
results and tap snapshots sit on AHB-Lite. The block is one flat level, `louth_beq`, in IHP
SG13G2, with a 118 MHz core clock and a 75 MHz AHB clock.

![Routed layout: SRAMs, Metal5 and TopMetal1 grid, clk trunk from the south-west corner (red) and the upper clock tree (yellow)](doc/images/louth_beq_layout.png)

## Release 1.2

Release 1.2 is the design of commit 8d46710, signed off: `signoff run` reads SIGNOFF PASS on
its database (signoff-8), and again with the release bars (signoff-8r, 30 checks). All of its figures below
come from one `make -k signoff NUM_CORES=8` in a clean clone of 8d46710 with an empty build
folder (route-14), from synthesis to the views and the own scripts at that one commit. It took
124 minutes at 8 threads, 76 of them to the ECO database (`runs/signoff.rst`). Make ended with
one error, the rule report. `signoff run --release` on that database took 21 minutes at 6
threads. The kit's extra DRC rules (`make extra-drc`, 4 threads, started after the run) had
no verdict when this was written: after 100 minutes five of its seven extra-rule tiles and
its front, back and well decks had finished without a marker, and two tiles were still running.
Release 1.1 passed them in 90 minutes.

Against release 1.1 (commit d2384e8):

- The clock trunk is detailed-routed first, in a pass of its own with the router's range set
  to Metal4 and Metal5, and every later pass and antenna repair leaves it in place
  (`runs/route.rst`). The rule report reads 27.5 um of clock wire below Metal4 outside pin
  access on 2 of 355 trunk nets (`clk_tap_7`, `clk_tap_14`), against 2,568.3 um on 200 of
  248. Those two nets break the antenna rule on their own after the trunk pass and are routed
  again round their diodes inside the routed design. The item stays in `signoff/pending` as
  the project's own row.
- A clock head's sinks are limited by span (750 um) as well as by count (`runs/cts.rst`).
  `clk` skew is 0.313 ns at slow and 0.155 ns at fast on sign-off's parasitics, insertion
  1.958 ns, and the clock stage's estimate is within 0.002 ns at slow and 0.023 ns at fast.
- The registers of the `soft_*` ports are held at their pins in channel C for global
  placement. Release 1.1's worst path, from `soft_ready` to `u_drain.soft_data[11]`
  (+0.160 ns), no longer crosses `soft_mem0`, and `soft_ready`'s worst path is now +0.381 ns.
- The ECO buffers a logic cell that drives a net near its slew or load limit, and repairs
  setup to 0.3 ns and hold to 0.08 ns of margin on the final extraction. Worst setup is
  +0.324 ns at slow, hold +0.069 ns at fast.
- Synthesis repeats exactly on the same RTL. Release 1.1's 311 fewer cells than release 1.0
  come from ABC's input order, not from the logic (`runs/synthesis.rst`).

![The clk trunk of release 1.2 by layer: Metal4 in blue, Metal5 in red, wire below Metal4 in green with a mark (pin access included); root at the south-west corner](doc/images/louth_beq_trunk_layers.png)

![The clk tree of release 1.2: root at the south-west corner, trunk, centre, quarters and taps in red, tap buffers as white marks, clock gates in green, local trees in yellow](doc/images/louth_beq_clock.png)

## Release 1.1 and 1.0

Release 1.1 is the design of commit d2384e8 (signoff-7, SIGNOFF PASS with and without the
release bars). Its rule report read 2,568.3 um of clock wire below Metal4 on 200 of 248 trunk
nets, and its clock stage's skew estimate was 0.071 ns short of the extraction at slow.
Release 1.0 is the design of commit f8abd37 (signoff-6). No release carries a tag; each is
named by its commit.

## Targets and measured results

Every row is from release 1.2's run: route-14 for the flow and the own scripts, signoff-8 for
`signoff run` in full, signoff-8r for the run with the release bars.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 118 MHz (8.474 ns) at slow, 1.08 V, 125 C | setup WNS +0.324 ns over both modes and three corners, extracted parasitics (+0.160 ns in release 1.1) | signoff-8 |
| Hold | met at every corner | +0.069 ns worst (fast) | signoff-8 |
| Throughput | 2 x ceil(24/LANES) + 12 cycles a symbol | 60 cycles at LANES = 1 (`FIGURE cycles_per_symbol 60`) on the RTL bench and on the RTL and final netlist of the exit figures | signoff-8, route-14 |
| MER | the netlist's MER equals the reference model's (512-symbol 256-QAM burst, two sweeps) | 26.83 dB on the model, the RTL and the final netlist, accumulators bit-exact (054a6000, 0002cf51) | route-14 |
| Size | about 32,000 cells | 35,713 logic cells, 44,894 in all after synthesis, 47,515 placed | signoff-8 |
| LANES | 1 to 3, nearest 32,000 cells | 1 (35,713 / 41,940 / 51,086 logic cells at 1 / 2 / 3) | route-14 (`make lanes`) |
| Function | bit-exact with the reference model | 12 of 12 bench runs pass on the RTL; gate-level runs on the final netlist: 24 of 24 items pass | signoff-8 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | signoff-8 |
| Coverage | 90% of lines and branches | 98.0% lines, 97.4% branches | signoff-8 |
| Starting utilization | 52% | 51.9% at the floorplan, 58.0% routed | route-14, signoff-8 |
| Outline | 1.6:1, at most 3,107,000 um2 | 2220.96 x 1398.60 um (1.59:1), 3,106,235 um2 | signoff-8 |
| Skew, insertion delay | 0.6 ns, 2.7 ns | 0.313 / 0.155 ns skew at slow / fast over every clk sink, 1.958 ns insertion at slow, on extracted parasitics (clock report passes) | route-14 (clock report) |
| Static IR drop | 3% per rail | 0.17% (VDD, 1.99 mV) at 27.6 mW over the workload | signoff-8 |
| EM | DC current limits of the tech LEF | every segment and via within its limit, worst Metal1 at 0.175 of it (VDD) | route-14 (em) |
| Global routing | no overflow | 0 | route-14 |
| Detailed routing | no marker | 0; the routing check finds no open or short | route-14, signoff-8 |
| Antennas | no violation | none | signoff-8 |
| Slew, load, fanout | the kit's limits | within their limits at every corner (19 of 19 items); worst slew at slow 0.440 of 0.595 ns | signoff-8 |
| Manufacturability rules | zero trunk wire below Metal4, zero shapes on reserved tracks, padding kept | reserved tracks clean, padding kept; 27.5 um of clock wire below Metal4 outside pin access on 2 of 355 trunk nets (own row in `signoff/pending`) | route-14 (rule report) |
| Scan | every chain shifts | 8 chains (7 x 651 on clk, 156 on hclk) shift on the final netlist | route-14 (scan shift) |
| Four-state | no control output unknown after reset | 0 unknown on the RTL and on the final netlist | make test, route-14 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, rule report | all views with a manifest; timing-model check within 0.002 ns at slow and fast, abstract check passes | route-14 |
| DRC, LVS, sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, DRC (main deck) and LVS among them; with `--release`, 30 pass. The extra DRC rules have no verdict yet on this database (no marker in the parts that finished) | signoff-8, signoff-8r |

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst` and its physical part as built), interface
  (`doc/interface.rst`), review table naming the test or run for each finding
  (`doc/design_review.rst`), bit-accurate model with its vectors and studies.
- Full-size RTL at LANES = 1, 2 and 3, with LANES = 1 set from the first synthesis
  (`runs/lanes.rst`). RTL freeze stands at commit 74de823 for the logic. Commit 9544c91 changed only two
  assertions (`beq_scalar.sv`, `beq_slot_seq.sv`), which are now judged out of reset, so that
  the exit figures and the four-state bench start the RTL from a random state. Synthesis of
  the same RTL repeats byte for byte (`runs/synthesis.rst`).
- Testbench of twelve runs, mutants and coverage in CI. The surviving mutants were traced to
  the ports and change no output (`doc/verification.rst`).
- Constraints for the modes `func` and `shift`.
- The flow from RTL to GDS on the planned floorplan and an ECO on the routed database, in
  76 minutes at 8 threads: a designed `clk` tree with a tap in every gap of the SRAM columns,
  clock gates cloned per area, and a two-stage local tree below every head of limited span,
  within 0.313 ns of skew at slow on extracted parasitics (`runs/cts.rst`), trunk guides on
  Metal4 and Metal5 after every global route, the trunk detailed-routed first on Metal4 and
  Metal5 and kept through every later pass (`runs/route.rst`), global routing without
  overflow, detailed routing without markers, repair cells kept on their loads' side of each
  SRAM, a route ECO and an ECO that both read the routed parasitics with sign-off's
  capacitance factors, the TopMetal1 grid restored between the macro columns with a rail stack
  at every strap, and the west port strip given back to placement (`runs/placement.rst`).
- Sign-off: SIGNOFF PASS on the ECO database in both modes at three corners (`runs/signoff.rst`),
  with electrical, slack, IR, routing, antenna, DRC and LVS passing and nothing pending in
  sign-off's own checks.
- The clock targets of release 1.1 and 1.2 on the release run's parasitics: skew within
  0.5 ns at slow and 0.6 ns at fast, insertion within 2.5 ns, and the clock stage's estimate
  within 0.05 ns of the extraction at slow and at fast.
- The own scripts on that database: floorplan check, clock report on extracted parasitics,
  clock arrival by sink group (`make clock-groups`),
  EM, scan shift and four-state on the final netlist, worst timing paths
  (`runs/timing_paths.txt`), and the exit-criterion figures (`runs/exit_criteria.rst`).
- The integration drop from the signed-off database (`make views`), with its timing-model and
  abstract checks passing (`doc/integration.rst`).

Open:

- The rule report fails on clock-tree wire below Metal4 outside pin access: 27.5 um on
  `clk_tap_7` and `clk_tap_14` (route-14). Both break the antenna rule after the trunk pass,
  so the route repair gives them diodes and the trunk pass, run again into the routed design,
  reaches the diodes by Metal2 and Metal3 jogs. Repairing them in the trunk stage stopped the
  router on `DRT-1231` at 51 signal pins (`runs/route.rst`). The item stands in
  `signoff/pending` as the project's own row.
- The drain's FIFO registers are still free under channel C's blockage and spread across the
  soft pair. One read-mux net runs 1,790 um round `soft_mem1`, and the ECO now buffers it
  (2.585 ns of slew before). Holding the drain in channel C overflowed global routing
  (route-13b), so the cause is not removed.
- The route ECO's `move_to_load_side` can move a repair cell across an SRAM to its loads'
  side and lengthen its input net (on a test build, `u_cordic.x[4]` went from +0.606 to
  -0.467 ns). Route-14's route ECO moved four cells so. Their input nets did grow (that of
  `wire18782` from about 57 to 256 um), but at slow their inputs keep +6.68 to +6.80 ns of setup slack on
  signoff-8's parasitics (one is unconstrained), so none of their paths is near a miss.
  The move itself still does not weigh the input net.
- The requirements' exit criterion on throughput is written for two lanes (one symbol per 36
  cycles). With the one lane that the cell count selects, the slot is 60 cycles, which the
  locked goal accepts through the requirement's formula.
- 256-QAM does not converge blind on the strong late echoes of the first review's case
  (`runs/model_study.rst`). The backward-sweep benefit is shown on 16- and 64-QAM.
- The locked limits plan 64,000 cells where the requirements estimate about 32,000. This
  only loosens the size bar and fails nothing, so it is noted here and not in a pending row.

## Running it

The test command is

    make test

It runs the model's self-test, the sign-off command's function checks (lock, design, the
twelve bench runs, mutants and coverage) and the four-state reset simulation with its planted
fault. CI (`.ci/run`) runs it and then `make ci-place`: the flow through placement, the
floorplan check, the manufacturability rule script, the rail-feed check, their planted faults
and `signoff run --early` on the placed database.

`make -k signoff` rebuilds every level from a clean checkout to GDS and the ECO database, runs
the checks on the routed database, runs `signoff run` in full (both modes, three corners, with
`--record`), writes the hand-off views from the sign-off run's parasitics and checks them, and
runs the own scripts on the run's output: clock report, EM, scan shift, four-state, the worst
timing paths, the exit-criterion figures and the layout pictures. The release 1.2 run took
124 minutes at 8 threads (`NUM_CORES=8`, the default), 76 of them to the ECO database.

Other targets, in flow order: `make synth`, `floorplan`, `place`, `place-report`, `cts`,
`scan-shift`, `global-route`, `detail-route`, `route-repair`, `route-eco` (`route` runs all four),
`finish`, `eco`, `routed-checks`, `signoff-run`, `views`, `views-checks`, `own-checks`,
`timing-paths`, `exit-figures`, `pictures` and `lanes` (synthesis at LANES 1 to 3 for the cell
counts). Each stage reruns when the content of its inputs changes. Results go to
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
| `scripts/` | Own checks: floorplan, rule report, rail feeds, four-state, scan shift, EM, clock report, timing model and abstract of the views, exit-criterion figures, timing paths, layout pictures |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Table of runs and the records of deciding runs |
