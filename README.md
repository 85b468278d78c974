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

STATUS_TABLE

## What is closed and what is open

STATUS_LISTS

## Running it

The test command is

    make test

It runs the model's self-test, the sign-off command's function checks (lock, design, the
twelve bench runs, mutants and coverage) and the four-state reset simulation with its planted
fault. CI (`.ci/run`) runs it and then `make ci-place`: the flow through placement, the
floorplan check, the manufacturability rule script, both planted faults and
`signoff run --early` on the placed database.

Other targets: `make synth`, `floorplan`, `place`, `place-report`, `lanes` (synthesis at
LANES 1 to 3 for the cell counts). Results go to `build/louth_beq/`.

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
