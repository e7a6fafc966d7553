# ============================================================================
# tmu_model.py
# Ketou-TMU functional reference model
# ============================================================================

from dataclasses import dataclass

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

ADDRESS_BITS    = 40
KEY_BITS        = 38
LINE_BYTES      = 32
TILE_SIZE       = 16
CHROMA_TILE     = 8
SUBBLOCKS       = 24
LUMA_SUBBLOCKS  = 16
MAX_WIDTH       = 8
MAX_TILE_BITS   = SUBBLOCKS * (12 + 16 * MAX_WIDTH)
OVERRUN_LINES   = 10
TAG_ENTRIES     = 16

ADDRESS_MASK    = (1 << ADDRESS_BITS) - 1
KEY_MASK        = (1 << KEY_BITS) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# ----------------------------------------------------------------------------
# Request
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Request:
    u: int
    v: int
    width_tiles: int
    height_tiles: int
    frame_base: int
    chroma_x_mid: int = 0
    chroma_y_mid: int = 0
    nearest: int = 0

    @property
    def width(self):
        return TILE_SIZE * (self.width_tiles + 1)

    @property
    def height(self):
        return TILE_SIZE * (self.height_tiles + 1)

    def pack(self):
        word = self.u & 0x1FFFFF
        word |= (self.v & 0x1FFFFF) << 21
        word |= (self.width_tiles & 0xFF) << 42
        word |= (self.height_tiles & 0xFF) << 50
        word |= (self.frame_base & ((1 << 35) - 1)) << 58
        word |= (self.chroma_x_mid & 1) << 93
        word |= (self.chroma_y_mid & 1) << 94
        word |= (self.nearest & 1) << 95
        return word

    @classmethod
    def unpack(cls, word):
        return cls(u=signed(word, 21),
                   v=signed(word >> 21, 21),
                   width_tiles=(word >> 42) & 0xFF,
                   height_tiles=(word >> 50) & 0xFF,
                   frame_base=(word >> 58) & ((1 << 35) - 1),
                   chroma_x_mid=(word >> 93) & 1,
                   chroma_y_mid=(word >> 94) & 1,
                   nearest=(word >> 95) & 1)


# ----------------------------------------------------------------------------
# Footprints
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Axis:
    first: int
    second: int
    fraction: int
    clamped: bool


def axis_footprint(coordinate, size, nearest):
    if nearest:
        coordinate = ((coordinate + 128) >> 8) << 8
    limit = 256 * (size - 1)
    clamped = coordinate < 0 or coordinate > limit
    coordinate = min(max(coordinate, 0), limit)
    first = coordinate >> 8
    return Axis(first, min(first + 1, size - 1), coordinate & 255, clamped)


def chroma_coordinate(coordinate, midway):
    # Python's >> on a negative int is a floor, as the arithmetic shift is
    return (coordinate - 128 * midway) >> 1


@dataclass(frozen=True)
class Footprint:
    luma_x: Axis
    luma_y: Axis
    chroma_x: Axis
    chroma_y: Axis

    @property
    def clamped(self):
        return (self.luma_x.clamped or self.luma_y.clamped
                or self.chroma_x.clamped or self.chroma_y.clamped)

    def tile_columns(self):
        return sorted({self.luma_x.first >> 4, self.luma_x.second >> 4,
                       self.chroma_x.first >> 3, self.chroma_x.second >> 3})

    def tile_rows(self):
        return sorted({self.luma_y.first >> 4, self.luma_y.second >> 4,
                       self.chroma_y.first >> 3, self.chroma_y.second >> 3})

    def tiles(self):
        return [(tx, ty) for ty in self.tile_rows() for tx in self.tile_columns()]


