#!/usr/bin/env python3
"""Symbol SNR after an RLS training, the block's arithmetic against double precision."""

import argparse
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

# LAMBDA_M, DELTA_EXP, BLOCKS, sigma
TABLE = [
    (6, 4, 1, 2.0),
    (6, 0, 1, 2.0),
    (4, 10, 2, 2.0),
    (5, 10, 3, 0.6),
    (6, 10, 4, 0.05),
    (6, 10, 2, 2.0),
]

GRID_LAMBDA = [4, 5, 6, 8, 10, 12]
GRID_DELTA = [10, 11, 14, 20, 31]
GRID_BLOCKS = [1, 2, 3, 4]
GRID_SIGMA = [0.05, 0.6, 2.0]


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


def double_rls(blocks, desired, taps, lambda_m, delta_exp):
    lam = 1 - 2.0**-lambda_m
    p = [[2.0**-delta_exp if i == j else 0j for j in range(taps)] for i in range(taps)]
    w = [0j] * taps
    for samples in blocks:
        for k, u in regressors(samples, taps):
            pu = [sum(row[j] * u[j] for j in range(taps)) for row in p]
            alpha = lam + sum(u[j].conjugate() * pu[j] for j in range(taps)).real
            gain = [x / alpha for x in pu]
            e = desired[k] - sum(w[i].conjugate() * u[i] for i in range(taps))
            w = [w[i] + gain[i] * e.conjugate() for i in range(taps)]
            p = [[(p[i][j] - gain[i] * pu[j].conjugate()) / lam for j in range(taps)] for i in range(taps)]
    return w


def block_rls(blocks, desired, taps, lambda_m, delta_exp):
    core = eqm.RlsCore(taps, lambda_m, delta_exp)
    pilots = [(int(d.real), int(d.imag)) for d in desired]
    for samples in blocks:
        core.train_block(samples, pilots)
    return core.wr


# SYMBOL SNR

def snr_double(weights, windows):
    error = 0.0
    for x, sent in windows:
        y = sum(w.conjugate() * complex(*v) for w, v in zip(weights, x))
        error += abs(y - sent) ** 2
    return 10 * math.log10(2 * AMPLITUDE**2 * len(windows) / max(error, 1e-30))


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
    taps, lambda_m, delta_exp, blocks, sigma, seed, channel_index, spread, level = job
    rng = random.Random(seed * 7919 + channel_index)
    channel = channel_for(channel_index, spread)
    pilots = [qpsk(rng) for _ in range(64)]
    captured = [pilot_block(rng, taps, channel, level, sigma, pilots) for _ in range(blocks)]
    windows = test_windows(rng, taps, channel, level, sigma)
    desired = [AMPLITUDE * a for a in pilots]
    block, wrong = snr_block(block_rls(captured, desired, taps, lambda_m, delta_exp), windows)
    double = snr_double(double_rls(captured, desired, taps, lambda_m, delta_exp), windows)
    return block, wrong, double


def meets_bar(block, double):
    return block >= double - 1 if double < 50 else block >= 45


# REPORTS

def print_table(pool, args):
    jobs = [(args.taps, m, d, b, s, seed, 0, args.spread, args.level)
            for m, d, b, s in TABLE for seed in args.seeds]
    results = iter(pool.map(trial, jobs, chunksize=1))
    print("| LAMBDA_M | DELTA_EXP | BLOCKS | sigma (LSB) | SNR, block (errors) | SNR, double |")
    print("|---|---|---|---|---|---|")
    for m, d, b, s in TABLE:
        rows = [next(results) for _ in args.seeds]
        block = ", ".join("%.1f (%d)" % (r[0], r[1]) for r in rows)
        double = ", ".join("%.1f" % r[2] for r in rows)
        print("| %d | %d | %d | %.2f | %s dB | %s dB |" % (m, d, b, s, block, double))


def print_grid(pool, args):
    settings = list(itertools.product(GRID_LAMBDA, args.delta or GRID_DELTA, GRID_BLOCKS, GRID_SIGMA))
    jobs = [(args.taps, m, d, b, s, seed, c, args.spread, args.level)
            for m, d, b, s in settings for seed in args.seeds for c in range(args.channels)]
    results = iter(pool.map(trial, jobs, chunksize=1))
    trials = len(args.seeds) * args.channels
    misses = 0
    print("| LAMBDA_M | DELTA_EXP | BLOCKS | sigma (LSB) | double, dB | block, dB | worst margin, dB |")
    print("|---|---|---|---|---|---|---|")
    for m, d, b, s in settings:
        rows = [next(results) for _ in range(trials)]
        margin = min(r[0] - (r[2] - 1 if r[2] < 50 else 45) for r in rows)
        failed = not all(meets_bar(r[0], r[2]) for r in rows)
        misses += failed
        if failed or args.all:
            print("| %d | %d | %d | %.2f | %.1f to %.1f | %.1f to %.1f | %.1f%s |" % (
                m, d, b, s, min(r[2] for r in rows), max(r[2] for r in rows),
                min(r[0] for r in rows), max(r[0] for r in rows), margin, " miss" if failed else ""))
    print("%d of %d settings miss the bar (%d trials each, %d taps)" % (misses, len(settings), trials, args.taps))
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=12)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--grid", action="store_true", help="sweep the legal range against the bar")
    parser.add_argument("--delta", type=int, nargs="+", help="DELTA_EXP values of the sweep")
    parser.add_argument("--channels", type=int, default=3, help="channels of the sweep, the first unvaried")
    parser.add_argument("--spread", type=float, default=0.04, help="deviation of the varied channel taps")
    parser.add_argument("--level", type=float, default=340.0, help="sample level of the main tap")
    parser.add_argument("--all", action="store_true", help="print every setting of the sweep")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    with Pool(min(args.jobs, 4)) as pool:
        if args.grid:
            return 1 if print_grid(pool, args) else 0
        print_table(pool, args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
