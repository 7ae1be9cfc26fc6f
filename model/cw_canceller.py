#!/usr/bin/env python3
"""Cycle-level model of the CW cancellers and the output adder.

Canceller is bit-exact with rtl/cw_canceller.sv, register for register.
"""

import argparse
import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import make_nco_table  # noqa: E402

TABLE = make_nco_table.table()
WEIGHT_BITS = 25
WEIGHT_FRACTION = 10
HIGH_SHIFT = 13
MANTISSA_SHIFT = 12
EXPONENTS = 6
LOOP_BITS = 27
REGEN_GAIN = 50 / 64
BIN_HZ = 390625.0
# the table's amplitude of 50 counts as 2^6 in the correlator's step
TABLE_SHIFT = 6
# the regenerator's weights lead the loop's by this many updates
LEAD_UPDATES = 4
SAMPLE_HZ = 200e6

# lead weights w + 4 d + S / 2 (smoothed, from release 1.1 on) or w + 5 d (release 1.0)
LEAD_RULES = ("smoothed", "release_1_0")
LEAD_RULE = "smoothed"
SMOOTH_BITS = 24
SMOOTH_SHIFT = 3


def set_lead_rule(rule):
    global LEAD_RULE
    assert rule in LEAD_RULES, rule
    LEAD_RULE = rule


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def sine_cosine(phase):
    """Signed sine and cosine of a 10-bit phase from the octant table."""
    quadrant = phase >> 8
    octant = (phase >> 7) & 1
    index = phase & 0x7F
    if octant:
        index ^= 0x7F
    sine, cosine = TABLE[index]
    if octant ^ (quadrant & 1):
        sine, cosine = cosine, sine
    sine_sign = -1 if quadrant & 2 else 1
    cosine_sign = -1 if (quadrant >> 1) ^ (quadrant & 1) else 1
    return sine_sign * sine, cosine_sign * cosine


def exponent_of(weight_i, weight_q):
    """Smallest shift at which both weights fit in 20 + x bits."""
    for x in range(EXPONENTS - 1):
        limit = 1 << (19 + x)
        if -limit <= weight_i < limit and -limit <= weight_q < limit:
            return x
    return EXPONENTS - 1


def mantissa(weight, x):
    """Magnitude of the mantissa, limited to 127. Its sign is that of the weight."""
    return min(abs(weight >> (MANTISSA_SHIFT + x)), 127)


def scale(total, x):
    return saturate((total << 1) >> (5 - x), 14)


