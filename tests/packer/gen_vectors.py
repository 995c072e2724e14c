#!/usr/bin/env python3
"""Block lists and the expected stream for the packer's unit testbench.

Blocks carry random bits up to their length, with the mode in bits 1:0 and
zeros past the length. The expected stream concatenates them in block order
as the specification's Stream section gives.
"""

import argparse
import os
import random

UNIFORM, PLANE, EDGE, RAW = range(4)
WORD = 256
ROW = 512
BEAT = 512


def coded(rng, mode, length):
    bits = rng.getrandbits(length) & ~3 | mode
    words = -(-length // WORD)
    return dict(mode=mode, length=length, words=words, bits=bits, rows=[0] * 4, plane=rng.getrandbits(112))


def raw(rng):
    rows = [rng.getrandbits(ROW) for _ in range(4)]
    bits = RAW
    for r, row in enumerate(rows):
        bits |= row << (2 + ROW * r)
    return dict(mode=RAW, length=2050, words=1, bits=bits, rows=rows, plane=rng.getrandbits(112))


def uniform(rng):
    return coded(rng, UNIFORM, 34)


def plane(rng, width_sum=None):
    width_sum = rng.randrange(33) if width_sum is None else width_sum
    return coded(rng, PLANE, 130 + 16 * width_sum)


def edge(rng, width_sum=None, two_color=None):
    width_sum = rng.randrange(33) if width_sum is None else width_sum
    two_color = rng.randrange(1, 17) if two_color is None else two_color
    return coded(rng, EDGE, 194 + 16 * width_sum + 32 * two_color)


def random_block(rng, raw_share):
    pick = rng.random()
    if pick < raw_share:
        return raw(rng)
    if pick < raw_share + 0.2:
        return uniform(rng)
    if pick < raw_share + 0.6:
        return plane(rng)
    return edge(rng)


def edge_pattern(rng, uniform_blocks, two_color=16):
    return [uniform(rng) if b in uniform_blocks else edge(rng, 32, two_color) for b in range(16)]


def case_tiles(name, rng):
    if name == "boundary":
        tiles = [[raw(rng), uniform(rng)] + [random_block(rng, 0) for _ in range(14)]]
        tiles += [[raw(rng) for _ in range(16)] for _ in range(3)]
        for uniform_blocks in ((3, 9, 15), (0, 6, 12), (13, 14, 15)):
            tiles += [edge_pattern(rng, uniform_blocks) for _ in range(2)]
        tiles += [[uniform(rng) for _ in range(16)] for _ in range(2)]
        return tiles
    if name == "random":
        return [[random_block(rng, rng.choice((0, 0.05, 0.2))) for _ in range(16)] for _ in range(40)]
    if name == "rate_edge":
        patterns = ((3, 9, 15), (0, 6, 12), (13, 14, 15))
        return [edge_pattern(rng, patterns[n // 12]) for n in range(36)]
    if name == "rate_short":
        patterns = ((0, 1, 2), (13, 14, 15), (5, 6, 7), (8, 9, 10), (0, 1, 15), (10, 11, 12))
        return [edge_pattern(rng, patterns[n // 12]) for n in range(72)]
    if name == "rate_short34":
        return [edge_pattern(rng, (0, 1)) for n in range(12)]
    if name == "rate_raw":
        return [[raw(rng) for _ in range(16)] for _ in range(12)]
    if name == "rate_plane":
        return [[plane(rng, 26) for _ in range(16)] for _ in range(12)]
    raise ValueError(name)


def tile_tag(number):
    return (0x5A00 + 37 * number) & 0xFFFF


def write_case(name, directory, seed):
    rng = random.Random(seed)
    tiles = case_tiles(name, rng)
    os.makedirs(directory, exist_ok=True)
    blocks = [block for tile in tiles for block in tile]
    beats = []
    for number, tile in enumerate(tiles):
        stream = 0
        length = 0
        for block in tile:
            stream |= block["bits"] << length
            length += block["length"]
        count = -(-length // BEAT)
        for beat in range(count):
            last = int(beat == count - 1)
            beats.append((number, last, stream >> (BEAT * beat) & ((1 << BEAT) - 1)))

    def lines(path, values, digits):
        with open(os.path.join(directory, path), "w") as handle:
            for value in values:
                handle.write(f"{value:0{digits}x}\n")

    lines("meta.hex", [len(tiles), len(beats)], 8)
    lines("info.hex", [b["mode"] << 16 | b["words"] << 12 | b["length"] for b in blocks], 8)
    lines("plane.hex", [b["plane"] for b in blocks], 28)
    words = []
    for b in blocks:
        words += [b["bits"] >> (WORD * j) & ((1 << WORD) - 1) if j < b["words"] else 0 for j in range(5)]
    lines("words.hex", words, 64)
    lines("rows.hex", [row for b in blocks for row in b["rows"]], 128)
    lines("beats.hex", [number << 513 | last << 512 | data for number, last, data in beats], 130)
    lines("tags.hex", [tile_tag(n) for n in range(len(tiles))], 4)
    print(f"{name}: {len(tiles)} tiles, {len(beats)} beats")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    write_case(args.case, args.directory, args.seed)


if __name__ == "__main__":
    main()
