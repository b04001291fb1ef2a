"""Checks of the reference model against hand-worked cases."""

import struct
import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from cps_model import (
    CpsBlock,
    Quad,
    Record,
    evaluate_quad,
    field,
    sample_count,
    table_parts_used,
)
from fp32 import CANONICAL_NAN, fadd, fmul, frcp


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


ONE = 0x3F800000

# FP32 cases from IEEE 754 binary32 arithmetic


@pytest.mark.parametrize(
    "a, b, expected",
    [
        (0x3FC00000, 0x40000000, 0x40400000),  # 1.5 * 2 = 3
        (0xC0A00000, 0x3E800000, 0xBFA00000),  # -5 * 0.25 = -1.25
        (0x3F800001, 0x3F800001, 0x3F800002),  # (1 + 2^-23)^2 rounds down
        (0x7F7FFFFF, 0x40000000, 0x7F800000),  # overflow to infinity
        (0x00800000, 0x3F000000, 0x00000000),  # 2^-127 flushes to zero
        (0x80800000, 0x3F000000, 0x80000000),  # with the sign of the exact result
        (0x3F7FFFFE, 0x00800001, 0x00800000),  # 2^-126 (1 - 2^-46) rounds up to 2^-126
        (0x00000001, 0x7F000000, 0x00000000),  # denormal input is zero
        (0x80000000, 0x7F800000, CANONICAL_NAN),  # 0 * Inf
        (0xFF800000, 0xBF800000, 0x7F800000),
        (0x80000000, 0x3F800000, 0x80000000),
        (0x7FA00000, ONE, CANONICAL_NAN),
        (0x3F800002, 0x40A00000, 0x40A00002),  # 5 (1 + 2^-22) lies halfway and ties to even, down
        (0x3F800001, 0x40400000, 0x40400002),  # 3 (1 + 2^-23) lies halfway and ties to even, up
    ],
)
def test_fmul(a, b, expected):
    assert fmul(a, b) == expected


@pytest.mark.parametrize(
    "a, b, expected",
    [
        (0x3F800000, 0x40000000, 0x40400000),  # 1 + 2 = 3
        (0x3F800000, 0x33800000, 0x3F800000),  # 1 + 2^-24 ties to even, down
        (0x3F800001, 0x33800000, 0x3F800002),  # 1 + 2^-23 + 2^-24 ties to even, up
        (0x7F7FFFFF, 0x73000000, 0x7F800000),  # the tie at the top rounds to 2^128
        (0x3F800000, 0xBF800000, 0x00000000),  # exact zero is +0
        (0x80000000, 0x80000000, 0x80000000),  # (-0) + (-0) = -0
        (0x80000000, 0x00000000, 0x00000000),
        (0x80000000, 0xC0000000, 0xC0000000),  # a zero returns the other operand
        (0x00000001, 0x3F800000, 0x3F800000),  # denormal input is zero
        (0x807FFFFF, 0x80000000, 0x80000000),
        (0x7F800000, 0xFF800000, CANONICAL_NAN),  # Inf - Inf
        (0x7F800000, 0xFF7FFFFF, 0x7F800000),
        (0xFFC00001, ONE, CANONICAL_NAN),
        (0x00800001, 0x80800000, 0x00000000),  # 2^-149 flushes to +0
        (0x80800001, 0x00800000, 0x80000000),  # and to -0
        (0x01400000, 0x81200000, 0x00000000),  # 2^-127 from normal operands flushes
        (0x40000000, 0xBFFFFFFF, 0x34000000),  # 2 - (2 - 2^-23) cancels to 2^-23
    ],
)
def test_fadd(a, b, expected):
    assert fadd(a, b) == expected