class Canceller:
    """One canceller. Call step() once per core clock cycle."""

    IDLE, MULTIPLY, CHECK, NORMALIZE, GAIN, UPDATE, ALIGN = range(7)
    RECORD = False

    def __init__(self):
        self.enable_delayed = 0
        self.step_effective = 5
        self.freq_effective = 3
        self.average_pending = 0
        self.phase = 0
        self.freq = 0
        self.p2 = (0, 0, 0, 0)
        self.tables = [(0, 0, 0, 0)] * 4
        self.tags = [0, 0, 0, 0]
        self.c1 = (0, 0, 0, 0, 0)
        self.c2 = (0, 0, 0)
        self.weight = [0, 0]
        self.lead = [0, 0]
        self.smooth = [0, 0]
        self.c4 = (0, 0, 0, 0, 0)
        self.exponent = 0
        self.clear_delayed = 0
        self.regen = (0, 0)
        self.count = 0
        self.armed = 0
        self.early = (0, 0)
        self.late = (0, 0)
        self.state = self.IDLE
        self.loop_step = 0
        self.align = 0
        self.product = 0
        self.dot = 0
        self.gain_count = 0

        # widths seen, not hardware
        self.lead_peak = 0
        self.smooth_peak = 0
        self.smooth_wraps = 0

    def high(self, component):
        return self.weight[component] >> HIGH_SHIFT

    def step(self, enable, assign_strobe, start_freq, step_shift, freq_shift,
             p1_valid, p1_first, p6_valid, p6_e0, p6_e1):
        gate = enable or self.enable_delayed or assign_strobe
        step_effective = self.step_effective
        freq_effective = self.freq_effective
        self.enable_delayed = enable
        self.step_effective = max(step_shift, 5)
        self.freq_effective = max(freq_shift, self.step_effective - 2)
        if not gate:
            return

        clear_all = assign_strobe or not enable
        clear_first = self.p2[0] and self.p2[1]
        clear_weights = clear_all or clear_first

        # weight update from the c2 register
        c2_valid, c2_i, c2_q = self.c2
        weight_update = c2_valid and not clear_weights
        next_i = saturate(self.weight[0] + c2_i, WEIGHT_BITS)
        next_q = saturate(self.weight[1] + c2_q, WEIGHT_BITS)
        average_now = self.average_pending and not clear_weights
        loop_start = (average_now and self.armed and self.count == 95
                      and self.state == self.IDLE)
        loop_update = self.state == self.UPDATE and not clear_weights

        # nco and phases for p2
        freq = self.freq
        p2_next = (int(p1_valid and not clear_all), int(p1_first),
                   self.phase >> 14, ((self.phase + freq) & 0xFFFFFF) >> 14)
        if p1_valid:
            self.phase = (self.phase + 2 * freq) & 0xFFFFFF
        if assign_strobe:
            self.freq = start_freq
        elif loop_update:
            self.freq = (freq + saturate(self.product, 16)) & 0xFFFFFF

        # table lookup into p3, carried on to p6
        sin0, cos0 = sine_cosine(self.p2[2])
        sin1, cos1 = sine_cosine(self.p2[3])
        p3_tables, p4_tables, p5_tables, p6_tables = self.tables
        p3_valid, p4_valid, p5_valid, p6_tag = self.tags

        # c1 products, c2 pair sum and step
        c1_valid, cos_e0, sin_e0, cos_e1, sin_e1 = self.c1
        c_i = cos_e0 + cos_e1
        c_q = sin_e0 + sin_e1
        c2_next = (int(c1_valid and not clear_weights),
                   (c_i << (WEIGHT_FRACTION - TABLE_SHIFT)) >> step_effective,
                   (c_q << (WEIGHT_FRACTION - TABLE_SHIFT)) >> step_effective)
        cos_6_0, sin_6_0, cos_6_1, sin_6_1 = p6_tables
        c1_next = (int(p6_valid and p6_tag and not clear_weights),
                   cos_6_0 * p6_e0, sin_6_0 * p6_e0, cos_6_1 * p6_e1, sin_6_1 * p6_e1)

        # c4 products, c5 round and saturate
        high_i = self.high(0)
        high_q = self.high(1)
        cos_3_0, sin_3_0, cos_3_1, sin_3_1 = p3_tables
        exponent_next = exponent_of(self.lead[0], self.lead[1])
        x = self.exponent
        mantissa_i = mantissa(self.lead[0], x)
        mantissa_q = mantissa(self.lead[1], x)
        sign_i = -1 if self.lead[0] < 0 else 1
        sign_q = -1 if self.lead[1] < 0 else 1
        c4_next = (x, sign_i * mantissa_i * cos_3_0, sign_q * mantissa_q * sin_3_0,
                   sign_i * mantissa_i * cos_3_1, sign_q * mantissa_q * sin_3_1)
        c4_x, i0, q0, i1, q1 = self.c4
        half = 16 >> (c4_x + 1)
        regen_next = (scale(i0 + q0 + half, c4_x), scale(i1 + q1 + half, c4_x))
        if clear_all or self.clear_delayed:
            regen_next = (0, 0)

        # frequency loop
        if clear_weights:
            self.count = 0
            self.armed = 0
            self.state = self.IDLE
        else:
            if average_now:
                self.average(high_i, high_q)
            self.run_loop(loop_start, freq_effective)

        # commit
        self.tags = [int(self.p2[0] and not clear_all), int(p3_valid and not clear_weights),
                     int(p4_valid and not clear_weights), int(p5_valid and not clear_weights)]
        self.tables = [(cos0, sin0, cos1, sin1), p3_tables, p4_tables, p5_tables]
        self.p2 = p2_next
        self.c1 = c1_next
        self.c2 = c2_next
        if clear_weights:
            self.weight = [0, 0]
            self.lead = [0, 0]
            self.smooth = [0, 0]
        elif weight_update and LEAD_RULE == "smoothed":
            # the lead reads S from before this update
            update = (c2_i, c2_q)
            lead_sums = [self.weight[k] + 4 * update[k] + (self.smooth[k] >> 1) for k in range(2)]
            smooth_sums = [self.smooth[k] + update[k] - (self.smooth[k] >> SMOOTH_SHIFT) for k in range(2)]
            self.lead = [saturate(value, WEIGHT_BITS) for value in lead_sums]
            self.smooth = [wrap(value, SMOOTH_BITS) for value in smooth_sums]
            self.weight = [next_i, next_q]
            if self.RECORD:
                self.record(lead_sums, smooth_sums)
        elif weight_update:
            lead_sums = [self.weight[0] + (1 + LEAD_UPDATES) * c2_i, self.weight[1] + (1 + LEAD_UPDATES) * c2_q]
            self.lead = [saturate(lead_sums[0], WEIGHT_BITS), saturate(lead_sums[1], WEIGHT_BITS)]
            self.weight = [next_i, next_q]
            if self.RECORD:
                self.record(lead_sums, (0, 0))
        self.c4 = c4_next
        self.exponent = exponent_next
        self.clear_delayed = int(clear_all)
        self.regen = regen_next
        self.average_pending = int(weight_update)

    def record(self, lead_sums, smooth_sums):
        self.lead_peak = max(self.lead_peak, abs(lead_sums[0]), abs(lead_sums[1]))
        self.smooth_peak = max(self.smooth_peak, abs(smooth_sums[0]), abs(smooth_sums[1]))
        self.smooth_wraps += sum(wrap(value, SMOOTH_BITS) != value for value in smooth_sums)

    def average(self, high_i, high_q):
        count = self.count
        if count < 64:
            base = (0, 0) if count == 0 else self.early
            self.early = (base[0] + high_i, base[1] + high_q)
        if 32 <= count < 96:
            base = (0, 0) if count == 32 else self.late
            self.late = (base[0] + high_i, base[1] + high_q)
        if count == 127:
            self.armed = 1
        self.count = (count + 1) & 127

    def run_loop(self, loop_start, freq_effective):
        state = self.state
        if state == self.IDLE:
            if loop_start:
                self.state = self.ALIGN
                self.align = 0
        elif state == self.ALIGN:
            # the sums move up one bit per cycle while all four fit in 17 bits
            sums = (*self.early, *self.late)
            if self.align < 5 and all(-(1 << 16) <= value < 1 << 16 for value in sums):
                self.early = (self.early[0] << 1, self.early[1] << 1)
                self.late = (self.late[0] << 1, self.late[1] << 1)
                self.align += 1
            else:
                self.state = self.MULTIPLY
                self.loop_step = 0
                self.product = 0
        elif state == self.MULTIPLY:
            # the averages hold still while the multiply reads them
            old_i, old_q = (self.early[0] >> 5, self.early[1] >> 5)
            new_i, new_q = (self.late[0] >> 5, self.late[1] >> 5)
            if self.loop_step == 13:
                self.dot = old_i * new_i + old_q * new_q
                self.product = 0
            if self.loop_step == 26:
                self.product = old_q * new_i - old_i * new_q
                self.state = self.CHECK
            self.loop_step += 1
        elif state == self.CHECK:
            if self.dot < 32 << (2 * self.align):
                self.state = self.IDLE
            else:
                self.state = self.NORMALIZE
        elif state == self.NORMALIZE:
            if self.dot >= 1 << 16:
                self.dot >>= 1
                self.product >>= 1
            elif self.dot < 1 << 15:
                self.dot <<= 1
                if -(1 << (LOOP_BITS - 2)) <= self.product < 1 << (LOOP_BITS - 2):
                    self.product <<= 1
            else:
                self.state = self.GAIN
                self.gain_count = freq_effective
        elif state == self.GAIN:
            if self.gain_count:
                self.gain_count -= 1
                self.product >>= 1
            else:
                # cross times 1.5, 1.25 or 1.125 by the band of the normalized dot
                band = (self.dot >> 13) & 3
                if band < 3:
                    self.product += self.product >> (band + 1)
                self.state = self.UPDATE
        else:
            self.state = self.IDLE


