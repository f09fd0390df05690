"""Register map of the slice and the rules that refuse a register access."""

from dataclasses import dataclass, field

TAPS = 8

ID = 0x000
CTRL = 0x001
STATUS = 0x002
TI_DEPTH = 0x003
FI_KEY = 0x004
EST_ALPHA = 0x005
PRBS_SEED = 0x006
PROFILE_EN = 0x007
NCP_CONFIG = 0x008
TAP_COEF = 0x010
OVERRUN_COUNT = 0x020
SKIPPED_CODEWORDS = 0x021
NCP_ERROR_COUNT = 0x022
TABLE_WORD = 0x030
TABLE_CMD = 0x031
TABLE_DATA = 0x038

ID_VALUE = 0x444D0001
COUNTER_MAX = 0xFFFF

# Writable bits of each read/write register
WRITE_MASK = {
    CTRL: 0x3,
    TI_DEPTH: 0x3F,
    FI_KEY: 0x1FFF,
    EST_ALPHA: 0x7,
    PRBS_SEED: 0x1FFF,
    PROFILE_EN: 0xF,
    NCP_CONFIG: 0x1F0F,
    TABLE_WORD: 0x3FF,
}

RESET = {
    CTRL: 0,
    TI_DEPTH: 1,
    FI_KEY: 0,
    EST_ALPHA: 2,
    PRBS_SEED: 1,
    PROFILE_EN: 0,
    NCP_CONFIG: 8 << 8,
    TABLE_WORD: 0,
}

READ_ONLY = (ID, OVERRUN_COUNT, SKIPPED_CODEWORDS, NCP_ERROR_COUNT)

# Writes allowed only while halted and drained
CONFIG_LOCKED = (TI_DEPTH, FI_KEY, EST_ALPHA, PRBS_SEED, NCP_CONFIG)

# Largest TI_DEPTH in 4K and in 8K mode
TI_DEPTH_MAX = (32, 16)

STATUS_OVERRUN = 1 << 2
STATUS_NCP_ERROR = 1 << 3


def is_tap(address, taps=TAPS):
    return TAP_COEF <= address < TAP_COEF + taps


def is_table_data(address):
    return TABLE_DATA <= address < TABLE_DATA + 8


def is_mapped(address, taps=TAPS):
    return (address in RESET or address in READ_ONLY or address in (STATUS, TABLE_CMD)
            or is_tap(address, taps) or is_table_data(address))


@dataclass
class SliceState:
    """What the write rules look at: register values and the slice's status."""

    ctrl: int = 0
    ti_depth: int = 1
    profile_en: int = 0
    table_word: int = 0
    drained: bool = True
    sampled_en: int = 0


def halted_drained(state):
    return (state.ctrl & 1) == 0 and state.drained


def refused(address, write, wdata, state, taps=TAPS):
    """Return True when the access ends with cfg_error and has no effect."""
    if not is_mapped(address, taps):
        return True
    if not write:
        return False
    if address in READ_ONLY:
        return True
    quiet = halted_drained(state)
    profiles = (state.table_word >> 9) & 1
    fft_8k = (state.ctrl >> 1) & 1
    if address == CTRL:
        mode_change = ((wdata >> 1) & 1) != fft_8k
        run_start = (wdata & 1) and not state.ctrl & 1
        depth_over = (wdata >> 1) & 1 and state.ti_depth > TI_DEPTH_MAX[1]
        return ((mode_change or run_start) and not quiet) or depth_over
    if address == TI_DEPTH:
        return not quiet or (wdata & WRITE_MASK[TI_DEPTH]) > TI_DEPTH_MAX[fft_8k]
    if address in CONFIG_LOCKED or is_tap(address, taps):
        return not quiet
    if is_table_data(address):
        return not profiles and not quiet
    if address == TABLE_CMD:
        if not profiles:
            return not quiet
        if not wdata & 1:
            return False
        profile = (state.table_word >> 7) & 3
        free = (profile != 0 and not (state.profile_en >> profile) & 1
                and not (state.sampled_en >> profile) & 1)
        return not (quiet or free)
    return False


