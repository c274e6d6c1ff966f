"""Measures two properties of the model on the channel model and prints them as text tables.

    python3 model/accuracy.py snr        # the status word's SNR estimate against the channel's SNR
    python3 model/accuracy.py tracking   # symbol errors against the carrier offset, per modulation and L
    python3 model/accuracy.py edges      # symbol errors at the largest offset that the tracking part found clean

Each packet has a seed of its own, so a run repeats exactly. The output is the run record
runs/model_accuracy.txt (all three parts, in that order). The edges part takes its offsets from the
tracking part's packets and runs them first (without printing) when the tracking part is not asked for.
The SNR part runs 200,000 packets; all three parts took 12 minutes at THREADS=8.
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
SNR_SEEDS = range(1, 20001)
SNR_LIMITS = (1.0, 1.5, 2.0, 2.5, 3.0)  # distances from the channel's SNR, in dB, counted per point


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
    results = dict(zip(jobs, pool.map(snr_packet, jobs, chunksize=8)))
    print("SNR estimate in dB: QPSK, L = 16, default pattern, branch gains 1, 0.0005 turns per symbol, 400 symbols,")
    print(f"seeds {SNR_SEEDS.start} to {SNR_SEEDS.stop - 1}, lowest to highest of the {len(SNR_SEEDS)} packets; "
          "'N zero': N packets had an error sum of 0")
    print("preamble LSB per axis  " + "".join(f"{f'{s} dB':<28s}" for s in SNR_POINTS).rstrip())
    for a in SNR_AMPLITUDES:
        cells = []
        for s in SNR_POINTS:
            values = [results[(a, s, seed)] for seed in SNR_SEEDS if results[(a, s, seed)] != math.inf]
            zero = len(SNR_SEEDS) - len(values)
            text = f"{min(values):.2f} to {max(values):.2f}" if values else ""
            cells.append(text + (", " if text and zero else "") + (f"{zero} zero" if zero else ""))
        print(f"{a:<23d}" + "".join(f"{c:<28s}" for c in cells).rstrip())
    print("Largest distance of a finite estimate from the channel's SNR, in dB, over the points from 15 dB up to")
    for a in SNR_AMPLITUDES:
        spans = []
        for top in SNR_POINTS[1:]:
            errors = [results[(a, s, seed)] - s for s in SNR_POINTS if s <= top for seed in SNR_SEEDS
                      if results[(a, s, seed)] != math.inf]
            spans.append(f"{top} dB: {min(errors):+.2f} / {max(errors):+.2f}")
        print(f"  {a} LSB: " + ", ".join(spans))
    print("Packets with a finite estimate more than the given distance from the channel's SNR, per point")
    print("preamble, distance     " + "".join(f"{f'{s} dB':<10s}" for s in SNR_POINTS).rstrip())
    for a in SNR_AMPLITUDES:
        for d in SNR_LIMITS:
            counts = [sum(abs(results[(a, s, seed)] - s) > d for seed in SNR_SEEDS if results[(a, s, seed)] != math.inf)
                      for s in SNR_POINTS]
            print(f"{f'{a} LSB, {d:.1f} dB':<23s}" + "".join(f"{n:<10d}" for n in counts).rstrip())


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
    """Prints the table and returns, per case, the largest offset up to which every packet was clean."""
    edges = {}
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
            edges[(m, length)] = clean
    return edges


# EDGES OF THE TRACKING RANGE
EDGE_PACKETS = range(300, 1300)


def edges_table(pool, edges):
    cases = [(m, length) for m in MODULATIONS for length in LENGTHS if edges[(m, length)] is not None]
    jobs = [(m, length, edges[(m, length)], k) for m, length in cases for k in EDGE_PACKETS]
    results = dict(zip(jobs, pool.map(tracking_packet, jobs, chunksize=8)))
    print(f"Symbol errors at the largest offset of each case at which all {PACKETS} packets of the tracking part were clean:")
    print("(for a case clean at every offset, the largest offset measured), on the same channel as there,")
    print(f"packets {EDGE_PACKETS.start} to {EDGE_PACKETS.stop - 1} ({len(EDGE_PACKETS)} packets, none of them among its {PACKETS}).")
    print("Last column, one entry per packet with errors: first payload symbol in error (the first payload symbol is 0)")
    print("and, in brackets, that packet's symbol errors")
    print("case              offset          packets with errors   symbol errors   per packet")
    for m, length in cases:
        cfo = edges[(m, length)]
        hit = [results[(m, length, cfo, k)] for k in EDGE_PACKETS if results[(m, length, cfo, k)][0]]
        case = f"{MODULATIONS[m]}, L = {length}"
        first = ", ".join(f"{r[1]} ({r[0]})" for r in sorted(hit, key=lambda r: (r[1], r[0])))
        print(f"{case:<18s}{cfo:<16g}{f'{len(hit)} of {len(EDGE_PACKETS)}':<22s}{sum(r[0] for r in hit):<16d}{first}".rstrip())
    missing = [f"{MODULATIONS[m]}, L = {length}" for m in MODULATIONS for length in LENGTHS if edges[(m, length)] is None]
    if missing:
        print("no clean offset, not run: " + "; ".join(missing))


if __name__ == "__main__":
    parts = sys.argv[1:] or ["snr", "tracking", "edges"]
    unknown = [p for p in parts if p not in ("snr", "tracking", "edges")]
    if unknown:
        sys.exit(f"unknown part {unknown[0]}: use snr, tracking or edges")
    with multiprocessing.Pool(int(os.environ.get("THREADS", "4"))) as pool:
        edges = None
        for k, part in enumerate(parts):
            if k:
                print()
            if part == "snr":
                snr_table(pool)
            elif part == "tracking":
                edges = tracking_table(pool)
            else:
                if edges is None:
                    with open(os.devnull, "w") as quiet:
                        stdout, sys.stdout = sys.stdout, quiet
                        try:
                            edges = tracking_table(pool)
                        finally:
                            sys.stdout = stdout
                edges_table(pool, edges)
