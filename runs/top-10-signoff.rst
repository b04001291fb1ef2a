top-10: sign-off of the top with the SRAMs as black boxes
=========================================================

Run top-09 failed drc on rule M4.S.2 (144 markers) and levels. This run judges the fix of the first and the tile's
new run for the second.

Diagnosis of M4.S.2
-------------------

Every marker of run top-09 lay at the M4 pin edge of the primitive-buffer SRAMs (fakeram_256x128, x 554.7 and
580.1 um). Read against the kit's LEF of that memory, each one is the 24 nm gap between a signal pin (x 0 to 0.024 um
in the macro) and the end of a VDD or VSS strap that starts at x 0.048 um on the same M4 track: a gap inside the
memory's own abstract, not at a wire of ours. The stream script read the memories' LEF and drew those pin and strap
shapes into the top's GDS as metal, so the sign-off command did not take the SRAMs for black boxes and judged the
abstract's geometry as layout. (Run top-09's record put the gap between the router's wire end and a pin patch; that
reading was wrong.)

Fix (commit dc3caeb): the stream script clears every layer of each memory's cell but its outline (layer 235), so the
SRAMs are empty cells whose layout comes with the memories at integration. The sign-off command then takes them as
black boxes and draws them as their LEF pins for the deck and the LVS trace.

The run
-------

The machine that held the build folder was replaced before this run, so make rebuilt both levels from the committed
files at commit 20a2092 (see run tile-07): the top's ECO ends at +2.42 ps setup and +5.67 ps hold as in run top-08,
and its picture is byte-identical to the committed one, which is run top-08's. The whole run on that layout, after
the tile's whole run tile-07::

    signoff run signoff/cps_top.toml -j 8 --record --out build/signoff/cps_top

It took 3 h 36 min and ended SIGNOFF FAIL. Every check passed but drc and levels, and each of those two failed only
on its pending row, which the fix and run tile-07 had left with nothing to cover::

    PASS  lvs          7 of 7 items passed, 6267 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
    FAIL  drc          3 of 4 items passed, 6923 s
            fail pending/rule/M4.S.2: nothing fails under the pending row cps_top:drc:rule/M4.S.2: remove the row
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
            note: the deck ran on 476 of the die's 2376 windows; --seed draws others
            note: 900787 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 10974 s
    PASS  macros       15 of 15 items passed, 11133 s
    PASS  routing      6 of 6 items passed, 12953 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/cps_tile: nothing fails under the pending row cps_top:levels:cps_tile: remove the row
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL cps_top (not signed off): 28 passed; failed: drc, levels; not applicable: frozen, antenna, faults, record

The levels check's own item passed ("build/signoff/cps_tile/report.json says PASS", run tile-07). The command reads
signoff/pending when it starts, so the two rows, removed while the run went on, still counted in it. Its 15 recorded
figures equal run top-09's, so runs/signoff.csv is unchanged.

=================================  ===================  ===================
figure                             top-09               top-10
=================================  ===================  ===================
drc, rule M4.S.2 (476 windows)     144 markers          0 markers
levels, tile's whole run           predates ea2ca32     PASS (tile-07)
setup, func, SS                    +5.6 ps              +5.6 ps
hold, func, FF                     +5.4 ps              +5.4 ps
IR drop VDD / VSS (bar 1.5%)       0.50% / 0.53%        0.50% / 0.53%
verdict                            FAIL (drc, levels)   FAIL (stale pending rows)
=================================  ===================  ===================

Timing by mode and corner is run top-09's: setup +5.6 ps at SS (u_feeder.feed_bus_east[825] to
g_tile[7].u_tile/bc_data[825]) and hold +5.4 ps at FF (u_feeder.feed_bus_east[745], a scan link) in both modes.

drc and levels again, with the rows removed
-------------------------------------------

With the two rows gone from signoff/pending, the same two checks ran alone on the same layout, beside the end of
the whole run::

    signoff run signoff/cps_top.toml --only drc,levels -j 6 --out build/signoff/cps_top_drc

    PASS  drc          3 of 3 items passed, 8176 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
            note: the deck ran on 476 of the die's 2376 windows; --seed draws others
            note: 900787 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PARTIAL cps_top (not signed off): 2 passed; not run: lock, design, bench, ...

A run with --only is no sign-off. The top is signed off only by a whole run on the pending list as it now stands,
which is still to do (about 3.5 hours at -j 8 here).

The own checks ran again on the rebuilt layouts (``make own-checks``, then the scan, four-state and flat timing
targets, since the make target stops at the top's floorplan check): fan-out 24 at most, every arithmetic stage at
least 85.0% of the period, SLVT 8.30% in the tile and 11.49% at the top, the tile's floorplan and chains pass, and the
top's floorplan check fails only on its utilization, 54.3% against 52% +/- 2%, as in run top-08. Scan shift passes
through the tile's 4 chains and the top's 9, the four-state reset run sees no unknown output in 1,229 cycles, and flat
timing across both levels reads setup +2.5 ps at SS and hold +5.7 ps at FF, the figures of run top-08.
