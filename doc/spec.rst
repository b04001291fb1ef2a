mildenhall-cps specification
============================

mildenhall-cps is the coarse-pixel attribute setup block of the GPU's variable-rate-shading pixel front end. It
takes one coarse quad per cycle from the rasterizer, finds an evaluation position in each of the quad's four coarse
pixels, evaluates the primitive's 1/w plane and two barycentric planes there in FP32, divides by 1/w to get
perspective-correct barycentrics, and returns them with their coarse derivatives to the shader dispatcher. The GPU
carries eight of these blocks, one per raster engine. The block runs at 1.2 GHz (833 ps) on ASAP7.

The block has two levels. ``cps_top`` holds the SRAMs, the ingress, the feeder, the collector and the APB target.
Eight copies of one hardened tile, ``cps_tile``, do the arithmetic. The ports, the register map and everything else
seen from outside are given in the interface document (doc/interface.rst). This document gives the data flow, the
formats, the exact arithmetic and the implementation plan.

Data flow
---------

A quad is accepted at the north edge and registered. In the next cycle its primitive index reads the 512-bit
record from the primitive buffer, and its rate, MSAA mode and the active table bank read one 1,024-bit row of the
sample-position tables. The feeder then sends the quad, its record and its table row to one tile. Tiles are served
in turn, one per accepted quad, in the order west 0, east 0, west 1, east 1, ..., east 3, so each tile receives a
quad at most once every eight cycles and each side's bus carries at most one quad every two cycles. A side's bus
therefore sends each quad in two beats over 847 wires.

The tile spends the next eight cycles searching the samples of the four coarse pixels, 32 samples per cycle. For
each coarse pixel it then tests the mean of the covered samples against the three edges, picks the evaluation
position, evaluates the three planes, takes the reciprocal of the 1/w plane and multiplies both barycentric planes
by it. The derivatives are taken across coarse pixels 0, 1 and 2. The tile's output register feeds its side's
result bus through an OR gate in the south strip, and the collector registers the OR of both sides. Because every
quad takes the same number of cycles and at most one quad enters per cycle, results leave in acceptance order, one a
cycle at most, without arbitration. The shader dispatcher cannot stall, so nothing in the block ever stalls once a
quad is accepted.

A record write and an APB table access each take one SRAM slot. The block makes that slot by holding
``quad_ready`` low for one cycle, so the throughput is one quad per cycle less one per record written or table
access made.

Formats
-------

Coarse pixels and samples
~~~~~~~~~~~~~~~~~~~~~~~~~

A quad is a 2 x 2 block of coarse pixels. Coarse pixel ``c`` (0 to 3) lies at column ``c % 2`` and row ``c / 2``,
so 0 is top left, 1 top right, 2 bottom left and 3 bottom right. Each coarse pixel is ``W x H`` pixels, given by the
rate code, and each pixel holds ``M`` samples, given by the MSAA code.

=========== ====== ====== ====== ====== ====== ====== ====== ==========
rate code    0      1      2      3      4      5      6      7
=========== ====== ====== ====== ====== ====== ====== ====== ==========
W x H        1x1    1x2    2x1    2x2    2x4    4x2    4x4    (4x4)
=========== ====== ====== ====== ====== ====== ====== ====== ==========

Code 7 is reserved. It is processed as 4x4, reads its own table row and is flagged as illegal in the result. MSAA code ``m`` gives
``M = 2^m`` samples a pixel (1, 2, 4, 8).

A coarse pixel holds ``N = W * H * M`` samples. Rates above 64 samples (4x4 with 8x, and code 7 with 8x) are
illegal: only samples 0 to 63 are used and the result is flagged. In what follows ``N`` means ``min(W * H * M, 64)``.
Sample ``k`` of a coarse pixel lies in pixel ``p = k / M`` of that coarse pixel, at pixel column ``px = p % W`` and
row ``py = p / W``. Coverage bits and table entries of samples ``k >= N`` are ignored, so they never affect a
result.

