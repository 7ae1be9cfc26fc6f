#!/usr/bin/env python3
"""Assignment of tones four bins apart under the peak-bin spacing rule of releases 1.0 and 1.1 and the interpolated
rule of release 1.2.

Runs the bit-exact sweep and peak search of spectrum_monitor.py on the P5 samples that the testbench's
tone stimulus gives at unity channel gain, sweep after sweep with the assignment carried over.
"""

import argparse
import math
import pathlib
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import spectrum_monitor as monitor  # noqa: E402

SAMPLES_PER_SWEEP = 2 * monitor.PAIRS_PER_DWELL * monitor.BINS
CANCELLERS = 3
BIN_WORD = 1 << 15
# a spare canceller whose peak bin lies this close to a tone has taken one of the tone's neighbouring bins, the three
# bins beside either bin that the tone can peak in
NEIGHBOURHOOD = 3.5

WINDOW = np.array([monitor.window(n) for n in range(512)], dtype=np.int64)
COSINE = np.array([monitor.cosine(p) for p in range(512)], dtype=np.int64)
SINE = np.array([monitor.sine(p) for p in range(512)], dtype=np.int64)


def p5_samples(tones, noise, start, count, rng_seed):
    """tones: (bin, amplitude, phase). 10-bit input codes as the bench forms them, times the unity gain of 4."""
    n = np.arange(start, start + count, dtype=np.float64)
    value = np.zeros(count)
    for bin_position, amplitude, phase in tones:
        value += amplitude * np.cos(2 * math.pi * bin_position / 512 * n + phase)
    rng = np.random.default_rng(rng_seed)
    value += noise * (rng.random((4, count)).sum(axis=0) - 2.0) * math.sqrt(3.0)
    code = np.clip(np.where(value >= 0, np.floor(value + 0.5), np.ceil(value - 0.5)), -512, 511).astype(np.int64)
    return np.clip(code * 4, -8192, 8191)


def sweep_table(samples):
    """Codes of one sweep at one dwell per bin, equal to spectrum_monitor.dwell_energy and power_code."""
    blocks = samples.reshape(monitor.BINS, 512)
    narrow = np.clip((blocks + 16) >> 5, -256, 255)
    weighted = (narrow * WINDOW + 128) >> 8
    bins = np.arange(monitor.BINS, dtype=np.int64)[:, None]
    phase = (bins * np.arange(512, dtype=np.int64)[None, :]) % 512
    total_i = np.sum(weighted * COSINE[phase], axis=1)
    total_q = np.sum(weighted * SINE[phase], axis=1)
    table = []
    for i, q in zip(total_i.tolist(), total_q.tolist()):
        table.append(monitor.power_code(monitor.magnitude(i) ** 2 + monitor.magnitude(q) ** 2))
    return table


def self_check():
    rng = np.random.default_rng(7)
    samples = rng.integers(-8192, 8192, SAMPLES_PER_SWEEP)
    table = sweep_table(samples)
    for b in (0, 1, 37, 128, 255):
        block = samples[512 * b:512 * (b + 1)].tolist()
        pairs = list(zip(block[0::2], block[1::2]))
        expected = monitor.power_code(monitor.dwell_energy(pairs, b))
        if table[b] != expected:
            raise SystemExit(f"FAIL vectorized sweep differs from spectrum_monitor at bin {b}: {table[b]} against {expected}")

    # the partner table of the RTL against the start words, for peak bins three apart
    for inner in range(monitor.GAP_LIMIT + 1):
        for outer in range(monitor.GAP_LIMIT + 1):
            for inner_up in (False, True):
                for outer_up in (False, True):
                    words_apart = not monitor.near(100, 103, monitor.start_word(100, inner, inner_up),
                                                   monitor.start_word(103, outer, outer_up), "interpolated")
                    table_apart = outer_up and not inner_up and outer < monitor.PARTNER[inner]
                    if words_apart != table_apart:
                        raise SystemExit(f"FAIL partner table disagrees with the start words at gaps {inner} and {outer}")


