# Reference model tests

import os
import random
import struct
import sys

import numpy
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import xab_model as model

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

MAX_FINITE = 0x7F7FFFFF
MIN_NORMAL = 0x00800000
ONE = 0x3F800000


def to_float32(word):
    return numpy.frombuffer(struct.pack("<I", word), dtype=numpy.float32)[0]


def to_word(value):
    return struct.unpack("<I", numpy.float32(value).tobytes())[0]


def numpy_add(a, b):
    with numpy.errstate(over="ignore"):
        return to_word(to_float32(a) + to_float32(b))


def random_normal(rng, exponents=(1, 254)):
    sign = rng.getrandbits(1)
    exponent = rng.randint(*exponents)
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def expected_from_numpy(a, b):
    word = numpy_add(a, b)
    if model.exponent_of(word) == 0:
        # Flush a subnormal result to zero of its own sign
        return word & 0x80000000
    return word


# FP32 add against numpy on normal operands

@pytest.mark.parametrize("seed", range(8))
def test_add_matches_numpy_wide_exponents(seed):
    rng = random.Random(seed)
    for _ in range(4000):
        a = random_normal(rng)
        b = random_normal(rng)
        assert model.fp32_add(a, b) == expected_from_numpy(a, b), (hex(a), hex(b))


@pytest.mark.parametrize("seed", range(8))
def test_add_matches_numpy_close_exponents(seed):
    rng = random.Random(100 + seed)
    for _ in range(4000):
        a = random_normal(rng)
        gap = rng.randint(-30, 30)
        exponent = min(254, max(1, model.exponent_of(a) + gap))
        b = (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
        assert model.fp32_add(a, b) == expected_from_numpy(a, b), (hex(a), hex(b))


def test_add_matches_numpy_near_underflow():
    rng = random.Random(7)
    for _ in range(20000):
        a = random_normal(rng, (1, 4))
        b = random_normal(rng, (1, 4))
        assert model.fp32_add(a, b) == expected_from_numpy(a, b), (hex(a), hex(b))


def test_add_matches_numpy_near_overflow():
    rng = random.Random(8)
    for _ in range(20000):
        a = random_normal(rng, (250, 254))
        b = random_normal(rng, (220, 254))
        assert model.fp32_add(a, b) == expected_from_numpy(a, b), (hex(a), hex(b))


# FP32 special cases by hand

SPECIAL_CASES = [
    # rounding ties and carry-out
    (ONE, 0x33800000, ONE),
    (0x3F800001, 0x33800000, 0x3F800002),
    (ONE, 0x33800001, 0x3F800001),
    (0x3FFFFFFF, 0x34000000, 0x40000000),
    (0x3FC00000, 0x3FC00000, 0x40400000),
    (ONE, 0xB3800000, 0x3F7FFFFF),
    # large exponent gaps
    (ONE, 0x00800000, ONE),
    (ONE, 0x33000000, ONE),
    (ONE, 0x33000001, ONE),
    (ONE, 0xB3000001, 0x3F7FFFFF),
    # exact cancellation and zeros
    (ONE, 0xBF800000, 0x00000000),
    (0xBF800000, ONE, 0x00000000),
    (0x00000000, 0x80000000, 0x00000000),
    (0x80000000, 0x00000000, 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),
    (0x00000000, 0x00000000, 0x00000000),
    (0x80000000, ONE, ONE),
    # subnormal inputs flushed
    (0x00000001, 0x00000001, 0x00000000),
    (0x80000001, 0x80000001, 0x80000000),
    (0x80000001, 0x00000000, 0x00000000),
    (0x007FFFFF, MIN_NORMAL, MIN_NORMAL),
    (0x807FFFFF, ONE, ONE),
    (0x00400000, 0x80000000, 0x00000000),
    # subnormal results flushed, sign kept
    (0x00C00000, 0x80800000, 0x00000000),
    (0x80C00000, 0x00800000, 0x80000000),
    (0x00800001, 0x80800000, 0x00000000),
    (0x01000000, 0x80800001, 0x00000000),
    (0x01000001, 0x80800001, 0x00800001),
    # overflow
    (MAX_FINITE, MAX_FINITE, 0x7F800000),
    (0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
    (MAX_FINITE, 0x72800000, MAX_FINITE),
    (MAX_FINITE, 0x73000000, 0x7F800000),
    (MAX_FINITE, 0x73800000, 0x7F800000),
    # infinities
    (0x7F800000, ONE, 0x7F800000),
    (0xFF800000, MAX_FINITE, 0xFF800000),
    (0x7F800000, 0x7F800000, 0x7F800000),
    (0xFF800000, 0xFF800000, 0xFF800000),
    (0x7F800000, 0xFF800000, model.FP32_NAN),
    (0xFF800000, 0x7F800000, model.FP32_NAN),
    (0x7F800000, 0x00000001, 0x7F800000),
    # NaN
    (0x7FC00000, ONE, model.FP32_NAN),
    (ONE, 0x7F800001, model.FP32_NAN),
    (0xFFFFFFFF, 0x7F800000, model.FP32_NAN),
    (0x7FA00000, 0xFF800000, model.FP32_NAN),
    (0xFFC00001, 0x00000000, model.FP32_NAN),
]


@pytest.mark.parametrize("a, b, expected", SPECIAL_CASES)
def test_add_special(a, b, expected):
    assert model.fp32_add(a, b) == expected
    assert model.fp32_add(b, a) == expected


# BF16 rounding

BF16_CASES = [
    (0x3F808000, 0x3F80),
    (0x3F818000, 0x3F82),
    (0x3F808001, 0x3F81),
    (0x3F807FFF, 0x3F80),
    (0xBF818000, 0xBF82),
    (0x3F7FFFFF, 0x3F80),
    (0x7F7F7FFF, 0x7F7F),
    (0x7F7F8000, 0x7F80),
    (0x7F7FFFFF, 0x7F80),
    (0xFF7F8000, 0xFF80),
    (0x7F800000, 0x7F80),
    (0xFF800000, 0xFF80),
    (0x7F800001, model.BF16_NAN),
    (0x7FC00000, model.BF16_NAN),
    (0xFFFFFFFF, model.BF16_NAN),
    (0x00000000, 0x0000),
    (0x80000000, 0x8000),
    (0x00008000, 0x0000),
    (0x00018000, 0x0002),
    (0x007FFFFF, 0x0080),
    (0x807F8000, 0x8080),
]


@pytest.mark.parametrize("word, expected", BF16_CASES)
def test_bf16_special(word, expected):
    assert model.bf16_round(word) == expected


def nearest_bf16(word):
    # Pick the nearer of the two truncation neighbours, ties to even
    low = word >> 16
    high = low + 1
    value = float(to_float32(word))
    low_value = float(to_float32(low << 16))
    high_value = float(to_float32(high << 16))
    low_error = abs(value - low_value)
    high_error = abs(value - high_value)
    if low_error < high_error or (low_error == high_error and low & 1 == 0):
        return low
    return high


def test_bf16_matches_nearest():
    rng = random.Random(11)
    for _ in range(20000):
        word = random_normal(rng, (1, 253))
        assert model.bf16_round(word) == nearest_bf16(word), hex(word)


# Bank map and orders

def test_bank_map_is_one_to_one():
    seen = set()
    for kind, row_block, group in model.block_order():
        for word in range(4):
            seen.add(model.bank_location(kind, row_block, group, word))
    assert len(seen) == 2048
    assert {bank for bank, _ in seen} == set(range(8))


def test_conflict_free_order_alternates():
    order = model.conflict_free_order() * 2
    assert sorted(order[:512]) == sorted(model.block_order())
    groups = [model.group_of(*tag) for tag in order]
    assert all(groups[index] == index & 1 for index in range(len(groups)))


def test_sustained_order_keeps_engine_order():
    order = model.sustained_order(random.Random(3))
    assert sorted(order) == sorted(model.block_order())
    for engine in range(4):
        assert [tag for tag in order if tag[1] % 4 == engine] == model.engine_stream(engine)


# Tile runs

def partial_word(block, kind, row, column):
    # Distinct normal values per block, kind, row and element
    exponent = 100 + (block * 7 + kind * 3 + row + column) % 50
    fraction = (block * 65537 + kind * 8191 + row * 131 + column * 17) & 0x7FFFFF
    sign = (row + column + block) & 1
    return (sign << 31) | (exponent << 23) | fraction


def beat_data(block, kind, row_block, group):
    words = [partial_word(block, kind, 4 * row_block + quarter, 8 * group + element)
             for quarter in range(4) for element in range(8)]
    return model.pack(words, 32)


def load_data(index):
    return model.pack([(index * 32 + element) & 0xFFFF for element in range(32)], 16)


def start_run(tile, enc_rows, blocks):
    assert tile.ahb_write(model.REG_CONFIG, (blocks << 16) | enc_rows) == "OKAY"
    assert tile.ahb_write(model.REG_CTRL, 1) == "OKAY"
    for index in range(512):
        tile.load_beat(load_data(index))


def send_block(tile, block, order):
    for position, (kind, row_block, group) in enumerate(order):
        data = beat_data(block, kind, row_block, group)
        tile.ingress_beat(kind, row_block, group, data, position == len(order) - 1)


def expected_drain(blocks, orders, enc_rows):
    # Sum in float32 with numpy; the partials keep every sum normal
    sums = {}
    for block, order in zip(blocks, orders):
        for kind, row_block, group in order:
            for quarter in range(4):
                row = 4 * row_block + quarter
                for element in range(8):
                    column = 8 * group + element
                    key = (kind, row, column)
                    previous = sums.get(key, numpy.float32(0.0))
                    partial = to_float32(partial_word(block, kind, row, column))
                    sums[key] = numpy.float32(previous + partial)
    beats = []
    for kind, row_block, group in model.block_order():
        elements = []
        for quarter in range(4):
            row = 4 * row_block + quarter
            for element in range(8):
                if row >= enc_rows:
                    elements.append(0)
                    continue
                word = to_word(sums[(kind, row, 8 * group + element)])
                elements.append(model.bf16_round(word))
        beats.append(model.pack(elements, 16))
    return beats


def test_run_with_padding_and_drain():
    tile = model.Tile()
    start_run(tile, 50, 2)
    assert tile.ahb_read(model.REG_STATUS)[0] & 3 == model.PHASE_RUN

    passes = [tile.broadcast_pass(), tile.broadcast_pass()]
    for beats in passes:
        assert [data for data, _, _ in beats] == [load_data(index) for index in range(512)]
        assert [kind for _, kind, _ in beats] == [0] * 256 + [1] * 256
        assert [last for _, _, last in beats] == [False] * 511 + [True]

    orders = [model.sustained_order(random.Random(block)) for block in range(2)]
    for block, order in enumerate(orders):
        send_block(tile, block, order)
    assert tile.ahb_read(model.REG_STATUS)[0] & 3 == model.PHASE_DRAIN
    assert tile.ahb_read(model.REG_BLOCKS) == (2, "OKAY")

    beats = tile.drain()
    assert [data for data, _ in beats] == expected_drain(range(2), orders, 50)
    assert [last for _, last in beats] == [False] * 511 + [True]
    assert tile.ahb_read(model.REG_STATUS)[0] == model.PHASE_IDLE | model.STATUS_DONE


def test_accumulators_clear_between_runs():
    tile = model.Tile()
    order = model.conflict_free_order()
    for block in range(2):
        start_run(tile, 64, 1)
        tile.broadcast_pass()
        send_block(tile, block, order)
        drained = [data for data, _ in tile.drain()]
        assert drained == expected_drain([block], [order], 64)


def test_zero_blocks_and_clamp():
    tile = model.Tile()
    start_run(tile, 127, 0)
    assert tile.phase == model.PHASE_DRAIN
    assert tile.enc_rows == 64
    assert tile.ahb_read(model.REG_CONFIG) == (127, "OKAY")
    assert all(data == 0 for data, _ in tile.drain())


def test_registers():
    tile = model.Tile()
    assert tile.ahb_read(model.REG_ID) == (model.ID_VALUE, "OKAY")
    assert tile.ahb_read(model.REG_CTRL) == (0, "OKAY")
    assert tile.ahb_read(0x18) == (0, "OKAY")
    assert tile.ahb_read(model.REG_STATUS) == (model.PHASE_IDLE, "OKAY")
    tile.ahb_write(model.REG_CONFIG, 0xFFFFFFFF)
    assert tile.ahb_read(model.REG_CONFIG) == (0xFFFF007F, "OKAY")

    # Start during a run
    start_run(tile, 64, 1)
    assert tile.ahb_write(model.REG_CTRL, 1) == "OKAY"
    assert tile.ahb_read(model.REG_STATUS)[0] & model.STATUS_CMD_ERROR

    # Write one to clear
    tile.ahb_write(model.REG_STATUS, model.STATUS_CMD_ERROR)
    assert tile.ahb_read(model.REG_STATUS)[0] == model.PHASE_RUN


def test_core_reset_alone():
    tile = model.Tile()
    start_run(tile, 64, 0)
    tile.drain()
    tile.ahb_write(model.REG_STATUS, model.STATUS_DONE)
    start_run(tile, 64, 1)

    tile.core_reset_assert()
    assert tile.ahb_read(model.REG_STATUS)[0] == model.PHASE_IDLE | 4
    assert tile.ahb_read(model.REG_BLOCKS) == (None, "ERROR")
    assert tile.ahb_write(model.REG_CTRL, 1) == "ERROR"
    with pytest.raises(model.ProtocolError):
        tile.ingress_beat(0, 0, 0, 0)
    tile.core_reset_release()

    # No false DONE, and K/V must be loaded again
    assert tile.ahb_read(model.REG_STATUS)[0] == model.PHASE_IDLE
    assert tile.ahb_read(model.REG_CONFIG)[0] == (1 << 16) | 64
    assert tile.ahb_write(model.REG_CTRL, 1) == "OKAY"
    assert tile.phase == model.PHASE_LOAD


def test_fabric_reset_alone():
    tile = model.Tile()
    start_run(tile, 64, 1)
    tile.fabric_reset()
    assert tile.ahb_read(model.REG_CONFIG) == (0, "OKAY")
    tile.broadcast_pass()
    send_block(tile, 0, model.conflict_free_order())
    assert tile.phase == model.PHASE_DRAIN
    tile.drain()
    assert tile.ahb_read(model.REG_STATUS)[0] & model.STATUS_DONE


def test_pad_drop_only_in_b0():
    for revision, expected in (("A0", 0), ("B0", model.STATUS_PAD_DROP)):
        tile = model.Tile(revision)
        start_run(tile, 63, 1)
        tile.broadcast_pass()
        send_block(tile, 0, model.block_order())
        assert tile.ahb_read(model.REG_STATUS)[0] & model.STATUS_PAD_DROP == expected


def test_pad_drop_clear_and_resets():
    tile = model.Tile("B0")

    # No drop without padding
    start_run(tile, 64, 1)
    tile.broadcast_pass()
    send_block(tile, 0, model.block_order())
    assert not tile.ahb_read(model.REG_STATUS)[0] & model.STATUS_PAD_DROP
    tile.drain()

    # A drop sets it, a write of 0 keeps it and a write of 1 clears it
    start_run(tile, 60, 1)
    tile.broadcast_pass()
    send_block(tile, 0, model.block_order())
    tile.ahb_write(model.REG_STATUS, model.STATUS_DONE)
    assert tile.ahb_read(model.REG_STATUS)[0] & model.STATUS_PAD_DROP
    tile.ahb_write(model.REG_STATUS, model.STATUS_PAD_DROP)
    assert not tile.ahb_read(model.REG_STATUS)[0] & model.STATUS_PAD_DROP

    # Kept through a core reset alone, cleared by a fabric reset
    tile.drain()
    start_run(tile, 0, 1)
    tile.broadcast_pass()
    tile.ingress_beat(0, 0, 0, 0, True)
    tile.core_reset()
    assert tile.ahb_read(model.REG_STATUS)[0] & model.STATUS_PAD_DROP
    tile.fabric_reset()
    assert not tile.ahb_read(model.REG_STATUS)[0] & model.STATUS_PAD_DROP


def test_no_beat_after_last_block():
    tile = model.Tile()
    start_run(tile, 64, 2)
    send_block(tile, 0, model.block_order())
    send_block(tile, 1, model.block_order())
    with pytest.raises(model.ProtocolError):
        tile.ingress_beat(0, 0, 0, 0)


# Vector files

def read_hex(name):
    with open(os.path.join(CASES, name)) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("// generated by model/gen_cases.py")
    return [int(line, 16) for line in lines[1:]]


def test_fp32_vector_file():
    words = read_hex("fp32_add.hex")
    assert len(words) == 768
    vectors = [tuple(words[index:index + 3]) for index in range(0, 768, 3)]
    assert vectors == gen_cases.fp32_vectors()
    for a, b, total in vectors:
        assert model.fp32_add(a, b) == total


def test_bf16_vector_file():
    words = read_hex("bf16_round.hex")
    assert len(words) == 512
    pairs = [tuple(words[index:index + 2]) for index in range(0, 512, 2)]
    assert pairs == gen_cases.bf16_vectors()
    for word, rounded in pairs:
        assert model.bf16_round(word) == rounded
