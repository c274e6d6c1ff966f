import math
import os
import re

import pytest

import mrc_model as mrc

PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "rtl", "mrc_pkg.sv")


def test_n_hyp_matches_package():
    with open(PACKAGE) as handle:
        text = handle.read()
    found = re.findall(r"localparam\s+int\s+N_HYP\s*=\s*(\d+)\s*;", text)
    assert len(found) == 1, "N_HYP not found exactly once in rtl/mrc_pkg.sv"
    assert int(found[0]) == mrc.N_HYP


@pytest.mark.parametrize("x, s, expected", [
    (0, 0, 0), (5, 0, 5), (-5, 0, -5),
    (1, 1, 1), (-1, 1, 0), (2, 1, 1), (3, 1, 2), (-3, 1, -1),
    (127, 8, 0), (128, 8, 1), (-128, 8, 0), (-129, 8, -1), (383, 8, 1), (384, 8, 2),
])
def test_rnd_rounds_half_up(x, s, expected):
    assert mrc.rnd(x, s) == expected


def test_rnd_matches_floor_definition():
    for s in range(1, 12):
        for x in range(-3000, 3000, 7):
            assert mrc.rnd(x, s) == math.floor(x / 2 ** s + 0.5)


@pytest.mark.parametrize("width", [6, 12, 14, 16, 18])
def test_sat_limits(width):
    high = 2 ** (width - 1) - 1
    low = -2 ** (width - 1)
    assert mrc.sat(high + 1, width) == high
    assert mrc.sat(low - 1, width) == low
    assert mrc.sat(high, width) == high
    assert mrc.sat(low, width) == low
    assert mrc.sat(0, width) == 0


def test_k_mod_constants():
    qpsk = 4096 * (511 / 256) / 2
    assert mrc.K_MOD[mrc.QPSK] == qpsk == 4088
    assert mrc.K_MOD[mrc.QAM16] == round(4088 / math.sqrt(5)) == 1828
    assert mrc.K_MOD[mrc.QAM64] == round(4088 / math.sqrt(21)) == 892


def test_reserved_mod_uses_qpsk_constant():
    regs = mrc.Registers()
    regs.write(mrc.HEADER, mrc.header_value(3, 3, 5))
    assert regs.modulation == mrc.QPSK
    assert regs.preamble_length == 8


def test_sine_table_symmetry():
    table = mrc.SINE
    assert len(table) == 256
    assert table[0] == 0 and table[64] == 511 and table[192] == -511
    for i in range(256):
        assert table[(i + 128) % 256] == -table[i]
        assert table[(128 - i) % 256] == table[i]
    assert max(table) == 511 and min(table) == -511


def test_sine_table_has_no_rounding_tie():
    # Every entry must be far from x.5 so that any libm gives the same table
    for i in range(256):
        value = 511 * math.sin(2 * math.pi * i / 256)
        if i % 64 == 0:
            continue
        assert abs(value - math.floor(value) - 0.5) > 1e-3, i


def test_correlation_fits_17_bits():
    # Worst case: every on-time sample at -512 on both axes against a +1+j preamble
    samples = [((-512, -512), (-512, -512))] * (mrc.N_HYP + 64)
    _, sums, _ = mrc.correlator(samples, [(1, 1)] * 32)
    worst = max(abs(value) for hyp in sums for pair in hyp for value in pair)
    assert worst == 32 * 1024
    assert worst <= 2 ** 16 - 1


def test_derotator_never_saturates_10_bit_input():
    extreme = [(-512, -512), (-512, 511), (511, -512), (511, 511)]
    for theta in range(0, 65536, 97):
        for sample in extreme:
            index = ((theta + 128) >> 8) % 256
            s, c = mrc.SINE[index], mrc.SINE[(index + 64) % 256]
            raw_i = mrc.rnd(sample[0] * c + sample[1] * s, 8)
            raw_q = mrc.rnd(sample[1] * c - sample[0] * s, 8)
            assert -2048 <= raw_i <= 2047 and -2048 <= raw_q <= 2047


def test_energy_sums_fit_32_bits():
    worst_signal = (2 ** 17 - 1) * 4095
    worst_error = mrc.rnd(4 * 2048 ** 2, 8) * 4095
    assert worst_signal < 2 ** 32
    assert worst_error < 2 ** 32


def test_oscillator_wraps_phase():
    theta, frequency = mrc.oscillator_step(65500, 30, 0, 6, 12)
    assert (theta, frequency) == (65530 % 65536, 30)
    theta, frequency = mrc.oscillator_step(65530, 30, 0, 6, 12)
    assert theta == 24
    theta, frequency = mrc.oscillator_step(0, 32767, 2 ** 17 - 1, 0, 0)
    assert frequency == 32767
