"""Model studies: backward sweeps on late echoes, detector match statistics, re-rotation.

Run as ``python3 -m model.study``.
"""

import numpy as np

from .channel import Channel, cma_constant, symbols, transmit
from .equalizer import Job, mer_db, run_job, soft_fields

GRID = {0: 8, 1: 7, 2: 6}
QAM_NAME = {0: "16-QAM", 1: "64-QAM", 2: "256-QAM"}


def burst(qam, length, channel, seed):
    rng = np.random.default_rng(seed)
    symbol_i, symbol_q = symbols(qam, length, GRID[qam], rng)
    samples = transmit(symbol_i, symbol_q, channel, 2, rng)
    return symbol_i + 1j * symbol_q, samples


def job_registers(qam, length, sweeps, steps, loop):
    grid = GRID[qam]
    return Job(length, sweeps, qam, grid, 2, cma_constant(qam, grid), *steps, *loop).registers()


def symbol_mer(soft, sent):
    z = np.array([complex(*soft_fields(word)[:2]) for word in soft])
    power = np.mean(np.abs(sent) ** 2)
    return max(10 * np.log10(power / np.mean(np.abs(z - sent * turn) ** 2))
               for turn in (1, 1j, -1, -1j))


def sweep_table(result, sent):
    rows = []
    for sweep in result.sweeps:
        rows.append((sweep["direction"], mer_db(sweep["signal"], sweep["error"]),
                     symbol_mer(sweep["soft"], sent)))
    return rows


def late_echoes():
    print("LATE ECHOES: MER per sweep (decision MER / MER against the sent symbols), dB")
    settings = {
        0: ((4, 8, 6, 6), (5, 12)),
        1: ((3, 15, 5, 5), (6, 14)),
        2: ((6, 15, 7, 7), (5, 12)),
    }
    echoes = [("0.3 at 2 symbols", [(2, 0.3, 40)]), ("0.18 at 5 symbols", [(5, 0.18, 40)])]
    for qam in (2, 1, 0):
        steps, loop = settings[qam]
        for label, echo in echoes:
            sent, samples = burst(qam, 512, Channel(echoes=echo, snr_db=35), 21)
            registers = job_registers(qam, 512, 4, steps, loop)
            for mode, feedback in (("stored decisions", True), ("zero feedback", False)):
                result = run_job(registers, samples, backward_feedback=feedback)
                cells = "  ".join(f"{d:5.1f}/{t:5.1f}" for _, d, t in sweep_table(result, sent))
                print(f"  {QAM_NAME[qam]:8s} {label:18s} {mode:17s} {cells}")


def detector_statistics():
    print("PHASE DETECTOR on a locked 256-QAM burst (2,048 symbols, 35 dB, 1 degree offset)")
    sent, samples = burst(2, 2048, Channel(phase_deg=1.0, snr_db=35), 31)
    registers = job_registers(2, 2048, 1, (15, 15, 15, 15), (15, 15))
    truth = round(1.0 * 65536 / 360)
    for label, options in (("centred sectors, smallest wins", {}),
                           ("edge at zero, first match", {"sector_offset": 0,
                                                          "smallest_wins": False})):
        trace = []
        run_job(registers, samples, trace=trace, **options)
        thetas = [entry[5] for entry in trace if entry[0] == "symbol"]
        total = len(thetas)
        none = sum(1 for t in thetas if not t.matched)
        false = sum(1 for t in thetas if t.matched and abs(t.theta - truth) > 512)
        print(f"  {label:32s} no update {100 * none / total:5.1f} %   "
              f"false update {100 * false / total:5.1f} %")


def rerotation():
    print("RE-ROTATION: decision MER per sweep, dB, with a 90 degree slip forced into the "
          "phase accumulator at symbol N/2 of sweep 1")
    cases = [
        ("16-QAM, N=512", 0, 512, 4, Channel(echoes=[(2, 0.3, 40)], phase_deg=10, snr_db=30),
         (4, 8, 6, 6), (5, 12)),
        ("16-QAM, N=1024", 0, 1024, 2, Channel(echoes=[(2, 0.3, 40)], phase_deg=10,
                                               snr_db=30), (4, 8, 6, 6), (5, 12)),
        ("64-QAM, N=1024", 1, 1024, 2, Channel(echoes=[(2, 0.2, 40)], phase_deg=10,
                                               snr_db=33), (3, 15, 5, 5), (6, 14)),
    ]
    for label, qam, length, sweeps, channel, steps, loop in cases:
        sent, samples = burst(qam, length, channel, 41)
        registers = job_registers(qam, length, sweeps, steps, loop)
        for mode, enabled, slip in (("no slip", True, None),
                                    ("slip, re-rotated", True, (length // 2, 0x4000)),
                                    ("slip, not re-rotated", False, (length // 2, 0x4000))):
            result = run_job(registers, samples, rerotation=enabled, slip=slip)
            cells = "  ".join(f"{d:5.1f}" for _, d, _ in sweep_table(result, sent))
            print(f"  {label:15s} {mode:21s} {cells}")


def main():
    late_echoes()
    detector_statistics()
    rerotation()


if __name__ == "__main__":
    main()
