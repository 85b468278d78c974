"""Equalizer, scalar path and job flow, bit for bit as the specification defines them."""

from dataclasses import dataclass, field

import numpy as np

from .fixed import rnd, sat, sext
from .tables import ATAN, CORDIC_ITERATIONS, LEVELS, qam_side, sincos

FORWARD_TAPS = 16
FEEDBACK_TAPS = 8
CENTRE_TAP = 8
TAP_ONE = 1 << 22
FREEZE = 15
PHASE_MASK = (1 << 24) - 1


@dataclass
class Job:
    length: int
    sweeps: int
    qam: int
    grid_shift: int
    sample_shift: int
    cma_r2: int
    mu_f_cma: int
    mu_b_cma: int
    mu_f_dd: int
    mu_b_dd: int
    loop_kp: int
    loop_ki: int

    @classmethod
    def from_registers(cls, words):
        length, mode, cma, step, loop = words
        return cls(
            length=(length & 0x7FF) + 1,
            sweeps=(mode & 0x3) + 1,
            qam=(mode >> 4) & 0x3,
            grid_shift=(mode >> 8) & 0xF,
            sample_shift=(mode >> 12) & 0x7,
            cma_r2=cma & 0xFFFF,
            mu_f_cma=step & 0xF,
            mu_b_cma=(step >> 4) & 0xF,
            mu_f_dd=(step >> 8) & 0xF,
            mu_b_dd=(step >> 12) & 0xF,
            loop_kp=loop & 0xF,
            loop_ki=(loop >> 8) & 0xF,
        )

    def registers(self):
        return [
            (self.length - 1) & 0x7FF,
            ((self.sweeps - 1) & 0x3) | (self.qam << 4) | (self.grid_shift << 8)
            | (self.sample_shift << 12),
            self.cma_r2 & 0xFFFF,
            self.mu_f_cma | (self.mu_b_cma << 4) | (self.mu_f_dd << 8) | (self.mu_b_dd << 12),
            self.loop_kp | (self.loop_ki << 8),
        ]


