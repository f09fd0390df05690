"""NCP model: the project's short QC-LDPC code, CRC-24, QPSK demap and the serial min-sum decoder."""

import math

from model.common import cell_fields, rhu

Z = 16
BLOCK_CELLS = 48
MAX_BLOCKS = 8
ABSENT = None

# Base matrix: circulant shift of each 16 x 16 block, ABSENT for a zero block
BASE = (
    (15, 3, 0, 5, 0, ABSENT),
    (11, 1, 7, 0, 0, 0),
    (8, 9, 10, 5, ABSENT, 0),
)

CRC_POLY = 0x5D6DCB
CRC_INIT = 0xFFFFFF
NULL_FLAG = 1 << 47

QPSK_LEVEL = 1448
CELL_SHIFT = 7
LLR_SHIFT = 8
LLR_MAX = 3
WEIGHT_BITS = 6
EXPONENT_MAX = 5
POST_MAX = 15
MAG_MAX = 7
PIPELINE = 4
LAYER_CYCLES = 8
ITERATION_CYCLES = 24


def _clamp(v, limit):
    return max(-limit, min(limit, v))


# Code

def check_variables(layer, check):
    """Variables of check row `check` (0..15) of base row `layer`, one per column, None where absent."""
    return [None if BASE[layer][c] is ABSENT else Z * c + (check + BASE[layer][c]) % Z for c in range(6)]


def parity_rows():
    rows = []
    for layer in range(3):
        for check in range(Z):
            row = 0
            for v in check_variables(layer, check):
                if v is not None:
                    row |= 1 << v
            rows.append(row)
    return rows


def _solve_parity():
    """Rows of P with parity bit j = parity(P[j] & u), from Gaussian elimination on H = [Hu | Hp]."""
    rows = parity_rows()
    info_mask = (1 << 48) - 1
    aug = [((r >> 48) & info_mask, r & info_mask) for r in rows]
    pivot_row = 0
    for bit in range(48):
        found = None
        for i in range(pivot_row, len(aug)):
            if (aug[i][0] >> bit) & 1:
                found = i
                break
        if found is None:
            raise ValueError('parity part of the base matrix is singular')
        aug[pivot_row], aug[found] = aug[found], aug[pivot_row]
        for i in range(len(aug)):
            if i != pivot_row and (aug[i][0] >> bit) & 1:
                aug[i] = (aug[i][0] ^ aug[pivot_row][0], aug[i][1] ^ aug[pivot_row][1])
        pivot_row += 1
    return [aug[j][1] for j in range(48)]


PARITY = _solve_parity()


def encode_block(payload):
    """96 code bits of a 48-bit payload; bit v < 48 is payload bit v."""
    bits = [(payload >> v) & 1 for v in range(48)]
    for j in range(48):
        bits.append(bin(PARITY[j] & payload).count('1') & 1)
    return bits


# CRC

def crc24(bits):
    """CRC-24 of a bit list, first bit first."""
    reg = CRC_INIT
    for bit in bits:
        feedback = ((reg >> 23) & 1) ^ (bit & 1)
        reg = (reg << 1) & 0xFFFFFF
        if feedback:
            reg ^= CRC_POLY
    return reg


def payload_bits(payload):
    return [(payload >> i) & 1 for i in range(47, -1, -1)]


def message_crc(payloads):
    bits = []
    for p in payloads:
        bits += payload_bits(p)
    return crc24(bits)


# Transmitter

def entry_payload(entry):
    if isinstance(entry, tuple):
        start, profile = entry
        return (start & 0x1FFF) | ((profile & 15) << 13)
    return entry & 0xFFFFFF


def max_entries(blocks):
    if 2 <= blocks <= MAX_BLOCKS:
        return blocks - 1
    return 0


def symbol_payloads(entries, blocks):
    """Payloads of the B blocks: entries, null messages, then the CRC block."""
    messages = [entry_payload(e) for e in entries][:blocks - 1]
    messages += [NULL_FLAG] * (blocks - 1 - len(messages))
    return messages + [message_crc(messages)]


def encode_symbol(entries, blocks):
    """QPSK cells (I, Q) in Q2.11 for the NCP of one symbol; bit 0 is sent as +1448.

    A block count that the decoder does not accept (1, or above 8) still fills
    its 48B cells, with null messages."""
    if max_entries(blocks) == 0:
        payloads = [NULL_FLAG] * blocks
    else:
        payloads = symbol_payloads(entries, blocks)
    cells = []
    for payload in payloads:
        bits = encode_block(payload)
        for n in range(BLOCK_CELLS):
            i_value = QPSK_LEVEL if bits[2 * n] == 0 else -QPSK_LEVEL
            q_value = QPSK_LEVEL if bits[2 * n + 1] == 0 else -QPSK_LEVEL
            cells.append((i_value, q_value))
    return cells


def encode(entries, blocks):
    """Unit-amplitude complex NCP cells, for the slice-level transmitter."""
    scale = 1 / math.sqrt(2)
    return [complex(scale if i > 0 else -scale, scale if q > 0 else -scale)
            for i, q in encode_symbol(entries, blocks)]


# Receiver

def block_exponent(csw):
    """Left shift that brings csw into 32..63, at most 5; the block takes it from its first cell."""
    exponent = 0
    while exponent < EXPONENT_MAX and not (csw << exponent) >> (WEIGHT_BITS - 1):
        exponent += 1
    return exponent


def demap(word, exponent):
    """Channel LLRs (I, Q) of one cell word: clamp(rhu(csw x rhu(X, 7), 8 - exponent), -3, 3)."""
    x_re, x_im, csw = cell_fields(word)
    shift = LLR_SHIFT - exponent
    return (_clamp(rhu(csw * rhu(x_re, CELL_SHIFT), shift), LLR_MAX),
            _clamp(rhu(csw * rhu(x_im, CELL_SHIFT), shift), LLR_MAX))


