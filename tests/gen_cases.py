#!/usr/bin/env python3
"""Generates tests/cases/ for the demod_slice testbench from the reference model.

Run from anywhere: python3 tests/gen_cases.py. Every case is regenerated from
fixed seeds, so the output is the same on every run.
"""

import os
import shutil
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import common, deinterleaver, demod, equalizer, estimator, ncp, pilot, registers, transmit  # noqa: E402

CASES = os.path.join(ROOT, 'tests', 'cases')
SWEEP_PHASES = (0, 3)
PERIOD_SYMBOLS = 128
DRAIN_TAIL = 64


# Configuration

def make_config(fft_8k=False, ti_depth=1, fi_key=0, est_alpha=2, prbs_seed=0x1D2B, profile_en=1,
                ncp_blocks=2, ncp_iterations=8, tap_coef=None):
    return {
        'fft_8k': int(fft_8k),
        'ti_depth': ti_depth,
        'fi_key': fi_key,
        'est_alpha': est_alpha,
        'prbs_seed': prbs_seed,
        'profile_en': profile_en,
        'ncp_blocks': ncp_blocks,
        'ncp_iterations': ncp_iterations,
        'tap_coef': list(tap_coef) if tap_coef is not None else transmit.default_taps(registers.TAPS),
    }


def register_writes(config):
    writes = [
        (registers.TI_DEPTH, config['ti_depth']),
        (registers.FI_KEY, config['fi_key']),
        (registers.EST_ALPHA, config['est_alpha']),
        (registers.PRBS_SEED, config['prbs_seed']),
        (registers.PROFILE_EN, config['profile_en']),
        (registers.NCP_CONFIG, config['ncp_blocks'] | (config['ncp_iterations'] << 8)),
    ]
    for i, c in enumerate(config['tap_coef']):
        writes.append((registers.TAP_COEF + i, c & 0xFFF))
    return writes


# Table extents

def active_band(prof_words, fft_8k):
    n = common.symbol_size(fft_8k)
    marks = common.profile_codes(prof_words, 0, n)
    used = [k for k in range(n) if marks[k] != common.CODE_EXCLUDED]
    if not used:
        return 0, 0
    return used[0], used[-1] + 1


