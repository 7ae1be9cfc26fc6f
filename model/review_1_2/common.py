import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
import spectrum_monitor as monitor  # noqa: E402

BINS = 256
SWEEP = 512 * BINS
BIN_WORD = 1 << 15
WINDOW = np.array([monitor.window(n) for n in range(512)], dtype=np.int64)
COSINE = np.array([monitor.cosine(p) for p in range(512)], dtype=np.int64)
SINE = np.array([monitor.sine(p) for p in range(512)], dtype=np.int64)
PHASE = (np.arange(BINS, dtype=np.int64)[:, None] * np.arange(512, dtype=np.int64)[None, :]) % 512


def p5(tones, noise, start, rng, gain=4, clip_bits=10):
    n = np.arange(start, start + SWEEP, dtype=np.float64)
    value = np.zeros(SWEEP)
    for position, amplitude, phase in tones:
        value += amplitude * np.cos(2 * math.pi * position / 512 * n + phase)
    value += noise * (rng.random((4, SWEEP)).sum(axis=0) - 2.0) * math.sqrt(3.0)
    code = np.where(value >= 0, np.floor(value + 0.5), np.ceil(value - 0.5))
    top = (1 << (clip_bits - 1)) - 1
    code = np.clip(code, -top - 1, top).astype(np.int64)
    return np.clip(code * gain, -8192, 8191)


def table_of(samples, bins=None):
    blocks = samples.reshape(BINS, 512)
    narrow = np.clip((blocks + 16) >> 5, -256, 255)
    weighted = (narrow * WINDOW + 128) >> 8
    total_i = np.sum(weighted * COSINE[PHASE], axis=1)
    total_q = np.sum(weighted * SINE[PHASE], axis=1)
    return [monitor.power_code(monitor.magnitude(i) ** 2 + monitor.magnitude(q) ** 2)
            for i, q in zip(total_i.tolist(), total_q.tolist())]


def check_against_model(samples, table, bins):
    for b in bins:
        block = samples[512 * b:512 * (b + 1)].tolist()
        pairs = list(zip(block[0::2], block[1::2]))
        assert table[b] == monitor.power_code(monitor.dwell_energy(pairs, b)), b


def peaks(table, threshold):
    limit = monitor.power_code(threshold << 2)
    found = []
    for i in range(BINS):
        left = table[i - 1] if i > 0 else 0
        right = table[i + 1] if i < BINS - 1 else 0
        if table[i] > limit and table[i] > left and table[i] >= right:
            up = right > left
            gap = min(monitor.GAP_LIMIT, table[i] - (right if up else left))
            found.append((i, table[i], gap, up, monitor.start_word(i, gap, up)))
    return found


def word_bins(word):
    w = word / BIN_WORD
    return w - 512 if w > 256 else w
