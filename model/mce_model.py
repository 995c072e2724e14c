from dataclasses import dataclass, field
from typing import NamedTuple

NUM_FITTERS = 4
DEFAULT_CONFIG = 0xFF

BEATS_PER_TILE = 32
BLOCKS_PER_TILE = 16
ROW_BITS = 512
STREAM_BEAT_BITS = 512
TILE_PERIOD = 32

UNIFORM = 0
PLANE = 1
EDGE = 2
RAW = 3

GRADIENT_MIN = -512
GRADIENT_MAX = 511


def mask(width):
    return (1 << width) - 1


# configuration byte

@dataclass(frozen=True)
class Config:
    candidate_enable: bool
    edge_enable: bool
    fitter_enable: int

    @classmethod
    def from_byte(cls, value):
        return cls(bool(value & 1), bool(value >> 1 & 1), value >> 2 & 0x3F)

    def to_byte(self):
        return self.fitter_enable << 2 | int(self.edge_enable) << 1 | int(self.candidate_enable)


# tile layout

def block_rows(beats, block):
    block_row = block // 4
    block_column = block % 4
    half = block_column // 2
    offset = ROW_BITS * (block_column % 2)
    rows = []
    for y in range(4):
        beat = beats[2 * (4 * block_row + y) + half]
        rows.append(beat >> offset & mask(ROW_BITS))
    return rows


def row_pixels(row):
    pixels = []
    for x in range(4):
        pixel = row >> 128 * x & mask(128)
        pixels.append(tuple(pixel >> 32 * s & mask(32) for s in range(4)))
    return pixels


def block_pixels(rows):
    pixels = []
    for row in rows:
        pixels.extend(row_pixels(row))
    return pixels


def pixels_row(pixels):
    row = 0
    for x, samples in enumerate(pixels):
        for s, sample in enumerate(samples):
            row |= (sample & mask(32)) << (128 * x + 32 * s)
    return row


def tile_beats(blocks):
    beats = [0] * BEATS_PER_TILE
    for block, pixels in enumerate(blocks):
        block_row = block // 4
        block_column = block % 4
        half = block_column // 2
        offset = ROW_BITS * (block_column % 2)
        for y in range(4):
            row = pixels_row(pixels[4 * y:4 * y + 4])
            beats[2 * (4 * block_row + y) + half] |= row << offset
    return beats


def channel_value(color, channel):
    return color >> 8 * channel & 0xFF


# fragment reduction

@dataclass(frozen=True)
class Fragment:
    color0: int
    color1: int
    sample_mask: int
    three_color: bool

    @property
    def two_color(self):
        return self.sample_mask != 0


def reduce_pixel(samples):
    color0 = samples[0]
    sample_mask = 0
    color1 = 0
    for s in range(3, 0, -1):
        if samples[s] != color0:
            sample_mask |= 1 << s
            color1 = samples[s]
    three_color = len(set(samples)) >= 3
    return Fragment(color0, color1, sample_mask, three_color)


# prediction and residuals

def predict(plane_channel, x, y):
    base, gradient_x, gradient_y = plane_channel
    return (base + ((gradient_x * x + gradient_y * y + 2) >> 2)) % 256


def residual(value, prediction):
    difference = (value - prediction) % 256
    return difference - 256 if difference >= 128 else difference


def residual_width(value):
    if value == 0:
        return 0
    for width in range(1, 9):
        if -(1 << (width - 1)) <= value <= (1 << (width - 1)) - 1:
            return width
    raise ValueError(f"residual {value} outside 8 bits")


def channel_residuals(values, plane_channel):
    return [residual(values[4 * y + x], predict(plane_channel, x, y)) for y in range(4) for x in range(4)]


def channel_width(values, plane_channel):
    return max(residual_width(r) for r in channel_residuals(values, plane_channel))


# fitters

def saturate(value):
    return max(GRADIENT_MIN, min(GRADIENT_MAX, value))


def rounded_mean(values):
    return (sum(values) + 8) >> 4


def fit_mean(v):
    return (rounded_mean(v) % 256, 0, 0)


def fit_origin(v):
    gradient_x = saturate(4 * (v[1] - v[0]))
    gradient_y = saturate(4 * (v[4] - v[0]))
    return (v[0], gradient_x, gradient_y)


