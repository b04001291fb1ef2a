#!/usr/bin/env python3
"""Writes every bench run's stimulus and expected results under tests/cases/."""

import itertools
import random
import sys
from fractions import Fraction
from pathlib import Path

from cps_model import (
    CpsBlock,
    Quad,
    Record,
    coarse_pixel_origin,
    coarse_pixel_size,
    sample_count,
    sample_search,
    table_parts_used,
    table_row_address,
)
from fp32 import CANONICAL_NAN, from_fraction, frcp

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Stream words
QUAD_WORD_BITS = 820
APB_WORD_BITS = 84
EXPECT_WORD_BITS = 896
QUAD_KIND_LSB = 816
APB_KIND_LSB = 80

QUAD_END = 0
QUAD_QUAD = 1
QUAD_RECORD = 2
QUAD_QUAD_AND_RECORD = 3
QUAD_IDLE = 4
QUAD_RESET = 5
QUAD_SIGNAL = 6
QUAD_WAIT = 7
QUAD_DRAIN = 8

APB_END = 0
APB_WRITE = 1
APB_READ = 2
APB_IDLE = 3
APB_RESET = 4
APB_POLL = 5
APB_SIGNAL = 6
APB_WAIT = 7

# Registers
CTRL = 0x000
STATUS = 0x004
TABLE_ROW = 0x008
TABLE_CMD = 0x00C
TABLE_DATA = 0x010
COMMAND_COMMIT = 1
COMMAND_READ = 2
BANK_ACTIVE = 1
COMPUTE_READY = 2
TABLE_ROW_MASK = 0x33F
ALL_BITS = 0xFFFFFFFF

LEGAL_COMBINATIONS = [
    (rate, msaa)
    for rate in range(7)
    for msaa in range(4)
    if not sample_count(rate, msaa)[1]
]

# Standard sample offsets from the pixel's top left in 1/16 pixel
STANDARD_OFFSETS = {
    1: [(8, 8)],
    2: [(12, 12), (4, 4)],
    4: [(6, 2), (14, 6), (2, 10), (10, 14)],
    8: [(9, 5), (7, 11), (13, 9), (5, 3), (3, 13), (1, 7), (11, 15), (15, 1)],
}

# Tiles served in turn, so this many quads in a row reach every tile
TILES = 8

# Estimated timing, in clk cycles
LATENCY = 37
CLK_PER_PCLK = 6
APB_ACCESS = 2 * CLK_PER_PCLK
APB_CROSSING = 8 * CLK_PER_PCLK
APB_RECOVERY = 16 * CLK_PER_PCLK
COMPUTE_RECOVERY = 40
SIGNAL_CROSSING = 3 * CLK_PER_PCLK


def fp32(value):
    value = Fraction(value)
    return from_fraction(value.numerator, value.denominator)


# Table rows

def rank_by_distance(positions, width, height):
    center_x = 8 * width
    center_y = 8 * height
    order = sorted(
        range(len(positions)),
        key=lambda k: ((positions[k][0] - center_x) ** 2 + (positions[k][1] - center_y) ** 2, k),
    )
    ranks = [0] * len(positions)
    for rank, k in enumerate(order):
        ranks[k] = rank
    return ranks


