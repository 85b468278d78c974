#!/usr/bin/env python3
"""The bench of design.json on the RTL built with LANES = 2 and 3.

The sign-off's bench, mutants and coverage take the RTL as design.json gives it, whose top
has LANES = 1, and the bench sets no parameter of the design. The code that only two or three
lanes switch on (the snapshot writer's idle-lane reads, the lane array's wider groups) is
therefore run by this script alone. It copies the top with its LANES default changed, builds
the same bench on it with Verilator, and runs every run of design.json. Each run must end in
BENCH PASS, and the workload run must report the built lanes and at most 2 x ceil(24/LANES) + 12
cycles a symbol. With --patch, a patch is applied to a copy of the RTL first (planted faults)."""
import argparse
import json
import math
import os
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from exit_figures import build, cell_models, simulate, sram_models  # noqa: E402
from fourstate import CannotRun, rtl_sources  # noqa: E402

TOP_FILE = "rtl/louth_beq.sv"
LANES_DEFAULT = re.compile(r"^(\s*parameter\s+int\s+LANES\s*=\s*)1(\s*)$", re.M)


def top_with_lanes(sources, lanes, folder):
    """The sources with the top replaced by a copy whose LANES default is the given value."""
    tops = [path for path in sources if path.endswith(TOP_FILE)]
    if len(tops) != 1:
        raise CannotRun(f"design.json names {len(tops)} files ending in {TOP_FILE}")
    with open(tops[0]) as stream:
        text = stream.read()
    text, count = LANES_DEFAULT.subn(rf"\g<1>{lanes}\g<2>", text)
    if count != 1:
        raise CannotRun(f"{tops[0]} has {count} lines 'parameter int LANES = 1', where one is expected")
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(TOP_FILE))
    with open(copy, "w") as stream:
        stream.write(text)
    return [copy if path == tops[0] else path for path in sources]


def test_names(design):
    names = []
    for entry in design["bench"]["plusargs"]:
        found = re.fullmatch(r"\+test=(\w+)", entry.strip())
        if not found:
            raise CannotRun(f"plusargs entry '{entry}' is not of the form +test=NAME")
        names.append(found.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description="The bench of design.json at LANES = 2 and 3.")
    parser.add_argument("--lanes", type=int, nargs="+", default=[2, 3], choices=[1, 2, 3])
    parser.add_argument("--patch", help="patch applied to a copy of the RTL before the builds")
    parser.add_argument("--tests", nargs="+", help="runs to make, by name (default: every run)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "lanes_bench"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    args = parser.parse_args()

    args.work = os.path.abspath(args.work)
    started = time.monotonic()
    problems = []
    try:
        os.makedirs(args.work, exist_ok=True)
        with open(os.path.join(ROOT, "design.json")) as stream:
            design = json.load(stream)
        period = design["clocks"][0]["period_ns"]
        tests = test_names(design)
        if args.tests:
            unknown = sorted(set(args.tests) - set(tests))
            if unknown:
                raise CannotRun(f"design.json has no run {', '.join(unknown)}")
            tests = [test for test in tests if test in args.tests]
        sources = rtl_sources(args.work, args.patch)
        models = [cell_models(args.work, args.timeout)] + sram_models()

        for lanes in args.lanes:
            name = f"lanes{lanes}"
            built = top_with_lanes(sources, lanes, os.path.join(args.work, name, "rtl"))
            binary, _ = build(design, name, models + built, args.work, args.threads, args.timeout, monitors=())
            with ThreadPoolExecutor(max_workers=args.threads) as pool:
                runs = list(pool.map(lambda test: simulate(binary, name, test, args.seed, period, args.work,
                                                           args.timeout), tests))
            for test, run in zip(tests, runs):
                print(f"{name}: +test={test} {'BENCH PASS' if run['passed'] else 'FAILED'} "
                      f"in {run['seconds']:.1f} s, {run['log']}")
                for line in run["failures"]:
                    print(f"  {line}")
                if not run["passed"]:
                    problems.append(f"{name}: +test={test} failed (exit {run['code']}), see {run['log']}")
            if "workload" not in tests:
                continue
            figures = runs[tests.index("workload")]["figures"]
            if "cycles_per_symbol" not in figures or "lanes" not in figures:
                problems.append(f"{name}: the workload run printed no cycles_per_symbol or lanes figure")
                continue
            slot = 2 * math.ceil(24 / lanes) + 12
            print(f"{name}: FIGURE cycles_per_symbol {figures['cycles_per_symbol']}, FIGURE lanes "
                  f"{figures['lanes']}, slot at {lanes} lanes {slot}")
            if figures["lanes"] != lanes:
                problems.append(f"{name}: the workload run reports {figures['lanes']} lanes")
            if figures["cycles_per_symbol"] > slot:
                problems.append(f"{name}: {figures['cycles_per_symbol']} cycles a symbol, above {slot}")
    except CannotRun as error:
        print(f"LANES BENCH ERROR: {error}")
        sys.exit(2)

    print(f"total {time.monotonic() - started:.0f} s")
    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        print("LANES BENCH FAIL")
        sys.exit(1)
    print("LANES BENCH PASS")


if __name__ == "__main__":
    main()
