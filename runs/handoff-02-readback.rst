handoff-02: both levels' hand-off of the layouts of run top-12 read back
======================================================================

At commit 8e0ca90 (clean), with the top's layout of the ECO of commit da9024b (the layout that run top-12 judges)
and the tile's of run tile-08, both hand-off folders were removed and written again, and read back as in run
handoff-01 (signoff/scripts/handoff_read.tcl in the router, same bars)::

    rm -rf build/handoff/cps_tile build/handoff/cps_top
    make handoff handoff-check

    PASS  handoff-check-tile
    PASS  handoff-check-top
    hand-off read back: 2 passed, 0 failed

Both manifests name commit 8e0ca90 "(clean)"; the tile's names run tile-08 and the top's run top-12.

Views and constraints: as in run handoff-01 at both levels (top: 1,373 LEF pins on M2-M7 with the supplies on M9,
1,371 signal pins in the LEF and each model; func and shift SDC read with 0 unmatched constraints and 0 warnings;
neither sources a file).

Port timing: model against netlist
----------------------------------

=================  ======================  ====================  ===================  ====================
level, corner      setup, model better     setup, model worse    hold, model better   hold, model worse
=================  ======================  ====================  ===================  ====================
cps_tile SS        1.81 (bc_data[813])     0.40 (tr_data[361])   0.01                 0.69 (tr_data[401])
cps_tile FF        1.83 (bc_data[813])     0.28 (tr_valid)       0.01                 0.24 (tr_data[422])
cps_top SS         1.98 (prim_record[7])   1.79 (res_data[309])  0.01                 0.94 (res_data[112])
cps_top FF         1.99 (prim_record[38])  0.93 (res_data[253])  0.01                 0.47 (res_data[216])
=================  ======================  ====================  ===================  ====================

Figures in ps (bars: 2 ps better, 15 ps worse), computed from the check's port tables in build/handoff/check/.
The tile's rows equal run handoff-01's, as its layout is the same. Clock to output, netlist and model:

============  ====================  ====================
port          SS                    FF
============  ====================  ====================
tile tr_*     444.3, 444.3 ps       252.3, 252.6 ps
quad_ready    956.9, 958.2 ps       516.6, 516.9 ps
prim_ready    928.9, 930.2 ps       506.2, 506.5 ps
res_*         1,093.5, 1,094.3 ps   562.7, 563.2 ps
============  ====================  ====================

The result ports' clock to output grew by 63.8 ps at SS and 30.0 ps at FF against run handoff-01: the ECO of
da9024b puts a BUFx2 on each leaf ahead of the collector's capture registers, and the result outputs are
launched from those registers. The other ports moved by 0.3 ps at most.

Not run here: ``make handoff-check-damaged``. Its scripts and the tile's hand-off are unchanged since run
handoff-01, which caught each of its three damages.
