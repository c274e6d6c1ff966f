import itertools
import random

import channel as ch
import gen_vectors as gv
import mrc_model as mrc

# Preamble lengths that can meet the pattern rule, per N_HYP. The L = 8 column is
# proved by exhaustive search below, and every entry has the default pattern as witness.
RULE_TABLE = {
    4: (8, 16, 32),
    5: (8, 16, 32),
    6: (8, 16, 32),
    7: (8, 16, 32),
    8: (8, 16, 32),
    9: (8, 16, 32),
    10: (8, 16, 32),
    11: (16, 32),
    12: (16, 32),
}

ALTERNATING = 0
for k in (2, 3, 6, 7):
    ALTERNATING |= 3 << (2 * k)       # ++--++-- times (1+j)


def test_counter_example_is_rejected():
    symbols = mrc.preamble_symbols(ALTERNATING, 8)
    assert [i for i, _ in symbols] == [1, 1, -1, -1, 1, 1, -1, -1]
    assert all(i == q for i, q in symbols)
    assert not mrc.check_pattern(ALTERNATING, 8, 8)
    assert abs(mrc.autocorrelation([complex(*p) for p in symbols], 2)) == 12


def test_counter_example_picks_the_wrong_hypothesis():
    rng = random.Random(3)
    payload = [(3, 3), (3, 3)] + [(rng.choice((-3, -1, 1, 3)), rng.choice((-3, -1, 1, 3)))
                                  for _ in range(10)]
    built = ch.build_packet(ch.PacketSpec(
        modulation=mrc.QAM16, length=8, nsym=12, pattern=ALTERNATING, timing=0,
        gains=(1, 1), amplitude=120, payload=payload))
    _, packets = mrc.receive(built.beats, n_hyp=8)
    assert packets[0].hypothesis == 4


def test_valid_pattern_survives_worst_payload_start():
    assert mrc.check_pattern(ch.DEFAULT_PATTERN, 8, 8)
    for length in (8, 16, 32):
        for lag in range(1, (mrc.N_HYP - 1) // 2 + 1):
            start = gv.worst_start(ch.DEFAULT_PATTERN, length, lag)
            payload = start + [(7, -7), (-7, 7)] * 4
            built = ch.build_packet(ch.PacketSpec(
                modulation=mrc.QAM64, length=length, nsym=len(payload),
                pattern=ch.DEFAULT_PATTERN, timing=0, gains=(1, 0.5j), amplitude=120,
                payload=payload))
            _, packets = mrc.receive(built.beats)
            packet = packets[0]
            assert packet.hypothesis == 0, (length, lag)
            late = max(packet.metrics[1:])
            assert late <= 0.8 ** 2 * packet.metrics[0] * 1.05, (length, lag)


def test_default_pattern_meets_rule_at_every_length():
    for length in (8, 16, 32):
        assert mrc.check_pattern(ch.DEFAULT_PATTERN, length, mrc.N_HYP)


def test_rule_table_for_preamble_of_8():
    # Rotating a pattern by a unit keeps every |R(m)|, so the first symbol is fixed
    units = [1 + 1j, 1 - 1j, -1 + 1j, -1 - 1j]
    feasible = {n_hyp: False for n_hyp in RULE_TABLE}
    for tail in itertools.product(units, repeat=7):
        symbols = (1 + 1j,) + tail
        for n_hyp in RULE_TABLE:
            if not feasible[n_hyp] and mrc.check_pattern(symbols, 8, n_hyp):
                feasible[n_hyp] = True
    for n_hyp, lengths in RULE_TABLE.items():
        assert feasible[n_hyp] == (8 in lengths), n_hyp


def test_rule_table_witnesses():
    # A pattern that passes at some N_HYP passes at every smaller N_HYP
    for n_hyp, lengths in RULE_TABLE.items():
        for length in lengths:
            assert mrc.check_pattern(ch.DEFAULT_PATTERN, length, n_hyp), (n_hyp, length)


def test_rule_limits():
    symbols = [1 + 1j] * 8
    assert not mrc.check_pattern(symbols, 8, 4)
    assert mrc.check_pattern(ALTERNATING, 8, 4)
    assert not mrc.check_pattern(ch.DEFAULT_PATTERN, 8, 11)


def test_half_symbol_condition():
    # These meet the lag bound but not |R(1)| <= L/2
    for pattern, length in ((0xD8F1, 8), (0x7ED4D57B, 16)):
        symbols = [complex(*p) for p in mrc.preamble_symbols(pattern, length)]
        assert abs(mrc.autocorrelation(symbols, 1)) > length / 2
        for lag in range(1, (mrc.N_HYP - 1) // 2 + 1):
            assert abs(mrc.autocorrelation(symbols, lag)) + 3.06 * lag <= 1.6 * length
        assert not mrc.check_pattern(pattern, length, mrc.N_HYP)
