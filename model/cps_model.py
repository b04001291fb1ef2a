"""Bit-exact reference model of mildenhall-cps."""

import argparse
import struct
import sys
from dataclasses import dataclass

from fp32 import fadd, fmul, frcp, from_fraction, negate

RATE_SIZES = {
    0: (1, 1),
    1: (1, 2),
    2: (2, 1),
    3: (2, 2),
    4: (2, 4),
    5: (4, 2),
    6: (4, 4),
    7: (4, 4),
}
RESERVED_RATE = 7
MAX_SAMPLES = 64
ENTRY_BITS = 14
PART_BITS = 256
PARTS = 4
ROWS = 64
RECORDS = 256
RESULT_BITS = 448


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


@dataclass(frozen=True)
class Quad:
    x: int
    y: int
    rate: int
    msaa: int
    prim: int
    cover: int

    def bits(self):
        return (
            self.x
            | self.y << 12
            | self.rate << 24
            | self.msaa << 27
            | self.prim << 29
            | self.cover << 37
        )


def decode_quad(bits):
    return Quad(
        x=field(bits, 0, 12),
        y=field(bits, 12, 12),
        rate=field(bits, 24, 3),
        msaa=field(bits, 27, 2),
        prim=field(bits, 29, 8),
        cover=field(bits, 37, 256),
    )


@dataclass(frozen=True)
class Record:
    edges: tuple
    planes: tuple
    reserved: int = 0

    def bits(self):
        value = 0
        for e, (a, b, c) in enumerate(self.edges):
            value |= (a & 0xFFFF) << (72 * e)
            value |= (b & 0xFFFF) << (72 * e + 16)
            value |= (c & ((1 << 40) - 1)) << (72 * e + 32)
        for p, coefficients in enumerate(self.planes):
            for i, coefficient in enumerate(coefficients):
                value |= coefficient << (216 + 96 * p + 32 * i)
        return value | self.reserved << 504


def decode_record(bits):
    edges = tuple(
        (
            signed(field(bits, 72 * e, 16), 16),
            signed(field(bits, 72 * e + 16, 16), 16),
            signed(field(bits, 72 * e + 32, 40), 40),
        )
        for e in range(3)
    )
    planes = tuple(
        tuple(field(bits, 216 + 96 * p + 32 * i, 32) for i in range(3))
        for p in range(3)
    )
    return Record(edges=edges, planes=planes, reserved=field(bits, 504, 8))


# Rate and sample count

def coarse_pixel_size(rate):
    return RATE_SIZES[rate]


def sample_count(rate, msaa):
    """Samples used in a coarse pixel and whether the combination is illegal."""
    width, height = coarse_pixel_size(rate)
    full = width * height * (1 << msaa)
    illegal = rate == RESERVED_RATE or full > MAX_SAMPLES
    return min(full, MAX_SAMPLES), illegal


