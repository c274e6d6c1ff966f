import math
from dataclasses import dataclass, field

N_HYP = 4

QPSK, QAM16, QAM64 = 0, 1, 2
K_MOD = {QPSK: 4088, QAM16: 1828, QAM64: 892}
BITS_PER_AXIS = {QPSK: 1, QAM16: 2, QAM64: 3}
MEAN_POWER_RATIO = {QPSK: 1, QAM16: 5, QAM64: 21}    # grid reduction squared
PREAMBLE_LENGTHS = {0: 8, 1: 16, 2: 32}

# Status flags
CFG_IN_SAMPLES = 1 << 0
TLAST_EARLY = 1 << 1
TLAST_LATE = 1 << 2
MOD_RESERVED = 1 << 3
PLEN_RESERVED = 1 << 4
DROPPED = 1 << 5

# Register addresses
HEADER, PATTERN0, PATTERN1, LOOP, LOCK = 0, 1, 2, 3, 4


# ARITHMETIC

def rnd(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat(x, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, x))


def sine_table():
    return [math.floor(511 * math.sin(2 * math.pi * i / 256) + 0.5) for i in range(256)]


SINE = sine_table()


def axis_levels(bits):
    """Levels of one axis from the most positive down, with their Gray labels."""
    count = 1 << bits
    levels = [count - 1 - 2 * i for i in range(count)]
    labels = []
    for i in range(count):
        gray = i ^ (i >> 1)
        labels.append([(gray >> (bits - 1 - k)) & 1 for k in range(bits)])
    return list(zip(levels, labels))


LEVELS = {mod: axis_levels(bits) for mod, bits in BITS_PER_AXIS.items()}


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unpack_sample(tdata):
    return ((signed(tdata, 10), signed(tdata >> 10, 10)),
            (signed(tdata >> 20, 10), signed(tdata >> 30, 10)))


def pack_sample(branches):
    word = 0
    for k, (i, q) in enumerate(branches):
        word |= (i & 0x3FF) << (20 * k)
        word |= (q & 0x3FF) << (20 * k + 10)
    return word


def config_beat(address, value, last=False):
    return ((address & 0xFF) << 32 | (value & 0xFFFFFFFF), 1, int(last))


# CONFIGURATION

@dataclass
class Registers:
    mod: int = 0
    plen: int = 0
    nsym: int = 0
    pattern0: int = 0
    pattern1: int = 0
    mu: int = 5
    kp: int = 6
    ki: int = 12
    pll_en: int = 1
    llr_shift: int = 4
    threshold: int = 0

    def write(self, address, value):
        if address == HEADER:
            self.mod = value & 3
            self.plen = (value >> 2) & 3
            self.nsym = (value >> 16) & 0xFFF
        elif address == PATTERN0:
            self.pattern0 = value & 0xFFFFFFFF
        elif address == PATTERN1:
            self.pattern1 = value & 0xFFFFFFFF
        elif address == LOOP:
            self.mu = value & 15
            self.kp = (value >> 4) & 15
            self.ki = (value >> 8) & 15
            self.pll_en = (value >> 12) & 1
            self.llr_shift = (value >> 16) & 15
        elif address == LOCK:
            self.threshold = value & 0xFFFF

    @property
    def modulation(self):
        return QPSK if self.mod == 3 else self.mod

    @property
    def preamble_length(self):
        return PREAMBLE_LENGTHS.get(self.plen, 8)

    @property
    def pattern(self):
        return self.pattern1 << 32 | self.pattern0


def header_value(mod, plen, nsym):
    return (mod & 3) | (plen & 3) << 2 | (nsym & 0xFFF) << 16


def loop_value(mu, kp, ki, pll_en, llr_shift):
    return mu | kp << 4 | ki << 8 | pll_en << 12 | llr_shift << 16


def preamble_symbols(pattern, length):
    symbols = []
    for k in range(length):
        i = -1 if (pattern >> (2 * k)) & 1 else 1
        q = -1 if (pattern >> (2 * k + 1)) & 1 else 1
        symbols.append((i, q))
    return symbols


def sample_count(length, nsym, n_hyp=N_HYP):
    return n_hyp - 1 + 2 * length + 2 * nsym


