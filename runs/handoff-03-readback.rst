handoff-03: the hand-off of the layout of the ECO of 9275e27 read back
=======================================================================

``make gds-top views-top picture-top`` at commit 13d0832 rebuilt both levels from the floorplan on (the floorplan
stages' check on unmatched constraints had changed, which every stage's hash reads). Both came out byte-identical
to the layouts judged before: the tile's eco.def, GDS and synthesized netlist have the SHA-256 that run tile-09's
report lists, and the top's eco.def equals the one that run top-13 judged (193058e5...). At commit b720723 (clean)
both hand-off folders were removed and written again, and read back as in runs handoff-01 and handoff-02::

    rm -rf build/handoff/cps_tile build/handoff/cps_top
    make handoff handoff-check

    PASS  handoff-check-tile
    PASS  handoff-check-top
    hand-off read back: 2 passed, 0 failed

The manifests name commit b720723 "(clean)", the tile's run tile-08 and the top's run top-13 (a partial run).

=================  ======================  ====================  ===================  ====================
level, corner      setup, model better     setup, model worse    hold, model better   hold, model worse
=================  ======================  ====================  ===================  ====================
cps_tile SS        1.81 (bc_data[813])     0.40 (tr_data[361])   0.01                 0.69 (tr_data[401])
cps_tile FF        1.83 (bc_data[813])     0.28 (tr_valid)       0.01                 0.24 (tr_data[422])
cps_top SS         1.99 (prim_record[26])  1.79 (res_data[26])   0.01                 0.83 (res_data[119])
cps_top FF         1.99 (prim_record[38])  0.80 (res_data[215])  0.01                 0.48 (res_data[216])
=================  ======================  ====================  ===================  ====================

Figures in ps (bars: 2 ps better, 15 ps worse). Clock to output, netlist and model: quad_ready 956.9 and 958.2 ps
at SS, 516.5 and 516.9 ps at FF; prim_ready 928.9 and 930.2, 506.2 and 506.4 ps; res_* 1,072.0 and 1,073.0 ps at
SS, 551.8 and 552.4 ps at FF (21.5 and 10.9 ps less than with the BUFx2 delays of run handoff-02). The model's
clock insertion at the pin clk (min and max clock tree paths at a 20 ps edge): 624.6 to 711.4 ps at SS, 347.5 to
450.7 ps at FF.

The top's largest setup difference, 1.99 ps, lies 0.01 ps inside its bar at both corners, on the record inputs, as
in the earlier read-backs. Not run here: ``make handoff-check-damaged`` (its scripts and the tile's hand-off are
unchanged since run handoff-01).
