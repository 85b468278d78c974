# Louth-BEQ

Louth-BEQ is the blind adaptive equalizer and carrier tracker of a cable and broadcast test
receiver. It captures a burst of up to 2,048 symbols (16- to 256-QAM, two samples per symbol)
into on-chip SRAM, runs one to four sweeps of a decision-feedback equalizer (16 fractionally
spaced forward taps, 8 feedback taps, constant-modulus then decision-directed updates) with a
θ-matching carrier loop over the stored burst, and streams the soft decisions out. Control,
results and tap snapshots sit on AHB-Lite. The block is one flat level, `louth_beq`, in IHP
SG13G2, with a 118 MHz core clock and a 75 MHz AHB clock.

![Routed layout: SRAMs, Metal5 and TopMetal1 grid, clk trunk from the south-west corner (red) and the upper clock tree (yellow)](doc/images/louth_beq_layout.png)

## Release 1.1

Release 1.1 is the design of commit d2384e8, signed off: `signoff run` reads SIGNOFF PASS on
its database, with and without the release bars (signoff-7, signoff-7r). All of its figures
below come from one `make -k signoff NUM_CORES=8` in a clean clone of d2384e8 with an empty
build folder, from synthesis to the views and the own scripts at that one commit. It took 53
minutes at 8 threads, 31 of them to the ECO database, while another run of 8 threads shared
the 15 cores (`runs/signoff.rst`). `signoff run --release` on that database took 10 minutes.
The kit's extra DRC rules, run alone on the same database with `make extra-drc` at 4 threads,
passed in 90 minutes.

Release 1.1 replaces release 1.0's `clk` tree by a designed one (`runs/cts.rst`): `clk` skew
0.272 ns at slow on the extracted parasitics (0.863 ns in release 1.0), hold cells 287 (573),
power 27.0 mW (33.7 mW). Of our own scripts, one still fails on this database and stands as
the project's own row in `signoff/pending`: the rule report, with 2,568.3 um of clock wire
below Metal4 outside pin access on 200 of 248 trunk nets (2,997.3 um in release 1.0).

Release 1.0 is the design of commit f8abd37 (signoff-6, recorded in the commits that follow
it). No release carries a tag; each is named by its commit.

## Main after release 1.1

Main (commit c339485 and later) is not released. Its flow is that of commit 2570e7b, whose
full run from a clean clone (route-13a, `make -k signoff NUM_CORES=8`, 126 minutes) ends in
SIGNOFF FAIL. It changes four things against release 1.1:

- The clock trunk is detailed-routed first, in a pass of its own on Metal4 and Metal5, and
  every later pass leaves it in place (`runs/route.rst`). On a routed database a stage routes
  its open signal nets first, then the open trunk nets by the trunk pass, then clears what
  remains with the trunk frozen; every antenna round of route-13a converges so. The rule
  report reads 0 um of trunk wire below Metal4 on the detailed-route database, but 201.3 um on
  18 trunk nets after the route ECO and the ECO: the trunk nets that the antenna rounds route
  again reach their pins by Metal2 and Metal3 jogs of up to 12.4 um in the routed design.
- A clock head's sinks are limited by span (750 um) as well as by count (`runs/cts.rst`).
  On route-13a's sign-off parasitics `clk` skew is 0.316 ns at slow and 0.159 ns at fast,
  insertion 1.966 ns, and the clock stage's estimate (0.311 and 0.132 ns) is within 0.005 ns
  at slow and 0.027 ns at fast.
- The registers of the `soft_*` ports are held at their pins in channel C for global
  placement, so that none lands south of `soft_mem0` (`doc/spec/physical.rst`). Release
  1.1's path from `soft_ready` to `u_drain.soft_data[11]` no longer crosses the SRAM; the
  worst setup path on route-13a is +0.130 ns, from `soft_ready` to
  `u_drain.next_symbol[8]`, with a 0.642 ns hold cell on the port's input (`runs/signoff.rst`).
- Route-13a's sign-off fails on slew only: the drain's FIFO, still free, spread past both
  SRAMs of the soft pair, and one read-mux net runs 1,789.7 um round `soft_mem1` (2.567 ns
  against 2.507 ns at slow). Holding the whole drain in channel C overflowed global routing
  (route-13b) and was reverted.

![The clk tree of release 1.1: root at the south-west corner, trunk, centre, quarters and taps in red, tap buffers as white marks, clock gates in green, local trees in yellow](doc/images/louth_beq_clock.png)

### Release 1.1 targets