# PREAMBLE PATTERN RULE

def autocorrelation(symbols, lag):
    return sum((symbols[k + lag] * symbols[k].conjugate()
                for k in range(len(symbols) - lag)), 0j)


def check_pattern(pattern, length, n_hyp=N_HYP):
    """True when the first length symbols of pattern meet the pattern rule."""
    if isinstance(pattern, int):
        symbols = [complex(i, q) for i, q in preamble_symbols(pattern, length)]
    else:
        symbols = [complex(p) for p in pattern[:length]]

    # Exact compare in hundredths, since R(m) has integer parts
    def power(lag):
        r = autocorrelation(symbols, lag)
        return int(r.real) ** 2 + int(r.imag) ** 2

    if 4 * power(1) > length * length:
        return False
    for lag in range(1, (n_hyp - 1) // 2 + 1):
        bound = 160 * length - 306 * lag
        if bound < 0 or 10000 * power(lag) > bound * bound:
            return False
    return True


# PROCESSING UNITS

def correlator(samples, preamble, n_hyp=N_HYP):
    sums = []
    metrics = []
    for h in range(n_hyp):
        per_branch = []
        for b in range(2):
            sum_i = sum_q = 0
            for k, (p_i, p_q) in enumerate(preamble):
                r_i, r_q = samples[h + 2 * k][b]
                sum_i += r_i * p_i + r_q * p_q
                sum_q += r_q * p_i - r_i * p_q
            per_branch.append((sum_i, sum_q))
        sums.append(per_branch)
        metrics.append(sum(a_i * a_i + a_q * a_q for a_i, a_q in per_branch))

    # Strict compare keeps the lowest h on a tie
    best = 0
    for h in range(1, n_hyp):
        if metrics[h] > metrics[best]:
            best = h
    return best, sums, metrics


def initial_estimate(correlation, modulation, length):
    shift = 12 + length.bit_length() - 1
    k_mod = K_MOD[modulation]
    return tuple(sat(rnd(a * k_mod, shift), 14) for a in correlation)


def derotator(sample, theta):
    index = ((theta + 128) >> 8) % 256
    s = SINE[index]
    c = SINE[(index + 64) % 256]
    r_i, r_q = sample
    d_i = sat(rnd(r_i * c + r_q * s, 8), 12)
    d_q = sat(rnd(r_q * c - r_i * s, 8), 12)
    return d_i, d_q


def combiner(estimates, derotated):
    y_i = y_q = energy = 0
    for (h_i, h_q), (d_i, d_q) in zip(estimates, derotated):
        y_i += h_i * d_i + h_q * d_q
        y_q += h_i * d_q - h_q * d_i
        energy += h_i * h_i + h_q * h_q
    return sat(rnd(y_i, 5), 18), sat(rnd(y_q, 5), 18), sat(rnd(energy, 5), 18)


def slice_axis(x, g, modulation):
    positive = 1 << (BITS_PER_AXIS[modulation] - 1)
    count = sum(1 for k in range(1, positive) if abs(x) >= 2 * k * g)
    sign = 1 if x >= 0 else -1
    return sign * (1 + 2 * count)


def demapper(x, g, modulation):
    """Hard level and max-log LLRs of one axis, bit 0 first."""
    table = LEVELS[modulation]
    metric = {a: g * a * a - 2 * x * a for a, _ in table}
    llrs = []
    for bit in range(BITS_PER_AXIS[modulation]):
        one = min(metric[a] for a, label in table if label[bit])
        zero = min(metric[a] for a, label in table if not label[bit])
        assert (one - zero) % 4 == 0
        llrs.append((one - zero) // 4)
    return slice_axis(x, g, modulation), llrs


def lms(estimate, derotated, decision, mu):
    h_i, h_q = estimate
    d_i, d_q = derotated
    a_i, a_q = decision
    t_i = h_i * a_i - h_q * a_q
    t_q = h_i * a_q + h_q * a_i
    e_i = d_i - t_i
    e_q = d_q - t_q
    u_i = e_i * a_i + e_q * a_q
    u_q = e_q * a_i - e_i * a_q
    updated = (sat(h_i + rnd(u_i, mu), 14), sat(h_q + rnd(u_q, mu), 14))
    return updated, (t_i, t_q), (e_i, e_q)


def phase_detector(derotated, product, pll_en):
    if not pll_en:
        return 0
    d_i, d_q = derotated
    t_i, t_q = product
    return sat(rnd(d_q * t_i - d_i * t_q, 4), 18)


def oscillator_step(theta, frequency, pd, kp, ki):
    frequency = sat(frequency + rnd(pd, ki), 16)
    theta = (theta + frequency + rnd(pd, kp)) % (1 << 16)
    return theta, frequency


# PACKET PROCESSING

@dataclass
class Packet:
    registers: Registers
    samples: list
    flags: int
    n_hyp: int = N_HYP
    hypothesis: int = 0
    lock: int = 0
    metrics: list = field(default_factory=list)
    correlation: list = field(default_factory=list)
    estimates: list = field(default_factory=list)      # h_b(n) for n = 0 .. N
    derotated: list = field(default_factory=list)      # d_b(n)
    decisions: list = field(default_factory=list)      # s(n)
    combined: list = field(default_factory=list)       # (yI, yQ, g)
    llrs: list = field(default_factory=list)           # lambda, I bits then Q bits
    outputs: list = field(default_factory=list)        # sat6 LLRs per lane
    phase_errors: list = field(default_factory=list)   # pd_b(n)
    thetas: list = field(default_factory=list)         # theta_b(n)
    frequencies: list = field(default_factory=list)    # f_b(n)
    signal_energy: int = 0
    error_energy: int = 0
    beats: list = field(default_factory=list)


def process_packet(packet):
    registers = packet.registers
    modulation = registers.modulation
    length = registers.preamble_length
    nsym = registers.nsym
    n_hyp = packet.n_hyp
    samples = packet.samples

    # Search and decision
    preamble = preamble_symbols(registers.pattern, length)
    best, sums, metrics = correlator(samples, preamble, n_hyp)
    packet.hypothesis = best
    packet.metrics = metrics
    packet.correlation = sums
    packet.lock = int((metrics[best] >> 16) >= registers.threshold)
    estimates = [initial_estimate(sums[best][b], modulation, length) for b in range(2)]
    packet.estimates.append(tuple(estimates))

    thetas = [[0, 0], [0, 0]]
    frequencies = [[0, 0], [0, 0]]
    signal_energy = error_energy = 0

    for n in range(nsym):
        sample = samples[best + 2 * length + 2 * n]
        theta_now = (thetas[0][n], thetas[1][n])
        derotated = [derotator(sample[b], theta_now[b]) for b in range(2)]

        # Combine and slice
        y_i, y_q, g = combiner(estimates, derotated)
        a_i, llr_i = demapper(y_i, g, modulation)
        a_q, llr_q = demapper(y_q, g, modulation)
        llrs = llr_i + llr_q
        lanes = [sat(rnd(v, registers.llr_shift), 6) for v in llrs]

        # Update, phase detector and oscillator
        updated = []
        error_sum = 0
        phase_errors = []
        for b in range(2):
            h_next, product, error = lms(estimates[b], derotated[b], (a_i, a_q), registers.mu)
            updated.append(h_next)
            error_sum += sat(error[0], 12) ** 2 + sat(error[1], 12) ** 2
            pd = phase_detector(derotated[b], product, registers.pll_en)
            phase_errors.append(pd)
            theta, frequency = oscillator_step(thetas[b][n + 1], frequencies[b][n + 1],
                                               pd, registers.kp, registers.ki)
            thetas[b].append(theta)
            frequencies[b].append(frequency)

        signal_energy += g
        error_energy += rnd(error_sum, 8)

        packet.derotated.append(tuple(derotated))
        packet.combined.append((y_i, y_q, g))
        packet.decisions.append((a_i, a_q))
        packet.llrs.append(llrs)
        packet.outputs.append(lanes)
        packet.phase_errors.append(tuple(phase_errors))
        estimates = updated
        packet.estimates.append(tuple(estimates))

    packet.thetas = [branch[:nsym] for branch in thetas]
    packet.frequencies = [branch[:nsym] for branch in frequencies]
    packet.signal_energy = signal_energy
    packet.error_energy = error_energy
    packet.beats = llr_beats(packet.outputs, modulation) + status_beats(packet, estimates)
    return packet


def llr_beats(outputs, modulation):
    lanes_used = 2 * BITS_PER_AXIS[modulation]
    beats = []
    for lanes in outputs:
        word = 0
        for k in range(lanes_used):
            word |= (lanes[k] & 0x3F) << (6 * k)
        beats.append((word, 0, 0))
    return beats


def status_beats(packet, estimates):
    (h0_i, h0_q), (h1_i, h1_q) = estimates
    word0 = (h0_i & 0x3FFF) | (h0_q & 0x3FFF) << 14 | (packet.hypothesis & 15) << 28 \
        | packet.lock << 32
    word1 = (h1_i & 0x3FFF) | (h1_q & 0x3FFF) << 14 | (packet.flags & 0xFF) << 28
    return [(word0, 1, 0), (word1, 1, 0),
            (packet.signal_energy & 0xFFFFFFFF, 1, 0),
            (packet.error_energy & 0xFFFFFFFF, 1, 1)]


# STREAM FRAMING

class Receiver:
    def __init__(self, n_hyp=N_HYP):
        self.n_hyp = n_hyp
        self.reset()

    def reset(self):
        self.registers = Registers()
        self.state = "idle"
        self.dropped = False
        self.packets = []
        self.outputs = []
        self._samples = []
        self._flags = 0

    def _start_samples(self):
        registers = self.registers
        self._total = sample_count(registers.preamble_length, registers.nsym, self.n_hyp)
        self._samples = []
        self._flags |= MOD_RESERVED if registers.mod == 3 else 0
        self._flags |= PLEN_RESERVED if registers.plen == 3 else 0

    def _finish(self):
        zero = ((0, 0), (0, 0))
        samples = self._samples + [zero] * (self._total - len(self._samples))
        flags = self._flags | (DROPPED if self.dropped else 0)
        self.dropped = False
        registers = Registers(**vars(self.registers))
        packet = process_packet(Packet(registers, samples, flags, self.n_hyp))
        self.packets.append(packet)
        self.outputs.extend(packet.beats)

    def push(self, tdata, tuser, tlast):
        if self.state == "idle":
            if tuser and (tdata >> 32) & 0xFF == HEADER:
                self.registers.write(HEADER, tdata & 0xFFFFFFFF)
                self._flags = 0
                self.state = "config"
                if tlast:
                    self._end_in_config()
            else:
                self.dropped = True
                if not tlast:
                    self.state = "drop"

        elif self.state == "drop":
            if tlast:
                self.state = "idle"

        elif self.state == "config":
            # A configuration beat that carries tlast is still written, and the packet has no samples
            if tuser:
                self.registers.write((tdata >> 32) & 0xFF, tdata & 0xFFFFFFFF)
                if tlast:
                    self._end_in_config()
                return
            self._start_samples()
            self.state = "samples"
            self._take_sample(tdata, tuser, tlast)

        elif self.state == "samples":
            self._take_sample(tdata, tuser, tlast)

        elif self.state == "drain":
            if tlast:
                self.state = "idle"

    def _end_in_config(self):
        self._start_samples()
        self._flags |= TLAST_EARLY
        self._finish()
        self.state = "idle"

    def _take_sample(self, tdata, tuser, tlast):
        if tuser:
            self._flags |= CFG_IN_SAMPLES
        self._samples.append(unpack_sample(tdata))
        last_index = len(self._samples) == self._total
        if tlast and not last_index:
            self._flags |= TLAST_EARLY
        if last_index and not tlast:
            self._flags |= TLAST_LATE
        if tlast or last_index:
            self._finish()
            self.state = "idle" if tlast else "drain"

    def run(self, beats):
        for beat in beats:
            self.push(*beat)
        return self.outputs


def receive(beats, n_hyp=N_HYP):
    receiver = Receiver(n_hyp)
    outputs = receiver.run(beats)
    return outputs, receiver.packets
