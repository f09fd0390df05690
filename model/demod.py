"""Transaction-level model of demod_slice, bit-exact at the LLR and NCP ports."""

from model import common, deinterleaver, demapper, equalizer, estimator, ncp, pilot, registers

PILOT_CLASSES = (common.CLASS_SCATTERED, common.CLASS_CONTINUAL)
CELL_CLASSES = (common.CLASS_DATA, common.CLASS_NCP)


def slot_valid(marks, fft_8k):
    return estimator.slot_valid([code == common.CODE_EXCLUDED for code in marks], fft_8k)


def run(config, prof_words, est_words, symbols):
    fft_8k = bool(config['fft_8k'])
    n = common.symbol_size(fft_8k)
    if not 0 <= config['ti_depth'] <= registers.TI_DEPTH_MAX[fft_8k]:
        # the register bank refuses such a value, so the slice never runs with it
        raise ValueError(f"TI_DEPTH {config['ti_depth']} is out of range in {n // 1024}K mode")
    d = common.depth(config['ti_depth'])
    codes = [common.profile_codes(prof_words, p, n) for p in range(4)]
    marks = codes[0]
    excluded = [code == common.CODE_EXCLUDED for code in marks]
    table = list(est_words)
    store = deinterleaver.Store()

    data_symbols = []
    ncp_beats = []
    all_classes = []
    phase = None
    for r, symbol in enumerate(symbols):
        y_re = symbol['re']
        y_im = symbol['im']

        # pilot unit
        marked = pilot.classify(y_re, y_im, symbol['sync'], phase, config['prbs_seed'], marks,
                                48 * config['ncp_blocks'])
        phase = marked['phase']
        classes = marked['classes']
        all_classes.append(classes)

        # estimator, smoothing before this symbol's updates
        fifo = estimator.smooth(table, excluded, config['tap_coef'], fft_8k)
        pilots = [(k, marked['raw_re'][k], marked['raw_im'][k])
                  for k, cls in enumerate(classes) if cls in PILOT_CLASSES]
        table = estimator.update_table(table, pilots, config['est_alpha'], fft_8k)

        # equalizer
        cells = [common.VOID_WORD] * n
        ncp_words = []
        for k, cls in enumerate(classes):
            if cls in CELL_CLASSES:
                word = equalizer.equalize(y_re[k], y_im[k], *fifo[k])
                if cls == common.CLASS_NCP:
                    ncp_words.append(word)
                else:
                    cells[k] = word

        # NCP decoder
        result = ncp.decode(ncp_words, config)
        ncp_beats.append(result['beats'])
        words = dict(result['words'])
        entry_words = [words[i] for i in sorted(words) if i > 0]

        # store writes
        store.write(deinterleaver.write_list(r, classes, cells, config['ti_depth'], config['fi_key'], fft_8k))
        store.write(deinterleaver.result_writes(r, words[0], entry_words, fft_8k))

        # read-out and demapper
        s = r - d + 1
        if s >= 0:
            data_symbols.append(_read_symbol(s, store, codes, config, fft_8k))

    return {
        'data_symbols': data_symbols,
        'ncp_beats': ncp_beats,
        'est_words_after': table,
        'classes': all_classes,
    }


def _read_symbol(s, store, codes, config, fft_8k):
    header, entry_words, cells = store.read_symbol(s, config['fi_key'], fft_8k)
    beats, skipped = demapper.symbol_beats(header, entry_words, cells, codes, config['profile_en'])
    count = min((header >> 4) & 15, 7)
    entries = [(word & 0x1FFF, (word >> 13) & 15) for word in entry_words[:count]]
    return {
        's': s,
        'ncp_status': header & 3,
        'entries': entries,
        'llr_beats': [(data, b, first, last, profile) for b, data, first, last, profile in beats],
        'skipped_codewords': skipped,
    }
