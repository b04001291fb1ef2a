tile-01: placement at the new width, with chains and setup repair
=================================================================

The tile's core was 70 um wide, which with eight tiles in a row gave the top an outline near 4:1. We widened it to
1,560 sites (84.24 um), so that the die is 86.4 um, 200 steps of the top's 0.432 um macro grid, and let the
floorplan derive the height at 60% utilization: 570 rows (153.9 um) for 7,766 um2 of cells once every flop is a
scan flop. The north edge now has about 1,350 pin places on M3 and M5 for 862 pins.

Placement gained the steps it lacked: the four scan chains are stitched by location after global placement
(2,209 or 2,210 flops each, every chain down one half of its column and back up the other), then repair_design,
setup repair at the slow corner with the SLVT libraries allowed, and a power recovery pass. The flow times
``scan_en`` and ``test_mode`` as live inputs, so that the scan enable gets its buffer tree and the shift paths
their hold repair later on.

Lines from the log::

    scan chains: 2209 2209 2209 2210
    [INFO RSZ-0051] Resized 40615 instances: 1226 up, 0 up match, 2346 down, 37043 VT
    place timing, setup at the slow corner and hold at the fast one:
    worst slack max 16.97
    place slvt: 3232 of 52204 cells, 6.2%

==================  ================  ===================
figure              before repair     after repair
==================  ================  ===================
WNS (slow, ideal)   -231.9 ps         +17.0 ps
TNS                 -129,166 ps       0
cells, SLVT share   51,744, 0%        52,204, 6.2%
utilization         61.8%             61.9%
==================  ================  ===================

The repair's own table showed the clock gate's enable at -112 ps while the timer, with ideal clocks, showed it
met: the repair already counts the tree that will stand between the gate and the registers. That path decided
the next run. Not checked here: hold, which waits for the tree. The floorplan check stopped on these chains, because setup
repair puts inverter pairs into some links and the check followed buffers only. Every chain was whole, with an
even number of inversions in each link. Once the check followed inverters too, it passed on the final layout with
four chains of 2,086 or 2,087 flops.
