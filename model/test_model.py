import cmath
import math
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cases  # noqa: E402
import stowage_eq_model as eqm  # noqa: E402
from stowage_eq_model import rnd, sat  # noqa: E402


# WEIGHT ROUNDING

def test_saturated_weight_keeps_its_sign():
    assert eqm.rounded_weight((2**23 - 1, -2**23)) == (8191, -8192)
    assert eqm.rounded_weight((2**23 - 512, 2**23 - 513)) == (8191, 8191)
    assert eqm.rounded_weight((-2**23 + 511, 1535)) == (-8192, 1)


def test_rounding_is_half_up():
    assert rnd(3, 1) == 2
    assert rnd(-3, 1) == -1
    assert rnd(-5, 2) == -1
    assert eqm.sh(3, -2) == 12
    assert sat(5000, 12) == 2047
    assert sat(-5000, 12) == -2048


# LAMBDA SERIES

@pytest.mark.parametrize("m", [4, 12])
def test_lambda_series_matches_division(m):
    rng = random.Random(m)
    worst = 0.0
    values = [2**25 + 2**23 - 1, -(2**25 + 2**23), 1, -1, 0]
    values += [rng.randint(-(2**25 + 2**23), 2**25 + 2**23) for _ in range(20000)]
    for x in values:
        z0 = x << 8
        z1 = z0 + (z0 >> m)
        z2 = z1 + (z1 >> 2 * m)
        z3 = z2 + (z2 >> 4 * m)
        exact = z0 * 2**m / (2**m - 1)
        worst = max(worst, abs(z3 - exact))
    assert worst <= 2**8 / 32


# ENGINE TIMING

def test_pass_length():
    assert [eqm.pass_cycles(t) for t in (12, 24, 25, 26)] == [48, 192, 209, 226]
    for taps in range(12, 27):
        assert eqm.pass_cycles(taps) == math.ceil(taps * taps / 3)
        assert eqm.update_interval(taps) <= taps * taps / 3 + 28
    assert [eqm.update_interval(t) for t in (12, 24, 26)] == [74, 218, 252]
    assert eqm.StowageEq().taps == 12


# HANDOVER COPY

