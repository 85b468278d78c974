#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(ROOT, "tests", "fourstate", "fourstate_tb.sv")
SRAMS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist")
Q_DELAY_NS = 0.1

# Icarus warnings that say nothing about this run
NOISE = re.compile(r"sorry: (ifnone with an edge-sensitive path|constant selects in always_\* processes)")


class CannotRun(Exception):
    pass


def kit_folder():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CannotRun("PDK_ROOT is not set")
    folder = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    if not os.path.isdir(folder):
        raise CannotRun(f"{folder} is missing")
    return folder


def delayed_cells(work):
    """A copy of the kit's cell models in which every flip-flop output has a small delay.

    With zero-delay UDP flops, a flop behind a clock gate or a tree buffer sees its clock
    edge a few deltas late and can take the new value of its neighbour. Delaying Q by a
    fraction of a nanosecond restores ordinary edge-triggered behaviour."""
    source = os.path.join(kit_folder(), "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
    with open(source) as stream:
        text = stream.read()
    modules = re.split(r"(?=^module\s)", text, flags=re.M)
    patched = 0
    for index, module in enumerate(modules):
        if re.search(r"^\s*ihp_dff", module, flags=re.M):
            module, count = re.subn(r"^(\s*)buf \((Q|Q_N),", rf"\1buf #{Q_DELAY_NS} (\2,", module,
                                    flags=re.M)
            modules[index] = module
            patched += count > 0
    if patched == 0:
        raise CannotRun(f"no flip-flop model found in {source}")
    target = os.path.join(work, "sg13g2_stdcell_qdelay.v")
    with open(target, "w") as stream:
        stream.write("".join(modules))
    return target, patched


def kit_models(work, netlist):
    """Cell, primitive and SRAM models, with delayed flops for a netlist."""
    kit = kit_folder()
    if netlist:
        cells, _ = delayed_cells(work)
    else:
        cells = os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
    models = [cells, os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")]
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    models += [os.path.join(sram, f"{name}.v") for name in SRAMS]
    models.append(os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    for path in models:
        if not os.path.isfile(path):
            raise CannotRun(f"{path} is missing")
    return models


def run(command, log, timeout):
    """Runs a tool, keeps its whole output in a log, and returns the output without noise."""
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} ran past {timeout} s")
    output = result.stdout + result.stderr
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n" + output)
    lines = [line for line in output.splitlines() if not NOISE.search(line)]
    return result.returncode, lines


def rtl_sources(work, patch):
    """The RTL files of design.json, or patched copies of them under the work folder."""
    with open(os.path.join(ROOT, "design.json")) as stream:
        design = json.load(stream)
    files = design["files"]
    if not patch:
        return [os.path.join(ROOT, name) for name in files]

    copy = os.path.join(work, "patched")
    shutil.rmtree(copy, ignore_errors=True)
    for name in files:
        os.makedirs(os.path.join(copy, os.path.dirname(name)), exist_ok=True)
        shutil.copy(os.path.join(ROOT, name), os.path.join(copy, name))
    with open(patch) as stream:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", copy],
                                stdin=stream, capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotRun(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    print(f"patched copy: {result.stdout.strip()}")
    return [os.path.join(copy, name) for name in files]


def assertion_failures(lines):
    """Failed assertions of the design as Icarus reports them, each with its time and scope."""
    failures = []
    for index, line in enumerate(lines):
        if line.startswith(("ERROR: ", "FATAL: ")):
            where = lines[index + 1].strip() if index + 1 < len(lines) else ""
            failures.append(f"{line.strip()} {where}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of louth_beq in Icarus.")
    parser.add_argument("--netlist", help="gate-level netlist to simulate in place of the RTL")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL before the run")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "verif", "fourstate"))
    parser.add_argument("--reset-cycles", type=int, default=5)
    parser.add_argument("--run-cycles", type=int, default=200)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        os.makedirs(args.work, exist_ok=True)
        if args.netlist and args.patch:
            raise CannotRun("--patch applies to the RTL, not to a netlist")
        if args.netlist:
            if not os.path.isfile(args.netlist):
                raise CannotRun(f"{args.netlist} is missing")
            design = [os.path.abspath(args.netlist)]
        else:
            design = rtl_sources(args.work, args.patch)
        models = kit_models(args.work, bool(args.netlist))

        # COMPILE
        image = os.path.join(args.work, "fourstate.vvp")
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "fourstate_tb", "-o", image,
                   TESTBENCH] + design + models
        code, lines = run(command, os.path.join(args.work, "compile.log"), args.timeout)
        if code != 0:
            print("\n".join(lines[-30:]))
            raise CannotRun(f"iverilog exited {code}")
        compiled = time.monotonic()

        # SIMULATE
        command = ["vvp", "-n", image, f"+reset_cycles={args.reset_cycles}",
                   f"+run_cycles={args.run_cycles}"]
        code, lines = run(command, os.path.join(args.work, "simulate.log"), args.timeout)
        finished = time.monotonic()
    except CannotRun as error:
        print(f"FOURSTATE ERROR: {error}")
        sys.exit(2)

    for line in lines:
        if line.startswith(("UNKNOWN", "unknown data", "MISMATCH", "ID read", "released", "SUMMARY")):
            print(line)
    failures = assertion_failures(lines)
    for failure in failures[:5]:
        print(f"ASSERTION {failure}")
    summary = [line for line in lines if line.startswith("SUMMARY")]
    print(f"compile {compiled - started:.1f} s, simulation {finished - compiled:.1f} s")
    if code != 0 or not summary:
        print("\n".join(lines[-20:]))
        print(f"FOURSTATE ERROR: vvp exited {code} without a summary")
        sys.exit(2)

    figures = dict(re.findall(r"(\w+)=([\d.]+)", summary[-1]))
    if min(int(figures["clk_cycles"]), int(figures["hclk_cycles"])) < args.run_cycles:
        print("FOURSTATE ERROR: the run ended early")
        sys.exit(2)
    if int(figures["control_unknowns"]):
        print(f"FOURSTATE FAIL: {figures['control_unknowns']} unknown control outputs at clock edges")
        sys.exit(1)
    if int(figures["mismatches"]):
        print("FOURSTATE FAIL: the ID register read back wrong")
        sys.exit(1)
    if failures:
        print(f"FOURSTATE FAIL: {len(failures)} failed assertions in the design")
        sys.exit(1)
    print("FOURSTATE PASS")


if __name__ == "__main__":
    main()
