# ==============================================================================
# cmc_model.py : reference model of tile formats and request results
# ==============================================================================

from collections import namedtuple

# ------------------------------------------------------------------------------
# Sizes and codes
# ------------------------------------------------------------------------------
SECTOR_BITS = 256
SECTOR_MASK = (1 << SECTOR_BITS) - 1
TILE_SECTORS = 8
ROW_PIXELS = 8
ADDR_MASK = (1 << 43) - 1

RAW = 0
D2 = 9
D4 = 10

OP_READ = 1
OP_WRITE = 2
OP_WRITE_TILE = 3
OP_CONFIG = 4
OP_FLUSH = 5

REG_CLEAR_ENABLE = 8
REG_META_BASE = 9

DeltaFormat = namedtuple("DeltaFormat", "state widths limits sectors rows_per_sector")

DELTA_FORMATS = (
    DeltaFormat(D2, (2, 2, 2, 1), (3, 3, 3, 1), 2, 4),
    DeltaFormat(D4, (4, 4, 4, 2), (15, 15, 15, 3), 4, 2),
)
FORMAT_OF_STATE = {fmt.state: fmt for fmt in DELTA_FORMATS}

Command = namedtuple("Command", "op length addr beats")
Command.__doc__ = "DRAM command; length is the len field, so length + 1 sectors"

DRAM_OPS = {"READ": 0, "WRITE": 1, "WRITE_MASKED": 2}


def constant_state(clear_index):
    return clear_index + 1


def is_constant(state):
    return 1 <= state <= 8


def reads_as_raw(state):
    return state == RAW or state > D4


def command_word(cmd):
    return (DRAM_OPS[cmd.op] << 46) | (cmd.length << 43) | (cmd.addr & ADDR_MASK)


# ------------------------------------------------------------------------------
# Pixels and channels
# ------------------------------------------------------------------------------
def row_pixels(sector):
    return [(sector >> (32 * c)) & 0xFFFFFFFF for c in range(ROW_PIXELS)]


def make_sector(pixels):
    value = 0
    for c, pixel in enumerate(pixels):
        value |= (pixel & 0xFFFFFFFF) << (32 * c)
    return value


def channels(pixel):
    return [(pixel >> (8 * ch)) & 0xFF for ch in range(4)]


def make_pixel(chans):
    return sum((value & 0xFF) << (8 * ch) for ch, value in enumerate(chans))


def tile_pixels(tile):
    return [pixel for sector in tile for pixel in row_pixels(sector)]


def channel_bounds(tile):
    pixels = [channels(p) for p in tile_pixels(tile)]
    low = [min(p[ch] for p in pixels) for ch in range(4)]
    high = [max(p[ch] for p in pixels) for ch in range(4)]
    return low, [h - l for h, l in zip(high, low)]


# ------------------------------------------------------------------------------
# Encoder
# ------------------------------------------------------------------------------
def choose_state(tile, clear_values, clear_enable):
    pixels = tile_pixels(tile)
    if all(p == pixels[0] for p in pixels):
        for k in range(8):
            if (clear_enable >> k) & 1 and clear_values[k] == pixels[0]:
                return constant_state(k)
    _, ranges = channel_bounds(tile)
    for fmt in DELTA_FORMATS:
        if all(r <= limit for r, limit in zip(ranges, fmt.limits)):
            return fmt.state
    return RAW


def delta_field(pixel, base, widths):
    field = 0
    shift = 0
    for value, low, width in zip(channels(pixel), channels(base), widths):
        field |= (value - low) << shift
        shift += width
    return field


def pack_delta(tile, fmt):
    low, _ = channel_bounds(tile)
    base = make_pixel(low)
    bits = sum(fmt.widths)
    sectors = []
    for k in range(fmt.sectors):
        value = base
        for row in range(fmt.rows_per_sector):
            for column, pixel in enumerate(row_pixels(tile[k * fmt.rows_per_sector + row])):
                j = ROW_PIXELS * row + column
                value |= delta_field(pixel, base, fmt.widths) << (32 + bits * j)
        sectors.append(value)
    return sectors


