import random

from common import monitor

OFFSET, PARTNER, APART = monitor.OFFSET, monitor.PARTNER, monitor.APART

# start-word form against the partner form for every bin pair up to three apart, gap pair and direction
mismatch = 0
closest_two = 0
checked = 0
for p in range(256):
    for k in range(max(0, p - 3), min(255, p + 3) + 1):
        for gp in range(64):
            for gk in range(64):
                for up_p in (False, True):
                    for up_k in (False, True):
                        wp = monitor.start_word(p, gp, up_p)
                        wk = monitor.start_word(k, gk, up_k)
                        words = monitor.near(k, p, wk, wp, "interpolated")
                        if abs(k - p) <= 2:
                            closest_two = max(closest_two, monitor.word_distance(wk, wp))
                            table = True
                        elif k == p + 3:
                            table = not (up_k and not up_p and gk < PARTNER[gp])
                        else:
                            table = not (not up_k and up_p and gk < PARTNER[gp])
                        swapped = gp < PARTNER[gk]
                        if abs(k - p) == 3 and (gk < PARTNER[gp]) != swapped:
                            mismatch += 1
                        if words != table:
                            mismatch += 1
                        checked += 1
print(f"{checked} cases, {mismatch} mismatches, largest word distance of peak bins at most two apart "
      f"{closest_two / 32768:.4f} bins (edge {APART / 32768})")
print("partner entries fit 6 bits:", max(PARTNER) < 64, "offset non-increasing:",
      all(OFFSET[g] >= OFFSET[g + 1] for g in range(63)))


# peak search as the text states it: partner form and a candidate list of a given length
def search(table, threshold, cancellers, assigned, peak_bins, dirs, partners, length):
    limit = monitor.power_code(threshold << 2)

    def outside(k, up_k, gap_k, p, up_p, partner_p):
        if abs(k - p) > 3:
            return True
        if abs(k - p) < 3:
            return False
        if k > p:
            return up_k and not up_p and gap_k < partner_p
        return (not up_k) and up_p and gap_k < partner_p

    kept = [False] * cancellers
    candidates = []
    for i in range(256):
        left = table[i - 1] if i > 0 else 0
        right = table[i + 1] if i < 255 else 0
        if not (table[i] > limit and table[i] > left and table[i] >= right):
            continue
        up = right > left
        gap = min(63, table[i] - (right if up else left))
        hit = False
        for c in range(cancellers):
            if assigned[c] and not outside(i, up, gap, peak_bins[c], dirs[c], partners[c]):
                kept[c] = True
                hit = True
        if not hit:
            candidates.append((table[i], i, gap, up))
    candidates.sort(key=lambda c: (-c[0], c[1]))
    if length is not None:
        candidates = candidates[:length]
    new_assigned = list(assigned)
    new_bins = list(peak_bins)
    freqs = [None] * cancellers
    strobes = [False] * cancellers
    taken = [False] * cancellers
    picked = []
    for _, i, gap, up in candidates:
        if any(not outside(i, up, gap, b, u, q) for b, u, q in picked):
            continue
        free = [c for c in range(cancellers) if not kept[c] and not taken[c]]
        if not free:
            break
        c = free[0]
        picked.append((i, up, PARTNER[gap]))
        freqs[c] = monitor.start_word(i, gap, up)
        new_assigned[c] = True
        new_bins[c] = i
        strobes[c] = True
        taken[c] = True
    for c in range(cancellers):
        if not kept[c] and not taken[c]:
            new_assigned[c] = False
    return new_assigned, new_bins, freqs, strobes


random.seed(5)
differ_model = 0
differ_list = 0
trials = 0
for trial in range(60000):
    cancellers = random.choice((1, 2, 3))
    style = trial % 3
    if style == 0:
        table = [random.randrange(0, 80) for _ in range(256)]
    elif style == 1:
        table = [0] * 256
        for _ in range(random.randrange(1, 40)):
            b = random.randrange(256)
            h = random.randrange(60, 700)
            for d in range(-2, 3):
                if 0 <= b + d < 256:
                    table[b + d] = max(table[b + d], h - abs(d) * random.randrange(0, 70))
    else:
        table = [random.randrange(0, 40) for _ in range(256)]
        for b in list(range(0, 8)) + list(range(248, 256)):
            table[b] = random.randrange(0, 300)
    threshold = random.choice((0, 0, 1, 2, 5))
    assigned, peak_bins, words, dirs, partners = [], [], [], [], []
    for c in range(cancellers):
        a = random.random() < 0.6
        b = random.choice((random.randrange(256), random.randrange(4), 252 + random.randrange(4)))
        g = random.randrange(64)
        u = random.random() < 0.5
        assigned.append(a)
        peak_bins.append(b)
        words.append(monitor.start_word(b, g, u))
        dirs.append(u)
        partners.append(PARTNER[g])
    reference = monitor.peak_search(table, threshold, cancellers, assigned, peak_bins, words, "interpolated")
    short = search(table, threshold, cancellers, assigned, peak_bins, dirs, partners, max(1, 3 * cancellers - 2))
    long = search(table, threshold, cancellers, assigned, peak_bins, dirs, partners, None)
    trials += 1
    differ_model += reference != short
    differ_list += short != long
print(f"{trials} random tables: model against the partner form {differ_model} differ, "
      f"list of 3 C - 2 against an unlimited list {differ_list} differ")
