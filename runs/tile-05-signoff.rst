tile-05: the final tile and its whole sign-off
==============================================

Three whole sign-off runs were made on layouts from the same scripts, the last on the RTL of 472a79f.

The first, on a layout of the RTL as it stood before 472a79f, failed three checks. ``rtl`` found 125 registers whose
next state differed from the RTL, all behind the plane units' products, which the RTL had changed after that
synthesis; a rebuild mends it. ``structure`` found ``tr_data[447:430]`` constant: the specification's result
format ends at bit 429 and the port keeps 448 bits, so these bits are listed under ``[[allow]]`` with that
reason. ``record`` had no row yet. The rest passed, slack included (setup +0.6 ps, hold +9.4 ps).

The second, on the committed RTL, failed hold by 0.3 ps in both modes at the fast corner::

    fail hold/func/FF: -0.000323 ns (at least 0), scan_in[1] to u_capture.cap_beat0_cover_n[47]$_DFFE_PP_/SI

The flow had read +2.1 ps on that path and its ECO saw nothing to do. The flow read the constraints before the
extracted parasitics, so ``at_mean_arrival`` chose its reference register by the estimated tree, and the scan
input's hold counted from another latency than at sign-off. With the constraints read again after the parasitics
(and the parasitics once more after the constraints' loads), the flow read +0.65 ps, within 1 ps of sign-off. The
ECO stage now also counts hold under its 6 ps margin as a miss. We stopped that run; the ECO then added 695 hold
buffers on 165 endpoints and routed them again with no violation.

The third passed every check::

    SIGNOFF PASS cps_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

====================  ====================  ==================
figure                second run            third run
====================  ====================  ==================
setup slack, SS       +4.4 ps (flow)        +7.1 ps
hold slack, FF        -0.3 ps               +6.9 ps
placed cells          50,611                51,306
utilization           63.5%                 64.0%
====================  ====================  ==================

Figures of the third run: clock latency 239 ps at SS, skew 14 ps, port skew 9 ps, clock slew 27 ps, power
6.72 mW on the workload, static drop 0.16% against the tile's 0.5%, SLVT 8.3% of cells, router violations 0,
13,452 DRC markers in the 11 rules that stock blocks break, on 36 of 144 windows. Notes that stay open: the
``rtl`` check rests on 20,000 random cycles for 62 of 25,801 points in the search totals, the shift mode's
crossings were not searched, LVS on ASAP7 traces metal only, and the DRC deck sampled a quarter of the die.