@dataclass
class RegisterBank:
    """Register bank with both tables, for generating register-port vectors.

    Status inputs (input_active, drained, sampled_en) are set by the caller.
    Every access returns (rdata, error) as the register port shows them. A read
    of an estimate piece while the slice runs returns the estimator's prefetch
    buffer in the RTL, which this model does not predict.
    """

    taps: int = TAPS
    regs: dict = field(default_factory=lambda: dict(RESET))
    taps_value: list = field(default_factory=list)
    status_sticky: int = 0
    counters: dict = field(default_factory=lambda: {OVERRUN_COUNT: 0, SKIPPED_CODEWORDS: 0,
                                                    NCP_ERROR_COUNT: 0})
    input_active: bool = False
    drained: bool = True
    sampled_en: int = 0
    word_register: list = field(default_factory=lambda: [[0] * 8, [0] * 8])
    tables: list = field(default_factory=lambda: [[0] * 512, [0] * 512])

    def __post_init__(self):
        if not self.taps_value:
            self.taps_value = [0] * self.taps

    def state(self):
        return SliceState(ctrl=self.regs[CTRL], ti_depth=self.regs[TI_DEPTH],
                          profile_en=self.regs[PROFILE_EN], table_word=self.regs[TABLE_WORD],
                          drained=self.drained, sampled_en=self.sampled_en)

    def reset(self):
        self.regs = dict(RESET)
        self.taps_value = [0] * self.taps
        self.status_sticky = 0
        self.counters = {k: 0 for k in self.counters}
        self.word_register = [[0] * 8, [0] * 8]

    def event(self, overrun=False, skipped=False, ncp_error=False):
        for flag, address in ((overrun, OVERRUN_COUNT), (skipped, SKIPPED_CODEWORDS),
                              (ncp_error, NCP_ERROR_COUNT)):
            if flag:
                self.counters[address] = min(COUNTER_MAX, self.counters[address] + 1)
        if overrun:
            self.status_sticky |= STATUS_OVERRUN
        if ncp_error:
            self.status_sticky |= STATUS_NCP_ERROR

    def read_value(self, address):
        if address == ID:
            return ID_VALUE
        if address == STATUS:
            return (int(self.input_active) | (int(self.drained) << 1) | self.status_sticky
                    | (self.sampled_en << 4))
        if address in self.regs:
            return self.regs[address]
        if is_tap(address, self.taps):
            return self.taps_value[address - TAP_COEF]
        if address in self.counters:
            return self.counters[address]
        if is_table_data(address):
            table = (self.regs[TABLE_WORD] >> 9) & 1
            return self.word_register[table][address - TABLE_DATA]
        return 0

    def access(self, write, address, wdata=0):
        if refused(address, write, wdata, self.state(), self.taps):
            return 0, 1
        if not write:
            return self.read_value(address), 0
        table = (self.regs[TABLE_WORD] >> 9) & 1
        word = self.regs[TABLE_WORD] & 0x1FF
        if address in WRITE_MASK:
            self.regs[address] = wdata & WRITE_MASK[address]
        elif is_tap(address, self.taps):
            self.taps_value[address - TAP_COEF] = wdata & 0xFFF
        elif address == STATUS:
            self.status_sticky &= ~(wdata & (STATUS_OVERRUN | STATUS_NCP_ERROR))
        elif is_table_data(address):
            self.word_register[table][address - TABLE_DATA] = wdata & 0xFFFFFFFF
        elif address == TABLE_CMD:
            if wdata & 1:
                self.tables[table][word] = pack_word(self.word_register[table])
            else:
                self.word_register[table] = unpack_word(self.tables[table][word])
        return 0, 0


def pack_word(pieces):
    return sum((p & 0xFFFFFFFF) << (32 * i) for i, p in enumerate(pieces))


def unpack_word(word):
    return [(word >> (32 * i)) & 0xFFFFFFFF for i in range(8)]


def profile_code(word, subcarrier):
    """Code of a subcarrier (0 to 63 within its word) in a profile table word."""
    return (word >> (4 * subcarrier)) & 0xF


def marks(word):
    """Pilot unit response: two bits per subcarrier from profile 0 codes."""
    value = 0
    for i in range(64):
        code = profile_code(word, i)
        if code >= 13:
            value |= (code - 12) << (2 * i)
    return value


def excluded(word):
    """Estimator response: one bit per subcarrier, set for code 13."""
    return sum(1 << i for i in range(64) if profile_code(word, i) == 13)
