import math
import sys

import numpy as np

import common
from common import monitor, BIN_WORD

# rate of noise peaks three bins from the strong tone that pass the 3.75-bin test, one dwell per bin against two
LOW, HIGH = 94, 108
exponent = int(sys.argv[1])
batches = int(sys.argv[2])
dwells = 1 << exponent
rng = np.random.default_rng(777 + exponent)
local_bins = np.arange(LOW, HIGH)
phase = common.PHASE[LOW:HIGH]
hits = 0
total = 0
for b in range(batches):
    count = 1000
    phases = rng.uniform(0, 2 * math.pi, count)
    energy = np.zeros((count, len(local_bins)), dtype=object)
    for dwell in range(dwells):
        n = ((local_bins[:, None] * dwells + dwell) * 512 + np.arange(512)[None, :]).astype(np.float64)
        value = (rng.random((count, 4, len(local_bins), 512)).sum(axis=1) - 2.0) * math.sqrt(3.0) * 18.5
        value += 200.0 * np.cos(2 * math.pi * 100.5 / 512 * n[None] + phases[:, None, None])
        code = np.clip(np.where(value >= 0, np.floor(value + 0.5), np.ceil(value - 0.5)), -512, 511).astype(np.int64) * 4
        narrow = np.clip((code + 16) >> 5, -256, 255)
        weighted = (narrow * common.WINDOW[None, None, :] + 128) >> 8
        ti = np.sum(weighted * common.COSINE[phase][None], axis=2)
        tq = np.sum(weighted * common.SINE[phase][None], axis=2)
        for s in range(count):
            for j in range(len(local_bins)):
                energy[s, j] += monitor.magnitude(int(ti[s, j])) ** 2 + monitor.magnitude(int(tq[s, j])) ** 2
    for s in range(count):
        total += 1
        table = [0] * 256
        table[LOW:HIGH] = [monitor.power_code(int(e), exponent) for e in energy[s]]
        found = [f for f in common.peaks(table, 64) if LOW + 1 <= f[0] <= HIGH - 2]
        top = max(found, key=lambda f: f[1])
        if any(abs(f[0] - top[0]) == 3 and monitor.word_distance(f[4], top[4]) >= monitor.APART for f in found):
            hits += 1
print(f"A = {exponent}: {hits} of {total} sweeps have a thresholded peak three bins from the strong tone's peak bin"
      f" that passes the 3.75-bin test")
