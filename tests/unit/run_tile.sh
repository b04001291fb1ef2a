#!/bin/sh
# Bring-up run of cps_tile alone under Verilator, from the repository root, with expected results from the model
set -e

build=build/tile
cases=$build/cases
mkdir -p "$cases"

# Stimulus and expected results
python3 - "$cases" <<'EOF'
import random
import struct
import sys
from pathlib import Path

sys.path.insert(0, "model")
from cps_model import Quad, Record, evaluate_quad

cases = Path(sys.argv[1])
rng = random.Random(7)


def fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def row_of(entries):
    row = 0
    for k, (offset_x, offset_y, rank) in enumerate(entries):
        row |= (offset_x | offset_y << 4 | rank << 8) << (14 * k)
    return row


def random_row():
    return row_of([(rng.randrange(16), rng.randrange(16), rng.randrange(64)) for _ in range(64)])


def cover_of(pixels):
    cover = 0
    for c, bits in enumerate(pixels):
        cover |= bits << (64 * c)
    return cover


# Planes that return b1 = x and b2 = y, and edges that keep every mean inside
IDENTITY_PLANES = ((0, 0, fp32(1.0)), (fp32(1.0), 0, 0), (0, fp32(1.0), 0))
OPEN_EDGES = ((0, 0, 1), (0, 0, 1), (0, 0, 1))


def random_float():
    return fp32(rng.uniform(-1.0, 1.0) * 2.0 ** rng.randrange(-12, 8))


def random_planes():
    q = (random_float(), random_float(), fp32(rng.uniform(0.25, 4.0)))
    return (q, tuple(random_float() for _ in range(3)), tuple(random_float() for _ in range(3)))


def random_edges(quad_x, quad_y):
    # One edge passes near the quad, so means fall on both sides, and the others mostly keep it inside
    edges = [(0, 0, 1), (0, 0, 1)]
    if rng.random() < 0.3:
        edges = []
    while len(edges) < 3:
        a = rng.randrange(-(1 << 14), 1 << 14)
        b = rng.randrange(-(1 << 14), 1 << 14)
        point_x = 16 * quad_x + rng.randrange(0, 16 * 8)
        point_y = 16 * quad_y + rng.randrange(0, 16 * 8)
        edges.append((a, b, -(a * point_x + b * point_y) + rng.randrange(-64, 64)))
    rng.shuffle(edges)
    return tuple(edges)


quads = []

# Pixel centers at 1x1, one sample a pixel
row = row_of([(8, 8, 0)] + [(0, 0, 63)] * 63)
quads.append((Quad(100, 200, 0, 0, 1, cover_of([1, 1, 1, 1])), Record(OPEN_EDGES, IDENTITY_PLANES), row))

# 2x2 with 4x MSAA, some samples covered
row = random_row()
cover = cover_of([0x00FF, 0xF0F0, 0x0001, 0xFFFF])
quads.append((Quad(7, 9, 3, 2, 2, cover), Record(OPEN_EDGES, IDENTITY_PLANES), row))

# 4x4 with 4x MSAA, 64 samples, random edges
for _ in range(4):
    x, y = rng.randrange(4000), rng.randrange(4000)
    cover = cover_of([rng.getrandbits(64) for _ in range(4)])
    quads.append((Quad(x, y, 6, 2, 3, cover), Record(random_edges(x, y), random_planes()), random_row()))

# Illegal: 4x4 with 8x, and the reserved rate code
x, y = 4095, 4095
quads.append((Quad(x, y, 6, 3, 4, rng.getrandbits(256)), Record(random_edges(x, y), random_planes()), random_row()))
quads.append((Quad(5, 5, 7, 0, 5, rng.getrandbits(256)), Record(random_edges(5, 5), random_planes()), random_row()))

# Empty coarse pixels, and a zero 1/w plane
quads.append((Quad(30, 40, 4, 1, 6, cover_of([0, 0xFF, 0, 0x1])), Record(random_edges(30, 40), random_planes()),
              random_row()))
planes = ((0, 0, 0), IDENTITY_PLANES[1], IDENTITY_PLANES[2])
quads.append((Quad(60, 70, 5, 1, 7, cover_of([0xFF, 0xF, 0, 0x3])), Record(random_edges(60, 70), planes),
              random_row()))

# Edge values far outside the range of the sums, both signs, with the largest coefficients
for c_value in ((1 << 39) - 1, -(1 << 39), (1 << 30), -(1 << 30)):
    x, y = rng.randrange(4096), rng.randrange(4096)
    edges = ((32767, -32768, c_value), (-32768, 32767, (1 << 39) - 1), (0, 0, 1))
    quads.append((Quad(x, y, 6, 2, 8, rng.getrandbits(256)), Record(edges, random_planes()), random_row()))

# Edge values at the quad's origin near the limits of the edge arithmetic, 2^28 and 2^29, with the largest steps
for target in ((1 << 28) - 100, (1 << 28) + 5, -(1 << 28) + 3, -(1 << 28) - 7, (1 << 29) - (1 << 22),
               (1 << 29) + (1 << 22), -(1 << 29) + (1 << 22), -(1 << 29) - 1, (1 << 30), -(1 << 30)):
    x, y = rng.randrange(4096), rng.randrange(4096)
    a, b = rng.choice((32767, -32768)), rng.choice((32767, -32768))
    edges = ((a, b, target - a * 16 * x - b * 16 * y), (0, 0, 1), (0, 0, 1))
    quads.append((Quad(x, y, 6, 2, 9, rng.getrandbits(256)), Record(edges, random_planes()), random_row()))

# Random quads at every rate and MSAA mode
while len(quads) < 72:
    x, y = rng.randrange(4096), rng.randrange(4096)
    rate, msaa = rng.randrange(8), rng.randrange(4)
    cover = rng.getrandbits(256) & rng.getrandbits(256) if rng.random() < 0.5 else rng.getrandbits(256)
    quads.append((Quad(x, y, rate, msaa, rng.randrange(256), cover), Record(random_edges(x, y), random_planes()),
                  random_row()))

# Quads at least eight cycles apart: a gap of 5 idle cycles after beat 1 puts the next beat 0 eight cycles on
gaps = [rng.choice([5, 5, 5, 6, 9, 12]) for _ in quads]
gaps[20] = 60
gaps[40] = 8
resets = [0] * len(quads)
resets[32] = 12
resets[50] = 1

with open(cases / "payloads.hex", "w") as payloads, open(cases / "expected.hex", "w") as expected:
    for quad, record, row in quads:
        row &= (1 << 896) - 1
        record_bits = record.bits() & ((1 << 504) - 1)
        payloads.write(f"{quad.bits() | row << 293 | record_bits << 1189:0424x}\n")
        expected.write(f"{evaluate_quad(quad.bits(), record.bits(), row):0112x}\n")

(cases / "gaps.hex").write_text("".join(f"{gap:08x}\n" for gap in gaps))
(cases / "resets.hex").write_text("".join(f"{cycles:08x}\n" for cycles in resets))
(cases / "count.hex").write_text(f"{len(quads):08x}\n")
EOF

# Build and run
if ! verilator --binary --timing -j 4 -Wno-fatal --top-module tile_tb --Mdir "$build/obj" -o tile_tb \
    -y rtl -y tb/cells rtl/cps_pkg.sv rtl/cps_fp_pkg.sv rtl/cps_tile_pkg.sv tests/unit/tile_tb.sv \
    > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  exit 1
fi

"$build/obj/tile_tb" +verilator+quiet | tee "$build/tile_tb.log"
grep -q "^BENCH PASS$" "$build/tile_tb.log"
