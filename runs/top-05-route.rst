top-05: global and detailed route, and the ECO that closes the last of setup
==========================================================================

Behind the trees the placed top of top-02 read -87 ps, and on the global routes -270 ps before repair. Three
things in the routing stages set that right.

Global routing capacity. With 0.45 held back on M2 and 0.2 on M3 to M7 the route overflowed by 476 tracks, most
where the buses leave the launch fence and along the tiles' pin edges. With 0.3 and 0.1 it was 113, and with 0.2
on M2 alone 18. Widening the fence from half density to 0.35 and spreading the bus repeaters left 2::

    north  M6  taken  678665 of 1197008 tracks,  56.7%, worst gcell 100.0%, overflow 0
    south  M6  taken  381339 of  640172 tracks,  59.6%, worst gcell 100.0%, overflow 0
    band   M2  taken 6055203 of 7361978 tracks,  82.2%, worst gcell 106.7%, overflow 2

The strips' counts include the capacity that blockages take. Both strips route without overflow on every layer.

Crosstalk buffering. Design repair on the global routes found "6797 long wires" and put in 22,644 buffers, which
no limit asks for, and setup came out worse than before the repair (-158 to -317 ps). Design repair now runs only
at placement, and the later stages repair timing alone.

The buses' layers. The first routes packed each side's bus into the lowest 5 um of the north strip, beside the
tiles' pins, in short M4, M5 and M6 pieces with a via every few microns. The broadcast repeaters now stand in one
of 120 rows of the strip by bit, and the result repeaters in one of the 40 rows under the OR fences, so each bit
runs straight at its own height. Setup repair may resize the repeaters from the tree on, but buffers their wires
only for hold.

SLVT. Allowed on the global routes, setup repair made 37% of the cells SLVT; it now waits for the ECO, where it
made 6.3% of them SLVT to close the last 130 ps.

==================  ===========  ==========  ==========  ============  ============
figure              placement    tree        global      detailed      ECO
==================  ===========  ==========  ==========  ============  ============
setup WNS           +0.8 ps      -87.0 ps    -110.3 ps   -133.0 ps     -2.9 ps
setup TNS           0            -52.5 ns    -48.5 ns    -140.9 ns     -0.05 ns
hold WNS (fast)     +0.9 ps      +1.0 ps     +1.0 ps     -0.3 ps       +4.1 ps
cells               42,907       47,851      49,787      49,787        50,112
SLVT                0            0           0           0             6.3%
router violations   \-           \-          \-          0             0
==================  ===========  ==========  ==========  ============  ============

The ECO first measured the balance on extracted parasitics. The trunk read 409 ps there against 463 ps on the
global routes, so the tiles were 57 ps early; two delay buffers on the trunk head and a routing pass took the
difference to +11.5 ps. Setup repair with SLVT and hold repair followed, with a second incremental route. Detailed
routing took 224 s of wall time, and each ECO pass under 20 s. The design area is 122,948 um2 over a core of
228,281 um2 (53.9%).

The last miss is the east broadcast into tile 7, 2.9 ps at worst and 54 ps in all. The sign-off run (top-06)
reads its own extraction.