def slice_component(value, grid_shift, side):
    index = value >> (grid_shift + 1)
    index = max(-(side // 2), min(side // 2 - 1, index))
    return sat((2 * index + 1) << grid_shift, 12)


def cordic_angle(z_i, z_q):
    if z_i > 0 and z_q >= 0:
        x, y = z_i, z_q
    elif z_i <= 0 and z_q > 0:
        x, y = z_q, -z_i
    elif z_i < 0 and z_q <= 0:
        x, y = -z_i, -z_q
    elif z_i >= 0 and z_q < 0:
        x, y = -z_q, z_i
    else:
        x, y = 0, 0
    x <<= 2
    y <<= 2
    angle = 0
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ATAN[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ATAN[i]
    return angle & 0xFFFF


def soft_fields(word):
    return sext(word >> 20, 12), sext(word >> 8, 12), word & 0xFF


@dataclass
class SymbolTrace:
    z: tuple
    d: tuple
    e: tuple
    ew: tuple
    soft: int
    w_next: tuple
    theta: int
    matched: bool
    level_valid: bool


@dataclass
class ScalarPath:
    job: Job
    phase: int = 0
    freq: int = 0
    w: tuple = (2048, 0)
    previous_sectors: list = field(default_factory=list)
    mer_signal: int = 0
    mer_error: int = 0
    sector_offset: int = 512
    smallest_wins: bool = True
    stats: dict = field(default_factory=lambda: {"symbols": 0, "no_level": 0, "no_match": 0,
                                                 "updates": 0})

    def slice(self, z_i, z_q):
        side = qam_side(self.job.qam)
        g = self.job.grid_shift
        return slice_component(z_i, g, side), slice_component(z_q, g, side)

    def detect(self, z_i, z_q, power):
        side = qam_side(self.job.qam)
        _, thresholds, candidates = LEVELS[side]
        scaled = min(power >> (2 * self.job.grid_shift), 1023)
        level = sum(1 for t in thresholds if t <= scaled)
        angle = cordic_angle(z_i, z_q)
        current = []
        if level < len(thresholds):
            for reference in candidates[level]:
                folded = (angle - reference) & 0x3FFF
                theta = folded - 0x4000 if folded >= 0x2000 else folded
                sector = ((folded + self.sector_offset) >> 10) & 15
                current.append((theta, sector))
        best = None
        for theta, sector in current:
            if sector in self.previous_sectors:
                if best is None or (self.smallest_wins and abs(theta) < abs(best)):
                    best = theta
        self.previous_sectors = [sector for _, sector in current]
        self.stats["symbols"] += 1
        if not current:
            self.stats["no_level"] += 1
        elif best is None:
            self.stats["no_match"] += 1
        else:
            self.stats["updates"] += 1
        return best, level < len(thresholds)

    def loop_update(self, theta):
        value = 0 if theta is None else theta
        integral = 0 if self.job.loop_ki == FREEZE else rnd(value << 8, self.job.loop_ki)
        proportional = 0 if self.job.loop_kp == FREEZE else rnd(value << 8, self.job.loop_kp)
        self.freq = (self.freq + integral) & PHASE_MASK
        self.phase = (self.phase + self.freq + proportional) & PHASE_MASK
        self.w = sincos(self.phase >> 8)

    def reverse(self):
        self.phase = (self.phase - self.freq) & PHASE_MASK
        self.freq = -self.freq & PHASE_MASK
        self.w = sincos(self.phase >> 8)

    def symbol(self, yf, yb, first, last):
        cos, sin = self.w
        q_i = sat(rnd(yf[0], 10), 12)
        q_q = sat(rnd(yf[1], 10), 12)
        r_i = q_i * cos + q_q * sin
        r_q = q_q * cos - q_i * sin
        z_i = sat(rnd(r_i + 2 * yb[0], 11), 12)
        z_q = sat(rnd(r_q + 2 * yb[1], 11), 12)
        soft = ((z_i & 0xFFF) << 20) | ((z_q & 0xFFF) << 8) | (self.phase >> 16)

        d_i, d_q = self.slice(z_i, z_q)
        dd_i = sat(z_i - d_i, 12)
        dd_q = sat(z_q - d_q, 12)
        power = z_i * z_i + z_q * z_q
        if first:
            diff = rnd((power >> 8) - self.job.cma_r2, 4)
            e_i = sat(rnd(z_i * diff, 10), 12)
            e_q = sat(rnd(z_q * diff, 10), 12)
        else:
            e_i, e_q = dd_i, dd_q
        ew_i = sat(rnd(e_i * cos - e_q * sin, 11), 12)
        ew_q = sat(rnd(e_q * cos + e_i * sin, 11), 12)

        if last:
            self.mer_signal += d_i * d_i + d_q * d_q
            self.mer_error += dd_i * dd_i + dd_q * dd_q

        theta, level_valid = self.detect(z_i, z_q, power)
        self.loop_update(theta)
        return SymbolTrace((z_i, z_q), (d_i, d_q), (e_i, e_q), (ew_i, ew_q), soft, self.w,
                           0 if theta is None else theta, theta is not None, level_valid)

    def rerotate(self, word, distance, enabled=True):
        z_i, z_q, stored_phase = soft_fields(word)
        if enabled:
            extrapolated = ((self.phase + distance * self.freq) & PHASE_MASK) >> 8
            angle = (extrapolated - ((stored_phase << 8) | 0x80)) & 0xFFFF
            cos, sin = sincos(angle)
            z_i, z_q = (sat(rnd(z_i * cos + z_q * sin, 11), 12),
                        sat(rnd(z_q * cos - z_i * sin, 11), 12))
        return self.slice(z_i, z_q)

    def mer_results(self):
        return (min(self.mer_signal >> 2, 0xFFFFFFFF), min(self.mer_error >> 2, 0xFFFFFFFF))


def line_samples(job, sample_words):
    words = np.asarray(sample_words, dtype=np.int64) & 0xFFFFFFFF
    components = np.stack([(words >> 16) & 0xFFFF, words & 0xFFFF])
    components = np.where(components >= 0x8000, components - 0x10000, components)
    shift = job.sample_shift
    if shift:
        components = (components + (1 << (shift - 1))) >> shift
    components = np.clip(components, -2048, 2047)
    padded = np.zeros((2, len(words) + 2 * FORWARD_TAPS), dtype=np.int64)
    padded[:, FORWARD_TAPS:FORWARD_TAPS + len(words)] = components
    return padded


def operand(taps):
    return np.clip((taps + 2048) >> 12, -2048, 2047)


def update(taps, data_i, data_q, error, shift):
    if shift == FREEZE:
        return taps
    product_i = data_i * error[0] + data_q * error[1]
    product_q = data_i * error[1] - data_q * error[0]
    if shift:
        product_i = (product_i + (1 << (shift - 1))) >> shift
        product_q = (product_q + (1 << (shift - 1))) >> shift
    low, high = -(1 << 23), (1 << 23) - 1
    return np.stack([np.clip(taps[0] - product_i, low, high),
                     np.clip(taps[1] - product_q, low, high)])


def snapshot_words(forward, feedback):
    taps = np.concatenate([forward, feedback], axis=1)
    return [(((int(taps[0, t]) >> 8) & 0xFFFF) << 16) | ((int(taps[1, t]) >> 8) & 0xFFFF)
            for t in range(FORWARD_TAPS + FEEDBACK_TAPS)]


@dataclass
class JobResult:
    soft: list
    mer_signal: int
    mer_error: int
    carrier: int
    snapshots: list
    sweeps: list
    detector: dict
    max_centre_tap: int
    saturated_operands: int


def run_job(registers, sample_words, rerotation=True, backward_feedback=True, trace=None,
            slip=None, **detector):
    job = Job.from_registers(registers)
    n = job.length
    line = line_samples(job, sample_words[:2 * n])
    scalar = ScalarPath(job, **detector)
    forward = np.zeros((2, FORWARD_TAPS), dtype=np.int64)
    forward[0, CENTRE_TAP] = TAP_ONE
    feedback = np.zeros((2, FEEDBACK_TAPS), dtype=np.int64)
    soft = [0] * n
    snapshots = {}
    sweeps = []
    max_centre = TAP_ONE
    saturated = 0

    for sweep in range(job.sweeps):
        first = sweep == 0
        last = sweep == job.sweeps - 1
        backward = sweep % 2 == 1
        mu_f = job.mu_f_cma if first else job.mu_f_dd
        mu_b = job.mu_b_cma if first else job.mu_b_dd
        if sweep > 0:
            scalar.reverse()
        previous = list(soft)
        sweep_signal = 0
        sweep_error = 0

        decisions = np.zeros((2, FEEDBACK_TAPS), dtype=np.int64)
        if backward and backward_feedback:
            for m in range(1, FEEDBACK_TAPS + 1):
                s = n - 1 - m
                if s >= 0:
                    decisions[:, m - 1] = scalar.rerotate(previous[s], m, rerotation)
                    if trace is not None:
                        trace.append(("preload", sweep, s, previous[s], m,
                                      tuple(decisions[:, m - 1])))

        order = range(n - 1, -1, -1) if backward else range(n)
        for s in order:
            window = line[:, FORWARD_TAPS + 2 * s - 8:FORWARD_TAPS + 2 * s + 8]
            tap_f = operand(forward)
            tap_b = operand(feedback)
            saturated += int(np.count_nonzero((tap_f == 2047) & (forward > (2047 << 12))))
            yf = (int(np.dot(tap_f[0], window[0]) - np.dot(tap_f[1], window[1])),
                  int(np.dot(tap_f[0], window[1]) + np.dot(tap_f[1], window[0])))
            yb = (int(np.dot(tap_b[0], decisions[0]) - np.dot(tap_b[1], decisions[1])),
                  int(np.dot(tap_b[0], decisions[1]) + np.dot(tap_b[1], decisions[0])))

            redec = None
            if backward and s - 9 >= 0:
                redec = scalar.rerotate(previous[s - 9], 9, rerotation)
            loop_state = (scalar.phase, scalar.freq, scalar.w)
            result = scalar.symbol(yf, yb, first, last)
            if trace is not None:
                trace.append(("symbol", sweep, s, yf, yb, result, loop_state,
                              None if redec is None else (previous[s - 9], redec)))
            soft[s] = result.soft
            if slip is not None and sweep == 0 and s == slip[0]:
                scalar.phase = (scalar.phase + (slip[1] << 8)) & PHASE_MASK
                scalar.w = sincos(scalar.phase >> 8)

            forward = update(forward, window[0], window[1], result.ew, mu_f)
            feedback = update(feedback, decisions[0], decisions[1], result.e, mu_b)
            max_centre = max(max_centre, int(forward[0, CENTRE_TAP]))

            d = result.d
            sweep_signal += d[0] * d[0] + d[1] * d[1]
            sweep_error += (result.z[0] - d[0]) ** 2 + (result.z[1] - d[1]) ** 2
            if backward:
                decisions = np.roll(decisions, -1, axis=1)
                if redec is None or not backward_feedback:
                    redec = (0, 0)
                decisions[:, -1] = redec
            else:
                decisions = np.roll(decisions, 1, axis=1)
                decisions[:, 0] = d
            if last and s % 64 == 63:
                snapshots[s // 64] = snapshot_words(forward, feedback)

        sweeps.append({"soft": list(soft), "signal": sweep_signal, "error": sweep_error,
                       "direction": "backward" if backward else "forward"})

    mer_signal, mer_error = scalar.mer_results()
    carrier = ((scalar.freq >> 8) << 16) | (scalar.phase >> 8)
    snapshot_list = []
    for index in range(n // 64):
        snapshot_list.extend(snapshots[index])
    return JobResult(soft, mer_signal, mer_error, carrier, snapshot_list, sweeps,
                     dict(scalar.stats), max_centre, saturated)


def mer_db(signal, error):
    if error <= 0:
        return float("inf")
    return 10 * np.log10(signal / error)
