run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
tile-01-place,cps_tile,place,17.0,0,,,,8021,31808cb,84.24 um core; chains stitched; setup repair with SLVT then power recovery; 6.2% SLVT
tile-02-tree,cps_tile,cts,-25.6,-25.7,7.4,,,8201,31808cb,large LVT tree buffers cut latency from 327 to 254 ps; gate enable from rst_n misses
tile-03-route,cps_tile,eco,-12.6,-12.6,9.9,0,0,8254,31808cb,routed and ECO; sign-off timing -12.1 ps on the same gate enable
tile-04-gate,cps_tile,eco,3.5,0,3.9,0,0,7764,31808cb,ICGx2 LVT at the tree root; newer RTL; ECO found nothing to repair
tile-05-signoff,cps_tile,eco,7.1,0,6.9,0,0,7803,e0be07e,signoff PASS; constraints read after extraction; ECO added 695 hold buffers; 8.3% SLVT
top-01-floorplan,cps_top,pdn,,,,,,118724,a194d61,routed tile views; die 1080.0 x 216.5 um; core 1075.7 x 212.2 um; 52.0% utilization; M9 feed points every 10.8 um
top-02-repeaters,cps_top,place,0.8,0,0.9,,,122195,a194d61,designed broadcast and result repeaters; SLVT barred at placement (39% with it)
top-03-trunk,cps_top,cts,-87.0,-52544,1.0,,,122614,a194d61,balanced trunk: tiles 386 + 248 ps against registers 644 ps; memories on own leaves
top-04-mirror,cps_top,route,,,,,1432,,a194d61,mirrored east tiles: 1432 M5 pins without access (DRT-0073); tiles now R0
top-05-route,cps_top,eco,-2.9,-54,4.1,2,0,122948,a194d61,global overflow 2 (strips 0); ECO rebalance and 6.3% SLVT
top-06-buses,cps_top,eco,18.3,0,3.7,7,0,123124,bf15ef2,rebuilt on the final RTL; buses at twice the planned delay; ECO closed setup with 38.9% SLVT
top-07-layers,cps_top,route,,,,14,227423,,bf15ef2,BUFx12f repeaters and buses held to M4-M7; router's first pass 227423 violations (M6 shorts); stopped
top-08-repeaters,cps_top,eco,2.4,0,5.7,8,0,124755,b42600b,BUFx12f repeaters kept at size; placer's buffers off the result nets; hold-aware ECO; 11.5% SLVT
top-09-signoff,cps_top,signoff,5.6,0,5.4,,144,124755,b42600b,SIGNOFF FAIL: 28 pass incl. slack routing lvs ir; drc M4.S.2 144 at the SRAM pins; levels: tile run predates ea2ca32
tile-06-signoff,cps_tile,signoff,7.1,0,6.9,0,0,7803,dc3caeb,signoff PASS on the frozen RTL (ea2ca32); layout of tile-05
tile-07-signoff,cps_tile,signoff,7.1,0,6.9,0,0,7803,20a2092,rebuilt by make on a new machine (picture byte-identical); signoff PASS with the figures of tile-05
top-10-signoff,cps_top,signoff,5.6,0,5.4,,0,124755,dc3caeb,SIGNOFF FAIL only on stale pending rows: M4.S.2 144 to 0 with outline-only SRAMs; levels item passes (tile-07); drc and levels alone PASS
tile-08-signoff,cps_tile,signoff,2.9,0,9.0,0,0,7787,26cf6f0,outline sized for the routed cells (576 rows; die 13810 um2); utilization 59.9%; rtl needs [[retimed]] for 35 unpaired bits (1509dad); SIGNOFF PASS
top-11-flow,cps_top,eco,4.5,0,3.2,31,0,131365,b5605be,outline 1111.1 x 232.7 um sized for the routed top; launch fence under the north strip; first ECO -11.1 ps until the ECO took out global route's surplus register-head delay buffers
handoff-01,both,handoff,,,,,,,f7b1fa9,hand-off read back: pins layers and SDC clean; models within 2.0 ps better and 1.8 ps worse than the routed netlists; three damaged views caught
top-11-eco-fix,cps_top,eco,29.7,0,3.1,,0,131369,da9024b,ECO puts rst_n's port buffer back and delays the collector's capture registers by a BUFx2 on 28 leaves; flat +9.6/+3.0 ps; in a separate build folder; record in top-11-signoff; not yet signed off
handoff-02,both,handoff,,,,,,,8e0ca90,hand-off of the top layout with the da9024b ECO (judged by top-12) read back: pins layers and SDC clean; models within 1.99 ps better and 1.79 ps worse; res_* clock to output +63.8 ps at SS from the leaf buffers
own-12,both,own-checks,9.6,,3.0,,,,8e0ca90,make own-checks on the tile-08 layout and the top layout with the da9024b ECO: 10 passed; flat +9.6 ps setup SS and +3.0 ps hold FF; SLVT tile 8.69% top 0.53%; top util 52.0%; channels 4.32 um
tile-09-release,cps_tile,signoff,2.9,0,9.0,,0,7787,b0c4ac0,signoff run --release on the tile-08 layout: SIGNOFF PASS 28; record equal to tile-08 within 2%
top-12-signoff,cps_top,signoff,22.6,0,2.1,,0,131369,3506663,whole run on the da9024b ECO: 29 passed; failed clocks only (port skew 69.7 ps and 62.5 ps TT edge from the BUFx2 delays on the collector leaves); record written
top-13-clocks,cps_top,signoff-partial,12.3,0,2.1,,,,9275e27,--only slack clocks electrical on the ECO with BUFx3 delays within 30 ps of the mean: all pass; port skew 31.6 ps; TT clock edge 43.7 ps; separate build folder
handoff-03,both,handoff,,,,,,,b720723,hand-off of the 9275e27 ECO layout (rebuilt at 13d0832 byte-identical to the judged layouts) read back: models within 1.99 ps better and 1.79 ps worse
own-13,both,own-checks,9.6,,3.0,,,,b720723,make own-checks on the tile-08 layout and the top layout with the 9275e27 ECO: 10 passed; flat +9.6 ps setup SS and +3.0 ps hold FF; SLVT tile 8.69% top 0.34%; top util 52.0%; channels 4.32 um
eco-takeout-01,cps_top,eco-test,,,,,,,334024a,make test-eco-takeout on the 9275e27 ECO layout: at the flow's 30 ps cap no buffer past it; at 20 ps 5 of 26 delay buffers taken out and their registers back on the upstream leaves (placement parasitics: +41 to +44 ps of the mean before and +9 to +10 after); a bad take-out caught; no routing
clean-01-tile,cps_tile,signoff-release,2.9,0,9.0,,0,7787,ad8fab4,make clean-signoff SIGNOFF_FLAGS=--release: tile rebuilt from RTL byte-identical to tile-08; SIGNOFF PASS 28 under the release bars
clean-01-top,cps_top,signoff-release,12.3,0,2.1,,0,8631,ad8fab4,same run: top rebuilt byte-identical to top-13's layout (ECO of 9275e27); SIGNOFF PASS 31 under the release bars; port skew 31.6 ps; TT edge 43.7 ps; IR 0.489/0.480%; 131.9 mW
clean-01-own,both,own-checks,9.6,,3.0,,,,ad8fab4,same run: own checks 10 passed; the make target exited 1 after all five parts passed (its part count under pipefail; fixed after)
handoff-04,both,handoff,,,,,,,ad8fab4,make handoff handoff-check in clean-01's clone: 2 passed; models as handoff-03; files equal but GDS time stamps
tile-10,cps_tile,signoff,2.9,0,9.0,,0,7787,9d2c993,tile rebuilt from the released RTL byte-identical to clean-01; stage check on every register: 27 stages lowest 41.2% (edge_hold_right); SIGNOFF PASS 28 (plain run)
top-14,cps_top,signoff,11.9,0,5.4,,0,8764,a994bc3,top laid out again on the mended crossing RTL (flow ECO +10.7/+5.4 ps; SLVT 10.5%); SIGNOFF PASS 30 with --record; port skew 29.8 ps; TT edge 32.1 ps; IR 0.74%; 133.4 mW
own-14,both,own-checks,9.6,,5.4,,,,a994bc3,make own-checks on tile-10 and top-14: 9 passed; stages fail at 41.2%; flat +9.6 ps setup SS and +5.4 ps hold FF; SLVT tile 8.69% top 10.48%
search64-01,cps_top,bench,,,,,,,1b4e178,make ci-search64 on a fresh clone: ten runs pass at SEARCH_WIDTH = 64 (latency 34); the join's key array one part short fails all ten (13 to 817 checks); at 32 the same edit passes
