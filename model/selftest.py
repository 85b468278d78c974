"""Quick checks of the model, for CI. Exits non-zero on any failure."""

import sys

import numpy as np

from . import cases, rtl_tables
from .equalizer import operand, soft_fields
from .tables import sincos


def check(condition, message, failures):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def main():
    failures = []

    taps = np.arange(0x7FF800, 0x800000, dtype=np.int64)
    check(bool(np.all(operand(taps) == 2047)), "operand of 0x7ff800..0x7fffff is +2047", failures)
    check(int(operand(np.array([-(1 << 23)]))[0]) == -2048, "operand of 0x800000 is -2048",
          failures)
    check(sincos(0) == (2048, 0), "unit phasor at phase 0", failures)

    by_name = {case.name: case for case in cases.CASES}
    files, result = cases.build(by_name["ideal"])
    exact = all(soft_fields(word)[:2] == (((symbol >> 16) ^ 0x8000) - 0x8000,
                                           ((symbol & 0xFFFF) ^ 0x8000) - 0x8000)
                for word, symbol in zip(result.soft, files["symbols.hex"]))
    check(exact, "ideal channel: every soft decision equals its transmitted symbol", failures)

    files, result = cases.build(by_name["saturate"])
    check(result.max_centre_tap == 0x7FFFFF and result.saturated_operands > 0,
          "low-level burst saturates the centre tap and its operand reads +2047", failures)

    sys.argv = [sys.argv[0], "--check"]
    check(cases.main() == 0, "committed vectors match the model", failures)

    sys.argv = [sys.argv[0], "--check"]
    check(rtl_tables.main() == 0, "generated table modules in rtl/core match the model", failures)

    print(f"{len(failures)} failure(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
