#!/usr/bin/env python3
"""Distance of the monitor's start word from a lone tone.

The dwell of monitor_spacing.sweep_table is vectorized over tones and restricted to the bins round the tone,
and the peak search and interpolation are those of spectrum_monitor.py, so the start word is the model's.
"""

import argparse
import math
import pathlib
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import spectrum_monitor as monitor  # noqa: E402
import monitor_spacing as spacing  # noqa: E402

LOW = 34
HIGH = 48
BIN_WORD = 1 << 15
OFFSET = np.array(monitor.OFFSET, dtype=np.int64)


def p5(values):
    code = np.clip(np.where(values >= 0, np.floor(values + 0.5), np.ceil(values - 0.5)), -512, 511).astype(np.int64)
    return np.clip(code * 4, -8192, 8191)


def set_region(first_bin):
    global LOW, HIGH
    LOW = max(0, int(math.floor(first_bin)) - 6)
    HIGH = min(256, LOW + 14)
    LOW = HIGH - 14


def codes_batch(bin_pos, amp, phase, noise_rms, seeds):
    """bin_pos, amp, phase, seeds: arrays of length C. Returns codes (C, HIGH-LOW) for bins LOW..HIGH-1,
    samples as monitor_spacing.p5_samples forms them at stream start 0 (sweep 0, A = 0)."""
    bins = np.arange(LOW, HIGH)
    n = (512 * bins[:, None] + np.arange(512)[None, :]).astype(np.float64)  # (B, 512)
    value = amp[:, None, None] * np.cos(2 * math.pi * bin_pos[:, None, None] / 512 * n[None] + phase[:, None, None])
    if noise_rms > 0:
        noise = np.empty_like(value)
        for c, seed in enumerate(seeds):
            # same draw as p5_samples over the whole sweep, cut to the bins used
            rng = np.random.default_rng(int(seed))
            full = (rng.random((4, spacing.SAMPLES_PER_SWEEP)).sum(axis=0) - 2.0) * math.sqrt(3.0)
            noise[c] = full[512 * LOW:512 * HIGH].reshape(len(bins), 512)
        value = value + noise_rms * noise
    samples = p5(value)
    narrow = np.clip((samples + 16) >> 5, -256, 255)
    weighted = (narrow * spacing.WINDOW[None, None, :] + 128) >> 8
    phase_index = (bins[:, None] * np.arange(512)[None, :]) % 512
    total_i = np.sum(weighted * spacing.COSINE[phase_index][None], axis=2)
    total_q = np.sum(weighted * spacing.SINE[phase_index][None], axis=2)

    def magnitude(t):
        t = np.where(t < 0, -t - 1, t)
        return (t + 128) >> 8

    energy = magnitude(total_i) ** 2 + magnitude(total_q) ** 2
    codes = np.zeros_like(energy)
    flat = energy.ravel()
    out = codes.ravel()
    for i, e in enumerate(flat.tolist()):
        out[i] = monitor.power_code(e)
    return codes


def start_words(codes):
    """Strongest local maximum of the restricted table and the model's start word (threshold 0)."""
    words = np.zeros(len(codes), dtype=np.int64)
    peaks = np.zeros(len(codes), dtype=np.int64)
    for c, row in enumerate(codes.tolist()):
        table = [0] * monitor.BINS
        table[LOW:HIGH] = row
        assigned, peak_bins, freqs, strobes = monitor.peak_search(table, 0, 1, [False], [0], [0])
        words[c] = freqs[0] if strobes[0] else -1
        peaks[c] = peak_bins[0]
    return words, peaks


