eco-takeout-01: the top ECO's take-out step acted on the final database
=======================================================================

The top's ECO (flow/cps_top/eco.tcl) puts a BUFx3 ahead of each leaf of the collector's capture registers, and once
routed and extracted takes out again every such buffer whose registers lie more than 30 ps (collector_skew_cap)
after the mean clock arrival of the clock's registers at SS. In the flow's run on the layout of commit 9275e27 no
buffer went past 30 ps (the latest, +27.5 ps), so that step had not acted. tests/unit/eco_takeout.tcl reads its two
procedures from eco.tcl itself and runs them on the final database (build/cps_top/eco.odb with its SPEF) with the cap
lowered to 20 ps. At commit 334024a::

    make test-eco-takeout           (the log: build/checks/eco_takeout.log; 30 s, 2.6 GB)

    PASS at the flow's cap, no delay buffer is past it
    test: past 20.0 ps: collector_clock_delay_221464 collector_clock_delay_921471 collector_clock_delay_1021472
          collector_clock_delay_1221474 collector_clock_delay_2321485
    test: collector_clock_delay_221464 taken out: 14 registers back on clknet_leaf_12_clk_register_head_out,
          +42.5 ps of the mean before, +9.6 ps after (placement parasitics)
    ... (four more, +41.2 to +43.5 ps before, +8.9 to +9.8 ps after)
    PASS 5 delay buffers taken out, their registers on the upstream leaves, nothing else removed
    PASS the bad take-out of collector_clock_delay_021462 is caught: net collector_clock_delay_021461 still there
         (19 faults)
    PASS eco take-out

By the extracted parasitics the five groups lay 25.3 to 27.5 ps after the mean, the same figures as in the ECO's
own log. The test's last part destroys one more buffer without reconnecting its registers, and the same structural
check reports it; the test fails unless it does.

Not exercised here: the routing of the change (route_changes in the ECO: incremental global route and detailed
route) and the timing after it. The placement parasitics read every group about 16 ps later than the extraction
does, so the before and after figures show the buffer's delay, not the routed result.
