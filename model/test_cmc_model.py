# ==============================================================================
# test_cmc_model.py : tests of the cmc reference model
# ==============================================================================

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cmc_model import (  # noqa: E402
    D2, D4, RAW, OP_CONFIG, OP_READ, OP_WRITE, OP_WRITE_TILE, REG_CLEAR_ENABLE,
    REG_META_BASE, Command, RequestModel, choose_state, command_word,
    encode_tile, expand_tile, make_pixel, make_sector,
)

SEED = 20250131


# ------------------------------------------------------------------------------
# Tile builders
# ------------------------------------------------------------------------------
def flat_tile(pixel):
    return [make_sector([pixel] * 8)] * 8


def tile_from_pixels(pixels):
    return [make_sector(pixels[8 * r:8 * r + 8]) for r in range(8)]


def offset_tile(base, deltas, row=0, column=0):
    """Every pixel at base, one pixel at base plus deltas per channel."""
    pixels = [make_pixel(base)] * 64
    pixels[8 * row + column] = make_pixel([b + d for b, d in zip(base, deltas)])
    return tile_from_pixels(pixels)


def random_tile(rng, limits, widest=None):
    base = [rng.randrange(0, 256 - limit) for limit in limits]
    pixels = [make_pixel([b + rng.randint(0, limit) for b, limit in zip(base, limits)])
              for _ in range(64)]
    if widest is not None:
        channel, value = widest
        chans = [base[ch] for ch in range(4)]
        chans[channel] = base[channel] + value
        pixels[rng.randrange(64)] = make_pixel(chans)
    return tile_from_pixels(pixels)


NO_CLEAR = [0] * 8


# ------------------------------------------------------------------------------
# Round trip per format
# ------------------------------------------------------------------------------
@pytest.mark.parametrize("name", ["constant", "D2", "D4", "raw"])
def test_round_trip(name):
    rng = random.Random(f"{SEED}-{name}")
    for _ in range(200):
        clear_values, enable = list(NO_CLEAR), 0
        if name == "constant":
            k = rng.randrange(8)
            pixel = rng.getrandbits(32)
            clear_values[k] = pixel
            enable = 1 << k
            tile, expected, written = flat_tile(pixel), k + 1, 0
        elif name == "D2":
            tile = random_tile(rng, (3, 3, 3, 1), widest=(0, 3))
            expected, written = D2, 2
        elif name == "D4":
            tile = random_tile(rng, (15, 15, 15, 3), widest=(rng.randrange(3), 15))
            expected, written = D4, 4
        else:
            tile = [rng.getrandbits(256) for _ in range(8)]
            tile[0] = (tile[0] & ~0xFF) | 0x00
            tile[1] = (tile[1] & ~0xFF) | 0xFF
            expected, written = RAW, 8

        state, sectors = encode_tile(tile, clear_values, enable)
        assert state == expected
        assert len(sectors) == written
        stored = sectors + [rng.getrandbits(256) for _ in range(8 - len(sectors))]
        assert expand_tile(state, stored, clear_values) == tile


# ------------------------------------------------------------------------------
# Format choice at the range limits
# ------------------------------------------------------------------------------
@pytest.mark.parametrize("deltas, expected", [
    ((3, 3, 3, 1), D2),
    ((4, 0, 0, 0), D4),
    ((0, 4, 0, 0), D4),
    ((0, 0, 4, 0), D4),
    ((0, 0, 0, 2), D4),
    ((15, 15, 15, 3), D4),
    ((16, 0, 0, 0), RAW),
    ((0, 16, 0, 0), RAW),
    ((0, 0, 16, 0), RAW),
    ((0, 0, 0, 4), RAW),
])
def test_format_boundaries(deltas, expected):
    tile = offset_tile([0x20, 0x40, 0x60, 0x80], deltas, row=6, column=3)
    assert choose_state(tile, NO_CLEAR, 0xFF) == expected
    state, sectors = encode_tile(tile, NO_CLEAR, 0)
    assert expand_tile(state, sectors + [0] * 8, NO_CLEAR) == tile


def test_range_counts_from_minimum_not_zero():
    tile = offset_tile([0xF0, 0xF0, 0xF0, 0xFE], (3, 3, 3, 1))
    assert choose_state(tile, NO_CLEAR, 0) == D2