def run(amp, offsets, phases, noise_db=None, seeds=(None,)):
    """Largest |start word - tone word| in word units over offsets x phases x seeds."""
    grid_b, grid_p, grid_s = np.meshgrid(offsets, phases, np.arange(len(seeds)), indexing="ij")
    grid_b = grid_b.ravel()
    grid_p = grid_p.ravel()
    grid_s = grid_s.ravel()
    noise_rms = 0.0
    if noise_db is not None:
        noise_rms = amp * math.sqrt(512 / 6) * 10 ** (-noise_db / 20)
    worst = (-1, None)
    errors = np.zeros(len(grid_b))
    chunk = 256
    for start in range(0, len(grid_b), chunk):
        sl = slice(start, start + chunk)
        seed_values = [(seeds[s] * 1000003 + start + i) if seeds[s] is not None else 0 for i, s in enumerate(grid_s[sl])]
        codes = codes_batch(grid_b[sl], np.full(len(grid_b[sl]), float(amp)), grid_p[sl], noise_rms, seed_values)
        words, peaks = start_words(codes)
        tone = np.round(grid_b[sl] * BIN_WORD).astype(np.int64)
        err = np.abs(words - tone)
        err[words < 0] = 10 ** 9
        errors[sl] = err
    i = int(np.argmax(errors))
    return errors, (grid_b[i], grid_p[i], grid_s[i], errors[i])


def region_job(job):
    first_bin, amp, step, phase_count, noise_db, seed_count = job
    set_region(first_bin)
    offsets = np.arange(first_bin, first_bin + 1, step)
    phases = 2 * math.pi * np.arange(phase_count) / phase_count
    seeds = [None] if noise_db is None else list(range(1, seed_count + 1))
    _, (b, p, s, e) = run(amp, offsets, phases, noise_db, seeds)
    return amp, first_bin, b, p, e


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--amp", type=float, nargs="+", default=[150.0], help="tone levels in input LSB")
    parser.add_argument("--phases", type=int, default=64)
    parser.add_argument("--step", type=float, default=1 / 512, help="offset step in bins")
    parser.add_argument("--from-bin", type=float, default=40.0)
    parser.add_argument("--to-bin", type=float, default=41.0)
    parser.add_argument("--noise-db", type=float, default=None, help="noise per bin below the tone")
    parser.add_argument("--seeds", type=int, default=1)
    parser.add_argument("--processes", type=int, default=0,
                        help="sweep each bin from --from-bin to --to-bin on its own in this many processes")
    args = parser.parse_args()
    if args.processes:
        jobs = [(float(first), amp, args.step, args.phases, args.noise_db, args.seeds)
                for amp in args.amp for first in range(int(args.from_bin), int(args.to_bin))]
        worst = {}
        with Pool(args.processes) as pool:
            for amp, first, b, p, e in pool.imap_unordered(region_job, jobs):
                print(f"bin {first:g} amp {amp:g}: worst {e:.0f} units ({e / BIN_WORD:.4f} bin) at bin {b:.5f}, "
                      f"phase {p:.4f}", flush=True)
                if e > worst.get(amp, (-1, 0))[0]:
                    worst[amp] = (e, b)
        for amp, (e, b) in sorted(worst.items()):
            print(f"amp {amp:g}: worst {e:.0f} units ({e / BIN_WORD:.4f} bin) at bin {b:.5f}")
        return
    set_region(args.from_bin)
    offsets = np.arange(args.from_bin, args.to_bin, args.step)
    phases = 2 * math.pi * np.arange(args.phases) / args.phases
    seeds = [None] if args.noise_db is None else list(range(1, args.seeds + 1))
    for amp in args.amp:
        errors, (b, p, s, e) = run(amp, offsets, phases, args.noise_db, seeds)
        per_offset = errors.reshape(len(offsets), -1).max(axis=1)
        top = np.argsort(-per_offset)[:5]
        print(f"amp {amp:g} noise {args.noise_db} dB: worst {e:.0f} units ({e / BIN_WORD:.4f} bin) at bin {b:.5f}, "
              f"phase {p:.4f}, seed {seeds[s]}; offsets with the largest: "
              + ", ".join(f"{offsets[t]:.4f}:{per_offset[t]:.0f}" for t in top), flush=True)


if __name__ == "__main__":
    main()
