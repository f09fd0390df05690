"""Writes NCP decoder test cases with the model's expected results.

Line formats read by the testbench:
  C blocks iterations ready_percent seed
  Y slot drop period offset spacing cells      one received symbol, then its cell words
  W word lambda_i lambda_q stored              stored is 1 for a cell the block store keeps
  X beats words                                 expected counts for the symbol, then
  B data status last                            ncp_ port beats
  R slot index data header                      result words, header last
"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import common, ncp  # noqa: E402

PERIOD = 8192
BLOCK_CELLS = ncp.BLOCK_CELLS


def cells_from_payloads(payloads, rng, snr_db, flips=0, gain=1.0, weights=None):
    """Cell words; weights is a (lowest, highest) csw per block, else csw 40 to 63 (or extremes with gain)."""
    sigma = ncp.QPSK_LEVEL * math.sqrt(10 ** (-snr_db / 10)) if snr_db is not None else 0.0
    words = []
    for j, payload in enumerate(payloads):
        bits = ncp.encode_block(payload)
        for n in range(ncp.BLOCK_CELLS):
            values = []
            for bit in (bits[2 * n], bits[2 * n + 1]):
                level = gain * (ncp.QPSK_LEVEL if bit == 0 else -ncp.QPSK_LEVEL)
                if rng.random() < flips:
                    level = -level
                values.append(common.sat13(int(round(level + rng.gauss(0.0, sigma)))))
            if weights is not None:
                csw = rng.randint(*weights[j])
            elif gain == 1.0:
                csw = rng.randrange(40, 64)
            else:
                csw = rng.choice([0, 1, 31, 62, 63])
            words.append(common.cell_word(values[0], values[1], csw))
    return words


def slow_block(payload, rng, snr_db, iterations, tries):
    """Cell words of the noisy draw that converges correctly after the most iterations."""
    best = None
    for _ in range(tries):
        words = cells_from_payloads([payload], rng, snr_db)
        llrs = []
        for pair in ncp.channel_llrs(words):
            llrs += list(pair)
        converged, decoded, run = ncp.decode_block(llrs, iterations)
        if converged and decoded == payload and (best is None or run > best[0]):
            best = (run, words)
    if best is None:
        return cells_from_payloads([payload], rng, None)
    return best[1]


def random_entries(rng, blocks):
    count = rng.randrange(0, ncp.max_entries(blocks) + 1)
    return [(rng.randrange(8192), rng.randrange(16)) for _ in range(count)]


# csw 9 is the low end of the received level range (0.365 of full scale).
# Each 'levels' block draws its weights from one window, c to 3c - 1, so that
# every block exponent from 0 to 5 comes up and most blocks hold cells whose
# own exponent differs from that of their first cell.
LOW_WEIGHT = 9
LEVEL_WINDOWS = [(1, 2), (2, 5), (4, 11), (8, 23), (16, 47), (32, 63)]


def low_weights(rng, blocks, kind):
    if kind == 'low':
        return [(LOW_WEIGHT, LOW_WEIGHT)] * blocks
    if kind == 'ripple':
        return [(LOW_WEIGHT, LOW_WEIGHT + 2)] * blocks
    return [rng.choice(LEVEL_WINDOWS) for _ in range(blocks)]


def symbol(rng, blocks, kind, snr_db, iterations):
    """Cell words of one symbol, and the entries sent for a kind that must decode (None otherwise)."""
    if ncp.max_entries(blocks) == 0:
        return [cells_from_payloads([rng.getrandbits(48)], rng, snr_db)[0] for _ in range(48 * blocks)], None
    entries = random_entries(rng, blocks)
    payloads = ncp.symbol_payloads(entries, blocks)
    if kind in ('low', 'ripple', 'levels'):
        words = cells_from_payloads(payloads, rng, snr_db, weights=low_weights(rng, blocks, kind))
        return words, [ncp.entry_payload(e) for e in entries]
    if kind == 'crc':
        payloads[-1] ^= 1 << rng.randrange(24)
    if kind == 'slow':
        words = []
        for payload in payloads:
            words += slow_block(payload, rng, snr_db, iterations, 16)
        return words, None
    gain = 2.9 if kind == 'extreme' else 1.0
    words = cells_from_payloads(payloads, rng, snr_db, gain=gain)
    if kind == 'flip':
        block = rng.randrange(blocks)
        bad = cells_from_payloads(payloads[block:block + 1], rng, snr_db, flips=0.3)
        words[48 * block:48 * (block + 1)] = bad
    if kind == 'short':
        words = words[:rng.choice([0, 1, 47, 48 * blocks - 1, rng.randrange(48 * blocks)])]
    return words, None


def write_case(path, blocks, iterations, ready, seed, count, kinds, snr_db, timing, corrupt=False):
    rng = random.Random(seed)
    lines = [f"C {blocks} {iterations} {ready} {seed}"]
    histogram = {}
    for r in range(count):
        kind = rng.choice(kinds)
        words, sent = symbol(rng, blocks, kind, snr_db, iterations)
        status, entries = ncp.decode_symbol(words, blocks, iterations)
        if sent is not None and (status, entries) != (0, sent):
            raise SystemExit(f"symbol {r} ({kind}) does not decode: status {status}")
        histogram[status] = histogram.get(status, 0) + 1
        spacing = 2 if timing != 'spread' else rng.choice([2, 3, 5])
        span = spacing * max(len(words) - 1, 0) + 1
        if timing == 'late':
            offset = PERIOD - 1 - span
        elif timing == 'early':
            offset = 0
        else:
            offset = rng.randrange(0, PERIOD - span)
        slot = r % 63
        drop = int(rng.random() < 0.2)
        lines.append(f"Y {slot} {drop} {PERIOD} {offset} {spacing} {len(words)}")
        kept = BLOCK_CELLS * blocks if ncp.max_entries(blocks) else 0
        for n, (w, (llr_i, llr_q)) in enumerate(zip(words, ncp.channel_llrs(words))):
            lines.append(f"W {w:08x} {llr_i} {llr_q} {int(n < kept)}")
        beats = ncp.port_beats(status, entries)
        result = ncp.result_words(status, entries)
        lines.append(f"X {len(beats)} {len(result)}")
        lines += [f"B {d:06x} {s} {int(last)}" for d, s, last in beats]
        if corrupt and r == count // 2:
            result[0] = (result[0][0], result[0][1] ^ 1)
        lines += [f"R {slot} {i} {d:08x} {int(i == 0)}" for i, d in result]
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")
    return histogram


CASES = {
    # name: blocks, iterations, ready percent, symbols, kinds, snr, timing
    'b8_noise': (8, 8, 50, 10, ['ok', 'ok', 'crc', 'flip', 'short', 'extreme'], 6.0, 'early'),
    'b8_late': (8, 31, 70, 6, ['ok'], 2.5, 'late'),
    'b8_slow': (8, 31, 50, 3, ['slow'], 1.5, 'late'),
    'b2_mixed': (2, 0, 30, 24, ['ok', 'ok', 'crc', 'flip', 'short'], 9.0, 'spread'),
    'b5_flip': (5, 3, 100, 8, ['flip', 'ok'], 4.0, 'spread'),
    'b1': (1, 8, 60, 4, ['ok'], None, 'early'),
    'b0': (0, 8, 60, 4, ['ok'], None, 'early'),
    'b9': (9, 8, 60, 3, ['ok'], None, 'spread'),
    'b8_short': (8, 4, 20, 8, ['short', 'ok'], 8.0, 'late'),
    'b8_low': (8, 8, 50, 6, ['low'], None, 'early'),
    'b8_low_noise': (8, 8, 60, 8, ['ripple'], 6.0, 'spread'),
    'b8_levels': (8, 8, 80, 10, ['levels', 'levels', 'short'], 9.0, 'early'),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrupt", action="store_true", help="flip one bit of one expected result word")
    args = parser.parse_args()
    blocks, iterations, ready, count, kinds, snr_db, timing = CASES[args.case]
    histogram = write_case(args.out, blocks, iterations, ready, args.seed, count, kinds, snr_db, timing,
                           args.corrupt)
    print(args.case, "statuses", dict(sorted(histogram.items())))


if __name__ == "__main__":
    main()
