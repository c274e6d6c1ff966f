import random
from fractions import Fraction

import pytest

import mrc_model as mrc

MODS = [mrc.QPSK, mrc.QAM16, mrc.QAM64]

GRAY = {
    mrc.QPSK: {1: "0", -1: "1"},
    mrc.QAM16: {3: "00", 1: "01", -1: "11", -3: "10"},
    mrc.QAM64: {7: "000", 5: "001", 3: "011", 1: "010",
                -1: "110", -3: "111", -5: "101", -7: "100"},
}


def brute_force(x, g, modulation):
    """Max-log LLR from squared distances to the scaled levels."""
    distance = {a: (Fraction(x) - g * a) ** 2 for a, _ in mrc.LEVELS[modulation]}
    llrs = []
    for bit in range(mrc.BITS_PER_AXIS[modulation]):
        one = min(distance[a] for a, label in mrc.LEVELS[modulation] if label[bit])
        zero = min(distance[a] for a, label in mrc.LEVELS[modulation] if not label[bit])
        llrs.append((one - zero) / (4 * g))
    return llrs


def piecewise(x, g, modulation):
    sign = 1 if x >= 0 else -1
    m = abs(x)
    if modulation == mrc.QPSK:
        return [x]
    if modulation == mrc.QAM16:
        bit0 = x if m <= 2 * g else 2 * x - 2 * g * sign
        return [bit0, m - 2 * g]
    if m <= 2 * g:
        bit0 = x
    elif m <= 4 * g:
        bit0 = 2 * x - 2 * g * sign
    elif m <= 6 * g:
        bit0 = 3 * x - 6 * g * sign
    else:
        bit0 = 4 * x - 12 * g * sign
    if m <= 2 * g:
        bit1 = 2 * m - 6 * g
    elif m <= 6 * g:
        bit1 = m - 4 * g
    else:
        bit1 = 2 * m - 10 * g
    bit2 = 2 * g - m if m <= 4 * g else m - 6 * g
    return [bit0, bit1, bit2]


def samples():
    rng = random.Random(11)
    cases = []
    for g in (0, 1, 2, 3, 7, 100, 1234, 65535, 2 ** 17 - 1):
        for k in range(-16, 17):
            for offset in (-1, 0, 1):
                x = k * g + offset
                if -2 ** 17 <= x < 2 ** 17:
                    cases.append((x, g))
    for _ in range(3000):
        g = rng.randrange(0, 2 ** 17)
        cases.append((rng.randrange(-2 ** 17, 2 ** 17), g))
    return cases


@pytest.mark.parametrize("modulation", MODS)
def test_gray_labels(modulation):
    table = mrc.LEVELS[modulation]
    assert {a: "".join(map(str, label)) for a, label in table} == GRAY[modulation]
    for (_, upper), (_, lower) in zip(table, table[1:]):
        assert sum(u != v for u, v in zip(upper, lower)) == 1


@pytest.mark.parametrize("modulation", MODS)
def test_llr_matches_brute_force_max_log(modulation):
    for x, g in samples():
        if g == 0:
            continue
        _, llrs = mrc.demapper(x, g, modulation)
        assert llrs == brute_force(x, g, modulation), (x, g)


@pytest.mark.parametrize("modulation", MODS)
def test_llr_matches_piecewise_form(modulation):
    for x, g in samples():
        _, llrs = mrc.demapper(x, g, modulation)
        assert llrs == piecewise(x, g, modulation), (x, g)


@pytest.mark.parametrize("modulation", MODS)
def test_hard_decision_is_nearest_level_outer_on_tie(modulation):
    levels = [a for a, _ in mrc.LEVELS[modulation]]
    for x, g in samples():
        a = mrc.slice_axis(x, g, modulation)
        if g == 0:
            assert a == (levels[0] if x >= 0 else levels[-1])
            continue
        best = min(abs(Fraction(x) - g * level) for level in levels)
        nearest = [level for level in levels if abs(Fraction(x) - g * level) == best]
        assert a == max(nearest, key=abs), (x, g)


@pytest.mark.parametrize("modulation", MODS)
def test_llr_sign_agrees_with_hard_decision(modulation):
    labels = dict(mrc.LEVELS[modulation])
    for x, g in samples():
        a, llrs = mrc.demapper(x, g, modulation)
        for bit, value in enumerate(llrs):
            if value != 0:
                assert (value < 0) == bool(labels[a][bit]), (x, g, bit)


def test_output_scaling():
    assert mrc.sat(mrc.rnd(1000, 4), 6) == 31
    assert mrc.sat(mrc.rnd(-1000, 4), 6) == -32
    assert mrc.sat(mrc.rnd(-24, 4), 6) == -1
    assert mrc.sat(mrc.rnd(-25, 4), 6) == -2
