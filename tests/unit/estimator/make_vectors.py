#!/usr/bin/env python3
"""Writes the estimator unit test vectors of one scenario from the model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import estimator  # noqa: E402


SCENARIOS = {
    # name: fft_8k, alpha, symbols, exclusion pattern, pilot density, coefficient style, input gaps
    # A density of None puts a continual pilot in every valid slot in 8K mode
    # and in every other valid slot in 4K mode.
    "edges_4k": (False, 2, 3, "edges", 0.05, "unity", "none"),
    "runs_8k": (True, 3, 2, "runs", 0.10, "unity", "none"),
    "dense_4k": (False, 0, 2, "none", 0.60, "random", "none"),
    "pairs_8k": (True, 7, 2, "pairs", 0.70, "random", "random"),
    "sparse_4k": (False, 1, 3, "sparse", 0.08, "unity", "random"),
    "gaps_8k": (True, 4, 2, "gaps", 0.20, "unity", "none"),
    "allexcluded_4k": (False, 5, 2, "all", 0.00, "unity", "none"),
    "wrap_4k": (False, 6, 3, "wrap", 0.50, "unity", "none"),
    "edgegap_4k": (False, 2, 3, "edgegap", 0.50, "unity", "none"),
    "edgegap_8k": (True, 2, 2, "edgegap", 0.50, "unity", "none"),
    "edgepair_4k": (False, 2, 2, "edgepair", 0.50, "unity", "none"),
    "edgepair_8k": (True, 2, 2, "edgepair", 0.50, "unity", "none"),
    "edgelimit_4k": (False, 3, 3, "edgelimit", 0.50, "random", "none"),
    "edgelimit_8k": (True, 3, 2, "edgelimit", 0.50, "random", "none"),
    "edgefar_4k": (False, 1, 2, "edgefar", 0.50, "unity", "none"),
    "edgefar_8k": (True, 1, 2, "edgefar", 0.50, "unity", "none"),
    "edgecount_4k": (False, 4, 2, "edgecount", 0.30, "unity", "none"),
    "restart_4k": (False, 3, 4, "edges", 0.30, "unity", "none"),
    "restart_8k": (True, 1, 3, "runs", 0.30, "random", "random"),
    "spread_4k": (False, 2, 3, "spread12", None, "unity", "none"),
    "spread_8k": (True, 1, 3, "spread12", None, "random", "none"),
    "fewslots_4k": (False, 0, 3, "spread6", None, "random", "none"),
    "fewslots_8k": (True, 3, 3, "spread6", None, "unity", "none"),
}

# Random marks with about 0.5% valid slots, one seed each
SEED_OFFSET = {}
for seed in range(1, 9):
    for mode in ("4k", "8k"):
        name = "rare%d_%s" % (seed, mode)
        SCENARIOS[name] = (mode == "8k", seed % 4, 3, "rare", None, "unity", "none")
        SEED_OFFSET[name] = 100 * seed + 50 * (mode == "8k")

# Symbols of the first run where the scenario stops and starts again
FIRST_RUN = {"restart_4k": 2, "restart_8k": 1}


def chosen_slots(kind, count, rng):
    if kind == "rare":
        return [j for j in range(4096) if rng.random() < 0.005]

    # One slot per stretch of the band, every other one in the first estimate
    # word of its mark word, which is fetched right after a mark word pop.
    number = int(kind[len("spread"):])
    slots_per_mark = 64 if count == 4096 else 32
    stretch = 4096 // number
    slots = []
    for i in range(number):
        base = i * stretch
        if i % 2 == 0:
            mark = rng.randrange(base // slots_per_mark, (base + stretch) // slots_per_mark)
            slots.append(max(base, mark * slots_per_mark + rng.randrange(8)))
        else:
            slots.append(rng.randrange(base, base + stretch))
    return slots


def excluded_pattern(kind, count, rng):
    excluded = [False] * count
    if kind == "rare" or kind.startswith("spread"):
        excluded = [True] * count
        width = count // 4096
        for j in chosen_slots(kind, count, rng):
            for k in range(width * j, width * j + width):
                excluded[k] = False
    elif kind == "edges":
        for k in range(count):
            excluded[k] = k < 148 or k >= count - 236 or 2000 <= k < 2011
    elif kind == "runs":
        for start, length in ((0, 330), (1500, 64), (3000, 900), (7000, 17), (count - 500, 500)):
            for k in range(start, min(count, start + length)):
                excluded[k] = True
        for k in range(count):
            if rng.random() < 0.03:
                excluded[k] = True
    elif kind == "pairs":
        for k in range(count):
            excluded[k] = rng.random() < 0.45
    elif kind == "sparse":
        for k in range(count):
            excluded[k] = k % 37 != 5
    elif kind == "gaps":
        for k in range(count):
            excluded[k] = not (900 <= k < 1400 or 6100 <= k < 6180 or k in (4000, 4001, 4003))
    elif kind == "wrap":
        for k in range(count):
            excluded[k] = 41 <= k < count - 196
    elif kind == "edgegap":
        for k in range(count):
            excluded[k] = 6 <= k < count - 70 or k >= count - 64
    elif kind == "edgepair":
        for k in range(count):
            excluded[k] = 6 <= k < count - 6
    elif kind == "edgelimit":
        # the first valid slot above the late ones starts at subcarrier 31 (4K) or 32 (8K)
        low, high, top = (24, 34, 12) if count == 8192 else (27, 32, 8)
        for k in range(count):
            excluded[k] = not (low <= k < high or k >= count - top)
    elif kind == "edgefar":
        low = 20
        high = 32 if count == 8192 else 26
        for k in range(count):
            excluded[k] = not (low <= k < high or count - 32 <= k < count - 32 + high - low)
    elif kind == "edgecount":
        # 260 valid slots below the top edge, 4 modulo 256
        for k in range(count):
            excluded[k] = not (k < 4 or 1000 <= k < 1256 or k >= count - 8)
    elif kind == "all":
        excluded = [True] * count
    return excluded


def coefficients(style, rng, taps):
    if style == "unity":
        coef = [rng.randint(-20, 60) for _ in range(taps)]
        coef[taps // 2 - 1] += 512 - sum(coef)
        return coef
    return [rng.randint(-2048, 2047) for _ in range(taps)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scenario", choices=sorted(SCENARIOS))
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--taps", type=int, default=12)
    args = parser.parse_args()

    fft_8k, alpha, symbols, pattern, density, style, gaps = SCENARIOS[args.scenario]
    rng = random.Random(args.seed + SEED_OFFSET.get(args.scenario, 0))
    count = 8192 if fft_8k else 4096
    excluded = excluded_pattern(pattern, count, rng)
    coef = coefficients(style, rng, args.taps)
    valid_slots = [j for j, valid in enumerate(estimator.slot_valid(excluded, fft_8k)) if valid]
    if density is None:
        continual = set()
        for order, j in enumerate(valid_slots):
            if fft_8k:
                continual.add(2 * j + rng.randrange(2))
            elif order % 2 == 0:
                continual.add(j)
    else:
        continual = {k for k in range(count) if rng.random() < density}

    table = [rng.getrandbits(256) for _ in range(estimator.WORDS)]
    extremes = (32767, 32766, 32765, -32768, -32767, 2, 1, 0, -1, -2)
    for slot in rng.sample(range(estimator.SLOTS), 200):
        estimator.set_slot(table, slot, rng.choice(extremes), rng.choice(extremes))

    # Every valid slot gets its own value, so that an entry read from the wrong
    # slot or symbol changes S.
    if density is None:
        for j, piece in zip(valid_slots, rng.sample(range(1 << 32), len(valid_slots))):
            estimator.set_slot(table, j, piece, piece >> 16)
    initial = list(table)

    beats = []
    expected = []
    for symbol in range(symbols):
        expected.extend(estimator.smooth(table, excluded, coef, fft_8k))
        phase = (3 + symbol) % 128
        pilots = []
        for k in range(count):
            if excluded[k]:
                kind = 4
            elif k % 128 == phase:
                kind = 2
            elif k in continual:
                kind = 3
            else:
                kind = rng.choice((0, 0, 0, 1, 5))
            raw_re = rng.randint(-32768, 32767)
            raw_im = rng.randint(-32768, 32767)
            if rng.random() < 0.05:
                raw_re = rng.choice((32767, -32768))
                raw_im = rng.choice((32767, -32768))
            if kind in (2, 3):
                pilots.append((k, raw_re, raw_im))
            gap = 1
            if gaps == "random" and rng.random() < 0.1:
                gap = rng.randint(2, 6)
            beats.append((gap, kind, raw_re & 0xFFFF, raw_im & 0xFFFF))
        table = estimator.update_table(table, pilots, alpha, fft_8k)

    os.makedirs(args.outdir, exist_ok=True)

    def write(name, lines):
        with open(os.path.join(args.outdir, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    config = [int(fft_8k), alpha, symbols, count] + [c & 0xFFF for c in coef]
    config.append(FIRST_RUN.get(args.scenario, symbols))
    write("config.hex", ["%08x" % value for value in config])
    marks = []
    for word in range(128):
        bits = 0
        for i in range(64):
            k = 64 * word + i
            if k < count and excluded[k]:
                bits |= 1 << i
        marks.append("%016x" % bits)
    write("marks.hex", marks)
    write("table_initial.hex", ["%064x" % word for word in initial])
    write("table_final.hex", ["%064x" % word for word in table])
    write("beats.hex", ["%x%x%04x%04x" % beat for beat in beats])
    lines = []
    for s_re, s_im, mant, shift, csw in expected:
        value = (csw << 49) | (shift << 44) | (mant << 32) | ((s_im & 0xFFFF) << 16) | (s_re & 0xFFFF)
        lines.append("%014x" % value)
    write("expected.hex", lines)


if __name__ == "__main__":
    main()
