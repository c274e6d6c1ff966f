import cmath
import math
import random
from dataclasses import dataclass, field

import mrc_model as mrc

SCALE = {mod: 1 / math.sqrt(ratio) for mod, ratio in mrc.MEAN_POWER_RATIO.items()}
PLEN_CODE = {8: 0, 16: 1, 32: 2}

ROLLOFF = 0.35
DEFAULT_PATTERN = 0x3F5C2DC77B5B3600
PULSE_SPAN = 8          # symbols on each side of the pulse centre


def raised_cosine(t, beta=ROLLOFF):
    if abs(t) < 1e-12:
        return 1.0
    if abs(abs(2 * beta * t) - 1) < 1e-9:
        return math.pi / 4 * math.sin(math.pi * t) / (math.pi * t)
    return (math.sin(math.pi * t) / (math.pi * t)
            * math.cos(math.pi * beta * t) / (1 - (2 * beta * t) ** 2))


def bits_to_levels(bits, modulation):
    """Gray-mapped integer symbol (aI, aQ) from I bits then Q bits."""
    per_axis = mrc.BITS_PER_AXIS[modulation]
    label_to_level = {tuple(label): level for level, label in mrc.LEVELS[modulation]}
    level_i = label_to_level[tuple(bits[:per_axis])]
    level_q = label_to_level[tuple(bits[per_axis:2 * per_axis])]
    return level_i, level_q


def symbol_bits(modulation):
    return 2 * mrc.BITS_PER_AXIS[modulation]


def default_loop(modulation, amplitude, gains=(1, 1)):
    """LOOP settings for a preamble amplitude in LSB per axis."""
    power = sum(abs(gain) ** 2 for gain in gains) / len(gains)
    h_squared = (amplitude * 511 / 256) ** 2 * power
    radian = 65536 / (2 * math.pi)

    # Phase detector gain per radian is E|t|^2 / 16
    pd_gain = 2 * h_squared / 16
    kp = clamp_shift(math.log2(pd_gain / (0.25 * radian)))
    alpha = pd_gain / (1 << kp) / radian
    ki = clamp_shift(math.log2(pd_gain / (alpha * alpha / 4 * radian)))

    mu = {mrc.QPSK: 6, mrc.QAM16: 8, mrc.QAM64: 10}[modulation]
    g = 2 * h_squared / mrc.MEAN_POWER_RATIO[modulation] / 32
    target = {mrc.QPSK: 16, mrc.QAM16: 6, mrc.QAM64: 4}[modulation]
    llr_shift = clamp_shift(math.log2(g / target))
    return mu, kp, ki, 1, llr_shift


def clamp_shift(value):
    return max(0, min(15, int(round(value))))


@dataclass
class PacketSpec:
    modulation: int = mrc.QPSK
    length: int = 16
    nsym: int = 20
    pattern: int = 0
    timing: int = 0                     # h0, leading samples before the preamble
    gains: tuple = (1 + 0j, 1 + 0j)
    cfo: float = 0.0                    # turns per symbol
    phase: float = 0.0                  # turns at the first preamble symbol
    snr_db: float = None                # per sample, None for no noise
    amplitude: float = 100.0            # LSB per axis of a preamble symbol
    loop: tuple = None                  # (MU, KP, KI, PLL_EN, LLR_SHIFT)
    threshold: int = 0
    registers: tuple = ("HEADER", "PATTERN0", "PATTERN1", "LOOP", "LOCK")
    payload: list = None                # integer levels (aI, aQ), overrides bits
    bits: list = None
    seed: int = 1
    n_hyp: int = mrc.N_HYP
    pulse: str = "rc"                   # "rc" or "impulse"


@dataclass
class Built:
    spec: PacketSpec
    config: list
    samples: list
    bits: list = field(default_factory=list)
    symbols: list = field(default_factory=list)

    @property
    def beats(self):
        beats = list(self.config)
        beats += [(mrc.pack_sample(s), 0, 0) for s in self.samples]
        if beats:
            data, user, _ = beats[-1]
            beats[-1] = (data, user, 1)
        return beats


def config_beats(spec):
    loop = spec.loop or default_loop(spec.modulation, spec.amplitude, spec.gains)
    plen = PLEN_CODE[spec.length]
    values = {
        "HEADER": (mrc.HEADER, mrc.header_value(spec.modulation, plen, spec.nsym)),
        "PATTERN0": (mrc.PATTERN0, spec.pattern & 0xFFFFFFFF),
        "PATTERN1": (mrc.PATTERN1, spec.pattern >> 32),
        "LOOP": (mrc.LOOP, mrc.loop_value(*loop)),
        "LOCK": (mrc.LOCK, spec.threshold),
    }
    return [mrc.config_beat(*values[name]) for name in spec.registers]


def build_packet(spec):
    rng = random.Random(spec.seed)
    modulation = spec.modulation
    per_symbol = symbol_bits(modulation)

    # Payload symbols
    if spec.payload is not None:
        levels = list(spec.payload)
        label_of = {level: label for level, label in mrc.LEVELS[modulation]}
        bits = [bit for a_i, a_q in levels for bit in label_of[a_i] + label_of[a_q]]
    else:
        bits = spec.bits if spec.bits is not None else \
            [rng.getrandbits(1) for _ in range(per_symbol * spec.nsym)]
        levels = [bits_to_levels(bits[per_symbol * n:per_symbol * (n + 1)], modulation)
                  for n in range(spec.nsym)]
    assert len(levels) == spec.nsym

    preamble = [complex(i, q) for i, q in mrc.preamble_symbols(spec.pattern, spec.length)]
    scale = SCALE[modulation]
    symbols = preamble + [complex(i, q) * scale for i, q in levels]

    # Waveform at two samples per symbol
    total = mrc.sample_count(spec.length, spec.nsym, spec.n_hyp)
    noise_sigma = 0.0
    if spec.snr_db is not None:
        noise_power = 2 * spec.amplitude ** 2 / 10 ** (spec.snr_db / 10)
        noise_sigma = math.sqrt(noise_power / 2)

    samples = []
    for j in range(total):
        t = (j - spec.timing) / 2
        base = 0j
        if spec.pulse == "impulse":
            if (j - spec.timing) % 2 == 0 and 0 <= t < len(symbols):
                base = symbols[int(t)]
        else:
            first = max(0, math.ceil(t - PULSE_SPAN))
            last = min(len(symbols) - 1, math.floor(t + PULSE_SPAN))
            for k in range(first, last + 1):
                base += symbols[k] * raised_cosine(t - k)
        rotation = cmath.exp(2j * math.pi * (spec.phase + spec.cfo * t))
        pair = []
        for gain in spec.gains:
            value = spec.amplitude * gain * base * rotation
            if noise_sigma:
                value += complex(rng.gauss(0, noise_sigma), rng.gauss(0, noise_sigma))
            pair.append((quantize(value.real), quantize(value.imag)))
        samples.append(tuple(pair))

    return Built(spec, config_beats(spec), samples, bits, levels)


def quantize(value):
    return max(-512, min(511, math.floor(value + 0.5)))


def stream(built_packets):
    beats = []
    for built in built_packets:
        beats += built.beats
    return beats
