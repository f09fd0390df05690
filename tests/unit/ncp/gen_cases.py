"""Writes NCP decoder test cases with the model's expected results.

Line formats read by the testbench:
  C blocks iterations ready_percent seed
  Y slot drop period cells                     one received symbol, then its cell words
  W word lambda_i lambda_q stored cycle        stored is 1 for a cell the block store keeps,
                                               cycle counts from the start of the symbol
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

from model import common, ncp, pilot  # noqa: E402

PERIOD = 8192
SUBCARRIERS = 4096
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


def decode_words(words, iterations):
    llrs = []
    for pair in ncp.channel_llrs(words):
        llrs += list(pair)
    return ncp.decode_block(llrs, iterations)


def slow_block(payload, rng, snr_db, iterations, tries):
    """Cell words of the noisy draw that converges correctly after the most iterations."""
    best = None
    for _ in range(tries):
        words = cells_from_payloads([payload], rng, snr_db)
        converged, decoded, run = decode_words(words, iterations)
        if converged and decoded == payload and (best is None or run > best[0]):
            best = (run, words)
    if best is None:
        return cells_from_payloads([payload], rng, None)
    return best[1]


LONG_ITERATIONS = 6


def long_block(payload, rng, snr_db, iterations):
    """Cell words of the first noisy draw that converges correctly after six iterations or more."""
    for _ in range(100):
        words = cells_from_payloads([payload], rng, snr_db)
        converged, decoded, run = decode_words(words, iterations)
        if converged and decoded == payload and run >= LONG_ITERATIONS:
            return words
    raise SystemExit(f"no draw at {snr_db} dB needs {LONG_ITERATIONS} iterations")


# Finding a block that needs close to 31 iterations takes hundreds of noise
# draws, too many to repeat for every block. We search once for a few such
# draws (--write-noise, about 20 s), keep each as offsets along the sign of
# its code bits with its cell weights, and lay them over every payload. A
# draw mostly needs about as many iterations on the new payload, but not
# always, so each block keeps the slowest draw that still decodes it.
SLOW_SEED = 31
SLOW_SNR_DB = 1.5
SLOW_DRAWS = 5
SLOW_ITERATIONS = 29
slow_noise = []


def laid_over(payload, offsets, weights):
    bits = ncp.encode_block(payload)
    values = [common.sat13(int(round((1 - 2 * bit) * (ncp.QPSK_LEVEL + offset))))
              for bit, offset in zip(bits, offsets)]
    return [common.cell_word(values[2 * n], values[2 * n + 1], weights[n]) for n in range(BLOCK_CELLS)]


def find_slow_noise():
    rng = random.Random(SLOW_SEED)
    sigma = ncp.QPSK_LEVEL * math.sqrt(10 ** (-SLOW_SNR_DB / 10))
    for _ in range(3000):
        offsets = [rng.gauss(0.0, sigma) for _ in range(2 * BLOCK_CELLS)]
        weights = [rng.randrange(40, 64) for _ in range(BLOCK_CELLS)]
        payload = rng.getrandbits(48)
        converged, decoded, run = decode_words(laid_over(payload, offsets, weights), 31)
        if converged and decoded == payload and run >= SLOW_ITERATIONS:
            slow_noise.append((offsets, weights))
            if len(slow_noise) == SLOW_DRAWS:
                return
    raise SystemExit(f"only {len(slow_noise)} noise draws need {SLOW_ITERATIONS} iterations")


def write_noise(path):
    find_slow_noise()
    with open(path, "w") as f:
        for offsets, weights in slow_noise:
            f.write(" ".join([repr(v) for v in offsets] + [str(w) for w in weights]) + "\n")


def read_noise(path):
    with open(path) as f:
        for line in f:
            fields = line.split()
            if len(fields) != 3 * BLOCK_CELLS:
                raise SystemExit(f"{path}: a noise draw has {len(fields)} fields")
            slow_noise.append(([float(v) for v in fields[:2 * BLOCK_CELLS]],
                               [int(w) for w in fields[2 * BLOCK_CELLS:]]))
    if len(slow_noise) != SLOW_DRAWS:
        raise SystemExit(f"{path}: {len(slow_noise)} noise draws, {SLOW_DRAWS} expected")


def slowest_block(payload, iterations):
    if not slow_noise:
        find_slow_noise()
    best = None
    for offsets, weights in slow_noise:
        words = laid_over(payload, offsets, weights)
        converged, decoded, run = decode_words(words, iterations)
        if converged and decoded == payload and (best is None or run > best[0]):
            best = (run, words)
            if run == iterations:
                break
    if best is None:
        raise SystemExit(f"no slow noise draw decodes payload {payload:012x}")
    return best[1]


STUCK_SNR_DB = 0.0


def stuck_block(payload, rng, iterations):
    """Cell words of a noisy draw that does not converge."""
    for _ in range(100):
        words = cells_from_payloads([payload], rng, STUCK_SNR_DB)
        if not decode_words(words, iterations)[0]:
            return words
    raise SystemExit(f"every draw at {STUCK_SNR_DB} dB converges")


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
    if kind == 'long':
        words = []
        for payload in payloads:
            words += long_block(payload, rng, snr_db, iterations)
        return words, None
    if kind in ('slowest', 'stuck'):
        words = []
        for payload in payloads:
            words += slowest_block(payload, iterations)
        if kind == 'stuck':
            words[-BLOCK_CELLS:] = stuck_block(payloads[-1], rng, iterations)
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


# Cells as a 4K symbol brings them: one subcarrier every two cycles, and a
# cell on each subcarrier that is neither excluded nor the scattered pilot
def subcarrier_cycles(count, excluded, phase):
    cycles = []
    for k in range(SUBCARRIERS):
        if len(cycles) == count:
            break
        if k % pilot.PILOT_SPACING == phase % pilot.PILOT_SPACING:
            continue
        if any(low <= k < high for low, high in excluded):
            continue
        cycles.append(2 * k)
    return cycles


# Marks of the 'step' timing. At pilot phases 44 to 47 the pilot takes one of
# the subcarriers below 48, so block 0 ends after the excluded run, about
# 7,000 cycles into the symbol. From phase 48 on the pilot lies in the run,
# and block 0 is complete about 100 cycles into the symbol.
STEP_EXCLUDED = [(48, 3501)]
STEP_PHASE = 44


def random_marks(rng, marks):
    """New excluded runs and pilot phase for the next one to eight symbols."""
    runs = []
    for _ in range(rng.randint(1, 4)):
        length = rng.choice([rng.randint(1, 8), rng.randint(100, 3600)])
        start = rng.randrange(SUBCARRIERS)
        runs.append((start, start + length))
    marks['excluded'] = runs
    marks['phase'] = rng.randrange(pilot.PILOT_SPACING)
    marks['left'] = rng.randint(1, 8)


def place_cells(rng, timing, r, count, marks):
    """Cycle of each cell in its symbol, fewer than count where the marks leave too few subcarriers."""
    if timing == 'step':
        return subcarrier_cycles(count, STEP_EXCLUDED, STEP_PHASE + r)
    if timing == 'marks':
        if marks.get('left', 0) == 0:
            random_marks(rng, marks)
        marks['left'] -= 1
        marks['phase'] += 1
        return subcarrier_cycles(count, marks['excluded'], marks['phase'])
    spacing = 2 if timing != 'spread' else rng.choice([2, 3, 5])
    span = spacing * max(count - 1, 0) + 1
    if timing == 'late':
        offset = PERIOD - 1 - span
    elif timing == 'early':
        offset = 0
    else:
        offset = rng.randrange(0, PERIOD - span)
    return [offset + spacing * n for n in range(count)]


def block_runs(words, blocks, iterations):
    """Iterations and convergence of each block that the decoder takes."""
    runs = []
    pairs = ncp.channel_llrs(words[:BLOCK_CELLS * blocks])
    for j in range(blocks):
        llrs = []
        for pair in pairs[BLOCK_CELLS * j:BLOCK_CELLS * (j + 1)]:
            llrs += list(pair)
        converged, _, run = ncp.decode_block(llrs, iterations)
        runs.append((run, converged))
        if not converged:
            break
    return runs


def block_length(run, converged):
    """Decoder cycles of a block, by the block timing of the specification."""
    if not converged:
        return 24 * run + 18
    return 24 * run + (27 if run % 2 else 35)


def held_over(schedule):
    """Symbols whose last block the decoder loads after the next symbol's first cell has arrived.

    The estimate takes each cell's write as four cycles after the cell and the
    result of a symbol as leaving right after its symbol end."""
    free = 0
    count = 0
    for s, (start, cells, runs) in enumerate(schedule):
        begin = free
        for j, (run, converged) in enumerate(runs):
            begin = max(free, start + cells[BLOCK_CELLS * j + BLOCK_CELLS - 1] + 4)
            free = begin + block_length(run, converged)
        free = max(free, start + PERIOD + 5)
        if not runs or s + 1 == len(schedule):
            continue
        next_start, next_cells, _ = schedule[s + 1]
        if next_cells and begin + 17 > next_start + next_cells[0]:
            count += 1
    return count


def in_turn(choices, rng, r):
    if isinstance(choices, tuple):
        return choices[r % len(choices)]
    if isinstance(choices, list):
        return rng.choice(choices)
    return choices


def write_case(path, blocks, iterations, ready, seed, count, kinds, snr_db, timing, timed=False, corrupt=False):
    rng = random.Random(seed)
    lines = [f"C {blocks} {iterations} {ready} {seed}"]
    histogram = {}
    marks = {}
    schedule = []
    for r in range(count):
        kind = in_turn(kinds, rng, r)
        words, sent = symbol(rng, blocks, kind, snr_db, iterations)
        cells = place_cells(rng, in_turn(timing, rng, r), r, len(words), marks)
        words = words[:len(cells)]
        status, entries = ncp.decode_symbol(words, blocks, iterations)
        if sent is not None and (status, entries) != (0, sent):
            raise SystemExit(f"symbol {r} ({kind}) does not decode: status {status}")
        histogram[status] = histogram.get(status, 0) + 1
        if timed:
            full = ncp.max_entries(blocks) and len(words) >= BLOCK_CELLS * blocks
            schedule.append((PERIOD * r, cells, block_runs(words, blocks, iterations) if full else []))
        slot = r % 63
        drop = int(rng.random() < 0.2)
        lines.append(f"Y {slot} {drop} {PERIOD} {len(words)}")
        kept = BLOCK_CELLS * blocks if ncp.max_entries(blocks) else 0
        for n, (w, (llr_i, llr_q)) in enumerate(zip(words, ncp.channel_llrs(words))):
            lines.append(f"W {w:08x} {llr_i} {llr_q} {int(n < kept)} {cells[n]}")
        beats = ncp.port_beats(status, entries)
        result = ncp.result_words(status, entries)
        lines.append(f"X {len(beats)} {len(result)}")
        lines += [f"B {d:06x} {s} {int(last)}" for d, s, last in beats]
        if corrupt and r == count // 2:
            result[0] = (result[0][0], result[0][1] ^ 1)
        lines += [f"R {slot} {i} {d:08x} {int(i == 0)}" for i, d in result]
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")
    return histogram, schedule


# A tuple of kinds or timings is taken in turn, a list of kinds at random.
# 'long' blocks need six iterations or more, 'slowest' blocks as many as the
# slow noise gives, and a 'stuck' symbol ends with a block that does not
# converge.
WORST = ('slowest', 'slowest', 'slowest', 'stuck', 'slowest', 'stuck')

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
    'b8_step': (8, 31, 60, 7, ('long',) * 6 + ('ok',), 1.5, 'step'),
    'b4_step': (4, 31, 60, 7, ('slowest',) * 6 + ('ok',), 1.5, 'step'),
    'b8_worst': (8, 31, 50, 6, WORST, None, ('late', 'early', 'early')),
    'b3_worst': (3, 31, 50, 6, WORST, None, ('late', 'early', 'early')),
    'b8_marks': (8, 31, 60, 40, ['ok', 'long', 'slowest'], 3.0, 'marks'),
    'b5_marks': (5, 31, 40, 40, ['ok', 'long', 'slowest', 'crc'], 3.0, 'marks'),
}

# Cases whose decoder timing is estimated, with the number of symbols that
# must still hold their last block when the next symbol's first cell comes
TIMED = {'b8_step': 3, 'b4_step': 3, 'b8_worst': 0, 'b3_worst': 0}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", choices=sorted(CASES))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrupt", action="store_true", help="flip one bit of one expected result word")
    parser.add_argument("--noise", help="slow noise draws from --write-noise, searched afresh without it")
    parser.add_argument("--write-noise", action="store_true", help="write the slow noise draws instead of a case")
    args = parser.parse_args()
    if args.write_noise:
        write_noise(args.out)
        return
    if args.case is None:
        parser.error("--case or --write-noise is needed")
    if args.noise:
        read_noise(args.noise)
    blocks, iterations, ready, count, kinds, snr_db, timing = CASES[args.case]
    histogram, schedule = write_case(args.out, blocks, iterations, ready, args.seed, count, kinds, snr_db, timing,
                                     args.case in TIMED, args.corrupt)
    print(args.case, "statuses", dict(sorted(histogram.items())))
    if args.case in TIMED:
        runs = [run for _, _, symbol_runs in schedule for run, converged in symbol_runs if converged]
        stuck = sum(1 for _, _, symbol_runs in schedule for _, converged in symbol_runs if not converged)
        held = held_over(schedule)
        print(args.case, "iterations of converging blocks", min(runs), "to", max(runs),
              "mean", round(sum(runs) / len(runs), 1), "blocks not converging", stuck, "held over", held)
        if held < TIMED[args.case]:
            raise SystemExit(f"{args.case}: {held} symbols hold their last block into the next, "
                             f"{TIMED[args.case]} needed")


if __name__ == "__main__":
    main()