def make_table_row(rng, rate, msaa, style):
    """A 1,024-bit row. Entries beyond the sample count and the unused bits hold noise."""
    width, height = coarse_pixel_size(rate)
    samples, _ = sample_count(rate, msaa)
    per_pixel = 1 << msaa

    offsets = []
    for k in range(samples):
        if style == "standard":
            offsets.append(STANDARD_OFFSETS[per_pixel][k % per_pixel])
        elif style == "corners":
            offsets.append(((k & 1) * 15, (k >> 1 & 1) * 15))
        else:
            offsets.append((rng.randrange(16), rng.randrange(16)))
    positions = [
        (16 * ((k // per_pixel) % width) + x, 16 * ((k // per_pixel) // width) + y)
        for k, (x, y) in enumerate(offsets)
    ]

    if style == "equal":
        ranks = [5] * samples
    elif style == "paired":
        ranks = [(samples - 1 - k) // 2 for k in range(samples)]
    elif style == "scrambled":
        ranks = [rng.randrange(64) for _ in range(samples)]
    elif style == "alternating":
        ranks = [42 + k % 2 for k in range(samples)]
    else:
        ranks = rank_by_distance(positions, width, height)

    row = rng.getrandbits(1024)
    for k, ((x, y), rank) in enumerate(zip(offsets, ranks)):
        entry = x | y << 4 | rank << 8
        row &= ~(0x3FFF << (14 * k))
        row |= entry << (14 * k)
    return row


# Records

def triangle_record(rng, center_x=None, center_y=None, size=None):
    """A record from a small perspective triangle, and the triangle's vertices in pixels."""
    if center_x is None:
        center_x = rng.randrange(64, 4000)
        center_y = rng.randrange(64, 4000)
    if size is None:
        size = rng.choice([6, 16, 40, 120])

    while True:
        vertices = [
            (16 * center_x + rng.randrange(-16 * size, 16 * size), 16 * center_y + rng.randrange(-16 * size, 16 * size))
            for _ in range(3)
        ]
        (x0, y0), (x1, y1), (x2, y2) = vertices
        area = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
        if area != 0:
            break

    # Edges, positive inside
    edges = []
    for i in range(3):
        xa, ya = vertices[i]
        xb, yb = vertices[(i + 1) % 3]
        edge = (ya - yb, xb - xa, xa * yb - xb * ya)
        if area < 0:
            edge = tuple(-term for term in edge)
        edges.append(edge)

    # Planes through 1/w, b1/w and b2/w at the vertices
    reciprocal_w = [Fraction(16, rng.randrange(8, 1024)) for _ in range(3)]
    values = [
        reciprocal_w,
        [0, reciprocal_w[1], 0],
        [0, 0, reciprocal_w[2]],
    ]
    points = [(Fraction(x, 16), Fraction(y, 16)) for x, y in vertices]
    (px0, py0), (px1, py1), (px2, py2) = points
    determinant = (px1 - px0) * (py2 - py0) - (px2 - px0) * (py1 - py0)
    planes = []
    for v0, v1, v2 in values:
        a = ((v1 - v0) * (py2 - py0) - (v2 - v0) * (py1 - py0)) / determinant
        b = ((px1 - px0) * (v2 - v0) - (px2 - px0) * (v1 - v0)) / determinant
        c = v0 - a * px0 - b * py0
        planes.append((fp32(a), fp32(b), fp32(c)))

    record = Record(edges=tuple(edges), planes=tuple(planes), reserved=rng.getrandbits(8))
    return record.bits(), tuple((x // 16, y // 16) for x, y in vertices)


def random_fp32(rng):
    kind = rng.randrange(20)
    sign = rng.getrandbits(1) << 31
    if kind == 0:
        return sign
    if kind == 1:
        return sign | rng.randrange(1, 1 << 23)
    if kind == 2:
        return sign | 0x7F800000
    if kind == 3:
        return sign | 0x7F800000 | rng.randrange(1, 1 << 23)
    if kind < 8:
        return sign | rng.randrange(1, 255) << 23 | rng.getrandbits(23)
    return sign | rng.randrange(100, 155) << 23 | rng.getrandbits(23)


def wild_record(rng):
    """A record with edges and planes across their whole ranges."""
    edges = []
    for _ in range(3):
        edges.append(
            (
                rng.randrange(-(1 << 15), 1 << 15),
                rng.randrange(-(1 << 15), 1 << 15),
                rng.randrange(-(1 << 39), 1 << 39),
            )
        )
    planes = tuple(tuple(random_fp32(rng) for _ in range(3)) for _ in range(3))
    record = Record(edges=tuple(edges), planes=planes, reserved=rng.getrandbits(8))
    point = (rng.randrange(4096), rng.randrange(4096))
    return record.bits(), (point,) * 3


def constant_record(planes, edges=((0, 0, 1),) * 3):
    return Record(edges=tuple(edges), planes=tuple(tuple(plane) for plane in planes)).bits()


def halfway_coefficient(rng, low_bit, even):
    """A coefficient in [1, 2) with its lowest set bit at low_bit, and a pixel p such that the coefficient times
    p + 1/2 lies exactly halfway between two FP32 values, of which the lower one is even or odd as asked."""
    while True:
        significand = ((1 << 23 | rng.getrandbits(23)) >> low_bit | 1) << low_bit
        for pixel in rng.sample(range(1, 4000), 3999):
            product = (significand >> low_bit) * (2 * pixel + 1)
            if product.bit_length() == 25 and (product >> 1 & 1) == int(not even):
                return fp32(Fraction(significand, 1 << 23)), pixel


# Quads

COVERAGE_STYLES = ["full", "dense", "sparse", "single", "empty", "part"]
COVERAGE_WEIGHTS = [3, 3, 3, 1, 1, 2]


def coarse_pixel_coverage(rng, samples, style):
    if style == "full":
        return (1 << samples) - 1
    if style == "dense":
        return sum(1 << k for k in range(samples) if rng.random() < 0.85)
    if style == "sparse":
        return sum(1 << k for k in range(samples) if rng.random() < 0.15)
    if style == "single":
        return 1 << rng.randrange(samples)
    if style == "empty":
        return 0
    first = rng.randrange(samples)
    last = rng.randrange(first, samples)
    return ((1 << (last + 1)) - 1) ^ ((1 << first) - 1)


def random_coverage(rng, rate, msaa, noise=False):
    samples, _ = sample_count(rate, msaa)
    cover = 0
    for c in range(4):
        style = rng.choices(COVERAGE_STYLES, COVERAGE_WEIGHTS)[0]
        bits = coarse_pixel_coverage(rng, samples, style)
        if noise and samples < 64:
            bits |= rng.getrandbits(64) & ~((1 << samples) - 1) & ((1 << 64) - 1)
        cover |= bits << (64 * c)
    return cover


def quad_near(rng, triangle, prim, rate, msaa, cover):
    """A quad centered near a random point of the triangle."""
    width, height = coarse_pixel_size(rate)
    u = rng.random()
    v = rng.random()
    if u + v > 1:
        u, v = 1 - u, 1 - v
    (x0, y0), (x1, y1), (x2, y2) = triangle
    point_x = x0 + u * (x1 - x0) + v * (x2 - x0)
    point_y = y0 + u * (y1 - y0) + v * (y2 - y0)
    x = min(max(int(point_x) + rng.randrange(-3, 4) - width, 0), 4095)
    y = min(max(int(point_y) + rng.randrange(-3, 4) - height, 0), 4095)
    return Quad(x=x, y=y, rate=rate, msaa=msaa, prim=prim, cover=cover)


# Run

class Run:
    """One bench run: its two streams, the model state they imply, and the expected results."""

    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.block = CpsBlock()
        self.quad_words = []
        self.apb_words = []
        self.expected = []
        self.switch_bank = None
        self.triangles = {}
        self.table_row_register = 0
        self.table_data = [0] * 8

        # Table commands need the compute domain out of its initial reset
        self.apb_poll(STATUS, COMPUTE_READY, COMPUTE_READY)

    # Quad stream

    def quad_word(self, kind, payload):
        self.quad_words.append(kind << QUAD_KIND_LSB | payload)

    def expect(self, quad_bits):
        old = self.block.evaluate(quad_bits)
        new = old if self.switch_bank is None else self.block.evaluate(quad_bits, self.switch_bank)
        self.expected.append(new << 448 | old)

    def quad(self, quad):
        bits = quad.bits()
        self.quad_word(QUAD_QUAD, bits)
        self.expect(bits)

    def record(self, index, record_bits, triangle=None):
        self.quad_word(QUAD_RECORD, record_bits << 8 | index)
        self.block.write_record(index, record_bits)
        if triangle is not None:
            self.triangles[index] = triangle

    def quad_and_record(self, quad, index, record_bits, triangle=None):
        bits = quad.bits()
        self.quad_word(QUAD_QUAD_AND_RECORD, record_bits << 301 | index << 293 | bits)

        # Write first
        self.block.write_record(index, record_bits)
        if triangle is not None:
            self.triangles[index] = triangle
        self.expect(bits)

    def idle(self, cycles):
        self.quad_word(QUAD_IDLE, cycles)

    def reset(self, cycles):
        self.quad_word(QUAD_RESET, cycles)

    def signal(self, identifier):
        self.quad_word(QUAD_SIGNAL, identifier)

    def wait(self, identifier):
        self.quad_word(QUAD_WAIT, identifier)

    def drain(self):
        self.quad_word(QUAD_DRAIN, 0)

    def begin_bank_switch(self, bank):
        self.switch_bank = bank

    def end_bank_switch(self):
        self.block.bank = self.switch_bank
        self.switch_bank = None

    # APB stream

    def apb_write(self, address, data, error=False):
        self.apb_words.append(APB_WRITE << APB_KIND_LSB | int(error) << 44 | data << 12 | address)

    def apb_read(self, address, data, mask=ALL_BITS, error=False):
        self.apb_words.append(APB_READ << APB_KIND_LSB | int(error) << 76 | mask << 44 | data << 12 | address)

    def apb_poll(self, address, data, mask):
        self.apb_words.append(APB_POLL << APB_KIND_LSB | mask << 44 | data << 12 | address)

    def apb_idle(self, cycles):
        self.apb_words.append(APB_IDLE << APB_KIND_LSB | cycles)

    def apb_reset(self, cycles):
        self.apb_words.append(APB_RESET << APB_KIND_LSB | cycles)

    def apb_signal(self, identifier):
        self.apb_words.append(APB_SIGNAL << APB_KIND_LSB | identifier)

    def apb_wait(self, identifier):
        self.apb_words.append(APB_WAIT << APB_KIND_LSB | identifier)

    def select_part(self, row, part, address=TABLE_ROW):
        self.table_row_register = part << 8 | row
        self.apb_write(address, self.table_row_register)

    def stage(self, data):
        for i in range(8):
            word = (data >> (32 * i)) & ALL_BITS
            self.apb_write(TABLE_DATA + 4 * i, word)
            self.table_data[i] = word

    def commit_part(self, row, part, data):
        self.select_part(row, part)
        self.stage(data)
        self.apb_write(TABLE_CMD, COMMAND_COMMIT)
        self.block.commit_table_part(row, part, data)

    def read_back_part(self, row, part):
        data = self.block.read_table_part(row, part)
        self.select_part(row, part)
        self.apb_write(TABLE_CMD, COMMAND_READ)
        for i in range(8):
            self.table_data[i] = (data >> (32 * i)) & ALL_BITS
            self.apb_read(TABLE_DATA + 4 * i, self.table_data[i])

    def write_rows(self, bank, combinations, style):
        """Writes each combination's row in the bank, only the parts its samples use."""
        for rate, msaa in combinations:
            row = table_row_address(bank, rate, msaa)
            contents = make_table_row(self.rng, rate, msaa, style)
            samples, _ = sample_count(rate, msaa)
            for part in table_parts_used(samples):
                self.commit_part(row, part, (contents >> (256 * part)) & ((1 << 256) - 1))

    def switch_bank_register(self, bank):
        self.apb_write(CTRL, bank)
        self.apb_poll(STATUS, COMPUTE_READY | bank, BANK_ACTIVE | COMPUTE_READY)

    # Traffic

    def new_record(self, index, wild_share=0.0):
        if self.rng.random() < wild_share:
            record_bits, triangle = wild_record(self.rng)
        else:
            record_bits, triangle = triangle_record(self.rng)
        self.record(index, record_bits, triangle)

    def random_quad(self, combinations, prims, noise=False):
        rate, msaa = self.rng.choice(combinations)
        prim = self.rng.choice(prims)
        cover = random_coverage(self.rng, rate, msaa, noise)
        return quad_near(self.rng, self.triangles[prim], prim, rate, msaa, cover)

    def traffic(self, count, combinations, prims, record_every=None, noise=False, paired=False):
        """Back-to-back quads, with a new record about every record_every quads.

        A paired record is offered in the same cycle as the next quad, as a rasterizer under full load does, so it
        costs one quad slot; otherwise it is offered alone and costs two."""
        until_record = record_every and self.rng.randrange(record_every // 2, record_every * 3 // 2)
        pending = None
        for _ in range(count):
            if pending is None:
                self.quad(self.random_quad(combinations, prims, noise))
            else:
                record_bits, triangle = triangle_record(self.rng)
                self.quad_and_record_on(self.rng.choice(prims), pending, record_bits, triangle, combinations)
                pending = None
            if record_every:
                until_record -= 1
                if until_record == 0:
                    if paired:
                        pending = self.rng.choice(prims)
                    else:
                        self.new_record(self.rng.choice(prims))
                    until_record = self.rng.randrange(record_every // 2, record_every * 3 // 2)

    def quad_and_record_on(self, prim, index, record_bits, triangle, combinations):
        """Quad and record at one edge; the quad's position follows its own record after the write."""
        triangles = dict(self.triangles)
        triangles[index] = triangle
        rate, msaa = self.rng.choice(combinations)
        cover = random_coverage(self.rng, rate, msaa, noise=True)
        quad = quad_near(self.rng, triangles[prim], prim, rate, msaa, cover)
        self.quad_and_record(quad, index, record_bits, triangle)

    # Output

    def write(self):
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        header = f"// Generated by model/gen_cases.py (run {self.name}, seed {self.seed}). Do not edit.\n"
        self.write_words(folder / "quads.hex", header, self.quad_words + [QUAD_END << QUAD_KIND_LSB], QUAD_WORD_BITS)
        self.write_words(folder / "apb.hex", header, self.apb_words + [APB_END << APB_KIND_LSB], APB_WORD_BITS)

        # A result never has bits 447:430 set, so all ones cannot be a result
        end = (1 << EXPECT_WORD_BITS) - 1
        self.write_words(folder / "expect.hex", header, self.expected + [end], EXPECT_WORD_BITS)

    @staticmethod
    def write_words(path, header, words, width):
        digits = width // 4
        with open(path, "w", newline="\n") as output:
            output.write(header)
            for word in words:
                output.write(f"{word:0{digits}x}\n")

    # Summary

    def estimate_cycles(self):
        """Rough length of the run in clk cycles, and a check that every WAIT has its SIGNAL."""
        streams = {
            "quad": [(word >> QUAD_KIND_LSB, word & ((1 << QUAD_KIND_LSB) - 1)) for word in self.quad_words],
            "apb": [(word >> APB_KIND_LSB, word & ((1 << APB_KIND_LSB) - 1)) for word in self.apb_words],
        }
        position = {"quad": 0, "apb": 0}
        time = {"quad": 0, "apb": 0}
        signals = {"quad": {}, "apb": {}}
        other = {"quad": "apb", "apb": "quad"}
        last_accept = 0
        holdoff = 0

        while True:
            runnable = []
            for name in ("quad", "apb"):
                if position[name] == len(streams[name]):
                    continue
                kind, payload = streams[name][position[name]]
                waiting = kind == (QUAD_WAIT if name == "quad" else APB_WAIT)
                if waiting and payload not in signals[other[name]]:
                    continue
                runnable.append(name)
            if not runnable:
                break
            name = min(runnable, key=lambda stream: time[stream])
            kind, payload = streams[name][position[name]]
            position[name] += 1

            if name == "quad":
                if kind in (QUAD_QUAD, QUAD_RECORD, QUAD_QUAD_AND_RECORD):
                    time["quad"] += 1 + holdoff
                    holdoff = int(kind != QUAD_QUAD)
                    last_accept = time["quad"]
                elif kind == QUAD_IDLE:
                    time["quad"] += payload & 0xFFFF
                elif kind == QUAD_RESET:
                    time["quad"] += (payload & 0xFFFF) + COMPUTE_RECOVERY
                    holdoff = 0
                elif kind == QUAD_SIGNAL:
                    signals["quad"][payload & 0xFFFF] = time["quad"]
                elif kind == QUAD_WAIT:
                    time["quad"] = max(time["quad"], signals["apb"][payload & 0xFFFF] + SIGNAL_CROSSING)
                elif kind == QUAD_DRAIN:
                    time["quad"] = max(time["quad"], last_accept + LATENCY)
            else:
                address = payload & 0xFFF
                data = (payload >> 12) & ALL_BITS
                if kind == APB_WRITE:
                    crossing = (address == CTRL) or (address == TABLE_CMD and data in (1, 2) and not payload >> 44 & 1)
                    time["apb"] += APB_ACCESS + (APB_CROSSING if crossing else 0)
                elif kind == APB_READ:
                    time["apb"] += APB_ACCESS
                elif kind == APB_POLL:
                    time["apb"] += 2 * APB_ACCESS
                elif kind == APB_IDLE:
                    time["apb"] += (payload & 0xFFFF) * CLK_PER_PCLK
                elif kind == APB_RESET:
                    time["apb"] += (payload & 0xFFFF) * CLK_PER_PCLK + APB_RECOVERY
                elif kind == APB_SIGNAL:
                    signals["apb"][payload & 0xFFFF] = time["apb"]
                elif kind == APB_WAIT:
                    time["apb"] = max(time["apb"], signals["quad"][payload & 0xFFFF] + SIGNAL_CROSSING)

        for name in ("quad", "apb"):
            if position[name] != len(streams[name]):
                raise RuntimeError(f"run {self.name}: the {name} stream waits for a signal that never comes")
        return max(time["quad"], last_accept + LATENCY, time["apb"])

    def summary(self):
        records = sum(1 for word in self.quad_words if word >> QUAD_KIND_LSB in (QUAD_RECORD, QUAD_QUAD_AND_RECORD))
        return f"{self.name:11s} quads {len(self.expected):5d}  records {records:4d}  about {self.estimate_cycles():6d} clk cycles"


# Runs

def run_workload():
    run = Run("workload", 1)

    run.write_rows(0, LEGAL_COMBINATIONS, "standard")
    run.apb_signal(1)

    prims = list(range(48))
    for index in prims:
        run.new_record(index)
    run.wait(1)
    run.signal(2)
    run.traffic(1500, LEGAL_COMBINATIONS, prims, record_every=20, paired=True)

    # Table reads and commits under the sustained traffic, each of which costs one quad slot
    run.apb_wait(2)
    for rate, msaa in [(0, 0), (3, 2), (5, 3), (6, 1)]:
        samples, _ = sample_count(rate, msaa)
        part = max(table_parts_used(samples))
        run.read_back_part(table_row_address(0, rate, msaa), part)
        run.commit_part(table_row_address(1, rate, msaa), part, run.rng.getrandbits(256))
    return run


def run_collide():
    run = Run("collide", 2)
    combinations = [(0, 0), (3, 2), (4, 2), (6, 2), (5, 1)]

    run.write_rows(0, combinations, "standard")
    run.apb_signal(1)

    prims = list(range(8))
    for index in prims:
        run.new_record(index)
    run.wait(1)
    run.traffic(10, combinations, prims)

    rng = run.rng

    def quad_on(index):
        return run.random_quad(combinations, [index])

    def fresh(index):
        return triangle_record(rng, *run.triangles[index][0], size=rng.choice([4, 10, 30]))

    for _ in range(12):
        i, j = rng.sample(prims, 2)

        # Quad and record on one index at the same edge
        record_bits, triangle = fresh(i)
        run.quad_and_record(quad_on(i), i, record_bits, triangle)
        run.quad(quad_on(i))

        # Quad right after a record
        record_bits, triangle = fresh(j)
        run.record(j, record_bits, triangle)
        run.quad(quad_on(j))
        run.traffic(2, combinations, prims)

        # Quad right before a record to its index
        run.quad(quad_on(i))
        run.record(i, *fresh(i))
        run.quad(quad_on(i))

        # Back-to-back records to one index
        run.record(j, *fresh(j))
        run.record(j, *fresh(j))
        run.quad(quad_on(j))
        run.quad(quad_on(j))

        # Record, then quad and record on the same index
        run.record(i, *fresh(i))
        record_bits, triangle = fresh(i)
        run.quad_and_record(quad_on(i), i, record_bits, triangle)

        # Quad and record on different indices
        record_bits, triangle = fresh(j)
        run.quad_and_record(quad_on(i), j, record_bits, triangle)
        run.quad(quad_on(j))

        # Two quads and records in a row on one index
        record_bits, triangle = fresh(j)
        run.quad_and_record(quad_on(j), j, record_bits, triangle)
        record_bits, triangle = fresh(j)
        run.quad_and_record(quad_on(j), j, record_bits, triangle)

        # Records to two indices, then their quads
        run.record(i, *fresh(i))
        run.record(j, *fresh(j))
        run.quad(quad_on(i))
        run.quad(quad_on(j))

        # A record with an idle cycle before its quad
        run.record(i, *fresh(i))
        run.idle(1)
        run.quad(quad_on(i))

        run.traffic(rng.randrange(1, 6), combinations, prims)
        if rng.random() < 0.3:
            run.drain()
    return run


def run_sparse():
    run = Run("sparse", 3)
    combinations = [(0, 0), (1, 2), (3, 3), (4, 3), (6, 1), (2, 0)]

    run.write_rows(0, combinations, "standard")
    run.apb_signal(1)

    prims = list(range(8))
    for index in prims:
        run.new_record(index)
    run.wait(1)

    for burst in [1, 2, 3, 1, 5, 9, 2, 1, 4, 3, 1, 8, 2, 1, 3]:
        run.idle(run.rng.randrange(60, 101))
        run.traffic(burst, combinations, prims)
        if burst > 3:
            run.new_record(run.rng.choice(prims))
            run.traffic(1, combinations, prims)
    run.idle(80)
    run.traffic(1, combinations, prims)
    return run


def run_tables():
    run = Run("tables", 4)
    combinations = [(0, 0), (3, 2), (4, 2), (5, 3)]

    # Both banks before traffic
    run.write_rows(0, combinations, "standard")
    run.write_rows(1, combinations, "random")
    run.apb_signal(1)

    prims = list(range(16))
    for index in prims:
        run.new_record(index)
    run.wait(1)
    run.traffic(20, combinations, prims)
    run.signal(2)

    # Bank 1 rewritten and read back under traffic on bank 0
    run.apb_wait(2)
    run.write_rows(1, combinations, "scrambled")
    run.read_back_part(table_row_address(1, 4, 2), 1)
    run.read_back_part(table_row_address(1, 5, 3), 3)
    run.read_back_part(table_row_address(1, 0, 0), 0)
    run.apb_signal(3)

    for _ in range(80):
        run.traffic(6, combinations, prims)
        if run.rng.random() < 0.3:
            run.new_record(run.rng.choice(prims))
        run.idle(18)
    run.wait(3)

    # Bank switch in mid-traffic
    run.signal(4)
    run.apb_wait(4)
    run.switch_bank_register(1)
    run.apb_signal(5)

    run.begin_bank_switch(1)
    run.traffic(300, combinations, prims, record_every=20)
    run.wait(5)
    run.end_bank_switch()

    # Bank 0 read back after the switch
    run.read_back_part(table_row_address(0, 3, 2), 0)
    run.apb_read(CTRL, 1)
    run.apb_read(STATUS, BANK_ACTIVE | COMPUTE_READY, BANK_ACTIVE | COMPUTE_READY)

    run.traffic(160, combinations, prims, record_every=20)
    return run


def run_reset_clk():
    run = Run("reset_clk", 5)
    combinations = [(1, 1), (3, 3), (6, 2), (2, 0)]

    run.write_rows(0, combinations, "standard")
    run.write_rows(1, combinations, "random")
    run.switch_bank_register(1)
    run.apb_signal(1)
    run.block.bank = 1

    prims = list(range(12))
    for index in prims:
        run.new_record(index)
    run.wait(1)
    run.traffic(120, combinations, prims, record_every=20)

    # A record just before the reset is still written
    index = run.rng.choice(prims)
    run.new_record(index)
    run.reset(16)
    run.quad(run.random_quad(combinations, [index]))
    run.signal(2)
    run.traffic(100, combinations, prims, record_every=20)

    # The shortest reset allowed
    run.reset(8)
    run.quad(run.random_quad(combinations, prims))
    run.traffic(100, combinations, prims, record_every=20)

    run.apb_wait(2)
    run.apb_poll(STATUS, BANK_ACTIVE | COMPUTE_READY, BANK_ACTIVE | COMPUTE_READY)
    run.apb_read(CTRL, 1)

    # A table command cut off by rst_n ends with an error and leaves CTRL, and so the bank after the reset, as it
    # was. The staged data equals the part's contents, so either outcome for the part is the same.
    row = table_row_address(1, 3, 3)
    run.signal(3)
    run.wait(4)
    run.reset(200)
    run.quad(run.random_quad(combinations, prims))
    run.traffic(60, combinations, prims, record_every=20)

    run.apb_wait(3)
    run.select_part(row, 0)
    run.stage(run.block.read_table_part(row, 0))
    run.apb_signal(4)
    run.apb_write(TABLE_CMD, COMMAND_COMMIT, error=True)
    run.apb_poll(STATUS, BANK_ACTIVE | COMPUTE_READY, BANK_ACTIVE | COMPUTE_READY)
    run.apb_read(CTRL, 1)
    return run


def run_reset_apb():
    run = Run("reset_apb", 6)
    combinations = [(0, 3), (3, 1), (4, 3), (5, 2)]

    run.write_rows(0, combinations, "standard")
    run.write_rows(1, combinations, "random")
    run.switch_bank_register(1)
    run.apb_signal(1)
    run.block.bank = 1

    prims = list(range(12))
    for index in prims:
        run.new_record(index)
    run.wait(1)
    run.traffic(60, combinations, prims, record_every=20)
    run.signal(2)
    run.traffic(600, combinations, prims, record_every=20)

    # Reset in mid-traffic, then an access in the first cycle after it
    staged = list(run.table_data)
    run.apb_wait(2)
    run.apb_idle(4)
    run.apb_reset(8)
    run.apb_read(CTRL, 1)
    run.apb_read(STATUS, BANK_ACTIVE | COMPUTE_READY, BANK_ACTIVE | COMPUTE_READY)
    run.apb_read(TABLE_ROW, 0, TABLE_ROW_MASK)
    for i, word in enumerate(staged):
        run.apb_read(TABLE_DATA + 4 * i, word)

    # Table reads of both banks under traffic
    run.read_back_part(table_row_address(0, 4, 3), 2)
    run.read_back_part(table_row_address(1, 5, 2), 1)
    return run


def run_reset_both():
    run = Run("reset_both", 7)
    combinations = [(2, 2), (3, 0), (5, 3), (1, 3)]

    run.write_rows(0, combinations, "standard")
    run.write_rows(1, combinations, "random")
    run.switch_bank_register(1)
    run.apb_signal(1)
    run.block.bank = 1

    prims = list(range(12))
    for index in prims:
        run.new_record(index)
    run.wait(1)
    run.traffic(150, combinations, prims, record_every=20)

    # presetn pulse inside a long rst_n pulse
    run.signal(2)
    run.reset(600)
    run.block.bank = 0
    run.quad(run.random_quad(combinations, prims))
    run.traffic(150, combinations, prims, record_every=20)

    run.apb_wait(2)
    run.apb_idle(2)
    run.apb_reset(20)
    run.apb_read(CTRL, 0)
    run.apb_poll(STATUS, COMPUTE_READY, BANK_ACTIVE | COMPUTE_READY)
    run.apb_read(TABLE_ROW, 0, TABLE_ROW_MASK)
    return run


def run_apb_errors():
    run = Run("apb_errors", 8)
    combinations = [(0, 1), (3, 2), (6, 0), (4, 3)]

    run.write_rows(0, combinations, "standard")
    run.write_rows(1, combinations, "random")
    run.apb_signal(1)

    prims = list(range(12))
    for index in prims:
        run.new_record(index)
    run.wait(1)
    run.traffic(300, combinations, prims, record_every=20)

    # Unmapped addresses and the read-only STATUS
    run.apb_read(0x030, 0, error=True)
    run.apb_write(0x030, 0x12345678, error=True)
    run.apb_read(0xFFC, 0, error=True)
    run.apb_write(0x800, 0xFFFFFFFF, error=True)
    run.apb_write(STATUS, ALL_BITS, error=True)
    run.apb_poll(STATUS, COMPUTE_READY, BANK_ACTIVE | COMPUTE_READY)

    # Address bits 1:0 are ignored
    row = table_row_address(1, 6, 0)
    run.select_part(row, 0, address=TABLE_ROW | 3)
    run.apb_read(TABLE_ROW | 1, run.table_row_register, TABLE_ROW_MASK)

    # Bad commands do nothing
    run.stage(run.rng.getrandbits(256))
    run.apb_write(TABLE_CMD, 0, error=True)
    run.apb_write(TABLE_CMD, 3, error=True)
    run.apb_write(TABLE_CMD, 0x101, error=True)
    run.apb_read(TABLE_CMD, 0)
    run.read_back_part(row, 0)
    run.apb_read(CTRL, 0)
    run.apb_signal(4)

    # Table commands while the compute domain is in reset, and CTRL written then
    unused_row = table_row_address(1, 6, 3)
    run.wait(4)
    run.signal(2)
    run.reset(600)
    run.block.bank = 1
    run.quad(run.random_quad(combinations, prims))
    run.traffic(120, combinations, prims, record_every=20)
    run.wait(3)
    run.traffic(120, combinations, prims, record_every=20)

    run.apb_wait(2)
    run.apb_idle(8)
    run.select_part(unused_row, 0)
    run.stage(run.rng.getrandbits(256))
    run.apb_write(TABLE_CMD, COMMAND_COMMIT, error=True)
    run.apb_write(TABLE_CMD, COMMAND_READ, error=True)
    run.apb_write(CTRL, 1)
    run.apb_read(CTRL, 1)
    run.apb_poll(STATUS, BANK_ACTIVE | COMPUTE_READY, BANK_ACTIVE | COMPUTE_READY)
    run.apb_signal(3)

    # Normal operation again
    spare = make_table_row(run.rng, 3, 2, "random") & ((1 << 256) - 1)
    run.commit_part(table_row_address(0, 3, 2), 0, spare)
    run.read_back_part(table_row_address(0, 3, 2), 0)
    run.read_back_part(table_row_address(1, 4, 3), 3)
    return run


def run_special():
    run = Run("special", 9)
    rng = run.rng
    block = run.block

    # Rows for the cases below
    rows = [
        ((0, 0), "standard"),
        ((3, 0), "corners"),
        ((3, 2), "equal"),
        ((1, 1), "paired"),
        ((2, 2), "scrambled"),
        ((6, 2), "standard"),
        ((6, 3), "random"),
        ((4, 3), "standard"),
        ((7, 0), "random"),
        ((7, 1), "standard"),
        ((7, 2), "scrambled"),
        ((7, 3), "random"),
        ((5, 1), "standard"),
        ((5, 3), "alternating"),
    ]
    for combination, style in rows:
        run.write_rows(0, [combination], style)
    run.apb_signal(1)
    run.wait(1)
    combinations = [combination for combination, _ in rows]

    one = fp32(1)
    plain = ((0, 0, one), (one, 0, 0), (0, one, 0))
    slot = itertools.cycle(range(256))

    # Each case goes to every tile
    def case(quad_fields, planes=plain, edges=((0, 0, 1),) * 3):
        index = next(slot)
        run.record(index, constant_record(planes, edges))
        quad = Quad(prim=index, **quad_fields)
        for _ in range(TILES):
            run.quad(quad)

    def cover(*per_pixel):
        return sum(bits << (64 * c) for c, bits in enumerate(per_pixel))

    # No covered sample, and coverage only beyond the sample count
    case(dict(x=100, y=200, rate=3, msaa=2, cover=0))
    case(dict(x=7, y=9, rate=3, msaa=0, cover=cover(*[((1 << 64) - 1) ^ 0xF] * 4)))
    case(dict(x=0, y=0, rate=0, msaa=0, cover=cover((1 << 64) - 2, 1, (1 << 64) - 1, 0)))

    # Means outside an edge, snapped to the lowest rank
    for rate, msaa in [(3, 0), (3, 2), (1, 1), (2, 2), (6, 2)]:
        width, height = coarse_pixel_size(rate)
        for _ in range(3):
            x = rng.randrange(0, 4000)
            y = rng.randrange(0, 4000)
            vertical = (1, 0, -(16 * x + rng.randrange(4, 16 * width)))
            horizontal = (0, -1, 16 * y + rng.randrange(4, 16 * height))
            edges = (vertical, horizontal, (1, 1, 1 << 30))
            case(dict(x=x, y=y, rate=rate, msaa=msaa, cover=random_coverage(rng, rate, msaa)), edges=edges)

    # Means exactly on an edge, and one step outside
    for rate, msaa in [(3, 0), (3, 2), (6, 2), (4, 3), (2, 2)]:
        for step in (0, -1):
            x = rng.randrange(0, 4000)
            y = rng.randrange(0, 4000)
            quad = Quad(x=x, y=y, rate=rate, msaa=msaa, prim=0, cover=random_coverage(rng, rate, msaa) | 0b1011)
            row = block.quad_row(quad, 0)
            search = sample_search(quad, row, 0)
            n = search.count
            vertical = (n, 0, -(n * 16 * x + search.sum_x) + step)
            horizontal = (0, n, -(n * 16 * y + search.sum_y) + step)
            diagonal = (n, -n, -(n * 16 * (x - y) + search.sum_x - search.sum_y) + step)
            for edges in [
                (vertical, (0, 0, 0), (0, 0, 0)),
                ((0, 0, 0), horizontal, (0, 0, 0)),
                ((0, 0, 0), (0, 0, 0), diagonal),
            ]:
                case(dict(x=x, y=y, rate=rate, msaa=msaa, cover=quad.cover), edges=edges)

    # Edge terms at the ends of their ranges
    for a, b, c in [(-(1 << 15), -(1 << 15), (1 << 39) - 1), ((1 << 15) - 1, (1 << 15) - 1, -(1 << 39)), (-(1 << 15), (1 << 15) - 1, 0)]:
        edges = ((a, b, c), (b, a, -c - 1 if c else 0), (0, 0, 0))
        case(dict(x=4095, y=4095, rate=6, msaa=2, cover=(1 << 256) - 1), edges=edges)
        case(dict(x=4095, y=0, rate=4, msaa=3, cover=random_coverage(rng, 4, 3)), edges=edges)

    # Reserved rate code and more than 64 samples
    for rate, msaa in [(7, 0), (7, 1), (7, 2), (7, 3), (6, 3)]:
        for _ in range(2):
            record_bits, triangle = triangle_record(rng)
            index = next(slot)
            run.record(index, record_bits, triangle)
            run.quad(run.random_quad([(rate, msaa)], [index], noise=True))

    # Zero, signed zero and cancelling 1/w planes
    minus_zero = 0x80000000
    case(dict(x=10, y=20, rate=0, msaa=0, cover=cover(1, 0, 1, 1)), planes=((0, 0, 0), (one, 0, 0), (0, 0, 0)))
    case(dict(x=10, y=20, rate=0, msaa=0, cover=cover(1, 1, 1, 1)), planes=((minus_zero,) * 3, (one, 0, 0), (0, one, 0)))
    case(dict(x=100, y=50, rate=0, msaa=0, cover=0), planes=((one, 0, fp32(Fraction(-201, 2))), (0, 0, one), (0, one, 0)))
    case(dict(x=100, y=50, rate=0, msaa=0, cover=0), planes=((one, 0, fp32(-101)), (minus_zero,) * 3, (0, 0, 0)))

    # Infinite and NaN coefficients
    infinity = 0x7F800000
    minus_infinity = 0xFF800000
    case(dict(x=0, y=0, rate=3, msaa=0, cover=cover(1, 1, 1, 1)), planes=((infinity, 0, one), (one, 0, 0), (0, one, 0)))
    case(dict(x=5, y=5, rate=0, msaa=0, cover=cover(1, 1, 1, 1)), planes=((0, 0, one), (infinity, 0, minus_infinity), (0, infinity, 0)))
    case(dict(x=5, y=5, rate=0, msaa=0, cover=cover(1, 0, 1, 0)), planes=((0, 0, infinity), (one, 0, 0), (0, one, 0)))
    case(dict(x=5, y=5, rate=0, msaa=0, cover=cover(1, 0, 1, 0)), planes=((0, 0, 0x7F812345), (one, 0, 0), (0, 0xFFFFFFFF, 0)))
    case(dict(x=5, y=5, rate=0, msaa=0, cover=cover(1, 1, 1, 1)), planes=((0, 0, one), (CANONICAL_NAN, 0, 0), (0, 0, 0xFFC00001)))

    # Denormal coefficients
    case(dict(x=3, y=4, rate=3, msaa=2, cover=(1 << 256) - 1), planes=((0x00000001, 0, one), (0x807FFFFF, one, 0x00400000), (0, 0, 0x80000001)))
    case(dict(x=3, y=4, rate=3, msaa=2, cover=0), planes=((0, 0, 0x00700000), (one, 0, 0), (0, one, 0)))

    # Results that overflow, and that underflow with and without rounding up to the smallest normal
    smallest_normal = 0x00800000
    case(dict(x=1, y=1, rate=0, msaa=0, cover=0), planes=((0, 0, smallest_normal), (0, 0, fp32(1024)), (0, 0, fp32(-3))))
    case(dict(x=2000, y=2000, rate=6, msaa=2, cover=0), planes=((0, 0, one), (0x7F7FFFFF, 0, 0), (0, 0x7F7FFFFF, 0x7F7FFFFF)))
    case(dict(x=1, y=1, rate=0, msaa=0, cover=0), planes=((0, 0, fp32(2 ** 100)), (0, 0, fp32(Fraction(1, 2 ** 30))), (0, 0, fp32(-Fraction(1, 2 ** 26)))))
    case(dict(x=1, y=1, rate=0, msaa=0, cover=0), planes=((0, 0, 0x7E800001), (0, 0, one), (0, 0, 0x7E7FFFFF)))
    near_smallest = next(q for q in range(0x7E7FFFF0, 0x7E800000) if frcp(q) == 0x00800001)
    case(dict(x=1, y=1, rate=0, msaa=0, cover=0), planes=((0, 0, near_smallest), (0, 0, 0x3F7FFFFE), (0, 0, 0xBF7FFFFC)))

    # Derivatives of equal values and of infinities
    case(dict(x=8, y=8, rate=2, msaa=2, cover=0), planes=((0, 0, fp32(3)), (0, 0, fp32(7)), (0, 0, fp32(-7))))
    case(dict(x=8, y=8, rate=2, msaa=2, cover=0), planes=((0, 0, 0), (fp32(-2), 0, fp32(-1)), (0, 0, 0)))

    # Equal ranks with the mean outside
    for rate, msaa in [(3, 2), (1, 1), (2, 2)]:
        for _ in range(3):
            x = rng.randrange(0, 4000)
            y = rng.randrange(0, 4000)
            edges = ((-1, 0, 16 * x - 2), (0, 0, 0), (0, 0, 0))
            case(dict(x=x, y=y, rate=rate, msaa=msaa, cover=random_coverage(rng, rate, msaa)), edges=edges)

    # Wild records on every row
    for _ in range(60):
        record_bits, triangle = wild_record(rng)
        index = next(slot)
        run.record(index, record_bits, triangle)
        run.quad(run.random_quad(combinations, [index], noise=True))

    # Empty coarse pixels in the last columns and rows, inside the edges and far outside them
    for x, y in [(4093, 4093), (4095, 4094)]:
        for rate, msaa in [(0, 0), (1, 1), (2, 2), (3, 0), (4, 3), (5, 1), (6, 2), (7, 0)]:
            for edges in [((0, 0, 1),) * 3, ((0, 0, -(1 << 39)),) * 3]:
                case(dict(x=x, y=y, rate=rate, msaa=msaa, cover=0), edges=edges)

    # Sums of normal numbers below the smallest normal, in the sum of the products and in the addition of C, in
    # each plane. The center of a 4x4 coarse pixel at (0, 0) is x = y = 2.
    constant = (0, 0, one)
    for sign in (1, -1):
        just_above = fp32(sign * Fraction((1 << 23) + 1, 1 << 149))
        three_halves = fp32(sign * Fraction(3, 1 << 127))
        for terms in [
            (just_above, 0, fp32(-sign * Fraction(1, 1 << 125))),
            (just_above, fp32(-sign * Fraction(1, 1 << 126)), 0),
            (three_halves, 0, fp32(-sign * Fraction(5, 1 << 127))),
        ]:
            for planes in [(terms, constant, constant), (constant, terms, constant), (constant, constant, terms)]:
                case(dict(x=0, y=0, rate=6, msaa=2, cover=0), planes=planes)

    # Products that cancel in A * x + B * y, leaving 2^-1 down to 2^-24 of the larger, in every plane
    for i in range(24):
        planes = []
        for plane in range(3):
            depth = (i + 8 * plane) % 24 + 1
            sign = 1 if (i + plane) % 2 else -1
            planes.append((fp32(sign), fp32(-sign * (1 - Fraction(1, 1 << depth))), 0))
        case(dict(x=0, y=0, rate=6, msaa=2, cover=0), planes=planes)

    # Products exactly halfway between two FP32 values, in both terms of every plane, tied to the even value below
    # and above. The coefficient's lowest set bit moves down the significand.
    for low_bit in range(13):
        for even in (True, False):
            coefficient, pixel = halfway_coefficient(rng, low_bit, even)
            quad_fields = dict(x=pixel, y=pixel, rate=0, msaa=0, cover=0)
            case(quad_fields, planes=((0, 0, one), (coefficient, 0, 0), (0, coefficient, 0)))
            case(quad_fields, planes=((0, coefficient, 0), (0, coefficient, 0), (coefficient, 0, 0)))

    # Means on all three edges at once, in each coarse pixel in turn, with one edge a step outside or none
    for i in range(32):
        rate, msaa = [(3, 2), (6, 2), (4, 3), (2, 2), (1, 1), (3, 0)][i % 6]
        target = i % 4
        outside_edge = i // 4 % 4
        x = rng.randrange(0, 4000)
        y = rng.randrange(0, 4000)
        coverage = random_coverage(rng, rate, msaa) | 0b11 << 64 * target
        quad = Quad(x=x, y=y, rate=rate, msaa=msaa, prim=0, cover=coverage)
        search = sample_search(quad, block.quad_row(quad, 0), target)
        origin_x, origin_y = coarse_pixel_origin(quad, target, *coarse_pixel_size(rate))
        n = search.count
        edges = []
        for e in range(3):
            a = rng.choice([-1, 1]) * rng.randrange(1, 1 << 15)
            b = rng.choice([-1, 1]) * rng.randrange(1, 1 << 15)
            total = a * (16 * n * origin_x + search.sum_x) + b * (16 * n * origin_y + search.sum_y)
            edges.append((a, b, -(total // n) - int(e == outside_edge)))
        case(dict(x=x, y=y, rate=rate, msaa=msaa, cover=coverage), edges=edges)

    # Snapping to one of two covered samples, for every pair of lane groups and pairs within each group, where
    # the row's ranks alternate 42 and 43: with equal ranks the lower index wins, one apart the higher index
    pairs = []
    for first, second in itertools.combinations(range(16), 2):
        pairs.append((4 * first + 2 * rng.randrange(2), 4 * second + 2 * rng.randrange(2)))
        pairs.append((4 * first + 1 + 2 * rng.randrange(2), 4 * second + 2 * rng.randrange(2)))
    for group in range(16):
        pairs.extend((4 * group + i, 4 * group + j) for i, j in [(0, 2), (1, 2), (1, 3), (0, 3)])
    for i in range(0, len(pairs), 4):
        coverage = sum((1 << first | 1 << second) << 64 * c for c, (first, second) in enumerate(pairs[i:i + 4]))
        quad_fields = dict(x=rng.randrange(0, 4000), y=rng.randrange(0, 4000), rate=5, msaa=3, cover=coverage)
        case(quad_fields, edges=((0, 0, -1),) * 3)
    return run


def run_random():
    run = Run("random", 10)
    rng = run.rng

    run.write_rows(0, LEGAL_COMBINATIONS, "random")
    run.apb_signal(1)

    prims = list(range(64))
    for index in prims:
        run.new_record(index, wild_share=0.3)
    run.wait(1)

    # Register and table accesses under traffic
    single_part_rows = [(rate, msaa) for rate, msaa in LEGAL_COMBINATIONS if sample_count(rate, msaa)[0] <= 16]
    for _ in range(24):
        choice = rng.randrange(6)
        rate, msaa = rng.choice(LEGAL_COMBINATIONS)
        samples, _ = sample_count(rate, msaa)
        part = rng.choice(list(table_parts_used(samples)))
        if choice == 0:
            run.read_back_part(table_row_address(0, rate, msaa), part)
        elif choice == 1:
            row = table_row_address(0, rate, msaa)
            run.commit_part(row, part, run.block.read_table_part(row, part))
        elif choice == 2:
            rate, msaa = rng.choice(single_part_rows)
            run.commit_part(table_row_address(1, rate, msaa), 0, rng.getrandbits(256))
        elif choice == 3:
            run.apb_read(STATUS, COMPUTE_READY, BANK_ACTIVE | COMPUTE_READY)
        elif choice == 4:
            run.apb_read(TABLE_ROW, run.table_row_register, TABLE_ROW_MASK)
        else:
            run.apb_idle(rng.randrange(1, 30))

    quads = 0
    while quads < 600:
        choice = rng.randrange(60)
        if choice < 44:
            run.traffic(1, LEGAL_COMBINATIONS, prims, noise=True)
            quads += 1
        elif choice < 50:
            run.new_record(rng.choice(prims), wild_share=0.3)
        elif choice < 56:
            index = rng.choice(prims)
            prim = index if rng.random() < 0.5 else rng.choice(prims)
            if rng.random() < 0.3:
                record_bits, triangle = wild_record(rng)
            else:
                record_bits, triangle = triangle_record(rng)
            run.quad_and_record_on(prim, index, record_bits, triangle, LEGAL_COMBINATIONS)
            quads += 1
        elif choice < 59:
            run.idle(rng.randrange(1, 50))
        else:
            run.drain()
    return run


RUNS = [
    run_workload,
    run_collide,
    run_sparse,
    run_tables,
    run_reset_clk,
    run_reset_apb,
    run_reset_both,
    run_apb_errors,
    run_special,
    run_random,
]


def main():
    for make in RUNS:
        run = make()
        run.write()
        print(run.summary())


if __name__ == "__main__":
    sys.exit(main())
