top-08: BUFx12f bus repeaters, the placer's buffers taken off the result nets, and a hold-aware ECO
=====================================================================================================

This run keeps the BUFx12f repeaters of top-07 at their size through every repair, drops the net layer setting,
and takes out the buffers that timed global placement had put on the tiles' result nets and the OR stages'
outputs (1,027 of them) before the result repeaters go in. A first try left those nets untouched during global
placement instead; the placer then read them unbuffered, at -284 ps, drew the collector's registers off the
middle, and placement ended at -101 ps, so that was dropped.

==================  ===========  ==========  ==========  ============  ============
figure              placement    tree        global      detailed      ECO
==================  ===========  ==========  ==========  ============  ============
setup WNS           +12.7 ps     -21.6 ps    -43.1 ps    -65.2 ps      +2.4 ps
setup TNS           0            -0.67 ns    -3.96 ns    -11.2 ns      0
hold WNS (fast)     -4.0 ps      +5.4 ps     +2.1 ps     +1.8 ps       +5.7 ps
cells               41,029       46,723      49,635      49,635        49,861
SLVT                0            0           0           0             11.5%
==================  ===========  ==========  ==========  ============  ============

Global overflow was 8 tracks, and the detailed router ended with no violation. The design area is 124,755 um2
over a core of 228,281 um2 (54.6%).

Against top-06 the tree stage gained 129 ps and the routed design 32 ps before the ECO, and the ECO needed 11.5%
SLVT instead of 38.9%. The buses now take 27 to 30 ps a stage on 15 to 20 fF. The return from tile 6 reads
576 ps at placement, of which the three OR stages take about 50 ps each with the wire into them.

The ECO met a new limit. Its first pass ended at -7.8 ps on ten quad inputs, each behind ten hold buffers that
the tree and global-route stages had put in by their estimates. On the extracted routes the worst of them had
54 ps of hold to spare at the fast corner:

    quad_cover[130] -> u_ingress.ing_quad[167]   setup -7.8 ps (slow), hold +53.8 ps (fast), 10 hold buffers

The ECO now takes the hold buffers off the worst path of each end within 30 ps of missing setup, where that end
has at least 15 ps of hold in hand (6,091 of them), and hold repair puts back what the extracted routes ask for
(5,962), keeping 30 ps of setup where it can. Setup then ends at +2.4 ps and hold at +5.7 ps.

The trunk balance still pads the register tree: its registers sit at 426 ps behind the tree builder, against 634
ps for the tiles' registers (386 ps of trunk and 248 ps inside the tile), so seven delay buffers went ahead of the
register head. The 5% derates then cost about 90 ps on each port path, since the constraints' reference pin earns
no credit for the common clock path.
