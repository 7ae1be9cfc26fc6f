import math
import sys

import numpy as np

import common
from common import monitor, BIN_WORD

# first sweep of the monitor case: strong tone at 100.5 bins, weak tone at bin 200, two cancellers
STRONG = (100.5, 200.0)
WEAK = (200.0, 6.32)
NOISE = 18.5
THRESHOLD = 64
CANCELLERS = 2
LOW, HIGH = 94, 108
batches = int(sys.argv[1]) if len(sys.argv) > 1 else 10
batch = 2000
rng = np.random.default_rng(12345)
local_bins = np.arange(LOW, HIGH)
n_local = (local_bins[:, None] * 512 + np.arange(512)[None, :]).astype(np.float64)
limit = monitor.power_code(THRESHOLD << 2)
hits = []
saved = []
total = 0
outcomes = {"same": 0, "differ": 0}
weak_lost = {"peak_bin": 0, "interpolated": 0}
for b in range(batches):
    phases = rng.uniform(0, 2 * math.pi, (batch, 2))
    noise = (rng.random((batch, 4, len(local_bins), 512)).sum(axis=1) - 2.0) * math.sqrt(3.0) * NOISE
    value = STRONG[1] * np.cos(2 * math.pi * STRONG[0] / 512 * n_local[None] + phases[:, 0, None, None]) + noise
    code = np.clip(np.where(value >= 0, np.floor(value + 0.5), np.ceil(value - 0.5)), -512, 511).astype(np.int64) * 4
    narrow = np.clip((code + 16) >> 5, -256, 255)
    weighted = (narrow * common.WINDOW[None, None, :] + 128) >> 8
    phase = common.PHASE[LOW:HIGH]
    ti = np.sum(weighted * common.COSINE[phase][None], axis=2)
    tq = np.sum(weighted * common.SINE[phase][None], axis=2)
    for s in range(batch):
        total += 1
        local = [monitor.power_code(monitor.magnitude(int(i)) ** 2 + monitor.magnitude(int(q)) ** 2)
                 for i, q in zip(ti[s], tq[s])]
        table = [0] * 256
        table[LOW:HIGH] = local
        found = [f for f in common.peaks(table, THRESHOLD) if LOW + 1 <= f[0] <= HIGH - 2]
        if not found:
            continue
        top = max(found, key=lambda f: f[1])
        side = [f for f in found if abs(f[0] - top[0]) == 3
                and monitor.word_distance(f[4], top[4]) >= monitor.APART]
        if not side:
            continue
        # full table with the same local bins, fresh noise and tones elsewhere
        full_rng = np.random.default_rng([b, s])
        tones = [(STRONG[0], STRONG[1], phases[s, 0]), (WEAK[0], WEAK[1], phases[s, 1])]
        samples = common.p5(tones, NOISE, 0, full_rng)
        samples[LOW * 512:HIGH * 512] = code[s].reshape(-1)
        # restore the weak tone's absence in the local bins (it adds nothing there beyond 6.32 LSB far away)
        full = common.table_of(samples)
        full[LOW:HIGH] = local
        result = {}
        for rule in monitor.SPACING_RULES:
            assigned, peak_bins, freqs, strobes = monitor.peak_search(full, THRESHOLD, CANCELLERS, [False] * 2, [0] * 2,
                                                                      [0] * 2, rule)
            words = [common.word_bins(f) if f is not None else None for f in freqs]
            weak_ok = any(w is not None and abs(w - WEAK[0]) <= 1 for w in words)
            strong_ok = any(w is not None and abs(w - STRONG[0]) <= 1 / 16 for w in words)
            result[rule] = (tuple(peak_bins), tuple(round(w, 3) if w is not None else None for w in words), strong_ok, weak_ok)
            if not weak_ok:
                weak_lost[rule] += 1
        outcomes["same" if result["peak_bin"] == result["interpolated"] else "differ"] += 1
        if result["peak_bin"] != result["interpolated"]:
            saved.append({"batch": b, "sweep": s, "table": full})
        hits.append((b, s, top[:2], [(f[0], f[1], f[2], f[3], round(monitor.word_distance(f[4], top[4]) / BIN_WORD, 3)) for f in side],
                     result))
print(f"{total} first sweeps screened, {len(hits)} with a thresholded peak three bins from the strong tone's peak bin"
      f" whose start word lies 3.75 bins or more from the tone's")
print("outcomes", outcomes, "weak tone without a canceller:", weak_lost)
for h in [h for h in hits if h[4]["peak_bin"] != h[4]["interpolated"]]:
    print(h)

import json
json.dump(saved, open('case3_differ_tables.json', 'w'))
