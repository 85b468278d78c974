#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from fourstate import CannotRun, kit_folder  # noqa: E402

PROBE = os.path.join(ROOT, "scripts", "exit_probe.sv")
SRAMS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist")
LIBERTY = "sg13g2_stdcell_typ_1p20V_25C.lib"
RUNS = ("workload", "qam256")

MER_CASE = "qam256"

# The Liberty gives the gating cell as a statetable, which Yosys does not read.
CLOCK_GATE = """
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def tool(command, log, timeout, cwd=ROOT):
    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{os.path.basename(command[0])} ran past {timeout} s, see {log}")
    output = result.stdout + result.stderr
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n" + output)
    return result.returncode, output, time.monotonic() - started


def cell_models(work, timeout):
    """Functional models of the kit's cells, written by Yosys from the Liberty."""
    liberty = os.path.join(kit_folder(), "sg13g2_stdcell", "lib", LIBERTY)
    if not os.path.isfile(liberty):
        raise CannotRun(f"{liberty} is missing")
    cells = os.path.join(work, "cells.v")
    script = f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"
    code, output, _ = tool(["yosys", "-q", "-p", script], os.path.join(work, "cells.log"), timeout)
    if code != 0 or not os.path.isfile(cells):
        raise CannotRun(f"yosys could not write the cell models: {output.strip()[-300:]}")
    with open(cells, "a") as stream:
        stream.write(CLOCK_GATE)
    return cells


