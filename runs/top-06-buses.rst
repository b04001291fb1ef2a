top-06: the top rebuilt on the final RTL, and why its buses were slow
=====================================================================

The top was rebuilt from synthesis on the committed RTL (the collector holding only the 430 result bits) with the
flow of bf15ef2: OR stages at OR2x6, the tiles' scan links timed at the period, and an ECO that aims 30 ps past
zero. It reached GDS, and its whole sign-off run (run top-06 in runs/signoff.csv) judged this layout.

==================  ===========  ==========  ==========  ============  ============
figure              placement    tree        global      detailed      ECO
==================  ===========  ==========  ==========  ============  ============
setup WNS           -86.9 ps     -150.7 ps   -93.1 ps    -97.0 ps      +18.3 ps
setup TNS           -4.31 ns     -243.2 ns   -53.7 ns    -23.2 ns      0
hold WNS (fast)     -2.4 ps      +1.1 ps     +0.9 ps     -5.4 ps       +3.7 ps
cells               42,444       \-          \-          52,622        54,637
SLVT                0            0           0           0             38.9%
==================  ===========  ==========  ==========  ============  ============

The ECO closed setup in the flow, but by making 21,235 cells SLVT (38.9%, against the specification's 35%).
Repair swapped 9,012 cells to SLVT over 2,429 failing endpoints, which are nearly all on the two buses:

    -97.00  u_feeder.feed_bus_west[23] -> g_tile[6].u_tile/bc_data[23]      1,056 endpoints under zero
    -67.39  g_tile[7].u_tile/tr_data[122] -> u_collector.res_used[122]         149 endpoints under zero

Both buses took about twice what the plan allows. The broadcast to tile 6 spent 530 ps from the feeder's register to
the tile pin, over some 480 um, against the plan's 55 ps per 100 um with BUFx12f on M6. The return from tile 7 took
627 ps, of which the three OR stages took 115. Three causes showed in the paths and the routes:

- Repair had cut the BUFx6f repeaters down to BUFx3 and BUFx4 (setup repair may resize them from the tree on), and
  each stage then took 40 to 90 ps on 15 to 28 fF of wire.
- 17% of the broadcast's wire lay on M2, whose resistance is four times that of M6 (by the kit's wire values). M4
  held 35%, M6 30%, M7 8%.
- Timed global placement had buffered some tiles' result nets before the result repeaters went in. Such a net then
  ended at a buffer beside the tile pin, got no repeater of its own, and a BUFx2 drove the next 180 um.

The clock was a lesser part. The feeder's launch registers sit 75 ps behind the registers' mean, and 5% derates
on two separate trees of 400 to 750 ps cost some 50 ps on every crossing between the top and a tile.

Fix, tried in top-07: BUFx12f repeaters on both buses, kept at their size through every repair; the result nets
left untouched by the placer until their repeaters go in; and the buses held to M4 to M7 by the router's own net
layer setting.