@pytest.mark.parametrize(
    "a, expected",
    [
        (0x40400000, 0x3EAAAAAB),  # 1/3
        (0x40E00000, 0x3E124925),  # 1/7
        (0xC0000000, 0xBF000000),  # 1/-2
        (0x00000000, 0x7F800000),
        (0x80000000, 0xFF800000),
        (0x00400000, 0x7F800000),  # denormal counts as zero
        (0xFF800000, 0x80000000),
        (0x7E800000, 0x00800000),  # 1/2^126 is the smallest normal
        (0x7E800001, 0x00000000),  # just below it flushes
        (0x7E7FFFFF, 0x00800001),  # 1/(1 - 2^-24) lies above the midpoint
        (0x00800000, 0x7E800000),
        (0x7FC00000, CANONICAL_NAN),
    ],
)
def test_frcp(a, expected):
    assert frcp(a) == expected


def test_frcp_is_correctly_rounded():
    for a in range(0x3F800001, 0x40000000, 0x1357):
        result = frcp(a)
        exact = Fraction(1) / (Fraction((a & 0x7FFFFF) | 0x800000, 1 << 23))
        significand = Fraction((result & 0x7FFFFF) | 0x800000, 1 << 24)
        assert abs(significand - exact) <= Fraction(1, 1 << 25)


# Quads worked by hand

STANDARD_4X = [(6, 2), (14, 6), (2, 10), (10, 14)]


def table_row(entries):
    row = 0
    for k, (offset_x, offset_y, rank) in enumerate(entries):
        row |= (offset_x | offset_y << 4 | rank << 8) << (14 * k)
    return row


def plain_record(edges=((0, 0, 1),) * 3, planes=None):
    if planes is None:
        planes = ((0, 0, ONE), (ONE, 0, 0), (0, ONE, 0))
    return Record(edges=edges, planes=planes).bits()


def b1(result, c):
    return field(result, 64 * c, 32)


def b2(result, c):
    return field(result, 64 * c + 32, 32)


def test_mean_center_and_derivatives():
    # 1x1 coarse pixels with 4x MSAA at (10, 20), barycentrics equal to x and y
    row = table_row([(x, y, k) for k, (x, y) in enumerate(STANDARD_4X)])
    cover = 0b0011 | 0b1111 << 64 | 0b0100 << 192
    quad = Quad(x=10, y=20, rate=0, msaa=2, prim=5, cover=cover)
    result = evaluate_quad(quad.bits(), plain_record(), row)

    # Mean of (6, 2) and (14, 6) is (10, 4) sixteenths, so 16*Sx/n = 160 and 16*Sy/n = 64
    assert b1(result, 0) == bits(10.625)
    assert b2(result, 0) == bits(20.25)
    assert b1(result, 1) == bits(11.5)
    assert b2(result, 1) == bits(20.5)

    # Coarse pixel 2 is empty and evaluated at its center
    assert b1(result, 2) == bits(10.5)
    assert b2(result, 2) == bits(21.5)
    assert b1(result, 3) == bits(11.125)
    assert b2(result, 3) == bits(21.625)

    assert field(result, 256, 32) == bits(0.875)
    assert field(result, 288, 32) == bits(0.25)
    assert field(result, 320, 32) == bits(-0.125)
    assert field(result, 352, 32) == bits(1.25)

    assert field(result, 384, 12) == 10
    assert field(result, 396, 12) == 20
    assert field(result, 411, 2) == 2
    assert field(result, 413, 8) == 5
    assert field(result, 421, 4) == 0
    assert field(result, 425, 4) == 0b0100
    assert field(result, 429, 19) == 0


def test_mean_rounds_down():
    # Samples at 6, 14 and 2 sixteenths: 16 * 22 / 3 = 117.33, so mx = 117
    row = table_row([(x, y, 0) for x, y in STANDARD_4X])
    quad = Quad(x=0, y=0, rate=0, msaa=2, prim=0, cover=0b0111)
    result = evaluate_quad(quad.bits(), plain_record(), row)
    assert b1(result, 0) == bits(117 / 256)
    assert b2(result, 0) == bits(96 / 256)


def corner_row(ranks):
    # 2x2 pixels, one sample each at the pixel center
    return table_row([(8, 8, rank) for rank in ranks])


