"""Bit-exact model of the swept spectrum monitor: tables, dwell power, sweep and peak search."""

import math

BINS = 256
PAIRS_PER_DWELL = 256
SINE_AMPLITUDE = 127
OFFSET_STEPS = 128
GAP_LIMIT = 63
MANTISSA_BITS = 5
SUM_BITS = 34
ZONE = 3
WORD_BITS = 24
BIN_WORD = 1 << 15
# a peak three bins away stays apart when the start words are this far apart (3.75 bins)
APART = 480 << 8
# peak_bin of releases 1.0 and 1.1, interpolated from release 1.2 on
SPACING_RULES = ("peak_bin", "interpolated")


def round_half_up(value):
    return int(math.floor(value + 0.5))


# tables

def sine_entries():
    """Quarter wave at half-step phases. Code t stands for the odd level 2 t + 1."""
    entries = []
    for i in range(128):
        level = SINE_AMPLITUDE * math.sin(2 * math.pi * (i + 0.5) / 512)
        entries.append(min(63, max(0, round_half_up((level - 1) / 2))))
    return entries


def offset_entries():
    """Offset in 1/128 bin for a code gap. The last entry stands for every larger gap."""
    entries = []
    for gap in range(GAP_LIMIT):
        amplitude = math.sqrt(2.0 ** (-gap / (1 << MANTISSA_BITS)))
        delta = (2 * amplitude - 1) / (1 + amplitude)
        entries.append(max(0, round_half_up(OFFSET_STEPS * delta)))
    entries.append(0)
    return entries


def partner_entries():
    """One more than the largest code gap of a peak three bins further out, its interpolation pointing
    the other way, whose start word lies 3.75 bins or more from that of a peak with this gap; 0 where none can."""
    entries = []
    for gap in range(GAP_LIMIT + 1):
        partners = [other for other in range(GAP_LIMIT + 1) if OFFSET[gap] + OFFSET[other] >= (APART >> 8) - ZONE * 128]
        entries.append(max(partners) + 1 if partners else 0)
    return entries


SINE = sine_entries()
OFFSET = offset_entries()
PARTNER = partner_entries()


def level(negative, code):
    return -(2 * code + 1) if negative else 2 * code + 1


def sine(phase):
    phase %= 512
    index = (phase & 127) ^ (127 if phase & 128 else 0)
    return level(phase >> 8 & 1, SINE[index])


def cosine(phase):
    phase %= 512
    index = (phase & 127) ^ (0 if phase & 128 else 127)
    return level((phase >> 8 ^ phase >> 7) & 1, SINE[index])


def window(sample_index):
    """(127 - cos) / 2 at the same half-step phase, 0 to 127."""
    return (SINE_AMPLITUDE - cosine(sample_index)) // 2


# arithmetic

