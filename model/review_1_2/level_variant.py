import json
import math

import numpy as np

import common
from common import monitor

LEVEL = 200


def search(table, threshold, cancellers, assigned, peak_bins, words, codes):
    """interpolated rule, but a peak three bins away leaves the zone only within LEVEL codes of the zone's owner"""
    limit = monitor.power_code(threshold << 2)

    def near(i, w, c, b, v, d):
        if abs(i - b) > 3:
            return False
        return monitor.word_distance(w, v) < monitor.APART or abs(c - d) > LEVEL

    kept = [False] * cancellers
    candidates = []
    for i in range(256):
        left = table[i - 1] if i > 0 else 0
        right = table[i + 1] if i < 255 else 0
        if not (table[i] > limit and table[i] > left and table[i] >= right):
            continue
        up = right > left
        gap = min(63, table[i] - (right if up else left))
        w = monitor.start_word(i, gap, up)
        hit = False
        for k in range(cancellers):
            if assigned[k] and near(i, w, table[i], peak_bins[k], words[k], codes[k]):
                kept[k] = hit = True
        if not hit:
            candidates.append((table[i], i, w))
    candidates.sort(key=lambda c: (-c[0], c[1]))
    candidates = candidates[:max(1, 3 * cancellers - 2)]
    new_assigned, new_bins, new_words, new_codes = list(assigned), list(peak_bins), list(words), list(codes)
    taken = [False] * cancellers
    picked = []
    for c, i, w in candidates:
        if any(near(i, w, c, b, v, d) for b, v, d in picked):
            continue
        free = [k for k in range(cancellers) if not kept[k] and not taken[k]]
        if not free:
            break
        k = free[0]
        picked.append((i, w, c))
        new_assigned[k], new_bins[k], new_words[k], new_codes[k], taken[k] = True, i, w, c, True
    for k in range(cancellers):
        if not kept[k] and not taken[k]:
            new_assigned[k] = False
    return new_assigned, new_bins, new_words, taken


lost = 0
cases = json.load(open("case3_differ_tables.json"))
for case in cases:
    a, b, w, t = search(case["table"], 64, 2, [False] * 2, [0] * 2, [0] * 2, [0] * 2)
    lost += not any(a[k] and abs(common.word_bins(w[k]) - 200) <= 1 for k in range(2))
print(f"saved monitor-case tables: {len(cases)}, weak tone lost under the level-limited rule in {lost}")

positions = (60.5, 64.5, 68.5)
for name, levels in {"172 168 164": (172.0, 168.0, 164.0), "164 168 172": (164.0, 168.0, 172.0)}.items():
    good = 0
    for seed in range(1, 33):
        rng = np.random.default_rng([55, seed])
        tones = [(p, l, rng.uniform(0, 2 * math.pi)) for p, l in zip(positions, levels)]
        state = ([False] * 2, [0] * 2, [0] * 2, [0] * 2)
        ok = True
        expected = sorted(sorted(range(3), key=lambda t: -levels[t])[:2])
        for sweep in range(3):
            table = common.table_of(common.p5(tones, 0.5, sweep * common.SWEEP, rng))
            a, b, w, t = search(table, 20, 2, *state)
            codes = [table[b[k]] if t[k] else state[3][k] for k in range(2)]
            state = (a, b, w, codes)
            owners = sorted(u for k in range(2) if a[k] for u in range(3) if abs(common.word_bins(w[k]) - positions[u]) <= 1)
            ok &= owners == expected
        good += ok
    print(f"levels {name}, two cancellers, level-limited rule: {good} of 32 seeds give the two strongest tones")