def fit_origin_span(v):
    gradient_x = saturate((171 * (v[3] - v[0]) + 64) >> 7)
    gradient_y = saturate((171 * (v[12] - v[0]) + 64) >> 7)
    return (v[0], gradient_x, gradient_y)


def fit_edge_sums(v):
    difference_x = sum(v[4 * y + 3] - v[4 * y] for y in range(4))
    difference_y = sum(v[12 + x] - v[x] for x in range(4))
    gradient_x = saturate((171 * difference_x + 256) >> 9)
    gradient_y = saturate((171 * difference_y + 256) >> 9)
    base = rounded_mean(v) - ((3 * (gradient_x + gradient_y) + 4) >> 3)
    return (base % 256, gradient_x, gradient_y)


def fit_least_squares(v):
    moment_x = sum((2 * x - 3) * v[4 * y + x] for y in range(4) for x in range(4))
    moment_y = sum((2 * y - 3) * v[4 * y + x] for y in range(4) for x in range(4))
    gradient_x = saturate((205 * moment_x + 1024) >> 11)
    gradient_y = saturate((205 * moment_y + 1024) >> 11)
    base = rounded_mean(v) - ((3 * (gradient_x + gradient_y) + 4) >> 3)
    return (base % 256, gradient_x, gradient_y)


def fit_far_corner(v):
    gradient_x = saturate((171 * (v[15] - v[12]) + 64) >> 7)
    gradient_y = saturate((171 * (v[15] - v[3]) + 64) >> 7)
    base = v[15] - ((3 * gradient_x + 3 * gradient_y + 2) >> 2)
    return (base % 256, gradient_x, gradient_y)


FITTERS = (fit_mean, fit_origin, fit_origin_span, fit_edge_sums, fit_least_squares, fit_far_corner)


def fit(fitter, values):
    return FITTERS[fitter](values)


# candidate choice

@dataclass
class Choice:
    plane: list
    widths: list
    sources: list


def candidate_list(channels, config, stored_plane, num_fitters):
    candidates = []
    for fitter in range(num_fitters):
        if config.fitter_enable >> fitter & 1:
            candidates.append((f"fitter{fitter}", [fit(fitter, values) for values in channels]))
    if config.candidate_enable and stored_plane is not None:
        candidates.append(("stored", list(stored_plane)))
    if not candidates:
        candidates.append(("fitter0", [fit(0, values) for values in channels]))
    return candidates


def choose_plane(channels, config, stored_plane, num_fitters):
    candidates = candidate_list(channels, config, stored_plane, num_fitters)
    choice = Choice([], [], [])
    for channel, values in enumerate(channels):
        best = None
        for source, plane in candidates:
            width = channel_width(values, plane[channel])
            if best is None or width < best[0]:
                best = (width, source, plane[channel])
        choice.widths.append(best[0])
        choice.sources.append(best[1])
        choice.plane.append(best[2])
    return choice


def pack_plane(plane):
    packed = 0
    for channel, (base, gradient_x, gradient_y) in enumerate(plane):
        word = base | (gradient_x & mask(10)) << 8 | (gradient_y & mask(10)) << 18
        packed |= word << 28 * channel
    return packed


# mode choice

def choose_mode(pixels, fragments, edge_enable):
    first = pixels[0][0]
    if all(sample == first for samples in pixels for sample in samples):
        return UNIFORM
    if any(fragment.three_color for fragment in fragments):
        return RAW
    if not any(fragment.two_color for fragment in fragments):
        return PLANE
    return EDGE if edge_enable else RAW


# block coding

class BitString:
    def __init__(self):
        self.value = 0
        self.length = 0

    def append(self, value, width):
        self.value |= (value & mask(width)) << self.length
        self.length += width

    def extend(self, other):
        self.append(other.value, other.length)


@dataclass
class CodedBlock:
    mode: int
    bits: BitString
    choice: Choice

    @property
    def length(self):
        return self.bits.length


def residual_fields(bits, channels, choice):
    for channel, values in enumerate(channels):
        width = choice.widths[channel]
        for r in channel_residuals(values, choice.plane[channel]):
            bits.append(r, width)