def sram_models():
    folder = os.path.join(kit_folder(), "sg13g2_sram", "verilog")
    models = [os.path.join(folder, f"{name}.v") for name in SRAMS]
    models.append(os.path.join(folder, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    for path in models:
        if not os.path.isfile(path):
            raise CannotRun(f"{path} is missing")
    return models


def build(design, name, sources, work, threads, timeout, monitors=(PROBE,)):
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    bench = design["bench"]
    files = [os.path.join(ROOT, path) for path in bench["files"]]
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTITOP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "--Mdir", os.path.join(folder, "obj"), "-o", "bench",
               "--build-jobs", str(threads), "--output-split", "20000",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"]
    command += sources + files + list(monitors)
    code, output, seconds = tool(command, os.path.join(folder, "build.log"), timeout)
    binary = os.path.join(folder, "obj", "bench")
    if code != 0 or not os.path.isfile(binary):
        errors = [line for line in output.splitlines() if "%Error" in line or "error:" in line]
        raise CannotRun(f"verilator could not build the {name} bench: {' / '.join(errors[:3])}")
    print(f"{name}: bench built in {seconds:.0f} s")
    return binary, seconds


def simulate(binary, name, test, seed, period, work, timeout):
    log = os.path.join(work, name, f"run.test={test}.log")
    command = [binary, f"+test={test}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}",
               f"+period_ns={period}"]
    code, output, seconds = tool(command, log, timeout)
    lines = output.splitlines()
    run = {"log": log, "seconds": seconds, "code": code, "figures": {}, "probe": {}}
    run["passed"] = (code == 0 and any(line.strip() == "BENCH PASS" for line in lines)
                     and not any("BENCH FAIL" in line for line in lines))
    for line in lines:
        found = re.match(r"FIGURE (\w+) (\d+)\s*$", line)
        if found:
            run["figures"][found.group(1)] = int(found.group(2))
        found = re.match(r"job \w+: (\d+) symbols, (\d+) sweeps, (\d+) cycles", line)
        if found:
            run["job"] = tuple(int(value) for value in found.groups())
        found = re.match(r"PROBE (\w+) ([0-9a-f]{8}) (\d+)\s*$", line)
        if found:
            run["probe"][found.group(1)] = (int(found.group(2), 16), int(found.group(3)))
    words = ("BENCH FAIL", "MISMATCH", "Assertion failed")
    failures = [line for line in lines if any(word in line for word in words)]
    run["failures"] = failures[:5]
    return run


def mer_db(signal, error):
    if error == 0:
        return math.inf
    return 10 * math.log10(signal / error)


def model_figures():
    """MER of the model on the case, overall and per sweep, and a check of the stored results."""
    from model.cases import CASES, build as build_case
    from model.equalizer import mer_db as model_mer_db

    case = next((case for case in CASES if case.name == MER_CASE), None)
    if case is None:
        raise CannotRun(f"the model has no case {MER_CASE}")
    files, result = build_case(case)
    stored = os.path.join(ROOT, "tests", "cases", MER_CASE, "results.hex")
    with open(stored) as stream:
        words = [int(line, 16) for line in stream.read().split()]
    return {
        "symbols": case.length,
        "sweeps": case.sweeps,
        "signal": result.mer_signal,
        "error": result.mer_error,
        "mer": float(model_mer_db(result.mer_signal, result.mer_error)),
        "per_sweep": [(sweep["direction"], float(model_mer_db(sweep["signal"], sweep["error"])))
                      for sweep in result.sweeps],
        "stored_match": words[:2] == [result.mer_signal, result.mer_error],
    }


def main():
    parser = argparse.ArgumentParser(
        description="Throughput and MER of the exit criterion, on the RTL and on a netlist.")
    parser.add_argument("netlist", help="gate-level netlist of louth_beq")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "exit_figures"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--no-rtl", action="store_true", help="run the netlist alone")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start of both benches")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    parser.add_argument("--json", help="figures as JSON")
    args = parser.parse_args()

    args.work = os.path.abspath(args.work)
    started = time.monotonic()
    problems = []
    try:
        if not os.path.isfile(args.netlist):
            raise CannotRun(f"{args.netlist} is missing")
        os.makedirs(args.work, exist_ok=True)
        with open(os.path.join(ROOT, "design.json")) as stream:
            design = json.load(stream)
        period = design["clocks"][0]["period_ns"]
        cells = cell_models(args.work, args.timeout)
        srams = sram_models()

        # MODEL
        model = model_figures()
        print(f"model: {MER_CASE}, {model['symbols']} symbols, {model['sweeps']} sweeps, "
              f"MER {model['mer']:.2f} dB (signal {model['signal']:08x}, error {model['error']:08x}), "
              "per sweep " + ", ".join(f"{direction} {mer:.2f} dB" for direction, mer in model["per_sweep"]))
        if not model["stored_match"]:
            problems.append(f"tests/cases/{MER_CASE}/results.hex differs from the model")

        # BENCHES
        targets = [] if args.no_rtl else [("rtl", [cells] + srams + [os.path.join(ROOT, path)
                                                                    for path in design["files"]])]
        targets.append(("netlist", [os.path.abspath(args.netlist), cells] + srams))
        results = {}
        for name, sources in targets:
            binary, build_seconds = build(design, name, sources, args.work, args.threads, args.timeout)
            results[name] = {"build_seconds": build_seconds}
            for test in RUNS:
                run = simulate(binary, name, test, args.seed, period, args.work, args.timeout)
                results[name][test] = run
                print(f"{name}: +test={test} {'BENCH PASS' if run['passed'] else 'FAILED'} "
                      f"in {run['seconds']:.0f} s, {run['log']}")
                for line in run["failures"]:
                    print(f"  {line}")
    except CannotRun as error:
        print(f"EXIT FIGURES ERROR: {error}")
        sys.exit(2)

    # THROUGHPUT
    for name, result in results.items():
        workload = result["workload"]
        figures = workload["figures"]
        if not workload["passed"]:
            problems.append(f"{name}: the workload run failed, see {workload['log']}")
        if "cycles_per_symbol" not in figures or "lanes" not in figures:
            problems.append(f"{name}: the workload run printed no cycles_per_symbol or lanes figure")
            continue
        lanes = figures["lanes"]
        slot = 2 * math.ceil(24 / lanes) + 12
        print(f"{name}: FIGURE cycles_per_symbol {figures['cycles_per_symbol']}, FIGURE lanes {lanes}, "
              f"slot at {lanes} lanes {slot}")
        if "job" in workload:
            symbols, _, cycles = workload["job"]
            print(f"{name}: {cycles} cycles from the last sample to the first soft decision for {symbols} symbols, "
                  f"{cycles / symbols:.2f} a symbol")
        if figures["cycles_per_symbol"] > slot:
            problems.append(f"{name}: {figures['cycles_per_symbol']} cycles a symbol, above {slot}")

    # MER
    for name, result in results.items():
        run = result[MER_CASE]
        if not run["passed"]:
            problems.append(f"{name}: the {MER_CASE} run failed, see {run['log']}")
        probe = run["probe"]
        if "mer_signal" not in probe or "mer_error" not in probe:
            problems.append(f"{name}: the {MER_CASE} run printed no MER probe line")
            continue
        (signal, signal_reads), (error, error_reads) = probe["mer_signal"], probe["mer_error"]
        if min(signal_reads, error_reads) < 2:
            problems.append(f"{name}: MER results were read {signal_reads} and {error_reads} times")
        mer = mer_db(signal, error)
        result["mer"] = (signal, error, mer)
        print(f"{name}: MER {mer:.2f} dB (signal {signal:08x}, error {error:08x})")
        if (signal, error) != (model["signal"], model["error"]):
            problems.append(f"{name}: MER accumulators {signal:08x} {error:08x}, "
                            f"the model's {model['signal']:08x} {model['error']:08x}")

    if args.json:
        with open(args.json, "w") as stream:
            json.dump({"model": model, "results": results}, stream, indent=1, default=str)
    print(f"total {time.monotonic() - started:.0f} s")
    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        print("EXIT FIGURES FAIL")
        sys.exit(1)
    print("EXIT FIGURES PASS")


if __name__ == "__main__":
    main()
