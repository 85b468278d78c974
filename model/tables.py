"""Constant tables of the scalar path: sine, arctangent, power levels and candidates."""

import math

SINE_STEPS = 256
SINE_ONE = 2048
CORDIC_ITERATIONS = 14
PHASE_TURN = 1 << 16


def round_half_up(value):
    return int(math.floor(value + 0.5))


SINE = [round_half_up(SINE_ONE * math.sin(math.pi / 2 * i / SINE_STEPS))
        for i in range(SINE_STEPS + 1)]

ATAN = [round_half_up(math.atan(2.0 ** -i) * PHASE_TURN / (2 * math.pi))
        for i in range(CORDIC_ITERATIONS)]


def sincos(angle):
    index = ((angle + 32) >> 6) & 1023
    quadrant = index >> 8
    offset = index & 255
    near = SINE[offset]
    far = SINE[SINE_STEPS - offset]
    if quadrant == 0:
        return far, near
    if quadrant == 1:
        return -near, far
    if quadrant == 2:
        return -far, -near
    return near, -far


def qam_side(qam):
    return (4, 8, 16, 16)[qam]


def power_levels(side):
    points = [(a, b) for a in range(1, side, 2) for b in range(1, side, 2)]
    powers = sorted(set(a * a + b * b for a, b in points))
    thresholds = [(powers[j] + powers[j + 1]) // 2 for j in range(len(powers) - 1)]
    thresholds.append(powers[-1] + (powers[-1] - powers[-2]) // 2)
    candidates = []
    for power in powers:
        level = sorted((a, b) for a, b in points if a * a + b * b == power)
        angles = [round_half_up(math.atan2(b, a) * PHASE_TURN / (2 * math.pi)) for a, b in level]
        candidates.append(angles)
    return powers, thresholds, candidates


LEVELS = {side: power_levels(side) for side in (4, 8, 16)}
