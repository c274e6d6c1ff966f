import cmath
import math

import mrc_model as mrc

RADIAN = 65536 / (2 * math.pi)
GAIN = 511 / 256


def receive_float(samples, registers, n_hyp=mrc.N_HYP):
    """The receiver of mrc_model in floating point, without rounding or saturation."""
    modulation = registers.modulation
    length = registers.preamble_length
    preamble = [complex(i, q) for i, q in mrc.preamble_symbols(registers.pattern, length)]
    branches = [[complex(*pair[b]) for pair in samples] for b in range(2)]

    # Search
    metrics = []
    sums = []
    for h in range(n_hyp):
        per_branch = [sum(branch[h + 2 * k] * p.conjugate() for k, p in enumerate(preamble))
                      for branch in branches]
        sums.append(per_branch)
        metrics.append(sum(abs(a) ** 2 for a in per_branch))
    best = max(range(n_hyp), key=lambda h: (metrics[h], -h))
    scale = 4096 * GAIN / 2 / math.sqrt(mrc.MEAN_POWER_RATIO[modulation])
    estimates = [a * scale / (4096 * length) for a in sums[best]]

    levels = mrc.LEVELS[modulation]
    theta = [[0.0, 0.0], [0.0, 0.0]]
    frequency = [[0.0, 0.0], [0.0, 0.0]]
    llrs = []
    for n in range(registers.nsym):
        j = best + 2 * length + 2 * n
        derotated = [branches[b][j] * cmath.exp(-2j * math.pi * theta[b][n] / 65536) * GAIN
                     for b in range(2)]
        y = sum(h.conjugate() * d for h, d in zip(estimates, derotated)) / 32
        g = sum(abs(h) ** 2 for h in estimates) / 32

        symbol = []
        row = []
        for x in (y.real, y.imag):
            metric = {a: g * a * a - 2 * x * a for a, _ in levels}
            for bit in range(mrc.BITS_PER_AXIS[modulation]):
                one = min(metric[a] for a, label in levels if label[bit])
                zero = min(metric[a] for a, label in levels if not label[bit])
                row.append((one - zero) / 4)
            symbol.append(min(metric, key=lambda a: (metric[a], -abs(a))))
        llrs.append(row)
        s = complex(*symbol)

        for b in range(2):
            t = estimates[b] * s
            e = derotated[b] - t
            pd = (derotated[b] * t.conjugate()).imag / 16 if registers.pll_en else 0.0
            estimates[b] = estimates[b] + e * s.conjugate() / 2 ** registers.mu
            f = frequency[b][n + 1] + pd / 2 ** registers.ki
            frequency[b].append(f)
            theta[b].append(theta[b][n + 1] + f + pd / 2 ** registers.kp)
    return best, llrs
