top-02: broadcast and result repeaters in the strips, and SLVT kept out of placement
===================================================================================

The placement stage had no setup repair. With the tile's placed views it came out at -524 ps: every side bus was
buffered by design repair alone, with BUFx2 and BUFx3 cells every 60 to 110 um at about 1 ps a micron. Setup repair
took that to +26 ps, but on the routed views it had to make 39% of the top's cells SLVT to reach -12 ps, over the
specification's 35%. Without SLVT it stopped at -61 ps, or -49 ps with every buffer size on offer::

    place slvt: 14773 of 37473 cells, 39.4%            (SLVT allowed, -12.2 ps)
    place timing: worst slack max -60.59               (SLVT barred)

The buses needed a plan, not more repair. Each bit of a side's 847-bit broadcast is now a chain of BUFx6f
repeaters along the north strip: one over each tile's pin, from the center outward, and one between the launch
registers and the first tile, so that no stage drives more than 120 um. That is 8,906 repeaters. They are fixed
while the other cells are placed, since the placer otherwise bunched them up and took them for inner buffers. The
result chains got the same after global placement: a repeater beside each tile's result pin and each OR stage's
output, and more on the way to the collector, 5,758 in all. The OR gates then drive only their repeaters and keep
their place in the fences under their tiles.

The scan links were also timed in the flow at 833 ps, with the far tiles' first chains some 450 um from the last
flop. They shift at 10 ns, so the flow now times them for hold only, as it does the scan enable.

======================================  ============  =========  ===========
placement                               WNS           TNS        SLVT
======================================  ============  =========  ===========
design repair only (placed views)       -524 ps       -419 ns    0
setup repair, SLVT allowed              -12.2 ps      -0.08 ns   39.4%
setup repair, SLVT barred               -60.6 ps      -9.8 ns    0
broadcast repeaters, scan links freed   +33.5 ps      0          0
result repeaters too (this flow)        +0.8 ps       0          0
======================================  ============  =========  ===========

Placement alone reads the strips' wires too well: the same database read -87 ps behind the clock trees and, once
routed and extracted, -105 ps. Those later stages are in top-05.
