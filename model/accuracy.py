"""Measures two properties of the model on the channel model and prints them as text tables.

    python3 model/accuracy.py snr        # the status word's SNR estimate against the channel's SNR
    python3 model/accuracy.py tracking   # symbol errors against the carrier offset, per modulation and L

Each packet has a seed of its own, so a run repeats exactly. The output is the run record
runs/model_accuracy.txt (both parts, in that order).
"""
import math
import multiprocessing
import os
import random
import sys

import channel
import mrc_model as mrc

MODULATIONS = {mrc.QPSK: "QPSK", mrc.QAM16: "16-QAM", mrc.QAM64: "64-QAM"}

# SNR ESTIMATE
SNR_AMPLITUDES = (60, 150)
SNR_POINTS = (15, 25, 30, 35, 40)
SNR_SEEDS = range(1, 6)


def estimate_db(packet, modulation):
    """The SNR estimate of the status word: signal power about 32 g times the mean of |s|^2, error power
    about 256 times the error term (specification, Energy sums)."""
    mean_s2 = 2 * mrc.MEAN_POWER_RATIO[modulation]
    if packet.error_energy == 0:
        return math.inf
    return 10 * math.log10(32 * packet.signal_energy * mean_s2 / (256 * packet.error_energy))


def snr_packet(args):
    amplitude, snr_db, seed = args
    spec = channel.PacketSpec(modulation=mrc.QPSK, length=16, nsym=400, pattern=channel.DEFAULT_PATTERN,
                              gains=(1 + 0j, 1 + 0j), cfo=0.0005, snr_db=snr_db, amplitude=amplitude, seed=seed)
    built = channel.build_packet(spec)
    packet = mrc.receive(built.beats)[1][0]
    return estimate_db(packet, mrc.QPSK)


def snr_table(pool):
    jobs = [(a, s, seed) for a in SNR_AMPLITUDES for s in SNR_POINTS for seed in SNR_SEEDS]
    results = dict(zip(jobs, pool.map(snr_packet, jobs)))
    print("SNR estimate in dB: QPSK, L = 16, default pattern, branch gains 1, 0.0005 turns per symbol, 400 symbols,")
    print(f"seeds {SNR_SEEDS.start} to {SNR_SEEDS.stop - 1}, lowest to highest of the {len(SNR_SEEDS)} packets; 'N zero': N packets had an error sum of 0")
    print("preamble LSB per axis  " + "".join(f"{f'{s} dB':<22s}" for s in SNR_POINTS).rstrip())
    for a in SNR_AMPLITUDES:
        cells = []
        for s in SNR_POINTS:
            values = [results[(a, s, seed)] for seed in SNR_SEEDS if results[(a, s, seed)] != math.inf]
            zero = len(SNR_SEEDS) - len(values)
            low, high = (min(values), max(values)) if values else (None, None)
            text = "" if not values else f"{low:.1f}" if round(low, 1) == round(high, 1) else f"{low:.1f} to {high:.1f}"
            cells.append(text + (", " if text and zero else "") + (f"{zero} zero" if zero else ""))
        print(f"{a:<23d}" + "".join(f"{c:<22s}" for c in cells).rstrip())


# TRACKING RANGE
OFFSETS = (0.0005, 0.001, 0.0015, 0.002, 0.0025, 0.003, 0.004, 0.005)
LENGTHS = (8, 16, 32)
PACKETS = 40
TRACKING_SNR = 36
TRACKING_SYMBOLS = 200


def tracking_packet(args):
    modulation, length, cfo, index = args
    rng = random.Random(100000 * modulation + 1000 * length + index)
    gains = tuple(rng.uniform(0.55, 0.95) * complex(math.cos(phi), math.sin(phi))
                  for phi in (rng.uniform(0, 2 * math.pi) for _ in range(2)))
    spec = channel.PacketSpec(modulation=modulation, length=length, nsym=TRACKING_SYMBOLS,
                              pattern=channel.DEFAULT_PATTERN, timing=rng.randrange(mrc.N_HYP), gains=gains,
                              cfo=cfo, phase=rng.random(), snr_db=TRACKING_SNR, amplitude=rng.uniform(120, 180),
                              seed=1000 + index)
    built = channel.build_packet(spec)
    packet = mrc.receive(built.beats)[1][0]
    errors = [n for n, (got, sent) in enumerate(zip(packet.decisions, built.symbols)) if tuple(got) != tuple(sent)]
    return len(errors), errors[0] if errors else None


def tracking_table(pool):
    jobs = [(m, length, cfo, k) for m in MODULATIONS for length in LENGTHS for cfo in OFFSETS for k in range(PACKETS)]
    results = dict(zip(jobs, pool.map(tracking_packet, jobs, chunksize=8)))
    print(f"Symbol errors against the carrier offset: default_loop, default pattern, {TRACKING_SNR} dB, branch gains 0.55 to 0.95")
    print(f"at random phases, preamble 120 to 180 LSB per axis, timing 0 to N_HYP - 1 samples, {TRACKING_SYMBOLS} symbols,")
    print(f"{PACKETS} packets per point (the same {PACKETS} channels at every offset). Each cell: packets with errors, "
          "symbol errors, first payload symbol in error")
    print("case              " + "".join(f"{cfo:<16g}" for cfo in OFFSETS) + "clean up to")
    for m in MODULATIONS:
        for length in LENGTHS:
            cells, clean, broken = [], None, False
            for cfo in OFFSETS:
                runs = [results[(m, length, cfo, k)] for k in range(PACKETS)]
                hit = [r for r in runs if r[0]]
                if hit:
                    cells.append(f"{len(hit)}, {sum(r[0] for r in hit)}, {min(r[1] for r in hit)}")
                    broken = True
                else:
                    cells.append("0")
                    clean = clean if broken else cfo
            case = f"{MODULATIONS[m]}, L = {length}"
            print(f"{case:<18s}" + "".join(f"{c:<16s}" for c in cells) + ("none" if clean is None else f"{clean:g}" + ("" if broken else " or more")))


if __name__ == "__main__":
    parts = sys.argv[1:] or ["snr", "tracking"]
    unknown = [p for p in parts if p not in ("snr", "tracking")]
    if unknown:
        sys.exit(f"unknown part {unknown[0]}: use snr or tracking")
    with multiprocessing.Pool(int(os.environ.get("THREADS", "4"))) as pool:
        for k, part in enumerate(parts):
            if k:
                print()
            {"snr": snr_table, "tracking": tracking_table}[part](pool)
