Integration notes
=================

mildenhall-cps is handed to chip integration as one hardened block, ``cps_top``, with ``cps_tile`` hardened inside
it. This page says what comes with it and what the chip must provide. The ports and their behaviour are in the
interface document, and the state of sign-off is in the README.

Views
-----

``make`` builds every view from the checkout. Nothing below is committed, because netlists, layouts and parasitics
are build products.

============================ ====================================== ==========================================
view                         cps_tile                               cps_top
============================ ====================================== ==========================================
GDS                          build/cps_tile/cps_tile.gds            build/cps_top/cps_top.gds
LEF                          build/cps_tile/views/cps_tile.lef      build/cps_top/views/cps_top.lef
Liberty, SS 0.63 V 100 C     build/cps_tile/views/cps_tile.slow.lib build/cps_top/views/cps_top.slow.lib
Liberty, FF                  build/cps_tile/views/cps_tile.fast.lib build/cps_top/views/cps_top.fast.lib
netlist                      build/cps_tile/views/cps_tile.v        build/cps_top/views/cps_top.v
SPEF, each corner            build/cps_tile/views/cps_tile.*.spef   build/cps_top/views/cps_top.*.spef
SDC                          build/cps_tile/views/cps_tile.sdc      build/cps_top/views/cps_top.sdc
============================ ====================================== ==========================================

Each Liberty view is written in a session that has only its own corner loaded, from constraints without the ports'
driving cells, because a session with both corners gives the fast view the slow clock-to-output and hides hold misses
above it. Every timing figure that involves the SRAMs rests on their typical-only view, derated by 10% at both corners,
and is an estimate.

The eight SRAMs (``fakeram_256x128`` and ``fakeram7_64x256``) have no layout in the kit. In the top's GDS each is an
empty cell of its master's name that holds only its outline (layer 235), so the memories' own layouts must be merged
by cell name at integration. Sign-off draws them as their LEF pins.

Clocks and resets
-----------------

``clk`` (833 ps) enters ``cps_top`` at the middle of its north edge and ``pclk`` (5.0 ns, asynchronous to ``clk``) on
its west edge. The block's port budgets count from the mean clock arrival at its port registers, so the chip's clock
tree should deliver ``clk`` to the pin as to any other sink of that tree, with the latency that the top's Liberty view
gives. ``rst_n`` and ``presetn`` may be asserted at any time, asynchronously. Each must be held for the number of
cycles that the interface document gives.

Port budgets
------------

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

Power
-----

The block has one supply pair, VDD and VSS. ``cps_top`` takes them on its M9 straps, and the chip feeds them there on
the pitch that the top's floorplan gives (at most 1.5% static drop inside the top and 0.5% inside each tile, against 2%
per rail in all). M8 and M9 are reserved for power over the whole block. The tile's supply pins are on M6.

Test
----

The block has full scan. ``scan_en`` and ``test_mode`` are low in functional use. Chains 0 to 7 run through the top's
own ``clk`` registers and then through one tile's four chains each, and chain 8 holds the ``pclk`` registers. Shift
runs both clocks at 10 ns.