The coarse pixel's origin in pixels is ``ox = quad_x + (c % 2) * W`` and ``oy = quad_y + (c / 2) * H``, where
``quad_x`` and ``quad_y`` give the quad's top-left pixel.

Quad
~~~~

=================== ======= ================================================================
field               bits    meaning
=================== ======= ================================================================
``quad_x``          12      top-left pixel column
``quad_y``          12      top-left pixel row
``quad_rate``       3       rate code
``quad_msaa``       2       MSAA code
``quad_prim``       8       primitive index, the record to use
``quad_cover``      256     bit ``64c + k`` set when sample ``k`` of coarse pixel ``c`` is covered
=================== ======= ================================================================

The quad is 293 bits in all.

Primitive record
~~~~~~~~~~~~~~~~

A record holds three edge functions and three planes. Edge ``e`` (0 to 2) is ``E(X, Y) = A*X + B*Y + C``, in two's
complement, where ``X`` and ``Y`` are absolute positions in 1/16 pixel. Each plane is ``P(x, y) = A*x + B*y + C``
in FP32, where ``x`` and ``y`` are in pixels. Plane 0 is 1/w (``Q``), planes 1 and 2 are the two barycentrics
divided by w (``P1``, ``P2``).

=============== ============ ==========================================
bits            field        format
=============== ============ ==========================================
72e+15 : 72e    edge e, A    signed 16 bits
72e+31 : 72e+16 edge e, B    signed 16 bits
72e+71 : 72e+32 edge e, C    signed 40 bits
247 : 216       Q.A          FP32
279 : 248       Q.B          FP32
311 : 280       Q.C          FP32
343 : 312       P1.A         FP32
375 : 344       P1.B         FP32
407 : 376       P1.C         FP32
439 : 408       P2.A         FP32
471 : 440       P2.B         FP32
503 : 472       P2.C         FP32
511 : 504       reserved     stored, never read
=============== ============ ==========================================

Sample-position table row
~~~~~~~~~~~~~~~~~~~~~~~~~

A row holds 64 entries of 14 bits. Entry ``k`` is bits ``14k+13 : 14k`` of the 1,024-bit row, and bits
``1023 : 896`` are stored but never read. Rows are addressed by ``{bank, rate code, MSAA code}``, that is row
``32*bank + 4*rate + msaa``, two banks of 32 rows.

============ ========= ===================================================================
entry bits   field     meaning
============ ========= ===================================================================
3 : 0        offx      sample offset within its pixel, in 1/16 pixel, from the pixel's left
7 : 4        offy      sample offset within its pixel, in 1/16 pixel, from the pixel's top
13 : 8       rank      rank of the sample by distance from the coarse pixel's center
============ ========= ===================================================================

Software writes ranks so that lower means nearer. The block does not check them; with equal ranks the lower sample
index wins.

Result
~~~~~~

================ =================================================================
bits             field
================ =================================================================
64c+31 : 64c     b1 of coarse pixel c (FP32), c = 0 to 3
64c+63 : 64c+32  b2 of coarse pixel c (FP32)
287 : 256        ddx b1, b1 of coarse pixel 1 less b1 of coarse pixel 0
319 : 288        ddx b2
351 : 320        ddy b1, b1 of coarse pixel 2 less b1 of coarse pixel 0
383 : 352        ddy b2
395 : 384        quad_x
407 : 396        quad_y
410 : 408        quad_rate
412 : 411        quad_msaa
420 : 413        quad_prim
424 : 421        snapped, bit c set when coarse pixel c was snapped to a sample
428 : 425        empty, bit c set when coarse pixel c has no covered sample
429              illegal: reserved rate code, or more than 64 samples a coarse pixel
447 : 430        zero
================ =================================================================

Broadcast payload
~~~~~~~~~~~~~~~~~

The feeder sends a 1,693-bit payload ``P`` to a tile, beat 0 carrying ``P[846:0]`` and beat 1 carrying
``P[1692:847]`` on ``bc_data[845:0]`` (``bc_data[846]`` is zero in beat 1).