# ------------------------------------------------------------------------------
# Constant tiles and clear values
# ------------------------------------------------------------------------------
def test_constant_needs_enabled_clear_value():
    pixel = 0x80FF0010
    values = list(NO_CLEAR)
    values[3] = pixel
    assert choose_state(flat_tile(pixel), values, 0x00) == D2
    assert choose_state(flat_tile(pixel), values, 0xF7) == D2
    assert choose_state(flat_tile(pixel), values, 0x08) == 4


def test_constant_takes_lowest_clear_value():
    pixel = 0x11223344
    values = [0, 0, pixel, 0, 0, pixel, 0, 0]
    assert choose_state(flat_tile(pixel), values, 0x24) == 3
    assert choose_state(flat_tile(pixel), values, 0x20) == 6


def test_near_constant_tile_is_not_constant():
    values = [0x01010101] + [0] * 7
    tile = offset_tile([1, 1, 1, 1], (1, 0, 0, 0), row=7, column=7)
    assert choose_state(tile, values, 0x01) == D2


# ------------------------------------------------------------------------------
# Bit packing, hand-computed
# ------------------------------------------------------------------------------
def test_d2_packing_example():
    # base 0x10203040; pixel (0,0) has deltas 1,2,3,1 and pixel (5,7) has 3,0,1,0
    pixels = [0x10203040] * 64
    pixels[0] = 0x11233241
    pixels[8 * 5 + 7] = 0x10213043
    state, sectors = encode_tile(tile_from_pixels(pixels), NO_CLEAR, 0)
    assert state == D2
    assert sectors == [
        0x7910203040,
        0x260000000000000000000000000010203040,
    ]


def test_d4_packing_example():
    # base 0; pixel (1,2) has deltas 15,0,0,3 and pixel (6,0) has 0,4,0,0
    pixels = [0] * 64
    pixels[8 * 1 + 2] = 0x0300000F
    pixels[8 * 6 + 0] = 0x00000400
    state, sectors = encode_tile(tile_from_pixels(pixels), NO_CLEAR, 0)
    assert state == D4
    assert sectors == [
        0x300F0000000000000000000000000000000000000000000,
        0,
        0,
        0x4000000000,
    ]


def test_command_word():
    assert command_word(Command("READ", 1, 0x123456789A8, ())) == 0x0923456789A8
    assert command_word(Command("WRITE_MASKED", 0, 0x7FFFFFFFFFF, ())) == 0x87FFFFFFFFFF


# ------------------------------------------------------------------------------
# Requests
# ------------------------------------------------------------------------------
TILE_A = 0x40 << 3
TILE_B = 0x41 << 3


def d2_tile():
    pixels = [0x10203040] * 64
    pixels[0] = 0x11233241
    pixels[8 * 5 + 7] = 0x10213043
    return tile_from_pixels(pixels)


def test_sequence_full_write_read_merge():
    model = RequestModel()
    tile = d2_tile()

    model.request(OP_WRITE_TILE, TILE_A, 0xFF, tile)
    assert model.commands == [Command("WRITE", 1, TILE_A, tuple(encode_tile(tile, NO_CLEAR, 0)[1]))]
    assert model.tile_state(TILE_A >> 3) == D2

    model.commands.clear()
    assert model.request(OP_READ, TILE_A, 0x30) == [tile[4], tile[5]]
    assert model.commands == [Command("READ", 0, TILE_A + 1, ())]

    # a partial write makes the range too wide for D2, so the tile goes raw
    model.commands.clear()
    model.request(OP_WRITE, TILE_A + 2, 0x0000000F, [0xFFFFFFFF])
    assert [(c.op, c.length, c.addr) for c in model.commands] == [
        ("READ", 1, TILE_A), ("WRITE", 7, TILE_A)]
    assert model.tile_state(TILE_A >> 3) == RAW
    expected = list(tile)
    expected[2] = (tile[2] & ~0xFFFFFFFF) | 0xFFFFFFFF
    assert model.request(OP_READ, TILE_A, 0xFF) == expected


def test_sequence_direct_writes_on_raw_tile():
    model = RequestModel()
    model.request(OP_WRITE, TILE_B + 3, 0xFFFFFFFF, [0xAB])
    model.request(OP_WRITE, TILE_B + 4, 0x00000003, [0xCDEF])
    model.request(OP_WRITE_TILE, TILE_B, 0x05, [0x1, 0x2])
    model.request(OP_WRITE, TILE_B + 6, 0, [0x99])
    assert model.commands == [
        Command("WRITE", 0, TILE_B + 3, (0xAB,)),
        Command("WRITE_MASKED", 0, TILE_B + 4, (0x3, 0xCDEF)),
        Command("WRITE", 0, TILE_B + 0, (0x1,)),
        Command("WRITE", 0, TILE_B + 2, (0x2,)),
        Command("WRITE_MASKED", 0, TILE_B + 6, (0x0, 0x99)),
    ]
    model.commands.clear()
    assert model.request(OP_READ, TILE_B, 0x64) == [0x2, 0, 0]
    assert model.commands == [Command("READ", 4, TILE_B + 2, ())]