def estimate_word_list(prof_words, fft_8k):
    n = common.symbol_size(fft_8k)
    valid = demod.slot_valid(common.profile_codes(prof_words, 0, n), fft_8k)
    return sorted({j // 8 for j in range(4096) if valid[j]})


def profile_word_list(prof_words, fft_8k, profile_en, extra_profiles=()):
    """Profile 0 in full for its marks, the other used profiles over the band."""
    n = common.symbol_size(fft_8k)
    low, high = active_band(prof_words, fft_8k)
    words = list(range(n // 64))
    for p in range(1, 4):
        if (profile_en >> p) & 1 or p in extra_profiles:
            if high > low:
                words += [128 * p + w for w in range(low // 64, (high - 1) // 64 + 1)]
    return words


# Stimulus

def limit_band(symbols, prof_words, fft_8k):
    """Zero every sample outside the band, which the bench then need not store."""
    low, high = active_band(prof_words, fft_8k)
    for symbol in symbols:
        for key in ('re', 'im'):
            values = symbol[key]
            for k in range(len(values)):
                if k < low or k >= high:
                    values[k] = 0
    return low, high


def narrow_profiles(fft_8k, low, high, loading, notches=(), continual=(), plc=None):
    n = common.symbol_size(fft_8k)
    excluded = [(0, low), (high, n)] + list(notches)
    return transmit.make_profiles(fft_8k, loading, excluded, continual, plc)


# Files

def hex_lines(values, digits):
    return ''.join('%0*x\n' % (digits, v) for v in values)


def write_file(directory, name, text):
    with open(os.path.join(directory, name), 'w') as handle:
        handle.write(text)


def llr_beat(beat):
    data, count, first, last, profile = beat
    return (profile << 78) | (int(last) << 77) | (int(first) << 76) | (count << 72) | data


def ncp_beat(beat):
    data, status, last = beat
    return (int(last) << 26) | (status << 24) | data


def ncp_errors(result):
    return sum(1 for beats in result['ncp_beats'] if any(ncp_beat(b) >> 24 & 3 in (1, 3) for b in beats))


def llr_streams(result):
    beats = []
    counts = []
    for symbol in result['data_symbols']:
        words = [llr_beat(b) for b in symbol['llr_beats']]
        beats += words
        counts.append((symbol['skipped_codewords'] << 16) | len(words))
    return beats, counts


def write_case(name, config, prof_words, est_words, symbols, alternate_profile_en=None, profile_words=None,
               renewed_words=None, renewed_profile_en=None):
    """Runs the model on one case and writes the files that the bench reads.

    The alternate stream has other profile enables, and the renewed stream other
    profile words, with the case's enables unless it is given its own.
    """
    fft_8k = bool(config['fft_8k'])
    low, high = limit_band(symbols, prof_words, fft_8k)
    result = demod.run(config, prof_words, est_words, symbols)

    directory = os.path.join(CASES, name)
    os.makedirs(directory)

    writes = register_writes(config)
    write_file(directory, 'config.hex', hex_lines([(a << 32) | v for a, v in writes], 11))

    if profile_words is None:
        profile_words = profile_word_list(prof_words, fft_8k, config['profile_en'])
    write_file(directory, 'profile.hex', hex_lines([(w << 256) | prof_words[w] for w in profile_words], 67))
    estimate_words = estimate_word_list(prof_words, fft_8k)
    after = result['est_words_after']
    write_file(directory, 'estimate.hex', hex_lines([(w << 256) | est_words[w] for w in estimate_words], 67))
    write_file(directory, 'estimate_after.hex', hex_lines([(w << 256) | after[w] for w in estimate_words], 67))

    samples = []
    extents = []
    for symbol in symbols:
        for k in range(low, high):
            samples.append(((symbol['im'][k] & 0xFFFF) << 16) | (symbol['re'][k] & 0xFFFF))
        extents.append((int(symbol['sync']) << 32) | (low << 16) | (high - low))
    write_file(directory, 'symbols.hex', hex_lines(extents, 9))
    write_file(directory, 'samples.hex', hex_lines(samples, 8))

    beats, counts = llr_streams(result)
    write_file(directory, 'llr.hex', hex_lines(beats, 20))
    write_file(directory, 'llr_symbols.hex', hex_lines(counts, 8))

    alternate = 0
    if alternate_profile_en is not None:
        other = demod.run(dict(config, profile_en=alternate_profile_en), prof_words, est_words, symbols)
        beats, counts = llr_streams(other)
        write_file(directory, 'alternate.hex', hex_lines(beats, 20))
        write_file(directory, 'alternate_symbols.hex', hex_lines(counts, 8))
        result['alternate'] = other
        alternate = 1

    renewed = 0
    if renewed_words is not None:
        enables = config['profile_en'] if renewed_profile_en is None else renewed_profile_en
        other = demod.run(dict(config, profile_en=enables), renewed_words, est_words, symbols)
        beats, counts = llr_streams(other)
        write_file(directory, 'renewed.hex', hex_lines(beats, 20))
        write_file(directory, 'renewed_symbols.hex', hex_lines(counts, 8))
        result['renewed'] = other
        renewed = 1

    ncp = [ncp_beat(b) for beats_of_symbol in result['ncp_beats'] for b in beats_of_symbol]
    write_file(directory, 'ncp.hex', hex_lines(ncp, 7))
    write_file(directory, 'ncp_symbols.hex', hex_lines([len(b) for b in result['ncp_beats']], 8))

    header = [
        int(fft_8k),
        len(symbols),
        len(result['data_symbols']),
        len(writes),
        len(profile_words),
        len(estimate_words),
        alternate,
        sum(s['skipped_codewords'] for s in result['data_symbols']),
        ncp_errors(result),
        common.depth(config['ti_depth']),
        renewed,
    ]
    write_file(directory, 'case.hex', hex_lines(header, 8))
    return result


# Cases

def workload(name, ncp_blocks, seed, count=17):
    config = make_config(ti_depth=2, fi_key=0x5A3, est_alpha=2, profile_en=0xF, ncp_blocks=ncp_blocks)
    prof_words = transmit.default_profiles(False, seed=1)
    # A flat channel gives equal estimate words, which load quickly.
    symbols, info = transmit.make_case(config, prof_words, count, seed, channel='flat', snr_db=35)
    est_words = transmit.estimate_words(info['channel'][0], False)
    write_case(name, config, prof_words, est_words, symbols)


def mode_8k():
    config = make_config(fft_8k=True, ti_depth=3, fi_key=0x1ACE, est_alpha=1, profile_en=0xF, ncp_blocks=3)
    rng = np.random.default_rng(8)
    low, high = 2000, 3104
    loading = [10, 6, [int(v) for v in rng.integers(0, 13, size=8192)], 12]
    prof_words = narrow_profiles(True, low, high, loading, notches=[(2501, 2502), (2800, 2806)],
                                 continual=[2100, 2101, 2403, 2950], plc=(2600, 16))
    symbols, info = transmit.make_case(config, prof_words, 5, 81, channel='smooth', snr_db=30)
    est_words = transmit.estimate_words(info['channel'][0], True)
    write_case('mode8k', config, prof_words, est_words, symbols)


def loadings():
    low, high = 1000, 2024
    n = 4096
    config = make_config(ti_depth=4, fi_key=0x2F1, est_alpha=3, profile_en=0xF, ncp_blocks=5)
    # Profile 0 takes codes 0 to 12 only, since its 13 to 15 are marks.
    loading = [
        [(7 * k) % 13 for k in range(n)],
        [k % 16 for k in range(n)],
        [(k // 3) % 16 for k in range(n)],
        [(5 * k + 3) % 16 for k in range(n)],
    ]
    notches = [(1100, 1101), (1201, 1203), (1300, 1303), (1407, 1414), (1536, 1544), (1600, 1609),
               (1700, 1717), (1792, 1793), (1855, 1856)]
    continual = [1040 + 9 * i for i in range(8)] + [2015, 2023]
    prof_words = narrow_profiles(False, low, high, loading, notches=notches, continual=continual, plc=(1900, 8))
    symbols, info = transmit.make_case(config, prof_words, 6, 44, channel='smooth', snr_db=28)
    est_words = transmit.estimate_words(info['channel'][0], False)
    write_case('loadings', config, prof_words, est_words, symbols)


def stalls():
    config = make_config(ti_depth=2, fi_key=0x133, profile_en=0x3, ncp_blocks=3)
    prof_words = narrow_profiles(False, 600, 1112, [8, 4, 0, 0], continual=[650, 777])
    symbols, info = transmit.make_case(config, prof_words, 8, 61, channel='smooth', snr_db=32)
    est_words = transmit.estimate_words(info['channel'][0], False)
    write_case('stalls', config, prof_words, est_words, symbols)


def overrun():
    # One run of 128 symbols passes every scattered-pilot phase once and ends at
    # phase 127, where the bench reads the table back. The band holds each phase
    # twice, and the continual pilots sit at all eight slot positions of a word.
    config = make_config(ti_depth=1, fi_key=0x0F0, est_alpha=1, profile_en=0x1, ncp_blocks=2)
    continual = [2004 + 33 * i for i in range(8)]
    prof_words = narrow_profiles(False, 2000, 2256, [6, 0, 0, 0], continual=continual)
    symbols, info = transmit.make_case(config, prof_words, PERIOD_SYMBOLS, 71, channel='smooth', snr_db=30,
                                       drift=0.0005)
    est_words = transmit.estimate_words(info['channel'][0], False)
    result = write_case('overrun', config, prof_words, est_words, symbols)
    assert sorted(k % 8 for k in continual) == list(range(8))
    statuses = [beats[0][1] for beats in result['ncp_beats']]
    assert statuses.count(0) >= PERIOD_SYMBOLS - 4, statuses

    # Each scattered pilot of the run moves its slot, and no later pilot of the
    # run lands there again, so a lost write-back at any phase shows in the table
    # read back at the end.
    marks = common.profile_codes(prof_words, 0, 4096)
    table = list(est_words)
    phase = None
    for symbol in symbols:
        marked = pilot.classify(symbol['re'], symbol['im'], symbol['sync'], phase, config['prbs_seed'], marks,
                                48 * config['ncp_blocks'])
        phase = marked['phase']
        pilots = [(k, marked['raw_re'][k], marked['raw_im'][k]) for k, cls in enumerate(marked['classes'])
                  if cls in (common.CLASS_SCATTERED, common.CLASS_CONTINUAL)]
        before = table
        table = estimator.update_table(table, pilots, config['est_alpha'], False)
        for k, cls in enumerate(marked['classes']):
            if cls == common.CLASS_SCATTERED:
                assert estimator.get_slot(table, k) != estimator.get_slot(before, k), (phase, k)
    assert phase == PERIOD_SYMBOLS - 1
    assert table == result['est_words_after']


def reset_static():
    # A noiseless channel that does not change keeps every pilot equal to its
    # table entry, so the estimate table survives a reset in mid-traffic.
    config = make_config(ti_depth=2, fi_key=0x777, profile_en=0x3, ncp_blocks=2)
    prof_words = narrow_profiles(False, 3000, 3512, [7, 9, 0, 0], continual=[3007, 3100])
    symbols, info = transmit.make_case(config, prof_words, 8, 91, channel='smooth', snr_db=None)
    est_words = transmit.estimate_words(info['channel'][0], False)
    result = write_case('reset_static', config, prof_words, est_words, symbols)
    low, high = active_band(prof_words, False)
    for w in estimate_word_list(prof_words, False):
        assert result['est_words_after'][w] == est_words[w], 'reset_static estimates move'


def profiles_ab():
    # Profile A is 0 and B is 2. Each symbol starts with a codeword of B, so the
    # first beat tells whether the demapper sampled B enabled.
    config = make_config(ti_depth=1, fi_key=0x2A2, profile_en=0x5, ncp_blocks=5)
    low, high = 1200, 1968
    prof_words = narrow_profiles(False, low, high, [6, 0, 10, 0])

    def plan(s, cells, rng):
        return [(0, 2), (cells // 4, 0), (cells // 2, 2), (3 * cells // 4, 0)]

    symbols, info = transmit.make_case(config, prof_words, 8, 21, channel='smooth', snr_db=30, plan=plan)
    est_words = transmit.estimate_words(info['channel'][0], False)
    first = write_case('profiles_ab', config, prof_words, est_words, symbols, alternate_profile_en=0x1)

    # new bit loading of B, written while B is disabled
    n = 4096
    rewritten = list(prof_words)
    common.set_profile_codes(rewritten, 2, [(k % 12) + 1 for k in range(n)])
    words_b = [128 * 2 + w for w in range(low // 64, (high - 1) // 64 + 1)]
    directory = os.path.join(CASES, 'profiles_ab')
    write_file(directory, 'profile_rewrite.hex', hex_lines([(w << 256) | rewritten[w] for w in words_b], 67))

    # second part: B enabled again with its new loading, profile words not reloaded
    symbols, info = transmit.make_case(config, rewritten, 4, 21, channel='smooth', snr_db=30, plan=plan)
    write_case('profiles_ab_after', config, rewritten, transmit.estimate_words(info['channel'][0], False), symbols,
               profile_words=[])


WAIT_PROFILE = 1
WAIT_SYMBOL = 1
WAIT_TAIL = 64


def profile_wait():
    # Profile 1 at QPSK ends data symbol 1 with a codeword of 64 cells, whose
    # last cell the bench leaves waiting in the demapper while it disables
    # profiles 0 and 1 and rewrites profile 1. Data symbol 2 carries profile 1
    # alone, so nothing follows the waiting cell, and it has the same beats
    # with profile 0 disabled or enabled. Profile 1 is then enabled alone with
    # its new words. Every other symbol starts with profile 1, so its first
    # beat tells the three streams apart.
    p = WAIT_PROFILE
    config = make_config(ti_depth=1, fi_key=0x1E7, profile_en=0x1 | 1 << p, ncp_blocks=4)
    low, high = 1536, 2560
    prof_words = narrow_profiles(False, low, high, [6, 2, 0, 0], continual=[1600, 2222])

    def plan(s, cells, rng):
        if s == WAIT_SYMBOL + 1:
            return [(0, p), (cells // 2, p)]
        return [(0, p), (cells // 4, 0), (cells - WAIT_TAIL, p)]

    # A flat channel gives equal estimate words, which load quickly.
    symbols, info = transmit.make_case(config, prof_words, 5, 27, channel='flat', snr_db=30, plan=plan)
    est_words = transmit.estimate_words(info['channel'][0], False)

    # new bit loading of profile 1, committed while it is disabled
    n = 4096
    rewritten = list(prof_words)
    common.set_profile_codes(rewritten, p, [4] * n)
    result = write_case('profile_wait', config, prof_words, est_words, symbols, alternate_profile_en=0x1,
                        renewed_words=rewritten, renewed_profile_en=1 << p)
    words_p = [128 * p + w for w in range(low // 64, (high - 1) // 64 + 1)]
    directory = os.path.join(CASES, 'profile_wait')
    write_file(directory, 'profile_rewrite.hex', hex_lines([(w << 256) | rewritten[w] for w in words_p], 67))

    # the waiting cell: its data symbol and the profile word that its code comes from
    tail = info['data'][WAIT_SYMBOL]['codewords'][-1]
    assert tail['profile'] == p and tail['end'] - tail['start'] == WAIT_TAIL, tail
    wait_word = 128 * p + tail['subcarriers'][-1] // 64
    assert wait_word in words_p
    write_file(directory, 'wait.hex', hex_lines([WAIT_SYMBOL, wait_word], 8))

    # first beats per stream, and the disabled profile's symbol without beats
    streams = [result['data_symbols'], result['alternate']['data_symbols'], result['renewed']['data_symbols']]
    for s, symbol in enumerate(result['data_symbols']):
        first = symbol['llr_beats'][0]
        assert first[1] == 2 and first[4] == p, (s, first)
        renewed = streams[2][s]['llr_beats'][0]
        assert renewed[1] == 4 and renewed[4] == p, (s, renewed)
        alternate = streams[1][s]
        if s == WAIT_SYMBOL + 1:
            assert alternate['llr_beats'] == [] and alternate['skipped_codewords'] == 2, alternate
        else:
            assert alternate['llr_beats'][0][4] == 0, (s, alternate['llr_beats'][0])

    # The bench passes over the empty symbol only if no first beat of the next
    # symbol matches it in a stream with beats.
    empty = WAIT_SYMBOL + 1
    passed = {streams[k][empty]['llr_beats'][0] for k in (0, 2)}
    assert not passed & {streams[k][empty + 1]['llr_beats'][0] for k in range(3)}
    last = result['data_symbols'][WAIT_SYMBOL]['llr_beats'][-WAIT_TAIL:]
    assert all(beat[1] == 2 and beat[4] == p for beat in last)


def sweep():
    # Segment p runs p + 1 symbols from a fresh start, so its last symbol has
    # scattered-pilot phase p and the table is read back after it. Continual
    # pilots sit at all eight slot positions of an estimate word.
    config = make_config(ti_depth=1, fi_key=0x001, est_alpha=1, profile_en=0x1, ncp_blocks=2)
    prof_words = narrow_profiles(False, 1024, 1280, [8, 0, 0, 0], continual=[1040 + 25 * i for i in range(8)])
    est_words = transmit.zero_estimates()
    for p in SWEEP_PHASES:
        symbols, info = transmit.make_case(config, prof_words, p + 1, 100 + p, channel='smooth', snr_db=30,
                                           drift=0.01)
        if p == 0:
            est_words = transmit.estimate_words(info['channel'][0], False, level=0.3)
        result = write_case('sweep%d' % p, config, prof_words, est_words, symbols)
        est_words = result['est_words_after']


def requantize(symbol, k, value, response, level=0.5):
    received = value * response * level
    symbol['re'][k] = int(np.clip(np.floor(received.real * 32768 + 0.5), -32768, 32767))
    symbol['im'][k] = int(np.clip(np.floor(received.imag * 32768 + 0.5), -32768, 32767))


def replace_ncp(symbols, info, r, bits_of_block):
    """Sends other NCP bits in received symbol r over the same noiseless channel."""
    ncp_positions = np.flatnonzero(info['classes'][r] == common.CLASS_NCP)
    scale = 1 / np.sqrt(2)
    bits = [b for block in bits_of_block for b in block]
    for n, k in enumerate(ncp_positions):
        value = complex(scale if bits[2 * n] == 0 else -scale, scale if bits[2 * n + 1] == 0 else -scale)
        requantize(symbols[r], int(k), value, info['channel'][r][k])


def ncp_failures():
    config = make_config(ti_depth=1, fi_key=0x345, profile_en=0x3, ncp_blocks=3, ncp_iterations=6)
    prof_words = narrow_profiles(False, 2500, 2884, [9, 5, 0, 0], continual=[2600])
    symbols, info = transmit.make_case(config, prof_words, 6, 33, channel='smooth', snr_db=None)

    # CRC failure in symbol 1, a word that is no codeword in symbol 3
    payloads = ncp.symbol_payloads(info['ncp'][1], config['ncp_blocks'])
    payloads[-1] ^= 0x000100
    replace_ncp(symbols, info, 1, [ncp.encode_block(p) for p in payloads])
    rng = np.random.default_rng(34)
    replace_ncp(symbols, info, 3, [rng.integers(0, 2, size=96).tolist() for _ in range(config['ncp_blocks'])])

    est_words = transmit.estimate_words(info['channel'][0], False)
    result = write_case('ncp_failures', config, prof_words, est_words, symbols)
    statuses = [beats[0][1] for beats in result['ncp_beats']]
    assert statuses == [0, 1, 0, 3, 0, 0], statuses


def saturation():
    # Taps that sum to four times unity on a strong channel whose real part is
    # negative, so the smoothed estimates saturate at -32768 and 32767.
    taps = [4 * c for c in transmit.default_taps(registers.TAPS)]
    config = make_config(ti_depth=1, fi_key=0x2C5, profile_en=0x3, ncp_blocks=2, tap_coef=taps)
    prof_words = narrow_profiles(False, 3300, 3556, [12, 8, 0, 0], continual=[3333])
    symbols, info = transmit.make_case(config, prof_words, 2, 4, channel='flat', snr_db=30)
    est_words = transmit.estimate_words(info['channel'][0], False)
    excluded = [code == common.CODE_EXCLUDED for code in common.profile_codes(prof_words, 0, 4096)]
    smoothed = estimator.smooth(est_words, excluded, config['tap_coef'], False)
    assert any(entry[0] == -32768 and entry[1] == -32768 for entry in smoothed), 'no negative saturation'
    write_case('saturation', config, prof_words, est_words, symbols)


def add_ncp_noise(symbols, info, r, sigma, rng):
    """Adds complex noise of the given deviation (relative to unit cells) to the NCP cells of symbol r."""
    for k in np.flatnonzero(info['classes'][r] == common.CLASS_NCP):
        k = int(k)
        noise = sigma * 0.62 * (rng.standard_normal() + 1j * rng.standard_normal())
        received = complex(symbols[r]['re'][k], symbols[r]['im'][k]) / 32768 + noise
        symbols[r]['re'][k] = int(np.clip(np.floor(received.real * 32768 + 0.5), -32768, 32767))
        symbols[r]['im'][k] = int(np.clip(np.floor(received.imag * 32768 + 0.5), -32768, 32767))


def ncp_marginal():
    # Eight blocks of 31 iterations with hard-decision errors in the NCP cells,
    # so most blocks converge only after several iterations and one does not.
    config = make_config(ti_depth=1, fi_key=0x19C, profile_en=0x3, ncp_blocks=8, ncp_iterations=31)
    prof_words = narrow_profiles(False, 1600, 2368, [4, 2, 0, 0])
    symbols, info = transmit.make_case(config, prof_words, 4, 57, channel='smooth', snr_db=None)
    rng = np.random.default_rng(6)
    for r in range(len(symbols)):
        add_ncp_noise(symbols, info, r, 0.46, rng)
    est_words = transmit.estimate_words(info['channel'][0], False)
    result = write_case('ncp_marginal', config, prof_words, est_words, symbols)
    statuses = [beats[0][1] for beats in result['ncp_beats']]
    assert statuses[1] == 3 and statuses.count(0) >= 2, statuses


def tie_value(csw, exponent):
    """An equalized value X just below the rounding point of rhu(X, 7) whose channel LLR is -1."""
    shift = ncp.LLR_SHIFT - exponent
    for c in range(-1, -40, -1):
        if common.rhu(csw * c, shift) == -1 and common.rhu(csw * (c + 1), shift) == 0:
            return 128 * c + 63
    raise ValueError('no tie value for weight %d' % csw)


def ncp_ties():
    # One iteration only, and every imaginary part that carries a 1 sits one
    # below the rounding point of rhu(X, 7) with a channel LLR of -1 at its
    # block's scaling. The block converges only if that rounding is exact.
    # With one iteration a block also converges only if every hard decision is
    # right, so four symbols of eight blocks with seven new entries each show a
    # store chain of either bank that is not written. Such a chain holds the I
    # parts that passed its input while its slot was last read, those of the
    # first cells of the next block. We make every start odd, so that they are
    # never all zero.
    config = make_config(ti_depth=1, fi_key=0x0B7, profile_en=0x1, ncp_blocks=8, ncp_iterations=1)
    prof_words = narrow_profiles(False, 2200, 2968, [6, 0, 0, 0])

    def plan(s, cells, rng):
        return [(2 * int(half) + 1, 0) for half in sorted(rng.choice((cells - 1) // 2, size=7, replace=False))]

    symbols, info = transmit.make_case(config, prof_words, 4, 58, channel='smooth', snr_db=None, plan=plan)
    est_words = transmit.estimate_words(info['channel'][0], False)
    excluded = [code == common.CODE_EXCLUDED for code in common.profile_codes(prof_words, 0, 4096)]
    smoothed = estimator.smooth(est_words, excluded, config['tap_coef'], False)
    for r in range(len(symbols)):
        cells = ncp.encode_symbol(info['ncp'][r], config['ncp_blocks'])
        positions = [int(k) for k in np.flatnonzero(info['classes'][r] == common.CLASS_NCP)]
        for n, ((_, q_value), k) in enumerate(zip(cells, positions)):
            if n % ncp.BLOCK_CELLS == 0:
                exponent = ncp.block_exponent(smoothed[k][4])
            if q_value > 0:
                continue
            entry = smoothed[k]
            target = tie_value(entry[4], exponent)
            y_re = symbols[r]['re'][k]
            y_im = symbols[r]['im'][k]

            def x_im(distance, im_offset=0):
                moved_re = int(round(y_re - distance * entry[1]))
                moved_im = int(round(y_im + distance * entry[0])) + im_offset
                return common.cell_fields(equalizer.equalize(moved_re, moved_im, *entry))[1]

            # We move the sample along j x S, which leaves the real output where
            # it is, so the real part keeps its hard decision. The equalizer is
            # close to linear, and a search of the imaginary input then finds
            # the exact value.
            slope = (x_im(0.1) - x_im(-0.1)) / 0.2
            distance = (target - x_im(0)) / slope
            found = [v for v in range(-200, 201) if x_im(distance, v) == target]
            assert found, 'no sample reaches the tie value'
            moved_re = int(round(y_re - distance * entry[1]))
            moved_im = int(round(y_im + distance * entry[0])) + min(found, key=abs)
            assert max(abs(moved_re), abs(moved_im)) < 32768, 'tie sample out of range'
            symbols[r]['re'][k] = moved_re
            symbols[r]['im'][k] = moved_im
    result = write_case('ncp_ties', config, prof_words, est_words, symbols)
    for r, beats in enumerate(result['ncp_beats']):
        assert [(data, status) for data, status, _ in beats] == [(ncp.entry_payload(e), 0) for e in info['ncp'][r]]

    # A chain of slot 7 that is not written holds the last cell of the CRC
    # block instead, so that cell must carry a 1 in the first symbol of each bank.
    for r in range(2):
        bits = ncp.encode_block(ncp.symbol_payloads(info['ncp'][r], config['ncp_blocks'])[-1])
        assert bits[94] or bits[95], 'last cell of the CRC block of symbol %d carries two zeros' % r


def ncp_low_level(name, weakest, sigma, seed):
    # The weakest subcarrier in use sits near the low end of the received level
    # range (0.365 of full scale, csw 9), where the NCP blocks rest on the scaling
    # of their channel LLRs.
    config = make_config(ti_depth=1, fi_key=0x4D1, profile_en=0x3, ncp_blocks=4, ncp_iterations=12)
    prof_words = narrow_profiles(False, 2900, 3412, [4, 2, 0, 0], continual=[2950, 3300])
    used = [k for k, code in enumerate(common.profile_codes(prof_words, 0, 4096)) if code != common.CODE_EXCLUDED]
    _, info = transmit.make_case(config, prof_words, 2, seed, channel='smooth', snr_db=None)
    level = weakest / np.abs(info['channel'][0][used]).min()
    symbols, info = transmit.make_case(config, prof_words, 2, seed, channel='smooth', snr_db=None, level=level)
    if sigma:
        rng = np.random.default_rng(seed + 1)
        for r in range(len(symbols)):
            add_ncp_noise(symbols, info, r, sigma * level / 0.62, rng)
    est_words = transmit.estimate_words(info['channel'][0], False, level=level)
    result = write_case(name, config, prof_words, est_words, symbols)
    statuses = [beats[0][1] for beats in result['ncp_beats']]
    assert statuses == [0, 0], statuses


def band_edges():
    # Valid slots only at subcarriers 0 to 5 and 4090 to 4095, so the filter of
    # slots 2 to 5 reaches across the excluded middle to the top of the band.
    config = make_config(ti_depth=1, fi_key=0x3C3, est_alpha=1, profile_en=0x1, ncp_blocks=2)
    prof_words = transmit.make_profiles(False, [6, 0, 0, 0], excluded=[(6, 4090)], continual=[3, 4092])
    symbols, info = transmit.make_case(config, prof_words, 3, 64, channel='smooth', snr_db=30, drift=0.01)
    est_words = transmit.estimate_words(info['channel'][0], False, level=0.4)
    result = write_case('band_edges', config, prof_words, est_words, symbols)
    valid = demod.slot_valid(common.profile_codes(prof_words, 0, 4096), False)
    assert estimator.late_slots(valid, registers.TAPS, False) == {2, 3, 4, 5}
    assert all(beats == [(0, 2, True)] for beats in result['ncp_beats'])


def drain():
    # One symbol, replayed by the bench as runs of their own. No data cell sits
    # in the last DRAIN_TAIL positions of the read-out, so the last cell waits in
    # the read side's output stage while the demapper empties behind the cell
    # before it, and then passes the demapper alone. A noiseless static channel
    # leaves the table unchanged, so the replays need no reload.
    config = make_config(ti_depth=1, fi_key=0x6B5, profile_en=0x1, ncp_blocks=2)
    low, high = 3000, 3256
    key = config['fi_key']
    tail = [(k, k + 1) for k in range(low, high) if deinterleaver.position(k, key, False) >= 4096 - DRAIN_TAIL]
    prof_words = narrow_profiles(False, low, high, [8, 0, 0, 0], notches=tail, continual=[3010, 3201])
    symbols, info = transmit.make_case(config, prof_words, 1, 41, channel='smooth', snr_db=None,
                                       plan=lambda s, cells, rng: [(0, 0)])
    est_words = transmit.estimate_words(info['channel'][0], False)
    result = write_case('drain', config, prof_words, est_words, symbols)
    for w in estimate_word_list(prof_words, False):
        assert result['est_words_after'][w] == est_words[w], 'drain estimates move'
    assert [beats[0][1] for beats in result['ncp_beats']] == [0]
    data = info['data'][0]['codewords'][0]['subcarriers']
    last = max(deinterleaver.position(k, key, False) for k in data)
    assert last < 4096 - DRAIN_TAIL, last
    assert len(result['data_symbols'][0]['llr_beats']) == len(data)


def all_excluded():
    config = make_config(ti_depth=1, profile_en=0x1, ncp_blocks=3)
    prof_words = transmit.make_profiles(False, [4, 0, 0, 0], excluded=[(0, 4096)])
    symbols, info = transmit.make_case(config, prof_words, 2, 35, channel='flat')
    result = write_case('all_excluded', config, prof_words, transmit.zero_estimates(), symbols)
    assert all(beats == [(0, 2, True)] for beats in result['ncp_beats'])


def main():
    if os.path.isdir(CASES):
        for entry in os.listdir(CASES):
            shutil.rmtree(os.path.join(CASES, entry))
    os.makedirs(CASES, exist_ok=True)
    workload('workload', 2, 11)
    workload('workload_ncp', 8, 12, count=9)
    mode_8k()
    loadings()
    stalls()
    overrun()
    reset_static()
    profiles_ab()
    profile_wait()
    sweep()
    ncp_failures()
    all_excluded()
    ncp_marginal()
    ncp_ties()
    saturation()

    # low received level and late slots
    ncp_low_level('ncp_low_clean', 0.375, 0, 77)
    ncp_low_level('ncp_low_noise', 0.40, 0.3, 78)
    band_edges()
    drain()


if __name__ == '__main__':
    main()
