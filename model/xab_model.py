# Tile reference model

FP32_NAN = 0x7FC00000
BF16_NAN = 0x7FC0
FP32_MANTISSA_BITS = 23

SLICES = 4
BLOCK_ROWS = 64
ELEMENTS = 128
KINDS = 2
ROW_BLOCKS = 16
GROUPS = 16
BEATS_PER_BLOCK = 512
LOAD_BEATS = 512
ID_VALUE = 0x58414200

PHASE_LOAD = 0b00
PHASE_RUN = 0b01
PHASE_DRAIN = 0b11
PHASE_IDLE = 0b10

REG_ID = 0x00
REG_CTRL = 0x04
REG_CONFIG = 0x08
REG_STATUS = 0x0C
REG_STALLS = 0x10
REG_BLOCKS = 0x14

STATUS_DONE = 1 << 8
STATUS_CMD_ERROR = 1 << 9
STATUS_PAD_DROP = 1 << 10
CONFIG_MASK = 0xFFFF007F


# FP32 fields

def sign_of(word):
    return (word >> 31) & 1


def exponent_of(word):
    return (word >> 23) & 0xFF


def fraction_of(word):
    return word & 0x7FFFFF


def is_nan(word):
    return exponent_of(word) == 0xFF and fraction_of(word) != 0


def is_infinity(word):
    return exponent_of(word) == 0xFF and fraction_of(word) == 0


def flush_subnormal(word):
    if exponent_of(word) == 0:
        return word & 0x80000000
    return word


def magnitude_units(word):
    # Magnitude in units of 2**-149, the subnormal step
    exponent = exponent_of(word)
    if exponent == 0:
        return 0
    return (fraction_of(word) | (1 << FP32_MANTISSA_BITS)) << (exponent - 1)


def round_units(sign, units):
    # A nonzero sum below 2**-126 is exact in addition, so flushing before
    # or after rounding gives the same result.
    if units < (1 << FP32_MANTISSA_BITS):
        return sign << 31

    shift = units.bit_length() - 24
    mantissa = units >> shift
    remainder = units & ((1 << shift) - 1)
    if shift > 0:
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and mantissa & 1):
            mantissa += 1
    if mantissa == 1 << 24:
        mantissa >>= 1
        shift += 1

    exponent = shift + 1
    if exponent >= 0xFF:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | (exponent << 23) | (mantissa & 0x7FFFFF)


def fp32_add(a, b):
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF

    # NaN and infinity
    if is_nan(a) or is_nan(b):
        return FP32_NAN
    if is_infinity(a) and is_infinity(b):
        return a if a == b else FP32_NAN
    if is_infinity(a):
        return a
    if is_infinity(b):
        return b

    # Flush subnormal inputs
    a = flush_subnormal(a)
    b = flush_subnormal(b)

    # Add exactly, then round once
    value_a = -magnitude_units(a) if sign_of(a) else magnitude_units(a)
    value_b = -magnitude_units(b) if sign_of(b) else magnitude_units(b)
    total = value_a + value_b
    if total == 0:
        # -0 only from -0 + -0; an exact cancellation gives +0
        return (sign_of(a) & sign_of(b)) << 31
    return round_units(1 if total < 0 else 0, abs(total))


def bf16_round(word):
    word &= 0xFFFFFFFF
    if is_nan(word):
        return BF16_NAN
    lsb = (word >> 16) & 1
    return ((word + 0x7FFF + lsb) >> 16) & 0xFFFF


def accumulate(partials, start=0):
    total = start
    for partial in partials:
        total = fp32_add(total, partial)
    return total


# Bus packing

def pack(words, width):
    value = 0
    for index, word in enumerate(words):
        value |= (word & ((1 << width) - 1)) << (index * width)
    return value


def unpack(value, width, count):
    mask = (1 << width) - 1
    return [(value >> (index * width)) & mask for index in range(count)]


# Bank map and stream orders

def group_of(kind, row_block, group):
    return (group & 1) ^ (row_block & 1) ^ (kind & 1)


def bank_location(kind, row_block, group, word):
    bank = 4 * group_of(kind, row_block, group) + word
    address = (kind << 7) | (row_block << 3) | (group >> 1)
    return bank, address


def block_order():
    return [(kind, row_block, group)
            for kind in range(KINDS)
            for row_block in range(ROW_BLOCKS)
            for group in range(GROUPS)]


def conflict_free_order():
    # Swap group pairs in rows whose group A starts at an odd group, so the
    # bank group follows the beat index parity across rows and blocks.
    order = []
    for kind in range(KINDS):
        for row_block in range(ROW_BLOCKS):
            swap = (row_block & 1) ^ kind
            for position in range(GROUPS):
                order.append((kind, row_block, position ^ swap))
    return order


def engine_stream(engine):
    return [(kind, row_block, group)
            for kind in range(KINDS)
            for row_block in range(engine, ROW_BLOCKS, 4)
            for group in range(GROUPS)]


def sustained_order(rng):
    streams = [engine_stream(engine) for engine in range(4)]
    positions = [0, 0, 0, 0]
    order = []
    while len(order) < BEATS_PER_BLOCK:
        waiting = [engine for engine in range(4)
                   if positions[engine] < len(streams[engine])]
        engine = rng.choice(waiting)
        order.append(streams[engine][positions[engine]])
        positions[engine] += 1
    return order


