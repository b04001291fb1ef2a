top-04: the east tiles stand R0, since the router found no way into mirrored tiles' pins
=======================================================================================

The plan put the east tiles mirrored (MY). The first detailed route stopped at once::

    [ERROR DRT-0073] No access point for g_tile\[1\].u_tile/scan_out[0] (cps_tile). 1432 pins have none
    (cps_tile/bc_data[0] FN: 4, cps_tile/bc_data[100] FN: 4, ...)

All 1,432 are M5 pins, 358 on each mirrored tile. The kit's M3 tracks start 9 nm into the 36 nm pitch and its M5
tracks 12 nm into the 48 nm pitch. A tile places its pins on its own tracks, so once mirrored its M3 and M5 pins
cannot both fall on the top's tracks: aligning them differs by 6 nm modulo 12 nm for any shift. The floorplan had
put M3 on track and left M5 pins 6 nm off, inside the 24 nm pins but with the wire overhanging into the tile's
obstruction.

We tried, on the global-route database:

=============================================  ==============================
east tiles                                     pins without access
=============================================  ==============================
MY, M3 on track                                1,432 (M5)
MY, M3 on track, M5 tracks over each tile      1,432 (M5)
MY, M3 on track, a second M5 grid die-wide     1,432 (M5)
MY, M5 on track                                5,240 (every pin)
R0 on the 0.432 um step                        0
=============================================  ==============================

So every tile now stands R0. Its broadcast pins still face north and its result pins south, which is what the
mirroring was for, and the buses reach each bit's pin at the same place on every tile. The trunk's branches take
their positions from the pins, so they stay balanced. The floorplan check holds every tile to R0.