def run_case(tones, noise, threshold, sweeps, seed, rule, cancellers):
    """Assignment state after each sweep, with the tone phases and noise drawn from the seed."""
    rng = np.random.default_rng(1000 + seed)
    phased = [(b, a, rng.uniform(0, 2 * math.pi)) for b, a in tones]
    assigned = [False] * cancellers
    peak_bins = [0] * cancellers
    words = [0] * cancellers
    states = []
    for sweep in range(sweeps):
        samples = p5_samples(phased, noise, sweep * SAMPLES_PER_SWEEP, SAMPLES_PER_SWEEP, seed * 100 + sweep)
        table = sweep_table(samples)
        assigned, peak_bins, freqs, strobes = monitor.peak_search(table, threshold, cancellers, assigned, peak_bins,
                                                                  words, rule)
        words = [freqs[k] if strobes[k] else words[k] for k in range(cancellers)]
        states.append((list(assigned), list(peak_bins), list(words), list(strobes), table))
    return states


def zone_edge_pairs(table, threshold, tones):
    """Start-word distances, in bins, of local maxima above the threshold whose peak bins are exactly three apart:
    those of two different tones, and those of a tone and a peak on no tone."""
    limit = monitor.power_code(threshold << 2)
    peaks = []
    for i in range(monitor.BINS):
        left = table[i - 1] if i > 0 else 0
        right = table[i + 1] if i < monitor.BINS - 1 else 0
        if table[i] > limit and table[i] > left and table[i] >= right:
            up = right > left
            gap = min(monitor.GAP_LIMIT, table[i] - (right if up else left))
            word = monitor.start_word(i, gap, up)
            peaks.append((i, word, tone_of(word, tones)))
    two_tones = []
    tone_and_other = []
    for a, word_a, tone_a in peaks:
        for b, word_b, tone_b in peaks:
            if b - a != monitor.ZONE:
                continue
            distance = monitor.word_distance(word_a, word_b) / BIN_WORD
            if tone_a is not None and tone_b is not None and tone_a != tone_b:
                two_tones.append(distance)
            elif (tone_a is None) != (tone_b is None):
                tone_and_other.append(distance)
    return two_tones, tone_and_other


def tone_of(word, tones):
    """Index of the tone within one bin of a start word, or None."""
    for t, (b, _) in enumerate(tones):
        if monitor.word_distance(word, round(b * BIN_WORD) % (1 << monitor.WORD_BITS)) <= BIN_WORD:
            return t
    return None


def judge(tones, state):
    """Faults of one sweep's assignment, and the count of spare cancellers on peaks away from every tone.
    A canceller off every tone is a fault when there is no spare canceller (a noise peak taken in place of a
    tone) and wherever its peak bin lies within 3.5 bins of a tone (a neighbouring bin taken as a second tone)."""
    assigned, peak_bins, words, _, _ = state
    cancellers = len(assigned)
    faults = []
    owners = {}
    spare = 0
    for k in range(cancellers):
        if not assigned[k]:
            continue
        t = tone_of(words[k], tones)
        beside = [u for u, (b, _) in enumerate(tones) if abs(peak_bins[k] - b) <= NEIGHBOURHOOD]
        if t is None and beside:
            faults.append(f"canceller {k} at bin {peak_bins[k]} ({words[k] / BIN_WORD:.3f}) on a neighbouring bin of "
                          f"tone {beside[0]}")
        elif t is None and cancellers <= len(tones):
            faults.append(f"canceller {k} at {words[k] / BIN_WORD:.3f} bins is on no tone")
        elif t is None:
            spare += 1
        elif t in owners:
            faults.append(f"cancellers {owners[t]} and {k} on tone {t}")
        else:
            owners[t] = k
    wanted = min(len(tones), cancellers)
    if len(owners) < wanted:
        free = [f"{tones[t][0]:g}" for t in range(len(tones)) if t not in owners]
        faults.append(f"{len(owners)} of {wanted} tones assigned, free at {', '.join(free)}")
    return faults, spare