============= =====================================
bits of P     contents
============= =====================================
11 : 0        quad_x
23 : 12       quad_y
26 : 24       quad_rate
28 : 27       quad_msaa
36 : 29       quad_prim
292 : 37      quad_cover
1188 : 293    table row bits 895 : 0
1692 : 1189   record bits 503 : 0
============= =====================================

Arithmetic
----------

Every result is bit-exact. The reference model (model/) is the executable form of this section.

Sample search
~~~~~~~~~~~~~

A covered sample is one whose coverage bit is set and whose index is below ``N``. Sample ``k`` lies at
``sx = 16*px + offx`` and ``sy = 16*py + offy`` from the coarse pixel's origin, in 1/16 pixel (0 to 63). For each
coarse pixel the search gives the count ``n`` of covered samples, the sums ``Sx`` and ``Sy`` of their ``sx`` and
``sy``, and the covered sample of lowest rank (the lowest index among equal ranks).

Edge test
~~~~~~~~~

The mean of the covered samples is inside edge ``e`` when ``E_e`` at the mean is not negative. The tile tests this
exactly, without dividing, on the sums:

``T_e = n * E_e(16*ox, 16*oy) + A_e*Sx + B_e*Sy >= 0``

which is ``n`` times ``E_e`` at the mean. A coarse pixel is inside when all three tests pass. The test is done on
the exact mean, not on the rounded position that follows. All of it is exact integer arithmetic, and ``T_e`` fits in
49 bits signed.

Evaluation position
~~~~~~~~~~~~~~~~~~~

The evaluation position is given relative to the coarse pixel's origin in 1/256 pixel, ``(mx, my)``:

- inside, ``n > 0``: the mean, rounded down, ``mx = floor(16*Sx / n)``, ``my = floor(16*Sy / n)``;
- outside, ``n > 0``: the covered sample of lowest rank, ``mx = 16*sx``, ``my = 16*sy``, and ``snapped`` is set;
- ``n = 0``: the coarse pixel's center, ``mx = 128*W``, ``my = 128*H``, and ``empty`` is set.

The position in pixels is ``x = ox + mx/256`` and ``y = oy + my/256``. Both are exact in FP32, since ``256*ox + mx``
is below ``2^21``.

Planes, reciprocal and products
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each coarse pixel, with ``fmul``, ``fadd`` and ``frcp`` as defined below:

- ``q = fadd(fadd(fmul(Q.A, x), fmul(Q.B, y)), Q.C)``, and ``p1`` and ``p2`` alike from ``P1`` and ``P2``;
- ``r = frcp(q)``;
- ``b1 = fmul(p1, r)`` and ``b2 = fmul(p2, r)``.

The derivatives are ``ddx b1 = fadd(b1[1], -b1[0])``, ``ddy b1 = fadd(b1[2], -b1[0])`` and the same for ``b2``,
where ``-v`` flips bit 31. Every operation rounds on its own, in the order written.

FP32 rules
~~~~~~~~~~

All FP32 values are IEEE 754 binary32, rounded to nearest even, with these rules:

- Denormal inputs are read as zero of the same sign.
- Any NaN input, and every invalid operation (``Inf - Inf``, ``0 * Inf``), gives the canonical NaN ``0x7FC00000``.
- A finite result is the exact result rounded to 24 significant bits with an unbounded exponent. If the rounded
  magnitude is ``2^128`` or more, the result is infinity of that sign. If it is below ``2^-126``, the result is zero
  with the sign of the exact result (flush after rounding).
- ``fmul``: the sign is the XOR of the signs, for zeros and infinities too.
- ``fadd``: an exact zero sum is ``+0``, except ``(-0) + (-0) = -0``, so ``(+0) + (-0) = +0``. Otherwise a zero
  operand returns the other operand, after its denormal flush.
- ``frcp``: ``1/x`` correctly rounded by the rules above. ``frcp(+-0) = +-Inf`` and ``frcp(+-Inf) = +-0``.
  Denormal ``x`` counts as zero.

So a zero 1/w plane gives infinite reciprocals, and the products are then NaN or infinite. The block passes these
through. It does not treat them as errors.

