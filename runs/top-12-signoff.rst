top-12: the top's whole run on the ECO of da9024b
=================================================

The layout of run top-11 with the ECO of commit da9024b (rst_n's port buffer back, a BUFx2 ahead of the collector's
capture registers on each of their 28 leaves), built by ``make gds-top views-top picture-top`` at commit 3506663,
where only the ECO stage ran again. The whole run, with the pending list empty::

    signoff run signoff/cps_top.toml -j 10 --record

    SIGNOFF FAIL cps_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, faults, record

It took 4 h 5 min; the routing check was the last to end (14,525 s), then levels, goals and the record. The tile's
run tile-09 ran beside it on 4 cores. The record wrote the top's figures to runs/signoff.csv (commit 6207be0).

What the ECO mended
-------------------

Both misses of run top-11 are gone::

    PASS  slack        42 of 42 items passed
          setup/func/SS  +22.6 ps  g_tile[4].u_tile/tr_data[92] -> u_collector.res_used[92]   (was -6.0 ps)
          hold/func/FF   +2.1 ps   u_feeder.feed_bus_west[805] -> u_feeder.feed_bus_west[835]/SI (a scan link)
    PASS  electrical   13 of 13 items passed
          port_buffers: 0 ports meet logic with no buffer or pad between                       (was rst_n)

What it broke
-------------

::

    FAIL  clocks       13 of 16 items passed
          fail port_skew/func/SS/clk: 0.069705 ns (at most 0.04165), u_collector.res_used[101]$_DFF_P_/CLK
               at 0.7476, mean 0.6779; 28 of 1259 port registers over
          fail slew/func/TT: 62.542 ps (at most 60), u_collector.res_used[378]$_DFF_P_/CLK; 79 of 5802 pins over
          fail slew/shift/TT: the same pins

The collector's capture registers drive the result ports, so they are port registers, and sign-off holds their clock
within 5% of the period of the mean arrival of the clock's registers. From the run's SS timing (build/signoff/
cps_top/timing/func/SS/sta.tsv), the delayed leaves' registers sat 1.5 to 69.7 ps after the mean:

==================================  ==============  ===============================================
leaves (BUFx2 ahead of each)        registers       clock after the mean, SS
==================================  ==============  ===============================================
clknet_leaf_6, clknet_leaf_7        13 + 15         58.5 to 69.7 ps (already the latest leaves)
five leaves                         10 to 14 each   36.6 to 39.6 ps
twenty-one leaves                   1 to 22 each    1.5 to 33.4 ps
==================================  ==============  ===============================================

The BUFx2's edge into 19 to 22 sinks was 87 ps at SS by its table and 62.5 ps at TT as sign-off read it. The fix
(commit 9275e27, run top-13) takes a BUFx3, leaves the two late leaves alone, and measures each delayed leaf again
once routed.

The other checks
----------------

Passed: lock, rebuilt, size, structure, design, equiv, coverage, bench, gatesim, rtl, crossings, mutants (27 of 30
and 19 of 20), grid, lvs (6,053 s), placement, electrical, parasitics, slack, corners, power (131.9 mW on the
workload at TT, tiles and SRAMs included), drc (8,812 s; 538 of 2,688 windows), macros, ir (0.489% on VDD, 0.480% on
VSS, bar 1.5%), sdc, constrained, exceptions, routing (0 violations, 0 opens), levels (the tile's run says PASS) and
goals (die 258,598 um2, at most 262,000; latency 34 cycles; throughput 1.00). The three survivors of the mutant draw
(a row select of a lane group, a carry of the reciprocal's remainder tree, a tile's occupancy enable) and the one in
control logic (a hold register's load) are of the kinds that the verification document gives as changing no port
value.

The hand-off of this layout was rebuilt and read back (run handoff-02), and the own checks passed on it (10 of 10,
flat timing +9.6 ps setup at SS and +3.0 ps hold at FF; run own-12).