def describe(state):
    assigned, peak_bins, words, strobes, _ = state
    return " ".join(f"{peak_bins[k]}:{words[k] / BIN_WORD:.3f}{'*' if strobes[k] else ''}" if assigned[k] else "-"
                    for k in range(len(assigned)))


def spacing_job(job):
    name, tones, noise, threshold, sweeps, seed, rule, cancellers = job
    states = run_case(tones, noise, threshold, sweeps, seed, rule, cancellers)
    faults = []
    spare = 0
    two_tones = []
    tone_and_other = []
    for s, state in enumerate(states):
        sweep_faults, sweep_spare = judge(tones, state)
        faults += [f"sweep {s + 1}: {fault}" for fault in sweep_faults]
        spare = max(spare, sweep_spare)
        pairs = zone_edge_pairs(state[4], threshold, tones)
        two_tones += pairs[0]
        tone_and_other += pairs[1]
    return job, faults, spare, describe(states[-1]), two_tones, tone_and_other


# the bench's levels: two tones of 250 with two cancellers, three of 168 with two and three, the crowded orders, and
# one tone of 168 and of 500 with two spare cancellers
def spacing_jobs(rule, seeds):
    jobs = []
    for eighth in range(8):
        offset = eighth / 8
        for count, amplitude, cancellers in ((2, 250.0, 2), (2, 250.0, 3), (3, 168.0, 2), (3, 168.0, 3)):
            tones = [(60 + offset + 4 * t, amplitude) for t in range(count)]
            for seed in seeds:
                jobs.append((f"{count} tones at +{eighth}/8, {cancellers} cancellers", tones, 0.5, 20, 3, seed, rule,
                             cancellers))
        for amplitude in (168.0, 500.0):
            for seed in seeds:
                jobs.append((f"one tone of {amplitude:g} at +{eighth}/8", [(100 + offset, amplitude)], 0.5, 20, 3, seed,
                             rule, CANCELLERS))
    for levels, name in (((172.0, 168.0, 164.0), "crowded"), ((164.0, 168.0, 172.0), "crowded reversed")):
        for cancellers in (2, 3):
            for seed in seeds:
                tones = [(60.5 + 4 * t, level) for t, level in enumerate(levels)]
                jobs.append((f"{name}, {cancellers} cancellers", tones, 0.5, 20, 3, seed, rule, cancellers))
    return jobs


def kept_case(seed, rule):
    """The monitor run of the bench: a strong tone midway between bins 100 and 101 and a weak one at bin 200 at the
    noise level of the threshold, then the weak tone off and the strong one at the bin centre three bins down."""
    rng = np.random.default_rng(2000 + seed)
    first = [(100.5, 200.0, rng.uniform(0, 2 * math.pi)), (200.0, 6.32, rng.uniform(0, 2 * math.pi))]
    samples = p5_samples(first, 18.5, 0, SAMPLES_PER_SWEEP, seed * 100)
    table = sweep_table(samples)
    assigned, peak_bins, freqs, strobes = monitor.peak_search(table, 64, CANCELLERS, [False] * 3, [0] * 3, [0] * 3, rule)
    words = [freqs[k] if strobes[k] else 0 for k in range(CANCELLERS)]
    strong = [k for k in range(CANCELLERS) if assigned[k] and abs(words[k] - round(100.5 * BIN_WORD)) <= 2048]
    weak = [k for k in range(CANCELLERS) if assigned[k] and abs(words[k] - 200 * BIN_WORD) <= BIN_WORD]
    first_state = (tuple(assigned), tuple(peak_bins), tuple(words))
    if len(strong) != 1 or len(weak) != 1:
        return first_state, None, f"strong tone {len(strong)} and weak tone {len(weak)} cancellers after the first sweep"
    k = strong[0]
    second = [(peak_bins[k] - 3.0, 200.0, rng.uniform(0, 2 * math.pi))]
    samples = p5_samples(second, 18.5, SAMPLES_PER_SWEEP, SAMPLES_PER_SWEEP, seed * 100 + 1)
    table = sweep_table(samples)
    assigned, peak_bins, freqs, strobes = monitor.peak_search(table, 1024, CANCELLERS, assigned, peak_bins, words, rule)
    second_state = (tuple(assigned), tuple(peak_bins), tuple(strobes))
    fault = None
    if not assigned[k] or any(strobes) or assigned[weak[0]]:
        fault = f"second sweep: canceller {k} assigned {assigned[k]}, strobes {strobes}, weak tone's canceller {assigned[weak[0]]}"
    return first_state, second_state, fault