| Target | Target value | signoff-7 | Met |
|---|---|---|---|
| `clk` skew at slow, extracted | 0.5 ns (limit 0.6) | 0.272 ns | yes |
| `clk` insertion at slow, extracted | 2.5 ns (limit 2.7) | 2.030 ns | yes |
| `clk` skew at fast, extracted | 0.6 ns | 0.110 ns | yes |
| Clock stage estimate against extraction, skew | within 0.05 ns at slow and fast | 0.071 ns apart at slow (0.201 against 0.272), 0.015 ns at fast | no at slow |
| No driver weaker than `sg13g2_buf_4` and no delay gate on a tree net over about 100 um | by structure | held by the balance's floor (`CLOCK_BALANCE_REACH` 100 um) | yes |
| Trunk wire below Metal4 outside pin access | 0 um | 2,568.3 um on 200 of 248 nets; guides on Metal4 and Metal5 for every trunk net (0 um below Metal4 outside pin gcells) | no |
| Hold cells, power against signoff-6 | lower | 287 against 573, 27.0 against 33.7 mW | yes |
| Sign-off | SIGNOFF PASS from one clean run | SIGNOFF PASS, 29 checks; 30 with `--release` | yes |
| Extra DRC rules | one run on the 1.1 database | pass, 90 minutes at 4 threads | yes |

## Targets and measured results

