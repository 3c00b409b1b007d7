# ---------------------------------------------------------------------------
# genk_ae_model.py : bit-exact reference model of the engine
# ---------------------------------------------------------------------------

import operator

LAGS = 31
LANES = 8
WORDS = 512
SYMBOLS_PER_WORD = 16
SYMBOLS = WORDS * SYMBOLS_PER_WORD
PHASE_INDEX = 31

STEP_RESET = 0x000A0A0A

RELEASES = ("1.0", "1.1")


# ---------------------------------------------------------------------------
# Fixed-point helpers
# ---------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def tap_round(state):
    """Top 10 bits of a 24-bit state, half up from bit 13, capped at +511."""
    state = signed(state, 24)
    return min((state >> 14) + ((state >> 13) & 1), 511)


def level(code):
    return 2 * code - 3


def mask_bits(lags=LAGS):
    """Implemented LAG_MASK bits, which are also its reset value."""
    return ((1 << lags) - 1) | (1 << PHASE_INDEX)


# ---------------------------------------------------------------------------
# Capture words
# ---------------------------------------------------------------------------

def pack_word(samples, codes):
    word = 0
    for i in range(SYMBOLS_PER_WORD):
        symbol = (samples[i] & 0xFF) | ((codes[i] & 3) << 8)
        word |= symbol << (10 * i)
    return word


def pack_burst(samples, codes):
    return [pack_word(samples[w * 16:w * 16 + 16], codes[w * 16:w * 16 + 16])
            for w in range(WORDS)]


def unpack_burst(words):
    samples = []
    codes = []
    for word in words:
        for i in range(SYMBOLS_PER_WORD):
            symbol = (word >> (10 * i)) & 0x3FF
            samples.append(signed(symbol & 0xFF, 8))
            codes.append(symbol >> 8)
    return samples, codes


# ---------------------------------------------------------------------------
# Analysis of one burst
# ---------------------------------------------------------------------------

class Analysis:
    def __init__(self, h, errors, columns, timing, metric):
        self.h = h
        self.errors = errors
        self.columns = columns
        self.timing = timing
        self.metric = metric


def error_sequence(samples, codes, h):
    """Errors of a burst for signed 10-bit cursors h = (h0, h1, h2)."""
    levels = [level(c) for c in codes]
    h0, h1, h2 = h
    errors = []
    for n in range(SYMBOLS):
        q = 4 * samples[n] - h0 * levels[n]
        if n >= 1:
            q -= h1 * levels[n - 1]
        if n >= 2:
            q -= h2 * levels[n - 2]
        errors.append(saturate(q >> 2, 9))
    return errors


def analyze(words, h, lags=LAGS):
    samples, codes = unpack_burst(words)
    errors = error_sequence(samples, codes, h)
    levels = [level(c) for c in codes]

    # Column j pairs e[n] with the level of symbol n - (j - 4)
    pad = lags
    padded = [0] * pad + levels + [0] * pad
    columns = []
    for j in range(lags):
        lag = j - 4
        start = pad - lag
        total = sum(map(operator.mul, errors, padded[start:start + SYMBOLS]))
        columns.append(signed(total, 24))

    # Slope of the samples around each symbol
    zpad = [0] + samples + [0]
    slope = [zpad[n + 2] - zpad[n] for n in range(SYMBOLS)]
    timing = signed(sum(map(operator.mul, errors, slope)), 32)
    metric = sum(e * e for e in errors) & 0xFFFFFFFF
    return Analysis(h, errors, columns, timing, metric)


# ---------------------------------------------------------------------------
# Engine state
# ---------------------------------------------------------------------------

class Engine:
    """States, configuration and results as software and the lanes see them."""

    def __init__(self, lags=LAGS, release="1.0"):
        if not 16 <= lags <= 31:
            raise ValueError("LAGS must be 16 to 31")
        if release not in RELEASES:
            raise ValueError("release must be one of %s" % ", ".join(RELEASES))
        self.lags = lags
        self.release = release
        self.states = [[0] * 32 for _ in range(LANES)]
        self.reset_core()

    def reset_core(self):
        self.step = STEP_RESET
        self.masks = [mask_bits(self.lags)] * LANES
        self.metrics = [0] * LANES
        self.bursts_done = 0
        self.saturated = 0

    # SATURATED, release 1.1 and later
    def has_saturated(self):
        return self.release != "1.0"

    def clear_saturated(self, data, strb):
        if strb & 1:
            self.saturated &= ~data & 0xFF

    # Configuration
    def step_fields(self):
        return (self.step & 0x1F, (self.step >> 8) & 0x1F, (self.step >> 16) & 0x1F)

    def set_step(self, value):
        self.step = value & 0x001F1F1F

    def set_mask(self, lane, value):
        self.masks[lane] = value & mask_bits(self.lags)

    def set_state(self, lane, index, value):
        self.states[lane][index] = signed(value, 24)

    def cursors(self, lane):
        return tuple(tap_round(self.states[lane][4 + k]) for k in range(3))

    def indices(self, lane):
        return [j for j in list(range(self.lags)) + [PHASE_INDEX]
                if (self.masks[lane] >> j) & 1]

    # Burst and update
    def analyze(self, lane, words):
        return analyze(words, self.cursors(lane), self.lags)

    def update(self, lane, analysis):
        """Apply one snapshot; returns [(index, old, new, tap_addr, tap_value)]."""
        cursor_step, ffe_step, phase_step = self.step_fields()
        writes = []
        for j in self.indices(lane):
            if j == PHASE_INDEX:
                acc, step = analysis.timing, phase_step
            elif 4 <= j <= 6:
                acc, step = analysis.columns[j], cursor_step
            else:
                acc, step = analysis.columns[j], ffe_step
            old = self.states[lane][j]
            total = old + (acc >> step)
            new = saturate(total, 24)
            if new != total and self.has_saturated():
                self.saturated |= 1 << lane
            self.states[lane][j] = new
            writes.append((j, old, new, (lane << 5) | j, tap_round(new) & 0x3FF))
        self.bursts_done += 1
        return writes

    def run_burst(self, lane, words):
        analysis = self.analyze(lane, words)
        self.metrics[lane] = analysis.metric
        return analysis, self.update(lane, analysis)
