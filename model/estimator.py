"""Channel estimator: time averaging, frequency smoothing, reciprocal and channel-state weight."""

SLOTS = 4096
WORDS = 512
SLOTS_PER_WORD = 8


def rhu(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def get_slot(table_words, slot):
    word = table_words[slot // SLOTS_PER_WORD]
    piece = (word >> (32 * (slot % SLOTS_PER_WORD))) & 0xFFFFFFFF
    return to_signed(piece, 16), to_signed(piece >> 16, 16)


def set_slot(table_words, slot, re, im):
    index = slot // SLOTS_PER_WORD
    shift = 32 * (slot % SLOTS_PER_WORD)
    piece = (re & 0xFFFF) | ((im & 0xFFFF) << 16)
    word = table_words[index] & ~(0xFFFFFFFF << shift)
    table_words[index] = word | (piece << shift)


def slot_of(k, fft_8k):
    return k >> 1 if fft_8k else k


def update_table(table_words, pilots, alpha, fft_8k):
    """Apply one symbol's pilot updates in subcarrier order and return the new table."""
    table = list(table_words)
    for k, raw_re, raw_im in pilots:
        slot = slot_of(k, fft_8k)
        t_re, t_im = get_slot(table, slot)
        n_re = sat(t_re + rhu(raw_re - t_re, alpha), 16)
        n_im = sat(t_im + rhu(raw_im - t_im, alpha), 16)
        set_slot(table, slot, n_re, n_im)
    return table


def slot_valid(excluded_flags, fft_8k):
    if fft_8k:
        return [not (excluded_flags[2 * j] and excluded_flags[2 * j + 1]) for j in range(SLOTS)]
    return [not excluded_flags[j] for j in range(SLOTS)]


def reciprocal(s_re, s_im):
    energy = s_re * s_re + s_im * s_im
    z = energy.bit_length() - 1 if energy > 1 else 0
    if z >= 11:
        e = energy >> (z - 11)
    else:
        e = energy << (11 - z)
    if energy == 0:
        mant = 4095
    else:
        mant = min(4095, ((1 << 24) // e + 1) // 2)
    csw = min(63, rhu(energy, 24))
    return mant, z, csw


def late_slots(valid, taps, fft_8k):
    """Valid slots at the bottom of the band whose filter reads the top of the band."""
    # A late slot starts within subcarriers 0 to 30, and the last entry that its
    # filter reads lies in the highest 32 subcarriers (slots 4064 on in 4K mode,
    # 4080 on in 8K mode).
    low_last = 15 if fft_8k else 30
    top_first = 4080 if fft_8k else 4064
    valid_slots = [j for j in range(SLOTS) if valid[j]]
    count = len(valid_slots)
    below_top = sum(1 for j in valid_slots if j < top_first)
    late = set()
    for m, j in enumerate(valid_slots):
        if j > low_last:
            break
        if min(m + taps // 2, count - 1) >= below_top:
            late.add(j)
    return late


def smooth_slots(table_words, valid, coef, fft_8k):
    """Per-slot (s_re, s_im, recip_mant, recip_shift, csw) for one symbol."""
    taps = len(coef)
    center = taps // 2 - 1
    valid_slots = [j for j in range(SLOTS) if valid[j]]
    count = len(valid_slots)
    late = late_slots(valid, taps, fft_8k)
    window = []
    for j in valid_slots:
        t_re, t_im = get_slot(table_words, j)
        window.append((sat(rhu(t_re, 2), 14), sat(rhu(t_im, 2), 14)))
    result = [(0, 0) + reciprocal(0, 0)] * SLOTS
    for m, j in enumerate(valid_slots):
        if j in late:
            continue
        acc_re = 0
        acc_im = 0
        for i in range(taps):
            w_re, w_im = window[min(max(m + i - center, 0), count - 1)]
            acc_re += coef[i] * w_re
            acc_im += coef[i] * w_im
        s_re = sat(rhu(acc_re, 9), 16)
        s_im = sat(rhu(acc_im, 9), 16)
        result[j] = (s_re, s_im) + reciprocal(s_re, s_im)
    return result


def smooth(table_words, excluded_flags, coef, fft_8k):
    """Per-subcarrier FIFO entries (s_re, s_im, recip_mant, recip_shift, csw) for one symbol."""
    valid = slot_valid(excluded_flags, fft_8k)
    per_slot = smooth_slots(table_words, valid, coef, fft_8k)
    subcarriers = 8192 if fft_8k else 4096
    return [per_slot[slot_of(k, fft_8k)] for k in range(subcarriers)]
