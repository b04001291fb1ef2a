tile-07: the tile rebuilt by make and signed off again
======================================================

The machine that held the build folder was replaced, so make rebuilt both levels from the committed files at commit
20a2092 (``make gds-tile views-tile picture-tile``, then ``make gds-top views-top picture-top``, 8 threads). The tile
rebuilt to the same layout: 46,526 synthesized cells, the flow's ECO at +5.34 ps setup and +7.67 ps hold, and a layout
picture byte-identical to the committed one (the picture of run tile-05). The top's ECO ended at +2.42 ps setup and
+5.67 ps hold, as in run top-08, and its picture too is byte-identical to the committed one.

The top's levels check asks for a whole tile run on the tile's GDS as built, so the tile had a whole run on the
rebuilt layout (RTL ea2ca32, frozen), beside the top's run top-10::

    signoff run signoff/cps_tile.toml -j 6 --record --out build/signoff/cps_tile

It took 49 minutes and passed::

    PASS  slack        30 of 30 items passed, 755 s
    PASS  corners      11 of 11 items passed, 756 s
    PASS  routing      6 of 6 items passed, 1390 s
    PASS  drc          3 of 3 items passed, 2067 s
    PASS  mutants      2 of 2 items passed, 2205 s
    PASS  sdc          20 of 20 items passed, 2928 s
    SIGNOFF PASS cps_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its 14 recorded figures equal those of runs tile-05 and tile-06, so runs/signoff.csv is unchanged. The notes and the
two surviving mutants are those of run tile-06. The GDS of this layout has the SHA-256 digest
2bfa24c0f00deebb5bdf016b566655a3f91c7a940d6781c7a5097c0040d60a19.
