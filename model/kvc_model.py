# Diphda-KVC reference model

LAYERS = 8
PAIRS = 64
DIMS = 128
SLOTS = 512
MAX_SINKS = 8

BF16_NAN = 0x7FC0
BF16_ONE = 0x3F80

RESP_OKAY = 0
RESP_SLVERR = 2
RESP_DECERR = 3

ID_VALUE = 0x4B564303

MASK32 = 0xFFFFFFFF

GRADE_ROTATORS = (4, 2)


# Grades

class Grade:
    """Timing and coefficient layout of a grade, set by the rotators of each partition."""

    def __init__(self, rotators=4):
        if rotators not in GRADE_ROTATORS:
            raise ValueError("no grade has %r rotators" % (rotators,))
        self.rotators = rotators
        self.token_cycles = 16 // rotators
        self.first_beat = 16 if rotators == 4 else 17

    def beat_cycle(self, beat):
        """Cycles from the acceptance of a gather to its beat x = 4j + q on the stream port."""
        return self.first_beat + self.token_cycles * (beat // 4) + beat % 4

    def stream_cycles(self, beats):
        """Cycles that a gather of `beats` beats holds the stream, the empty beat counting as a token."""
        return self.token_cycles * max(1, beats // 4)

    def spacing(self, beats):
        """Cycles from the acceptance of a gather to the earliest acceptance of the next."""
        return max(8, self.stream_cycles(beats))

    def coefficient_place(self, pair):
        """Row within the layer's eight and lowest bit of pair m's (c, s) word in the coefficient SRAM."""
        if self.rotators == 4:
            return pair // 8, 32 * (pair % 8)
        part, rest = divmod(pair, 16)
        return rest // 2, 64 * part + 32 * (pair % 2)

    def coefficient_rows(self, words):
        """Eight 256-bit rows of a layer from its 64 coefficient words {s, c}."""
        rows = [0] * 8
        for pair, word in enumerate(words):
            row, bit = self.coefficient_place(pair)
            rows[row] |= word << bit
        return rows

    def broadcast_order(self):
        """Coefficient rows in the order in which a gather reads and broadcasts them."""
        if self.rotators == 4:
            return [0, 2, 4, 6, 1, 3, 5, 7]
        return list(range(8))

    def rewrite_order(self):
        """Accumulator rows of a layer in the order in which a rewrite takes them."""
        if self.rotators == 4:
            return list(range(32))
        return [row + 8 * part for row in range(8) for part in range(4)]


# FP8 E4M3 codes

def fp8_is_nan(code):
    return (code & 0x7F) == 0x7F


def fp8_exact(code):
    """Exact value of a non-NaN FP8 code as (signed integer, power of two)."""
    sign = -1 if code & 0x80 else 1
    exponent = (code >> 3) & 0xF
    mantissa = code & 0x7
    if exponent == 0:
        return sign * mantissa, -9
    return sign * (8 + mantissa), exponent - 10


# BF16 coefficients

def bf16_is_special(word):
    return ((word >> 7) & 0xFF) == 0xFF


def bf16_coefficient(word):
    """Exact value of a coefficient word; exponent field 0 counts as zero."""
    sign = -1 if word & 0x8000 else 1
    exponent = (word >> 7) & 0xFF
    if exponent == 0:
        return 0, 0
    return sign * (128 + (word & 0x7F)), exponent - 134


# Exact sums of scaled integers

def exact_add(a, b):
    (value_a, exp_a), (value_b, exp_b) = a, b
    low = min(exp_a, exp_b)
    return (value_a << (exp_a - low)) + (value_b << (exp_b - low)), low


def exact_mul(a, b):
    return a[0] * b[0], a[1] + b[1]


def exact_neg(a):
    return -a[0], a[1]


# Rounding to BF16

def round_bf16(value):
    """Round an exact (integer, power of two) to BF16, nearest even, FTZ and Inf rules."""
    integer, exponent = value
    if integer == 0:
        return 0x0000
    sign = 0x8000 if integer < 0 else 0
    magnitude = abs(integer)

    # Keep eight significant bits
    shift = magnitude.bit_length() - 8
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 256:
            kept = 128
            shift += 1
    else:
        kept = magnitude << -shift

    # Apply the exponent range
    unbiased = exponent + shift + 7
    if unbiased < -126:
        return sign
    if unbiased > 127:
        return sign | 0x7F80
    return sign | ((unbiased + 127) << 7) | (kept - 128)


def fp8_to_bf16(code):
    if fp8_is_nan(code):
        return BF16_NAN
    integer, exponent = fp8_exact(code)
    if integer == 0:
        return 0x8000 if code & 0x80 else 0x0000
    return round_bf16((integer, exponent))


def rotate_pair(key0, key1, cos_word, sin_word):
    """Rotate one FP8 key pair by the BF16 coefficient pair (c, s)."""
    if fp8_is_nan(key0) or fp8_is_nan(key1):
        return BF16_NAN, BF16_NAN
    if bf16_is_special(cos_word) or bf16_is_special(sin_word):
        return BF16_NAN, BF16_NAN
    k0 = fp8_exact(key0)
    k1 = fp8_exact(key1)
    c = bf16_coefficient(cos_word)
    s = bf16_coefficient(sin_word)
    y0 = exact_add(exact_mul(k0, c), exact_neg(exact_mul(k1, s)))
    y1 = exact_add(exact_mul(k0, s), exact_mul(k1, c))
    return round_bf16(y0), round_bf16(y1)


# Coefficient lookup

def coefficient_from_phase(phase, table_rows):
    """Return (c, s) for a 32-bit phase from the quarter-wave table rows."""
    index = (phase >> 21) & 0x7FF
    quadrant = index >> 9
    angle = index & 0x1FF
    row = table_rows[angle >> 1]
    if row is None:
        raise ValueError("quarter-wave table row %d read before it was written" % (angle >> 1))
    half = angle & 1
    table_sin = (row >> (32 * half)) & 0xFFFF
    table_cos = (row >> (32 * half + 16)) & 0xFFFF
    if quadrant == 0:
        cos_word, sin_word = table_cos, table_sin
    elif quadrant == 1:
        cos_word, sin_word = table_sin ^ 0x8000, table_cos
    elif quadrant == 2:
        cos_word, sin_word = table_cos ^ 0x8000, table_sin ^ 0x8000
    else:
        cos_word, sin_word = table_sin, table_cos ^ 0x8000
    return cos_word, sin_word ^ 0x8000


# Tokens and beats

class Token:
    """128 FP8 keys and 128 FP8 values, indexed by dimension."""

    def __init__(self, keys, values):
        assert len(keys) == DIMS and len(values) == DIMS
        self.keys = list(keys)
        self.values = list(values)

    def append_beat(self, quarter):
        data = 0
        for lane in range(32):
            dim = 32 * quarter + lane
            data |= self.keys[dim] << (8 * lane)
            data |= self.values[dim] << (256 + 8 * lane)
        return data


def token_from_beats(beats):
    keys = [0] * DIMS
    values = [0] * DIMS
    for quarter, data in enumerate(beats):
        for lane in range(32):
            dim = 32 * quarter + lane
            keys[dim] = (data >> (8 * lane)) & 0xFF
            values[dim] = (data >> (256 + 8 * lane)) & 0xFF
    return Token(keys, values)


def stream_beat(key_words, values, quarter):
    """Pack 32 BF16 keys and 32 FP8 values of one quarter into a 768-bit beat."""
    data = 0
    for lane in range(32):
        dim = 32 * quarter + lane
        data |= key_words[dim] << (16 * lane)
        data |= values[dim] << (512 + 8 * lane)
    return data


class Beat:
    def __init__(self, data, last, empty):
        self.data = data
        self.last = last
        self.empty = empty


# Layer state

class Layer:
    def __init__(self):
        self.enabled = False
        self.base = 0
        self.length = 1
        self.sinks = 0
        self.head = 0
        self.count = 0
        self.sinks_written = 0
        self.offset = 0
        self.phase = [None] * PAIRS
        self.coefficients = [None] * PAIRS

    def window_slots(self):
        first = (self.head - self.count) % self.length
        return [(self.base + (first + j) % self.length) % SLOTS for j in range(self.count)]


class KvcModel:
    """Transaction-level view of kvc_top, or kvc_top_n2 with two rotators, at its ports."""

    def __init__(self, rotators=4):
        self.grade = Grade(rotators)
        self.table = [None] * 256
        self.slots = [None] * SLOTS
        self.sink_store = [[None] * MAX_SINKS for _ in range(LAYERS)]
        self.layers = [Layer() for _ in range(LAYERS)]
        self.core_reset()

    # Resets

    def core_reset(self):
        """Core reset: windows empty, layers disabled, registers 0; SRAMs keep their contents."""
        for layer in self.layers:
            layer.enabled = False
            layer.head = 0
            layer.count = 0
            layer.sinks_written = 0
            layer.offset = 0
        self.staged_base = [0] * LAYERS
        self.staged_length = [0] * LAYERS
        self.staged_sinks = [0] * LAYERS
        self.frequency = [0] * PAIRS
        self.dropped = 0
        self.again = 0
        self.table_address = 0
        self.table_low = 0
        self.table_high = 0
        self.expected_beat = 0
        self.token_layer = 0
        self.token_kind = None
        self.token_beats = []
        self.deferred = []

    # Append ingress

    def append_beat(self, first, layer_index, data):
        """Offer one accepted append beat; returns what the ingress did with it."""
        if self.expected_beat == 0:
            if not first:
                return "discarded"
            self.token_layer = layer_index
            self.token_kind = self.token_outcome(layer_index)
            self.token_beats = [data]
            self.expected_beat = 1
            return "beat0"
        self.token_beats.append(data)
        self.expected_beat += 1
        if self.expected_beat < 4:
            return "beat%d" % (self.expected_beat - 1)
        self.expected_beat = 0
        self.commit(self.token_layer, self.token_kind, token_from_beats(self.token_beats))
        for action in self.deferred:
            action()
        self.deferred = []
        return self.token_kind

    def append_token(self, layer_index, token):
        for quarter in range(4):
            outcome = self.append_beat(quarter == 0, layer_index, token.append_beat(quarter))
        return outcome

    def token_outcome(self, layer_index):
        layer = self.layers[layer_index]
        if not layer.enabled:
            return "drop"
        if layer.sinks_written < layer.sinks:
            return "sink"
        if layer.count < layer.length:
            return "window"
        return "evict"

    def commit(self, layer_index, kind, token):
        layer = self.layers[layer_index]
        if kind == "drop":
            if self.dropped >> layer_index & 1:
                self.again = 1
            self.dropped |= 1 << layer_index
            return
        if kind == "sink":
            self.sink_store[layer_index][layer.sinks_written] = token
            layer.sinks_written += 1
            return
        self.slots[(layer.base + layer.head) % SLOTS] = token
        layer.head = (layer.head + 1) % layer.length
        if layer.count < layer.length:
            layer.count += 1
            return
        layer.offset = (layer.offset + 1) & MASK32
        self.rewrite(layer)

    def rewrite(self, layer):
        for m in range(PAIRS):
            layer.phase[m] = (layer.phase[m] + self.frequency[m]) & MASK32
            layer.coefficients[m] = coefficient_from_phase(layer.phase[m], self.table)

    # Layer clear and disable

    def clear_layer(self, layer_index):
        layer = self.layers[layer_index]
        layer.base = self.staged_base[layer_index] & 0x1FF
        length = self.staged_length[layer_index] & 0x3FF
        layer.length = min(max(length, 1), SLOTS)
        layer.sinks = min(self.staged_sinks[layer_index] & 0xF, MAX_SINKS)
        layer.head = 0
        layer.count = 0
        layer.sinks_written = 0
        layer.offset = 0
        layer.phase = [0] * PAIRS
        layer.coefficients = [(BF16_ONE, 0x0000)] * PAIRS
        layer.enabled = True

    def disable_layer(self, layer_index):
        self.layers[layer_index].enabled = False

    def layer_control(self, layer_index, action):
        # Hold the change until a started token of the same layer has committed
        if self.expected_beat != 0 and self.token_layer == layer_index:
            self.deferred.append(lambda: action(layer_index))
        else:
            action(layer_index)

    # Gather

    def gather(self, layer_index):
        layer = self.layers[layer_index]
        tokens = []
        if layer.enabled:
            for slot in layer.window_slots():
                tokens.append(self.rotated_keys(self.slots[slot], layer))
            for j in range(layer.sinks_written):
                sink = self.sink_store[layer_index][j]
                tokens.append(([fp8_to_bf16(code) for code in sink.keys], sink.values))
        if not tokens:
            return [Beat(0, True, True)]
        beats = []
        for key_words, values in tokens:
            for quarter in range(4):
                beats.append(Beat(stream_beat(key_words, values, quarter), False, False))
        beats[-1].last = True
        return beats

    @staticmethod
    def rotated_keys(token, layer):
        key_words = [0] * DIMS
        for m in range(PAIRS):
            cos_word, sin_word = layer.coefficients[m]
            key_words[2 * m], key_words[2 * m + 1] = rotate_pair(
                token.keys[2 * m], token.keys[2 * m + 1], cos_word, sin_word)
        return key_words, token.values

    # Register port

    @staticmethod
    def merge(old, data, strobes):
        for byte in range(4):
            if strobes >> byte & 1:
                old = (old & ~(0xFF << (8 * byte))) | (data & (0xFF << (8 * byte)))
        return old & MASK32

    def register_kind(self, address):
        """Return (name, index) of a register byte address, or None when unmapped."""
        if address & 3:
            return None
        if address == 0x000:
            return ("id", 0)
        if address == 0x004:
            return ("status", 0)
        if address == 0x008:
            return ("dropped", 0)
        if 0x100 <= address < 0x180:
            names = ("base", "length", "sinks", "control")
            return (names[(address >> 2) & 3], (address - 0x100) >> 4)
        if 0x180 <= address < 0x1A0:
            return ("offset", (address - 0x180) >> 2)
        if 0x200 <= address < 0x300:
            return ("frequency", (address - 0x200) >> 2)
        table_names = {0x300: "table_address", 0x304: "table_low", 0x308: "table_high",
                       0x30C: "table_read_low", 0x310: "table_read_high"}
        if address in table_names:
            return (table_names[address], 0)
        return None

    def write(self, address, data, strobes=0xF):
        kind = self.register_kind(address)
        if kind is None:
            return RESP_DECERR
        name, index = kind
        if name in ("id", "status", "offset", "table_read_low", "table_read_high"):
            return RESP_SLVERR
        if name == "dropped":
            if strobes & 1:
                self.dropped &= ~data & 0xFF
            if strobes & 2 and data & 0x100:
                self.again = 0
        elif name == "base":
            self.staged_base[index] = self.merge(self.staged_base[index], data, strobes) & 0x1FF
        elif name == "length":
            self.staged_length[index] = self.merge(self.staged_length[index], data, strobes) & 0x3FF
        elif name == "sinks":
            self.staged_sinks[index] = self.merge(self.staged_sinks[index], data, strobes) & 0xF
        elif name == "control":
            if strobes & 1 and data & 1:
                self.layer_control(index, self.clear_layer)
            elif strobes & 1 and data & 2:
                self.layer_control(index, self.disable_layer)
        elif name == "frequency":
            self.frequency[index] = self.merge(self.frequency[index], data, strobes)
        elif name == "table_address":
            self.table_address = self.merge(self.table_address, data, strobes) & 0xFF
        elif name == "table_low":
            self.table_low = self.merge(self.table_low, data, strobes)
        elif name == "table_high":
            self.table_high = self.merge(self.table_high, data, strobes)
            self.table[self.table_address] = (self.table_high << 32) | self.table_low
            self.table_address = (self.table_address + 1) & 0xFF
        return RESP_OKAY

    def read(self, address):
        """Return (data, response, mask of bits whose value the specification fixes at any time)."""
        kind = self.register_kind(address)
        if kind is None:
            return 0, RESP_DECERR, MASK32
        name, index = kind
        if name == "id":
            return ID_VALUE, RESP_OKAY, MASK32
        if name == "status":
            enabled = sum(1 << i for i, layer in enumerate(self.layers) if layer.enabled)
            any_dropped = int(self.dropped != 0)
            return enabled << 8 | any_dropped << 2, RESP_OKAY, MASK32 & ~0x3
        if name == "dropped":
            return self.dropped | self.again << 8, RESP_OKAY, MASK32
        if name == "base":
            return self.staged_base[index], RESP_OKAY, MASK32
        if name == "length":
            return self.staged_length[index], RESP_OKAY, MASK32
        if name == "sinks":
            return self.staged_sinks[index], RESP_OKAY, MASK32
        if name == "control":
            layer = self.layers[index]
            if not layer.enabled:
                return 0, RESP_OKAY, 0x2
            value = 0x2 | (layer.count << 4) | (layer.sinks_written << 16)
            return value, RESP_OKAY, MASK32 & ~0x1
        if name == "offset":
            return self.layers[index].offset, RESP_OKAY, MASK32
        if name == "frequency":
            return self.frequency[index], RESP_OKAY, MASK32
        if name == "table_address":
            return self.table_address, RESP_OKAY, MASK32
        if name == "table_low":
            return self.table_low, RESP_OKAY, MASK32
        if name == "table_high":
            return self.table_high, RESP_OKAY, MASK32
        row = self.table[self.table_address]
        if row is None:
            raise ValueError("table row %d read before it was written" % self.table_address)
        if name == "table_read_low":
            return row & MASK32, RESP_OKAY, MASK32
        self.table_address = (self.table_address + 1) & 0xFF
        return row >> 32, RESP_OKAY, MASK32
