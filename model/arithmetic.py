import math
from dataclasses import dataclass

PHASE_BITS = 24
PHASE_MASK = (1 << 24) - 1
FREQ_MASK = (1 << 32) - 1
METRIC_MAX = (1 << 20) - 1
QUARTER_TURN = 1 << 22
LANES = 4

SINE_TABLE = [int(math.floor(255 * math.sin(math.pi * i / 512) + 0.5)) for i in range(257)]


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value):
    return max(-127, min(127, value))


# SINE AND COSINE

def table_index(phi):
    return ((phi + (1 << 13)) >> 14) % 1024


def sine(a):
    quadrant = a >> 8
    r = a & 255
    if quadrant == 0:
        return SINE_TABLE[r]
    if quadrant == 1:
        return SINE_TABLE[256 - r]
    if quadrant == 2:
        return -SINE_TABLE[r]
    return -SINE_TABLE[256 - r]


def cosine(a):
    return sine((a + 256) % 1024)


# ROTATION AND DECISIONS

def rotate(x_i, x_q, c, s):
    y_i = sat((x_i * c + x_q * s + 128) >> 8)
    y_q = sat((x_q * c - x_i * s + 128) >> 8)
    return y_i, y_q


def decide(v):
    if v >= 64:
        return 3
    if v >= 0:
        return 1
    if v >= -64:
        return -1
    return -3


def quadrant(y_i, y_q):
    if y_q >= 0:
        return 0 if y_i >= 0 else 1
    return 2 if y_i < 0 else 3


def turn_back(y_i, y_q, q):
    """Rotate a symbol by -q quarter turns."""
    if q == 1:
        return y_q, -y_i
    if q == 2:
        return -y_i, -y_q
    if q == 3:
        return -y_q, y_i
    return y_i, y_q


# LANE SYMBOLS

def unpack_lane(word):
    """Split a 32-bit lane into (X I, X Q, Y I, Y Q) as signed values."""
    return tuple(signed(word >> (8 * k), 8) for k in range(4))


def pack_lane(components):
    word = 0
    for k, v in enumerate(components):
        word |= (v & 0xFF) << (8 * k)
    return word


def unpack_block(data):
    return [unpack_lane(data >> (32 * j)) for j in range(LANES)]


def pack_block(lanes):
    data = 0
    for j, lane in enumerate(lanes):
        data |= pack_lane(lane) << (32 * j)
    return data


# CONTEXT WORD

@dataclass
class Context:
    phase: int = 0
    reserved_0: int = 0      # bits 31:24
    freq: int = 0            # unsigned 32-bit image
    kp: int = 0
    ki: int = 0
    lock_enter: int = 0
    lock_exit: int = 0
    metric: int = 0
    locked: int = 0
    reserved_1: int = 0      # bits 127:117
    power_sum: int = 0
    slips: int = 0
    reserved_2: int = 0      # bits 183:176

    FIELDS = (
        ("phase", 0, 24),
        ("reserved_0", 24, 8),
        ("freq", 32, 32),
        ("kp", 64, 4),
        ("ki", 68, 4),
        ("lock_enter", 72, 12),
        ("lock_exit", 84, 12),
        ("metric", 96, 20),
        ("locked", 116, 1),
        ("reserved_1", 117, 11),
        ("power_sum", 128, 32),
        ("slips", 160, 16),
        ("reserved_2", 176, 8),
    )

    def pack(self):
        word = 0
        for name, low, width in self.FIELDS:
            word |= (getattr(self, name) & ((1 << width) - 1)) << low
        return word

    @classmethod
    def unpack(cls, word):
        context = cls()
        for name, low, width in cls.FIELDS:
            setattr(context, name, (word >> low) & ((1 << width) - 1))
        return context


WORD_BITS = 184
WORD_MASK = (1 << WORD_BITS) - 1


def context_part(word, d):
    if d > 5:
        return 0
    return (word >> (32 * d)) & 0xFFFFFFFF


def write_context_part(word, d, value):
    if d > 5:
        return word
    mask = (0xFFFFFFFF << (32 * d)) & WORD_MASK
    return (word & ~mask) | ((value << (32 * d)) & mask)


# BLOCK DATAPATH

@dataclass
class Correction:
    prop: int = 0
    integ: int = 0
    power: int = 0
    q: int = 0


@dataclass
class BlockResult:
    symbols: list            # rotated lanes, before the quadrant correction
    err: int
    power: int
    pilot_q: int             # quadrant decision, 0 when not a pilot or X and Y disagree
    pilot_disagree: bool
    correction: Correction


def lane_phases(context):
    f = signed(context.freq, 32) >> 8
    return [(context.phase + j * f) & PHASE_MASK for j in range(LANES)]


def process_block(context, data, pilot):
    """Rotate one block with the state it read and form its error terms."""
    lanes = unpack_block(data)
    rotated = []
    err = 0
    power = 0
    for phi, (xi_x, xq_x, xi_y, xq_y) in zip(lane_phases(context), lanes):
        a = table_index(phi)
        c = cosine(a)
        s = sine(a)
        yi_x, yq_x = rotate(xi_x, xq_x, c, s)
        yi_y, yq_y = rotate(xi_y, xq_y, c, s)
        rotated.append((yi_x, yq_x, yi_y, yq_y))
        for y_i, y_q in ((yi_x, yq_x), (yi_y, yq_y)):
            d_i = decide(y_i)
            d_q = decide(y_q)
            err += y_q * d_i - y_i * d_q
            power += (y_i - 32 * d_i) ** 2 + (y_q - 32 * d_q) ** 2

    pilot_q = 0
    disagree = False
    if pilot:
        yi_x, yq_x, yi_y, yq_y = rotated[0]
        q_x = quadrant(yi_x, yq_x)
        q_y = quadrant(yi_y, yq_y)
        if q_x == q_y:
            pilot_q = q_x
        else:
            disagree = True

    correction = Correction(
        prop=(err << context.kp) & PHASE_MASK,
        integ=(err << context.ki) & FREQ_MASK,
        power=power,
        q=pilot_q,
    )
    return BlockResult(rotated, err, power, pilot_q, disagree, correction)


def write_back(context, correction):
    """Form S(k+1) from S(k) and the correction of the previous loop block."""
    f = signed(context.freq, 32) >> 8
    updated = Context(**{name: getattr(context, name) for name, _, _ in Context.FIELDS})
    updated.phase = (context.phase + 4 * f + correction.prop + correction.q * QUARTER_TURN) & PHASE_MASK
    updated.freq = (context.freq + correction.integ) & FREQ_MASK
    metric = context.metric - (context.metric >> 4) + correction.power
    updated.metric = min(metric, METRIC_MAX)
    level = updated.metric >> 8
    if context.locked:
        updated.locked = int(level <= context.lock_exit)
    else:
        updated.locked = int(level < context.lock_enter)
    updated.power_sum = (context.power_sum + correction.power) & 0xFFFFFFFF
    updated.slips = (context.slips + (correction.q != 0)) & 0xFFFF
    return updated


def quarter_turn_block(symbols, q):
    return [turn_back(l[0], l[1], q) + turn_back(l[2], l[3], q) for l in symbols]
