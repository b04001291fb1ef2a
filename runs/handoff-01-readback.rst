handoff-01: both levels' hand-off read back
===========================================

``make handoff`` wrote each level's hand-off from the layouts of runs tile-08 and top-11 (the top's is not signed
off; see run top-11), and ``make handoff-check`` at commit f7b1fa9 read both back in the router as chip integration would (signoff/scripts/handoff_read.tcl, one session for the LEF and
Liberty, one for each mode's SDC and one for each corner's port timing on each side)::

    make handoff handoff-check

    PASS  handoff-check-tile
    PASS  handoff-check-top
    hand-off read back: 2 passed, 0 failed

Views and constraints
---------------------

========================================  =================================  =================================
read                                      cps_tile                           cps_top
========================================  =================================  =================================
LEF pins on the level's layers            1,312 on M2-M6, supplies on M6     1,373 on M2-M7, supplies on M9
signal pins in LEF and each model         1,310 in both, none missing        1,371 in both, none missing
func and shift SDC against the netlist    read; 0 unmatched, 0 warnings      read; 0 unmatched, 0 warnings
SDC sources a file                        no                                 no
========================================  =================================  =================================

Port timing: model against netlist
----------------------------------

Both sides took the same constraints: an ideal ``clk`` edge at the port, 0 ps input and output delays, a 20 ps input
edge, 5 fF loads, the 5% on-chip variation, ``scan_en`` and ``test_mode`` at 0. Compared: every functional port timed
against ``clk`` (tile 849 inputs and 449 outputs, top 815 and 451); the APB, reset and scan ports are left out (the
specification's Hand-off views section). 18 outputs at each level have no path on either side: the result bits that
the format holds at zero.

=================  ======================  ====================  ===================  ====================
level, corner      setup, model better     setup, model worse    hold, model better   hold, model worse
=================  ======================  ====================  ===================  ====================
cps_tile SS        1.81 (bc_data[813])     0.40 (tr_data[361])   0.01                 0.69 (tr_data[401])
cps_tile FF        1.83 (bc_data[813])     0.28 (tr_valid)       0.01                 0.24 (tr_data[422])
cps_top SS         1.99 (prim_record[7])   1.79 (res_data[253])  0.00                 0.90 (res_data[264])
cps_top FF         1.99 (prim_record[34])  0.75 (res_data[16])   0.01                 0.47 (res_data[216])
=================  ======================  ====================  ===================  ====================

Figures in ps; the bars are 2 ps better and 15 ps worse. Setup at the inputs agrees within 0.5 ps at most ports; 28
to 30 inputs a level read 1.5 to 2.0 ps better in the model. Their cause was not traced; the model takes each
port's paths at the edge at the port, where the netlist sees that edge degrade along the port's net, which would give
a difference of this size. The top's largest, 1.99 ps, lies 0.01 ps inside the bar.
Clock to output, in the netlist and the model:

============  ====================  ====================
port          SS                    FF
============  ====================  ====================
tile tr_*     444.3, 444.3 ps       252.3, 252.6 ps
quad_ready    956.7, 958.1 ps       516.5, 516.8 ps
prim_ready    928.9, 930.1 ps       506.2, 506.4 ps
res_*         1,029.7, 1,030.7 ps   532.7, 533.2 ps
============  ====================  ====================

These include the block's clock insertion from its ``clk`` port with an ideal edge there.

The models' delay arcs carry no on-chip variation: a first comparison with the 5% on the netlist side alone read
every clock-to-output 5% shorter in the model (423.1 against 444.4 ps for the tile). The level above applies its own
derates to them, as the top does to the tile, so the read-back puts the 5% on both sides.

The check fails on damaged views
--------------------------------

``make handoff-check-damaged`` damages three copies of the tile's hand-off, one way each (signoff/scripts/
damage_handoff.py), and passes only if each is caught::

    FAIL  slow model and LEF: 1310 and 1309 signal pins, missing in the model 0 , missing in the LEF 1 bc_sel
    FAIL  cps_tile.func.sdc: 1 constraints that match nothing {[WARNING STA-0366] port 'bc_wake_missing' not found. Near it: bc_wake.}
    FAIL  damaged cps_tile slow: 1 model slacks more than 2 ps better or 15 ps worse than the netlist's ['bc_sel setup: netlist 788.40 ps, model 818.44 ps']
    damaged hand-off: 3 of 3 damages caught

The first form of the SDC check looked for "not found." at the end of the timer's line, as the floorplan scripts
do, and missed the renamed port: the router adds "Near it: ..." after it. Only the count of warnings failed it then.
The check now takes either form; the floorplan scripts still look for the first alone (listed in the README).