def valid_pattern(cycles, seed=1):
    """P1 valid, pair and first flags of aligned groups at 50 MHz into 133.3 MHz.

    A group becomes ready at k * 8/3 cycles plus a random fraction of a cycle
    (lane clock phase) and is released as two pairs on consecutive cycles.
    """
    rng = np.random.default_rng(seed)
    valid = np.zeros(cycles, dtype=np.int64)
    pair = np.zeros(cycles, dtype=np.int64)
    first = np.zeros(cycles, dtype=np.int64)
    release = 4
    group = 0
    while True:
        ready = 4 + int(math.ceil(group * 8.0 / 3.0 + rng.random()))
        release = max(release, ready)
        if release + 1 >= cycles:
            break
        valid[release] = 1
        valid[release + 1] = 1
        pair[release + 1] = 1
        first[release] = int(group == 0)
        release += 2
        group += 1
    return valid, pair, first


def tone_input(valid, tones, noise=0.0, seed=2, sample0=None):
    """y0, y1 at P5 for each cycle. tones: list of (frequency Hz, amplitude, phase).

    sample0 gives the index of sample 0 of each cycle's pair where samples
    were dropped, otherwise the valid pairs are numbered without a gap.
    """
    rng = np.random.default_rng(seed)
    if sample0 is None:
        index = np.cumsum(valid) - valid
        sample0 = 2 * index
    y0 = np.zeros(len(valid))
    y1 = np.zeros(len(valid))
    for frequency, amplitude, phase in tones:
        w = 2 * math.pi * frequency / SAMPLE_HZ
        y0 += amplitude * np.cos(w * sample0 + phase)
        y1 += amplitude * np.cos(w * (sample0 + 1) + phase)
    if noise:
        y0 += rng.normal(0, noise, len(valid))
        y1 += rng.normal(0, noise, len(valid))
    y0 = np.clip(np.floor(y0 + 0.5), -8192, 8191).astype(np.int64) * valid
    y1 = np.clip(np.floor(y1 + 0.5), -8192, 8191).astype(np.int64) * valid
    return y0, y1


def simulate(valid, first, y0, y1, controls, step_shift=5, freq_shift=3, watch=None):
    """Run the cancellers with the output adder.

    valid, first: P1 flags per cycle. y0, y1: the same pairs' P5 samples,
    given on the P1 cycle. controls: one function per canceller,
    cycle -> (enable, assign_strobe, start_freq). watch, if given, is
    called as watch(t, cancellers) after the cancellers' step of cycle t.
    Returns per cycle the P6 valid, e0, e1 and each canceller's frequency word.
    """
    cycles = len(valid)
    cancellers = [Canceller() for _ in controls]
    delay = [(0, 0, 0)] * 4
    p6 = (0, 0, 0)
    out_valid = np.zeros(cycles, dtype=np.int64)
    out_e0 = np.zeros(cycles, dtype=np.int64)
    out_e1 = np.zeros(cycles, dtype=np.int64)
    freq = np.zeros((len(controls), cycles), dtype=np.int64)
    for t in range(cycles):
        out_valid[t], out_e0[t], out_e1[t] = p6
        p5 = delay[-1]
        regen0 = sum(c.regen[0] for c in cancellers)
        regen1 = sum(c.regen[1] for c in cancellers)
        p6_next = (p5[0], saturate(p5[1] - regen0, 14), saturate(p5[2] - regen1, 14))
        for k, (canceller, control) in enumerate(zip(cancellers, controls)):
            freq[k, t] = canceller.freq
            enable, strobe, start = control(t)
            canceller.step(enable, strobe, start, step_shift, freq_shift,
                           int(valid[t]), int(first[t] and valid[t]), p6[0], p6[1], p6[2])
        if watch is not None:
            watch(t, cancellers)
        delay = [(int(valid[t]), int(y0[t]), int(y1[t]))] + delay[:-1]
        p6 = p6_next
    return out_valid, out_e0, out_e1, freq


def freq_word(hz):
    return int(round(hz / SAMPLE_HZ * (1 << 24))) & 0xFFFFFF


def assigned_at(cycle, start_hz):
    word = freq_word(start_hz)

    def control(t):
        return (int(t >= cycle), int(t == cycle), word)
    return control


def tone_level(valid, e0, e1, frequency, start, stop):
    """Amplitude of the component at frequency in e over cycles [start, stop)."""
    selected = np.nonzero(valid[start:stop])[0] + start
    index = np.cumsum(valid) - valid
    n0 = 2 * index[selected]
    w = 2 * math.pi * frequency / SAMPLE_HZ
    samples = np.concatenate([e0[selected], e1[selected]]).astype(float)
    n = np.concatenate([n0, n0 + 1]).astype(float)
    window = np.hanning(len(n))
    order = np.argsort(n)
    samples = samples[order]
    n = n[order]
    projection = np.sum(window * samples * np.exp(-1j * w * n))
    return 2 * abs(projection) / np.sum(window)


# floating-point loop for the stability limit

