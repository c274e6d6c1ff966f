import cmath
import math
import random

import pytest

import channel as ch
import gen_vectors as gv
import mrc_model as mrc
from float_receiver import receive_float


def polar(magnitude, turns):
    return magnitude * cmath.exp(2j * math.pi * turns)


def build(**fields):
    fields.setdefault("pattern", ch.DEFAULT_PATTERN)
    fields.setdefault("gains", (polar(0.9, 0.15), polar(0.7, -0.2)))
    fields.setdefault("amplitude", 110)
    return ch.build_packet(ch.PacketSpec(**fields))


def hard_bits(llrs):
    return [0 if value > 0 else 1 for value in llrs]


def bit_errors(packet, bits):
    per_symbol = 2 * mrc.BITS_PER_AXIS[packet.registers.modulation]
    received = [bit for row in packet.llrs for bit in hard_bits(row)]
    return sum(a != b for a, b in zip(received, bits[:per_symbol * len(packet.llrs)]))


def split_packets(outputs):
    packets = []
    current = []
    for beat in outputs:
        current.append(beat)
        if beat[2]:
            packets.append(current)
            current = []
    assert not current
    return packets


def flags_of(packet_beats):
    return (packet_beats[-3][0] >> 28) & 0xFF


# R1: timing under a band-limited pulse

@pytest.mark.parametrize("length", [8, 16, 32])
def test_r1_picks_true_timing(length):
    for timing in range(mrc.N_HYP):
        for modulation in (mrc.QPSK, mrc.QAM16, mrc.QAM64):
            built = build(modulation=modulation, length=length, nsym=24, timing=timing,
                          snr_db=28, cfo=0.0005, seed=1000 * length + 10 * timing + modulation)
            _, packets = mrc.receive(built.beats)
            assert packets[0].hypothesis == timing, (length, timing, modulation)
            assert bit_errors(packets[0], built.bits) <= len(built.bits) // 100


