top-11: the top on the outline sized for its routed cells, and its sign-off
==========================================================================

Run top-10's layout held 54.3% of its core once placed and 54.6% after the ECO, against 52%, so the top's floorplan
check failed. This run rebuilds the top on the new tile of run tile-08 and an outline sized for the routed top.

Outline
-------

The floorplan script now sizes the core for the scan netlist's cells, the growth measured in run top-10's routed top
(6,046.5 um2: bus repeaters 3,801.7, hold buffers 652.6, setup repair 647.7, resized logic 390.7, taps 376.5, port
buffers 98.6, clock tree 69.5, wire repair 9.3), and the SRAMs and tiles, at 52% (commit 26cf6f0). The new tile is
9.72 um taller, and the top needs 252,800 um2 of core in all against 228,281 um2 before.

Where the area went follows the worst paths of run top-10, which ran along the buses to and from the end tiles::

    +5.6 ps  u_feeder.feed_bus_east[825] -> g_tile[7].u_tile/bc_data[825]     (broadcast, SS)
    +7.8 ps  g_tile[6].u_tile/tr_data[401] -> u_collector.res_used[401]        (result chain, SS)

A wider top lengthens both. The strips are a tenth taller instead (north 40.50 to 44.82 um, south 21.60 to 23.76
um), so each side's buses take 52% of their strip's M4 and M6 tracks instead of 57%, and the rest widens the center
by 31.1 um, 15.6 um on each side. The die is 1,111.10 x 232.74 um (258,598 um2 against the goal of at most
262,000), 4.8:1.

On top-10's worst broadcast path 220 ps went into six repair buffers between the launch register and the first
repeater (from u_feeder.feed_bus_east[825] CLK at 742 ps to bc_east_repeater_825_0's input at 1,016 ps), since the
launch registers' fence ran the tile band's full height and put some of them 150 um below the north strip. The fence
now stands at the top of the band under the strip, 41.04 x 43.20 um at the same density of 0.35.

The flow (make gds-top views-top picture-top, 8 threads)
--------------------------------------------------------

==================  ===========  ==========  ==========  ============  ============  ============
figure              placement    tree        global      detailed      first ECO     ECO
==================  ===========  ==========  ==========  ============  ============  ============
setup WNS           +24.2 ps     +2.0 ps     -57.6 ps    -103.9 ps     -11.1 ps      +4.5 ps
hold WNS (fast)     -6.2 ps      +6.2 ps     +2.8 ps     -2.1 ps       +2.2 ps       +3.2 ps
==================  ===========  ==========  ==========  ============  ============  ============

Against run top-08 (placement +12.7 ps, tree -21.6 ps, global -43.1 ps, detailed -65.2 ps) the placement and tree
gained 12 and 24 ps. Global overflow was 31 tracks (17 on M2 in the north strip), and the detailed router ended with
no violation.

The first ECO ended at -11.1 ps on the result chains from the west tiles to the collector::

    g_tile[4].u_tile/tr_data[92] -> u_collector.res_used[92]   -11.1 ps
        tile clock 571.5 ps, collector register's clock 699.0 ps

Its cause was the clock balance. On the global routes the trunk read 502.9 ps, and the balance there put delay
buffers ahead of the register head; extracted, the trunk read 434.2 ps, 80.4 ps earlier than the registers, and the
ECO matched that with three more buffers on the trunk. Both latencies then stood some 80 ps higher than balance needs,
and the 5% derates cost about 9 ps on every path between a tile and the top's registers. The ECO now takes the
register head's delay buffers out in that case (commit b5605be): three came out, the registers' mean arrival went
from 772.5 to 677.3 ps against a trunk and tile insertion of 692.2 ps, and the ECO ended at +4.5 ps setup and +3.2
ps hold. The broadcast path's launch register now reaches its first repeater through 86 ps of repair buffers::

    u_feeder.feed_bus_east[368] -> g_tile[7].u_tile/bc_data[368]   +12.7 ps (the flow's extraction, SS)
        CLK 739.6 ps, QN 817.5 ps, first repeater's input 903.9 ps, tile pin 1,272.2 ps

The own checks on this layout (make own-checks, 10 passed, 0 failed): the top's floorplan check reads 52.0% of a
1,106.78 x 228.42 um core, channels of 4.32 um, SLVT 0.07%, 9 scan chains, four-state reset with no unknown output,
and flat timing across both levels +5.0 ps setup at SS and +3.1 ps hold at FF (before: +2.5 and +5.7 ps on the layout
of run top-08).

The whole run
-------------

The whole run, after the tile's run tile-08 and with the pending list empty, on the layout of commit b5605be::

    signoff run signoff/cps_top.toml -j 10 --record --out build/signoff/cps_top

It had run 3 h 50 min when the session had to stop, with routing (and after it levels, goals and record) still
running; two checks had failed by then::

    FAIL  electrical   12 of 13 items passed, 6536 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
    FAIL  slack        41 of 42 items passed, 6550 s
          fail setup/func/SS: -0.005979 ns (at least 0), g_tile[4].u_tile/tr_data[92] to
               u_collector.res_used[92]$_DFF_P_/D; 2 of 20029 endpoints miss, by 0.01035 ns in all

and 25 passed (2 not applicable), among them::

    PASS  drc          3 of 3 items passed, 7308 s
          note: the deck ran on 538 of the die's 2688 windows; --seed draws others
    PASS  power        4 of 4 items passed, 8490 s
          note: each cps_tile counts with the 6.647 mW of its own run
    PASS  clocks       16 of 16 items passed, 9616 s
    PASS  sdc          21 of 21 items passed, 9619 s
    PASS  macros       15 of 15 items passed, 9645 s
    PASS  lvs          7 of 7 items passed, 11761 s
    PASS  ir           2 of 2 items passed, 12672 s

The run's power (132 mW on the workload, tiles and SRAMs included) and IR drop (0.49% on VDD, 0.48% on VSS, against
1.5%) come from its logs; it wrote no report.json and no --record before it was stopped, so runs/signoff.csv keeps
the top's figures of run top-10. Four mutants survived (a row select of a lane group, a carry in the reciprocal's
remainder tree, the tile's occupancy enable, a hold register's load), each of a kind that the verification document
gives as changing no port value.