def channel_llrs(cell_words):
    """LLR pairs of the NCP cells of a symbol, each block with the exponent of its first cell."""
    pairs = []
    for n, word in enumerate(cell_words):
        if n % BLOCK_CELLS == 0:
            exponent = block_exponent(cell_fields(word)[2])
        pairs.append(demap(word, exponent))
    return pairs


def magnitude(q):
    """Normalized magnitude of a variable-to-check message: min(7, rhu(3|q|, 2))."""
    return min(MAG_MAX, rhu(3 * abs(q), 2))


def expand(compressed, column):
    min1, min2, index, signs = compressed
    mag = min2 if column == index else min1
    return -mag if (signs >> column) & 1 else mag


ZERO_MESSAGE = (0, 0, 0, 0)


def check_update(values, old):
    """One check row: L values (None where absent) and the old compressed message.

    Returns the new compressed message, the deltas per column and whether the hard
    decisions of the row have even parity."""
    mags = []
    qsigns = []
    parity = 0
    for c in range(6):
        if values[c] is None:
            mags.append(MAG_MAX)
            qsigns.append(0)
            continue
        q = _clamp(values[c] - expand(old, c), POST_MAX)
        mags.append(magnitude(q))
        qsigns.append(1 if q < 0 else 0)
        parity ^= 1 if values[c] < 0 else 0
    min1 = min(mags)
    index = mags.index(min1)
    min2 = min(mags[c] for c in range(6) if c != index)
    total = 0
    for s in qsigns:
        total ^= s
    signs = 0
    for c in range(6):
        if values[c] is not None:
            signs |= (total ^ qsigns[c]) << c
    new = (min1, min2, index, signs)
    deltas = [None if values[c] is None else expand(new, c) - expand(old, c) for c in range(6)]
    return new, deltas, parity == 0


def decode_block(llrs, iterations):
    """Serial layered min-sum with the RTL's schedule; returns (converged, payload, iterations run).

    Cycle g reads checks g mod 16 and (g + 8) mod 16 of layer (g mod 24) / 8 from the
    posteriors as they stand at the start of the cycle. Their updates land in cycle g + 4."""
    iterations = iterations if iterations else 1
    post = list(llrs)
    messages = [[ZERO_MESSAGE] * Z for _ in range(3)]
    pending = {}
    parity_ok = True
    unchanged = True
    g = 0
    while True:
        if g > 0 and g % ITERATION_CYCLES == 0:
            if parity_ok and unchanged:
                payload = 0
                for v in range(48):
                    if post[v] < 0:
                        payload |= 1 << v
                return True, payload, g // ITERATION_CYCLES
            if g == ITERATION_CYCLES * iterations:
                return False, 0, iterations
        if g % ITERATION_CYCLES == 0:
            parity_ok = True
            unchanged = True

        layer = (g % ITERATION_CYCLES) // LAYER_CYCLES
        writes = []
        for check in (g % Z, (g + 8) % Z):
            variables = check_variables(layer, check)
            values = [None if v is None else post[v] for v in variables]
            old = messages[layer][check] if g >= ITERATION_CYCLES else ZERO_MESSAGE
            new, deltas, even = check_update(values, old)
            messages[layer][check] = new
            parity_ok = parity_ok and even
            writes += [(v, d) for v, d in zip(variables, deltas) if v is not None]
        pending[g + PIPELINE] = writes

        for v, d in pending.pop(g, []):
            before = post[v]
            post[v] = _clamp(before + d, POST_MAX)
            if (before < 0) != (post[v] < 0):
                unchanged = False
        g += 1


def decode_symbol(cell_words, blocks, iterations):
    """(status, entries) for the NCP cell words of one symbol.

    Status 0 decoded, 1 CRC failed, 2 no NCP, 3 not converged. Entries are the low 24 bits
    of the message blocks that are not null, in block order, and are given only with status 0."""
    if max_entries(blocks) == 0 or len(cell_words) < BLOCK_CELLS * blocks:
        return 2, []
    pairs = channel_llrs(cell_words[:BLOCK_CELLS * blocks])
    payloads = []
    for j in range(blocks):
        llrs = []
        for pair in pairs[BLOCK_CELLS * j:BLOCK_CELLS * (j + 1)]:
            llrs += list(pair)
        converged, payload, _ = decode_block(llrs, iterations)
        if not converged:
            return 3, []
        payloads.append(payload)
    if payloads[-1] != message_crc(payloads[:-1]):
        return 1, []
    return 0, [p & 0xFFFFFF for p in payloads[:-1] if not p & NULL_FLAG]


def port_beats(status, entries):
    """Beats on the ncp_ port as (data, status, last)."""
    if status != 0 or not entries:
        return [(0, status, True)]
    return [(e, 0, i == len(entries) - 1) for i, e in enumerate(entries)]


def result_words(status, entries):
    """Result words in the order sent to the deinterleaver write, as (index, data)."""
    words = [(i + 1, e) for i, e in enumerate(entries)]
    words.append((0, (status & 3) | (len(entries) << 4)))
    return words


def decode(cell_words, config):
    """Slice-level result of one symbol: status, (start, profile) entries and port beats."""
    status, entries = decode_symbol(cell_words, config['ncp_blocks'], config.get('ncp_iterations', 8))
    return {
        'status': status,
        'entries': [(e & 0x1FFF, (e >> 13) & 15) for e in entries],
        'words': result_words(status, entries),
        'beats': port_beats(status, entries),
    }
