# Louth-BEQ

Louth-BEQ is the blind adaptive equalizer and carrier tracker of a cable and broadcast test
receiver. It captures a burst of up to 2,048 symbols (16- to 256-QAM, two samples per symbol)
into on-chip SRAM, runs one to four sweeps of a decision-feedback equalizer (16 fractionally
spaced forward taps, 8 feedback taps, constant-modulus then decision-directed updates) with a
θ-matching carrier loop over the stored burst, and streams the soft decisions out. Control,
results and tap snapshots sit on AHB-Lite. The block is one flat level, `louth_beq`, in IHP
SG13G2, with a 118 MHz core clock and a 75 MHz AHB clock.

![Placed layout](doc/images/louth_beq_placed.png)

## Targets and measured results

Figures come from the clean CI-style run of commit 1fa91a7 (`.ci/run` in a fresh clone:
`make test` and `make ci-place`), unless the row names another run. The same run of commit
2eb47d9 gave the same placement figures. They are placement
figures: the design is not routed or signed off yet.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 118 MHz (8.474 ns) at slow, 1.08 V, 125 C | placed setup WNS +0.051 ns, TNS 0 (ideal clocks, 5% OCV) | place-2 |
| Stage target at placement | WNS no worse than -0.42 ns | +0.051 ns | place-2 |
| Throughput | 2 x ceil(24/LANES) + 12 cycles a symbol | 60 cycles at LANES = 1 (`FIGURE cycles_per_symbol 60`) | bench, workload |
| Size | about 32,000 cells | 36,023 logic cells, 45,205 in all after synthesis | place-2 |
| LANES | 1 to 3, nearest 32,000 cells | 1 (35,190 / 41,756 / 50,112 logic cells at 1 / 2 / 3) | lanes |
| Function | bit-exact with the reference model | 12 of 12 bench runs pass; soft decisions, MER, carrier and snapshots equal on 10 vector cases | bench |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | make test |
| Coverage | 90% of lines and branches | 98.0% lines, 97.4% branches | make test |
| Starting utilization | 52% | 52.0% at the floorplan, 55% after placement | place-2 |
| Outline | 1.6:1 | 2220.96 x 1398.60 um (1.59:1) | place-2 |
| Pin sides, macros R0/MX, Metal5 tracks 0.42 um, reserved tracks blocked | plan | all pass in the floorplan check | place-2 |
| Reserved-track keep-out, padding | zero shapes, all kept | 0 of 21,009 Metal5 shapes; 6,069 cells padded | place-2 (rule script) |
| Skew, insertion delay | 0.6 ns, 2.7 ns | 0.366 / 0.392 ns skew at slow / fast, 2.512 ns insertion at slow (estimate: placement parasitics) | cts-1 (e5f3dd0) |
| Static IR drop | 3% per rail | not run | |
| Global routing | no overflow | 0 on a scratch placement with channel blockages; 3,056 on the committed placement (runs/route.rst) | route-scratch |
| DRC, LVS, sign-off | SIGNOFF PASS | not run: no routed database yet | |


## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table of both review
  rounds (`doc/design_review.rst`), bit-accurate model with its vectors and studies.
- Full-size RTL at LANES = 1, 2 and 3, with LANES = 1 set from the first synthesis
  (`runs/lanes.rst`).
- Testbench of twelve runs, mutants and coverage in CI. The five surviving mutants were traced
  to the ports and change no output; `doc/verification.rst` gives the reason for each.
- Constraints for the modes `func` and `shift`; `signoff --early` passes sdc, constrained and
  exceptions on the placed database. The crossings check passes on the placed database.
- Flow through placement on the planned floorplan at 118 MHz, with the floorplan check, the
  manufacturability rule script and their planted faults in CI.
- Scan stitching (eight chains, seven on clk and one on hclk) and the clock trees with
  timing repair (`make cts`, `runs/cts.rst`); `make scan-shift` shifts a pattern through every
  chain.

Open:

- Routing, GDS, the hand-off views and a full sign-off run in both modes (`signoff/pending`
  lists every check that cannot run yet). Global routing reaches zero overflow only on a
  scratch placement whose capture and soft channels carry partial blockages during global
  placement; the committed floorplan does not have them yet (`runs/route.rst`). The routing,
  finish, ECO and view stages are written (`make route finish views`) but have not run
  through on the committed flow.
- The requirements' exit criterion on throughput is written for two lanes (one symbol per 36
  cycles). With the one lane that the cell count selects, the slot is 60 cycles, which the
  locked goal accepts through the requirement's formula.
- 256-QAM does not converge blind on the strong late echoes of the first review's case
  (`runs/model_study.rst`). The backward-sweep benefit is shown on 16- and 64-QAM.
- The locked limits plan 64,000 cells where the requirements estimate about 32,000. This
  only loosens the size bar and fails nothing, so it is noted here and not in a pending row.

RTL freeze has not been declared.


## Running it

The test command is

    make test

It runs the model's self-test, the sign-off command's function checks (lock, design, the
twelve bench runs, mutants and coverage) and the four-state reset simulation with its planted
fault. CI (`.ci/run`) runs it and then `make ci-place`: the flow through placement, the
floorplan check, the manufacturability rule script, both planted faults and
`signoff run --early` on the placed database.

Other targets, in flow order: `make synth`, `floorplan`, `place`, `place-report`, `cts`,
`scan-shift`, `route`, `finish`, `routed-checks`, `eco`, `views`, and `lanes` (synthesis at
LANES 1 to 3 for the cell counts). Each stage reruns when the content of its inputs changes.
Results go to `build/louth_beq/`.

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
| `scripts/` | Own checks: floorplan, rule report, four-state, scan shift, EM, clock report |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Table of runs and the records of deciding runs |
