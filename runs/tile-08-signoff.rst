tile-08: the tile on the outline sized for its routed cells, and its sign-off
============================================================================

The tile's first outline was sized for 60% of the scan netlist's cells, and the routed tile of run tile-07 held
64.0% of its core, so its floorplan check failed. The floorplan script now sizes the core for the scan netlist times
the growth measured in that routed tile (commit 26cf6f0):

===================  ============  ==========  ====================================================================
growth               cells         um2         cause
===================  ============  ==========  ====================================================================
hold buffers         2,244         177.3       1,585 chains, 578 of which start at an input port or its buffer:
                                               the broadcast inputs' hold budget is 0 ps
port buffers         1,283         96.4        one at each input and output
clock tree           240           68.4
taps                 1,893         55.2
setup repair         754           51.8
resized logic                      44.2
total                              493.3       6.70% of the scan netlist's 7,365.0 um2
===================  ============  ==========  ====================================================================

The hold buffers were not cut at their cause. A larger hold budget at the broadcast inputs would let the tile drop
them, but the top's hold at those pins had only +41 ps at FF in run top-10 (g_tile[1].u_tile/bc_data[14]), so the
buffers would move into the top's north strip.

The core is 576 rows (155.52 um) instead of 540, and the die 86.40 x 159.84 um (13,810.2 um2, against the
specification's goal of at most 14,000 um2). The port budgets stay at 500 ps in and 550 ps out, re-derived in the
tile's constraints for the new top: the farthest tile's far end lies 553 um from the middle.

The flow (make gds-tile views-tile picture-tile, 8 threads, commit 26cf6f0)
---------------------------------------------------------------------------

==================  ===========  ==========  ==========  ============
figure              placement    tree        route       ECO
==================  ===========  ==========  ==========  ============
setup WNS           -3.3 ps      -17.2 ps    +3.0 ps     +1.8 ps
hold WNS (fast)     -7.2 ps      +6.0 ps     +2.0 ps     +9.0 ps
utilization         58%          60%         60%         60%
==================  ===========  ==========  ==========  ============

The detailed router ended with no violation, and the floorplan check on the final layout reads 59.9% (own check,
make own-checks).

First whole run: rtl failed
---------------------------

The first whole run on this layout (``signoff run signoff/cps_tile.toml -j 6 --record``) was stopped after its rtl
check failed; every other check that had ended by then passed::

    FAIL  rtl          4 of 5 items passed, 2057 s
          fail registers: 62 of 8505 registers' next states differ from the RTL:
               u_perspective.u_plane_second.pln_s3_aligned[10], ... and 57 more
          note: 35 registers of the RTL have no partner: u_perspective.u_plane_second.pln_s2_products[30], ...
          note: 35 registers of the final netlist have no partner:
               u_perspective.u_plane_second.pln_s1_products[0][13], u_perspective.u_plane_second.pln_s1_products[1][161], ...
          note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or
               recoded them, keep their names or list them in [[retimed]]

The synthesized netlist is byte-identical to the one of runs tile-05 to tile-07: synthesis run again with the
constraints of commit 0b19ced gave the same file. The unpaired names are the same registers: the RTL's flattened
pln_s2_products[0] to [30] and [58] are the netlist's pln_s2_products[1][0] to [1][30] and [0][26], and the RTL
names three bits of pln_s1_products by its net g_product[*].held. Synthesis recodes the second plane's
pln_s2_products as flip-flops with a synchronous reset. The check paired these bits on the earlier layouts and not on
this one, and equiv proved this final netlist equal to the synthesized one in the same run. signoff/cps_tile.toml now
lists the second plane's two product registers under [[retimed]] (commit 1509dad), as the check's note advises, so
that what they feed rests on its random runs.

The whole run
-------------

::

    signoff run signoff/cps_tile.toml -j 6 --record --out build/signoff/cps_tile

It took 47 minutes and passed::

    PASS  slack        30 of 30 items passed, 639 s
    PASS  rtl          6 of 6 items passed, 2667 s
          note: not a full proof: 374 of 25696 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 2408 s
          note: the deck ran on 36 of the die's 144 windows; --seed draws others
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS cps_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

==============================  ===================  ===================
figure                          tile-07              tile-08
==============================  ===================  ===================
die                             86.40 x 150.12 um    86.40 x 159.84 um
die area (goal at most 14,000)  12,970.4 um2         13,810.2 um2
utilization (routed)            64.0%                59.9%
setup, func, SS                 +7.1 ps              +2.9 ps
hold, func, FF                  +6.9 ps              +9.0 ps
power (workload)                6.72 mW              6.65 mW
IR drop (bar 0.5%)              0.16%                0.23%
wire length                     214,404 um           212,212 um
clock latency, skew             -                    246 ps, 11 ps
rtl points on random cycles     62 of 25,801         374 of 25,696
==============================  ===================  ===================

The two surviving mutants are those of run tile-06 (the clock gate's test pin inverted, a hold register's load stuck
at 1), and the verification document gives why neither changes a result. The own checks on this layout
(``make own-checks``): fan-out 24 at most, every arithmetic stage at least 83.1% of the period, SLVT 8.69%, floorplan
and 4 scan chains pass.
