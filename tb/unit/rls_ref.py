#!/usr/bin/env python3
import argparse
import random

UPDATES = 64


def rnd(x, s):
    return x if s == 0 else (x + (1 << (s - 1))) >> s


def sh(x, s):
    return rnd(x, s) if s >= 1 else x << -s


def sat(x, n):
    lo = -(1 << (n - 1))
    hi = (1 << (n - 1)) - 1
    return lo if x < lo else hi if x > hi else x


def lead(x):
    return x.bit_length() - 1 if x > 0 else -1


def csat(a, n):
    return (sat(a[0], n), sat(a[1], n))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj_mul(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def delta_min(m, blocks):
    # ceil(64 * B * log2(1 / lambda)) bits of growth, found in integers
    t = UPDATES * blocks
    growth = 0
    while (2**m - 1)**t << growth < 1 << (m * t):
        growth += 1
    return max(10, growth + min(m, 8) + 2)


def seed(k):
    return (2**25 + 129 + 2 * k) // (258 + 4 * k)


class Rls:
    def __init__(self, taps, m, delta_exp, blocks, pilot_word, pilot_amp):
        self.taps = taps
        self.d = taps // 4
        self.m = min(max(m, 4), 12)
        self.delta = max(delta_exp, delta_min(self.m, blocks))
        self.pm = [[(2**21 if i == j else 0, 0) for j in range(taps)] for i in range(taps)]
        self.e_exp = -self.delta - 21
        self.mag = 2**21
        self.wr = [(0, 0)] * taps
        self.pilot_word = pilot_word
        self.pilot_amp = pilot_amp

    def decision(self, p):
        re = -self.pilot_amp if (self.pilot_word >> (2 * p)) & 1 else self.pilot_amp
        im = -self.pilot_amp if (self.pilot_word >> (2 * p + 1)) & 1 else self.pilot_amp
        return (re, im)

    def regressor(self, block, p):
        # block[k] is s_{k-H}
        h = self.taps - 2 - 2 * self.d
        return [block[2 * (p + self.d) + 1 - j + h] for j in range(self.taps)]

    def yr(self, u):
        acc = [0, 0]
        for i in range(self.taps):
            t = conj_mul(self.wr[i], u[i])
            acc[0] += t[0]
            acc[1] += t[1]
        return (rnd(acc[0], 21), rnd(acc[1], 21))

    def pm_times(self, u):
        out = []
        for i in range(self.taps):
            acc = [0, 0]
            for j in range(self.taps):
                t = cmul(self.pm[i][j], u[j])
                acc[0] += t[0]
                acc[1] += t[1]
            out.append((sat(rnd(acc[0], 14), 24), sat(rnd(acc[1], 14), 24)))
        return out

    def error(self, p, u):
        d = self.decision(p)
        y = self.yr(u)
        return (sat(d[0] - y[0], 16), sat(d[1] - y[1], 16))

    def block(self, samples):
        taps, m = self.taps, self.m
        u = self.regressor(samples, 0)
        self.pim = self.pm_times(u)
        self.e = self.error(0, u)
        for t in range(UPDATES):
            nxt = self.regressor(samples, t + 1) if t + 1 < UPDATES else None
            q = max(0, sum(u[j][0] * self.pim[j][0] + u[j][1] * self.pim[j][1] for j in range(taps)))
            af = min(2**40 - 2**(40 - m) + sh(q, -(self.e_exp + 54)), 2**64 - 1)
            la = lead(af)
            am = af >> (la - 15)
            assert 2**15 <= am < 2**16
            x = seed((am >> 9) & 63)
            for _ in range(2):
                x = (x * (2**33 - am * x) + 2**31) >> 32
                assert 0 < x < 2**18
            rm = min(x >> 1, 2**16 - 1)
            er = 24 - la
            mp = max(max(abs(a), abs(b)) for a, b in self.pim)
            sk = lead(mp) - 6
            kap = [csat((sh(rm * a, sk), sh(rm * b, sk)), 24) for a, b in self.pim]
            sc = -(er + self.e_exp + 36 + sk)
            sw = -(er + self.e_exp + 35 + sk)
            n = min(max(21 - lead(self.mag), -1), 15)
            self.trace.append((t, q, af, rm, er, sk, sc, sw, n, self.e_exp, self.e))
            for i in range(taps):
                g = cmul(kap[i], (self.e[0], -self.e[1]))
                g = csat((sh(g[0], sw), sh(g[1], sw)), 26)
                self.wr[i] = csat((self.wr[i][0] + g[0], self.wr[i][1] + g[1]), 28)
            mag = 0
            for i in range(taps):
                for j in range(taps):
                    c = cmul(kap[i], (self.pim[j][0], -self.pim[j][1]))
                    c = csat((sh(c[0], sc), sh(c[1], sc)), 34)
                    new = []
                    for part in range(2):
                        z = (self.pm[i][j][part] << 8) - c[part]
                        z = z + (z >> m)
                        z = z + (z >> (2 * m))
                        z = z + (z >> (4 * m))
                        new.append(sat(sh(z, 8 - n), 24))
                        mag = max(mag, abs(new[-1]))
                    self.pm[i][j] = tuple(new)
            self.e_exp -= n
            self.mag = mag
            if nxt is not None:
                u = nxt
                self.pim = self.pm_times(u)
                self.e = self.error(t + 1, u)


def make_stimulus(count, period, first_marker, pilot_word, rng, level=100):
    # T/2-spaced QPSK through a short complex channel, two branches, at
    # level percent of its nominal gain
    channels = [
        [(0, 0), (30, -10), (330, 40), (50, 35), (-25, 10), (8, -6)],
        [(10, 5), (-30, 20), (60, -15), (320, -60), (35, 25), (-12, 4)],
    ]
    channels = [[(re * level // 100, im * level // 100) for re, im in h] for h in channels]
    markers = list(range(first_marker, count, period))
    symbols = [(rng.choice((-1, 1)), rng.choice((-1, 1))) for _ in range(count // 2 + 8)]
    for k in markers:
        for p in range(64):
            if k // 2 + p < len(symbols):
                bits = pilot_word >> (2 * p)
                symbols[k // 2 + p] = (-1 if bits & 1 else 1, -1 if bits & 2 else 1)
    stream = []
    for h in channels:
        out = []
        for k in range(count):
            acc = [0, 0]
            for t, c in enumerate(h):
                if k - t >= 0 and (k - t) % 2 == 0:
                    p = cmul(c, symbols[(k - t) // 2])
                    acc[0] += p[0]
                    acc[1] += p[1]
            out.append((sat(acc[0] + rng.randint(-12, 12), 10), sat(acc[1] + rng.randint(-12, 12), 10)))
        stream.append(out)
    return stream, markers


def simulate(args):
    taps = args.taps
    d = taps // 4
    h = taps - 2 - 2 * d
    length = 2 * 64 + taps - 2
    nc = -(-taps * taps // 3)
    interval = nc + 26
    rng = random.Random(args.seed)
    pilot_word = rng.getrandbits(128)
    stream, markers = make_stimulus(args.samples, args.period, args.first_marker, pilot_word, rng, args.level)
    sample_cycle = [args.first_cycle + args.spacing * k for k in range(args.samples)]
    start = args.start_cycle
    blocks = args.blocks

    # capture and engine schedule, edge by edge
    captured = []          # sample index of each block's s_{-H}
    c_edge, s_edge, f_edge = [], [], []
    overruns = 0
    armed_at = start
    history = 0
    in_block = None
    marker_set = set(markers)
    for k, cyc in enumerate(sample_cycle):
        if in_block is not None:
            if k - in_block == length - 1:
                c_edge.append(cyc)
                in_block = None
                s_b = max(cyc + 4, f_edge[-1] if f_edge else start)
                s_edge.append(s_b)
                f_edge.append(s_b + (UPDATES + 1) * interval)
                nb = len(captured)
                if nb < blocks:
                    armed_at = cyc if nb < 2 else max(cyc, f_edge[nb - 2])
                    history = 0
            continue
        if len(captured) >= blocks:
            continue
        armed = armed_at is not None and cyc > armed_at
        if k in marker_set:
            if armed and history >= h:
                captured.append(k - h)
                in_block = k - h
                continue
            if not armed and len(captured) >= 1:
                overruns += 1
        if armed:
            history += 1
    assert len(captured) == blocks, "stimulus too short for the blocks"
    t_end = f_edge[-1]
    wait = sum(s - f for s, f in zip(s_edge, [start] + f_edge[:-1]))

    model = Rls(taps, args.lambda_m, args.delta_exp, blocks, pilot_word, args.pilot_amp)
    model.trace = []
    branch = args.branch
    for base in captured:
        model.block([stream[branch][base + i] for i in range(length)])

    with open(args.samples_out, "w") as f:
        f.write("// generated by rls_ref.py\n")
        for k in range(args.samples):
            mk = 1 if k in marker_set else 0
            w0 = ((stream[0][k][1] & 0x3FF) << 10) | (stream[0][k][0] & 0x3FF)
            w1 = ((stream[1][k][1] & 0x3FF) << 10) | (stream[1][k][0] & 0x3FF)
            f.write("%011x\n" % ((mk << 40) | (w1 << 20) | w0))
    with open(args.expect_out, "w") as f:
        f.write("// generated by rls_ref.py\n")
        header = [taps, t_end - start, model.e_exp & 0xFFFF, overruns, wait, blocks]
        header += [(s_edge[i] - start) if i < len(s_edge) else 0 for i in range(4)]
        header += [pilot_word & (2**64 - 1), pilot_word >> 64]
        for v in header:
            f.write("%016x\n" % v)
        for re, im in (csat(w, 24) for w in model.wr):
            f.write("%016x\n" % (((im & 0xFFFFFF) << 24) | (re & 0xFFFFFF)))
    if args.verbose:
        for row in model.trace[:3] + model.trace[-2:]:
            print(row)
        print("blocks at", captured, "C", c_edge, "S", s_edge, "T_end", t_end, "overruns", overruns)
        print("d", model.delta, "E", model.e_exp, "M", model.mag, "wr0", model.wr[0], "wr5", model.wr[5])


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--taps", type=int, default=12)
    ap.add_argument("--blocks", type=int, default=3)
    ap.add_argument("--lambda-m", type=int, default=6)
    ap.add_argument("--delta-exp", type=int, default=10)
    ap.add_argument("--pilot-amp", type=int, default=0x400)
    ap.add_argument("--level", type=int, default=100)
    ap.add_argument("--branch", type=int, default=1)
    ap.add_argument("--seed", type=int, default=7)
    ap.add_argument("--samples", type=int, default=7000)
    ap.add_argument("--period", type=int, default=160)
    ap.add_argument("--first-marker", type=int, default=30)
    ap.add_argument("--first-cycle", type=int, default=40)
    ap.add_argument("--spacing", type=int, default=3)
    ap.add_argument("--start-cycle", type=int, default=60)
    ap.add_argument("--samples-out", required=True)
    ap.add_argument("--expect-out", required=True)
    ap.add_argument("--verbose", action="store_true")
    simulate(ap.parse_args())


if __name__ == "__main__":
    main()