def footprint(request):
    width = request.width
    height = request.height
    nearest = request.nearest
    cu = chroma_coordinate(request.u, request.chroma_x_mid)
    cv = chroma_coordinate(request.v, request.chroma_y_mid)
    return Footprint(axis_footprint(request.u, width, nearest),
                     axis_footprint(request.v, height, nearest),
                     axis_footprint(cu, width // 2, nearest),
                     axis_footprint(cv, height // 2, nearest))


# ----------------------------------------------------------------------------
# Tile keys and slices
# ----------------------------------------------------------------------------

def tile_key(request, tx, ty):
    index = ty * (request.width_tiles + 1) + tx
    return (request.frame_base * 8 + index) & KEY_MASK


def slice_of(tx, ty):
    return (tx & 1) | ((ty & 1) << 1)


def header_address(key):
    return (4 * key) & ADDRESS_MASK


@dataclass(frozen=True)
class Lookup:
    slice: int
    key: int
    tx: int
    ty: int
    y_present: bool
    y_x: int
    y_y: int
    c_present: bool
    c_x: int
    c_y: int


def lookups(request):
    area = footprint(request)
    result = []
    for tx, ty in area.tiles():
        luma_columns = {area.luma_x.first >> 4, area.luma_x.second >> 4}
        luma_rows = {area.luma_y.first >> 4, area.luma_y.second >> 4}
        chroma_columns = {area.chroma_x.first >> 3, area.chroma_x.second >> 3}
        chroma_rows = {area.chroma_y.first >> 3, area.chroma_y.second >> 3}
        result.append(Lookup(slice=slice_of(tx, ty),
                             key=tile_key(request, tx, ty),
                             tx=tx,
                             ty=ty,
                             y_present=tx in luma_columns and ty in luma_rows,
                             y_x=area.luma_x.first - 16 * tx,
                             y_y=area.luma_y.first - 16 * ty,
                             c_present=tx in chroma_columns and ty in chroma_rows,
                             c_x=area.chroma_x.first - 8 * tx,
                             c_y=area.chroma_y.first - 8 * ty))
    return result


# ----------------------------------------------------------------------------
# Memory
# ----------------------------------------------------------------------------

class Memory:
    """Sparse byte memory in 32-byte lines. Unwritten bytes read 0."""

    def __init__(self):
        self.lines = {}

    def write(self, address, data):
        for offset, value in enumerate(data):
            byte_address = (address + offset) & ADDRESS_MASK
            line = self.lines.setdefault(byte_address // LINE_BYTES,
                                         bytearray(LINE_BYTES))
            line[byte_address % LINE_BYTES] = value

    def read(self, address, count):
        data = bytearray()
        for offset in range(count):
            byte_address = (address + offset) & ADDRESS_MASK
            line = self.lines.get(byte_address // LINE_BYTES)
            data.append(line[byte_address % LINE_BYTES] if line else 0)
        return bytes(data)

    def read_word(self, address):
        return int.from_bytes(self.read(address, 4), "little")

    def write_word(self, address, value):
        self.write(address, (value & 0xFFFFFFFF).to_bytes(4, "little"))

    def line_value(self, line_address):
        """Line as l2_rd_data: byte b of the line is bits 8b+7:8b."""
        line = self.lines.get(line_address, bytes(LINE_BYTES))
        return int.from_bytes(line, "little")

    def set_line_value(self, line_address, value):
        self.lines[line_address] = bytearray(value.to_bytes(LINE_BYTES, "little"))


# ----------------------------------------------------------------------------
# Tile payload decode
# ----------------------------------------------------------------------------

def luma_position(subblock, index):
    return 4 * (subblock & 3) + (index & 3), 4 * (subblock >> 2) + (index >> 2)


def chroma_position(subblock, index):
    return 4 * (subblock & 1) + (index & 3), 4 * (subblock >> 1) + (index >> 2)


@dataclass
class Tile:
    luma: list
    cb: list
    cr: list
    error: bool
    bits: int


def decode_payload(stream):
    """Decode a tile from its payload bit stream (bit 0 is the first bit)."""

    def field(position, count):
        return (stream >> position) & ((1 << count) - 1)

    luma = [[0] * TILE_SIZE for _ in range(TILE_SIZE)]
    cb = [[0] * CHROMA_TILE for _ in range(CHROMA_TILE)]
    cr = [[0] * CHROMA_TILE for _ in range(CHROMA_TILE)]
    error = False
    position = 0

    for subblock in range(SUBBLOCKS):
        width = field(position, 4)
        base = field(position + 4, 8)
        if width > MAX_WIDTH:
            error = True
            width = MAX_WIDTH

        for index in range(16):
            residual = field(position + 12 + width * index, width)
            pixel = (base + residual) & 0xFF
            if subblock < LUMA_SUBBLOCKS:
                x, y = luma_position(subblock, index)
                luma[y][x] = pixel
            elif subblock < LUMA_SUBBLOCKS + 4:
                x, y = chroma_position(subblock - LUMA_SUBBLOCKS, index)
                cb[y][x] = pixel
            else:
                x, y = chroma_position(subblock - LUMA_SUBBLOCKS - 4, index)
                cr[y][x] = pixel

        position += 12 + 16 * width

    return Tile(luma, cb, cr, error, position)


def decode_tile(memory, payload_address):
    data = memory.read(payload_address, MAX_TILE_BITS // 8)
    return decode_payload(int.from_bytes(data, "little"))


def payload_address(memory, request, tx, ty):
    header = memory.read_word(header_address(tile_key(request, tx, ty)))
    return (request.frame_base * LINE_BYTES + header) & ADDRESS_MASK


# ----------------------------------------------------------------------------
# Tile payload encode
# ----------------------------------------------------------------------------

class BitWriter:

    def __init__(self):
        self.value = 0
        self.count = 0

    def put(self, field, width):
        self.value |= (field & ((1 << width) - 1)) << self.count
        self.count += width

    def to_bytes(self):
        return self.value.to_bytes((self.count + 7) // 8, "little")


def subblock_pixels(luma, cb, cr):
    blocks = []
    for subblock in range(LUMA_SUBBLOCKS):
        positions = [luma_position(subblock, i) for i in range(16)]
        blocks.append([luma[y][x] for x, y in positions])
    for plane in (cb, cr):
        for subblock in range(4):
            positions = [chroma_position(subblock, i) for i in range(16)]
            blocks.append([plane[y][x] for x, y in positions])
    return blocks


def encode_tile(luma, cb, cr, widths=None):
    """Encode planes as a payload. A width field above 8 is written as given
    and its residuals at 8 bits, which builds a tile with a format error."""
    writer = BitWriter()
    for subblock, pixels in enumerate(subblock_pixels(luma, cb, cr)):
        base = min(pixels)
        residuals = [(pixel - base) & 0xFF for pixel in pixels]
        needed = max(residuals).bit_length()
        width = needed if widths is None or widths[subblock] is None else widths[subblock]
        stored = min(width, MAX_WIDTH)
        if needed > stored:
            raise ValueError(f"subblock {subblock} needs width {needed}, given {width}")
        writer.put(width, 4)
        writer.put(base, 8)
        for residual in residuals:
            writer.put(residual, stored)
    return writer.to_bytes()


def flat_tile(luma_value, cb_value, cr_value):
    return ([[luma_value] * TILE_SIZE for _ in range(TILE_SIZE)],
            [[cb_value] * CHROMA_TILE for _ in range(CHROMA_TILE)],
            [[cr_value] * CHROMA_TILE for _ in range(CHROMA_TILE)])


# ----------------------------------------------------------------------------
# Filter and sample
# ----------------------------------------------------------------------------

def bilinear(p00, p10, p01, p11, fx, fy):
    top = p00 * (256 - fx) + p10 * fx
    bottom = p01 * (256 - fx) + p11 * fx
    return (top * (256 - fy) + bottom * fy + 8192) >> 14


@dataclass(frozen=True)
class Sample:
    y: int
    cb: int
    cr: int
    clamp: bool
    error: bool

    @property
    def word(self):
        return (self.y | self.cb << 10 | self.cr << 20
                | int(self.clamp) << 30 | int(self.error) << 31)

    @classmethod
    def unpack(cls, word):
        return cls(word & 0x3FF, (word >> 10) & 0x3FF, (word >> 20) & 0x3FF,
                   bool(word >> 30 & 1), bool(word >> 31 & 1))


class Sampler:
    """Expected samples for requests against one memory image.

    Decoded tiles are kept by key, which matches the hardware only while the
    image is not written between requests."""

    def __init__(self, memory):
        self.memory = memory
        self.tiles = {}
        self.format_error = False

    def tile(self, request, tx, ty):
        key = tile_key(request, tx, ty)
        if key not in self.tiles:
            address = payload_address(self.memory, request, tx, ty)
            self.tiles[key] = decode_tile(self.memory, address)
        return self.tiles[key]

    def sample(self, request):
        area = footprint(request)
        tiles = {(tx, ty): self.tile(request, tx, ty) for tx, ty in area.tiles()}
        error = any(tile.error for tile in tiles.values())
        self.format_error |= error

        def luma(x, y):
            return tiles[(x >> 4, y >> 4)].luma[y & 15][x & 15]

        def chroma(plane, x, y):
            return getattr(tiles[(x >> 3, y >> 3)], plane)[y & 7][x & 7]

        lx = area.luma_x
        ly = area.luma_y
        y_value = bilinear(luma(lx.first, ly.first), luma(lx.second, ly.first),
                           luma(lx.first, ly.second), luma(lx.second, ly.second),
                           lx.fraction, ly.fraction)

        cx = area.chroma_x
        cy = area.chroma_y
        chroma_values = []
        for plane in ("cb", "cr"):
            chroma_values.append(bilinear(chroma(plane, cx.first, cy.first),
                                          chroma(plane, cx.second, cy.first),
                                          chroma(plane, cx.first, cy.second),
                                          chroma(plane, cx.second, cy.second),
                                          cx.fraction, cy.fraction))

        return Sample(y_value, chroma_values[0], chroma_values[1],
                      area.clamped, error)


def sample(memory, request):
    return Sampler(memory).sample(request)


# ----------------------------------------------------------------------------
# Tag stores and counters
# ----------------------------------------------------------------------------

class TagStores:
    """Slice tag stores replayed in request order from reset.

    Fills start only for the oldest request and every miss squashes and
    replays, so the fill and replay counts depend on the request order alone.
    Every entry is valid after the first 16 fills of a slice, so round-robin
    replacement behaves as first-in first-out."""

    def __init__(self):
        self.entries = [[] for _ in range(4)]
        self.fills = 0
        self.replays = 0
        self.evictions = 0

    def access(self, request):
        missed = False
        for lookup in lookups(request):
            store = self.entries[lookup.slice]
            if lookup.key in store:
                continue
            missed = True
            self.fills += 1
            if len(store) == TAG_ENTRIES:
                store.pop(0)
                self.evictions += 1
            store.append(lookup.key)
        if missed:
            self.replays += 1
        return missed


# ----------------------------------------------------------------------------
# Frame images
# ----------------------------------------------------------------------------

class FrameBuilder:
    """Places header tables and payloads in a memory and records every line
    that the unit may read, including the payload overrun."""

    def __init__(self, memory=None):
        self.memory = memory if memory is not None else Memory()
        self.used = set()
        self.readable = set()

    def claim(self, address, count):
        for offset in range(count):
            byte_address = (address + offset) & ADDRESS_MASK
            if byte_address in self.used:
                raise ValueError(f"byte 0x{byte_address:010x} written twice")
            self.used.add(byte_address)

    def put_header(self, frame_base, width_tiles, tx, ty, offset):
        key = (frame_base * 8 + ty * (width_tiles + 1) + tx) & KEY_MASK
        address = header_address(key)
        self.claim(address, 4)
        self.memory.write_word(address, offset)
        self.readable.add(address // LINE_BYTES)

    def put_payload(self, frame_base, offset, payload):
        address = (frame_base * LINE_BYTES + offset) & ADDRESS_MASK
        self.claim(address, len(payload))
        self.memory.write(address, payload)
        first = address // LINE_BYTES
        last = ((address + max(len(payload), 1) - 1) & ADDRESS_MASK) // LINE_BYTES
        count = (last - first) % (1 << (ADDRESS_BITS - 5)) + 1 + OVERRUN_LINES
        for step in range(count):
            self.readable.add((first + step) % (1 << (ADDRESS_BITS - 5)))
        return address

    def put_tile(self, frame_base, width_tiles, tx, ty, offset, payload):
        self.put_header(frame_base, width_tiles, tx, ty, offset)
        return self.put_payload(frame_base, offset, payload)

    def image(self):
        """Every readable line in address order as (line address, value)."""
        return [(line, self.memory.line_value(line)) for line in sorted(self.readable)]
