import bisect
import heapq
from collections import deque


# ARITHMETIC

def rnd(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sh(x, s):
    if s >= 1:
        return (x + (1 << (s - 1))) >> s
    return x << -s


def sat(x, n):
    high = (1 << (n - 1)) - 1
    if x > high:
        return high
    low = -(1 << (n - 1))
    if x < low:
        return low
    return x


def lead(x):
    return x.bit_length() - 1 if x > 0 else -1


def rounded_weight(w):
    return (sat(rnd(w[0], 10), 14), sat(rnd(w[1], 10), 14))


SEED = [(2**25 + 129 + 2 * k) // (258 + 4 * k) for k in range(64)]

TAPS = 12
TURNAROUND = 26
FILTER_SEEN = 15  # update of n is seen by m when V_m - V_n >= 15


def lanes_for(taps):
    return (taps + 5) // 6


def decision_delay(taps):
    return taps // 4


def history_for(taps):
    return taps - 2 - 2 * decision_delay(taps)


def pass_cycles(taps):
    return (taps * taps + 2) // 3


def update_interval(taps):
    return pass_cycles(taps) + TURNAROUND


def copy_schedule(taps):
    lanes = lanes_for(taps)
    return [[6 * lane + group for lane in range(lanes) if 6 * lane + group < taps]
            for group in range(6)]


# SLICER

SLICER = [
    (2, 10, 0),
    (4, 9, 0),
    (6, 8, 1),
    (8, 8, 0),
    (12, 7, 2),
    (16, 7, 0),
    (24, 6, 4),
    (32, 6, 0),
    (48, 5, 8),
]


def slicer(y, order):
    levels, k, s = SLICER[min(order, 8)]
    top = levels - 1
    ai = 2 * (y[0] >> (k + 1)) + 1
    aq = 2 * (y[1] >> (k + 1)) + 1
    ai = min(max(ai, -top), top)
    aq = min(max(aq, -top), top)
    if s:
        corner = top - 2 * s
        if abs(ai) > corner and abs(aq) > corner:
            if abs(y[1]) <= abs(y[0]):
                aq = corner if aq > 0 else -corner
            else:
                ai = corner if ai > 0 else -corner
    return (ai << k, aq << k)


def pilot_value(pilots, amp, p):
    word = pilots[p // 16]
    bits = (word >> (2 * (p % 16))) & 3
    return (-amp if bits & 1 else amp, -amp if bits & 2 else amp)


# EQUALIZER CHANNEL

class Equalizer:
    def __init__(self, taps):
        self.taps = taps
        self.line = deque([(0, 0)] * taps, maxlen=taps)
        self.weights = [(0, 0)] * taps
        self.rounded = [(0, 0)] * taps
        self.pending = deque()

    def shift(self, sample):
        self.line.appendleft(sample)

    def window(self):
        return list(self.line)

    def commit(self, edge):
        changed = False
        while self.pending and edge - self.pending[0][0] >= FILTER_SEEN:
            _, kind, data = self.pending.popleft()
            if kind == "copy":
                self.weights = list(data)
            else:
                self.weights = [(sat(w[0] + d[0], 24), sat(w[1] + d[1], 24))
                                for w, d in zip(self.weights, data)]
            changed = True
        if changed:
            self.rounded = [rounded_weight(w) for w in self.weights]

    def filter(self, window):
        acc_re = 0
        acc_im = 0
        for (vr, vi), (xr, xi) in zip(self.rounded, window):
            acc_re += vr * xr + vi * xi
            acc_im += vr * xi - vi * xr
        return (sat(rnd(acc_re, 11), 12), sat(rnd(acc_im, 11), 12))

    def lms(self, edge, window, y, d, mu):
        er = d[0] - y[0]
        ei = d[1] - y[1]
        if mu == 0:
            delta = [(er * xr + ei * xi, er * xi - ei * xr) for xr, xi in window]
        else:
            half = 1 << (mu - 1)
            delta = [((er * xr + ei * xi + half) >> mu, (er * xi - ei * xr + half) >> mu)
                     for xr, xi in window]
        self.pending.append((edge, "lms", delta))

    def copy(self, edge, weights):
        self.pending.append((edge, "copy", list(weights)))


# RLS ARITHMETIC

DELTA_EXP_FLOOR = 10
WEIGHT_BITS = 24             # weight file part
TRAINING_WEIGHT_BITS = 28    # four more integer bits while training


def lambda_m_used(lambda_m):
    return min(max(lambda_m, 4), 12)


def growth_bits(m, blocks):
    # ceil(64 * B * log2(1 / lambda)) in integers: the least k with
    # 2**k * (2**m - 1)**t >= 2**(m * t), where t = 64 * B
    t = 64 * blocks
    k = 0
    while (2**m - 1)**t << k < 1 << (m * t):
        k += 1
    return k


def delta_min(lambda_m, blocks):
    m = lambda_m_used(lambda_m)
    return max(DELTA_EXP_FLOOR, growth_bits(m, blocks) + min(m, 8) + 2)


def delta_used(lambda_m, delta_exp, blocks):
    return max(delta_exp, delta_min(lambda_m, blocks))


class RlsCore:
    def __init__(self, taps, lambda_m, delta_exp, blocks):
        self.taps = taps
        self.m = lambda_m_used(lambda_m)
        self.delta_exp = delta_used(lambda_m, delta_exp, blocks)
        self.pr = [0] * (taps * taps)
        self.pi = [0] * (taps * taps)
        for i in range(taps):
            self.pr[i * taps + i] = 1 << 21
        self.exponent = -self.delta_exp - 21
        self.largest = 1 << 21
        self.wr = [(0, 0)] * taps
        self.pim = [(0, 0)] * taps
        self.error = (0, 0)

    def output(self, u):
        acc_re = 0
        acc_im = 0
        for (wr, wi), (ur, ui) in zip(self.wr, u):
            acc_re += wr * ur + wi * ui
            acc_im += wr * ui - wi * ur
        return (rnd(acc_re, 21), rnd(acc_im, 21))

    def copied_weights(self):
        return [(sat(re, WEIGHT_BITS), sat(im, WEIGHT_BITS)) for re, im in self.wr]

    def prepare(self, u, d):
        taps = self.taps
        pr = self.pr
        pi = self.pi
        pim = []
        for i in range(taps):
            row = i * taps
            acc_re = 0
            acc_im = 0
            for j in range(taps):
                a = pr[row + j]
                b = pi[row + j]
                ur, ui = u[j]
                acc_re += a * ur - b * ui
                acc_im += a * ui + b * ur
            pim.append((sat(rnd(acc_re, 14), 24), sat(rnd(acc_im, 14), 24)))
        self.pim = pim
        y = self.output(u)
        self.error = (sat(d[0] - y[0], 16), sat(d[1] - y[1], 16))

    def gain(self, u):
        m = self.m
        q = 0
        for (ur, ui), (pr, pi) in zip(u, self.pim):
            q += ur * pr + ui * pi
        q = max(0, q)
        af = min(2**40 - 2**(40 - m) + sh(q, -(self.exponent + 54)), 2**64 - 1)
        la = lead(af)
        am = af >> (la - 15)
        x = SEED[(am >> 9) & 63]
        x = (x * (2**33 - am * x) + 2**31) >> 32
        x = (x * (2**33 - am * x) + 2**31) >> 32
        rm = min(x >> 1, 2**16 - 1)
        er = 24 - la
        mp = max(max(abs(a), abs(b)) for a, b in self.pim)
        sk = lead(mp) - 6
        kap = [(sat(sh(rm * a, sk), 24), sat(sh(rm * b, sk), 24)) for a, b in self.pim]
        return kap, er, sk

    def update(self, u, next_u, next_d):
        taps = self.taps
        m = self.m
        kap, er, sk = self.gain(u)
        sc = -(er + self.exponent + 36 + sk)
        sw = -(er + self.exponent + 35 + sk)
        n = min(max(21 - lead(self.largest), -1), 15)

        # weights
        e_re, e_im = self.error
        self.wr = [(sat(w[0] + sat(sh(kr * e_re + ki * e_im, sw), 26), TRAINING_WEIGHT_BITS),
                    sat(w[1] + sat(sh(ki * e_re - kr * e_im, sw), 26), TRAINING_WEIGHT_BITS))
                   for w, (kr, ki) in zip(self.wr, kap)]

        # matrix pass
        pr = self.pr
        pi = self.pi
        out_shift = 8 - n
        m2 = 2 * m
        m4 = 4 * m
        sc_half = (1 << (sc - 1)) if sc >= 1 else 0
        out_half = (1 << (out_shift - 1)) if out_shift >= 1 else 0
        c_high = (1 << 33) - 1
        c_low = -(1 << 33)
        p_high = (1 << 23) - 1
        p_low = -(1 << 23)
        largest = 0
        pim = self.pim
        for i in range(taps):
            kr, ki = kap[i]
            row = i * taps
            for j in range(taps):
                qr, qi = pim[j]
                cr = kr * qr + ki * qi
                ci = ki * qr - kr * qi
                if sc >= 1:
                    cr = (cr + sc_half) >> sc
                    ci = (ci + sc_half) >> sc
                else:
                    cr <<= -sc
                    ci <<= -sc
                cr = c_high if cr > c_high else c_low if cr < c_low else cr
                ci = c_high if ci > c_high else c_low if ci < c_low else ci
                index = row + j
                zr = (pr[index] << 8) - cr
                zi = (pi[index] << 8) - ci
                zr += zr >> m
                zi += zi >> m
                zr += zr >> m2
                zi += zi >> m2
                zr += zr >> m4
                zi += zi >> m4
                if out_shift >= 1:
                    zr = (zr + out_half) >> out_shift
                    zi = (zi + out_half) >> out_shift
                else:
                    zr <<= -out_shift
                    zi <<= -out_shift
                zr = p_high if zr > p_high else p_low if zr < p_low else zr
                zi = p_high if zi > p_high else p_low if zi < p_low else zi
                pr[index] = zr
                pi[index] = zi
                if zr > largest:
                    largest = zr
                elif -zr > largest:
                    largest = -zr
                if zi > largest:
                    largest = zi
                elif -zi > largest:
                    largest = -zi
        self.exponent -= n
        self.largest = largest
        if next_u is not None:
            self.prepare(next_u, next_d)

    def train_block(self, samples, desired):
        taps = self.taps
        delay = decision_delay(taps)
        history = history_for(taps)
        regressors = []
        for p in range(64):
            base = history + 2 * (p + delay) + 1
            regressors.append([samples[base - j] for j in range(taps)])
        self.prepare(regressors[0], desired[0])
        for p in range(64):
            if p < 63:
                self.update(regressors[p], regressors[p + 1], desired[p + 1])
            else:
                self.update(regressors[p], None, None)


# REGISTERS

CAPS, EQ_CFG, RLS_CFG, PILOT_AMP = 0x000, 0x004, 0x008, 0x00C
PILOT0, PILOT1, PILOT2, PILOT3 = 0x010, 0x014, 0x018, 0x01C
CMD, STATUS, IRQ_STATUS, IRQ_ENABLE = 0x020, 0x024, 0x028, 0x02C
CNT_RETRAIN, CNT_OVERRUN, CNT_SLIP, CNT_LOSS = 0x030, 0x034, 0x038, 0x03C
MEAS_INTERVAL, MEAS_TURNAROUND, MEAS_WAIT, MEAS_ROPASS = 0x040, 0x044, 0x048, 0x04C

RW_MASK = {
    EQ_CFG: 0x00001F0F,
    RLS_CFG: 0x07031F0F,
    PILOT_AMP: 0x00000FFF,
    PILOT0: 0xFFFFFFFF,
    PILOT1: 0xFFFFFFFF,
    PILOT2: 0xFFFFFFFF,
    PILOT3: 0xFFFFFFFF,
    IRQ_ENABLE: 0x0000001F,
}
RW_RESET = {
    EQ_CFG: 0x00000A08,
    RLS_CFG: 0x00010E06,
    PILOT_AMP: 0x400,
    PILOT0: 0,
    PILOT1: 0,
    PILOT2: 0,
    PILOT3: 0,
    IRQ_ENABLE: 0,
}
# A write that would leave PILOT_AMP above the slicer's largest level leaves
# 2047, because the equalizers carry the pilot decision in 12 signed bits.
PILOT_AMP_LIMIT = 2047

COUNTERS = (CNT_RETRAIN, CNT_OVERRUN, CNT_SLIP, CNT_LOSS)
MEASURES = (MEAS_INTERVAL, MEAS_TURNAROUND, MEAS_WAIT, MEAS_ROPASS)
VOLATILE = (STATUS, IRQ_STATUS) + COUNTERS + MEASURES
MAPPED = tuple(range(0, 0x050, 4))

IRQ_DONE, IRQ_LOSS, IRQ_REJECT, IRQ_OVERRUN, IRQ_SLIP = 1, 2, 4, 8, 16

ACTIVE, STANDBY, TRAINING, LOST = 0, 1, 2, 3
IDLE, CAPTURE, TRAIN, HANDOVER, FADE = 0, 1, 2, 3, 4

OKAY, SLVERR = 0, 2

# Edge e is a core reset edge if rst_n was sampled low at e - 4 or e - 5, and
# the slave takes a beat at aclk edge A only if rst_n was sampled high at
# A - 7 to A - 4, so every beat is taken before the first core reset edge.
CORE_RESET_BACK = (4, 5)
SLAVE_OPEN_BACK = (4, 5, 6, 7)
SLAVE_OUTPUTS = ("awready", "wready", "arready", "bvalid", "rvalid")
IRQ_GUARD = 8    # edges around an IRQ_STATUS event in which irq is free

# A read is compared only where the model puts no change of its register
# within this many edges of the read, because internal latencies are free.
READ_GUARD = 48


def byte_mask(strb):
    mask = 0
    for byte in range(4):
        if strb >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


def written_value(address, old, data, strb):
    mask = byte_mask(strb)
    value = ((old & ~mask) | (data & mask)) & RW_MASK[address]
    if address == PILOT_AMP:
        value = min(value, PILOT_AMP_LIMIT)
    return value


# TRAINING

class Training:
    def __init__(self, model, target, kind, start):
        self.target = target
        self.kind = kind
        self.start = start
        regs = model.regs
        rls = regs[RLS_CFG]
        self.lambda_m = rls & 0xF
        self.delta_exp = (rls >> 8) & 0x1F
        self.blocks = ((rls >> 16) & 3) + 1
        amp = regs[PILOT_AMP]
        pilots = [regs[PILOT0], regs[PILOT1], regs[PILOT2], regs[PILOT3]]
        self.desired = [pilot_value(pilots, amp, p) for p in range(64)]
        self.core = RlsCore(model.taps, self.lambda_m, self.delta_exp, self.blocks)
        self.captured = 0
        self.capturing = None
        self.since_arm = 0
        self.capture_edges = []
        self.start_edges = []
        self.free_edges = []
        self.end = None

    def arm_edge(self, block):
        if block == 0:
            return self.start
        if block == 1:
            return self.capture_edges[0]
        return max(self.capture_edges[block - 1], self.free_edges[block - 2])


# MODEL

class StowageEq:
    def __init__(self, taps=TAPS):
        self.taps = taps
        self.lanes = lanes_for(taps)
        self.delay = decision_delay(taps)
        self.history = history_for(taps)
        self.interval = update_interval(taps)
        self.edge = -1
        self.rst_pins = deque([0] * 5, maxlen=5)
        self.arst_pins = deque([0, 0], maxlen=2)
        self.symbols = []
        self.responses = []
        self.reads = []
        self.touched = {address: [] for address in VOLATILE}
        self.warnings = []
        self.command_edge = False
        self.in_reset = True
        self.reset_edge_count = 0
        self.last_symbol_edge = None
        self.requests = []
        self.ports = []
        self.irq_events = []
        self.irq_source = 0
        self.irq_out = 0
        self.irq_reset = True
        self.reset_core()
        self.reset_axi()

    # RESET

    def reset_core(self):
        taps = self.taps
        self.regs = dict(RW_RESET)
        self.counters = {address: 0 for address in COUNTERS}
        self.measures = {address: 0 for address in MEASURES}
        self.irq_status = 0
        self.count_clear_edge = None
        self.measure_clear_edge = None
        self.measure_exact = True
        self.eq = [Equalizer(taps), Equalizer(taps)]
        self.phase = None
        self.pair_count = None
        self.roles = [LOST, LOST]
        self.source = 0
        self.acquired = 0
        self.state = IDLE
        self.target = 0
        self.training = None
        self.events = []
        self.event_serial = 0
        self.held = []
        self.handover = None
        self.fade = None
        self.idle_edge = None

    def reset_axi(self):
        self.slave_aw = None
        self.slave_w = None
        self.first_beat_resets = None
        self.pending_b = None
        self.pending_r = None
        self.slave_out = dict.fromkeys(SLAVE_OUTPUTS, 0)

    def core_reset_edge(self):
        return any(self.rst_pins[-back] == 0 for back in CORE_RESET_BACK)

    def slave_open(self):
        # readies set at edge A open the beat at A + 2
        return all(self.rst_pins[2 - back] == 1 for back in SLAVE_OPEN_BACK)

    # STEP

    def step(self, pins):
        self.edge += 1
        edge = self.edge
        report = {"taken": [], "responses": []}

        in_reset = self.core_reset_edge()
        first_reset_edge = in_reset and not self.in_reset
        if first_reset_edge:
            if self.last_symbol_edge is not None and edge - self.last_symbol_edge < 64:
                self.warnings.append(f"edge {edge}: core reset {edge - self.last_symbol_edge} edges after a symbol")
            self.reset_core()
        if in_reset:
            self.reset_edge_count += 1
        self.in_reset = in_reset

        if edge % 2 == 0:
            axi_reset = self.arst_pins[-1] == 0 or self.arst_pins[-2] == 0
            self.slave_edge(edge, pins, axi_reset, report)
            self.arst_pins.append(pins["aresetn"])

        if not in_reset:
            self.core_edge(edge, pins)
        else:
            self.requests = [r for r in self.requests if not self.fail_request(r, edge)]
        self.rst_pins.append(pins["rst_n"])

        # IRQ_STATUS and IRQ_ENABLE clear one edge after the core state
        if not first_reset_edge:
            self.irq_source = int(bool(self.irq_status & self.regs[IRQ_ENABLE]))
        return report

    # AXI SLAVE

    def slave_edge(self, edge, pins, axi_reset, report):
        seen = dict(self.slave_out, irq=self.irq_out)
        entry = {"edge": edge, "seen": seen, "irq_from": edge - 3, "taken": report["taken"],
                 "answered": []}
        self.ports.append(entry)
        entry["irq_reset"] = self.irq_reset
        self.irq_reset = axi_reset
        if axi_reset:
            self.reset_axi()
            self.irq_out = 0
            return
        self.irq_out = self.irq_source

        # beats
        batch = []
        if pins["awvalid"] and seen["awready"]:
            self.slave_aw = pins["awaddr"]
            report["taken"].append("aw")
        if pins["wvalid"] and seen["wready"]:
            self.slave_w = (pins["wdata"], pins["wstrb"])
            report["taken"].append("w")
        # a write with one beat taken before a core reset and one after fails
        if report["taken"] and self.first_beat_resets is None:
            self.first_beat_resets = self.reset_edge_count
        if self.slave_aw is not None and self.slave_w is not None:
            batch.append({"kind": "write", "addr": self.slave_aw,
                          "data": self.slave_w[0], "strb": self.slave_w[1],
                          "split": self.first_beat_resets != self.reset_edge_count})
            self.slave_aw = None
            self.slave_w = None
            self.first_beat_resets = None
        if pins["arvalid"] and seen["arready"]:
            batch.append({"kind": "read", "addr": pins["araddr"]})
            report["taken"].append("ar")
            if self.slave_aw is None and self.slave_w is None:
                self.first_beat_resets = None
        report["requests"] = batch
        for index, request in enumerate(batch):
            request["effect"] = edge + 1
            request["valid_from"] = edge + 2 + 2 * index
            request["resp"] = None
            self.requests.append(request)
            if request["kind"] == "read":
                self.pending_r = request
            else:
                self.pending_b = request

        # responses
        for channel, ready in (("b", "bready"), ("r", "rready")):
            request = getattr(self, "pending_" + channel)
            if request is not None and seen[channel + "valid"] and pins[ready]:
                setattr(self, "pending_" + channel, None)
                self.responses.append(request)
                report["responses"].append(request)
                entry["answered"].append(channel)

        # outputs after this edge
        idle = self.pending_b is None and self.pending_r is None and self.slave_open()
        out = self.slave_out
        out["awready"] = int(idle and self.slave_aw is None)
        out["wready"] = int(idle and self.slave_w is None)
        out["arready"] = int(idle and self.slave_aw is None and self.slave_w is None)
        for channel in ("b", "r"):
            request = getattr(self, "pending_" + channel)
            out[channel + "valid"] = int(request is not None and request["valid_from"] <= edge)

    def fail_request(self, request, edge):
        if request["effect"] != edge:
            return False
        request["resp"] = SLVERR
        request["rdata"] = 0
        request["exact"] = True
        return True

    # CORE EDGE

    def core_edge(self, edge, pins):
        # register requests
        commands = []
        remaining = []
        for request in self.requests:
            if request["effect"] == edge and request.get("split"):
                self.fail_request(request, edge)
            elif request["effect"] == edge:
                self.perform(request, edge, commands)
            else:
                remaining.append(request)
        self.requests = remaining

        # engine events
        while self.events and self.events[0][0] <= edge:
            _, _, action = heapq.heappop(self.events)
            action(edge)

        # samples and symbols
        sample_taken = bool(pins["smp_valid"])
        symbol = False
        if sample_taken:
            s0 = (pins["smp0_i"], pins["smp0_q"])
            s1 = (pins["smp1_i"], pins["smp1_q"])
            marker = bool(pins["smp_pilot"])
            history = self.eq[self.training.target].window()[:self.history] if self.training else None
            self.eq[0].shift(s0)
            self.eq[1].shift(s1)
            if marker:
                if self.phase == 1:
                    self.count(CNT_SLIP, edge)
                    self.set_irq(IRQ_SLIP, edge)
                self.phase = 1
                self.pair_count = -1
            elif self.phase == 0:
                self.phase = 1
            elif self.phase == 1:
                self.phase = 0
                symbol = True
            if symbol:
                self.pair_count += 1
                self.symbol_edge(edge)

        # commands and strobes
        if self.idle_edge == edge:
            self.apply_held(edge)
        for command in commands:
            command(edge)
        if pins["loss_strobe"]:
            self.strobe(pins["loss_branch"], edge)

        # capture
        if sample_taken and self.training is not None:
            target_sample = s1 if self.training.target else s0
            self.capture(edge, target_sample, marker, history)

    # REGISTER ACCESS

    def perform(self, request, edge, commands):
        address = request["addr"]
        request["exact"] = True
        if address not in MAPPED:
            request["resp"] = SLVERR
            request["rdata"] = 0
            return
        request["resp"] = OKAY
        if request["kind"] == "read":
            request["rdata"] = self.read_value(address)
            request["edge"] = edge
            request["measure_exact"] = self.measure_exact
            if address in VOLATILE:
                self.reads.append(request)
            return
        data = request["data"]
        strb = request["strb"]
        mask = byte_mask(strb)
        if address in RW_MASK:
            self.regs[address] = written_value(address, self.regs[address], data, strb)
        elif address == IRQ_STATUS:
            self.irq_status &= ~(data & mask & 0x1F)
        elif address == CMD and strb & 1:
            if data & 0x10:
                for name in MEASURES:
                    self.measures[name] = 0
                self.measure_clear_edge = edge
                self.measure_exact = True
            if data & 0x20:
                for name in COUNTERS:
                    self.counters[name] = 0
                self.count_clear_edge = edge
            if data & 1:
                branch = (data >> 1) & 1
                commands.append(lambda e, b=branch: self.train_command(b, e))

    def read_value(self, address):
        if address == CAPS:
            return self.taps | self.lanes << 8 | self.delay << 12
        if address in RW_MASK:
            return self.regs[address]
        if address == STATUS:
            return self.status_word()
        if address == IRQ_STATUS:
            return self.irq_status
        if address in COUNTERS:
            return self.counters[address]
        if address in MEASURES:
            return self.measures[address]
        return 0

    def status_word(self):
        return (self.acquired | self.source << 1 | self.roles[0] << 2 | self.roles[1] << 4
                | self.state << 6 | self.target << 9)

    def touch(self, address, edge):
        if not self.command_edge:
            self.touched[address].append(edge)

    def count(self, address, edge):
        if self.count_clear_edge == edge:
            return
        if self.counters[address] < 0xFFFF:
            self.counters[address] += 1
            self.touch(address, edge)

    def set_irq(self, bit, edge):
        self.irq_events.append(edge)
        if not self.irq_status & bit:
            self.irq_status |= bit
            self.touch(IRQ_STATUS, edge)

    def measure(self, address, value, edge, accumulate):
        if self.measure_clear_edge == edge:
            return
        old = self.measures[address]
        new = min(old + value, 0xFFFF) if accumulate else max(old, min(value, 0xFFFF))
        if new != old:
            self.measures[address] = new
            self.touch(address, edge)

    def set_status(self, edge, **changes):
        before = self.status_word()
        for name, value in changes.items():
            setattr(self, name, value)
        if self.status_word() != before:
            self.touch(STATUS, edge)

    def set_role(self, branch, role, edge):
        before = self.status_word()
        self.roles[branch] = role
        if self.status_word() != before:
            self.touch(STATUS, edge)

    def schedule(self, edge, action):
        self.event_serial += 1
        heapq.heappush(self.events, (edge, self.event_serial, action))

    # SYMBOLS

    def symbol_edge(self, edge):
        k = self.pair_count
        windows = [self.eq[0].window(), self.eq[1].window()]
        for eq in self.eq:
            eq.commit(edge)

        # handover alignment
        handover = self.handover
        if self.state == HANDOVER and handover["h"] is None and edge >= handover["end"]:
            handover["h"] = edge
            handover["fade_log"] = min((self.regs[RLS_CFG] >> 24) & 7, 4)
            self.eq[handover["target"]].copy(edge, self.training.core.copied_weights())
            self.count(CNT_RETRAIN, edge)
            self.set_irq(IRQ_DONE, edge)
        elif self.state == HANDOVER and handover["h"] is not None and edge - handover["h"] >= FILTER_SEEN:
            self.finish_training(edge)

        outputs = [self.eq[0].filter(windows[0]), self.eq[1].filter(windows[1])]

        # LMS
        eq_cfg = self.regs[EQ_CFG]
        order = eq_cfg & 0xF
        mu = (eq_cfg >> 8) & 0x1F
        pilot = None
        if self.delay <= k <= self.delay + 63:
            pilots = [self.regs[PILOT0], self.regs[PILOT1], self.regs[PILOT2], self.regs[PILOT3]]
            pilot = pilot_value(pilots, self.regs[PILOT_AMP], k - self.delay)
        for branch in (0, 1):
            if self.roles[branch] in (ACTIVE, STANDBY):
                y = outputs[branch]
                d = pilot if pilot is not None else slicer(y, order)
                self.eq[branch].lms(edge, windows[branch], y, d, mu)

        # output
        if self.acquired:
            fade = self.fade
            if fade is not None:
                fade["k"] += 1
                step = fade["k"]
                old = outputs[fade["old"]]
                new = outputs[self.source]
                shift = 4 + fade["log"]
                out = (sat(old[0] + rnd((new[0] - old[0]) * step, shift), 12),
                       sat(old[1] + rnd((new[1] - old[1]) * step, shift), 12))
                self.symbols.append((out[0], out[1], self.source, 1))
                self.last_symbol_edge = edge
                if step == fade["length"]:
                    self.fade = None
                    self.set_status(edge, state=IDLE)
                    self.schedule(edge + 1, self.apply_held)
            else:
                y = outputs[self.source]
                self.symbols.append((y[0], y[1], self.source, 0))
                self.last_symbol_edge = edge

    def finish_training(self, edge):
        handover = self.handover
        training = self.training
        target = handover["target"]
        old_source = self.source
        self.handover = None
        self.training = None
        if training.kind == "loss":
            self.set_role(target, ACTIVE, edge)
            self.set_role(old_source, LOST, edge)
            length = 16 << handover["fade_log"]
            self.fade = {"old": old_source, "k": 0, "length": length, "log": handover["fade_log"]}
            self.set_status(edge, source=target, state=FADE)
        elif target == self.source or not self.acquired:
            self.set_role(target, ACTIVE, edge)
            self.set_status(edge, source=target, acquired=1, state=IDLE)
            self.idle_edge = edge
        else:
            self.set_role(target, STANDBY, edge)
            self.set_status(edge, state=IDLE)
            self.idle_edge = edge

    # ROLES AND STROBES

    def train_command(self, branch, edge):
        # effects of a register write land on its own edge, so reads need no guard
        self.command_edge = True
        if self.state != IDLE:
            self.set_irq(IRQ_REJECT, edge)
        else:
            self.start_training(branch, "train", edge)
        self.command_edge = False

    def start_training(self, branch, kind, edge):
        self.training = Training(self, branch, kind, edge)
        self.set_role(branch, TRAINING, edge)
        self.set_status(edge, state=CAPTURE, target=branch)

    def strobe(self, branch, edge):
        self.count(CNT_LOSS, edge)
        self.set_irq(IRQ_LOSS, edge)
        if not self.acquired:
            return
        if self.state == IDLE:
            self.idle_strobe(branch, edge)
        elif self.state in (CAPTURE, TRAIN):
            target = self.training.target
            if branch == target:
                self.abort(edge)
                self.set_role(branch, LOST, edge)
            elif branch == self.source:
                self.set_role(branch, LOST, edge)
                self.training.kind = "loss"
            else:
                self.set_role(branch, LOST, edge)
        else:
            if branch not in self.held:
                self.held.append(branch)

    def idle_strobe(self, branch, edge):
        if branch == self.source:
            self.set_role(branch, LOST, edge)
            self.start_training(1 - branch, "loss", edge)
        else:
            self.set_role(branch, LOST, edge)

    def apply_held(self, edge):
        held = self.held
        self.held = []
        for branch in held:
            if self.state == IDLE:
                self.idle_strobe(branch, edge)
            elif self.state in (CAPTURE, TRAIN):
                raise ValueError(f"edge {edge}: two held strobes start and stop a training")

    def abort(self, edge):
        self.measure_exact = False
        self.training = None
        self.events = []
        self.set_status(edge, state=IDLE)

    # CAPTURE AND ENGINE

    def capture(self, edge, sample, marker, history):
        training = self.training
        if training.capturing is not None:
            training.capturing.append(sample)
            if len(training.capturing) == 2 * 64 + self.taps - 2:
                self.block_captured(edge)
            return
        if training.captured == training.blocks:
            return
        block = training.captured
        arm = training.arm_edge(block)
        if marker:
            if edge > arm and training.since_arm >= self.history:
                training.capturing = list(reversed(history)) + [sample]
                return
            if edge <= arm and block >= 1 and edge > training.capture_edges[block - 1]:
                self.count(CNT_OVERRUN, edge)
                self.set_irq(IRQ_OVERRUN, edge)
        if edge > arm:
            training.since_arm += 1

    def block_captured(self, edge):
        training = self.training
        block = training.captured
        samples = training.capturing
        training.capturing = None
        training.since_arm = 0
        training.captured += 1
        training.capture_edges.append(edge)
        previous_free = training.free_edges[-1] if training.free_edges else training.start
        start = max(edge + 4, previous_free)
        free = start + 65 * self.interval
        training.start_edges.append(start)
        training.free_edges.append(free)
        training.core.train_block(samples, training.desired)
        if block == 0:
            self.set_status(edge, state=TRAIN)

        def engine_start(e, wait=start - previous_free):
            self.measure(MEAS_WAIT, wait, e, True)
            self.measure(MEAS_ROPASS, 1, e, True)

        def engine_interval(e):
            self.measure(MEAS_INTERVAL, self.interval, e, False)
            self.measure(MEAS_TURNAROUND, TURNAROUND, e, False)

        self.schedule(start, engine_start)
        self.schedule(start + self.interval, engine_interval)
        if training.captured == training.blocks:
            training.end = free
            self.schedule(free, self.training_end)

    def training_end(self, edge):
        self.handover = {"target": self.training.target, "end": edge, "h": None}
        self.set_status(edge, state=HANDOVER)

    # OUTPUT FILES

    def port_words(self):
        # Outputs are fixed from the edge after the slave first opens, so that
        # a start from random register values is never judged. irq is left
        # uncompared next to an event that sets IRQ_STATUS, since internal
        # latencies are free, but not where a reset fixes it.
        events = sorted(set(self.irq_events))
        words = []
        opened = False
        for entry in self.ports:
            seen = entry["seen"]
            word = 0
            for bit, name in enumerate(SLAVE_OUTPUTS + ("irq",)):
                word |= seen[name] << bit
            care = (1 << len(SLAVE_OUTPUTS)) - 1
            source = entry["irq_from"]
            low = bisect.bisect_left(events, source - IRQ_GUARD)
            if entry["irq_reset"] or low == len(events) or events[low] > source + IRQ_GUARD:
                care |= 1 << len(SLAVE_OUTPUTS)
            if opened:
                word |= care << 6
            opened = opened or seen["awready"] == 1
            for bit, name in enumerate(("aw", "w", "ar")):
                word |= int(name in entry["taken"]) << (12 + bit)
            for bit, name in enumerate(("b", "r")):
                word |= int(name in entry["answered"]) << (15 + bit)
            words.append(word)
        return words

    def finish(self):
        for request in self.reads:
            edge = request["edge"]
            changes = self.touched[request["addr"]]
            request["exact"] = not any(abs(change - edge) <= READ_GUARD for change in changes)
            if request["addr"] in MEASURES and not request["measure_exact"]:
                request["exact"] = False
