clean-01: make signoff from a clean checkout of the release commit, under the release bars
==========================================================================================

``make clean-signoff SIGNOFF_FLAGS=--release`` at commit ad8fab4 (clean): a fresh clone beside the checkout, its build
folder an empty link into the cache, then ``make signoff`` there. One run rebuilt both levels from the RTL, ran the
sign-off command under the release bars at each level and every own check::

    03:33 start
    03:37 PASS  build-tile
    03:54 PASS  build-top
    04:21 PASS  signoff-tile-run
          SIGNOFF PASS cps_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    04:57 PASS  own-checks
          own checks: 10 passed, 0 failed
    08:06 PASS  signoff-top-run
          SIGNOFF PASS cps_top: 31 passed; not applicable: frozen, antenna, faults

All five parts passed, but the target itself then exited with an error: its count of the parts ran ``grep -l fail``,
which finds nothing when nothing failed and so returned 1, and under the shell's pipefail and -e that stopped the
recipe before its summary line. The count is fixed in signoff.mk (commit after this record's data; the same logic
checked on five passing and on one failing part status). Nothing that the parts built or judged depends on it.

Layouts
-------

Both levels came out byte-identical to the layouts judged before: the tile's eco.def equals run tile-08's
(02bec6bd...), the top's eco.def equals run top-13's (193058e5...). The GDS of each level differs only in the time
stamps of its library and structure headers (records BGNLIB and BGNSTR; compared record by record against the build
of run top-13); the geometry is equal.

cps_top under the release bars (3 h 45 min, -j 10)
--------------------------------------------------

::

    PASS  slack        setup/func/SS  +12.3 ps  u_feeder.feed_bus_east[420] -> g_tile[7].u_tile/bc_data[420]
                       hold  +2.1 ps at FF
    PASS  clocks       port_skew/func/SS/clk 31.6 ps (at most 41.65), u_collector.res_used[87]; 0 of 1259 over
                       slew/func/TT 43.7 ps (at most 60); 0 of 5802 pins over
    PASS  power        131.9 mW on the workload at TT (tiles and SRAMs included)
    PASS  ir           0.489% on VDD, 0.480% on VSS (at most 1.5), at the 2,142 and 2,163 feed points
    PASS  lvs          10,142 s;  routing 13,170 s;  drc 13,477 s
    PASS  record       17 of 17: every figure within 2% of runs/signoff.csv (top-12's row); setup +12.3 ps
                       against +22.6 ps recorded, within 16.7 ps

The other checks passed as well: lock, rebuilt, size, structure, design, equiv, coverage, bench, gatesim, rtl,
placement, mutants, grid, electrical, parasitics, corners, crossings, constrained, exceptions, sdc, macros, levels
and goals (die 258,598 um2; latency 34 cycles; throughput 1.00).

cps_tile under the release bars (44 min, -j 6)
----------------------------------------------

Every figure equal to run tile-08's: setup +2.9 ps at SS, hold +9.0 ps at FF, 6.647 mW, 46,526 synthesized cells,
die 13,810 um2. drc ran on 36 of 144 windows (its default draw). The rtl check notes 374 of 25,696 compare points
resting on 20,000 random cycles; the mutant survivors (the tile clock gate's test pin inverted, a hold register's load
stuck at 1) are of the kinds that the verification document gives as changing no port value.

Own checks
----------

fan-out 24 at most; stages at least 83.1%; SLVT 8.69% (tile), 0.34% (top); floorplans 59.9% and 52.0%, channels
4.32 um; four-state reset 0 unknown outputs; scan shift 4 tile chains and 9 top chains; flat timing +9.6 ps setup at
SS, +3.0 ps hold at FF.

Compared with the README
------------------------

Each figure of the README's table that earlier runs gave (tile-08, top-12, top-13, own-13, handoff-03) was measured
again here and is equal, but for the top's setup slack, which run top-12 gave as +22.6 ps on the earlier ECO; the
README's table now names this run. Hand-off: ``make handoff handoff-check`` in this run's clone and folder (run
handoff-04, manifests naming commit ad8fab4 (clean) and run clean-01): 2 passed; the models' comparisons equal those
of run handoff-03, and every hand-off file but the GDS (time stamps) has the same SHA-256.
