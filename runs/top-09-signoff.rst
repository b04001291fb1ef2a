top-09: sign-off of the top
===========================

The layout of run top-08 (flow of commit b42600b, RTL ea2ca32) was judged by a whole run of the sign-off command,
``signoff run signoff/cps_top.toml -D top=build/cps_top_c -j 4 --record``, with the build folder of that run given as
the ``top`` variable. Its drc check samples 476 windows of 10 um, four at a time beside the other checks, so the same
layout also had a run of drc alone, eight at a time (``--only drc -j 8 --out build/signoff/cps_top_drc``). The whole
run ended after 4 h 8 min with SIGNOFF FAIL: 28 checks passed, drc and levels failed::

    FAIL  drc          3 of 4 items passed, 14884 s
            fail rule/M4.S.2: 144 of 'Min. horizontal spacing between M4 : 40nm' at (554.74, 172.91) ... and 141 more
    FAIL  levels       0 of 1 items passed, 0 s
            fail cps_tile: build/signoff/cps_tile_full/report.json says PASS, but changed since: rtl/cps_top_pkg.sv,
            rtl/cps_collector.sv
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL cps_top (not signed off): 28 passed; failed: drc, levels; not applicable: frozen, antenna, faults, record

The levels miss needs a new whole run of the tile on the current RTL; the tile's own files are unchanged since its
run. Both misses stand in signoff/pending. Two
earlier tries of it ended early: one was killed for memory while CI ran beside it, one was restarted to record.

Report lines of the whole run, in the order they ended::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 125 s
    PASS  structure    7 of 7 items passed, 128 s
    PASS  design       14 of 14 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 162 s
    N/A   antenna      the kit has no antenna rules
    PASS  rtl          6 of 6 items passed, 388 s
    PASS  bench        14 of 14 items passed, 410 s
    PASS  gatesim      20 of 20 items passed, 621 s
    PASS  crossings    12 of 12 items passed, 1169 s
    PASS  mutants      2 of 2 items passed, 1404 s
    PASS  grid         7 of 7 items passed, 1597 s
    PASS  lvs          7 of 7 items passed, 2419 s
    PASS  placement    4 of 4 items passed, 4006 s
    PASS  electrical   13 of 13 items passed, 5672 s
    PASS  parasitics   3 of 3 items passed, 5699 s
    PASS  slack        42 of 42 items passed, 5700 s
    PASS  corners      11 of 11 items passed, 5700 s
    PASS  macros       15 of 15 items passed, 5943 s
    PASS  exceptions   3 of 3 items passed, 7738 s
    PASS  clocks       16 of 16 items passed, 7738 s
    PASS  constrained  19 of 19 items passed, 7739 s
    PASS  sdc          21 of 21 items passed, 7742 s
    PASS  power        4 of 4 items passed, 8824 s
    PASS  ir           2 of 2 items passed, 10922 s
    PASS  routing      6 of 6 items passed, 13681 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The run of drc alone (99 min)::

    FAIL  drc          3 of 4 items passed, 5976 s
            fail rule/M4.S.2: 144 of 'Min. horizontal spacing between M4 : 40nm' at (554.74, 172.91) in cps_top,
            (554.71, 172.91) in cps_top, (554.71, 168.30) in cps_top and 141 more; stock blocks have none
            note: the deck ran on 476 of the die's 2376 windows; --seed draws others
            note: 901073 markers lie in 18 rules that stock blocks break too, and are not judged

Timing, worst slack by mode and corner (ps), from the slack check's reports:

======  ===========  ===========  ===========  ===========
mode    setup SS     hold SS      setup FF     hold FF
======  ===========  ===========  ===========  ===========
func    +5.6         +13.3        +227.8       +5.4
shift   +5124.0      +13.3        +5981.8      +5.4
======  ===========  ===========  ===========  ===========

The worst setup path is the east broadcast into tile 7 (u_feeder.feed_bus_east[825] to g_tile[7].u_tile/bc_data[825]),
and the worst hold path a scan link between two feeder registers. The flow's own extraction had read +2.4 ps and
+5.7 ps. The IR check read 0.50% on VDD and 0.53% on VSS against the top's 1.5%, with each tile at the 6.7 mW of its
own run and each SRAM at 3 mW.

The drc markers all lie at the M4 pin edge of the primitive-buffer SRAMs (x 554.7 and 580.1 um): each is a 24 nm gap
between the router's wire end and its pin patch, inside the pin's LEF shape, which the SRAM's black box leaves
empty in the GDS. It is not fixed: the fix (the router's pin access there, or the black box's pin shapes in the GDS)
needs a new route or stream and another drc run, which the session could not hold. It stands in signoff/pending.

The routing check's first pass over eight strips of the die listed 272 markers, each on one net; its second pass,
on strips of another size, kept none of them, and the check passed.
