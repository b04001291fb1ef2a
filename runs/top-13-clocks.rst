top-13: the collector's delay within the port-skew and clock-edge limits (partial run)
====================================================================================

Run top-12 failed clocks on the ECO's delay buffers ahead of the collector's capture registers (port skew 69.7 ps
against 41.65 ps, a 62.5 ps edge at TT against 60 ps). The ECO of commit 9275e27 changes them:

- the delay is a BUFx3 (at SS 50 ps and a 60 ps edge into 11.5 fF, against 64 ps and 87 ps for a BUFx2, by the
  cells' tables);
- a leaf gets one only if its registers are at most 10 ps after the mean arrival of the clock's registers before it
  (a cap of 30 ps less 20 ps assumed for the buffer);
- once routed, each delayed leaf is measured again, and a buffer whose registers lie more than 30 ps after the mean
  comes out. No buffer came out in this run, so that step has not yet been seen to act.

The ECO ran on the routed database of the top of runs top-11 and top-12 (build/cps_top/route.odb) into a separate
build folder, with the committed eco.tcl and the router's command line of the flow; the GDS was streamed from its
DEF with flow/cps_top/stream.py. The ECO's log::

    eco: 1 input ports buffered again (rst_n)
    eco: leaf clknet_leaf_6_clk_register_head_out (13 registers) +14.3 ps of the mean, left as it is
    eco: leaf clknet_leaf_7_clk_register_head_out (15 registers) +10.8 ps of the mean, left as it is
    eco: 26 delay buffers ahead of the collector's capture registers
    eco: collector_clock_delay_...: 1 to 22 registers, -3.2 to +27.5 ps of the mean, edges 9.7 to 70.4 ps at SS
    worst slack max 17.50      (setup, SS, the flow's extraction; u_collector.res_used[18], a leaf left as it is)
    worst slack min 3.05       (hold, FF)

Sign-off on that layout, the three checks that the change touches::

    signoff run signoff/cps_top.toml -D top=build/exp/cps_top --only slack,clocks,electrical -j 4 \
        --out build/signoff/cps_top_exp

    PASS  electrical   13 of 13 items passed, 3214 s
    PASS  slack        42 of 42 items passed, 3215 s
    PASS  clocks       16 of 16 items passed, 4970 s
    figures: period_ns=0.833 setup_slack_ns=0.012292 hold_slack_ns=0.002074
    SIGNOFF PARTIAL cps_top (not signed off): 3 passed

===============================  ===================  ===================  ===================
figure                           top-11               top-12               top-13 (partial)
===============================  ===================  ===================  ===================
setup, func, SS                  -6.0 ps              +22.6 ps             +12.3 ps
hold, func, FF                   +1.8 ps              +2.1 ps              +2.1 ps
port skew, func, SS (41.65)      passed               69.7 ps              31.6 ps
clock edge at TT (60 ps)         passed               62.5 ps              43.7 ps
rst_n port buffer                missing              present              present
===============================  ===================  ===================  ===================

The worst setup paths at SS now::

    +12.3 ps  u_feeder.feed_bus_east[420] -> g_tile[7].u_tile/bc_data[420]   (east broadcast; +12.6 in top-11)
    +15.2 ps  g_tile[4].u_tile/tr_data[92] -> u_collector.res_used[92]       (result chain; -6.0 in top-11)
    +20.3 ps  g_tile[6].u_tile/tr_data[420] -> u_collector.res_used[420]
    +24.3 ps  g_tile[7].u_tile/tr_data[18] -> u_collector.res_used[18]       (a leaf without delay)

This is no sign-off: the run left out every other check. The layout differs from run top-12's only in the ECO's
cells and routes, and the whole run on it is the next step.