def loop_growth(mu, frequencies, loop_cycles, cycles=24000, seed=3):
    """Decay rate of the weights (dB per 1000 cycles) with no input.

    The weights start from random values and evolve under the update law of
    the hardware (correlation with the table's cosine and sine, 50/64 of a
    unit, regenerator gain of 50/64 per weight unit, lead weights of
    LEAD_RULE) with a step of mu per pair and an update seen
    in P6 exactly loop_cycles after the e that produced it. Negative means
    stable.
    """
    rng = np.random.default_rng(seed)
    valid, _, _ = valid_pattern(cycles, seed)
    count = len(frequencies)
    weights = rng.normal(0, 1, (count, 2))
    last = np.zeros((count, 2))
    smooth = np.zeros((count, 2))
    held = np.zeros((count, 2))
    pending = [np.zeros((count, 2)) for _ in range(loop_cycles)]
    omega = np.array([2 * math.pi * f / SAMPLE_HZ for f in frequencies])
    sample = 0
    norms = []
    for t in range(cycles):
        arriving = pending[t % loop_cycles]
        if np.any(arriving):
            last = arriving
            if LEAD_RULE == "smoothed":
                # smooth is S / 8, so S >>> 1 is 4 smooth
                held = 3 * arriving + 4 * smooth
                smooth = smooth + (arriving - smooth) / 2 ** SMOOTH_SHIFT
        weights = weights + arriving
        pending[t % loop_cycles] = np.zeros((count, 2))
        if valid[t]:
            n = np.array([sample, sample + 1], dtype=float)
            cos = np.cos(np.outer(omega, n))
            sin = np.sin(np.outer(omega, n))
            if LEAD_RULE == "smoothed":
                lead = weights + held
            else:
                lead = weights + LEAD_UPDATES * last
            regen = lead[:, 0:1] * cos + lead[:, 1:2] * sin
            e = -regen.sum(axis=0)
            cos_reference = cos * 50 / 64
            sin_reference = sin * 50 / 64
            update = np.stack([cos_reference @ e, sin_reference @ e], axis=1) * mu * REGEN_GAIN
            pending[t % loop_cycles] = update
            sample += 2
        if t % 1000 == 999:
            energy = np.sum(weights ** 2) + np.sum(last ** 2) + sum(np.sum(p ** 2) for p in pending)
            if LEAD_RULE == "smoothed":
                energy += np.sum(smooth ** 2)
            norm = math.sqrt(energy)
            norms.append(20 * math.log10(norm))
            weights = weights / norm
            last = last / norm
            smooth = smooth / norm
            held = held / norm
            pending = [p / norm for p in pending]
    return float(np.mean(norms[len(norms) // 4:]))


def stability_limit(frequencies, loop_cycles):
    low, high = 0.01, 0.5
    for _ in range(9):
        mid = math.sqrt(low * high)
        if loop_growth(mid, frequencies, loop_cycles, cycles=12000) < 0:
            low = mid
        else:
            high = mid
    return low


STABILITY_BASES = (0.3, 2, 4, 6, 8, 10, 16, 30, 64, 128, 200, 236, 242, 246)


def stability_job(job):
    count, loop_cycles, base, gaps = job
    offsets = [0]
    for k in range(1, count):
        offsets.append(offsets[-1] + gaps[(k - 1) % len(gaps)])
    frequencies = [(base + offset) * BIN_HZ for offset in offsets]
    return (count, loop_cycles, base), stability_limit(frequencies, loop_cycles)


def report_stability(processes=2, gaps=(4,), bases=STABILITY_BASES, counts=(1, 2, 3), loops=(6, 7)):
    from multiprocessing import Pool
    jobs = [(count, loop_cycles, base, gaps) for count in counts for loop_cycles in loops
            for base in bases]
    with Pool(processes, initializer=set_lead_rule, initargs=(LEAD_RULE,)) as pool:
        results = dict(pool.map(stability_job, jobs))
    spacing = " and ".join(f"{gap:g}" for gap in gaps)
    print(f"stability limit of the step per pair, cancellers {spacing} bins apart,")
    print("lowest tone at each of the bins " + ", ".join(f"{b:g}" for b in bases))
    for count in counts:
        for loop_cycles in loops:
            limits = {base: results[(count, loop_cycles, base)] for base in bases}
            worst = min(limits.values())
            places = ", ".join(f"{b:g}" for b, v in limits.items() if v == worst)
            middle = [v for b, v in limits.items() if 16 <= b <= 236]
            middle_text = f"bins 16 to 236 {min(middle):.4f}, " if middle else ""
            print(f"  {count} canceller(s), loop {loop_cycles} cycles: worst {worst:.4f} "
                  f"(lowest tone at bin {places}), {middle_text}"
                  f"margin of 1/32 {worst / 0.03125:.2f}, of 1/16 {worst / 0.0625:.2f}")


def tone_depth(tone_bins, start_bins, amplitude, times_us, seed, step_shift=5, freq_shift=3):
    """Tone level in e, in dB below the input tone, for windows of 2048 cycles ending at times_us."""
    cycles = int(max(times_us) / 7.5e-3) + 1
    valid, _, first = valid_pattern(cycles, seed)
    rng = np.random.default_rng(seed)
    tones = [(b * BIN_HZ, amplitude, rng.uniform(0, 2 * math.pi)) for b in tone_bins]
    # ADC quantization of 10 bits seen at unity channel gain (4 units per step)
    y0, y1 = tone_input(valid, tones, 4 / math.sqrt(12), seed + 100)
    controls = [assigned_at(100, b * BIN_HZ) for b in start_bins]
    out_valid, e0, e1, freq = simulate(valid, first, y0, y1, controls, step_shift, freq_shift)
    settled = int(100 / 7.5e-3)
    error = max(int(np.max(np.abs(freq[k, settled:] - freq_word(b * BIN_HZ))))
                for k, b in enumerate(tone_bins))
    depth = []
    for time_us in times_us:
        stop = int(time_us / 7.5e-3)
        levels = [tone_level(out_valid, e0, e1, b * BIN_HZ, stop - 2048, stop) for b in tone_bins]
        depth.append(max(20 * math.log10(level / amplitude) for level in levels))
    return depth, error


CASES = [
    ("one tone, half a bin off", [40.5], [40], 2000),
    ("one tone, quarter bin off", [40.25], [40], 2000),
    ("one tone, half a bin off, weak", [40.5], [40], 250),
    ("two tones 4 bins apart, half a bin off", [40.5, 44.5], [40, 44], 1000),
    ("three tones 4 bins apart, half a bin off", [40.5, 44.5, 48.5], [40, 44, 48], 700),
]


def report_depth(seeds=4):
    times = (60, 100, 150)
    print("tone left in e after assignment at cycle 100, dB below the input tone,")
    print(f"worst tone and worst of {seeds} seeds (valid pattern, phases, noise)")
    for name, tone_bins, start_bins, amplitude in CASES:
        worst = [-1e9] * len(times)
        worst_error = 0
        for seed in range(1, seeds + 1):
            depth, error = tone_depth(tone_bins, start_bins, amplitude, times, seed)
            worst = [max(a, b) for a, b in zip(worst, depth)]
            worst_error = max(worst_error, error)
        text = "  ".join(f"{t} us {d:6.1f}" for t, d in zip(times, worst))
        print(f"  {name}, amplitude {amplitude}: {text}  frequency error from 100 us {worst_error}")
    depth, _ = tone_depth([40.5], [40], 2000, times, 1, freq_shift=15)
    text = "  ".join(f"{t} us {d:6.1f}" for t, d in zip(times, depth))
    print(f"  one tone, half a bin off, frequency loop gain 2^-15: {text}")


def residual_floor(tone_bin, amplitude, seed, time_us=150):
    """Everything the canceller leaves of the tone or adds, in dB below the tone.

    The noise-only input is subtracted from e sample by sample, and the rest
    is taken over the 2048 cycles that end at time_us.
    """
    cycles = int(time_us / 7.5e-3) + 1
    valid, _, first = valid_pattern(cycles, seed)
    rng = np.random.default_rng(seed)
    tone = [(tone_bin * BIN_HZ, amplitude, rng.uniform(0, 2 * math.pi))]
    y0, y1 = tone_input(valid, tone, 4 / math.sqrt(12), seed + 100)
    n0, n1 = tone_input(valid, [], 4 / math.sqrt(12), seed + 100)
    controls = [assigned_at(100, math.floor(tone_bin) * BIN_HZ)]
    out_valid, e0, e1, _ = simulate(valid, first, y0, y1, controls)
    stop = int(time_us / 7.5e-3)
    start = stop - 2048
    selected = np.nonzero(out_valid[start:stop])[0] + start
    # e of the pair in P6 at cycle t is the P1 pair of cycle t - 5
    rest = np.concatenate([e0[selected] - n0[selected - 5], e1[selected] - n1[selected - 5]])
    return 10 * math.log10(np.mean(rest.astype(float) ** 2) / (amplitude ** 2 / 2))


def report_floor(seeds=4):
    print("residual floor at 150 us (tone left and spurs added, all frequencies), dB below the tone")
    for amplitude in (2000, 250):
        worst = max(residual_floor(40.5, amplitude, seed) for seed in range(1, seeds + 1))
        print(f"  one tone, half a bin off, amplitude {amplitude}: {worst:6.1f}")


CROWDED_BINS = (60.5, 64.5, 68.5)
CROWDED_AMPLITUDES = (688, 672, 656)
CROWDED_CASES = (
    ("60.5 and 64.5 assigned, 68.5 free, start words of the testbench", (60.5, 64.5), (1982208, 2114048)),
    ("60.5 and 64.5 assigned, 68.5 free, start words at the bin centres below", (60.5, 64.5), (60 * 32768, 64 * 32768)),
    ("64.5 and 68.5 assigned, 60.5 free, start words at the bin centres below", (64.5, 68.5), (64 * 32768, 68 * 32768)),
    ("60.5 and 68.5 assigned, 64.5 free, start words at the bin centres below", (60.5, 68.5), (60 * 32768, 68 * 32768)),
)


def crowded(assigned_bins, start_words, seed=1, cycles=20400, tone_bins=CROWDED_BINS,
            amplitudes=CROWDED_AMPLITUDES, settled_us=60):
    """Tones 4 bins apart with fewer cancellers, valid on three cycles in four.

    The cancellers are assigned at cycles 100, 153 and so on. Returns the
    levels of the tones in dB relative to the input tone, for windows of 2048
    cycles ending 20 to 150 us after the last assignment, keyed by time, and
    the largest distance of each frequency word from its tone from settled_us on.
    """
    valid = np.array([1 if t % 4 != 3 else 0 for t in range(cycles)], dtype=np.int64)
    valid[:4] = 0
    first = np.zeros(cycles, dtype=np.int64)
    first[4] = 1
    rng = np.random.default_rng(seed)
    tones = [(b * BIN_HZ, a, rng.uniform(0, 2 * math.pi)) for b, a in zip(tone_bins, amplitudes)]
    y0, y1 = tone_input(valid, tones, 4 / math.sqrt(12), seed + 100)
    assign_cycles = [100 + 53 * k for k in range(len(start_words))]
    controls = [(lambda t, c=cycle, w=word: (int(t >= c), int(t == c), w))
                for cycle, word in zip(assign_cycles, start_words)]
    out_valid, e0, e1, freq = simulate(valid, first, y0, y1, controls)
    last = assign_cycles[-1]
    settled = int(settled_us / 7.5e-3) + last
    errors = [int(np.max(np.abs(freq[k, settled:] - freq_word(b * BIN_HZ)))) for k, b in enumerate(assigned_bins)]
    levels = {}
    for time_us in range(20, 151, 10):
        stop = int(time_us / 7.5e-3) + last
        levels[time_us] = [20 * math.log10(tone_level(out_valid, e0, e1, b * BIN_HZ, stop - 2048, stop) / a)
                           for b, a in zip(tone_bins, amplitudes)]
    return levels, errors


def report_crowded():
    print("three tones 4 bins apart with two cancellers, levels in dB relative to the input tone:")
    print("worst assigned tone from 60 to 150 us after assignment, highest level of the free tone from 20 us")
    for name, assigned_bins, start_words in CROWDED_CASES:
        levels, errors = crowded(assigned_bins, start_words)
        assigned = [CROWDED_BINS.index(b) for b in assigned_bins]
        free = [k for k in range(3) if k not in assigned][0]
        worst = [max(levels[t][k] for t in levels if t >= 60) for k in assigned]
        rise = max(levels[t][free] for t in levels)
        text = ", ".join(f"{CROWDED_BINS[k]} {w:6.1f}" for k, w in zip(assigned, worst))
        print(f"  {name}: assigned {text}; free tone {rise:+.2f}; frequency error from 60 us {max(errors)}")
    print("worst of each row over seeds 1 to 8 (tone phases and noise):")
    for name, assigned_bins, start_words in CROWDED_CASES:
        worst = -1e9
        rise = -1e9
        for seed in range(1, 9):
            levels, _ = crowded(assigned_bins, start_words, seed)
            assigned = [CROWDED_BINS.index(b) for b in assigned_bins]
            free = [k for k in range(3) if k not in assigned][0]
            worst = max(worst, max(levels[t][k] for t in levels if t >= 60 for k in assigned))
            rise = max(rise, max(levels[t][free] for t in levels))
        print(f"  {name}: assigned tones {worst:6.1f}, free tone {rise:+.2f}")


# crowded cases away from 60.5 to 68.5 bins: (tones in bins, input levels in LSB, assigned tones)
BAND_CASES = (
    ((38.5, 42.5, 46.5), (172, 156, 168), (38.5, 46.5)),
    ((60.5, 64.5, 68.5, 72.5), (123, 114, 129, 132), (60.5, 68.5, 72.5)),
    ((208.5, 212.5, 216.5, 220.5, 224.5), (90, 96, 104, 110, 99), (216.5, 220.5, 224.5)),
)


def band_job(job):
    tone_bins, levels, assigned_bins, seed = job
    amplitudes = [4 * level for level in levels]
    start_words = [math.floor(b) * 32768 for b in assigned_bins]
    result, errors = crowded(assigned_bins, start_words, seed, 20600, tone_bins, amplitudes, settled_us=100)
    free = [k for k, b in enumerate(tone_bins) if b not in assigned_bins]
    assigned = [k for k, b in enumerate(tone_bins) if b in assigned_bins]
    windows = [t for t in result if t >= 60]
    rise = max(result[t][k] for t in windows for k in free)
    depth = max(result[t][k] for t in windows for k in assigned)
    return job, rise, depth, max(errors)


def report_band(processes=2, seeds=2, step=8):
    """The crowded case at other places: the free tone's highest window and the worst assigned tone, both from 60 to
    150 us after the last assignment, and the largest frequency error from 100 us, worst of the seeds."""
    from multiprocessing import Pool
    sweeps = [((b, b + 4, b + 8), (172, 156, 168), (b, b + 8)) for b in np.arange(2.5, 244, step)]
    sweeps += [((b, b + 4, b + 8, b + 12), (123, 114, 129, 132), (b, b + 8, b + 12)) for b in np.arange(2.5, 240, step)]
    cases = list(BAND_CASES) + sweeps
    jobs = [(tuple(float(x) for x in tones), levels, tuple(float(x) for x in assigned), seed)
            for tones, levels, assigned in cases for seed in range(1, seeds + 1)]
    with Pool(processes) as pool:
        results = pool.map(band_job, jobs)
    worst = {}
    for (tone_bins, levels, assigned_bins, _), rise, depth, error in results:
        key = (tone_bins, assigned_bins)
        previous = worst.get(key, (-1e9, -1e9, 0))
        worst[key] = (max(previous[0], rise), max(previous[1], depth), max(previous[2], error))
    print(f"tones 4 bins apart with fewer cancellers, worst of seeds 1 to {seeds}, cancellers at the bin centres below:")
    print("highest free tone and worst assigned tone from 60 to 150 us (dB against the input), frequency error from 100 us")
    misses = 0
    for (tone_bins, assigned_bins), (rise, depth, error) in worst.items():
        free = ", ".join(f"{b:g}" for b in tone_bins if b not in assigned_bins)
        miss = rise > 0.2 or depth > -50 or error > 200
        misses += miss
        print(f"  tones {', '.join(f'{b:g}' for b in tone_bins)}, free {free}: free tone {rise:+.2f}, "
              f"assigned {depth:6.1f}, error {error}{'  MISS' if miss else ''}")
    print(f"{misses} of {len(worst)} cases miss a limit (free tone +0.2 dB, assigned tones -50 dB, 200 units)")


RIPPLE_ONE = (4, 8, 12, 16, 20, 24, 28, 32, 40, 48, 64, 96, 128, 180)
RIPPLE_THREE = (12, 16, 20, 24, 28, 32, 40, 48)


def probe_rise(canceller_bins, amplitude, probe_bin, seed=3, time_us=100):
    """Level of a free tone of 1000 in e against its level in the input, in dB.

    The cancellers are assigned at cycle 100 at the bin centres below their
    tones, and both levels are taken over the 2048 cycles that end time_us
    after the assignment.
    """
    stop = 100 + int(time_us / 7.5e-3)
    valid, _, first = valid_pattern(stop + 1, seed)
    rng = np.random.default_rng(seed)
    tones = [(b * BIN_HZ, amplitude, rng.uniform(0, 2 * math.pi)) for b in canceller_bins]
    tones.append((probe_bin * BIN_HZ, 1000, rng.uniform(0, 2 * math.pi)))
    y0, y1 = tone_input(valid, tones, 4 / math.sqrt(12), seed + 100)
    controls = [assigned_at(100, math.floor(b) * BIN_HZ) for b in canceller_bins]
    out_valid, e0, e1, _ = simulate(valid, first, y0, y1, controls)
    output = tone_level(out_valid, e0, e1, probe_bin * BIN_HZ, stop - 2048, stop)
    # e of the pair in P6 at cycle t is the P1 pair of cycle t - 5
    source = tone_level(valid, y0, y1, probe_bin * BIN_HZ, stop - 2053, stop - 5)
    return 20 * math.log10(output / source)


def report_ripple():
    print("rise of a free tone of 1000 beside assigned cancellers, dB against the input, seed 3,")
    print("window ending 100 us after assignment")
    rises = [probe_rise([40.5], 2000, 40.5 + offset) for offset in RIPPLE_ONE]
    print("  one canceller, tone of 2000 at bin 40.5, free tone this many bins above:")
    print("    " + "  ".join(f"{k} {r:+.2f}" for k, r in zip(RIPPLE_ONE, rises)))
    rises = [probe_rise([40.5, 44.5, 48.5], 700, 48.5 + offset) for offset in RIPPLE_THREE]
    print("  three cancellers, tones of 700 at bins 40.5, 44.5 and 48.5, free tone this many bins above 48.5:")
    print("    " + "  ".join(f"{k} {r:+.2f}" for k, r in zip(RIPPLE_THREE, rises)))


CLIPPED_CASES = (
    ("sine of 12000 at bin 40.5, canceller at 40", 40.5, 12000),
    ("sine of 16000 at bin 40.5, canceller at 40", 40.5, 16000),
    ("sine of 40000 at bin 40.5, canceller at 40", 40.5, 40000),
    ("sine of 40000 at bin 80.3, canceller at 80", 80.3, 40000),
)


def clipped(tone_bin, amplitude, seed, time_us=150):
    """One canceller on a sine clipped to 14 bits at P5.

    Returns the fundamental left in e against the clipped input's, in dB,
    over the 2048 cycles ending time_us after assignment, the share of
    cycles from 20 us on with a weight and with a lead weight at a rail
    (either sign), the largest lead sum and S before saturation, the number
    of S values that would not fit SMOOTH_BITS, the largest e and the
    frequency error from 100 us.
    """
    stop = 100 + int(time_us / 7.5e-3)
    valid, _, first = valid_pattern(stop + 1, seed)
    rng = np.random.default_rng(seed)
    tone = [(tone_bin * BIN_HZ, amplitude, rng.uniform(0, 2 * math.pi))]
    y0, y1 = tone_input(valid, tone, 4 / math.sqrt(12), seed + 100)
    controls = [assigned_at(100, math.floor(tone_bin) * BIN_HZ)]
    rail = 1 << (WEIGHT_BITS - 1)
    counts = {"cycles": 0, "weight": 0, "lead": 0, "lead high": 0, "lead low": 0}
    settled = 100 + int(20 / 7.5e-3)

    def watch(t, cancellers):
        if t < settled:
            return
        canceller = cancellers[0]
        counts["cycles"] += 1
        counts["weight"] += any(w in (rail - 1, -rail) for w in canceller.weight)
        counts["lead"] += any(w in (rail - 1, -rail) for w in canceller.lead)
        counts["lead high"] += any(w == rail - 1 for w in canceller.lead)
        counts["lead low"] += any(w == -rail for w in canceller.lead)
        watch.canceller = canceller

    Canceller.RECORD = True
    try:
        out_valid, e0, e1, freq = simulate(valid, first, y0, y1, controls, watch=watch)
    finally:
        Canceller.RECORD = False
    output = tone_level(out_valid, e0, e1, tone_bin * BIN_HZ, stop - 2048, stop)
    source = tone_level(valid, y0, y1, tone_bin * BIN_HZ, stop - 2053, stop - 5)
    canceller = watch.canceller
    error = int(np.max(np.abs(freq[0, 100 + int(100 / 7.5e-3):] - freq_word(tone_bin * BIN_HZ))))
    return {"depth": 20 * math.log10(output / source),
            "weight": counts["weight"] / counts["cycles"], "lead": counts["lead"] / counts["cycles"],
            "lead high": counts["lead high"], "lead low": counts["lead low"],
            "lead sum": canceller.lead_peak, "smooth": canceller.smooth_peak,
            "wraps": canceller.smooth_wraps,
            "e": int(max(np.max(np.abs(e0)), np.max(np.abs(e1)))), "error": error}


def report_clipped(seeds=4):
    print(f"one canceller on a sine clipped to 14 bits, lead rule {LEAD_RULE}, seeds 1 to {seeds}:")
    print("fundamental left in e at 150 us against the clipped input (worst seed), cycles from 20 us")
    print("with a weight or a lead weight at a rail (largest share), largest lead sum and S before")
    print(f"saturation (limits {1 << (WEIGHT_BITS - 1)} and {1 << (SMOOTH_BITS - 1)}), values of S that would wrap,")
    print("largest e and frequency error from 100 us")
    wraps = 0
    for name, tone_bin, amplitude in CLIPPED_CASES:
        runs = [clipped(tone_bin, amplitude, seed) for seed in range(1, seeds + 1)]
        wraps += sum(run["wraps"] for run in runs)
        high = sum(run["lead high"] > 0 for run in runs)
        low = sum(run["lead low"] > 0 for run in runs)
        print(f"  {name}: {max(run['depth'] for run in runs):6.1f} dB, "
              f"weight at a rail {max(run['weight'] for run in runs):4.0%}, "
              f"lead {max(run['lead'] for run in runs):4.0%} (high in {high}, low in {low} runs), "
              f"lead sum {max(run['lead sum'] for run in runs)}, S {max(run['smooth'] for run in runs)}, "
              f"wraps {sum(run['wraps'] for run in runs)}, "
              f"e {max(run['e'] for run in runs)}, error {max(run['error'] for run in runs)}")
    if wraps:
        print(f"FAIL: S left its {SMOOTH_BITS} bits {wraps} times")
    else:
        print(f"S stayed within its {SMOOTH_BITS} bits")
    return wraps == 0


CLEAR_EVENTS = ("assignment", "clear", "resync")


def clear_run(event, seed, instant_us=100, after_us=100):
    """A converged canceller on a tone of 2000 at bin 40.5, then one event.

    assignment: a strobe moves the canceller to a tone of 1000 at bin 60.5
    (start word at bin 60). clear: enable is low for 8 cycles. resync: no
    pair is released for 40 cycles, the samples of that time are lost and
    the next group carries p1_first. Returns S before the event (largest
    magnitude over its last 1000 cycles), the weights, lead weights and S
    after the clearing cycle, the time from the event until a 256-cycle
    window first holds the tone 40 dB below its input level, the highest
    such window, and the levels 60 and 100 us after the event.
    """
    event_cycle = 100 + int(instant_us / 7.5e-3)
    cycles = event_cycle + int(after_us / 7.5e-3) + 1
    valid, pair, first = valid_pattern(cycles, seed)
    sample0 = 2 * (np.cumsum(valid) - valid)
    clear_cycle = event_cycle
    if event == "resync":
        while not valid[event_cycle] or pair[event_cycle]:
            event_cycle += 1
        resume = event_cycle + 40
        while not valid[resume] or pair[resume]:
            resume += 1
        valid[event_cycle:resume] = 0
        first[resume] = 1
        clear_cycle = resume + 1
    rng = np.random.default_rng(seed)
    tones = [(40.5 * BIN_HZ, 2000, rng.uniform(0, 2 * math.pi))]
    measured = 40.5
    if event == "assignment":
        tones.append((60.5 * BIN_HZ, 1000, rng.uniform(0, 2 * math.pi)))
        measured = 60.5
    y0, y1 = tone_input(valid, tones, 4 / math.sqrt(12), seed + 100, sample0)
    first_word = freq_word(40 * BIN_HZ)
    second_word = freq_word(60 * BIN_HZ)

    def control(t):
        if event == "assignment":
            return (int(t >= 100), int(t in (100, event_cycle)), second_word if t >= event_cycle else first_word)
        if event == "clear":
            return (int(t >= 100 and not event_cycle <= t < event_cycle + 8), int(t == 100), first_word)
        return (int(t >= 100), int(t == 100), first_word)

    seen = {"before": 0}

    def watch(t, cancellers):
        canceller = cancellers[0]
        if event_cycle - 1000 <= t < event_cycle:
            seen["before"] = max(seen["before"], *(abs(s) for s in canceller.smooth))
        if t == clear_cycle:
            seen["after"] = (tuple(canceller.weight), tuple(canceller.lead), tuple(canceller.smooth))

    out_valid, e0, e1, _ = simulate(valid, first, y0, y1, [control], watch=watch)
    frequency = measured * BIN_HZ

    def level(stop, length):
        output = tone_level(out_valid, e0, e1, frequency, stop - length, stop)
        source = tone_level(valid, y0, y1, frequency, stop - length - 5, stop - 5)
        return 20 * math.log10(output / source)

    windows = [(stop, level(stop, 256)) for stop in range(clear_cycle + 256 + 5, cycles, 64)]
    settle = next(((stop - event_cycle) * 7.5e-3 for stop, value in windows if value < -40), float("inf"))
    highest = max(value for _, value in windows)
    late = [level(event_cycle + int(time_us / 7.5e-3), 2048) for time_us in (60, after_us)]
    return seen["before"], seen["after"], settle, highest, late


def report_clears(seeds=4):
    print(f"one converged canceller cleared 100 us after assignment, lead rule {LEAD_RULE}, seeds 1 to {seeds}:")
    print("largest S over the 1000 cycles before the event (smallest and largest seed), weights, lead")
    print("weights and S after the clearing cycle (any seed non-zero is shown), time to the first")
    print("256-cycle window 40 dB down and highest such window (worst seed), 2048-cycle levels 60 and")
    print("100 us after the event (worst seed)")
    left = []
    for event in CLEAR_EVENTS:
        runs = [clear_run(event, seed) for seed in range(1, seeds + 1)]
        before = [run[0] for run in runs]
        after = [run[1] for run in runs]
        state = next((result for result in after if any(any(value) for value in result)), after[0])
        weights, leads, smooth = state
        if any(any(value) for value in state):
            left.append(event)
        print(f"  {event}: S before {min(before)} to {max(before)}, after: weights {weights}, lead {leads}, "
              f"S {smooth}; 40 dB down after {max(run[2] for run in runs):.2f} us, "
              f"highest window {max(run[3] for run in runs):+.1f} dB; "
              f"60 us {max(run[4][0] for run in runs):6.1f}, 100 us {max(run[4][1] for run in runs):6.1f}")
    if left:
        print("FAIL: state left after the clear of " + ", ".join(left))
    else:
        print("weights, lead weights and S were zero after every clear")
    return not left


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("what", choices=["stability", "depth", "floor", "crowded", "band", "ripple", "clipped",
                                         "clears", "all"])
    parser.add_argument("--lead", choices=LEAD_RULES, default="smoothed",
                        help="lead rule of the regenerator (smoothed or release_1_0)")
    parser.add_argument("--gaps", default="4",
                        help="stability: bins between neighbouring cancellers, comma separated, repeated")
    parser.add_argument("--bins", default=None,
                        help="stability: lowest tone at these bins, comma separated, in place of the 14 default places")
    parser.add_argument("--processes", type=int, default=2, help="stability and band: worker processes")
    parser.add_argument("--counts", default="1,2,3", help="stability: canceller counts, comma separated")
    parser.add_argument("--loops", default="6,7", help="stability: loop delays in cycles, comma separated")
    args = parser.parse_args()
    set_lead_rule(args.lead)
    gaps = tuple(float(text) if "." in text else int(text) for text in args.gaps.split(","))
    if args.what in ("stability", "all"):
        bases = STABILITY_BASES if args.bins is None else tuple(float(text) for text in args.bins.split(","))
        report_stability(args.processes, gaps, bases, tuple(int(text) for text in args.counts.split(",")),
                         tuple(int(text) for text in args.loops.split(",")))
    if args.what in ("depth", "all"):
        report_depth()
    if args.what in ("floor", "all"):
        report_floor()
    if args.what in ("crowded", "all"):
        report_crowded()
    if args.what == "band":
        report_band(args.processes)
    if args.what == "ripple":
        report_ripple()
    if args.what == "clipped" and not report_clipped():
        sys.exit(1)
    if args.what == "clears" and not report_clears():
        sys.exit(1)


if __name__ == "__main__":
    main()