def shift_round(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def narrow(sample):
    return max(-256, min(255, shift_round(sample, 5)))


def magnitude(total):
    if total < 0:
        total = -total - 1
    return (total + 128) >> 8


def dwell_energy(pairs, bin_index):
    """pairs: 256 tuples (y0, y1). Returns |round(I, 8)|^2 + |round(Q, 8)|^2 of one dwell."""
    total_i = 0
    total_q = 0
    for j, (y0, y1) in enumerate(pairs):
        phase0 = (2 * j * bin_index) % 512
        phase1 = (phase0 + bin_index) % 512
        for sample, phase, n in ((y0, phase0, 2 * j), (y1, phase1, 2 * j + 1)):
            weighted = shift_round(narrow(sample) * window(n), 8)
            total_i += weighted * cosine(phase)
            total_q += weighted * sine(phase)
    return magnitude(total_i) ** 2 + magnitude(total_q) ** 2


def power_code(total, exponent=0):
    """Float code of total / 2^exponent: 5-bit exponent, 5-bit mantissa below the leading one."""
    if total <= 0:
        return 0
    lead = total.bit_length() - 1
    if lead < exponent:
        return 0
    mantissa = ((total << (SUM_BITS - 1 - lead)) >> (SUM_BITS - 1 - MANTISSA_BITS)) & ((1 << MANTISSA_BITS) - 1)
    return ((lead - exponent) << MANTISSA_BITS) | mantissa


def sweep_tables(stream, exponent=0):
    """stream: list of (y0, y1, first) valid pairs, starting at the first group after a resync.
    hold_swap is taken as 0. Returns the list of completed tables, one per sweep, in order."""
    tables = []
    table = [None] * BINS
    bin_index = 0
    dwell = 0
    total = 0
    buffer = []
    for y0, y1, first in stream:
        if first:
            buffer = []
        buffer.append((y0, y1))
        if len(buffer) < PAIRS_PER_DWELL:
            continue
        energy = dwell_energy(buffer, bin_index)
        buffer = []
        total = energy if dwell == 0 else total + energy
        if dwell < (1 << exponent) - 1:
            dwell += 1
            continue
        dwell = 0
        table[bin_index] = power_code(total, exponent)
        if bin_index == BINS - 1:
            tables.append(table)
            table = [None] * BINS
            bin_index = 0
        else:
            bin_index += 1
    return tables


# peak search

def start_word(bin_index, gap, up):
    delta = OFFSET[gap] << 8
    base = bin_index << 15
    return (base + delta if up else base - delta) % (1 << WORD_BITS)


def word_distance(a, b):
    difference = (a - b) % (1 << WORD_BITS)
    return min(difference, (1 << WORD_BITS) - difference)


def near(a, b, word_a=None, word_b=None, rule="interpolated"):
    """Peak bins within the zone. Under the interpolated rule, peaks exactly three bins apart whose
    start words lie 3.75 bins or more apart are not near; closer peaks cannot lie that far apart."""
    if abs(a - b) > ZONE:
        return False
    if rule == "interpolated":
        return word_distance(word_a, word_b) < APART
    return True


def peak_search(table, threshold, cancellers, assigned, peak_bins, start_words=None, rule="interpolated"):
    """One pass over a completed table of codes. assigned/peak_bins/start_words: the state before the
    pass (start_words only for the interpolated rule). Returns (assigned, peak_bins, start_freqs,
    strobes) where start_freqs holds the new word for every strobed canceller and None elsewhere."""
    assert rule in SPACING_RULES, rule
    if start_words is None:
        start_words = [0] * cancellers
    limit = power_code(threshold << 2)
    kept = [False] * cancellers
    candidates = []
    for i in range(BINS):
        left = table[i - 1] if i > 0 else 0
        right = table[i + 1] if i < BINS - 1 else 0
        middle = table[i]
        if not (middle > limit and middle > left and middle >= right):
            continue
        up = right > left
        gap = min(GAP_LIMIT, middle - (right if up else left))
        word = start_word(i, gap, up)
        zone_hit = False
        for k in range(cancellers):
            if assigned[k] and near(i, peak_bins[k], word, start_words[k], rule):
                kept[k] = True
                zone_hit = True
        if zone_hit:
            continue
        candidates.append((middle, i, word))
    candidates.sort(key=lambda c: (-c[0], c[1]))
    candidates = candidates[:max(1, 3 * cancellers - 2)]

    new_assigned = list(assigned)
    new_bins = list(peak_bins)
    freqs = [None] * cancellers
    strobes = [False] * cancellers
    taken = [False] * cancellers
    picked = []
    for _, bin_index, word in candidates:
        if any(near(bin_index, b, word, w, rule) for b, w in picked):
            continue
        free = [k for k in range(cancellers) if not kept[k] and not taken[k]]
        if not free:
            break
        k = free[0]
        picked.append((bin_index, word))
        freqs[k] = word
        new_assigned[k] = True
        new_bins[k] = bin_index
        strobes[k] = True
        taken[k] = True
    for k in range(cancellers):
        if not kept[k] and not taken[k]:
            new_assigned[k] = False
    return new_assigned, new_bins, freqs, strobes
