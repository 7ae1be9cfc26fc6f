import math
import sys

import numpy as np

import common
from common import monitor, BIN_WORD

# two tones at 60.5 and 64.5 bins at the noise of the monitor case (18.5 LSB, noise per bin about 64, threshold 64)
NOISE = 18.5
THRESHOLD = 64
LOW, HIGH = 94, 112
positions = tuple(float(x) for x in sys.argv[1].split(","))
rng = np.random.default_rng(4242)
local_bins = np.arange(LOW, HIGH)
n_local = (local_bins[:, None] * 512 + np.arange(512)[None, :]).astype(np.float64)
phase_index = common.PHASE[LOW:HIGH]
for snr in (30, 25, 20):
    amplitude = 200.0 * 10 ** ((snr - 40) / 20)
    three = 0
    excluded = 0
    distances = []
    for batch in range(4):
        count = 1000
        phases = rng.uniform(0, 2 * math.pi, (count, 2))
        value = (rng.random((count, 4, len(local_bins), 512)).sum(axis=1) - 2.0) * math.sqrt(3.0) * NOISE
        for t, b in enumerate(positions):
            value += amplitude * np.cos(2 * math.pi * b / 512 * n_local[None] + phases[:, t, None, None])
        code = np.clip(np.where(value >= 0, np.floor(value + 0.5), np.ceil(value - 0.5)), -512, 511).astype(np.int64) * 4
        narrow = np.clip((code + 16) >> 5, -256, 255)
        weighted = (narrow * common.WINDOW[None, None, :] + 128) >> 8
        ti = np.sum(weighted * common.COSINE[phase_index][None], axis=2)
        tq = np.sum(weighted * common.SINE[phase_index][None], axis=2)
        for s in range(count):
            table = [0] * 256
            table[LOW:HIGH] = [monitor.power_code(monitor.magnitude(int(i)) ** 2 + monitor.magnitude(int(q)) ** 2)
                               for i, q in zip(ti[s], tq[s])]
            found = [f for f in common.peaks(table, THRESHOLD) if LOW + 1 <= f[0] <= HIGH - 2]
            first = [f for f in found if abs(f[0] - positions[0]) <= 1]
            second = [f for f in found if abs(f[0] - positions[1]) <= 1]
            if not first or not second:
                continue
            a = max(first, key=lambda f: f[1])
            b = max(second, key=lambda f: f[1])
            if b[0] - a[0] != 3:
                continue
            three += 1
            d = monitor.word_distance(a[4], b[4]) / BIN_WORD
            distances.append(d)
            if d >= monitor.APART / BIN_WORD:
                excluded += 1
    distances.sort()
    print(f"tones {snr} dB above the noise per bin ({amplitude:.1f} LSB): {three} of 4000 sweeps peak three bins apart,"
          f" start words {distances[0]:.3f} to {distances[-1]:.3f} bins apart, {excluded} at 3.75 or more (both assigned)")