def code_uniform(pixels):
    bits = BitString()
    bits.append(UNIFORM, 2)
    bits.append(pixels[0][0], 32)
    return bits


def code_plane(channels, choice, mode=PLANE):
    bits = BitString()
    bits.append(mode, 2)
    bits.append(pack_plane(choice.plane), 112)
    for width in choice.widths:
        bits.append(width, 4)
    residual_fields(bits, channels, choice)
    return bits


def code_edge(channels, choice, fragments):
    bits = code_plane(channels, choice, EDGE)
    for fragment in fragments:
        bits.append(fragment.sample_mask, 4)
    for fragment in fragments:
        if fragment.two_color:
            bits.append(fragment.color1, 32)
    return bits


def code_raw(rows):
    bits = BitString()
    bits.append(RAW, 2)
    for row in rows:
        bits.append(row, ROW_BITS)
    return bits


def code_block(rows, config, stored_plane, num_fitters=NUM_FITTERS):
    pixels = block_pixels(rows)
    fragments = [reduce_pixel(samples) for samples in pixels]
    channels = [[channel_value(f.color0, c) for f in fragments] for c in range(4)]
    choice = choose_plane(channels, config, stored_plane, num_fitters)
    mode = choose_mode(pixels, fragments, config.edge_enable)
    if mode == UNIFORM:
        bits = code_uniform(pixels)
    elif mode == PLANE:
        bits = code_plane(channels, choice)
    elif mode == EDGE:
        bits = code_edge(channels, choice, fragments)
    else:
        bits = code_raw(rows)
    return CodedBlock(mode, bits, choice)


# stream packing

def stream_beats(bits):
    count = -(-bits.length // STREAM_BEAT_BITS)
    return [bits.value >> STREAM_BEAT_BITS * beat & mask(STREAM_BEAT_BITS) for beat in range(count)]


@dataclass
class Tile:
    tag: int
    config: int
    dropped: bool = False
    blocks: list = field(default_factory=list)
    bits: BitString = field(default_factory=BitString)
    beats: list = field(default_factory=list)

    @property
    def raw_blocks(self):
        return sum(1 for block in self.blocks if block.mode == RAW)


class TileFigures(NamedTuple):
    bits: int
    beats: int
    raw_blocks: int
    period: int


def period_bound(raw_blocks, beats):
    return max(TILE_PERIOD + 2 * raw_blocks, beats)


def tile_figures(tile):
    if tile.dropped:
        return TileFigures(0, 0, 0, 0)
    beats = len(tile.beats)
    return TileFigures(tile.bits.length, beats, tile.raw_blocks, period_bound(tile.raw_blocks, beats))


# encoder with framing and candidate state

class Encoder:
    def __init__(self, num_fitters=NUM_FITTERS):
        self.num_fitters = num_fitters
        self.stored_planes = [None] * BLOCKS_PER_TILE
        self.received = []
        self.tag = 0
        self.config = DEFAULT_CONFIG

    def core_reset(self):
        cut = None
        if self.received:
            cut = Tile(self.tag, self.config, dropped=True)
        self.stored_planes = [None] * BLOCKS_PER_TILE
        self.received = []
        return cut

    def code_tile(self, beats, config, tag=0):
        fields = Config.from_byte(config)
        tile = Tile(tag, config)
        for block in range(BLOCKS_PER_TILE):
            coded = code_block(block_rows(beats, block), fields, self.stored_planes[block], self.num_fitters)
            tile.blocks.append(coded)
            tile.bits.extend(coded.bits)
        for block, coded in enumerate(tile.blocks):
            self.stored_planes[block] = None if coded.mode == RAW else tuple(coded.choice.plane)
        tile.beats = stream_beats(tile.bits)
        return tile

    def receive(self, data, last, tag, config):
        if not self.received:
            self.tag = tag
            self.config = config
        self.received.append(data)
        index = len(self.received) - 1
        if index == BEATS_PER_TILE - 1 and last:
            tile = self.code_tile(self.received, self.config, self.tag)
        elif last or index == BEATS_PER_TILE - 1:
            tile = Tile(self.tag, self.config, dropped=True)
        else:
            return None
        self.received = []
        return tile
