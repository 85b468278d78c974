"""Burst generator: random QAM symbols through a multipath channel at two samples a symbol."""

from dataclasses import dataclass, field

import numpy as np

from .tables import qam_side

PULSE_SPAN = 8


@dataclass
class Channel:
    echoes: list = field(default_factory=list)
    phase_deg: float = 0.0
    freq_deg: float = 0.0
    snr_db: float = None
    gain: float = 1.0
    rolloff: float = 0.25


def raised_cosine(rolloff):
    offsets = np.arange(-2 * PULSE_SPAN, 2 * PULSE_SPAN + 1) / 2.0
    pulse = np.sinc(offsets)
    denominator = 1.0 - (2.0 * rolloff * offsets) ** 2
    with np.errstate(divide="ignore", invalid="ignore"):
        shaping = np.where(np.abs(denominator) < 1e-9, np.pi / 4,
                           np.cos(np.pi * rolloff * offsets) / denominator)
    pulse = pulse * shaping
    pulse[::2] = 0.0
    pulse[2 * PULSE_SPAN] = 1.0
    return pulse


def symbols(qam, count, grid_shift, rng):
    side = qam_side(qam)
    levels = 2 * rng.integers(0, side, size=(2, count)) - (side - 1)
    return levels[0] << grid_shift, levels[1] << grid_shift


def transmit(symbol_i, symbol_q, channel, sample_shift, rng):
    count = len(symbol_i)
    values = (symbol_i + 1j * symbol_q).astype(complex)
    impulses = np.zeros(2 * count, dtype=complex)
    impulses[::2] = values
    response = np.zeros(4 * PULSE_SPAN + 1 + 2 * 16, dtype=complex)
    pulse = raised_cosine(channel.rolloff)
    response[:len(pulse)] += pulse
    for delay, amplitude, phase_deg in channel.echoes:
        start = int(round(2 * delay))
        response[start:start + len(pulse)] += amplitude * np.exp(1j * np.radians(phase_deg)) * pulse
    received = np.convolve(impulses, response)[2 * PULSE_SPAN:2 * PULSE_SPAN + 2 * count]

    sample_index = np.arange(2 * count)
    rotation = np.radians(channel.phase_deg) + np.radians(channel.freq_deg) * sample_index / 2
    received = received * np.exp(1j * rotation) * channel.gain
    if channel.snr_db is not None:
        power = np.mean(np.abs(values) ** 2)
        sigma = np.sqrt(power / 10 ** (channel.snr_db / 10) / 2)
        received = received + sigma * (rng.standard_normal(2 * count)
                                       + 1j * rng.standard_normal(2 * count))
    scale = float(1 << sample_shift)
    in_phase = np.clip(np.round(received.real * scale), -32768, 32767).astype(np.int64)
    quadrature = np.clip(np.round(received.imag * scale), -32768, 32767).astype(np.int64)
    return [int(((i & 0xFFFF) << 16) | (q & 0xFFFF)) for i, q in zip(in_phase, quadrature)]


def cma_constant(qam, grid_shift):
    side = qam_side(qam)
    levels = np.arange(-(side - 1), side, 2, dtype=float) * (1 << grid_shift)
    points = (levels[:, None] + 1j * levels[None, :]).ravel()
    modulus = np.mean(np.abs(points) ** 4) / np.mean(np.abs(points) ** 2)
    return int(round(modulus / 256))
