tile-06: the tile's sign-off on the frozen RTL
==============================================

The tile's layout is that of run tile-05, unchanged. Its PASS there predates commit ea2ca32, which changed two files
outside the tile (``rtl/cps_top_pkg.sv`` and ``rtl/cps_collector.sv``). The tile's own run does not read them, but its
testbench runs through the top, so its record of inputs holds their old contents, and the top's levels check in run
top-09 failed on that. We ran the whole tile sign-off again on the frozen RTL, at commit dc3caeb::

    signoff run signoff/cps_tile.toml -j 6 --record --out build/signoff/cps_tile

It took 62 minutes beside a first start of the top's run top-10, which the replacement of the machine cut off,
and passed::

    PASS  slack        30 of 30 items passed, 601 s
    PASS  rtl          6 of 6 items passed, 1207 s
    PASS  bench        13 of 13 items passed, 1420 s
    PASS  drc          3 of 3 items passed, 2045 s
    PASS  mutants      2 of 2 items passed, 2224 s
    SIGNOFF PASS cps_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Every figure equals run tile-05's (setup +7.1 ps at SS, hold +6.9 ps at FF, 6.72 mW, 46,526 synthesized cells,
214,400 um of wire), so runs/signoff.csv is unchanged. The notes are those of tile-05: the ``rtl`` check rests on
20,000 random cycles for 62 of 25,801 compare points, the shift mode's crossings were not searched, LVS on ASAP7
traces metal only, and the DRC deck ran on 36 of the die's 144 windows. Two mutants survived this draw, the clock
gate's test pin inverted and a hold register's load stuck at 1; the verification document gives why neither changes a
port value for an input that the interface allows.
