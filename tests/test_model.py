import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

from mce_model import (  # noqa: E402
    EDGE, PLANE, RAW, UNIFORM, Config, Encoder, block_pixels, block_rows, channel_width, code_block,
    fit, pack_plane, period_bound, predict, reduce_pixel, residual_width, tile_beats, tile_figures,
)
from gen_cases import period_limits, random_block  # noqa: E402

DEFAULT = Config.from_byte(0xFF)


def solid(value):
    return (value,) * 4


def uniform_block(value):
    return [solid(value)] * 16


def rows_of(pixels):
    return block_rows(tile_beats([pixels] * 16), 0)


def color(r, g, b, a):
    return r | g << 8 | b << 16 | a << 24


def field(value, offset, width):
    return value >> offset & ((1 << width) - 1)


def ramp_block(base, step_x, step_y, dips=()):
    pixels = []
    for y in range(4):
        for x in range(4):
            value = base + step_x * x + step_y * y - (1 if 4 * y + x in dips else 0)
            pixels.append(solid(color(value, value, value, 255)))
    return pixels


def three_color_block():
    pixels = uniform_block(0x11111111)
    pixels[6] = (0x11111111, 0x22222222, 0x33333333, 0x22222222)
    return pixels


def signed(value, width):
    return value - (1 << width) if width and value >> (width - 1) else value


