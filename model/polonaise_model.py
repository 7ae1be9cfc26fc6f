#!/usr/bin/env python3

import argparse
import math

import numpy as np

GROUP_SAMPLES = 4
LEVEL_MIN = -384
LEVEL_MAX = 127
UNITY_GAIN = 1024
MULTIFRAME_GROUPS = 32


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def clamp(value, low, high):
    return max(low, min(high, value))


def log2_linear(value):
    if value <= 0:
        return 0
    msb = value.bit_length() - 1
    mantissa = ((value << (31 - msb)) >> 25) & 63
    return 64 * msb + mantissa


def mean_square(samples, shift, block_exponent):
    coarse = saturate(round_shift(samples, shift), 8)
    columns = coarse.reshape(-1, GROUP_SAMPLES)
    return [int(v) >> block_exponent for v in (columns * columns).sum(axis=0)]


def raw_power(x, block_exponent):
    coarse = saturate(round_shift(x, 4), 6)
    return int((coarse * coarse).sum()) >> block_exponent


def error_power(e, block_exponent):
    return mean_square(e, 6, block_exponent)


def level_to_gain(level):
    octave = level >> 6
    fraction = level & 63
    curvature = fraction * (64 - fraction)
    mantissa = 2048 + 32 * fraction - ((curvature * 11) >> 6)
    if octave > 1:
        return 4095
    if octave == 1:
        return mantissa
    down_shift = 12 if octave < -10 else 1 - octave
    return ((mantissa + (1 << (down_shift - 1))) >> down_shift) & 0xFFF


class Settings:
    """Register fields seen by the core pipeline and the loops."""

    def __init__(self, agc_enable=True, rf_manual=False, agc_config=0x000B0238,
                 agc_target=0x00000100, rf_config=0x04002080, tilt=0):
        self.agc_enable = agc_enable
        self.rf_manual = rf_manual
        self.agc_config = agc_config
        self.agc_target = agc_target
        self.rf_config = rf_config
        self.tilt = tilt

    @property
    def block_exponent(self):
        return clamp(self.agc_config & 0xF, 6, 10)

    @property
    def channel_shift(self):
        return clamp((self.agc_config >> 4) & 0xF, 1, 11) + 1

    @property
    def common_shift(self):
        return clamp((self.agc_config >> 8) & 0xF, 1, 11) + 1

    @property
    def ratio_limit(self):
        return (self.agc_config >> 16) & 0xFF

    @property
    def manual_level(self):
        value = (self.agc_config >> 24) & 0xFF
        return value - 256 if value & 0x80 else value

    @property
    def manual_code(self):
        return self.rf_config & 0xFF

    @property
    def hysteresis(self):
        return (self.rf_config >> 8) & 0xFF

    @property
    def rf_target(self):
        return (self.rf_config >> 16) & 0xFFFF

    @property
    def tilt_value(self):
        value = self.tilt & 0xFFF
        return value - 4096 if value & 0x800 else value


class PowerLoops:
    """Loop state after reset and set-up, and one update per measured block."""

    def __init__(self, settings):
        self.settings = settings
        self.level = 0
        self.ratio = [0, 0, 0, 0]
        self.code = 128
        self.hold = 0
        self.gains = [UNITY_GAIN] * 4
        self.rf_gain_code = 128
        self.pending = None
        # registers are written with the AGC disabled, which loads the manual level
        self.manual_update()
        if settings.rf_manual:
            self.code = settings.manual_code
            self.rf_gain_code = settings.manual_code

    def manual_update(self):
        self.level = self.settings.manual_level
        self.gains = [level_to_gain(self.level + r) for r in self.ratio]

    def update(self, raw, measured):
        s = self.settings
        error_logs = [log2_linear(p) for p in measured]
        error_total_log = log2_linear(sum(measured))
        target_log = log2_linear(s.agc_target & 0xFFFF)
        raw_total_log = log2_linear(raw)
        rf_target_log = log2_linear(s.rf_target)

        reference = sum(error_logs) >> 2
        ratio_error = [reference - v for v in error_logs]
        level_error = target_log + 128 - error_total_log
        rf_error = raw_total_log - rf_target_log + 128

        ratio_step = [round_shift(e, s.channel_shift) for e in ratio_error]
        level_step = round_shift(level_error, s.common_shift)
        rf_move = rf_error > s.hysteresis or rf_error < -s.hysteresis
        rf_step = (3 * rf_error + 16) >> 5
        if rf_step == 0:
            rf_step = -1 if rf_error < 0 else 1

        self.level = clamp(self.level + level_step, LEVEL_MIN, LEVEL_MAX)
        limit = s.ratio_limit
        self.ratio = [clamp(r + d, -limit, limit) for r, d in zip(self.ratio, ratio_step)]
        code = self.code
        if s.rf_manual:
            code = s.manual_code
            self.hold = 0
        elif self.hold:
            self.hold -= 1
        elif rf_move:
            code = clamp(self.code - rf_step, 0, 255)
            if code != self.code:
                self.hold = 2
        gains = [level_to_gain(self.level + r) for r in self.ratio]
        self.pending = (gains, code)

    def apply(self):
        if self.pending is None:
            return
        self.gains, code = self.pending
        if not self.settings.rf_manual:
            self.code = code
            self.rf_gain_code = code
        self.pending = None

    def resync(self):
        self.pending = None