Timing by corner, from the run's reports (SS setup, FF hold, func mode)::

    -6.0 ps  g_tile[4].u_tile/tr_data[92] -> u_collector.res_used[92]      (result chain, SS)
    -4.4 ps  g_tile[6].u_tile/tr_data[386] -> u_collector.res_used[386]    (result chain, SS)
    +4.9 ps  g_tile[6].u_tile/tr_data[296] -> u_collector.res_used[296]    (next worst, SS)
    +12.6 ps u_feeder.feed_bus_east[420] -> g_tile[7].u_tile/bc_data[420]  (worst broadcast, SS)
    +1.8 ps  u_feeder.feed_bus_west[805] -> u_feeder.feed_bus_west[835]/SI (worst hold, FF, a scan link)

The flow's extraction had read the worst result chain at about +4 ps: sign-off reads these chains some 10 ps worse.
On the worst one the tile's clock pin sees the edge at 478.6 ps through the west trunk, and the collector's register
at 610.6 ps through the register tree, so the tile's registers (some 260 ps of insertion inside the tile) launch
about 130 ps after the collector's register is clocked; the last hop from the inner tile's OR stage to the collector
takes 255 ps over four repeaters (result_repeater_248 to 251) and the collector's OR2x2. The broadcast paths, which launch from the
top's registers, have 12.6 ps, and the collector's registers drive the result ports with 145 ps in hand.

rst_n lost its port buffer in the tree stage: the placed top's rst_n drove rebuffer1546, and from the tree stage on
it drives the two synchronizer flops' RESETN pins directly, so setup repair there took the buffer out.

Both are now fixed in the ECO (commit da9024b), on the routed database of this run: rst_n's port buffer goes back
(insert_buffer on its net), and each leaf net that clocks the collector's capture registers (res_used and res_valid,
28 leaves) gets a BUFx2 ahead of those registers' clock pins. With the result chains no longer holding it back,
setup repair reached its 30 ps aim: the flow's ECO ends at +29.7 ps setup (worst on the east broadcast,
feed_bus_east[730] to g_tile[7]) and +3.1 ps hold, SLVT 0.5%, and flat timing across both levels reads +9.6 ps setup
at SS and +3.0 ps hold at FF (own check, run in a separate build folder). Sign-off has not judged that layout.

====================================  ==================  ==================  =========================
figure                                top-10              top-11              ECO of da9024b (flow)
====================================  ==================  ==================  =========================
die                                   1,080.00 x 216.54   1,111.10 x 232.74   same
die area (goal at most 262,000 um2)   233,863 um2         258,598 um2         same
utilization (own check, final)        54.6%               52.0%               -
setup, func, SS                       +5.6 ps             -6.0 ps             +29.7 ps (flow's extraction)
hold, func, FF                        +5.4 ps             +1.8 ps             +3.1 ps (flow's extraction)
flat timing, setup SS / hold FF       +2.5 / +5.7 ps      +5.0 / +3.1 ps      +9.6 / +3.0 ps
IR drop VDD / VSS (bar 1.5%)          0.50 / 0.53%       0.49 / 0.48%        -
verdict                               FAIL (stale rows)   FAIL (slack,        not run
                                                          electrical)
====================================  ==================  ==================  =========================
