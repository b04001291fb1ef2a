Integration notes
=================

mildenhall-cps is handed to chip integration as one hardened block, ``cps_top``, with eight copies of the hardened
``cps_tile`` inside it. This page says how to place and connect it and what the chip must provide. The ports and
their behaviour are in the interface document, and the state of sign-off is in the README. Figures name the run
that made them; the runs' records are in runs/.

The figures on this page come from run clean-01, which signed off both levels under the release bars at commit
ad8fab4 (release 1.0): the tile of run tile-08 and the top with the ECO of commit 9275e27, rebuilt there
byte-identical. The hand-off was built and read back in that run's folder (run handoff-04). Power and IR drop at the
top are clean-01's, and equal to run top-12's to the figures given here.

Views
-----

``make handoff`` builds the hand-off of both levels from the checkout, one folder a level:

============================ ============================================ ==========================================
view                         build/handoff/cps_top/                       notes
============================ ============================================ ==========================================
GDS                          cps_top.gds                                  each tile's GDS merged in; the SRAMs are
                                                                          empty cells (see SRAMs below)
LEF                          cps_top.lef                                  abstract; every layer closed over the die
Liberty                      cps_top.slow.lib, .typical.lib, .fast.lib    operating conditions SS (0.63 V, 100 C),
                                                                          TT (0.70 V, 25 C), FF (0.77 V, 0 C)
netlist                      cps_top.v, cps_top.pg.v                      without and with supply pins
SPEF                         cps_top.slow.spef, .typical.spef, .fast.spef one set of extraction rules: equal values
SDC                          cps_top.func.sdc, cps_top.shift.sdc          as the timer holds them: budgets as numbers
manifest                     manifest.tsv                                 size and SHA-256 of each file, the commit
                                                                          and the sign-off run
============================ ============================================ ==========================================

build/handoff/cps_tile/ holds the same views of the tile. ``make handoff-check`` reads both hand-offs back as an
integrator would and compares each Liberty model's port timing with the routed netlist's (specification, section
Hand-off views).

Each Liberty view is written in a session that has only its own corner loaded, from constraints without the ports'
driving cells, because a session with both corners gives the fast view the slow clock-to-output and hides hold misses
above it. The models' delay arcs carry no on-chip variation: the chip's constraints apply theirs, as ``cps_top``'s
own constraints do to the tile (5% early and late). Their setup and hold arcs were written under the block's 5%.

Placement
---------

================================ ===========================================================================
die                              1,111.104 x 232.740 um (258,598 um2), origin at the lower left corner
orientation                      R0 as delivered: the quad and record ports face north to the rasterizer and
                                 the results south to the shader dispatcher. Mirroring about the y axis (MY)
                                 keeps those edges; the block was not built or checked in any other orientation
layers                           signals on M2 to M7, power on M7 to M9; the abstract closes M1 to M9 over the
                                 whole die, so nothing of the chip may route over the block
keep-out                         none inside the block is offered; leave the chip's routing a channel of at least
                                 2.16 um (the block's pin band) at the north, south and west edges to reach the pins
================================ ===========================================================================

Pins
~~~~

======== ======== ============================================= ==========================================
edge     layer    ports                                         span along the edge
======== ======== ============================================= ==========================================
north    M5       clk, rst_n, quad_* (295), prim_* (522)         x 520.8 to 665.4 um; clk at x 555.6 and
                                                                rst_n at 550.6, at the middle
south    M5       res_valid, res_data (448)                     x 519.9 to 602.0 um
west     M4       pclk, presetn, apb_* (81), scan_en,           y 2.2 to 229.0 um
                  test_mode, scan_in (9), scan_out (9)
M9       M9       VDD, VSS                                      the block's M9 straps
======== ======== ============================================= ==========================================

The pins' exact shapes are in the LEF. The north and south pins stand over the center region between the inner tiles,
where the feeder and the collector are.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V nominal. ``cps_top`` takes them on its M9 straps, which run
north and south at a 10.8 um pitch (1.6 um wide), and the chip feeds them at the points that
signoff/cps_top.sources.toml lists: 2,142 points on the 102 VDD straps and 2,163 on the 103 VSS straps, 10.8 um
apart along each strap. The static
drop is at most 2% per rail, shared as 0.5% inside each tile and 1.5% at the top. On the sustained workload the block
draws 131.9 mW at TT (tiles and SRAMs included, the SRAMs at 3 mW each, an estimate; run clean-01), about 188 mA in
each rail at 0.70 V, some 88 uA a feed point on average. The static drop was 0.49% on VDD and 0.48% on VSS at the top
(run clean-01) and 0.18% and 0.23% inside a tile (run tile-08): added up, 0.67% on VDD and 0.71% on VSS, against 2%.

M8 and M9 are reserved for power over the whole block. The tile's supply pins are on M6, and the top joins them with
M7 straps.

Clocks and resets
-----------------

``clk`` (833 ps) enters ``cps_top`` at the middle of its north edge and ``pclk`` (5.0 ns, asynchronous to ``clk``) on
its west edge. The block's port budgets count from the mean clock arrival at its port registers, so the chip's clock
tree should deliver ``clk`` to the pin as to any other sink of that tree, with the insertion delay that the models
carry (``min_clock_tree_path`` and ``max_clock_tree_path`` of the pin ``clk``, at a 20 ps clock edge):

========= ================= =================
level     SS, early - late  FF, early - late
========= ================= =================
cps_top   625 - 711 ps      348 - 451 ps
cps_tile  231 - 254 ps      145 - 159 ps
========= ================= =================

``rst_n`` and ``presetn`` may be asserted at any time, asynchronously. Each must be held for the number of cycles
that the interface document gives. At power-up both must be asserted, and ``presetn`` must be low before ``rst_n`` is
released. ``pclk`` may run at any period of 5.0 ns or more.

Port budgets
~~~~~~~~~~~~

================================= ======================= ===================================================
ports                             budget outside the block reference
================================= ======================= ===================================================
quad_*, prim_* inputs              375 ps                 clk, mean arrival at the port registers
quad_ready, prim_ready             375 ps                 clk
res_valid, res_data                333 ps                 clk
apb_* inputs and outputs           2.0 ns                 pclk
every port in scan shift           3.0 ns                 the shift clock, 10 ns
================================= ======================= ===================================================

Every port is specified with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load. The dispatcher cannot stall the block,
and ``res_valid`` is high for exactly one cycle per result.

Test
----

The block has full scan. ``scan_en`` and ``test_mode`` are low in functional use; in shift both are high and both
clocks run at 10 ns (100 MHz). The chains (own scan-shift check, make own-checks):

========== ======== ============ ==================================================================
chain      clock    flops        path
========== ======== ============ ==================================================================
0 to 7     clk      9,026-9,027  the top's own clk registers (681 or 682), then one tile's four chains
8          pclk     347          the APB target's registers
========== ======== ============ ==================================================================

ASAP7's scan flop has only an inverted output, so chains 2, 3, 7 and 8 invert from scan_in to scan_out and the others
do not. ``scan_in`` and ``scan_out`` are on the west edge.

SRAMs
-----

The eight SRAMs (four ``fakeram_256x128`` and four ``fakeram7_64x256``) have no layout in the kit. In the top's GDS
each is an empty cell of its master's name that holds only its outline (layer 235), so the memories' own layouts
and timing come with the memories at integration and must be merged by cell name. Sign-off draws them as their LEF
pins. They have only a typical timing view, derated by 10% at every corner, so every figure that involves them
(timing into and out of them, the top's power and IR drop) is an estimate until their own views replace it.