class CorePipeline:
    """Datapath from the released pair stream to the output samples.

    regenerate, when given, is called with the P5 samples of a block and the
    first flag and returns the sum of the regenerated tones for them.
    """

    def __init__(self, settings, regenerate=None):
        self.settings = settings
        self.loops = PowerLoops(settings)
        self.regenerate = regenerate
        self.previous = 0
        self.block_log = []
        self.channel_power = [0, 0, 0, 0]

    def datapath(self, samples, first):
        gains = np.array(self.loops.gains, dtype=np.int64)
        x = samples.astype(np.int64)
        channel = np.arange(x.size) % GROUP_SAMPLES
        g = saturate(round_shift(x * gains[channel], 8), 14)
        if first:
            self.previous = 0
        previous = np.concatenate(([self.previous], g[:-1]))
        self.previous = int(g[-1])
        y = saturate(g + round_shift(self.settings.tilt_value * previous, 11), 14)
        regen = np.zeros_like(y)
        if self.regenerate is not None:
            regen = np.asarray(self.regenerate(y, first), dtype=np.int64)
        e = saturate(y - regen, 14)
        out = saturate(round_shift(e, 2), 12)
        return e, out

    def run_segment(self, samples):
        """Process one alignment: samples start with the first group."""
        s = self.settings
        self.loops.resync()
        block_samples = GROUP_SAMPLES << s.block_exponent
        outputs = []
        for start in range(0, samples.size, block_samples):
            block = samples[start:start + block_samples]
            e, out = self.datapath(block, start == 0)
            outputs.append(out)
            if block.size < block_samples:
                break
            raw = raw_power(block.astype(np.int64), s.block_exponent)
            measured = error_power(e, s.block_exponent)
            self.channel_power = measured
            self.block_log.append({
                "gains": list(self.loops.gains),
                "rf_gain_code": self.loops.rf_gain_code,
                "raw_power": raw,
                "error_power": measured,
            })
            self.loops.apply()
            if s.agc_enable:
                self.loops.update(raw, measured)
        return np.concatenate(outputs)


def tuner_gain_db(code):
    return 0.5 * (code - 128)


def settling_run(step_db=10.0, start_dbfs=-18.0, mismatch_db=(0.4, -0.3, 0.2, -0.3),
                 tone=None, run_us=400.0, step_us=100.0, tuner_us=0.5, seed=1,
                 frozen=False, settings=None):
    """Closed-loop run with a tuner model in the loop, block by block.

    The tuner follows rf_gain_code with a first-order response of time
    constant tuner_us. The input is white Gaussian noise at start_dbfs
    (rms against a full-scale sine on the 10-bit converter), stepping by
    step_db at step_us. tone is (frequency in MHz, power relative to the
    noise in dB) or None. frozen repeats one noise block, so that the loops
    see no measurement noise and any limit cycle shows.
    """
    settings = settings or Settings()
    core = CorePipeline(settings)
    rng = np.random.default_rng(seed)
    block_groups = 1 << settings.block_exponent
    block_samples = GROUP_SAMPLES * block_groups
    group_us = 0.02
    blocks = int(run_us / (block_groups * group_us))
    channel_gain = 10 ** (np.array(mismatch_db) / 20)
    tuner_db = tuner_gain_db(core.loops.rf_gain_code)
    decay = math.exp(-group_us / tuner_us)
    full_scale_rms = 511 / math.sqrt(2)
    history = []
    phase = 0.0
    frozen_noise = rng.standard_normal(block_samples)
    for n in range(blocks):
        t0 = n * block_groups * group_us
        times = t0 + np.arange(block_groups) * group_us
        input_db = start_dbfs + np.where(times >= step_us, step_db, 0.0)
        target_db = tuner_gain_db(core.loops.rf_gain_code)
        tuner = np.empty(block_groups)
        for k in range(block_groups):
            tuner_db = target_db + (tuner_db - target_db) * decay
            tuner[k] = tuner_db
        amplitude = full_scale_rms * 10 ** ((input_db + tuner - tuner_gain_db(128)) / 20)
        signal = frozen_noise.copy() if frozen else rng.standard_normal(block_samples)
        if tone is not None:
            frequency_mhz, tone_db = tone
            index = np.arange(block_samples)
            signal = signal + math.sqrt(2 * 10 ** (tone_db / 10)) * np.cos(
                2 * math.pi * frequency_mhz / 200.0 * index + phase)
            phase += 2 * math.pi * frequency_mhz / 200.0 * block_samples
        signal = signal * np.repeat(amplitude, GROUP_SAMPLES)
        signal = signal * np.tile(channel_gain, block_groups)
        samples = np.clip(np.round(signal), -512, 511).astype(np.int64)
        if n == 0:
            core.loops.resync()
            core.previous = 0
        e, _ = core.datapath(samples, n == 0)
        raw = raw_power(samples, settings.block_exponent)
        measured = error_power(e, settings.block_exponent)
        history.append({
            "time_us": t0 + block_groups * group_us,
            "input_db": float(input_db[-1]),
            "tuner_db": float(tuner[-1]),
            "rf_gain_code": core.loops.rf_gain_code,
            "level": core.loops.level,
            "ratio": list(core.loops.ratio),
            "gains": list(core.loops.gains),
            "error_power": measured,
        })
        core.loops.apply()
        if settings.agc_enable:
            core.loops.update(raw, measured)
    return settings, history