@pytest.mark.parametrize("taps", [12, 26])
def test_copy_schedule(taps):
    lanes = eqm.lanes_for(taps)
    schedule = eqm.copy_schedule(taps)
    assert len(schedule) == 6
    written = [tap for group in schedule for tap in group]
    assert sorted(written) == list(range(taps))
    for group, taps_written in enumerate(schedule):
        assert len(taps_written) <= lanes
        lanes_used = [tap // 6 for tap in taps_written]
        assert len(set(lanes_used)) == len(lanes_used)
        assert all(tap % 6 == group for tap in taps_written)

    # reads and writes walk the groups in step, so a symbol sees all or none
    for read_start in range(-8, 9):
        seen = [read_start + group > group for group in range(6)]
        assert all(seen) or not any(seen)


def random_weights(rng, taps, size=2**21):
    return [(rng.randint(-size, size), rng.randint(-size, size)) for _ in range(taps)]


def reference_output(weights, window):
    acc_re = 0
    acc_im = 0
    for w, (xr, xi) in zip(weights, window):
        vr, vi = eqm.rounded_weight(w)
        acc_re += vr * xr + vi * xi
        acc_im += vr * xi - vi * xr
    return (sat(rnd(acc_re, 11), 12), sat(rnd(acc_im, 11), 12))


@pytest.mark.parametrize("taps", [12, 26])
def test_copy_seen_whole(taps):
    rng = random.Random(taps)
    eq = eqm.Equalizer(taps)
    old = random_weights(rng, taps)
    new = random_weights(rng, taps)
    eq.copy(0, old)
    eq.commit(100)
    eq.copy(200, new)
    window = [(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(taps)]
    for edge, expected in ((203, old), (206, old), (214, old), (215, new), (218, new)):
        eq.commit(edge)
        assert eq.filter(window) == reference_output(expected, window)


def test_update_delay_follows_spacing():
    eq = eqm.Equalizer(24)
    window = [(100, 0)] * 24
    edges = [0, 6, 12, 18, 23, 29]
    seen = []
    for index, edge in enumerate(edges):
        eq.commit(edge)
        seen.append(eq.weights[0][0])
        eq.lms(edge, window, (0, 0), (1 << index, 0), 0)
    # regular spacing gives a delay of three symbols, a 5-cycle gap gives two
    assert seen == [0, 0, 0, 100, 100 + 200, 100 + 200 + 400]


# SLICER

def test_slicer_outer_levels():
    outer = [1024, 1536, 1280, 1792, 1408, 1920, 1472, 1984, 1504]
    for order, level in enumerate(outer):
        d = eqm.slicer((-2048, -2048 if eqm.SLICER[order][2] == 0 else 0), order)
        assert d[0] == -level
        d = eqm.slicer((2047, 0), order)
        assert d[0] == level
    assert eqm.slicer((700, -5), 15) == eqm.slicer((700, -5), 8)


def test_slicer_cross_corners():
    assert eqm.slicer((1500, 1400), 2) == (1280, 768)
    assert eqm.slicer((1400, 1500), 2) == (768, 1280)
    assert eqm.slicer((-1500, 1500), 2) == (-1280, 768)
    assert eqm.slicer((-2048, -1300), 2) == (-1280, -768)
    assert eqm.slicer((1504, 1504), 8) == (1504, 992)
    assert eqm.slicer((-1000, 2047), 8) == (-992, 1504)
    assert eqm.slicer((1900, 1900), 6) == (1472, 960)
    assert eqm.slicer((1000, 1100), 4) == (896, 1152)
    assert eqm.slicer((1300, -1200), 4) == (1408, -896)
    assert eqm.slicer((0, -1), 0) == (1024, -1024)


def test_cross_constellation_sizes():
    for order, (levels, k, s) in enumerate(eqm.SLICER):
        points = set()
        for ai in range(-levels + 1, levels, 2):
            for aq in range(-levels + 1, levels, 2):
                points.add(eqm.slicer((ai << k, aq << k), order))
        assert len(points) == [4, 16, 32, 64, 128, 256, 512, 1024, 2048][order]


# RECIPROCAL

def test_seed_table():
    assert eqm.SEED[0] == 130056
    assert eqm.SEED[63] == 65793
    for k, seed in enumerate(eqm.SEED):
        assert seed == math.floor(2**24 / (129 + 2 * k) + 0.5)


def test_newton_reciprocal():
    worst = 0
    for am in range(2**15, 2**16, 7):
        x = eqm.SEED[(am >> 9) & 63]
        x = (x * (2**33 - am * x) + 2**31) >> 32
        x = (x * (2**33 - am * x) + 2**31) >> 32
        rm = min(x >> 1, 2**16 - 1)
        worst = max(worst, abs(rm - 2**31 / am))
    assert worst < 2


# LMS ROUNDING

def lms_bias(rounding):
    rng = random.Random(7)
    taps = 4
    true = [(rng.randint(-2**20, 2**20), rng.randint(-2**20, 2**20)) for _ in range(taps)]
    weights = [(0, 0)] * taps
    mu = 6
    errors = []
    for n in range(30000):
        window = [(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(taps)]
        acc_re = sum(w[0] * x[0] + w[1] * x[1] for w, x in zip(true, window))
        acc_im = sum(w[0] * x[1] - w[1] * x[0] for w, x in zip(true, window))
        d = (rnd(acc_re, 11 + 10), rnd(acc_im, 11 + 10))
        y = reference_output(weights, window)
        er, ei = d[0] - y[0], d[1] - y[1]
        new = []
        for w, (xr, xi) in zip(weights, window):
            pr = er * xr + ei * xi
            pi = er * xi - ei * xr
            step = (rnd(pr, mu), rnd(pi, mu)) if rounding else (pr >> mu, pi >> mu)
            new.append((sat(w[0] + step[0], 24), sat(w[1] + step[1], 24)))
        weights = new
        if n >= 15000:
            errors.extend((w[0] - t[0]) / 1024 + (w[1] - t[1]) / 1024 for w, t in zip(weights, true))
    return sum(errors) / len(errors)


def test_lms_rounding_has_no_drift():
    rounded = lms_bias(True)
    floored = lms_bias(False)
    assert abs(rounded) < 0.15
    assert abs(floored) > 3 * abs(rounded)


# RLS AGAINST FLOATING POINT

def channel_block(rng, taps, blocks):
    paths = [(0, 1.0), (1, 0.4 * cmath.exp(0.9j)), (3, 0.2 * cmath.exp(-2.0j))]
    pulse = {d + 2 + delay: 0 for d in range(-6, 7) for delay, _ in paths}
    for d in range(-6, 7):
        t = d / 2
        value = 1.0 if d == 0 else math.sin(math.pi * t) / (math.pi * t) * math.cos(0.3 * math.pi * t) / (
            1 - (0.6 * t) ** 2)
        for delay, gain in paths:
            pulse[d + 2 + delay] += value * gain
    history = eqm.history_for(taps)
    delay = eqm.decision_delay(taps)
    span = 2 * 64 + taps - 2
    result = []
    for _ in range(blocks):
        symbols = [complex(rng.choice((-1024, 1024)), rng.choice((-1024, 1024))) for _ in range(110)]
        samples = []
        for j in range(-history, span - history):
            i = j + 2 * 8
            acc = 0j
            for n, a in enumerate(symbols):
                g = pulse.get(i - 2 * n)
                if g:
                    acc += a * g
            acc = acc * 0.15 + complex(rng.gauss(0, 2), rng.gauss(0, 2))
            samples.append((int(round(acc.real)), int(round(acc.imag))))
        pilots = symbols[8 - delay:8 - delay + 64]
        desired = [(int(a.real), int(a.imag)) for a in pilots]
        result.append((samples, desired))
    return result


def float_rls(taps, blocks, lambda_m, delta_exp, peaks=None):
    lam = 1 - 2.0**-lambda_m
    p = [[(2.0**-delta_exp if i == j else 0j) for j in range(taps)] for i in range(taps)]
    w = [0j] * taps
    history = eqm.history_for(taps)
    delay = eqm.decision_delay(taps)
    for samples, desired in blocks:
        for k in range(64):
            base = history + 2 * (k + delay) + 1
            u = [complex(*samples[base - j]) for j in range(taps)]
            d = complex(*desired[k])
            pu = [sum(p[i][j] * u[j] for j in range(taps)) for i in range(taps)]
            alpha = lam + sum(u[j].conjugate() * pu[j] for j in range(taps)).real
            gain = [x / alpha for x in pu]
            e = d - sum(w[i].conjugate() * u[i] for i in range(taps))
            w = [w[i] + gain[i] * e.conjugate() for i in range(taps)]
            p = [[(p[i][j] - gain[i] * pu[j].conjugate()) / lam for j in range(taps)] for i in range(taps)]
            if peaks is not None:
                peaks.append(max(max(abs(v.real), abs(v.imag)) for v in w))
    return w


def output_error(weights, blocks, taps, scale):
    history = eqm.history_for(taps)
    delay = eqm.decision_delay(taps)
    total = 0.0
    count = 0
    for samples, desired in blocks:
        for k in range(64):
            base = history + 2 * (k + delay) + 1
            y = sum(weights[i].conjugate() * complex(*samples[base - i]) for i in range(taps)) / scale
            total += abs(complex(*desired[k]) - y) ** 2
            count += 1
    return total / count


@pytest.mark.parametrize("taps", [12, 24])
def test_rls_matches_float(taps):
    rng = random.Random(taps)
    blocks = channel_block(rng, taps, 2)
    check = channel_block(rng, taps, 2)
    core = eqm.RlsCore(taps, 6, 18, 2)
    for samples, desired in blocks:
        core.train_block(samples, desired)
    integer = [complex(*w) for w in core.copied_weights()]
    reference = float_rls(taps, blocks, 6, 18)
    mse_integer = output_error(integer, check, taps, 2**21)
    mse_float = output_error(reference, check, taps, 1)
    power = 2 * 1024**2
    assert 10 * math.log10(power / mse_float) > 15
    assert abs(10 * math.log10(mse_integer / mse_float)) < 2


# RLS LEGAL RANGE

MILD_CHANNEL = [0.04 - 0.025j, 0.125 + 0.12j, 1, 0.2 - 0.075j, -0.05 + 0.05j, 0.04 + 0.015j]


def mild_samples(rng, symbols, sigma, rotation=1):
    samples = []
    for j in range(2 * len(symbols)):
        acc = sum(h * symbols[(j - t) // 2] for t, h in enumerate(MILD_CHANNEL) if j >= t and (j - t) % 2 == 0)
        acc = acc * rotation * 340 / 1024 + complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
        samples.append((min(max(round(acc.real), -512), 511), min(max(round(acc.imag), -512), 511)))
    return samples


def mild_training(rng, taps, blocks, sigma, rotations=None):
    history = eqm.history_for(taps)
    delay = eqm.decision_delay(taps)
    pilots = [complex(rng.choice((-1024, 1024)), rng.choice((-1024, 1024))) for _ in range(64)]
    desired = [(int(a.real), int(a.imag)) for a in pilots]
    result = []
    for block in range(blocks):
        symbols = [complex(rng.choice((-1024, 1024)), rng.choice((-1024, 1024))) for _ in range(8)]
        symbols += pilots + [complex(rng.choice((-1024, 1024)), rng.choice((-1024, 1024))) for _ in range(16)]
        samples = mild_samples(rng, symbols, sigma, rotations[block] if rotations else 1)
        result.append((samples[16 - history:16 - history + 2 * 64 + taps - 2], desired))
    return result


def mild_symbols(rng, taps, sigma, count=300, rotation=1):
    delay = eqm.decision_delay(taps)
    symbols = [complex(rng.choice((-1024, 1024)), rng.choice((-1024, 1024))) for _ in range(count + 16)]
    samples = mild_samples(rng, symbols, sigma, rotation)
    return [([samples[2 * (k + delay) + 1 - j + 16] for j in range(taps)], symbols[k + 8]) for k in range(count)]


def symbol_snr(weights, sent, block):
    equalizer = eqm.Equalizer(len(weights))
    if block:
        equalizer.rounded = [eqm.rounded_weight(w) for w in weights]
    error = 0.0
    wrong = 0
    for window, a in sent:
        if block:
            y = complex(*equalizer.filter(window))
        else:
            y = sum(w.conjugate() * complex(*x) for w, x in zip(weights, window))
        error += abs(y - a) ** 2
        wrong += (y.real > 0) != (a.real > 0) or (y.imag > 0) != (a.imag > 0)
    return 10 * math.log10(2 * 1024**2 * len(sent) / error), wrong


# START VALUE AND FORGETTING

# d_min for LAMBDA_M 4 to 12, a row for each number of blocks
DELTA_MIN_TABLE = {
    1: [12, 10, 10, 10, 11, 11, 11, 11, 11],
    2: [18, 13, 11, 11, 11, 11, 11, 11, 11],
    3: [24, 16, 13, 12, 12, 11, 11, 11, 11],
    4: [30, 19, 14, 12, 12, 11, 11, 11, 11],
}


def delta_min_formula(m, blocks):
    growth = 64 * blocks * math.log2(1 / (1 - 2.0**-m))
    return max(10, math.ceil(growth) + min(m, 8) + 2)


@pytest.mark.parametrize("blocks", [1, 2, 3, 4])
def test_delta_min_table(blocks):
    for m, expected in zip(range(4, 13), DELTA_MIN_TABLE[blocks]):
        assert delta_min_formula(m, blocks) == expected
        assert eqm.delta_min(m, blocks) == expected
    assert eqm.delta_min(0, blocks) == eqm.delta_min(4, blocks)
    assert eqm.delta_min(15, blocks) == eqm.delta_min(12, blocks)


@pytest.mark.parametrize("lambda_m,delta_exp,blocks,used", [
    (4, 10, 4, 30), (4, 0, 4, 30), (4, 29, 4, 30), (4, 31, 4, 31), (1, 20, 4, 30), (4, 10, 1, 12),
    (6, 14, 4, 14), (6, 13, 4, 14), (6, 0, 1, 10), (6, 10, 2, 11), (5, 18, 4, 19), (8, 11, 3, 12),
    (12, 0, 1, 11), (15, 10, 4, 11), (12, 31, 1, 31),
])
def test_start_value_clamp(lambda_m, delta_exp, blocks, used):
    core = eqm.RlsCore(12, lambda_m, delta_exp, blocks)
    assert core.delta_exp == used
    assert core.exponent == -used - 21
    assert core.largest == 2**21
    assert core.pr[0] == 2**21 and core.pr[1] == 0 and core.pr[13] == 2**21


def test_reset_values_at_or_above_d_min():
    rls = eqm.RW_RESET[eqm.RLS_CFG]
    assert rls == 0x00010E06
    lambda_m = rls & 0xF
    delta_exp = rls >> 8 & 0x1F
    assert ((rls >> 16) & 3) + 1 == 2
    assert all(delta_exp >= eqm.delta_min(lambda_m, blocks) for blocks in range(1, 5))
    assert delta_exp == eqm.delta_min(lambda_m, 4)


@pytest.mark.parametrize("lambda_m,delta_exp,blocks", [(4, 10, 4), (4, 0, 1), (6, 14, 4), (8, 31, 2), (12, 10, 1)])
def test_forgetting_in_every_update(lambda_m, delta_exp, blocks):
    # zero regressors leave only the divide by lambda, so P grows as lambda**-t,
    # above 2**-10 as well
    taps = 12
    core = eqm.RlsCore(taps, lambda_m, delta_exp, blocks)
    zero = [(0, 0)] * taps
    core.prepare(zero, (0, 0))
    start = 2.0**-core.delta_exp
    lam = 1 - 2.0**-core.m
    for t in range(1, 257):
        core.update(zero, zero, (0, 0))
        top = core.largest * 2.0**core.exponent
        assert abs(top / (start * lam**-t) - 1) < t * 2.0**-21
    diagonal = [core.pr[i * (taps + 1)] for i in range(taps)]
    assert len(set(diagonal)) == 1 and 2**21 <= diagonal[0] < 2**22
    assert not any(core.pi) and not any(core.pr[i] for i in range(taps * taps) if i % (taps + 1))


def test_training_takes_d_min_and_field_reads_as_written():
    model, pins = released_model()
    access(model, pins, dict(awvalid=1, awaddr=eqm.RLS_CFG, wvalid=1, wdata=0x00030A04, wstrb=0xF))
    access(model, pins, dict(arvalid=1, araddr=eqm.RLS_CFG))
    access(model, pins, dict(awvalid=1, awaddr=eqm.CMD, wvalid=1, wdata=1, wstrb=0xF))
    model.finish()
    assert [r["rdata"] for r in model.responses if r["kind"] == "read"] == [0x00030A04]
    assert model.training.blocks == 4
    assert model.training.core.delta_exp == 30
    assert model.training.core.exponent == -51


@pytest.mark.parametrize("lambda_m,delta_exp,blocks,sigma", [
    (4, 10, 4, 2.0), (4, 31, 4, 0.05), (6, 14, 4, 0.05), (6, 10, 1, 2.0), (6, 0, 2, 0.6),
    (5, 0, 3, 0.6), (8, 20, 2, 0.05), (12, 10, 4, 0.05), (12, 31, 1, 2.0),
])
def test_rls_trains_across_legal_range(lambda_m, delta_exp, blocks, sigma):
    taps = 12
    rng = random.Random(lambda_m * 1000 + delta_exp * 10 + blocks)
    training = mild_training(rng, taps, blocks, sigma)
    sent = mild_symbols(rng, taps, sigma)
    core = eqm.RlsCore(taps, lambda_m, delta_exp, blocks)
    for samples, desired in training:
        core.train_block(samples, desired)
    snr, wrong = symbol_snr(core.copied_weights(), sent, True)
    used = eqm.delta_used(lambda_m, delta_exp, blocks)
    reference, _ = symbol_snr(float_rls(taps, training, lambda_m, used), sent, False)
    if reference < 50:
        assert snr > reference - 1
    else:
        assert snr > 45
    if reference > 20:
        assert wrong == 0


@pytest.mark.parametrize("lambda_m,delta_exp,blocks,step_before", [(4, 10, 4, 2), (6, 14, 2, 1)])
def test_rls_follows_a_phase_step(lambda_m, delta_exp, blocks, step_before):
    # the carrier phase steps by 45 degrees before block step_before and stays
    taps = 12
    sigma = 0.6
    rng = random.Random(100 * lambda_m + blocks)
    step = cmath.exp(0.25j * math.pi)
    rotations = [1 if block < step_before else step for block in range(blocks)]
    training = mild_training(rng, taps, blocks, sigma, rotations)
    sent = mild_symbols(rng, taps, sigma, rotation=step)
    core = eqm.RlsCore(taps, lambda_m, delta_exp, blocks)
    for samples, desired in training:
        core.train_block(samples, desired)
    snr, wrong = symbol_snr(core.copied_weights(), sent, True)
    used = eqm.delta_used(lambda_m, delta_exp, blocks)
    peaks = []
    reference, reference_wrong = symbol_snr(float_rls(taps, training, lambda_m, used, peaks), sent, False)
    assert max(peaks) < 3.9
    assert snr > (reference - 1 if reference < 50 else 45)
    assert wrong == 0 or reference_wrong > 0


# TRAINING WEIGHT RANGE

def test_training_weights_saturate_at_28_bits():
    # wr[1] and wr[2] sit just inside the 28-bit range, and their taps have
    # tiny regressor parts that push them outward
    taps = 12
    core = eqm.RlsCore(taps, 6, 10, 1)
    limit = 2**27
    core.wr = [(2**26, 0), (limit - 2, 0), (-(limit - 2), 0)] + [(0, 0)] * (taps - 3)
    u = [(256, 0), (-1, 0), (1, 0)] + [(0, 0)] * (taps - 3)
    core.prepare(u, (1024, 0))
    assert core.error == (1024 - 8064, 0)
    core.update(u, None, None)
    assert core.wr[1] == (limit - 1, 0)
    assert core.wr[2] == (-limit, 0)
    assert core.copied_weights()[:3] == [(2**23 - 1, 0), (2**23 - 1, 0), (-2**23, 0)]


@pytest.mark.parametrize("seed,turn", [(0, 1j), (1, -1), (3, -1j)])
def test_rls_weights_pass_four_on_the_way(seed, turn):
    # a carrier turn before the second block drives the double-precision
    # weights past 4 on the way to a solution inside 3.9
    taps = 12
    sigma = 0.6
    rng = random.Random(seed)
    training = mild_training(rng, taps, 2, sigma, [1, turn])
    sent = mild_symbols(rng, taps, sigma, rotation=turn)
    core = eqm.RlsCore(taps, 4, 10, 2)
    largest = 0
    update = core.update

    def tracked(u, next_u, next_d):
        nonlocal largest
        update(u, next_u, next_d)
        largest = max(largest, max(max(abs(re), abs(im)) for re, im in core.wr))

    core.update = tracked
    for samples, desired in training:
        core.train_block(samples, desired)
    peaks = []
    reference_weights = float_rls(taps, training, 4, eqm.delta_used(4, 10, 2), peaks)
    reference, reference_wrong = symbol_snr(reference_weights, sent, False)
    assert max(peaks) > 4
    assert max(max(abs(w.real), abs(w.imag)) for w in reference_weights) < 3.9
    snr, wrong = symbol_snr(core.copied_weights(), sent, True)
    assert snr > (reference - 1 if reference < 50 else 45)
    assert wrong == 0 and reference_wrong == 0
    assert 2**23 < largest < 2**27 - 1


def test_reference_refuses_only_weights_that_end_outside_the_format(monkeypatch):
    taps = 12
    training = mild_training(random.Random(0), taps, 2, 0.6, [1, 1j])
    blocks = [samples for samples, _ in training]
    desired = training[0][1]
    _, peak, final = cases.double_rls(blocks, desired, taps, 4, 10)
    assert peak > 4 and final < cases.WEIGHT_LIMIT

    # half the channel's gain needs weights above 4 at the end
    weak = mild_training(random.Random(0), taps, 2, 0.6, [0.5, 0.5])
    with pytest.raises(RuntimeError, match="at the end"):
        cases.double_rls([samples for samples, _ in weak], weak[0][1], taps, 6, 14)

    monkeypatch.setattr(cases, "PEAK_LIMIT", 4.0)
    with pytest.raises(RuntimeError, match="on the way"):
        cases.double_rls(blocks, desired, taps, 4, 10)


def test_copy_saturates_each_part():
    # a weak main tap needs weights above 4, so the training ends outside
    # the weight format and the copy must saturate every part to 24 bits
    bench = cases.Bench("copy_saturation", seed=31, paths=cases.PATHS_A, order=0)
    seen = {}

    def script(bench):
        bench.source.channels = [cases.TapChannel(cases.QUALITY_TAPS, 200) for _ in range(2)]
        bench.source.period = (cases.QUALITY_PERIOD, cases.QUALITY_PERIOD)
        bench.source.noise = 0.6
        yield from cases.power_on(bench)
        yield from cases.configure(bench, order=0, mu=cases.QUALITY_MU, rls=cases.rls_cfg(6, 14, 2),
                                   amp=cases.QUALITY_AMP)
        yield from cases.train(bench, 0)
        training = bench.model.training
        yield bench.idle_and_acquired()
        seen["training"] = list(training.core.wr)
        seen["weights"] = list(bench.model.eq[0].weights)

    bench.run(script)
    parts = [part for w in seen["training"] for part in w]
    assert max(abs(part) for part in parts) > 2**23
    assert max(abs(part) for part in parts) < 2**27 - 1
    assert seen["weights"] == [(sat(re, 24), sat(im, 24)) for re, im in seen["training"]]


# PILOT AMPLITUDE

def merged_amplitude(old, data, strb):
    low = data & 0x0FF if strb & 1 else old & 0x0FF
    high = data & 0xF00 if strb & 2 else old & 0xF00
    return min(high | low, 2047)


AMPLITUDE_OLD = [0x000, 0x0A5, 0x400, 0x6E1, 0x7FF]
AMPLITUDE_DATA = [2048, 3000, 4095, 0x7FF, 0x0A5, 0xFFFFF0A5]


@pytest.mark.parametrize("strb", range(16))
def test_pilot_amp_merge_then_limit(strb):
    for old in AMPLITUDE_OLD:
        for data in AMPLITUDE_DATA:
            value = eqm.written_value(eqm.PILOT_AMP, old, data, strb)
            assert value == merged_amplitude(old, data, strb)
            if not strb & 3:
                assert value == old


def test_pilot_amp_cases():
    cases = [
        (0x0A5, 0x800, 0b0010, 0x7FF),
        (0x0A5, 0xBB8, 0b0010, 0x7FF),
        (0x0A5, 0x7FF, 0b0010, 0x7A5),
        (0x7FF, 0xFFF, 0b0001, 0x7FF),
        (0x7FF, 0x800, 0b0001, 0x700),
        (0x7FF, 0xBB8, 0b0001, 0x7B8),
        (0x400, 0xBB8, 0b0011, 0x7FF),
        (0x400, 0x800, 0b1111, 0x7FF),
        (0x400, 0xFFF, 0b1100, 0x400),
        (0x400, 0xFFF, 0b0000, 0x400),
        (0x000, 0xFFFFF0A5, 0b1111, 0x0A5),
        (0x000, 0x7FF, 0b0011, 0x7FF),
    ]
    for old, data, strb, expected in cases:
        assert eqm.written_value(eqm.PILOT_AMP, old, data, strb) == expected
    assert eqm.written_value(eqm.EQ_CFG, 0, 0xFFFFFFFF, 0xF) == 0x1F0F
    assert eqm.written_value(eqm.PILOT0, 0x11223344, 0xFFFFFFFF, 0b0110) == 0x11FFFF44


# WHOLE BLOCK

IDLE_PINS = ("rst_n", "aresetn", "smp_valid", "smp_pilot", "smp0_i", "smp0_q", "smp1_i", "smp1_q",
             "loss_strobe", "loss_branch", "awvalid", "awaddr", "wvalid", "wdata", "wstrb", "bready",
             "arvalid", "araddr", "rready")


def released_model(taps=eqm.TAPS):
    model = eqm.StowageEq(taps)
    pins = {name: 0 for name in IDLE_PINS}
    for _ in range(16):
        model.step(dict(pins))
    pins.update(rst_n=1, aresetn=1, bready=1, rready=1)
    for _ in range(16):
        model.step(dict(pins))
    return model, pins


def access(model, pins, beat):
    for _ in range(2):
        model.step(dict(pins, **beat))
    for _ in range(8):
        model.step(dict(pins))


def run_registers(taps):
    model, pins = released_model(taps)
    for address in (eqm.CAPS, eqm.RLS_CFG, eqm.STATUS, 0x050):
        access(model, pins, dict(arvalid=1, araddr=address))
    model.finish()
    return [(r["resp"], r["rdata"]) for r in model.responses]


@pytest.mark.parametrize("taps", [12, 24, 26])
def test_caps_and_reset_values(taps):
    caps = taps | eqm.lanes_for(taps) << 8 | (taps // 4) << 12
    assert run_registers(taps) == [(0, caps), (0, 0x10E06), (0, 0x3C), (2, 0)]


@pytest.mark.parametrize("strb", range(16))
def test_pilot_amp_through_the_slave(strb):
    model, pins = released_model()
    expected = []
    for old in (0x0A5, 0xFFF):
        for data in (2048, 3000, 4095):
            access(model, pins, dict(awvalid=1, awaddr=eqm.PILOT_AMP, wvalid=1, wdata=old, wstrb=0xF))
            access(model, pins, dict(awvalid=1, awaddr=eqm.PILOT_AMP, wvalid=1, wdata=data, wstrb=strb))
            access(model, pins, dict(arvalid=1, araddr=eqm.PILOT_AMP))
            expected.append(merged_amplitude(min(old, 2047), data, strb))
    model.finish()
    reads = [r["rdata"] for r in model.responses if r["kind"] == "read"]
    assert all(r["resp"] == eqm.OKAY for r in model.responses)
    assert len(model.responses) == 18
    assert reads == expected


# RESETS

READ_AMP = dict(arvalid=1, araddr=eqm.PILOT_AMP)
WRITE_AMP = dict(awvalid=1, awaddr=eqm.PILOT_AMP, wvalid=1, wdata=0x123, wstrb=0xF)


def run_edges(model, pins, last, drive):
    # drive(edge) gives the pins that differ from `pins`; AXI pins are read
    # at aclk edges only, so an odd edge repeats the even one before it
    reports = {}
    while model.edge < last:
        edge = model.edge + 1
        changes = drive(edge)
        axi = drive(edge - edge % 2)
        step_pins = dict(pins, **{k: v for k, v in axi.items() if k not in ("rst_n", "aresetn")})
        for name in ("rst_n", "aresetn"):
            if name in changes:
                step_pins[name] = changes[name]
        reports[edge] = model.step(step_pins)
    return reports


def port_seen(model, edge, name):
    return [entry["seen"][name] for entry in model.ports if entry["edge"] == edge][0]


@pytest.mark.parametrize("low", [40, 41])
def test_core_reset_edges(low):
    model, pins = released_model()
    high = low + 10
    resets = []
    for edge in range(32, 80):
        model.step(dict(pins, rst_n=int(not low <= edge < high)))
        if model.in_reset:
            resets.append(edge)
    # low at e - 4 or e - 5; normal again five edges after the first high sample
    assert resets == list(range(low + 4, high + 5))


def offer_through_core_reset(beat, before, hold=10, later=None):
    model, pins = released_model()
    beat_edge = 48
    low = beat_edge - before
    taken = {}

    def drive(edge):
        changes = {"rst_n": int(not low <= edge < low + hold)}
        if edge >= beat_edge and "beat" not in taken:
            changes.update(beat)
        if later and edge >= beat_edge + 4 and "later" not in taken:
            changes.update(later)
        return changes

    while model.edge < 140:
        edge = model.edge + 1
        report = run_edges(model, pins, edge, drive)[edge]
        for channel in report["taken"]:
            taken.setdefault("later" if later and channel == "w" else "beat", edge)
    model.finish()
    return model, taken, beat_edge, low + hold - 1


@pytest.mark.parametrize("before", range(1, 9))
@pytest.mark.parametrize("beat", [READ_AMP, WRITE_AMP], ids=["read", "write"])
def test_beat_around_core_reset(beat, before):
    model, taken, beat_edge, last_low = offer_through_core_reset(beat, before)
    first = model.responses[0]
    rise = last_low + 6 + (last_low + 6) % 2
    if before <= 3:
        # taken before the first core reset edge, SLVERR if A + 1 is one
        assert taken["beat"] == beat_edge
        assert port_seen(model, beat_edge, "arready") == 1
        assert first["resp"] == (eqm.SLVERR if before == 3 else eqm.OKAY)
        if beat is READ_AMP:
            assert first["rdata"] == (0 if before == 3 else 0x400)
    else:
        # readies low from A - 2, high after the first normal edge of both resets
        assert port_seen(model, beat_edge, "arready") == 0
        assert port_seen(model, rise, "awready") == 0
        assert port_seen(model, rise + 2, "awready") == 1
        assert taken["beat"] == rise + 2
        assert first["resp"] == eqm.OKAY
    assert len(model.responses) == 1


def test_write_split_by_core_reset():
    model, taken, beat_edge, last_low = offer_through_core_reset(
        dict(awvalid=1, awaddr=eqm.PILOT_AMP), 2,
        later=dict(wvalid=1, wdata=0x123, wstrb=0xF))
    assert taken["beat"] == beat_edge
    assert taken["later"] > last_low
    assert [r["resp"] for r in model.responses] == [eqm.SLVERR]
    assert model.regs[eqm.PILOT_AMP] == 0x400


def irq_model():
    model, pins = released_model()
    run_edges(model, pins, 40, lambda edge: dict(awvalid=1, awaddr=eqm.IRQ_ENABLE, wvalid=1, wdata=eqm.IRQ_LOSS,
                                                    wstrb=0xF) if edge == 34 else {})
    pins_strobe = dict(pins, loss_strobe=1)
    model.step(pins_strobe)
    run_edges(model, pins, 60, lambda edge: {})
    assert model.irq_out == 1
    return model, pins


@pytest.mark.parametrize("low", [70, 71])
def test_irq_after_core_reset(low):
    model, pins = irq_model()
    falls = []
    for edge in range(61, 100):
        model.step(dict(pins, rst_n=int(not low <= edge < low + 10)))
        if edge % 2 == 0:
            falls.append((edge, model.irq_out))
    # IRQ_STATUS and IRQ_ENABLE clear at the edge after the first core reset edge
    first_clear = low + 6 + (low + 6) % 2
    assert all(value == int(edge < first_clear) for edge, value in falls)


@pytest.mark.parametrize("waiting", ["b", "r", "idle"])
def test_axi_reset_clears_at_first_edge(waiting):
    model, pins = irq_model() if waiting == "idle" else released_model()
    pins = dict(pins, bready=0, rready=0)
    if waiting != "idle":
        beat = WRITE_AMP if waiting == "b" else READ_AMP
        first = model.edge + 1
        run_edges(model, pins, first + 12, lambda edge: beat if edge < first + 4 else {})
        assert model.slave_out[waiting + "valid"] == 1
    start = model.edge + 1 + (model.edge + 1) % 2
    offered = dict(bready=1, rready=1, **WRITE_AMP)
    answered = len(model.responses)

    def drive(edge):
        changes = {"aresetn": int(not start <= edge < start + 12)}
        if edge == start + 4:
            changes.update(offered)
        return changes

    reports = run_edges(model, pins, start + 40, drive)
    first_reset = start + 2
    for name in eqm.SLAVE_OUTPUTS + ("irq",):
        assert port_seen(model, first_reset + 2, name) == 0
    assert not any(reports[edge]["taken"] or reports[edge]["responses"] for edge in range(first_reset, start + 40))
    # first normal AXI edge two aclk edges after the first high sample
    normal = start + 12 + 4
    assert port_seen(model, normal, "awready") == 0
    assert port_seen(model, normal + 2, "awready") == 1
    assert len(model.responses) == answered


# HANDOVER COPY AND A NEW TRAINING

@pytest.mark.parametrize("gap, kind, offset, branch", [(3, "held", 18, 0), (3, "train", 18, 1), (3, "strobe", 19, 0),
                                                       (3, "train", 19, 0), (4, "held", 16, 0), (4, "strobe", 16, 0),
                                                       (4, "train", 17, 0), (4, "strobe", 18, 0), (4, "train", 19, 1)])
def test_copy_whole_when_a_training_starts_early(gap, kind, offset, branch):
    bench = cases.Bench("copy", seed=14, paths=cases.PATHS_B, order=1, period=(70, 90))
    seen = {}

    def script(bench):
        yield from cases.acquire(bench, order=1, mu=6, rls=cases.rls_cfg(blocks=1))
        for wait in cases.copy_overlap_trial(bench, gap, kind, offset, branch):
            model = bench.model
            if model.handover is not None and model.handover["h"] is not None and "vector" not in seen:
                seen["vector"] = model.training.core.copied_weights()
                seen["h"] = model.handover["h"]
            if "h" in seen and model.training is not None and model.training.start > seen["h"] \
                    and "weights" not in seen:
                seen["weights"] = list(model.eq[0].weights)
                seen["start"] = model.training.start
            yield wait

    bench.run(script)
    assert seen["start"] - seen["h"] == offset
    assert seen["weights"] == seen["vector"]
    for group in range(6):
        assert any(seen["vector"][tap] != (0, 0) for tap in range(group, eqm.TAPS, 6))