Tile
----

Units
~~~~~

================ ===============================================================================================
unit             job
================ ===============================================================================================
capture          two-beat capture of the payload at the bc_* pins, and a hold copy for the quad's eight cycles
sample search    ``SEARCH_WIDTH`` lanes, sums, count and lowest-rank covered sample, one half coarse pixel a cycle
edge test        ``E_e`` at each coarse pixel's origin, and the three ``T_e`` tests on the sums
mean and snap    the two divisions ``16*S/n`` and the choice of mean, snapped sample or center
plane evaluation two plane units, each ``fadd(fadd(fmul, fmul), C)``
reciprocal       one ``frcp`` unit
perspective mul  one ``fmul`` unit, ``b1`` then ``b2`` of each coarse pixel
derivatives      one ``fadd`` unit for the four differences
output           result assembly, the output register at the tr_* pins, and the idle clock gate
================ ===============================================================================================

One tile finishes one quad every eight cycles, so the FP32 units are shared. A coarse pixel leaves the search every
two cycles. Its three plane evaluations take two plane units for two cycles (``q`` on unit 0 in the first cycle,
``p1`` on unit 1 in the first, ``p2`` on unit 0 in the second), the reciprocal unit takes one ``q`` every two
cycles, and the perspective multiplier takes ``b1`` and ``b2`` in consecutive cycles. ``SEARCH_WIDTH`` is a package
parameter. The RTL supports 32 and 64 and rejects any other value at elaboration. At 64 the search takes a whole
coarse pixel in one cycle and stays idle in the next, so the schedule after it is the same.