def settling_figures(settings, history, step_us, mismatch_db=(0.4, -0.3, 0.2, -0.3),
                     window_db=0.5):
    """Settling of the total gain after the step, and the state at the end.

    The total gain is the tuner gain plus the mean channel gain in dB. It is
    settled from the first block after which it stays within window_db of
    its final value (mean of the last ten blocks).
    """
    target = settings.agc_target
    output_db = [10 * math.log10(max(sum(h["error_power"]) / 4, 1) / target) for h in history]
    gain_db = [h["tuner_db"] + 20 * math.log10(np.mean(h["gains"]) / UNITY_GAIN) for h in history]
    final_gain = float(np.mean(gain_db[-10:]))
    after = [i for i, h in enumerate(history) if h["time_us"] - step_us > 1e-9]
    gain_settled = None
    for i in after:
        if all(abs(g - final_gain) <= window_db for g in gain_db[i:]):
            gain_settled = history[i]["time_us"] - step_us
            break
    tail = history[-20:]
    code_changes = sum(1 for a, b in zip(tail, tail[1:]) if a["rf_gain_code"] != b["rf_gain_code"])
    level_values = sorted({h["level"] for h in tail})
    matched = [m + 20 * math.log10(g) for m, g in zip(mismatch_db, history[-1]["gains"])]
    settled_power = output_db[after[0] + 30:] if len(output_db) > after[0] + 30 else output_db[-5:]
    return {
        "gain_settled_us": gain_settled,
        "peak_output_error_db": max(abs(p) for p in output_db[after[0]:]),
        "output_error_mean_db": float(np.mean(settled_power)),
        "output_error_max_db": float(max(abs(p) for p in settled_power)),
        "code_changes_last_20_blocks": code_changes,
        "level_values_last_20_blocks": level_values,
        "final_code": history[-1]["rf_gain_code"],
        "final_ratio": history[-1]["ratio"],
        "residual_mismatch_db": max(matched) - min(matched),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--step-db", type=float, default=10.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tuner-us", type=float, default=0.5)
    parser.add_argument("--tone-mhz", type=float)
    parser.add_argument("--tone-db", type=float, default=10.0)
    parser.add_argument("--frozen", action="store_true")
    parser.add_argument("--trace", action="store_true")
    args = parser.parse_args()
    tone = (args.tone_mhz, args.tone_db) if args.tone_mhz is not None else None
    settings, history = settling_run(step_db=args.step_db, seed=args.seed,
                                     tuner_us=args.tuner_us, tone=tone, frozen=args.frozen)
    if args.trace:
        for h in history:
            print(f'{h["time_us"]:7.2f} in {h["input_db"]:6.1f} code {h["rf_gain_code"]:3d} '
                  f'level {h["level"]:4d} ratio {h["ratio"]} '
                  f'out {10 * math.log10(max(sum(h["error_power"]) / 4, 1) / settings.agc_target):6.2f} dB')
    for key, value in settling_figures(settings, history, 100.0).items():
        print(f"{key} {value}")


if __name__ == "__main__":
    main()