def encode_tile(tile, clear_values, clear_enable):
    """State of a full tile and the sectors written at the tile's address."""
    state = choose_state(tile, clear_values, clear_enable)
    if is_constant(state):
        return state, []
    if state == RAW:
        return state, list(tile)
    return state, pack_delta(tile, FORMAT_OF_STATE[state])


# ------------------------------------------------------------------------------
# Expander
# ------------------------------------------------------------------------------
def expand_sector(fmt, sector, k):
    """Rows held by compressed sector k, as {row: sector value}."""
    base = sector & 0xFFFFFFFF
    base_chans = channels(base)
    bits = sum(fmt.widths)
    rows = {}
    for row in range(fmt.rows_per_sector):
        pixels = []
        for column in range(ROW_PIXELS):
            j = ROW_PIXELS * row + column
            field = (sector >> (32 + bits * j)) & ((1 << bits) - 1)
            chans = []
            for low, width in zip(base_chans, fmt.widths):
                chans.append((low + (field & ((1 << width) - 1))) & 0xFF)
                field >>= width
            pixels.append(make_pixel(chans))
        rows[k * fmt.rows_per_sector + row] = make_sector(pixels)
    return rows


def expand_tile(state, stored, clear_values):
    """Eight sectors of a tile from its state and the sectors at its address."""
    if is_constant(state):
        value = clear_values[state - 1]
        return [make_sector([value] * ROW_PIXELS)] * TILE_SECTORS
    if reads_as_raw(state):
        return list(stored[:TILE_SECTORS])
    fmt = FORMAT_OF_STATE[state]
    tile = [None] * TILE_SECTORS
    for k in range(fmt.sectors):
        for row, value in expand_sector(fmt, stored[k], k).items():
            tile[row] = value
    return tile


# ------------------------------------------------------------------------------
# DRAM commands of a request
# ------------------------------------------------------------------------------
def rows_of(mask):
    return [r for r in range(TILE_SECTORS) if (mask >> r) & 1]


def read_command(state, row_mask, tile_addr):
    """The READ that returns the rows of row_mask, or None."""
    rows = rows_of(row_mask & 0xFF)
    if not rows or is_constant(state):
        return None
    if reads_as_raw(state):
        first, last = rows[0], rows[-1]
    else:
        per = FORMAT_OF_STATE[state].rows_per_sector
        first, last = rows[0] // per, rows[-1] // per
    return Command("READ", last - first, tile_addr + first, ())


def tile_write_command(state, sectors, tile_addr):
    """The WRITE of an encoded full tile, or None for a constant tile."""
    if is_constant(state):
        return None
    return Command("WRITE", len(sectors) - 1, tile_addr, tuple(sectors))


def masked_beat(byte_mask):
    return byte_mask & 0xFFFFFFFF


def merge_bytes(old, new, byte_mask):
    for b in range(32):
        if (byte_mask >> b) & 1:
            field = 0xFF << (8 * b)
            old = (old & ~field) | (new & field)
    return old


