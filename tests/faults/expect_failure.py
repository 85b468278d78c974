#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Plant a fault in a copy of a database and expect a check to fail on it.")
    parser.add_argument("--fault", required=True, help="Tcl script that writes the faulty copy")
    parser.add_argument("--database", required=True, help="clean .odb, left untouched")
    parser.add_argument("--says", required=True, help="text that the check must print")
    parser.add_argument("--work", default="build/louth_beq/faults")
    parser.add_argument("command", nargs=argparse.REMAINDER,
                        help="the check, after '--'; {database} stands for the faulty copy")
    args = parser.parse_args()
    command = [word for word in args.command if word != "--"]
    if not command:
        sys.exit("no check command given")
    if not os.path.isfile(args.database):
        sys.exit(f"fault not run: {args.database} is missing")

    os.makedirs(args.work, exist_ok=True)
    name = os.path.splitext(os.path.basename(args.fault))[0]
    faulty = os.path.join(args.work, f"{name}.odb")
    environment = dict(os.environ, FAULT_INPUT=args.database, FAULT_OUTPUT=faulty)
    planted = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", args.fault],
                             env=environment, capture_output=True, text=True)
    planted_lines = [line for line in planted.stdout.splitlines() if line.startswith("fault:")]
    if planted.returncode != 0 or not planted_lines or not os.path.isfile(faulty):
        print(planted.stdout + planted.stderr)
        sys.exit(f"fault not planted: {args.fault}")
    print(planted_lines[-1])

    run = subprocess.run([word.replace("{database}", faulty) for word in command],
                         capture_output=True, text=True)
    with open(os.path.join(args.work, f"{name}.log"), "w") as stream:
        stream.write(run.stdout + run.stderr)
    caught = [line for line in run.stdout.splitlines() if args.says in line]
    if run.returncode != 0 and caught:
        print(f"fault caught: {caught[0].strip()}")
        return
    print(run.stdout[-3000:])
    sys.exit(f"fault missed: the check exited {run.returncode}"
             + ("" if caught else f" and never printed '{args.says}'"))


if __name__ == "__main__":
    main()