def test_snap_to_lowest_rank():
    # Edge X >= 28 sixteenths; samples 0 and 1 at X = 8 and 24 have their mean outside
    edges = ((1, 0, -28), (0, 0, 1), (0, 0, 1))
    quad = Quad(x=0, y=0, rate=3, msaa=0, prim=0, cover=0b0011)
    result = evaluate_quad(quad.bits(), plain_record(edges), corner_row([3, 1, 0, 2]))
    assert field(result, 421, 4) & 1
    assert b1(result, 0) == bits(1.5)
    assert b2(result, 0) == bits(0.5)


def test_equal_ranks_take_lowest_index():
    edges = ((1, 0, -28), (0, 0, 1), (0, 0, 1))
    quad = Quad(x=0, y=0, rate=3, msaa=0, prim=0, cover=0b0110)
    result = evaluate_quad(quad.bits(), plain_record(edges), corner_row([0, 4, 4, 0]))
    assert b1(result, 0) == bits(1.5)
    assert b2(result, 0) == bits(0.5)


def test_mean_on_edge_is_inside():
    # Mean of samples 0 and 1 is X = 16 sixteenths, exactly on the edge X = 16
    quad = Quad(x=0, y=0, rate=3, msaa=0, prim=0, cover=0b0011)
    on_edge = evaluate_quad(quad.bits(), plain_record(((1, 0, -16), (0, 0, 1), (0, 0, 1))), corner_row([3, 1, 0, 2]))
    assert field(on_edge, 421, 4) & 1 == 0
    assert b1(on_edge, 0) == bits(1.0)

    outside = evaluate_quad(quad.bits(), plain_record(((2, 0, -33), (0, 0, 1), (0, 0, 1))), corner_row([3, 1, 0, 2]))
    assert field(outside, 421, 4) & 1


def test_empty_coarse_pixels_in_the_last_columns():
    # Centers of 1x1 coarse pixels at columns 4095 and 4096 and rows 4094 and 4095
    quad = Quad(x=4095, y=4094, rate=0, msaa=0, prim=0, cover=0)
    result = evaluate_quad(quad.bits(), plain_record(), table_row([(8, 8, 0)]))
    assert b1(result, 0) == bits(4095.5)
    assert b1(result, 1) == bits(4096.5)
    assert b2(result, 2) == bits(4095.5)
    assert field(result, 425, 4) == 0b1111


def test_illegal_rates_and_extra_coverage():
    assert sample_count(7, 0) == (16, True)
    assert sample_count(6, 3) == (64, True)
    assert sample_count(4, 3) == (64, False)

    # Only sample 0 of a 1x1 coarse pixel without MSAA counts
    row = table_row([(4, 12, 0)])
    quad = Quad(x=2, y=3, rate=0, msaa=0, prim=0, cover=(1 << 256) - 1)
    result = evaluate_quad(quad.bits(), plain_record(), row)
    assert b1(result, 0) == bits(2.25)
    assert b2(result, 0) == bits(3.75)
    assert field(result, 429, 1) == 0


def test_zero_reciprocal_plane():
    planes = ((0, 0, 0), (ONE, 0, 0), (0, 0, 0x80000000))
    quad = Quad(x=1, y=1, rate=0, msaa=0, prim=0, cover=0)
    result = evaluate_quad(quad.bits(), plain_record(planes=planes), table_row([(8, 8, 0)]))
    assert b1(result, 0) == 0x7F800000
    assert b2(result, 0) == CANONICAL_NAN
    assert field(result, 256, 32) == CANONICAL_NAN


def test_table_parts():
    assert list(table_parts_used(16)) == [0]
    assert list(table_parts_used(32)) == [0, 1]
    assert list(table_parts_used(64)) == [0, 1, 2, 3]


def test_block_reads_only_written_state():
    block = CpsBlock()
    quad = Quad(x=0, y=0, rate=0, msaa=0, prim=9, cover=1)
    with pytest.raises(ValueError):
        block.evaluate(quad.bits())

    block.write_record(9, plain_record())
    block.commit_table_part(0, 0, table_row([(8, 8, 0)]))
    assert b1(block.evaluate(quad.bits()), 0) == bits(0.5)
    with pytest.raises(ValueError):
        block.evaluate(quad.bits(), bank=1)
