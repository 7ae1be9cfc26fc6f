import math
import sys

import numpy as np

import common
from common import monitor, BIN_WORD

# lone tone at the bench's noise and threshold: thresholded peaks three bins from its peak bin
LOW, HIGH = 92, 110
amplitude = float(sys.argv[1])
batches = int(sys.argv[2])
gain = int(sys.argv[3]) if len(sys.argv) > 3 else 4
rng = np.random.default_rng(31 + int(amplitude))
local_bins = np.arange(LOW, HIGH)
n = (local_bins[:, None] * 512 + np.arange(512)[None, :]).astype(np.float64)
phase = common.PHASE[LOW:HIGH]
stats = {}
for b in range(batches):
    for eighth in range(8):
        position = 100 + eighth / 8
        count = 250
        phases = rng.uniform(0, 2 * math.pi, count)
        value = (rng.random((count, 4, len(local_bins), 512)).sum(axis=1) - 2.0) * math.sqrt(3.0) * 0.5
        value += amplitude * np.cos(2 * math.pi * position / 512 * n[None] + phases[:, None, None])
        code = np.clip(np.where(value >= 0, np.floor(value + 0.5), np.ceil(value - 0.5)), -512, 511).astype(np.int64)
        code = np.clip(code * gain, -8192, 8191)
        narrow = np.clip((code + 16) >> 5, -256, 255)
        weighted = (narrow * common.WINDOW[None, None, :] + 128) >> 8
        ti = np.sum(weighted * common.COSINE[phase][None], axis=2)
        tq = np.sum(weighted * common.SINE[phase][None], axis=2)
        entry = stats.setdefault(eighth, [0, 0, 0, 0.0])
        for s in range(count):
            table = [0] * 256
            table[LOW:HIGH] = [monitor.power_code(monitor.magnitude(int(i)) ** 2 + monitor.magnitude(int(q)) ** 2)
                               for i, q in zip(ti[s], tq[s])]
            found = [f for f in common.peaks(table, 20) if LOW + 1 <= f[0] <= HIGH - 2]
            top = max(found, key=lambda f: f[1])
            entry[0] += 1
            for f in found:
                if abs(f[0] - top[0]) == 3:
                    d = monitor.word_distance(f[4], top[4]) / BIN_WORD
                    entry[1] += 1
                    entry[3] = max(entry[3], d)
                    entry[2] += d >= monitor.APART / BIN_WORD
total = [sum(v[i] for v in stats.values()) for i in range(3)]
print(f"tone {amplitude:g} LSB (gain {gain}): {total[0]} tables, {total[1]} thresholded peaks three bins from the peak bin, "
      f"{total[2]} pass the 3.75-bin test; largest word distance by eighth: "
      + ", ".join(f"{e}/8 {v[3]:.3f}" for e, v in sorted(stats.items())))