Rows marked signoff-7 are release 1.1's (commit d2384e8). Rows still marked signoff-6, route-4,
eco-2, views-2 or exit-2 are release 1.0's (commit f8abd37) and were not read again for this
table; release 1.1's sign-off passes the same checks (`runs/signoff.rst`).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 118 MHz (8.474 ns) at slow, 1.08 V, 125 C | setup WNS +0.160 ns over both modes and three corners, extracted parasitics (+0.308 ns in release 1.0) | signoff-7 |
| Hold | met at every corner | +0.058 ns worst (fast) | signoff-7 |
| Throughput | 2 x ceil(24/LANES) + 12 cycles a symbol | 60 cycles at LANES = 1 (`FIGURE cycles_per_symbol 60`) on the RTL and on the final netlist | signoff-6, exit-2 |
| MER | the netlist's MER equals the reference model's (512-symbol 256-QAM burst, two sweeps) | 26.83 dB on the model, the RTL and the final netlist, accumulators bit-exact (054a6000, 0002cf51) | exit-2 |
| Size | about 32,000 cells | 36,023 logic cells, 45,205 in all after synthesis, 47,897 placed | signoff-6 |
| LANES | 1 to 3, nearest 32,000 cells | 1 (35,190 / 41,756 / 50,112 logic cells at 1 / 2 / 3) | lanes |
| Function | bit-exact with the reference model | 12 of 12 bench runs pass on the RTL; gate-level runs on the final netlist: 24 of 24 items pass | signoff-6 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | signoff-6 |
| Coverage | 90% of lines and branches | 98.0% lines, 97.4% branches | signoff-6 |
| Starting utilization | 52% | 52.0% at the floorplan, 58.7% routed | signoff-6 |
| Outline | 1.6:1, at most 3,107,000 um2 | 2220.96 x 1398.60 um (1.59:1), 3,106,235 um2 | signoff-6 |
| Skew, insertion delay | 0.6 ns, 2.7 ns | 0.272 / 0.110 ns skew at slow / fast over every clk sink, 2.030 ns insertion at slow, on extracted parasitics (clock report passes) | signoff-7 (clock report) |
| Static IR drop | 3% per rail | 0.18% at 33.7 mW over the workload | signoff-6 |
| EM | DC current limits of the tech LEF | every segment and via within its limit, worst Metal1 at 0.223 of it (VDD), vias at 0.061 | signoff-6 (em) |
| Global routing | no overflow | 0 | route-4 |
| Detailed routing | no marker | 0; the routing check finds no open or short | route-4, eco-2, signoff-6 |
| Antennas | no violation | none | signoff-6 |
| Slew, load, fanout | the kit's limits | within their limits at every corner (19 of 19 items) | signoff-6 |
| Manufacturability rules | zero trunk wire below Metal4, zero shapes on reserved tracks, padding kept | reserved tracks clean, padding kept; 2,568.3 um of clock wire below Metal4 outside pin access on 200 of 248 trunk nets (own row in `signoff/pending`) | signoff-7 (rule report) |
| Scan | every chain shifts | 8 chains (7 x 651 on clk, 156 on hclk) shift on the final netlist | signoff-6 (scan shift) |
| Four-state | no control output unknown after reset | 0 unknown on the RTL and on the final netlist | make test, signoff-6 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, rule report | all 13 views with a manifest; timing-model check within 10 ps at slow and fast, abstract check passes | views-2 |
| DRC, LVS, sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, DRC (main deck) and LVS among them; with `--release`, 30 pass. The DRC item with the kit's extra rules passes on the same database | signoff-7, signoff-7r, drc-extra-1 |

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst` and its physical part as built), interface
  (`doc/interface.rst`), review table naming the test or run for each finding
  (`doc/design_review.rst`), bit-accurate model with its vectors and studies.
- Full-size RTL at LANES = 1, 2 and 3, with LANES = 1 set from the first synthesis
  (`runs/lanes.rst`). RTL freeze stands at commit 74de823 for the logic. Commit 9544c91 changed only two
  assertions (`beq_scalar.sv`, `beq_slot_seq.sv`), which are now judged out of reset, so that
  the exit figures and the four-state bench start the RTL from a random state.
- Testbench of twelve runs, mutants and coverage in CI. The surviving mutants were traced to
  the ports and change no output (`doc/verification.rst`).
- Constraints for the modes `func` and `shift`.
- The flow from RTL to GDS on the planned floorplan and an ECO on the routed database, in
  31 minutes at 8 threads: a designed `clk` tree with a tap in every gap of the SRAM columns,
  clock gates cloned per area, and a two-stage local tree below every head, within 0.272 ns
  of skew at slow on extracted parasitics (`runs/cts.rst`), trunk guides on Metal4 and Metal5
  after every global route (`runs/route.rst`), global routing without overflow,
  detailed routing without markers, repair cells kept on their loads' side of each SRAM, a
  route ECO and an ECO that both read the routed parasitics with sign-off's capacitance factors
  (`runs/route.rst`), the TopMetal1 grid restored between the macro columns with a rail stack
  at every strap, and the west port strip given back to placement (`runs/placement.rst`).
- Sign-off: SIGNOFF PASS on the ECO database in both modes at three corners (`runs/signoff.rst`),
  with electrical, slack, IR, routing, antenna, DRC and LVS passing and nothing pending in
  sign-off's own checks.
- The kit's extra DRC rules: the DRC item with them passes on the release 1.1 database
  (`make extra-drc`, 90 minutes at 4 threads).
- The own scripts on that database: floorplan check, clock report on extracted parasitics,
  clock arrival by sink group (`make clock-groups`),
  EM, scan shift and four-state on the final netlist, worst timing paths
  (`runs/timing_paths.txt`), and the exit-criterion figures (`runs/exit_criteria.rst`).
- The integration drop from the signed-off database (`make views`), with its timing-model and
  abstract checks passing (`doc/integration.rst`).

Open:

- The rule report fails on clock-tree wire below Metal4 outside pin access on the release
  1.1 database: 2,568.3 um on 200 of 248 trunk nets (signoff-7). On main's flow it reads 0 um
  after the detailed route and 201.3 um on 18 of 355 trunk nets after the route ECO and the
  ECO (route-13a): the trunk nets that antenna rounds route again into the routed design
  reach their pins by jogs on Metal2 and Metal3. Two changes to the trunk pass did not remove
  them (`runs/route.rst`). The route ECO's antenna round took up 16 trunk nets whose pins had
  not changed, beside diodes that it gave to the enable pins of their clock gates. The item stands in `signoff/pending` as the project's
  own row.
- Main's flow ends in SIGNOFF FAIL on route-13a: `electrical` fails on the slew of one drain
  read-mux net routed 1,789.7 um round `soft_mem1` (2.567 ns against 2.507 ns at slow). The
  drain's FIFO spreads across the soft pair; holding it in channel C overflowed global
  routing (`runs/signoff.rst`).
- Worst setup on route-13a is +0.130 ns at slow (`soft_ready` to `u_drain.next_symbol[8]`),
  below release 1.1's +0.160 ns; 0.642 ns of the path is a hold cell on the port's input.
  Hold is +0.060 ns at fast.
- The clock stage's estimate of `clk` skew is 0.071 ns short of the extraction at slow in
  release 1.1 (target 0.05 ns). With the head span limit on main, route-13a's estimate is
  within 0.005 ns at slow and 0.027 ns at fast of its sign-off extraction; that run is not
  a release.
- The route ECO's `move_to_load_side` can move a repair cell across an SRAM to its loads'
  side and lengthen its input net (on a test build, `u_cordic.x[4]` went from +0.606 to
  -0.467 ns). It is not handled yet.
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
timing paths, the exit-criterion figures and the layout pictures. The release 1.1 run took
53 minutes at 8 threads (`NUM_CORES=8`, the default), 31 of them to the ECO database, with
another 8-thread run beside it on 15 cores.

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