@pytest.mark.parametrize("n_hyp", [4, 12])
def test_r1_other_window_sizes(n_hyp):
    for timing in (0, n_hyp // 2, n_hyp - 1):
        built = build(modulation=mrc.QAM16, length=16, nsym=16, timing=timing, snr_db=30,
                      n_hyp=n_hyp, seed=77 + timing)
        _, packets = mrc.receive(built.beats, n_hyp=n_hyp)
        assert packets[0].hypothesis == timing
        assert bit_errors(packets[0], built.bits) == 0


# R2: bit-exact against floating point at equal average power

@pytest.mark.parametrize("modulation", [mrc.QAM16, mrc.QAM64])
def test_r2_matches_float_reference(modulation):
    mismatches = errors = total = 0
    for k, (cfo, gains) in enumerate([(0.0, (polar(1.0, 0.1), polar(0.8, 0.6))),
                                      (0.001, (polar(0.7, -0.3), polar(0.9, 0.2))),
                                      (-0.002, (polar(1.0, 0.45), polar(0.4, -0.1)))]):
        built = build(modulation=modulation, length=32, nsym=300, timing=(k + 2) % mrc.N_HYP, gains=gains,
                      cfo=cfo / (4 if modulation == mrc.QAM64 else 1), snr_db=38,
                      amplitude=140, seed=2000 + 10 * modulation + k)
        _, packets = mrc.receive(built.beats)
        packet = packets[0]
        best, reference = receive_float(packet.samples, packet.registers)
        assert best == packet.hypothesis == (k + 2) % mrc.N_HYP
        for exact, floating in zip(packet.llrs, reference):
            mismatches += sum(a != b for a, b in zip(hard_bits(exact), hard_bits(floating)))
        errors += bit_errors(packet, built.bits)
        total += len(built.bits)
    assert mismatches <= total // 1000
    assert errors <= total // 1000


def test_equal_average_power():
    rng = random.Random(5)
    for modulation in (mrc.QPSK, mrc.QAM16, mrc.QAM64):
        bits = [rng.getrandbits(1) for _ in range(6 * 4000)]
        per_symbol = ch.symbol_bits(modulation)
        levels = [ch.bits_to_levels(bits[i:i + per_symbol], modulation)
                  for i in range(0, len(bits) - per_symbol + 1, per_symbol)]
        power = sum(i * i + q * q for i, q in levels) / len(levels)
        assert abs(power * ch.SCALE[modulation] ** 2 - 2) < 0.1


# R7: tlast one sample early or late

@pytest.mark.parametrize("timing", [0, mrc.N_HYP - 1])
@pytest.mark.parametrize("modulation", [mrc.QPSK, mrc.QAM64])
def test_r7_early_and_late_tlast(timing, modulation):
    built = build(modulation=modulation, length=16, nsym=30, timing=timing, snr_db=30, seed=5)
    follow = build(modulation=mrc.QAM16, length=8, nsym=10, timing=3, snr_db=30, seed=6)
    reference = split_packets(mrc.receive(built.beats + follow.beats)[0])

    early = gv.set_tlast(built.beats[:-1], -1)
    extra = (mrc.pack_sample(((100, -100), (50, 50))), 0, 0)
    late = gv.set_tlast(built.beats + [extra], -1)
    for beats, flag in ((early, mrc.TLAST_EARLY), (late, mrc.TLAST_LATE)):
        outputs, packets = mrc.receive(beats + follow.beats)
        result = split_packets(outputs)
        assert len(result) == 2
        assert len(result[0]) == 30 + 4
        assert flags_of(result[0]) == flag
        assert result[1] == reference[1]
        if timing == mrc.N_HYP - 1 or flag == mrc.TLAST_LATE:
            assert result[0][:30] == reference[0][:30]
        assert packets[0].hypothesis == timing


def test_early_tlast_fills_zero():
    built = build(modulation=mrc.QPSK, length=8, nsym=20, timing=2, snr_db=30, seed=8)
    cut = gv.set_tlast(built.beats[:-10], -1)
    _, packets = mrc.receive(cut)
    packet = packets[0]
    assert packet.flags == mrc.TLAST_EARLY
    assert all(sample == ((0, 0), (0, 0)) for sample in packet.samples[-10:])
    assert len(packet.outputs) == 20


def test_tlast_on_configuration_beat():
    built = build(modulation=mrc.QAM16, length=8, nsym=5, timing=2, threshold=1, seed=9)
    outputs, packets = mrc.receive(gv.set_tlast(built.config, -1))
    assert len(outputs) == 5 + 4
    assert packets[0].flags == mrc.TLAST_EARLY
    assert packets[0].lock == 0
    assert all(beat[0] == 0 for beat in outputs[:5])


def test_configuration_beat_among_samples():
    built = build(modulation=mrc.QPSK, length=8, nsym=10, timing=2, seed=10)
    beats = list(built.beats)
    position = len(built.config) + 30
    beats[position] = mrc.config_beat(mrc.LOOP, 0)
    receiver = mrc.Receiver()
    receiver.run(beats)
    packet = receiver.packets[0]
    assert packet.flags == mrc.CFG_IN_SAMPLES
    assert packet.samples[30] == mrc.unpack_sample(beats[position][0])
    assert receiver.registers.mu == ch.default_loop(mrc.QPSK, 110, built.spec.gains)[0]


def test_equal_metrics_pick_lowest_hypothesis():
    zero = ((0, 0), (0, 0))
    samples = [zero] * (mrc.N_HYP + 30)
    preamble = mrc.preamble_symbols(ch.DEFAULT_PATTERN, 8)
    best, _, metrics = mrc.correlator(samples, preamble)
    assert best == 0 and set(metrics) == {0}

    # Same on-time samples for hypotheses 2 and 3, nothing else
    for k, (p_i, p_q) in enumerate(preamble):
        samples[2 + 2 * k] = ((100 * p_i, 100 * p_q), (0, 0))
        samples[3 + 2 * k] = ((100 * p_i, 100 * p_q), (0, 0))
    best, _, metrics = mrc.correlator(samples, preamble)
    assert metrics[2] == metrics[3] == max(metrics)
    assert best == 2


# Idle drop rule and reset

def test_idle_drop_sets_dropped_once():
    orphan = build(modulation=mrc.QPSK, length=8, nsym=4, timing=1, seed=11).beats[5:]
    first = build(modulation=mrc.QPSK, length=8, nsym=4, timing=1, seed=12)
    second = build(modulation=mrc.QPSK, length=8, nsym=4, timing=1, seed=13)
    outputs, packets = mrc.receive(orphan + first.beats + second.beats)
    assert [packet.flags for packet in packets] == [mrc.DROPPED, 0]

    clean = split_packets(mrc.receive(first.beats)[0])[0]
    dropped = split_packets(outputs)[0]
    assert dropped[:-3] == clean[:-3]
    assert dropped[-3][0] == clean[-3][0] | mrc.DROPPED << 28


def test_idle_configuration_beats_write_nothing():
    beats = [mrc.config_beat(mrc.LOOP, 0), mrc.config_beat(mrc.LOCK, 0xFFFF),
             mrc.config_beat(mrc.HEADER, mrc.header_value(2, 2, 99), last=True)]
    receiver = mrc.Receiver()
    receiver.run(beats)
    assert receiver.registers == mrc.Registers()
    assert receiver.outputs == [] and receiver.dropped


def test_reset_in_configuration_beats():
    cut = build(modulation=mrc.QAM64, length=16, nsym=20, timing=3, threshold=7, seed=14)
    after = build(modulation=mrc.QAM16, length=8, nsym=10, timing=5, seed=15)

    receiver = mrc.Receiver()
    receiver.run(cut.beats[:2])
    assert receiver.outputs == [] and receiver.registers.pattern0 != 0
    receiver.reset()
    assert receiver.registers == mrc.Registers()
    receiver.run(cut.beats[2:])
    assert receiver.outputs == [] and receiver.dropped
    receiver.run(after.beats)

    clean = split_packets(mrc.receive(after.beats)[0])[0]
    assert receiver.packets[0].flags == mrc.DROPPED
    assert receiver.outputs[:-3] == clean[:-3]


# Persistence and packet edges

def test_registers_persist():
    full = build(modulation=mrc.QAM16, length=16, nsym=12, timing=2, threshold=40,
                 loop=(7, 1, 5, 1, 5), seed=16)
    lean = build(modulation=mrc.QAM64, length=16, nsym=12, timing=4, threshold=40,
                 loop=(7, 1, 5, 1, 5), registers=("HEADER",), seed=17)
    complete = build(modulation=mrc.QAM64, length=16, nsym=12, timing=4, threshold=40,
                     loop=(7, 1, 5, 1, 5), seed=17)
    persisted = split_packets(mrc.receive(full.beats + lean.beats)[0])[1]
    fresh = split_packets(mrc.receive(complete.beats)[0])[0]
    assert persisted == fresh

    defaults = split_packets(mrc.receive(lean.beats)[0])[0]
    assert defaults != fresh


def test_header_twice_later_holds():
    built = build(modulation=mrc.QPSK, length=8, nsym=6, timing=1, seed=18)
    first = mrc.config_beat(mrc.HEADER, mrc.header_value(2, 2, 500))
    assert mrc.receive([first] + built.beats)[0] == mrc.receive(built.beats)[0]


def test_reserved_codes_and_addresses():
    built = build(modulation=mrc.QPSK, length=8, nsym=6, timing=1, seed=19)
    reference = mrc.receive(built.beats)[0]
    for value, flag in ((mrc.header_value(3, 0, 6), mrc.MOD_RESERVED),
                        (mrc.header_value(0, 3, 6), mrc.PLEN_RESERVED)):
        outputs = mrc.receive([mrc.config_beat(mrc.HEADER, value)] + built.beats[1:])[0]
        assert outputs[:-3] == reference[:-3]
        assert flags_of(outputs) == flag
    extra = [mrc.config_beat(address, 0xFFFFFFFF) for address in (5, 0x80, 0xFF)]
    assert mrc.receive(built.beats[:1] + extra + built.beats[1:])[0] == reference


def test_zero_payload_symbols():
    built = build(modulation=mrc.QAM64, length=16, nsym=0, timing=6, snr_db=30, seed=20)
    outputs, packets = mrc.receive(built.beats)
    packet = packets[0]
    assert len(outputs) == 4
    assert packet.estimates == [packet.estimates[0]]
    assert packet.signal_energy == packet.error_energy == 0
    assert outputs[2][0] == outputs[3][0] == 0
    h0, h1 = packet.estimates[0]
    assert outputs[0][0] & 0x3FFF == h0[0] & 0x3FFF
    assert (outputs[1][0] >> 14) & 0x3FFF == h1[1] & 0x3FFF


def test_phase_loop_tracks_frequency_offset():
    cfo = 0.002
    built = build(modulation=mrc.QPSK, length=32, nsym=300, timing=2, cfo=cfo, snr_db=25,
                  seed=21)
    _, packets = mrc.receive(built.beats)
    expected = cfo * 65536
    for frequencies in packets[0].frequencies:
        settled = frequencies[-100:]
        assert abs(sum(settled) / len(settled) - expected) < 0.15 * expected
    assert bit_errors(packets[0], built.bits) == 0


def test_pll_off_freezes_oscillator():
    built = build(modulation=mrc.QAM16, length=16, nsym=40, timing=2, snr_db=30,
                  loop=(8, 1, 5, 0, 6), seed=22)
    _, packets = mrc.receive(built.beats)
    assert all(pd == (0, 0) for pd in packets[0].phase_errors)
    assert all(theta == 0 for branch in packets[0].thetas for theta in branch)


# Output format of every generated case

@pytest.mark.parametrize("name", list(gv.CASES))
def test_case_output_format(name):
    beats = gv.case_beats(name)
    outputs, packets = mrc.receive(beats)
    result = split_packets(outputs)
    assert len(result) == len(packets)
    for packet, packet_beats in zip(packets, result):
        nsym = packet.registers.nsym
        lanes = 2 * mrc.BITS_PER_AXIS[packet.registers.modulation]
        assert len(packet_beats) == nsym + 4
        for data, user, last in packet_beats[:nsym]:
            assert user == 0 and last == 0
            assert data >> (6 * lanes) == 0
        status = packet_beats[nsym:]
        assert [beat[1] for beat in status] == [1, 1, 1, 1]
        assert [beat[2] for beat in status] == [0, 0, 0, 1]
        assert status[0][0] >> 33 == 0
        assert status[1][0] >> 34 == 0
        assert status[2][0] >> 32 == 0 and status[3][0] >> 32 == 0
    payload = sum(packet.registers.nsym for packet in packets)
    assert len(beats) + 8 * payload < 20000


def test_case_timing_hypotheses():
    for timing, built in enumerate(gv.case_timing()):
        _, packets = mrc.receive(built.beats)
        assert packets[0].hypothesis == timing
        assert bit_errors(packets[0], built.bits) == 0


def test_case_pattern_worst_hypotheses():
    for built in gv.case_pattern_worst():
        _, packets = mrc.receive(built.beats)
        assert packets[0].hypothesis == 0
        assert bit_errors(packets[0], built.bits) == 0


def test_case_framing_flags():
    _, packets = mrc.receive(gv.case_beats("framing"))
    flags = [packet.flags for packet in packets]
    expected = [mrc.CFG_IN_SAMPLES, mrc.TLAST_EARLY, mrc.TLAST_EARLY, mrc.TLAST_LATE,
                mrc.TLAST_LATE, mrc.TLAST_EARLY, mrc.MOD_RESERVED, mrc.PLEN_RESERVED, 0, 0]
    assert flags[0::2] == expected
    assert flags[1::2] == [0] * len(expected)


def test_case_idle_drop_flags():
    _, packets = mrc.receive(gv.case_beats("idle_drop"))
    assert [packet.flags for packet in packets] == [mrc.DROPPED] * 4
