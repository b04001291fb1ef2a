top-07: strong repeaters and the buses held to M4 to M7
=======================================================

This run tried the fixes of top-06 together: BUFx12f repeaters on both buses, kept at their size, and every
repeater's net held to M4 to M7 by the router's net layer setting.

==================  ===========  ==========  ==========  ==============
figure              placement    tree        global      detailed
==================  ===========  ==========  ==========  ==============
setup WNS           +34.2 ps     +1.5 ps     -83.7 ps    stopped
setup TNS           0            0           \-          \-
hold WNS (fast)     -4.0 ps      +6.3 ps     -9.4 ps     \-
global overflow     \-           \-          14 tracks   \-
==================  ===========  ==========  ==========  ==============

Placement and the trees came out far better than in top-06 (+34 ps placed against -87, and closed behind the tree
with no SLVT). The layer setting broke the routing, though:

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short             3624      0   4564      0  23837      0  11141      0 124367      0  11965

The detailed router's first pass left 227,423 violations, against 13,873 in top-06, most of them shorts on M6, so
the run was stopped. The global route had also read the clock trunk at 561 ps, against 386 ps on the placement and
409 ps once extracted in top-06, so the balance put five more delay buffers ahead of the register tree. The trunk
runs on M6 along the foot of the north strip, where the held buses now crowded it.

A second fault showed in the paths from tile 7: g_tile[7].u_tile/tr_data[421] drove a BUFx2 named rebuffer3733
beside its pin, which then drove 180 um to the OR stage under tile 5 (130 ps). Timed global placement had put that
buffer in before the result repeaters were built, and the repeater builder skips a net whose load is within 20 um of
its driver.

Fix, in top-08: the layer setting is dropped; the BUFx12f repeaters stay. The tiles' result nets and the OR stages'
outputs are dont_touch during global placement, so the repeater builder finds them as synthesis left them.