Arithmetic pipeline registers are named ``<unit>_s<N>_<signal>``, except three groups of the edge unit:
``edge_origin`` (E at the coarse pixel's origin, the accumulator), ``edge_hold_right`` (the step to the right) and
``edge_hold_diagonal`` (the step down and back, ``down - right``). The own stage check measures these as stages of
their own, lists the unit's hold, select and load registers by name, and fails on any other register that it cannot
place. No pipeline register drives more than 24 sinks,
counted through buffers and inverters. Registers that feed whole multiplier or search trees (plane coefficients, the
captured coverage and table entries, the search's select lines, the reciprocal's fraction and remainder) are therefore
held in several copies in the RTL, each feeding its share of the tree. The reciprocal's table index reaches its two
tables through one gate on a kept wire instead, so its register drives a single load.

Size
~~~~

The plan estimated 28,000 cells a tile. At ``SEARCH_WIDTH`` = 32 the tile synthesizes to about 46,500 cells (8,345
registers, 6,760 um2 of cells), and at 64 to about 1,500 more, so 32 is kept as the nearer of the two. The tile stays
far from 28,000, so the planned size is corrected to 47,000 cells a tile, about 49,000 once placed with scan and
repair. The FP32 units take about 22,000 of them (the two plane units 15,300, the reciprocal 3,700, the multiplier
2,000, the adder 1,200), the edge test about 10,600 and the search, mean and snap, capture and output the rest.
Synthesis picks between internal builds, so near-identical RTL has come out anywhere from 44,100 to 47,700 cells.
Nothing was padded or cut to reach a size. The flops of ASAP7 have only an inverted output, so wide holding registers
store the complement (names ending ``_n``) to save an inverter a bit.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The latency ``L`` is 34 cycles: ``res_valid`` is high after edge ``E0+34`` for a quad accepted at ``E0``, against
a bound of 37. The tile counts its schedule from the edge that captures beat 0 (tile edge 0, which is ``E3``), and
coarse pixel ``c`` reaches each step ``2c`` edges after coarse pixel 0. The table gives coarse pixel 0.

======================================================== ============ ==========
step                                                     tile edge    top edge
======================================================== ============ ==========
quad accepted into the ingress register                               E0
SRAMs take the record and row address                                 E1
beat 0 in the side's bus register                                     E2
beat 0 captured by the tile                              0            E3
beat 1 captured by the tile                              1            E4
search totals of coarse pixel 0 (two halves)             4            E7
edge test, mean and snap done, evaluation position       6            E9
1/w plane ``q`` (plane unit 0, 8 stages)                 14           E17
reciprocal ``r`` (5 stages)                              19           E22
``b1`` (multiplier, 2 stages), ``b2`` one edge later     21, 22       E24, E25
``b2`` of coarse pixel 3                                 28           E31
last derivative (adder, 3 stages)                        29           E32
tile output register ``tr_*``                            30           E33
collector register ``res_*``                                          E34
======================================================== ============ ==========

The stage counts of the FP32 units are package constants (``cps_fp_pkg``), and the tile's schedule is derived from
them, so a change of a unit's depth moves the schedule with it. The margin of three cycles to the bound is kept for a
register stage in the north or south strip, should the layout need one.

Clock gate
~~~~~~~~~~

Each tile has one clock gate at its clock root. It is enabled by the tile's pipeline occupancy (including the output
register's valid bit, so the output clears after the last result), by the tile's reset, by the registered wake-up,
and by ``test_mode``. The wake-up register and the gate itself run on the ungated clock. The layout sizes the gate
to ICGx2 in LVT, because at the root of an 8,000-register tree the RTL's ICGx1 has 70 ps of setup at the slow
corner and its enable from the reset missed (run tile-04). The feeder raises a tile's
``bc_wake`` one cycle before beat 0, because the gate is clocked earlier than the tile's registers by the tile's
tree delay and a select that arrives in the same cycle would miss it.

Top
---

======================= ====================================================================================
unit                    job
======================= ====================================================================================
ingress                 quad and record input registers, registered ``quad_ready`` and ``prim_ready``
write buffer            one record, written in the slot that the held-off quad frees, with a bypass
primitive buffer        four ``fakeram_256x128`` as 256 records of 512 bits (record bits 128j+127 : 128j in j)
sample tables           four ``fakeram7_64x256`` as 64 rows of 1,024 bits (row bits 256j+255 : 256j in j)
APB target              registers, row staging, table commands and the bank select, crossings to ``clk``
feeder                  tile order, side payload registers, two-beat side buses, wake-ups and selects
collector               output register of the OR of both sides' result buses
reset                   synchronizers for ``rst_n`` and ``presetn``, followed by two plain stages
======================= ====================================================================================

The SRAMs, the clock gates and the synchronizers sit behind wrappers (``cps_sram_256x128``, ``cps_sram_64x256``,
``cps_clock_gate``, ``cps_sync``).

Timing of a quad at the top, counted in clock edges from the edge ``E0`` that accepts it: the SRAMs take the
address at ``E1``; beat 0 is in the side's bus register at ``E2`` and is captured by the tile at ``E3``; beat 1
follows at ``E3`` and ``E4``. The tile's ``bc_wake`` is launched at ``E1``.

A record accepted at ``E`` is written at ``E+2``, in the slot of the quad that could not be accepted at ``E+1``.
``prim_ready`` is low in the cycle after an accepted record, so the write buffer needs one entry. A quad accepted at
the same edge as a record, for the same index, takes the buffered record (write first). Any later quad reads the
SRAM, which then holds it. The write buffer's control uses the reset two cycles late, so every accepted record is
written even if ``rst_n`` asserts at once.

Floorplan
---------

The outline is long and narrow, with the rasterizer to the north and the shader dispatcher to the south. The eight
tiles stand in one row, four on each side of a center region that holds the SRAMs, the feeder, the collector and the
APB target. Above the tiles a north strip carries each side's 847-bit broadcast bus east and west on M4 and M6, with
its repeaters. Below them a south strip carries each side's 449-bit result bus back, with the OR stage of each tile
placed in a fence under that tile. M7 is the top's only signal layer over the tiles and runs north and south, so no
east-west bus crosses a tile. Every size below is derived by the floorplan scripts from the views and the netlist, and
follows the tile when it is rebuilt (run top-01).

================================= ========================= ===============================================
item                              size                      derived from
================================= ========================= ===============================================
tile core                         84.24 um wide             1,560 sites, so the top comes out near 5:1
tile height                       159.84 um (576 rows)      60% utilization of the routed tile's cells
tile pin bands                    2.16 um north and south   outside the core, so no M5 strap reaches a pin
north strip                       44.82 um                  two 847-bit buses on M4 and M6 at 52% of the
                                                            tracks, and repeaters
south strip                       23.76 um                  two 449-bit buses on M4 and M6 at 52% of the
                                                            tracks, and the OR fences
channels between tiles            4.32 um                   at most 12 um; 10 steps of the 0.432 um grid
center region                     389.66 um                 what 52% utilization of the routed top leaves
launch fence                      41.04 x 43.20 um          launch registers at a density of 0.35, at the
                                                            top of the tile band under the north strip
top die                           1,111.10 x 232.74 um      4.8 : 1
top utilization                   52%                       cells, SRAMs and tiles over the core, in the
                                                            routed top
================================= ========================= ===============================================

Outline derivation
~~~~~~~~~~~~~~~~~~

Both outlines are sized for the cells that the routed designs hold, not for the scan netlist alone. The growth from
the scan netlist to the routed layout was measured in the routed designs of runs tile-07 and top-10 (fill cells left
out) and is written into each floorplan script, which sizes the core from the netlist it reads and that growth:

======================== ======================= ======================================================
cps_tile                 cells, um2              cause
======================== ======================= ======================================================
scan netlist             46,526, 7,365.0
hold buffers             2,244, 177.3            578 of the 1,585 chains start at a broadcast input,
                                                 whose hold budget is 0 ps
port buffers             1,283, 96.4             one at each input and output
clock tree               240, 68.4
taps                     1,893, 55.2
setup repair             754, 51.8
resized logic            44.2
routed                   53,199, 7,858.3         growth 6.70%: the core is sized for 1.067 times the
                                                 scan netlist at 60%
======================== ======================= ======================================================

======================== ======================= ======================================================
cps_top                  cells, um2              cause
======================== ======================= ======================================================
scan netlist             18,015, 3,102.9
bus repeaters            14,486, 3,801.7         designed: broadcast and result chains
hold buffers             8,420, 652.6
setup repair             6,516, 647.7
resized logic            390.7
taps                     12,911, 376.5
port buffers             1,319, 98.6
clock tree               407, 69.5
wire repair              116, 9.3
routed                   62,772, 9,149.4         growth 6,046.5 um2, added to the cells, SRAMs and tiles
                                                 at 52%
======================== ======================= ======================================================

The tile's hold buffers were not cut at their cause: the top's hold at the tiles' broadcast pins has only +41 ps at
FF (run top-10), so a larger hold budget at the tile's inputs would move those buffers into the top's north strip.

At the top the extra area went mostly into height. A wider top lengthens the broadcast to the end tiles and the
result chains from them, which held the top's worst setup paths (+5.6 ps and +7.8 ps at SS in run top-10), while
taller strips lengthen no bus and give the repeated buses, their hold buffers and repair more room. Each strip is a
tenth taller than at the first outline, which takes the buses from 57% to 52% of the strips' M4 and M6 tracks; the
rest of the area widens the center by 31 um, and the outline goes from 5.0 : 1 to 4.8 : 1.

The plan put the east tiles mirrored (MY) so that their pin edges keep their sides. The kit's M3 and M5 tracks have
offsets that no shift of a mirrored tile can match on both layers, and the router found no access to 1,432 mirrored M5
pins (run top-04). Every tile therefore stands R0. Its broadcast pins still face north and its result pins south, and
each bus bit reaches the same place on every tile.

In the center the primitive-buffer SRAMs lie toward the north, near the quad and record pins, and the table SRAMs
toward the APB path. Each SRAM's pin edge faces the feeder logic. The feeder's launch registers sit in a fence at
the middle of the center, at the top of the tile band right under the north strip, where their buses go; the
farthest tile's far end is 553 um along the strip from the middle. In a fence the band's height (run top-10) launch
registers stood up to 150 um below the strip, and the worst broadcast path spent 220 ps in repair buffers on that
way before its first repeater. Each broadcast bit is a chain of BUFx12f
repeaters, one over each tile's pins and one between the launch registers and the first tile, so that no stage
drives more than 120 um (run top-02). The result chains have a BUFx12f repeater beside each tile's result pin and
each OR stage's output, and more at most 100 um apart. No repair resizes the repeaters: cut down to BUFx3, they took
twice the planned 55 ps per 100 um (runs top-06 and top-08).

The clock enters at the middle of the north edge. A trunk of BUFx24 repeaters runs west and east along the foot of
the north strip to a balanced branch on each side, and delay buffers ahead of the earlier of the trunk and the top's
register tree balance a tile's registers (one trunk delay and the tile's insertion delay of about 250 ps from its
slow view) against the top's registers (run top-03). The SRAMs' clock pins hang on leaf buffers of the register tree. The balance is
taken again on the extracted routes, where delay buffers that the global routes' longer reading of the trunk put
ahead of the register head come out again (run top-11). The collector's capture registers take one delay buffer more
on each leaf, since the result chains from the west tiles end there with the least slack, while the registers drive
the result ports with over 140 ps in hand (run top-11). They are port registers, so their clock must stay within 5% of
the period (41.65 ps) of the mean arrival of the clock's registers, and its edge within 60 ps at TT: a BUFx2 on every
leaf put two leaves 58 to 70 ps late and gave a 62.5 ps edge at 19 to 22 sinks (run top-12). The delay is a BUFx3, on
the leaves whose registers stay within 30 ps of the mean with it (20 ps assumed for the buffer before routing, each
leaf measured again after, and its buffer taken out again past 30 ps); the two leaves already 11 and 14 ps late keep
their clock.

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile's constraints count its port budgets from the mean clock arrival at its port registers. The broadcast
inputs get 500 ps of the 833 ps period: from the launch registers at the middle of the top, the farthest tile's far
end is 553 um along the north strip and some 100 um up from the fence, which at about 55 ps per 100 um of M6 with
BUFx12f repeaters and 100 ps of clock to output comes to about 460 ps at SS. The result outputs get 550 ps: 553 um
back along the south strip (about 305 ps) and three OR stages (about 130 ps) to the collector register's setup,
about 435 ps. The top times the real paths through the tile's views, so these budgets only divide the period for
the tile's own closure.

