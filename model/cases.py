"""Test cases for the testbench: channel, job registers and expected results.

Run as ``python3 -m model.cases`` to write tests/cases/, or with ``--check`` to compare.
"""

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from .channel import Channel, cma_constant, symbols, transmit
from .equalizer import Job, mer_db, run_job

ROOT = Path(__file__).resolve().parent.parent
CASE_DIR = ROOT / "tests" / "cases"
GRID = {0: 8, 1: 7, 2: 6}


@dataclass
class Case:
    name: str
    qam: int
    length: int
    sweeps: int
    channel: Channel
    steps: tuple
    loop: tuple
    seed: int
    sample_shift: int = 2


CASES = [
    Case("workload", 2, 1024, 1, Channel(echoes=[(1, 0.03, 40)], phase_deg=5, snr_db=36),
         (11, 15, 8, 8), (6, 13), 11),
    Case("qam256", 2, 512, 2, Channel(echoes=[(1, 0.03, 40)], phase_deg=30, snr_db=36),
         (12, 15, 8, 8), (4, 11), 5),
    Case("echo16", 0, 256, 4, Channel(echoes=[(2, 0.316, 40)], phase_deg=10, snr_db=30),
         (4, 8, 6, 6), (5, 12), 5),
    Case("echo64", 1, 256, 4, Channel(echoes=[(2, 0.316, 40)], snr_db=33),
         (3, 15, 5, 5), (6, 14), 5),
    Case("saturate", 0, 512, 2, Channel(gain=0.3, phase_deg=5, snr_db=30),
         (0, 15, 3, 3), (5, 12), 3),
    Case("freqoffset", 0, 256, 4, Channel(echoes=[(1, 0.1, 20)], freq_deg=0.3, snr_db=30),
         (5, 15, 6, 6), (5, 10), 5),
    Case("ideal", 2, 128, 1, Channel(), (15, 15, 15, 15), (5, 12), 7),
    Case("len1", 0, 1, 2, Channel(phase_deg=3, snr_db=30), (5, 15, 6, 6), (5, 12), 8),
    Case("len101", 1, 101, 2, Channel(echoes=[(1, 0.05, 30)], phase_deg=4, snr_db=33),
         (15, 15, 6, 6), (6, 14), 9),
    Case("len2048", 0, 2048, 1, Channel(echoes=[(2, 0.2, 40)], phase_deg=8, snr_db=30),
         (3, 15, 6, 6), (5, 12), 10),
]


def build(case):
    rng = np.random.default_rng(case.seed)
    grid = GRID[case.qam]
    symbol_i, symbol_q = symbols(case.qam, case.length, grid, rng)
    samples = transmit(symbol_i, symbol_q, case.channel, case.sample_shift, rng)
    job = Job(case.length, case.sweeps, case.qam, grid, case.sample_shift,
              cma_constant(case.qam, grid), *case.steps, *case.loop)
    result = run_job(job.registers(), samples)
    symbol_words = [((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF)
                    for i, q in zip(symbol_i, symbol_q)]
    files = {
        "job.hex": job.registers(),
        "samples.hex": samples,
        "soft.hex": result.soft,
        "results.hex": [result.mer_signal, result.mer_error, result.carrier],
        "snapshots.hex": result.snapshots,
        "symbols.hex": symbol_words,
    }
    return files, result


def hex_text(words):
    return "".join(f"{word & 0xFFFFFFFF:08x}\n" for word in words)


README = (
    "Generated files, do not edit by hand.\n"
    "Written by python3 -m model.cases from the repository root.\n"
    "python3 -m model.cases --check compares them with the model.\n"
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--out", type=Path, default=CASE_DIR)
    args = parser.parse_args()

    failures = 0
    for case in CASES:
        files, result = build(case)
        folder = args.out / case.name
        if not args.check:
            folder.mkdir(parents=True, exist_ok=True)
        for name, words in files.items():
            path = folder / name
            text = hex_text(words)
            if args.check:
                if not path.exists() or path.read_text() != text:
                    print(f"MISMATCH {case.name}/{name}")
                    failures += 1
            else:
                path.write_text(text)
        mer = mer_db(result.mer_signal, result.mer_error)
        print(f"{case.name:10s} N={case.length:4d} sweeps={case.sweeps} "
              f"MER {mer:5.1f} dB  carrier {result.carrier:08x}  "
              f"centre tap max {result.max_centre_tap:06x}")
        if case.name == "saturate" and result.max_centre_tap != 0x7FFFFF:
            print("FAIL saturate: centre tap did not reach 0x7fffff")
            failures += 1
    if args.check:
        readme = args.out / "README"
        if not readme.exists() or readme.read_text() != README:
            print("MISMATCH README")
            failures += 1
    else:
        (args.out / "README").write_text(README)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
