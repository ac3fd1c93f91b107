#!/usr/bin/env python3
"""Symbol SNR after an RLS training, the block's arithmetic against double precision."""

import argparse
import cmath
import itertools
import math
import random
import sys
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import stowage_eq_model as eqm  # noqa: E402

CHANNEL = [0.04 - 0.025j, 0.125 + 0.12j, 1, 0.2 - 0.075j, -0.05 + 0.05j, 0.04 + 0.015j]
AMPLITUDE = 1024
TEST_SYMBOLS = 300

WEIGHT_LIMIT = 3.9          # equalizer weight parts saturate at 4
PEAK_BOUNDS = [4, 16, 64]   # 64 is the range of the engine's weights
USABLE = 15                 # dB

# LAMBDA_M, DELTA_EXP, BLOCKS, sigma
TABLE = [
    (6, 4, 1, 2.0),
    (6, 0, 1, 2.0),
    (4, 10, 2, 2.0),
    (5, 10, 3, 0.6),
    (6, 14, 4, 0.05),
    (6, 14, 2, 2.0),
    (4, 10, 4, 0.6),
]

GRID_LAMBDA = [4, 5, 6, 7, 8, 9, 10, 11, 12]
GRID_DELTA = [0, 20, 31]    # 0 acts as d_min
GRID_BLOCKS = [1, 2, 3, 4]
GRID_SIGMA = [0.05, 0.6, 2.0]


def delta_low(lambda_m, blocks):
    m = min(max(lambda_m, 4), 12)
    growth = 64 * blocks * -math.log2(1 - 2.0**-m)
    return max(10, math.ceil(growth) + min(m, 8) + 2)


# SIGNAL

def channel_for(index, spread):
    if index == 0:
        return CHANNEL
    rng = random.Random(1000 + index)
    return [h if t == 2 else h + complex(rng.gauss(0, spread), rng.gauss(0, spread))
            for t, h in enumerate(CHANNEL)]


def qpsk(rng):
    return complex(rng.choice((-1, 1)), rng.choice((-1, 1)))