Power grid
~~~~~~~~~~

The tile has M1 and M2 followpins and M5 and M6 straps at a 5.4 um pitch, with its supply pins on M6. The top adds
M5 straps over the SRAMs' M4 pins, M7 straps over the tiles and SRAMs, and an M8 and M9 mesh, fed at points on the M9
straps. Static IR drop is at most 2% per rail, shared as 0.5% in the tile and 1.5% at the top. The top's feed pitch
comes from a static estimate with each tile's power taken from its routed database at the typical corner (225 mW a
tile): 10.8 um gives 0.84% and 21.6 um gives 1.66%, so the top is fed every 10.8 um (run top-01). Sign-off, with each
tile at the 6.7 mW of its own run, reads 0.50% on VDD and 0.53% on VSS at the top (run top-09).

Clocks, resets and modes
------------------------

========= ========= ============ =============================================
clock     port      period       domain
========= ========= ============ =============================================
clk       clk       0.833 ns     quads, tables, tiles, results
pclk      pclk      5.0 ns       APB, any period of 5.0 ns or more, asynchronous to clk
========= ========= ============ =============================================

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns with ``scan_en`` and ``test_mode``
high. The design has full scan, and no chain mixes clocks. ASAP7's scan flops have no asynchronous reset, so
datapath registers have no reset and control registers use a synchronous reset. Asynchronous reset flops are used
only in the two reset synchronizers and in the five flops that drive the crossing (``xfer_req`` on the APB side, and
``xfer_ack``, ``crossing_ready``, ``crossing_bank`` and ``bank_request`` on the compute side). These nine are the only
flops outside the scan chains. The five crossing flops are cleared by their own domain's synchronizer as soon as its
reset asserts, so that the other domain never sees their power-up state, even with this domain's clock stopped.
No other flop of their own domain reads them. Each synchronizer's output passes through two plain flops on the same clock,
and every synchronous reset and clock-gate enable is taken from the second, so that both assertion and release of a
reset are timed.

