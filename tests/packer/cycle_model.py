#!/usr/bin/env python3
"""Cycle model of the packer, its spines and the staging arbitration around it.

Every event happens at a rising edge, counted from 0. A value "after edge t" is
what a register holds from edge t to edge t + 1, so a decision made at edge t
sees only values after edge t - 1.
"""

import argparse
import math
from dataclasses import dataclass

RAW = 3
UNIFORM_LENGTH = 34
RAW_LENGTH = 2050
BEAT = 512
WORD = 256


@dataclass
class Latency:
    window: int = 4096
    # elbow register between the request logic and the spine register
    request_register: int = 0
    # elbow register between the spine data lane and the rotate stage
    lane_register: int = 0
    # 1 when the output register loads only from the window register
    output_stage: int = 0
    header_delay: int = 20
    writers: int = 3
    # blocks held for requests, each asking for one word a cycle
    contexts: int = 6
    # 1 when a request may use the space of the beat sent at the same edge
    early_free: int = 1
    # a block is given to a writer once its start is this close to the oldest unsent bit
    pop_reach: int = 6144
    # 1 when blocks ask in order of the beat their last word must start by,
    # 0 when the oldest block asks first
    ranked: int = 1
    # 1 when the reach is judged on the offset before the last edge's pop
    delayed_reach: int = 1
    # 1 when a block may be taken from the queue into the space of the beat sent at the same edge
    pop_after_send: int = 0
    # 1 when the spine steers any partition of an arm onto either data lane
    steered_lanes: int = 1
    # blocks a partition may hold before it is sent no more
    credits: int = 4
    # 1 when raw re-reads take no staging cycles (a bound for the packer alone)
    free_raw: int = 0

    @property
    def coded_place(self):
        # spine, partition input, partition output, spine lane, rotate, window
        return self.request_register + 5 + self.lane_register

    @property
    def raw_place(self):
        # rd_out, raw row register, rotate, window
        return 4