def table_parts_used(samples):
    """Parts of a row that hold entries 0 to samples - 1."""
    last_bit = ENTRY_BITS * samples - 1
    return range(last_bit // PART_BITS + 1)


def table_row_address(bank, rate, msaa):
    return 32 * bank + 4 * rate + msaa


def table_entry(row, k):
    entry = field(row, ENTRY_BITS * k, ENTRY_BITS)
    return field(entry, 0, 4), field(entry, 4, 4), field(entry, 8, 6)


# Sample search

def coarse_pixel_origin(quad, c, width, height):
    return quad.x + (c % 2) * width, quad.y + (c // 2) * height


def sample_position(row, k, width, samples_per_pixel):
    """Position of sample k from the coarse pixel's origin in 1/16 pixel, and its rank."""
    offset_x, offset_y, rank = table_entry(row, k)
    pixel = k // samples_per_pixel
    sx = 16 * (pixel % width) + offset_x
    sy = 16 * (pixel // width) + offset_y
    return sx, sy, rank


@dataclass(frozen=True)
class SearchResult:
    count: int
    sum_x: int
    sum_y: int
    nearest: tuple


def sample_search(quad, row, c):
    width, _ = coarse_pixel_size(quad.rate)
    samples, _ = sample_count(quad.rate, quad.msaa)
    cover = field(quad.cover, 64 * c, 64)

    count = 0
    sum_x = 0
    sum_y = 0
    nearest = None
    nearest_rank = None
    for k in range(samples):
        if not (cover >> k) & 1:
            continue
        sx, sy, rank = sample_position(row, k, width, 1 << quad.msaa)
        count += 1
        sum_x += sx
        sum_y += sy

        # Lowest rank, lowest index among equal ranks
        if nearest is None or rank < nearest_rank:
            nearest = (sx, sy)
            nearest_rank = rank

    return SearchResult(count, sum_x, sum_y, nearest)


# Edge test

def edge_value(edge, x, y):
    a, b, c = edge
    return a * x + b * y + c


def edge_test(edges, search, origin_x, origin_y):
    """True when the exact mean of the covered samples is inside all three edges."""
    for edge in edges:
        a, b, _ = edge
        test = search.count * edge_value(edge, 16 * origin_x, 16 * origin_y) + a * search.sum_x + b * search.sum_y
        assert -(1 << 48) <= test < 1 << 48
        if test < 0:
            return False
    return True


# Evaluation position

@dataclass(frozen=True)
class Position:
    mx: int
    my: int
    snapped: bool
    empty: bool


def evaluation_position(search, inside, width, height):
    """Position from the coarse pixel's origin in 1/256 pixel, with the snapped and empty flags."""
    if search.count == 0:
        return Position(128 * width, 128 * height, snapped=False, empty=True)
    if inside:
        return Position(16 * search.sum_x // search.count, 16 * search.sum_y // search.count, snapped=False, empty=False)
    sx, sy = search.nearest
    return Position(16 * sx, 16 * sy, snapped=True, empty=False)


def position_to_fp32(origin, offset):
    return from_fraction(256 * origin + offset, 256)


# Planes, reciprocal and products

def plane_evaluation(plane, x, y):
    a, b, c = plane
    return fadd(fadd(fmul(a, x), fmul(b, y)), c)


def reciprocal(q):
    return frcp(q)


def perspective_multiply(p, r):
    return fmul(p, r)


def derivative(later, earlier):
    return fadd(later, negate(earlier))


# Whole quad

@dataclass(frozen=True)
class CoarsePixel:
    b1: int
    b2: int
    snapped: bool
    empty: bool


def evaluate_coarse_pixel(quad, record, row, c):
    width, height = coarse_pixel_size(quad.rate)
    origin_x, origin_y = coarse_pixel_origin(quad, c, width, height)

    search = sample_search(quad, row, c)
    inside = edge_test(record.edges, search, origin_x, origin_y)
    position = evaluation_position(search, inside, width, height)
    x = position_to_fp32(origin_x, position.mx)
    y = position_to_fp32(origin_y, position.my)

    q = plane_evaluation(record.planes[0], x, y)
    p1 = plane_evaluation(record.planes[1], x, y)
    p2 = plane_evaluation(record.planes[2], x, y)
    r = reciprocal(q)
    b1 = perspective_multiply(p1, r)
    b2 = perspective_multiply(p2, r)

    return CoarsePixel(b1, b2, position.snapped, position.empty)


def assemble_result(quad, pixels, illegal):
    result = 0
    for c, pixel in enumerate(pixels):
        result |= pixel.b1 << (64 * c)
        result |= pixel.b2 << (64 * c + 32)

    # Derivatives across coarse pixels 0, 1 and 2
    result |= derivative(pixels[1].b1, pixels[0].b1) << 256
    result |= derivative(pixels[1].b2, pixels[0].b2) << 288
    result |= derivative(pixels[2].b1, pixels[0].b1) << 320
    result |= derivative(pixels[2].b2, pixels[0].b2) << 352

    # Quad fields and flags
    result |= quad.x << 384
    result |= quad.y << 396
    result |= quad.rate << 408
    result |= quad.msaa << 411
    result |= quad.prim << 413
    for c, pixel in enumerate(pixels):
        result |= int(pixel.snapped) << (421 + c)
        result |= int(pixel.empty) << (425 + c)
    result |= int(illegal) << 429
    return result


def evaluate_quad(quad_bits, record_bits, row_bits):
    quad = decode_quad(quad_bits)
    record = decode_record(record_bits)
    _, illegal = sample_count(quad.rate, quad.msaa)
    pixels = [evaluate_coarse_pixel(quad, record, row_bits, c) for c in range(4)]
    return assemble_result(quad, pixels, illegal)


# Block state

class CpsBlock:
    """Records, table rows in parts, and the bank that quads read.

    The caller applies events in acceptance order: a record accepted with a quad at the same edge is written
    before that quad is evaluated. Parts and records never written are unknown, and reading one is an error,
    because the hardware would return whatever its SRAM holds.
    """

    def __init__(self):
        self.records = [None] * RECORDS
        self.table = [[None] * PARTS for _ in range(ROWS)]
        self.bank = 0

    def write_record(self, index, record_bits):
        self.records[index] = record_bits

    def commit_table_part(self, row, part, data):
        self.table[row][part] = data

    def read_table_part(self, row, part):
        data = self.table[row][part]
        if data is None:
            raise ValueError(f"table row {row} part {part} was never written")
        return data

    def quad_row(self, quad, bank):
        row = table_row_address(bank, quad.rate, quad.msaa)
        samples, _ = sample_count(quad.rate, quad.msaa)
        value = 0
        for part in table_parts_used(samples):
            value |= self.read_table_part(row, part) << (PART_BITS * part)
        return value

    def evaluate(self, quad_bits, bank=None):
        quad = decode_quad(quad_bits)
        record = self.records[quad.prim]
        if record is None:
            raise ValueError(f"record {quad.prim} was never written")
        row = self.quad_row(quad, self.bank if bank is None else bank)
        return evaluate_quad(quad_bits, record, row)


# Command line

def fp32_text(bits):
    return f"{bits:08x} ({struct.unpack('<f', struct.pack('<I', bits))[0]:.9g})"


def describe_result(result):
    lines = [f"result {result:0112x}"]
    for c in range(4):
        lines.append(f"b1[{c}] {fp32_text(field(result, 64 * c, 32))}  b2[{c}] {fp32_text(field(result, 64 * c + 32, 32))}")
    lines.append(f"ddx b1 {fp32_text(field(result, 256, 32))}  ddx b2 {fp32_text(field(result, 288, 32))}")
    lines.append(f"ddy b1 {fp32_text(field(result, 320, 32))}  ddy b2 {fp32_text(field(result, 352, 32))}")
    lines.append(
        f"x {field(result, 384, 12)} y {field(result, 396, 12)} rate {field(result, 408, 3)} "
        f"msaa {field(result, 411, 2)} prim {field(result, 413, 8)}"
    )
    lines.append(
        f"snapped {field(result, 421, 4):04b} empty {field(result, 425, 4):04b} illegal {field(result, 429, 1)}"
    )
    return "\n".join(lines)


def main(arguments):
    parser = argparse.ArgumentParser(description="Evaluate one quad against a record and a table row.")
    parser.add_argument("quad", help="293-bit quad in hex")
    parser.add_argument("record", help="512-bit record in hex")
    parser.add_argument("row", help="table row in hex (bits 895:0 are read)")
    parser.add_argument("--raw", action="store_true", help="print only the result in hex")
    options = parser.parse_args(arguments)

    result = evaluate_quad(int(options.quad, 16), int(options.record, 16), int(options.row, 16))
    print(f"{result:0112x}" if options.raw else describe_result(result))


if __name__ == "__main__":
    main(sys.argv[1:])
