#!/usr/bin/env python3
import argparse
import copy
import math
import subprocess
import sys
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ine_model import (CTRL_RESET, PASSES, TONES, VAR_BG_INIT_RESET, IneModel,  # noqa: E402
                       pack_dec_in, pack_dec_out, pack_eq)

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"
NUM_GROUPS = 16
GROUP_SIZE = -(-TONES // NUM_GROUPS)


# CONSTELLATION
def axis_points(bits):
    """Grid levels of one axis and their signs, unused signs 0."""
    points = []
    for index in range(1 << bits):
        signs = [1 - 2 * ((index >> (bits - 1 - k)) & 1) for k in range(bits)] + [0] * (5 - bits)
        level = signs[0] * (16 - signs[1] * (8 - signs[2] * (4 - signs[3] * (2 - signs[4]))))
        points.append((level, signs))
    levels = np.array([level for level, _ in points], dtype=float)
    signs = np.array([s for _, s in points], dtype=int)
    return levels, signs


AXIS = {bits: axis_points(bits) for bits in range(1, 6)}


def bits_for_snr(snr_db):
    return int(min(5, max(1, (snr_db - 6) // 6)))


def axis_power(bits):
    levels, _ = AXIS[bits]
    return float(np.mean(levels ** 2)) * 32 * 32


def channel_llrs(sample, bits, variance):
    """Max-log LLR of each used bit in nats, positive for bit 0."""
    levels, signs = AXIS[bits]
    distance = (sample - 32 * levels) ** 2
    llrs = [0.0] * 5
    for k in range(bits):
        zero = distance[signs[:, k] > 0].min()
        one = distance[signs[:, k] < 0].min()
        llrs[k] = (one - zero) / (2 * variance)
    return llrs


# SCENARIO
@dataclass
class Scenario:
    seed: int
    symbols: int
    ctrl: int = CTRL_RESET
    var_bg_init: int = VAR_BG_INIT_RESET
    writes: list = field(default_factory=list)
    snr_range: tuple = (14.0, 36.0)
    max_bits: int = 5
    line_noise: float = 300.0  # per-axis noise that a gain of 64 leaves in r
    gain_spread: float = 0.2
    gain_range: tuple = (16, 255)
    group_hit_rate: dict = field(default_factory=dict)  # group -> chance of a burst per symbol
    burst_length: tuple = (4, 48)
    burst_inr: tuple = (10.0, 30.0)
    llr_unit: float = 2.0  # channel LLR codes per nat
    decoder_error: float = 0.003
    extra: object = None  # per-case hook: (scenario, rng, symbol, tones) -> None


class Tones:
    """Per-tone state of one symbol's stimulus."""

    def __init__(self, rng, scenario):
        low, high = scenario.snr_range
        phase = rng.uniform(0, 2 * math.pi)
        ripple = [math.sin(2 * math.pi * n / 310 + phase) for n in range(TONES)]
        centre = (low + high) / 2
        self.snr_db = np.clip(centre + (high - low) / 2 * np.array(ripple) + rng.normal(0, 2, TONES), low, high)
        self.bits = np.array([min(scenario.max_bits, bits_for_snr(s)) for s in self.snr_db])
        self.noise = np.array([axis_power(b) / 10 ** (s / 10) for b, s in zip(self.bits, self.snr_db)])

        # The gain undoes part of the equalizer's noise spread, so r sits near the line noise.
        jitter = 2.0 ** (scenario.gain_spread * rng.normal(0, 1, TONES))
        gain = 64 * np.sqrt(scenario.line_noise / self.noise) * jitter
        self.gain = np.clip(np.rint(gain), *scenario.gain_range).astype(int)

        self.impulse = np.zeros(TONES)
        self.override = {}  # tone -> forced (I, Q)
        self.forced_gain = {}
        self.forced_ap = {}  # tone -> ten a-posteriori LLRs for every pass


def draw_impulses(rng, scenario, tones):
    for group, rate in scenario.group_hit_rate.items():
        if rng.uniform() >= rate:
            continue
        length = int(rng.randint(scenario.burst_length[0], scenario.burst_length[1] + 1))
        start = group * GROUP_SIZE + int(rng.randint(0, GROUP_SIZE))
        inr = rng.uniform(*scenario.burst_inr)
        for n in range(start, min(TONES, start + length)):
            tones.impulse[n] = max(tones.impulse[n], tones.noise[n] * 10 ** (inr / 10))


def symbol_stimulus(rng, scenario, tones):
    """Return the samples and the four passes of decoder input for one symbol."""
    samples = []
    passes = [[] for _ in range(PASSES)]
    confidence = (0.5, 2.0, 5.0, 9.0)  # extrinsic nats added per pass
    weight = (1.0, 0.8, 0.5, 0.3)  # share of the channel LLR kept per pass

    for n in range(TONES):
        bits = int(tones.bits[n])
        levels, signs = AXIS[bits]
        choice = rng.randint(0, len(levels), 2)
        sigma = math.sqrt(tones.noise[n] + tones.impulse[n])
        values = []
        axis_signs = []
        for axis in range(2):
            level = levels[choice[axis]]
            value = 32 * level + rng.normal(0, sigma)
            values.append(int(np.clip(np.rint(value), -2048, 2047)))
            axis_signs.append(list(signs[choice[axis]]))
        if n in tones.override:
            values = list(tones.override[n])
        gain = tones.forced_gain.get(n, int(tones.gain[n]))
        samples.append((values[0], values[1], gain))

        llr = channel_llrs(values[0], bits, tones.noise[n]) + channel_llrs(values[1], bits, tones.noise[n])
        truth = axis_signs[0] + axis_signs[1]
        ch = [int(np.clip(np.rint(scenario.llr_unit * v), -32, 31)) for v in llr]
        hit = tones.impulse[n] > 0
        error = scenario.decoder_error * (10 if hit else 1)
        flips = rng.uniform(size=10) < error
        for k in range(PASSES):
            ap = []
            for b in range(10):
                if truth[b] == 0:
                    ap.append(0)
                    continue
                if n in tones.forced_ap:
                    ap.append(tones.forced_ap[n][b])
                    continue
                sign = -truth[b] if flips[b] else truth[b]
                nats = weight[k] * llr[b] + confidence[k] * sign
                ap.append(int(np.clip(np.rint(8 * nats), -128, 127)))
            passes[k].append((ch, ap))
    return samples, passes


# CASE HOOKS
def floors_hook(scenario, rng, symbol, tones):
    clean = range(0, GROUP_SIZE)
    all_hit = range(GROUP_SIZE, 2 * GROUP_SIZE)
    for n in clean:
        tones.bits[n] = 1
        tones.noise[n] = 0.5
        tones.impulse[n] = 0.0
        tones.gain[n] = 24 if n % 2 else 40
    if symbol >= 2:
        for n in clean[::4]:
            tones.impulse[n] = 100 * 24.0  # about 20 dB over the background residual
    for n in all_hit:
        tones.impulse[n] = tones.noise[n] * 100


def negate_hook(scenario, rng, symbol, tones):
    # high SNR and a large initial background keep p at 0 on most tones
    tones.bits[:] = np.where(tones.bits >= 3, tones.bits, 3)
    tones.noise[:] = [axis_power(int(b)) / 10 ** (s / 10) for b, s in zip(tones.bits, tones.snr_db)]


def far_point(sample):
    """Certain a-posteriori LLRs of the outermost point on the other side of the sample."""
    return [127 if sample < 0 else -128] + [-128] * 4


def mu_hook(scenario, rng, symbol, tones):
    extreme = range(0, 4 * GROUP_SIZE)
    for index, n in enumerate(extreme):
        corner = (-2048 if index % 2 else 2047, 2047 if index % 3 else -2048)
        tones.override[n] = corner
        tones.forced_ap[n] = far_point(corner[0]) + far_point(corner[1])
        if (index + symbol) % 4 == 0:
            tones.forced_gain[n] = 0
        elif (index + symbol) % 4 == 1:
            tones.forced_gain[n] = 255
        tones.bits[n] = 5
    for n in range(4 * GROUP_SIZE, 6 * GROUP_SIZE):
        tones.forced_gain[n] = 0 if (n + symbol) % 2 else 255


# CASES
WORKLOAD_RATES = {1: 0.5, 4: 0.9, 5: 0.9, 7: 0.3, 9: 0.3, 10: 1.0, 12: 0.5, 14: 0.9, 15: 0.3}

CASES = {
    "workload": Scenario(seed=101, symbols=4, group_hit_rate=WORKLOAD_RATES),
    "negate": Scenario(seed=202, symbols=2, ctrl=CTRL_RESET | 0x2, var_bg_init=0x004000,
                       snr_range=(30.0, 40.0), llr_unit=6.0, burst_inr=(30.0, 40.0),
                       group_hit_rate={2: 1.0, 6: 0.5, 11: 1.0}, extra=negate_hook),
    "floors": Scenario(seed=303, symbols=6, var_bg_init=16, snr_range=(38.0, 44.0), max_bits=2,
                       line_noise=1.0, gain_range=(16, 32),
                       writes=[(0x0100, 16), (0x0104, 0x0101), (0x0104 + 8, 0xFFFF)],
                       group_hit_rate={5: 0.5, 13: 0.5}, extra=floors_hook),
    "mu": Scenario(seed=404, symbols=2, ctrl=CTRL_RESET & ~0xF0, var_bg_init=0xFFFFFF,
                   group_hit_rate={10: 1.0, 11: 1.0}, extra=mu_hook),
    "short": Scenario(seed=505, symbols=1, group_hit_rate=WORKLOAD_RATES),
}


def hex_lines(words, digits):
    return "".join(f"{word:0{digits}x}\n" for word in words)


def generate(name, scenario):
    # The legacy generator is used for its frozen stream, so regenerated cases stay identical.
    rng = np.random.RandomState(scenario.seed)
    model = IneModel(NUM_GROUPS)
    model.write(0x0000, scenario.ctrl)
    model.write(0x0010, scenario.var_bg_init)
    model.reset()
    for offset, data in scenario.writes:
        model.write(offset, data)

    config = [scenario.ctrl, scenario.var_bg_init, scenario.symbols, len(scenario.writes)]
    for offset, data in scenario.writes:
        config += [offset, data]

    eq_words, in_words, out_words = [], [], []
    stats = {"p": Counter(), "r_max": 0, "r_min": 1 << 24, "negated_31": 0, "saturated_r": 0,
             "symbols": []}
    tone_plan = Tones(rng, scenario)
    for symbol in range(scenario.symbols):
        tones = copy.deepcopy(tone_plan)
        draw_impulses(rng, scenario, tones)
        if scenario.extra:
            scenario.extra(scenario, rng, symbol, tones)
        samples, passes = symbol_stimulus(rng, scenario, tones)
        outputs = model.run_symbol(samples, passes)

        eq_words += [pack_eq(*sample) for sample in samples]
        for tone_inputs in passes:
            in_words += [pack_dec_in(ch, ap) for ch, ap in tone_inputs]
        out_words += [pack_dec_out(out, p) for out, p in outputs]

        for index, (out, p) in enumerate(outputs):
            stats["p"][p] += 1
            ch = passes[index // TONES][index % TONES][0]
            stats["negated_31"] += sum(1 for c, o in zip(ch, out) if c == -32 and o == 31)
        final = [p for _, p in outputs[-TONES:]]
        residuals = [r for _, r in model.resid]
        stats["r_max"] = max(stats["r_max"], max(residuals))
        stats["r_min"] = min(stats["r_min"], min(residuals))
        stats["saturated_r"] += sum(1 for r in residuals if r == (1 << 24) - 1)
        hit = [n for n in range(TONES) if tones.impulse[n] > 0]
        stats["symbols"].append({
            "hit tones": len(hit),
            "mean p hit": round(float(np.mean([final[n] for n in hit])), 1) if hit else None,
            "mean p clean": round(float(np.mean([final[n] for n in range(TONES) if n not in set(hit)])), 1),
            "group0 hit p": [final[n] for n in range(0, GROUP_SIZE, 4)] if name == "floors" else None,
            "vb at floor": sum(1 for _, vb in model.params if vb == 16),
        })

    files = {
        "config.hex": hex_lines(config, 8),
        "eq.hex": hex_lines(eq_words, 8),
        "dec_in.hex": hex_lines(in_words, 35),
        "dec_out.hex": hex_lines(out_words, 16),
        "groups.hex": hex_lines(model.group_words(), 8),
        "resid.hex": hex_lines(model.resid_words(), 8),
        "params.hex": hex_lines(model.param_words(), 8),
    }
    return files, stats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true",
                        help="regenerate in memory and fail if any committed file differs")
    parser.add_argument("--stats", action="store_true", help="print figures of each case")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()

    status = 0
    for name in args.cases:
        files, stats = generate(name, CASES[name])
        folder = CASES_DIR / name
        if args.check:
            for filename, text in files.items():
                path = folder / filename
                if not path.exists() or path.read_text() != text:
                    print(f"{path.relative_to(ROOT)} differs from the generator")
                    status = 1
        else:
            folder.mkdir(parents=True, exist_ok=True)
            for filename, text in files.items():
                (folder / filename).write_text(text)
            print(f"wrote {folder.relative_to(ROOT)}")
        if args.stats:
            print_stats(name, stats)

    if args.check:
        if subprocess.run([sys.executable, str(ROOT / "model" / "tables.py"), "--check"]).returncode:
            status = 1
        print("cases are up to date" if status == 0 else "cases are out of date")
    return status


def print_stats(name, stats):
    histogram = stats["p"]
    total = sum(histogram.values())
    bands = [(0, 0), (1, 15), (16, 127), (128, 239), (240, 254), (255, 255)]
    shares = ", ".join(f"{lo}-{hi}: {sum(histogram[p] for p in range(lo, hi + 1)) / total:.3f}"
                       for lo, hi in bands)
    print(f"{name}: r in [{stats['r_min']}, {stats['r_max']}], saturated r {stats['saturated_r']}, "
          f"-32 negated to 31: {stats['negated_31']}")
    print(f"  p shares {shares}")
    for symbol, figures in enumerate(stats["symbols"]):
        print(f"  symbol {symbol}: {figures}")


if __name__ == "__main__":
    sys.exit(main())