def received(symbols, channel, level, sigma, rng):
    # symbols[n] is sent in pair n - 8, and s[j] is sample j - 16
    samples = []
    for j in range(2 * len(symbols)):
        acc = 0j
        for t, h in enumerate(channel):
            n = j - t
            if n >= 0 and n % 2 == 0:
                acc += h * symbols[n // 2]
        acc = acc * level + complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
        samples.append((min(max(round(acc.real), -512), 511), min(max(round(acc.imag), -512), 511)))
    return samples


def pilot_block(rng, taps, channel, level, sigma, pilots):
    history = eqm.history_for(taps)
    symbols = [qpsk(rng) for _ in range(8)] + pilots + [qpsk(rng) for _ in range(eqm.decision_delay(taps) + 8)]
    samples = received(symbols, channel, level, sigma, rng)
    return samples[16 - history:16 - history + 2 * 64 + taps - 2]


def test_windows(rng, taps, channel, level, sigma):
    delay = eqm.decision_delay(taps)
    symbols = [qpsk(rng) for _ in range(TEST_SYMBOLS + 16 + delay)]
    samples = received(symbols, channel, level, sigma, rng)
    windows = []
    for k in range(TEST_SYMBOLS):
        base = 16 + 2 * (k + delay) + 1
        windows.append(([samples[base - j] for j in range(taps)], symbols[k + 8] * AMPLITUDE))
    return windows


# TRAININGS

def regressors(samples, taps):
    history = eqm.history_for(taps)
    delay = eqm.decision_delay(taps)
    for p in range(64):
        base = history + 2 * (p + delay) + 1
        yield p, [complex(*samples[base - j]) for j in range(taps)]


def double_rls(blocks, desired, taps, lambda_m, delta_exp, floor=True):
    lam = 1 - 2.0**-min(max(lambda_m, 4), 12)
    d = max(delta_exp, delta_low(lambda_m, len(blocks))) if floor else delta_exp
    p = [[2.0**-d if i == j else 0j for j in range(taps)] for i in range(taps)]
    w = [0j] * taps
    largest = 0.0
    for samples in blocks:
        for k, u in regressors(samples, taps):
            pu = [sum(row[j] * u[j] for j in range(taps)) for row in p]
            alpha = lam + sum(u[j].conjugate() * pu[j] for j in range(taps)).real
            gain = [x / alpha for x in pu]
            e = desired[k] - sum(w[i].conjugate() * u[i] for i in range(taps))
            w = [w[i] + gain[i] * e.conjugate() for i in range(taps)]
            p = [[(p[i][j] - gain[i] * pu[j].conjugate()) / lam for j in range(taps)] for i in range(taps)]
            largest = max([largest] + [max(abs(x.real), abs(x.imag)) for x in w])
    return w, largest


def largest_part(weights):
    return max(max(abs(w.real), abs(w.imag)) for w in weights)


def block_rls(blocks, desired, taps, lambda_m, delta_exp):
    core = eqm.RlsCore(taps, lambda_m, delta_exp, len(blocks))
    pilots = [(int(d.real), int(d.imag)) for d in desired]
    largest = 0
    update = core.update

    def tracked(u, next_u, next_d):
        nonlocal largest
        update(u, next_u, next_d)
        largest = max([largest] + [max(abs(re), abs(im)) for re, im in core.wr])

    core.update = tracked
    for samples in blocks:
        core.train_block(samples, pilots)
    return core.copied_weights(), largest * 2.0**-21


# SYMBOL SNR

def in_format(w):
    return (min(max(round(w.real * 2**21), -2**23), 2**23 - 1),
            min(max(round(w.imag * 2**21), -2**23), 2**23 - 1))


def snr_block(weights, windows):
    equalizer = eqm.Equalizer(len(weights))
    equalizer.rounded = [eqm.rounded_weight(w) for w in weights]
    error = 0.0
    wrong = 0
    for x, sent in windows:
        y = complex(*equalizer.filter(x))
        error += abs(y - sent) ** 2
        if (y.real > 0) != (sent.real > 0) or (y.imag > 0) != (sent.imag > 0):
            wrong += 1
    return 10 * math.log10(2 * AMPLITUDE**2 * len(windows) / max(error, 1e-30)), wrong


def trial(job):
    taps, lambda_m, delta_exp, blocks, sigma, seed, channel_index, spread, level, step, angle = job
    rng = random.Random(seed * 7919 + channel_index)
    channel = channel_for(channel_index, spread)
    rotation = cmath.exp(1j * math.radians(angle))
    stepped = [h * rotation for h in channel]
    pilots = [qpsk(rng) for _ in range(64)]
    captured = [pilot_block(rng, taps, stepped if step and b >= step else channel, level, sigma, pilots)
                for b in range(blocks)]
    windows = test_windows(rng, taps, stepped if step and blocks > step else channel, level, sigma)
    desired = [AMPLITUDE * a for a in pilots]
    copied, block_largest = block_rls(captured, desired, taps, lambda_m, delta_exp)
    block, wrong = snr_block(copied, windows)
    weights, largest = double_rls(captured, desired, taps, lambda_m, delta_exp)
    double, _ = snr_block([in_format(w) for w in weights], windows)
    return block, wrong, double, largest, largest_part(weights), block_largest


def meets_bar(block, double):
    return block >= double - 1 if double < 50 else block >= 45


# REPORTS

def print_table(pool, args):
    jobs = [(args.taps, m, d, b, s, seed, 0, args.spread, args.level, args.step, args.angle)
            for m, d, b, s in TABLE for seed in args.seeds]
    results = iter(pool.map(trial, jobs, chunksize=1))
    print("| LAMBDA_M | DELTA_EXP | BLOCKS | sigma (LSB) | SNR, block (errors) | SNR, double | largest weight part |")
    print("|---|---|---|---|---|---|---|")
    for m, d, b, s in TABLE:
        rows = [next(results) for _ in args.seeds]
        block = ", ".join("%.1f (%d)" % (r[0], r[1]) for r in rows)
        double = ", ".join("%.1f" % r[2] for r in rows)
        largest = ", ".join("%.2f" % r[3] for r in rows)
        print("| %d | %d | %d | %.2f | %s dB | %s dB | %s |" % (m, d, b, s, block, double, largest))


def print_grid(pool, args):
    settings = list(itertools.product(GRID_LAMBDA, args.delta or GRID_DELTA, GRID_BLOCKS, GRID_SIGMA))
    jobs = [(args.taps, m, d, b, s, seed, c, args.spread, level, args.step, args.angle)
            for m, d, b, s in settings for seed in args.seeds for c in range(args.channels)
            for level in args.levels]
    results = iter(pool.map(trial, jobs, chunksize=1))
    trials = len(args.seeds) * args.channels * len(args.levels)
    misses = 0
    outside = 0
    usable = 0
    below = 0
    peaks = []
    block_peak = 0.0
    print("| LAMBDA_M | DELTA_EXP | BLOCKS | sigma (LSB) | double, dB | block, dB | worst margin, dB | outside |")
    print("|---|---|---|---|---|---|---|---|")
    for m, d, b, s in settings:
        rows = [next(results) for _ in range(trials)]
        judged = [r for r in rows if r[4] < WEIGHT_LIMIT]
        peaks += [r[3] for r in judged]
        block_peak = max([block_peak] + [r[5] for r in judged])
        outside += len(rows) - len(judged)
        usable += sum(1 for r in rows if r[4] >= WEIGHT_LIMIT and r[2] >= USABLE)
        below += sum(1 for r in rows if r[4] >= WEIGHT_LIMIT and r[2] >= USABLE and not meets_bar(r[0], r[2]))
        failed = not all(meets_bar(r[0], r[2]) for r in judged)
        misses += failed
        if (failed or args.all) and judged:
            margin = min(r[0] - (r[2] - 1 if r[2] < 50 else 45) for r in judged)
            print("| %d | %d | %d | %.2f | %.1f to %.1f | %.1f to %.1f | %.1f%s | %d |" % (
                m, d, b, s, min(r[2] for r in judged), max(r[2] for r in judged),
                min(r[0] for r in judged), max(r[0] for r in judged), margin,
                " miss" if failed else "", len(rows) - len(judged)))
    print("%d of %d settings miss the bar (%d trials each, %d taps)" % (misses, len(settings), trials, args.taps))
    print("%d of %d trials judged, their double-precision weights peaking at parts of %.2f"
          % (len(peaks), trials * len(settings), max(peaks, default=0.0)))
    print("of those, %s, and the block's own weights peak at parts of %.2f"
          % (", ".join("%d peak above %d" % (sum(1 for p in peaks if p > bound), bound) for bound in PEAK_BOUNDS),
             block_peak))
    print("%d of %d trials not judged: final double-precision weights reach %.1f"
          % (outside, trials * len(settings), WEIGHT_LIMIT))
    print("of those, %d give %d dB or more with the reference's rounded weights, and the block misses the bar in %d"
          % (usable, USABLE, below))
    return misses


def print_thresholds(pool, args):
    # The block's own floor is lifted, so that DELTA_EXP acts as written.
    settings = [(m, d, b) for m in GRID_LAMBDA for b in GRID_BLOCKS for d in range(7, 32)]
    jobs = [(args.taps, m, d, b, s, seed, c, args.spread, level, 0, 0)
            for m, d, b in settings for s in GRID_SIGMA for seed in args.seeds
            for c in range(args.channels) for level in args.levels]
    results = iter(pool.map(threshold_trial, jobs, chunksize=4))
    trials = len(GRID_SIGMA) * len(args.seeds) * args.channels * len(args.levels)
    passed = {}
    for m, d, b in settings:
        rows = [next(results) for _ in range(trials)]
        passed[(m, d, b)] = all(meets_bar(r[0], r[2]) for r in rows if r[4] < WEIGHT_LIMIT)
    print("| LAMBDA_M | BLOCKS | growth g, bits | smallest DELTA_EXP from which all pass | d - g | d_min |")
    print("|---|---|---|---|---|---|")
    for m in GRID_LAMBDA:
        for b in GRID_BLOCKS:
            low = 7
            for d in range(7, 32):
                if not passed[(m, d, b)]:
                    low = d + 1
            growth = 64 * b * -math.log2(1 - 2.0**-m)
            shown = "none up to 31" if low > 31 else ("%d or below" % low if low == 7 else "%d" % low)
            print("| %d | %d | %.1f | %s | %.1f | %d |" % (m, b, growth, shown, low - growth, delta_low(m, b)))


def threshold_trial(job):
    eqm.delta_min = lambda lambda_m, blocks: 0
    return trial_as_written(job)


def trial_as_written(job):
    taps, lambda_m, delta_exp, blocks, sigma, seed, channel_index, spread, level, step, angle = job
    rng = random.Random(seed * 7919 + channel_index)
    channel = channel_for(channel_index, spread)
    pilots = [qpsk(rng) for _ in range(64)]
    captured = [pilot_block(rng, taps, channel, level, sigma, pilots) for _ in range(blocks)]
    windows = test_windows(rng, taps, channel, level, sigma)
    desired = [AMPLITUDE * a for a in pilots]
    block, wrong = snr_block(block_rls(captured, desired, taps, lambda_m, delta_exp)[0], windows)
    weights, largest = double_rls(captured, desired, taps, lambda_m, delta_exp, floor=False)
    double, _ = snr_block([in_format(w) for w in weights], windows)
    return block, wrong, double, largest, largest_part(weights)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=12)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--grid", action="store_true", help="sweep the legal range against the bar")
    parser.add_argument("--thresholds", action="store_true", help="smallest DELTA_EXP that holds, floor lifted")
    parser.add_argument("--delta", type=int, nargs="+", help="DELTA_EXP values of the sweep")
    parser.add_argument("--channels", type=int, default=3, help="channels of the sweep, the first unvaried")
    parser.add_argument("--spread", type=float, default=0.04, help="deviation of the varied channel taps")
    parser.add_argument("--level", type=float, default=340.0, help="sample level of the main tap")
    parser.add_argument("--levels", type=float, nargs="+", default=[338.0], help="main tap levels of the sweep")
    parser.add_argument("--step", type=int, default=0, help="first block after a carrier step, 0 for none")
    parser.add_argument("--angle", type=float, default=45.0, help="carrier step, degrees")
    parser.add_argument("--all", action="store_true", help="print every setting of the sweep")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    with Pool(args.jobs) as pool:
        if args.grid:
            return 1 if print_grid(pool, args) else 0
        if args.thresholds:
            print_thresholds(pool, args)
            return 0
        print_table(pool, args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