# ------------------------------------------------------------------------------
# Request model
# ------------------------------------------------------------------------------
class RequestModel:
    """Results of requests taken one at a time in request order.

    DRAM is a dictionary of 256-bit sectors; a missing sector reads as zero.
    Tile states live in the metadata sectors of DRAM, as the block writes
    them back, so a FLUSH has no effect here.
    """

    def __init__(self, dram=None):
        self.dram = dict(dram or {})
        self.clear_values = [0] * 8
        self.clear_enable = 0
        self.locked = [False] * 8
        self.meta_base = 0
        self.commands = []

    # metadata
    def meta_sector(self, tile_index):
        return ((self.meta_base << 11) + (tile_index >> 4)) & ADDR_MASK

    def tile_state(self, tile_index):
        word = self.dram.get(self.meta_sector(tile_index), 0)
        return (word >> (4 * (tile_index & 15))) & 15

    def set_tile_state(self, tile_index, state):
        sector = self.meta_sector(tile_index)
        shift = 4 * (tile_index & 15)
        word = self.dram.get(sector, 0) & ((1 << 64) - 1)
        self.dram[sector] = (word & ~(15 << shift)) | (state << shift)

    # tile data
    def load_tile(self, tile_index):
        tile_addr = tile_index << 3
        stored = [self.dram.get(tile_addr + s, 0) for s in range(TILE_SECTORS)]
        return expand_tile(self.tile_state(tile_index), stored, self.clear_values)

    def issue(self, cmd):
        self.commands.append(cmd)
        if cmd.op == "WRITE":
            for s, value in enumerate(cmd.beats):
                self.dram[cmd.addr + s] = value & SECTOR_MASK
        elif cmd.op == "WRITE_MASKED":
            mask, value = cmd.beats
            self.dram[cmd.addr] = merge_bytes(self.dram.get(cmd.addr, 0), value, mask)

    def store_tile(self, tile_index, tile):
        state, sectors = encode_tile(tile, self.clear_values, self.clear_enable)
        cmd = tile_write_command(state, sectors, tile_index << 3)
        if cmd:
            self.issue(cmd)
        self.set_tile_state(tile_index, state)

    def merge(self, tile_index, rows):
        """Read-modify-write of a compressed tile; rows maps row to (mask, data)."""
        state = self.tile_state(tile_index)
        cmd = read_command(state, 0xFF, tile_index << 3)
        if cmd:
            self.issue(cmd)
        tile = self.load_tile(tile_index)
        for row, (byte_mask, data) in rows.items():
            tile[row] = merge_bytes(tile[row], data, byte_mask)
        self.store_tile(tile_index, tile)

    # requests
    def read(self, addr, row_mask):
        tile_index = addr >> 3
        rows = rows_of(row_mask & 0xFF)
        if not rows:
            return []
        cmd = read_command(self.tile_state(tile_index), row_mask, tile_index << 3)
        if cmd:
            self.issue(cmd)
        tile = self.load_tile(tile_index)
        return [tile[r] for r in rows]

    def write(self, addr, byte_mask, data):
        tile_index, row = addr >> 3, addr & 7
        byte_mask &= 0xFFFFFFFF
        if reads_as_raw(self.tile_state(tile_index)):
            if byte_mask == 0xFFFFFFFF:
                self.issue(Command("WRITE", 0, addr, (data,)))
            else:
                self.issue(Command("WRITE_MASKED", 0, addr, (masked_beat(byte_mask), data)))
            return
        self.merge(tile_index, {row: (byte_mask, data)})

    def write_tile(self, addr, row_mask, beats):
        tile_index = addr >> 3
        rows = rows_of(row_mask & 0xFF)
        if len(beats) != len(rows):
            raise ValueError("one data beat is needed for each sector set")
        if not rows:
            return
        if len(rows) == TILE_SECTORS:
            self.store_tile(tile_index, list(beats))
        elif reads_as_raw(self.tile_state(tile_index)):
            for row, data in zip(rows, beats):
                self.issue(Command("WRITE", 0, (tile_index << 3) + row, (data,)))
        else:
            self.merge(tile_index, {r: (0xFFFFFFFF, d) for r, d in zip(rows, beats)})

    def config(self, index, value):
        index &= 15
        value &= 0xFFFFFFFF
        if index < 8:
            if not self.locked[index]:
                self.clear_values[index] = value
        elif index == REG_CLEAR_ENABLE:
            self.clear_enable = value & 0xFF
            for k in range(8):
                if (value >> k) & 1:
                    self.locked[k] = True
        elif index == REG_META_BASE:
            self.meta_base = value

    def request(self, op, addr, mask, beats=()):
        """Apply one request; returns the read data of a READ, else []."""
        addr &= ADDR_MASK
        if op == OP_READ:
            return self.read(addr, mask)
        if op == OP_WRITE:
            (data,) = beats
            self.write(addr, mask, data)
        elif op == OP_WRITE_TILE:
            self.write_tile(addr, mask, list(beats))
        elif op == OP_CONFIG:
            self.config(addr & 15, mask)
        return []