``rst_n`` resets the ``clk`` domain alone and ``presetn`` the ``pclk`` domain alone. What each does at the ports is
in the interface document. The table bank select has its master copy in the APB registers and a copy in the ``clk``
domain. Whichever domain is reset alone reloads its copy from the other one, and the default bank 0 is used only when
both domains have been reset.

Crossings use a four-phase request and acknowledge handshake with held data. The request is synchronized into
``clk``, the acknowledge into ``pclk``, and the data is held stable from before the request until after the
acknowledge.

Hand-off views
--------------

``make handoff`` writes each level's hand-off into build/handoff/: the GDS, the LEF, Liberty models at SS, TT and
FF with their operating conditions named, the netlist with and without supply pins, the SPEF of each corner, the SDC
of each mode as the timer writes it once it has read the constraints, and a manifest of every file with its size,
SHA-256, commit and sign-off run.

Port timing of the models
~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` reads each level's hand-off as chip integration would and times every ``clk`` port twice under
the same constraints: through the routed netlist with its parasitics and through the Liberty model alone, at SS and
at FF, with the 5% on-chip variation of the constraints on both sides. A model's setup or hold slack at a port may
read at most 2 ps better than the netlist's and at most 15 ps worse:

- Better is the dangerous side, since it hides a miss in the level above. The model is written from the same netlist
  and parasitics, and the check times both at an input edge of 20 ps, a point of the model's tables, so only the
  model's rounding and its one arc for all of a port's paths, taken at the port's edge where the netlist sees the
  edge degrade along the port's net, separate the two. That is worth a few ps at most, and 2 ps is the share of the
  top's 8 ps hold uncertainty that a model may take. The flat timing own check times the tiles as netlists and does
  not rest on the model at all.
- Worse costs the level above margin but hides nothing. A port whose paths differ in their slew sensitivity gets
  one arc for all of them; 15 ps (1.8% of the period) keeps the model fit to close the top on.

Run handoff-01 measured the models at most 1.8 ps (tile) and 2.0 ps (top) better than their netlists, at a few
broadcast and record inputs, and at most 1.8 ps worse.

Verification
------------

The reference model (model/) is written from this specification and generates each bench run's stimulus and expected
results into tests/cases/. The self-checking bench (tb/) is written from this specification too. It checks every
result and that every quad's latency is the same. The sustained workload prints ``FIGURE quad_throughput`` and
``FIGURE latency_cycles``. Other runs cover each reset alone in mid-traffic, collisions of records and quads on one
index, APB table read-back and rewrites under traffic with a bank switch, sparse traffic in which every tile goes
idle, APB errors and the arithmetic's special cases.

RTL freeze
----------

The RTL is frozen at commit ea2ca32. The first full pass at both levels (runs tile-05 and top-06 to top-08) reached GDS
and sign-off with no further change to it: the top's last timing misses were closed in the layout. A later RTL change
needs a reason from a report, a review or a failing test.

The outline at the freeze is sized for the routed designs, with the growth from the scan netlist that the routed
runs tile-07 and top-10 measured (section Floorplan, Outline derivation), so that the routed tile holds 60% and the
routed top 52%. The specification's limits hold the die areas to at most 14,000 um2 and 262,000 um2.

========= =========================== =========================== ================
level     die                         core                        die area
========= =========================== =========================== ================
cps_tile  86.40 x 159.84 um           84.24 x 155.52 um           13,810.2 um2
cps_top   1,111.10 x 232.74 um        1,106.78 x 228.42 um        258,598 um2
========= =========================== =========================== ================

The first outline (tile 86.40 x 150.12 um, top 1,080.00 x 216.54 um) was sized for the scan netlist alone, and the
routed designs came out at 64.0% and 54.6%.