def kept_job(job):
    seed, = job
    results = {rule: kept_case(seed, rule) for rule in monitor.SPACING_RULES}
    return seed, results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rule", choices=monitor.SPACING_RULES + ("both",), default="both")
    parser.add_argument("--seeds", default="1-8")
    parser.add_argument("--processes", type=int, default=4)
    args = parser.parse_args()
    low, _, high = args.seeds.partition("-")
    seeds = list(range(int(low), int(high or low) + 1))
    self_check()
    rules = monitor.SPACING_RULES if args.rule == "both" else (args.rule,)
    status = 0
    with Pool(args.processes) as pool:
        for rule in rules:
            results = pool.map(spacing_job, spacing_jobs(rule, seeds))
            groups = {}
            two_tones = []
            tone_and_other = []
            for job, faults, spare, last, pairs_two, pairs_other in results:
                groups.setdefault(job[0], []).append((job[5], faults, spare, last))
                two_tones += pairs_two
                tone_and_other += pairs_other
            print(f"rule {rule}, three sweeps each, seeds {seeds[0]} to {seeds[-1]}")
            for name, runs in groups.items():
                missed = [seed for seed, faults, _, _ in runs if faults]
                spares = sum(1 for _, _, spare, _ in runs if spare)
                print(f"  {name:36s} {len(runs) - len(missed)} of {len(runs)} seeds pass"
                      + (f", misses at seeds {', '.join(map(str, missed))}" if missed else "")
                      + (f", spare cancellers on far peaks at {spares} seeds" if spares else ""))
                for seed, faults, _, last in runs:
                    if faults:
                        print(f"    seed {seed}: {faults[0]} (last sweep {last})")
                if rule == "interpolated" and missed:
                    status = 1
            if rule == "interpolated":
                edge = monitor.APART / BIN_WORD
                if not two_tones:
                    print("  FAIL no pair of tones peaked three bins apart, the rule's edge was not tried")
                    status = 1
                else:
                    print(f"  peaks three bins apart: {len(two_tones)} pairs of two tones, start words {min(two_tones):.3f} to "
                          f"{max(two_tones):.3f} bins apart, {min(two_tones) - edge:.3f} bins beyond the rule's edge of "
                          f"{edge:.2f}")
                    status |= min(two_tones) < edge
                if tone_and_other:
                    print(f"  {len(tone_and_other)} pairs of a tone and a peak on no tone, start words {min(tone_and_other):.3f} "
                          f"to {max(tone_and_other):.3f} bins apart, {edge - max(tone_and_other):.3f} bins inside the edge")
                    status |= max(tone_and_other) >= edge
                else:
                    print("  no peak on no tone lay three bins from a tone's peak bin")
        kept = pool.map(kept_job, [(seed,) for seed in seeds])
    print("monitor run of the bench (strong tone at 100.5 bins, weak tone at bin 200, then kept three bins down)")
    for seed, results in kept:
        same = results["peak_bin"][:2] == results["interpolated"][:2]
        faults = [f"{rule}: {result[2]}" for rule, result in results.items() if result[2]]
        print(f"  seed {seed}: {'equal under both rules' if same else 'DIFFERS between the rules'}"
              + (f", {'; '.join(faults)}" if faults else ", both tones assigned, the strong one kept without a strobe"))
        if not same or faults:
            status = 1
    print("PASS monitor spacing" if status == 0 else "FAIL monitor spacing")
    return status


if __name__ == "__main__":
    sys.exit(main())