def decode_tile(value):
    blocks = []
    offset = 0
    for _ in range(16):
        mode = field(value, offset, 2)
        offset += 2
        if mode == UNIFORM:
            blocks.append(uniform_block(field(value, offset, 32)))
            offset += 32
            continue
        if mode == RAW:
            blocks.append(block_pixels([field(value, offset + 512 * y, 512) for y in range(4)]))
            offset += 2048
            continue
        plane = []
        for c in range(4):
            word = field(value, offset + 28 * c, 28)
            plane.append((word & 0xFF, signed(word >> 8 & 0x3FF, 10), signed(word >> 18, 10)))
        offset += 112
        widths = [field(value, offset + 4 * c, 4) for c in range(4)]
        offset += 16
        colors = [0] * 16
        for c in range(4):
            for p in range(16):
                residual = signed(field(value, offset, widths[c]), widths[c])
                offset += widths[c]
                colors[p] |= (predict(plane[c], p % 4, p // 4) + residual) % 256 << 8 * c
        masks = [0] * 16
        if mode == EDGE:
            masks = [field(value, offset + 4 * p, 4) for p in range(16)]
            offset += 64
        pixels = []
        for p in range(16):
            second = 0
            if masks[p]:
                second = field(value, offset, 32)
                offset += 32
            pixels.append(tuple(second if masks[p] >> s & 1 else colors[p] for s in range(4)))
        blocks.append(pixels)
    assert offset == value.bit_length() or value >> offset == 0
    return blocks, offset


def offer_tile(encoder, pixels_by_block, tag, config=0xFF, last=31):
    result = None
    for index, data in enumerate(tile_beats(pixels_by_block)):
        outcome = encoder.receive(data, index == last, tag, config)
        if outcome is not None:
            assert result is None
            result = outcome
    return result


# tile layout

def test_tile_layout_places_block_pixel_in_its_beat():
    blocks = [uniform_block(0)] * 16
    blocks[5] = list(blocks[5])
    blocks[5][9] = (0, 0, 0xDEADBEEF, 0)
    beats = tile_beats(blocks)
    assert beats[12] == 0xDEADBEEF << (128 * 5 + 64)
    assert sum(1 for beat in beats if beat) == 1
    assert block_pixels(block_rows(beats, 5)) == blocks[5]


# fragment reduction

def test_reduction_takes_lowest_differing_sample_as_color1():
    fragment = reduce_pixel((7, 7, 9, 9))
    assert (fragment.color0, fragment.color1, fragment.sample_mask) == (7, 9, 0b1100)
    assert not fragment.three_color
    assert reduce_pixel((7, 8, 9, 7)).three_color
    assert reduce_pixel((7, 7, 7, 7)).sample_mask == 0


# prediction and widths

@pytest.mark.parametrize("plane, x, y, expected", [
    ((0, 2, 0), 1, 0, 1),
    ((0, -2, 0), 1, 0, 0),
    ((0, -3, 0), 1, 0, 255),
    ((0, 1, 0), 1, 0, 0),
    ((0, 6, 0), 1, 0, 2),
    ((250, 40, 0), 3, 0, 24),
    ((10, 0, -6), 0, 1, 9),
])
def test_prediction_rounds_half_up_and_wraps(plane, x, y, expected):
    assert predict(plane, x, y) == expected


@pytest.mark.parametrize("value, width", [
    (0, 0), (-1, 1), (1, 2), (-2, 2), (2, 3), (-4, 3), (3, 3), (4, 4),
    (63, 7), (-64, 7), (64, 8), (-65, 8), (127, 8), (-128, 8),
])
def test_residual_width_rule(value, width):
    assert residual_width(value) == width


def test_residual_wraps_modulo_256():
    assert channel_width([0] + [255] * 15, (255, 0, 0)) == 2
    assert channel_width([0] * 16, (128, 0, 0)) == 8


# fitters

def test_fitters_on_a_ramp():
    values = [10 + 3 * x + 5 * y for y in range(4) for x in range(4)]
    assert fit(0, values) == (22, 0, 0)
    for fitter in range(1, 6):
        assert fit(fitter, values) == (10, 12, 20)


def test_fitters_on_three_points():
    values = [0] * 16
    values[3] = 60
    values[15] = 30
    values[12] = 12
    assert [fit(fitter, values) for fitter in range(6)] == [
        (6, 0, 0), (0, 0, 0), (0, 80, 16), (254, 26, -6), (255, 23, -5), (42, 24, -40)]


def test_origin_fitter_saturates_gradients():
    values = [100] * 16
    values[1] = 255
    values[4] = 0
    assert fit(1, values) == (100, 511, -400)
    values[0] = 250
    values[1] = 0
    values[4] = 0
    assert fit(1, values) == (250, -512, -512)


# block coding

def test_uniform_block_is_34_bits():
    block = code_block(rows_of(uniform_block(0x11223344)), DEFAULT, None)
    assert block.mode == UNIFORM
    assert block.length == 34
    assert block.bits.value == 0x11223344 << 2


def test_plane_block_fields():
    colors = [color(10, 20, 0, 255) for _ in range(16)]
    colors[5] = color(11, 20, 0, 255)
    colors[0] = color(10, 19, 0, 255)
    colors[15] = color(10, 20, 0, 251)
    block = code_block(rows_of([solid(c) for c in colors]), DEFAULT, None)
    assert block.mode == PLANE
    assert block.choice.widths == [2, 1, 0, 3]
    assert block.length == 130 + 16 * 6
    expected = 1
    expected |= (10 | 20 << 28 | 255 << 84) << 2
    expected |= (2 | 1 << 4 | 0 << 8 | 3 << 12) << 114
    expected |= 1 << 130 + 2 * 5
    expected |= 1 << 162
    expected |= 0b100 << 178 + 3 * 15
    assert block.bits.value == expected


def test_edge_block_fields():
    base = 0x40302010
    second = 0x01020304
    pixels = uniform_block(base)
    pixels[3] = (base, second, base, second)
    block = code_block(rows_of(pixels), DEFAULT, None)
    assert block.mode == EDGE
    assert block.length == 194 + 32
    assert field(block.bits.value, 0, 2) == EDGE
    plane = [(0x10, 0, 0), (0x20, 0, 0), (0x30, 0, 0), (0x40, 0, 0)]
    assert field(block.bits.value, 2, 112) == pack_plane(plane)
    assert field(block.bits.value, 114, 16) == 0
    assert field(block.bits.value, 130, 64) == 0b1010 << 12
    assert field(block.bits.value, 194, 32) == second


def test_raw_block_holds_rows_as_staged():
    rows = rows_of(three_color_block())
    block = code_block(rows, DEFAULT, None)
    assert block.mode == RAW
    assert block.length == 2050
    assert block.bits.value == RAW | sum(row << 2 + 512 * y for y, row in enumerate(rows))


def test_two_color_block_is_raw_without_edge_enable():
    pixels = uniform_block(5)
    pixels[0] = (5, 6, 6, 6)
    assert code_block(rows_of(pixels), Config.from_byte(0xFD), None).mode == RAW
    assert code_block(rows_of(pixels), DEFAULT, None).mode == EDGE


# candidate choice

def test_stored_plane_wins_only_when_narrower():
    dipped = rows_of(ramp_block(50, 2, 1, dips=(0, 3, 12, 15)))
    stored = ((50, 8, 4),) * 3 + ((255, 0, 0),)
    with_stored = code_block(dipped, DEFAULT, stored)
    assert with_stored.choice.sources[:3] == ["stored"] * 3
    assert with_stored.choice.widths[:3] == [1, 1, 1]
    without = code_block(dipped, Config.from_byte(0xFE), stored)
    assert without.choice.sources[:3] == ["fitter2"] * 3
    assert without.choice.widths[:3] == [2, 2, 2]
    exact = code_block(rows_of(ramp_block(50, 2, 1)), DEFAULT, stored)
    assert exact.choice.sources[:3] == ["fitter1"] * 3


def test_empty_candidate_list_falls_back_to_fitter0():
    rows = rows_of(ramp_block(50, 2, 1))
    stored = ((1, 2, 3),) * 4
    for config in (Config(False, True, 0), Config(True, True, 0b110000)):
        block = code_block(rows, config, None)
        assert block.choice.sources == ["fitter0"] * 4
        assert block.choice.plane[0] == fit(0, [50 + 2 * x + y for y in range(4) for x in range(4)])
    assert code_block(rows, Config(True, True, 0), stored).choice.sources == ["stored"] * 4


# tiles, stream and framing

def test_dr1_tile_block1_starts_at_bit_2050():
    blocks = [three_color_block(), uniform_block(0xCAFEF00D)] + [ramp_block(9, 1, 2)] * 14
    tile = Encoder().code_tile(tile_beats(blocks), 0xFF)
    value = tile.bits.value
    assert field(value, 0, 2) == RAW
    assert field(value, 2050, 2) == UNIFORM
    assert field(value, 2052, 32) == 0xCAFEF00D
    assert field(value, 2084, 2) == PLANE


def test_stream_beats_are_padded_with_zeros():
    blocks = [ramp_block(9, 1, 2, dips=(5,))] * 16
    tile = Encoder().code_tile(tile_beats(blocks), 0xFF)
    figures = tile_figures(tile)
    assert figures.beats == -(-figures.bits // 512) == len(tile.beats)
    assert tile.beats[-1] >> figures.bits % 512 == 0
    assert sum(beat << 512 * index for index, beat in enumerate(tile.beats)) == tile.bits.value


def test_random_tiles_decode_losslessly():
    rng = random.Random(7)
    encoder = Encoder()
    for index in range(12):
        blocks = [random_block(rng) for _ in range(16)]
        config = (0xFF, 0xFD, 0xFE, 0x02)[index % 4]
        tile = encoder.code_tile(tile_beats(blocks), config)
        decoded, length = decode_tile(tile.bits.value)
        assert decoded == blocks
        assert length == tile.bits.length


def test_period_bound():
    all_raw = Encoder().code_tile(tile_beats([three_color_block()] * 16), 0xFF)
    assert tile_figures(all_raw) == (32800, 65, 16, 65)
    one_raw = Encoder().code_tile(tile_beats([three_color_block()] + [uniform_block(1)] * 15), 0xFF)
    assert tile_figures(one_raw) == (2050 + 15 * 34, 5, 1, 34)
    assert period_bound(0, 5) == 32


@pytest.mark.parametrize("raw_blocks, beats, limits", [
    (0, 5, (32, 32)),
    (0, 40, (40, 40)),
    (1, 13, (34, 36)),
    (2, 38, (38, 40)),
    (4, 23, (40, 48)),
    (4, 45, (45, 48)),
    (15, 62, (62, 92)),
    (16, 65, (65, 65)),
])
def test_period_limits(raw_blocks, beats, limits):
    assert period_limits(raw_blocks, beats) == limits


def test_candidates_follow_tiles_and_clear_on_reset():
    plain = [ramp_block(50, 2, 1)] * 16
    dipped = [ramp_block(50, 2, 1, dips=(0, 3, 12, 15))] * 16
    encoder = Encoder()
    encoder.code_tile(tile_beats(plain), 0xFF)
    follows = encoder.code_tile(tile_beats(dipped), 0xFF)
    assert all(block.choice.sources[0] == "stored" for block in follows.blocks)
    encoder.core_reset()
    fresh = encoder.code_tile(tile_beats(dipped), 0xFF)
    assert all(block.choice.sources[0] == "fitter2" for block in fresh.blocks)
    assert fresh.bits.length == follows.bits.length + 16 * 3 * 16


def test_raw_block_invalidates_its_candidate():
    plain = [ramp_block(50, 2, 1)] * 16
    dipped = [ramp_block(50, 2, 1, dips=(0, 3, 12, 15))] * 16
    encoder = Encoder()
    encoder.code_tile(tile_beats(plain), 0xFF)
    encoder.code_tile(tile_beats([three_color_block()] + plain[1:]), 0xFF)
    tile = encoder.code_tile(tile_beats(dipped), 0xFF)
    assert tile.blocks[0].choice.sources[0] == "fitter2"
    assert tile.blocks[1].choice.sources[0] == "stored"


def test_malformed_units_are_dropped_and_keep_candidates():
    plain = [ramp_block(50, 2, 1)] * 16
    dipped = [ramp_block(50, 2, 1, dips=(0, 3, 12, 15))] * 16
    encoder = Encoder()
    assert not offer_tile(encoder, plain, 0x0001).dropped

    short = None
    for index, data in enumerate(tile_beats(dipped)[:22]):
        short = encoder.receive(data, index == 21, 0x0002, 0xFF)
    assert short.dropped and short.tag == 0x0002

    assert offer_tile(encoder, dipped, 0x0003, last=None).dropped
    assert encoder.receive(0, True, 0x0004, 0xFF).dropped

    tile = offer_tile(encoder, dipped, 0x0005)
    assert tile.tag == 0x0005 and not tile.dropped
    reference = Encoder()
    reference.code_tile(tile_beats(plain), 0xFF)
    assert tile.bits.value == reference.code_tile(tile_beats(dipped), 0xFF).bits.value


def test_core_reset_drops_the_tile_being_received():
    encoder = Encoder()
    beats = tile_beats([ramp_block(3, 1, 1)] * 16)
    for data in beats[:10]:
        assert encoder.receive(data, False, 0x0010, 0xFF) is None
    cut = encoder.core_reset()
    assert cut.dropped and cut.tag == 0x0010
    assert encoder.core_reset() is None
    assert not offer_tile(encoder, [ramp_block(3, 1, 1)] * 16, 0x0011).dropped


def test_config_byte_of_the_register_reset_value():
    config = Config.from_byte(0xFF)
    assert (config.candidate_enable, config.edge_enable, config.fitter_enable) == (True, True, 0x3F)
    register = 0x00003F03
    assert (register >> 8 & 0x3F) << 2 | register & 3 == 0xFF
    assert Config(True, False, 0b000011).to_byte() == 0x0D


# committed cases

CASES = pathlib.Path(__file__).resolve().parent / "cases"


def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]


def replay(case):
    flush = read_hex(CASES / case / "flush.hex")
    tiles = read_hex(CASES / case / "tiles.hex")
    encoder = Encoder()
    outcomes = []
    position = 0
    for word in tiles:
        if word >> 49 & 1:
            cut = encoder.core_reset()
            if cut is not None:
                outcomes.append(cut)
        for beat in flush[position:position + (word >> 24 & 0xFF)]:
            data = beat & ((1 << 1024) - 1)
            tile = encoder.receive(data, bool(beat >> 1024), word & 0xFFFF, word >> 16 & 0xFF)
            if tile is not None:
                outcomes.append(tile)
        position += word >> 24 & 0xFF
    return tiles, outcomes


# a bench case is a folder with stream.hex; the other folders hold inputs of the own checks
BENCH_CASES = sorted(path.name for path in CASES.iterdir() if (path / "stream.hex").is_file())


def test_bench_cases_are_found():
    assert len(BENCH_CASES) >= 11


@pytest.mark.parametrize("case", BENCH_CASES)
def test_case_files_replay_through_the_model(case):
    tiles, outcomes = replay(case)
    stream = read_hex(CASES / case / "stream.hex")
    assert sum(word >> 24 & 0xFF for word in tiles) == len(read_hex(CASES / case / "flush.hex"))
    assert sum(word >> 32 & 0xFF for word in tiles) == len(stream)
    assert len(outcomes) == len(tiles)

    expected = []
    for word, tile in zip(tiles, outcomes):
        figures = tile_figures(tile)
        assert tile.tag == word & 0xFFFF
        assert word >> 48 & 1 == int(tile.dropped)
        assert (figures.beats, figures.raw_blocks) == (word >> 32 & 0xFF, word >> 40 & 0xFF)
        expected.extend(tile.beats)
    assert expected == stream


def like_runs(case):
    runs = []
    for tile in replay(case)[1]:
        layout = (tuple(block.mode for block in tile.blocks), len(tile.beats))
        if runs and runs[-1][0] == layout:
            runs[-1][1] += 1
        else:
            runs.append([layout, 1])
    return runs


def test_rawmix_groups_like_tiles():
    runs = like_runs("rawmix")
    assert [(modes.count(RAW), length) for (modes, _), length in runs] == [(1, 4), (2, 4), (4, 4)]


def test_boundary_runs_like_tiles():
    runs = like_runs("boundary")
    (modes, _), length = runs[0]
    assert modes[:2] == (RAW, UNIFORM) and length == 1
    assert runs[1] == [((RAW,) * 16, 65), 3]
    patterns = [(tuple(i for i, mode in enumerate(modes) if mode == UNIFORM), beats)
                for (modes, beats), length in runs[2:] if length >= 3]
    assert patterns == [
        (tuple(range(1, 16, 2)), 18),
        ((3, 9, 15), 28), ((3, 9, 15), 32),
        ((0, 6, 12), 28), ((0, 6, 12), 32),
        ((13, 14, 15), 32),
    ]
