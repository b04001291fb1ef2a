run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
tile-01-place,cps_tile,place,17.0,0,,,,8021,31808cb,84.24 um core; chains stitched; setup repair with SLVT then power recovery; 6.2% SLVT
tile-02-tree,cps_tile,cts,-25.6,-25.7,7.4,,,8201,31808cb,large LVT tree buffers cut latency from 327 to 254 ps; gate enable from rst_n misses
tile-03-route,cps_tile,eco,-12.6,-12.6,9.9,0,0,8254,31808cb,routed and ECO; sign-off timing -12.1 ps on the same gate enable
tile-04-gate,cps_tile,eco,3.5,0,3.9,0,0,7764,31808cb,ICGx2 LVT at the tree root; newer RTL; ECO found nothing to repair
tile-05-signoff,cps_tile,eco,7.1,0,6.9,0,0,7803,e0be07e,signoff PASS; constraints read after extraction; ECO added 695 hold buffers; 8.3% SLVT