class ProtocolError(Exception):
    pass


class Tile:
    def __init__(self, revision="A0"):
        self.revision = revision
        self.core_in_reset = False
        self.config = 0
        self.done = False
        self.command_error = False
        self.pad_drop = False
        self.reset_core_state()

    # Core state

    def reset_core_state(self):
        self.phase = PHASE_IDLE
        self.enc_rows = 0
        self.query_blocks = 0
        self.kv_beats = []
        self.passes_sent = 0
        self.blocks_taken = 0
        self.accumulators = [[[0] * ELEMENTS for _ in range(BLOCK_ROWS)]
                             for _ in range(KINDS)]

    def core_reset_assert(self):
        self.core_in_reset = True
        self.reset_core_state()

    def core_reset_release(self):
        self.core_in_reset = False

    def core_reset(self):
        self.core_reset_assert()
        self.core_reset_release()

    def fabric_reset(self):
        self.config = 0
        self.done = False
        self.command_error = False
        self.pad_drop = False

    # Registers

    def status(self):
        value = self.phase
        value |= int(self.core_in_reset) << 2
        value |= int(self.done) << 8
        value |= int(self.command_error) << 9
        if self.revision == "B0":
            value |= int(self.pad_drop) << 10
        return value

    def ahb_read(self, address):
        address &= 0xFC
        if address == REG_ID:
            return ID_VALUE, "OKAY"
        if address == REG_CONFIG:
            return self.config, "OKAY"
        if address == REG_STATUS:
            return self.status(), "OKAY"
        if address in (REG_STALLS, REG_BLOCKS):
            if self.core_in_reset:
                return None, "ERROR"
            if address == REG_BLOCKS:
                return self.blocks_taken, "OKAY"
            return None, "OKAY"
        return 0, "OKAY"

    def ahb_write(self, address, data):
        address &= 0xFC
        data &= 0xFFFFFFFF
        if address == REG_CONFIG:
            self.config = data & CONFIG_MASK
        elif address == REG_STATUS:
            if data & STATUS_DONE:
                self.done = False
            if data & STATUS_CMD_ERROR:
                self.command_error = False
            if data & STATUS_PAD_DROP and self.revision == "B0":
                self.pad_drop = False
        elif address == REG_CTRL and data & 1:
            return self.start()
        return "OKAY"

    def start(self):
        if self.core_in_reset:
            return "ERROR"
        if self.phase != PHASE_IDLE:
            self.command_error = True
            return "OKAY"
        self.enc_rows = min(self.config & 0x7F, BLOCK_ROWS)
        self.query_blocks = self.config >> 16
        self.kv_beats = []
        self.passes_sent = 0
        self.blocks_taken = 0
        self.phase = PHASE_LOAD
        return "OKAY"

    # Streams

    def require(self, phase, port):
        if self.core_in_reset or self.phase != phase:
            raise ProtocolError(f"{port} does not accept a transfer now")

    def load_beat(self, data):
        self.require(PHASE_LOAD, "kvl")
        self.kv_beats.append(data & ((1 << 512) - 1))
        if len(self.kv_beats) == LOAD_BEATS:
            self.phase = PHASE_RUN
            self.check_run_end()

    def broadcast_pass(self):
        self.require(PHASE_RUN, "bc")
        if self.passes_sent == self.query_blocks:
            raise ProtocolError("bc has sent every pass of the run")
        beats = []
        for index, data in enumerate(self.kv_beats):
            beats.append((data, index >> 8, index == LOAD_BEATS - 1))
        self.passes_sent += 1
        self.check_run_end()
        return beats

    def ingress_beat(self, kind, row_block, group, data, last=False):
        self.require(PHASE_RUN, "ing")
        if self.blocks_taken == self.query_blocks:
            raise ProtocolError("ing has taken every block of the run")
        elements = unpack(data, 32, 32)
        for quarter in range(SLICES):
            row = 4 * row_block + quarter
            if row >= self.enc_rows:
                self.pad_drop = True
                continue
            sums = self.accumulators[kind][row]
            for element in range(8):
                column = 8 * group + element
                partial = elements[8 * quarter + element]
                sums[column] = fp32_add(sums[column], partial)
        if last:
            self.blocks_taken += 1
            self.check_run_end()

    def check_run_end(self):
        if self.phase != PHASE_RUN:
            return
        if self.passes_sent == self.query_blocks and self.blocks_taken == self.query_blocks:
            self.phase = PHASE_DRAIN

    def drain_word(self, kind, row, group):
        if row >= self.enc_rows:
            return [0] * 8
        sums = self.accumulators[kind][row]
        return [bf16_round(sums[8 * group + element]) for element in range(8)]

    def drain(self):
        self.require(PHASE_DRAIN, "drn")
        beats = []
        for kind, row_block, group in block_order():
            elements = []
            for quarter in range(SLICES):
                elements += self.drain_word(kind, 4 * row_block + quarter, group)
            beats.append((pack(elements, 16), len(beats) == BEATS_PER_BLOCK - 1))

        # Clear accumulators behind the drain
        for kind in range(KINDS):
            for row in range(BLOCK_ROWS):
                self.accumulators[kind][row] = [0] * ELEMENTS
        self.phase = PHASE_IDLE
        self.done = True
        return beats