def test_empty_write_rewrites_compressed_tile():
    model = RequestModel()
    model.request(OP_WRITE_TILE, TILE_A, 0xFF, d2_tile())
    model.commands.clear()
    model.request(OP_WRITE, TILE_A + 1, 0, [0x99])
    assert [(c.op, c.length, c.addr) for c in model.commands] == [
        ("READ", 1, TILE_A), ("WRITE", 1, TILE_A)]
    assert model.request(OP_READ, TILE_A, 0xFF) == d2_tile()


def test_sequence_clear_value_lock():
    model = RequestModel()
    value = 0x5A5A5A5A
    model.request(OP_CONFIG, 2, value)
    model.request(OP_CONFIG, REG_CLEAR_ENABLE, 1 << 2)
    model.request(OP_WRITE_TILE, TILE_A, 0xFF, flat_tile(value))
    assert model.commands == []
    assert model.tile_state(TILE_A >> 3) == 3

    # the value is locked, and stays locked once the enable is cleared
    model.request(OP_CONFIG, 2, 0x12345678)
    model.request(OP_CONFIG, REG_CLEAR_ENABLE, 0)
    model.request(OP_CONFIG, 2, 0x12345678)
    assert model.request(OP_READ, TILE_A, 0x81) == [flat_tile(value)[0]] * 2
    assert model.commands == []

    model.request(OP_WRITE_TILE, TILE_B, 0xFF, flat_tile(value))
    assert model.tile_state(TILE_B >> 3) == D2

    # an unlocked value changes
    model.request(OP_CONFIG, 5, 0x77)
    assert model.clear_values[5] == 0x77


def test_metadata_follows_base():
    model = RequestModel()
    model.request(OP_WRITE_TILE, TILE_A, 0xFF, d2_tile())
    line = TILE_A >> 7
    assert model.dram[line] == D2 << (4 * ((TILE_A >> 3) & 15))
    model.request(OP_CONFIG, REG_META_BASE, 0x10)
    assert model.meta_sector(TILE_A >> 3) == (0x10 << 11) + line
    assert model.tile_state(TILE_A >> 3) == RAW


def test_random_requests_match_byte_memory():
    """Every READ returns the last earlier write of each byte (7.1)."""
    rng = random.Random(SEED)
    tiles = [TILE_A, TILE_B, TILE_A + (1 << 7)]
    colours = [0x10101010, 0x10111213, 0x80808080]
    model = RequestModel()
    shadow = {}
    model.request(OP_CONFIG, 0, colours[0])
    model.request(OP_CONFIG, REG_CLEAR_ENABLE, 0x01)

    def sector_value():
        kind = rng.randrange(3)
        if kind == 0:
            return make_sector([rng.choice(colours)] * 8)
        if kind == 1:
            return make_sector([rng.choice(colours) + rng.randrange(4) for _ in range(8)])
        return rng.getrandbits(256)

    for _ in range(3000):
        tile = rng.choice(tiles)
        op = rng.randrange(4)
        if op == 0:
            mask = rng.randrange(256)
            got = model.request(OP_READ, tile, mask)
            assert got == [shadow.get(tile + r, 0) for r in range(8) if (mask >> r) & 1]
        elif op == 1:
            row, mask, data = rng.randrange(8), rng.getrandbits(32), sector_value()
            model.request(OP_WRITE, tile + row, mask, [data])
            old = shadow.get(tile + row, 0)
            for b in range(32):
                if (mask >> b) & 1:
                    old = (old & ~(0xFF << 8 * b)) | (data & (0xFF << 8 * b))
            shadow[tile + row] = old
        else:
            mask = 0xFF if op == 2 else rng.randrange(256)
            rows = [r for r in range(8) if (mask >> r) & 1]
            beats = [sector_value() for _ in rows]
            if op == 2 and rng.randrange(2):
                beats = [beats[0]] * 8
            model.request(OP_WRITE_TILE, tile, mask, beats)
            for r, data in zip(rows, beats):
                shadow[tile + r] = data