@dataclass
class Block:
    tile: int
    index: int
    mode: int
    length: int

    @property
    def sequence(self):
        return 16 * self.tile + self.index

    @property
    def partition(self):
        return self.index % 8

    @property
    def words(self):
        return 1 if self.mode == RAW else -(-self.length // WORD)


@dataclass
class TileState:
    number: int
    blocks: list
    written: int = 0
    complete_at: int = None
    pairs_started: int = 0
    read_end: int = None
    last_beat_at: int = None


@dataclass
class Context:
    block: Block
    start: int
    age: int
    popped_at: int
    next_word: int = 0


@dataclass
class RawJob:
    block: Block
    start: int
    popped_at: int
    next_row: int = 0


class Model:
    def __init__(self, latency, tiles, ready=None):
        self.lat = latency
        self.tiles = [TileState(n, blocks) for n, blocks in enumerate(tiles)]
        self.ready = ready or (lambda t: True)
        self.t = 0

        # staging
        self.flush_tile = 0
        self.group_pair = [None, None]
        self.read_tile = 0
        self.outstanding = [0] * 8
        self.releases = []

        # partitions and header collection
        self.partition_blocks = [[] for _ in range(8)]
        self.header_visible = {}
        self.take_input = {}
        self.collect_next = [0, 1]
        self.collect_sel_at = [-10, -10]
        self.queue = {}

        # packer
        self.pop_next = 0
        self.offset = 0
        self.reach_offset = 0
        self.oldest = 0
        self.contexts = []
        self.age = 0
        self.raw_jobs = []
        self.raw_request = None
        self.unissued = {}
        self.beat_ready = {}
        self.landing = {}
        self.tile_ends = {}
        self.out_tile = 0
        self.held = False
        self.beats_sent = []

    # helpers

    def beats_of(self, start, end):
        return range(start // BEAT, (end - 1) // BEAT + 1)

    def add_piece(self, start, end):
        for beat in self.beats_of(start, end):
            self.unissued[beat] = self.unissued.get(beat, 0) + 1

    def issue_piece(self, start, end, place, writers):
        for beat in self.beats_of(start, end):
            self.unissued[beat] -= 1
            self.beat_ready[beat] = max(self.beat_ready.get(beat, 0), place)
        self.landing[place] = self.landing.get(place, 0) + writers
        assert self.landing[place] <= self.lat.writers, f"writers overbooked at edge {place}"
        assert end - self.oldest <= self.lat.window

    # staging: flush writes, block pair reads and raw re-reads

    def staging(self, t):
        raw_granted = False
        used = [False, False]

        for group in range(2):
            pair = self.group_pair[group]
            if pair is not None and t - pair[1] < 4:
                used[group] = True

        request = self.raw_request
        if request is not None:
            group = request[0].block.tile % 2
            if self.lat.free_raw:
                raw_granted = True
            elif not used[group]:
                used[group] = True
                raw_granted = True

        if self.read_tile < len(self.tiles):
            tile = self.tiles[self.read_tile]
            group = tile.number % 2
            busy = any(p is not None and t - p[1] < 4 for p in self.group_pair)
            if tile.complete_at is not None and tile.complete_at < t and not busy and not used[group]:
                pair = tile.pairs_started
                even, odd = tile.blocks[2 * pair], tile.blocks[2 * pair + 1]
                credits = [self.outstanding[b.partition] - sum(1 for r, p in self.releases if p == b.partition and r <= t - 1)
                           for b in (even, odd)]
                if all(c < self.lat.credits for c in credits):
                    for b in (even, odd):
                        self.outstanding[b.partition] += 1
                        self.partition_blocks[b.partition].append((b, t + 3 + 4 + self.lat.header_delay))
                    self.group_pair[group] = (tile.number, t)
                    used[group] = True
                    tile.pairs_started += 1
                    if tile.pairs_started == 8:
                        tile.read_end = t + 3
                        self.read_tile += 1

        # drop credits the staging has counted
        for r, p in list(self.releases):
            if r <= t - 1:
                self.outstanding[p] -= 1
                self.releases.remove((r, p))

        if self.flush_tile < len(self.tiles):
            tile = self.tiles[self.flush_tile]
            group = tile.number % 2
            resident = tile.number < 4 or self.tiles[tile.number - 4].last_beat_at is not None and self.tiles[tile.number - 4].last_beat_at < t
            previous = tile.number < 2 or (self.tiles[tile.number - 2].read_end is not None and self.tiles[tile.number - 2].read_end < t)
            if resident and (tile.written > 0 or previous) and not used[group]:
                tile.written += 1
                if tile.written == 32:
                    tile.complete_at = t
                    self.flush_tile += 1
        return raw_granted

    # partitions and header collection

    def visible(self, block):
        if block.sequence in self.header_visible:
            return self.header_visible[block.sequence]
        for b, ready in self.partition_blocks[block.partition]:
            if b.sequence == block.sequence:
                previous = block.sequence - 8
                moved = self.take_input.get(previous, -1) + 1 if previous >= 0 else 0
                if previous >= 0 and previous not in self.take_input:
                    return None
                self.header_visible[block.sequence] = max(ready, moved)
                return self.header_visible[block.sequence]
        return None

    def collect(self, t):
        # one header a cycle, the older of the two arms first
        total = 16 * len(self.tiles)
        offers = []
        for arm in range(2):
            sequence = self.collect_next[arm]
            if sequence >= total:
                continue
            if self.collect_sel_at[arm] > t - 3:
                continue
            if sequence - self.pop_next >= 16:
                continue
            block = self.tiles[sequence // 16].blocks[sequence % 16]
            seen = self.visible(block)
            if seen is None or seen > t - 2:
                continue
            offers.append((sequence, arm))
        if offers:
            sequence, arm = min(offers)
            self.queue[sequence] = t
            self.take_input[sequence] = t + 2
            self.collect_next[arm] += 2
            self.collect_sel_at[arm] = t

    # packer

    def pop(self, t):
        reach_from = self.reach_offset if self.lat.delayed_reach else self.offset
        self.reach_offset = self.offset
        if self.pop_next >= 16 * len(self.tiles):
            return
        sequence = self.pop_next
        if self.queue.get(sequence, t) > t - 1:
            return
        block = self.tiles[sequence // 16].blocks[sequence % 16]
        if len(self.contexts) >= self.lat.contexts:
            return
        if any(c.block.partition == block.partition for c in self.contexts):
            return
        if block.mode == RAW and len(self.raw_jobs) >= 2:
            return
        oldest = self.oldest_before if not self.lat.pop_after_send else self.oldest
        if reach_from - oldest >= self.lat.pop_reach:
            return
        start = self.offset
        self.age += 1
        self.contexts.append(Context(block, start, self.age, t))
        if block.mode == RAW:
            self.raw_jobs.append(RawJob(block, start, t))
            self.add_piece(start, start + 2)
            for row in range(4):
                self.add_piece(start + 2 + BEAT * row, start + 2 + BEAT * (row + 1))
        else:
            for word in range(block.words):
                self.add_piece(start + WORD * word, start + min(WORD * (word + 1), block.length))
        self.offset = start + block.length
        if block.index == 15:
            self.offset = -(-self.offset // BEAT) * BEAT
            self.tile_ends[block.tile] = self.offset
        self.pop_next += 1

    def urgency(self, context):
        # beat by which the last word must start, less the words left
        if not self.lat.ranked:
            return 0
        left = context.block.words - context.next_word
        start = context.start + WORD * context.next_word - (self.oldest // BEAT) * BEAT
        return (start // WORD + left - 1) // 2 - (left - 1)

    def issue(self, t, raw_pending):
        if self.lat.coded_place - self.lat.raw_place != 1:
            raw_pending = bool(self.raw_jobs)
        budget = self.lat.writers - (2 if raw_pending else 0)
        lanes = set()
        partitions = set()
        done = []
        for context in sorted(self.contexts, key=lambda c: (self.urgency(c), c.age)):
            block = context.block
            lane = (block.partition % 2, (block.partition // 2) % 2)
            if self.lat.steered_lanes:
                lane = (block.partition % 2, sum(1 for l in lanes if l[0] == block.partition % 2))
            # two contexts never hold one partition, as the RTL asserts
            assert block.partition not in partitions
            partitions.add(block.partition)
            if context.popped_at == t:
                continue
            word = context.next_word
            length = 2 if block.mode == RAW else block.length
            end = context.start + min(WORD * (word + 1), length)
            if end - self.oldest > self.lat.window or budget == 0 or lane in lanes:
                continue
            lanes.add(lane)
            budget -= 1
            self.issue_piece(context.start + WORD * word, end, t + self.lat.coded_place, 1)
            context.next_word += 1
            if context.next_word == block.words:
                done.append(context)
                # the credit goes back to staging one edge after the request
                self.releases.append((t + self.lat.request_register + 1, block.partition))
        for context in done:
            self.contexts.remove(context)

    def raw_step(self, t, granted):
        if granted:
            job, row = self.raw_request
            start = job.start + 2 + BEAT * row
            self.issue_piece(start, start + BEAT, t + self.lat.raw_place, 2)
            job.next_row += 1
            if job.next_row == 4:
                self.raw_jobs.remove(job)
            self.raw_request = None
        if self.raw_request is None and self.raw_jobs:
            job = self.raw_jobs[0]
            end = job.start + 2 + BEAT * (job.next_row + 1)
            if end - self.oldest <= self.lat.window and job.popped_at < t:
                self.raw_request = (job, job.next_row)

    def output(self, t):
        # the output register holds a beat until a cycle with stream_ready
        # sampled high at the edge before
        if self.held and self.ready(t - 1):
            self.held = False
        if self.held:
            return
        beat = self.oldest // BEAT
        covered = self.offset >= (beat + 1) * BEAT
        if not covered or self.unissued.get(beat, 0) != 0:
            return
        if self.beat_ready.get(beat, 0) > t - self.lat.output_stage:
            return
        self.held = True
        self.oldest += BEAT
        self.beats_sent.append(t)
        tile = self.tiles[self.out_tile]
        if self.tile_ends.get(self.out_tile) == self.oldest:
            tile.last_beat_at = t
            self.out_tile += 1

    def step(self):
        t = self.t
        raw_held = self.raw_request is not None
        granted = self.staging(t)
        self.collect(t)
        self.oldest_before = self.oldest
        if self.lat.early_free:
            self.output(t)
        self.pop(t)
        self.raw_step(t, granted)
        # the raw grant at this edge is not used, so writers are kept for a
        # row whenever one is held or about to be asked for
        self.issue(t, raw_held or self.raw_request is not None)
        if not self.lat.early_free:
            self.output(t)
        self.t += 1

    def run(self, limit=100000):
        while self.out_tile < len(self.tiles) and self.t < limit:
            self.step()
        return [tile.last_beat_at for tile in self.tiles]


def tile_period(ends, skip=4):
    steady = ends[skip:]
    return (steady[-1] - steady[0]) / (len(steady) - 1)


def make_tiles(count, layout):
    return [[Block(n, i, *layout(n, i)) for i in range(16)] for n in range(count)]


def edge_tile(uniform, two_color):
    length = 194 + 16 * 32 + 32 * two_color
    return lambda n, i: (0, UNIFORM_LENGTH) if i in uniform else (2, length)


WORKLOADS = {
    "plane 642": lambda n, i: (1, 642),
    "plane 962 (31 beats)": lambda n, i: (1, 962),
    "uniform": lambda n, i: (0, UNIFORM_LENGTH),
    "edge 1218, uniform 3,9,15": edge_tile((3, 9, 15), 16),
    "edge 1218, uniform 0,6,12": edge_tile((0, 6, 12), 16),
    "edge 1218, uniform 13,14,15": edge_tile((13, 14, 15), 16),
    "edge 1218, uniform 0,1,2": edge_tile((0, 1, 2), 16),
    "edge 1218, uniform 5,6,7": edge_tile((5, 6, 7), 16),
    "edge 1218, uniform 10,11,12": edge_tile((10, 11, 12), 16),
    "edge 1218, uniform 0,1 (34 beats)": edge_tile((0, 1), 16),
    "edge 1090, uniform odd": edge_tile(range(1, 16, 2), 12),
    "all raw": lambda n, i: (RAW, RAW_LENGTH),
    "raw 1 of 16": lambda n, i: (RAW, RAW_LENGTH) if i == 5 else (1, 642),
    "raw 4 of 16": lambda n, i: (RAW, RAW_LENGTH) if i % 4 == 1 else (1, 642),
}

BRIEF = dict(request_register=1, output_stage=1, early_free=0, pop_reach=4096, contexts=3, steered_lanes=0, ranked=0,
             delayed_reach=0)
FOUR = dict(contexts=4, pop_reach=5120, ranked=0, delayed_reach=0)

VARIANTS = {
    "as first planned": Latency(**BRIEF),
    "request into spine": Latency(**dict(BRIEF, request_register=0)),
    "+ output from window input": Latency(**dict(BRIEF, request_register=0, output_stage=0)),
    "+ send frees space at once": Latency(**dict(BRIEF, request_register=0, output_stage=0, early_free=1, pop_after_send=1)),
    "+ blocks taken within 5,120 bits": Latency(**dict(BRIEF, request_register=0, output_stage=0, early_free=1, pop_reach=5120)),
    "+ four blocks held": Latency(**dict(BRIEF, request_register=0, output_stage=0, early_free=1, pop_reach=5120, contexts=4)),
    "+ steered lanes": Latency(**FOUR),
    "+ six blocks, taken within 6,144 bits": Latency(ranked=0, delayed_reach=0),
    "+ ranked requests": Latency(delayed_reach=0),
    "+ reach judged before the last pop (chosen)": Latency(),
    "chosen, lane register at elbow": Latency(lane_register=1),
    "chosen, 2,048-bit window": Latency(window=2048, pop_reach=2048 + 1024),
    "chosen, staging takes no re-read cycles": Latency(free_raw=1),
}


def bound(layout):
    blocks = [layout(0, i) for i in range(16)]
    bits = 0
    for i, (mode, length) in enumerate(blocks):
        bits += length
    beats = math.ceil(bits / BEAT)
    raw = sum(1 for mode, _ in blocks if mode == RAW)
    return max(32 + 2 * raw, beats), beats


def random_tiles(count, seed):
    import random
    rng = random.Random(seed)
    tiles = []
    for n in range(count):
        blocks = []
        for i in range(16):
            kind = rng.random()
            if kind < 0.1:
                blocks.append(Block(n, i, RAW, RAW_LENGTH))
            elif kind < 0.3:
                blocks.append(Block(n, i, 0, UNIFORM_LENGTH))
            elif kind < 0.7:
                blocks.append(Block(n, i, 1, 130 + 16 * rng.randrange(0, 33)))
            else:
                blocks.append(Block(n, i, 2, 194 + 16 * rng.randrange(0, 33) + 32 * rng.randrange(1, 17)))
        tiles.append(blocks)
    return tiles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tiles", type=int, default=24)
    args = parser.parse_args()

    print("cycles a tile in steady state, stream_ready high")
    print(f"{'workload':30s} {'beats':>5s} {'goal':>5s}  " + " ".join(f"{i:>6d}" for i in range(len(VARIANTS))))
    for name, layout in WORKLOADS.items():
        goal, beats = bound(layout)
        row = []
        for latency in VARIANTS.values():
            model = Model(latency, make_tiles(args.tiles, layout))
            row.append(tile_period(model.run()))
        print(f"{name:30s} {beats:5d} {goal:5d}  " + " ".join(f"{r:6.2f}" for r in row))
    print()
    for index, name in enumerate(VARIANTS):
        print(f"{index:2d}  {name}")

    # random blocks under random back-pressure, for the model's own checks
    import random
    rng = random.Random(1)
    for seed in range(4):
        model = Model(Latency(), random_tiles(40, seed), ready=lambda t: rng.random() < 0.7)
        ends = model.run()
        assert None not in ends
    print("\nrandom tiles under back-pressure: placement and window checks held")


if __name__ == "__main__":
    main()
